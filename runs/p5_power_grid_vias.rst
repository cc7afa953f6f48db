=================================
P5: power grid without via stacks
=================================

Run P4's deck found 208 markers of M6.W.2 (M6 wider than 640 nm) and 34 of
V7.M7.EN.1 (V7 enclosure by M7), all where an M5 strap crossed an M8 strap.
pdngen had joined M5 to M8 by one via stack, and the stack's M6 landing pad
took the full 1.6 um height of the M8 strap. We added M7 straps of 0.544 um
under the M9 ones and connected M6 to M7 and M7 to M8, so the grid climbs
strap to strap and leaves no pad on M6 or M7. Run P5 rebuilt the layout from
the power grid on, with the same RTL (35f66e1).

.. list-table::
   :header-rows: 1

   * - Figure
     - P3/P4
     - P5
   * - Deck markers judged (sampled windows)
     - 242 in 2 rules
     - 0
   * - Setup WNS at SS after routing (flow's extraction)
     - +11.5 ps
     - +14.3 ps
   * - Hold at FF
     - +11.0 ps
     - +13.0 ps
   * - Global-route overflow
     - 0
     - 0
   * - SRAM clock lead at SS / FF
     - 131-141 / 54-67 ps
     - 142-145 / 59-71 ps
   * - Cells
     - 107,247
     - 107,244

``signoff run --only drc`` on P5 passed every judged rule; the deck ran on 116
of the die's 576 windows, as in P4. The whole sign-off has not yet run on P5,
so its slack, IR drop and the rest are still those of P4's layout.
