===========================================================
P53 to P62: release 1.4, the base revision with spare cells
===========================================================

Release 1.4 takes release 1.3's patched RTL and testbench as ``rtl/`` and
``tb/`` and lays the block out again with spare cells (specification,
section Spare cells). Every layout below was built with ``make final
THREADS=8`` in the working checkout, on an empty build folder for P53 and
from the stage that changed for the others.

Netlist (P53)
=============

Synthesis of the new ``rtl/`` gave 83,036 cells and 14,673 registers
(sign-off counts 83,030), and the netlist file is the same as ECO 1's
patched synthesis of release 1.3::

    8a776c6d0d0b8f141189ffd25fa23aea8ecf3f736d771b35f4a088299d82b252  build/flow/synth/dalby_svd.v
    8a776c6d0d0b8f141189ffd25fa23aea8ecf3f736d771b35f4a088299d82b252  (release 1.3's build/eco1/synth/dalby_svd.v)

So the netlist that ECO 1 took its cones from is now placed whole. P53 laid
it out without spares as a reference: 93,299 routed cells, setup +47.8 ps at
SS and hold +15.0 ps at FF and +35.2 ps at SS in the flow, 12 minutes from
the netlist.

First layout with spares (P54)
==============================

The ``spares`` stage (``flow/spares.tcl``) made 80 groups after global
placement, ties and gates dont_touch, with the spare clock gate's enable on
a TIELO, and the scan stitch took the spare flip-flops into the chains by
location. Sign-off's logic group and early run, each with its own
``--out``, found two things before any closure run:

.. code-block:: text

    ERROR equiv   5 of 6 items passed
            error registers: 38 of 14711 registers' next states are undecided: spare_05_dff_1, ...
    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 111 endpoints are unconstrained: scan_out[0], scan_out[1], ...
            fail endpoints/shift: 111 endpoints are unconstrained: scan_out[0], scan_out[1], ...

The timer propagates the TIELO through the gate, so the spare branch had no
clock in either mode, and every path out of a spare flip-flop (to the next
flop's scan input or a scan output) was unconstrained. The 38 undecided
registers were exactly the spare flip-flops whose output reached the scan
input of a register of the RTL (39 by a trace of the DEF): a spare followed
by a spare or a scan output was left alone. ``rtl``, ``size``,
``structure`` and ``crossings`` passed. Our ``check-spares`` on P54's final
database also failed: the repair behind the clock tree had resized nine
spare flip-flops (``SDFHx2``, ``SL`` and ``L`` flavours), and the spare
gate's test enable no longer shared a net with the unit gates' once
``scan_en`` had its buffer tree, which the check then traced wrongly.

Fixes (P55 to P59)
==================

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - P55
     - Spare flip-flops dont_touch from the clock tree on
     - not judged by ``check-spares`` or sign-off; superseded by P56
   * - P56
     - Each chain takes its strip's spare flip-flops last; the restitch
       behind the tree orders the two parts apart
     - stopped in routing, superseded by P57
   * - P57
     - The gate's enable from ``spare_clock_enable``, an ``SDFHx1`` on the
       ``clk`` root with its data on a TIEHI, so its QN is 0 from the first
       edge; ``check-spares`` traces the test enable through buffers and
       inverters
     - early run: ``constrained`` 19 of 19 passed; logic group: all five
       passed (``equiv`` 6 of 6); ``check-spares`` failed on the final
       database: ``spare_59_aoi22_0`` at x 196.9 um, pushed by a later
       legalization into the east SRAM channel
   * - P59
     - Spare gates and ties FIRM from legalization on, spare flip-flops
       from the tree on
     - ``check-spares`` passed on the legalized and the final database

The spares stage's log of P59 names the control units' centroids after
global placement, and ``check-spares`` on the final database ends::

    Band: every point within 19.0 um of a lattice centre (rule 20.0), and of a whole group within 21.3 um (rule 25.0, worst at (139.4, 173.2))
    Least within 25.0 um of a lattice point: 2 flip-flops and 14 gates
    PASS: every planned spare in place with its master, tied, unloaded, on the spare branch and within reach

Every group's cells lie within 2.4 um of the group's centre. The check was
seen to fail on a broken copy of the legalized database
(``make check-spares-negative``)::

    fault: spare_05_nand2_0 is missing
    fault: spare_06_xor2_0/A is on '_012516_', not spare_06's low tie
    FAIL: 2 faults

``doc/spare_cells.png`` marks the spare cells of P59 (red) and the head of
the spare branch at the ``clk`` pin (blue).

.. image:: ../doc/spare_cells.png
   :width: 320

Layout P59 and sign-off P60
===========================

P59 took 14 minutes from the spares stage to the GDS at 8 threads (13.9
minutes for ``make final``), its final DEF has SHA-256 ``c05fbbd22447aaba``,
and a clean checkout rebuilt the same file. Our own checks passed on it
(``make checks check-floorplan check-spares``): the final netlist proved
equal to the placed one at 61,251 of 61,251 points, every scan chain shifts
(chains 0 to 7 of 1,842 to 1,843 flip-flops with the spare flip-flops last,
chain 8 of 92), and ``check-sram-clock`` now reads the registers' mean at
FF as the final stage does (218.6 ps in both), because it extracts for the
slow corner by name as the flow does, where it had given the process corner
the rules file's name.

Run P60, ``signoff run signoff/dalby_svd.toml --record -j 4``, on P59::

    PASS  equiv        6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS dalby_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.4 against release 1.3 and the layout without spares
   :header-rows: 1

   * - Figure
     - Release 1.3 (P47, P48)
     - P53, no spares (flow)
     - Release 1.4 (P59, P60)
   * - Setup at SS
     - +46.3 ps
     - +47.8 ps
     - +58.6 ps (flow +24.5 ps, at ``cout_data[133]``)
   * - Hold at FF, SS
     - +13.6 ps, +32.3 ps
     - +15.0 ps, +35.2 ps
     - +14.5 ps, +33.8 ps
   * - Clock slew at TT
     - 52.3 ps
     - not run
     - 40.4 ps
   * - Cells synthesized, routed
     - 83,030; 92,698
     - 83,030; 93,299
     - 83,030; 95,555 (1,443 spare)
   * - Hold buffers
     - 3,947
     - 4,035
     - 4,466
   * - SLVT share
     - 10.5%
     - 11.8%
     - 8.2%
   * - Power, full load at TT; idle standard cells
     - 61.4 mW; 9.0%
     - not run
     - 61.4 mW; 8.2%
   * - Clock power at TT
     - 5.4 mW
     - not run
     - 5.3 mW
   * - LEF abstract
     - ``68f377036ef4d337``
     - not made
     - ``68f377036ef4d337``

Sign-off's figures are from P48 and P60, the others from the flow's final
stage and our checks. P53 ran no sign-off.

Release runs (P61 to P64)
=========================

P61, ``signoff run signoff/dalby_svd.toml --release -j 4`` on P59, ran
beside eight to nine DRC draws, a clean-checkout build and CI, and the machine ran
out of memory. The kernel killed one of the routing check's processes::

    ERROR routing      5 of 6 items passed, 3407 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 95 STEP 2428 ;; see .../routing/tile17-3.log
    Out of memory: Killed process 3905 (openroad.bin) total-vm:8245376kB, anon-rss:7796740kB

Five of the DRC draws were stopped to free memory, and the release run was
started again as P63. P62 is ``make signoff`` in a clean checkout of
7c1631d with an empty build folder: its ``make final`` gave P59's final DEF
(SHA-256 ``c05fbbd22447aaba``), our own checks passed there again, and
sign-off gave the same figures::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dalby_svd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in that checkout, which stands outside
the project folder. P63, the release run again with nothing pending, on
the working checkout::

    PASS  mutants      2 of 2 items passed, 5172 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of P59 were made from a clean working checkout of
0a29725 (``make handoff``, manifest in ``build/flow/handoff``), and ``make
check-views`` against P60 passed. ``make signoff`` took 91 minutes after the layout, at 6
threads.

P64 is the DRC draws on P59, each ``signoff run signoff/dalby_svd.toml -D
build=build/p59 --only drc [--seed N] -j 1`` with its own ``--out``. The
default draw and seeds 1 to 11 passed (``PASS drc 3 of 3``, no violation),
each in 98 to 111 minutes on the loaded machine, and together checked 355
of the 576 windows (``scripts/drc_window_coverage.py``), against 390 for
twenty draws on P47. Seeds 12 to 16 were stopped, 17 to 19 not started.
