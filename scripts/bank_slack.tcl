# Per-bank setup slack on the request and return paths

set odb_file $::env(TMU_ODB)
set report_file $::env(TMU_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner's cells and the macros
foreach vt {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib
    if { ![file exists $name] } {
      set name $name.gz
    }
    read_liberty $name
  }
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb_file

# Refuse a database without routing
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  puts "Bank slack: FAIL, $unrouted signal nets of [file tail $odb_file] have no routing"
  exit 1
}

# Extract parasitics and read the functional constraints with the built tree
# The timer sees extracted wires only once they are read back from a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The file takes the session's process id, so that two sessions writing the
# same report never read each other's parasitics.
set spef_file [file rootname $report_file].[pid].spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Worst setup path between two groups of registers
# Patterns match a bus index with "?", since the timer reads brackets in a
# pattern as escapes.
proc worst_path { from to } {
  set ends [get_cells -quiet $to]
  set starts [expr {$from eq "" ? {} : [get_cells -quiet $from]}]
  if { [llength $ends] == 0 || ($from ne "" && [llength $starts] == 0) } {
    error "Bank slack: no registers match $from or $to"
  }
  set range [expr {$from eq "" ? [list -to $ends] : [list -from $starts -to $ends]}]
  set paths [find_timing_paths -path_delay max {*}$range -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "Bank slack: no path from $from to $to"
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
}

# Name the database at the top, so that the table can be traced to it
set table [open $report_file w]
puts $table "# Setup slack at SS of $odb_file, sha256 [lindex [exec sha256sum $odb_file] 0]"

# Request: engine request registers to the bank's input registers
# Input: any register to the bank's input registers, the arbiter included
# Return: the bank's output registers to the crossbar's return registers
puts $table [format "%-4s %12s %12s %12s  %s" bank "request ps" "input ps" "return ps" \
  "request endpoint, input endpoint, return endpoint"]
set failed 0
set worst 1e9
for { set bank 0 } { $bank < 8 } { incr bank } {
  puts "Bank slack: timing bank $bank"
  lassign [worst_path {g_engine*.u_engine.request*} "g_bank?$bank?.u_bank.access*"] request request_from request_to
  lassign [worst_path "" "g_bank?$bank?.u_bank.access*"] input input_from input_to
  lassign [worst_path "g_bank?$bank?.u_bank.response*" {u_xbar.g_return*}] return return_from return_to
  puts $table [format "%-4d %12.1f %12.1f %12.1f  %s, %s, %s" $bank $request $input $return \
    $request_to $input_to $return_to]
  foreach slack [list $request $input $return] {
    set worst [expr {min($worst, $slack)}]
    if { $slack < 0 } {
      incr failed
    }
  }
}
close $table

set table [open $report_file]
puts [read $table]
close $table
if { $failed > 0 } {
  puts [format "Bank slack: FAIL, %d of 24 path groups miss setup, worst %.1f ps" $failed $worst]
  exit 1
}
puts [format "Bank slack: PASS, worst %.1f ps over the request and return paths of 8 banks" $worst]
