# Stage 3: scan flop replacement
source flow/scripts/common.tcl
read_db $build/2_floorplan.odb
read_libraries

# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and
# flavour. Until the chains are stitched after placement, each scan input
# shares its flop's functional input net, so the placer sees no new wiring,
# and scan_en drives every scan enable. The reset synchronizers are DFFASRHQN
# cells and stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach inst $flops {
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive flavour
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan: no SDF${edge}x${drive} in flavour $flavour" }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} { [$scan findITerm $pin] connect [dict get $nets $pin] }
  [$scan findITerm SI] connect [dict get $nets D]
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
}
global_connect

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan: [llength $flops] flops replaced, [llength $plain] plain flops left"
foreach entry $plain { puts "scan: plain $entry" }

read_constraints $sdc_func
check_constrained
check_supplies
write_db $build/3_scan.odb
