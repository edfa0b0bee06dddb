# Holds a placed slice database and the flow settings to the floorplan and
# scan targets. Run: FLOORPLAN_DB=... FLOORPLAN_CONFIG=... openroad -exit THIS
set utilization_band {48.0 60.0}
set aspect_target 2.5
set aspect_tolerance 0.02
set north_band 170.0
set grid_step 2.16
set chains 8
set top_layer M6

set failures 0
proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

# SETTINGS
set settings {}
set config [open $::env(FLOORPLAN_CONFIG)]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if { ![dict exists $settings $name] } {
    verdict 0 settings "$name is not set in $::env(FLOORPLAN_CONFIG)"
    exit 1
  }
}

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

set routing_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr { $routing_level <= $limit_level }] "routing layers" \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], at most $top_layer"

# CORE
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr { $height / $width }]
verdict [expr { abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance }] aspect \
  [format "core %.2f x %.2f um, 1:%.3f" $width $height $aspect]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr { 100 * $cell_area / ($width * $height) }]
verdict [expr { $utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1] }] \
  utilization [format "%.1f%% of the core, band %s%%" $utilization [join $utilization_band " to "]]

# MACROS
# Column by RTL name: the west edge mirrored (pins east), the middle
# column and the east edge facing west, the key SRAM against the east edge
# in the south band
proc sram { name } {
  global macros
  foreach inst $macros {
    if { [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]] } {
      return $inst
    }
  }
  return NULL
}
set plan {
  u_weight0 west MY upper
  u_weight1 west MY lower
  u_row0 middle R0 upper
  u_row1 middle R0 lower
  u_row2 east R0 upper
  u_row3 east R0 lower
  u_key east R0 south
}
set slack [expr { 0.1 * $dbu }]
set middle_x {}
set placed {}
foreach {name column orient tier} $plan {
  set inst [sram $name]
  if { $inst eq "NULL" } {
    verdict 0 "macro $name" "not found"
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if { [$inst getOrient] ne $orient } {
    lappend problems "orientation [$inst getOrient]"
  }
  switch $column {
    west {
      set ok [expr { abs([$box xMin] - [$core xMin]) <= $slack }]
    }
    east {
      set ok [expr { abs([$box xMax] - [$core xMax]) <= $slack }]
    }
    middle {
      set ok [expr { [$box xMin] > [$core xMin] + [$box getDX] && [$box xMax] < [$core xMax] - [$box getDX] }]
      lappend middle_x [$box xMin]
    }
  }
  if { !$ok } {
    lappend problems "not in the $column column"
  }
  set north_edge [expr { [$core yMax] - ($north_band + $grid_step) * $dbu }]
  if { $tier eq "south" } {
    if { [$box yMax] > $north_edge } {
      lappend problems "not in the south band"
    }
  } elseif { [$box yMin] < $north_edge } {
    lappend problems "below the north [format %.0f $north_band] um and one grid step"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  set detail [format "%s at %.2f %.2f %s" $column [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  verdict [expr { $problems eq {} }] "macro $name" [join [concat [list $detail] $problems] ", "]
  dict set placed $name $box
}
foreach {upper lower} {u_weight0 u_weight1 u_row0 u_row1 u_row2 u_row3} {
  if { [dict exists $placed $upper] && [dict exists $placed $lower] } {
    set a [dict get $placed $upper]
    set b [dict get $placed $lower]
    verdict [expr { [$a xMin] == [$b xMin] && [$a yMin] >= [$b yMax] }] "column $upper $lower" \
      "$upper stands above $lower"
  }
}
if { [llength $middle_x] == 2 } {
  verdict [expr { [lindex $middle_x 0] == [lindex $middle_x 1] }] "middle column" "aligned"
}

# Keep-out: no row within the halo of a macro, and once the cells are
# legal (after detailed placement), no cell but taps there either
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
proc in_halo { box } {
  global macros halo_x halo_y
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
         [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y } {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  if { [in_halo [$row getBBox]] } {
    incr rows_inside
  }
}
verdict [expr { $rows_inside == 0 }] "keep-out rows" \
  "$rows_inside rows within [um $halo_x] x [um $halo_y] um of a macro"

if { ![catch { check_placement }] } {
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    if { [in_halo [$inst getBBox]] } {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr { $intruders eq {} }] "keep-out cells" \
    "[llength $intruders] cells within the halos [lrange $intruders 0 2]"
} else {
  puts "NOTE  keep-out cells: not judged, the placement is not legal yet"
}

# PINS
set die [$block getDieArea]
set off_south {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  foreach bpin [$bterm getBPins] {
    if { [[$bpin getBBox] yMin] != [$die yMin] } {
      lappend off_south [$bterm getName]
    }
  }
}
verdict [expr { $off_south eq {} && $signal_ports > 0 }] pins \
  "[expr { $signal_ports - [llength $off_south] }] of $signal_ports signal ports on the south edge [lrange $off_south 0 2]"

# SCAN CHAINS
# Each chain is followed from scan_in[k] through buffers and SI pins to
# scan_out[k], and every scan flop must lie on exactly one chain.
proc next_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set lengths {}
set on_chain [dict create]
for { set k 0 } { $k < $chains } { incr k } {
  set start [$block findBTerm "scan_in\[$k\]"]
  if { $start eq "NULL" || [$start getNet] eq "NULL" } {
    verdict 0 "chain $k" "scan_in\[$k\] missing or unconnected"
    continue
  }
  set net [$start getNet]
  set length 0
  set end ""
  while { 1 } {
    set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [next_loads $net] port]
    if { [llength $loads] == 1 } {
      set flop [lindex $loads 0 1]
      if { [dict exists $on_chain [$flop getName]] } {
        set end "a loop at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $k
      incr length
      set net [[$flop findITerm QN] getNet]
      if { $net eq "NULL" } {
        set end "an open QN at [$flop getName]"
        break
      }
    } elseif { [llength $loads] == 0 && [llength $ports] >= 1 } {
      set end [[lindex $ports 0 1] getName]
      break
    } else {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
  }
  set ok [expr { $end eq "scan_out\[$k\]" && $length > 0 }]
  verdict $ok "chain $k" "$length flops, scan_in\[$k\] to $end"
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr plain_flops
  }
}
verdict [expr { [dict size $on_chain] == $scan_flops && $plain_flops == 0 }] "chain coverage" \
  "[dict size $on_chain] of $scan_flops scan flops on chains, $plain_flops flops without scan"
if { [llength $lengths] == $chains } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  verdict [expr { $spread <= 1 }] "chain balance" "lengths $lengths"
}

if { $failures } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
