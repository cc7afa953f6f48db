# ECO 1, repair: the release's repair stage with its targets and margins, where
# no start cell may change. Setup and slew repair size and buffer only what the
# ECO made, with every start cell held, and hold repair adds buffers only. New
# cells are legalized with every start cell locked.
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/settings/eco.tcl

set reports $::env(FLOW_BUILD)
read_db $reports/route.odb
set block [ord::get_db_block]

# Start cells: all that the insert stage did not add
set made {}
set found [open $reports/insert.cells.txt]
foreach line [split [string trim [read $found]] "\n"] {
  if {[lindex $line 0] eq "added"} {
    dict set made [lindex $line 1] 1
  }
}
close $found
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $made [$inst getName]]} {
    lappend start_cells $inst
  }
}

proc hold_start_cells {held} {
  foreach inst $::start_cells {
    $inst setDoNotTouch $held
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Constraints over the route stage's extraction of the same layout. One
# extraction serves both corners, since the kit's rules hold one model.
read_clocked_constraints [list read_spef $reports/route.spef]

# Names of the ends under a slack target at one corner
proc failing_ends {delay scene target} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $target \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $target} {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

proc limit_violations {kind scene} {
  sta::redirect_string_begin
  report_check_types -violators -max_$kind -scenes $scene
  set text [sta::redirect_string_end]
  regexp -all -line {\(VIOLATED\)$} $text
}

# Violations and worst slacks at both corners
proc timing_state {} {
  global eco_setup_target eco_hold_target
  set state {}
  foreach scene {slow fast} {
    dict set state setup_ends_$scene [failing_ends max $scene $eco_setup_target]
    dict set state hold_ends_$scene [failing_ends min $scene $eco_hold_target]
    dict set state setup_worst_$scene [worst_slack -max -scene $scene]
    dict set state hold_worst_$scene [worst_slack -min -scene $scene]
    foreach kind {slew capacitance fanout} {
      dict set state ${kind}_$scene [limit_violations $kind $scene]
    }
  }
  return $state
}

proc count {state class} {
  set total 0
  foreach scene {slow fast} {
    if {[string match *_ends $class]} {
      incr total [llength [dict get $state ${class}_$scene]]
    } else {
      incr total [dict get $state ${class}_$scene]
    }
  }
  return $total
}

# Master, place and signal nets of every cell
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Cells added, resized, moved and removed since a snapshot
proc cell_changes {before} {
  set changes {added {} resized {} moved {} removed {}}
  set now [cell_snapshot]
  dict for {name entry} $now {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $entry 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lindex $entry 1] ne $location || [lindex $entry 2] ne $orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc violation_counts {state} {
  list [count $state setup_ends] [count $state hold_ends] \
    [expr {[count $state slew] + [count $state capacitance] + [count $state fanout]}]
}

set before [timing_state]
set after $before
lassign [violation_counts $before] setup_failing hold_failing limits_failing

set block [ord::get_db_block]
set changes {added {} resized {} moved {} removed {}}
set rerouted {}
set single_ends {}
set violations 0
set round 0
if {$setup_failing + $hold_failing + $limits_failing == 0} {
  puts [format "repair: nothing to repair (setup %.1f / %.1f ps, hold %.1f / %.1f ps at slow / fast, %d slew/cap/fanout violations)" \
          [dict get $before setup_worst_slow] [dict get $before setup_worst_fast] \
          [dict get $before hold_worst_slow] [dict get $before hold_worst_fast] $limits_failing]
  # The routed database goes on as it is, so that the final stage sees the
  # same bytes as without this stage. The copies get the time of now, since
  # make compares it with the stage's input sums.
  foreach extension {odb def v} {
    file copy -force $reports/route.$extension $reports/repair.$extension
  }
} else {
  set snapshot [cell_snapshot]
}

# Rounds of repair and routing, while violations remain and fall. Repair sees
# the changed nets without their new wires, so the extraction after each
# route decides.
while {$setup_failing + $hold_failing + $limits_failing > 0 && $round < $eco_rounds} {
  incr round
  puts [format "repair: round %d, %d setup, %d hold and %d slew/cap/fanout violations to repair" \
          $round $setup_failing $hold_failing $limits_failing]
  set round_snapshot [cell_snapshot]
  global_route -start_incremental

  # Repair on the extracted wires. A second pass of setup repair often gains
  # what the first gave up on.
  hold_start_cells 1
  if {$limits_failing > 0} {
    repair_design
  }
  if {$setup_failing > 0} {
    set slack [worst_slack -max]
    for {set pass 1} {$pass <= $eco_setup_passes} {incr pass} {
      repair_timing -setup -setup_margin [expr {max($setup_margin, $eco_setup_target)}]
      set gained [expr {[worst_slack -max] - $slack}]
      set slack [worst_slack -max]
      puts [format "repair: setup repair pass %d, worst slack %.1f ps" $pass $slack]
      if {$slack >= $eco_setup_target || $gained <= 0} break
    }
  }
  # Hold is repaired where it fails now, after setup repair. With the margin
  # alone as its cue, each round would pad every end under it again.
  hold_start_cells 0
  set hold_ends [concat [failing_ends min slow $eco_hold_target] [failing_ends min fast $eco_hold_target]]
  if {[llength $hold_ends] > 0} {
    set kept {}
    foreach inst $start_cells {
      dict set kept [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    }
    repair_hold_in_place -hold -hold_margin [expr {max($hold_margin, $eco_hold_target)}]

    # Hold repair sizes up a few drivers to win back setup. Those that are
    # start cells take their own size and place again, and any end that
    # this leaves short is repaired in the next round.
    set restored 0
    foreach inst $start_cells {
      lassign [dict get $kept [$inst getName]] master location orient
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
      }
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
      }
    }
    puts "repair: $restored start cells given back their size or place after hold repair"
  }

  # Ends that hold repair left behind (RSZ-0064) each get a buffer ahead of their pin
  set ends {}
  foreach scene {slow fast} {
    foreach end [failing_ends min $scene $eco_hold_target] {
      if {[llength [get_pins -quiet $end]] == 1 && $end ni $ends} {
        lappend ends $end
      }
    }
  }
  if {[llength $ends] > $eco_single_ends_most} {
    error "repair: [llength $ends] ends still miss hold after repair, more than $eco_single_ends_most"
  }
  foreach end $ends {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $end] \
      -buffer_name eco_hold -net_name eco_hold_net
    lappend single_ends $end
  }

  # Repair can take its own changes back and still leave the nets it tried
  # without wires, so even a round that changed no cell is routed
  set edited [cell_changes $round_snapshot]
  set stalled [expr {[llength [concat {*}[dict values $edited]]] == 0}]

  # Legalize only the new, resized and moved cells. The others are locked
  # meanwhile, so that their wires stay valid.
  set free {}
  foreach name [concat {*}[dict values $edited]] {
    dict set free $name 1
  }
  set changed_start {}
  foreach inst $start_cells {
    if {[dict exists $free [$inst getName]]} {
      lappend changed_start [$inst getName]
    }
    dict unset free [$inst getName]
  }
  if {[llength $changed_start]} {
    error "repair: start cells changed: [lrange $changed_start 0 9]"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  set edited [cell_changes $round_snapshot]

  # Wires of every net whose pins changed or moved are routed anew
  set nets {}
  foreach name [concat [dict get $edited added] [dict get $edited resized] [dict get $edited moved]] {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name [dict get $edited removed] {
    foreach net_name [lindex [dict get $round_snapshot $name] 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set nets $net_name $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  set rerouted [lsort -unique [concat $rerouted [dict keys $nets]]]

  detailed_route -output_drc $reports/repair.drc.rpt
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "repair: $violations violations are left after detailed routing ($reports/repair.drc.rpt)"
  }
  save_stage repair

  # Timing on the new wires
  extract_stage repair
  set after [timing_state]
  set changes [cell_changes $snapshot]
  set failing [violation_counts $after]
  set progress [expr {[tcl::mathop::+ {*}$failing] < $setup_failing + $hold_failing + $limits_failing}]
  lassign $failing setup_failing hold_failing limits_failing
  if {$stalled || !$progress} {
    puts "repair: round $round [expr {$stalled ? {changed no cell} : {reduced no violation}}], so the repair ends"
    break
  }
}
if {$round > 0} {
  puts [format "repair: after %d rounds, %d setup, %d hold and %d slew/cap/fanout violations left (setup %.1f / %.1f ps, hold %.1f / %.1f ps at slow / fast)" \
          $round $setup_failing $hold_failing $limits_failing \
          [dict get $after setup_worst_slow] [dict get $after setup_worst_fast] \
          [dict get $after hold_worst_slow] [dict get $after hold_worst_fast]]
}

# Reports
check_constraints $reports/repair.check_setup.txt
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $reports/repair.setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $reports/repair.hold.txt

set report [open $reports/repair.report.txt w]
puts $report [format "targets: setup %.1f ps, hold %.1f ps; repair margins: setup %.1f ps, hold %.1f ps" \
                $eco_setup_target $eco_hold_target [expr {max($setup_margin, $eco_setup_target)}] \
                [expr {max($hold_margin, $eco_hold_target)}]]
puts $report [expr {$round ? "rounds of repair: $round" : "nothing to repair, route database passed on unchanged"}]
puts $report ""
puts $report [format "%-28s %10s %10s %10s %10s" "" "slow" "fast" "slow" "fast"]
puts $report [format "%-28s %21s %21s" "" "before" "after"]
foreach {label key} {"setup ends under target" setup_ends "hold ends under target" hold_ends
                     "max slew, pins" slew "max capacitance, pins" capacitance
                     "max fanout, pins" fanout} {
  set values {}
  foreach state [list $before $after] {
    foreach scene {slow fast} {
      set value [dict get $state ${key}_$scene]
      lappend values [expr {[string match *_ends $key] ? [llength $value] : $value}]
    }
  }
  puts $report [format "%-28s %10d %10d %10d %10d" $label {*}$values]
}
foreach {label key} {"worst setup slack (ps)" setup_worst "worst hold slack (ps)" hold_worst} {
  set values {}
  foreach state [list $before $after] {
    foreach scene {slow fast} {
      lappend values [dict get $state ${key}_$scene]
    }
  }
  puts $report [format "%-28s %10.1f %10.1f %10.1f %10.1f" $label {*}$values]
}
puts $report ""
foreach kind {added resized moved removed} {
  puts $report [format "cells %s %d" $kind [llength [dict get $changes $kind]]]
}
puts $report "hold buffers at single ends [llength $single_ends]"
puts $report "nets rerouted [llength $rerouted]"
puts $report "router violations $violations"
foreach name [lsort [dict get $changes added]] {
  puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict get $changes resized]] {
  puts $report "resized $name [lindex [dict get $snapshot $name] 0] to [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict get $changes removed]] {
  puts $report "removed $name [lindex [dict get $snapshot $name] 0]"
}
close $report

write_summary repair [dict create cells_added [llength [dict get $changes added]] \
                   cells_resized [llength [dict get $changes resized]] \
                   nets_rerouted [llength $rerouted] router_violations $violations]
