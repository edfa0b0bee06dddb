# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is a third of the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a shallow tree of their own. They
# are taken off the clock net here and hung on the built tree afterwards,
# at the depth that clocks them ahead of the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
