=====================================================
P33: the flow's timing against sign-off's, end by end
=====================================================

The flow times the routed block in the router with both corners in one
session, on the router's own extraction. Sign-off times one corner a session
in OpenSTA, on OpenRCX's extraction with the kit's via resistances. On
release 1.1's layout P29 the two disagreed most on hold at FF: 15.1 ps in the
flow (``final.summary.txt``), 8.7 ps at sign-off (run P30). Run P33 measures
the difference at every timing end of P29, and splits it into the part that
comes from the parasitics and the part that comes from the session and its
timer.

What was run
============

``make -j2 THREADS=2 timing-correlation SIGNOFF_RUN=/var/cache/p30-release``
on a build folder that holds copies of P29's ``final.odb``, ``final.def`` and
``final.spef`` (the DEF is byte for byte the one that P30 signed off), at
commit 4475790. It writes one table of endpoint slacks for each of these
loadings (``scripts/endpoint_slacks.tcl``):

.. list-table::
   :header-rows: 1

   * - Loading
     - Timer
     - Corners a session
     - Layout
     - Parasitics
   * - flow
     - the router
     - SS and FF
     - ``final.odb``, constraints read ahead of the SPEF
     - ``final.spef``, the router's extraction
   * - flow on sign-off's SPEF
     - the router
     - SS and FF
     - as flow
     - P30's ``SS.spef`` (the same file as its ``FF.spef``)
   * - sign-off
     - OpenROAD
     - one
     - ``final.def``, SPEF read ahead of the constraints
     - P30's ``SS.spef`` or ``FF.spef``

``scripts/timing_correlation.py`` then joins the tables at the same ends. The
flow's difference less that of the flow on sign-off's SPEF is the part from
the parasitics, and the rest comes from the session and the timer.

Sign-off loading against sign-off's own figures
===============================================

Our sign-off tables agree with P30 at every end: the 50 paths that each
mode's ``setup.rpt`` and ``hold.rpt`` list at SS and FF, and the 61,708 ends
of the slack lines in P30's ``sta.tsv`` at each corner, 123,466 a mode, none off by
more than 0.1 ps (the largest difference was 0.008 ps)::

    func: 123466 ends compared, 0 off by more than 0.1 ps or missing
    shift: 123466 ends compared, 0 off by more than 0.1 ps or missing

Nine report lines list an end in another path group than our table's worst
(``hrdata[0]``, ``[1]``, ``[2]``, ``[5]`` and ``[21]``, captured both by
``hclk`` and by a ``set_max_delay``). The report gives the end's worst path
in each group and our table keeps the worst over the groups, so there we only
checked that ours is the lower one, and it was.

Sign-off reads its own copies of the sequential libraries, in which the
clock gate's ``when`` condition is removed. We read the kit's libraries and
leave the gates' test enable unknown in shift mode, as the hand-off scripts
do. The slacks agree at every end in both modes, so the removed condition
changes no slack on P29.

Results
=======

Flow minus sign-off slack, mean and largest difference (ps). The shift mode
gave the same hold figures as the functional mode at every line.

.. list-table::
   :header-rows: 1

   * - Check
     - Ends
     - Worst: flow, on sign-off's SPEF, sign-off
     - Flow against sign-off
     - Flow on sign-off's SPEF against sign-off
   * - setup at SS
     - 200 worst
     - 24.9, 29.7, 30.2
     - -6.7, -12.0
     - -0.4, -5.4
   * - hold at SS
     - 200 worst
     - 25.2, 26.2, 26.2
     - +0.8, +6.3
     - +0.0, -0.1
   * - hold at FF
     - 200 worst
     - 15.1, 12.6, 8.7
     - +1.3, +7.6
     - +0.3, +4.8
   * - hold at FF
     - 32 port ends under 20 ps
     -
     - +3.2, +7.6
     - +4.1, +4.8

No port end is under 20 ps of setup or of hold at SS. The worst figures are
over the ends that both time. The flow's functional view also times hold
from ``scan_en`` to the 14,458 scan enable pins, because it leaves
``scan_en`` free, and its own worst hold at SS (23.6 ps) is one of those.

At the end that sets sign-off's hold, ``scan_in[3]`` to
``u_datapath.g_lane[1].u_lane.rr_high[24]$_DFF_P_/SI``, the flow reads
16.3 ps, the flow on sign-off's SPEF 13.5 ps and sign-off 8.7 ps. The flow's
own worst at FF, 15.1 ps, is another end
(``u_datapath.u_crossbar.x_q[8]$_DFF_P_/SI``, 14.9 ps at sign-off).

Causes
======

Parasitics. Setup at SS is almost all parasitics: the router's extraction
makes the 200 worst paths 6.3 ps slower on average (up to 11.3 ps), and on
sign-off's SPEF the flow's session is within 0.4 ps of sign-off there. For
hold the parasitics add 0.8 ps at SS and 1.0 ps at FF on average over the 200
worst ends, and 2.8 ps at ``scan_in[3]``'s end.

Session, inputs. The port budgets count from the register that
``at_mean_arrival`` picks. With both corners loaded the flow picks
``u_ingest.u_receiver.fifo[0][102]$_DFFE_PP_/CLK`` for ``clk`` at both
corners. Sign-off picks ``u_ingest.u_receiver.fifo[3][92]$_DFFE_PP_/CLK`` at
SS and ``u_datapath.u_rotation.pair_q[16][6]$_DFF_P_/CLK`` at FF. In P30's
``sta.tsv`` the flow's register is 0.02 ps from sign-off's at SS and 4.25 ps
later at FF, so every ``clk`` input budget at FF starts later in the flow,
and hold from those inputs reads 4.7 to 4.8 ps better there. That is the
whole session part of the 12 ``clk`` input ends among the 200 worst at FF
(the two ``hwrite`` ends on ``hclk`` differ by 0.1 ps), and it is nil at SS.
Over every input end at FF the session part is +4.4 ps on average, from
-7.8 to +4.8 ps. The register-to-register ends among the 200 worst differ by
at most 0.22 ps between the two sessions.

Session, outputs. The 316 output port ends read lower in the flow's session,
for setup and hold alike, by up to 49.7 ps at SS and 30.8 ps at FF on the
same SPEF (a few hold ends read up to 0.14 ps higher). The output budgets also count from the reference register. On
``cout_data[107]`` at SS both timers give the same data arrival (534.9 ps
against 535.0 ps), but the router takes the reference register's late clock
arrival for hold and its early one for setup, less 16.5 ps of reconvergence
credit, and OpenROAD does the reverse with no credit: the hold slack is
115.5 ps in the flow and 165.2 ps at sign-off. It is the timer and not the
session: OpenROAD with both corners in one session (see below) gives the
output ends within 0.3 ps of sign-off at SS. No output end is among the 200
worst, so this changes no figure above, but the router is the more
pessimistic of the two at the outputs.

Two more sessions were run by hand in the functional mode, not by the
target. The router's session on sign-off's SPEF read once a corner gave the
same summary figures as with one read for both corners. OpenROAD with both
corners in one session, from the DEF (it cannot read the router's database,
schema 0.139 against 0.129) with sign-off's SPEF read once for both, picked
the same reference registers as the router and agreed with sign-off within
0.3 ps at every end at SS. At FF it read lower than both the router and
sign-off (worst hold 11.0 ps, 200 worst ends 1.1 ps under sign-off on
average, port ends under 20 ps 3.7 ps over). We did not follow that up;
``scripts/routed_timing.tcl`` notes that OpenROAD leaves the fast corner's
clock a few ps off when one SPEF is read for both corners.

Run times
=========

At 2 threads a session and two sessions side by side, a flow-loading
session took 11 to 14 s and a sign-off session about 145 s, most of it in
reading the DEF and the SPEF. The whole target took 335 s, and 6 s to redo
the tables alone. Every end was extracted, so no limit to the worst ends was
needed.

What was not checked
====================

* Setup was compared at SS only and hold at SS and FF, as sign-off signs off.
  Setup in shift mode and the TT corner were not compared.
* The router and OpenROAD were compared in one session only from the DEF in
  OpenROAD, and the difference at FF in OpenROAD's two-corner session was
  not traced.
* The output budgets' reference arrival was read from one path
  (``cout_data[107]``), and the rule was taken from that path's report, not
  from either timer's documentation.
