# Hand-off constraints read-back

set liberty_files $::env(TMU_LIBERTY)
set netlist_file $::env(TMU_NETLIST)
set spef_file $::env(TMU_SPEF)
set sdc_file $::env(TMU_SDC)
set signoff $::env(TMU_SIGNOFF)
set slacks_file $::env(TMU_SLACKS)
set source_name [expr {$signoff ? "constraints" : "hand-off"}]

# Print one failure and stop
proc fail { text } {
  puts "Views SDC check: FAIL, $text"
  exit 1
}

# Run the session and stop on any Tcl error
proc check {} {
  global liberty_files netlist_file spef_file sdc_file signoff slacks_file source_name

  foreach name [list $netlist_file $spef_file $sdc_file {*}$liberty_files] {
    if { ![file exists $name] } {
      fail "no file $name"
    }
  }

  # Refuse anything in the hand-off file that a plain SDC reader lacks
  if { !$signoff } {
    set file [open $sdc_file]
    set number 0
    while { [gets $file line] >= 0 } {
      incr number
      if { [regexp {^\s*(#|$)} $line] } {
        continue
      }
      if { [regexp {^\s*(source|proc|namespace|package|if|foreach|while|eval|uplevel)\s} $line]
        || [regexp {env\(|\{\*\}|(^|[\s\[\{"])/(opt|work|var|home|usr|tmp)/} $line]
        || [regexp {(^|\s)\$} $line] } {
        close $file
        fail "[file tail $sdc_file] line $number needs more than plain SDC: $line"
      }
    }
    close $file
  }

  # Read the design
  foreach name $liberty_files {
    read_liberty $name
  }
  read_verilog $netlist_file
  link_design enamel_tmu
  read_spef $spef_file

  # Read the constraints and keep every message
  # The sign-off constraints take their reference pin after the clock tree,
  # as sign-off asks with clock_tree_built.
  puts "Views SDC check: reading [file tail $sdc_file], $source_name"
  sta::redirect_string_begin
  if { $signoff } {
    set ::clock_tree_built 1
    set failed [catch { uplevel #0 [list source $sdc_file] } message]
  } else {
    set failed [catch { read_sdc $sdc_file } message]
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    fail "[file tail $sdc_file] stopped: $message"
  }
  foreach line [split $messages \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      fail "[file tail $sdc_file] gave: $line"
    }
  }

  # Time the built tree as sign-off does
  # Sign-off reads the parasitics again after its constraints, since a load
  # set after an arrival was asked for would otherwise be missed.
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  if { $signoff } {
    read_spef $spef_file
    foreach key [array names ::clock_arrival::chosen] {
      puts "Views SDC check: constraints chose [lindex [split $key ,] 1]"
    }
  }

  # Check that every endpoint is constrained
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  if { [string trim $report] ne "" } {
    puts -nonewline $report
    fail "check_setup: [lindex [split [string trim $report] \n] 0]"
  }
  puts "Views SDC check: check_setup clean"

  # Sort the ports into interfaces
  set interfaces {north {hdr_*} south {cmd_* cpl_* rst_n} register {reg_*} scan {scan_*}}
  set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set clock_ports {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $data_ports } {
      lappend clock_ports [get_full_name $port]
    }
  }
  set assigned {}
  set groups {}
  dict for {interface patterns} $interfaces {
    foreach direction {in out} {
      set query [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
      set ports {}
      foreach port $query {
        set name [get_full_name $port]
        foreach pattern $patterns {
          if { [string match $pattern $name] } {
            lappend ports $port
            dict set assigned $name $interface
            break
          }
        }
      }
      if { [llength $ports] == 0 } {
        fail "interface $interface has no $direction ports"
      }
      lappend groups $interface $direction $ports
    }
  }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if { ![dict exists $assigned $name] && $name ni $clock_ports } {
      fail "port $name belongs to no interface"
    }
  }

  # Worst setup and hold slack from inputs and to outputs
  set rows {}
  foreach {interface direction ports} $groups {
    set row [list $interface $direction]
    foreach side {max min} {
      set through [expr {$direction eq "in" ? "-from" : "-to"}]
      set ends [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst none
      foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if { $worst eq "none" || $slack < $worst } {
          set worst $slack
        }
      }
      if { $worst ne "none" } {
        set worst [format %.3f $worst]
      }
      lappend row $worst
    }
    lappend rows $row
  }
  set row {all all}
  foreach side {max min} {
    lappend row [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }
  lappend rows $row

  # Write and print the slacks
  set file [open $slacks_file w]
  puts $file "# interface direction setup_ps hold_ps"
  foreach row $rows {
    puts $file [join $row " "]
    puts [format "Views SDC check: %-8s %-3s setup %10s hold %10s" {*}$row]
  }
  close $file
}

if { [catch check message] } {
  fail "session stopped: $message"
}
puts "Views SDC check: done, $source_name"
exit 0
