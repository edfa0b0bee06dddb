set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(TOP_REPORTS)
file mkdir $reports

# SLOW CORNER ONLY
suppress_message STA 1212
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $::env(TOP_SLICE_VIEWS)/tcu_slice_slow.lib
suppress_message STA 1212
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Placement estimates, or global routes when TOP_GLOBAL_ROUTE is 1
set routed [expr { [info exists ::env(TOP_GLOBAL_ROUTE)] && $::env(TOP_GLOBAL_ROUTE) }]
if { $routed } {
  # The clocks and the scan enable get their own trees later. Unbuffered,
  # with some 5,000 pins each, they overflow the router's edge count
  # (GRT-0229), so they are left out of this estimate.
  grt::set_skip_large_fanout 1000
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -verbose -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc pin_location { pin } {
  if { [get_property $pin is_port] } {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
    }
  }
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# SUMMARY
set period [get_property [get_clocks clk] period]
set summary [open $reports/summary.txt w]
puts $summary "revision $::env(TOP_REVISION), slow corner, [expr { $routed ? "global-route" : "placement" }] parasitics"
puts $summary [format "clk period %.1f ps" $period]
set violating 0
set total 0.0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr violating
  set total [expr { $total + [get_property $path_end slack] }]
}
set worst_end [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $summary [format "setup WNS %.1f ps" [expr { min(0.0, [get_property $worst_end slack]) }]]
puts $summary [format "setup TNS %.1f ps" $total]
puts $summary "violating setup endpoints $violating"

# AREA AND CHANNELS
set cell_area 0
set cells 0
set macro_area 0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend slices [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  } elseif { ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * double([$box dy]) / $dbu / $dbu }]
}
set die [$block getDieArea]
set die_area [expr { [$die dx] * double([$die dy]) / $dbu / $dbu }]
puts $summary [format "die %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] \
  [expr { double([$die dx]) / [$die dy] }]]
puts $summary [format "standard cells %d, %.1f um2, %.1f%% of the spine rows (%.1f um2)" \
  $cells $cell_area [expr { 100 * $cell_area / $row_area }] $row_area]
puts $summary [format "unit utilization %.1f%% (cells and slices over the die)" \
  [expr { 100 * ($cell_area + $macro_area) / $die_area }]]
set slices [lsort -real -index 0 $slices]
set channels {}
for { set i 1 } { $i < [llength $slices] } { incr i } {
  lappend channels [format "%.3f" [expr { [lindex $slices $i 0] - [lindex $slices [expr { $i - 1 }] 1] }]]
}
puts $summary "channels (um): $channels"

# WORST PATHS
# Each path is classed by what dominates it: a net of high fan-out, the
# wires between distant pins (over a third of the data arrival), or the
# logic between its registers.
proc describe { path_end } {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set stages 0
  set buffers 0
  set max_fanout 0
  set max_fanout_net {}
  set length 0
  set previous {}
  set wire_delay 0
  set previous_arrival 0
  set previous_pin {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set location [pin_location $pin]
    if { $previous ne {} } {
      set length [expr { $length + abs([lindex $location 0] - [lindex $previous 0]) \
        + abs([lindex $location 1] - [lindex $previous 1]) }]
    }
    set previous $location
    if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
      incr stages
      if { [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]] } {
        incr buffers
      }
      set net [get_nets -of_objects $pin]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      incr fanout [llength [get_ports -quiet -of_objects $net]]
      if { $fanout > $max_fanout } {
        set max_fanout $fanout
        set max_fanout_net [get_full_name $net]
      }
    } elseif { $previous_pin ne {} && [get_property $previous_pin direction] eq "output" } {
      set wire_delay [expr { $wire_delay + $arrival - $previous_arrival }]
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
  set distance [expr { abs([lindex [pin_location $start] 0] - [lindex [pin_location $end] 0]) \
    + abs([lindex [pin_location $start] 1] - [lindex [pin_location $end] 1]) }]
  if { $max_fanout >= 32 } {
    set cause "fan-out ($max_fanout_net, $max_fanout loads)"
  } elseif { $wire_delay > $previous_arrival / 3 } {
    set cause [format "pin distance (%.0f um)" $distance]
  } else {
    set cause "RTL logic ([expr { $stages - $buffers }] gates, $buffers buffers)"
  }
  return [list [get_full_name $start] [get_full_name $end] [get_property $path_end slack] \
    $stages $distance $length $max_fanout $wire_delay $cause]
}

set worst [open $reports/worst_paths.txt w]
puts $worst [format "%-3s %-9s %-6s %-8s %-8s %-6s %-8s  %s" # slack stages dist_um wire_um fanout wire_ps cause]
set index 0
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  lassign [describe $path_end] start end slack stages distance length fanout wire_delay cause
  incr index
  puts $worst [format "%-3d %-9.1f %-6d %-8.0f %-8.0f %-6d %-8.1f  %s" $index $slack $stages \
    $distance $length $fanout $wire_delay $cause]
  puts $worst "    from $start"
  puts $worst "    to   $end"
}
close $worst
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 -path_group clk > $reports/worst_paths_full.txt

# OUTPUT PORT PATHS
# The output rows leave the centre registers for the output group, and
# out_ready comes back to the hold enable of the output register.
puts $summary ""
foreach {label arguments} {
  "to out_valid" {-to out_valid}
  "to out_data" {-to out_data*}
  "from out_ready" {-from out_ready}
  "from par inputs" {-from {par_valid par_last par_data*}}
  "to par_ready" {-to par_ready}
  "from ld inputs" {-from {ld_valid ld_data*}}
  "to ld_ready" {-to ld_ready}
} {
  lassign $arguments direction ports
  set ends [find_timing_paths -path_delay max $direction [get_ports $ports]]
  if { $ends eq {} } {
    puts $summary [format "%-20s no path" $label]
    continue
  }
  lassign [describe [lindex $ends 0]] start end slack stages distance length
  puts $summary [format "%-20s worst slack %7.1f ps, %s to %s, %.0f um apart" \
    $label $slack $start $end $distance]
}
report_checks -path_delay max -to [get_ports {out_valid out_data*}] -fields {slew cap fanout} \
  -digits 1 > $reports/output_paths.txt
report_checks -path_delay max -from [get_ports out_ready] -fields {slew cap fanout} \
  -digits 1 >> $reports/output_paths.txt
close $summary
puts [exec cat $reports/summary.txt]
puts [exec cat $reports/worst_paths.txt]

# PICTURE SHAPES
# Die, slices, cells, pins, M7 straps and the ECO reserve, in microns, for
# the layout picture.
set shapes [open $reports/layout_shapes.txt w]
proc shape { channel kind box } {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
shape $shapes die $die
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" } {
          shape $shapes strap $wire
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  shape $shapes reserve [$obstruction getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    shape $shapes slice [$inst getBBox]
  } elseif { [$master isSequential] } {
    shape $shapes register [$inst getBBox]
  } elseif { [$master getType] eq "CORE" } {
    shape $shapes cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    shape $shapes pin [$bterm getBBox]
  }
}
close $shapes
