set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK SINKS FAR FROM THEIR DRIVER
# The tree builder hung the scan lockup latch of slice 6's chain 0 on a net
# of the tree's second level, 95 um from its driver, and it read 91.5 ps of
# clock slew at TT, where 60 ps is allowed. A register or latch on a clock
# net that no leaf buffer drives, more than 25 um from the net's driver,
# moves to the nearest leaf buffer of its clock.
proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
proc clock_of { name } {
  return [expr { [regexp {ring_tap_[0-9]+_net$} $name] ? "ring_clk" : [regexp {clock_tap_[0-9]+_net$} $name] ? "clk" : "" }]
}
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_} [$inst getName]] } {
    lappend leaves $inst
  }
}
set far_limit [expr { 25 * $dbu }]
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [clock_of [$net getName]] eq "" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [regexp {^clkbuf_leaf_} [[$driver getInst] getName]] } {
    continue
  }
  set here [centre_of [$driver getInst]]
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if { ![$iterm isInputSignal] || ![[$sink getMaster] isSequential] } {
      continue
    }
    set position [centre_of $sink]
    if { [distance $here $position] <= $far_limit } {
      continue
    }
    set best ""
    foreach leaf $leaves {
      if { [clock_of [$leaf getName]] eq [clock_of [$net getName]]
           && ($best eq "" || [distance [centre_of $leaf] $position] < [distance [centre_of $best] $position]) } {
        set best $leaf
      }
    }
    if { $best eq "" || [distance [centre_of $best] $position] >= [distance $here $position] } {
      continue
    }
    utl::info FLW 992 [format "Clock sink %s moves from %s (%.1f um) to %s (%.1f um)." [$sink getName] \
      [$net getName] [expr { [distance $here $position] / double($dbu) }] [$best getName] \
      [expr { [distance [centre_of $best] $position] / double($dbu) }]]
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
utl::info FLW 993 "$moved clock sinks moved to a leaf buffer."

# ESTIMATES FOR THE CHANGED NETS
# As in the first round (flow/tcu/eco_repair.tcl): placement estimates with
# the routed top's wire capacitance for the nets that the repair changes,
# and the first round's extraction for every other net.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 2.20E-01
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# REPAIR
# The first round's hold buffers read 7.5 ps more on their estimates than
# on their extraction (hold +5.1 ps after the edits, -2.4 ps extracted, on
# the slices' rd_data into the readout stages), so hold is repaired to
# 10 ps here.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 20 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 10 -verbose
