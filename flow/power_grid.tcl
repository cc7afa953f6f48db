# Power grid: rails, straps over the SRAMs, and the M8/M9 mesh that carries the pins
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/power_grid.tcl

read_db $::env(FLOW_BUILD)/scan_swap.odb
read_constraints
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAMs
# Their supply bars run across the whole macro on M4; the core grid's M5 straps
# pass over them, and this grid only adds the vias between the two.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $::env(FLOW_BUILD)/power_grid.failed_vias.txt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_BUILD)/power_grid.$net.errors.txt
}

save_stage power_grid
