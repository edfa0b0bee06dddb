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

# SINKS FAR FROM THEIR LEAF
# The tree builder's clusters left a few sinks, the scan lockup latches
# among them, up to 112 um from the leaf buffer that drives them: 214 ps of
# clock slew at TT where 60 is allowed. A sink more than 25 um from its
# leaf buffer moves to the nearest leaf buffer of its clock.
proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName]] } {
    lappend leaves $inst
  }
}
proc leaf_domain { inst } {
  regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> domain
  return $domain
}
proc leaf_net { inst } {
  return [[$inst findITerm Y] getNet]
}
set far_limit [expr { 25 * $dbu }]
set moved 0
foreach leaf $leaves {
  set here [centre_of $leaf]
  foreach iterm [[leaf_net $leaf] getITerms] {
    if { ![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    set sink [$iterm getInst]
    set position [centre_of $sink]
    if { [distance $here $position] <= $far_limit } {
      continue
    }
    set best $leaf
    foreach other $leaves {
      if { [leaf_domain $other] eq [leaf_domain $leaf] \
        && [distance [centre_of $other] $position] < [distance [centre_of $best] $position] } {
        set best $other
      }
    }
    if { $best ne $leaf } {
      utl::info FLW 946 [format "Clock sink %s moves from %s (%.1f um) to %s (%.1f um)." [$sink getName] \
        [$leaf getName] [expr { [distance $here $position] / double($dbu) }] [$best getName] \
        [expr { [distance [centre_of $best] $position] / double($dbu) }]]
      $iterm disconnect
      $iterm connect [leaf_net $best]
      incr moved
    }
  }
}
utl::info FLW 947 "$moved clock sinks moved to a nearer leaf buffer."
estimate_parasitics -placement

# PORT REGISTERS NEAR THE MEAN
# The port budgets count from the registers' mean clock arrival, and every
# register of a port path must be clocked within 5% of the period of that
# mean. In the first routed top, 5 of 666 such registers were up to 57 ps
# late at SS, on leaf buffers late as a whole, where this estimate read
# 38 ps. A register more than 25 ps from the mean here moves to the leaf
# buffer within 40 um whose arrival brings it nearest the mean, if that
# gains at least 10 ps.
proc rise_arrival { pin } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}
# Scan and reset pins are left out: the scan enable reaches every flop,
# and the resets have no port budget.
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {^(scan_|rst_n|ring_rst_n)} [get_full_name $port]] } {
    lappend budget_inputs $port
  }
}
set budget_outputs {}
foreach port [all_outputs] {
  if { ![regexp {^scan_} [get_full_name $port]] } {
    lappend budget_outputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -path_delay max -from $budget_inputs -group_path_count 100000 \
  -endpoint_path_count 1] {
  lappend port_registers [[get_property $path_end endpoint] instance]
}
foreach path_end [find_timing_paths -path_delay max -to $budget_outputs -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_register_clock] } {
      lappend port_registers [$pin instance]
    }
  }
}
set port_registers [lsort -unique $port_registers]
utl::info FLW 950 "[llength $port_registers] registers on port paths."
set register_mean [mean_clock_arrival clk slow]
set near_limit [expr { 40 * $dbu }]
set retimed 0
foreach cell $port_registers {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver eq "" || [lsearch -exact $leaves $driver] < 0 || [leaf_domain $driver] ne "clk_regs" } {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  set arrival [rise_arrival $clock_pin]
  if { abs($arrival - $register_mean) <= 25.0 } {
    continue
  }
  set wire [expr { $arrival - [rise_arrival [get_pins [$driver getName]/Y]] }]
  set position [centre_of $inst]
  set best $driver
  set best_error [expr { abs($arrival - $register_mean) }]
  foreach other $leaves {
    if { [leaf_domain $other] ne "clk_regs" || [distance [centre_of $other] $position] > $near_limit } {
      continue
    }
    set error [expr { abs([rise_arrival [get_pins [$other getName]/Y]] + $wire - $register_mean) }]
    if { $error < $best_error - 10.0 } {
      set best $other
      set best_error $error
    }
  }
  if { $best ne $driver } {
    utl::info FLW 948 [format "Port register %s at %.1f ps (mean %.1f) moves from %s to %s." [$inst getName] \
      $arrival $register_mean [$driver getName] [$best getName]]
    $iterm disconnect
    $iterm connect [leaf_net $best]
    incr retimed
  }
}
utl::info FLW 949 "$retimed port registers moved to a leaf buffer nearer the mean arrival."
estimate_parasitics -placement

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
