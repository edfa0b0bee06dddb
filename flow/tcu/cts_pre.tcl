# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is a third of the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5

# PLACEMENT REGIONS
# The regions kept the spine's units in place through global placement.
# The tree's buffers would join none of them, and the legalizer keeps such
# cells out of every region, so the regions are removed before the tree.
# Legalization moves cells only a little from here on.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TRUNKS
# clk enters at the south centre, and the slices' clock pins lie on their
# south edges, one every 122.35 um. Two H-trees of buffers run across the
# spine from one root buffer at the port and reach the eight pins' x over
# equal lengths: each branch point has one buffer for each of its two
# branches, and a branch longer than TOP_TRUNK_SPAN gets repeaters. The
# slice trunk ends in a buffer at each slice's clock pin. The register
# trunk starts with a head buffer and ends in a tap buffer for the
# spine's registers nearest each pin, from which the tree builder then
# builds the leaf trees.
#
# The slices' registers come some 300 ps after their pins, so the top's
# registers need that much more delay. The hook after the tree puts what
# all taps need in common ahead of the head buffer, where every top
# register shares it, and only the rest at each tap. The slices leave the
# clock at the root, which costs their paths to the top common path, but
# those paths have over 250 ps of slack, while the top's own paths across
# the spine have least.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The hook runs inside a procedure, so what the procedures below share is
# global.
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_span [expr { $::env(TOP_TRUNK_SPAN) * $dbu }]

proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr { round($x - [$::trunk_master getWidth] / 2) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

proc port_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A branch from the node at from_x to the node of its pins, then its two
# halves; at a single pin it returns the pin's index and the net that
# arrives there.
proc trunk_branch { name pins from_x y input } {
  set node_x [expr { ([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0 }]
  set count [expr { max(1, int(ceil(abs($node_x - $from_x) / $::trunk_span))) }]
  set net $input
  for { set i 0 } { $i < $count } { incr i } {
    set net [trunk_buffer ${name}_$i [expr { $from_x + ($node_x - $from_x) * $i / $count }] $y $net]
  }
  if { [llength $pins] == 1 } {
    return [list [lindex $pins 0 1] $net]
  }
  set half [expr { [llength $pins] / 2 }]
  return [concat [trunk_branch ${name}w [lrange $pins 0 [expr { $half - 1 }]] $node_x $y $net] \
    [trunk_branch ${name}e [lrange $pins $half end] $node_x $y $net]]
}

proc h_tree { name pins y input } {
  set centre_x [expr { ([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0 }]
  set half [expr { [llength $pins] / 2 }]
  return [concat [trunk_branch ${name}_w [lrange $pins 0 [expr { $half - 1 }]] $centre_x $y $input] \
    [trunk_branch ${name}_e [lrange $pins $half end] $centre_x $y $input]]
}

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tcu_slice" } {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend slices [list $x $inst $y]
  }
}
set slices [lsort -real -index 0 $slices]
set ::trunk_columns [lmap slice $slices { lindex $slice 0 }]
set pins {}
set k 0
foreach x $::trunk_columns {
  lappend pins [list $x $k]
  incr k
}
set centre_x [expr { ([lindex $::trunk_columns 0] + [lindex $::trunk_columns end]) / 2.0 }]

# Sinks by the nearest slice pin
proc column_of { x } {
  set columns $::trunk_columns
  set best 0
  for { set k 1 } { $k < [llength $columns] } { incr k } {
    if { abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $best]) } {
      set best $k
    }
  }
  return $best
}
proc sinks_by_column { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend found [column_of $x] $iterm
    }
  }
  return $found
}

set clock_net [$block findNet clk]
set clock_sinks [sinks_by_column $clock_net]
lassign [port_location clk] port_x port_y
set root [trunk_buffer clock_trunk_root $port_x [expr { $port_y + $dbu }] $clock_net]

# slice trunk
set slice_y [expr { $::env(TOP_SLICE_TRUNK_Y) * $dbu }]
foreach { k net } [h_tree clock_trunk $pins $slice_y $root] {
  set iterm [[lindex $slices $k 1] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set slice_net [trunk_buffer clock_trunk_slice_$k $x [expr { $y - 3 * $dbu }] $net]
  $iterm disconnect
  $iterm connect $slice_net
}

# register trunk
set trunk_y [expr { $::env(TOP_TRUNK_Y) * $dbu }]
set head [trunk_buffer clock_regs_head $centre_x $trunk_y $root]
set tap_nets {}
foreach { k net } [h_tree clock_regs $pins $trunk_y $head] {
  if { [dict exists $clock_sinks $k] } {
    set tap [trunk_buffer clock_tap_$k [lindex $::trunk_columns $k] $trunk_y $net]
    foreach sink [dict get $clock_sinks $k] {
      $sink disconnect
      $sink connect $tap
    }
    lappend tap_nets [$tap getName]
  }
}

# RING CLOCK TRUNK
# ring_clk enters at the west edge, and its registers lie at both ends of
# the spine: the ring node and the ring side of the crossing in the west,
# the ring_out registers in the east. One chain of buffers runs east along
# the bottom of the spine and drops a tap at each band of
# TOP_RING_TAP_WIDTH that holds ring registers. The tree builder clusters
# only nets of many sinks, and on a tap of a whole slice column it left
# 14 of the crossing's registers over 80 um on one buffer, near the 60 ps
# slew limit at TT; a band keeps every leaf within half its width.
set ring_net [$block findNet ring_clk]
set band [expr { $::env(TOP_RING_TAP_WIDTH) * $dbu }]
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend ring_sinks [expr { int($x / $band) }] $iterm
  }
}
set ring_y [expr { $::env(TOP_RING_TRUNK_Y) * $dbu }]
lassign [port_location ring_clk] ring_x ring_port_y
set net [trunk_buffer ring_trunk_root [expr { $ring_x + $dbu }] $ring_y $ring_net]
set bands [lsort -integer [dict keys $ring_sinks]]
set i 0
foreach k $bands {
  set xs [lmap sink [dict get $ring_sinks $k] { lindex [[$sink getInst] getLocation] 0 }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  while { $x - $ring_x > $::trunk_span } {
    set ring_x [expr { $ring_x + $::trunk_span }]
    set net [trunk_buffer ring_trunk_[incr i] $ring_x $ring_y $net]
  }
  set tap [trunk_buffer ring_tap_$k $x $ring_y $net]
  foreach sink [dict get $ring_sinks $k] {
    $sink disconnect
    $sink connect $tap
  }
  lappend tap_nets [$tap getName]
  if { $k != [lindex $bands end] } {
    set net [trunk_buffer ring_trunk_[incr i] $x $ring_y $net]
    set ring_x $x
  }
}
global_connect
utl::info FLW 952 "Clock trunks built, leaf trees on [llength $tap_nets] taps: $tap_nets"

# The tree builder builds from the taps only; without the list it would
# buffer the trunks again.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_nets]]
