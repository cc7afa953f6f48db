# ECO 1, insert: the new and changed cones into a copy of release 1.2's final database
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl

set folder $::env(FLOW_BUILD)
read_db $::env(ECO_START)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Fill comes out whole and goes back in the final stage wherever no cell
# stands, under its own name. Only the fill under new and moved cells is lost.
set fill [open $folder/insert.start_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $fill "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
close $fill
puts "insert: $fill_count fill cells taken out"

# Edits from the new netlist
set touched {}
set removed {}
set added {}
set new_flops {}
set clock_sources {}
set places {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Registers keep the names of the netlist, where a bracket inside an escaped
# name is escaped in the database, as the start's registers are
proc db_name {name} {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  string map [list "\[" "\\\[" "\]" "\\\]"] $plain
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "insert: no instance $name"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "insert: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "insert: no net $name"
  }
  return $net
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "insert: no master $master"
  }
  if {[$::block findInst [db_name $name]] ne "NULL"} {
    error "insert: $name exists already"
  }
  odb::dbInst_create $::block $cell [db_name $name]
  lappend ::added [db_name $name]
  if {[string match SDFH* $master]} {
    lappend ::new_flops [db_name $name]
  }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "insert: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {name pin net_name} {
  set net [find_net $net_name]
  [find_pin [find_inst $name] $pin] connect $net
  touch $net
}

proc eco_reconnect {name pin net_name} {
  set iterm [find_pin [find_inst $name] $pin]
  touch [$iterm getNet]
  $iterm disconnect
  eco_connect $name $pin $net_name
}

proc eco_clock {name source} {
  dict set ::clock_sources [db_name $name] $source
}

proc eco_place {name x y} {
  dict set ::places [db_name $name] [list $x $y]
}

source $folder/insert/edits.tcl
puts "insert: [llength $removed] cells removed, [llength $added] added, [llength $new_flops] of them flops"

# Clock tree below a clock port or clock gate: the nets that reach flip-flop
# clock pins, through buffers and inverters only, and how many inverters deep
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_root_net {source} {
  set port [$::block findBTerm $source]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  return [[find_pin [find_inst $source] GCLK] getNet]
}

proc clock_leaves {source} {
  set leaves {}
  set pending [list [clock_root_net $source] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out [expr {$inverted ^ [string match *INV* $master]}]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master] && !$inverted} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

# The clock gate or port that a clock net comes from, up through buffers
proc clock_source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each new flop joins the nearest leaf of the clock port or gate that the
# new netlist gives it, a leaf that already took new flops counting 5 um
# further. The join is checked from the leaf up, so that a counter never
# sits behind another unit's gate.
set joined {}
set leaves_of {}
foreach name $new_flops {
  set source [dict get $clock_sources $name]
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [clock_leaves $source]
    if {![llength [dict get $leaves_of $source]]} {
      error "insert: no clock leaf below $source"
    }
  }
  lassign [dict get $places $name] x y
  set best ""
  set best_cost 0
  foreach net [dict get $leaves_of $source] {
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    set taken [expr {[dict exists $joined [$net getName]] ? [dict get $joined [$net getName]] : 0}]
    set cost [expr {[distance $driver $x $y] + 5 * $dbu * $taken}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set found [clock_source_of $best]
  if {$found ne $source} {
    error "insert: $name would join [$best getName] below $found, not $source"
  }
  [find_pin [find_inst $name] CLK] connect $best
  touch $best
  dict incr joined [$best getName]
}
puts "insert: [llength $new_flops] flops joined [dict size $joined] clock leaves"

# Scan: each new flop takes the scan enable of the nearest start flop and goes
# into that flop's chain just ahead of it. Flops of one clock port share a chain.
proc root_port {source} {
  if {[$::block findBTerm $source] ne "NULL"} {
    return $source
  }
  return [clock_source_of [[find_pin [find_inst $source] CLK] getNet]]
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $new_flops} {
    set port [root_port [clock_source_of [[$inst findITerm CLK] getNet]]]
    dict lappend start_flops $port $inst
  }
}
set stitched 0
foreach name $new_flops {
  set flop [find_inst $name]
  set port [root_port [dict get $clock_sources $name]]
  lassign [dict get $places $name] x y
  set nearest ""
  foreach inst [dict get $start_flops $port] {
    set far [distance $inst $x $y]
    if {$nearest eq "" || $far < $nearest_far} {
      set nearest $inst
      set nearest_far $far
    }
  }
  set scan_in [$nearest findITerm SI]
  set chain_net [$scan_in getNet]
  set enable [[$nearest findITerm SE] getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect $enable
  $scan_in connect [[$flop findITerm QN] getNet]
  foreach net [list $chain_net $enable [[$flop findITerm QN] getNet]] {
    touch $net
  }
  incr stitched
}
puts "insert: $stitched flops stitched into the chains"

# Places: the new cells start next to what they connect and are legalized
# with every start cell locked
foreach name $added {
  lassign [dict get $places $name] x y
  set inst [find_inst $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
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

set moved 0
foreach name $added {
  lassign [dict get $places $name] x y
  set moved [expr {$moved + [distance [find_inst $name] $x $y]}]
}
puts [format "insert: new cells legalized %.1f um from their places on average" \
        [expr {double($moved) / $dbu / max(1, [llength $added])}]]

# Nets that lost every pin go; the others are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Records for the later stages and the run record
set out [open $folder/insert.nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
set out [open $folder/insert.cells.txt w]
foreach line $removed {
  puts $out "removed $line"
}
foreach name $added {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $out "added $name [[$inst getMaster] getName] $x $y"
}
dict for {name count} $joined {
  puts $out "clock_leaf $name $count"
}
close $out

save_stage insert
set summary [open $folder/insert.summary.txt w]
foreach {figure value} [list cells_added [llength $added] cells_removed [llength $removed] fill_taken_out $fill_count \
                          nets_touched [dict size $touched] flops_stitched $stitched clock_leaves_joined [dict size $joined] \
                          run_time_s [expr {([clock milliseconds] - $::stage_started) / 1000}]] {
  puts $summary "$figure $value"
}
close $summary
