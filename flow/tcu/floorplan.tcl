set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# SLICES
# Every instance of the hardened slice, in the order of its index in the
# netlist, slice 0 at the west.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tcu_slice" } {
    if { ![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index] } {
      utl::error FLW 930 "Slice [$inst getName] has no index."
    }
    lappend slices [list $index $inst]
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 931 "Found [llength $slices] slices, not 8."
}
set slices [lsort -integer -index 0 $slices]

set master [[lindex $slices 0 1] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_top [expr { [$core yMin] + $::env(TOP_SPINE_ROWS) * $row_height }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]

# The slice step is a whole number of M5 tracks, one track short of a
# 12 um channel: place_macro snaps each copy onto the pin tracks, by up to
# half a track either way for a mirrored one, and no channel may pass 12 um.
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set step [expr { (($slice_width + round(12.0 * $dbu)) / $m5_step - 1) * $m5_step }]
set row_x [expr { ($centre_x - (7 * $step + $slice_width) / 2) }]

# Each slice turns its outputs toward the spine centre. They are mostly the
# readout words, whose chain runs from stage to stage toward the centre.
set output_sum 0
set output_count 0
foreach mterm [$master getMTerms] {
  if { [$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$mterm getBBox]
  incr output_sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
  incr output_count
}
set output_offset [expr { $output_sum / $output_count - $slice_width / 2 }]
set threshold $dbu

foreach item $slices {
  lassign $item index inst
  set x [expr { $row_x + $index * $step }]
  set west_half [expr { $x + $slice_width / 2 < $centre_x }]
  set orient R0
  if { ($west_half && $output_offset < -$threshold) || (!$west_half && $output_offset > $threshold) } {
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $spine_top]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 932 [format "Slice %d (%s) at %.3f %.3f %s" $index [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# SPINE ROWS
# Standard cells live in the spine alone. Rows above it would give short
# rows in the channels, which get no well taps.
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $spine_top } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 933 "Removed $removed rows above the spine at [microns $spine_top] um."

# PINS
source [file join [file dirname [info script]] pins.tcl]


# PLACEMENT REGIONS
# The spine follows the chains. Each of slices 1 to 6 has a stage region in
# the top rows of the spine under its pin stretch, which holds the stages
# standing at that slice and the logic on its own nets. The rest of the spine below
# the stage band holds the centre region (skids, credit and send logic with
# both parent stage-1 valid registers, load issue, readout schedule, tile
# control and output slots), the output register's own region in the
# middle of it, a requantizer band on each side of it, the ring node at the
# west end and the ring_out register at the east end. Other cells stay out
# of the regions in global placement, and all regions are released after
# it.
set spine_bottom [$core yMin]
set stage_rows [expr { round($::env(TOP_STAGE_HEIGHT) / [microns $row_height]) }]
set stage_bottom [expr { $spine_top - $stage_rows * $row_height }]

proc add_region { name instances boxes } {
  global block
  if { $instances eq {} } {
    utl::error FLW 936 "Region $name has no cells."
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set spans {}
  foreach box $boxes {
    lassign [lmap value $box { expr { round($value) }}] x_low y_low x_high y_high
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    lappend spans [format "%.1f-%.1f x %.1f-%.1f" [microns $x_low] [microns $x_high] [microns $y_low] [microns $y_high]]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $instances {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  utl::info FLW 937 [format "Region %s: %d cells, %.0f um2, in %s um." $name [llength $instances] \
    [expr { $area / [[ord::get_db_block] getDbUnitsPerMicron] ** 2 }] [join $spans {, }]]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc claim { inst region } {
  global region_of members
  if { [info exists region_of($inst)] } {
    return 0
  }
  set region_of($inst) $region
  lappend members($region) $inst
  return 1
}

# Lanes 0 and 1 go west of the centre, lanes 2 and 3 east.
proc requant_band { lane } {
  return [expr { $lane < 2 ? "requant_west" : "requant_east" }]
}

# Members by instance name
# The ring crossing's held registers, its core-side synchronizers and the
# acknowledge register stand at the centre, and its core-side copies in
# their lane's band beside the requantizer's own copies. Left out of the
# regions, the copies spread to x 140 to 905 um, the held registers stayed
# by the ring node, and the crossing's 943 ps maximum delay missed by
# 6.3 ps over 720 um of wire on the routed top. With only the held
# registers and the copies placed, the update's decode stayed by the
# synchronizers at x 215 um, 190 um west of the held registers, and the
# path still missed by 32 ps after routing. The ring side has a 5 ns period
# to reach the centre.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [string match u_ring_node/out_flit* $name] } {
    claim $inst ring_out
  } elseif { [regexp {^u_ring_(node|reset)/} $name] } {
    claim $inst ring_node
  } elseif { [regexp {^u_out_stage/(out_data\[|out_full\$)} $name] } {
    claim $inst output
  } elseif { [regexp {^u_parent_broadcast/gen_stage\[[34]\]\.u_stage/valid\$} $name] } {
    claim $inst centre
  } elseif { [regexp {^(u_parent_broadcast|u_load_dist|u_readout|u_spine_reset)/gen_stage\[([1-6])\]\.} $name -> unit stage] } {
    claim $inst stage$stage
  } elseif { [regexp {^u_cdc/(held_(index|data)\[|u_request/|u_ring_state/|acknowledge\$)} $name] } {
    claim $inst centre
  } elseif { [regexp {^u_cdc/received_(scale|shift)\[([0-9]+)\]} $name -> word bit] } {
    set lane [expr { $bit / [dict get {scale 16 shift 6} $word] % 4 }]
    claim $inst [requant_band $lane]
  } elseif { [regexp {^u_requant/gen_lane\[([0-3])\]\.} $name -> lane] } {
    claim $inst [requant_band $lane]
  } elseif { [regexp {^u_requant/(scale|shift|factor|amount|word|out_data|out_clip)\[([0-9]+)\]} $name -> word bit] } {
    # Bits of each lane in the flattened vectors (scale and shift by channel)
    set lane [expr { $bit / [dict get {scale 16 shift 6 factor 64 amount 6 word 32 out_data 8 out_clip 1} $word] % 4 }]
    claim $inst [requant_band $lane]
  }
}

# The gate of out_valid and the inverters behind the output register drive
# the output pins, and join its region.
foreach bterm [$block getBTerms] {
  if { ![string match out_* [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match u_out_stage/* [[$iterm getInst] getName]] } {
      claim [$iterm getInst] output
    }
  }
}

# Logic on a slice's own nets joins the stage region of that slice. The
# stages at slices 1 and 6 also drive slices 0 and 7, so the logic of an
# end slice joins them. Clock, scan enable and other wide nets are left out.
# The end slices' own logic is a buffer or two, and a region of its own
# that small made global placement diverge at once (GPL-0304).
foreach item $slices {
  lassign $item index slice
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { ![[$inst getMaster] isBlock] && ![is_register $inst] && ![info exists region_of($inst)] } {
        lappend reached($inst) $index
      }
    }
  }
}
set joined 0
foreach inst [array names reached] {
  set indices [lsort -unique -integer $reached($inst)]
  if { $indices in {0 {0 1}} } {
    set indices 1
  } elseif { $indices in {7 {6 7}} } {
    set indices 6
  }
  if { [llength $indices] == 1 } {
    incr joined [claim $inst stage$indices]
  }
}
utl::info FLW 938 "$joined cells on the slices' nets join their stage region."

# Then the logic of the spine's units whose every load lies in one region
# follows it, back from the registers through the logic cones: the enables
# and muxes of the stage and output registers, and the byte products and
# sums of each requantizer lane.
proc region_of_loads { inst } {
  global region_of
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return {}
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        set other [$load getInst]
        if { ![info exists region_of($other)] } {
          return {}
        }
        lappend found $region_of($other)
      }
    }
  }
  set found [lsort -unique $found]
  return [expr { [llength $found] == 1 ? $found : {} }]
}

set units {^(u_parent_broadcast|u_load_dist|u_readout|u_spine_reset|u_out_stage|u_requant)/}
set pending [array names region_of]
set pulled 0
while { $pending ne {} } {
  set next {}
  foreach member $pending {
    foreach iterm [$member getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        if { [info exists region_of($inst)] || [is_register $inst] || [[$inst getMaster] isBlock] \
          || ![regexp $units [string map {\\ {}} [$inst getName]]] } {
          continue
        }
        set region [region_of_loads $inst]
        if { $region ne {} } {
          claim $inst $region
          lappend next $inst
          incr pulled
        }
      }
    }
  }
  set pending $next
}
utl::info FLW 939 "$pulled cells of the units follow their loads into a region."

# The rest of the units that meet at the centre pins (the skids, credit
# counters and send, load issue, readout schedule, tile sequencer and
# output slots) joins the centre.
foreach inst [$block getInsts] {
  if { [regexp {^(u_parent_broadcast|u_load_dist|u_readout|u_tile_ctrl|u_out_stage)/} \
    [string map {\\ {}} [$inst getName]]] } {
    claim $inst centre
  }
}

# STAGE BOXES
# A stage region spans its slice's chain pins (credits, parent, reset, load
# and readout) in the stage band, TOP_STAGE_MARGIN um past them either way.
set margin [expr { $::env(TOP_STAGE_MARGIN) * $dbu }]
foreach item $slices {
  lassign $item index slice
  set low {}
  set high {}
  foreach iterm [$slice getITerms] {
    if { ![regexp {^(par_|ld_|rd_|rst_n$)} [[$iterm getMTerm] getName]] } {
      continue
    }
    set box [$iterm getBBox]
    set low [expr { $low eq {} ? [$box xMin] : min($low, [$box xMin]) }]
    set high [expr { $high eq {} ? [$box xMax] : max($high, [$box xMax]) }]
  }
  if { [info exists members(stage$index)] } {
    add_region stage$index $members(stage$index) \
      [list [list [expr { $low - $margin }] $stage_bottom [expr { $high + $margin }] $spine_top]]
  }
}

# CENTRE, OUTPUT AND REQUANTIZER
# These regions lie below the stage band. The output register and the gate
# of out_valid stand in the middle of the centre region, within reach of
# the output pins of both revisions. The requantizer's lanes are split over
# a band on each side, so that the byte products of the lanes divide
# between two cross-sections of the spine.
set centre_west [expr { $centre_x - $::env(TOP_CENTRE_WEST) * $dbu }]
set centre_east [expr { $centre_x + $::env(TOP_CENTRE_EAST) * $dbu }]
set output_west [expr { $centre_x - $::env(TOP_OUTPUT_HALF_WIDTH) * $dbu }]
set output_east [expr { $centre_x + $::env(TOP_OUTPUT_HALF_WIDTH) * $dbu }]
set requant_width [expr { $::env(TOP_REQUANT_WIDTH) * $dbu }]
add_region centre $members(centre) [list \
  [list $centre_west $spine_bottom $output_west $stage_bottom] \
  [list $output_east $spine_bottom $centre_east $stage_bottom]]
add_region output $members(output) [list [list $output_west $spine_bottom $output_east $stage_bottom]]
add_region requant_west $members(requant_west) \
  [list [list [expr { $centre_west - $requant_width }] $spine_bottom $centre_west $stage_bottom]]
add_region requant_east $members(requant_east) \
  [list [list $centre_east $spine_bottom [expr { $centre_east + $requant_width }] $stage_bottom]]

# RING
add_region ring_node $members(ring_node) [list [list [$core xMin] $spine_bottom \
  [expr { [$core xMin] + 40 * $dbu }] $stage_bottom]]
add_region ring_out $members(ring_out) [list [list [expr { [$core xMax] - 20 * $dbu }] $spine_bottom \
  [$core xMax] $stage_bottom]]
