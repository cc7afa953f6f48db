# Scan flops in place of the plain flops
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/scan.tcl

read_db $::env(FLOW_BUILD)/floorplan.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap
# The twin has two more pins, so the master can't be swapped in place: each flop is
# removed and made again under its own name, with D, CLK and QN on their old nets.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $plain_flop [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp $plain_flop [[$inst getMaster] getName] -> size vt
  set twin [$db findMaster [format $scan_flop $size $vt]]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops swapped"

# Every register must now be a scan flop
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "scan_swap: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}

save_stage scan_swap
