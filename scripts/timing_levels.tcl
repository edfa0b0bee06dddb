# One sta session on the sign-off outputs of a level (slice, top) or of both
# joined (flat): every mode at every corner, with clock arrivals in function
# mode. Results go to LEVELS_RESULTS as tab-separated tables.
# Run: LEVELS_SESSION=slice|top|flat LEVELS_RESULTS=... sta -exit THIS
set session $::env(LEVELS_SESSION)
set results $::env(LEVELS_RESULTS)
set slice_out $::env(LEVELS_SLICE_OUT)
set top_out $::env(LEVELS_TOP_OUT)
set views $::env(LEVELS_SLICE_VIEWS)
set ideal [expr { [info exists ::env(LEVELS_IDEAL_CLOCKS)] && $::env(LEVELS_IDEAL_CLOCKS) }]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {SS TT FF}
set views_corner {SS slow TT typical FF fast}
file mkdir $results
file delete -force $results/timing.tsv $results/clocks.tsv $results/electrical.tsv
sta::set_thread_count $::env(LEVELS_THREADS)

# INPUTS
set netlists {}
set spefs {}
if { $session in {slice flat} } {
  lappend netlists $slice_out/layout/final.v
  foreach corner $corners {
    lappend spefs $slice_out/parasitics/$corner.spef
  }
}
if { $session in {top flat} } {
  lappend netlists $top_out/layout/final.v
  foreach corner $corners {
    lappend spefs $top_out/parasitics/$corner.spef
  }
}
set design [dict get {slice tcu_slice top tcu flat tcu} $session]
set sdc_prefix [dict get {slice constraints/tcu_slice top constraints/tcu flat constraints/tcu} $session]
set modes [dict create func ${sdc_prefix}_func.sdc shift ${sdc_prefix}_shift.sdc]
# The ECO revision's top and flat sessions read its own function-mode SDC
# (LEVELS_TOP_FUNC_SDC, constraints/tcu_eco_func.sdc).
if { $session ne "slice" && [info exists ::env(LEVELS_TOP_FUNC_SDC)] && $::env(LEVELS_TOP_FUNC_SDC) ne "" } {
  dict set modes func $::env(LEVELS_TOP_FUNC_SDC)
}
set inputs [concat $netlists $spefs [dict values $modes]]
if { $session eq "top" } {
  foreach corner $corners {
    lappend inputs $views/tcu_slice_[dict get $views_corner $corner].lib
  }
}
set missing {}
foreach file $inputs {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { $missing ne {} } {
  puts "timing_levels $session: cannot run, missing input:"
  foreach file $missing {
    puts "  $file"
  }
  exit 1
}

# LIBRARIES
# The kit's clock gate gives its falling arc a condition on ENA and SE. With
# SE held at 1 (shift) the condition is constant, the timer then drops the
# arc without condition, and no rising clock edge passes the gate. The copies
# under the results folder lose that condition, as sign-off's own do.
suppress_msg 1111 1140 1212
set families {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz}
file mkdir $results/liberty
set corner_libraries {}
foreach corner $corners {
  set libraries {}
  foreach vt {L R SL} {
    foreach family $families {
      lassign [split $family _] name tail
      set library $platform/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$tail
      if { $name eq "SEQ" } {
        set stream [open $library]
        set text [read $stream]
        close $stream
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set library $results/liberty/[file tail $library]
        set stream [open $library w]
        puts -nonewline $stream $text
        close $stream
      }
      lappend libraries $library
    }
  }
  # The SRAMs have a typical view only.
  lappend libraries $platform/fakeram_256x128.lib $platform/fakeram7_256x32.lib
  if { $session eq "top" } {
    lappend libraries $views/tcu_slice_[dict get $views_corner $corner].lib
  }
  dict set corner_libraries $corner $libraries
}
# The slow corner goes first, so that the design links to it.
foreach corner $corners {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
}

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
set slices {}
if { $session eq "flat" } {
  set slices [lsort [lmap cell [get_cells -filter "ref_name == tcu_slice" *] { get_full_name $cell }]]
  if { [llength $slices] != 8 } {
    puts "timing_levels flat: cannot run, [llength $slices] instances of tcu_slice in the top netlist, not 8"
    exit 1
  }
  if { [get_cells -quiet [lindex $slices 0]/*] eq {} } {
    puts "timing_levels flat: cannot run, [lindex $slices 0] has no contents after linking"
    exit 1
  }
}

# PARASITICS
# One set a corner. Flat, each slice's SPEF is joined into the top's
# (join_spef.py), because read_spef -path gives a slice's port nets only
# the top's part of their wiring: on slice 2's rd_data[82] the driver then
# saw 9.9 fF in place of 24.7 fF, and hold at FF read 12 ps short.
foreach corner $corners {
  if { $session eq "top" } {
    read_spef -name $corner $top_out/parasitics/$corner.spef
  }
  if { $session eq "slice" } {
    read_spef -name $corner $slice_out/parasitics/$corner.spef
  }
  if { $session eq "flat" } {
    set joined $results/flat_$corner.spef
    if { [catch { exec python3 [file dirname [info script]]/join_spef.py --parent $top_out/parasitics/$corner.spef \
      --block $slice_out/parasitics/$corner.spef --master tcu_slice --out $joined } message] } {
      puts "timing_levels flat: cannot run, the SPEFs of $corner were not joined: $message"
      exit 1
    }
    puts $message
    read_spef -name $corner $joined
    file delete $joined
  }
}
set incomplete 0
foreach corner $corners {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  # Outputs that drive nothing (the tree's dummy loads) need no parasitics.
  set unannotated 0
  set in_list 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found \d+ unannotated drivers} $line] } {
      set in_list 1
      continue
    }
    if { [regexp {^Found} $line] } {
      set in_list 0
      continue
    }
    set name [string trim $line]
    if { !$in_list || $name eq {} } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { $net ne {} && ([llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne {}) } {
      incr unannotated
    }
  }
  puts "parasitics at $corner: $unannotated drivers without parasitics, $partial partly without"
  incr incomplete [expr { $unannotated + $partial }]
}
if { $incomplete } {
  puts "timing_levels $session: cannot run, the parasitics do not cover the netlist"
  exit 1
}

# MODES AND SCENES
# Scenes bind to a mode when they are defined, and constraints go to the
# mode of the command scene, so the modes are made empty, then the scenes,
# then each SDC is read with its scene current. Each scene has a mode of
# its own, because the port budgets' reference register differs by corner.
set empty $results/empty.sdc
close [open $empty w]
dict for {mode sdc} $modes {
  foreach corner $corners {
    read_sdc -mode ${mode}_$corner $empty
  }
}
dict for {mode sdc} $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $corner_libraries $corner] -spef $corner
  }
}
if { !$ideal } {
  set clock_tree_built 1
}

# PORT BUDGET REFERENCES
# The SDC takes each clock's reference register from at_mean_arrival, which
# sign-off runs one mode and corner a session. Here several scenes share a
# session, and flat the mean also takes in the slices' registers (it picked
# a register of slice 0 in place of the top's own, and every top port
# budget moved with it). So each scene takes the register that sign-off's
# session of that mode and corner chose, from its effective SDC, through a
# wrapper around the helper that each SDC sources. With ideal clocks the
# helper gives the clock alone, as before the tree.
set references {}
if { !$ideal } {
  set reference_out [expr { $session eq "slice" ? $slice_out : $top_out }]
  foreach mode [dict keys $modes] {
    foreach corner $corners {
      set effective $reference_out/timing/$mode/$corner/effective.sdc
      if { ![file readable $effective] } {
        puts "timing_levels $session: cannot run, missing input:\n  $effective"
        exit 1
      }
      set stream [open $effective]
      set text [read $stream]
      close $stream
      foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if { [dict exists $references ${mode}_$corner $clock] && [dict get $references ${mode}_$corner $clock] ne $pin } {
          puts "timing_levels $session: cannot run, $effective gives $clock two reference registers"
          exit 1
        }
        dict set references ${mode}_$corner $clock $pin
      }
      puts "reference registers of ${mode}_$corner: [dict get $references ${mode}_$corner]"
    }
  }
  rename ::source ::levels_source
  proc ::source { args } {
    set code [catch { uplevel 1 [list ::levels_source {*}$args] } result options]
    if { !$code && [file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::at_mean_arrival] ne {} } {
      catch { rename ::levels_at_mean_arrival {} }
      rename ::at_mean_arrival ::levels_at_mean_arrival
      proc ::at_mean_arrival { clock } {
        global references scene
        if { ![dict exists $references $scene $clock] } {
          error "timing_levels: sign-off's $scene session gives no reference register for $clock"
        }
        set name [dict get $references $scene $clock]
        set pin [sta::find_pin $name]
        if { $pin eq "NULL" || $pin eq {} } {
          error "timing_levels: the reference register pin $name is not in the netlist"
        }
        return [list -clock $clock -reference_pin $pin]
      }
    }
    return -options $options $result
  }
}

set picoseconds [expr { [sta::time_ui_sta 1.0] * 1e12 }]
set periods {}
dict for {mode sdc} $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    sta::set_cmd_scene [sta::find_scene $scene]
    # The port budget helper refuses a second delay on a port that already
    # has one with a reference pin. It keeps one list for the session, and
    # each mode has constraints of its own, so the list is emptied between
    # modes.
    if { [info exists ::clock_arrival::referenced] } {
      set ::clock_arrival::referenced {}
    }
    read_sdc -mode $scene $sdc
    if { $scene eq "func_SS" } {
      foreach clock [all_clocks] {
        dict set periods [get_name $clock] [expr { [get_property $clock period] * $picoseconds }]
      }
    }
    if { !$ideal } {
      set_propagated_clock [all_clocks]
    }
    # The top's function-mode false path on the slices' scan inputs names
    # the slices' pins, which end paths only while the slice is a macro.
    # Flat, they are hierarchical pins, and the same exception goes through
    # them.
    if { $session eq "flat" && $mode eq "func" } {
      foreach instance $slices {
        set pattern [string map {[ \\[ ] \\]} $instance]/scan_in*
        set pins [get_pins $pattern]
        if { $pins eq {} } {
          puts "timing_levels flat: cannot run, no scan input pins on $instance"
          exit 1
        }
        set_false_path -setup -through $pins
      }
    }
    # The top's SDC names no SRAM, so the flat session adds the slice's
    # derate of their typical-only views.
    if { $session eq "flat" } {
      set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
      set_timing_derate -early -cell_delay 0.90 $memories
      set_timing_derate -late -cell_delay 1.10 $memories
    }
  }
}

# TIMING
proc level_of { pin } {
  global slices session
  set name [get_full_name $pin]
  foreach instance $slices {
    if { [string first $instance/ $name] == 0 } {
      return $instance
    }
  }
  return [expr { $session eq "flat" ? "top" : $session }]
}

set table [open $results/timing.tsv w]
puts $table [join {mode corner setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing setup_path hold_path} \t]
dict for {mode sdc} $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts "timing $scene"
    set row [list $mode $corner]
    set worst_paths {}
    foreach side {max min} {
      set failing [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr { $tns + [get_property $path slack] }]
      }
      set count [llength $failing]
      set worst [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
      if { $worst eq {} } {
        lappend row NA [format %.1f [expr { $tns * $picoseconds }]] $count
        lappend worst_paths "no path"
        continue
      }
      set path [lindex $worst 0]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      lappend row [format %.1f [expr { [get_property $path slack] * $picoseconds }]] \
        [format %.1f [expr { $tns * $picoseconds }]] $count
      lappend worst_paths "[get_full_name $start] ([level_of $start]) to [get_full_name $end] ([level_of $end])"
    }
    puts $table [join [concat $row $worst_paths] \t]
  }
}
close $table

# ELECTRICAL
# Slew and capacitance against the Liberty limits, counted over every
# scene. Flat, a slice's port wire drives the top's load, which the top
# session sees only through the slice's view (slice 0's rd_data[114] reaches
# its load at 451 ps flat and 149 ps with the view). The fanout count is
# left out, because it crashes the timer when no limit is set.
set table [open $results/electrical.tsv w]
puts $table [join {max_slew_violations max_slew_worst_slack_ps max_slew_limit_ps max_capacitance_violations} \t]
set slew_slack [expr { [sta::max_slew_check_slack] * $picoseconds }]
set slew_limit [expr { [sta::max_slew_check_limit] * $picoseconds }]
puts $table [join [list [sta::max_slew_violation_count] [format %.1f $slew_slack] [format %.1f $slew_limit] \
  [sta::max_capacitance_violation_count]] \t]
close $table
sta::redirect_file_begin $results/electrical.rpt
dict for {mode sdc} $modes {
  foreach corner $corners {
    puts "scene ${mode}_$corner"
    report_check_types -scenes ${mode}_$corner -max_slew -max_capacitance -violators -digits 1
  }
}
sta::redirect_file_end

# SLICE PORTS
# Arrival and required time at slice data pins on their worst path, setup
# at SS and hold at FF in function mode. The top session reads them from the
# slice's view and the flat session from its netlist, so that the view can
# be held against flat timing. Both are taken on the top's side of the
# boundary, at the top's driver of a slice input and at the top's first
# load of a slice output, because a path lists leaf pins only and flat has
# no leaf pin at the boundary itself.
# A path search through a hierarchical pin takes one to two seconds, hours
# for every pin flat, so only the worst few pins of each bus are searched.
# The pins are ranked by the worst slack in the scene at the leaf loads past
# the boundary, which both sessions have: the slice's pin itself (top) or
# the loads inside the slice (flat) for an input, and the top's loads for an
# output. That is mostly the slack of the worst path through the pin, but
# the stored required times at some loads are late (rst_n flat by 4 to 7 ps,
# par_credit of two slices at the top by 71 and 94 ps), so the ranking only
# picks the pins and their figures come from the search. Every other pin
# gets a row with its ranking slack and "-" for the figures, so that both
# sessions list the same pins.
proc boundary_slack { pin instance scene side } {
  set input [expr { [get_property $pin direction] eq "input" }]
  set worst {}
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set load [$connected next]
    set inside [expr { [string first $instance/ [get_full_name $load]] == 0 }]
    if { ![$load is_load] || $inside != $input } {
      continue
    }
    foreach vertex [$load vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [regexp {^\S+ (\S+) } [$path tag] -> path_scene] && $path_scene eq $scene } {
            set slack [$path slack]
            if { $worst eq {} || $slack < $worst } {
              set worst $slack
            }
          }
        }
        $paths finish
      }
    }
  }
  $connected finish
  # Unconstrained paths have no required time.
  if { $worst ne {} && $worst > 1.0 } {
    set worst {}
  }
  return $worst
}

if { $session in {top flat} } {
  sta::find_requireds
  set table [open $results/ports.tsv w]
  puts $table [join {slice pin direction corner check top_pin arrival_ps required_ps slack_ps} \t]
  set ranks {}
  foreach cell [get_cells -filter "ref_name == tcu_slice" *] {
    set instance [get_full_name $cell]

    # Buses
    # The view lists the supply pins as data pins, which the slice netlist
    # does not have.
    set buses {}
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin name]
      if { [regexp {^(clk|scan_)} $name] || $name in {VDD VSS} } {
        continue
      }
      regsub {\[\d+\]$} $name {} bus
      dict lappend buses $bus $pin
    }

    # Ranking
    # The path searches below leave the required times out of date, so
    # every pin is ranked before the first search.
    foreach {corner side check} {SS max setup FF min hold} {
      dict for {bus pins} $buses {
        set ranked {}
        foreach pin $pins {
          set slack [boundary_slack $pin $instance func_$corner $side]
          if { $slack eq {} } {
            puts $table [join [list $instance [get_property $pin name] [get_property $pin direction] $corner $check \
              NA NA NA NA] \t]
          } else {
            lappend ranked [list [get_property $pin name] $pin [expr { $slack * 1e12 }]]
          }
        }
        dict set ranks [list $instance $corner $side $check $bus] $ranked
      }
    }
  }

  # Worst pins
  set worst_count 3
  dict for {key ranked} $ranks {
    lassign $key instance corner side check
    set ranked [lsort -real -index 2 [lsort -dictionary -index 0 $ranked]]
    foreach entry [lrange $ranked $worst_count end] {
      lassign $entry name pin slack
      puts $table [join [list $instance $name [get_property $pin direction] $corner $check - - - [format %.1f $slack]] \t]
    }
    foreach entry [lrange $ranked 0 $worst_count-1] {
      lassign $entry name pin ranked_slack
      set direction [get_property $pin direction]
      set ends [find_timing_paths -through $pin -scenes func_$corner -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if { $ends eq {} } {
        puts "timing_levels $session: cannot run, no path through [get_full_name $pin], whose loads have a slack of\
          [format %.1f $ranked_slack] ps"
        exit 1
      }
      set end [lindex $ends 0]
      set reference {}
      set arrival {}
      set crossed 0
      foreach point [get_property $end points] {
        set point_name [get_full_name [get_property $point pin]]
        if { [string first $instance/ $point_name] == 0 } {
          set crossed 1
        } elseif { ($direction eq "input" && !$crossed) || ($direction eq "output" && $crossed && $arrival eq {}) } {
          set reference $point_name
          set arrival [get_property $point arrival]
        }
      }
      if { $arrival eq {} } {
        puts "timing_levels $session: cannot run, the worst path through [get_full_name $pin] has no top pin beside it"
        exit 1
      }
      set arrival [expr { $arrival * $picoseconds }]
      set slack [expr { [get_property $end slack] * $picoseconds }]
      if { abs($slack - $ranked_slack) > 0.5 } {
        puts "timing_levels $session: [get_full_name $pin] $check, slack [format %.1f $slack] ps on its worst path,\
          [format %.1f $ranked_slack] ps at its loads"
      }
      set required [expr { $side eq "max" ? $arrival + $slack : $arrival - $slack }]
      puts $table [join [list $instance $name $direction $corner $check $reference [format %.1f $arrival] \
        [format %.1f $required] [format %.1f $slack]] \t]
    }
  }
  close $table
}

# CLOCK ARRIVALS
# The arrival of the rising clock edge at a pin, midway between early and
# late, for each function-mode scene: {scene {clock picoseconds}}
proc arrivals { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (func_\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> scene clock] } {
        dict lappend found [list $scene $clock] [expr { [$path arrival] * 1e12 }]
      }
    }
    $paths finish
  }
  set middle {}
  dict for {key times} $found {
    dict set middle {*}$key [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
  }
  return $middle
}

# {part kind scene clock} -> arrivals, where part is top or a slice instance
set groups {}
proc gather { pins part kind } {
  upvar groups groups
  foreach pin $pins {
    dict for {scene clocks} [arrivals $pin] {
      dict for {clock time} $clocks {
        dict lappend groups [list $part $kind $scene $clock] $time
      }
    }
  }
}

# Registers are the edge-triggered flops. The slice's abstract and the SRAMs
# have timing checks on their clock pins, so the timer counts them as
# registers; both are kept apart (the SRAMs are clocked early on purpose,
# and counting them put the slice's earliest register 100 ps ahead).
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [$pin instance] ref_name]
  if { $master ne "tcu_slice" && ![string match fakeram* $master] } {
    lappend registers $pin
  }
}
set memories [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input && name == clk"]
if { $session eq "flat" } {
  set parts {}
  foreach pin $registers {
    dict lappend parts [level_of $pin] $pin
  }
  dict for {part pins} $parts {
    gather $pins $part register
  }
  set parts {}
  foreach pin $memories {
    dict lappend parts [level_of $pin] $pin
  }
  dict for {part pins} $parts {
    gather $pins $part sram
  }
} else {
  gather $registers $session register
  gather $memories $session sram
}
if { $session eq "top" } {
  gather [get_pins -quiet -of_objects [get_cells -filter "ref_name == tcu_slice" *] -filter "name == clk"] top slice_pin
}

set table [open $results/clocks.tsv w]
puts $table [join {part kind corner clock period_ps pins min_ps max_ps mean_ps} \t]
dict for {key times} $groups {
  lassign $key part kind scene clock
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts $table [join [list $part $kind [string map {func_ {}} $scene] $clock [format %.1f [dict get $periods $clock]] [llength $times] \
    [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] [format %.1f $mean]] \t]
}
close $table
puts "timing_levels $session: results in $results"
