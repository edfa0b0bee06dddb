# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival { pin_name } {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# REGISTERS ON TRUNK NETS
# The tree builder can leave a register on a net that also drives the
# tree's buffers: u_ingress.ld_credit hung on a level-2 net 38 um from its
# driver and missed the 60 ps clock slew limit at TT. Each such register
# moves to the nearest leaf net below its own net, through buffers only,
# so that its clock stays the same.
proc tree_leaves { net } {
  set leaves {}
  set below {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      lappend below [[$inst findITerm Y] getNet]
    }
  }
  if { [llength $below] == 0 } {
    return [list $net]
  }
  foreach net $below {
    lappend leaves {*}[tree_leaves $net]
  }
  return $leaves
}

set block [ord::get_db_block]
set moved_registers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set registers {}
  set tree_loads 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] } {
      continue
    } elseif { [regexp {^BUF} $master] } {
      incr tree_loads
    } elseif { [regexp {^(SDF|DFF)} $master] } {
      lappend registers $iterm
    }
  }
  if { $tree_loads == 0 || [llength $registers] == 0 } {
    continue
  }
  set leaves [tree_leaves $net]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance 1e12
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_registers
    puts [format "%s: from trunk net %s to leaf net %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  }
}
utl::info FLW 997 "Registers moved from trunk nets to leaf nets: $moved_registers."
estimate_parasitics -placement

# CLOCK GATE BALANCE
source $::env(FLOW_SCRIPTS)/slice_clock_gates.tcl

# SRAM CLOCK ADVANCE
# Each SRAM gets a clock buffer of its own beside its clock pin, driven
# from the ungated tree net whose arrival at the slow corner, with the
# buffer, comes nearest to the register mean less the advance. The advance
# covers the SRAMs' 50 ps hold with the launching registers' own delay, and
# it shrinks with the tree's delay at the fast corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance $::env(SRAM_CLOCK_ADVANCE)
set register_mean [mean_clock_arrival clk slow]
set target [expr { $register_mean - $advance }]
puts [format "register mean arrival %.1f ps, SRAM target %.1f ps" $register_mean $target]

# Candidate nets are those of the ungated tree: from the clock port
# through the tree's buffers, never behind a clock gate. The nets of the
# gate balance's series buffers are left out: each is driven by a BUFx2
# sized for one gate pin, and three SRAM buffers on one of them (layout of
# 51b31c3) gave it a 149 ps edge, made the 512 registers behind
# u_row_update.u_new_gate about 90 ps late at SS and lost those SRAMs'
# advance.
set taps {}
set nets [list [$block findNet clk]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && ![string match gate_clkbuf_* [[$driver getInst] getName]] } {
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend taps [list $net [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
      [rise_arrival [$inst getName]/Y]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
      && [[$inst findITerm Y] getNet] ne "NULL" } {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "ungated clock nets: [llength $taps]"

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_delay 45.0
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set sram [$block findInst $name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set sram_box [$sram getBBox]

  # Beside the pin, outside the SRAM
  if { $pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x } {
    set buffer_x [expr { [$sram_box xMin] - 4 * $dbu }]
  } else {
    set buffer_x [expr { [$sram_box xMax] + 3 * $dbu }]
  }
  set buffer_y $pin_y

  # Wire counts about 0.2 ps a micron at the slow corner, and a long
  # branch is penalized since it loads the tree net. The buffer and its
  # pin's load come to about 45 ps (first trees came out 20 to 40 ps late
  # with 20).
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr { (abs($x * $dbu - $buffer_x) + abs($y * $dbu - $buffer_y)) / double($dbu) }]
    set cost [expr { abs($arrival + 0.2 * $distance + $buffer_delay - $target) + 0.1 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best [concat $tap $distance]
    }
  }
  lassign $best net x y arrival distance

  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_[string map {. _} $name]"]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clk_[string map {. _} $name]"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "%s: buffer from %s (driver arrival %.1f ps, %.0f um away)" $name [$net getName] $arrival $distance]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS ALONG THE TREE
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
global_connect
detailed_placement

# The balance and the SRAM clocks moved the registers' mean, so the port
# budgets are set again.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
set register_mean [mean_clock_arrival clk slow]
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  puts [format "%s clock %.1f ps, %.1f ps ahead of the register mean %.1f ps" $name \
    [rise_arrival $name/clk] [expr { $register_mean - [rise_arrival $name/clk] }] $register_mean]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
