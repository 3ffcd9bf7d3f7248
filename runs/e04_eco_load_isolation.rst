ECO stage with load isolation on the extracted parasitics, on run f15's routed database
=======================================================================================

Run e04 is run e03 again with the ECO stage of commit f2ef5e2, which adds
``flow/eco_isolate.tcl``, on the same input (run f15's ``5_3_fillcell.odb``),
7 threads. The final stage followed; the 23 clock nets of run f15 that carry
their driving cells' names were renamed on the final database by
``scripts/rename_colliding_nets.py`` (the stage's input predates commit
7d361cf), and sign-off's parasitics, slack, electrical and clocks checks ran on
it:

.. code-block:: sh

   $ORFS run RUN_SCRIPT=$PWD/flow/eco.tcl ... ECO_REROUTE=all ECO_OUTPUT_REGISTER=sg13g2_sdfrbpq_2 \
     ECO_ISOLATE_STAGE=0.4 ECO_ISOLATE_ENDPOINTS=500 ECO_ISOLATE_BUFFER=sg13g2_buf_8
   $ORFS NUM_CORES=5 do-final
   openroad -python -exit scripts/rename_colliding_nets.py --odb .../eco/6_final.odb --out eco4/6_final_renamed.odb
   signoff run build/eco4.toml --only parasitics,slack,electrical,clocks --out build/signoff/eco4 -j 6

Diagnosis
---------

In run e03 the setup repair of the ECO stage printed ``RSZ-0075
makeBufferedNet failed`` on 30 drivers of the failing paths and resized two
cells. The paths (butterfly sums into the FFT bank write data) carry most of
their miss in a few weak drivers, read on run e03's sign-off extraction:

.. code-block:: text

   _155556_/Y (sg13g2_a21oi_2)   8 loads, 136 fF   0.79 ns stage   saturation select
   _170369_/Y (sg13g2_a21oi_2)   1 load,  97 fF    0.61 ns stage   to bank0_wdata[2]
   _160372_/Y (sg13g2_o21ai_1)   1 load, 121 fF    1.52 ns stage   490 um to bank1_wdata[23]
   _170262_/Y (sg13g2_nor2b_2)   1 load, 184 fF    0.96 ns stage   607 um to bank0_wdata[26]

The bank write data registers sit beside the banks, 500 to 600 um from the
butterfly's logic. Placement's estimate read these paths at +0.114 ns, so no
stage before routing buffered them. The two slew pins of run e03 are one
``sg13g2_nand3_1`` driving 580 um of wire (2.53 ns against 2.507).

A first trial ran the isolation after the setup repair and found 1 of the
paths: a net that the repair resizes or pin-swaps loses its extracted
parasitics and reads as a wire of no length. The stage now buffers first.

Fix
---

``flow/eco_isolate.tcl``, called by ``flow/eco.tcl`` before its repair:
``isolate_slew`` puts a ``sg13g2_buf_8`` beside the driver of each net over
a slew limit (pads left out) to take all its loads; ``isolate_loads`` walks
the worst path of each endpoint under the setup margin (0.05 ns), and where
a stage (cell and wire) takes over 0.4 ns it puts a ``sg13g2_buf_8`` beside
the driver for every load off the path, or for the one load when there is
only one.

.. code-block:: text

   eco: before 6 setup and 2 hold misses, 29 slew and 25 capacitance misses
   eco: buffer eco_slew_0 takes the 1 loads of _205073_/Y (sg13g2_nand3_1)
   eco: buffer eco_slew_1 takes the 1 loads of _205279_/Y (sg13g2_nand3_1)
   eco: 10 endpoints under 0.05 ns, 7 stages over 0.4 ns
   eco: buffer eco_isolate_0 takes its one load of _160372_/Y (1.533 ns stage)
   ...
   eco: buffer eco_isolate_3 takes 7 loads off the path of _155556_/Y (0.790 ns stage)
   eco: 7 isolating buffers inserted
   [INFO RSZ-0038] Inserted 3 buffers in 14 nets.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 36 cells added or resized
   eco: after 0 setup and 0 hold misses, 25 slew and 25 capacitance misses

The 25 slew and capacitance misses left are the pads' board-facing pins,
which sign-off judges against their delay tables. The stage took 49 minutes
(15:54 to 16:43) and the router ended without a fault.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_core.link_clk/X 32 (at most 8), ...
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=8.474 setup_slack_ns=0.047989 hold_slack_ns=0.047599

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e03 (ECO)
     - Run e04 (ECO with isolation)
   * - Setup, slow
     - -0.1297 ns, 7 endpoints
     - met, +0.048 ns
   * - Hold
     - +0.044 ns
     - +0.048 ns
   * - Electrical
     - slew 2 pins, fanout 6 clock buffers
     - fanout 6 clock buffers
   * - Clocks
     - pass
     - pass

What is left on this database is the fanout of the six root buffers that
the tree builder put on the link and lane clocks. Run f15's tree predates
commit 6ca0638, which splits those nets in the tree stage (run r05).
