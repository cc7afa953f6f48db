.. Excerpt of MANIFEST.rst, written by ``make handoff HANDOFF_RUN=P37``
   (scripts/handoff_manifest.py) in the clean checkout of commit 3ed352a that
   rebuilt layout P37 in run P40, which is also the checkout it names. The
   LEF abstract is the same file as in the hand-offs of runs P17 and P29.
   ``make check-views`` against the release run P39 passed on these views.
   The rows of the 58 copied reference files are left out.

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
     - P37
   * - Checkout
     - ``3ed352a460d5`` (``3ed352a460d5b81f1f9c7b29eb54668db5c82f24``)
   * - Layout
     - ``final.def``, SHA-256 ``8eb45c60131e9d4803b01a5b93a2669c957591fd83b59707620cc04b10ecd118``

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
     - 133,870,640
     - ``806cb9908b7132ec``
     - flow/stream_gds.py
     - ``make final``
   * - ``dalby_svd.lef``
     - 143,281
     - ``68f377036ef4d337``
     - flow/abstract.tcl
     - ``make handoff``
   * - ``dalby_svd.v``
     - 19,301,338
     - ``07cc25fb66babf9a``
     - flow/final.tcl
     - ``make final``
   * - ``dalby_svd_ff.spef``
     - 165,398,699
     - ``8097fcf81fabdcc3``
     - scripts/extract_spef.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ff.lib``
     - 738,257
     - ``392e1e9cfa6cc90f``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ff.sdc``
     - 5,447
     - ``5f66807575d77183``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ff_early.lib``
     - 738,261
     - ``40e0a333874e61c8``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ss.lib``
     - 739,283
     - ``ce37fbb7fc08aa1e``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_func_ss.sdc``
     - 5,439
     - ``6fda887a36f19111``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_func_ss_early.lib``
     - 739,289
     - ``0d5c5e399ff8c769``
     - scripts/timing_view.tcl, scripts/early_view.py
     - ``make handoff``
   * - ``dalby_svd_shift_ff.sdc``
     - 4,576
     - ``7be2a02e87a9aa32``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_shift_ss.sdc``
     - 4,568
     - ``3bc747e9b3ffedeb``
     - scripts/standalone_sdc.tcl
     - ``make handoff``
   * - ``dalby_svd_ss.spef``
     - 165,398,699
     - ``88dd118c389b618a``
     - scripts/extract_spef.tcl
     - ``make handoff``
   * - ``power/idle.saif``
     - 22,896,308
     - ``910dc9989daece18``
     - power report target
     - ``make handoff``
   * - ``power/power_full_load.txt``
     - 4,794
     - ``4167c7c4840a38f8``
     - power report target
     - ``make handoff``
   * - ``power/power_idle.txt``
     - 4,784
     - ``76918919ecacdf29``
     - power report target
     - ``make handoff``
   * - ``power/windows.txt``
     - 43
     - ``6345f79c1324206f``
     - power report target
     - ``make handoff``
   * - ``power/workload.saif``
     - 27,425,309
     - ``20d0f0b936ef2e80``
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

* func SS: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.000 ps setup, 0.000 ps hold; worst data port slack 78.4 ps setup, 38.3 ps hold; clock ports (setup/hold) clk 46.3/32.3 ps, hclk 749.7/55.7 ps
* func FF: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.000 ps setup, 0.000 ps hold; worst data port slack 226.0 ps setup, 15.8 ps hold; clock ports (setup/hold) clk 234.3/15.0 ps, hclk 882.3/17.0 ps
* shift SS: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.001 ps setup, 0.000 ps hold; worst data port slack 7325.0 ps setup, 38.3 ps hold; clock ports (setup/hold) clk 7718.9/32.3 ps, hclk 7445.1/55.7 ps
* shift FF: 922 ports, 888 with setup and 887 with hold paths; largest difference 0.001 ps setup, 0.000 ps hold; worst data port slack 7666.7 ps setup, 15.8 ps hold; clock ports (setup/hold) clk 7834.3/15.0 ps, hclk 7719.9/17.0 ps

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

* early_view: build/flow/handoff_work/dalby_svd_func_ss_early.lib: 632 delay tables taken early, by 8.2 to 338.9 ps (most at hresp from hclk, fall); VDD, VSS as pg_pin groups at 0.63 and 0 V
* early_view: build/flow/handoff_work/dalby_svd_func_ff_early.lib: 632 delay tables taken early, by 3.8 to 163.0 ps (most at hreadyout from hclk, fall); VDD, VSS as pg_pin groups at 0.77 and 0 V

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
