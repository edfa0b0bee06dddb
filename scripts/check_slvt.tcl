# Holds the share of SLVT cells to at most 25% in the slice, in the top and
# over the whole unit (every slice instance counted with its own cells).
# Run: SLVT_SLICE_DB=... SLVT_TOP_DB=... openroad -exit THIS
set limit 25.0

foreach name {SLVT_SLICE_DB SLVT_TOP_DB} {
  if { ![file readable $::env($name)] } {
    puts "check_slvt: cannot run, no database $::env($name)"
    exit 1
  }
}

# Cells by flavour, without macros, taps, fillers and decaps
proc flavours { block } {
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} \
      || [string match DECAP* [$master getName]] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLVT_SLICE_DB)
set slice [flavours [[$slice_db getChip] getBlock]]

set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(SLVT_TOP_DB)
set top_block [[$top_db getChip] getBlock]
set top [flavours $top_block]
set instances 0
foreach inst [$top_block getInsts] {
  if { [[$inst getMaster] getName] eq "tcu_slice" } {
    incr instances
  }
}

set unit [dict create]
foreach flavour [dict keys $slice] {
  dict set unit $flavour [expr { $instances * [dict get $slice $flavour] + [dict get $top $flavour] }]
}

# TABLE
set failures 0
puts [format "%-22s %8s %8s %8s %8s %6s %7s  %s" level cells LVT RVT SLVT other SLVT% verdict]
foreach {label counts} [list tcu_slice $slice tcu $top "unit ($instances slices + top)" $unit] {
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr { $cells ? 100.0 * [dict get $counts SL] / $cells : 100.0 }]
  set ok [expr { $cells > 0 && $share <= $limit && [dict get $counts other] == 0 }]
  if { !$ok } {
    incr failures
  }
  puts [format "%-22s %8d %8d %8d %8d %6d %6.1f%%  %s" $label $cells [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [dict get $counts other] $share [expr { $ok ? "pass" : "FAIL" }]]
}
if { $instances != 8 } {
  puts "the top holds $instances slices, not 8"
  incr failures
}

if { $failures } {
  puts "check_slvt: FAIL, SLVT above $limit% or cells of no ASAP7 flavour"
  exit 1
}
puts "check_slvt: PASS, SLVT at most $limit% at every level"
