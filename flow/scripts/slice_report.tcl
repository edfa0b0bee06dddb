# Placed slice, timed by the functional SDC with its uncertainty and derates,
# before the clock tree (ideal clocks)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/tcu_slice_func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/slice_place.txt w]

proc area { inst } {
  set master [$inst getMaster]
  return [expr { [$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2 }]
}

proc pin_inst { pin } {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# The RTL unit of a pin, or the kind of port or SRAM pin
proc unit { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return "port $name"
  }
  if { [[[pin_inst $pin] getMaster] isBlock] } {
    return "SRAM [lindex [split $name .] 0]"
  }
  return [lindex [split $name .] 0]
}

# TIMING
# Each search frees the paths of the one before, so every result is read
# before the next search.
set hold [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
set hold_slack [get_property [lindex $hold 0] slack]
set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0]
set tns 0.0
foreach path $failing {
  set tns [expr { $tns + [get_property $path slack] }]
}
set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
set wns [get_property [lindex $worst 0] slack]
puts $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $wns $tns [llength $failing]]
puts $report [format "hold at fast (ideal clocks): WNS %.1f ps" $hold_slack]

puts $report "\nworst paths at slow (slack ps, logic depth, from unit to unit, start, end)"
foreach path $worst {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0 } {
      set master [[pin_inst $pin] getMaster]
      if { ![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]] } {
        incr depth
      }
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [format "%7.1f %3d  %s -> %s\n        %s\n        %s" [get_property $path slack] $depth \
    [unit $start] [unit $end] [get_full_name $start] [get_full_name $end]]
}

# CELLS
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set std_area 0.0
set macro_area 0.0
set std_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    dict incr counts SRAM
    set macro_area [expr { $macro_area + [area $inst] }]
    continue
  }
  switch -regexp -- $master {
    {^SDF} { set kind "scan flops" }
    {^DFF} { set kind "plain flops" }
    {^ICG} { set kind "clock gates" }
    {^TAPCELL} { set kind "taps" }
    {^(BUF|INV|HB)} { set kind "buffers and inverters" }
    {^TIE} { set kind "ties" }
    default { set kind "logic" }
  }
  dict incr counts $kind
  set std_area [expr { $std_area + [area $inst] }]
  if { $kind ne "taps" } {
    incr std_cells
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set core_area [expr { $core_width * $core_height }]

puts $report [format "\ncore %.2f x %.2f um (1:%.2f), %.0f um2" $core_width $core_height \
  [expr { $core_height / $core_width }] $core_area]
puts $report [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2), cells over free area %.1f%%" \
  [expr { 100 * ($std_area + $macro_area) / $core_area }] $std_area $macro_area \
  [expr { 100 * $std_area / ($core_area - $macro_area) }]]
puts $report "\ncells (taps aside: $std_cells)"
dict for {kind count} $counts {
  puts $report [format "  %-22s %6d" $kind $count]
}
dict for {flavour count} $flavours {
  puts $report [format "  %-22s %6d  %4.1f%%" "${flavour}VT" $count [expr { 100.0 * $count / $std_cells }]]
}

# CONGESTION
source $::env(FASTROUTE_TCL)
close $report
global_route -congestion_report_file $::env(REPORTS_DIR)/slice_place_congestion.rpt -allow_congestion -verbose

# PICTURE
# Cells in grey, flops in green, SRAMs in blue, pins in red
set boxes $::env(OBJECTS_DIR)/slice_place.boxes
set file [open $boxes w]
proc box { file kind box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
box $file die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    box $file sram [$inst getBBox]
  } elseif { [$master isSequential] } {
    box $file flop [$inst getBBox]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    box $file cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box $file pin [$bpin getBBox]
  }
}
close $file
exec klayout -zz -rd boxes=$boxes -rd png=$::env(REPORTS_DIR)/slice_place.png \
  -rd width=300 -rd height=720 -r $::env(PROJECT_ROOT)/flow/scripts/layout_png.py
puts [exec cat $::env(REPORTS_DIR)/slice_place.txt]
