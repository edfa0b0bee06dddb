set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(ECO_REPORTS)
file mkdir $reports

# LIBRARIES, SLOW AND FAST
# The dates are those of the platform's lists: the kit also ships a second
# SIMPLE library at FF RVT.
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} suffix {SS FF} views [list $::env(ECO_SLOW_VIEWS) $::env(ECO_FAST_VIEWS)] {
  foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_${date}.lib*]
      if { [llength $found] != 1 } {
        error "eco_route: [llength $found] $family ${vt}VT libraries at $suffix"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach view $views {
    read_liberty -corner $corner $view
  }
}

# ROUTED DATABASE
# The copy read here has never been extracted (flow/scripts/eco_extract.tcl).
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
write_def $reports/eco_before.def

set guided 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 } {
    incr guided
  }
}
if { $guided == 0 } {
  error "eco_route: the routed database holds no global-route guides"
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# CONSTRAINTS WITH THE TREE
# Read after the parasitics, since the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

proc summary { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps (slow and fast corners)" $label $setup $hold]
  return [list $setup $hold]
}
set slack_before [summary "before the ECO"]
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
  error "eco_route: the routed database has no fill cells"
}
remove_fillers

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A net's pins, by instance and terminal name
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set pins_before {}
array set wired_before {}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    set pins_before([$net getName]) [net_pins $net]
    if { [$net getWire] ne "NULL" } {
      set wired_before([$net getName]) 1
    }
  }
}

# EDITS
# Every net keeps its guides, because detailed routing needs them to keep
# the net's wires: with the guides of the untouched nets cleared, it
# diverged.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_ADJUSTMENT)
global_route -start_incremental
source $::env(ECO_EDITS)

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new, resized and
# moved cells are placed again and their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
       && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep ECO_PADDING sites free on either side, so that
# the untouched cells beside them keep the pin access they were routed
# with. On the routed chains top, pins of untouched cells near the edits
# lost their access points in detailed routing (DRT-1231), one a run.
set padded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![$inst isFixed] && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
       && (![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]) } {
    dpl::set_padding_inst $inst $::env(ECO_PADDING) $::env(ECO_PADDING)
    incr padded
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 954 "$padded new and resized cells placed with $::env(ECO_PADDING) free sites on either side."

check_placement -verbose
summary "after the edits, with estimates for the changed nets"

# NETS THAT LOSE THEIR WIRES
# Every net with other pins than before, every net on a cell that is new,
# has a new master or has moved, and every net that has lost its wires in
# the edits: repair_timing takes the wires off the nets whose parasitics it
# estimates again.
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
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {SIGNAL CLOCK} && ![info exists changed_nets($name)]
       && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]) } {
    set changed_nets($name) $net
  }
}
set stripped 0
foreach name [array names wired_before] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] eq "NULL" && ![info exists changed_nets($name)] } {
    set changed_nets($name) $net
    incr stripped
  }
}
set removed 0
foreach name [array names before] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}

# The scan enable pins next to the edits lost their access points one at a
# time on the routed chains top (DRT-1231, four pins on four nets of the
# scan enable tree in four attempts), while those nets kept their wires.
# Each scan enable net with a pin within ECO_SE_RADIUS um of a cell that
# was added, resized or moved is routed again with the edits. Routing every
# net of the tree again (547 nets in all with the edits) left 250
# violations that no later pass cleared.
set dbu [$block getDbUnitsPerMicron]
set radius [expr { int($::env(ECO_SE_RADIUS) * $dbu) }]
set edited_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    lappend edited_boxes [$inst getBBox]
  }
}
set near_se 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$iterm getNet]
  if { [info exists changed_nets([$net getName])] } {
    continue
  }
  set cell [$inst getBBox]
  foreach box $edited_boxes {
    if { [$cell xMax] >= [$box xMin] - $radius && [$cell xMin] <= [$box xMax] + $radius
         && [$cell yMax] >= [$box yMin] - $radius && [$cell yMin] <= [$box yMax] + $radius } {
      set changed_nets([$net getName]) $net
      incr near_se
      break
    }
  }
}
utl::info FLW 958 "$near_se scan enable nets near the edits routed again."

# Nets named by earlier attempts of this stage, whose pins had no access
# point (DRT-1231)
set extra_file $reports/eco_extra_nets.txt
set extra 0
if { [file exists $extra_file] } {
  set stream [open $extra_file]
  foreach name [split [string trim [read $stream]] \n] {
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco_route: no net $name from $extra_file"
    }
    set changed_nets($name) $net
    incr extra
  }
  close $stream
}
utl::info FLW 959 "$extra nets from earlier attempts routed again."

set destroyed 0
set lost 0
foreach name [array names changed_nets] {
  set wire [$changed_nets($name) getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if { [info exists wired_before($name)] } {
    incr lost
  }
}
set rerouted [array size changed_nets]
utl::info FLW 961 "ECO cells: $added added, $removed removed, $resized resized, $moved moved;\
  $rerouted nets routed again, $lost of them had wires ($destroyed destroyed here; $stripped nets outside the edits had lost theirs in the repair)."

# ROUTING OF THE CHANGED NETS
# Every changed net with two pins or more needs a guide, or detailed
# routing leaves it open and then never converges.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set unguided {}
foreach name [array names changed_nets] {
  set net $changed_nets($name)
  if { [llength [net_pins $net]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided $name
  }
}
if { $unguided ne {} } {
  error "eco_route: [llength $unguided] changed nets have no guide, [lrange $unguided 0 9]"
}

# Any other pin that loses its access point (DRT-1231) stops the session:
# its net is written to the list of nets to route again, and the stage
# starts again from the routed database (flow/scripts/eco_attempts.sh), since a
# second detailed routing in the same session kept violations that no pass
# cleared (250 on the routed chains top).
# The router's messages stay in the session's log (ECO_LOG), so that its
# progress can be followed, and the pin is read back from there.
set start [clock seconds]
set failed [catch { detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 } message]
if { $failed } {
  flush stdout
  set stream [open $::env(ECO_LOG)]
  set output [read $stream]
  close $stream
  if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name] } {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $slash - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] }]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco_route: no pin or net for $pin_name after DRT-1231"
    }
    set stream [open $extra_file a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    utl::info FLW 965 "Pin $pin_name had no access point; [[$iterm getNet] getName] joins the nets to route again."
    set stream [open $reports/eco_restart w]
    close $stream
  }
  error $message
}
set route_minutes [expr { ([clock seconds] - $start) / 60.0 }]
set drc [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
utl::info FLW 964 [format "Detailed routing of the ECO: %d violations, %.1f minutes." $violations $route_minutes]
if { $violations > 0 } {
  error "eco_route: $violations routing violations after the ECO ($reports/eco_route_drc.rpt)"
}
check_antennas -report_file $reports/eco_antennas.rpt
if { ![design_is_routed] } {
  error "eco_route: the design has unrouted nets after the ECO"
}

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose
write_def $reports/eco_after.def
write_db $::env(ECO_OUT)

# COUNTS
# Read by the own ECO check
set counts [open $reports/eco_counts.txt w]
puts $counts "added $added"
puts $counts "removed $removed"
puts $counts "resized $resized"
puts $counts "moved $moved"
puts $counts "nets_rerouted $rerouted"
puts $counts "nets_wires_destroyed $lost"
puts $counts "violations $violations"
puts $counts [format "route_minutes %.1f" $route_minutes]
puts $counts [format "setup_before %.1f" [lindex $slack_before 0]]
puts $counts [format "hold_before %.1f" [lindex $slack_before 1]]
close $counts
set listing [open $reports/eco_nets.txt w]
puts $listing [join [lsort [array names changed_nets]] \n]
close $listing

# RESULT
# The database is written first, because extraction rewrites the wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_after.spef
}
set slack_after [summary "after the ECO"]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.rpt
set counts [open $reports/eco_counts.txt a]
puts $counts [format "setup_after %.1f" [lindex $slack_after 0]]
puts $counts [format "hold_after %.1f" [lindex $slack_after 1]]
close $counts
