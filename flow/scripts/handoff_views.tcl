# One corner and one pass of a level's views, in a session of its own, so
# that each view keeps its own clock-to-output. The setup and hold passes
# differ only in the data inputs' transition of their SDC
# (flow/scripts/view_sdc.py), and slice_view_merge.py joins them.
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set pass $::env(VIEW_PASS)
set out $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set process $corner

# VIEWS OF THE CORNER
# The kit's clock gate gives its falling arc a condition on ENA and SE. With
# SE held at 1 (shift) the timer drops that arc, and no clock reaches the
# gated registers, so the copies under the session folder lose the condition.
suppress_message STA 1212
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_*.lib*] {
      if { $family eq "SEQ" } {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        file mkdir $out/liberty_$pass
        set lib $out/liberty_$pass/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
      }
      read_liberty $lib
    }
  }
}
# The SRAMs have a typical view only.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
# Hardened blocks inside the level, by the views of this corner and mode
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# LEVEL DATABASE
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# DERATED FIGURES
# write_timing_model leaves out set_timing_derate, so the figures that the
# next level takes from the view are timed here with the derates on and
# written for slice_view_merge.py. The input delays are taken from the
# ideal clock edge at the clock port, and the uncertainty is left to the
# next level, which derates no check arc. Outputs give the arrival at the
# port, the late one from the setup pass and the early one from the hold
# pass. This comes ahead of write_timing_model, which leaves the outputs
# without the SDC's load.
set stream [open $::env(VIEW_SDC)]
set sdc [read $stream]
close $stream
set setup_uncertainty {}
foreach {match value clock} [regexp -all -inline {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks (\w+)\]} $sdc] {
  dict set setup_uncertainty $clock $value
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set picoseconds [expr { [sta::time_ui_sta 1.0] * 1e12 }]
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
  set capture [get_property $end endpoint_clock]
  set period [expr { [get_property $capture period] * $picoseconds }]
  return [list $arrival [expr { [get_property $end slack] * $picoseconds }] $period \
    [get_name $capture] [$end is_path_delay]]
}

set figures [open $out/${name}_${corner}_$pass.derated w]
puts $figures [join {pin kind rf value_ps load_ff} \t]
set side [dict get {setup max hold min} $pass]
foreach port [all_inputs -no_clocks] {
  foreach rf {rise fall} {
    set figure [port_figure $port $side $rf]
    if { $figure eq {} } {
      continue
    }
    lassign $figure arrival slack period capture bounded
    # A setup figure counts one period of the capturing clock. A path-delay
    # bound (the reset pins' set_max_delay) carries no clock uncertainty,
    # which the reader adds to every setup arc, so its figure is written
    # short by the capturing clock's setup uncertainty.
    if { $pass eq "setup" } {
      set value [expr { $period - $arrival - $slack }]
      if { $bounded } {
        set value [expr { $value - [dict get $setup_uncertainty $capture] }]
      }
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
write_timing_model -library_name ${name}_$corner $out/${name}_${corner}_$pass.lib
if { $pass eq "setup" } {
  exit
}
if { $::env(VIEW_LEF) ne {} } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# REFERENCE PINS
# The register that the SDC's at_mean_arrival picks for each clock at this
# corner, for the hand-off SDC
if { $::env(VIEW_REFERENCE) ne {} } {
  set ::clock_tree_built 1
  set references [open $::env(VIEW_REFERENCE) w]
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if { [llength $words] != 4 } {
      puts "handoff_views: no reference register for [get_name $clock]"
      exit 1
    }
    puts $references "[get_name $clock] [get_full_name [lindex $words 3]]"
  }
  close $references
}
