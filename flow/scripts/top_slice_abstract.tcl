# One corner a session: with both loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top. Each corner is
# written for setup and for hold, at each data input transition of the
# abstract (one SDC a transition), and the session at the hold pass's base
# transition also writes the LEF and the insertion delay.
set corner $::env(TOP_CORNER)
set pass $::env(TOP_PASS)
set abstract $::env(TOP_ABSTRACT)
set out $::env(TOP_ABSTRACT_OUT)
set base [expr { $::env(TOP_ABSTRACT_BASE) eq "yes" }]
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
read_sdc $out/tcu_slice_abstract.sdc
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

# DERATED FIGURES
# write_timing_model leaves out set_timing_derate, so the figures that the
# top takes from the view are timed here with the derates on and written
# for slice_view_merge.py. The input delays of the SDC are taken from the
# ideal clock edge at the slice's clock port, and the uncertainty is left
# to the top, so that each constraint is the one that the top's check arc
# needs (the top derates no check arc). Outputs give the arrival at the
# port, the late arrival from the setup pass's session and the early one
# from the hold pass's. This comes ahead of write_timing_model, which
# leaves the outputs without the SDC's load. Without the uncertainty, the
# timer's clock-to-output tables move by a constant, and
# slice_view_merge.py sets their level from these figures anyway.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set picoseconds [expr { [sta::time_ui_sta 1.0] * 1e12 }]
set period [expr { [get_property [get_clocks clk] period] * $picoseconds }]
proc port_figure { port side rf } {
  global picoseconds
  if { [get_property $port direction] eq "input" } {
    set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if { $ends eq {} } {
    return {}
  }
  set end [lindex $ends 0]
  set arrival {}
  foreach point [get_property $end points] {
    if { [get_full_name [get_property $point pin]] eq [get_full_name $port] } {
      set arrival [expr { [get_property $point arrival] * $picoseconds }]
    }
  }
  return [list $arrival [expr { [get_property $end slack] * $picoseconds }]]
}

set figures [open $out/tcu_slice_${corner}_$pass.derated w]
puts $figures [join {pin kind rf value_ps load_ff} \t]
set side [dict get {setup max hold min} $pass]
foreach port [all_inputs -no_clocks] {
  foreach rf {rise fall} {
    set figure [port_figure $port $side $rf]
    if { $figure eq {} } {
      continue
    }
    lassign $figure arrival slack
    if { $pass eq "setup" } {
      set value [expr { $period - $arrival - $slack }]
    } else {
      set value [expr { $arrival - $slack }]
    }
    puts $figures [join [list [get_full_name $port] $pass $rf [format %.3f $value] {}] \t]
  }
}
foreach port [all_outputs] {
  set load [format %.3f [expr { ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15 }]]
  foreach rf {rise fall} {
    set figure [port_figure $port $side $rf]
    if { $figure ne {} } {
      puts $figures [join [list [get_full_name $port] $side $rf [format %.3f [lindex $figure 0]] $load] \t]
    }
  }
}
close $figures

# VIEWS
write_timing_model -library_name tcu_slice_$corner $out/tcu_slice_${corner}_$pass.lib
if { $pass eq "setup" || !$base } {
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
