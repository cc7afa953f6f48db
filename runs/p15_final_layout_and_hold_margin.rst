=====================================================================
P15 to P18: the final layout, its hold margin, and its sign-off
=====================================================================

Run P15 is the layout of the closure work: the outline of P11, the SRAM
branch's repeaters and bias of P13, and ``rst_n``'s budget counted from the
clock port's edge (e5b3040), on RTL 7443fcf. We built it from a clean clone
of f6289d7, and again in the working tree, and the two final DEFs and
netlists are the same. The ECO stage found nothing to repair.

Run P16 is the whole sign-off of P15 from that clean clone, with
``--record``. Every check passed, but hold rested on the chain inputs: 2.2 ps
at FF and 7.5 ps at SS, from ``cin_data[71]`` to its receiver register. The
flow had left them at 5.2 ps at FF after routing, because the ECO stage only
repaired ends under 0 ps. A chip top that times the block flat reads hold a
few ps worse than the block alone does, so 2 ps is no margin to hand off.

The ECO stage now repairs every end under 10 ps of hold (flow fcb0742). Run
P17 is P15 with that stage. It went through one round of repair: hold repair
aims at the flow's margin of 15 ps from the clock tree, so it buffered every
end under 15 ps, not only the five under 10 ps, and rerouted the touched
nets with no router violation. The clock tree, the pins and the SRAM leads
are unchanged.

.. code-block:: text

                                   slow       fast       slow       fast
                                            before                 after
   hold ends under target               2          3          0          0
   worst setup slack (ps)             15.5      205.0       15.4      205.3
   worst hold slack (ps)               3.0        5.2       31.5       14.2

   cells added 2054
   cells resized 274
   nets rerouted 4295
   router violations 0

Run P18 is the whole sign-off of P17 from a clean clone of 1dd7c05, with
``--record``. It passed with 28 checks, the ``die_area_um2`` goal among
them, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 998 s
           pass setup/func/SS: 0.028062 ns (at least 0), u_datapath.u_rotation.u_rsqrt_b.y[2] to u_datapath.u_rotation.phase_re_12[29]
           pass hold/func/SS: 0.03211 ns (at least 0), u_datapath.u_rotation.u_rsqrt_a.y[10] to u_datapath.u_rotation.y_a_12[10]
           pass hold/func/FF: 0.014122 ns (at least 0), u_chain_rx.u_receiver.in_data_q[48] to u_chain_rx.u_receiver.fifo[1][5]/SI
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.77371 % (at most 2), 5.42 mV at u_vs.u_ram (214.495, 25.632)
           pass drop/VSS: 0.81557 % (at most 2), 5.71 mV at u_ing1.u_ram (214.495, 204.528)
   PASS  power        4 of 4 items passed
           pass total: 64.49 mW on the run test=last_workload, mode func, corner TT
   PASS  goals        4 of 4 items passed, 0 s
           pass bench_group_cycles: 4100 (at most 6144)
           pass bench_max_merge_cycles: 545 (at most 640)
           pass die_area_um2/min: 54168 (at least 54167)
           pass die_area_um2/max: 54168 (at most 54169)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 116 of the die's 576 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught
           pass control: 90 % (at least 70), 18 of 20 caught
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalby_svd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four surviving mutants are the same as in P12 and P16, and the
specification's Verification section gives the reason for each.

.. list-table::
   :header-rows: 1

   * - Figure
     - P15 / P16
     - P17 / P18
   * - Cells (routed, taps and fillers aside), cell area
     - 108,080, 15,854.1 um2
     - 110,134, 16,013.0 um2
   * - Setup at SS, flow's extraction / sign-off
     - +15.1 / +28.1 ps
     - +15.0 / +28.1 ps
   * - Hold at SS, flow / sign-off
     - +3.0 / +7.5 ps
     - +31.5 / +32.1 ps
   * - Hold at FF, flow / sign-off
     - +5.2 / +2.2 ps
     - +14.2 / +14.1 ps
   * - Worst hold end in sign-off
     - ``cin_data[71]`` at FF
     - a chain receiver's scan input at FF
   * - SRAM clock lead at SS / FF (``check-sram-clock``)
     - 126.4 to 140.9 / 55.2 to 69.9 ps
     - the same
   * - Idle against full-load standard-cell power (``check-power``)
     - 7.3% (2.45 of 33.62 mW)
     - 7.3% (2.45 of 33.69 mW)
   * - SLVT share
     - 8.4%
     - 8.3%
   * - Sign-off: power at TT, static drop VDD / VSS
     - 64.4 mW, 0.77% / 0.82%
     - 64.5 mW, 0.77% / 0.82%
   * - Sign-off: port skew at SS, clock slew at TT
     - 7.0 ps, 36.3 ps
     - 6.9 ps, 36.3 ps
   * - Sign-off: lines and branches covered, mutants caught
     - 99.9%, 99.6%, 93.3% / 90.0%
     - 99.9%, 99.6%, 93.3% / 90.0%

Our own checks on P17
=====================

``make checks``, ``check-floorplan``, ``power-reports`` (the branches add up
to the clock network in both windows) and ``cells-by-unit`` (routed: 110,134
cells, as the layout's summary says; one lane 5.6 to 5.7% of them) passed on
P17 in the working tree, whose final DEF and
netlist equal those of the clean clone that P18 signed off:

.. code-block:: text

   PASS: every lead within the window                    (check-sram-clock)
   SCAN PASS                                             (check-scan)
   SLVT share 8.3% of 110134 cells (limit 35%)
   idle standard-cell power is 7.3% of full load (limit 15%)
   clk   slow  15924  401.6  392.1  412.5  20.4  821  10.5  50, u_chain_tx.cout_valid
   clk   fast  15924  218.2  211.8  225.3  13.5  821   6.6  50, u_chain_tx.cout_data[89]
   PASS: every port register within the bound            (check-skew)
   worst setup slack 144.2 ps, from u_datapath.u_read_a.rd_q[117] to u_datapath.u_crossbar.y_q[21]
   PASS: every pair meets setup in one cycle, with no exception
   slow   cout_data   256  490.8  429.2  273.3  213.3  cout_data[34] to cin_data[34]
   fast   cout_data   256  244.2  675.8  132.8   72.8  cout_data[75] to cin_data[75]
   check_chain_budget: PASS
   PASS  outline    core 228.96 x 227.88 um, aspect 1.005 (die 1.005, setting 0.995); at most 1.2
   PASS  utilization  cells and macros 46.4% of the core
   floorplan check passed: 0 of the checks failed

The hold buffers of P17 sit on the chain inputs among other ends, so the
chain's hold figure at FF (clock to ``cout`` less ``cin`` hold) rose from
117.4 ps in P15 to 132.8 ps, and its setup figure at SS from 489.3 to
490.8 ps, both far inside their bounds.

The ECO stage on other layouts
==============================

The stage ran on every layout since it was added, and changed nothing on P11
(rebuilt from adfdf6d) and P15: their worst ends lay above the targets of
that time. To see it repair a layout, we ran P15's flow once in a build
folder of its own with the targets raised for that run only
(``ECO_HOLD_TARGET=10 ECO_SETUP_TARGET=20``). It took one round: one setup
end and five hold ends under target before, none after (setup +21.1 ps,
hold +31.5 ps at SS and +14.5 ps at FF, flow's extraction), with 2,054 cells
added, 275 resized, 4,300 nets rerouted and no router violation. The SRAM
clock window still held. Each run writes what it changed, cell by cell, in
``eco.report.txt``.

Idle clock power of P6 and P8
=============================

The idle clock network rose from 0.95 mW in run P6 to 1.14 mW in run P8,
and that run's record left the rise untraced. We rebuilt both layouts (P6
from a6bcd99, flow 572f48f; P8 from a28456f, flow bc3a731), both from RTL
367fbd5. The rebuilds have the records' cell counts, cell areas, slacks and
SRAM leads, and each commit's own ``check-power`` gave the recorded figures
again (0.945 and 1.140 mW of clock network in idle). The present branch
script of ``power-reports`` then split each layout's clock network, with each
old check's own idle activity, since the present testbench's window no longer
lines up with the old netlists (its idle window starts 30 ns later). In both
layouts the branches add up to the timer's clock group within 0.01%.

.. list-table:: Idle clock network by branch (TT, idle window of ``last_workload``, mW)
   :header-rows: 1

   * - Branch
     - P6
     - P8
     - Difference
   * - ``clk`` trunk toward the five clock gates
     - 0.093
     - 0.048
     - -0.045
   * - ``clk`` trunk above the ungated register leaves
     - 0.107
     - 0.259
     - +0.152
   * - ungated register leaves (964 registers)
     - 0.501
     - 0.591
     - +0.090
   * - the five gates with their subtrees
     - 0.007
     - 0.002
     - -0.004
   * - SRAM branch
     - 0.206
     - 0.207
     - +0.001
   * - ``hclk`` tree
     - 0.032
     - 0.032
     - 0
   * - Clock network
     - 0.945
     - 1.140
     - +0.194

In idle the gates are closed, so each gate with its subtree takes 0.4 to
1.8 uW, nearly all in the gate cell. Moving the gates beside the pin cut the
trunk toward them from 630 to 44 um of wire. The whole rise is in the part of
the tree that no gate stops, which clocks 964 registers (the receivers'
registers outside their stores, the sequencer's state outside the jobs, the
bridge's snapshots, part of the transmitter, the core reset). In P6 that part
shared one trunk with the gates. In P8 it has a trunk of its own, about the
same wire (2,539 against 2,394 um over the whole trunk), but built mostly of
BUFx12f (70 of 86 trunk buffers, against 5 of 82 in P6). The trunk's internal
power rose from 0.262 to 0.419 mW and its switching from 0.439 to 0.479 mW
(87 fF more of buffer input pins). The same 964 registers on the same leaf
wire (1,253 and 1,254 um) took 0.090 mW more from the larger leaf buffers
alone. So the 0.19 mW is the cost of a separate, more strongly buffered tree
for the ungated registers, not of longer paths to the gates. We have not
tried a fix (the idle check passes at 7.3% in P17), and the branch figures of
P17 stand in its idle power report.
