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
# its old place. The out_ready buffer is the strongest of the kit, because
# it drives about 230 um of wire to the output stage.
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

# OUTPUT REPEATERS
# Each output's long wire, about 200 um from the output stage to its port
# buffer, gets a strong repeater beside the gate that drives it, in place
# of the chain of small ones that the base route had.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set output_repeaters 0
foreach name $output_ports {
  set bterm [$block findBTerm $name]
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set port_net [[[port_buffer $bterm] findITerm A] getNet]
  set driver [$port_net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set repeater [odb::dbInst_create $block $repeater_master eco_output_$output_repeaters]
  $repeater setLocation [expr { round($x) }] [expr { round($y) }]
  $repeater setPlacementStatus PLACED
  set wire [odb::dbNet_create $block eco_output_net_$output_repeaters]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $wire
    }
  }
  [$repeater findITerm A] connect $port_net
  [$repeater findITerm Y] connect $wire
  incr output_repeaters
}
utl::info FLW 976 "Output repeaters: $output_repeaters."

# OUT_READY TREES
# Every net of the out_ready cone with more than 24 loads, the hold enable
# of the output register's 145 multiplexers among them, is split into
# clusters of at most 24 loads by place, in two bands over the spine's
# height, each behind one strong buffer at its centre. Every load is then
# one buffer from its gate. The buffers are made in odb, because
# insert_buffer crashed in a session whose detailed placer had not yet run.
set cluster_size 24
set clusters 0

# A load whose gate drives a tree of the cone itself stays on the net, so
# that the enable passes only one cluster buffer on its way to a register
# (out_ready crossed two buffers, 44 ps, ahead of u_out_stage/_5123_).
array set hub {}
foreach name $enable_gates {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
         && [llength [[$iterm getNet] getITerms]] > $cluster_size + 1 } {
      set hub($name) 1
    }
  }
}

foreach name $enable_gates {
  set gate [$block findInst $name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![info exists hub([[$load getInst] getName])] } {
        lassign [$load getAvgXY] found x y
        lappend loads [list $x $y $load]
      }
    }
    if { [llength $loads] <= $cluster_size } {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set half [expr { [llength $loads] / 2 }]
    foreach band [list [lrange $loads 0 [expr { $half - 1 }]] [lrange $loads $half end]] {
      set band [lsort -integer -index 0 $band]
      set count [expr { ([llength $band] + $cluster_size - 1) / $cluster_size }]
      set each [expr { ([llength $band] + $count - 1) / $count }]
      for { set i 0 } { $i < [llength $band] } { incr i $each } {
        set group [lrange $band $i [expr { $i + $each - 1 }]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
        }
        set buffer [odb::dbInst_create $block $strong eco_enable_$clusters]
        $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block eco_enable_net_$clusters]
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        incr clusters
      }
    }
  }
}
utl::info FLW 975 "Trees of the out_ready cone: $clusters cluster buffers, [array size hub] gates kept on their nets."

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
utl::info FLW 977 "Repair reaches [llength $path_insts] cells and [llength $path_nets] nets of the port paths."

array set hold_master {}
foreach inst $path_insts {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    set hold_master([$inst getName]) [[$inst getMaster] getName]
  }
}

# Only sizing, flavour swaps and buffering, because cloning a gate or
# swapping its pins would connect to a held net (ODB-0373). The setup
# margin of 30 ps covers the detours of the global routes: with 5 ps the
# output paths met on these estimates and missed by 11 to 25 ps on the
# global routes.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -max_iterations 300 -sequence "sizeup,vt_swap,buffer" \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

# The base's hold buffers on the port paths go back to their own cells.
# Repair sized and swapped them for setup, and par_last then missed hold
# by 15.0 ps at the fast corner. With them back the parent and load inputs
# keep 1.0 and 2.7 ps of setup on these estimates.
set restored 0
foreach name [array names hold_master] {
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] ne $hold_master($name) } {
    $inst swapMaster [[ord::get_db] findMaster $hold_master($name)]
    incr restored
  }
}
utl::info FLW 982 "Hold buffers restored after the repair: $restored of [array size hold_master]."
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_changed_nets

# Hold is not repaired here. On placement estimates 1,376 endpoints read as
# hold misses that the global routes do not show, and the hold buffers put
# on the ld_valid trunk for them cost its paths 66 ps of setup.

# DONT-TOUCH FLAGS RESTORED
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setDoNotTouch [expr { [info exists touch_before(i,$name)] && $touch_before(i,$name) }]
}
foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr { [info exists touch_before(n,$name)] && $touch_before(n,$name) }]
}

# CLOCK NETWORK UNCHANGED
set clock_after [clock_network $block]
if { $clock_after ne $clock_before } {
  utl::error FLW 978 "The ECO has changed the clock network."
}
utl::info FLW 979 "Clock network unchanged in cells, places and connections."
write_sdc $reports/eco_revision.sdc

# ROUTES OF THE CHANGED NETS
# The router assigns layers by resistance on the critical nets. The outputs'
# long wires then took M6 in the trial on global routes, and the out_ready
# wire still ran 66 um of its 170 um on M2.
grt::set_resistance_aware 1
