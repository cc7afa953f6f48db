# Power of the routed layout at the typical corner, cell by cell along the clock trees
set platform $::env(PLATFORM_DIR)

# Typical corner
define_corners typical
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report "wires $::env(PARASITICS)"

# Clock trees
# Each clock net is followed from its port. A cell whose every output carries
# a clock belongs to the tree, as report_power counts it in its clock group;
# any other cell on a clock net is a sink. The tree cells' power includes the
# switching of the nets they drive, wire and sink pins.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set port [$block findBTerm $name]
    set net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    puts $report [format "port %s %s %.3f %.3f" $name [$net getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend queue $net $name
  }
}

set tree {}
set sinks {}
set nets {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net driver]
  set loads 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    incr loads
    set inst [$load getInst]
    set name [$inst getName]
    set outputs {}
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$pin isInputSignal]} {
        incr inputs
      }
    }
    set clocked [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
      if {![sta::is_clock [sta::find_pin "$name/[[$pin getMTerm] getName]"]]} {
        set clocked 0
      }
    }
    if {!$clocked} {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      puts $report "sink $name [[$inst getMaster] getName] $kind [[$load getMTerm] getName] [$net getName]"
      dict set sinks $name 1
      continue
    }
    if {[dict exists $tree $name]} {
      error "clock_branch_power: $name is reached twice"
    }
    dict set tree $name 1
    lassign [$inst getLocation] x y
    foreach pin $outputs {
      set output [$pin getNet]
      puts $report [format "cell %s %s %d %.3f %.3f %s %s %s" $name [[$inst getMaster] getName] $inputs \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$load getMTerm] getName] [$net getName] [$output getName]]
      lappend queue $output $name
    }
  }
  dict set nets [$net getName] [list $driver $loads]
}

# Registers and macros of the design, found apart from the trees; all_registers
# counts the macros too
puts $report "registers [llength [all_registers -cells]]"
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts $report "macros $macros"

# Routed length and capacitance of the tree's nets (um, fF)
set lengths $::env(CLOCK_TREE_REPORT).lengths
report_wire_length -net [dict keys $nets] -detailed_route -file $lengths
set routed {}
set found [open $lengths]
foreach line [split [read $found] \n] {
  if {[llength $line] == 4 && [lindex $line 0] eq "drt:"} {
    dict set routed [lindex $line 1] [lindex $line 2]
  }
}
close $found
dict for {net entry} $nets {
  lassign $entry driver loads
  if {![dict exists $routed $net]} {
    error "clock_branch_power: no routed length for $net"
  }
  with_output_to_variable text [list report_net -digits 6 $net]
  set caps {}
  foreach kind {Pin Wire} {
    # A range is the rise and the fall capacitance; the larger is kept
    if {![regexp -line "$kind capacitance: +(\[0-9.\]+)(-(\[0-9.\]+))?\$" $text -> low -> high]} {
      error "clock_branch_power: no [string tolower $kind] capacitance for $net"
    }
    lappend caps [expr {$high eq "" ? $low : max($low, $high)}]
  }
  puts $report "net $net $driver [dict get $routed $net] [join $caps] $loads"
}

# Windows
# Groups as report_power gives them, then each tree cell's and each sink's
# internal, switching and leakage power (W)
set scene [sta::cmd_scene]
foreach {window saif} $::env(POWER_WINDOWS) {
  read_saif -scope $::env(SAIF_SCOPE) $saif
  puts $report "window $window $saif"
  with_output_to_variable text {report_activity_annotation}
  set annotated 0
  set pins 0
  foreach {-> origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
    incr pins $count
    if {$origin ne "unannotated"} {
      incr annotated $count
    }
  }
  puts $report "annotated $window $annotated $pins"
  with_output_to_variable text {report_power -digits 6}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      puts $report "group $window $group $internal $switching $leakage $total"
    }
  }
  foreach name [concat [dict keys $tree] [dict keys $sinks]] {
    lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage
    puts $report "power $window $name $internal $switching $leakage"
  }
}
close $report
