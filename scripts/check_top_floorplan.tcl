read_db $::env(TOP_DB)
set revision $::env(TOP_REVISION)

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_width [expr { [$die dx] / $dbu }]
set die_height [expr { [$die dy] / $dbu }]
set centre_x [expr { $die_width / 2 }]

set passed 0
set failed 0
proc check { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tcu_slice" } {
    set box [$inst getBBox]
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    lappend slices [list [expr { [$box xMin] / $dbu }] [expr { [$box xMax] / $dbu }] \
      [expr { [$box yMin] / $dbu }] [expr { [$box yMax] / $dbu }] $index]
  }
}
set slices [lsort -real -index 0 $slices]
check "eight slices" [expr { [llength $slices] == 8 }] "[llength $slices] found"

set bottoms [lsort -unique -real [lmap slice $slices { lindex $slice 2 }]]
check "one row" [expr { [llength $bottoms] == 1 }] "slice bottoms at $bottoms um"

set order [lmap slice $slices { lindex $slice 4 }]
check "slice order" [expr { $order eq [lsort -integer $order] }] "west to east: $order"

set channels {}
set channels_ok 1
for { set i 1 } { $i < [llength $slices] } { incr i } {
  set channel [expr { [lindex $slices $i 0] - [lindex $slices [expr { $i - 1 }] 1] }]
  lappend channels [format %.3f $channel]
  if { $channel <= 0 || $channel > 12.0005 } {
    set channels_ok 0
  }
}
check "channels" $channels_ok "$channels um, at most 12"

set spine [expr { [lindex $bottoms 0] - [$die yMin] / $dbu }]
set spine_wanted [expr { $::env(TOP_SPINE_ROWS) * 0.27 }]
check "spine" [expr { abs($spine - $spine_wanted) <= 1.5 }] [format "%.2f um under the slices, wanted %.2f" $spine $spine_wanted]

# OUTLINE
set aspect [expr { $die_width / $die_height }]
check "aspect" [expr { $aspect >= 3.1 && $aspect <= 3.3 }] \
  [format "%.2f x %.2f um, %.3f:1, wanted 3.1 to 3.3" $die_width $die_height $aspect]

# PINS
# Centre and edge of each signal port, by name
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]
  set edge none
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    set edge unplaced
  }
  dict set pins [$bterm getName] [list $x $y $edge]
}

# Ports of a group in bus order: handshake first, then bits from 0 up
proc group { patterns } {
  global pins
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach name [dict keys $pins] {
      if { [string match $pattern $name] && $name ni $names } {
        set index -1
        regexp {\[([0-9]+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

proc on_edge { names edge } {
  global pins
  set wrong {}
  foreach name $names {
    if { [lindex [dict get $pins $name] 2] ne $edge } {
      lappend wrong $name
    }
  }
  return $wrong
}

proc rising { names } {
  global pins
  set previous -1
  foreach name $names {
    set x [lindex [dict get $pins $name] 0]
    if { $x <= $previous } {
      return 0
    }
    set previous $x
  }
  return 1
}

proc span { names } {
  global pins
  set xs [lsort -real [lmap name $names { lindex [dict get $pins $name] 0 }]]
  return [list [lindex $xs 0] [lindex $xs end]]
}

set parent [group {par_valid par_ready par_last par_data*}]
set load [group {ld_valid ld_ready ld_data*}]
set output [group {out_valid out_ready out_data*}]
set west [group {ring_clk ring_rst_n ring_in* scan_en scan_in*}]
set east [group {ring_out* scan_out*}]
set groups [dict create parent $parent load $load output $output]

set unplaced [dict keys [dict filter $pins script {name value} { expr { [lindex $value 2] eq "unplaced" } }]]
check "all pins placed" [expr { $unplaced eq {} }] "[dict size $pins] ports, unplaced: [llength $unplaced]"

foreach {label names edge} [list clock {clk rst_n} south parent $parent south load $load south \
  output $output south "ring and scan in" $west west "ring and scan out" $east east] {
  set wrong [on_edge $names $edge]
  check "$label on the $edge edge" [expr { $names ne {} && $wrong eq {} }] \
    "[llength $names] pins, off the edge: [lrange $wrong 0 4]"
}

dict for {label names} $groups {
  check "$label order" [rising $names] "handshake first, then data bits rising west to east"
}

set clock_x [lindex [dict get $pins clk] 0]
set reset_x [lindex [dict get $pins rst_n] 0]
lassign [span $parent] parent_west parent_east
lassign [span $load] load_west load_east
check "parent west of clk" [expr { $parent_east < $clock_x }] [format "parent %.1f to %.1f, clk %.1f" $parent_west $parent_east $clock_x]
check "load east of clk" [expr { $load_west > $clock_x }] [format "load %.1f to %.1f, clk %.1f" $load_west $load_east $clock_x]
check "rst_n beside clk" [expr { abs($reset_x - $clock_x) < 2.0 }] [format "%.2f um apart" [expr { abs($reset_x - $clock_x) }]]
check "parent and load at the centre" \
  [expr { $parent_west > $die_width / 3 && $load_east < 2 * $die_width / 3 && abs($clock_x - $centre_x) < 5.0 }] \
  [format "%.1f to %.1f um, centre third %.1f to %.1f" $parent_west $load_east [expr { $die_width / 3 }] [expr { 2 * $die_width / 3 }]]

# The output group sits at the inner end of its third, so that no output
# pin is more than about 260 um from the registers at the spine centre.
lassign [span $output] output_west output_east
set reach [expr { max(abs($output_west - $centre_x), abs($output_east - $centre_x)) }]
if { $revision eq "eco" } {
  set inside [expr { $output_east <= $die_width / 3 && $die_width / 3 - $output_east < 10.0 }]
  set third "west"
} else {
  set inside [expr { $output_west >= 2 * $die_width / 3 && $output_west - 2 * $die_width / 3 < 10.0 }]
  set third "east"
}
check "output at the inner end of the $third third" $inside [format "%.1f to %.1f um, die %.1f um wide" $output_west $output_east $die_width]
check "output reach" [expr { $reach <= 270.0 }] [format "farthest output pin %.1f um from the centre" $reach]

# ECO TRACK RESERVE
# The base revision keeps at least 150 M6 tracks of the spine's west half
# free of signal wiring.
if { $revision ne "eco" } {
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [expr { [$layer getPitch] / $dbu }]
  set tracks 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer && [$box xMin] == [$die xMin] && abs([$box xMax] / $dbu - $centre_x) < 1.0 } {
      incr tracks [expr { round(([$box yMax] - [$box yMin]) / $dbu / $pitch) }]
    }
  }
  check "M6 reserve" [expr { $tracks >= 150 }] "$tracks tracks held in the west half"
}

puts "check_top_floorplan $revision: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
