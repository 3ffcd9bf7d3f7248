Run e09: ECO 1 on release 1.1's final database (release 1.2)
============================================================

``make -o build/pd/stamps/base/final.done signoff-eco1 JOBS=8`` in the
repository, on run f20's final database (release 1.1 rebuilt on a new
machine, SIGNOFF PASS). The ECO's steps ran at commits 49c6b33 and d45bce9
(cone copy to route) and 50c5e76 (antenna stage onwards, after the first
try of the antenna stage stopped, see below). Not a clean-checkout run: the
single clean-checkout ``make signoff`` of both releases was not run.

What changed since run e08 (design review rows E6 to E8)
--------------------------------------------------------

* New registers are named with the database's escaped brackets (E6).
* New cells are pulled toward their nets before legalizing, and a setup
  repair of the new cells and nets follows the buffering, on placement
  estimates (E7). A start cell that it resizes is legalized with the new
  cells and its nets are routed again.
* The diode nets' route has six rounds; a dont_touch mark comes off a net
  over an antenna ratio for its diode (E8).

Steps
-----

* Cone copy: 1,350 cells added (159 registers), 568 removed, 45 inputs
  reconnected, 888 nets reused; 19,983 register, macro and pad inputs
  compared after the patch, 0 differ (as run e08).
* Placement: 1,350 new cells on 1,895 nets pulled toward their nets in 60
  rounds, 288 um moved on average, last round's shift 2.3 um; 181,295 fill
  cells taken out; 19 new flops on free leaf sinks, 18 new leaf buffers, 20
  scan-enable buffers; chains of 2,228, 2,228, 2,228 and 2,227 flops (240
  handed west).
* Buffering, on placement estimates: 116 setup misses before, 33 after 195
  buffers (``repair_design``); the setup repair then resized 9 cells (8 new,
  one start cell, ``_165006_`` from ``sg13g2_nand2_1`` to ``nand2_2``) and
  added one buffer, leaving 18 misses, all on the output link group
  (``out_data``, ``out_valid``, ``out_last``), held cells and nets that the
  estimate reads 3.66 ns short. The flow's own final report reads the same
  group on release 1.1 at -3.61 ns (worst slack of ``6_report``), which
  sign-off passes on release 1.1 and on this run. The
  clock group's worst on estimates: -2.122 ns with run e08's placement,
  -0.521 ns with the pull, met after the setup repair.
* Route: 2,474 listed nets; four rounds of 2,474, 2,999, 3,062 and 3,072
  nets (1,976, 70, 16 and 0 faults; 1,096, 878, 1,063 and 880 s of
  detailed route); 598 held nets taken in, one a clock trunk net
  (``clk_node_1_o``); 0 held nets changed, 0 open nets, 6 antenna nets;
  70.4 min on 8 threads.
* Antennas: the first try stopped (ODB-0373: a diode cannot join the
  dont_touch net ``clk_node_1_o``), fixed in 50c5e76; then 6 diodes on 6
  nets (two of them dont_touch: ``clk_node_1_o`` and
  ``u_core.u_fft_engine.twiddle[21]``), and their route of 8 nets in three
  rounds (1, 1, 0 faults): 0 faults, 0 antenna nets, 9.5 min.
* Fill: 180,020 fill cells placed.
* Clock leaves (``make eco1-clock-branches`` on sign-off's slow
  extraction): 42 touched leaves, latest insertion 2.721 ns, largest local
  skew 0.004 ns; whole tree 2.292 to 2.721 ns over 8,748 register pins. The
  report finds 15 of the 18 new leaf buffers driving new flops and 39 new
  flops on release leaves, where the placement step reported 19; the
  difference was not traced. 21 of those release leaves (32 new flops) belong to the FFT
  engine's gated datapath clock (design review E9).

Sign-off
--------

``signoff run signoff/kakamega_ifp_eco1.toml -j 8``, started at 22:43, with
``frozen_table: PASS`` and ``power_sources: PASS`` before it.

* Pass: lock, design, bench (16 of 16), size, structure, antenna, placement,
  grid, crossings, macros, electrical, corners, coverage, exceptions, clocks,
  constrained, sdc, frozen (7 of 7; 568 removed and 174 clock-tree changes
  allowed by its table), mutants.
* parasitics: all three of its own items pass (run e08's 416 nets are gone,
  design review E6); it fails only on the stale pending row of run e08,
  which is now removed.
* slack: setup -0.525 ns at the slow corner in func and mbist on 9 of 18,978
  endpoints (2.328 ns in all), worst ``u_core.u_link_tx.status_read_sel``
  to ``u_core.u_link_tx.stage_data[4]``: the entry select reaches the
  multiplexers through 14 levels of ``buf_1`` and ``buf_2``, the release's
  held buffer tree with the ECO's buffers hung below it (run e08: -3.780 ns
  on 46 endpoints).
* gatesim: 12 of 24; every final-netlist run fails on status word 8
  (0x0017 for 0x0019), and the synthesized netlist's 12 runs pass. equiv: 88
  registers' next states differ from the synthesized netlist. power and
  ir: the workload fails on the final netlist. The cause: 88 of the 159 new
  flops hang on leaves of the FFT engine's gated datapath clock (a trace
  of each new flop's clock through the tree's buffers: 88 to
  ``u_core.u_fft_engine.u_datapath_gate.u_cell_tap1``, 71 to ``u_pad_clk``),
  design review E9; fixed in commit 7792c7a, where the same trace on the
  buffered database gives 159 to ``u_pad_clk``.
* rtl: 304 registers differ from the RTL: the 190 status_entry and 16
  stage_data registers that the 88 flops feed, and 96 calibrator remainder,
  2 quotient, 37 butterfly group and 4 resampler registers that the ECO does
  not touch. Run e08 passed rtl with the same patched RTL and netlist; the
  cause of the second group was not found.
* routing: one Metal1/Via1 short between ``eco1_net_25`` and ``net19224``
  at x 2064.96, y 1142.82 um, with a Metal1 minimum-area marker, at the
  place of run e08's short: ``net19224`` lost its one load, a scan input, to
  the chain stitching and kept its wires (design review E10); fixed in
  commit 111b94b.
* lvs: 24 of 25; the one short is the same pair, ``net19224``
  (``hold19225/X``) with ``eco1_net_25`` at the scan input of
  ``u_core.u_link_tx.status_entry[1][3]``, which confirms the cause of
  design review E10.
* drc: pass (3 of 3, main and density rules). goals: pass 5 of 5
  (``cells_added`` 1,581 of at most 1,700, ``cells_moved`` 0 of at most
  100, ``nets_rerouted`` 3,603 of at most 8,000). record: no row for
  release 1.2.

Verdict and figures (``build/signoff/eco1/report.json`` of the run):

.. code-block:: text

   SIGNOFF FAIL kakamega_ifp_eco1 (not signed off): 21 passed; failed: gatesim, equiv, rtl, parasitics;
   open: routing, power, ir, lvs, slack, record; not applicable: rebuilt, levels, faults
   cells_added 1581  cells_removed 568  cells_moved 0  cells_resized 1  nets_rerouted 3603
   setup_slack_ns -0.525354  hold_slack_ns 0.018694  utilisation_pct 53.34  drc_violations 0

Own checks on the final database (``make eco1-own-checks``,
``make eco1-views-check``):

.. code-block:: text

   scan_shift: PASS, 4 chains of 2228, 2228, 2228, 2227 flops shift zeros, ones and random data
   clock_tree: PASS, insertion delay 2.721 ns, skew 0.429 ns over 8756 pins
   utilization: PASS, 53.34% against 53% +- 2 points
   ir_clock: FAIL, no voltage file in build/signoff/eco1/ir for ['VDD', 'VSS'] (sign-off's power run failed)
   link_capture: pass setup 45.748 / 48.230 ns and hold 0.230 / 0.052 ns over 353 endpoints (slow / fast)
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   read_views: PASS, 12 views read back

The scan shift passes although 88 new flops were on a gated clock: in the
shift mode the clock gates pass the clock (test enable), so the chains
shift; the fault is in the functional mode only.

Release 1.2 is not signed off. A build with the fixes of design review E9
and E10 (the placement step's clock choice and the stale wires) was started
after this run and had not reached sign-off when the session ended.
