# Detailed placement and the checks that end the placed flow
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl

read_db $::env(FLOW_BUILD)/scan_stitch.odb
read_constraints
set_routing_layers -signal $signal_layers

# The crossbar's density limit has done its work in global placement. The
# legalizer and the placement check take it for a hard blockage, so it goes here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Clock gates beside the clk pin, the spare gate after the unit gates
# Each gate then stops its whole branch of the tree, trunk included. The
# placer put them among their registers; the legalizer finds the nearest
# free sites to these spots.
set dbu [$block getDbUnitsPerMicron]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set gate_y [expr {[[$block getCoreArea] yMin] / double($dbu) + $clock_gate_height}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] > [llength $clock_gate_offsets]} {
  error "detailed_place: [llength $gates] clock gates, but only [llength $clock_gate_offsets] spots"
}
set gates [concat [lsort [lsearch -all -inline -not $gates spare_*]] [lsort [lsearch -all -inline $gates spare_*]]]
foreach name $gates offset [lrange $clock_gate_offsets 0 [llength $gates]-1] {
  set inst [$block findInst $name]
  $inst setLocation [expr {round(($clock_x + $offset) * $dbu)}] [expr {round($gate_y * $dbu)}]
  $inst setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

# Spare gates and ties stay where they were legalized. Later legalization
# would otherwise push them, as any cell, into the channels between the
# SRAMs, where no spare may stand.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
  }
}

set reports $::env(FLOW_BUILD)

# Supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "detailed_place: [llength $open] supply pins are unconnected: [lrange $open 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/detailed_place.$net.errors.txt
}

# Constraints
check_setup -verbose > $reports/detailed_place.check_setup.txt
set found [open $reports/detailed_place.check_setup.txt]
set text [string trim [read $found]]
close $found
if {$text ne ""} {
  puts $text
  error "detailed_place: the constraints leave gaps (check_setup)"
}

# Timing at the slow corner, wires estimated from the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/detailed_place.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/detailed_place.hold.txt
set summary [open $reports/detailed_place.summary.txt w]
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
  } else {
    incr cells
  }
}
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary "setup_worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_worst_slack_ps [format %.1f [worst_slack -min]]"
close $summary

save_stage detailed_place
