# The base keeps 150 M6 tracks of the spine's west half free of signal wires
# by obstructions (flow/tcu/reserve.tcl). They are taken off in a session of
# their own, ahead of the ECO, because the incremental global route reads
# the routing capacity once, when it starts, and would not see them go.
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

set released 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" } {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
if { $released == 0 } {
  utl::error FLW 966 "The base database holds no M6 reserve."
}
utl::info FLW 967 "Released $released M6 reserve obstructions."
write_db $::env(ECO_IN)
