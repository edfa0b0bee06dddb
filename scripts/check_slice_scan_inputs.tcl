# Each scan input of the slice must reach only the scan pins (SI) of scan
# flops, through buffers and inverters at most, and each of those flops
# must take its scan enable (SE) from the scan_en port the same way. The
# function-mode false path on the slices' scan inputs rests on this.
read_db $::env(SLICE_DB)
set block [ord::get_db_block]

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] || [string match HB* $master] }]
}

# Sinks behind repeaters, as {instance pin} pairs
proc sinks { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# The port that drives a net through repeaters, or NULL
proc source_port { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
      return NULL
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
    set net [$input getNet]
  }
}

set failures 0
set checked 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] } {
    continue
  }
  set loads [sinks [$bterm getNet]]
  if { [llength $loads] == 0 } {
    puts "FAIL [$bterm getName]: no load"
    incr failures
  }
  foreach load $loads {
    lassign $load inst pin
    set master [[$inst getMaster] getName]
    if { ![string match SDF* $master] || $pin ne "SI" } {
      puts "FAIL [$bterm getName] reaches [$inst getName]/$pin ($master)"
      incr failures
      continue
    }
    set enable [source_port [[$inst findITerm SE] getNet]]
    if { $enable ne "scan_en" } {
      puts "FAIL [$bterm getName]: [$inst getName]/SE comes from $enable, not scan_en"
      incr failures
    }
    incr checked
  }
}
if { $checked == 0 } {
  puts "FAIL no scan input found"
  incr failures
}
if { $failures > 0 } {
  puts "check_slice_scan_inputs: FAIL ($failures)"
  exit 1
}
puts "check_slice_scan_inputs: PASS ($checked scan flops behind the scan inputs)"
