# Worst setup and hold slack at every timing endpoint of the routed layout, in
# one mode (ENDPOINT_MODE) and at each loaded corner, as a TSV (ENDPOINT_SLACKS)

set mode $::env(ENDPOINT_MODE)
set loading $::env(ENDPOINT_LOADING)
set corner_names {slow SS fast FF}

# Flow loading
# As the final stage times the layout: both corners in one session, the wires
# read ahead of the constraints, and one SPEF read for every corner.
# PARASITICS may instead pair each corner with a file of its own.
if {$loading eq "flow"} {
  set timing_corners {slow fast}
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $::env(LAYOUT_ODB)
  if {[llength $::env(PARASITICS)] == 1} {
    set wires [list read_spef $::env(PARASITICS)]
  } else {
    set wires {}
    dict for {corner file} $::env(PARASITICS) {
      append wires [list read_spef -corner $corner $file] \n
    }
  }
  if {$mode eq "func"} {
    read_clocked_constraints $wires
  } else {
    set ::clock_tree_built 1
    source $platform/setRC.tcl
    eval $wires
    read_constraints
    set_propagated_clock [all_clocks]
  }

# Sign-off loading
# One corner from the DEF, its SPEF read ahead of the constraints, the clock
# gates open in shift mode
} elseif {$loading eq "signoff"} {
  set ::env(CLOCK_GATES_OPEN) [expr {$mode eq "shift"}]
  source [file dirname [info script]]/extracted_timing.tcl
  read_mode_constraints $::env(SDC)
} else {
  error "endpoint_slacks: ENDPOINT_LOADING must be flow or signoff, not $loading"
}

# Port budgets' reference registers
# The SDC leaves the words of at_mean_arrival in core and bus.
foreach name {core bus} {
  if {![info exists ::$name]} {
    error "endpoint_slacks: the SDC set no \$$name"
  }
  set words [set ::$name]
  set at [lsearch -exact $words -reference_pin]
  set reference [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
  puts "endpoint_slacks: reference [lindex $words 1] $reference"
}

# The timer's default path group of a path end
proc path_group {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  get_name [$end target_clk]
}

# Worst path to each end
# An end that two path groups capture (clk and hclk, or a max delay) is kept
# at its worst.
set worst {}
foreach corner $timing_corners {
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [$end pin]
      set start [get_property $end startpoint]
      set slack [expr {[$end slack] * 1e12}]
      set key [list [get_full_name $pin] [dict get $corner_names $corner] $side]
      if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] <= $slack} continue
      set port -
      if {[$start is_top_level_port]} {
        set port input
      }
      if {[$pin is_top_level_port]} {
        set port [expr {$port eq "input" ? "through" : "output"}]
      }
      dict set worst $key [list $slack [get_full_name $start] $port [$end check_role] [path_group $end]]
    }
    puts "endpoint_slacks: $corner $side [llength $ends] path ends"
  }
}
if {![dict size $worst]} {
  error "endpoint_slacks: no timed endpoint"
}

set table [open $::env(ENDPOINT_SLACKS) w]
puts $table "endpoint\tcorner\tpath_delay\tslack_ps\tstartpoint\tport\trole\tpath_group"
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $key] slack start port role group
  puts $table [join [list {*}$key [format %.3f $slack] $start $port $role $group] \t]
}
close $table
puts "endpoint_slacks: [dict size $worst] rows in $::env(ENDPOINT_SLACKS) ($loading loading, $mode)"
