# ECO 1, route: the nets that the insert stage touched, routed again around the start's wires
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl

set folder $::env(FLOW_BUILD)
read_db $folder/insert.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

set touched {}
set found [open $folder/insert.nets.txt]
foreach name [split [string trim [read $found]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend touched $net
}
close $found

# Touched nets lose their wires and are routed anew, with every other wire kept
global_route -start_incremental
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "route: [llength $touched] touched nets, $destroyed wires taken out, [llength $unrouted] nets to route"

detailed_route_bounded $folder/route.drc.rpt $route_time_limit
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "route: $violations violations are left after detailed routing ($folder/route.drc.rpt)"
}
save_stage route

set out [open $folder/route.nets.txt w]
puts $out [join [lsort $unrouted] "\n"]
close $out

# Timing over the extracted wires, from the DEF just written
read_clocked_constraints {extract_stage route}
check_constraints $folder/route.check_setup.txt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $folder/route.setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $folder/route.hold.txt
write_summary route [dict create router_violations $violations nets_rerouted [llength $unrouted]]
