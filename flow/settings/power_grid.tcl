# Power grid (um)

# Rails along the rows on M1 and M2
set rail_width 0.018

# Straps: width, spacing between the VSS and VDD strap of a pair, pitch of the pairs, offset
# M5 runs upright and crosses the SRAMs' M4 supply bars.
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
# The M8 straps lie in the gaps between the M6 pairs, so that the via stacks from M5 up
# to M8 never pass an M6 strap of the other net: VSS over one gap, VDD over the next.
# M7 straps under the M9 ones carry the M6 straps up to M8. A via stack from M5
# straight to M8 leaves M6 landing pads as tall as the M8 strap is wide, and
# those break the deck's 640 nm width limit on M6 and its V7 enclosure rule.
set strap_m7 {0.544 3.8 21.6 2.5}
set strap_m8 {1.6 3.8 21.6 2.5}
set strap_m9 {1.6 3.8 21.6 2.5}

# Via pitches that pdngen would otherwise set too close for the deck
set cut_pitch_m6_m8 0.078
set cut_pitch_m8_m9 0.114

# Wire resistance of the mesh layers, which the platform leaves out (kOhm/um)
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3
