set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(REGION_FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(REGION_PLACED_DB)
set placed [[$placed_db getChip] getBlock]
set dbu [expr { double([$floorplan getDbUnitsPerMicron]) }]

# REGIONS OF THE FLOORPLAN
# The regions are released after global placement, so each placed cell is
# looked up by name in the floorplan's groups.
set report [open $::env(REGION_REPORT) w]
set shapes {}
if { [info exists ::env(REGION_SHAPES)] } {
  set shapes [open $::env(REGION_SHAPES) w]
}
puts $report [format "%-13s %7s %8s %8s %6s %8s %8s %8s" region cells "area" "box" "fill" inside "p90 out" "max out"]
puts $report [format "%-13s %7s %8s %8s %6s %8s %8s %8s" "" "" "um2" "um2" "%" "%" "um" "um"]
set total_cells 0
set total_inside 0
foreach region [$floorplan getRegions] {
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box_area [expr { $box_area + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu }]
    if { $shapes ne {} } {
      puts $shapes [format "region %.3f %.3f %.3f %.3f" [expr { $x0 / $dbu }] [expr { $y0 / $dbu }] \
        [expr { $x1 / $dbu }] [expr { $y1 / $dbu }]]
    }
  }
  set group [lindex [$region getGroups] 0]
  set cells 0
  set area 0.0
  set inside 0
  set distances {}
  foreach member [$group getInsts] {
    set inst [$placed findInst [$member getName]]
    if { $inst eq "NULL" } {
      continue
    }
    incr cells
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
    set cell [$inst getBBox]
    set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
    set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
    set nearest {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr { max(0, $x0 - $x, $x - $x1) }]
      set dy [expr { max(0, $y0 - $y, $y - $y1) }]
      set distance [expr { hypot($dx, $dy) / $dbu }]
      set nearest [expr { $nearest eq {} ? $distance : min($nearest, $distance) }]
    }
    if { $nearest == 0 } {
      incr inside
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  set p90 [expr { $cells > 0 ? [lindex $distances [expr { $cells * 9 / 10 }]] : 0 }]
  set farthest [expr { $cells > 0 ? [lindex $distances end] : 0 }]
  puts $report [format "%-13s %7d %8.0f %8.0f %6.1f %8.1f %8.1f %8.1f" [$region getName] $cells $area $box_area \
    [expr { 100.0 * $area / $box_area }] [expr { $cells > 0 ? 100.0 * $inside / $cells : 0 }] $p90 $farthest]
  incr total_cells $cells
  incr total_inside $inside
}

# CELLS OUTSIDE EVERY REGION
set free 0
set free_area 0.0
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set member [$floorplan findInst [$inst getName]]
  if { $member ne "NULL" && [$member getGroup] ne "NULL" } {
    continue
  }
  incr free
  set free_area [expr { $free_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}
puts $report [format "%-13s %7d %8.0f" "no region" $free $free_area]
puts $report [format "regions hold %d placed cells, %.1f%% inside their own region" $total_cells \
  [expr { 100.0 * $total_inside / max(1, $total_cells) }]]
close $report
if { $shapes ne {} } {
  close $shapes
}
