# One corner a session: with both loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top. Each corner is
# written twice (setup and hold), with the inputs' transitions of its SDC.
set corner $::env(TOP_CORNER)
set pass $::env(TOP_PASS)
set abstract $::env(TOP_ABSTRACT)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# VIEWS OF THE CORNER
suppress_message STA 1212
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
# The SRAMs have a typical view only.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# SLICE DATABASE
read_db $::env(TOP_SLICE_DB)
read_sdc $abstract/tcu_slice_abstract_$pass.sdc
source $platform/setRC.tcl
if { $::env(TOP_SLICE_SPEF) ne {} } {
  read_spef $::env(TOP_SLICE_SPEF)
} else {
  estimate_parasitics -placement
}
if { [llength [get_cells -quiet -hierarchical -filter "ref_name =~ CLKBUF*"]] > 0 \
  || [file rootname [file tail $::env(TOP_SLICE_DB)]] ne "3_place" } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name tcu_slice_$corner $abstract/tcu_slice_${corner}_$pass.lib
if { $pass eq "setup" } {
  exit
}
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract/tcu_slice.lef
}

# INSERTION DELAY
# The top balances its registers against the slice's own mean clock
# arrival, in ps at this corner.
set ::clock_tree_built 1
set insertion [open $abstract/tcu_slice_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion
