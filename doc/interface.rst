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
* A beat that transfers at the first edge at which the synchronized core reset
  is asserted is lost together with its block.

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

Registers on the bus side answer with no wait state, except a write to
``CTRL``, which takes exactly one. In that wait state ``hreadyout`` and
``hresp`` are both 0. The register file takes ``hwdata`` at the end of it,
checks the value against the rules in section Configuration, and answers in
the next cycle. ``hwdata`` must be held through the wait state, as AHB-Lite
requires, and only its value in the first data-phase cycle is used. A read of
a core-owned register crosses into the core through a four-phase request and
acknowledge handshake and inserts up to 8 wait states. No such request is
raised within five ``hclk`` cycles of either reset.

The data phase of each kind of transfer, one cycle a step, is:

.. list-table::
   :header-rows: 1

   * - Transfer
     - (``hreadyout``, ``hresp``) in each data-phase cycle
   * - read of a bus-side register, write other than to ``CTRL``, IDLE,
       BUSY
     - (1, 0)
   * - write to ``CTRL``, accepted
     - (0, 0), (1, 0)
   * - write to ``CTRL``, refused by the rules of section Configuration
     - (0, 0), (0, 1), (1, 1)
   * - any transfer refused in its address phase (size, alignment, address,
       read-only register, core-owned register during a core reset)
     - (0, 1), (1, 1)
   * - read of a core-owned register
     - (0, 0) up to 8 times, then (1, 0), or (0, 1), (1, 1) if the core reset
       arrives

``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` come from registers through
gates only. No input reaches them in the same cycle, so the fabric can merge
``hreadyout`` into ``hready`` for every master and slave.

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

``irq`` is 1 while any ``ERROR`` bit is 1 together with its ``IRQ_ENABLE``
bit. Unused bits read as 0 and ignore writes.

Configuration
-------------

``FIRST`` and ``LAST`` are static. The core samples them while ``ENABLE``, as
synchronized into ``clk``, is 1. When software clears ``ENABLE``, the node
stops taking channel blocks and chain messages at the next message boundary,
finishes every job that it can complete with what it holds (QR, merge, SVD and
send), drops the local and chain factors left without a partner (each counts
in ``DROPPED``), and then reports ``STATUS.CORE_IDLE``. Every group that is
finished is finished in the mode in which it was accepted.

A write to ``CTRL`` gets an ERROR response, and changes nothing, when it would
change ``FIRST`` or ``LAST`` while ``ENABLE`` is 1 or ``CORE_IDLE`` is 0, or
would set ``ENABLE`` while ``CORE_IDLE`` is 0. Clearing ``ENABLE`` is always
accepted. The written value is the one on ``hwdata`` in the wait state, and it
is judged against ``CTRL`` and ``CORE_IDLE`` as they stand at the end of the
wait state. ``CORE_IDLE`` reads 0 for seven ``hclk`` cycles after a write that
clears ``ENABLE``, until the core's answer to the new value has come back, so
a write that sets ``ENABLE`` again within that time gets ERROR.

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
another into ``hclk``. While the core is in reset, ``ch_tready`` and
``cin_ready`` are 0 and ``cout_valid`` is 0, and every clock gate of the core
is open. ``hresetn`` is synchronous to ``hclk`` and is used with no
synchronizer, so the bus slave is out of reset in the first ``hclk`` cycle
after ``hresetn`` rises and an access in that cycle is served normally.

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
     - ERROR if it changes ``FIRST`` or ``LAST`` or sets ``ENABLE``; clearing
       ``ENABLE`` is accepted.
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
