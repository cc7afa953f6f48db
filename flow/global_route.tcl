# Global route, and timing repair on the routes
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl

read_db $::env(FLOW_BUILD)/cts.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Without -allow_congestion the router stops where any edge is short of
# tracks, so detailed routing never starts on overflow. Edges that only eat
# into the held-back share are listed in the congestion report.
set reports $::env(FLOW_BUILD)
global_route

# Constraints over the routes' wires. Repair on the routes, then the whole
# route again, which takes seconds.
read_clocked_constraints {estimate_parasitics -global_routing}
repair_design
repair_timing_missed_hold -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
file delete $reports/global_route.congestion.rpt
global_route -congestion_report_file $reports/global_route.congestion.rpt
check_placement -verbose

# Antennas
# Repair goes by the technology LEF's antenna rules. The platform's LEF states
# none, so on it there is nothing to check and the step is passed by.
set antennas "none"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antennas [check_antennas -report_file $reports/global_route.antennas.txt]
    break
  }
}
if {$antennas ne "none" && $antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports/global_route.antennas.txt]
}

# Reports
estimate_parasitics -global_routing
check_constraints $reports/global_route.check_setup.txt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $reports/global_route.setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $reports/global_route.hold.txt
set over_share 0
if {[file exists $reports/global_route.congestion.rpt]} {
  set found [open $reports/global_route.congestion.rpt]
  set over_share [regexp -all -line {^violation type:} [read $found]]
  close $found
}
set slack [worst_slack -max -scene slow]
write_summary global_route [dict create overflow 0 edges_into_reserve $over_share antenna_violations $antennas]

# Detailed routing waits for a timing nearly met
if {$slack < $route_least_slack} {
  error [format "global_route: setup slack %.1f ps at the slow corner, below %.1f" $slack $route_least_slack]
}

save_stage global_route
