set lef [lindex $argv 0]
set channel 12.0
set edge 1.08
set row_height 0.27
set spine [expr {[lindex $argv 1] * $row_height}]
# Spine length beyond the row of slices at each end, in um
set end_margin [lindex $argv 2]

set file [open $lef]
set text [read $file]
close $file
if {![regexp {MACRO\s+tcu_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  puts stderr "no tcu_slice SIZE in $lef"
  exit 1
}

# Half a micron of slack lets the slices snap onto the pin tracks. The core
# ends on a whole row above the slices.
set die_width [expr {2 * $edge + 2 * $end_margin + 8 * $width + 7 * $channel + 0.5}]
set rows [expr {int(ceil(($spine + $height) / $row_height - 1e-6))}]
set core_top [expr {$edge + $rows * $row_height}]
set die_height [expr {$core_top + $edge}]
puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_width $die_height $edge $edge [expr {$die_width - $edge}] $core_top]
