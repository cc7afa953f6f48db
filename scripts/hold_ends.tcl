# Hold paths of a layout ahead of a stage's repair, the worst to each end

set timing_corners {slow fast}
set out $::env(HOLD_OUT)

# HOLD_REPLAY runs a stage of flow/ up to its first timing repair, in the view
# that its repair reads, and keeps the database for the two modes. Else
# HOLD_LAYOUT is timed in HOLD_VIEW, on HOLD_PARASITICS where given, or on
# wires estimated from the placement as the clock-tree stage estimates them.
if {[info exists ::env(HOLD_REPLAY)]} {
  set stage [open $::env(FLOW_DIR)/$::env(HOLD_REPLAY).tcl]
  set text [read $stage]
  close $stage
  if {![regexp -indices {\nrepair_timing\w* } $text cut]} {
    error "hold_ends: flow/$::env(HOLD_REPLAY).tcl has no repair_timing line"
  }
  eval [string range $text 0 [lindex $cut 0]]
  write_db $out/before_repair.odb
  write_verilog $out/before_repair.v
  set view repair
} else {
  source $::env(FLOW_DIR)/libraries.tcl
  source $::env(FLOW_DIR)/settings/place.tcl
  source $::env(FLOW_DIR)/settings/cts.tcl
  read_db $::env(HOLD_LAYOUT)
  set view $::env(HOLD_VIEW)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[info exists ::env(HOLD_PARASITICS)]} {
    set wires [list read_spef $::env(HOLD_PARASITICS)]
  } else {
    set wires "set_wire_rc -clock -layer $clock_wire_layer
      estimate_parasitics -placement"
  }
  if {$view eq "repair"} {
    read_clocked_constraints $wires
  } else {
    set ::clock_tree_built 1
    source $platform/setRC.tcl
    uplevel #0 $wires
    set ::env(SDC) $::env(HOLD_SDC_$view)
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

# Every end under the limit (ps), with both clock paths written out
foreach scene {slow fast} {
  report_checks -path_delay min -scene $scene -format full_clock_expanded -digits 2 \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_LIMIT) \
    > $out/$view.$scene.txt
}
