# Orders the scan chains along the built clock tree. Global placement
# stitched them by location, across branches whose clocks share little
# path, so that the derates on the unshared part and the branches' skew
# both came out of each hop's hold slack. Here the tree is walked from the
# clock port, depth first, and every flop is taken in the order met: all
# flops of a leaf net together, a leaf's neighbours under the same buffer
# or clock gate next, and the nearest unvisited branch at each fork. The
# sequence is then cut into SCAN_CHAINS equal parts, one a chain, each from
# scan_in[k] to scan_out[k]. Sourced from the post-tree hook, before hold
# repair.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set chain_count $::env(SCAN_CHAINS)

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_buffer_pins { inst } {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# CHAIN ENDS
# The first flop's scan input hangs on the net that scan_in[k] reaches
# through its port buffers. The last flop drives the input of the first
# buffer toward scan_out[k] whose net serves the chain alone.
set starts {}
set ends {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set net [[lindex [scan_buffer_pins [[lindex $loads 0] getInst]] 1] getNet]
  }
  dict set starts $k [$net getName]

  set port [$block findBTerm "scan_out\[$k\]"]
  set sink $port
  set net [$port getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set input [lindex [scan_buffer_pins [$driver getInst]] 0]
    set upstream [$input getNet]
    set sink $input
    set net $upstream
    set upstream_driver [$net getFirstOutput]
    if { [llength [scan_loads $net]] != 1 || $upstream_driver eq "NULL" || ![scan_is_buffer [$upstream_driver getInst]] } {
      break
    }
  }
  dict set ends $k $sink
}

# TREE WALK
# Flops of a net come first, nearest first, then the branches below its
# buffers, inverters and clock gates, nearest driver first.
proc scan_walk { net position_name } {
  upvar $position_name position
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^SDF[HL]x} $master] && $pin eq "CLK" } {
      lappend flops [list $inst {*}[scan_location $inst]]
    } elseif { [regexp {^ICG} $master] && $pin eq "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set output [[lindex [scan_buffer_pins $inst] 1] getNet]
    } else {
      continue
    }
    if { ![regexp {^SDF[HL]x} $master] && $output ne "NULL" } {
      lappend branches [list $output {*}[scan_location $inst]]
    }
  }

  set order {}
  while { [llength $flops] > 0 } {
    set nearest [scan_nearest $flops $position]
    set flop [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
    lappend order [lindex $flop 0]
    set position [lrange $flop 1 2]
  }
  while { [llength $branches] > 0 } {
    set nearest [scan_nearest $branches $position]
    set branch [lindex $branches $nearest]
    set branches [lreplace $branches $nearest $nearest]
    lappend order {*}[scan_walk [lindex $branch 0] position]
  }
  return $order
}

proc scan_nearest { items position } {
  set best 0
  set best_distance Inf
  for { set i 0 } { $i < [llength $items] } { incr i } {
    set distance [scan_distance $position [lrange [lindex $items $i] 1 2]]
    if { $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

set clock_port [$block findBTerm $::env(SCAN_CLOCK_PORT)]
set box [$clock_port getBBox]
set position [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
set sequence [scan_walk [$clock_port getNet] position]

set total 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    incr total
  }
}
if { [llength $sequence] != $total || [llength [lsort -unique $sequence]] != $total } {
  utl::error FLW 940 "The clock tree reaches [llength [lsort -unique $sequence]] of $total scan flops."
}

# OLD CHAINS
# Every scan input is taken off its net, and buffers left with no load
# (those that served only a scan hop) are removed.
set freed {}
foreach inst $sequence {
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if { $net ne "NULL" } {
    $scan_input disconnect
    lappend freed [$net getName]
  }
}
foreach k [dict keys $ends] {
  set sink [dict get $ends $k]
  if { [string match *dbITerm* $sink] } {
    lappend freed [[$sink getNet] getName]
    $sink disconnect
  }
}
set removed 0
while { [llength $freed] > 0 } {
  set name [lindex $freed 0]
  set freed [lrange $freed 1 end]
  set net [$block findNet $name]
  if { $net eq "NULL" || [lsearch -exact [dict values $starts] $name] >= 0 } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" || [llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [scan_is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
    set upstream [[lindex [scan_buffer_pins $buffer] 0] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if { $upstream ne "NULL" } {
      lappend freed [$upstream getName]
    }
  }
}
utl::info FLW 942 "Removed $removed buffers that served only the old chains."

set sync_patterns {*stage1*}
if { [info exists ::env(SCAN_SYNC_FIRST_STAGES)] } {
  set sync_patterns $::env(SCAN_SYNC_FIRST_STAGES)
}
proc scan_is_sync_first_stage { inst patterns } {
  foreach pattern $patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# A hop longer than SCAN_HOP_LIMIT gets a buffer beside the launching
# flop, so that its wire does not load the flop's functional net.
set ::scan_hop_limit [expr { $::env(SCAN_HOP_LIMIT) * $dbu }]
set ::scan_hop_master [[ord::get_db] findMaster $::env(SCAN_HOP_BUFFER)]
set ::scan_hop_buffers 0
proc scan_hop_driver { net from to } {
  if { $from eq "" } {
    return $net
  }
  if { [string match *dbInst* $to] } {
    set target [scan_location $to]
  } else {
    set target [list [expr { ([$to xMin] + [$to xMax]) / 2 }] [expr { ([$to yMin] + [$to yMax]) / 2 }]]
  }
  if { [scan_distance [scan_location $from] $target] <= $::scan_hop_limit } {
    return $net
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::scan_hop_master "scan_hop_buffer_$::scan_hop_buffers"]
  set output [odb::dbNet_create $block "scan_hop_$::scan_hop_buffers"]
  incr ::scan_hop_buffers
  lassign [$from getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# STITCH
set total_length 0.0
set leaf_changes 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set first [expr { $k * $total / $chain_count }]
  set last [expr { ($k + 1) * $total / $chain_count - 1 }]
  set order [lrange $sequence $first $last]

  # no chain ends on a synchronizer's first stage
  set end [expr { [llength $order] - 1 }]
  while { $end > 0 && [scan_is_sync_first_stage [lindex $order $end] $sync_patterns] } {
    incr end -1
  }
  if { $end < [llength $order] - 1 } {
    set moved [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $moved
  }
  if { [scan_is_sync_first_stage [lindex $order end] $sync_patterns] } {
    utl::error FLW 943 "Chain $k can only end on a synchronizer."
  }

  set previous [$block findNet [dict get $starts $k]]
  set previous_inst ""
  set leaves {}
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaves [$leaf getName] 1
    if { $previous_inst ne "" } {
      set total_length [expr { $total_length + [scan_distance [scan_location $previous_inst] [scan_location $inst]] / $dbu }]
      if { [[$previous_inst findITerm CLK] getNet] ne $leaf } {
        incr leaf_changes
      }
    }
    set previous [scan_hop_driver $previous $previous_inst $inst]
    set previous_inst $inst
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }
  set sink [dict get $ends $k]
  if { [string match *dbBTerm* $sink] } {
    set previous [scan_hop_driver $previous $previous_inst [$sink getBBox]]
  } else {
    set previous [scan_hop_driver $previous $previous_inst [$sink getInst]]
  }
  if { [string match *dbBTerm* $sink] } {
    set old [$sink getNet]
    $sink disconnect
    if { $old ne "NULL" && [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $sink connect $previous
  utl::info FLW 944 "Chain $k: [llength $order] flops on [dict size $leaves] leaf nets."
}
utl::info FLW 945 [format "Scan hops: %.0f um between flops, %d changes of leaf net, %d buffers on hops over %s um." \
  $total_length $leaf_changes $::scan_hop_buffers $::env(SCAN_HOP_LIMIT)]
