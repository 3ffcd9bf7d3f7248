ECO stage with stronger link output registers, on run f15's routed database
===========================================================================

Run e03 is run e02 again with the ECO stage of commit 53906f4, which also
gives the link's data, valid and last output registers ``sg13g2_sdfrbpq_2``
(``ECO_OUTPUT_REGISTER``), on the same input (run f15's ``5_3_fillcell.odb``),
7 threads. The final stage followed; the 23 clock nets of run f15 that carry
their driving cells' names were renamed on the final database by
``scripts/rename_colliding_nets.py`` (as in run f15r, since the stage's input
predates commit 7d361cf), and sign-off's parasitics, slack, electrical and
clocks checks ran on it:

.. code-block:: sh

   $ORFS run RUN_SCRIPT=$PWD/flow/eco.tcl ... ECO_REROUTE=all ECO_OUTPUT_REGISTER=sg13g2_sdfrbpq_2
   $ORFS NUM_CORES=5 do-final
   openroad -python -exit scripts/rename_colliding_nets.py --odb .../eco/6_final.odb --out eco3/6_final_renamed.odb
   signoff run build/eco3.toml --only parasitics,slack,electrical,clocks --out build/signoff/eco3 -j 6

.. code-block:: text

   eco: 18 link output registers now sg13g2_sdfrbpq_2
   eco: 27 cells added or resized
   eco: 112 changed nets, 2257 nets with extension points and 74232 other nets to route again
   [INFO RSZ-0038] Inserted 4 buffers in 14 nets.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: after 6 setup and 0 hold misses, 27 slew and 25 capacitance misses

The router ended without a fault; the stage took 58 minutes (13:02 to 14:00).

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   16 of 28 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _205283_/A 2.53 ns (at most 2.507)
         fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_core.link_clk/X 32 (at most 8)
   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.12965 ns (at least 0), u_core.u_fft_engine.u_butterfly.sum_real[16]$_DFF_P_/Q
              to u_core.u_fft_engine.bank0_wdata[2]$_SDFF_PP0_/D; 7 of 18660 endpoints miss, by 0.4844 ns in all
   PASS  clocks       21 of 21 items passed
   figures: period_ns=8.474 setup_slack_ns=-0.12965 hold_slack_ns=0.043541

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f15r (no ECO)
     - Run e02 (ECO)
     - Run e03 (ECO, output registers)
   * - Setup, slow
     - -0.1347 ns, 6 endpoints
     - -0.1227 ns, 6 endpoints
     - -0.1297 ns, 7 endpoints
   * - Output setup, slow
     - -0.449 ns, 2 outputs
     - -0.383 ns, 2 outputs
     - met, +0.358 ns at the worst output
   * - Hold
     - -0.087 ns (slow), 2 SRAM inputs
     - +0.052 ns
     - +0.044 ns
   * - Clocks
     - pass
     - pass
     - pass
   * - Electrical
     - slew 4 pins, fanout 6 clock buffers
     - slew 2 pins, fanout 6 clock buffers
     - slew 2 pins, fanout 6 clock buffers

What is left on this database is the datapath setup of the butterfly's sums
into the bank write data (the ECO cannot buffer there, RSZ-0075), the slew on
two pins, and the fanout of the tree builder's root buffers on the link and
lane clocks, which needs a change to the tree stage.
