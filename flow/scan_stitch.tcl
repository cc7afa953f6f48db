# Scan chains, stitched by location after global placement
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/scan.tcl

read_db $::env(FLOW_BUILD)/spares.odb
read_constraints

set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Whether a flop is the first stage of a synchronizer: its D cone, a few gates
# deep, starts at the asynchronous reset or at a flop of the other clock.
proc first_stage {inst own_clock} {
  set pins [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "rst_n"} {
          return 1
        }
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set cell [$other getInst]
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[clock_root $clock_pin] ne $own_clock} {
            return 1
          }
          continue
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set pins $next
  }
  return 0
}

# Flops by clock
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  set location [$inst getLocation]
  dict lappend flops $root [list $inst {*}$location]
}

# Order: strips from west to east, equal in count; in each strip up the western
# half and down the eastern half, so that a chain starts and ends near the south pins.
proc serpentine {flops} {
  set count [llength $flops]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {$count / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members [serpentine [lrange $core_flops $first $last]]
  set spares [lmap inst $members {if {[string match spare_* [$inst getName]]} {set inst} else continue}]
  set others [lmap inst $members {if {[string match spare_* [$inst getName]]} continue {set inst}}]
  lappend chains $chain clk [concat $others $spares]
}
lappend chains $bus_chain hclk [serpentine [dict get $flops hclk]]

# Stitch
# Each chain takes its strip's spare flops last, in the same order, so that
# a spare flop's output reaches only another spare flop or a scan output and
# never the scan input of a register that the RTL holds.
# A chain must not end on a synchronizer's first stage, whose output would then
# reach a port. Where it would, the last flop that takes nothing from another
# clock or from rst_n moves to the end.
foreach {chain clock members} $chains {
  if {[llength $members] < 2} {
    error "scan_stitch: chain $chain has [llength $members] flops"
  }
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [first_stage [lindex $members $last] $clock]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: every flop of chain $chain takes a signal from another clock"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The port's buffer now takes the last flop; the tie cell that fed it goes when unused
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
}
global_connect

save_stage scan_stitch
