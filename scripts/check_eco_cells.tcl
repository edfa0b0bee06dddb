set limits [dict create tcu 800 tcu_slice 300]

foreach name {ECO_CELLS_TOP_BASE ECO_CELLS_TOP_ECO ECO_CELLS_SLICE_BASE ECO_CELLS_SLICE_ECO} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "check_eco_cells: cannot run, no database for $name"
    exit 1
  }
}

# Cells by name with master, place and orientation. Fill is left out: it is
# removed and placed again around every edit and carries no logic.
proc cells { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

# Added, removed, moved and resized cells of one level
proc compare { base eco } {
  set added 0
  set moved 0
  set resized 0
  dict for {name state} $eco {
    if { ![dict exists $base $name] } {
      incr added
      continue
    }
    lassign [dict get $base $name] location orient master
    if { [lindex $state 0] ne $location || [lindex $state 1] ne $orient } {
      incr moved
    } elseif { [lindex $state 2] ne $master } {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $base] {
    if { ![dict exists $eco $name] } {
      incr removed
    }
  }
  return [list $added $moved $resized $removed]
}

# TABLE
set failures 0
puts [format "%-10s %9s %9s %7s %7s %8s %8s %12s %6s  %s" level base ECO added moved resized removed "added+moved" limit verdict]
foreach {level base eco} [list tcu $::env(ECO_CELLS_TOP_BASE) $::env(ECO_CELLS_TOP_ECO) \
                               tcu_slice $::env(ECO_CELLS_SLICE_BASE) $::env(ECO_CELLS_SLICE_ECO)] {
  set base_cells [cells $base]
  set eco_cells [expr { $eco eq $base ? $base_cells : [cells $eco] }]
  lassign [compare $base_cells $eco_cells] added moved resized removed
  set limit [dict get $limits $level]
  set ok [expr { [dict size $eco_cells] > 0 && $added + $moved <= $limit }]
  if { !$ok } {
    incr failures
  }
  puts [format "%-10s %9d %9d %7d %7d %8d %8d %12d %6d  %s" $level [dict size $base_cells] [dict size $eco_cells] \
    $added $moved $resized $removed [expr { $added + $moved }] $limit [expr { $ok ? "pass" : "FAIL" }]]
  puts "  $level base: $base"
  puts "  $level ECO:  $eco"
}

if { $failures } {
  puts "check_eco_cells: FAIL, more cells added or moved than the ECO allows"
  exit 1
}
puts "check_eco_cells: PASS, cells added and moved within 800 at the top and 300 in the slice"
