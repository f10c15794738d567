# Supply and signal pins after the grid

set block [ord::get_db_block]

# Keep the supply pins on M9
# pdngen also adds to the pin every rail and strap end that touches the die edge.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M9" } {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

# Fail on supply metal over any signal pin
# Only shapes within 1 um of a die edge can reach a pin.
set die [$block getDieArea]
set margin [$block getDbUnitsPerMicron]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}
set clashes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox xMin] > [$die xMin] + $margin && [$sbox xMax] < [$die xMax] - $margin
        && [$sbox yMin] > [$die yMin] + $margin && [$sbox yMax] < [$die yMax] - $margin } { continue }
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } { set via [$sbox getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if { ![dict exists $pin_boxes $layer] } { continue }
        foreach pin [dict get $pin_boxes $layer] {
          lassign $pin x0 y0 x1 y1 name
          if { [$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0 } {
            lappend clashes $name
          }
        }
      }
    }
  }
}
if { [llength $clashes] > 0 } {
  error "Grid: supply metal overlaps [llength $clashes] signal pins, first [lindex $clashes 0]"
}
puts "Grid: no supply metal on any signal pin"
