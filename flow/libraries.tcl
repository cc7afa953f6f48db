# Timing views and wire values, read by every stage
set platform $::env(PLATFORM_DIR)
set stage_started [clock milliseconds]
set vt_flavours {R L SL}

# Corners
# The stages up to detailed placement time the slow corner alone. Those from
# the clock tree on set timing_corners to {slow fast} before they source this file.
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    }
  }
  # The SRAM has a typical view only, which stands for it at every corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

proc read_cell_lefs {} {
  global platform vt_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
}

# Cells that repair may not use: flops without a scan twin, latches, and the
# small xp and x1p cells that the platform leaves out against congestion
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Constraints for the stages behind the clock tree. Port budgets now count from
# the registers' mean clock arrival. scan_en is left free, so that the shift
# paths from QN to SI get their hold repair. Its own setup is cut, because in
# function it is held at 0 and in shift the clock is ten times slower.
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# check_setup, less the input ports that drive nothing. Once their delays name
# a reference pin it lists them as unconstrained endpoints; sign-off passes
# them by, and so does this check.
proc check_constraints {file} {
  check_setup -verbose > $file
  set found [open $file]
  set lines [split [string trim [read $found]] "\n"]
  close $found
  set block [ord::get_db_block]
  set left {}
  foreach line $lines {
    set name [string trim $line]
    if {[string match "  *" $line] && [set port [$block findBTerm $name]] ne "NULL"} {
      if {[$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
    }
    lappend left $line
  }
  if {[llength [lsearch -all -inline -glob $left "  *"]]} {
    error "the constraints leave gaps (check_setup):\n[join $left \n]"
  }
}

# Every stage ends here: database, DEF for the open tools, netlist for checks
proc save_stage {name} {
  set folder $::env(FLOW_BUILD)
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
}

# Figures of a stage from the clock tree on: cells without taps and fill, the
# utilization as sign-off counts it (taps and macros in), setup at the slow
# corner, hold at both, then the stage's own figures and its run time
proc write_summary {name {figures {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    switch [$master getType] {
      CORE_SPACER {}
      CORE_WELLTAP {
        set used_area [expr {$used_area + $area}]
      }
      default {
        set used_area [expr {$used_area + $area}]
        if {![$master isBlock]} {
          incr cells
          set cell_area [expr {$cell_area + $area}]
          regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
          dict incr flavours $vt
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set summary [open $::env(FLOW_BUILD)/$name.summary.txt w]
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "utilization_pct [format %.1f [expr {100 * $used_area / $core_area}]]"
  puts $summary "slvt_share_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]]"
  puts $summary "setup_worst_slack_ps [format %.1f [worst_slack -max -scene slow]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max -scene slow]]"
  puts $summary "hold_worst_slack_ps [format %.1f [worst_slack -min -scene fast]]"
  puts $summary "hold_worst_slack_slow_ps [format %.1f [worst_slack -min -scene slow]]"
  dict for {figure value} $figures {
    puts $summary "$figure $value"
  }
  puts $summary "run_time_s [format %.0f [expr {([clock milliseconds] - $::stage_started) / 1000.0}]]"
  close $summary
}
