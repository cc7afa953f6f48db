=========================================================
Runs P35 to P41: the layouts and sign-off of release 1.2
=========================================================

Release 1.2 keeps the design of release 1.1 and changes how the flow times
it, how synthesis builds the lanes and how far setup is repaired. Run P33
measured the flow's timing against sign-off's on release 1.1's layout P29,
and run P34 found why the lanes had grown. Three layouts then decided the
changes, each from ``make final``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Synthesized
     - Routed
     - Hold buffers
     - Setup at SS (flow / sign-off, ps)
     - Hold at FF and SS (flow / sign-off, ps)
   * - P29 (1.1)
     - bc2e496
     -
     - 86,521
     - 96,622
     - 3,740
     - +24.9 / +30.2
     - 15.1 and 23.6 / 8.7 and 26.2
   * - P35
     - 7c347b1
     - the flow times the block as sign-off does
     - 86,521
     - 96,431
     - 3,463
     - +33.0 / +33.4
     - 15.0 and 17.1 / 14.8 and 16.0
   * - P36
     - a66433c
     - P35 with the lanes built apart in synthesis
     - 82,109
     - 91,980
     - not classed
     - +23.6 / not run
     - 15.0 and 31.0 / not run
   * - P37
     - 1fbb5d1
     - P36 with setup repaired to 30 ps
     - 82,109
     - 92,081
     - 3,891
     - +46.1 / +46.3
     - 15.0 and 30.0 / 15.0 and 32.3

Sign-off's figures for P35 come from ``signoff run --only slack`` on that
layout, and for P37 from the whole sign-off P38.

Timing in the flow (P35)
========================

Run P33 split the 7.6 ps by which the flow had read the worst FF hold end
of P29 above sign-off into 4.8 ps from the port budgets' reference register
and 2.8 ps from the router's extraction. We first checked the via
resistances that the job suspected. The router's estimates and its
extraction already give each cut the kit's resistance, which it takes from
the platform's ``setRC.tcl``: on P29, net ``net7424`` (``scan_in[3]``'s
input buffer to its first hold buffer) had 1,480 ohm from driver to load in
the router's SPEF and 1,485 ohm in sign-off's, and 1,353 ohm with the via
resistances set to 0. So vias were not the cause, and the router's figures
moved by 2 to 5 ps of setup when they were taken out. Only our standalone
SRAM clock check (``check-sram-clock``) extracted with every cut as a short,
and it now sets the kit's cut resistances too.

The two causes were these. The flow read its constraints before any wire,
so the SDC helper picked the register that the budgets count from on bare
pins, where its arrival says little about the routed tree. With sign-off's
SPEF of P29 in the router, reading it first and the SDC after it moved
``scan_in[3]``'s end from 13.5 to 9.2 ps, against 8.7 ps at sign-off. And the router's
own extraction gives data nets about a fifth more capacitance than OpenRCX.
So every stage now reads its wires ahead of the constraints
(``read_clocked_constraints`` in ``flow/libraries.tcl``), and the routed
stages (route, ECO, final) take the hand-off extraction, OpenRCX with the
kit's cut resistances run on the stage's DEF by ``scripts/extract_spef.tcl``.
The final stage's SPEF of P37 differs from sign-off's only in its date line.

With the flow fixed and the netlist of P29, P35's ECO stage found one hold
end under 10 ps at each corner (8.5 ps at SS and 4.1 ps at FF) and brought
them to 17.1 and 15.0 ps, adding 46 cells and resizing 4. Sign-off
read 16.0 and 14.8 ps. Hold at SS stayed under release 1.1's 26.2 ps at
``cin_data[39]``, whose path the flow repairs only to the 15 ps margin.

The lanes and the setup margin (P36, P37)
=========================================

Building the lanes apart in synthesis (run P34) took 4,412 cells off the
synthesized netlist and 4,451 off the routed block, with every lane at 5,984
cells. But routing left the lanes' multiplier stage at +23.6 ps (P36),
under the +25 ps that the release keeps, on paths from the crossbar's
``y_q`` registers into the partial products ``ii_high``. The flow had
repaired setup only to 0 ps behind the tree. Repairing it to 30 ps at the
clock tree and global routing (P37) gave +46.1 ps after routing and +46.3
ps at sign-off, for 101 more cells, and the SLVT share rose from 7.0% to
10.6% of the cells.

::

    P36 route: setup_worst_slack_ps 23.6  hold_worst_slack_ps 6.2  (before the ECO)
    P37 route: setup_worst_slack_ps 46.1  hold_worst_slack_ps 7.5  (before the ECO)
    P37 eco:   cells_added 31  cells_resized 4  hold 15.0 ps at FF, 30.0 ps at SS

Hold buffers by class
=====================

``make hold-classes`` on P35 and P37, against release 1.1's P29:

.. list-table::
   :header-rows: 1

   * - Class
     - P29
     - P35
     - P37
   * - scan inputs
     - 990
     - 1,079
     - 994
   * - chain inputs
     - 587
     - 607
     - 586
   * - SRAM outputs
     - 0
     - 0
     - 49
   * - scan enable
     - 5
     - 9
     - 10
   * - other ends
     - 2,158
     - 1,768
     - 2,252
   * - total
     - 3,740
     - 3,463
     - 3,891

On the same netlist the flow's corrected timing took 277 fewer buffers
(P35 against P29), most of them on the other ends, and the ECO stage added
46 where P29's had added 29. Via resistance added or removed none, since the
router already counted it. P37's 428 more than P35 come with the new
netlist and the setup margin: the global-route stage put 46 buffers on the
SRAM outputs of ``u_read_b`` and 922 in all, against 486 on P35.

Correlation on P37 (make timing-correlation)
============================================

``make timing-correlation SIGNOFF_RUN=`` the sign-off run P38, flow minus
sign-off slack in ps. Our sign-off tables agree with P38's reports and slack
lines at all 123,466 ends of each mode within 0.1 ps. The shift mode gives
the same hold figures as the functional mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Ends
     - P29 (run P33): mean, largest
     - P37: mean, largest
   * - setup at SS
     - 200 worst
     - -6.7, -12.0
     - -0.8, -11.1
   * - hold at SS
     - 200 worst
     - +0.8, +6.3
     - -0.1, -13.4
   * - hold at FF
     - 200 worst
     - +1.3, +7.6
     - -0.0, -0.2
   * - hold at FF
     - port ends under 20 ps
     - +3.2, +7.6 (32 ends)
     - +0.1, +0.1 (30 ends)

Over the 200 worst ends of each check the flow now reads at most 0.2 ps
above sign-off. The differences that stay are on the pessimistic side and
come from the two timers, on the same SPEF:

* Hold at SS from the SRAM output ``u_wb1.u_ram/rd_out[20]`` to
  ``u_read_b.rd_q[20]``: 30.0 ps in the flow, 43.4 ps at sign-off. The
  AO332x1 behind the SRAM pin takes 22.4 ps in the router and 35.4 ps in
  OpenSTA, with the same input slew and load.
* Setup at SS, 27 of the 200 worst ends more than 2 ps apart and 10 more
  than 5 ps, up to 11.1 ps, on the lanes' inputs from the crossbar and in
  the rotation unit. The router's worst path to
  ``g_lane[0].u_lane.ii_high[19]`` runs through an AO32x1 driven by a 135 ps
  edge, which it times at 74.3 ps and OpenSTA at 60.4 ps. The other ends
  were not traced.
* Output ports read up to 52 ps lower in the flow, as on P29 (run P33).

Over every end, the flow reads up to 12.2 ps above sign-off on hold at FF,
at ends with 78 ps or more of slack (``u_coef.sine_im_q[34]``, and lane
inputs from the crossbar).

Sign-off of P37
===============

Run P38, ``signoff run signoff/dalby_svd.toml --record`` on P37, whose 38
inputs are those of commit 3ed352a, gave SIGNOFF PASS with 28 checks and wrote
``runs/signoff.csv``::

    figures: synth_cells=82103 cell_area_um2=13806 power_mw=61.646 setup_slack_ns=0.046257 hold_slack_ns=0.015049
    SIGNOFF PASS dalby_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold was +32.3 ps at SS (``u_rotation.pair_q[12][18]``) and +15.0 ps at FF
(``u_crossbar.y_q[1]``) in both modes. The rtl check decided 43,791 of the
45,526 compare points and left 1,735 to random cycles, as in release 1.1.
Our own checks passed on P37 (``make checks``, ``make check-floorplan``).
The routed netlist's equivalence with the placed one (``equivalence-final``)
proved every compare point, and its negative run failed as it must on a copy
with one gate changed::

    compare points     60084
    proved             60084
    failed             0
    undecided          0
    registers paired   14548
    cells dropped      golden 4674, revised 174008 (fill, decap and tap cells)
    result             equivalent

    changed _090736_ from AND2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_R: its output _015242_ feeds D of u_datapath.u_rotation.root_shift_12[1]$_DFF_P_
    proved 0, failed 1, undecided 60083 (the check stops at the first difference)
    PASS equivalence-final-negative: the changed netlist fails at u_datapath.u_rotation.root_shift_12[1]$_DFF_P_

The 60,084 points are the 14,548 paired registers' and clock gates' inputs,
the outputs and the SRAM pins. Scan is held off (``scan_en`` and
``test_mode`` at 0) and ``scan_out`` is taken off both sides, because the
chains are stitched again after the clock tree; the shift mode rests on
``check-scan``.

Run P39, ``signoff run signoff/dalby_svd.toml --release`` on P37 with
nothing pending, gave SIGNOFF PASS with 29 checks. Its record check found
every figure of ``runs/signoff.csv`` as P38 wrote it (setup +46.3 ps, hold
+15.0 ps, 61.6 mW, 4,267 cycles a group)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run P40, ``make signoff`` from a clean checkout of 3ed352a with an empty
build folder and an empty ``HOME``, rebuilt the same layout (the same final
DEF, SHA-256 ``8eb45c60131e9d48``), passed every check of our own, the
routed netlist's equivalence among them (60,084 of 60,084 compare points),
and gave SIGNOFF PASS with 29 checks and the same figures as P39::

    figures: ... synth_cells=82103 ... power_mw=61.646 period_ns=1 setup_slack_ns=0.046257 hold_slack_ns=0.015049 ...
    SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) passed on a clean checkout of fe94761 in 12 minutes 43
seconds.

DRC draws (P41)
===============

Sign-off's DRC deck runs on 116 of the die's 576 windows of 10 um in each
draw. Beside runs P38 to P40, run P41 drew it 14 more times on P37
(``signoff run signoff/dalby_svd.toml --only drc --seed N``, seeds 11 to
24, each with its own ``--out``). Every draw passed with no judged marker.
``scripts/drc_window_coverage.py`` counts the windows covered over the
default draw of P38 and the 14 seeds (P39's default draw adds none):

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows covered
   * - P38 (default)
     - 116 (20.1%)
   * - and seeds 11 to 14
     - 280 (48.6%)
   * - and seeds 15 to 19
     - 348 (60.4%)
   * - and seeds 20 to 24
     - 374 (64.9%)

The last five draws added 26 windows between them, so more draws would not
have reached the aim of 90%. The draws favour the logic band: nearly every window
of the middle columns below the top two rows was drawn, many five times or more, while the
windows over the west and east SRAM columns and along the north and south
edges came up seldom or never. The 202 windows that no draw covered were not
checked.
