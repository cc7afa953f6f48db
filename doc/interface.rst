==========================
dalby-svd interface
==========================

This document gives all that is seen at the ports and registers of
``dalby_svd``: the ports, the three streaming protocols as the node uses them,
the AHB-Lite register file, the resets, and the outcome wherever two requests
meet on one address or resource. The arithmetic behind the messages is in the
specification (dalby-svd specification, sections Number formats and Jobs).

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - bus clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - bus reset, active low, synchronous to ``hclk``
   * - ``ch_tdata``
     - in
     - 256
     - ``clk``
     - north
     - channel block row, one antenna row a beat
   * - ``ch_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - channel beat valid
   * - ``ch_tlast``
     - in
     - 1
     - ``clk``
     - north
     - last beat of a block (beat 15)
   * - ``ch_tuser``
     - in
     - 8
     - ``clk``
     - north
     - group tag, read on beat 0
   * - ``ch_tready``
     - out
     - 1
     - ``clk``
     - north
     - channel beat ready
   * - ``cin_data``
     - in
     - 256
     - ``clk``
     - west
     - chain factor row
   * - ``cin_valid``
     - in
     - 1
     - ``clk``
     - west
     - chain beat valid
   * - ``cin_last``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a chain message
   * - ``cin_tag``
     - in
     - 8
     - ``clk``
     - west
     - group tag of the message
   * - ``cin_exp``
     - in
     - 4
     - ``clk``
     - west
     - block exponent of the message
   * - ``cin_ready``
     - out
     - 1
     - ``clk``
     - west
     - chain beat ready, straight from a flip-flop
   * - ``cout_data``
     - out
     - 256
     - ``clk``
     - east
     - outgoing row, straight from a flip-flop
   * - ``cout_valid``
     - out
     - 1
     - ``clk``
     - east
     - outgoing beat valid, straight from a flip-flop
   * - ``cout_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of the outgoing message
   * - ``cout_tag``
     - out
     - 8
     - ``clk``
     - east
     - tag of the outgoing message
   * - ``cout_exp``
     - out
     - 4
     - ``clk``
     - east
     - exponent of the outgoing message
   * - ``cout_ready``
     - in
     - 1
     - ``clk``
     - east
     - ready from the next node
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - 
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - south
     - interrupt, level, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable and test mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     - 
     - south
     - scan chains: 0 to 7 on ``clk``, 8 on ``hclk``

The ``cin_*`` and ``cout_*`` pins sit at the same heights bit for bit, so that
two nodes abut. ``scan_out`` is driven low in the RTL and connected to the
chains when scan is inserted. In functional use ``scan_en`` and ``test_mode``
are held at 0.

Channel input
=============

The channel input is an AXI4-Stream slave. A beat transfers on a rising edge
of ``clk`` where ``ch_tvalid`` and ``ch_tready`` are both 1. A block is 16
beats, antenna row i on beat i, element j of the row in bits [32j+31:32j] as
in the specification. ``ch_tuser`` on beat 0 is the block's tag; it is
ignored on the other beats. ``ch_tlast`` must be 1 on beat 15 and only there.

* A block whose ``ch_tlast`` comes before beat 15 is dropped when that beat
  arrives. A block whose beat 15 has ``ch_tlast`` at 0 is dropped, and every
  further beat up to and including the next one with ``ch_tlast`` at 1 is
  taken and discarded. Both set ``ERROR.BLOCK_LENGTH`` and count in
  ``DROPPED``.
* ``ch_tready`` is 0 while the core is in reset, while ``CTRL.ENABLE`` (as the
  core sees it) is 0 at a block boundary, and while the node holds no free
  slot for a whole block. A block that has started is always taken to its end.
* The node holds up to eight blocks that have not yet been reduced.
* ``ch_tready`` is a register and is decided one cycle ahead. It is 1 when
  the node's four-entry beat FIFO has room for every beat that can transfer
  before a source sees it fall, so it can fall while the FIFO still has free
  entries. With no stall, back-to-back beats are taken at full rate.

Chain input
===========

A chain message is 8 beats: row k of a factor on beat k, ``cin_last`` on beat
7, and ``cin_tag`` and ``cin_exp`` taken from beat 0. A beat transfers on a
rising edge where ``cin_valid`` and ``cin_ready`` are both 1. ``cin_ready``
comes straight from a flip-flop, so the node decides it one cycle ahead and
keeps room for every beat that can arrive before a sender sees it fall.
Elements below the diagonal are ignored.

* A message whose ``cin_last`` comes early, or is missing on beat 7, is
  dropped, with the rule of the channel input, and sets
  ``ERROR.CHAIN_LENGTH``.
* ``cin_ready`` is 0 while the core is in reset, while ``CTRL.FIRST`` is 1,
  while ``CTRL.ENABLE`` as the core sees it is 0 at a message boundary, and
  while the chain queue (eight factors) has no room.

Chain output
============

``cout_valid`` and every ``cout_*`` output come straight from flip-flops.
``cout_ready`` reaches one gate and then the flip-flop of ``cout_valid``. A
beat transfers on a rising edge where ``cout_valid`` and ``cout_ready`` are
both 1. After each transfer ``cout_valid`` is 0 for at least one cycle, so a
beat takes at least two cycles; the data, tag, exponent and last bit change
only while ``cout_valid`` is 0, and a beat is never withdrawn. Every row is
transferred exactly once under any pattern of ``cout_ready``.

A factor goes out as 8 beats and an SVD result as 9, with ``cout_last`` on the
last beat. The node sends:

.. list-table::
   :header-rows: 1

   * - ``CTRL.FIRST``
     - ``CTRL.LAST``
     - Output for each group
   * - 1
     - 0
     - the local factor, with its own tag and exponent
   * - 0
     - 0
     - the merged factor
   * - 0
     - 1
     - the SVD result of the merged factor
   * - 1
     - 1
     - the SVD result of the local factor

Tags
====

A middle or last node pairs the oldest waiting local factor with the oldest
queued chain factor. Equal tags are merged. Otherwise the older of the two is
dropped, ``ERROR.TAG_MISMATCH`` is set, ``DROPPED`` counts one, and the next
pair is compared. Tags compare as 8-bit serial numbers: the chain factor is the
older when (local tag - chain tag) mod 256 lies in 1 to 128, and the local
factor is the older otherwise. A node that was reset alone in mid-traffic
therefore drops the stale factors of its neighbours and falls back into step
after as many groups as it lost.

AHB-Lite register file
======================

The register file is an AHB-Lite slave on ``hclk``. A transfer starts in an
address phase with ``hsel``, ``hready`` and ``htrans[1]`` all 1. Only word
transfers (``hsize`` = 2) to word-aligned addresses are supported; any other
size, an unaligned address, an unmapped address, a write to a read-only
register and the cases in the table below end with an ERROR response. An
ERROR response is two cycles long (``hresp`` = 1 with ``hreadyout`` = 0, then
``hresp`` = 1 with ``hreadyout`` = 1) and changes no register. IDLE and BUSY
transfers get a zero-wait OKAY.

Registers on the bus side answer with no wait state, except for a write to
``CTRL``. A ``CTRL`` write that passes the address-phase checks has one wait
state, the first cycle of its data phase, in which ``hreadyout`` and ``hresp``
are both 0. The register file takes ``hwdata[2:0]`` at the end of the wait
state and checks it against the rules of section Configuration. The next
cycle, the answer cycle, ends an accepted write with OKAY, or is the first
cycle of the ERROR response of a refused one, so a refused write holds
``hreadyout`` low for two cycles. Only ``hwdata`` in the wait state is used,
and AHB-Lite has the master hold it through the data phase anyway. A ``CTRL``
write that fails an address-phase check, a byte write to 0x004 for example,
is refused there like any other transfer and has no wait state.

A read of a core-owned register crosses into the core through a four-phase
request and acknowledge handshake and inserts up to 8 wait states, and up to
12 when its address phase lies in the first five ``hclk`` cycles after either
reset, because no such request is raised within five ``hclk`` cycles of
either reset.

The outputs in each cycle, one cycle a step, are:

.. list-table::
   :header-rows: 1

   * - Case
     - (``hreadyout``, ``hresp``) in each cycle
   * - no data phase of ours: ``hsel`` 0, an IDLE or BUSY transfer, or an
       address phase that waits while ``hready`` is 0
     - (1, 0)
   * - data phase of a read of a bus-side register, or of a write other than
       to ``CTRL``
     - (1, 0)
   * - data phase of a write to ``CTRL``, accepted
     - (0, 0), (1, 0)
   * - data phase of a write to ``CTRL``, refused by the rules of section
       Configuration
     - (0, 0), (0, 1), (1, 1)
   * - data phase of any transfer refused in its address phase (size,
       alignment, address, read-only register, core-owned register during a
       core reset), a ``CTRL`` write included
     - (0, 1), (1, 1)
   * - data phase of a read of a core-owned register
     - (0, 0) up to 8 times (up to 12 times when the address phase lies in
       the first five ``hclk`` cycles after either reset), then (1, 0), or
       (0, 1), (1, 1) if the core reset arrives
   * - ``hresetn`` low
     - (1, 0) from the first ``hclk`` edge at which ``hresetn`` is low until
       it rises. A transfer in progress is abandoned (section Resets).

No input of the node, ``hresetn`` included, reaches ``hreadyout``, ``hresp``,
``hrdata`` or ``irq`` without passing a flip-flop: the four come from
registers through gates only. The fabric can therefore merge ``hreadyout``
into ``hready`` for every master and slave.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - bus
     - 0x44535644
     - identification ("DSVD")
   * - 0x004
     - ``CTRL``
     - RW
     - bus
     - 0
     - [0] ``ENABLE``, [1] ``FIRST``, [2] ``LAST``
   * - 0x008
     - ``STATUS``
     - RO
     - bus
     - 0x1
     - [0] ``CORE_RESET`` (the core is in reset), [1] ``CORE_IDLE`` (the core
       holds no accepted group and runs no job)
   * - 0x00C
     - ``ERROR``
     - W1C
     - bus
     - 0
     - [0] ``BLOCK_LENGTH``, [1] ``CHAIN_LENGTH``, [2] ``TAG_MISMATCH``;
       sticky, a 1 written clears
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bus
     - 0
     - [2:0] one enable for each ``ERROR`` bit
   * - 0x014
     - ``GROUPS``
     - RO
     - core
     - 0
     - messages sent on the chain output, wrapping at 2^32
   * - 0x018
     - ``DROPPED``
     - RO
     - core
     - 0
     - blocks and factors dropped for any reason, wrapping at 2^32
   * - 0x01C
     - ``LAST_SENT``
     - RO
     - core
     - 0
     - [7:0] tag and [11:8] exponent of the last message sent
   * - 0x020
     - ``BLOCKS_IN``
     - RO
     - core
     - 0
     - channel blocks received, whether processed or dropped, wrapping at
       2^32
   * - 0x024
     - ``FACTORS_IN``
     - RO
     - core
     - 0
     - chain messages received, whether merged or dropped, wrapping at 2^32

``irq`` is 1 while any ``ERROR`` bit is 1 together with its ``IRQ_ENABLE``
bit. An error sets its ``ERROR`` bit, and ``irq``, about 3 ``clk`` plus 3
``hclk`` cycles after the beat that shows it (7.0 to 9.5 ns at the nominal
clocks), or up to about 9 ``clk`` plus 9 ``hclk`` cycles when it comes while
an error handshake of its kind runs. Unused bits read as 0 and ignore writes.
The Reset column gives the values after both resets, while the bus side still
sees the core reset. A reset of one domain alone is described in section
Resets. In this document, "``CORE_IDLE`` in cycle n" is the value that a
``STATUS`` read whose address phase is cycle n returns.

Input accounting
----------------

``BLOCKS_IN`` and ``FACTORS_IN`` count what reached the node, so that
software which finds a group missing at the end of the chain can tell which
node lost it. Release 1.3 added both as an ECO on release 1.2's layout, and
from release 1.4 they are part of the base design (specification, section
How release 1.3 was built). The register file decodes ``haddr[5:2]`` with
``haddr[11:6]`` at 0, so 0x000 to 0x024 hold the registers and every offset
from 0x028 up (0x040 and 0x060 included) is unmapped. ``BLOCKS_IN`` counts one for every beat with
``ch_tlast`` at 1 that transfers, and ``FACTORS_IN`` one for every beat with
``cin_last`` at 1 that transfers, in the cycle of the transfer. A malformed
block or message counts once, at the beat that carries its last flag: a block
whose ``ch_tlast`` comes on beat 9 counts at beat 9, and one that runs to
beat 20 counts at beat 20. Both are read through the same snapshot as
``GROUPS``, ``DROPPED`` and ``LAST_SENT``, so one read request captures all
five in one core cycle. A first node holds ``cin_ready`` at 0, so its
``FACTORS_IN`` stands still.

Both counters belong to the core. ``rst_n`` clears them with ``GROUPS`` and
``DROPPED``, also while the port is quiet, because every clock gate of the
core is open during its reset. A read while the core is in reset gets ERROR,
as for the other core-owned registers. ``hresetn`` alone leaves them as they are, and the
first read after it returns the counts that the core holds. The beats of a
block or message that a core reset cuts short are lost, and its remaining
beats arrive after the reset as a malformed block or message, which counts
once in ``BLOCKS_IN`` or ``FACTORS_IN`` and once in ``DROPPED``.

The counts obey an identity between two drained points. A drained point is
``ENABLE`` cleared and ``CORE_IDLE`` then read as 1. The hold-off of section
Configuration makes ``CORE_IDLE`` read 0 until the core has answered the
cleared ``ENABLE``, so a 1 read after it means that the node has sent every
group it could finish, and that it has dropped every block and factor left
without a partner, each counted in ``DROPPED``. A block or message that is
part way through the port when ``ENABLE`` is cleared is taken to its end
first, and ``CORE_IDLE`` stays 0 while a receiver holds part of one. With
``ENABLE`` at 0 the node takes no input, so the counters stand still while
they are read. Between two drained points with the same ``FIRST`` and ``LAST``, the
increases modulo 2^32 obey:

.. list-table::
   :header-rows: 1

   * - Node
     - Identity on the increases
   * - middle or last (``FIRST`` 0)
     - ``BLOCKS_IN`` + ``FACTORS_IN`` = 2 x ``GROUPS`` + ``DROPPED``
   * - first (``FIRST`` 1)
     - ``BLOCKS_IN`` = ``GROUPS`` + ``DROPPED``, and ``FACTORS_IN`` does not
       change

A node counts a group in ``GROUPS`` when the last beat of its one message
(a factor, or at a last node the SVD result) has transferred, and it is not
idle while a message waits at its output. A node whose neighbour downstream
has ``ENABLE`` at 0 can therefore wait at a message boundary and never reach
its drained point. Software drains a chain from the first node to the last,
waiting for each node's drained point before it clears the next node's
``ENABLE``.

For example, a middle node passes groups 1 to 4 and then takes block 5, whose
chain factor was lost upstream. At the drained point that follows, the
increases are 5 blocks, 4 factors, 4 groups and 1 dropped, and 5 + 4 = 2 x 4 +
1. Read with ``ENABLE`` still set, the same node shows ``CORE_IDLE`` at 0
while its local factor waits for a partner, because the waiting factor is an
accepted group, and the identity does not hold there (5 + 4 against 8). A
change of ``FIRST`` or ``LAST`` between the two points voids the identity. A
core reset clears all five counters, and the identity then holds on their
values at the next drained point. The counts wrap after 2^32 blocks, about 7.3
hours at one block every 6,144 cycles, which is why the identity is taken
modulo 2^32. A source that sends one-beat malformed blocks at the full rate of
one beat a cycle wraps ``BLOCKS_IN`` in 4.3 s, so an increase is exact only
when the counters are read more often than that.

Configuration
-------------

``FIRST`` and ``LAST`` are static. The core samples them while ``ENABLE``, as
synchronized into ``clk``, is 1. When software clears ``ENABLE``, the node
stops taking channel blocks and chain messages at the next message boundary,
finishes every job that it can complete with what it holds (QR, merge, SVD and
send), drops the local and chain factors left without a partner (each counts
in ``DROPPED``), and then reports ``STATUS.CORE_IDLE``. Every group that is
finished is finished in the mode in which it was accepted.

A write to ``CTRL`` is judged as a whole. Its value, ``hwdata[2:0]`` in the
wait state, is compared with ``CTRL`` and with ``CORE_IDLE`` in the wait state,
and the write is either done in full or refused with ERROR and changes
nothing:

.. list-table::
   :header-rows: 1

   * - ``CTRL.ENABLE``
     - ``CORE_IDLE``
     - Written value
     - Outcome
   * - 1
     - 0 or 1
     - same ``FIRST`` and ``LAST``, ``ENABLE`` 1
     - OKAY, ``CTRL`` unchanged
   * - 1
     - 0 or 1
     - same ``FIRST`` and ``LAST``, ``ENABLE`` 0
     - OKAY, ``ENABLE`` falls and the ``CORE_IDLE`` hold-off starts
   * - 1
     - 0 or 1
     - ``FIRST`` or ``LAST`` changed
     - ERROR
   * - 0
     - 1
     - any
     - OKAY, written
   * - 0
     - 0
     - equal to ``CTRL``
     - OKAY, ``CTRL`` unchanged
   * - 0
     - 0
     - any other
     - ERROR

A value equal to ``CTRL`` is always accepted, and so is a write that clears
``ENABLE`` and keeps ``FIRST`` and ``LAST``. A write that clears ``ENABLE`` and
changes the mode at once is refused while ``ENABLE`` is 1: with ``CTRL`` at
0b011 (``ENABLE`` and ``FIRST``), a write of 0b000 gets ERROR. Software clears
``ENABLE`` alone, waits for ``CORE_IDLE``, and then writes the new mode, with
``ENABLE`` or without it.

``CORE_IDLE`` reads 0 in the answer cycle of an accepted write that changes
``ENABLE`` from 1 to 0 and in the six cycles after it, whatever the core's
state. From the seventh cycle after the answer cycle on it shows the core's
state again, which by then has answered the new value of ``ENABLE``. Only
such a write and a bus reset (section Resets) start the hold-off: a write
that leaves ``ENABLE`` at 0 and a refused write do not. Because the verdict takes ``CORE_IDLE``
in the wait state, which follows the address phase, a write that sets
``ENABLE`` gets ERROR when its address phase lies in the answer cycle of the
clearing write or in the five cycles after it, and a ``STATUS`` read returns
``CORE_IDLE`` = 0 when its address phase lies in that answer cycle or in the
six cycles after it.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_n`` low
     - 8 ``clk`` cycles and 3 ``hclk`` cycles
     - the whole core: buffers, queues, jobs, the chain output, the counters
       and the core side of every crossing
     - the bus registers (``CTRL``, ``ERROR``, ``IRQ_ENABLE``)
   * - ``hresetn`` low
     - 2 ``hclk`` cycles
     - the bus registers and the bus side of every crossing
     - the core, which sees ``ENABLE`` fall and stops as when software
       clears it

``rst_n`` is asynchronous. It passes a two-stage synchronizer into ``clk`` and
another into ``hclk``. The core enters reset at the third ``clk`` edge after
``rst_n`` falls and leaves it at the third edge after ``rst_n`` rises, and
every clock gate of the core is open while it is in reset. ``ch_tready`` and
``cin_ready`` are 0 from the edge at which the core enters reset, so they are
0 in every cycle of the reset, and they can rise again one edge after it
ends. A beat offered in the first cycle of the reset therefore waits and is
taken after it, while a message that had started to transfer before that
edge is cut short and lost. ``cout_valid`` is 0 from the second cycle of the
core's reset, so a beat offered before the reset may still transfer in its
first cycle. ``hresetn`` is synchronous to ``hclk`` and is used with no
synchronizer, so the bus slave is out of reset in the first ``hclk`` cycle
after ``hresetn`` rises and an access in that cycle is served normally.

The bus side sees the core reset through its own two-stage synchronizer:
``STATUS.CORE_RESET`` is 1 from the second or third ``hclk`` edge after
``rst_n`` falls to the second or third edge after it rises. ``STATUS`` and the
``CTRL`` lock around each reset are:

.. list-table::
   :header-rows: 1

   * - Period
     - ``CORE_RESET``
     - ``CORE_IDLE``
     - ``CTRL``
   * - core reset seen by the bus side
     - 1
     - 0
     - Kept. A write is judged with ``CORE_IDLE`` 0, so only a write that
       keeps ``FIRST`` and ``LAST`` and does not set ``ENABLE`` is accepted
   * - after ``CORE_RESET`` falls
     - 0
     - 0 until the core's idle state has crossed into ``hclk``, then the
       core's state
     - Kept, and a write is judged against that ``CORE_IDLE``
   * - ``hresetn`` low
     - not read, as masters start no transfer in reset
     - not read
     - cleared at the first edge at which ``hresetn`` is low
   * - first cycles after ``hresetn`` alone
     - the core reset as it stands
     - 0 until the hold-off that the reset starts has run out, then the
       core's state as synchronized
     - 0, and a write is judged against that ``CORE_IDLE``

The core sets its idle state two ``clk`` cycles after its own reset ends, and
that state then passes a two-stage synchronizer into ``hclk``. ``STATUS``
therefore reads 0x0 for a few cycles between 0x1 and 0x2 after a core reset,
and the number of cycles depends on the phase between the clocks. It never
reads 0x3. The synchronizers from the core are not reset by ``hresetn``, so
after a bus reset alone ``CORE_IDLE`` shows the core as it is at once.

A bus reset clears ``ENABLE`` as an accepted write of 0 would, and it starts
the hold-off of section Configuration in the same way: the hold-off counter
is loaded in every cycle in which ``hresetn`` is low and runs down after it
rises. A channel block or chain message that the core starts to take in the
last ``clk`` cycles before it sees ``ENABLE`` fall therefore shows in
``CORE_IDLE`` before the hold-off ends, and a write that changes the mode or
sets ``ENABLE`` in the first cycles after ``hresetn`` rises gets ERROR.
Software waits for ``CORE_IDLE`` after a bus reset, as it does after clearing
``ENABLE``.

A transfer whose address phase, wait state or answer cycle ends at an edge at
which ``hresetn`` is low is abandoned. A ``CTRL`` write is then not done:
``CTRL`` is 0 after the reset even when the answer cycle showed OKAY, and a
refused write's ERROR response ends after its first cycle.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A channel beat and a QR read address one ingest SRAM in the same cycle
     - The read goes first. The beat waits in the ingest buffer's FIFO and is
       written in a later free cycle; ``ch_tready`` falls only when that FIFO
       is full. Beats are never reordered or lost.
   * - A chain beat and a merge read address the chain-queue SRAM in the same
       cycle
     - The read goes first; the beat waits in the chain receiver's FIFO, whose
       room already allowed for it when ``cin_ready`` was set.
   * - A chain factor and a local factor with different tags
     - The older is dropped (section Tags).
   * - ``CTRL.ENABLE`` cleared in the middle of a group
     - The group finishes in its mode if its partner is held, else it is
       dropped (section Configuration).
   * - A write to ``CTRL`` while the core is busy
     - ERROR if it changes ``FIRST`` or ``LAST`` or sets ``ENABLE``, also
       when it clears ``ENABLE`` at the same time. A write that only clears
       ``ENABLE``, or writes the value that ``CTRL`` holds, is accepted
       (section Configuration).
   * - Two ``CTRL`` writes back to back, the address phase of the second in
       the answer cycle of the first
     - The second is judged against ``CTRL`` as the first leaves it and
       against ``CORE_IDLE`` in its own wait state. After a first write that
       clears ``ENABLE``, a second that sets it gets ERROR.
   * - A ``STATUS`` read whose address phase is the answer cycle of a
       ``CTRL`` write
     - ``CORE_IDLE`` is 0 if the write is accepted and changes ``ENABLE``
       from 1 to 0, and otherwise is as in any other cycle.
   * - The core reset reaches the bus side during a ``CTRL`` write
     - The write is judged with ``CORE_IDLE`` in its wait state, which is 0
       when ``CORE_RESET`` is already 1 there. A verdict taken before the core
       reset arrived stands. ``CTRL`` survives the core reset either way.
   * - ``hresetn`` during a ``CTRL`` write
     - The write is abandoned and ``CTRL`` is 0 after the reset, also when
       ``hresetn`` is first low in the answer cycle (section Resets).
   * - A read of a bus-side register whose address phase lies beside the last
       data-phase cycle of a write to that register
     - The read returns the written value, or the old value if the write
       ended with ERROR.
   * - A read of a core-owned register while the core is in reset
     - ERROR.
   * - ``rst_n`` falls while a read of a core-owned register waits
     - ERROR. The bus side holds every captured value for three more ``hclk``
       cycles and answers ERROR if the core reset has reached it by then.
   * - A counter changes in the cycle in which the core takes its snapshot
     - The read returns the value from before or after the change; the order
       is free.
   * - A 1 written to an ``ERROR`` bit in the same ``hclk`` cycle as a new
       error of that kind arrives
     - The bit stays set.
   * - Two errors of one kind within 8 ``clk`` cycles
     - They may set the bit once; the bit is sticky. ``DROPPED`` counts both.
   * - ``hresetn`` while a read of a core-owned register waits
     - The read is abandoned; the core side returns to idle when it sees the
       request fall.
