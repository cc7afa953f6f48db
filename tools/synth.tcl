# Synthesis of dalby_svd at the slow corner
# Environment: PLATFORM_DIR, RTL_LIST (one source a line), SDC, OUT (result folder), FLOW_THREADS

set platform $::env(PLATFORM_DIR)
set out $::env(OUT)
set_thread_count $::env(FLOW_THREADS)

# Libraries, slow corner; the SRAM's Liberty goes last because the first sets the units
foreach vt {R L} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set name [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $name] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Cells
# Every flop must have a scan twin with the same output, so only DFFHQN (QN only,
# like SDFH) may be used: no Q-output, falling-edge, set/reset flops or latches.
# Scan flops come in after the floorplan. Clock gates come only from our wrapper,
# since no gating is asked for. The small xp and x1p cells are left out as the
# platform does, against congestion.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and their polarity, so that the sign-off's register
# comparison and the equivalence check see every register of the RTL.
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Lanes
# Each lane is built once, apart, for its own paths, and the netlist is written
# flat with the same names. Built inside the whole design, the lanes of release
# 1.1 took a final adder made for speed (about 1,790 cells a lane against 680)
# that their own paths do not need: the timing of the rotation unit steered it,
# and with its paths left out the lanes came back to about 6,000 cells. The rest
# of the design is then built against a timing of the whole, which left the
# read ports' select slower at placement (run P34).
set_keep_hierarchy -ports cmac_lane

# Design
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top dalby_svd {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
# High effort: with the rotation unit of release 1.1 the medium build missed the
# clock by 74 ps in a lane and grew the lanes by a fifth; the high build has
# 1,824 fewer cells and misses by 30 ps, on the bus reset's synchronizer path.
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist -flat $out/dalby_svd.v
