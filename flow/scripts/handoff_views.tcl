# Timing view of the unit at one corner, and its abstract LEF with the
# slow corner. One corner a session, so that each view keeps its own
# clock-to-output, and from the SDC without the clock's driving cell.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# VIEWS OF THE CORNER
suppress_message STA 1212
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_*.lib*]] {
      read_liberty $lib
      break
    }
  }
}
read_liberty $::env(HANDOFF_SLICE_VIEWS)/tcu_slice_$corner.lib

# UNIT DATABASE
read_db $::env(HANDOFF_DB)
read_sdc $out/tcu_handoff.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name tcu_$corner $out/tcu_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/tcu.lef
}
