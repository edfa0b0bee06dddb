set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# PLACEMENT GRID
# Macro origins sit on the site grid in x, and on both the row grid and the
# M4 track grid in y, so that the SRAM pins lie on M4 tracks.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set x_step $site_width
set y_step [expr { $row_height * $track_step / [gcd $row_height $track_step] }]

proc snap { value origin step } {
  return [expr { $origin + (($value - $origin) / $step) * $step }]
}

# The SRAM of an RTL instance name, at any depth of the flat netlist
proc sram { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Found [llength $found] SRAMs for $name."
  }
  return [lindex $found 0]
}

set weight0 [sram u_weight0]
set weight1 [sram u_weight1]
set row0 [sram u_row0]
set row1 [sram u_row1]
set row2 [sram u_row2]
set row3 [sram u_row3]
set key [sram u_key]

set sram_width [[$weight0 getMaster] getWidth]
set sram_height [[$weight0 getMaster] getHeight]
set key_width [[$key getMaster] getWidth]
set key_height [[$key getMaster] getHeight]
set y_origin [$core yMin]
set x_origin [$core xMin]

# NORTH BLOCK
# Three columns of two SRAMs against the north edge. The weight column is
# mirrored against the west edge, so that its pins face the MAC channel,
# and the row columns face west. Channel A (weights to rows 0 and 1) holds
# the MAC and the update of rows 0 and 1, channel B the update of rows 2
# and 3, so A gets the larger share of the free width.
set channel_a_share 0.6
set upper_y [snap [expr { [$core yMax] - $sram_height }] $y_origin $y_step]
set lower_y [snap [expr { $upper_y - $sram_height }] $y_origin $y_step]

set west_x [$core xMin]
set east_x [snap [expr { [$core xMax] - $sram_width }] $x_origin $x_step]
set channels [expr { $east_x - $west_x - 2 * $sram_width }]
set middle_x [snap [expr { $west_x + $sram_width + round($channels * $channel_a_share) }] $x_origin $x_step]

foreach {inst x y orient} [list \
  $weight0 $west_x $upper_y MY \
  $weight1 $west_x $lower_y MY \
  $row0 $middle_x $upper_y R0 \
  $row1 $middle_x $lower_y R0 \
  $row2 $east_x $upper_y R0 \
  $row3 $east_x $lower_y R0] {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# SOUTH BAND
# The key SRAM stands against the east edge, halfway up the band, with its
# pins toward the merge.
set band [expr { $lower_y - [$core yMin] }]
set key_x [snap [expr { [$core xMax] - $key_width }] $x_origin $x_step]
set key_y [snap [expr { [$core yMin] + ($band - $key_height) / 2 }] $y_origin $y_step]
$key setOrient R0
$key setLocation $key_x $key_y
$key setPlacementStatus FIRM

foreach inst [list $weight0 $weight1 $row0 $row1 $row2 $row3 $key] {
  set box [$inst getBBox]
  utl::info FLW 911 [format "%s at %.3f %.3f %s" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
}
