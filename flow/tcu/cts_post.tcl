# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only now. The flow SDC leaves the scan enable free, so that shift
# paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLICE CLOCK BALANCE
# The tree builder balances the top's registers against the latest slice
# only, and the slices near the centre come out up to 200 ps early. Each
# slice's clock pin gets a chain of buffers that brings its own registers
# to the top's mean: the pin's arrival plus the slice's mean insertion from
# its view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
set file [open $views/tcu_slice_slow.insertion]
set slice_mean [string trim [read $file]]
close $file
set chain_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
set buffer_delay 22.0

proc slice_pin_arrival { inst } {
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc add_chain { inst count master round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  $iterm disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set index ${round}_$i
    set buffer [odb::dbInst_create $block $master "${name}_clock_delay_$index"]
    $buffer setLocation [expr { round($x) }] [expr { round($y) - (3 + $i) * $dbu }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clock_delay_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

set slices [lsort [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "tcu_slice" ? $inst : [continue] } }]]
for { set round 0 } { $round < 2 } { incr round } {
  set register_mean [mean_clock_arrival clk slow]
  foreach inst $slices {
    set deficit [expr { $register_mean - $slice_mean - [slice_pin_arrival $inst] }]
    set count [expr { int(round($deficit / $buffer_delay)) }]
    if { $count > 0 } {
      add_chain $inst $count $chain_master $round
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set register_mean [mean_clock_arrival clk slow]
foreach inst $slices {
  set arrival [slice_pin_arrival $inst]
  puts [format "%s/clk %.1f ps; its registers at %.1f ps, top register mean %.1f ps" \
    [$inst getName] $arrival [expr { $arrival + $slice_mean }] $register_mean]
}

# TIMING REPAIR
# Setup repair gets a bounded number of moves: it stalls on the
# requantizer's multiply stage, which needs more than sizing and buffering.
repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
