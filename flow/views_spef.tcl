# Parasitics at one corner

set odb_file $::env(TMU_ODB)
set spef_file $::env(TMU_SPEF)
set method $::env(TMU_PARASITICS)
foreach name [list $odb_file {*}$::env(TMU_LIBERTY)] {
  if { ![file exists $name] } {
    error "Views: no input $name"
  }
}
foreach name $::env(TMU_LIBERTY) {
  read_liberty $name
}
read_db $odb_file
set block [ord::get_db_block]

# Count the signal nets and those without routing
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr signal_nets
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}

file delete $spef_file
if { $method eq "extract" } {
  # Refuse a database without full routing
  if { $unrouted > 0 } {
    error "Views: $unrouted of $signal_nets signal nets of [file tail $odb_file] have no routing"
  }

  # Extract with the platform's rules
  # The kit has one rules file with a single model (index 0), so the slow and
  # fast files carry the same wire RC and differ only in the corner of the
  # cells that read them.
  set rules $::env(TMU_RCX_RULES)
  if { ![file exists $rules] } {
    error "Views: no extraction rules $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
} elseif { $method eq "placement" } {
  # Estimate from placement, for a trial database without routing
  puts "Views: estimating parasitics from placement, which chip timing must not use"
  source $::env(TMU_RC_SETUP)
  estimate_parasitics -placement -spef_file $spef_file
} else {
  error "Views: TMU_PARASITICS is $method, not extract or placement"
}

# Check that every signal net was written
if { ![file exists $spef_file] } {
  error "Views: $spef_file was not written"
}
catch { exec grep -c {^\*D_NET} $spef_file } written
set written [lindex [split $written \n] 0]
if { $written < $signal_nets } {
  error "Views: $spef_file has $written of $signal_nets signal nets"
}
puts "Views: [file tail $spef_file] with $written nets"
