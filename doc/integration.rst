=============================
dalby-svd integration notes
=============================

dalby-svd is a hard block that the precoder chip places eight times, in one
chain from west to east. Each node takes its channel block on the north edge
and the factor of its western neighbour on the west edge. It sends its own
factor, or in the last node the SVD result, on the east edge. The bus, the
clocks, the resets and the test pins are on the south edge, and the supply
pins on M9. These notes give what the chip's top must provide for it.

The figures are of release 1.5, which repairs the core reset of release 1.4 so
that ``ch_tready`` and ``cin_ready`` are 0 in every cycle in which the core is
in reset (section Resets). Its final layout is run P65, laid out again from
release 1.5's RTL on release 1.2's floorplan, pins, power grid and clock plan,
with release 1.4's 80 groups of spare cells in its base layers. Run P66, the
whole sign-off of P65 with ``--record``, gave SIGNOFF PASS with 28 checks.
Every figure measured on a layout or in sign-off was measured again for
release 1.5 and names its run, P65 for the layout, our own checks and the
hand-off views, and P66 for sign-off. The other figures come from the
specification (dalby-svd specification) and the interface document (dalby-svd
interface). The SRAM has a typical timing view only, and its power is the
stated 3 mW per macro, so some figures are estimates. Section Estimates lists
them.

A chip top built for release 1.2, 1.3 or 1.4 needs few changes. Release 1.3
added two core-owned registers, ``BLOCKS_IN`` at 0x020 and ``FACTORS_IN`` at
0x024, which are read like ``GROUPS``, and the offsets from 0x028 up answer
ERROR as before (interface document, section Input accounting). Releases 1.4
and 1.5 keep the ports, pins, outline, supplies, clocks, modes and scan ports,
and their LEF abstract is the same file as that of releases 1.2 and 1.3
(SHA-256 ``68f377036ef4d337``). The netlist, GDS, SPEF and timing views of
release 1.5 are new and must replace those of earlier releases. From release
1.4 the scan chains are longer, because each ``clk`` chain now ends in spare
flip-flops, 161 scan flip-flops in all with the spare branch's enable flop.
Release 1.5 has one ``clk`` flip-flop more, the third stage of the core's
reset synchronizer, and its chains were stitched again, so chain 4 is one
flip-flop longer than in release 1.4 and its ``scan_out`` is now inverted
(section Scan).

Placement and abutment
======================

The die is 233.28 by 232.2 um, around a core of 228.96 by 227.88 um (layout
P65, as sign-off run P66 measured it). That is the area frozen with the RTL
(54,168 um2) in an outline whose width suits the chip's grid (section Grid).
The eight nodes stand in one row in orientation R0, each 233.28 um east of its
western neighbour, so that the east edge of node k meets the west edge of node
k+1 with no gap. The layout supports nothing else. The LEF abstract declares
no symmetry, and a mirrored copy would put its chain pins on the wrong edge or
at other heights.

.. list-table:: Pins by edge (LEF abstract of run P65)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``cin_data[255:0]``, ``cin_valid``, ``cin_last``, ``cin_tag[7:0]``,
       ``cin_exp[3:0]`` in, ``cin_ready`` out
     - M4
     - y 12.636 to 38.556
   * - east
     - ``cout_data[255:0]``, ``cout_valid``, ``cout_last``, ``cout_tag[7:0]``,
       ``cout_exp[3:0]`` out, ``cout_ready`` in
     - M4
     - y 12.636 to 38.556
   * - north
     - ``ch_tdata[255:0]``, ``ch_tvalid``, ``ch_tlast``, ``ch_tuser[7:0]`` in,
       ``ch_tready`` out
     - M5
     - x 60.204 to 103.308
   * - south
     - AHB-Lite slave and ``irq``
     - M5
     - x 58.380 to 173.964
   * - south
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - M5
     - x 116.652, 117.036, 74.700, 76.524
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - M5
     - x 72.108, 174.924, 174.060 to 174.828, 126.732 to 127.884
   * - top
     - ``VDD``, ``VSS``
     - M9
     - section Power

The chain pins and the two clock pins are placed by rule. Every other signal
pin is placed from a table of the positions it had in the routed layout of
release 1.0, so each of the 922 pins of run P65 stands exactly where release
1.0 had it. The LEF abstract of run P65 is the same file, byte for byte
(SHA-256 ``68f377036ef4d337``), as those of release 1.0's run P17, release
1.1's run P29, release 1.2's run P37, which release 1.3 kept, and release
1.4's run P59. A chip top routed to the pins of any earlier release needs no
change at the block's edges.

Every signal pin is a 24 nm wide rectangle that reaches 84 nm in from its
edge, centred on a track of its layer. The chain pins stand two M4 tracks (96
nm) apart, centred on the bottom SRAM of each column. From the bottom up,
``cin_data[0]`` is at y = 12.636 um and ``cin_data[255]`` at 37.116 um,
followed by ``cin_valid`` (37.212), ``cin_last`` (37.308), ``cin_tag[0]`` to
``cin_tag[7]`` (37.404 to 38.076), ``cin_exp[0]`` to ``cin_exp[3]`` (38.172 to
38.460) and ``cin_ready`` (38.556). The east edge repeats every height, with
each ``cout_*`` output of node k opposite the ``cin_*`` input of the same name
and bit of node k+1, and ``cout_ready`` opposite ``cin_ready``. In the
abstract of run P65 all 271 pairs stand at the same height on the same layer,
so the two pins of a pair touch at the common edge and the chain needs no
wiring between abutted nodes.

The first node's west edge and the last node's east edge face the chip. With
``CTRL.FIRST`` set, the first node holds ``cin_ready`` at 0, but its ``cin_*``
inputs must still be driven, with ``cin_valid`` at 0. The last node's
``cout_*`` carry the SVD result to a receiver of the chip, which drives
``cout_ready``. The block was timed with 600 ps of each clock cycle outside
every chain port (specification, section Constraints and floorplan). A chip
register on either end of the chain has that much, counted from the clock's
mean arrival at the block's registers.

Grid
----

The north and south pins and the supply pins lie on vertical layers. A copy
moved east keeps them on the chip's grid only if the move is a whole number of
tracks of each of those layers. The die width of run P65 is a whole number of
tracks of every vertical layer and of placement sites, counted with the
platform's track pitches:

.. list-table:: Die width in tracks (run P65)
   :header-rows: 1

   * - Layer
     - Track pitch (nm)
     - Tracks in 233.28 um
   * - M1, M3
     - 36
     - 6,480
   * - M5
     - 48
     - 4,860
   * - M7
     - 64
     - 3,645
   * - M9
     - 80
     - 2,916
   * - sites
     - 54
     - 4,320

The least length that is a whole number of tracks of every layer and of sites,
in x and in y, is 8.64 um, and the die width is 27 times that. Node 0 must be
placed with its origin a whole multiple of 8.64 um from the chip's origin in
both directions, on a chip whose tracks follow the platform's pitches and
offsets from that origin. Every signal pin of every node then lies on the
chip's tracks. In the abstract and the layout of run P65, the 378 M5 pins of
the north and south edges lie on the M5 tracks of node 0 for each of the eight
nodes, and the 542 chain pins lie on the M4 tracks. The supply straps are not
centred on M9 tracks (``VDD`` 24 nm and ``VSS`` 64 nm off them), but their
offset is the same in every node, and the chip's vias may land anywhere on
their 1.6 um width. The die is 232.2 um high, 860 row heights, which does
not matter for the abutment, because the nodes stand side by side in x only.

The LEF abstract of run P65 obstructs every layer from M1 to M9 over the whole
block, so chip wiring crosses a node only above M9. The channel buses come
across the die from the channel estimator and reach each node's north edge
from the north, with 550 ps of the cycle outside the block (specification,
section Constraints and floorplan).

Clocks
======

.. list-table:: Clocks (insertion delay of run P65, extracted wires)
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
     - Registers
     - Insertion delay at SS (ps)
     - Insertion delay at FF (ps)
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 14,743
     - 385.9 (369.9 to 403.8)
     - 211.6 (201.7 to 226.2)
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 100 MHz
     - 92
     - 89.4 (88.7 to 89.9)
     - 47.9 (47.1 to 48.5)

The insertion delay runs from the clock pin to the registers' clock pins, as a
mean with the earliest and the latest register in parentheses. It was measured
by ``make check-skew`` (``scripts/check_clock_skew.tcl``) in run P65, on the
final stage's extracted wires. The ``clk`` registers include the 161 spare
scan flip-flops, whose branch the clock tree serves like any unit's (section
Spare cells). The routed stages and our checks read the hand-off extraction
(OpenRCX with the kit's cut resistances), and the final stage's SPEF of P65
differs from that of sign-off run P66 in its date line only.

The source constraints (``constraints/``) count every port budget from the
mean clock arrival at the block's registers, which they find through a
procedure of the sign-off installation. The chip reads the stand-alone SDC of
the hand-off instead, which needs nothing from that installation. It was
written after the clock tree was built, one file for each mode and corner,
with every port delay as a number against the clock pin. That number is the
budget plus the clock's arrival at the register nearest the mean, as the
source constraints time it. The late arrival is added to a ``-max`` input
delay and the early one to a ``-min`` input delay, and an output delay
subtracts them. The arrivals in the files of run P65 are these.

.. list-table:: Clock arrival behind the hand-off SDC (run P65, ps)
   :header-rows: 1

   * - Clock
     - SS, late
     - SS, early
     - FF, late
     - FF, early
   * - ``clk``
     - 419.5
     - 352.2
     - 229.1
     - 194.1
   * - ``hclk``
     - 97.7
     - 81.1
     - 51.9
     - 43.8

Every input, the clock pins among them, is timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output with a 5 fF load. The hand-off SDC
keeps those lines. On the routed layout of run P65, the setup and hold slack
of every port under the hand-off SDC came within 0.001 ps of its slack under
the source SDC, in both modes at SS and FF (``make handoff``, which fails
beyond 1 ps).

Two abutted nodes share one ``clk`` cycle between a ``cout`` flip-flop of one
and the ``cin`` flip-flop of the next. The chain budget allows 50 ps of skew
between them (specification, section Checks of our own). Clock to ``cout``
plus ``cin`` setup must stay within 1,000 - 30 - 50 = 920 ps, and clock to
``cout`` less ``cin`` hold must be at least 10 + 50 = 60 ps. ``check-chain``
times each pair on the routed layout, with each output loaded by its
partner's pin alone. In run P65 the worst pair (``cout_data[202]``) takes
461.3 ps at SS, 458.7 ps inside the limit, and the least hold figure at FF is
115.8 ps (``cout_data[156]``), 55.8 ps over the need. ``check-views`` times
the same pairs from the hand-off views, with each output loaded by its own
pin and its partner's. On the views of run P65 against sign-off run P66 the
worst pair (``cout_data[202]``) takes 459.8 ps at SS and the least hold
figure at FF is 103.4 ps (``cout_data[156]``). The chip's tree must
therefore bring ``clk`` to the clock pins of neighbouring nodes within 50 ps
of each other at every corner. Every node has the same tree, so that is also
the bound on their mean register arrivals.

The SRAM clock pins take a branch of their own from the ``clk`` pin, with a
repeater every 50 um on M6 and M7 since run P13. It runs ahead of the register
tree, because the SRAM's clock to output is the same at every corner in its
typical view while the tree slows at SS. The window is 100 to 150 ps ahead of
the registers' mean at SS and at least 45 ps at FF (specification, section
Clock trees and routing). Run P65 measured leads of 121.4 to 131.8 ps at SS
and 57.1 to 69.5 ps at FF (``check-sram-clock``), the least at ``u_wb0`` at SS
and at ``u_cq`` at FF. The closest to a bound is ``u_ing1`` at SS, 18.2 ps
under 150 ps, and the least margin at FF is that of ``u_cq``, 12.1 ps over 45
ps. These leads rest on the typical view and are estimates. Both branches
start at the ``clk`` pin, so the chip's clock arrival does not move them.

Resets
======

Every flip-flop of the RTL has a synchronous reset, so both clocks must run
while either reset is low. Every unit clock gate is forced open while its
domain is in reset.

.. list-table:: Resets (interface document, section Resets)
   :header-rows: 1

   * - Reset
     - Entry
     - Minimum length
     - Alone, it clears
     - It leaves
   * - ``rst_n``, active low
     - asynchronous, through a two-stage synchronizer into ``clk`` and
       another into ``hclk``
     - 8 ``clk`` cycles and 3 ``hclk`` cycles
     - the whole core: buffers, queues, jobs, the chain output, the counters
       and the core side of every crossing
     - the bus registers ``CTRL``, ``ERROR`` and ``IRQ_ENABLE``
   * - ``hresetn``, active low
     - synchronous to ``hclk``, with no synchronizer
     - 2 ``hclk`` cycles
     - the bus registers and the bus side of every crossing, and it starts
       the ``CORE_IDLE`` hold-off
     - the core, which sees ``ENABLE`` fall and stops as when software
       clears it

``rst_n`` is sampled, so the core enters reset at the third ``clk`` edge
after it falls and leaves it at the third edge after it rises. It is timed to
the synchronizers within one ``clk`` period from the clock pin's edge, with
no hold check, and may come from any clock. ``ch_tready`` and ``cin_ready``
are 0 from the edge at which the core enters reset, so no beat transfers in
any cycle of the reset, and ``cout_valid`` is 0 from the second cycle of the
reset (a beat offered before the reset may still transfer in its first
cycle). ``STATUS.CORE_RESET`` reads 1 while the bus side sees the reset. A
read of ``GROUPS``, ``DROPPED`` or ``LAST_SENT`` in that time ends with ERROR,
and no such read is sent to the core within five ``hclk`` cycles of either
reset. The bus slave serves an access in the first ``hclk`` cycle after
``hresetn`` rises.

A bus reset clears ``ENABLE`` as an accepted write of 0 would, and starts the
same hold-off. ``CORE_IDLE`` reads 0 in the first cycles after ``hresetn``
rises, so that a block the core took just before it saw ``ENABLE`` fall shows
before software can change the node's role. A write that sets ``ENABLE`` or
changes ``FIRST`` or ``LAST`` in those cycles gets ERROR. Software waits for
``CORE_IDLE`` after a bus reset, as it does after clearing ``ENABLE``
(interface document, sections Configuration and Resets).

The documents require no order between the two resets. Each may be asserted
alone, in mid-traffic, or both together, and the testbench covers all three at
the minimum lengths (specification, section Verification). A node reset alone
drops the stale factors of its neighbours by their tags and falls back into
step after as many groups as it lost (interface document, section Tags), so
its neighbours need no reset. At power-up both resets are held low, with both
clocks running, for at least their minimum lengths.

Power
=====

The supply pins are on M9 only (LEF abstract of run P65). Each net has 11
straps, 1.6 um wide, that run from y = 2.151 to 230.049 um, across every row,
and repeat every 21.6 um. The ``VSS`` straps are centred at x = 4.66 + 21.6n
um and the ``VDD`` straps at x = 10.06 + 21.6n um, for n = 0 to 10, so each
``VDD`` strap stands 5.4 um east of a ``VSS`` strap. The die width is 2,916 M9
tracks, so the straps of every node stand at the same place against the chip's
M9 tracks. The pitch does not carry on across a common edge, where the last
``VSS`` strap of one node stands 17.28 um from the first of the next. M8 and
M9 carry only the block's supply. In the routed layout of run P65 signal wires
run on M2 to M7, with M1 for pin access only. The chip's grid reaches the pins
from the layer above M9, with straps that cross all 22 of them.

The requirements allow a static drop of 2% per rail, and the drops of the
levels add. Sign-off run P66 measured 0.77% (5.40 mV) on ``VDD`` and 0.81%
(5.67 mV) on ``VSS`` inside the block, at 0.7 V and TT, fed at the M9 pins.
Each SRAM drew 5.8 mW in that analysis, its Liberty model's clock and leakage
power with the stated 3 mW added, so the figures are estimates. The chip's
grid must therefore hold the drop from its supply to every node's M9 pins
within the remaining 1.23% (8.6 mV) on ``VDD`` and 1.19% (8.3 mV) on ``VSS``,
with all eight nodes at full load.

Sign-off run P66 put a node's full-load power at 61.8 mW at TT, in the
testbench's ``last_workload`` run, of which 35.0 mW is the SRAMs' (an
estimate) and 5.6 mW the clock. Eight nodes at full load therefore draw about
495 mW. Our power reports of run P65, which the hand-off carries with their
activity, split the standard cells' power between full load and idle (no
channel data, a quiet chain and a still bus):

.. list-table:: Power at TT (run P65, mW)
   :header-rows: 1

   * - Window
     - Standard cells
     - Their clock network
     - SRAMs at 3 mW each
     - Total
   * - full load
     - 30.54
     - 6.24
     - 18.0
     - 48.5
   * - idle
     - 2.66
     - 1.15
     - 18.0
     - 20.7

Idle standard-cell power is 8.7% of that at full load. The spare branch is
stopped, and its clock nets do not toggle in either window, so it costs only
its gate's clock pin (0.0004 mW at full load). The SRAM clocks are never
gated, so the SRAMs draw power in idle as well. Their Liberty model charges
16.9 mW of clock and leakage power in both windows, and the stated 3 mW each,
which the totals take, is an upper bound in idle.

Scan
====

The block is fully scanned. Every flip-flop is a scan flip-flop, and nine
chains are stitched in the layout (specification, section Clocks, resets and
modes). In scan shift ``scan_en`` and ``test_mode`` are 1 and both clock pins
run at 100 MHz. The shift mode's SDC gives every port 20% of the 10 ns cycle
outside the block. In functional use both test pins are held at 0.
``test_mode`` is not read inside the block, because every clock gate's test
enable is ``scan_en``.

.. list-table:: Scan chains (run P65)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - ``scan_out`` inverted
   * - 0
     - ``clk``
     - 1,842
     - no
   * - 1 to 7
     - ``clk``
     - 1,843
     - yes
   * - 8
     - ``hclk``
     - 92
     - no

Each ``clk`` chain ends in the spare flip-flops of its strip of the die,
from 12 (chain 7) to 37 (chain 0) in the routed netlist of run P65, and chain
3 ends in ``spare_clock_enable`` (section Spare cells). The RTL's registers
come first, so no spare drives the scan input of one of them.

The scan flip-flops have an inverted output only, so a chain with an odd
number of inversions returns the complement of what was shifted in. Our scan
shift check (``check-scan``) traced every chain in the routed netlist of run
P65, shifted a pseudo-random pattern through each, and compared every bit
after the chain's length with no error. No chain crosses between ``clk`` and
``hclk``, so there is no lockup latch, and the tester may shift the two groups
without a fixed phase between their clocks. Shift timing reads the functional
Liberty views with the shift SDC (section Hand-off views).

Spare cells
===========

The block carries 80 groups of spare cells in its base layers, so that a
small late fix can be made in the metal layers alone. Each group holds 14
gates, two scan flip-flops and its own TIEHI and TIELO (specification,
section Spare cells). A cell is named ``spare_NN_<name>_<k>``, with k counted
from 0 (``spare_07_nand2_1``, ``spare_07_dff_0``), and the ties are
``spare_NN_tiehi`` and ``spare_NN_tielo``.

.. list-table:: One spare group
   :header-rows: 1

   * - Name
     - Function
     - Master
     - Count
     - Inputs tied to
   * - ``inv``
     - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - TIELO
   * - ``buf``
     - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - TIELO
   * - ``nand2``
     - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - TIEHI
   * - ``nor2``
     - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - TIELO
   * - ``and2``
     - AND2
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - TIEHI
   * - ``or2``
     - OR2
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - TIELO
   * - ``aoi22``
     - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - TIEHI
   * - ``oai22``
     - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - TIELO
   * - ``xor2``
     - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - TIELO
   * - ``ao22``
     - 2:1 select
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - TIEHI
   * - ``dff``
     - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - TIELO on D

Every gate output is left open. The gates and ties are dont_touch and FIRM
from detailed placement on, and the flip-flops from the clock tree on, so
that no repair sizes, buffers or moves them. In run P65 ``check-spares``
passed on the final layout, with every spare cell at its planned master, and
the final DEF holds each of them as FIXED.

The groups ``spare_00`` to ``spare_63`` stand on a diamond lattice over the
logic band between the SRAM columns, with neighbouring centres 39 um apart.
The groups ``spare_64`` to ``spare_79`` stand at the register centroids of
the control units, which are the bus slave and register bridge, the channel
receiver, the chain receiver, the sequencer and the chain transmitter. The
bus slave and the register bridge have two groups each, and the others three.
The tables give every group's centre in the block's coordinates and what
each control unit can reach, as ``check-spares`` found them on the final
layout of run P65.

.. include:: spare_groups.rst

Budget
------

A metal-only fix may use up to 8 spare flip-flops and 40 spare gates in one
control unit, or 4 flip-flops and 20 gates anywhere else, all within 25 um
(Manhattan) of the registers that it touches. Every control unit of layout
P65 has at least four whole groups within 25 um of its register centroid. A
larger change is a base-layer ECO.

Outside the control units the budget holds only where two groups lie within
25 um. Neighbouring lattice centres are 39 um apart, so next to a lattice
centre only its own group, 2 flip-flops and 14 gates, lies within 25 um, and
the next group is up to about 40 um away. In layout P65 that is so at 39 of
the 64 lattice centres. Most points between centres and along the band's
edges reach two groups or more.

Spare branch
------------

The spare flip-flops hang on a clock branch of their own, so that a fix needs
no new clock tree. Its gate, ``spare_clock_gate`` (``ICGx1_ASAP7_75t_R``),
stands beside the unit clock gates near the ``clk`` pin, with its test
enable (SE) on ``scan_en`` like theirs. Its functional enable (ENA) is held
low by the flop ``spare_clock_enable``, which is clocked from the ``clk``
root and has its D on its own TIEHI. Its QN (net ``spare_clock_enable_low``)
is 0 from the first clock edge after power-up or after a scan shift, so the
branch is stopped in functional use and shifts with the chains in scan. All
160 spare flip-flops hang on the gate's output.

Using the spares
----------------

A metal-only fix uses the spares as follows:

* For logic, a spare gate's inputs are moved from their tie nets to the
  signals, and its output is taken to the loads. Inputs that the function
  does not need stay on their ties.
* A new register takes a spare flip-flop. ENA of ``spare_clock_gate`` is
  moved from ``spare_clock_enable_low`` to a TIEHI, or to the enable of the
  unit whose registers the change joins, which keeps the branch stopped
  while that unit is idle.
* The flip-flop gets its hold path through a spare AO22 wired as a 2:1
  select, which takes the new value in the cycles that load the register and
  feeds the flip-flop's own output back in every other cycle. Its D is moved
  from the TIELO to the select's output. Note that the flip-flop has an
  inverted output (QN) only, so the value fed back passes through a spare
  inverter.
* The flip-flop stays on its scan chain, with its SI from the flop ahead of
  it and its QN to the next spare or to ``scan_out``, so shift and the
  chain's inversion are unchanged.

The fix must leave every base-layer cell, fill included, where it is.
Sign-off's frozen check with ``base_layers``, started from the final layout
of release 1.5, can judge that.

Programming
===========

Each node has its own AHB-Lite slave on ``hclk``, decoding ``haddr[11:0]``
(interface document, section AHB-Lite register file). A node is brought up as
follows.

1. Release ``rst_n`` and ``hresetn`` after their minimum lengths, as in
   section Resets.
2. Read ``STATUS`` until ``CORE_RESET`` is 0 and ``CORE_IDLE`` is 1.
   ``STATUS`` resets to 0x1.
3. Write ``CTRL`` with the node's role and ``ENABLE`` at 0. The first node
   sets ``FIRST``, the last node ``LAST``, and the nodes between set neither.
   A chain of one node sets both.
4. Write ``IRQ_ENABLE`` with the error kinds that should raise ``irq``.
5. Write ``CTRL`` with ``ENABLE`` set and the same role bits.
6. Stream the channel blocks. ``GROUPS``, ``DROPPED`` and ``LAST_SENT`` follow
   the traffic, and a 1 written to an ``ERROR`` bit clears it. From release
   1.3, ``BLOCKS_IN`` and ``FACTORS_IN`` count what reached the node.

To account for every group along the chain, drain the nodes from the first
to the last: clear a node's ``ENABLE``, wait for its ``CORE_IDLE``, read its
counters, then go on to the next node. Between two such drained points of a
node with the same role, the increases modulo 2^32 obey ``BLOCKS_IN`` +
``FACTORS_IN`` = 2 x ``GROUPS`` + ``DROPPED`` in a middle or last node, and
``BLOCKS_IN`` = ``GROUPS`` + ``DROPPED`` in the first (interface document,
section Input accounting). A node whose identity does not hold lost
something inside itself; a node whose ``FACTORS_IN`` is short of its western
neighbour's ``GROUPS`` lost it on the link between them.

To change a role, clear ``ENABLE``, which is always accepted, and wait for
``CORE_IDLE``. It reads 0 for at least seven ``hclk`` cycles after that write,
until the core has finished or dropped every group it holds. Then write the
new role and set ``ENABLE`` again. A write that changes ``FIRST`` or ``LAST``
while ``ENABLE`` is 1 or ``CORE_IDLE`` is 0, or sets ``ENABLE`` while
``CORE_IDLE`` is 0, gets ERROR and changes nothing.

.. list-table:: Bus timing (interface document, section AHB-Lite register file)
   :header-rows: 1

   * - Transfer
     - Wait states
     - Response
   * - read of a bus-side register, write other than to ``CTRL``, IDLE,
       BUSY
     - 0
     - OKAY
   * - write to ``CTRL``, accepted
     - 1
     - OKAY
   * - write to ``CTRL``, refused
     - 1
     - ERROR, two cycles
   * - transfer refused in its address phase (size, alignment, address,
       read-only register, core-owned register during a core reset)
     - none before the response
     - ERROR, two cycles
   * - read of ``GROUPS``, ``DROPPED``, ``LAST_SENT``, ``BLOCKS_IN`` or
       ``FACTORS_IN``
     - up to 8, and up to 12 when its address phase lies in the first five
       ``hclk`` cycles after either reset
     - OKAY, or ERROR if a core reset arrives

Only word transfers to word-aligned addresses are accepted. The answer to a
``CTRL`` write depends on ``hwdata``, which arrives in the data phase, so the
register file takes ``hwdata[2:0]`` at the end of one wait state and answers
in the next cycle. ``hwdata`` must be valid in that wait state, the first
data-phase cycle, and only its value there is used. ``hreadyout``, ``hresp``,
``hrdata`` and ``irq`` come from registers through gates only, so no input of
the block reaches a bus output without a register, and the fabric may merge
``hreadyout`` into ``hready``. The bus ports have 1,125 ps of the 2,500 ps
cycle outside the block. ``irq`` is a level, active high, while any ``ERROR``
bit is set together with its enable.

Hand-off views
==============

``make handoff`` collects the views of one routed layout into one folder, with
a ``MANIFEST.rst`` that lists every file with its size, its SHA-256 and the
script and target that made it, together with the checkout and the run.
Release 1.5's hand-off was made in the clean checkout of 7050a37 that run
P67 built (``make handoff HANDOFF_RUN=P65``), and ``make check-views``
against P67's sign-off passed there with the figures given above.

.. list-table:: Hand-off of run P65
   :header-rows: 1

   * - View
     - Files
     - Contents
     - Corners
   * - GDS
     - ``dalby_svd.gds``
     - the routed layout with the standard cells' layouts merged, and the
       SRAM cell ``fakeram7_64x256`` left empty as a black box, because the
       kit has no layout for it
     - none
   * - LEF abstract
     - ``dalby_svd.lef``
     - outline, pins, supply pins, obstructions over M1 to M9
     - none
   * - netlist
     - ``dalby_svd.v``
     - routed gate-level Verilog, with the scan chains
     - none
   * - SPEF
     - ``dalby_svd_ss.spef``, ``dalby_svd_ff.spef``
     - parasitics of the routed layout, extracted as sign-off extracts them
       (OpenRCX with the kit's one set of rules and its cut resistances), so
       the two files differ in their date line only, and from the SPEF of
       sign-off run P66 in the same line
     - SS, FF
   * - Liberty, setup
     - ``dalby_svd_func_ss.lib``, ``dalby_svd_func_ff.lib``
     - the block's timing model with the late clock-to-output delays, for
       setup and every late path
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
   * - Liberty, hold
     - ``dalby_svd_func_ss_early.lib``, ``dalby_svd_func_ff_early.lib``
     - the same model with the early clock-to-output delays, for hold and
       every early path
     - SS, FF
   * - SDC
     - ``dalby_svd_func_ss.sdc``, ``dalby_svd_func_ff.sdc``,
       ``dalby_svd_shift_ss.sdc``, ``dalby_svd_shift_ff.sdc``
     - stand-alone constraints of modes ``func`` and ``shift``, with the port
       delays as numbers against the clock pins (section Clocks)
     - SS, FF
   * - power reports
     - ``power/power_full_load.txt``, ``power/power_idle.txt``,
       ``power/windows.txt``, ``power/workload.saif``, ``power/idle.saif``
     - idle and full-load power with the clock network by branch, the two
       windows of the testbench's ``last_workload`` run, and the gate-level
       activity of each
     - TT
   * - reference
     - ``reference/model/``, ``reference/tests/cases/``
     - the bit-exact reference model and its vectors
     - none

Each Liberty view was written by OpenROAD in a timer run with one corner
loaded, from the hand-off SDC of that corner without its driving cells, port
delays, loads and derates. A driving cell would count into every arc. The
views carry no derate, so the chip applies its own on-chip variation to the
block's arcs. The timer writes only the late clock-to-output delay of each
output, so the hold view is the setup view with every clock-to-output table
moved earlier by the difference between the early and the late arrival that
the same run measured at that output. The setup and hold checks at the inputs
are the same in both views.

What the chip should know about the views, as measured on those of run P65:

* Every arc of the views is a setup or hold check at an input, a
  clock-to-output arc from ``clk`` or ``hclk``, or the clock tree's own delay
  at those two pins. There is no combinational arc.
* The hold views move the 632 clock-to-output tables of each corner earlier
  than the setup views, by 10.3 to 340.6 ps at SS and by 4.9 to 163.0 ps at
  FF, the most at ``hresp`` at both corners. A chip that times hold
  on the setup views takes a late arrival for an early one.
* ``VDD`` and ``VSS`` are ``pg_pin`` groups at the corner's voltage (0.63 V
  and 0.77 V) and 0 V, and every signal pin names them as its related
  supplies. In the LEF abstract they are the M9 supply pins.
* Shift mode needs no view of its own. Views written in the same way from the
  shift SDC had the same 920 pins and 4,476 tables as the functional ones,
  with no value more than 0.01 ps apart, so shift timing reads the functional
  views with the shift SDC.
* ``check-views`` reads the views as the chip's top does. On the views of
  run P65 against the timing of sign-off run P66 it passed. It placed two
  LEF abstracts side by side and found every ``cout`` pin on its ``cin``
  pin, every north and south pin of the east node on the M5 tracks, the
  supply pins on M9 and every routing layer obstructed. It timed the chain
  between the two nodes from the views (section Clocks), and compared the
  arcs at the chain, channel and bus ports with sign-off's timing at the same
  corner, the setup views for setup and the hold views for hold. Every
  compared arc agrees with sign-off within 5.8 ps at SS and 3.4 ps at FF,
  except the setup of the bus inputs. There the setup views ask for up to
  97.0 ps more than sign-off at SS and 43.2 ps at FF (both at ``hwdata[1]``),
  which errs on the safe side, and at most 1.2 ps less. Another 33 checks at
  each corner, at ``haddr`` and other bus inputs, had no sign-off path to
  compare with.

Estimates
=========

The SRAM ``fakeram7_64x256`` has a typical timing view only, which every
corner reads with twice the cells' derate. Its Liberty model charges the clock
pin and leakage but holds no read or write energy, so the block's power takes
the stated 3 mW per macro at full access rate instead. The following figures
rest on these and are estimates:

* the SRAM clock leads in section Clocks
* the paths from the SRAMs to their read registers, which sign-off times on
  that view
* the SRAMs' share of the block's power, and every power total that includes
  it (section Power)
* the static IR drop, which sign-off computes with each SRAM at 3 mW

No port's path passes through an SRAM, because every port input goes straight
into a register and every output comes from one, through gates at most. The
port arcs of the Liberty views, the port budgets and the chain figures
therefore do not rest on the typical view.
