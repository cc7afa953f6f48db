# Spare cell groups and the spare clock branch, after global placement
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/spares.tcl
source $::env(FLOW_DIR)/spare_plan.tcl

read_db $::env(FLOW_BUILD)/global_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [list [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $spare_band_x band_west band_east
lassign $core_y band_south band_north

# Lattice centres, then the control units' groups
set centres [spare_lattice $band_west $band_east $band_south $band_north]
puts "spares: [llength $centres] lattice centres"
foreach {prefix count} $spare_units {
  lassign [register_centroid $prefix] centroid_x centroid_y registers
  puts [format "spares: %s, %d registers, centroid (%.1f, %.1f)" $prefix $registers $centroid_x $centroid_y]
  foreach offset [lrange $spare_unit_offsets 0 $count-1] {
    lassign $offset dx dy
    lappend centres [list [format %.3f [clamp [expr {$centroid_x + $dx}] [expr {$band_west + $spare_lattice_inset}] \
                                              [expr {$band_east - $spare_lattice_inset}]]] \
                          [format %.3f [clamp [expr {$centroid_y + $dy}] [expr {$band_south + $spare_lattice_inset}] \
                                              [expr {$band_north - $spare_lattice_inset}]]]]
  }
}

# Nets that the spares join
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spares: no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}
set clock_net [pin_net u_datapath_gate.u_icg CLK]
set scan_enable_net [pin_net u_datapath_gate.u_icg SE]

proc add_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Spare clock gate
# It goes beside the unit gates in the detailed placement stage. Its test
# enable follows scan_en, as every unit gate's does, so the spare flops
# shift. Its functional enable is held low by a flop of its own, whose data
# input is tied high, so the flop's QN is 0 from the first clock edge on. A
# tie cell on the enable would stop the branch for the timer as well, and
# leave the spare flops and the scan outputs behind them unclocked in both
# modes (run P54).
set clock_port [$block findBTerm clk]
if {[$clock_port getNet] ne $clock_net} {
  error "spares: the unit gates are not clocked from the clk port's net"
}
set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set gate [add_cell spare_clock_gate $spare_clock_gate_master $clock_x [expr {$band_south + 2.16}]]
set enable [add_cell spare_clock_enable $spare_enable_flop $clock_x [expr {$band_south + 2.43}]]
set enable_tie [add_cell spare_clock_enable_tiehi $spare_tie_high $clock_x [expr {$band_south + 2.70}]]
set enable_high [odb::dbNet_create $block spare_clock_enable_high]
[$enable_tie findITerm H] connect $enable_high
[$enable findITerm D] connect $enable_high
[$enable findITerm CLK] connect $clock_net
[$enable findITerm SE] connect $scan_enable_net
set enable_net [odb::dbNet_create $block spare_clock_enable_low]
[$enable findITerm QN] connect $enable_net
[$gate findITerm ENA] connect $enable_net
[$gate findITerm CLK] connect $clock_net
[$gate findITerm SE] connect $scan_enable_net
set spare_clock [odb::dbNet_create $block spare_clock]
$spare_clock setSigType CLOCK
[$gate findITerm GCLK] connect $spare_clock
set fixed [list spare_clock_enable_tiehi]

# Groups
# Cells start in short rows around the centre, and legalization finds them
# sites nearby. Gate outputs stay open. A flop's output gets a net of its
# own, which the scan stitch then carries to the next flop.
set row_height 0.27
set row_length 3.0
set group_count 0
foreach centre $centres {
  set group [format spare_%02d $group_count]
  lassign $centre centre_x centre_y
  set ties {}
  set high_tie [add_cell ${group}_tiehi $spare_tie_high $centre_x $centre_y]
  set low_tie [add_cell ${group}_tielo $spare_tie_low $centre_x $centre_y]
  dict set ties high [odb::dbNet_create $block ${group}_high]
  dict set ties low [odb::dbNet_create $block ${group}_low]
  [$high_tie findITerm H] connect [dict get $ties high]
  [$low_tie findITerm L] connect [dict get $ties low]
  lappend fixed ${group}_tiehi ${group}_tielo

  set offset 0.0
  set row 0
  foreach {function master count tie} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$centre_x - $row_length / 2 + $offset}]
      set y [expr {$centre_y + ($row - 1) * $row_height}]
      set inst [add_cell ${group}_${function}_$index $master $x $y]
      set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
      if {$offset > $row_length} {
        set offset 0.0
        incr row
      }
      if {$function eq "dff"} {
        [$inst findITerm D] connect [dict get $ties $tie]
        [$inst findITerm CLK] connect $spare_clock
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_scan]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
      lappend fixed [$inst getName]
    }
  }
  incr group_count
}
global_connect

# Gates and ties are dont_touch, so that no repair sizes, buffers, moves or
# removes them. The flops and the spare gate stay free, because the tree
# builder stops on a dont_touch sink.
foreach name $fixed {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[regexp {^spare_(\d+_(high|low)|clock_enable_high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $group_count groups, [llength $fixed] dont_touch cells, spare clock gate at ([format %.1f $clock_x], [format %.2f [expr {$band_south + 2.16}]])"

save_stage spares
