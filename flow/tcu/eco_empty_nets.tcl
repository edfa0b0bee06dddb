# The ECO edits leave the output nets of the repeaters that they removed
# without pins or wires. They are deleted here, after routing, where no
# incremental global route is open.
read_db $::env(ECO_OUT)
set block [ord::get_db_block]

set deleted 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getITerms] eq {} && [$net getBTerms] eq {} } {
    if { [$net getWire] ne "NULL" || [$net getSWires] ne {} } {
      utl::error FLW 968 "Net [$net getName] has no pins but holds wires."
    }
    odb::dbNet_destroy $net
    incr deleted
  }
}
utl::info FLW 969 "Deleted $deleted nets without pins."
write_db $::env(ECO_OUT)
