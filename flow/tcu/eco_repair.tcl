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
