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
# the register nearest the registers' mean clock arrival, which the SDC finds
# as it is read. Sign-off reads its extracted wires first, so the wires given
# (a command that estimates or reads them) go in first here too. Read on bare
# pins instead, the budgets at FF on layout P29 counted from a register 4 ps
# late, and the flow saw port hold paths that much better than sign-off did.
# scan_en is left free, so that the shift paths from QN to SI get their hold
# repair. Its own setup is cut, because in function it is held at 0 and in
# shift the clock is ten times slower.
proc read_clocked_constraints {wires} {
  set ::clock_tree_built 1
  source $::platform/setRC.tcl
  uplevel #0 $wires
  read_sdc $::env(SDC)
  set_dont_use $::dont_use_cells
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Cut resistances
# The technology LEF gives no cut resistance, so OpenRCX would take every via
# as a short. Each cut layer gets the kit's own value from its wire settings,
# in ohms a cut, as the router's estimates and sign-off's extraction take it.
# V0 lies below the lowest routing layer and the cuts above M7 carry supplies
# only, so those that the kit leaves out stay at 0. Returns layer and ohms.
proc set_cut_resistances {} {
  set found [open $::platform/setRC.tcl]
  set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $found]]
  close $found
  if {![llength $vias]} {
    error "no via resistance in $::platform/setRC.tcl"
  }
  set tech [ord::get_db_tech]
  set set {}
  foreach {line layer resistance} $vias {
    set ohms [expr {[sta::resistance_ui_sta $resistance]}]
    [$tech findLayer $layer] setResistance $ohms
    lappend set $layer $ohms
  }
  return $set
}

# Extracted wires of a routed stage, made as the hand-off SPEF is: OpenRCX with
# the kit's cut resistances, in a session of its own, from the stage's DEF.
# The router's own extraction gave data nets about a fifth more capacitance
# than sign-off's on layout P29, so the repairs now read sign-off's wires.
proc extract_stage {name} {
  set folder $::env(FLOW_BUILD)
  set ::env(LAYOUT_DEF) $folder/$name.def
  set ::env(EXTRACTION_CORNER) slow
  set ::env(EXTRACTION_MODEL) 0
  set ::env(SPEF) $folder/$name.spef
  set ::env(SPEF_RECORD) $folder/$name.spef.txt
  if {[catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) \
                $::env(FLOW_DIR)/../scripts/extract_spef.tcl > $folder/$name.extract.log 2>@1} message]} {
    error "$name: extraction failed ($folder/$name.extract.log): $message"
  }
  read_spef $folder/$name.spef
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
