# Hand-off timing of one mode and corner

set mode $::env(TMU_MODE)
set corner $::env(TMU_CORNER)
set odb_file $::env(TMU_ODB)
set sdc_file $::env(TMU_SDC)
set signoff_dir $::env(TMU_SIGNOFF)
set figures_file $::env(TMU_SIGNOFF_FIGURES)
set facts_file $::env(TMU_FACTS)
set session_file $signoff_dir/timing/$mode/$corner/sta.tcl
set spef_file $signoff_dir/parasitics/$corner.spef

# Stop with a message
proc fail { text } {
  puts "Views timing: FAIL, $text"
  exit 1
}

foreach name [list $odb_file $sdc_file $figures_file $session_file $spef_file] {
  if { ![file exists $name] } {
    fail "no file $name"
  }
}

# Take the Liberty list from sign-off's own session of this mode and corner
# Sign-off reads RVT, LVT and SLVT, and the SEQ libraries from copies of its
# own in which the clock gates' CLK to GCLK arcs carry no condition. The
# platform's files would therefore time the gated clock branches differently.
set stream [open $session_file]
set session [read $stream]
close $stream
if { ![regexp -line {^set ::so::libs \[list (.*)\]$} $session -> libraries] } {
  fail "no Liberty list in $session_file"
}
foreach name $libraries {
  if { ![file exists $name] } {
    fail "no Liberty file $name"
  }
}

# Load the database and sign-off's parasitics of this corner
puts "Views timing: $mode at $corner, [llength $libraries] Liberty files"
suppress_message STA 1212
suppress_message ORD 2056
foreach name $libraries {
  read_liberty $name
}
read_db $odb_file
read_spef $spef_file

# Read the mode's constraints with the built tree
# The functional constraints hold scan_en low unless TMU_FLOW_SCAN is set.
unset -nocomplain ::env(TMU_FLOW_SCAN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

# Read the parasitics once more, as sign-off does after its constraints
# The timer keeps the net models it reduced while the constraints measured the
# mean clock arrival, until the parasitics are read again.
read_spef $spef_file

set facts [open $facts_file.new w]
proc fact { args } {
  puts $::facts [join $args \t]
}
fact mode $mode $corner
fact liberty {*}$libraries
fact spef $spef_file

# Collect the macro masters, whose views are typical only
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [[$inst getMaster] getName] 1
  }
}

# Tell whether a pin is on a macro
proc on_macro { pin } {
  if { [get_property $pin is_port] } {
    return 0
  }
  dict exists $::macros [get_property [get_cells -of_objects $pin] ref_name]
}

# Write one path end: slack, start, end and whether a macro pin is on it
proc path_fact { label end } {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set estimate [expr {[on_macro $start] || [on_macro $finish]}]
  fact {*}$label [format %.1f [get_property $end slack]] [get_full_name $start] [get_full_name $finish] $estimate
}

# Worst slack and total negative slack
# Sign-off's own figures for this mode and corner must agree within 1 ps.
set stream [open $figures_file]
set signoff_figures [dict create {*}[split [string trim [read $stream]] "\t\n"]]
close $stream
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set name ${check}_slack_${mode}_${corner}_ns
  if { ![dict exists $signoff_figures $name] } {
    fail "sign-off gives no $name"
  }
  set signoff [expr {1000 * [dict get $signoff_figures $name]}]
  set difference [expr {abs($worst - $signoff)}]
  puts [format "Views timing: %s WNS %.1f ps, sign-off %.1f ps, TNS %.1f ps" $check $worst $signoff $total]
  if { $difference > 1.0 } {
    fail [format "%s WNS %.2f ps differs from sign-off's %.2f ps by %.2f ps" $check $worst $signoff $difference]
  }
  fact wns $check [format %.2f $worst] [format %.2f $signoff]
  fact tns $check [format %.2f $total]
}

# Ten worst paths of each check, one per endpoint
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 9] {
    path_fact [list path $check [incr rank]] $end
  }
}

# Interfaces by port name
set interfaces {north {hdr_*} south {cmd_* cpl_* rst_n} register {reg_*} scan {scan_*}}
set classed 0
foreach {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  incr classed [llength $ports]
  dict set interface_ports $interface input [lmap port $ports {
    if { [get_property $port direction] ne "input" } { continue }
    set port
  }]
  dict set interface_ports $interface output [lmap port $ports {
    if { [get_property $port direction] ne "output" } { continue }
    set port
  }]
}
set signal_ports [expr {[llength [all_inputs -no_clocks]] + [llength [all_outputs]]}]
if { $classed != $signal_ports } {
  fail "$classed ports fall into the interfaces, of $signal_ports signal ports"
}

# Read back the port budgets from the timer's constraints
set readback [file rootname $facts_file].sdc
write_sdc -no_timestamp -digits 3 $readback
set stream [open $readback]
foreach line [split [read $stream] \n] {
  if { ![regexp {^set_(input|output)_delay (\S+) .* -(min|max) .*\[get_ports \{([^\}]*)\}\]$} $line -> direction delay side port] } {
    continue
  }
  dict set budgets $port $side $delay
  regexp { -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
}
close $stream
if { ![info exists reference] } {
  fail "the constraints give the port budgets no reference pin"
}

# Worst setup and hold path of each interface and direction, and its budget
foreach {interface patterns} $interfaces {
  foreach direction {input output} {
    set ports [dict get $interface_ports $interface $direction]
    if { [llength $ports] == 0 } {
      continue
    }
    foreach side {max min} {
      set values [lsort -unique -real [lmap port $ports {
        set name [get_full_name $port]
        if { ![dict exists $budgets $name $side] } {
          fail "$name has no $side budget"
        }
        dict get $budgets $name $side
      }]]
      fact budget $interface $direction $side [llength $ports] {*}$values
    }
    set range [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths $range $ports -path_delay $side -group_path_count 1 -sort_by_slack]
      if { [llength $ends] == 0 } {
        fact interface $interface $direction $check none
        continue
      }
      path_fact [list interface $interface $direction $check] [lindex $ends 0]
    }
  }
}

# Clock insertion delay at every register outside the macros
# Each register counts midway between its early and late arrival, as the
# budgets' mean arrival does.
set insertion {}
foreach pin [all_registers -clock_pins] {
  if { [on_macro $pin] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set insertion [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2}]
}
set all_latencies [dict values $insertion]
set mean [expr {[tcl::mathop::+ {*}$all_latencies] / [llength $all_latencies]}]

# Compare the mean with sign-off's, which the port budgets count from
set clock [get_full_name [lindex [all_clocks] 0]]
set name clock_arrival_${clock}_${mode}_${corner}_ns
if { ![dict exists $signoff_figures $name] } {
  fail "sign-off gives no $name"
}
set signoff [expr {1000 * [dict get $signoff_figures $name]}]
if { abs($mean - $signoff) > 1.0 } {
  fail [format "mean clock arrival %.2f ps differs from sign-off's %.2f ps" $mean $signoff]
}
fact arrival [llength $all_latencies] [format %.3f $mean] [format %.3f $signoff] \
  [format %.3f [tcl::mathfunc::min {*}$all_latencies]] [format %.3f [tcl::mathfunc::max {*}$all_latencies]] $reference

# Port registers: those captured from an input or launching to an output
set port_registers {}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach end $from_inputs {
  set name [get_full_name [get_cells -quiet -of_objects [get_property $end endpoint]]]
  if { [dict exists $insertion $name] } {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if { [get_property $pin is_port] } {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if { [dict exists $insertion $name] } {
    dict set port_registers $name 1
  }
}
if { [dict size $port_registers] == 0 } {
  fail "no register is on a path from or to a port"
}
set latencies [lmap name [dict keys $port_registers] { dict get $insertion $name }]
set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set offsets [lmap latency $latencies { expr {abs($latency - $mean)} }]
fact port_registers [llength $latencies] [format %.3f $low] \
  [format %.3f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]] [format %.3f $high] \
  [format %.3f [expr {$high - $low}]] [format %.3f [tcl::mathfunc::max {*}$offsets]]
puts [format "Views timing: %d port registers, insertion %.1f to %.1f ps, all registers' mean %.1f ps" \
  [llength $latencies] $low $high $mean]

fact end
close $facts
file rename -force $facts_file.new $facts_file
puts "Views timing: $mode at $corner done"
