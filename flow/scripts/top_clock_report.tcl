set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(TOP_REPORTS)
file mkdir $reports

# LIBRARIES
# Insertion and paths at the slow corner, hold at the fast one, and clock
# pin slew at the typical one, where sign-off holds it to 60 ps.
define_corners slow typical fast
suppress_message STA 1212
foreach corner {slow typical fast} suffix {SS TT FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
      if { $found eq {} } {
        error "top_clock_report: no $family ${vt}VT library at $suffix"
      }
      foreach lib $found {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $::env(TOP_SLICE_VIEWS)/tcu_slice_$corner.lib
}
read_db $::env(TOP_DB)
source $platform/setRC.tcl

# PARASITICS
# The routes that the database holds, or the flow's estimate for the tree
# at placement
if { [grt::have_routes] } {
  set parasitics "global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(TOP_SLICE_VIEWS)/tcu_slice_slow.insertion]
set slice_mean [string trim [read $file]]
close $file
set period [get_property [get_clocks clk] period]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/clock.txt w]
set paths [open $reports/clock_paths.txt w]
puts $out "$::env(TOP_DB), $parasitics, function SDC of the flow"

# REGISTER ARRIVALS
proc slow_arrival { pin } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals [lindex [dict keys $arrivals] 0] slow]]
}
proc figures { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [llength $values] [expr { $sum / [llength $values] }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts $out "\nregisters at SS (ps)         pins     mean      min      max   spread"
foreach clock {clk ring_clk} {
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend values [sta::time_sta_ui [dict get $corners slow]]
  }
  lassign [figures $values] count mean low high
  puts $out [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" $clock $count $mean $low $high [expr { $high - $low }]]
  set means($clock) $mean
}

# The lockup latches are timed at their falling edge, which a chain of
# the tree's buffers delays more than the rising one.
set latch_pins [lmap pin [all_registers -level_sensitive -clock_pins] { get_full_name $pin }]
set values {}
dict for {pin corners} [dict get $latencies clk] {
  if { [get_full_name $pin] ni $latch_pins } {
    lappend values [sta::time_sta_ui [dict get $corners slow]]
  }
}
lassign [figures $values] count mean low high
puts $out [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" "clk, flip-flops only" $count $mean $low $high \
  [expr { $high - $low }]]

# Top registers by the nearest slice clock pin, as the trunk's taps take them
set pin_xs [lsort -real [lmap cell [get_cells -filter "ref_name == tcu_slice" *] {
  lindex [[[sta::sta_to_db_inst $cell] findITerm clk] getAvgXY] 1 }]]
set columns {}
dict for {pin corners} [dict get $latencies clk] {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set column 0
  for { set k 1 } { $k < [llength $pin_xs] } { incr k } {
    if { abs($x - [lindex $pin_xs $k]) < abs($x - [lindex $pin_xs $column]) } {
      set column $k
    }
  }
  dict lappend columns $column [sta::time_sta_ui [dict get $corners slow]]
}
foreach column [lsort -integer [dict keys $columns]] {
  lassign [figures [dict get $columns $column]] count mean low high
  puts $out [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" "clk, column $column" $count $mean $low $high \
    [expr { $high - $low }]]
}

# The latest top registers, with the buffer that drives each
set ranked {}
dict for {pin corners} [dict get $latencies clk] {
  lappend ranked [list [sta::time_sta_ui [dict get $corners slow]] $pin]
}
puts $out "\nlatest clk registers at SS (ps)"
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $item arrival pin
  set iterm [sta::sta_to_db_pin $pin]
  set driver [lindex [lmap other [[$iterm getNet] getITerms] {
    expr { [$other isOutputSignal] ? [$other getInst] : [continue] } }] 0]
  lassign [[$iterm getInst] getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  puts $out [format "%8.1f  %s  from %s, %.1f um away" $arrival [get_full_name $pin] [$driver getName] \
    [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]]
}

# SLICE CLOCK PINS
puts $out "\nslice clock pins at SS (ps)    pin  registers  off top mean"
set slice_registers {}
foreach cell [lsort [get_cells -filter "ref_name == tcu_slice" *]] {
  set arrival [slow_arrival [get_pins [get_full_name $cell]/clk]]
  set registers [expr { $arrival + $slice_mean }]
  lappend slice_registers $registers
  puts $out [format "%-26s %8.1f %10.1f %+13.1f" [get_full_name $cell] $arrival $registers \
    [expr { $registers - $means(clk) }]]
}
lassign [figures $slice_registers] count mean low high
puts $out [format "slice registers %.1f to %.1f ps, top registers' mean %.1f ps, period %.0f ps" \
  $low $high $means(clk) $period]

# PATHS BETWEEN TOP AND SLICES
# The ten worst setup paths each way at SS, with the clock reconvergence
# pessimism that the timer credits them.
proc path_lines { args } {
  sta::redirect_string_begin
  report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock {*}$args
  set text [sta::redirect_string_end]
  puts $::paths $text
  set lines {}
  foreach line [split $text \n] {
    if { [regexp {^Startpoint: (\S+)} $line -> start] } {
      set side launch
      set edge 0.0
      set launch ""
      set capture ""
      set crpr ""
    } elseif { [regexp {^Endpoint: (\S+)} $line -> end] } {
    } elseif { [regexp {data arrival time} $line] } {
      set side capture
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time] } {
      set edge $time
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin] } {
      set owner [expr { $side eq "launch" ? $start : $end }]
      if { [set $side] eq "" && [string first "$owner/" $pin] == 0 } {
        set $side [expr { $time - $edge }]
      }
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr] } {
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      lappend lines [format "%8.1f %8.1f %8.1f %6.1f  %s -> %s" $slack $launch $capture $crpr $start $end]
    }
  }
  return $lines
}
set slice_cells [get_cells -filter "ref_name == tcu_slice" *]
set slice_inputs [get_pins -of_objects $slice_cells -filter "direction == input && name != clk"]
set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
set top_registers [all_registers -edge_triggered]
puts $out "\ntop to slice, setup at SS"
puts $out "   slack   launch  capture   crpr"
foreach line [path_lines -from $top_registers -to $slice_inputs] {
  puts $out $line
}
puts $out "\nslice to top, setup at SS"
puts $out "   slack   launch  capture   crpr"
foreach line [path_lines -from $slice_outputs -to $top_registers] {
  puts $out $line
}

# CLOCK PIN SLEW AT TT
# The worst clock pins at the typical corner with the leaf buffer that
# drives each, its sink count and the span of its sinks.
proc typical_slew { pin } {
  sta::redirect_string_begin
  report_slews -corner typical $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {-> value} [regexp -all -inline {:([0-9.]+)} $text] {
    set worst [expr { max($worst, $value) }]
  }
  return $worst
}
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  lappend slews [list [typical_slew $pin] $pin]
}
foreach pin [get_pins -of_objects $slice_cells -filter "name == clk"] {
  lappend slews [list [typical_slew $pin] $pin]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if { [lindex $item 0] > 60.0 } {
    incr over
  }
}
puts $out "\nclock pin slew at TT: [llength $slews] pins, $over over 60 ps"
foreach item [lrange $slews 0 9] {
  lassign $item slew pin
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    } else {
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  puts $out [format "%6.1f  %s  from %s (%d sinks over %.1f um)" $slew [get_full_name $pin] $driver \
    [llength $xs] $span]
}

# SLACK
puts $out "\nslack of the flow's SDC"
foreach corner {slow fast} delay {max min} {
  set ends [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr { $total + [get_property $end slack] }]
  }
  set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -corner $corner -path_delay $delay] {
    get_property $end slack }]]
  puts $out [format "%-5s %-5s WNS %8.1f ps, TNS %10.1f ps, %d failing endpoints" $corner \
    [expr { $delay eq "max" ? "setup" : "hold" }] $worst $total [llength $ends]]
}
close $out
close $paths
