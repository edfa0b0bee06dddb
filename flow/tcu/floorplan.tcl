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
# readout words, which run the spine all the way to the centre, while the
# broadcast reaches a slice from the nearer quarter-point register.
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
# The spine follows the data flow. The output stage sits at the centre,
# between the parent and load pins and either place of the output group,
# and the requantizer gathers around it. Registers that talk to the slices
# of one half only (the quarter copies of the broadcast, the readout
# requests and the gather) sit at that half's quarter point. The ring node
# sits at the west end, by the ring and scan inputs, and ring_out leaves
# from its register at the east end. Other cells stay out of the regions
# in global placement, and all regions are released after it.
set spine_bottom [$core yMin]

proc add_region { name instances x_low x_high } {
  global block spine_bottom spine_top
  if { $instances eq {} } {
    utl::error FLW 936 "Region $name has no cells."
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x_low) }] $spine_bottom [expr { round($x_high) }] $spine_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  utl::info FLW 937 [format "Region %s: %d cells from %.1f to %.1f um." $name [llength $instances] \
    [microns $x_low] [microns $x_high]]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

foreach item $slices {
  set slice_of([lindex $item 1]) [lindex $item 0]
}

# Slices that a net reaches through buffers and inverters, as loads, or
# as drivers through a few levels of logic
proc driven_slices { net depth } {
  global slice_of
  set found {}
  if { $net eq "NULL" || $depth > 3 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [info exists slice_of($inst)] } {
      lappend found $slice_of($inst)
    } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[driven_slices [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc feeding_slices { net depth } {
  global slice_of
  set found {}
  if { $net eq "NULL" || $depth > 4 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [info exists slice_of($inst)] } {
      lappend found $slice_of($inst)
    } elseif { ![is_register $inst] && ![[$inst getMaster] isBlock] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend found {*}[feeding_slices [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

set quarter(0) {}
set quarter(1) {}
set ring_node {}
set ring_out {}
set centre {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [string match u_ring_node/out_flit* $name] } {
    lappend ring_out $inst
  } elseif { [string match u_ring_node/* $name] || [string match u_ring_reset/* $name] } {
    lappend ring_node $inst
  } elseif { [string match u_out_stage/* $name] || [string match u_parent_broadcast/u_skid/* $name] \
    || [string match u_load_dist/u_skid/* $name] } {
    lappend centre $inst
  } elseif { [is_register $inst] } {
    set reached {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend reached {*}[driven_slices [$iterm getNet] 0]
      } elseif { [[$iterm getMTerm] getName] eq "D" } {
        lappend reached {*}[feeding_slices [$iterm getNet] 0]
      }
    }
    set halves [lsort -unique [lmap index $reached { expr { $index / 4 } }]]
    if { [llength $halves] == 1 } {
      lappend quarter($halves) $inst
    }
  }
}

# Registers that feed the quarter registers of both halves are the
# broadcast's centre stage, and join the output stage at the centre.
proc fanout_registers { net depth } {
  set found {}
  if { $net eq "NULL" || $depth > 3 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      lappend found $inst
    } elseif { ![[$inst getMaster] isBlock] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[fanout_registers [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# Logic on the slices' own nets joins the quarter of the slices that it
# reaches, when they lie in one half: the inverters behind the quarter
# registers (the scan flops have only QN), the load data's gating, the
# readout's gather and the credit gates. Left with the rest of their unit
# at the centre, 2,116 such cells lay more than 200 um from their slices,
# and a broadcast bit ran from its quarter register at x 295 um to an
# inverter at x 469 um and back to slice 0 at x 46 um.
foreach name [concat $centre $ring_node $ring_out] {
  set claimed($name) 1
}
foreach item $slices {
  set half [expr { [lindex $item 0] / 4 }]
  foreach iterm [[lindex $item 1] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [[$inst getMaster] isBlock] || [is_register $inst] || [info exists claimed($inst)] } {
        continue
      }
      lappend slice_halves($inst) $half
    }
  }
}
set joined 0
foreach inst [array names slice_halves] {
  set halves [lsort -unique $slice_halves($inst)]
  if { [llength $halves] == 1 && [lsearch -exact $quarter($halves) $inst] < 0 } {
    lappend quarter($halves) $inst
    incr joined
  }
}
# Then, a few levels back, the logic of the spine's units whose every load
# is in one quarter: the hold enables of the quarter registers, which
# fed them back from the centre, and the readout's gather.
foreach half {0 1} {
  foreach inst $quarter($half) {
    set member($inst) $half
  }
}
foreach item $slices {
  set member([lindex $item 1]) [expr { [lindex $item 0] / 4 }]
}
for { set level 0 } { $level < 3 } { incr level } {
  foreach inst [$block getInsts] {
    if { [info exists member($inst)] || [info exists claimed($inst)] || [is_register $inst] } {
      continue
    }
    if { ![regexp {^(u_parent_broadcast|u_load_dist|u_readout|u_tile_ctrl)/} [string map {\\ {}} [$inst getName]]] } {
      continue
    }
    set halves {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        lappend halves none
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          set other [$load getInst]
          lappend halves [expr { [info exists member($other)] ? $member($other) : "none" }]
        }
      }
    }
    set halves [lsort -unique $halves]
    if { [llength $halves] == 1 && $halves ne "none" } {
      lappend quarter($halves) $inst
      set member($inst) $halves
      incr joined
    }
  }
}
utl::info FLW 938 "$joined cells on slice nets and behind the quarter registers join their quarter."

foreach half {0 1} {
  foreach inst $quarter($half) {
    set in_quarter($inst) $half
  }
}
foreach inst [$block getInsts] {
  if { ![is_register $inst] || [info exists in_quarter($inst)] || [$inst getGroup] ne "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [string match u_ring_node/* $name] || [string match u_out_stage/* $name] } {
    continue
  }
  set halves {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach load [fanout_registers [$iterm getNet] 0] {
        if { [info exists in_quarter($load)] } {
          lappend halves $in_quarter($load)
        }
      }
    }
  }
  if { [llength [lsort -unique $halves]] == 2 } {
    lappend centre $inst
  }
}

# The rest of the units that meet at the centre pins (the parent broadcast,
# the load distribution, the readout's schedule and the tile sequencer)
# joins the centre too, but for their quarter registers. Left outside, this
# logic piled up against the region's west edge, where a global route of
# the placement overflowed by 6,000 edges within 25 um.
foreach inst $centre {
  set in_centre($inst) 1
}
foreach inst [$block getInsts] {
  if { [info exists in_quarter($inst)] || [info exists in_centre($inst)] || [$inst getGroup] ne "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach unit {u_parent_broadcast u_load_dist u_readout u_tile_ctrl} {
    if { [string match $unit/* $name] } {
      lappend centre $inst
      break
    }
  }
}

# Quarter points: the middle of each half's four slices
foreach half {0 1} {
  set low [[[lindex $slices [expr { 4 * $half }] 1] getBBox] xMin]
  set high [[[lindex $slices [expr { 4 * $half + 3 }] 1] getBBox] xMax]
  set middle [expr { ($low + $high) / 2 }]
  add_region quarter$half $quarter($half) [expr { $middle - $::env(TOP_QUARTER_HALF_WIDTH) * $dbu }] \
    [expr { $middle + $::env(TOP_QUARTER_HALF_WIDTH) * $dbu }]
}
set centre_west [expr { $::env(TOP_CENTRE_WEST) * $dbu }]
set centre_east [expr { $::env(TOP_CENTRE_EAST) * $dbu }]
add_region centre $centre [expr { $centre_x - $centre_west }] [expr { $centre_x + $centre_east }]

# REQUANTIZER
# The requantizer has half of the spine's logic. It may sit in a band of
# its own from the east edge of the centre region, toward the output pins
# of the base revision, TOP_REQUANT_WIDTH um long. The flow leaves it free
# (0: no band): without the timing-driven placer's buffers, the free
# requantizer placed at -3 ps beside the centre region, and the band added
# overflow at its west end (runs/top_route.rst).
if { $::env(TOP_REQUANT_WIDTH) > 0 } {
  set requant {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string match u_requant/* $name] && [$inst getGroup] eq "NULL" } {
      lappend requant $inst
    }
  }
  add_region requant $requant [expr { $centre_x + $centre_east }] \
    [expr { $centre_x + $centre_east + $::env(TOP_REQUANT_WIDTH) * $dbu }]
}
add_region ring_node $ring_node [$core xMin] [expr { [$core xMin] + 40 * $dbu }]
add_region ring_out $ring_out [expr { [$core xMax] - 20 * $dbu }] [$core xMax]
