# TIMING AND SLEW ECO ON THE ROUTED TOP
# The last misses of the routed top (a few setup and hold endpoints, slew
# on long nets) are repaired on the routed database with parasitics
# extracted from its detailed routes, at the slow and the fast corner.
# Only the nets whose pins were added, resized or moved lose their wires;
# global routing runs incrementally for them and detailed routing routes
# them again. Inputs (environment): FLOW_HOME, ECO_IN, ECO_OUT, ECO_SDC,
# ECO_SLICE_VIEWS, ECO_REPORTS.
#
# NOT YET A STAGE OF THE FLOW. In its one trial, on the routed top of
# commit 1d117b0 (runs/top_route.rst), the extraction read setup -21.5 ps
# and hold -2.4 ps, as sign-off did; the repair met both (+5.1 and +5.1 ps
# on estimates for the new nets) with 114 cells added, 66 resized and 16
# moved, 388 nets to route again. Detailed routing then took guides for
# every net from the incremental global route and routed all of them over
# their old wires: 1,260,701 violations at 40% of its first pass, and the
# trial was stopped. The next trial keeps guides for the changed nets only,
# or destroys every wire and routes the whole top from the guides.
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(ECO_REPORTS)
file mkdir $reports

# LIBRARIES, SLOW AND FAST
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} suffix {SS FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
      if { $found eq {} } {
        error "top_eco_repair: no $family ${vt}VT library at $suffix"
      }
      foreach lib $found {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $::env(ECO_SLICE_VIEWS)/tcu_slice_$corner.lib
}
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]

# PARASITICS FROM THE DETAILED ROUTES
# One set of extraction rules serves both corners, as in sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_before.spef
}

# CONSTRAINTS WITH THE TREE
# The flow's SDC, read after the parasitics, since its port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc summary { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps (slow and fast corners)" $label \
    [expr { [sta::time_sta_ui $setup] }] [expr { [sta::time_sta_ui $hold] }]]
}
summary "before the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# STATE BEFORE THE EDITS
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    lappend fill_masters [$master getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
if { $fill_masters eq {} } {
  error "top_eco_repair: the routed database has no fill cells"
}
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CLOCK LEAVES
# The tree's leaf buffers are BUFx12. A leaf whose sinks see more than
# 65 ps of clock slew at the slow corner (sign-off allows 60 ps at TT; four
# ring-clock sinks of a 75 um wide leaf reached 69 ps there and 79 ps at
# the slow corner) gets a BUFx16f.
set strong_leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_leaf_} [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L" } {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if { $pin eq {} } {
      continue
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [sta::time_sta_ui [$vertex slew $edge max]]
        set worst [expr { max($worst, $slew) }]
      }
    }
  }
  if { $worst > 65.0 } {
    utl::info FLW 962 [format "Clock leaf %s: sink slew %.1f ps, BUFx16f." [$inst getName] $worst]
    $inst swapMaster $strong_leaf
    incr upsized
  }
}
utl::info FLW 963 "$upsized clock leaf buffers upsized."

# REPAIR
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# NETS THAT LOSE THEIR WIRES
# Every signal net on an instance that is new, has a new master, or moved.
array set changed_nets {}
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
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      set changed_nets([$net getName]) $net
    }
  }
}
set removed 0
foreach name [array names before] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
set rerouted 0
foreach name [array names changed_nets] {
  set wire [$changed_nets($name) getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 961 "ECO cells: $added added, $removed removed, $resized resized, $moved moved; $rerouted nets routed again."
set counts [open $reports/eco_counts.txt w]
puts $counts "added $added"
puts $counts "removed $removed"
puts $counts "resized $resized"
puts $counts "moved $moved"
puts $counts "nets_rerouted $rerouted"
close $counts

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set drc [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if { $violations > 0 } {
  error "top_eco_repair: $violations routing violations after the ECO ($reports/eco_route_drc.rpt)"
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# RESULT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_after.spef
}
summary "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.rpt
write_db $::env(ECO_OUT)
