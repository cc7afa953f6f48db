# ECO 1, final: the start's fill back where no cell stands, new fill in the gaps, the end checks
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/final.tcl
source $::env(FLOW_DIR)/../scripts/check_sram_clock.tcl

set folder $::env(FLOW_BUILD)
read_db $folder/repair.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The repair's hold on start cells ends here
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Cells by row, as intervals of x
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y intervals} $rows {
  dict set rows $y [lsort -integer -index 0 $intervals]
}

# Start fill, by row, kept where no cell overlaps it
set start_fill {}
set found [open $folder/insert.start_fill.txt]
foreach line [split [string trim [read $found]] "\n"] {
  lassign $line name master x y orient
  dict lappend start_fill $y [list $x $name $master $orient]
}
close $found

set restored 0
set lost {}
dict for {y cells} $start_fill {
  set intervals [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
  set at 0
  set count [llength $intervals]
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry x name master orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    while {$at < $count && [lindex $intervals $at 1] <= $x} {
      incr at
    }
    if {$at < $count && [lindex $intervals $at 0] < $right} {
      lappend lost "$name $master $x $y"
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "final: $restored start fill cells back in place, [llength $lost] lost under new or moved cells"
set out [open $folder/final.fill_removed.txt w]
puts $out [join $lost "\n"]
close $out

# Gaps under the ECO's own prefix, so that no start name comes back at another site
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose
set new_fill [expr {[llength [$block getInsts]] - $before}]
puts "final: $new_fill new fill cells"

# Router's checker on the filled layout
drt::check_drc -output_file $folder/final.drc.rpt
set found [open $folder/final.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $found]]
close $found
if {$markers > 0} {
  error "final: $markers markers of the router's checker ($folder/final.drc.rpt)"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $folder/final.$net.errors.txt
}

save_stage final

# Timing over the extracted wires of the DEF just written, the SPEF that our checks read
read_clocked_constraints {extract_stage final}
check_constraints $folder/final.check_setup.txt
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded > $folder/final.setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded > $folder/final.hold.txt
report_clock_skew > $folder/final.skew.txt
set outside [check_sram_clock $folder/final.sram_clock.txt]
write_summary final [dict create router_markers $markers fill_restored $restored fill_lost [llength $lost] \
                     fill_new $new_fill sram_leads_outside [llength $outside]]
