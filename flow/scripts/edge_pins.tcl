# Ports whose names match the patterns, in pattern order, bus bits from 0 up
proc ports_in_order { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name] } {
        continue
      }
      if { $name in $names } {
        continue
      }
      set index -1
      regexp {\[([0-9]+)\]$} $name -> index
      lappend matched [list $index $name]
    }
    if { $matched eq {} } {
      utl::error FLW 901 "No port matches $pattern."
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

# Places groups of ports along one die edge, in order (west to east or south
# to north), on the tracks of the edge's pin layer, with one empty slot
# between groups. The pitch is the widest whole number of tracks that fits.
proc place_edge_pins { edge layer_name groups {end_margin 2.0} {depth 0.384} } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  if { $edge in {bottom top} } {
    lassign [$grid getGridPatternX 0] track_origin track_count track_step
    set low [$die xMin]
    set high [$die xMax]
  } else {
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
    set low [$die yMin]
    set high [$die yMax]
  }

  set slots 0
  foreach group $groups {
    incr slots [expr { [llength $group] + 1 }]
  }
  incr slots -1
  set margin [expr { round($end_margin * $dbu) }]
  set span [expr { $high - $low - 2 * $margin }]
  set pitch_tracks [expr { $span / ($slots * $track_step) }]
  if { $pitch_tracks < 2 } {
    utl::error FLW 902 "$slots pin slots do not fit the $edge edge on $layer_name."
  }
  set pitch [expr { $pitch_tracks * $track_step }]

  # centre the pins on the edge, on a track
  set used [expr { ($slots - 1) * $pitch }]
  set start [expr { $low + ($high - $low - $used) / 2 }]
  set start [expr { $track_origin + (($start - $track_origin) / $track_step) * $track_step }]

  set width [expr { [$layer getWidth] / double($dbu) }]
  set position $start
  foreach group $groups {
    foreach name $group {
      set along [expr { $position / double($dbu) }]
      switch $edge {
        bottom { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
        top { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
        left { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
        right { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
      }
      if { $edge in {bottom top} } {
        set size [list $width $depth]
      } else {
        set size [list $depth $width]
      }
      place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary
      set position [expr { $position + $pitch }]
    }
    set position [expr { $position + $pitch }]
  }
  utl::info FLW 903 "Placed $slots pin slots on the $edge edge at [expr { $pitch / double($dbu) }] um."
}
