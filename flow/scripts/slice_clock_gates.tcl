# Balances the branches behind the clock gates against the free registers.
# The tree builder treats each clock gate as a sink with the delay of its
# own subtree, and the branches' means still came out 70 ps apart at SS. Each gate
# whose registers' mean arrival lies more than CLOCK_GATE_TOLERANCE from the
# free registers' mean is moved toward it, and every pass measures again.
# Sourced from the post-tree hook, with propagated clocks, ahead of the
# SRAM clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(CLOCK_GATE_TOLERANCE)

# Every register, by the clock gate above it ("" for the free ones)
proc gate_walk { net gate } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF[HL]x} $master] } {
      dict lappend found $gate [$inst getName]
    } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      dict lappend found [$inst getName]
      dict for {key names} [gate_walk [[$inst findITerm GCLK] getNet] [$inst getName]] {
        dict lappend found $key {*}$names
      }
    } elseif { [regexp {^BUF} $master] } {
      dict for {key names} [gate_walk [[$inst findITerm Y] getNet] $gate] {
        dict lappend found $key {*}$names
      }
    }
  }
  return $found
}

proc gate_means { members } {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners slow] * 1e12 }]
    }
  }
  set means {}
  dict for {gate names} $members {
    if { [llength $names] == 0 } {
      continue
    }
    set sum 0.0
    foreach name $names {
      set sum [expr { $sum + [dict get $arrivals $name] }]
    }
    dict set means $gate [expr { $sum / [llength $names] }]
  }
  return $means
}

# Ungated tree nets, with their driver's place and arrival. Nets on the
# way to free registers are left out, so that the target does not move.
proc gate_taps { skip } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  set nets [list [$block findNet clk]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && ![string match gate_clkbuf_* [[$driver getInst] getName]] \
      && ![dict exists $skip [$net getName]] } {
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
  return $taps
}

set members [gate_walk [$block findNet clk] ""]
set free_nets {}
foreach name [dict get $members ""] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while { $net ne "NULL" && ![dict exists $free_nets [$net getName]] } {
    dict set free_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Series buffers ahead of a gate's clock pin, nearest the pin last
proc gate_add_buffer { gate } {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set index [incr ::gate_buffer_count]
  set buffer [odb::dbInst_create $block $::gate_buffer_master "gate_clkbuf_$index"]
  lassign [$inst getLocation] x y
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] }] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "gate_clk_$index"]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  dict lappend ::gate_buffers $gate $buffer
}

proc gate_remove_buffer { gate } {
  set pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
  set buffer [lindex [dict get $::gate_buffers $gate] end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict set ::gate_buffers $gate [lrange [dict get $::gate_buffers $gate] 0 end-1]
}

# An early branch gets buffers in series ahead of its gate, which leave
# the load on the tree net as it was. A late branch is fed once from an
# earlier ungated tree net, by a buffer beside the gate: the buffer and its
# short wire come to about 25 ps and a long branch is penalized since it
# loads the tree net. Later passes correct both with buffers in series,
# with each gate's step as measured. A gate whose correction changes sign
# keeps the better of its last two states.
set ::gate_buffer_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
set ::gate_buffer_count 0
set ::gate_buffers {}
set retapped {}
set history {}
set settled {}
foreach pass {1 2 3 4 5} {
  set means [gate_means $members]
  set target [dict get $means ""]
  set changed 0
  dict for {gate mean} $means {
    if { $gate eq "" || [dict exists $settled $gate] } {
      continue
    }
    set offset [expr { $mean - $target }]
    set count [expr { [dict exists $::gate_buffers $gate] ? [llength [dict get $::gate_buffers $gate]] : 0 }]
    set step 16.0
    if { [dict exists $history $gate] } {
      lassign [dict get $history $gate] last_count last_offset
      if { $last_count != $count && abs($offset - $last_offset) > 1.0 } {
        set step [expr { abs($offset - $last_offset) / abs($count - $last_count) }]
      }
      if { $last_count != $count && ($offset > 0) != ($last_offset > 0) && abs($offset) > $tolerance } {
        if { abs($last_offset) < abs($offset) } {
          while { $count > $last_count } {
            gate_remove_buffer $gate
            incr count -1
          }
          while { $count < $last_count } {
            gate_add_buffer $gate
            incr count
          }
          incr changed
        }
        dict set settled $gate 1
        continue
      }
    }
    if { abs($offset) <= $tolerance } {
      continue
    }
    dict set history $gate [list $count $offset]

    if { $offset > 0 && $count > [dict exists $retapped $gate] } {
      set steps [expr { min($count - [dict exists $retapped $gate], max(1, round($offset / $step))) }]
      for { set i 0 } { $i < $steps } { incr i } {
        gate_remove_buffer $gate
      }
      puts [format "pass %d: %s registers %.1f ps against %.1f, %d buffers taken out" $pass $gate $mean $target $steps]
    } elseif { $offset > 0 && ![dict exists $retapped $gate] } {
      set inst [$block findInst $gate]
      set wanted [expr { [rise_arrival $gate/CLK] - $offset }]
      lassign [$inst getLocation] gate_x gate_y
      set best ""
      set best_cost 1e9
      foreach tap [gate_taps $free_nets] {
        lassign $tap net x y arrival
        set distance [expr { (abs($x * $dbu - $gate_x) + abs($y * $dbu - $gate_y)) / double($dbu) }]
        set cost [expr { abs($arrival + 0.2 * $distance + 25.0 - $wanted) + 0.1 * $distance }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [concat $tap $distance]
        }
      }
      lassign $best net x y arrival distance
      gate_add_buffer $gate
      set input [[lindex [dict get $::gate_buffers $gate] 0] findITerm A]
      $input disconnect
      $input connect $net
      dict set retapped $gate 1
      dict unset history $gate
      puts [format "pass %d: %s registers %.1f ps against %.1f, fed from %s (%.1f ps, %.0f um away)" \
        $pass $gate $mean $target [$net getName] $arrival $distance]
    } elseif { $offset < 0 } {
      set steps [expr { max(1, round(-$offset / $step)) }]
      for { set i 0 } { $i < $steps } { incr i } {
        gate_add_buffer $gate
      }
      puts [format "pass %d: %s registers %.1f ps against %.1f, %d buffers added" $pass $gate $mean $target $steps]
    } else {
      continue
    }
    incr changed
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 950 "Clock gate balance, pass $pass: $changed gates changed, $::gate_buffer_count buffers placed."
  if { $changed == 0 } {
    break
  }
}

set means [gate_means $members]
set values [dict values $means]
set buffers 0
dict for {gate list} $::gate_buffers {
  incr buffers [llength $list]
}
utl::info FLW 951 [format "Branch means %.1f to %.1f ps at SS, free registers %.1f ps, %d gate buffers." \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $means ""] $buffers]
