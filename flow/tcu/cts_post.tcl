# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only now. The flow SDC leaves the scan enable free, so that shift
# paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# The slices' registers arrive at their clock pin plus the slice's mean
# insertion from its view, and the top's registers at their tap's leaf
# tree. Every slice and every tap of clk is brought to the latest of them,
# and every tap of ring_clk to its latest tap. The delay that every tap of
# clk needs goes ahead of the register trunk's head buffer, the rest ahead
# of each tap buffer or slice buffer, in two rounds.
#
# The delay is made of inverter pairs. A chain of the trunk's buffers is
# slower on a falling edge, by 4 ps a buffer, which put the falling-edge
# lockup latches behind a chain of 13 buffers 90 ps after the flops of
# their tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
set file [open $views/tcu_slice_slow.insertion]
set slice_mean [string trim [read $file]]
close $file
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_INVERTER)]

proc slow_arrival { pin } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict size $arrivals] } {
    utl::error FLW 956 "No clock arrival at [get_full_name $pin]."
  }
  return [sta::time_sta_ui [dict get $arrivals [lindex [dict keys $arrivals] 0] slow]]
}

proc pin_of { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins below a tap, through the leaf tree's buffers
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if { [string match clkload* [$inst getName]] } {
      continue
    } elseif { $output ne "NULL" && [$output getNet] ne "NULL" } {
      set sinks [concat $sinks [tree_sinks [$output getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean arrival of the registers below a tap buffer, or of a slice's
# registers below its slice buffer. The arrivals are read from the timer's
# paths, which the worst slack brings up to date.
proc registers_at { inst slice_mean } {
  sta::worst_slack_cmd max
  set sinks [tree_sinks [[$inst findITerm Y] getNet]]
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr { $sum + [slow_arrival [pin_of $iterm]] }]
  }
  set mean [expr { $sum / [llength $sinks] }]
  if { [[[[lindex $sinks 0] getInst] getMaster] isBlock] } {
    set mean [expr { $mean + $slice_mean }]
  }
  return $mean
}

# Inverter pairs ahead of the input pin of a trunk buffer, stacked towards
# the middle of the spine
proc add_delay { iterm pairs master name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set step [expr { $y < 20 * $dbu ? $dbu : -$dbu }]
  $iterm disconnect
  for { set i 0 } { $i < 2 * $pairs } { incr i } {
    set inverter [odb::dbInst_create $block $master "${name}_$i"]
    $inverter setLocation [expr { round($x) }] [expr { round($y) + (2 + $i / 2) * $step }]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${i}_net"]
    $net setSigType CLOCK
    [$inverter findITerm Y] connect $net
  }
  $iterm connect $net
}

proc settle { } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

proc trunk_insts { pattern } {
  return [lmap inst [[ord::get_db_block] getInsts] { expr { [regexp $pattern [$inst getName]] ? $inst : [continue] } }]
}
set slice_buffers [trunk_insts {^clock_trunk_slice_[0-9]+$}]
set clock_taps [trunk_insts {^clock_tap_[0-9]+$}]
set ring_taps [trunk_insts {^ring_tap_[0-9]+$}]
set head [$block findInst clock_regs_head]
proc measure { insts slice_mean } {
  return [concat {*}[lmap inst $insts { list $inst [registers_at $inst $slice_mean] }]]
}

# Common delay, with the pair's delay measured on it
set arrivals [measure [concat $slice_buffers $clock_taps $ring_taps] $slice_mean]
set clock_target [tcl::mathfunc::max {*}[lmap inst [concat $slice_buffers $clock_taps] { dict get $arrivals $inst }]]
set ring_target [tcl::mathfunc::max {*}[lmap inst $ring_taps { dict get $arrivals $inst }]]
set common [tcl::mathfunc::min {*}[lmap inst $clock_taps { expr { $clock_target - [dict get $arrivals $inst] } }]]
set pair_delay 20.0
set pairs [expr { int($common / $pair_delay) }]
if { $pairs > 0 } {
  set before [slow_arrival [get_pins clock_regs_head/A]]
  add_delay [$head findITerm A] $pairs $delay_master clock_regs_head_delay
  settle
  sta::worst_slack_cmd max
  set pair_delay [expr { ([slow_arrival [get_pins clock_regs_head/A]] - $before) / $pairs }]
}
utl::info FLW 957 [format "%d inverter pairs ahead of the register trunk, %.1f ps a pair." $pairs $pair_delay]

# Delay in the branches
# Each branch of the register trunk gets what all taps below it still
# need, so that taps share as much of their delay as they can. Tap k lies
# below the branches named by the bits of k, w for 0 and e for 1, from the
# highest bit.
set arrivals [measure $clock_taps $slice_mean]
set remaining {}
set paths {}
foreach tap $clock_taps {
  regexp {^clock_tap_([0-9]+)$} [$tap getName] -> k
  dict set paths $tap [string map {0 w 1 e} [format %03b $k]]
  dict set remaining $tap [expr { ($clock_target - [dict get $arrivals $tap]) / $pair_delay }]
}
foreach length {1 2 3} {
  foreach prefix [lsort -unique [lmap path [dict values $paths] { string range $path 0 [expr { $length - 1 }] }]] {
    set below [dict keys [dict filter $paths value ${prefix}*]]
    set pairs [expr { int(floor([tcl::mathfunc::min {*}[lmap tap $below { dict get $remaining $tap }]])) }]
    if { $pairs > 0 } {
      add_delay [[$block findInst clock_regs_${prefix}_0] findITerm A] $pairs $delay_master clock_regs_${prefix}_delay
      foreach tap $below {
        dict set remaining $tap [expr { [dict get $remaining $tap] - $pairs }]
      }
    }
  }
}
settle

# Each tap and slice, in two rounds
# The target stays that of the first measurement, so that a tap a pair
# too late does not draw every slice after it.
for { set round 0 } { $round < 2 } { incr round } {
  set arrivals [measure [concat $slice_buffers $clock_taps $ring_taps] $slice_mean]
  foreach inst [concat $slice_buffers $clock_taps $ring_taps] {
    set target [expr { [lsearch -exact $ring_taps $inst] >= 0 ? $ring_target : $clock_target }]
    set count [expr { int(round(($target - [dict get $arrivals $inst]) / $pair_delay)) }]
    if { $count > 0 } {
      add_delay [$inst findITerm A] $count $delay_master "[$inst getName]_delay_$round"
    }
  }
  settle
}
set arrivals [measure [concat $slice_buffers $clock_taps $ring_taps] $slice_mean]
foreach inst [concat $slice_buffers $clock_taps $ring_taps] {
  utl::info FLW 953 [format "Registers below %s at %.1f ps." [$inst getName] [dict get $arrivals $inst]]
}
utl::info FLW 955 [format "Mean of the top's clk registers %.1f ps, target %.1f ps." \
  [mean_clock_arrival clk slow] $clock_target]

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
  if { $driver eq "" || [lsearch -exact $leaves $driver] < 0 || ![string match clock_tap_* [leaf_domain $driver]] } {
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
    if { ![string match clock_tap_* [leaf_domain $other]] || [distance [centre_of $other] $position] > $near_limit } {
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
