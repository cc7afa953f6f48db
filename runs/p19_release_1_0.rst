===================================================
P19 and P20: release 1.0
===================================================

Run P19 is ``signoff run signoff/dalby_svd.toml --release`` on the layout
of run P17, in the clean clone that run P18 had built and signed off, moved
to commit 7f8f815 (the record of P18 committed, nothing pending). It took 83
minutes on four cores beside other runs, and its report is marked as a
release:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 4886 s
   PASS  mutants      2 of 2 items passed, 4990 s
   PASS  record       21 of 21 items passed, 0 s
           pass bench_group_cycles: 4100, recorded as 4100 (within 82)
   SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``
from P18 and found every one within 2%. The layout it judged is the one that
P18 signed off (the same ``final.def``).

Run P20 is ``make signoff`` in a fresh clone of commit 7f8f815 with an empty
build folder and an empty home folder. It synthesized the RTL, built the
layout to GDS at the fixed 8 threads, ran the SRAM clock check, our own
checks and the floorplan check, and then the whole sign-off at ``-j 4``.
It took 127 minutes, with the release run and the hand-off beside it for
part of the time. The final DEF and netlist equal those of P17, every check
of our own passed, and sign-off's figures equal P18's:

.. code-block:: text

   PASS: every lead within the window
   SCAN PASS
   check_slvt_share: PASS
   check_idle_power: PASS
   PASS: every port register within the bound
   check_chain_budget: PASS
   floorplan check passed: 0 of the checks failed
   PASS  drc          3 of 3 items passed, 4304 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +28.1 ps at SS, hold +32.1 ps at SS and +14.1 ps at FF, 64.5 mW,
0.82% of drop, 4,100 cycles a group, 545 merge cycles and 110,134 cells,
as in the README.

``make handoff HANDOFF_RUN=P17`` then ran in the same clone and built every
hand-off view of the layout. Its manifest names checkout
7f8f815 with no local change, the run P17 and the layout's ``final.def``,
the same as that of P17 and P18; ``p17_handoff_manifest.rst`` is an excerpt.
Every port's setup and hold slack under the stand-alone SDC came within
0.002 ps of the source SDC's in both modes at SS and FF, and the shift-mode
views equalled the functional ones within 0.01 ps. ``make check-views``,
run in the working tree on views of the same layout against P18's sign-off,
passed:
every ``cout`` pin on its ``cin`` pin and track, the chain at 505.9 ps of
920 at SS and 120.3 ps against the 60 ps need at FF, and every compared arc
within 5.9 ps of sign-off at SS and 3.3 ps at FF, except the bus inputs'
setup, where the views ask for up to 144.0 ps more than sign-off.
