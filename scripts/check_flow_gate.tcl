# Stops the flow at global placement on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
# Run: GATE_DB=... GATE_SDC=... openroad -exit THIS
set failures 0
proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

# DESIGN AND SLOW LIBRARIES
read_db $::env(GATE_DB)
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]
foreach name {fakeram_256x128 fakeram7_256x32} {
  lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
}
foreach library $libraries {
  read_liberty $library
}

# CONSTRAINTS
# OpenSTA only warns on a name that matches nothing, so warnings are counted.
set unmatched 0
set sdc_log [file join [file dirname $::env(GATE_DB)] gate_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(GATE_SDC)
sta::redirect_file_end
set log [open $sdc_log]
foreach line [split [read $log] \n] {
  if { [regexp {WARNING|Warning} $line] } {
    puts $line
    incr unmatched
  }
}
close $log
verdict [expr { $unmatched == 0 }] constraints "$unmatched warnings while reading $::env(GATE_SDC)"

set clean [check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose]
verdict $clean endpoints "check_setup finds every endpoint constrained and every register clocked"

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  verdict [expr { [$inst getPlacementStatus] in {FIRM LOCKED} }] "macro $name" "fixed ([$inst getPlacementStatus])"
  verdict [expr { $x % $grid == 0 && $y % $grid == 0 }] "macro $name" "origin on the manufacturing grid"
  verdict [expr { $x >= [$core xMin] && $y >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] \
    "macro $name" "inside the core"
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    set apart [expr { [$box xMax] <= $ox0 || $x >= $ox1 || [$box yMax] <= $oy0 || $y >= $oy1 }]
    if { !$apart } {
      verdict 0 "macro $name" "overlaps $other"
    }
  }
  lappend boxes $name $x $y [$box xMax] [$box yMax]
}
verdict [expr { [llength $boxes] > 0 }] macros "[expr { [llength $boxes] / 5 }] macros found"

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
      if { $loose <= 10 } {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr { $loose == 0 }] supplies "$loose supply pins on no net"
foreach net {VDD VSS} {
  set connected [expr { ![catch { check_power_grid -net $net -floorplanning } message] }]
  verdict $connected "grid $net" "check_power_grid [expr { $connected ? "finds the grid connected" : $message }]"
}

if { $failures } {
  puts "check_flow_gate: $failures failed"
  exit 1
}
puts "check_flow_gate: all passed"
