source $::env(FLOW_SCRIPTS)/edge_pins.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_top [expr { [$core yMin] + $::env(TOP_SPINE_ROWS) * $row_height }]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# SOUTH PINS
# Parent and load meet the clock at the centre of the south edge, parent to
# the west. Within a bus the handshake comes first and data bits rise from
# west to east. The output group stands at the inner end of the east third
# (base) or of the west third (ECO), at a pitch of 10 M5 tracks, so that no
# output pin of either revision is more than about 255 um from the output
# register's region at the centre.
set south_layer [$tech findLayer M5]
lassign [[$block findTrackGrid $south_layer] getGridPatternX 0] south_origin south_count south_step
set pin_depth 0.384

proc on_track { x origin step } {
  return [expr { $origin + round(double($x - $origin) / $step) * $step }]
}

proc place_south { names x pitch } {
  global south_layer south_origin south_step pin_depth die
  set width [microns [$south_layer getWidth]]
  foreach name $names {
    set x [on_track $x $south_origin $south_step]
    place_pin -pin_name $name -layer [$south_layer getName] \
      -location [list [microns $x] [expr { [microns [$die yMin]] + $pin_depth / 2 }]] \
      -pin_size [list $width $pin_depth] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}

set parent [ports_in_order {par_valid par_ready par_last par_data*}]
set load [ports_in_order {ld_valid ld_ready ld_data*}]
set output [ports_in_order {out_valid out_ready out_data*}]

set bus_pitch [expr { 10 * $south_step }]
set clock_x [on_track $centre_x $south_origin $south_step]
place_south clk $clock_x $bus_pitch
place_south rst_n [expr { $clock_x + $bus_pitch }] $bus_pitch
place_south $parent [expr { $clock_x - ([llength $parent] + 1) * $bus_pitch }] $bus_pitch
place_south $load [expr { $clock_x + 3 * $bus_pitch }] $bus_pitch

set output_pitch [expr { 10 * $south_step }]
set output_span [expr { ([llength $output] - 1) * $output_pitch }]
set third [expr { ([$die xMax] - [$die xMin]) / 3 }]
set third_gap [expr { round(2.0 * $dbu) }]
if { $::env(TOP_REVISION) eq "eco" } {
  set output_x [expr { [$die xMin] + $third - $third_gap - $output_span }]
} else {
  set output_x [expr { [$die xMin] + 2 * $third + $third_gap }]
}
place_south $output $output_x $output_pitch

# WEST AND EAST PINS
# Ring and scan pins stand in the height of the spine, ring in and scan in
# on the west, their outputs on the east.
set side_layer [$tech findLayer M4]
lassign [[$block findTrackGrid $side_layer] getGridPatternY 0] side_origin side_count side_step
set side_pitch [expr { 20 * $side_step }]

proc place_side { names x y } {
  global side_layer side_origin side_step side_pitch pin_depth die
  set width [microns [$side_layer getWidth]]
  set x [expr { $x < [$die xMax] ? [microns $x] + $pin_depth / 2 : [microns $x] - $pin_depth / 2 }]
  foreach name $names {
    if { $name ne {} } {
      set y [on_track $y $side_origin $side_step]
      place_pin -pin_name $name -layer [$side_layer getName] \
        -location [list $x [microns $y]] \
        -pin_size [list $pin_depth $width] -force_to_die_boundary
    }
    set y [expr { $y + $side_pitch }]
  }
}

set west [concat [ports_in_order {ring_clk ring_rst_n ring_in*}] {{}} [ports_in_order {scan_en scan_in*}]]
set east [concat [ports_in_order {ring_out*}] {{}} [ports_in_order {scan_out*}]]
set side_y [expr { [$core yMin] + $side_pitch }]
if { $side_y + [llength $west] * $side_pitch > $spine_top } {
  utl::error FLW 934 "The side pins do not fit the height of the spine."
}
place_side $west [$die xMin] $side_y
place_side $east [$die xMax] $side_y

# Every port must have a place.
set placed [concat clk rst_n $parent $load $output $west $east]
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr ports
  }
}
set named [llength [lsearch -all -inline -not -exact $placed {}]]
if { $named != $ports } {
  utl::error FLW 935 "The pin plan names $named of $ports ports."
}

