# Scan

# Chains 0 to 7 share the clk flops within one flop of each other; chain 8 takes every hclk flop
set core_chains 8
set bus_chain 8
# Plain flop and its scan twin: the twin adds SE and SI and keeps D, CLK and QN
set plain_flop {^DFFHQNx([123])_ASAP7_75t_(\w+)$}
set scan_flop SDFHx%s_ASAP7_75t_%s
set scan_out_buffer BUFx2_ASAP7_75t_R
