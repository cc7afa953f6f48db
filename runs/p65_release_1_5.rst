======================================================================
P65 to P69: release 1.5, ready at 0 in the first cycle of a core reset
======================================================================

Cause
=====

The requirements allow no port to accept a transfer while the logic behind
it is in reset. In release 1.4 the core's reset ``rst`` came from the second
flip-flop of its synchronizer, and the receivers' ``in_ready`` flip-flop
(``message_receiver``, behind ``ch_tready`` and ``cin_ready``) took it as a
synchronous reset. In the first cycle of ``rst`` the ready flip-flop still
held the value that it was given before the reset, so a beat offered in that
cycle transferred at the next edge, where the reset cleared ``ready_seen``
and threw the beat away. The source then sent the rest of the block after
the reset, and the node dropped it as malformed. The documents described the
loss instead of preventing it, and the top testbench checked the ready
outputs only from the fourth ``clk`` edge with ``rst_n`` low.

Fix
===

``reset_sync`` takes a parameter ``LEAD``. The core's copy (``LEAD`` = 1)
adds a third flip-flop after the two-stage synchronizer: ``rst`` comes from
it, at the third ``clk`` edge after ``rst_n`` falls, and ``rst_early``, the
synchronizer's output, rises and falls one edge ahead of it. The two
receivers clear ``in_ready`` from ``rst | rst_early``, so it is 0 from the
edge at which the core enters reset. The bus side's copy stays at two
flip-flops. The documents now say from which edge each output is 0 and no
longer describe the loss.

At the ports the ready outputs fall at the same edge after ``rst_n`` as
before; what changes is that the core's reset starts one edge later, so no
beat transfers while it is asserted. The core's reset is not visible at the
ports, but it withdraws an output beat that waits on ``cout_ready``, and
nothing else does. The bench's new monitor takes the cycle before such a
withdrawal as the first cycle of the core's reset and holds both ready
outputs to 0 there, and it requires the withdrawal at the fourth edge with
``rst_n`` low. The ``resets`` run ends with three core resets of a middle
node whose merged factor waits at the output, with the next group offered in
the cycle before, in and after the first cycle of the reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - ``+test=resets``, seeds 3, 4 and 5
     - BENCH FAIL: "a waiting output beat was withdrawn at edge 3 with
       ``rst_n`` low, not at edge 4"
     - BENCH PASS
   * - the same with the monitor's ready test first (a bench copy)
     - BENCH FAIL: "a ready was high in the first cycle of the core reset"
     - not run
   * - ``in_ready`` cleared from ``rst`` alone (an RTL copy)
     - not applicable
     - BENCH FAIL: "a ready is high while the core is in reset"
   * - ``receiver_tb`` (chain and channel), ``in_ready`` from ``rst`` alone
     - not applicable
     - 12 and 11 failures ("ready high in a cycle of rst", and the message
       offered in the first cycle of ``rst`` not taken whole); PASS on the
       real RTL

``make xprop`` passes, with the ready outputs watched from the first cycle
of the core's reset. ``make unit`` stops at its input and register step on
``ahb_regs_tb``, which fails the same way on release 1.4's commit (README,
open items).

Layout P65
==========

``make final THREADS=8`` of the RTL of 0126e9d on an empty build folder,
13.4 minutes. Synthesis gave 79,373 cells and 14,674 registers (sign-off
counts 79,367), against 83,036 and 14,673 for release 1.4's RTL, whose
synthesis was run again beside P65 and gave release 1.4's netlist file
(SHA-256 ``8a776c6d0d0b8f14``). Each lane went from 6,058 to 5,911 cells
and the rest of the logic from 58,804 to 55,729.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF, SS (ps)
   * - detailed placement
     - 85,718 and 4,674 taps
     - -120.3 (ideal clocks)
     - -8.5
   * - clock tree
     - 89,782
     - +38.6
     - +15.0, +15.5
   * - global route
     - 90,983
     - +27.5
     - +4.8, +6.9
   * - route
     - 90,983
     - +34.3
     - -1.8, +4.7
   * - ECO and final
     - 91,310
     - +34.3
     - +15.1, +32.0

The final DEF has SHA-256 ``84a14a72e23d4560`` and no router marker. Our
own checks passed (``make checks check-floorplan check-spares``, 14
minutes): the final netlist equals the placed one at 61,255 of 61,255
points, the chains hold 1,842 to 1,843 flip-flops with the spare flip-flops
last and all shift, the crossbar has +244.6 ps, the chain budget 461.3 ps at
SS and 115.8 ps of hold at FF, the SRAM leads are 121.4 to 131.8 ps at SS and
57.1 to 69.5 ps at FF, and idle standard-cell power is 8.7% of full load.
``check-spares`` passed on the legalized and the final database::

    Band: every point within 19.0 um of a lattice centre (rule 20.0), and of a whole group within 21.4 um (rule 25.0, worst at (158.4, 114.2))
    Least within 25.0 um of a lattice point: 2 flip-flops and 14 gates
    PASS: every planned spare in place with its master, tied, unloaded, on the spare branch and within reach

The hand-off views were made with ``make handoff HANDOFF_RUN=P65``, each
corner and mode in an OpenROAD session of its own, and the LEF abstract is
release 1.4's file (SHA-256 ``68f377036ef4d337``). ``make check-views``
against P66 passed in the working checkout (chain 459.8 ps at SS, hold
103.4 ps at FF, arcs within 5.8 ps at SS and 3.4 ps at FF apart from the
bus inputs' setup, which the views ask 43 to 97 ps more of than sign-off).
The hand-off that goes with release 1.5 was made again in P67's clean
checkout of 7050a37, whose manifest names that commit with no local change,
and ``make check-views`` against P67's sign-off passed there with the same
chain figures. In the working checkout the hand-off and ``check-views``
had first run as two ``make`` processes in one build folder, so those files
were deleted and made again before any figure was read from them.

Sign-off P66
============

``signoff run signoff/dalby_svd.toml --record -j 4`` on P65, 82 minutes
beside five DRC draws and our own checks::

    PASS  bench        16 of 16 items passed, 2336 s
    PASS  slack        36 of 36 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 4770 s
    PASS  mutants      2 of 2 items passed, 4918 s
    SIGNOFF PASS dalby_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (P59, P60)
     - Release 1.5 (P65, P66)
   * - Setup at SS
     - +58.6 ps
     - +34.5 ps, ``u_datapath.u_rotation.pair_q[11][3]`` to
       ``level_part_12[0][32]`` (flow +34.3 ps on the same path)
   * - Hold at FF, SS
     - +14.5 ps, +33.8 ps
     - +14.8 ps, +32.5 ps
   * - Clock slew at TT; port skew
     - 40.4 ps; 15.6 ps
     - 36.0 ps; 9.1 ps
   * - Cells synthesized, placed, routed
     - 83,030; 89,339; 95,555
     - 79,367; 85,718; 91,310
   * - Hold buffers
     - 4,466
     - 4,192
   * - SLVT share
     - 8.2%
     - 12.3%
   * - Power at TT; clock; IR drop
     - 61.4 mW; 5.3 mW; 0.81%
     - 61.8 mW; 5.6 mW; 0.81%
   * - Mutants caught, all and control
     - 93.3%, 80.0%
     - 93.3%, 80.0%, the same six survivors
   * - Merge, largest over the runs
     - 578 cycles
     - 578 cycles

Setup lost 24.1 ps against release 1.4 and still clears the aim of 25 ps by
9.5 ps. The worst path lies in the rotation unit, far from the reset
synchronizer and the receivers, and follows the new netlist and its
placement.

Release runs (P67 to P69)
=========================

P67 is ``make signoff`` in a clean checkout of 7050a37 with an empty build
folder, at 4 threads, 111 minutes in all beside P68 and five DRC draws. Its
``make final`` gave P65's final DEF (SHA-256 ``84a14a72e23d4560``), our
own checks passed there again, and sign-off gave the same figures::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dalby_svd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in that checkout, which stands outside the
project folder. P68, ``signoff run signoff/dalby_svd.toml --release -j 4``
on P65 with nothing pending, in the working checkout at 7050a37 (edits to
the README and documents not yet committed), 72
minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4309 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dalby_svd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

P69 is the DRC draws on P65, each ``signoff run signoff/dalby_svd.toml
--only drc --seed N -j 1`` with its own ``--out``, in the working checkout.
Seeds 1 to 19 all passed (``PASS drc 3 of 3``, no violation, 3,818 to
5,662 s each beside the other runs), and with the default draw of P66 and
P68 the twenty draws checked 385 of the 576 windows
(``scripts/drc_window_coverage.py --die-width 233.28 --die-height 232.2
--pitch 10``), against 355 in twelve draws on P59 and 390 in twenty on P47.
Seeds 9 and 10 were stopped once while P67's routing check ran, to keep
memory free, and were started again from the beginning.
