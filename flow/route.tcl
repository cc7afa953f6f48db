# Detailed route
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl

read_db $::env(FLOW_BUILD)/global_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(FLOW_BUILD)
detailed_route_bounded $reports/route.drc.rpt $route_time_limit
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "route: $violations violations are left after detailed routing ($reports/route.drc.rpt)"
}

save_stage route

# Constraints over the extracted wires, from the DEF just written
read_clocked_constraints {extract_stage route}
check_constraints $reports/route.check_setup.txt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $reports/route.setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $reports/route.hold.txt
write_summary route [dict create router_violations $violations]
