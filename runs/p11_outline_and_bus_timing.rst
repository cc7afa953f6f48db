===========================================================
P11 and P12: the outline on the track grid, the bus timing
===========================================================

Run P11 is the first layout after the findings on the frozen design were fixed: every
assertion waits for its unit's reset (4d88fc4), a ``CTRL`` write takes one
wait state and is decided from registered ``hwdata`` (9a0dd00), and the die
keeps its frozen area in a 233.28 by 232.2 um outline, a whole number of
tracks of every vertical layer wide (flow at adfdf6d). The first attempt at
the new outline stopped in detailed routing, because four SRAMs then stood
off the M4 track grid and 2,084 of their pins had no access point
(DRT-0073); each SRAM now stands a whole number of M4 pitches above the
bottom one.

Run P12 is the whole sign-off of P11, run from a clean clone of adfdf6d
with ``--record``: SIGNOFF PASS with 28 checks, the die-area goal among
them (54,168 um2, within 54,167 to 54,169).

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 (earlier outline)
     - P11
   * - Setup WNS at global route / routed (flow's extraction)
     - +10.7 / +16.0 ps
     - +9.5 / +14.6 ps
   * - Hold at FF, routed (flow's extraction)
     - +8.8 ps
     - +11.2 ps
   * - Cells, cell area (routed)
     - 110,092, 16,045 um2
     - 108,722, 15,882 um2
   * - SRAM clock lead at SS / FF (``check-sram-clock``)
     - 124 to 140 / 47 to 66 ps
     - 121 to 136 / 44.4 to 62 ps
   * - Sign-off (P9 for P8, P12 for P11): setup at SS, hold at SS / FF
     - +28.7, +22.8 / +10.4 ps
     - +22.9, +26.7 / +11.0 ps
   * - Sign-off: clock skew, port skew, clock slew
     - 20.7, 9.3, 40.4 ps
     - 19.6, 7.3, 37.7 ps
   * - Sign-off: static drop, power at TT
     - 0.82%, 64.3 mW
     - 0.81%, 64.3 mW
   * - Sign-off: lines and branches covered, mutants caught
     - 99.7%, 99.2%, 93.3% / 90.0%
     - 99.9%, 99.6%, 93.3% / 90.0%

Every check of ``make checks`` and ``check-floorplan`` passed on P11, but
``check-sram-clock`` did not: ``u_cq``'s clock led the registers' mean by
44.4 ps at FF, under the 45 ps bound, so ``make final`` failed and P11 is
not a candidate. The branch's own path, timed on OpenROAD's extraction,
showed the cause: the line from the root to each column ran 100 um between
repeaters and the leaves hang 90 um from the column buffer, so about 40% of
the branch's delay at FF was wire, which scales far less from corner to
corner than the register tree's cells; and the routing of those long wires
spread the six clocks over 15 ps (east column 8 ps ahead of the west one).
The flow's own extraction read ``u_cq`` 13 ps earlier than OpenROAD's, which
sign-off's SPEF agrees with to 3 ps, so the final stage only reports the
window and ``check-sram-clock`` holds it.

P12's bench figure for cycles per group, 3,944, lies below the four jobs'
own 4,040: the bench's window ran into the results that come once the input
has run out. The bench now ends the window five results earlier and checks
that every interval in it lies within 1% of the mean (4,100 cycles).
