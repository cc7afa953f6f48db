=====================================
P3: clock trees, routing and the GDS
=====================================

Run P3 took the placement of commit 35f66e1 (run P2) through the new layout
stages: port buffers and clock trees (``cts``), global route, detailed route,
fill and the GDS (``final``). Every stage read the slow and the fast corner.
The whole flow from synthesis to GDS took about four minutes on four threads,
and OpenROAD's own timing of the SRAM clock window four more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
     - Utilization
   * - ``cts`` (placement estimates)
     - 82
     - -10.4
     - -16.0
     - 15.0
     -
     -
     - 15,591
     - 48.1%
   * - ``global_route`` (route estimates)
     - 54
     - -18.6
     - -32.5
     - 14.0
     - 0 (1 edge into the reserve)
     -
     - 15,769
     - 48.4%
   * - ``route`` (extracted)
     - 52
     - 12.1
     - 0
     - 11.0
     -
     - 0
     - 15,769
     - 48.4%
   * - ``final`` (extracted, filled)
     - 14
     - 11.5
     - 0
     - 11.0
     -
     - 0
     - 15,769
     - 48.4%

Cells are 107,334 without taps and fill, 6.7% of them SLVT. The ``clk`` tree
has 581 buffers in six levels and 9.5 ps of skew as built (``hclk`` 14
buffers), and the ``scan_en`` tree 965 buffers with at most 46 loads on a net. Sign-off's slack, electrical
and clocks checks passed on this layout (setup +15.7 ps at SS on the ``rst_n``
path, +21.6 ps on the worst register path, hold +10.8 ps at FF).

SRAM clock branch
-----------------

The SRAM clock pins come off the ``clk`` net before the tree is built and get
a branch of their own from the ``clk`` port: a repeater every 100 um on M6 and
M7 to each column, a buffer at the middle SRAM's height and one beside each
clock pin. Delay stages ahead of the branch or of the register tree's root
then set the lead. With the register tree as built, the branch was the slower
one, so the register tree got two stages.

The first layout (SRAM clock window aimed at 125 ps on placement estimates)
passed our own check in the flow but missed the fast corner's bound in
OpenROAD's timing on its own extraction, which is the one sign-off uses:

::

    fast   u_vs.u_ram/clk     157.4     196.7      39.4  at least 45
    FAIL: 3 leads outside the window

Placement estimates read the register tree about 20 ps later than the
extracted layout does, and so the leads 22 ps longer at SS and 16 ps at FF. The
stage count now leaves the most margin to the window at both corners after
that bias, and the middle SRAM's leaf buffer is a size smaller, so that it
waits for the outer two. The window is now held by ``make check-sram-clock``,
which ``make final`` runs.

.. list-table:: SRAM clock lead over the registers' mean, OpenROAD on the extracted layout (ps)
   :header-rows: 1

   * - Layout
     - SS (window 100 to 150)
     - FF (at least 45)
   * - first layout, aimed on estimates
     - 101.9 to 123.2
     - 39.4 to 59.2
   * - P3
     - 131.4 to 140.9
     - 53.6 to 67.2

Nets named as instances
-----------------------

The branch's nets first took the names of their drivers. Sign-off's timer then
read the inner nodes of these nets in the SPEF as pins of the instances of the
same name and dropped them (STA-1652, "pin sram_clock_root:109 not found").
The branch lost its wire load and looked about 120 ps faster than it is, and hold
from the SRAMs into the read registers failed by 44 ps at SS (342 endpoints).
Every net of the branch now ends in ``_net``, and that hold passes.

Not checked in this run: DRC, LVS, power and drop, which the full sign-off
runs. The ``rst_n`` path is the worst setup path because its input delay
counts from the registers' mean arrival, which the register tree's delay
stages moved 70 ps later.
