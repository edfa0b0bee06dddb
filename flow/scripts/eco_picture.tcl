# Shapes of the ECO revision's layout for flow/tcu/picture.py: die, M7
# straps, slices, top cells and registers, pins, and the cells that the
# revision added (named eco_*) in the reserve's style, since the revision
# has released the reserve.
# Run: PICTURE_DB=... PICTURE_SHAPES=... openroad -exit THIS
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes [open $::env(PICTURE_SHAPES) w]
proc shape { channel kind box } {
  global dbu
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
shape $shapes die [$block getDieArea]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" } {
          shape $shapes strap $wire
        }
      }
    }
  }
}
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    shape $shapes slice [$inst getBBox]
  } elseif { [$master isSequential] } {
    shape $shapes register [$inst getBBox]
  } elseif { [$master getType] eq "CORE" } {
    shape $shapes cell [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [string match eco_* [$inst getName]] } {
    shape $shapes reserve [$inst getBBox]
    incr added
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    shape $shapes pin [$bterm getBBox]
  }
}
close $shapes
if { $added == 0 } {
  error "eco_picture: no cell named eco_* in $::env(PICTURE_DB)"
}
puts "eco_picture: $added cells of the revision drawn"
