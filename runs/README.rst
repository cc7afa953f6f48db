====
Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner (SS, 0.63 V, 100 C) unless a column says otherwise; placed timing
uses ideal clocks and wires estimated from placement. The record of each run
is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 744cb10 (working copy)
     - detailed placement
     - 99,213 and 4,682 taps
     - -6.8
     - -6.8
     - -8.5 (no hold repair yet)
     - not routed
     - not routed
     - 13,142 and 9,337 of SRAMs
     - ``p1_first_placement.rst``
   * - P2
     - 35f66e1
     - detailed placement
     - 100,263 and 4,696 taps
     - -5.8
     - -12.6
     - -8.5 (no hold repair yet)
     - not routed
     - not routed
     - 13,246 and 9,337 of SRAMs
     - ``p2_lane_and_rotation_timing.rst``
   * - P3
     - 35f66e1
     - routed, filled, GDS
     - 107,247
     - +11.5 (extracted)
     - 0
     - +11.0 at FF
     - 0
     - 0 router markers
     - 15,769
     - ``p3_clock_tree_and_route.rst``
   * - P4
     - 35f66e1
     - whole sign-off of P3
     - 107,247
     - +15.7 (sign-off)
     - 0
     - +10.8 at FF
     - 0
     - 242 deck markers in 2 rules
     - 15,769
     - ``p4_first_signoff.rst``
   * - P5
     - 35f66e1
     - routed, filled, GDS; deck only
     - 107,244
     - +14.3 (flow's extraction)
     - 0
     - +13.0 at FF
     - 0
     - 0 judged markers
     - 15,805
     - ``p5_power_grid_vias.rst``
   * - P6
     - 367fbd5
     - routed, filled, GDS
     - 107,153
     - +5.3 (flow's extraction)
     - 0
     - +9.2 at FF
     - 0
     - 0 router markers
     - 15,780
     - ``p6_clock_gates.rst``
   * - P7a
     - 35f66e1
     - whole sign-off of P5: FAIL (record row only)
     - 107,244
     - +15.3 (sign-off)
     - 0
     - +12.8 at FF
     - 0
     - 0 judged markers
     - 15,805
     - ``p7_signoffs_of_p5_and_p6.rst``
   * - P7b
     - 367fbd5
     - whole sign-off of P6: SIGNOFF PASS
     - 107,153
     - +21.8 (sign-off)
     - 0
     - +10.0 at FF
     - 0
     - 0 judged markers
     - 15,780
     - ``p7_signoffs_of_p5_and_p6.rst``
   * - P8
     - 367fbd5
     - routed, filled, GDS
     - 110,092
     - +16.0 (flow's extraction)
     - 0
     - +8.8 at FF
     - 0
     - 0 router markers
     - 16,045
     - ``p8_clock_gates_at_the_root.rst``
   * - P9
     - 367fbd5
     - whole sign-off of P8: SIGNOFF PASS
     - 110,092
     - +28.7 (sign-off)
     - 0
     - +10.4 at FF
     - 0
     - 0 judged markers
     - 16,045
     - ``p9_signoff_of_p8.rst``
   * - P10
     - 367fbd5
     - ``make signoff`` from a clean checkout of e38994d: SIGNOFF PASS, layout equal to P8
     - 110,092
     - +28.7 (sign-off)
     - 0
     - +10.4 at FF
     - 0
     - 0 judged markers
     - 16,045
     - ``p10_make_signoff_clean_checkout.rst``
   * - P11
     - 9a0dd00
     - routed, GDS; SRAM lead at FF 44.4 ps, under its bound
     - 108,722
     - +14.6 (flow's extraction)
     - 0
     - +11.2 at FF
     - 0
     - 0 router markers
     - 15,882
     - ``p11_outline_and_bus_timing.rst``
   * - P12
     - 9a0dd00
     - whole sign-off of P11: SIGNOFF PASS
     - 108,722
     - +22.9 (sign-off)
     - 0
     - +11.0 at FF
     - 0
     - 0 judged markers
     - 15,882
     - ``p11_outline_and_bus_timing.rst``
   * - P13
     - 9a0dd00
     - routed, GDS; SRAM leads inside the window (build not kept)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - ``p13_sram_branch_repeaters.rst``
   * - P14
     - 7443fcf
     - global route, stopped: rst_n path at -28.4 ps
     - not kept
     - -28.4 (global route)
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
     - ``p13_sram_branch_repeaters.rst``
   * - P15
     - 7443fcf
     - routed, GDS, ECO with nothing to repair
     - 108,080
     - +15.1 (flow's extraction)
     - 0
     - +5.2 at FF
     - 0
     - 0 router markers
     - 15,854
     - ``p15_final_layout_and_hold_margin.rst``
   * - P16
     - 7443fcf
     - whole sign-off of P15 from a clean clone of f6289d7: SIGNOFF PASS
     - 108,080
     - +28.1 (sign-off)
     - 0
     - +2.2 at FF
     - 0
     - 0 judged markers
     - 15,854
     - ``p15_final_layout_and_hold_margin.rst``
   * - P17
     - 7443fcf
     - routed, GDS, ECO repairing hold under 10 ps
     - 110,134
     - +15.0 (flow's extraction)
     - 0
     - +14.2 at FF
     - 0
     - 0 router markers
     - 16,013
     - ``p15_final_layout_and_hold_margin.rst``
   * - P18
     - 7443fcf
     - whole sign-off of P17 from a clean clone of 1dd7c05, recorded: SIGNOFF PASS
     - 110,134
     - +28.1 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 judged markers
     - 16,013
     - ``p15_final_layout_and_hold_margin.rst``
   * - P19
     - 7443fcf
     - ``--release`` on P17 at 7f8f815: SIGNOFF PASS, record within 2%
     - 110,134
     - +28.1 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 judged markers
     - 16,013
     - ``p19_release_1_0.rst``
   * - P20
     - 7443fcf
     - ``make signoff`` from a clean checkout of 7f8f815: SIGNOFF PASS, layout equal to P17
     - 110,134
     - +28.1 (sign-off)
     - 0
     - +14.1 at FF
     - 0
     - 0 judged markers
     - 16,013
     - ``p19_release_1_0.rst``
   * - P21
     - 7443fcf (1.0, clone of 9677a2c)
     - P17 rebuilt and measured: cells by stage, hold buffers by class
     - 110,134
     - +15.0 (flow's extraction)
     - 0
     - +14.2 at FF
     - 0
     - 0 router markers
     - 16,013
     - ``p21_release_1_0_measured.rst``
   * - P22
     - bf794df (1.1), at 29940eb
     - routed, GDS: rotation unit at interval two, new schedules
     - 104,374
     - +27.7 (flow's extraction)
     - 0
     - +11.1 at FF
     - 0
     - 0 router markers
     - 14,914
     - ``p22_release_1_1_layouts.rst``
   * - P23
     - bf794df, at 838279c
     - routed, GDS: synthesis at high effort
     - 100,841
     - +13.1 (flow's extraction)
     - 0
     - +10.9 at FF
     - 0
     - 0 router markers
     - 14,685
     - ``p22_release_1_1_layouts.rst``
   * - P24
     - bf794df, at b617ff4
     - routed, GDS: hold repair under the margin only, chains restitched by leaf
     - 99,400
     - +13.6 (flow's extraction)
     - 0
     - +15.1 at FF
     - 0
     - 0 router markers
     - 14,477
     - ``p22_release_1_1_layouts.rst``
   * - P25
     - bf794df, at 57e10cb
     - routed, GDS: release 1.1 layout (both changes)
     - 96,430
     - +26.4 (flow's extraction)
     - 0
     - +15.0 at FF
     - 0
     - 0 router markers
     - 14,339
     - ``p22_release_1_1_layouts.rst``
   * - P26
     - bf794df, at 57e10cb
     - whole sign-off of P25, recorded: SIGNOFF PASS, 28 checks
     - 96,430
     - +33.5 (sign-off)
     - 0
     - +13.4 at FF
     - 0
     - 0 judged markers
     - 14,339
     - ``p22_release_1_1_layouts.rst``
   * - P29
     - bf794df, at bc2e496
     - routed, GDS: P25 with the pins of release 1.0 from a table
     - 96,622
     - +24.9 (flow's extraction)
     - 0
     - +15.1 at FF
     - 0
     - 0 router markers
     - 14,329
     - ``p22_release_1_1_layouts.rst``
   * - P30
     - bf794df, at bc2e496
     - ``--release`` on P29: SIGNOFF PASS, 29 checks, record of P26 within 2%
     - 96,622
     - +30.2 (sign-off)
     - 0
     - +8.7 at FF
     - 0
     - 0 judged markers
     - 14,329
     - ``p22_release_1_1_layouts.rst``
   * - P31
     - bf794df, at bc2e496
     - ``make signoff`` from a clean checkout: layout equal to P29, own checks passed, stopped at a fault of the floorplan check
     - 96,622
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 14,329
     - ``p22_release_1_1_layouts.rst``
   * - P32
     - bf794df, at 357845d
     - ``make signoff`` from a clean checkout after the floorplan check's fix: layout equal to P29, own checks passed, SIGNOFF PASS, 29 checks
     - 96,622
     - +30.2 (sign-off)
     - 0
     - +8.7 at FF
     - 0
     - 0 judged markers
     - 14,329
     - ``p22_release_1_1_layouts.rst``
   * - P33
     - bf794df, at 357845d
     - timing of layout P29 against sign-off P30, end by end
     - 96,622
     - +24.9 (flow), +30.2 (sign-off)
     - 0
     - 15.1 at FF (flow), 8.7 (sign-off)
     - 0
     - not run
     - 14,329
     - ``p33_timing_correlation.rst``
   * - P34
     - 357845d, lane built apart in synthesis
     - detailed placement
     - 86,872 and 4,674 taps
     - -74.8
     - -1,525.6
     - -8.5 (no hold repair yet)
     - not routed
     - not routed
     - not measured
     - ``p34_lane_area.rst``
   * - P35
     - bf794df, at 7c347b1
     - routed, filled, GDS; the flow timed as sign-off times it; sign-off's slack check
     - 96,431
     - +33.0 (flow), +33.4 (sign-off)
     - 0
     - +15.0 at FF (flow), +14.8 (sign-off)
     - 0
     - 0 router markers
     - 14,307
     - ``p35_release_1_2_layouts.rst``
   * - P36
     - bf794df, at a66433c
     - routed, filled, GDS; lanes built apart in synthesis
     - 91,980
     - +23.6 (flow)
     - 0
     - +15.0 at FF (flow)
     - 0
     - 0 router markers
     - 13,791
     - ``p35_release_1_2_layouts.rst``
   * - P37
     - bf794df, at 1fbb5d1
     - routed, filled, GDS; setup repaired to 30 ps; the layout of release 1.2
     - 92,081
     - +46.1 (flow)
     - 0
     - +15.0 at FF (flow)
     - 0
     - 0 router markers
     - 13,806
     - ``p35_release_1_2_layouts.rst``
   * - P38
     - bf794df, at 3ed352a
     - whole sign-off of P37 with ``--record``: SIGNOFF PASS, 28 checks
     - 92,081
     - +46.3 (sign-off)
     - 0
     - +15.0 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,806
     - ``p35_release_1_2_layouts.rst``
   * - P39
     - bf794df, at fe94761
     - whole sign-off of P37 with ``--release``: SIGNOFF PASS, 29 checks, nothing open
     - 92,081
     - +46.3 (sign-off)
     - 0
     - +15.0 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,806
     - ``p35_release_1_2_layouts.rst``
   * - P40
     - bf794df, at 3ed352a
     - ``make signoff`` from a clean checkout: layout equal to P37, own checks passed, SIGNOFF PASS, 29 checks
     - 92,081
     - +46.3 (sign-off)
     - 0
     - +15.0 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,806
     - ``p35_release_1_2_layouts.rst``
   * - P41
     - bf794df, at 3ed352a
     - 14 more draws of sign-off's DRC on P37 (seeds 11 to 24): 374 of 576 windows with P38's, no judged marker
     - 92,081
     - not timed
     - 0
     - not timed
     - 0
     - 0 judged markers
     - 13,806
     - ``p35_release_1_2_layouts.rst``
   * - P42
     - 6e5c1a0 and earlier, ECO 1 on P37
     - seven trial ECO layouts (A to G): start cells sized and moved, setup
       short behind a held flip-flop, a swept input buffer, unescaped names,
       clock slew at the new counters
     - 92,681 to 92,756
     - -42.8 to +46.1 (flow)
     - 0 at best
     - -0.1 to +14.3 at FF
     - 0
     - 0 markers of the router
     - 13,897 to 13,903
     - ``p42_eco1.rst``
   * - P43
     - 6e5c1a0, ECO 1 on P37
     - the ECO's layout, to GDS: 862 cells added, 212 removed, none moved
     - 92,731
     - +46.1 (flow)
     - 0
     - +13.0 at FF, +30.1 at SS (flow)
     - 0
     - 0 markers of the router
     - 13,901
     - ``p42_eco1.rst``
   * - P44
     - 936c60b (record), at 6e5c1a0
     - ``signoff run signoff/dalby_svd_eco1.toml --record`` on P43: SIGNOFF
       PASS, 29 checks
     - 92,731
     - +46.3 (sign-off)
     - 0
     - +13.0 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,901
     - ``p42_eco1.rst``
   * - P45
     - 936c60b, at 6e5c1a0
     - ``signoff run signoff/dalby_svd_eco1.toml --release`` on P43: SIGNOFF
       PASS, 30 checks, every figure as recorded
     - 92,731
     - +46.3 (sign-off)
     - 0
     - +13.0 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,901
     - ``p42_eco1.rst``
   * - P46
     - 936c60b, clean checkout
     - ``make signoff``: release 1.2 rebuilt (final DEF of P37), own checks
       passed, SIGNOFF PASS with 29 checks; its ECO gave a layout other than
       P43, and the ECO's sign-off stopped on a full disk
     - 92,081
     - +46.3 (sign-off, release 1.2)
     - 0
     - +15.0 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,806
     - ``p42_eco1.rst``
   * - P47
     - d9b99f9, ECO 1 on P37
     - the ECO's layout with places in a fixed order, to GDS; rebuilt alike
       in a second checkout
     - 92,698
     - +46.1 (flow)
     - 0
     - +13.6 at FF, +30.2 at SS (flow)
     - 0
     - 0 markers of the router
     - 13,899
     - ``p42_eco1.rst``
   * - P48
     - 8d1ca15 (record), at d9b99f9
     - ``signoff run signoff/dalby_svd_eco1.toml --record`` on P47: SIGNOFF
       PASS, 29 checks
     - 92,698
     - +46.3 (sign-off)
     - 0
     - +13.6 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,899
     - ``p42_eco1.rst``
   * - P49
     - 8d1ca15, at d9b99f9
     - ``signoff run signoff/dalby_svd_eco1.toml --release`` on P47: SIGNOFF
       PASS, 30 checks, every figure as recorded
     - 92,698
     - +46.3 (sign-off)
     - 0
     - +13.6 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,899
     - ``p42_eco1.rst``
   * - P50
     - 93c3b6d, clean checkout
     - ``make signoff``: release 1.2 rebuilt (final DEF of P37), own checks
       passed; sign-off killed when memory ran out, the ECO part not reached
     - 92,081
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 13,806
     - ``p42_eco1.rst``
   * - P51
     - cb94649, clean checkout
     - ``make signoff``: release 1.2 rebuilt (final DEF of P37), SIGNOFF
       PASS, 29 checks; ECO 1 rebuilt (final DEF of P47), SIGNOFF PASS, 30
       checks, every figure as recorded; own checks passed on both
     - 92,698
     - +46.3 (sign-off)
     - 0
     - +13.6 at FF, +32.3 at SS
     - 0
     - 0 judged markers
     - 13,899
     - ``p42_eco1.rst``
   * - P52
     - 305ec79 (design and flow of 93c3b6d), working checkout
     - ``make final eco1-final`` on an empty build folder (final DEFs of
       P37 and P47), then twenty DRC draws on P47: no violation, 356 of
       474 changed windows checked
     - 92,698
     - +46.3 (sign-off, P48)
     - 0
     - +13.6 at FF, +32.3 at SS (P48)
     - 0
     - 0 judged markers in twenty draws
     - 13,899
     - ``p42_eco1.rst``
   * - P53
     - 69c4316 (release 1.4 RTL), working checkout
     - ``make final`` without spares, reference layout; netlist equal to ECO 1's patched synthesis
     - 93,299
     - +47.8 (flow)
     - 0
     - +15.0 at FF, +35.2 at SS (flow)
     - 0
     - 0 router markers
     - 13,919
     - ``p53_release_1_4.rst``
   * - P54
     - 69c4316, working checkout
     - first layout with spares (enable on a TIELO); sign-off logic group (``equiv`` failed, 38 undecided) and early run (``constrained`` failed, 111 endpoints); ``check-spares`` failed (nine flip-flops resized)
     - 95,614
     - +51.0 (flow)
     - 0
     - +15.1 at FF, +32.2 at SS (flow)
     - 0
     - 0 router markers
     - 14,180
     - ``p53_release_1_4.rst``
   * - P55
     - working checkout
     - spare flip-flops dont_touch behind the tree; not judged
     - 95,734
     - +39.1 (flow)
     - 0
     - +15.0 at FF, +36.1 at SS (flow)
     - 0
     - 0 router markers
     - 14,187
     - ``p53_release_1_4.rst``
   * - P57
     - c0fd051, working checkout
     - enable held by a flop, spares ending the chains; early run and logic group passed; ``check-spares`` failed (one gate in the east channel)
     - 95,179
     - +44.2 (flow)
     - 0
     - +14.5 at FF, +27.9 at SS (flow)
     - 0
     - 0 router markers
     - 14,131
     - ``p53_release_1_4.rst``
   * - P59
     - 3181877, working checkout
     - spare gates FIRM from legalization; release 1.4's layout, own checks passed
     - 95,555
     - +24.5 (flow)
     - 0
     - +14.6 at FF, +27.1 at SS (flow)
     - 0
     - 0 router markers
     - 14,184
     - ``p53_release_1_4.rst``
   * - P60
     - b933ff7
     - ``signoff --record`` on P59, SIGNOFF PASS, 28 checks
     - 95,555
     - +58.6 (sign-off)
     - 0
     - +14.5 at FF, +33.8 at SS
     - 0
     - 0 judged markers
     - 14,184
     - ``p53_release_1_4.rst``
   * - P61
     - 7c1631d, working checkout
     - ``signoff --release`` on P59: ERROR in routing, a router process killed for want of memory; run again as P63
     - 95,555
     - not reached
     - 0
     - not reached
     - 0
     - not reached
     - 14,184
     - ``p53_release_1_4.rst``
   * - P62
     - 7c1631d, clean checkout, empty build folder
     - ``make signoff``: final DEF equal to P59's, own checks passed; SIGNOFF PASS, 28 checks, every figure as recorded
     - 95,555
     - +58.6 (sign-off)
     - 0
     - +14.5 at FF, +33.8 at SS
     - 0
     - 0 judged markers
     - 14,184
     - ``p53_release_1_4.rst``
   * - P63
     - 7c1631d, working checkout
     - ``signoff --release`` on P59 with nothing pending: SIGNOFF PASS, 29 checks, every figure as recorded
     - 95,555
     - +58.6 (sign-off)
     - 0
     - +14.5 at FF, +33.8 at SS
     - 0
     - 0 judged markers
     - 14,184
     - ``p53_release_1_4.rst``
   * - P64
     - 7c1631d, working checkout
     - DRC draws on P59: default and seeds 1 to 11 without violation, 355 of 576 windows
     - 95,555
     - not judged
     - 0
     - not judged
     - 0
     - 0 judged markers in twelve draws
     - 14,184
     - ``p53_release_1_4.rst``
   * - P65
     - 0126e9d (RTL), working checkout
     - ready cleared one edge ahead of the core reset; release 1.5's layout, own checks passed
     - 91,310
     - +34.3 (flow)
     - 0
     - +15.1 at FF, +32.0 at SS (flow)
     - 0
     - 0 router markers
     - 13,894
     - ``p65_release_1_5.rst``
   * - P66
     - 0126e9d, working checkout
     - ``signoff --record`` on P65, SIGNOFF PASS, 28 checks
     - 91,310
     - +34.5 (sign-off)
     - 0
     - +14.8 at FF, +32.5 at SS
     - 0
     - 0 judged markers
     - 13,894
     - ``p65_release_1_5.rst``
   * - P67
     - 7050a37, clean checkout, empty build folder
     - ``make signoff``: final DEF equal to P65's, own checks passed; SIGNOFF PASS, 28 checks, every figure as recorded
     - 91,310
     - +34.5 (sign-off)
     - 0
     - +14.8 at FF, +32.5 at SS
     - 0
     - 0 judged markers
     - 13,894
     - ``p65_release_1_5.rst``
   * - P68
     - 7050a37, working checkout
     - ``signoff --release`` on P65 with nothing pending: SIGNOFF PASS, 29 checks, every figure as recorded
     - 91,310
     - +34.5 (sign-off)
     - 0
     - +14.8 at FF, +32.5 at SS
     - 0
     - 0 judged markers
     - 13,894
     - ``p65_release_1_5.rst``
   * - P69
     - 7050a37, working checkout
     - DRC draws on P65: seeds 1 to 19 without violation; with the default draw of P66, 385 of 576 windows
     - 91,310
     - not judged
     - 0
     - not judged
     - 0
     - 0 judged markers in twenty draws
     - 13,894
     - ``p65_release_1_5.rst``
