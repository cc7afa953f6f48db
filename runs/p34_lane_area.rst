==================================================
Run P34: why the lanes grew in release 1.1
==================================================

Each of the four lanes (``cmac_lane``) synthesized to about 7,340 cells in
release 1.1 (357845d) against about 5,950 in release 1.0 (7f8f815), from the
same lane RTL. Run P34 measured both releases from their synthesized
netlists, found where the cells went, and builds the lane apart in
synthesis, which brings each lane to 5,984 cells. Release 1.0 was built in a
clone of 7f8f815 with its own synthesis script (medium effort), release 1.1
at high effort as on main. Lane figures come from ``scripts/lane_cells.py``.

The count
=========

The flat netlist names only registers, and each lane has 526 of them in both
releases. The script gives every other cell to a lane by its fan-out cone
(the registers that it reaches before the next register) and matches the
netlist cell for cell with the synthesis that keeps the modules
(``cells-by-unit``). In both releases the cone count and the module count
are the same cells, lane for lane, with none on one side only. So no cells
moved across the lane's border, by flattening, constants or merged
registers. The growth is real.

Where the cells grew
====================

Most of it is in the final adder, the stage that adds the twelve half
products into the exact Q30 sums ``z_re`` and ``z_im``. The multiplier array
grew by about 400 cells a lane, and rounding, saturation and the accumulator
stayed as they were.

.. list-table:: Cells of the four lanes together, by stage
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
     - Lane built apart
   * - multiplier array
     - 17,315
     - 18,921
     - 17,924
   * - final adder
     - 2,725
     - 7,128
     - 2,620
   * - rounding and saturation
     - 723
     - 726
     - 608
   * - accumulator
     - 2,686
     - 2,466
     - 2,676
   * - controls and cells shared by stages
     - 193
     - 99
     - 108

In release 1.0 the final adder is a tree of full-adder cells with a short
carry network (953 full adders, 126 XOR and XNOR, 17% LVT cells). In release
1.1 it is built for speed from single gates (168 full adders, 1,502 XOR and
XNOR, 315 majority cells, 2,120 AND-OR and OR-AND cells, 70% LVT), at 2.1
times the area. The multiplier array moved the same way, from 41% to 53%
LVT.

The timing context
==================

The lane's context did not change. Every lane input comes from a register
(crossbar, coefficient file, lane controls) and every output is a register,
and synthesis' estimate puts the multiplicands of the stage 1 products at
335 ps in both releases. Synthesis mapped the clock at 1,000 ps in both and
relaxed it in neither. Its closing note blames the bus reset synchronizer
(about 30 ps over, a path that no build meets). At medium effort in release
1.1 the worst path was a lane's final adder (``cxr_low[0]`` to
``z_re[35]``), 74 ps over. At high effort the same path was 4 ps inside. In
release 1.0 no lane path was among the worst.

So we looked at the rest of the design. Medium-effort builds of release 1.1
gave these lanes:

.. list-table::
   :header-rows: 1

   * - Build
     - Cells a lane
   * - as on main
     - 7,416 to 7,617
   * - seeds 1, 2 and 3
     - 7,496 to 7,720
   * - no wire load per um
     - 7,377 to 7,443
   * - rotation-parameter unit as a black box
     - 5,995 (release 1.0 the same)
   * - no timing from the rotation unit's registers
     - 5,938 to 6,065
   * - no timing to the rotation unit's registers
     - 7,475 to 7,592
   * - lane built apart
     - 6,118

Synthesis builds the lane's final adder from the timing of the whole design,
and the new rotation unit's paths tip it into the form built for speed,
although the lane's own paths do not need it. Cutting smaller sets of the
rotation unit's paths did not behave monotonically (cutting the paths into
the unit and out of its response left the lanes at 7,600), so we could not
trace the effect to one path of the unit. A high-effort build that keeps
each lane in place, timed with the whole design, also gave 7,272 to 7,408.

The fix
=======

Synthesis now builds ``cmac_lane`` once, apart from the rest, for its own
paths, and writes the netlist flat with the same names (``tools/``). All
14,554 named cells are the ones of the earlier netlist. No RTL, latency or
schedule changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Lane built apart
   * - lane 0, 1, 2, 3, synthesized cells
     - 5,954, 5,987, 5,858, 5,843
     - 7,344, 7,305, 7,359, 7,332
     - 5,984 each
   * - synthesized cells
     - 92,457
     - 86,521
     - 82,109
   * - placed cells (``make place``)
     -
     - 91,483
     - 86,872
   * - setup after detailed placement, worst and total
     -
     - -39.2 ps, -487.5 ps
     - -74.8 ps, -1,525.6 ps
   * - hold after detailed placement
     -
     - -8.5 ps
     - -8.5 ps

After placement the lanes are no worse. Their worst final-adder path is
-2.5 ps against -39.2 ps, and their stage 1 is -5.0 ps against -22.8 ps.
One accumulator end, from the core reset, is at -8.1 ps.
But the rest of the design is now built against a timing of the whole, and
the worst path moved to the read port's select::

    u_datapath.u_read_a.ram_s1[1] -> u_datapath.u_read_a.rd_q[3]   -74.77 slack (VIOLATED)
      six BUFx3 added by placement's repair on the select, 840 ps to the last one

On main that path has +233 ps. The rotation unit went from +1.8 to -10.5 ps.
Synthesis itself now reports 110 ps over on the rotation unit, timed as a
whole with longer wires and less repair. The later stages repair timing, but
we did not run them, so we do not know the sign-off setup. It must stay at
least +25 ps (+30.2 ps in run P30). The equivalence check of the placed
netlist against the RTL passed (``make equivalence``).

Not checked
===========

* Clock tree, routing, ECO and sign-off of the new netlist, so the setup and
  hold at sign-off are unknown. The read-port select needs a look first.
* ``cells-by-unit`` on the new netlist, which needs the final layout. The
  lane figures above come from the cone count, which matched the module count
  on both earlier netlists.
* The unit benches and the model tests, because the RTL did not change.
* A high-effort build of release 1.0 with its modules kept, which the run
  record of P22 to P32 gives as about 5,600 cells a lane. We did not repeat it.
