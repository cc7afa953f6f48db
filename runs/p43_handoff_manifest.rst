.. Excerpt of MANIFEST.rst, written by ``make handoff B=build/eco1
   HANDOFF_RUN=P43`` (scripts/handoff_manifest.py) on the ECO's layout P43 in
   the working build. Its views and SDC headers name the checkout of commit
   936c60b with uncommitted document edits, and the manifest the checkout of
   f844dc7 with one uncommitted edit of the integration notes; no design,
   flow or script file differed from those commits. The LEF abstract is the
   same file as release 1.2's (run P37). ``make check-views B=build/eco1``
   against the record run P44 passed. The rows of the copied reference files
   are left out.

==================
dalby_svd hand-off
==================

These are the views of the routed dalby_svd block that a chip team needs to place it, time it
and check it. Every file of the folder is listed below with what made it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - P43
   * - Checkout
     - ``f844dc7f5bc2-dirty`` (``f844dc7f5bc2f234a5b7dc451dc54330cd107771``)
   * - Layout
     - ``final.def``, SHA-256 ``c1f52691d27a48fa1ed7b337d79c2d898246610bc5f5f10350d61fdd6a781ace``

Files
=====

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
     - Made by
     - Target
   * - ``dalby_svd.gds``
     - 135,641,784
     - ``6f5cb38444f76c13``
     - flow/stream_gds.py
     - ``make final``
   * - ``dalby_svd.lef``
     - 143,281
     - ``68f377036ef4d337``
     - flow/abstract.tcl
     - ``make handoff``
   * - ``dalby_svd.v``
     - 19,424,739
     - ``16fd0237c0e4e03f``
     - flow/final.tcl
     - ``make final``
   * - ``dalby_svd_ff.spef``
     - 167,997,855
     - ``022139fa94c7fb2a``
     - scripts/extract_spef.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ff.lib``
     - 738,252
     - ``09c9ae8b55fb414f``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ff.sdc``
     - 5,451
     - ``b013d6edffb8529a``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ff_early.lib``
     - 738,256
     - ``cd07d7e6a629bfa6``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ss.lib``
     - 739,273
     - ``df267d0ce48b77c4``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ss.sdc``
     - 5,448
     - ``010b030a3383fc3d``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ss_early.lib``
     - 739,279
     - ``134dc4ddc05da575``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_shift_ff.sdc``
     - 4,580
     - ``da743f9532d76866``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_shift_ss.sdc``
     - 4,577
     - ``d876cd8ae41ea0f3``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_ss.spef``
     - 167,997,855
     - ``078250a5f6d37453``
     - scripts/extract_spef.tcl
     - ``make handoff``
   * - ``power/idle.saif``
     - 23,054,284
     - ``1a6a9fcae492473d``
     - power report target
     - ``make handoff``
   * - ``power/power_full_load.txt``
     - 4,779
     - ``3edfcec12a10ae0f``
     - power report target
     - ``make handoff``
   * - ``power/power_idle.txt``
     - 4,768
     - ``3f3bd2e49721515f``
     - power report target
     - ``make handoff``
   * - ``power/windows.txt``
     - 44
     - ``9fa24ad8cdc9c01a``
     - power report target
     - ``make handoff``
   * - ``power/workload.saif``
     - 27,600,972
     - ``4843999f4bae0292``
     - power report target
     - ``make handoff``

Parasitics
==========

Each SPEF is extracted by OpenROAD from the routed DEF, with the rules and the via
resistances that the sign-off extraction takes:

* ``dalby_svd_ss.spef``: corner slow, rules ``/opt/orfs/flow/platforms/asap7/rcx_patterns.rules`` (SHA-256 ``32a117e5e866d3de``), model 0 of 1, via resistance in ohms a cut V1 17.20, V2 17.20, V3 17.20, V4 11.80, V5 11.80, V6 8.20, V7 8.20, V8 6.30. Cut layers not listed carry no signal and keep none.
* ``dalby_svd_ff.spef``: corner fast, rules ``/opt/orfs/flow/platforms/asap7/rcx_patterns.rules`` (SHA-256 ``32a117e5e866d3de``), model 0 of 1, via resistance in ohms a cut V1 17.20, V2 17.20, V3 17.20, V4 11.80, V5 11.80, V6 8.20, V7 8.20, V8 6.30. Cut layers not listed carry no signal and keep none.

The two SPEF files are the same but for their date line, because the kit's rules hold one
model. Both are handed over so that each corner has its own file.

Constraints
===========

Each SDC is the mode's constraints with every port delay written as a number against the
clock port, one file for each corner, and every exception kept with its written reason. The
header of each file names its source, run and checkout. Each was checked on the routed layout
with its SPEF: the worst setup and hold slack at every port, under the hand-off SDC and
under its source SDC, agreed within 1 ps.

* func SS: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.000 ps setup, 0.000 ps hold; worst data port slack 78.4 ps setup, 34.2 ps hold; clock ports (setup/hold) clk 46.3/32.3 ps, hclk 745.0/59.2 ps
* func FF: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.000 ps setup, 0.000 ps hold; worst data port slack 226.2 ps setup, 14.5 ps hold; clock ports (setup/hold) clk 230.8/13.0 ps, hclk 879.2/18.6 ps
* shift SS: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.002 ps setup, 0.000 ps hold; worst data port slack 7265.2 ps setup, 34.2 ps hold; clock ports (setup/hold) clk 7720.3/32.3 ps, hclk 7403.5/59.2 ps
* shift FF: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.001 ps setup, 0.000 ps hold; worst data port slack 7618.8 ps setup, 14.5 ps hold; clock ports (setup/hold) clk 7830.8/13.0 ps, hclk 7701.6/18.6 ps

Timing views
============

The Liberty views are of the functional mode at SS and FF, each written by OpenROAD in a
session of its own, from the hand-off SDC without its driving cells, which would otherwise
count into every arc. Each corner has two views, which a chip's timing must pair by check:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - Setup, and every late path
     - ``dalby_svd_func_ss.lib``
     - ``dalby_svd_func_ff.lib``
   * - Hold, and every early path
     - ``dalby_svd_func_ss_early.lib``
     - ``dalby_svd_func_ff_early.lib``

The timer writes a view with one clock-to-output delay for each output, the latest path from
the clock port. A chip's hold analysis needs the earliest, so the hold view is the setup view
with each clock-to-output table moved by the difference between the early and the late arrival
that the same session measured at that output, for each clock and output edge. The late arrival
must reproduce the view's own table at the pin's load within 0.01 ps, or no view is written.
The setup and hold constraints and the clock tree delays are the same in both views: each
already takes the worst case of its own check. No view carries derates. The chip applies its
own on-chip variation to the block's arcs. VDD and VSS are ``pg_pin`` groups at the corner's
voltage, as the LEF's supply pins, and every signal pin names them as its related supplies.

* early_view: build/eco1/handoff_work/dalby_svd_func_ss_early.lib: 632 delay tables taken early, by 8.4 to 378.9 ps (most at hresp from hclk, fall); VDD, VSS as pg_pin groups at 0.63 and 0 V
* early_view: build/eco1/handoff_work/dalby_svd_func_ff_early.lib: 632 delay tables taken early, by 3.9 to 180.3 ps (most at hresp from hclk, rise); VDD, VSS as pg_pin groups at 0.77 and 0 V

The scan shift mode needs no view of its own. Views written the same
way from the shift SDC had the same pins, arcs and values as the functional ones, because
a scan flop's checks on its data and scan inputs do not depend on scan_en, the clock gates
pass the clock in both modes, scan_en and test_mode are held by case analysis in both, and
a view holds no clock period. The chip's shift timing therefore reads the functional views
with the shift SDC. (In shift mode, where the clock gates' test enable is held at 1, the
sessions leave it unknown, since the timer otherwise passes no rising edge through a gate.)

* dalby_svd_shift_ss against dalby_svd_func_ss: 920 pins and 4476 tables, 0 differences over 0.01
* dalby_svd_shift_ss_early against dalby_svd_func_ss_early: 920 pins and 4476 tables, 0 differences over 0.01
* dalby_svd_shift_ff against dalby_svd_func_ff: 920 pins and 4476 tables, 0 differences over 0.01
* dalby_svd_shift_ff_early against dalby_svd_func_ff_early: 920 pins and 4476 tables, 0 differences over 0.01

Reference model and vectors
===========================

``reference/model/`` and ``reference/tests/cases/`` are copies of the checkout's files at
the commit above. The vectors are written from the model by ``tests/cases/gen_cases.py``.

Power reports
=============

The idle and full-load power reports, with the activity that produced them:

* ``power/power_full_load.txt``
* ``power/power_idle.txt``
* ``power/windows.txt``
* ``power/workload.saif``
* ``power/idle.saif``
