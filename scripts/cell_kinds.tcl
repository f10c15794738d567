# Back-end cells by kind

set odb_file $::env(TMU_ODB)
set synth_file $::env(TMU_SYNTH)
set report_file $::env(TMU_REPORT)
foreach name [list $odb_file $synth_file] {
  if { ![file exists $name] } {
    error "Cell kinds: no file $name"
  }
}

# Read the instance names and masters of the synthesized netlist
set synth_masters {}
set file [open $synth_file]
while { [gets $file line] >= 0 } {
  if { [regexp {^  ([A-Za-z]\w*) (\\\S+|[A-Za-z_]\w*) +\($} $line -> master name] } {
    dict set synth_masters [string trimleft $name \\] $master
  }
}
close $file
if { [dict size $synth_masters] == 0 } {
  error "Cell kinds: no instance read from $synth_file"
}
puts "Cell kinds: [dict size $synth_masters] instances in [file tail $synth_file]"

# Name patterns of the cells that the back end adds
# The first pattern that matches a name decides its kind.
set kinds {
  {fill, tap and row ends} {FILLER_* TAP_* PHY_EDGE_ROW_*}
  {tie cells} {*.u_macro_*}
  {clock tree} {clkbuf_* clock_* clkload* delaybuf_* gated_leaf*}
  {clock gate clones} {*_icg_clone*}
  {hold repair} {hold*}
  {port buffers} {input* output* scan_in_buffer_* scan_out_buffer_*}
  {setup, slew and load repair} {place* fanout* wire* load_slew* rebuffer* split* clone*}
  {ECO slew split} {eco_*}
}

# Sum the cells and area of each kind
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master_area {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_area [$master getName] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cells {}
set area {}
set others {}
set kept_names {}
foreach inst [$block getInsts] {
  set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    set kind macros
  } elseif { [dict exists $synth_masters $name] } {
    set kind synthesis
    dict set kept_names $name 1
  } else {
    set kind other
    foreach {label patterns} $kinds {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set kind $label
          break
        }
      }
      if { $kind ne "other" } {
        break
      }
    }
    if { $kind eq "other" } {
      regsub {[0-9]+$} $name {*} pattern
      dict incr others $pattern
    }
  }
  dict incr cells $kind
  if { ![dict exists $area $kind] } {
    dict set area $kind 0.0
  }
  dict set area $kind [expr {[dict get $area $kind] + [dict get $master_area $master]}]
}

# Area of the synthesized cells as synthesized, and of those still placed
set synth_area 0.0
set kept_area 0.0
set kept 0
set missing 0
dict for {name master} $synth_masters {
  set found [[ord::get_db] findMaster $master]
  if { $found eq "NULL" } {
    incr missing
    continue
  }
  if { [$found isBlock] } {
    continue
  }
  set synth_area [expr {$synth_area + [dict get $master_area $master]}]
  if { [dict exists $kept_names $name] } {
    incr kept
    set kept_area [expr {$kept_area + [dict get $master_area $master]}]
  }
}

# Write the table
set out [open $report_file w]
puts $out [format "%-30s %8s %12s" kind cells "area um2"]
set total_cells 0
set total_area 0.0
foreach kind [list synthesis {*}[dict keys $kinds] other macros] {
  if { ![dict exists $cells $kind] } {
    continue
  }
  puts $out [format "%-30s %8d %12.1f" $kind [dict get $cells $kind] [dict get $area $kind]]
  if { $kind ni {macros {fill, tap and row ends}} } {
    incr total_cells [dict get $cells $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
}
puts $out [format "%-30s %8d %12.1f" "cells without fill, tap, macros" $total_cells $total_area]
puts $out [format "%-30s %8d %12.1f" "synthesis netlist, no macros" [expr {[dict size $synth_masters] - [dict get $cells macros]}] $synth_area]
puts $out [format "%-30s %8d %12.1f" "synthesis cells kept, as synthesized" $kept $kept_area]
if { $missing > 0 } {
  puts $out "$missing synthesized instances have a master that the database does not hold"
}
dict for {pattern count} $others {
  puts $out "other: $pattern $count"
}
close $out
puts "Cell kinds: wrote [file tail $report_file]"
