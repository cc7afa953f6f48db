# Fill handling for an ECO on a routed database: the start's fill comes out
# whole before the edits and goes back wherever no cell stands after them.

# Removes every fill cell, listing each (name master x y orient) in the file
proc take_out_fill {file} {
  set out [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
      odb::dbInst_destroy $inst
      incr count
    }
  }
  close $out
  return $count
}

# Puts the listed fill back where no cell overlaps it, under its own name,
# lists the rest in lost_file, and fills the gaps under a prefix of the
# ECO's own, so that no start name comes back at another site. Returns the
# counts restored, lost and new.
proc restore_fill {file lost_file prefix fill_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]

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

  set start_fill {}
  set found [open $file]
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
  set out [open $lost_file w]
  puts $out [join $lost "\n"]
  close $out

  set before [llength [$block getInsts]]
  filler_placement -prefix $prefix $fill_cells
  global_connect
  list $restored [llength $lost] [expr {[llength [$block getInsts]] - $before}]
}
