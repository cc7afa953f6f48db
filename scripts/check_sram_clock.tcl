# SRAM clock lead over the registers' mean clock arrival, at the slow and fast corners

# Window in ps, per corner: least and greatest lead ({} for no upper bound)
set sram_lead_window {slow {100 150} fast {45 {}}}

# Midway between the early and the late arrival of the rising clock edge, as
# sign-off takes it for the mean
proc clock_arrival_at {pin clock scene {stopped error}} {
  # OpenROAD's with_output_to_variable does not catch this report
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    if {$stopped eq "skip"} {
      return ""
    }
    error "check_sram_clock: no rising edge of $clock reaches [get_full_name $pin] at $scene"
  }
  expr {($early + $late) / 2}
}

# Clock pins of the registers that the clock's rising edge reaches. Macros and
# clock gates are left out, as the sign-off's mean leaves them out.
proc register_clock_pins {clock} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 1
    }
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $macros [get_full_name $cell]]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]/clk
    }
  }
  return [lmap name [lsort $names] {get_pins $name}]
}

# {scene {mean ps earliest latest} ...} of the clock's registers
proc register_arrivals {clock scenes} {
  set pins [register_clock_pins $clock]
  set found {}
  # The spare flops' gate has its enable tied low, so with scan_en at 0
  # no edge reaches them, and they stay out of the mean.
  foreach scene $scenes {
    set times {}
    foreach pin $pins {
      set time [clock_arrival_at $pin $clock $scene skip]
      if {$time ne ""} {
        lappend times $time
      } elseif {![string match spare_* [get_full_name [$pin instance]]]} {
        error "check_sram_clock: no rising edge of $clock reaches [get_full_name $pin] at $scene"
      }
    }
    dict set found $scene [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $found
}

# {scene {sram lead ...} ...}
proc sram_clock_leads {scenes} {
  set found {}
  with_output_to_variable text {report_worst_slack -max}
  set registers [register_arrivals clk $scenes]
  foreach scene $scenes {
    set mean [lindex [dict get $registers $scene] 0]
    foreach pin [sram_clock_pins] {
      dict set found $scene [get_full_name $pin] [expr {$mean - [clock_arrival_at $pin clk $scene]}]
    }
  }
  return $found
}

# Writes the table to the file and returns the leads outside the window
proc check_sram_clock {file} {
  global sram_lead_window
  set scenes [dict keys $sram_lead_window]
  # OpenROAD reports no arrival before the timing is brought up to date
  with_output_to_variable text {report_worst_slack -max}
  set registers [register_arrivals clk $scenes]
  set out [open $file w]
  puts $out [format "%-6s %-10s %9s %9s %9s  %s" corner pin arrival mean lead window]
  set outside {}
  foreach scene $scenes {
    lassign [dict get $registers $scene] mean earliest latest
    lassign [dict get $sram_lead_window $scene] low high
    set window [expr {$high eq "" ? "at least $low" : "$low to $high"}]
    foreach pin [sram_clock_pins] {
      set arrival [clock_arrival_at $pin clk $scene]
      set lead [expr {$mean - $arrival}]
      set name [get_full_name $pin]
      puts $out [format "%-6s %-10s %9.1f %9.1f %9.1f  %s" $scene $name $arrival $mean $lead $window]
      if {$lead < $low || ($high ne "" && $lead > $high)} {
        lappend outside [format "%s %s %.1f ps" $scene $name $lead]
      }
    }
    puts $out [format "%-6s %-10s %9.1f %9.1f %9s  registers from %.1f to %.1f ps" $scene registers $mean $mean - $earliest $latest]
  }
  puts $out [expr {[llength $outside] ? "FAIL: [llength $outside] leads outside the window" : "PASS: every lead within the window"}]
  close $out
  return $outside
}

# On its own, the script reads a layout (LAYOUT_DEF), times it with extracted
# wires if it is routed and estimated ones if not, and fails outside the window.
if {[info exists ::env(LAYOUT_DEF)]} {
  set timing_corners {slow fast}
  source $::env(FLOW_DIR)/libraries.tcl
  read_cell_lefs
  read_def $::env(LAYOUT_DEF)

  # Wires ahead of the constraints, as sign-off reads them
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set_cut_resistances
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(SRAM_CLOCK_REPORT)].spef
    write_spef $spef
    foreach corner $timing_corners {
      read_spef -corner $corner $spef
    }
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  set outside [check_sram_clock $::env(SRAM_CLOCK_REPORT)]
  puts [exec cat $::env(SRAM_CLOCK_REPORT)]
  if {[llength $outside]} {
    error "check_sram_clock: [llength $outside] SRAM clock leads outside the window: [lrange $outside 0 5]"
  }
}
