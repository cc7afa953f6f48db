# dalby_svd, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays carry twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Test ports
# Shift mode: every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Ports on clk
# The tester drives and samples every port within 20% of the 10 ns shift cycle.
set core_in [get_ports {ch_tdata[*] ch_tvalid ch_tlast ch_tuser[*] cin_data[*] cin_valid cin_last cin_tag[*] cin_exp[*] cout_ready
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_out [get_ports {ch_tready cin_ready cout_data[*] cout_valid cout_last cout_tag[*] cout_exp[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ports on hclk
set bus_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[8]}]
set bus_out [get_ports {hreadyout hrdata[*] hresp irq scan_out[8]}]
set_input_delay {*}$bus -max 2000 $bus_in
set_input_delay {*}$bus -min 0 $bus_in
set_output_delay {*}$bus -max 2000 $bus_out
set_output_delay {*}$bus -min 0 $bus_out

# Asynchronous reset
# rst_n is asynchronous and only feeds the two reset synchronizers, so past its
# port budget it is bounded by one shift period and has no hold check. No register
# launches it, so its budget counts from the clock port's edge and not from
# the registers' mean arrival: under set_max_delay -ignore_clock_latency a
# budget on the mean arrival carries the tree's insertion delay into the path,
# and the bound would shrink by each picosecond that the tree grows.
set_input_delay -clock clk -max 2000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The two shift clocks come from the tester without a fixed phase; what still
# crosses in this mode is bounded by one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
