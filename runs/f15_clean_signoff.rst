Run f15: full flow and sign-off from a fresh clone, and run f15r
================================================================

Run f15 is the first full run with the outline sized for 53% of the routed
chip, the fitted layer RC in every stage, the own clock trunk with four taps,
the RTL changes for the setup misses of run f14 and the two-pass memory BIST.

.. code-block:: sh

   git clone <repository> clean15 && cd clean15 && git checkout c432a47
   ln -s <cache>/clean15_build build
   HOME=$(mktemp -d) make signoff RECORD=1 JOBS=8 NUM_CORES=8

The GDS stage's fill script hung at Metal4: its top-up workers were forked
after KLayout's tiling threads and waited on a lock that a thread of the
parent had held at the fork (``futex_do_wait`` in every worker, 26 minutes
without output). It was stopped, the fix (commit f21fb6c: workers forked at
the start, tiles passed as text) was pulled into the same clone, and the same
``make signoff`` went on. Only ``gds.hash`` changed, so the stages up to the
final database are those of commit c432a47 and the GDS, views and sign-off
those of f21fb6c. On run f15's GDS the fixed script placed the same shapes
(Metal1 220,622, Metal2 182,480, Metal3 260,704) in 13.6 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 2844 x 2852 um (8.11 mm2); core 2083.68 x 2090.34 um; middle
       channel 444.72 um
   * - Placement
     - 50.0% placed (53.2% projected to the routed chip by the floorplan
       check); slow corner WNS -0.052 ns on 2 endpoints (the divider's
       ``remainder[2][8]``)
   * - Clock tree
     - trunk of 4 buffers to the middle, a 2-level H-tree, 4 taps (1,786,
       2,450, 228 and 369 registers); 1,514 hold cells; setup repair to 0.3 ns
       of margin added 265 buffers and resized 173 cells and could not reach
       the margin everywhere
   * - Global route
     - 0 overflow, 12.82% of the tracks; slow corner with the fitted RC
       -0.605 ns before repair, -0.577 ns (42.8 ns in all) after resizing 773
       cells; 58 hold cells
   * - Detailed route
     - 0 violations after 60 minutes on 8 threads, antenna rounds included
   * - Final
     - 76,886 cells (``Total cells``), utilization 52.96%

Sign-off of run f15
-------------------

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       11 of 11 items passed
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 23 of 76601 loaded nets have no or partial parasitics (unrouted or open?):
         clk_sram_u_core_u_ring_u_macro, clk_sram_u_core_u_fftbank0_u_macro, clk_tap_2, clk_h_1, clk_h_ and 18 more
   OPEN  electrical   16 of 28 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst _205075_/B1 2.603 ns (at most 2.507)
         fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_core.link_clk/X 32 (at most 8)
   OPEN  slack        53 of 60 items passed
         fail output_setup/func/slow_1p08V_125C: -0.44505 ns, u_core.u_link_tx.out_data[10]$_DFFE_PN0P_/Q to out_data[10]; 2 of 20 endpoints miss
         fail setup/func/slow_1p08V_125C: -0.10956 ns, u_core.u_fft_engine.u_butterfly.sum_real[15]$_DFF_P_/Q to
              u_core.u_fft_engine.bank1_wdata[23]$_DFF_P_/D; 6 of 18660 endpoints miss, by 0.4498 ns in all
         fail hold/func/slow_1p08V_125C: -0.058726 ns, u_core.u_resampler.g_lane[0].u_lane.point[3]$_DFFE_PP_/Q to
              u_core.u_ifg0.u_macro/A_DIN[3]; 2 of 18637 endpoints miss
   PASS  corners      15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   FAIL  clocks       21 of 22 items passed
         fail pending/*: nothing fails under the pending row kakamega_ifp:clocks: remove the row
   PASS  exceptions   3 of 3 items passed
   ERROR gatesim      12 of 13 items passed
         error final/build: yosys exited with 1: .../layout/final.v:233871: ERROR: Cannot add cell `\clk_h_'
         because a signal with the same name was already created at .../layout/final.v:1773.7-1773.13!
   PASS  sdc          33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          25 of 25 items passed

   ERROR rtl          0 of 1 items passed      (the same Yosys error as gatesim)
   ERROR structure    0 of 1 items passed      (the same)
   ERROR crossings    0 of 1 items passed      (the same)
   ERROR equiv        0 of 1 items passed      (the same)
   PASS  drc          3 of 3 items passed, 3027 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL kakamega_ifp (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics, clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Before sign-off, ``make signoff`` held the IR feed points of the
configuration to the database, and that check failed, as it should: the
points were those of the older, narrower die
(``power_sources: FAIL the feed points of VDD and VSS in
signoff/kakamega_ifp.toml are not on the database's pad straps``). The
figures that the run recorded are in ``runs/signoff.csv``.

After sign-off the own checks and the read-back of the views ran:

.. code-block:: text

   scan_shift: FAIL, verilator exited with 1 (Instance has the same name as variable: 'clk_h_')
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: PASS, insertion delay 2.130 ns, skew 0.402 ns over 8597 pins   (trunk nets without parasitics)
   utilization: PASS, 52.96% against 53% +- 2 points
   ir_clock: FAIL, no voltage file in .../build/signoff/full/ir for ['VDD', 'VSS']
   link_capture: pass setup 45.654 ns, hold 0.451 ns (slow); setup 48.181 ns, hold 0.148 ns (fast), 353 endpoints
   read_views: FAIL, 4 of 12 views not read or not met: SPEF slow, SPEF typ, SPEF fast, Liberty slow
               (SPEF: 1001 names not in the netlist, the clock nets' nodes; Liberty slow: output link max -0.528 ns)

Diagnosis
---------

``flow/clock_trunk.tcl`` named the net driven by each trunk, H-tree, tap and
SRAM clock buffer after the buffer. The Verilog netlist then declares a wire
and a cell of one name, which Yosys refuses, so gatesim, power and IR could
not run; and the SPEF's nodes of those 23 nets read as pins of the cells, so
they had no parasitics, and the clock figures of the run missed the trunk's
wires (each trunk buffer saw 16 fF, its input pin alone). Commit 7d361cf
names the nets with ``_o`` appended; on run f15's placement the trunk then
gives a netlist with no such pair, which Yosys reads.

With the fitted layer RC the flow's estimate now errs on the safe side: the
global routes read -0.577 ns after their repair where sign-off read -0.110 ns
on the routed database, the same butterfly-to-bank paths among the worst of
both; the ECO stage, reading its own extraction scaled as sign-off scales it,
agreed with sign-off to the picosecond (-0.123 against -0.1227 ns, run e02).

The clocks check itself passed all 21 of its items; the failing item is the
pending row of run f14, which is gone now.

Run f15r: the same database with the 23 nets renamed
----------------------------------------------------

``scripts/rename_colliding_nets.py`` renamed exactly the 23 nets on a copy of
run f15's ``6_final.odb`` (a second pass finds none and exits with 1), and
sign-off ran again on it with its own output folders, the GDS and netlist of
synthesis being run f15's:

.. code-block:: sh

   openroad -python -exit scripts/rename_colliding_nets.py --odb .../base/6_final.odb --out f15r/6_final.odb
   signoff run build/f15r.toml --only parasitics,gatesim,power,ir,slack,clocks,electrical --out build/signoff/f15r -j 6
   signoff run build/f15r_ir.toml --only ir --out build/signoff/f15r_ir -j 6      # feed points of commit 950b372
   make -f flow/own_checks.mk clock-tree utilization link-capture ir-clock FINAL_ODB=f15r/6_final.odb ...

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed          power_mw=118.44
   PASS  clocks       21 of 21 items passed
   FAIL  slack        47 of 60 items passed
         fail output_setup/func/slow_1p08V_125C: -0.44853 ns ... out_data[10]; 2 of 20 endpoints miss
         fail setup/func/slow_1p08V_125C: -0.1347 ns ... bank1_wdata[23]; 6 of 18660 endpoints miss, by 0.4969 ns in all
         fail hold/func/slow_1p08V_125C: -0.086555 ns ... u_ifg0.u_macro/A_DIN[3]; 2 of 18637 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.01968 ns ...; fail hold/func/fast_1p32V_m40C: -0.005087 ns ...
   FAIL  electrical   16 of 28 items passed        (as in run f15)
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.95742 % (at most 1.6), 11.5 mV at clkbuf_leaf_115_clk_tap_1 (1478.64, 1040.01)
         drop/VSS: 0.80733 % (at most 1.6), 9.69 mV at clkbuf_leaf_169_clk_tap_1 (1624.08, 1284.81)

   clock_tree: PASS, insertion delay 2.677 ns, skew 0.411 ns over 8597 pins
   clock_tree: SRAM clock pins from 2.475 to 2.632 ns
   utilization: PASS, 52.96% against 53% +- 2 points (cells 1.2644 mm2, macros 1.0423 mm2, core 4.3556 mm2)
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.957% (1.197% at 1.25 times, limit 1.5%), 0 cells over

With the trunk's wires in the extraction, setup is 25 ps and hold 28 ps worse
than in run f15. The IR run's first attempt on f15r failed because the feed
points in the configuration belonged to the old die (``power.sources ...
lies on no wire of VDD``); ``scripts/power_sources.py --write`` wrote the
points of run f15's database (commit 950b372). The drop maps of run f15r are
``runs/ir_VDD.png`` and ``runs/ir_VSS.png``: the worst drop lies in the middle
of the core, between the taps, not at the clock root in the southwest.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f14
     - Run f15 / f15r
   * - Setup, slow
     - -0.722 ns, 120 endpoints, 25.46 ns in all
     - -0.110 / -0.135 ns, 6 endpoints, 0.45 / 0.50 ns in all
   * - Output setup, slow
     - not among its misses
     - -0.445 / -0.449 ns, 2 outputs
   * - Hold
     - +0.014 ns
     - -0.059 / -0.087 ns, 2 SRAM data inputs
   * - Clock insertion / skew, slow
     - 4.075 / 2.628 ns
     - 2.677 / 0.411 ns (f15r)
   * - Clocks check
     - clock-pin slew 496 ps on 11 pins
     - pass
   * - Utilization
     - 58.19%
     - 52.96%
   * - Die
     - 2460 x 3074 um, 7.56 mm2
     - 2844 x 2852 um, 8.11 mm2
   * - Electrical
     - slew on 4 pins, capacitance on 2
     - slew on 4 pins, fanout on 6 clock buffers, no capacitance
   * - IR at 1.25 times, worst clock cell
     - 1.494%
     - 1.197% (f15r)
   * - Power at the workload
     - 119.4 mW
     - 118.44 mW (f15r)
