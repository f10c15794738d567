# Scan chain links of a database: delay cells, clock leaves and chain wire
#
# Environment:
#   TMU_ODB     database with stitched chains (scan, clock tree or final)
#   TMU_REPORT  report file
#
# A link runs from one flop's QN, or from a scan_in port, to the next flop's
# SI. The cells that a link passes are counted by walking back from each SI
# through the drivers of its net until a scan flop or a port drives it. A
# cell that drives nothing but the next cell of the link, or the SI itself,
# is the link's own; one that also drives other loads is shared with the
# functional logic and is counted apart.
#
# The chain wire is measured as the stitching stage measures it: Manhattan
# distance from the scan_in pin through the centres of the chain's flops in
# shift order, and from the last flop east to the die edge, in um.
#
# Each link is also classed by the clock nets at the two flops' CLK pins:
# the same leaf net, or two leaf nets; and links between two leaves by the
# clock gates above them: both under one gate cell, under two gate cells,
# one gated and one free, or both free.
#
# The run fails on a chain that does not reach its scan_out port, on a flop
# left off every chain, and on a chain count other than 16.

set odb_file $::env(TMU_ODB)
set report_file $::env(TMU_REPORT)
if { ![file exists $odb_file] } {
  error "Scan links: no file $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chain_count 16

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock gate cell above a clock net, or "" for a free net
proc leaf_gate { net } {
  global gate_of
  set name [$net getName]
  if { [info exists gate_of($name)] } {
    return $gate_of($name)
  }
  set gate ""
  set current $net
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set driver [net_driver $current]
    if { $driver eq "NULL" } { break }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { break }
    set current [$input getNet]
  }
  set gate_of($name) $gate
  return $gate
}

proc link_class { leaf_a leaf_b } {
  if { [$leaf_a getName] eq [$leaf_b getName] } {
    return "one leaf"
  }
  set a [leaf_gate $leaf_a]
  set b [leaf_gate $leaf_b]
  if { $a ne "" && $a eq $b } {
    return "two leaves, one gate cell"
  } elseif { $a ne "" && $b ne "" } {
    return "two leaves, two gate cells"
  } elseif { $a ne "" || $b ne "" } {
    return "two leaves, gated and free"
  }
  return "two leaves, both free"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net other than the given instance pin
proc other_loads { net iterm } {
  set count 0
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] || $load eq $iterm } { continue }
    incr count
  }
  if { $iterm ne "NULL" } {
    incr count [llength [$net getBTerms]]
  }
  return $count
}

# Cells on the link into one SI pin, walking back to a flop or a port
# Returns {source own shared names} where source is the driving flop or
# port name.
proc link_cells { si } {
  return [link_cells_from [$si getNet] $si]
}

# The same walk from a net whose load is the given pin, or a port for NULL
proc link_cells_from { net load } {
  set own 0
  set shared 0
  set names {}
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      set bterms {}
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } { lappend bterms $bterm }
      }
      if { [llength $bterms] == 0 } {
        error "Scan links: net [$net getName] has no driver"
      }
      return [list [[lindex $bterms 0] getName] $own $shared $names]
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return [list [$inst getName] $own $shared $names]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      error "Scan links: [$inst getName] ([[$inst getMaster] getName]) on a scan link has [llength $inputs] inputs"
    }
    if { [other_loads $net $load] == 0 } {
      incr own
      lappend names [$inst getName]
    } else {
      incr shared
      if { [string match hold* [$inst getName]] } { incr ::shared_hold }
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
}

# Trace each chain forward from its scan_in port, one SI at a time
set file [open $report_file w]
puts $file "# Scan chain links of [file tail $odb_file], written by scripts/scan_links.tcl"
set flops_total 0
set wire_total 0.0
set own_total 0
set hold_total 0
set shared_total 0
set ::shared_hold 0
set links_same 0
set links_cross 0
set own_same 0
set own_cross 0
set seen [dict create]
set class_links [dict create]
set class_own [dict create]
foreach class {{one leaf} {two leaves, one gate cell} {two leaves, two gate cells} {two leaves, gated and free} {two leaves, both free}} {
  dict set class_links $class 0
  dict set class_own $class 0
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    error "Scan links: no port scan_in or scan_out \[$chain\]"
  }
  set pin_box [$in_port getBBox]
  set previous_x [$die xMax]
  set previous_y [$pin_box yMin]
  set previous_leaf ""
  set source [$in_port getName]
  set length 0.0
  set count 0
  set own_chain 0
  # Follow the chain: from the current source, find the SI it reaches
  # The forward step looks through the fanout of buffers and inverters for
  # the one SI whose backward walk ends at the source.
  set frontier [list [$in_port getNet]]
  while { 1 } {
    set next ""
    set visited [dict create]
    while { [llength $frontier] > 0 && $next eq "" } {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if { [dict exists $visited [$net getName]] } { continue }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        if { [is_scan_flop $inst] } {
          if { [[$iterm getMTerm] getName] eq "SI" } {
            set next $iterm
            break
          }
          continue
        }
        set outputs {}
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend outputs [$out getNet]
          }
        }
        set inputs 0
        foreach in [$inst getITerms] {
          if { [$in isInputSignal] && [$in getNet] ne "NULL" } { incr inputs }
        }
        if { $inputs == 1 && [llength $outputs] == 1 } {
          lappend frontier [lindex $outputs 0]
        }
      }
    }
    if { $next eq "" } { break }
    lassign [link_cells $next] from own shared names
    if { $from ne $source } {
      error "Scan links: chain $chain, SI of [[$next getInst] getName] is driven from $from, not $source"
    }
    set inst [$next getInst]
    if { [dict exists $seen [$inst getName]] } {
      error "Scan links: [$inst getName] lies on two chains"
    }
    dict set seen [$inst getName] $chain
    incr count
    incr own_chain $own
    incr own_total $own
    incr shared_total $shared
    foreach name $names {
      if { [string match hold* $name] } { incr hold_total }
    }
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf [$leaf_net getName]
    if { $previous_leaf ne "" } {
      set class [link_class $previous_leaf_net $leaf_net]
      dict incr class_links $class
      dict incr class_own $class $own
      if { $leaf eq $previous_leaf } {
        incr links_same
        incr own_same $own
      } else {
        incr links_cross
        incr own_cross $own
      }
    }
    set previous_leaf $leaf
    set previous_leaf_net $leaf_net
    lassign [centre $inst] x y
    set length [expr {$length + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
    set previous_x $x
    set previous_y $y
    set source [$inst getName]
    set frontier [list [[$inst findITerm QN] getNet]]
  }
  # The chain must end at its scan_out port
  lassign [link_cells_from [$out_port getNet] NULL] from
  if { $from ne $source } {
    error "Scan links: scan_out\[$chain\] is driven from $from, not from the chain's last flop $source"
  }
  set length [expr {$length + double(abs([$die xMax] - $previous_x)) / $dbu}]
  set wire_total [expr {$wire_total + $length}]
  incr flops_total $count
  puts $file [format "chain %2d flops %4d own delay cells %4d wire %.0f um" $chain $count $own_chain $length]
}

# Every scan flop lies on a chain
set off 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![dict exists $seen [$inst getName]] } {
    incr off
  }
}
if { $off > 0 } {
  error "Scan links: $off scan flops lie on no chain"
}
set summary [format "Scan links: %d flops on %d chains, %d links inside one clock leaf and %d between leaves; %d delay cells of the links' own (%d named hold*), %d on links between leaves; %d cells shared with other loads (%d named hold*); chain wire %.0f um" \
  $flops_total $chain_count $links_same $links_cross $own_total $hold_total $own_cross $shared_total $::shared_hold $wire_total]
dict for {class count} $class_links {
  puts $file [format "links %-28s %5d, own delay cells %5d" "$class:" $count [dict get $class_own $class]]
}
puts $file $summary
close $file
puts $summary
