# Clock trees, the SRAM clock branch, and timing repair behind the trees
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/../scripts/check_sram_clock.tcl

read_db $::env(FLOW_BUILD)/detailed_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Sign-off wants every port that switches to meet buffers alone. They go in
# here, once the scan chains are stitched to the ports.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# SRAM clocks off the register tree
# The tree builder would balance the SRAM clock pins with the registers, so
# they wait on a net without a driver until the register tree stands.
set sram_clock [odb::dbNet_create $block sram_clock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $sram_clock
  }
}

# Register trees
# The clock gates stay where placement put them, beside the clk pin; the tree
# builder would otherwise move each among its registers.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
report_cts -out_file $::env(FLOW_BUILD)/cts.tree.txt

# Scan chains by leaf buffer
# The spare flops end each chain, and are ordered among themselves.
# A shift path between flops on two leaf buffers sees the skew between them,
# and hold repair pads it. So each chain is stitched again before the repair:
# it keeps its flops, its first and last flop and its ports, and the flops in
# between follow one leaf buffer after another. The next flop is the nearest
# one on the same leaf, or else the nearest on another. The last flop's leaf
# comes last, so that the chain's end stays on one leaf too.
proc cell_pin {cell pin} {
  get_pins -of_objects $cell -filter "name == $pin"
}

proc leaf_buffer {flop} {
  set clock_net [get_nets -of_objects [cell_pin $flop CLK]]
  get_full_name [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
}

proc scan_load {net} {
  get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "name == SI"]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc wire_length {flops} {
  set length 0
  foreach flop [lrange $flops 1 end] previous [lrange $flops 0 end-1] {
    incr length [distance [[sta::sta_to_db_inst $previous] getLocation] [[sta::sta_to_db_inst $flop] getLocation]]
  }
  return $length
}

proc leaf_changes {flops} {
  set changes 0
  foreach flop [lrange $flops 1 end] previous [lrange $flops 0 end-1] {
    incr changes [expr {[leaf_buffer $flop] ne [leaf_buffer $previous]}]
  }
  return $changes
}

proc order_by_leaf {members} {
  set first [lindex $members 0]
  set last [lindex $members end]
  set end_leaf [leaf_buffer $last]
  set groups {}
  foreach flop [lrange $members 1 end-1] {
    dict lappend groups [leaf_buffer $flop] [list $flop {*}[[sta::sta_to_db_inst $flop] getLocation]]
  }

  set order [list $first]
  set here [[sta::sta_to_db_inst $first] getLocation]
  set leaf [leaf_buffer $first]
  while {[dict size $groups]} {
    if {[dict exists $groups $leaf]} {
      set candidates [list $leaf]
    } else {
      set candidates [lsearch -all -inline -exact -not [dict keys $groups] $end_leaf]
      if {![llength $candidates]} {
        set candidates [list $end_leaf]
      }
    }
    set best ""
    foreach candidate $candidates {
      foreach entry [dict get $groups $candidate] {
        set gap [distance $here [lrange $entry 1 2]]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set next $entry
          set leaf $candidate
        }
      }
    }
    lappend order [lindex $next 0]
    set here [lrange $next 1 2]
    set rest [lsearch -all -inline -exact -not [dict get $groups $leaf] $next]
    if {[llength $rest]} {
      dict set groups $leaf $rest
    } else {
      dict unset groups $leaf
    }
  }
  lappend order $last
  return $order
}

# A chain's flops from its scan_in port on, through the port's buffer
proc chain_members {port} {
  set net [get_nets -of_objects $port]
  set flop [scan_load $net]
  if {$flop eq ""} {
    set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set flop [scan_load [get_nets -of_objects [cell_pin $buffer Y]]]
  }
  set members {}
  while {[llength $flop] == 1} {
    lappend members $flop
    set flop [scan_load [get_nets -of_objects [cell_pin $flop QN]]]
  }
  if {[llength $flop] > 1 || [llength $members] < 3} {
    error "cts: the scan chain from [get_full_name $port] could not be traced ([llength $members] flops)"
  }
  return $members
}

# Chains as stitched after placement, every one traced before any is changed
set chains {}
foreach port [get_ports scan_in*] {
  dict set chains $port [chain_members $port]
}
set on_chains [llength [concat {*}[dict values $chains]]]
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*"]]
if {$on_chains != $scan_flops} {
  error "cts: the scan chains hold $on_chains of $scan_flops scan flops"
}

# Restitch
set totals {0 0 0 0}
dict for {port members} $chains {
  set spares [lsearch -all -inline -glob [lmap flop $members {get_full_name $flop}] spare_*]
  set count [llength $spares]
  if {$count > 2 && [lrange [lmap flop $members {get_full_name $flop}] end-[expr {$count - 1}] end] eq $spares} {
    set order [concat [order_by_leaf [lrange $members 0 end-$count]] [order_by_leaf [lrange $members end-[expr {$count - 1}] end]]]
  } elseif {$count == 0} {
    set order [order_by_leaf $members]
  } else {
    error "cts: the spare flops of the scan chain from [get_full_name $port] do not end it"
  }
  foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
    set scan_input [cell_pin $flop SI]
    disconnect_pin [get_nets -of_objects $scan_input] $scan_input
    connect_pin [get_nets -of_objects [cell_pin $previous QN]] $scan_input
  }
  if {[chain_members $port] ne $order} {
    error "cts: the scan chain from [get_full_name $port] did not come out in the order wanted"
  }

  set figures [list [leaf_changes $members] [leaf_changes $order] \
                 [expr {[wire_length $members] / double($dbu)}] [expr {[wire_length $order] / double($dbu)}]]
  puts [format "cts: scan chain from %s, %d flops, leaf changes %d to %d, scan wire %.0f to %.0f um" \
          [get_full_name $port] [llength $order] {*}$figures]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
puts [format "cts: scan chains restitched, leaf changes %d to %d, scan wire %.0f to %.0f um" {*}$totals]

# SRAM branch
# The SRAM clocks arrive well ahead of the registers, so that the SRAMs' 50 ps
# hold is met by the clock and not by buffers on 1,584 inputs. The branch
# starts at the clk port, so the register tree is left as it was built.
# Each net takes its driver's name and "_net". A net named as an instance
# breaks the SPEF of the extraction: the timer reads its inner nodes as pins
# of that instance and drops them, and the wire's load with them.
proc add_buffer {name master location input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters every sram_line_step along the x leg and then the y leg
proc add_line {name from to input} {
  global sram_line_step sram_line_buffer
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set net $input
  for {set step 1} {($step + 0.5) * $sram_line_step < $length} {incr step} {
    set distance [expr {$step * $sram_line_step}]
    if {$distance <= $across} {
      set location [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    } else {
      set up [expr {$distance - $across}]
      set location [list $x1 [expr {$y0 + ($y1 > $y0 ? $up : -$up)}]]
    }
    set net [add_buffer ${name}_$step $sram_line_buffer $location $net]
  }
  return $net
}

set port [$block findBTerm clk]
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set root_location [list $port_x [expr {[$core yMin] / double($dbu)}]]
set root [add_buffer sram_clock_root $sram_line_buffer $root_location [$port getNet]]

set columns [dict create west {} east {}]
foreach pin [$sram_clock getITerms] {
  lassign [$pin getAvgXY] found x y
  set side [expr {$x < [$box xMin] ? "west" : "east"}]
  dict lappend columns $side [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set halo [expr {[[[ord::get_db] findMaster $sram_column_buffer] getWidth] / double($dbu) + 2.0}]
foreach side {west east} {
  set pins [lsort -real -index 2 [dict get $columns $side]]
  set x [expr {[lindex $pins 0 1] + ($side eq "west" ? $halo : -2 * $halo)}]
  set middle [list $x [lindex $pins 1 2]]
  set line [add_line sram_clock_$side $root_location $middle $root]
  set column [add_buffer sram_clock_$side $sram_column_buffer $middle $line]
  foreach entry $pins master [list $sram_leaf_buffer $sram_middle_leaf_buffer $sram_leaf_buffer] {
    lassign $entry pin pin_x pin_y
    $pin disconnect
    set leaf [add_buffer sram_clock_[string map {. _} [[$pin getInst] getName]] $master [list $x $pin_y] $column]
    $pin connect $leaf
  }
}
odb::dbNet_destroy $sram_clock

# The long nets of the branch keep to the upper layers, at double width and
# spacing. At the least spacing their coupling to whatever the router lays
# beside them moved the SRAM clocks by 35 ps between two runs (P5 and P6).
create_ndr -name sram_branch -width $sram_branch_width -spacing $sram_branch_spacing
foreach net [$block getNets] {
  if {[regexp {^sram_clock_(root|west|east)} [$net getName]]} {
    net_routing_layers $sram_branch_layers [get_nets [$net getName]]
    assign_ndr -ndr sram_branch -net [$net getName]
  }
}

# Delay at the roots
# Delay stages go in ahead of the SRAM branch's root, or ahead of the register
# tree's root where the branch is too slow. Port budgets follow the registers'
# mean arrival, so a later register tree costs the ports nothing. The count
# is the one that leaves the most margin to the window at both corners, with
# the leads taken as the extracted layout will show them.
set tree_roots {}
foreach pin [[$port getNet] getITerms] {
  if {[$pin isInputSignal] && [[$pin getInst] getName] ne "sram_clock_root"} {
    lappend tree_roots [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
}

proc sram_margin {} {
  global sram_lead_window sram_estimate_bias
  estimate_parasitics -placement
  set leads [sram_clock_leads {slow fast}]
  set margin 1e9
  foreach scene {slow fast} {
    set values [lmap lead [dict values [dict get $leads $scene]] {expr {$lead - [dict get $sram_estimate_bias $scene]}}]
    lassign [dict get $sram_lead_window $scene] low high
    set margin [expr {min($margin, [tcl::mathfunc::min {*}$values] - $low)}]
    if {$high ne ""} {
      set margin [expr {min($margin, $high - [tcl::mathfunc::max {*}$values])}]
    }
  }
  return $margin
}

proc remove_stage {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set load [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
  set output [$load getNet]
  foreach driver [$output getITerms] {
    if {[$driver isOutputSignal]} {
      set stage [$driver getInst]
    }
  }
  set input [[$stage findITerm A] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  unset_dont_touch [get_cells [$stage getName]]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Above 0, stages ahead of the SRAM branch; below 0, ahead of the register tree
proc set_delay_stages {count} {
  global clock_delay_buffer tree_roots
  foreach {name pins wanted} [list sram_clock_delay sram_clock_root/A [expr {max($count, 0)}] \
                                   clock_delay $tree_roots [expr {max(-$count, 0)}]] {
    set stages [llength [get_cells -quiet ${name}*]]
    set root [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [$root getLocation] {expr {$value / double($dbu)}}]
    unset_dont_touch [get_cells [lmap pin $pins {file dirname $pin}]]
    for {} {$stages < $wanted} {incr stages} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    for {} {$stages > $wanted} {incr stages -1} {
      remove_stage [lindex $pins 0]
    }
    set_dont_touch [get_cells [lmap pin $pins {file dirname $pin}]]
    foreach cell [get_cells -quiet ${name}*] {
      set_dont_touch $cell
    }
  }
}

# One stage at a time, while the margin grows
proc center_sram_lead {stages} {
  global sram_delay_most
  set margin [sram_margin]
  foreach direction {1 -1} {
    while {abs($stages + $direction) <= $sram_delay_most} {
      set_delay_stages [expr {$stages + $direction}]
      set next [sram_margin]
      if {$next <= $margin} {
        set_delay_stages $stages
        break
      }
      incr stages $direction
      set margin $next
    }
  }
  puts [format "cts: %d delay stages, %.1f ps of margin to the SRAM clock window" $stages $margin]
  return $stages
}

set stages [center_sram_lead 0]

# Repair leaves the branch as it is
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
detailed_placement

# Constraints behind the tree, over wires estimated from the placement
read_clocked_constraints "set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement"

# Spare flops
# They stay free until the tree stands, because the tree builder stops on a
# dont_touch sink. From here on no repair may size or move them.
foreach inst [$block getInsts] {
  if {[string match spare_*_dff_* [$inst getName]] || [$inst getName] eq "spare_clock_enable"} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# Repair at both corners
repair_design
repair_timing_missed_hold -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# Repair moves the registers' mean arrival a little, so the delay stages are
# counted again, and hold repaired again if they changed.
set count [center_sram_lead $stages]
if {$count != $stages} {
  set stages $count
  repair_timing_missed_hold -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# Reports
set reports $::env(FLOW_BUILD)
check_constraints $reports/cts.check_setup.txt
estimate_parasitics -placement
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded > $reports/cts.setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded > $reports/cts.hold.txt
report_clock_skew > $reports/cts.skew.txt
# The window is held on the extracted layout, at the end of the flow; here the
# leads are only reported, as estimated
check_sram_clock $reports/cts.sram_clock.txt
write_summary cts [dict create clock_buffers [llength [get_cells clkbuf_*]] delay_stages $stages \
                   sram_margin_ps [format %.1f [sram_margin]] scan_leaf_changes [lindex $totals 1] \
                   scan_wire_um [format %.0f [lindex $totals 3]]]

save_stage cts
