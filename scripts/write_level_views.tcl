# Writes a placed level as a sign-off out folder holds a routed one, with
# parasitics estimated from placement in place of extracted ones, so that
# the flat session can be tried before routing. Every corner gets the same
# estimate.
# Run: VIEWS_DB=... VIEWS_OUT=... [VIEWS_LIBS=...] openroad -exit THIS
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach library [concat $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib \
  [split [expr { [info exists ::env(VIEWS_LIBS)] ? $::env(VIEWS_LIBS) : "" }]]] {
  if { $library ne {} } {
    read_liberty $library
  }
}
read_db $::env(VIEWS_DB)
source $platform/setRC.tcl

# NETLIST
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] } {
    lappend physical [$master getName]
  }
}
file mkdir $::env(VIEWS_OUT)/layout $::env(VIEWS_OUT)/parasitics
write_verilog -remove_cells [lsort -unique $physical] $::env(VIEWS_OUT)/layout/final.v

# PARASITICS
estimate_parasitics -placement -spef_file $::env(VIEWS_OUT)/parasitics/SS.spef
file copy -force $::env(VIEWS_OUT)/parasitics/SS.spef $::env(VIEWS_OUT)/parasitics/TT.spef
file copy -force $::env(VIEWS_OUT)/parasitics/SS.spef $::env(VIEWS_OUT)/parasitics/FF.spef
