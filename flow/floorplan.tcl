# Floorplan: outline, SRAM columns, keep-outs, rows and taps, pins
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl

read_cell_lefs
read_verilog $::env(NETLIST)
link_design dalby_svd
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $tap_cell] getSite]

# Outline from the measured area
# Each flop is counted at the size of the scan flop that replaces it after this stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width * $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core at %.0f%% %.3f x %.3f um" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $sized_width $sized_height]

# The outline is frozen; the netlist only tells how full it starts
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "floorplan: frozen core %.3f x %.3f um, starting at %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# West column MY and east column R0, so that the pin edges face the centre. Each
# column runs from the core's top edge to its bottom edge, the working bank midway.
proc find_macro {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$prefix\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $prefix"
  }
  return [lindex $found 0]
}

set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_margin_x + $core_width}]
set core_ury [expr {$core_margin_y + $core_height}]
set sram [[find_macro [lindex $macro_west 0]] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set gap [expr {($core_height - 3 * $sram_height) / 2}]
if {$gap < $macro_gap_min} {
  error [format "floorplan: %.2f um between SRAMs in a column, less than %.2f" $gap $macro_gap_min]
}
# An SRAM's pins lie on M4 tracks only where it stands a whole number of
# M4 pitches above the bottom one, so each height is a multiple of the rows
# that span a whole number of both.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set m4_pitch_dbu [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitchY]
set row_step [expr {$m4_pitch_dbu / [gcd $row_dbu $m4_pitch_dbu]}]
set rows_top [expr {$row_step * floor(($core_height - $sram_height) / $row_height / $row_step)}]
set rows_middle [expr {$row_step * round(($core_height - $sram_height) / 2 / $row_height / $row_step)}]
set heights [list [expr {$core_lly + $rows_top * $row_height}] [expr {$core_lly + $rows_middle * $row_height}] $core_lly]

foreach name $macro_west y $heights {
  place_macro -macro_name [[find_macro $name] getName] -location [list $core_llx $y] -orientation MY -exact
}
set east_x [expr {floor(($core_urx - $sram_width) * 1000) / 1000.0}]
foreach name $macro_east y $heights {
  place_macro -macro_name [[find_macro $name] getName] -location [list $east_x $y] -orientation R0 -exact
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Crossbar region
# The crossbar's wiring sets the congestion, so the centre of the band between
# the columns is held to a lower cell density.
set band_llx [expr {$core_llx + $sram_width + $macro_halo}]
set band_urx [expr {$east_x - $macro_halo}]
set band_width [expr {$band_urx - $band_llx}]
set centre_x [expr {($band_llx + $band_urx) / 2}]
set centre_y [expr {($core_lly + $core_ury) / 2}]
set half_width [expr {$band_width * $crossbar_width_share / 2}]
set half_height [expr {$core_height * $crossbar_height_share / 2}]
create_blockage -region [list [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
                              [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]] \
  -max_density $crossbar_density

# Chain pins
# cin_* on the west edge and cout_* on the east edge stand at the same heights,
# bit for bit, so that two nodes abut. They are centred on u_cq and u_vs.
set cin_pins {}
set cout_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend cin_pins "cin_data\[$bit\]"
  lappend cout_pins "cout_data\[$bit\]"
}
lappend cin_pins cin_valid cin_last
lappend cout_pins cout_valid cout_last
for {set bit 0} {$bit < 8} {incr bit} {
  lappend cin_pins "cin_tag\[$bit\]"
  lappend cout_pins "cout_tag\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend cin_pins "cin_exp\[$bit\]"
  lappend cout_pins "cout_exp\[$bit\]"
}
lappend cin_pins cin_ready
lappend cout_pins cout_ready

set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set track_pitch [expr {[$layer getPitchY] / double($dbu)}]
set track_offset [expr {[$layer getOffsetY] / double($dbu)}]
set step [expr {$chain_pin_tracks * $track_pitch}]
set span [expr {([llength $cin_pins] - 1) * $step}]
set first [expr {$core_lly + $sram_height / 2 - $span / 2}]
set first [expr {$track_offset + ceil(($first - $track_offset) / $track_pitch) * $track_pitch}]
foreach west $cin_pins east $cout_pins {
  place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $first] -force_to_die_boundary
  place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $die_width $first] -force_to_die_boundary
  set first [expr {$first + $step}]
}

# Clock pins at the south centre
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set track_pitch [expr {[$layer getPitchX] / double($dbu)}]
set track_offset [expr {[$layer getOffsetX] / double($dbu)}]
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name hclk -layer $pin_layer_vertical -location [list [expr {$middle + 8 * $track_pitch}] 0] -force_to_die_boundary

# Other pins from the pin table
# The channel, bus, reset and test pins keep the positions that release 1.0
# gave them, because the chip's top is routed to them. The table was written
# from that layout by scripts/pin_table.py.
source $::env(FLOW_DIR)/settings/pins.tcl
foreach row $pin_table {
  lassign $row name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] pins have no place, such as [lindex $unplaced 0]"
}

save_stage floorplan
