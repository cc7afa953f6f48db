# Clock tree

set port_buffer BUFx4_ASAP7_75t_R

# Register trees of clk and hclk (ps). Regular-Vt buffers only, so that the
# tree slows down with the registers from corner to corner.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30
set clock_max_slew 60
# Estimates price clock wires as M5; trunks go on M4 to M7
set clock_wire_layer M5
set clock_layers M4-M7

# SRAM branch from the clk port: a repeated line to each column, a buffer at the
# middle SRAM's clock pin height, and one buffer beside each clock pin
set sram_line_buffer BUFx12f_ASAP7_75t_R
set sram_column_buffer BUFx16f_ASAP7_75t_R
set sram_leaf_buffer BUFx16f_ASAP7_75t_R
# The middle SRAM's pin sits by the column buffer; a smaller leaf there waits
# for the outer two, which lie 90 um away
set sram_middle_leaf_buffer BUFx8_ASAP7_75t_R
# Repeaters every 50 um: with 100 um, the unrepeated wire made up so much of
# the branch that its delay scaled less from corner to corner than the
# register tree's, and the routed leads spread over 15 ps (run P11); at
# 50 um they spread over 6 ps at SS and 10 ps at FF (run P13)
set sram_line_step 50.0
set sram_branch_layers M6-M7
set sram_branch_width {M1:M5 *1 M6:M7 *2 M8:Pad *1}
set sram_branch_spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
# Delay stages at the root of the branch, or of the register tree, leave the
# most margin to the SRAM clock window. Estimates on the placement see the
# SRAM clocks further ahead than OpenROAD does on the extracted layout, by
# about these amounts at each corner (ps; 24 to 29 at SS and 17 to 22 at FF
# in run P13, the mean taken)
set clock_delay_buffer BUFx4_ASAP7_75t_R
set sram_estimate_bias {slow 27 fast 20}
set sram_delay_most 12

# Repair behind the tree (ps)
# Setup is repaired up to 30 ps. With the lanes built apart in synthesis, their
# multiplier stage left routing at +23.6 ps with a margin of 0 (layout P36),
# under the +25 ps that sign-off is to keep; with 30 it left at +46.1 ps for
# 101 more cells (layout P37).
set setup_margin 30
set hold_margin 15
