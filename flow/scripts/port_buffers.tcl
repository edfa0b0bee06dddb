# Each port buffer is moved to the core edge beside its pin, ahead of the
# placement repair. The placer keeps a buffer beside the logic that it
# serves, which left output buffers of the slice up to 153 um from their
# pins, so the next level's load hung on the far end of a wire of up to
# 3 kohm that the slice's view cannot show. The long wire is now inside,
# where repair sees it, and the port net is a stub at the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set skipped {}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set iterms [$net getITerms]
  set inst [expr { [llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL" }]
  if { $inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]] } {
    lappend skipped [$bterm getName]
    continue
  }

  # NEAREST CORE POINT
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

utl::info FLW 990 "Moved $moved port buffers beside their pins, [llength $skipped] ports without one: $skipped"
