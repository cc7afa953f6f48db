# Worst slack at every port of the routed block under one SDC (CHECKED_SDC)

source [file dirname [info script]]/extracted_timing.tcl
read_mode_constraints $::env(CHECKED_SDC)
write_port_slacks $::env(PORT_SLACKS)
puts "port_slacks: $::env(PORT_SLACKS) under [file tail $::env(CHECKED_SDC)]"
