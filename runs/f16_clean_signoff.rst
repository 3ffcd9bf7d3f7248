Run f16: full flow and sign-off from a fresh clone, the release run
===================================================================

Run f16 is ``make signoff RECORD=1 JOBS=8 NUM_CORES=8`` in a fresh clone of
the repository with an empty home folder, the release run of release 1.0.
The clone was made at commit 1e7bd78 (15:28). When its route stage had
ended (17:09), the make was stopped, the clone was pulled to commit 860415e
and ``make signoff`` was started again: the stages before the ECO stage have
the same inputs at both commits (their content hashes did not change, and
make ran none of them again), so the run is that of commit 860415e, whose
flow adds the ECO stage's buffering on the extracted parasitics
(f2ef5e2) and the hand-off models without driving cells (32b3cec). The
ECO-stage change and the views change were committed while the route stage
ran, after trial e04 on run f15's routes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Figures
   * - synthesis
     - 15:30
     - 2
     -
   * - floorplan
     - 15:32
     - 2
     - core and die as run f15 (die 2844 x 2852 um)
   * - placement
     - 15:51
     - 19
     - -0.052 ns worst setup, as run f15 (the same placement)
   * - clock tree
     - 16:01
     - 10
     - 21 leaf buffers from the branch balancing; the root nets of the link
       clock and the four lane clocks split from 32 loads into 4 groups
   * - global route
     - 16:11
     - 10
     - no overflow; 48 diodes and 229 jumpers for antennas
   * - detailed route
     - 17:09
     - 58
     - no fault, no antenna violation
   * - ECO (after the restart)
     - 18:05
     - 55
     - see below
   * - final, GDS with seal ring and fill
     - 18:30
     - 25
     -
   * - views, sign-off, own checks, views read-back
     - 19:48
     - 78
     -

ECO stage
---------

.. code-block:: text

   eco: before 5 setup and 0 hold misses, 27 slew and 25 capacitance misses
   eco: 18 link output registers now sg13g2_sdfrbpq_2
   eco: buffer eco_slew_0 takes the 1 loads of _205159_/Y (sg13g2_nand3_1)
   eco: 7 endpoints under 0.05 ns, 4 stages over 0.4 ns
   eco: buffer eco_isolate_0 takes its one load of _160372_/Y (1.607 ns stage)
   eco: buffer eco_isolate_1 takes 7 loads off the path of _155556_/Y (0.771 ns stage)
   eco: buffer eco_isolate_2 takes its one load of _170290_/Y (0.858 ns stage)
   eco: buffer eco_isolate_3 takes 2 loads off the path of _138927_/Y (0.442 ns stage)
   eco: 30 cells added or resized
   eco: 120 changed nets, 2257 nets with extension points and 74086 other nets to route again
   worst slack max -0.131
   eco: after 1 setup and 0 hold misses, 27 slew and 25 capacitance misses

Before the stage the worst setup was -0.210 ns (``bank1_wdata[23]``, the
1.607 ns stage above); after it, -0.131 ns on one endpoint, which had read
-0.037 ns before the stage (diagnosis in ``runs/e05_eco_isolation_threshold.rst``).

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  size         2 of 2 items passed, 49 s
   FAIL  structure    6 of 7 items passed, 86 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:structure: remove the row
   PASS  antenna      1 of 1 items passed, 189 s
   PASS  placement    3 of 3 items passed, 209 s
   PASS  grid         11 of 11 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  macros       11 of 11 items passed, 331 s
   FAIL  equiv        6 of 7 items passed, 334 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:equiv: remove the row
   FAIL  parasitics   3 of 4 items passed, 362 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:parasitics: remove the row
   OPEN  electrical   25 of 28 items passed, 365 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _205053_/B1 2.738 ns (at most 2.507), _205051_/Y 2.736 ns (at most 2.507) [open: sign-off of run f15: slew over Liberty's limit on 4 pins at 
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst _205053_/B1 2.738 ns (at most 2.507), _205051_/Y 2.736 ns (at most 2.507) [open: sign-off of run f15: slew over Liberty's limit on 4 pins at
           fail slew/mbist/slow_1p08V_125C: 2 pins over; worst _205053_/B1 2.738 ns (at most 2.507), _205051_/Y 2.736 ns (at most 2.507) [open: sign-off of run f15: slew over Liberty's limit on 4 pins at
   FAIL  crossings    14 of 15 items passed, 372 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:crossings: remove the row
   OPEN  slack        58 of 60 items passed, 382 s
           fail setup/func/slow_1p08V_125C: -0.13101 ns (at least 0), u_core.u_fft_engine.u_butterfly.single[2][5]$_DFF_P_/Q to u_core.u_fft_engine.u_butterfly.group[2][62]$_DFF_P_/D; 1 of 18660 endpoint
           fail setup/mbist/slow_1p08V_125C: -0.13101 ns (at least 0), u_core.u_fft_engine.u_butterfly.single[2][5]$_DFF_P_/Q to u_core.u_fft_engine.u_butterfly.group[2][62]$_DFF_P_/D; 1 of 18660 endpoin
   PASS  corners      15 of 15 items passed, 384 s
   PASS  exceptions   3 of 3 items passed, 542 s
   PASS  constrained  26 of 26 items passed, 542 s
   PASS  clocks       21 of 21 items passed, 544 s
   PASS  sdc          33 of 33 items passed, 544 s
   FAIL  gatesim      24 of 25 items passed, 1007 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:gatesim: remove the row
   PASS  routing      6 of 6 items passed, 1445 s
   FAIL  power        4 of 5 items passed, 1571 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:power: remove the row
   PASS  mutants      2 of 2 items passed, 1652 s
   FAIL  ir           2 of 3 items passed, 1825 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:ir: remove the row
   FAIL  rtl          6 of 7 items passed, 2043 s
           fail pending/*: nothing fails under the pending row kakamega_ifp:rtl: remove the row
   PASS  lvs          25 of 25 items passed, 3060 s
   PASS  drc          3 of 3 items passed, 3976 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kakamega_ifp (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels,
   figures: ... die_area_um2=8.1111e+06 core_area_um2=4.3556e+06 cell_area_um2=1.2626e+06 power_mw=118.62
            setup_slack_ns=-0.13101 hold_slack_ns=0.043613 ...

Eight checks (structure, equiv, parasitics, crossings, gatesim, power, ir,
rtl) failed only their ``pending/*`` item: every item of their own passed, and
the rows of run f15 that named them were still in ``signoff/pending``. Those
rows are removed in the commit that records this run. What fails on its own
is setup at the slow corner on one endpoint (-0.131 ns) and slew on two pins
of one net (2.738 ns against 2.507 ns).

Own checks and the views
------------------------

``make signoff`` then ran the own checks and read the hand-off views back:

.. code-block:: text

   power_sources: PASS, signoff/kakamega_ifp.toml matches
   scan_shift: PASS, 4 chains of 2188, 2188, 2188, 2188 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: SRAM clock pins from 2.473 to 2.626 ns
   clock_tree: PASS, insertion delay 2.649 ns, skew 0.376 ns over 8597 pins
   utilization: PASS, 52.92% against 53% +- 2 points
   ir_clock: VDD clock worst 0.959% (1.199% at 1.25 times) at clkbuf_leaf_115_clk_tap_1_o, 0 over the limit: ok
   ir_clock: VDD timestamp worst 0.956% (1.195% at 1.25 times) at u_core.u_fringe_timer.queue_data[13][4]$_DFFE_PP_, 0 over the limit: ok
   ir_clock: VSS clock worst 0.809% (1.011% at 1.25 times) at clkbuf_leaf_169_clk_tap_1_o, 0 over the limit: ok
   ir_clock: VSS timestamp worst 0.801% (1.001% at 1.25 times) at u_core.u_fringe_timer.queue_data[0][21]$_DFFE_PP_, 0 over the limit: ok
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.959% (1.199% at 1.25 times, limit 1.5%), 0 cells over
   link_capture: pass setup 45.732 ns, hold 0.460 ns over 353 endpoints (slow)
   link_capture: pass setup 48.224 ns, hold 0.153 ns over 353 endpoints (fast)
   read_views: GDS: read, top kakamega_ifp, 269 cells, extent 2844.000 x 2852.000 um
   read_views: netlist: read, 77051 instances 76527 nets 56 ports, linked with the kit's LEF and Liberty
   read_views: LEF: read, BLOCK 2844.0 x 2852.0 um, 56 signal pins as the netlist's ports, supplies IOVDD, IOVSS, VDD, VSS
   read_views: SDC func: read, on the linked netlist without warning, clocks clk 8.474 ns, in_clk 40 ns, out_clk 16.948 ns
   read_views: SDC shift: read, on the linked netlist without warning, clocks clk 50 ns, out_clk 100 ns
   read_views: SDC mbist: read, on the linked netlist without warning, clocks clk 8.474 ns, in_clk 40 ns, out_clk 16.948 ns
   read_views: SPEF slow: read, capacitance unit 1.12 pF, every name found in the netlist, drivers without parasitics only 31 ports, 25 pad pins, 911 dummy loads
   read_views: Liberty slow: func: input link setup +19.312, input link hold +1.801, output link setup +0.265, output link hold +7.083 ns; shift: scan in setup +31.560, scan in hold +1.173, scan out setup +34.353
   read_views: Liberty typ: func: input link setup +20.312, input link hold +1.843, output link setup +0.681, output link hold +7.368 ns
   read_views: Liberty fast: func: input link setup +20.864, input link hold +1.880, output link setup +0.894, output link hold +7.578 ns
   read_views: PASS, 12 views read back

The SPEFs at typical and fast read as the slow one. The IR maps of both
rails were drawn again with the run's name (``scripts/ir_map.py --run f16``)
into ``runs/ir_VDD.png`` and ``runs/ir_VSS.png``; the layout picture
(``flow/layout_image.tcl``) and the clock tree picture
(``flow/clock_image.tcl`` and ``flow/clock_image.py``) come from the same
final database (``runs/ir_VDD.png``, ``runs/ir_VSS.png`` and the layout
picture were drawn again from run f18's database later, and now show that
run). Sign-off's power check gives 118.62 mW at the workload
(clock network 43.33 mW, SRAMs 14.97 mW, pads 12.33 mW); the IR runs read
0.959% (11.5 mV) on VDD and 0.809% (9.7 mV) on VSS at that power.

The whole run took 4 hours 20 minutes (15:28 to 19:48) on 8 threads, with the
ECO stage's trial e05 and a single-thread run of the kit's extra DRC rules on
run f15's GDS beside it.

Not run
-------

The kit's extra DRC rules were not run on this GDS: ``make signoff`` leaves
them out for a design of this size, as sign-off does at release, and a run
of them (``decks.extra_rules`` in a separate configuration, ``--only drc``)
on run f15's GDS, started at 15:54 on one thread, had finished the main and
density rules at 17:09 and was still in the extra rules' flat deck
(``sg13g2_maximal.drc``) when it was stopped at 21:27, 4 hours 18 minutes
into it, without a result. They were run on this GDS afterwards, with the
command's newer version that splits them into parts (run d01,
``runs/d01_extra_rules_release.rst``): 863 rules, no marker counted.

What this run closes
--------------------

* The chain from a clean checkout with the ECO stage, the clock net names of
  commit 7d361cf and the clock fanout split of commit 6ca0638: parasitics,
  gatesim, power, IR, rtl, structure, equiv and crossings pass on the
  release netlist; fanout passes at every corner; the clocks check passes.
* Hold at every corner and mode, and output setup (the ECO stage's
  ``sg13g2_sdfrbpq_2`` link output registers).

What stays open
---------------

* Setup -0.131 ns on ``u_butterfly.group[2][62]`` at the slow corner; the
  ECO stage of commit 256ed98 gave -0.019 ns on the same routes (run e05),
  not yet in a full run.
* Slew on one ``sg13g2_nand3_1`` net (2 pins); closed in run e05.
