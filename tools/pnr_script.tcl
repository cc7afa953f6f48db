# One of our scripts under the router, on a layout from the clock tree on. The
# messages of those stages may pass (pnr_stage.tcl gives the reasons). No end
# checks are made, because no layout of the flow is written.
check_run -allow {STA-1140:fakeram7_64x256 STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 STA-1556 STA-9764 DRT-9890 EST-0329} {}
proc net_routing_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
proc detailed_route_bounded {drc_report seconds} {
  detailed_route -output_drc $drc_report -droute_time_limit $seconds
}
proc repair_timing_missed_hold {args} {
  repair_timing {*}$args -hold_missed_only
}
# The same hold repair, but sizing no cell down and moving none, for a layout
# whose placed cells must stay as they are
proc repair_hold_in_place {args} {
  repair_timing {*}$args -hold_missed_only -skip_size_down -skip_cell_moves
}
source $::env(LAYOUT_SCRIPT)
