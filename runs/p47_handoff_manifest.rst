.. Excerpt of MANIFEST.rst, written by ``make handoff B=build/eco1
   HANDOFF_RUN=P47`` (scripts/handoff_manifest.py) on the ECO's layout P47 in
   the working build of commit 709bac2, which the manifest and the SDC
   headers name; the design, flow and scripts are those of d9b99f9. The LEF
   abstract is the same file as release 1.2's (run P37). ``make check-views
   B=build/eco1`` against the record run P48 passed. The rows of the copied
   reference files are left out.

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
     - P47
   * - Checkout
     - ``709bac212d48`` (``709bac212d48a2a3611d4b32790e99cfbdc18eb7``)
   * - Layout
     - ``final.def``, SHA-256 ``c22b792c30f973f91f05998530c18d535cb51ff59594c1fe8e5eb17bf17f37be``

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
     - 135,585,820
     - ``a93c4b29a29905cf``
     - flow/stream_gds.py
     - ``make final``
   * - ``dalby_svd.lef``
     - 143,281
     - ``68f377036ef4d337``
     - flow/abstract.tcl
     - ``make handoff``
   * - ``dalby_svd.v``
     - 19,422,020
     - ``8eb617979f621930``
     - flow/final.tcl
     - ``make final``
   * - ``dalby_svd_ff.spef``
     - 167,920,605
     - ``05af8251d8438300``
     - scripts/extract_spef.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ff.lib``
     - 738,252
     - ``429b6e000da00c30``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ff.sdc``
     - 5,446
     - ``007bf015aefe17f1``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ff_early.lib``
     - 738,256
     - ``bfecb719e1333ebd``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ss.lib``
     - 739,273
     - ``1dec30983766299a``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ss.sdc``
     - 5,445
     - ``39de59451441df2e``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ss_early.lib``
     - 739,279
     - ``ee16f6db6f4fc0cb``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_shift_ff.sdc``
     - 4,575
     - ``73a147be33d0a2af``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_shift_ss.sdc``
     - 4,574
     - ``e67b05c98d13b2ea``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_ss.spef``
     - 167,920,605
     - ``5ab10c3b277d2e12``
     - scripts/extract_spef.tcl
     - ``make handoff``
   * - ``power/idle.saif``
     - 23,049,334
     - ``ae2a0cc53f084802``
     - power report target
     - ``make handoff``
   * - ``power/power_full_load.txt``
     - 4,779
     - ``ab18e85e83802e67``
     - power report target
     - ``make handoff``
   * - ``power/power_idle.txt``
     - 4,768
     - ``94cd7d3682a0183d``
     - power report target
     - ``make handoff``
   * - ``power/windows.txt``
     - 44
     - ``9fa24ad8cdc9c01a``
     - power report target
     - ``make handoff``
   * - ``power/workload.saif``
     - 27,595,451
     - ``ad09ea3b173cbd31``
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

* func SS: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.000 ps setup, 0.000 ps hold; worst data port slack 79.0 ps setup, 35.7 ps hold; clock ports (setup/hold) clk 46.3/32.3 ps, hclk 745.7/59.6 ps
* func FF: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.001 ps setup, 0.000 ps hold; worst data port slack 226.0 ps setup, 15.0 ps hold; clock ports (setup/hold) clk 231.6/13.6 ps, hclk 879.7/18.8 ps
* shift SS: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.001 ps setup, 0.000 ps hold; worst data port slack 7261.7 ps setup, 35.7 ps hold; clock ports (setup/hold) clk 7719.2/32.3 ps, hclk 7403.6/59.6 ps
* shift FF: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.001 ps setup, 0.000 ps hold; worst data port slack 7619.2 ps setup, 15.0 ps hold; clock ports (setup/hold) clk 7831.6/13.6 ps, hclk 7701.6/18.8 ps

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

* early_view: build/eco1/handoff_work/dalby_svd_func_ss_early.lib: 632 delay tables taken early, by 8.6 to 378.9 ps (most at hresp from hclk, fall); VDD, VSS as pg_pin groups at 0.63 and 0 V
* early_view: build/eco1/handoff_work/dalby_svd_func_ff_early.lib: 632 delay tables taken early, by 4.0 to 180.4 ps (most at hresp from hclk, rise); VDD, VSS as pg_pin groups at 0.77 and 0 V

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
