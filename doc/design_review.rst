=====================
Design review record
=====================

The plan was reviewed by reading it against the requirements and the locked
limits, working concrete cases through it. Every finding below changed the plan
except R10. A second review added the cases S1 to S4. After the first
sign-off, reading the landed design gave the findings C1 to C8, and a review
of the ``CTRL`` write's wait state and the operand crossbar, made from the
requirements and the changed specification alone, gave T1 to T16. The last
column names the test or run that covers each finding; a finding whose test
is not yet in place says so.

Release 1.1 rebuilt the rotation-parameter unit for one request every two
cycles and the job schedules for it. Its plan was reviewed (V1 to V4), and
the changed specification was then reviewed by working cases through it from
the requirements and that specification alone (V5 to V8). Those rows follow
T16.

Release 1.3 adds two input counters as an ECO on release 1.2's routed
layout. Its plan was reviewed (E1 to E5), and the new definitions were then
reviewed from the requirements and the new register rows and sections alone
(E6 to E12). Those rows end the first table.

Release 1.4 makes ECO 1's RTL and testbench the base design and lays the
block out again with spare cells in its base layers. Its plan was reviewed
by working cases through it (the second table). Its rows S1 to S4 are that
review's, apart from the rows of the same names in the first table, which
come from the second review of the first plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Headroom was judged on elements. A factor of 0.35 times the all-ones
       upper triangle, merged across the chain, grows to 0.99 times it with no
       element reaching 1.0, and the SVD diagonal then saturates near 2.0.
     - high
     - Column norms stay below 1 - 2^-6. The QR sets the exponent from all
       eight column norms, the merge forms the merged norms before rotating
       and shifts both inputs on the way in, and the SVD input gets one more
       bit (specification, sections QR, Merge and SVD).
     - Model test of saturation on every case, correlated and all-ones-like
       blocks included; bench run ``first_last``.
   * - R2
     - The rotation unit had no output for a zero norm. Blocks with 4 layers
       give zero columns, and rsqrt(0) would give c = s = 0 and wipe rows and
       V columns.
     - high
     - A zero norm gives c = 1, s = 0, an unchanged diagonal and a unit
       phase; a zero column norm leaves the QR step's rows unchanged.
     - Unit test of GIVENS and HOUSE_A with zero inputs; bench run
       ``first_last`` (1 to 7 layers, diagonal blocks).
   * - R3
     - The QR left its factor split over both banks, so most merge rotations
       read both operands through one port.
     - medium
     - Every finished row of the local factor goes to a slot in ``u_wb1``;
       the merge reads ``u_cq`` on port A and ``u_wb1`` on port B.
     - Bank map in the specification; RTL assertion that no SRAM is read and
       written in one cycle; measured merge cycles.
   * - R4
     - A merge that became ready just after a QR started waited for the whole
       QR, about 1,115 cycles against 640.
     - medium
     - A ready merge takes the lanes at the next QR column-step or SVD step
       boundary.
     - Bench run ``middle`` with chain factors arriving in every phase of a
       QR; sign-off goal ``bench_max_merge_cycles``.
   * - R5
     - Two abutted nodes could each use most of the cycle on the chain ports.
     - medium
     - Every chain pin goes straight to or from a flip-flop (``cout_ready``
       through one gate to the valid flip-flop), and the SDC constrains the
       chain ports at 600 ps.
     - ``make check-chain`` on the routed layout's SS and FF timing views,
       each written in a session of its own (run P6: 421 ps of setup slack
       and 70 ps of hold slack at the worst chain pins).
   * - R6
     - A node reset alone in mid-traffic stayed out of step with its
       neighbours for good.
     - high
     - On a tag mismatch the older factor is dropped (8-bit serial numbers)
       and the next pair is compared.
     - Bench run ``resets`` (core reset in mid-traffic, then stale chain
       tags) and run ``errors``.
   * - R7
     - Bus transfers were lost or stalled around resets.
     - high
     - ``hresetn`` is used with no synchronizer; ``rst_n`` is synchronized
       into ``hclk`` as well; a core-owned access during or across a core
       reset ends with ERROR; the read handshake is four-phase; minimum
       reset lengths are stated.
     - Bench run ``resets`` (access in the first cycle after each reset,
       core reset during a waiting read).
   * - R8
     - A synchronous reset did not reach registers behind closed clock gates.
     - high
     - Every clock gate is forced open while its domain is in reset.
     - Four-state reset simulation from idle; bench run ``resets`` from idle.
   * - R9
     - The early SRAM clock had no upper bound, so hold at the read registers
       fails at SS if the branch is too early.
     - medium
     - SRAM clocks arrive 100 to 150 ps ahead of the register mean at SS and
       at least 45 ps ahead at FF.
     - ``make check-sram-clock`` on the extracted layout at SS and FF, run
       by every ``make final`` (run P6: 128 to 145 ps at SS, 51 to 70 ps at
       FF).
   * - R10
     - Choosing LANES by cell count could add logic only to reach a size.
     - medium
     - No change. Three to five lanes are accepted, and a fifth lane would
       shorten the SVD, so it serves the function. LANES is chosen once, at
       the first synthesis, and the counts are recorded.
     - Run record of the cell counts at each LANES setting tried.
   * - S1
     - With ``cout_ready`` reaching only a flip-flop, the transmitter can't
       tell in time whether a beat was taken, so a row could be lost or sent
       twice.
     - high
     - ``cout_ready`` reaches one gate and then the valid flip-flop;
       ``cout_valid`` falls after each transfer and the data change only
       while it is 0, so a beat takes two cycles.
     - Unit test of the chain transmitter under random ready patterns; bench
       run ``stalls``.
   * - S2
     - A chain beat arriving while a merge reads ``u_cq`` would lose a row or
       corrupt the merge, and a registered ``cin_ready`` can't drop in time.
     - high
     - Merge reads win; the chain receiver keeps a FIFO that writes in free
       cycles and lowers ``cin_ready`` while it still has room for every
       beat in flight.
     - Unit test of the chain receiver with grant stalls; bench run
       ``stalls``.
   * - S3
     - A core reset during a status read could return a half-cleared value
       with OKAY.
     - medium
     - After capturing a core value, the bus side waits three more ``hclk``
       cycles and answers ERROR if the synchronized core reset has appeared.
     - Unit test of the register file; bench run ``resets``.
   * - S4
     - Clearing ENABLE unlocked the configuration while the core was still
       working, so queued groups could leave in the wrong format.
     - medium
     - Clearing ENABLE stops intake at a message boundary, finishes what can
       be finished, drops the rest, and reports ``CORE_IDLE``; FIRST, LAST and
       re-enabling stay locked until then.
     - Bench run ``enable``; unit test of the register file's lock.
   * - C1
     - RTL assertions fired at the first ``clk`` edge from an all-ones
       power-up state, because the core sees ``rst_n`` only through its
       synchronizer and the checks were held off only while the reset is
       high. The bench's
       ``resets`` runs start from random state, so another seed could meet
       the same state and fail.
     - medium
     - Every assertion waits for a flag that rises once the unit's
       synchronized reset is seen; the flag is level-sensitive, so a unit
       whose clock is gated off during the reset does not keep its checks
       off. The parameter-index check moved from the parameter file, which
       has no reset, to the datapath.
     - Bench run ``resets`` with seed 5 from all ones (the twelfth run): it
       failed on the earlier RTL (``loop_check`` at the first edge) and
       passes now; with the loop limit cut to 19 cycles, nine of the
       twelve runs fail, that one included, so the checks still act after
       the reset.
   * - C2
     - The ``CTRL`` lock was decided from ``hwdata`` and answered in the
       same cycle, a combinational path from ``hwdata`` to ``hreadyout``
       and ``hresp``. The chip's fabric merges every slave's
       ``HREADYOUT`` into ``HREADY``, and its budgets left 250 ps for that
       path across the block.
     - high
     - A ``CTRL`` write takes one wait state and is decided from
       ``hwdata`` registered at the end of it (interface, section AHB-Lite
       slave). No input reaches a bus output without a register.
     - Unit test of the register file (wait states of every kind of write,
       the value taken from the first data-phase cycle); bench run
       ``registers``; reviewed once from the requirements and the changed
       specification (T1 to T16).
   * - C3
     - The requirements name a 16-by-16 crossbar to the lane operand and
       write-back registers that pairs rows and makes the Jacobi exchanges;
       the RTL's crossbar reaches the operands only, and the specification
       did not say so.
     - medium
     - Settled from the schedules: no micro-operation moves an element
       through a lane only to move it, pairing is made by SRAM addresses
       and selects, and the SVD needs no exchange. The specification states
       the crossbar as built and why a write-back half would carry nothing
       (section Datapath and micro-operations). No logic added.
     - Count of every micro-operation's sources and sinks over four bench
       scenarios (not in the tests); ``check-crossbar``; review T10 to T16.
   * - C4
     - The specification's size rested on the requirements' estimate of
       about 50,000 placed cells.
     - low
     - Section Planned size: cells by unit at synthesis and placement,
       the planned size that the limits state, and why LANES stays 4.
     - ``make cells-by-unit`` on the final layout.
   * - C5
     - CI did not install numpy, which the accuracy test imports, and the
       outline table of the specification ran into the next paragraph.
     - low
     - CI installs pytest and numpy as Debian packages when they are
       missing; every document renders with no message from docutils.
     - CI on a clean checkout; docutils on every ``.rst``.
   * - C6
     - The SRAM clock lead at FF kept 1.8 ps over its bound, and the next
       layout (run P11) put ``u_cq`` at 44.4 ps, under it.
     - medium
     - The branch has a repeater every 50 um: its long unrepeated wires had
       made its delay scale less from corner to corner than the register
       tree's and spread the six leads over 15 ps.
     - ``check-sram-clock`` on every layout (``make final`` fails outside
       the window). The idle clock power that rose from P6 to P8 was traced
       by branch to the ungated registers' tree (run record of P15 to P18).
   * - C7
     - Two nodes abutted by translation put the east node's north and
       south pins 36 nm off the M5 tracks, since the die of 232.74 um was
       4,848.75 tracks wide; the router found no access point on them.
     - high
     - The die is 233.28 by 232.2 um, the same frozen area, a whole number
       of tracks of every vertical layer and of sites wide.
     - ``check-views``: two abstracts placed side by side, every chain pin
       pair and every north and south pin on the grid.
   * - C8
     - The bench's cycles per group (3,944) lay below the four jobs' own
       sum (4,040): its window ended where the input had run out.
     - low
     - The window ends five results before the last, and each interval in
       it must lie within 1% of the mean (4,100 cycles).
     - Bench run ``last_workload``; with the old window the new check fails.
   * - T1
     - The ``CTRL`` lock refused a write that changes ``FIRST`` or ``LAST``
       while ``ENABLE`` is 1 and also accepted every clear of ``ENABLE``.
       With ``CTRL`` at 0b011 a write of 0b000 meets both rules. A rewrite
       of an unchanged value while the core is busy was not covered, and the
       verdict was given nowhere as a function of its inputs.
     - high
     - The verdict is a table over ``CTRL.ENABLE``, ``CORE_IDLE`` in the
       wait state and the written value, which is judged as a whole, as the
       RTL does: 0b000 gets ERROR there, and a value equal to ``CTRL`` is
       always accepted (interface, section Configuration).
     - Unit test of the register file: every written value against every
       ``CTRL`` value with the core idle and busy, 52 accepted and 76
       refused. Seen to fail on a register file that accepts every clear of
       ``ENABLE``, and on one that refuses an unchanged value while busy.
   * - T2
     - The interface judged a ``CTRL`` write against ``CTRL`` and
       ``CORE_IDLE`` "at the end of the wait state", the specification "as
       they will stand in the next cycle". With the synchronized idle state
       rising at the edge that ends the wait state, one reading gives ERROR
       and the other OKAY.
     - medium
     - Both documents: the verdict takes ``CORE_IDLE`` in the wait state,
       the value that a ``STATUS`` read in that cycle returns (the
       synchronizer's second stage, the synchronized core reset and the
       hold-off counter's next value). No first synchronizer stage is read.
       The eight verdicts are registered at the end of the wait state and
       the answer cycle selects one.
     - Unit test of the register file: writes that set ``ENABLE`` 0 to 9
       cycles behind a clear turn from ERROR to OKAY exactly when their wait
       state leaves the hold-off (seen to fail with a six-cycle hold-off).
       A synchronized idle state that changes at the end of the wait state
       is not tested.
   * - T3
     - The start of the seven-cycle ``CORE_IDLE`` window was not given, nor
       whether a write of ``ENABLE`` = 0 with ``ENABLE`` at 0, a refused
       write or ``hresetn`` starts it. A clear followed at once by a set, or
       by a ``STATUS`` read, had no defined outcome.
     - medium
     - ``CORE_IDLE`` is 0 in the answer cycle of an accepted write that
       changes ``ENABLE`` from 1 to 0 and in the six cycles after it. A set
       of ``ENABLE`` whose address phase lies in that answer cycle or the
       five cycles after gets ERROR. No other write starts the hold-off, and
       ``hresetn`` ends one (interface, sections Configuration and Outcomes).
     - Unit test of the register file: ``STATUS`` reads and sets of
       ``ENABLE`` 0 to 9 cycles behind the answer cycle of a clear, and
       ``STATUS`` right behind a write of 0 with ``ENABLE`` at 0 and behind
       a refused clear. Seen to fail with a six-cycle hold-off and with a
       hold-off that a refused write starts.
   * - T4
     - ``CORE_IDLE`` during and after each reset was not given. Worked
       through the RTL, ``hresetn`` clears ``ENABLE`` and the hold-off
       counter, so no hold-off follows a bus reset. The receivers decide
       ready a cycle ahead, so the core can still take a block one ``clk``
       edge after it sees ``ENABLE`` fall, and its idle register follows an
       edge later. A ``CTRL`` write in the first cycle after a two-cycle
       ``hresetn`` samples ``CORE_IDLE`` before that, so a write that sets
       ``ENABLE`` with a new ``FIRST`` is accepted and the block runs in the
       new mode.
     - medium
     - Interface, section Resets: ``CORE_RESET`` and ``CORE_IDLE`` during
       and after each reset, and the Reset column read as after both
       resets. RTL changed: the bus reset loads the hold-off counter, so it
       starts the same hold-off as a write that clears ``ENABLE``.
     - Unit test of the register file: a mode change in the first cycle
       after ``hresetn`` gets ERROR, and is accepted once ``CORE_IDLE``
       reads 1. A copy of the unit test whose core model drops its idle
       state two ``clk`` edges after a block taken at the last moment: the
       write was accepted in 40 of 40 tries on the earlier RTL and refused
       in 40 of 40 with the change (that copy is not in the tests).
       ``STATUS`` 0x1 during the core reset and 0x2 after: unit test of the
       register file and bench run ``resets``.
   * - T5
     - The bus outputs were given for data-phase cycles only: not with
       ``hresetn`` low, not with ``hsel`` 0 or an address phase held by
       ``hready`` low, and not for a ``CTRL`` write whose wait state or
       answer cycle meets ``hresetn``.
     - medium
     - Interface: (1, 0) outside our data phases and from the first edge at
       which ``hresetn`` is low. A transfer whose address phase, wait state
       or answer cycle ends at such an edge is abandoned, ``CTRL`` is 0
       after the reset even when the answer cycle showed OKAY, and a refused
       write's ERROR response ends after its first cycle.
     - Unit test of the register file: (1, 0) outside data phases in every
       cycle, with ``hready`` = ``hreadyout``, and ``hresetn`` at the end of
       a ``CTRL`` write's wait state and of its answer cycle. Seen to fail
       when the verdict register is not reset and when the write wins over
       the reset. An address phase held by another slave and the cut ERROR
       response are not tested.
   * - T6
     - The outcomes where requests meet had no row for two ``CTRL`` writes
       back to back, a ``STATUS`` read right behind a ``CTRL`` write, or the
       core reset arriving during a ``CTRL`` write.
     - medium
     - Interface, section Outcomes: rows for these three and for ``hresetn``
       during a ``CTRL`` write.
     - Unit test of the register file: a clear and a set back to back, and
       ``STATUS`` right behind a clear (T3), ``hresetn`` (T5). The core
       reset during a ``CTRL`` write is not tested.
   * - T7
     - "Exactly one" wait state was wrong for a refused ``CTRL`` write,
       which holds ``hreadyout`` low for two cycles.
     - low
     - Interface: one wait state, then OKAY or the two-cycle ERROR response;
       ``hwdata`` is taken in the wait state.
     - Unit test of the register file (wait states of every ``CTRL`` write,
       ``hwdata`` changed after the wait state); bench run ``registers``.
   * - T8
     - A byte write to 0x004 matched both the ``CTRL`` write row and the row
       of transfers refused in the address phase.
     - low
     - Interface: the address-phase refusal comes first, with no wait state,
       (0, 1) then (1, 1).
     - Unit test of the register file (``CTRL`` writes of every other size
       and unaligned); bench run ``registers``.
   * - T9
     - "No input of the block reaches an output without passing a register"
       covered every output, left ``hresetn`` out and named no check.
     - low
     - Specification, section Register crossing: the claim for
       ``hreadyout``, ``hresp``, ``hrdata`` and ``irq``, with ``hresetn`` a
       synchronous reset. No check of ours looks for such a path, and
       sign-off's timing would only time one against the 220 ps that the
       AHB budgets leave.
     - A fan-in query on the register file's RTL, run once: no input in the
       fan-in of any output. Seen to find ``hwdata`` when ``hresp`` was made
       to depend on it. No check in the flow.
   * - T10
     - The requirements name a 16-by-16 crossbar to the operand and
       write-back registers. The specification builds 16 sources to 8
       operand registers and no read-register path to the write-back
       register, without saying that this departs from them.
     - medium
     - Specification, section Operand crossbar: one sentence states the
       departure, with the reasons given there (no schedule gains a cycle
       from the write-back half).
     - Bit-exact comparison of every output beat with the model in every
       bench run; ``check-crossbar`` on the half that is built.
   * - T11
     - The transmitter push, the QR's x0 and HU inputs and the SVD's
       diagonal take read-register elements outside the crossbar, with no
       stated stage, select or check.
     - medium
     - Specification: a table of the four paths, each one cycle at
       ``ST_XBAR``, with select and sink. ``check-crossbar`` does not cover
       them and they have no check of their own. Sign-off's setup and hold
       timing covers them as single-cycle register paths, as the SDC has no
       exception on ``clk`` paths.
     - Sign-off's timing only. Their slack was not taken apart, and
       ``check-crossbar`` was not extended (open).
   * - T12
     - The direct-path paragraph said such a path saves no cycle and then
       that it could save 16. It also named Rl_ik where the first shift-in
       of Rl row i hands over Rl_ii.
     - low
     - Specification: no cycle in the frames as built, at most 16 of the
       QR's 1,084 in a frame shortened for el = 0; Rl_ii, which the merge
       takes from lane 1 of the shift-in whose lowest column is i.
     - Text. The merge's parameter-loop assertion covers the shift-in's
       hand-over in every bench run.
   * - T13
     - With no write mask, a row write takes every slot of the write-back
       register, and the specification did not say which micro-operations
       set ``wb_clear``. An Rc row with stale slots below the diagonal
       would leave the node.
     - low
     - Specification: ``wb_clear`` in each job. The QR's working and W rows
       keep stale slots in columns that no later step reads.
     - Bit-exact comparison of output beats. With the clear left out of the
       QR's factor rows, run ``first`` failed, and of the SVD's shift-in,
       ``first_last`` (copies of the RTL). The merge's clears matter only
       for factors beyond the norm bound; the merge unit bench case
       ``stale_slots`` fails with every clear of the merge left out.
       Assertion ``wb_row_check`` in the datapath (every whole row written
       has all eight slots fresh), seen to fire on copies without the
       merge's, the QR's factor-row or the SVD's shift-in clears.
   * - T14
     - The field table listed ``x_sel`` and ``y_sel`` only, while the text
       used ``wb_slot``, ``wb_clear`` and ``wb_ext_data``. ``wb_slot``
       repeats ``x_sel[l][2:0]`` if the stated rule holds.
     - low
     - Specification: every field that moves elements, with width and
       stage. ``wb_slot[l]`` = ``x_sel[l][2:0]`` wherever ``wb_en[l]`` is
       set, stated as a property of the schedules.
     - A monitor on a copy of the datapath: 258,269 lane writes in the
       twelve bench runs, none differs (seen to report every write of run
       ``middle`` when compared with a wrong slot). Assertion
       ``wb_slot_check`` in the datapath, seen to fire on a copy of the merge
       with one slot wrong. The field is kept.
   * - T15
     - "8 lane operand registers" and "512 register bits to 256" hold only
       at four lanes, while three to five are accepted.
     - low
     - Specification: 2 x LANES operand registers and 512 bits to
       64 x LANES, 8 and 256 at the four lanes built. The merge stops
       elaboration for any other LANES, and the QR and the SVD assert it.
     - Elaboration check of the merge, and the assertions of the QR and the
       SVD in every bench run.
   * - T16
     - The bank map gave the merge's reads as ``u_cq`` and a ``u_wb1`` slot,
       the crossbar text as ``u_wb0`` and ``u_wb1`` words 24 + k and 24 + i.
     - low
     - Specification, bank map: the norm pass and the shift-ins read
       ``u_cq`` and the ``u_wb1`` slot, and the rotations read rows 24 to 31
       of ``u_wb0`` (port A) and ``u_wb1`` (port B).
     - The datapath's read-write assertion and the bit-exact comparison,
       bench runs ``middle`` and ``last_workload``.
   * - V1
     - The parameter loop had one cycle to spare. With LAT_ROT 18 it was 20
       cycles from Rc_kk and up to 23 from Rl_ik (the wave-4 partners leave
       three cycles before Rc_44), so a unit two cycles slower fails the
       loop in the first merge. An interval of three is ruled out by GIVENS
       two cycles apart in the merge and the SVD, and the SVD's eight MAG
       requests on successive cycles were left out of the bursts.
     - high
     - LAT_ROT grows by one cycle to 19 with the slot map kept, the interval
       is exactly two, and the HU and MAG bursts are spread to one request
       every two cycles (specification, sections Rotation-parameter unit,
       Merge schedule, QR and SVD schedules).
     - Loop assertion in every bench run and in the merge unit bench (loop
       21 from Rc_kk, 22 to 24 from Rl_ik; a frame of 27 cycles fails it);
       the unit's assertion on successive requests, seen to fire in the
       rotation unit bench; sign-off goals on merge and group cycles.
   * - V2
     - HU on a lane would break bit-exactness. A column step with x0 = 8192
       and zeros below gives yd = 131071 and qd = 16, so the model's u_k is
       65536 while a lane rounds by 16 bits and saturates to 32767.
     - high
     - HU stays in the rotation unit, and the QR issues it every other cycle.
     - Locked bench, bit for bit; QR cycles (1,190) in the cycle budget.
   * - V3
     - The SRAM clock window has no room for hold recovery. The leads of
       126.4 to 140.9 ps at SS and 55.2 to 69.9 ps at FF leave 9.1 and
       10.2 ps, and the branch moves in whole buffer stages.
     - medium
     - The window is not a lever. SRAM-output hold is repaired at the read
       registers.
     - ``check-sram-clock`` on every layout.
   * - V4
     - A lower hold repair margin gives away the hand-off margin. The chain
       input of P15 had 15 ps before routing, 5.2 ps after it and 2.2 ps in
       sign-off, so a 10 ps margin would leave sign-off near 7 ps, under the
       14.1 ps of release 1.0 at FF.
     - high
     - The 15 ps repair margin and the ECO's 10 ps stay. Hold buffers are
       saved only by removing causes: repair only the ends under the margin,
       and restitch the scan chains by leaf clock buffer after the clock tree
       (specification, section Clock trees and routing).
     - Sign-off hold at SS and FF against release 1.0's: run P30 on the
       final layout gave +26.2 ps and +8.7 ps against +32.1 ps and +14.1 ps.
       Ends are no longer padded past the margin, and the worst end at FF, a
       scan input port, read 15.1 ps in the flow's extraction, so the ECO
       left it. Open in the README; the ECO report of every layout.
   * - V5
     - Section Planned size still gave the unit of release 1.0 (fully
       pipelined, 31,833 synthesized cells), and the freeze paragraph did not
       name the change. The die area is frozen, so the saving lowers the
       utilization in the same outline.
     - medium
     - Planned size gives the cells by unit of the release 1.1 layout and
       what the saving buys, and the freeze paragraph names the change with
       its reason. The floorplan check's utilization bound is restated for an
       outline frozen before the area was recovered.
     - ``make cells-by-unit`` and ``check-floorplan`` on the final layout.
   * - V6
     - The QR text said the dot-product pass starts after the last u has
       returned. It starts at 2n+64, while HU j returns at n+66+2j, so row
       k+j has n-1-j cycles to spare and the last row none.
     - low
     - Specification: the slack of each row, and that the rows must be read
       in order.
     - Bit-exact comparison in the QR unit bench and the locked bench; a copy
       with the dot-product pass one cycle early fails the unit bench.
   * - V7
     - The merge slot map was inconsistent and incomplete: frames were
       numbered twice, the Rl shift-in slots were not given, and the order
       of an engine's micro-operations was not stated. With Rc, Rl, Rc, Rl
       engine 4 would take its partner one cycle earlier and its loop would
       be 25 cycles.
     - low
     - Specification: one frame numbering (wave t in frame t + 2), the Rc and
       Rl shift-in frames of every engine, the order Rc, Rc, Rl, Rl, and the
       engine whose loop is exactly 24.
     - Loop assertion in every bench run; the merge unit bench prints the
       loop range.
   * - V8
     - The text of ``wb_row_check`` did not say what happens when a row write
       and the next micro-operation's loads fall in one cycle, which they do
       in every merge frame and SVD row. Resetting the flags at the write
       would fire on a correct row.
     - low
     - Specification: at a row write the flags restart from that cycle's
       loads. The RTL already did so.
     - Every bench run with the assertion (the sequencer unit bench checked
       8,364 rows of ``first_last``); it fires on copies with a missing
       clear.
   * - E1
     - Release 1.2's final database is filled, so with every start cell
       locked the new cells have nowhere to go. Removing fill removes start
       cells that the frozen placement counts, and refill under default names
       can reuse a start name at another site.
     - high
     - The insert stage takes all fill out and lists it; the final stage puts
       every start fill cell back where no cell stands and fills the gaps
       under the prefix ``ECO1_FILL_``. The 909 start fill cells under new
       cells are listed (``eco/eco1/removed_fill.txt``).
     - Sign-off's ``frozen`` check on the ECO's layout (placement, with the
       212 removed gates excepted); the run record gives the cells removed,
       added and moved.
   * - E2
     - A first node is idle with its unit gates closed. A counter joined to
       the nearest clock leaf, which belongs to another unit's gate, loses the
       count of a block's last beat, and its clock no longer matches the
       patched netlist.
     - high
     - Each new flip-flop joins a leaf below the clock gate or port that the
       patched netlist gives it; the insert stage checks the join from the
       leaf up and stops on any other.
     - The insert stage's check; sign-off's ``equiv`` and our
       ``equivalence-final`` on the ECO's layout (clocks compared); the bench
       counts a block taken by an idle first node.
   * - E3
     - A middle node passes groups 1 to 4 and then takes block 5, whose chain
       factor was lost upstream. With ``ENABLE`` still set ``CORE_IDLE`` is 0,
       because the waiting local factor is an accepted group, and B + F = 9
       while 2G + D = 8. The plain identity also fails when
       ``BLOCKS_IN`` wraps.
     - medium
     - The identity holds between drained points (``ENABLE`` cleared, then
       ``CORE_IDLE`` 1) and modulo 2^32 (interface document, section Input
       accounting).
     - Every bench run ends with a drain and checks the identity there; the
       bench also checks that it fails with a factor held and ``ENABLE``
       set; the model's tests; the unit bench runs the counter through its
       wrap.
   * - E4
     - A first node runs 5 groups, software clears ``ENABLE`` and ``FIRST`` and
       enables again, then 3 groups as a middle node: B + F = 11 against
       2G + D = 16.
     - medium
     - The identity is stated on the increases between two drained points
       with the same ``FIRST`` and ``LAST``; a role change voids it.
     - Bench runs across a role change, checked on the increases in each
       role; the model's tests.
   * - E5
     - ``CORE_IDLE`` is not captured with the counters, so a block taken
       between the idle read and the snapshot puts B one ahead.
     - low
     - Resolved by E3: at a drained point ``ENABLE`` is 0 and the node takes
       no input.
     - Covered by the drained-point check of E3.
   * - E6
     - The counters sit behind the receivers' store gates. Held in reset with
       the port quiet, would they miss the reset and keep their count?
     - high as raised, none in the design
     - Every clock gate is open during the core's reset, which the new
       sections now say. No change to the design.
     - The bench reads both counters after each core reset.
   * - E7
     - ``CORE_IDLE`` may read 1 before the core has seen ``ENABLE`` fall,
       when a factor waits for a partner, and a snapshot then precedes the
       drain's drops.
     - high as raised, none in the design
     - The ``CORE_IDLE`` hold-off of section Configuration makes it read 0
       until the core has answered the cleared ``ENABLE``; the drained point
       now cites it.
     - The bench's drained points, which read ``CORE_IDLE`` through the
       hold-off.
   * - E8
     - A middle node whose neighbour downstream is disabled holds a message
       at its output and never drains, or drains with the identity off by
       two.
     - high
     - The node is not idle while a message waits at its output, and
       software drains a chain from the first node to the last (interface
       document, section Input accounting).
     - The two-node chain bench (``make chain-drain``, ``tests/chain/``),
       which drains two nodes in the documented order and shows the
       upstream node holding its message while the downstream node has
       ``ENABLE`` at 0. The single-node bench can't show it, because its
       chain sink takes every message.
   * - E9
     - A block part way through the port when ``ENABLE`` is cleared could be
       dropped at the drain and counted again when its tail arrives.
     - medium
     - A block or message in progress is taken to its end, and ``CORE_IDLE``
       stays 0 while a receiver holds part of one; the new section says so.
     - The bench's drain in mid-traffic and the model's tests.
   * - E10
     - The decode of ``haddr[5:2]`` alone would alias 0x060 onto
       ``BLOCKS_IN``.
     - medium as raised, none in the design
     - The register file also needs ``haddr[11:6]`` at 0; the new section
       states the decode.
     - The bench's ``registers`` run reads unmapped addresses from 0x028 up.
   * - E11
     - The 7.3-hour wrap holds only at the nominal rate; one-beat malformed
       blocks at full rate wrap ``BLOCKS_IN`` in 4.3 s.
     - low
     - The worst case is stated with the wrap.
     - The unit bench's wrap.
   * - E12
     - If a last node sent two messages for a group, B + F would not equal
       2G + D.
     - low
     - A node sends one message for each group (the SVD result at a last
       node), counted once in ``GROUPS``; the new section says so.
     - The bench's drained points at a last node (``last_workload`` and
       ``first_last``).

.. list-table:: Release 1.4 plan (base revision with spare cells)
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Groups at the centroids of equal-count register bins miss the 25 um
       rule. The band is about 158.4 by 227.9 um, and even at uniform
       density 8 x 8 bins of 19.8 by 28.5 um put their corners 24.2 um from
       the centre. The lanes and the rotation unit hold 26% of the registers
       in 54% of the cells, so their bins grow, and points between four
       centres lie 27 to 34 um away. The unit clock gates also move to the
       ``clk`` pin after binning.
     - high
     - 64 groups on a diamond lattice over the band, every point within
       19.6 um of a centre, and 16 more at the control units' register
       centroids (specification, section Spare cells). Both distance rules
       are checked right after legalization and on the final database.
     - ``make check-spares`` on the legalized and on the final database,
       with both distance rules (layout P59: 19.0 um to a lattice centre,
       21.3 um to a whole group).
   * - S2
     - Spare flip-flops left off every chain break the full-scan checks.
       With their clock pins tied low the scan stitch finds no clock for
       them, the tree stage finds 14,673 chain members among 14,801 scan
       flops and stops, and the chain shift check and the floorplan check
       both report scan flops on no chain.
     - medium
     - The spare flip-flops are clocked by a spare clock gate of their own
       and join the chains by location like every scan flop, so no check
       needs an exception.
     - ``check-scan`` and ``check-floorplan`` with the spare flip-flops in
       the chains, and chain lengths within 10% of each other (layout P59:
       1,842 to 1,843 flip-flops on ``clk``).
   * - S3
     - The pool was too small for any change the block has had. 64 groups
       give 128 flip-flops and 64 XOR2 over the die. ECO 1 needed 130
       flip-flops and about 64 XOR-type cells, and put 64 snapshot
       registers beside the register bridge, where two groups lay within
       25 um.
     - medium
     - A stated budget for a metal-only change (8 flip-flops and 40 gates
       in a control unit, 4 and 20 elsewhere, within 25 um), 16 more
       groups at the control units, and a change of ECO 1's size stays a
       base-layer ECO.
     - ``check-spares`` prints the spare flip-flops and gates within 25 um
       of each control unit and lattice point, and the specification states
       the budget (section Spare cells).
   * - S4
     - A spare flip-flop used later would hang on a leaf that the tree
       never saw. ECO 1's counters, far from their gate's leaves, gave
       137.5 ps of clock slew until they were placed again (run P42's
       record), and its new loads on the channel receiver's leaves needed a
       cluster of hold buffers. A metal-only change has only the spare
       buffers within 25 um.
     - medium
     - The spare flip-flops sit on the branch of a spare clock gate that
       the tree builds, stopped in functional mode by an enable held low.
       A TIELO on the enable stopped the branch for the timer in both modes
       (run P54), so a flop whose data is tied high holds it low instead. A
       metal-only change reties the enable and uses a spare 2:1 select as
       each flip-flop's hold path.
     - Idle power (``check-power``) with the spare branch stopped (layout
       P59: 8.2% of full load), and sign-off timing in shift mode with the
       spare branch (run P60). The retied
       enable and the hold path are covered only by a later metal-only ECO,
       which is not part of this release.
