# Standalone hand-off constraints

namespace eval views {
  variable odb_file $::env(TMU_ODB)
  variable constraints_file $::env(TMU_CONSTRAINTS)
  variable sdc_file $::env(TMU_SDC)
  variable root $::env(TMU_ROOT)
  variable corners {SS TT FF}
  variable values {}
  variable clock_end 0
}

# Check the inputs
set views::inputs [list $views::odb_file $views::constraints_file]
foreach views::corner $views::corners {
  lappend views::inputs $::env(TMU_SPEF_$views::corner) {*}$::env(TMU_LIBERTY_$views::corner)
}
foreach views::name $views::inputs {
  if { ![file exists $views::name] } {
    error "Views: no input $views::name"
  }
}

# Read the three corners of the specification
# The kit has one RC rule set, so the typical corner reads the slow
# parasitics.
define_corners {*}$views::corners
foreach views::corner $views::corners {
  foreach views::name $::env(TMU_LIBERTY_$views::corner) {
    read_liberty -corner $views::corner $views::name
  }
}
read_db $views::odb_file
foreach views::corner $views::corners {
  read_spef -corner $views::corner $::env(TMU_SPEF_$views::corner)
}

# Evaluate the constraints as sign-off does, after the clock tree
# TMU_FLOW_SCAN must be unset, so that functional mode holds scan_en low.
unset -nocomplain ::env(TMU_FLOW_SCAN)
set ::clock_tree_built 1
puts "Views: evaluating [file tail $views::constraints_file] at $views::corners"
source $views::constraints_file

namespace eval views {

  # Name a file from the project root
  proc project_name { name } {
    variable root
    set prefix [string trimright $root /]/
    if { [string first $prefix $name] == 0 } {
      return [string range $name [string length $prefix] end]
    }
    return [file tail $name]
  }

  # Offsets of one pin from the mean, in ps
  proc offsets { pin } {
    variable corners
    variable arrivals
    variable means
    set found {}
    foreach corner $corners {
      dict set found $corner [expr {([dict get $arrivals $pin $corner] - [dict get $means $corner]) * 1e12}]
    }
    return $found
  }

  # Largest offset of one pin over the corners
  proc largest { pin } {
    tcl::mathfunc::max {*}[lmap offset [dict values [offsets $pin]] { expr {abs($offset)} }]
  }

  # Check the reference that the constraints chose
  # A pin further than 1 ps from the mean at any corner would shift the
  # budgets beyond what the read-back check accepts.
  proc reference { name } {
    variable arrivals
    variable best_offset
    variable corners
    variable registers
    set words [set ::$name]
    if { [llength $words] != 4 || [lindex $words 2] ne "-reference_pin" } {
      error "Views: $name holds '$words', no clock with a reference pin"
    }
    set pin [lindex $words 3]
    set label [get_full_name $pin]
    if { ![dict exists $arrivals $pin] } {
      error "Views: reference $label is no register clock pin of clk"
    }
    set offset [largest $pin]
    if { $offset > $best_offset + 1e-6 } {
      error [format "Views: reference %s is %.3f ps from the mean, another register %.3f ps" $label $offset $best_offset]
    }
    if { $offset >= 1.0 } {
      error [format "Views: no register lies within 1 ps of the mean at every corner, the nearest %.3f ps" $offset]
    }
    set parts {}
    dict for {corner value} [offsets $pin] {
      puts [format "Views: reference %s %+.3f ps at %s" $label $value $corner]
      lappend parts [format "%+.3f ps at %s" $value $corner]
    }
    set text [format "The reference is a register clock pin of the hand-off netlist, not a number.\
      The clock reaches %s within %.3f ps of the mean arrival over the %d registers\
      (macros left out) at every corner: %s and %s." $label $offset $registers \
      [join [lrange $parts 0 end-1] {, }] [lindex $parts end]]
    return [list "[lrange $words 0 1] -reference_pin \[get_pins {$label}\]" [wrap_comment $text]]
  }

  # Wrap a sentence into comment lines
  proc wrap_comment { text } {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
      if { [string length "$line $word"] > 80 && $line ne "#" } {
        lappend lines $line
        set line "#"
      }
      append line " $word"
    }
    lappend lines $line
    return $lines
  }

  # Format a number as the constraints would write it
  proc literal { value } {
    if { ![string is double -strict $value] } {
      error "Views: $value is no number"
    }
    return [string trimright [string trimright [format %.4f $value] 0] .]
  }

  # Replace the variables of a command with their text
  proc substitute { command number } {
    variable values
    set result ""
    set rest $command
    while { [regexp -indices {(?:\{\*\})?\$(?:::)?(\w+)} $rest match name] } {
      lassign $match first last
      set name [string range $rest {*}$name]
      if { ![dict exists $values $name] } {
        error "Views: line $number uses $name, which the constraints do not set"
      }
      append result [string range $rest 0 [expr {$first - 1}]] [dict get $values $name]
      set rest [string range $rest [expr {$last + 1}] end]
    }
    return $result$rest
  }

  # Evaluate a number from the numbers set so far
  proc evaluate { value number } {
    variable values
    set evaluator [interp create]
    dict for {name known} $values {
      if { [string is double -strict $known] } {
        $evaluator eval [list set $name $known]
      }
    }
    set failed [catch { $evaluator eval [list subst $value] } result]
    interp delete $evaluator
    if { $failed } {
      error "Views: cannot evaluate line $number: $value"
    }
    return [literal $result]
  }

  # Translate the commands of a block of lines
  # Variables give way to their queries or numbers, the sign-off procedure to
  # the reference it chose, and a condition to the branch that sign-off takes.
  proc translate { lines first_number } {
    variable values
    variable clock_end
    set output {}
    set comments {}
    set command ""
    set number $first_number
    foreach line $lines {
      incr number
      set trimmed [string trim $line]
      if { $command eq "" } {
        set start $number
        if { $trimmed eq "" } {
          lappend output {*}$comments ""
          set comments {}
          continue
        }
        if { [string index $trimmed 0] eq "#" } {
          lappend comments $trimmed
          continue
        }
      }
      append command $line \n
      if { ![info complete $command] } {
        continue
      }
      set text [string trim $command]
      set command ""
      set word [lindex [regexp -inline {^\S+} $text] 0]

      if { $word eq "source" } {
        # Drop the sign-off procedure
        if { [file tail [lindex $text 1]] ne "sdc.tcl" } {
          error "Views: line $start sources [lindex $text 1]"
        }
        lappend output {*}$comments
      } elseif { $word eq "set" } {
        # Record a variable
        if { ![regexp {^set\s+(\w+)\s+(.+)$} $text -> name value] } {
          error "Views: cannot read line $start: $text"
        }
        if { [regexp {^\[at_mean_arrival\s+\w+\]$} $value] } {
          lassign [reference $name] replacement comment
          dict set values $name $replacement
          lappend output {*}$comments {*}$comment
        } elseif { [regexp {^\[(get|all)_\w+[\s\]]} $value] } {
          dict set values $name [substitute $value $start]
          lappend output {*}$comments
        } else {
          dict set values $name [evaluate $value $start]
          lappend output {*}$comments
        }
      } elseif { $word eq "if" } {
        # Take the branch of sign-off and keep only the label above it
        if { [llength $text] != 3 } {
          error "Views: line $start has an if with more than one branch"
        }
        lappend output {*}[lrange $comments 0 0]
        if { [uplevel #0 [list expr [lindex $text 1]]] } {
          set body [lmap body_line [split [lindex $text 2] \n] { regsub {^  } $body_line {} }]
          set inner [translate $body [expr {$start - 1}]]
          while { [llength $inner] > 0 && [lindex $inner 0] eq "" } {
            set inner [lrange $inner 1 end]
          }
          while { [llength $inner] > 0 && [lindex $inner end] eq "" } {
            set inner [lrange $inner 0 end-1]
          }
          lappend output {*}$inner
        }
      } elseif { [regexp {^(set_|create_)} $word] } {
        lappend output {*}$comments [substitute $text $start]
        if { $word eq "create_clock" } {
          set clock_end [llength $output]
        }
      } else {
        error "Views: line $start is no SDC command: $text"
      }
      set comments {}
    }
    if { $command ne "" } {
      error "Views: the constraints end inside a command"
    }
    return [concat $output $comments]
  }

  # Measure the registers, then translate and write
  proc run {} {
    variable corners
    variable odb_file
    variable constraints_file
    variable sdc_file
    variable clock_end
    variable arrivals
    variable means
    variable registers
    variable best_offset

    # Measure every register against the mean at each corner
    # The sign-off procedure keeps, for each register clock pin, the midpoint of
    # its early and late arrival, and leaves the macros out of the mean.
    lassign [::clock_arrival::measure clk] clock_name arrivals means
    if { [dict size $arrivals] == 0 } {
      error "Views: clk reaches no register with a propagated arrival"
    }
    foreach corner $corners {
      if { ![dict exists $means $corner] } {
        error "Views: no mean clock arrival at $corner"
      }
    }
    set registers [dict size $arrivals]

    # Find the register nearest the mean at every corner, and at each alone
    set best_offset inf
    foreach corner $corners {
      set nearest($corner) inf
    }
    dict for {pin corner_arrivals} $arrivals {
      dict for {corner offset} [offsets $pin] {
        set nearest($corner) [expr {min($nearest($corner), abs($offset))}]
      }
      set offset [largest $pin]
      if { $offset < $best_offset } {
        set best_offset $offset
        set best_pin $pin
      }
    }
    puts [format "Views: %d registers, the nearest to the mean at every corner is %.3f ps away" $registers $best_offset]
    foreach corner $corners {
      puts [format "Views: %s mean %.3f ps, the nearest register at this corner alone %.3f ps away" $corner \
        [expr {[dict get $means $corner] * 1e12}] $nearest($corner)]
    }

    # Translate the constraints
    set file [open $constraints_file]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set body [translate [lrange $lines 1 end] 1]
    if { $clock_end == 0 } {
      error "Views: the constraints create no clock"
    }

    # Mark the clock as propagated after its paragraph
    set paragraph_end [lsearch -exact -start $clock_end $body ""]
    if { $paragraph_end < 0 } {
      set paragraph_end [llength $body]
    }
    set body [linsert $body $paragraph_end "" \
      "# Time the built clock tree" \
      "# The port budgets below count from a register clock pin inside it." \
      "set_propagated_clock \[get_clocks clk\]"]

    # Write the hand-off file
    set header [list \
      "# Generated by flow/views_sdc.tcl from [project_name $constraints_file] and the signed database" \
      "# [project_name $odb_file]; do not edit" \
      [lindex $lines 0]]
    file delete $sdc_file
    set file [open $sdc_file.new w]
    puts $file [join [concat $header $body] \n]
    close $file
    file rename -force $sdc_file.new $sdc_file
    puts "Views: [file tail $sdc_file] with [llength [lsearch -all -regexp $body {^[a-z]}]] commands"
  }
}
views::run
