# Stitches the scan flops into chains by location, after global placement.
# SCAN_CHAINS is a count (chains 0 up, all on one clock) or a list of
# index:clock pairs, so that each clock domain has chains of its own. Each
# chain runs from scan_in[k] to scan_out[k], the ties of the RTL on
# scan_out are removed, and no chain ends on a flop named by
# SCAN_SYNC_FIRST_STAGES (patterns of synchronizer first stages, by
# default the stage1 registers of tcu_sync and tcu_reset_sync).
set block [ord::get_db_block]

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock port that reaches a flop, through buffers and clock gates
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    if { [regexp {^ICG} [[$source getMaster] getName]] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [is_buffer $source] } {
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  return ""
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 930 "No port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The input pin that should take the last flop's QN: the scan_out port, or
# the first port buffer ahead of it. Ties that drove it are removed.
proc output_sink { name } {
  set net [port_net $name]
  set sink [[ord::get_db_block] findBTerm $name]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return [list $sink $net]
    }
    set source [$driver getInst]
    if { [regexp {^TIE} [[$source getMaster] getName]] } {
      $driver disconnect
      odb::dbInst_destroy $source
      return [list $sink $net]
    }
    if { ![is_buffer $source] } {
      utl::error FLW 931 "$name is driven by [$source getName], not by a tie."
    }
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        set sink $iterm
        set net [$iterm getNet]
      }
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CHAINS BY DOMAIN
set chains {}
if { [string is integer -strict $::env(SCAN_CHAINS)] } {
  for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
    dict lappend chains "" $k
  }
} else {
  foreach item $::env(SCAN_CHAINS) {
    lassign [split $item :] k clock
    dict lappend chains $clock $k
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    set clock [expr { [dict exists $chains ""] ? "" : [clock_root $inst] }]
    if { ![dict exists $chains $clock] } {
      utl::error FLW 932 "[$inst getName] is on clock '$clock', which has no chain."
    }
    dict lappend flops $clock $inst
  }
}

set port_buffer BUFx4_ASAP7_75t_L

set sync_patterns {*stage1*}
if { [info exists ::env(SCAN_SYNC_FIRST_STAGES)] } {
  set sync_patterns $::env(SCAN_SYNC_FIRST_STAGES)
}
proc is_sync_first_stage { inst patterns } {
  foreach pattern $patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# STITCH
# The flops of a domain are cut into strips of equal count from west to
# east, one a chain. A chain climbs the west half of its strip and comes
# back down the east half, so that both of its ends lie near the south
# edge, where the scan ports are.
dict for {clock indices} $chains {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 933 "Clock '$clock' has chains but no scan flops."
  }
  set members {}
  foreach inst [dict get $flops $clock] {
    lappend members [list {*}[center $inst] $inst]
  }
  set members [lsort -integer -index 0 $members]
  set total [llength $members]
  set count [llength $indices]

  for { set c 0 } { $c < $count } { incr c } {
    set first [expr { $c * $total / $count }]
    set last [expr { ($c + 1) * $total / $count - 1 }]
    set strip [lrange $members $first $last]
    set half [expr { [llength $strip] / 2 }]
    set climb [lsort -integer -index 1 [lrange $strip 0 [expr { $half - 1 }]]]
    set descend [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach item [concat $climb $descend] {
      lappend order [lindex $item 2]
    }

    # no chain ends on a synchronizer's first stage
    set end [expr { [llength $order] - 1 }]
    while { $end > 0 && [is_sync_first_stage [lindex $order $end] $sync_patterns] } {
      incr end -1
    }
    if { $end < [llength $order] - 1 } {
      set moved [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $moved
    }
    if { [is_sync_first_stage [lindex $order end] $sync_patterns] } {
      utl::error FLW 934 "Chain [lindex $indices $c] can only end on a synchronizer."
    }

    set k [lindex $indices $c]
    set previous [port_net "scan_in\[$k\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] ne "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
    }
    # A port that had no buffer of its own gets one, so that the last
    # flop does not drive the pin directly.
    lassign [output_sink "scan_out\[$k\]"] sink old_net
    $sink disconnect
    if { [string match *dbBTerm* $sink] } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$k"]
      set port_net [odb::dbNet_create $block "scan_out_port_$k"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $sink connect $port_net
      set pin [$sink getBBox]
      set core [$block getCoreArea]
      set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
      set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      $sink connect $previous
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 935 "Chain $k: [llength $order] flops."
  }
}

# SUPPLIES
# Timing-driven global placement keeps the buffers it inserts, and nothing
# ties their supply pins until much later in the flow.
global_connect
