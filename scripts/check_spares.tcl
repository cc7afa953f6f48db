# Spare groups and the spare clock branch on a layout database (SPARE_LAYOUT),
# reported to SPARE_REPORT
source $::env(FLOW_DIR)/settings/spares.tcl
source $::env(FLOW_DIR)/spare_plan.tcl

read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $spare_band_x band_west band_east
set band_south [expr {[$core yMin] / double($dbu)}]
set band_north [expr {[$core yMax] / double($dbu)}]
set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Clock source of a flop through buffers and inverters of the tree
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [[ord::get_db_block] findInst [file dirname $driver]]
    if {[string match {*BUF*} [[$inst getMaster] getName]] || [string match {*INV*} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm A]
      continue
    }
    return $driver
  }
  return ""
}

# Input port behind a pin, through buffers and inverters, with a ! for an
# odd number of inverters
proc port_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "!" : ""}][$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [[ord::get_db_block] findInst [file dirname $driver]]
    set master [[$inst getMaster] getName]
    if {[string match {*INV*} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match {BUF*} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Groups as planned
set lattice_count [llength [spare_lattice $band_west $band_east $band_south $band_north]]
set unit_groups 0
foreach {prefix count} $spare_units {
  incr unit_groups $count
}
set planned [expr {$lattice_count + $unit_groups}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tiehi$} [$inst getName]]} {
    lappend groups [$inst getName]
  }
}
if {[llength $groups] != $planned} {
  fault "[llength $groups] groups have a TIEHI, against $planned planned"
}

# Cells of each group
set cells_of {}
set gates 0
set flops 0
for {set index 0} {$index < $planned} {incr index} {
  set group [format spare_%02d $index]
  set high [$block findInst ${group}_tiehi]
  set low [$block findInst ${group}_tielo]
  set ties {}
  foreach {kind inst master pin} [list high $high $spare_tie_high H low $low $spare_tie_low L] {
    if {$inst eq "NULL"} {
      fault "${group}_tie$kind is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      fault "[$inst getName] is [[$inst getMaster] getName], not $master"
    }
    if {![$inst isDoNotTouch]} {
      fault "[$inst getName] is not dont_touch"
    }
    dict set ties $kind [[$inst findITerm $pin] getNet]
    dict lappend cells_of $group $inst
  }
  foreach {function master count tie} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      set name ${group}_${function}_$k
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fault "$name is missing"
        continue
      }
      dict lappend cells_of $group $inst
      if {[[$inst getMaster] getName] ne $master} {
        fault "$name is [[$inst getMaster] getName], not $master"
      }
      set tie_net [expr {[dict exists $ties $tie] ? [dict get $ties $tie] : "NULL"}]
      if {$function eq "dff"} {
        incr flops
        if {$tie_net eq "NULL" || [[$inst findITerm D] getNet] ne $tie_net} {
          fault "$name/D is not on ${group}'s $tie tie"
        }
        if {[clock_source [$inst findITerm CLK]] ne "spare_clock_gate/GCLK"} {
          fault "$name is clocked from '[clock_source [$inst findITerm CLK]]', not the spare clock gate"
        }
        continue
      }
      incr gates
      if {![$inst isDoNotTouch]} {
        fault "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
            fault "$name/$pin is on '[expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]', not ${group}'s $tie tie"
          }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            fault "$name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
          }
        }
      }
    }
  }
}

# Spare clock gate
set gate [$block findInst spare_clock_gate]
if {$gate eq "NULL"} {
  fault "spare_clock_gate is missing"
} else {
  if {[[$gate getMaster] getName] ne $spare_clock_gate_master} {
    fault "spare_clock_gate is [[$gate getMaster] getName], not $spare_clock_gate_master"
  }
  set enable [driver_of [[$gate findITerm ENA] getNet]]
  if {$enable ne "spare_clock_enable/QN"} {
    fault "spare_clock_gate/ENA is driven by '$enable', not spare_clock_enable/QN"
  }
  set test_enable [port_source [$gate findITerm SE]]
  set unit_test_enable [port_source [[$block findInst u_datapath_gate.u_icg] findITerm SE]]
  if {$test_enable ne "scan_en" || $unit_test_enable ne "scan_en"} {
    fault "spare_clock_gate/SE comes from '$test_enable', the unit gates' test enable from '$unit_test_enable'"
  }
}

# The enable flop: data on its own TIEHI, clocked from clk ahead of every gate
set flop [$block findInst spare_clock_enable]
set flop_tie [$block findInst spare_clock_enable_tiehi]
if {$flop eq "NULL" || $flop_tie eq "NULL"} {
  fault "spare_clock_enable or its TIEHI is missing"
} else {
  if {[[$flop getMaster] getName] ne $spare_enable_flop} {
    fault "spare_clock_enable is [[$flop getMaster] getName], not $spare_enable_flop"
  }
  if {[[$flop findITerm D] getNet] ne [[$flop_tie findITerm H] getNet]} {
    fault "spare_clock_enable/D is not on spare_clock_enable_tiehi"
  }
  if {![$flop_tie isDoNotTouch]} {
    fault "spare_clock_enable_tiehi is not dont_touch"
  }
  if {[port_source [$flop findITerm CLK]] ne "clk"} {
    fault "spare_clock_enable is clocked from '[port_source [$flop findITerm CLK]]', not straight from clk"
  }
}

# Spare cells stay in the band
dict for {group insts} $cells_of {
  foreach inst $insts {
    lassign [centre_of $inst] x y
    if {$x < $band_west || $x > $band_east} {
      fault [format "%s stands at x %.1f, outside the band" [$inst getName] $x]
    }
  }
}

# Reach of each group: the farthest of its cells from a point, Manhattan.
# For a set of cells that is the largest of four linear forms.
set forms {}
dict for {group insts} $cells_of {
  set least {1e9 1e9 1e9 1e9}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set least [lmap value $least form [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]] \
                 {expr {min($value, $form)}}]
  }
  dict set forms $group $least
}
proc group_reach {least x y} {
  lassign $least a b c d
  expr {max($x + $y - $a, $x - $y - $b, -$x + $y - $c, -$x - $y - $d)}
}
proc groups_within {x y reach} {
  set found {}
  dict for {group least} $::forms {
    if {[group_reach $least $x $y] <= $reach} {
      lappend found $group
    }
  }
  return $found
}
proc cells_within {x y reach} {
  set flops 0
  set gates 0
  dict for {group insts} $::cells_of {
    foreach inst $insts {
      lassign [centre_of $inst] cx cy
      if {abs($cx - $x) + abs($cy - $y) > $reach} continue
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr flops
      } elseif {![string match TIE* $master]} {
        incr gates
      }
    }
  }
  list $flops $gates
}

# Every point of the band lies near a planned lattice centre, and has a whole group within reach
set lattice [spare_lattice $band_west $band_east $band_south $band_north]
set planned_worst 0.0
set worst 0.0
set worst_point {}
for {set x $band_west} {$x <= $band_east} {set x [expr {$x + 1.0}]} {
  for {set y $band_south} {$y <= $band_north} {set y [expr {$y + 1.0}]} {
    set nearest_centre 1e9
    foreach centre $lattice {
      lassign $centre cx cy
      set nearest_centre [expr {min($nearest_centre, abs($cx - $x) + abs($cy - $y))}]
    }
    set planned_worst [expr {max($planned_worst, $nearest_centre)}]
    set nearest 1e9
    dict for {group least} $forms {
      set nearest [expr {min($nearest, [group_reach $least $x $y])}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
if {$planned_worst > $spare_lattice_reach} {
  fault [format "a band point lies %.1f um from the nearest lattice centre, over %.1f um" $planned_worst $spare_lattice_reach]
}
if {$worst > $spare_reach} {
  fault [format "the band point (%.1f, %.1f) has no whole group within %.1f um (nearest %.1f um)" {*}$worst_point $spare_reach $worst]
}

# Control units: whole groups and cells within reach of their register centroids
set unit_lines {}
set unit_names {
  u_ahb_regs {bus slave and register bridge} u_reg_bridge {bus slave and register bridge}
  u_ingest.u_receiver {channel receiver} u_chain_rx {chain receiver} u_sequencer sequencer u_chain_tx {chain transmitter}
}
set unit_prefixes {}
foreach {prefix count} $spare_units {
  dict lappend unit_prefixes [dict get $unit_names $prefix] $prefix
}
dict for {unit prefixes} $unit_prefixes {
  foreach prefix $prefixes {
    if {[catch {register_centroid $prefix} centroid]} {
      fault $centroid
      continue
    }
    lassign $centroid x y registers
    set near [groups_within $x $y $spare_reach]
    lassign [cells_within $x $y $spare_reach] near_flops near_gates
    lappend unit_lines [format "%-32s %-20s %8d  (%6.1f, %6.1f) %7d %6d %6d" $unit $prefix $registers $x $y [llength $near] $near_flops $near_gates]
    if {[llength $near] < $spare_unit_groups} {
      fault [format "%s (%s) has %d whole groups within %.1f um of its register centroid, fewer than %d" \
               $unit $prefix [llength $near] $spare_reach $spare_unit_groups]
    }
  }
}

# Report
set out [open $::env(SPARE_REPORT) w]
puts $out "Spare groups on [file tail $::env(SPARE_LAYOUT)]: [llength $groups] groups ($lattice_count on the lattice, $unit_groups at the control units), $gates gates, $flops flip-flops"
puts $out ""
puts $out [format "%-9s %8s %8s %6s %8s" group x_um y_um cells reach_um]
dict for {group insts} $cells_of {
  set xs [lmap inst $insts {lindex [centre_of $inst] 0}]
  set ys [lmap inst $insts {lindex [centre_of $inst] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts $out [format "%-9s %8.1f %8.1f %6d %8.1f" $group $x $y [llength $insts] [group_reach [dict get $forms $group] $x $y]]
}
puts $out ""
puts $out "Control units: whole groups, spare flip-flops and gates within $spare_reach um of the register centroid"
puts $out [format "%-32s %-20s %8s  %-16s %7s %6s %6s" unit prefix registers centroid_um groups flops gates]
puts $out [join $unit_lines "\n"]
puts $out ""
puts $out "Lattice points: whole groups, spare flip-flops and gates within $spare_reach um"
puts $out [format "%-9s %8s %8s %7s %6s %6s" point x_um y_um groups flops gates]
set least_flops 1e9
set least_gates 1e9
for {set index 0} {$index < $lattice_count} {incr index} {
  set group [format spare_%02d $index]
  if {![dict exists $cells_of $group]} continue
  set insts [dict get $cells_of $group]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [centre_of $inst] 0}]] / [llength $insts]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [centre_of $inst] 1}]] / [llength $insts]}]
  lassign [cells_within $x $y $spare_reach] near_flops near_gates
  set least_flops [expr {min($least_flops, $near_flops)}]
  set least_gates [expr {min($least_gates, $near_gates)}]
  puts $out [format "%-9s %8.1f %8.1f %7d %6d %6d" $group $x $y [llength [groups_within $x $y $spare_reach]] $near_flops $near_gates]
}
puts $out ""
puts $out [format "Band: every point within %.1f um of a lattice centre (rule %.1f), and of a whole group within %.1f um (rule %.1f, worst at (%.1f, %.1f))" \
             $planned_worst $spare_lattice_reach $worst $spare_reach {*}$worst_point]
puts $out [format "Least within %.1f um of a lattice point: %d flip-flops and %d gates" $spare_reach $least_flops $least_gates]
foreach text $faults {
  puts $out "fault: $text"
}
puts $out [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS: every planned spare in place with its master, tied, unloaded, on the spare branch and within reach"}]
close $out
puts [exec cat $::env(SPARE_REPORT)]
if {[llength $faults]} {
  error "check_spares: [llength $faults] faults, first: [lindex $faults 0]"
}
