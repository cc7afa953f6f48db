# One stage of the layout flow under the router; its checks decide how the run ends
set stage $::env(FLOW_STAGE)
set checks {
  floorplan {}
  scan_swap {}
  power_grid {power_grid}
  global_place {}
  spares {}
  scan_stitch {}
  detailed_place {placement power_grid clocked timed}
  cts {placement clocked}
  global_route {placement clocked}
  route {placement clocked routed route_violations}
  eco {placement clocked routed route_violations}
  final {placement power_grid clocked routed route_violations}
  abstract {}
}
# Messages that may pass from the clock tree on. The SRAM's one Liberty view
# is read for both corners (STA-1140). The fast library of the simple cells
# has a third, non-unate arc on some XOR and XNOR cells, which the slow one
# lacks, and the timer keeps the two unate arcs (STA-1122). The end checks name
# no corner and take the first, the slow one (STA-1556). Unused inputs count as
# unconstrained ends once their budgets follow the tree, so these stages check
# their constraints themselves (check_constraints in flow/libraries.tcl) in
# place of "timed" (STA-9764). The technology LEF's metal density rules on M5
# and Pad are held by no step of the router, and sign-off asks for them only
# with its density check turned on (DRT-9890). Detailed routing drops the
# estimated wires, and the router says so when the extraction is read after it
# (EST-0329); the SPEF then annotates the same drivers as without the routing.
set allowed {STA-1140:fakeram7_64x256 STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 STA-1556 STA-9764 DRT-9890 EST-0329}
check_run -allow $allowed [dict get $checks $stage]
# The router's own commands that the flow's scripts reach by these names.
# Nets kept to a range of routing layers
proc net_routing_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
# Detailed routing, with the router's own time bound in seconds
proc detailed_route_bounded {drc_report seconds} {
  detailed_route -output_drc $drc_report -droute_time_limit $seconds
}
# Timing repair whose hold part pads only the ends under the hold margin. By
# default the router also pads ends that already meet the margin.
proc repair_timing_missed_hold {args} {
  repair_timing {*}$args -hold_missed_only
}
source $::env(FLOW_DIR)/$stage.tcl
