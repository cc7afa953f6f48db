# One stage of the layout flow under the router; its checks decide how the run ends
set stage $::env(FLOW_STAGE)
set checks {
  floorplan {}
  scan_swap {}
  power_grid {power_grid}
  global_place {}
  scan_stitch {}
  detailed_place {placement power_grid clocked timed}
}
if {[llength [dict get $checks $stage]]} {
  check_run [dict get $checks $stage]
}
source $::env(FLOW_DIR)/$stage.tcl
