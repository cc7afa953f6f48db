==========================================================
Run P21: where release 1.0's cells and hold buffers go
==========================================================

Run P21 rebuilt the final layout of release 1.0 (run P17) from a clone of
9677a2c, whose RTL, constraints and flow are those of 7f8f815. It came out
the same as P17: 110,134 routed cells, 2,054 cells added by the ECO stage,
flow hold slack 14.2 ps at FF and 31.5 ps at SS. We measured it to decide
what release 1.1 should change. The scripts are committed and rebuild every
table below: ``make cells-by-unit``, ``make rotation-by-stage``,
``make hold-classes``, ``make added-cells`` (on the layout) and
``make measure-rotation-use`` (on the top testbench's runs).

Rotation-parameter unit by stage
================================

The unit was a third of the placed cells. Split by the stage that its cells
feed (``make rotation-by-stage``):

.. list-table::
   :header-rows: 1

   * - Sub-block
     - Synthesized
     - Flops
     - Placed
   * - front end and normalizer
     - 2,680
     - 516
     - 2,739
   * - squares and norms
     - 2,055
     - 214
     - 2,081
   * - reciprocal square root A (48 bits)
     - 4,341
     - 379
     - 4,405
   * - reciprocal square root B (34 bits)
     - 4,299
     - 365
     - 4,358
   * - stage 12 products (6 multipliers)
     - 5,594
     - 224
     - 5,688
   * - stage 13 shifts
     - 1,253
     - 108
     - 1,292
   * - stage 14 products (3 multipliers)
     - 2,945
     - 112
     - 3,020
   * - stage 15 shifts
     - 1,376
     - 232
     - 1,401
   * - stage 16 products (4 multipliers)
     - 3,166
     - 148
     - 3,201
   * - stage 17 response
     - 973
     - 204
     - 980
   * - pipeline registers carried beside the stages
     - 3,151
     - 1,708
     - 3,152
   * - total
     - 31,833
     - 4,210
     - 32,362

The multipliers and the two reciprocal square roots hold about 60% of the
unit. Of the pipeline registers' 1,443 logic cells, 1,407 are inverters that
a flop with only a QN output needs for each copy.

Use of the unit
===============

A module bound into the unit counted its requests in all twelve runs of the
top testbench (``make measure-rotation-use``):

.. list-table::
   :header-rows: 1

   * - Job
     - Cycles in the job
     - GIVENS
     - HOUSE_A
     - HOUSE_B
     - HU
     - MAG
     - Requests a cycle
   * - QR
     - 151,907
     - 0
     - 1,117
     - 979
     - 12,723
     - 0
     - 0.098
   * - merge
     - 43,497
     - 3,864
     - 0
     - 0
     - 0
     - 0
     - 0.089
   * - SVD
     - 71,610
     - 9,408
     - 0
     - 0
     - 0
     - 224
     - 0.134

Only two kinds of request ever came in successive cycles: the QR's HU (16 at
most, 11,745 pairs one cycle apart) and the SVD's MAG (8 at most, 196
pairs). No two GIVENS came closer than two cycles, in the merge or in the
SVD. So a unit that takes one request every two cycles serves every job once
those two bursts are spread.

Hold buffers by class
=====================

``make hold-classes`` replays the clock-tree and global-route stages up to
their hold repair and times the ECO's starting point, so each end's slack
before any repair is known (worst of both modes and corners). Medians are
given, and skew is the launch-to-capture skew after common-path removal.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree / global route / ECO
     - Buffers
     - Ends
     - Slack before repair, min / median (ps)
     - Skew (ps)
   * - scan inputs (SI, shift paths)
     - 3,294 / 1,327 / 1,421
     - 6,042
     - 4,085
     - -55.6 / 13.0
     - 24.4
   * - SRAM outputs at the read registers
     - 218 / 3 / 0
     - 221
     - 198
     - -4.0 / 14.3
     - 210 (the SRAM clock's lead)
   * - chain inputs ``cin_*``
     - 577 / 17 / 143
     - 737
     - 270
     - -48.0 / -15.5
     - 71.0
   * - other ends
     - 1,784 / 1,300 / 490
     - 3,581
     -
     -
     -

Among the other ends, the channel input ``ch_tdata`` and ``ch_tuser`` took
1,294 buffers at its input registers and the ingest FIFO 988, of which 755
came at global route, when its gated branch's clock came out 17 ps later than
the placement estimate.

Two causes stood out.

1. The router's hold repair pads ends that already meet its margin. 4,205
   buffers (40%) sat on ends that all had 15 ps or more when their stage's
   repair began: 859 at the clock tree, 1,372 at global route and 1,974 at
   the ECO. Repaired on ``route.odb`` with the router's option that repairs
   only the ends under the margin, the ECO took 51 buffers instead of 2,054
   and left no end under 15 ps.
2. Shift paths cross leaf clock buffers. Only 92 of the 2,406 failing scan
   pairs shared a leaf buffer, and with zero skew only 146 would have stayed
   under 15 ps. The chains were stitched by location before the clock tree
   existed, so neighbours on a chain sat on different leaves.

Scratch flows from P17's placement, with the margins unchanged, measured what
removing them saves (flow figures, its own extraction):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Routed cells
     - Setup at SS (ps)
     - Hold at FF / SS (ps)
   * - P17 as built
     - 10,581
     - 110,134
     - +15.0
     - 14.2 / 31.5
   * - repair only the ends under the margin
     - 6,807
     - 106,378
     - +30.8
     - 15.1 / 22.2
   * - chains restitched by leaf buffer after the clock tree
     - 7,797
     - 107,367
     - +32.3
     - 16.0 / 34.5
   * - both
     - 4,054
     - 103,673
     - +15.3
     - 15.1 / 26.3

The chain inputs' cause is their minimum input delay of 0, counted from the
registers' mean clock arrival, while the port registers sit about 30 ps after
the mean. A minimum of 65 ps on ``cin_*`` would clear all 270 ends before
repair, and stays below the abutted node's clock-to-``cout`` less its hold at
FF (132.8 ps in ``check-chain``), but it changes the block's contract with its
neighbour, so release 1.1 leaves it. The channel input would need 72 ps,
which only the channel estimator's interface could grant. The SRAM outputs'
cause is the SRAM clock's lead, which the window fixes (design review, V3).

Cells that placement adds
=========================

Placement took the netlist from 92,451 to 97,900 cells. All of it came from
global placement's repair: 6,076 inverters and buffers added and 627 of
synthesis's removed (``make added-cells``).

.. list-table::
   :header-rows: 1

   * - Nets buffered
     - Cells
     - Nets
   * - ``scan_en`` tree
     - 991
     - 1
   * - nets whose synthesized buffers were removed
     - 1,145
     - 341
   * - nets of 64 loads or more (selects and enables)
     - 532
     - 106
   * - nets of 9 to 63 loads
     - 2,083
     - 1,259
   * - nets of 1 to 8 loads
     - 1,324
     - 982

The netlist does not tell slew and capacitance repair from timing repair. In a
scratch run the same netlist placed without the placer's repair took 1,754
buffers for 946 slew and 262 capacitance violations. None of these is a
cause that release 1.1 removes; they fall with the cells that drive them.

Not checked
===========

The restitched trials were not run through the scan shift simulation,
equivalence or sign-off. The split of placement's buffers between slew repair
and timing repair rests on one scratch comparison.
