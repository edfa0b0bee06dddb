# Holds the final databases to the floorplan targets: the slice at 54%
# utilization and 1:2.5, the unit at about 3.2:1 with its slices in one row
# and channels of at most 12 um. A level whose database is missing fails,
# and the other is still judged.
# Run: TARGETS_SLICE_DB=... TARGETS_TOP_DB=... openroad -exit THIS
# The slice core is sized from the routed area at 54%, so a band of 2
# points either side holds the target. The floorplan check of the placed
# database keeps its wider band, since the tree and hold repair come after.
set utilization_band {52.0 56.0}
set slice_aspect 2.5
set slice_aspect_tolerance 0.02
set unit_aspect_band {3.1 3.3}
set channel_limit 12.0

set failures 0
puts [format "%-10s %-26s %-52s %s" level target measured verdict]
proc verdict { level target ok measured } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts [format "%-10s %-26s %-52s %s" $level $target $measured [expr { $ok ? "pass" : "FAIL" }]]
}

proc readable { level name } {
  if { [info exists ::env($name)] && [file readable $::env($name)] } {
    return 1
  }
  verdict $level database 0 "cannot run, no database [expr { [info exists ::env($name)] ? $::env($name) : "" }]"
  return 0
}

# SLICE
set slice_size {}
if { [readable tcu_slice TARGETS_SLICE_DB] } {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(TARGETS_SLICE_DB)
  set block [[$slice_db getChip] getBlock]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  set width [expr { [$core dx] / $dbu }]
  set height [expr { [$core dy] / $dbu }]
  set aspect [expr { $height / $width }]
  verdict tcu_slice "core aspect 1:$slice_aspect" \
    [expr { abs($aspect - $slice_aspect) <= $slice_aspect * $slice_aspect_tolerance }] \
    [format "%.2f x %.2f um, 1:%.3f" $width $height $aspect]

  # Cells, taps and macros over the core, as placed. Fillers and decaps
  # come after placement and are left out.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  }
  set utilization [expr { 100 * $area / ($width * $height) }]
  verdict tcu_slice "utilization 54%" \
    [expr { $utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1] }] \
    [format "%.1f%%, band %s%%" $utilization [join $utilization_band " to "]]
  set slice_die [$block getDieArea]
  set slice_size [list [expr { [$slice_die dx] / $dbu }] [expr { [$slice_die dy] / $dbu }]]
}

# UNIT
if { [readable tcu TARGETS_TOP_DB] } {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $::env(TARGETS_TOP_DB)
  set block [[$top_db getChip] getBlock]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set width [expr { [$die dx] / $dbu }]
  set height [expr { [$die dy] / $dbu }]
  set aspect [expr { $width / $height }]
  verdict tcu "die aspect about 3.2:1" \
    [expr { $aspect >= [lindex $unit_aspect_band 0] && $aspect <= [lindex $unit_aspect_band 1] }] \
    [format "%.2f x %.2f um, %.3f:1, band %s" $width $height $aspect [join $unit_aspect_band " to "]]

  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "tcu_slice" } {
      set box [$inst getBBox]
      lappend slices [list [expr { [$box xMin] / $dbu }] [expr { [$box xMax] / $dbu }] \
        [expr { [$box yMin] / $dbu }] [expr { [$box getDX] / $dbu }] [expr { [$box getDY] / $dbu }]]
    }
  }
  set slices [lsort -real -index 0 $slices]
  set bottoms [lsort -unique -real [lmap slice $slices { lindex $slice 2 }]]
  verdict tcu "8 slices in one row" [expr { [llength $slices] == 8 && [llength $bottoms] == 1 }] \
    "[llength $slices] slices, bottoms at [join $bottoms {, }] um"

  set channels {}
  set widest 0.0
  set narrowest Inf
  for { set i 1 } { $i < [llength $slices] } { incr i } {
    set channel [expr { [lindex $slices $i 0] - [lindex $slices [expr { $i - 1 }] 1] }]
    lappend channels $channel
    set widest [expr { max($widest, $channel) }]
    set narrowest [expr { min($narrowest, $channel) }]
  }
  verdict tcu "channels at most $channel_limit um" \
    [expr { $channels ne {} && $narrowest > 0 && $widest <= $channel_limit + 0.0005 }] \
    [expr { $channels eq {} ? "no channel" : [format "%.3f to %.3f um" $narrowest $widest] }]

  # The slice outline in the top comes from its abstract, which must have
  # been written from this slice database.
  set outlines [lsort -unique [lmap slice $slices { format "%.3f x %.3f" [lindex $slice 3] [lindex $slice 4] }]]
  if { $slice_size eq {} } {
    verdict tcu "slice outline" 0 "no slice database to compare with"
  } else {
    set own [format "%.3f x %.3f" {*}$slice_size]
    verdict tcu "slice outline" [expr { $outlines eq [list $own] }] "placed [join $outlines {, }], slice die $own um"
  }
}

if { $failures } {
  puts "check_floorplan_targets: FAIL, missed targets: $failures"
  exit 1
}
puts "check_floorplan_targets: PASS"
