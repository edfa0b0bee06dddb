set block [ord::get_db_block]

# Rows end at the top of the spine, and repair can leave a buffer of a long
# net (the scan enable's, for one) over a slice or in a channel, farther
# from a row than the legalizer searches. Such cells move down to the top
# row first.
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr { max($rows_top, [[$row getBBox] yMax]) }]
}
set lowered 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set cell [$inst getBBox]
  if { [$cell yMax] > $rows_top } {
    $inst setLocation [$cell xMin] [expr { $rows_top - [$cell getDY] }]
    incr lowered
  }
}
utl::info FLW 942 "$lowered cells moved down from above the rows."

# Buffers added by repair belong to no region, and the detailed placer
# keeps such cells out of every region. Each one whose centre global
# placement or repair left within a region's span of the spine joins that
# region's group first. Repair puts some port buffers below the core, so
# only the width of a region counts.
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      set cell [$inst getBBox]
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      if { $x >= [$box xMin] && $x < [$box xMax] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 939 "$joined cells joined the region they stand in."
