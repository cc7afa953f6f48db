==========================================
P1: first synthesis and placement, LANES
==========================================

The first full-size run took the RTL of commit 744cb10 (with the working
copy's job controllers, which matched it) through synthesis, floorplan, scan
swap, power grid, global placement, scan stitching and detailed placement.

Synthesis gave 94,163 cells, 16,082 of them registers, and 22,479 um2
including the six SRAMs (9,337 um2). Synthesis's own layout estimate missed
the 1 ns clock by 80 ps. The worst paths ran through the lane's first stage
(the decode of the sine mode in front of the multipliers, about 940 ps before
wires) and the second reciprocal-square-root pipeline of the rotation unit
(-237 ps by the estimate).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (trial synthesis of the unit alone)
   * - Rotation-parameter unit
     - 29,452
   * - One lane (four in the node)
     - 6,243
   * - Coefficient files and lane coefficient registers
     - 5,656
   * - Operand crossbar
     - 2,480
   * - Reduction tree
     - 2,107
   * - Sequencer with its four jobs
     - 8,671

The core was sized from the synthesized area at 46% utilization, with flops
counted at their scan flops' size: (14,547 + 9,337) um2 / 0.46 gives a square
core of 227.9 um, and a die of 232.2 um. After placement, setup slack was
-6.8 ps (TNS -6.8 ps) with ideal clocks, and hold -8.5 ps before any hold
repair. The placed netlist, with scan stitched, was proved equal to the RTL.
Nine chains were stitched: eight on ``clk`` with 1,999 to 2,000 flops each and
one on ``hclk`` with 85.

LANES
-----

Only LANES = 4 was synthesized. The job controllers' schedules are written
for four lanes and assert it, so 3 and 5 lanes do not build without new
schedules. At 4 lanes the node is about 97,000 cells in whole-design
synthesis, near twice the estimate of 50,000 in the requirements. Three lanes
would remove one lane (about 6,200 cells) and a quarter of the crossbar, which
does not bring the node near 50,000 either; the rotation unit is the largest
single part. The cell count against the estimate stays open.

Not checked in this run: clock tree, routing, hold repair, power and drop.
