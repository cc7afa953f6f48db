=============================
dalby-svd integration notes
=============================

dalby-svd is a hard block that the precoder chip places eight times, in one
chain from west to east. Each node takes its channel block on the north edge,
the factor of its western neighbour on the west edge, and sends its own
factor, or in the last node the SVD result, on the east edge. The bus, the
clocks, the resets and the test pins are on the south edge, and the supply
pins on M9. These notes give what the chip's top must provide for it.

Figures measured on a layout name their run. The others come from the
specification (dalby-svd specification) and the interface document
(dalby-svd interface). The SRAM has a typical timing view only, timed with
twice the cells' derate at every corner, and its power is the stated 3 mW per
macro, so every figure through an SRAM or of its power is an estimate.

Placement and abutment
======================

The block is 232.74 um square (run P8). The eight nodes stand in one row in
orientation R0, each moved along x from its western neighbour, so that the
east edge of node k meets the west edge of node k+1. The layout supports
nothing else. The LEF abstract declares no symmetry, and a mirrored copy
would put its chain pins on the wrong edge or at other heights.

.. list-table:: Pins by edge (run P8)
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
     - x 54.732 to 100.332
   * - south
     - AHB-Lite slave and ``irq``
     - M5
     - x 58.188 to 173.580
   * - south
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - M5
     - x 116.364, 116.748, 79.500, 80.460
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - M5
     - x 71.724, 174.540, 173.676 to 174.444, 130.956 to 131.916
   * - top
     - ``VDD``, ``VSS``
     - M9
     - section Power

Every signal pin is a 24 nm wide rectangle that reaches 84 nm in from its
edge, on a track of its layer. The chain pins stand two M4 tracks (96 nm)
apart, centred on the bottom SRAM of each column. From the bottom up,
``cin_data[0]`` is at y = 12.636 um and
``cin_data[255]`` at 37.116 um, followed by ``cin_valid`` (37.212),
``cin_last`` (37.308), ``cin_tag[0]`` to ``cin_tag[7]`` (37.404 to 38.076),
``cin_exp[0]`` to ``cin_exp[3]`` (38.172 to 38.460) and ``cin_ready``
(38.556). The east edge repeats every height, with each ``cout_*`` output of
node k opposite the ``cin_*`` input of the same name and bit of node k+1,
and ``cout_ready`` opposite ``cin_ready``. In run P8 all 271 pairs stand at
the same height on the same layer, so the two pins of a pair touch at the
common edge and the chain needs no wiring between abutted nodes.

The first node's west edge and the last node's east edge face the chip. With
``CTRL.FIRST`` set, the first node holds ``cin_ready`` at 0, but its
``cin_*`` inputs must still be driven, with ``cin_valid`` at 0. The last
node's ``cout_*`` carry the SVD result to a receiver of the chip, which
drives ``cout_ready``. The block was timed with 600 ps of each clock cycle
outside every chain port (specification, section Constraints and
floorplan), so a chip register on either end of the chain has that much,
counted from the clock's mean arrival at the block's registers.

Grid
----

The north and south pins and the supply pins lie on vertical layers, and a
copy moved by a whole number of tracks keeps them on the chip's grid. The die
width of run P8 is a whole number of tracks of M1 and M3 and of placement
sites, but not of M5, M7 or M9.

.. list-table:: Die width in tracks (run P8)
   :header-rows: 1

   * - Layer
     - Track pitch (nm)
     - Tracks in 232.74 um
   * - M1, M3
     - 36
     - 6,465
   * - M5
     - 48
     - 4,848.75
   * - M7
     - 64
     - 3,636.56
   * - M9
     - 80
     - 2,909.25
   * - sites
     - 54
     - 4,310

Abutted at 232.74 um, the M5 pins of node k lie (36k mod 48) nm east of the
M5 tracks of node 0, so six of the eight nodes have their channel, bus,
clock, reset and scan pins off the grid. The supply pins move by (20k mod 80)
nm against the M9 tracks. The least node pitch above the die width that is a
whole number of tracks of every vertical layer and of sites is 233.28 um
(27 times 8.64 um). At that pitch neighbours stand 0.54 um apart, and each
chain pair needs an M4 wire of that length at its own height.

The LEF abstract obstructs M1 to M9 over the whole block, so chip wiring
crosses a node only above M9. The channel buses come across the die from the
channel estimator and reach each node's north edge from the north, with
550 ps of the cycle outside the block (specification, section Constraints
and floorplan).

Clocks
======

.. list-table:: Clocks (insertion delay of run P8, extracted wires)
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
     - 15,924
     - 372.0 (362.2 to 383.4)
     - 204.4 (197.1 to 213.6)
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 100 MHz
     - 85
     - 88.3 (87.6 to 89.0)
     - 47.0 (46.5 to 47.9)

The insertion delay runs from the clock pin to the registers' clock pins,
as a mean with the earliest and the latest register in parentheses. The SDC
defines both clocks at their pins, and every port budget counts from the
mean arrival at the block's registers, so the chip adds the insertion delay
to the block's side of every port path. Every input, the clock pins among
them, was timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output with a
5 fF load.

Two abutted nodes share one ``clk`` cycle between a ``cout`` flip-flop of
one and the ``cin`` flip-flop of the next. The chain budget allows 50 ps of
skew between them (specification, section Checks of our own). Clock to
``cout`` plus ``cin`` setup must stay within 1,000 - 30 - 50 = 920 ps, and
clock to ``cout`` less ``cin`` hold must be at least 10 + 50 = 60 ps. In run
P8 the worst pair takes 523.2 ps at SS, 396.8 ps inside the limit, and keeps
134.6 ps for hold at FF, 74.6 ps over the need. The chip's tree must
therefore bring ``clk`` to the clock pins of neighbouring nodes within 50 ps
of each other at every corner. Every node has the same tree, so that is
also the bound on their mean register arrivals.

The SRAM clock pins take a branch of their own from the ``clk`` pin, which
runs ahead of the register tree, because the SRAM's clock to output is the
same at every corner in its typical view while the tree slows at SS. The
window is 100 to 150 ps ahead of the registers' mean at SS and at least 45 ps
at FF (specification, section Clock trees and routing). Run P8 measured 123.5
to 139.7 ps at SS and 46.8 to 66.1 ps at FF, the least at ``u_cq`` at both
corners. These leads rest on the typical view and are estimates. Both branches
start at the ``clk`` pin, so the chip's clock arrival does not move them.

Resets
======

Every flip-flop has a synchronous reset, so both clocks must run while either
reset is low. Every clock gate is forced open while its domain is in reset.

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
     - the bus registers and the bus side of every crossing
     - the core, which sees ``ENABLE`` fall and stops as when software
       clears it

``rst_n`` is sampled, so the core enters reset two ``clk`` edges after it
falls and leaves two edges after it rises. It is timed to the synchronizers
within one ``clk`` period, with no hold check, and may come from any clock.
While the core is in reset, ``ch_tready``, ``cin_ready`` and ``cout_valid``
are 0 and ``STATUS.CORE_RESET`` reads 1. A read of ``GROUPS``, ``DROPPED`` or
``LAST_SENT`` in that time ends with ERROR, and no such read is sent to the
core within five ``hclk`` cycles of either reset. The bus slave serves an
access in the first ``hclk`` cycle after ``hresetn`` rises.

The documents require no order between the two resets. Each may be asserted
alone, in mid-traffic, or both together, and the testbench covers all three
at the minimum lengths (specification, section Verification). A node reset
alone drops the stale factors of its neighbours by their tags and falls back
into step after as many groups as it lost (interface document, section Tags),
so its neighbours need no reset. At power-up both resets are held low, with
both clocks running, for at least their minimum lengths.

Power
=====

The supply pins are on M9 only (run P8). Each net has 11 straps, 1.6 um
wide, that run from y = 2.151 to 230.589 um, across every row, and repeat
every 21.6 um. The ``VSS`` straps are centred at x = 4.66 + 21.6n um and the
``VDD`` straps at x = 10.06 + 21.6n um, for n = 0 to 10, so each ``VDD``
strap stands 5.4 um east of a ``VSS`` strap. M8 and M9 carry only the
block's supply, and signals stay on M2 to M7. The chip's grid reaches the
pins from the layer above M9, with straps that cross all 22 of them.

The requirements allow a static drop of 2% per rail, and the drops of the
levels add. Sign-off measured 0.82% (5.8 mV) inside the block in run P9,
the sign-off of the layout of run P8, fed at the M9 pins with each SRAM at
its stated 3 mW, so the figure is an estimate. The chip's grid must therefore
hold the drop from its supply to every node's M9 pins within the remaining
1.18% of the supply (about 8.3 mV) on each rail, with all eight nodes at full
load. Sign-off put a node's full-load power at 64.3 mW at TT in run P9, of
which 35.0 mW is the SRAMs' (an estimate from their typical view) and
6.0 mW the clock. Idle standard-cell power, with no channel data, a quiet
chain and a still bus, is 2.48 mW against 33.42 mW at full load at TT
(7.4%, run P8). The SRAM clocks are never gated, so the SRAMs' own idle
power comes on top.

Scan
====

The block is fully scanned. Every flip-flop is a scan flip-flop with a
synchronous reset, and nine chains are stitched in the layout
(specification, section Clocks, resets and modes). In scan shift
``scan_en`` and ``test_mode`` are 1 and both clock pins run at 100 MHz. The
shift mode's SDC gives every port 20% of the 10 ns cycle outside the block.
In functional use both test pins are held at 0. ``test_mode`` is not read
inside the block, because every clock gate's test enable is ``scan_en``.

.. list-table:: Scan chains (run P8)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - ``scan_out`` inverted
   * - 0, 2, 4, 6
     - ``clk``
     - 1,990
     - no
   * - 1, 3, 5, 7
     - ``clk``
     - 1,991
     - yes
   * - 8
     - ``hclk``
     - 85
     - yes

The scan flip-flops have an inverted output only, so a chain with an odd
number of inversions returns the complement of what was shifted in. Our scan
shift check traced every chain in the routed netlist of run P8, shifted a
pseudo-random pattern through each, and compared every bit after the
chain's length. No chain crosses between ``clk`` and ``hclk``, so there is no
lockup latch, and the tester may shift the two groups without a fixed phase
between their clocks.

Programming
===========

Each node has its own AHB-Lite slave on ``hclk``, decoding ``haddr[11:0]``
(interface document, section AHB-Lite register file). A node is brought up
as follows.

1. Release ``rst_n`` and ``hresetn`` after their minimum lengths, as in
   section Resets.
2. Read ``STATUS`` until ``CORE_RESET`` is 0 and ``CORE_IDLE`` is 1.
   ``STATUS`` resets to 0x1.
3. Write ``CTRL`` with the node's role and ``ENABLE`` at 0. The first node
   sets ``FIRST``, the last node ``LAST``, and the nodes between set
   neither. A chain of one node sets both.
4. Write ``IRQ_ENABLE`` with the error kinds that should raise ``irq``.
5. Write ``CTRL`` with ``ENABLE`` set and the same role bits.
6. Stream the channel blocks. ``GROUPS``, ``DROPPED`` and ``LAST_SENT``
   follow the traffic, and a 1 written to an ``ERROR`` bit clears it.

To change a role, clear ``ENABLE``, which is always accepted, and wait for
``CORE_IDLE``. It reads 0 for at least seven ``hclk`` cycles after that
write, until the core has finished or dropped every group it holds. Then
write the new role and set ``ENABLE`` again. A write that changes ``FIRST``
or ``LAST`` while ``ENABLE`` is 1 or ``CORE_IDLE`` is 0, or sets ``ENABLE``
while ``CORE_IDLE`` is 0, gets ERROR and changes nothing.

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
   * - read of ``GROUPS``, ``DROPPED`` or ``LAST_SENT``
     - up to 8
     - OKAY, or ERROR if a core reset arrives

Only word transfers to word-aligned addresses are accepted. The answer to a
``CTRL`` write depends on ``hwdata``, which arrives in the data phase, so
that write takes one wait state. ``hwdata`` must be held through it, and only
its value in the first data-phase cycle is used. ``hreadyout``, ``hresp``,
``hrdata`` and ``irq`` come from registers through gates only, so no input
of the block reaches a bus output without a register, and the fabric may
merge ``hreadyout`` into ``hready``. The bus ports have 1,125 ps of the
2,500 ps cycle outside the block. ``irq`` is a level, active high, while any
``ERROR`` bit is set together with its enable.

Hand-off views
==============

``make handoff`` collects the views of one routed layout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners
   * - GDS
     - the routed layout with the standard cells' layouts merged, and the
       SRAM cell ``fakeram7_64x256`` left empty as a black box, because the
       kit has no layout for it
     - none
   * - LEF abstract
     - outline, pins, obstructions over M1 to M9
     - none
   * - Netlist
     - routed gate-level Verilog, with the scan chains
     - none
   * - SPEF
     - parasitics of the routed layout from the kit's one set of extraction
       rules
     - read at SS and at FF
   * - Liberty
     - the block's timing model, written on extracted wires
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - SDC
     - the block's constraints
     - modes ``func`` and ``shift``

The idle and full-load power reports, with the activity of the testbench's
``last_workload`` run that produced them, come from the idle power check, and
the reference model and its vectors stand in ``model/`` and
``tests/cases/``. ``make handoff`` does not collect them.

What the chip should know about the views, as measured on those of run P8:

* No port's path passes through an SRAM, because every port input goes
  straight into a register and every output comes from one, through gates at
  most. The port arcs therefore do not rest on the typical view. The SRAM
  clock leads, the paths from the SRAMs to the read registers, the SRAMs'
  power and the IR drop do, and are estimates.
* Each output has one clock-to-output table a corner, with no separate
  minimum table, so the chip times hold on the same arcs as setup.
* ``VDD`` and ``VSS`` appear in the Liberty views as plain input pins with no
  arcs, and in the LEF abstract as the supply pins.
* The views of run P8 hold six combinational arcs, from ``hwdata[2:0]`` to
  ``hreadyout`` and ``hresp``. That layout was built from RTL 367fbd5, in
  which a ``CTRL`` write was answered in its first data-phase cycle. The
  present register file registers that decision, as section Programming
  describes.
* Both SDC files take the mean register arrival of each clock through a
  procedure of the sign-off installation. A chip flow without it has to set
  those port delays from the insertion delays in section Clocks.
