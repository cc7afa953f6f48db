# dalby_svd_eco1: the node with ECO 1 (input accounting counters); its bars equal the node's, from its specification
kind = "block"
kit = "asap7"

# planned synthesized cells at 4 lanes, about twice the requirements'
# estimate of 50,000 placed cells (specification, section Planned size)
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at its full access rate, for the drop analysis
[power.macro_mw]
fakeram7_64x256 = 3.0

# core clock and bus clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

# scan shift drives every clock port at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# channel input, from the channel estimator across the die
[[timing.port]]
name = ["ch_tdata", "ch_tvalid", "ch_tlast", "ch_tuser", "ch_tready"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# chain ports, to the abutting nodes
[[timing.port]]
name = ["cin_data", "cin_valid", "cin_last", "cin_tag", "cin_exp", "cin_ready",
        "cout_data", "cout_valid", "cout_last", "cout_tag", "cout_exp", "cout_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite slave and its interrupt, on hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
        "hreadyout", "hrdata", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# remaining ports in functional mode: clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_group_cycles"
max = 6144

[[goal]]
figure = "bench_max_merge_cycles"
max = 640

# die area frozen with the RTL, from 46% starting utilization; the outline
# is drawn on the track grid so that nodes abut
[[goal]]
figure = "die_area_um2"
min = 54167.0
max = 54169.0
