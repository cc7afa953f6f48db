# Global placement
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl

read_db $::env(FLOW_BUILD)/power_grid.odb
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage global_place
