# Power of the routed layout at the typical corner, for each window's switching activity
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

if {$::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
  set wires "extracted ($::env(PARASITICS))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Windows
# Each line: window, then mW of the standard cells (total, sequential,
# combinational, clock), of the macros, and the share of annotated pins.
set report [open $::env(POWER_REPORT) w]
puts $report "wires $wires"
foreach {window saif} $::env(POWER_WINDOWS) {
  read_saif -scope $::env(SAIF_SCOPE) $saif
  with_output_to_variable annotation {report_activity_annotation}
  set annotated 0
  set pins 0
  foreach {-> origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$origin ne "unannotated"} {
      incr annotated $count
    }
  }
  if {$pins == 0} {
    error "window_power: no annotation count for $window:\n$annotation"
  }
  report_power -digits 6 > $::env(POWER_REPORT).$window
  set groups [dict create]
  set found [open $::env(POWER_REPORT).$window]
  foreach line [split [read $found] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [expr {$total * 1e3}]
    }
  }
  close $found
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "window_power: report_power gave no $group line for $window"
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts $report [format "%s %.4f %.4f %.4f %.4f %.4f %.4f" $window $cells \
    [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
    [dict get $groups Macro] [expr {double($annotated) / $pins}]]
}
close $report
