# Spare cells

# One group: function, master, count, and the tie that its inputs take
set spare_group {
  inv   INVx1_ASAP7_75t_R   2 low
  buf   BUFx2_ASAP7_75t_R   2 low
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2  NOR2x1_ASAP7_75t_R  2 low
  and2  AND2x2_ASAP7_75t_R  1 high
  or2   OR2x2_ASAP7_75t_R   1 low
  aoi22 AOI22x1_ASAP7_75t_R 1 high
  oai22 OAI22x1_ASAP7_75t_R 1 low
  xor2  XOR2x1_ASAP7_75t_R  1 low
  ao22  AO22x1_ASAP7_75t_R  1 high
  dff   SDFHx1_ASAP7_75t_R  2 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_clock_gate_master ICGx1_ASAP7_75t_R
set spare_enable_flop SDFHx1_ASAP7_75t_R

# Logic band between the SRAM columns, in um
set spare_band_x {37.422 195.858}

# Diamond lattice: centres 19.5 um apart in x and y on a checkerboard, from
# an origin inside the band's south-west corner. A centre whose diamond
# reaches the band is kept and clamped inside it. Every point of the band is
# then within 19.6 um of a centre, which leaves 5 um for legalizing.
set spare_lattice_step 19.5
set spare_lattice_origin {4.0 15.0}
set spare_lattice_inset 2.0

# Control units: register name prefix and groups at its register centroid
set spare_units {
  u_ahb_regs          2
  u_reg_bridge        2
  u_ingest.u_receiver 3
  u_chain_rx          3
  u_sequencer         3
  u_chain_tx          3
}
# Groups at one centroid stand apart by these offsets, in um
set spare_unit_offsets {{-4 -2} {4 -2} {0 3}}

# Distance rules of check-spares, Manhattan, in um
set spare_reach 25.0
set spare_lattice_reach 20.0
set spare_unit_groups 4
