==============================
P4: first whole sign-off run
==============================

The first whole run of ``signoff run signoff/dalby_svd.toml`` took the routed
layout of run P3 (RTL 35f66e1, flow 40ae70b), both modes at SS, TT and FF. It
took 56 minutes on four cores and ended with SIGNOFF FAIL: 25 checks passed,
and structure, crossings, drc and record failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    fail unread_input: 31 unread inputs not listed under [[allow]]
   FAIL  crossings    fail other/rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc          fail rule/M6.W.2: 208 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ERROR record       runs/signoff.csv has no row for dalby_svd

Figures: setup slack +15.7 ps at SS, hold +10.8 ps at FF, clock skew 22.5 ps,
port skew 11.5 ps, clock latency 408 ps at SS, power 70.0 mW, die 54,155 um2,
cell area 15,769 um2, 94,788 synthesized cells.

Causes and fixes:

* structure: ``htrans[0]``, ``hwdata[31:3]`` and ``test_mode`` drive nothing,
  because the slave serves NONSEQ and SEQ alike, no register is wider than
  three bits, and the clock gates' test enables follow ``scan_en``. They are
  now listed under ``[[allow]]`` with that reason.
* crossings: the entry for ``rst_n`` in ``shift`` matched nothing, because
  sign-off does not search the shift mode. It is removed.
* drc: every marker sat where an M5 strap crossed an M8 strap. pdngen joined
  them by one via stack, whose M6 landing pad took the M8 strap's 1.6 um
  height, against the deck's 640 nm width limit, and whose M7 pad missed the
  V7 enclosure. The grid now climbs through M6 and M7 straps (M7 straps of
  0.544 um under the M9 ones), so no pad is left on M6 or M7. The rebuilt
  layout (run P5) had not been through the deck when this was written.
* record: the run did not use ``--record``; the next whole run on a clean
  layout records ``runs/signoff.csv``.

Not run here: our own checks of the routed layout (scan shift, SLVT share,
idle power, skew, crossbar path, chain budget), which were still being
written.
