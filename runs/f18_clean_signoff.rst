Run f18: full flow and sign-off from a fresh clone, SIGNOFF PASS (release 1.1)
==============================================================================

Run f18 is ``make signoff RECORD=1 JOBS=8 NUM_CORES=8`` in a fresh clone of
the repository with an empty home folder (``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``HOME``). The clone was made
at commit 8a86119 at 21:55 and ran ``make route``; when that had ended
(23:40) the clone was pulled to commit 735ef2e and ``make signoff RECORD=1``
went on from the ECO stage, since no input of an earlier stage differs
between the two commits (their content hashes did not change, and make ran
none of them again). At 00:27, in the final stage, the clone was pulled to
commit 2b5e71c, which changes only ``signoff/pending`` (the slack and
electrical rows dropped) and ``doc/floorplan.rst``, no input of any stage.
So the run is that of commit 2b5e71c. Its ECO stage is that of commit
df1879c (trial e06, ``runs/e06_eco_slew_fraction.rst``). The route stage
repeated run f16's exactly: the router's violation counts and diode
insertions were the same, line by line, and so was the ECO stage's result
(setup +0.059 ns, hold +0.045 ns, as in trial e06).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Figures
   * - synthesis
     - 21:57
     - 2
     - 112,349 cells in the synthesized netlist
   * - floorplan
     - 21:58
     - 1
     - die 2844 x 2852 um, core 2083.68 x 2090.34 um
   * - placement
     - 22:15
     - 17
     - -0.052 ns worst setup (placement's estimate), as run f16
   * - clock tree
     - 22:25
     - 10
     -
   * - global route
     - 22:34
     - 9
     - no overflow; 222 + 7 jumpers and 48 diodes for antennas
   * - detailed route
     - 23:40
     - 66
     - no fault, no antenna violation
   * - ECO
     - 00:25
     - 45
     - see below
   * - final, GDS with seal ring and fill
     - 00:56
     - 31
     -
   * - views, sign-off, own checks, views read-back
     - 02:16
     - 80
     -

ECO stage
---------

.. code-block:: text

   eco: before 5 setup and 0 hold misses, 27 slew and 25 capacitance misses
   eco: 18 link output registers now sg13g2_sdfrbpq_2
   eco: 53 nets with a pin over 80.0% of its slew limit (20000 pins read)
   eco: 28 slew buffers inserted
   eco: 7 endpoints under 0.05 ns, 14 stages over 0.3 ns
   eco: 12 isolating buffers inserted
   eco: 68 cells added or resized
   eco: 167 changed nets, 2242 nets with extension points and 74054 other nets to route again
   [INFO GRT-0302] Inserted 0 jumpers for 0 nets.
   [INFO ANT-0002] Found 7 net violations.          (first detailed route)
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO ANT-0002] Found 0 net violations.          (after one round)
   worst slack max 0.059
   worst slack min 0.045
   eco: after 0 setup and 0 hold misses, 25 slew and 25 capacitance misses

The 25 slew and capacitance misses after the stage are the output pads'
pins into the board's 10 pF, which sign-off judges against the pads' delay
tables (``electrical`` passes).

Sign-off
--------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  grid         11 of 11 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  crossings    14 of 14 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  macros       11 of 11 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 335 s
   PASS  electrical   28 of 28 items passed, 338 s
   PASS  slack        60 of 60 items passed, 350 s
   PASS  corners      15 of 15 items passed, 351 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  clocks       21 of 21 items passed, 541 s
   PASS  constrained  26 of 26 items passed, 541 s
   PASS  sdc          33 of 33 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 1045 s
   PASS  power        4 of 4 items passed, 1386 s
   PASS  routing      6 of 6 items passed, 1463 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  ir           2 of 2 items passed, 1681 s
   PASS  rtl          6 of 6 items passed, 1960 s
   PASS  lvs          25 of 25 items passed, 3190 s
   PASS  drc          3 of 3 items passed, 4150 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_point=12 synth_cells=1.1235e+05 die_area_um2=8.1111e+06 core_area_um2=4.3556e+06 cell_area_um2=1.2634e+06 wire_length_um=3.7589e+06 power_mw=118.63 period_ns=8.474 setup_slac
   SIGNOFF PASS kakamega_ifp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed or had nothing to judge. ``lock`` is N/A in the clone,
which has no locked folder beside it; ``signoff lock`` passes in the
repository. The worst setup is +0.059 ns at the slow corner (func and
mbist, the calibrator's ``average_valid`` to ``cold_wdata[30]``) and the
worst hold +0.045 ns at the fast corner (a BIST data stage into
``u_ifg1``'s SRAM). Power at the workload 118.63 mW (clock network 43.34 mW,
sequential 38.86 mW, SRAMs 14.97 mW, pads 12.33 mW); IR 0.959% (11.5 mV) on
VDD and 0.809% (9.7 mV) on VSS at that power; clock skew 0.358 ns and clock
slew 59.9 ps as sign-off reads them; coverage 99.45% of lines and 98.56% of
branches, mutants 86.7% (all) and 75% (control); 0 DRC markers counted
(main and density rules; 967 Pad.fR markers inside the kit's pad cells are
not counted).

Own checks and the views
------------------------

.. code-block:: text

   power_sources: PASS, signoff/kakamega_ifp.toml matches
   scan_shift: PASS, 4 chains of 2188, 2188, 2188, 2188 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: SRAM clock pins from 2.469 to 2.605 ns
   clock_tree: PASS, insertion delay 2.630 ns, skew 0.368 ns over 8597 pins
   utilization: PASS, 52.94% against 53% +- 2 points
   ir_clock: VDD clock worst 0.959% (1.199% at 1.25 times) at clkbuf_leaf_115_clk_tap_1_o, 0 over the limit: ok
   ir_clock: VDD timestamp worst 0.956% (1.195% at 1.25 times) at u_core.u_fringe_timer.queue_data[13][4]$_DFFE_PP_, 0 over the limit: ok
   ir_clock: VDD rail worst 0.959% (1.199% at 1.25 times, specification 2.0%), not judged here
   ir_clock: VSS clock worst 0.809% (1.011% at 1.25 times) at clkbuf_leaf_169_clk_tap_1_o, 0 over the limit: ok
   ir_clock: VSS timestamp worst 0.801% (1.001% at 1.25 times) at u_core.u_fringe_timer.queue_data[0][21]$_DFFE_PP_, 0 over the limit: ok
   ir_clock: VSS rail worst 0.809% (1.011% at 1.25 times, specification 2.0%), not judged here
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.959% (1.199% at 1.25 times, limit 1.5%), 0 cells over
   link_capture: pass setup 45.750 ns over 353 endpoints, worst at u_core.u_link_rx.storage[3][4]$_DFFE_PP_/D (slow)
   link_capture: pass hold 0.459 ns over 353 endpoints, worst at u_core.u_link_rx.storage[5][7]$_DFFE_PP_/SCD (slow)
   link_capture: pass setup 48.228 ns over 353 endpoints, worst at u_core.u_link_rx.storage[0][1]$_DFFE_PP_/D (fast)
   link_capture: pass hold 0.155 ns over 353 endpoints, worst at u_core.u_link_rx.storage[5][7]$_DFFE_PP_/SCD (fast)
   read_views: GDS: read, top kakamega_ifp, 269 cells, extent 2844.000 x 2852.000 um
   read_views: netlist: read, 77080 instances 76561 nets 56 ports, linked with the kit's LEF and Liberty
   read_views: LEF: read, BLOCK 2844.0 x 2852.0 um, 56 signal pins as the netlist's ports, supplies IOVDD, IOVSS, VDD, VSS
   read_views: SDC func: read, on the linked netlist without warning, clocks clk 8.474 ns, in_clk 40 ns, out_clk 16.948 ns
   read_views: SDC shift: read, on the linked netlist without warning, clocks clk 50 ns, out_clk 100 ns
   read_views: SDC mbist: read, on the linked netlist without warning, clocks clk 8.474 ns, in_clk 40 ns, out_clk 16.948 ns
   read_views: SPEF slow: read, capacitance unit 1.12 pF, every name found in the netlist, drivers without parasitics only 31 ports, 25 pad pins, 911 dummy loads
   read_views: Liberty slow: read, 56 signal pins as the netlist's ports; func: input link setup +19.336, input link hold +1.794, output link setup +0.298, output link hold +7.081 ns (173 port commands, 2 internal left out); shift: scan in setup +31.549, scan in 
   read_views: Liberty typ: read, 56 signal pins as the netlist's ports; func: input link setup +20.328, input link hold +1.839, output link setup +0.705, output link hold +7.363 ns (173 port commands, 2 internal left out); shift: scan in setup +31.755, scan in h
   read_views: Liberty fast: read, 56 signal pins as the netlist's ports; func: input link setup +20.873, input link hold +1.876, output link setup +0.909, output link hold +7.572 ns (173 port commands, 2 internal left out); shift: scan in setup +31.844, scan in 
   read_views: PASS, 12 views read back

``make signoff`` exited 0. The IR maps of both rails were drawn again with
the run's name (``scripts/ir_map.py --run f18``) into ``runs/ir_VDD.png``
and ``runs/ir_VSS.png``; the layout picture (``flow/layout_image.tcl``,
``runs/kakamega_ifp_layout.png``) and the clock tree picture
(``flow/clock_image.tcl`` and ``flow/clock_image.py``,
``runs/f18_clock_tree.png``) come from the same final database. The memory
BIST runs of ``gatesim`` on this run's final netlist are in
``runs/b03_bist_f18_netlist.rst``.

The whole run took 4 hours 21 minutes (21:55 to 02:16) on 8 threads, with
ECO trial e06 (6 threads) and the extra DRC rules on run f16's GDS (run d01,
4 threads) beside it.

The kit's extra DRC rules
-------------------------

``make signoff`` leaves the kit's extra DRC rules out, as sign-off does at
release for a design of this size. They were run on this GDS with ``make
drc-extra``'s commands in the clone (3 threads at a lowered priority, from
00:58, 9576 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9576 s
   deck: ran 863 KLayout rules, density
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The 967 markers that are not counted are the kit's bond pad against its I/O
cell (Pad.fR), inside the kit's pad cells, as in every sign-off run of this
chip. The run read this run's final GDS (SHA-256 ``1bdb54760189...``). No
marker is left to list.
