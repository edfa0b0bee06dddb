# HIGH-FANOUT NETS
# The design repair buffers a net along its Steiner tree. A net with
# hundreds of loads spread along the spine then becomes a chain of eight or
# more strong buffers, each with 20 to 50 loads, and every load waits for
# the whole chain: on the routed chains top, the core reset into the ring
# crossing took 810 ps from its register, and the tile's first beat into the
# requantizer's coefficient enables took 700 ps.
#
# Each signal net with more than FANOUT_TREE_MIN loads gets a tree of
# buffers by place before the design repair: its loads are split in halves
# across the longer side of their box until each group holds at most
# FANOUT_TREE_GROUP, one buffer drives each group from the group's centre,
# and the buffers are grouped the same way until the driver has at most
# FANOUT_TREE_GROUP loads. Every load is then a few levels from its driver.
# Clock nets and nets into clock pins are left to the clock tree.
# The buffers are made in odb: the design repair and the timing repair that
# follow size them and legalization places them.

set block [ord::get_db_block]
set tree_min $::env(FANOUT_TREE_MIN)
set tree_group $::env(FANOUT_TREE_GROUP)
set tree_master [[ord::get_db] findMaster $::env(FANOUT_TREE_BUFFER)]
if { $tree_master eq "NULL" } {
  error "fanout_trees: no master $::env(FANOUT_TREE_BUFFER)"
}

# Loads as {x y iterm}, split in halves across the longer side
proc tree_split { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set loads [lsort -integer -index $index $loads]
  set half [expr { [llength $loads] / 2 }]
  return [concat [tree_split [lrange $loads 0 [expr { $half - 1 }]] $size] \
            [tree_split [lrange $loads $half end] $size]]
}

proc tree_is_clock { net } {
  if { [$net getSigType] ne "SIGNAL" } {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in {clk ring_clk} } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK} } {
      return 1
    }
  }
  return 0
}

# A load that drives an output port, itself or through the port's buffer,
# stays on the driver. The port gates of the core reset (par_ready,
# ld_ready, out_valid) stand beside its synchronizer, and through the tree
# the reset ran 110 um west and back to them: out_valid missed its output
# budget by 13.7 ps on the routed top, 235 ps of it in three tree buffers.
proc tree_drives_port { inst depth } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    if { $depth == 0 } {
      continue
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if { [$load isInputSignal] && [[$next getMaster] getName] in $::tree_port_buffers \
        && [tree_drives_port $next [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}
set ::tree_port_buffers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match BUF* [$master getName]] } {
      lappend ::tree_port_buffers [$master getName]
    }
  }
}

set candidates {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  if { $count > $tree_min && ![tree_is_clock $net] } {
    lappend candidates $net
  }
}

set trees 0
set buffers 0
set largest 0
set kept 0
foreach net $candidates {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [tree_drives_port [$iterm getInst] 1] } {
      incr kept
      utl::info FLW 983 "[[$iterm getInst] getName] drives a port and stays on [$net getName]."
    } elseif { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend loads [list $x $y $iterm]
    }
  }
  set largest [expr { max($largest, [llength $loads]) }]
  set level 0
  while { [llength $loads] > $tree_group } {
    set next {}
    foreach group [tree_split $loads $tree_group] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      set buffer [odb::dbInst_create $block $tree_master fanout_tree_${trees}_${level}_[llength $next]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block fanout_tree_net_${trees}_${level}_[llength $next]]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      set input [$buffer findITerm A]
      $input connect $net
      [$buffer findITerm Y] connect $branch
      lappend next [list $x $y $input]
      incr buffers
    }
    set loads $next
    incr level
  }
  utl::info FLW 930 "Fanout tree on [$net getName]: $level levels."
  incr trees
}
global_connect
utl::info FLW 931 "Fanout trees: $trees nets over $tree_min loads (largest $largest), $buffers buffers, $kept port loads kept on their driver."
