# Full scan: every DFFHQN becomes the SDFH of the same drive and Vt flavour

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  # The instance keeps its name, so registers still match the synthesized
  # netlist. SI stays open until the chains are stitched after placement.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "scan: $swapped flops swapped for scan flops"
foreach entry $left {
  utl::warn FLW 911 "scan: $entry is not a scan flop and stays off the chains"
}
