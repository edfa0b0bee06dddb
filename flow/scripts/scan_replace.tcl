# Swaps every flop for its scan twin of the same drive and flavour, with the
# scan enable on SE. The scan flops have QN only, so the chains invert at
# every stage. scan_replace crashes on this platform, hence the odb script.
# The twin has more pins than the flop, so each flop is rebuilt under its
# own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  utl::error FLW 920 "The design has no connected scan_en port."
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour] } {
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
    if { $scan_master eq "NULL" } {
      utl::error FLW 921 "No scan twin of $master_name."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDF|ICG|DLL|DHL)} $master_name] } {
    lappend others "[$inst getName] ($master_name)"
  }
}

# Every register must be scannable, SRAMs, latches and clock gates aside.
if { $others ne {} } {
  utl::error FLW 923 "Flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
utl::info FLW 924 "Swapped $swapped flops for scan flops."
