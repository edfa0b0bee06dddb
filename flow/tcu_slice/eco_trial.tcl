set block [ord::get_db_block]
set db [ord::get_db]

# UPSIZING ON THE WORST SETUP PATHS
set upsize_limit 50
set upsized 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { $upsized >= $upsize_limit || [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [regexp {^clk} [$inst getName]]
         || [info exists upsized_insts([$inst getName])] } {
      continue
    }
    if { ![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> family drive strong vt] } {
      continue
    }
    for { set larger [expr { $drive + 1 }] } { $larger <= $drive + 12 } { incr larger } {
      set stronger [$db findMaster ${family}x${larger}${strong}_ASAP7_75t_$vt]
      if { $stronger ne "NULL" } {
        $inst swapMaster $stronger
        set upsized_insts([$inst getName]) 1
        incr upsized
        break
      }
    }
  }
  if { $upsized >= $upsize_limit } {
    break
  }
}
utl::info FLW 970 "ECO trial: $upsized cells on the worst setup paths upsized."

# HOLD BUFFERS
# The hold margin is set just above the slack of the 40th worst hold
# endpoint, so that repair buffers about 40 paths that meet hold already.
set hold_paths [find_timing_paths -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
set hold_margin [expr { [get_property [lindex $hold_paths end] slack] + 1.0 }]
utl::info FLW 971 [format "ECO trial: hold margin %.1f ps over %d endpoints." $hold_margin [llength $hold_paths]]
repair_timing -hold -hold_margin $hold_margin -verbose

# MOVES
# Six logic cells near the die's centre move four sites east.
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"
       || [info exists upsized_insts([$inst getName])] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend candidates [list [expr { abs($x - $centre_x) + abs($y - $centre_y) }] $inst]
}
set moved 0
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 5] {
  set inst [lindex $candidate 1]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + 4 * $site_width }] $y
  incr moved
}
utl::info FLW 972 "ECO trial: $moved cells moved four sites east."
