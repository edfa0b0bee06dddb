set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(ECO_REPORTS)
file mkdir $reports

# LIBRARIES, SLOW AND FAST
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} suffix {SS FF} views [list $::env(ECO_SLOW_VIEWS) $::env(ECO_FAST_VIEWS)] {
  foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_${date}.lib*]
      if { [llength $found] != 1 } {
        error "eco_grt_trial: [llength $found] $family ${vt}VT libraries at $suffix"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach view $views {
    read_liberty -corner $corner $view
  }
}

# GLOBALLY ROUTED DATABASE
# The trial takes the database after global routing, with its guides as
# routes, in place of the detailed routes and their SPEF.
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_ADJUSTMENT)
global_route -start_incremental
estimate_parasitics -global_routing

# Worst setup and hold slack of each port group
proc port_slack { label } {
  set groups {
    {parent in} {-from {par_valid par_last par_data[*]}}
    {par_ready} {-to par_ready}
    {load in} {-from {ld_valid ld_data[*]}}
    {ld_ready} {-to ld_ready}
    {out_ready} {-from out_ready}
    {out_valid} {-to out_valid}
    {out_data} {-to {out_data[*]}}
  }
  foreach {group selection} $groups {
    lassign $selection direction names
    set slacks {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths $direction [get_ports $names] -path_delay $delay] 0]
      lappend slacks [get_property $path_end slack]
    }
    utl::info FLW 980 [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $group {*}$slacks]
  }
}

proc summary { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps (slow and fast corners)" $label $setup $hold]
}
summary "before the ECO"
port_slack "before the ECO"

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Placement estimates from here on, which the edits also use for repair
estimate_parasitics -placement
source $::env(ECO_EDITS)

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
       && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] } {
    incr added
  } else {
    lassign $before($name) master location orient
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      incr moved
    }
  }
}
set removed 0
foreach name [array names before] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
utl::info FLW 961 "ECO cells: $added added, $removed removed, $resized resized, $moved moved."

# GLOBAL ROUTES OF THE CHANGED NETS
# Congestion passes, as in the stage on the routed database, where the
# detailed router must clear it.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
summary "after the ECO, on global routes"
port_slack "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.rpt

# Wire of the moved bus by layer, from the port nets' first cells on
set bus_nets {}
foreach name {out_ready out_valid out_data[0] out_data[143]} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if { [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" } {
        lappend bus_nets [string map {\\ {}} [[$other getNet] getName]]
      }
    }
  }
}
report_wire_length -net [get_nets [lsort -unique $bus_nets]] -global_route -verbose -file $reports/eco_bus_layers.txt
write_db $::env(ECO_OUT)
