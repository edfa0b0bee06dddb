source $::env(PROJECT_ROOT)/flow/scripts/edge_pins.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set reports $::env(ECO_REPORTS)

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# CLOCK NETWORK HELD
# Every clock net, and every cell that drives one, is held for the whole
# ECO, so that no repair below can buffer a clock net or size, move or
# remove a clock buffer or gate. Registers cannot be sized either, since
# every scan flop is a dont-use cell. The network, sinks included, is
# compared at the end.
proc clock_network { block } {
  set nets {}
  set cells {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      lappend cells $inst
    }
    lappend nets [list [$net getName] [lsort $pins]]
  }
  set placed {}
  foreach inst [lsort -unique $cells] {
    lappend placed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list [lsort -index 0 $nets] [lsort -index 0 $placed]]
}

set clock_before [clock_network $block]
array set touch_before {}
foreach inst [$block getInsts] {
  set touch_before(i,[$inst getName]) [$inst isDoNotTouch]
}
foreach net [$block getNets] {
  set touch_before(n,[$net getName]) [$net isDoNotTouch]
}
array set clock_driver {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set clock_driver([[$iterm getInst] getName]) 1
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
utl::info FLW 970 "Clock network held: [llength [lindex $clock_before 0]] nets, [array size clock_driver] drivers,\
  [llength [lindex $clock_before 1]] cells in all."

# ROUTED NETS
# Placement estimates give the frozen clock tree about 2.5 times the
# resistance of its routed wires: the ring clock reached u_cdc 90 ps later
# on them and its hold fell from 18.9 to -51.2 ps, with no cell changed.
# Only the nets that lose their wires, pins or cells are therefore
# estimated below, and every other net keeps the base extraction.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$bterm getName] [$box xMin] [$box yMin]]
  }
  return [lsort $pins]
}

array set routed_before {}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed_before([$net getName]) [net_signature $net]
  }
}

# A name as the SPEF writes it, without escapes, since the SPEF escapes
# more characters than the database
proc plain_name { name } {
  return [string map {\\ {}} $name]
}

# Every net is estimated, and the estimates are written out for each
# corner. The base extraction of the nets that still match it and the
# estimates of the others are then read as one SPEF per corner, because
# read_spef drops all the parasitics that it does not read.
proc estimate_changed_nets { } {
  global routed_before reports
  set block [ord::get_db_block]
  array set kept {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [info exists routed_before($name)] && [$net getWire] ne "NULL"
         && $routed_before($name) eq [net_signature $net] } {
      set kept([plain_name $name]) 1
    }
  }
  estimate_parasitics -placement -spef_file $reports/eco_estimates.spef

  # Couplings to the pins of removed repeaters stay in the base extraction
  # and are dropped on reading (STA-1650).
  suppress_message STA 1650
  foreach corner {slow fast} {
    set estimated [merge_parasitics $reports/eco_estimates_$corner.spef kept $reports/eco_parasitics_$corner.spef]
    read_spef -corner $corner $reports/eco_parasitics_$corner.spef
  }
  unsuppress_message STA 1650
  file delete {*}[glob $reports/eco_estimates_*.spef $reports/eco_parasitics_*.spef]
  utl::info FLW 981 "Placement estimates for $estimated changed nets, the base extraction for [array size kept] nets."
}

# The estimates are written in fF, kohm and ps, and the base extraction
# in pF, ohm and ns, so the estimated values are scaled to the base's
# units.
proc merge_parasitics { estimates kept_name merged } {
  upvar $kept_name kept
  set target [open $merged w]
  set source [open $::env(ECO_SPEF)]
  set in_map 0
  set copy 1
  array set names {}
  while { [gets $source line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set in_map 0
      regexp {^\*D_NET (\S+)} $line -> index
      set name [expr { [info exists names($index)] ? $names($index) : [plain_name $index] }]
      set copy [info exists kept($name)]
    } elseif { $in_map && [regexp {^(\*[0-9]+) (.*)$} $line -> index name] } {
      set names($index) [plain_name $name]
    } elseif { $line eq "*NAME_MAP" } {
      set in_map 1
    } elseif { [string match {\*PORTS*} $line] } {
      set in_map 0
    }
    if { $copy } {
      puts $target $line
    }
    if { $line eq "*END" } {
      set copy 1
    }
  }
  close $source

  set source [open $estimates]
  set copy 0
  set scale 1
  set estimated 0
  while { [gets $source line] >= 0 } {
    if { [regexp {^\*D_NET (\S+) (\S+)$} $line -> name total] } {
      set copy [expr { ![info exists kept([plain_name $name])] }]
      if { $copy } {
        puts $target "*D_NET $name [expr { $total * 1e-3 }]"
        incr estimated
      }
      continue
    }
    if { !$copy } {
      continue
    }
    if { $line eq "*CAP" } {
      set scale 1e-3
    } elseif { $line eq "*RES" } {
      set scale 1e3
    } elseif { $line eq "*END" } {
      set copy 0
    } elseif { [regexp {^([0-9]+ .*\s)(\S+)$} $line -> fields value] } {
      set line $fields[expr { $value * $scale }]
    }
    puts $target $line
  }
  close $source
  close $target
  return $estimated
}

# M6 RESERVE
# The reserve's obstructions were taken off ahead of the ECO
# (flow/tcu/eco_release.tcl).
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" } {
    utl::error FLW 971 "The M6 reserve is still in the database."
  }
}

# BASE ROUTE OF THE OUTPUT BUS
# A repeater is a plain or hold buffer that repair placed. The port buffers
# stay and move with their pins. For out_ready the repeaters of its whole
# cone, three gates deep, go too: repair had chained its high-fanout nets
# (up to six buffers in series ahead of the output stage's slot
# registers), and those trees are built again below.
proc is_repeater { inst } {
  return [expr { [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                 && ![regexp {^(input|output)[0-9]+$} [$inst getName]]
                 && ![$inst isDoNotTouch] }]
}

# The port buffer of a port, and the repeaters that repair put between the
# port and its buffer (out_ready on the routed chains top ran through two
# of them to input328)
proc port_route { bterm } {
  set net [$bterm getNet]
  set between {}
  while { [llength $between] < 50 } {
    set repeater NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
        return [list $inst $between]
      }
      if { [is_repeater $inst] } {
        set repeater $iterm
      }
    }
    if { $repeater eq "NULL" } {
      break
    }
    set inst [$repeater getInst]
    lappend between $inst
    set next [expr { [[$repeater getMTerm] getName] eq "A" ? "Y" : "A" }]
    set net [[$inst findITerm $next] getNet]
  }
  return [list NULL $between]
}

proc port_buffer { bterm } {
  return [lindex [port_route $bterm] 0]
}

# A port whose buffer the base's repair removed gets one again, named as
# the flow names port buffers, so that it moves with its pin below.
proc insert_port_buffer { bterm } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set prefix [expr { [$bterm getIoType] eq "INPUT" ? "input" : "output" }]
  set number 0
  while { [$block findInst $prefix$number] ne "NULL" } {
    incr number
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $prefix$number]
  set pin [$bterm getBBox]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block eco_port_net_$prefix$number]
  if { $prefix eq "input" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  return $buffer
}

# Repeaters and gates in the combinational fan-out of a net, to a depth
# counted in gates, registers and macros excluded
proc cone { net depth } {
  set repeaters {}
  set gates {}
  set queue [list [list $net 0]]
  while { $queue ne {} } {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_repeater $inst] } {
        lappend repeaters $inst
        lappend queue [list [[$inst findITerm Y] getNet] $level]
      } elseif { ![$master isSequential] && ![$master isBlock] && ![$inst isDoNotTouch]
                 && $level < $depth && [lsearch -exact $gates $inst] < 0 } {
        lappend gates $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] [expr { $level + 1 }]]
          }
        }
      }
    }
  }
  return [list [lsort -unique $repeaters] $gates]
}

set output_ports [ports_in_order {out_valid out_ready out_data*}]
set repeaters {}
set port_buffers {}
set enable_gates {}
foreach name $output_ports {
  set bterm [$block findBTerm $name]
  lassign [port_route $bterm] buffer between
  set repeaters [concat $repeaters $between]
  if { $buffer eq "NULL" } {
    set buffer [insert_port_buffer $bterm]
    utl::info FLW 972 "Port $name had no port buffer; [$buffer getName] inserted."
  }
  lappend port_buffers $buffer
  if { [$bterm getIoType] eq "OUTPUT" } {
    set net [[$buffer findITerm A] getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
        break
      }
      lappend repeaters [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    lassign [cone [[$buffer findITerm Y] getNet] 3] cone_repeaters enable_gates
    set repeaters [concat $repeaters $cone_repeaters]
  }
}
# The repeaters are taken out in odb, with the loads moved to the input
# net, because remove_buffers merges nets, and with the incremental global
# route open that stopped the router (GRT-0703) or crashed it. For the same
# reason repair below never removes a buffer. The output net of a repeater
# is left empty, since with those nets destroyed the incremental route
# stopped on GRT-0183 in three of six trials; the stage deletes them once
# the routes are done (flow/tcu/eco_empty_nets.tcl).
proc remove_repeater { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set wire [$output getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# By name, so that every run edits in the same order
set repeaters [lsort -unique [lmap inst $repeaters { $inst getName }]]
set enable_gates [lmap gate $enable_gates { $gate getName }]
foreach name $repeaters {
  remove_repeater [$block findInst $name]
}
utl::info FLW 973 "Removed [llength $repeaters] repeaters of the base output route; the cone of out_ready holds [llength $enable_gates] gates."

# PINS MOVED
# The output group goes to the inner end of the west third, in the same
# order and at the same pitch of 10 M5 tracks as in the base.
set south_layer [$tech findLayer M5]
lassign [[$block findTrackGrid $south_layer] getGridPatternX 0] south_origin south_count south_step
set pin_depth 0.384
set pin_width [microns [$south_layer getWidth]]
set output_pitch [expr { 10 * $south_step }]
set output_span [expr { ([llength $output_ports] - 1) * $output_pitch }]
set third [expr { ([$die xMax] - [$die xMin]) / 3 }]
set third_gap [expr { round(2.0 * $dbu) }]
set x [expr { [$die xMin] + $third - $third_gap - $output_span }]
foreach name $output_ports {
  set x [expr { $south_origin + round(double($x - $south_origin) / $south_step) * $south_step }]
  place_pin -pin_name $name -layer [$south_layer getName] \
    -location [list [microns $x] [expr { [microns [$die yMin]] + $pin_depth / 2 }]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr { $x + $output_pitch }]
}
set first [[$block findBTerm [lindex $output_ports 0]] getBBox]
set last [[$block findBTerm [lindex $output_ports end]] getBBox]
utl::info FLW 974 [format "Output group at x %.3f to %.3f um." [microns [$first xMin]] [microns [$last xMax]]]

# PORT BUFFERS AT THE NEW PINS
# Each port buffer stands over its pin and leaves the placement region of
# its old place. The out_ready buffer is a BUFx16f, because it drives the
# first stretch of the line to the output stage.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach buffer $port_buffers {
  if { [$buffer getGroup] ne "NULL" } {
    [$buffer getGroup] removeInst $buffer
  }
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTerms] eq {} } {
      continue
    }
    set pin [[lindex [$net getBTerms] 0] getBBox]
    $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [$core yMin]
    $buffer setPlacementStatus PLACED
    if { [[lindex [$net getBTerms] 0] getName] eq "out_ready" } {
      $buffer swapMaster $strong
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# REPEATER LINES
# A line of repeaters at the given fractions of the straight line from
# start to end. The first is driven from the net, and the last drives the
# loads. Its cells and nets are named by prefix and a number.
proc repeater_line { net loads start end fractions master prefix } {
  set block [ord::get_db_block]
  lassign $start x0 y0
  lassign $end x1 y1
  set made {}
  set input $net
  foreach fraction $fractions {
    set number 0
    while { [$block findInst $prefix$number] ne "NULL" } {
      incr number
    }
    set repeater [odb::dbInst_create $block $master $prefix$number]
    $repeater setLocation [expr { round($x0 + $fraction * ($x1 - $x0)) }] [expr { round($y0 + $fraction * ($y1 - $y0)) }]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $input
    set input [odb::dbNet_create $block ${prefix}net_$number]
    [$repeater findITerm Y] connect $input
    lappend made $repeater
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $made
}

proc distance { start end } {
  return [expr { abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1]) }]
}

# OUTPUT REPEATERS
# Each output's wire, 180 to 250 um from the output stage to its port
# buffer, gets a line of strong repeaters: one beside the gate that drives
# it and one at every further 80 um at most, on the straight line to the
# port buffer. One repeater beside the gate left the rest of the wire
# unbuffered, and the port buffers read up to 689 ps of slew at SS on the
# routed wires, most of which had taken M2. Other loads of the gate stay
# ahead of the line.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# LINE DRIVERS
# The gate that drives a line's first repeater becomes its SLVT twin of the
# same size and footprint. Legalization moved the first repeater of
# out_data[7] 13 um from its INVx2 (RVT), and the routed wire between them
# read 14.5 fF and 1.3 kohm where the estimates read 4.6 fF, so the INVx2
# took 81 ps and the output missed by 24.1 ps, with +66.4 on the estimates.
# The twins stay in place through legalization (below), because a resized
# cell is placed again there and would count as moved.
set line_drivers {}
proc swap_line_driver { inst } {
  global line_drivers
  set master [$inst getMaster]
  if { [$master isSequential] || [$inst isDoNotTouch]
       || ![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> cell vt] } {
    return
  }
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] } {
    return
  }
  $inst swapMaster $twin
  lappend line_drivers [list $inst $twin]
}

set output_spacing [expr { 80 * $dbu }]
set output_repeaters 0
set output_lines 0
set longest 0
foreach name $output_ports {
  set bterm [$block findBTerm $name]
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set port_load [[port_buffer $bterm] findITerm A]
  set port_net [$port_load getNet]
  set driver [$port_net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  swap_line_driver [$driver getInst]
  lassign [$driver getAvgXY] found x y
  set start [list $x $y]
  set end [[$port_load getInst] getLocation]
  set length [distance $start $end]
  set longest [expr { max($longest, $length) }]
  set segments [expr { max(1, int(ceil(double($length) / $output_spacing))) }]
  set fractions {}
  for { set step 0 } { $step < $segments } { incr step } {
    lappend fractions [expr { double($step) / $segments }]
  }
  set line [repeater_line $port_net [list $port_load] $start $end $fractions $repeater_master eco_output_]
  incr output_repeaters [llength $line]
  incr output_lines
}
utl::info FLW 976 [format "Output repeaters: %d on %d lines, the longest %.1f um; %d line drivers swapped to SLVT." \
  $output_repeaters $output_lines [microns $longest] [llength $line_drivers]]

# OUT_READY LINE
# The out_ready wire, about 250 um from its port buffer to the output
# stage's enable gate, gets a line of INVx8 in pairs at equal steps of at
# most 65 um, the last inverter at the centre of the loads that it drives
# (placed there once the trees below are built). Repair had split the wire
# with two buffers of its own, and on the routed wires the pin reached the
# enable gate 160 ps after the port. A line of four BUFx16f took 164 ps on
# estimates, most of it in the buffers, where an INVx8 at the same load
# switches in half the time. Six inverters, one every 40 um, took 11 ps
# more than four. With the last inverter a full step short of its loads,
# as in the revision of 89e622e, its net ran 50 um to 13 loads, and the
# enable's critical copy read 82 ps of slew and 23 ps of wire delay at SS.
set ready_spacing [expr { 65 * $dbu }]
set ready_master [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
set ready_buffer [port_buffer [$block findBTerm out_ready]]
set ready_net [[$ready_buffer findITerm Y] getNet]
set ready_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$ready_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend ready_loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set start [$ready_buffer getLocation]
set end [list [expr { $sum_x / [llength $ready_loads] }] [expr { $sum_y / [llength $ready_loads] }]]
set length [distance $start $end]
set ready_count [expr { max(2, int(ceil(double($length) / $ready_spacing))) }]
if { $ready_count % 2 == 1 } {
  incr ready_count
}
set fractions {}
for { set step 1 } { $step <= $ready_count } { incr step } {
  lappend fractions [expr { double($step) / $ready_count }]
}
set ready_line [repeater_line $ready_net $ready_loads $start $end $fractions $ready_master eco_ready_]
utl::info FLW 984 [format "out_ready line: %d inverters over %.1f um to %d loads at x %.1f um." \
  [llength $ready_line] [microns $length] [llength $ready_loads] [microns [lindex $end 0]]]

# The line's nets are held in the repair, while its inverters can still be
# sized. On the routed wires of the revision before this one, repair had
# put three buffers of its own between the last inverter and the enable
# gate, and they took 115 ps of the 472 ps budget.
set ready_nets [list $ready_net]
foreach inverter $ready_line {
  lappend ready_nets [[$inverter findITerm Y] getNet]
}

# OUT_READY TREES
# Every gate of the out_ready cone with more than 16 loads, the enable gates
# of the output register's 145 hold multiplexers among them, is split into
# clusters of at most 16 loads by place, in two bands over the spine's
# height. Each cluster is driven by a copy of the gate at its centre, with
# the gate's own inputs, so that every load is one gate from the line.
# Behind one BUFx16f for each cluster, the enable took 136 ps from
# u_out_stage/_5123_, an OAI21x1 with no larger size, to its loads. A gate
# with more than one output gets a BUFx16f for each cluster instead. The
# cells are made in odb, because insert_buffer crashed in a session whose
# detailed placer had not yet run.
#
# A gate whose kit has no size above x1 gets clusters of at most 6 loads.
# u_out_stage/_5123_ (OAI21x1) took 81 ps with 173 ps of slew into its own
# cluster of 15 loads on the routed wires.
#
# A copy takes an input that a copied gate drives from the nearest copy of
# that gate. With all 25 copies of _5123_ on the net of the OR2 itself, the
# OR2 drove 24 loads and 43.5 fF, and the copies read 93 ps of slew.
set cluster_size 16
set weak_cluster_size 6
set critical_size 3
set critical_loads 0
set light_copies 0

proc strongest_size { master } {
  if { ![regexp {^(.+?)x([0-9]*)(p[0-9]+)?f?_ASAP7} [$master getName] -> family whole fraction] } {
    return 0
  }
  set strongest 0
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if { [regexp {^(.+?)x([0-9]*)(p[0-9]+)?f?_ASAP7} [$other getName] -> other_family whole fraction]
           && $other_family eq $family } {
        set size [expr { ($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") }]
        set strongest [expr { max($strongest, $size) }]
      }
    }
  }
  return $strongest
}

# A copy for the critical loads takes the strongest size of its gate's
# family and threshold whose inputs load the line no more than those of the
# family's lightest size. In the revision of 89e622e the critical copy was
# an OR2x6 like its gate, with 1.0 fF on each input against 0.5 fF on the
# OR2x4, and took 38 ps into its one load.
proc input_load { master_name } {
  set load 0
  foreach pin [get_lib_pins -quiet */$master_name/*] {
    if { [get_property $pin direction] eq "input" } {
      set load [expr { max($load, [get_property $pin capacitance]) }]
    }
  }
  return $load
}

proc light_master { master } {
  if { ![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> family vt] } {
    return $master
  }
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if { [regexp "^[string map {. \\.} $family]x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> size] } {
        set load [input_load $name]
        if { $load > 0 } {
          lappend sizes [list $size $load $other]
        }
      }
    }
  }
  if { $sizes eq {} } {
    return $master
  }
  set lightest [lindex [lsort -real -index 1 $sizes] 0 1]
  set best $master
  set best_size -1
  foreach entry $sizes {
    lassign $entry size load other
    if { $load <= 1.05 * $lightest && $size > $best_size } {
      set best $other
      set best_size $size
    }
  }
  return $best
}

array set gate_cluster_size {}
set weak_gates {}
foreach name $enable_gates {
  set gate_cluster_size($name) $cluster_size
  if { [strongest_size [[$block findInst $name] getMaster]] <= 1 } {
    set gate_cluster_size($name) $weak_cluster_size
    lappend weak_gates $name
  }
}
set clusters 0
set copies 0
set shared_buffers 0
set tree_nets {}
array set copy_nets {}

proc nearest_copy_net { net x y } {
  global copy_nets
  if { ![info exists copy_nets([$net getName])] } {
    return $net
  }
  set nearest $net
  set best -1
  foreach entry $copy_nets([$net getName]) {
    lassign $entry copy_x copy_y copy_net
    set distance [expr { abs($copy_x - $x) + abs($copy_y - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest $copy_net
    }
  }
  return $nearest
}

# A load whose gate drives a tree of the cone itself stays on the net, so
# that the enable passes only one copy on its way to a register (out_ready
# crossed two buffers, 44 ps, ahead of u_out_stage/_5123_). A gate left
# with no load drives the first cluster itself.
array set hub {}
foreach name $enable_gates {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
         && [llength [[$iterm getNet] getITerms]] > $gate_cluster_size($name) + 1 } {
      set hub($name) 1
    }
  }
}
set hubs [array size hub]

foreach name $enable_gates {
  set gate [$block findInst $name]
  set outputs {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs $iterm
    }
  }
  foreach output $outputs {
    set net [$output getNet]
    set loads {}
    set kept 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [info exists hub([[$load getInst] getName])] } {
        incr kept
        continue
      }
      lassign [$load getAvgXY] found x y
      lappend loads [list $x $y $load]
    }
    set size $gate_cluster_size($name)
    if { [llength $loads] <= $size } {
      continue
    }

    # The loads within 20 ps of the net's worst setup slack, at most
    # three, get a copy of their own. On the routed wires the enable's copy
    # of 17 loads took 79 ps, and the output stage's pointer logic behind
    # one of them then missed by 18 ps on estimates.
    set critical {}
    if { $size == $cluster_size } {
      set rated {}
      foreach load $loads {
        set iterm [lindex $load 2]
        set pin [get_pins -quiet [string map {[ \[ ] \]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if { [llength $pin] == 1 } {
          set slack [get_property $pin slack_max]
          if { [string is double -strict $slack] } {
            lappend rated [list $slack $load]
          }
        }
      }
      set rated [lsort -real -index 0 $rated]
      if { [llength $rated] > 0 } {
        set worst [lindex $rated 0 0]
        foreach entry [lrange $rated 0 [expr { $critical_size - 1 }]] {
          if { [lindex $entry 0] <= $worst + 20 } {
            lappend critical [lindex $entry 1]
          }
        }
      }
      foreach load $critical {
        set loads [lsearch -all -inline -not -exact $loads $load]
      }
      incr critical_loads [llength $critical]
    }
    set loads [lsort -integer -index 1 $loads]
    set half [expr { [llength $loads] / 2 }]
    set groups {}
    foreach band [list [lrange $loads 0 [expr { $half - 1 }]] [lrange $loads $half end]] {
      set band [lsort -integer -index 0 $band]
      set count [expr { ([llength $band] + $size - 1) / $size }]
      set each [expr { ([llength $band] + $count - 1) / $count }]
      for { set i 0 } { $i < [llength $band] } { incr i $each } {
        lappend groups [lrange $band $i [expr { $i + $each - 1 }]]
      }
    }
    lappend tree_nets $net
    if { $kept == 0 && [llength $outputs] == 1 } {
      set groups [lrange $groups 1 end]
    }
    if { [llength $critical] > 0 } {
      lappend groups $critical
    }

    # An input from outside the cone reaches the copies through one BUFx12f
    # beside the gate. Taken straight to the copies, the output stage's
    # out_full register read 346 ps of slew on its net.
    array unset shared
    if { [llength $outputs] == 1 } {
      foreach iterm [$gate getITerms] {
        set input [$iterm getNet]
        if { ![$iterm isInputSignal] || $input eq "NULL" } {
          continue
        }
        set source [$input getFirstOutput]
        set source_name [expr { $source eq "NULL" ? "" : [[$source getInst] getName] }]
        if { $source_name ne "" && ([lsearch -exact $enable_gates $source_name] >= 0 || [string match eco_* $source_name]) } {
          continue
        }
        set number 0
        while { [$block findInst eco_shared_$number] ne "NULL" } {
          incr number
        }
        set buffer [odb::dbInst_create $block $repeater_master eco_shared_$number]
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set shared([[$iterm getMTerm] getName]) [odb::dbNet_create $block eco_shared_net_$number]
        [$buffer findITerm Y] connect $shared([[$iterm getMTerm] getName])
        incr shared_buffers
      }
    }
    if { [llength $outputs] == 1 } {
      lassign [$gate getLocation] x y
      lappend copy_nets([$net getName]) [list $x $y $net]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set center_x [expr { $sum_x / [llength $group] }]
      set center_y [expr { $sum_y / [llength $group] }]
      set branch [odb::dbNet_create $block eco_enable_net_$clusters]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      if { [llength $outputs] == 1 } {
        set copy_master [$gate getMaster]
        if { $group eq $critical } {
          set copy_master [light_master $copy_master]
          incr light_copies
        }
        set cell [odb::dbInst_create $block $copy_master eco_enable_$clusters]
        foreach iterm [$gate getITerms] {
          set terminal [[$iterm getMTerm] getName]
          if { [info exists shared($terminal)] } {
            [$cell findITerm $terminal] connect $shared($terminal)
          } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
            [$cell findITerm $terminal] connect [nearest_copy_net [$iterm getNet] $center_x $center_y]
          }
        }
        [$cell findITerm [[$output getMTerm] getName]] connect $branch
        lappend copy_nets([$net getName]) [list $center_x $center_y $branch]
        if { [info exists hub($name)] } {
          set hub([$cell getName]) 1
        }
        incr copies
      } else {
        set cell [odb::dbInst_create $block $strong eco_enable_$clusters]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $branch
      }
      $cell setLocation $center_x $center_y
      $cell setPlacementStatus PLACED
      lappend tree_nets $branch
      incr clusters
    }
  }
}
utl::info FLW 975 "Trees of the out_ready cone: $clusters clusters, $copies of them on copies of their gate,\
  $shared_buffers buffers for inputs from outside the cone, $hubs gates kept on their nets,\
  $critical_loads loads on $light_copies copies of their own;\
  clusters of $weak_cluster_size for [llength $weak_gates] gates with no size above x1."

# The line's last inverter goes to the centre of the loads that the trees
# left on its net, and the others to equal steps from the port buffer.
set last_net [[[lindex $ready_line end] findITerm Y] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$last_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set end [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
lassign $start x0 y0
lassign $end x1 y1
set step 0
foreach inverter $ready_line {
  incr step
  set fraction [expr { double($step) / [llength $ready_line] }]
  $inverter setLocation [expr { round($x0 + $fraction * ($x1 - $x0)) }] [expr { round($y0 + $fraction * ($y1 - $y0)) }]
}
utl::info FLW 996 [format "out_ready line: last inverter at (%.1f, %.1f) um, the centre of its %d loads; steps of %.1f um." \
  [microns $x1] [microns $y1] $count [microns [expr { [distance $start $end] / [llength $ready_line] }]]]

# PORT PATHS REPAIRED
# The revised budgets bind the parent, load and output ports. Repair may
# change only the cells and nets of paths from and to those ports that come
# within 20 ps of their budget, and every other cell and net is held.

# Repair times the changed nets on placement estimates, with every wire
# taken as M4, the slower of the spine's two long-wire layers. Left to the
# estimator's own incremental updates they stopped it (EST-0104), so they
# are estimated here first. The platform's wire values return after the
# repair.
set_wire_rc -signal -layer M4
estimate_changed_nets

# HOLD CHAINS AHEAD OF THE INPUT PORT BUFFERS
# The base put chains of hold buffers between some input ports and their
# port buffers, for the base budgets. Under the revised budgets such a
# chain can take the setup that the port needs: in the revision of 89e622e
# par_last reached the parent skid's in_ready through five BUFx2 (RVT,
# 148 ps at SS) and missed by 7.6 ps at SS, with 18.7 ps of hold left at
# FF. For each parent and load input whose worst setup slack is under
# 10 ps ahead of the repair, the chain's buffers go one at a time from the
# port side, while the port's worst hold slack at the fast corner, less the
# buffer's delay there, stays at 5 ps or more, the margin of the hold step
# below. The buffer's delays are read on the path through it at each
# corner. On the estimates ahead of the repair, par_last had 19.5 ps of
# hold at FF and its first buffer 12.4 ps.
proc buffer_delay { inst delay corner } {
  set name [$inst getName]
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay $delay -corner $corner -group_path_count 1]
  set arrival_a ""
  set arrival_y ""
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_full_name [get_property $point pin]]
    if { $pin eq "$name/A" } {
      set arrival_a [get_property $point arrival]
    } elseif { $pin eq "$name/Y" } {
      set arrival_y [get_property $point arrival]
    }
  }
  if { ![string is double -strict $arrival_a] || ![string is double -strict $arrival_y] } {
    utl::error FLW 994 "No $delay delay of $name at the $corner corner."
  }
  return [expr { $arrival_y - $arrival_a }]
}

proc port_slack { port delay corner } {
  set worst ""
  foreach path_end [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if { [string is double -strict $slack] && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set trim_setup 10
set trim_hold 5
set trimmed {}
foreach port [get_ports {par_valid par_last par_data[*] ld_valid ld_data[*]}] {
  set name [get_full_name $port]
  set setup [port_slack $port max slow]
  set hold [port_slack $port min fast]
  if { $setup eq "" || $hold eq "" } {
    continue
  }
  set stop ""
  while { $setup < $trim_setup } {
    set iterms [[[$block findBTerm $name] getNet] getITerms]
    set inst [expr { [llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL" }]
    if { $inst eq "NULL" || ![regexp {^hold[0-9]+$} [$inst getName]]
         || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      set stop "no hold buffer next"
      break
    }
    set fast [buffer_delay $inst min fast]
    set slow [buffer_delay $inst max slow]
    if { $hold - $fast < $trim_hold } {
      set stop [format "%s kept, %.1f ps at FF" [$inst getName] $fast]
      break
    }
    lappend trimmed [$inst getName]
    utl::info FLW 995 [format "%s: hold buffer %s removed ahead of its port buffer (%.1f ps at SS, %.1f ps at FF)." \
      $name [$inst getName] $slow $fast]
    remove_repeater $inst
    set setup [expr { $setup + $slow }]
    set hold [expr { $hold - $fast }]
  }
  if { $stop ne "" } {
    utl::info FLW 995 [format "%s: setup %.1f ps at SS, hold %.1f ps at FF; %s." $name $setup $hold $stop]
  }
}
if { $trimmed ne {} } {
  estimate_changed_nets
}

set inputs [get_ports {par_valid par_last par_data[*] ld_valid ld_data[*] out_ready}]
set outputs [get_ports {par_ready ld_ready out_valid out_data[*]}]
set path_insts {}
set path_nets {}
foreach {direction ports} [list -from $inputs -to $outputs] {
  foreach delay {max min} {
    foreach path_end [find_timing_paths $direction $ports -path_delay $delay -slack_max 20 \
                        -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          lappend path_nets [[$block findBTerm [get_full_name $pin]] getNet]
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" } {
          continue
        }
        lappend path_insts [$iterm getInst]
        if { [$iterm getNet] ne "NULL" } {
          lappend path_nets [$iterm getNet]
        }
      }
    }
  }
}
# Cells on the nets of those paths may change too, side loads included,
# because repair cannot buffer a net with a held load.
foreach net [lsort -unique $path_nets] {
  foreach iterm [$net getITerms] {
    lappend path_insts [$iterm getInst]
  }
}
set path_insts [lsort -unique $path_insts]
set path_nets [lsort -unique $path_nets]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach inst $path_insts {
  set name [$inst getName]
  if { !([info exists touch_before(i,$name)] && $touch_before(i,$name)) && ![info exists clock_driver($name)] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" } {
    $net setDoNotTouch 1
  }
}
foreach net $path_nets {
  set name [$net getName]
  if { [$net getSigType] eq "SIGNAL" && !([info exists touch_before(n,$name)] && $touch_before(n,$name)) } {
    $net setDoNotTouch 0
  }
}
# The nets of the out_ready trees are held, so that every load stays one
# cluster buffer from its gate, while the gates and buffers can still be
# sized. On the routed wires repair had put two buffers of its own between
# the enable gate and the cluster buffers (56 ps).
set tree_nets [lsort -unique $tree_nets]
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach net $ready_nets {
  $net setDoNotTouch 1
}
utl::info FLW 977 "Repair reaches [llength $path_insts] cells and [llength $path_nets] nets of the port paths;\
  [llength $tree_nets] nets of the out_ready trees and [llength $ready_nets] of its line are held."

# The base's hold buffers on the port paths are held in the repair. Sized
# and swapped for setup, they left par_last 15.0 ps short of hold at the
# fast corner. Put back to their own cells after the repair, they took back
# the setup that the repair had counted on, and the load inputs kept 2.4 ps
# on the estimates and missed by 10.8 ps on the routed wires (two BUFx2 of
# RVT, 79 ps, on the ld_valid path).
set held_hold_buffers 0
foreach inst $path_insts {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    incr held_hold_buffers
  }
}
utl::info FLW 982 "Hold buffers held in the repair: $held_hold_buffers."

# Cells of the input port paths within 10 ps of hold are held as well.
# The repair had sized input327 and an AND3 on the ld_valid path for setup,
# and its hold at the fast corner fell from 4.1 to -0.2 ps.
set held_hold_cells 0
foreach path_end [find_timing_paths -from $inputs -path_delay min -slack_max 10 \
                    -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isSequential] && ![[$iterm getInst] isDoNotTouch] } {
      [$iterm getInst] setDoNotTouch 1
      incr held_hold_cells
    }
  }
}
utl::info FLW 986 "Cells of input paths within 10 ps of hold held in the repair: $held_hold_cells."

# Only sizing, flavour swaps and buffering, because cloning a gate or
# swapping its pins would connect to a held net (ODB-0373). The setup
# margin of 30 ps covers the detours of the global routes: with 5 ps the
# output paths met on these estimates and missed by 11 to 25 ps on the
# global routes.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -max_iterations 300 -sequence "sizeup,vt_swap,buffer" \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

# A line driver that the repair left as its twin is held in place through
# legalization. Its pins are those of the cell it replaced.
set held_drivers 0
foreach entry $line_drivers {
  lassign $entry inst twin
  if { [$inst getMaster] eq $twin } {
    $inst setPlacementStatus FIRM
    incr held_drivers
  }
}
utl::info FLW 985 "Line drivers held in place: $held_drivers of [llength $line_drivers]."
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_changed_nets

# DONT-TOUCH FLAGS RESTORED
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setDoNotTouch [expr { [info exists touch_before(i,$name)] && $touch_before(i,$name) }]
}
foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr { [info exists touch_before(n,$name)] && $touch_before(n,$name) }]
}

# HOLD ON THE EDITED PATHS
# Hold is not repaired by repair_timing here. On placement estimates for
# every net 1,376 endpoints read as hold misses that the global routes do
# not show, and the hold buffers put on the ld_valid trunk for them cost its
# paths 66 ps of setup. With only the changed nets estimated, the misses
# left are those of the edits: the repair sized u_out_stage/_6291_ up for
# out_ready, and out_full reached slot_complete[2] through it 4.9 ps short
# of hold at FF on the routed wires. Each path within 5 ps of hold gets a
# BUFx2 (RVT) ahead of the input nearest its end whose setup slack is
# 30 ps or more, in two rounds, once the repair's dont-touch flags are
# cleared.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffers 0
for { set round 0 } { $round < 2 } { incr round } {
  # The paths' pins first, since a slack query or an edit frees the path
  # ends found
  set hold_paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    set pins {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] && [get_property $pin direction] eq "input" } {
        lappend pins $pin
      }
    }
    lappend hold_paths $pins
  }
  set hold_pins {}
  foreach pins $hold_paths {
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
           || [[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch] } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && $slack >= 30 } {
        lappend hold_pins $iterm
        break
      }
    }
  }
  set hold_pins [lsort -unique $hold_pins]
  foreach iterm $hold_pins {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set number 0
    while { [$block findInst eco_hold_$number] ne "NULL" } {
      incr number
    }
    set buffer [odb::dbInst_create $block $hold_master eco_hold_$number]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set delayed [odb::dbNet_create $block eco_hold_net_$number]
    [$buffer findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
  }
  if { [llength $hold_pins] == 0 } {
    break
  }
  incr hold_buffers [llength $hold_pins]
  estimate_changed_nets
}
utl::info FLW 988 "Hold buffers on paths within 5 ps of hold: $hold_buffers."

# CLOCK NETWORK UNCHANGED
set clock_after [clock_network $block]
if { $clock_after ne $clock_before } {
  utl::error FLW 978 "The ECO has changed the clock network."
}
utl::info FLW 979 "Clock network unchanged in cells, places and connections."
write_sdc $reports/eco_revision.sdc

# ROUTES OF THE CHANGED NETS
# The stage's incremental global route assigns layers by resistance
# (global_route -resistance_aware, in the stage's copy of the ECO session,
# mk/flow_top.mk). Set here, the mode did not hold, since global_route sets
# it again from its own flags: the revision of 89e622e ran the out_ready
# line on M2 (37 of 55 um from the first inverter) and M4, with 15 to 23 ps
# of wire delay on each step of about 50 um. With the flag, a global-route
# trial gave the line's four steps 42 to 72 um of M6 each.
