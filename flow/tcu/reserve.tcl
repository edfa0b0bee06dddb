# ECO TRACK RESERVE
# The ECO revision moves the output group to the west third and drives it
# from the centre registers on M6 with strong repeaters, without touching
# the base wiring. We keep 150 M6 tracks of the spine's west half free of
# signal wiring for it: an M6 obstruction from the west edge to the centre,
# cut around the supply straps, from the bottom of the spine upward until
# it holds 150 free tracks. The ECO revision removes it.
set tracks_wanted 150

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [$tech findLayer M6]
set spacing [$layer getSpacing]

lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]

# M6 supply shapes across the west half, as blocked bands
set bands {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $layer || [$box isVia] } {
        continue
      }
      if { [$box xMin] < $centre_x && [$box xMax] > [$die xMin] } {
        lappend bands [list [expr { [$box yMin] - $spacing }] [expr { [$box yMax] + $spacing }]]
      }
    }
  }
}

proc blocked { y bands } {
  foreach band $bands {
    if { $y >= [lindex $band 0] && $y <= [lindex $band 1] } {
      return 1
    }
  }
  return 0
}

# Count free tracks from the bottom of the spine.
set free {}
set y [expr { $track_origin + (([$core yMin] - $track_origin + $track_step - 1) / $track_step) * $track_step }]
while { [llength $free] < $tracks_wanted } {
  if { $y > [$core yMax] } {
    utl::error FLW 940 "The spine holds only [llength $free] free M6 tracks."
  }
  if { ![blocked $y $bands] } {
    lappend free $y
  }
  incr y $track_step
}

# One obstruction for each run of adjacent free tracks
set half [expr { $track_step / 2 }]
set run_start [lindex $free 0]
set previous $run_start
set runs 0
foreach y [concat [lrange $free 1 end] {{}}] {
  if { $y eq {} || $y != $previous + $track_step } {
    odb::dbObstruction_create $block $layer [$die xMin] [expr { $run_start - $half }] \
      $centre_x [expr { $previous + $half }]
    incr runs
    set run_start $y
  }
  set previous $y
}
utl::info FLW 941 [format "Reserved %d M6 tracks in %d runs from %.3f to %.3f um, west of %.3f um." \
  [llength $free] $runs [expr { [lindex $free 0] / double($dbu) }] \
  [expr { [lindex $free end] / double($dbu) }] [expr { $centre_x / double($dbu) }]]
