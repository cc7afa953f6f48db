=====================
Design review record
=====================

The plan was reviewed by reading it against the requirements and the locked
limits, working concrete cases through it. Every finding below changed the plan
except R10. A second review added the cases S1 to S4. The last column names the
test or run that covers each finding; a finding whose test is not yet in place
says so.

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
