# The trial treats the placed base as the ECO will treat the routed base:
# the registers and the clock stay, the output group moves to the west
# third, the old repeaters of the output paths go, and only those paths
# are buffered and sized again, under the revised budgets.
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
suppress_message STA 1212
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $::env(TOP_SLICE_VIEWS)/tcu_slice_slow.lib
read_db $::env(TOP_BASE_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set before [llength [$block getInsts]]

# ECO PINS
# The M6 reserve is released for the new route, and the output group moves
# to the inner end of the west third, in the same order.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set ::env(TOP_REVISION) eco
source $::env(PROJECT_ROOT)/flow/tcu/pins.tcl

# OUTPUT PATHS
# Repeaters between the output registers and the output pins, and on the
# tree from out_ready to the output register's hold enable
proc is_repeater { inst } {
  return [expr { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![regexp {^(input|output)[0-9]+$} [$inst getName]] }]
}

proc port_buffer { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

set repeaters {}
set port_buffers {}
set path_nets {}
foreach bterm [$block getBTerms] {
  if { ![string match out_* [$bterm getName]] } {
    continue
  }
  # A port that repair left without a buffer starts at its own net.
  set buffer [port_buffer $bterm]
  set port_net [$bterm getNet]
  lappend path_nets $port_net
  if { $buffer ne "NULL" } {
    lappend port_buffers $buffer
  }
  if { [$bterm getIoType] eq "OUTPUT" } {
    set net [expr { $buffer eq "NULL" ? $port_net : [[$buffer findITerm A] getNet] }]
    while { 1 } {
      lappend path_nets $net
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
        break
      }
      lappend repeaters [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    set nets [list [expr { $buffer eq "NULL" ? $port_net : [[$buffer findITerm Y] getNet] }]]
    while { $nets ne {} } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend path_nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_repeater $inst] } {
          lappend repeaters $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
}

# Every port buffer moves next to its new pin, and leaves the region that
# its old place had put it in.
foreach buffer $port_buffers {
  if { [$buffer getGroup] ne "NULL" } {
    [$buffer getGroup] removeInst $buffer
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set pin [$bterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      $buffer setLocation $x [[$block getCoreArea] yMin]
      $buffer setPlacementStatus PLACED
    }
  }
}
if { $repeaters ne {} } {
  remove_buffers {*}[lmap inst $repeaters { $inst getName }]
}
utl::info FLW 950 "Removed [llength $repeaters] repeaters of the output paths."

# REPAIR OF THE OUTPUT PATHS ONLY
# Everything off the output paths is held, so that repair can only buffer
# and size the output paths' own nets and cells.
set path_insts {}
set path_nets {}
foreach bterm [$block getBTerms] {
  if { [string match out_* [$bterm getName]] } {
    lappend path_nets [$bterm getNet]
    foreach point [get_property [lindex [find_timing_paths -path_delay max \
      [expr { [$bterm getIoType] eq "OUTPUT" ? "-to" : "-from" }] [get_ports [$bterm getName]]] 0] points] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] } {
        lappend path_insts [get_full_name [get_cells -of_objects $pin]]
        lappend path_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
    }
  }
}
set path_nets [lsort -unique $path_nets]
foreach net $path_nets {
  foreach iterm [$net getITerms] {
    lappend path_insts [[$iterm getInst] getName]
  }
}
set path_insts [lsort -unique $path_insts]
foreach inst [$block getInsts] {
  if { [lsearch -sorted $path_insts [$inst getName]] < 0 && ![[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [lsearch -sorted $path_nets $net] < 0 && [$net getSigType] eq "SIGNAL" } {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -sequence "sizeup,vt_swap,buffer"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

source $::env(PROJECT_ROOT)/flow/tcu/join_regions.tcl
detailed_placement
utl::info FLW 951 [format "Placement check: %s violations; %d cells before, %d after." \
  [check_placement -verbose] $before [llength [$block getInsts]]]
write_db $::env(TOP_ECO_DB)
