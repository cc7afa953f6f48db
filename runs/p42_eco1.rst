=============================================================
P42 to P52: ECO 1, the input counters in release 1.2's layout
=============================================================

Release 1.3 adds ``BLOCKS_IN`` and ``FACTORS_IN`` (interface document,
section Input accounting) as a functional ECO on release 1.2's final
database, which make rebuilds unchanged in ``build/flow`` (final DEF
SHA-256 ``8eb45c60131e9d48``, the same as P37). The patched RTL
(``eco/eco1/rtl.patch``) went through the frozen synthesis script: 83,036
cells and 14,673 registers, against 82,109 and 14,543 for release 1.2. The
ECO's stages are in the specification, section Release 1.3: ECO 1.

Finding the change
==================

``scripts/eco_cones.py`` compares the two synthesized netlists sink by sink.
A first comparison by the structure of the cones flagged 11,299 sinks,
because synthesis rebuilt logic well away from the change (the chain
receiver's FIFO read and the SRAM write data among them). Simulation on
1,024 random patterns of the registers and ports flagged 39: ``hrdata``,
``ERROR``, ``IRQ_ENABLE`` and ``irq``, which take the 4-bit write index. The
130 new registers came on top, and the 11 bus-side registers that a transfer
to 0x020 to 0x03C decides, which random patterns seldom reach, are named in
``eco/eco1/changed.txt``. The ECO's equivalence then proves every register.

.. list-table:: What the ECO took from the patched netlist (run P43)
   :header-rows: 1

   * - Item
     - Count
   * - Sinks changed, by simulation and by name
     - 39 and 11
   * - New registers (two counters, two snapshot words, two index bits)
     - 130
   * - Cells copied under the prefix ``eco1_``, new registers included
     - 771
   * - Start gates without a load after the change, removed
     - 212
   * - Clock leaves joined (store gates of both receivers, ``clk``, ``hclk``)
     - 42
   * - Chains lengthened (chain 1 by 96 flip-flops to 1,902, chain 0 by 32
       to 1,838, chain 8 by 2 to 92)
     - 9 chains traced, every one shifts (``check-scan``)

Estimates set as goals before any sign-off run of the ECO, from the patch
alone: at most 1,600 cells added, 1,300 removed, 1,600 nets rerouted, none
moved or resized (``signoff/dalby_svd_eco1.toml``). They were written after
the trial layouts below, not before the first of them.

Trials (P42)
============

Each trial rebuilt the ECO's stages from the insert stage. The ECO's whole
layout takes about 4 minutes (``make eco1-final`` took 236 s for P43), against about 5 minutes for release 1.2's whole flow from the
netlist (273 s of stages) and a minute of synthesis, so the gain is in what
stays fixed, not in time.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - A
     - Release 1.2's ECO stage (``flow/eco.tcl``) unchanged as the repair
     - Every target met (setup +46.1 ps, hold +11.7 ps at FF), but 12 start
       cells were sized and 15 moved, which the frozen placement forbids
   * - B
     - Start cells and untouched nets held (``dont_touch``) for that stage
     - Setup -78.3 ps after one round and -42.8 ps after two, on the
       counter's 16-level carry chain behind ``in_last_q``, a start
       flip-flop that took the new load (173 ps clock to output) and could
       not be sized
   * - C
     - RTL: the last beat selects the incremented count, off the carry chain
     - Setup met in one pass (+32.3 ps), but hold repair could not buffer
       ahead of a held start flip-flop's data pin (RSZ-3017)
   * - D
     - Own repair stage: setup and slew repair with start cells held, hold
       repair free
     - Hold repair sized 4 start cells to win back setup, and the stage
       stopped on its own check
   * - E
     - Start cells that hold repair sizes get their size and place back
     - Layout complete, but the sweep of dead gates had removed the input
       buffer of ``haddr[5]``, which the new decode reads: the equivalence
       was rejected on an undriven net and the gate-level bench saw ``hresp``
       unknown
   * - F
     - The sweep keeps every net that a new cone reads
     - Sign-off: 318 nets without parasitics and hold at FF -0.1 ps on a
       scan path, because the new registers had unescaped names in the
       database, unlike the start's
   * - G
     - New registers take the database's escaped names
     - Sign-off: every check passed but clock slew at TT, 137.5 ps against
       60 ps at the channel receiver's counter (57 clock pins over), which
       sat beside the register bridge, far from the store gate's leaves
   * - P43
     - A new register behind a clock gate is drawn to the start's registers
       behind that gate as strongly as to its other neighbours
     - The ECO's layout below

The ECO's layout (P43)
======================

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.2 (P37, P38)
     - ECO 1 (P43, P44)
   * - Cells (without fill and taps)
     - 92,081
     - 92,731
   * - Cell area
     - 13,805.9 um2
     - 13,901.1 um2
   * - Setup at SS, flow and sign-off
     - +46.1 ps, +46.3 ps
     - +46.1 ps, +46.3 ps
   * - Hold at FF, flow and sign-off
     - +15.0 ps, +15.0 ps
     - +13.0 ps, +13.0 ps
   * - Hold at SS, sign-off
     - +32.3 ps
     - +32.3 ps
   * - Clock slew at TT, sign-off
     - 39.9 ps
     - 53.4 ps
   * - Power at TT, sign-off; idle against full load
     - 61.6 mW; 8.6%
     - 61.4 mW; 9.0%
   * - SLVT share
     - 10.6%
     - 10.5%

The repair stage of P43 started from -435.5 ps of setup at SS (56 ends, on
the counters' paths, which now run from the receivers' clock leaves to the
bridge), 9 hold ends under 10 ps and 130 slew violations, all on new cells
and the nets they touch. It added
91 hold and repair buffers, resized 63 new cells and no start cell,
and gave the 10 start cells that hold repair had sized their size and place
back (``build/eco1/repair.report.txt``). Sign-off counts, against the start
(frozen, run P44): 862 cells added, 212 removed, none resized or moved, 1,524
nets rerouted. 921 start fill cells under new cells were removed
(``eco/eco1/removed_fill.txt``) and new fill under ``ECO1_FILL_`` fills the
gaps.

Run P44, ``signoff run signoff/dalby_svd_eco1.toml --record`` on P43::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dalby_svd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run P45, ``--release`` on P43 with nothing pending, gave ``SIGNOFF PASS
dalby_svd_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, the record check among them.

Our own checks on P43 (``make checks check-floorplan check-sram-clock
B=build/eco1``) all passed: 31,258 of 31,258 compare points proved against
the patched synthesized netlist, every chain shifted, SLVT 10.5%, idle 9.0%
of full load, port skew within bounds, crossbar +178.0 ps, chain 449.8 ps at
SS and 119.3 ps at FF, SRAM leads 129.3 to 141.3 ps at SS and 57.0 to 69.8
ps at FF, floorplan check passed.

.. image:: ../doc/eco1_cells.png
   :width: 320

Added cells in red, removed gates in blue (``make eco1-picture``). The
snapshot and the read multiplexer sit beside the register bridge in the
south, the counters and their increments run north from there towards their
receivers' clock leaves, and the group in the north is hold buffers on the
channel receiver's FIFO.

Places that followed the hash seed (P46) and layout P47
=======================================================

Run P46, ``make signoff`` from a clean checkout of 936c60b, rebuilt release
1.2's layout with the final DEF of P37 (SHA-256 ``8eb45c60131e9d48``),
passed our own checks on it and gave ``SIGNOFF PASS dalby_svd: 29 passed``.
Its ECO, from the same commit, gave a final DEF other than P43's. The edits
differed only in the new cells' places: ``scripts/eco_cones.py`` summed each
cell's neighbours in the order of a Python set, which follows the
interpreter's hash seed, and two runs with ``PYTHONHASHSEED`` 1 and 2 gave
places up to about 0.6 um apart. P46's ECO sign-off then stopped when the
disk filled (``No space left on device`` in the bench's compile) and was not
repeated. The places are now worked out in name order, and both seeds give
the same edits.

Layout P47 is the ECO from that fix (commit d9b99f9). A second build of the
same commit in a checkout of its own, from an empty build folder for the
ECO, gave the same final DEF (SHA-256 ``c22b792c30f973f9``). Its figures
against P43:

.. list-table::
   :header-rows: 1

   * - Figure
     - P43 (P44)
     - P47 (P48)
   * - Cells added, removed, resized, moved (sign-off)
     - 862, 212, 0, 0
     - 829, 212, 0, 0
   * - Nets rerouted (sign-off)
     - 1,524
     - 1,454
   * - Start fill removed under new cells
     - 921
     - 876
   * - Routed cells
     - 92,731
     - 92,698
   * - Setup at SS, hold at FF and SS (sign-off)
     - +46.3, +13.0, +32.3 ps
     - +46.3, +13.6, +32.3 ps
   * - Clock slew at TT (sign-off)
     - 53.4 ps
     - 52.3 ps
   * - Power at TT (sign-off)
     - 61.4 mW
     - 61.4 mW
   * - DRC windows changed, covered by the default draw
     - 476, 113
     - 474, 112

The repair stage of P47 started from -440.4 ps of setup at SS (56 ends),
6 hold ends under 10 ps and 129 slew violations, and added 58 buffers,
resized 59 new cells and gave 7 start cells their size and place back. Run
P48, ``--record`` on P47, gave ``SIGNOFF PASS dalby_svd_eco1: 29 passed``
and replaced the ECO's rows of ``runs/signoff.csv``. Our own checks on P47
all passed: 31,258 of 31,258 compare points proved, every chain shifted
(1,838, 1,902, 1,807, 1,807, 1,807, 1,806, 1,807, 1,807 and 92 flip-flops),
SLVT 10.5%, idle 9.0% of full load (2.71 of 30.06 mW), crossbar +177.9 ps,
chain 450.5 ps at SS and 120.0 ps at FF, SRAM leads 130.0 to 141.7 ps at SS
and 57.5 to 70.1 ps at FF, floorplan check passed.

Run P49, ``--release`` on P47 with nothing pending, gave ``SIGNOFF PASS
dalby_svd_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, the record check among them.

``make handoff B=build/eco1`` on P47 gave the same LEF abstract as release
1.2 (``68f377036ef4d337``), and ``check-views`` against P48 passed
(``p47_handoff_manifest.rst``). DRC on P47: the default draw of P48 and seed
1 covered 180 of its 474 changed windows (38.0%), with no violation; on P43
the default draw and seeds 1 and 2 covered 221 of 476 (46.4%). Twenty draws
did not fit then; run P52 below ran them.

Run P50, ``make signoff`` from a clean checkout of 93c3b6d with an empty
build folder, rebuilt release 1.2's layout (final DEF ``8eb45c60131e9d48``)
and passed our own checks on it (60,084 of 60,084 compare points proved),
then its sign-off was killed by the kernel when memory ran out beside the
``--release`` run, the hand-off and a DRC draw::

    PASS  grid         7 of 7 items passed, 98 s
    make: *** [Makefile:340: signoff] Killed

It was not run again before this record. The ECO part of a clean
``make signoff`` has therefore not run on the current commit.

Run P51, ``make signoff`` from a clean checkout of cb94649 (whose design and
flow are those of 93c3b6d) with an empty build folder, ran alone at
``THREADS=8`` with only DRC draws at one thread each beside it, and ended in
151 minutes (692 minutes of processor time). It rebuilt release 1.2's layout
with P37's final DEF (``8eb45c60131e9d48``), passed our own checks on it
(60,084 of 60,084 compare points proved) and gave::

    SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It then built ECO 1 (``eco_cones: 39 changed sinks, 130 new registers, 641
cells copied, 212 cells removed, 771 nets created``) with P47's final DEF
(``c22b792c30f973f9``), passed our own checks on it with the figures of P47
(31,258 of 31,258 compare points proved, every chain shifted at its length,
SLVT 10.5%, idle 9.0%, crossbar +177.9 ps, chain 450.5 and 120.0 ps,
floorplan and SRAM leads passed) and gave::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=61.422 period_ns=1 setup_slack_ns=0.046258 hold_slack_ns=0.013626 ...
    SIGNOFF PASS dalby_svd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both levels of release 1.3 are signed off from a clean checkout.

DRC draws on P47 (P52)
======================

Run P52 rebuilt both layouts in the working checkout of 305ec79 (design and
flow of 93c3b6d) on a fresh machine with an empty build folder: ``make final
eco1-final THREADS=8`` took 16 minutes and gave P37's final DEF
(``8eb45c60131e9d48``) and P47's (``c22b792c30f973f9``).
``scripts/eco_windows.py`` against release 1.2's final DEF gave the same
changed windows as before::

    eco_windows: 829 added cells in 44 windows, 1242 nets rerouted in 474 windows, 474 of 576 windows changed

Twenty draws of sign-off's DRC then ran on P47, each with its own ``--out``:
the default draw and seeds 1 to 19 (``signoff run
signoff/dalby_svd_eco1.toml --only drc [--seed N] -j 1``), thirteen side by
side and then the other seven, 86 to 91 minutes each. Every draw passed all
three items with no violation (``drc_violations`` 0 in each report; the
kit's own cells give 54,261 markers that sign-off does not judge), for
example::

    PASS  drc          3 of 3 items passed, 5234 s
    "text": "ran 258 rules; markers in .../eco1_p47_drc_s1/drc/violations.txt"

``scripts/drc_window_coverage.py --die-width 233.28 --die-height 232.2
--pitch 10 --targets build/eco1/changed_windows.txt`` over the twenty
folders::

    build/signoff/eco1_p47_drc_s10: 116 window files, 115 distinct windows of 576
    all runs: 390 of 576 windows (67.7%)
    targets: 356 of 474 windows covered (75.1%)

Every other draw held 116 distinct windows. The twenty draws end the job's
search, which asked for every changed window or twenty draws; 118 changed
windows were not checked. ``--list-missed`` names them: 69 lie in window
columns 0 to 3, which the west SRAMs fill (x from 2.2 to 35.4 um), and 18
more in columns 4 and 5 beside them, areas that the draws seldom reach; the
other 31 are spread along the rerouted nets. With ``--cells-out``,
``scripts/eco_windows.py`` also writes the 44 windows that hold a new cell;
counted as targets over the same twenty folders, 39 were checked and five
were not (columns 7 and 8, rows 14 to 16, counted from the south-west
corner)::

    targets: 39 of 44 windows covered (88.6%)
    missed: 7,14 7,15 8,14 8,15 8,16
