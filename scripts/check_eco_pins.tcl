set inner_gap_limit 5.0

if { ![info exists ::env(ECO_PINS_DB)] || ![file readable $::env(ECO_PINS_DB)] } {
  puts "check_eco_pins: cannot run, no database"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ECO_PINS_DB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# The output group in the feature scratchpad's order
set names {out_valid out_ready}
for { set bit 0 } { $bit < 144 } { incr bit } {
  lappend names "out_data\[$bit\]"
}

set boxes {}
set missing {}
set layers {}
foreach name $names {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] != 1 || [llength [[lindex [$bterm getBPins] 0] getBoxes]] != 1 } {
    lappend missing $name
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend layers [[$box getTechLayer] getName]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { $missing ne {} } {
  puts "check_eco_pins: cannot run, [llength $missing] output pins without one pin shape ([lrange $missing 0 4])"
  exit 1
}

# Edge, third, inner end, order and pitch
set third [expr { [$die xMin] + ([$die xMax] - [$die xMin]) / 3.0 }]
set off_edge 0
set outside 0
foreach box $boxes {
  lassign $box name x0 y0 x1 y1
  if { $y0 != [$die yMin] } {
    incr off_edge
  }
  if { $x0 < [$die xMin] || $x1 > $third } {
    incr outside
  }
}
set centres [lmap box $boxes { expr { ([lindex $box 1] + [lindex $box 3]) / 2 } }]
set inner_gap [microns [expr { $third - [lindex $boxes end 3] }]]
set out_of_order 0
set steps {}
for { set i 1 } { $i < [llength $centres] } { incr i } {
  set step [expr { [lindex $centres $i] - [lindex $centres [expr { $i - 1 }]] }]
  if { $step <= 0 } {
    incr out_of_order
  }
  lappend steps $step
}
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count track
set pitch [expr { 10 * $track }]
set off_pitch [llength [lsearch -all -exact -not $steps $pitch]]
set off_layer [llength [lsearch -all -exact -not $layers M5]]

set rows [list \
  "pins on the south edge" "[expr { [llength $boxes] - $off_edge }] of [llength $boxes]" "all" [expr { $off_edge == 0 }] \
  "pins in the west third" "[expr { [llength $boxes] - $outside }] of [llength $boxes]" [format "x <= %.3f um" [microns $third]] [expr { $outside == 0 }] \
  "gap to the third's end" [format "%.3f um" $inner_gap] [format "0 to %.1f um" $inner_gap_limit] [expr { $inner_gap >= 0 && $inner_gap <= $inner_gap_limit }] \
  "pins out of order" $out_of_order 0 [expr { $out_of_order == 0 }] \
  "steps off the pitch" $off_pitch [format "0 (%.3f um)" [microns $pitch]] [expr { $off_pitch == 0 }] \
  "pins off M5" $off_layer 0 [expr { $off_layer == 0 }]]

set failures 0
puts "level tcu, output group of [llength $boxes] pins"
puts [format "%-24s %16s %18s  %s" check value limit verdict]
foreach {check value limit ok} $rows {
  puts [format "%-24s %16s %18s  %s" $check $value $limit [expr { $ok ? "pass" : "FAIL" }]]
  if { !$ok } {
    incr failures
  }
}
puts [format "group from %.3f to %.3f um (%s to %s), die %.3f um wide" [microns [lindex $boxes 0 1]] \
  [microns [lindex $boxes end 3]] [lindex $boxes 0 0] [lindex $boxes end 0] [microns [expr { [$die xMax] - [$die xMin] }]]]

if { $failures } {
  puts "check_eco_pins: FAIL, the output group is not at the inner end of the west third in order"
  exit 1
}
puts "check_eco_pins: PASS, the output group stands at the inner end of the west third in order"
