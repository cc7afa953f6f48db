# Registers whose next state ECO 1 changes in ways that random patterns seldom
# reach: the bus side's address decode now takes haddr[5], so a transfer in
# the new range 0x020 to 0x03C decides them. scripts/eco_cones.py finds the
# other changed registers by simulation.
u_ahb_regs.core_read*
u_ahb_regs.core_index*
u_ahb_regs.captured*
u_ahb_regs.hold_count*
u_ahb_regs.read_req*
u_ahb_regs.write_phase*
u_ahb_regs.ctrl_wait*
u_ahb_regs.error_first*
