set block [ord::get_db_block]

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

# REGISTER TRUNK TRIM
# The tree is balanced on placement estimates, and the extraction slows the
# slices' trunk more than the register trunk (81 to 127 ps against 42 ps on
# the routed top of ea10b28). There the slices' registers came up to 42 ps
# after the top's mean in flat timing, and the unit's registers spread over
# 105.4 ps at SS, where 94.3 ps is allowed. The register trunk gets
# inverter pairs ahead of its head delay for the difference of the two
# means on the extraction, with the slice's registers at its clock pin plus
# the mean insertion of its view, as the tree was balanced.
set file [open [file dirname $::env(ECO_SLOW_VIEWS)]/tcu_slice_slow.insertion]
set slice_insertion [string trim [read $file]]
close $file
sta::worst_slack_cmd max
set top_mean [mean_clock_arrival clk slow]
set slice_arrivals {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tcu_slice" } {
    continue
  }
  set pin [get_pins [string map {[ \[ ] \]} [$inst getName]]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend slice_arrivals [sta::time_sta_ui [dict get $arrivals clk slow]]
}
if { [llength $slice_arrivals] != 8 } {
  utl::error FLW 991 "Clock arrivals found at [llength $slice_arrivals] slices, not 8."
}
set slice_mean [expr { [tcl::mathop::+ {*}$slice_arrivals] / 8.0 + $slice_insertion }]
# Two pairs side by side at the head, with placement estimates for their
# nets, took 21.1 ps at SS on the routed top of ea10b28.
set pair_delay 11.0
set trim_pairs [expr { max(0, int(round(($slice_mean - $top_mean) / $pair_delay))) }]
set delay_master [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
set head_first [$block findInst clock_regs_head_delay_0]
if { $head_first eq "NULL" } {
  set head_first [$block findInst clock_regs_head]
}
set head_input [$head_first findITerm A]
set net [$head_input getNet]
lassign [$head_input getAvgXY] found x y
$head_input disconnect
for { set i 0 } { $i < 2 * $trim_pairs } { incr i } {
  set inverter [odb::dbInst_create $block $delay_master clock_regs_head_trim_$i]
  $inverter setLocation [expr { round($x) }] [expr { round($y) }]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $net
  set net [odb::dbNet_create $block clock_regs_head_trim_${i}_net]
  $net setSigType CLOCK
  [$inverter findITerm Y] connect $net
}
$head_input connect $net
utl::info FLW 989 [format "Register trunk: top registers at %.1f ps, slices' at %.1f ps (SS, extracted); %d inverter pairs added." \
  $top_mean $slice_mean $trim_pairs]

# ESTIMATES FOR THE CHANGED NETS
# Repair estimates again only the nets that it changes, from the source
# that estimate_parasitics last set. With none set it gave them no wire at
# all (EST-0027): on the routed top with fanout trees the ECO read setup at
# +18.8 ps after its edits and -33.0 ps on their extraction, on the ring
# crossing's long decode nets. Placement estimates are therefore made the
# source, with the wire capacitance that the routed top's extraction
# gives at equal Steiner length (0.220 fF/um: 16% more per um routed and
# 10% more routed length than the platform's 0.173), and the extraction is
# then read back for every net.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 2.20E-01
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Setup is repaired to 20 ps of margin. The estimates for the rerouted
# nets read 15.5 ps better than their extraction after the ECO on the top
# with fanout trees (setup 0.0 ps estimated, -15.5 ps extracted).
repair_timing -setup -setup_margin 20 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 5 -verbose
