==========================================
P2: lane and rotation-unit timing rework
==========================================

Run P1's synthesis estimate missed the clock by 80 to 120 ps, depending on
the synthesis seed, in two places: each lane's first stage, where the decode
of the sine mode and the MAC operand select sat in front of the multipliers,
and the second square-root pipeline of the rotation unit, where a stage held
a multiply and a rounding shift. Placement repair hid most of it (-6.8 ps), but
the clock tree and routing take more, so we fixed the cause.

The coefficient registers now hold the effective sine (19 bits, so that
negating -131072 stays exact) and the MAC multiplicand, so a lane's first
stage is one multiplexer and the multiply. The rotation unit keeps its 17
stages but folds each rounding constant into its multiply and the Newton
subtraction into its product, so that no stage holds more than one multiply or
one long add. Results and latencies did not change: the unit benches stayed
bit-exact, and the old and new units agreed over 3 million lane cycles and
2.8 million rotation responses.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Synthesized cells
     - 94,163
     - 94,794
   * - Synthesis estimate of the clock miss (seeds 0, 1, 2)
     - 82, 120, 113 ps
     - 41, 23, 22 ps
   * - Placed setup WNS, ideal clocks
     - -6.8 ps
     - -5.8 ps
   * - Placed setup TNS
     - -6.8 ps
     - -12.6 ps
   * - Placed cells
     - 99,213
     - 100,263

The worst path is now a single multiply stage of the rotation unit
(``u_rsqrt_b.y`` to ``root_b_12``). The placed netlist with scan stitched was
proved equal to the RTL, the early sign-off run passed lock, placement, sdc,
constrained and exceptions in both modes, and the floorplan check passed all
nine items. The mutant draw moved with the new lane code: 25 of 30 were caught
against a bar of 26, which stands in the pending list.

Not checked in this run: clock tree, routing, hold repair, power and drop.
