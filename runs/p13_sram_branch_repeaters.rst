========================================================
P13 and P14: repeaters on the SRAM branch, rst_n's bound
========================================================

Run P13 is P11 with a repeater every 50 um on the SRAM clock branch's lines
(``sram_line_step``), from the clock tree stage on. The branch then has more
cells and less unrepeated wire, so its delay scales with the corner more
like the register tree's, and its routed spread fell from 15 to 6 ps at SS.
The delay-stage count came out at two stages ahead of the register tree
(one in P11).

.. list-table::
   :header-rows: 1

   * - SRAM clock lead (``check-sram-clock``)
     - P11
     - P13
   * - SS (100 to 150 ps)
     - 120.7 to 135.9 ps
     - 136.5 to 142.9 ps
   * - FF (at least 45 ps)
     - 44.4 to 61.8 ps
     - 60.0 to 70.3 ps
   * - Least margin to the window
     - -0.6 ps (FF)
     - 7.1 ps (SS)

The clock tree stage's estimate saw the leads 24 to 29 ps further ahead at
SS and 17 to 22 ps at FF than the routed layout; the stage's bias is now
set to those means (27 and 20 ps).

Run P14 took P13's flow with that bias and the register file's bus-reset
fix (7443fcf). It stopped at global route, whose gate is a setup slack of
-20 ps: the worst path, at -28.4 ps, ran from ``rst_n`` to the first stage of
the core's reset synchronizer. rst_n is timed by its ``set_max_delay
-ignore_clock_latency`` of one period alone, but its input delay was set on
the registers' mean arrival, so the path carried the tree's insertion delay
(476.8 ps at SS), and the second delay stage had pushed it past the bound.
The constraints now count rst_n's budget from the clock port's edge
(e5b3040); sign-off notes that rst_n has no port budget of its own.
