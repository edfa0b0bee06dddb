source $::env(FLOW_SCRIPTS)/edge_pins.tcl

# SOUTH EDGE, WEST TO EAST
# Parent and load enter around the clock in the middle, with the parent
# queue and the weight SRAMs to the west. Readout words leave on the east
# side, under the row SRAMs.
set groups [list \
  [ports_in_order {scan_en scan_in*}] \
  [ports_in_order {par_credit ld_credit rd_done}] \
  [ports_in_order {par_valid par_last par_data*}] \
  [ports_in_order {clk rst_n}] \
  [ports_in_order {ld_valid ld_kind* ld_addr* ld_data*}] \
  [ports_in_order {rd_valid rd_group* rd_row* rd_data_valid rd_data*}] \
  [ports_in_order {scan_out*}]]

set placed 0
foreach group $groups {
  incr placed [llength $group]
}
set ports [llength [[ord::get_db_block] getBTerms]]
if { $placed != $ports } {
  utl::error FLW 904 "The pin order names $placed of $ports ports."
}

place_edge_pins bottom M5 $groups
