ECO stage with the whole chip routed again, on run f15's routed database
========================================================================

Run e02 takes run f15's router output (``5_3_fillcell.odb`` and
``5_route.sdc``, copied into the flow variant ``eco`` of a build folder of its
own) through ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` of commit dc86976
with ``ECO_REROUTE`` = all, on 7 threads, then the final stage, and then
sign-off's slack, electrical and clocks checks on the result:

.. code-block:: sh

   ORFS="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<eco2>/pd \
     FLOORPLAN_DIR=<run f15>/build/pd/floorplan/base FLOW_VARIANT=eco NUM_CORES=7 OR_SEED=1"
   $ORFS run RUN_SCRIPT=$PWD/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
     ECO_EXTRACT_ODB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco_routed ECO_RCX_RULES=... \
     "ECO_WIRE_CAP_SCALE=slow 1.12 fast 0.88"
   $ORFS run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_RCX_RULES=... \
     "ECO_WIRE_CAP_SCALE=slow 1.12 fast 0.88" ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
     ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 ECO_REROUTE=all
   $ORFS NUM_CORES=4 do-final
   sed -e '/^odb = /s#=.*#= "<eco2>/pd/results/ihp-sg13g2/kakamega_ifp/eco/6_final.odb"#' \
     signoff/kakamega_ifp.toml > build/eco2.toml
   signoff run build/eco2.toml --only slack,electrical,clocks --out build/signoff/eco2 -j 4

Routing
-------

Run e01 routed only the changed nets and the nets whose wires end in an
extension point, and its router kept 22 faults. Here every signal net loses
its wires after the repairs and keeps its global-route guide, so the router
routes the chip as the route stage did:

.. code-block:: text

   eco: 9 cells added or resized
   eco: 39 changed nets, 2275 nets with extension points and 74287 other nets to route again
   [INFO DRT-0199]   Number of violations = 15266.      (first pass; run f15's route stage: 15131)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 8 antenna violations.          (two antenna rounds, each routed to 0)
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 65 minutes (11:39 to 12:44), the extraction 38 seconds of it.

Repairs
-------

.. code-block:: text

   eco: before 6 setup and 2 hold misses, 29 slew and 25 capacitance misses
   [INFO RSZ-0038] Inserted 4 buffers in 14 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _155556_/Y       (30 such lines)
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: after 6 setup and 0 hold misses, 27 slew and 25 capacitance misses

The slew and capacitance counts of the stage include the 25 output pads, whose
board load sign-off judges by their delay tables instead. The setup repair
could not buffer on the extracted parasitics (RSZ-0075 on every driver it
tried) and resized two cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage, before repair
     - Stage, after repair
     - Sign-off of the result
   * - Setup, slow corner
     - -0.110 ns, 0.450 ns in all
     - -0.123 ns, 0.403 ns in all
     - -0.1227 ns on 6 of 18,660 endpoints, 0.4026 ns in all
   * - Output setup, slow corner
     - left out (see below)
     - left out
     - -0.383 ns on 2 of 20 outputs (``out_data[10]``), 0.4288 ns in all
   * - Hold, worst corner
     - -0.059 ns (``u_ifg0`` ``A_DIN[3]``, 2 misses)
     - +0.052 ns
     - +0.0517 ns, met in every mode and corner
   * - Clocks
     -
     -
     - pass, 21 of 21 items
   * - Electrical
     -
     -
     - slew over on 2 pins (``_205283_/A`` 2.53 ns against 2.507 ns);
       fanout 32 against 8 on 6 clock buffers at every corner

Diagnosis
---------

* Setup: the worst path runs from the butterfly's ``sum_real[16]`` through a
  carry chain of about 20 o21ai and nand2 stages (4 ns) into the rounding of
  ``bank0_wdata[2]``, where an ``a21oi_2`` drives 136 fF at a fanout of 8
  (0.89 ns of slew) and the last ``a21oi_2`` meets the flop with 0.645 ns of
  slew, which raises its setup time to 0.507 ns. Buffering those nets is what
  the repair could not do on the extracted parasitics.
* Output setup: ``u_link_tx.out_data[10]``, an ``sg13g2_sdfrbpq_1``, drives the
  pad's input and its wire, 182 fF, with 1.14 ns of slew. The repairs after
  the tree, on the global routes and here leave the link outputs out of setup
  repair, because with the slow and fast corners in one session the forwarded
  ``out_clk`` shows a phantom miss; so nothing sizes these registers. Output
  hold has 7.3 ns to spare at the slow corner and 7.67 ns at the fast one.
* Fanout: the tree builder's root buffers of the link clock and the
  resampler's lane clocks (``clkbuf_0_u_core.link_clk``,
  ``clkbuf_0_u_core.u_resampler.g_lane[0].lane_clk`` and four more) drive 32
  buffers each, against Liberty's fanout limit of 8.
* The stage's SPEF reader warns that pins such as ``clk_node_0:88`` are not
  found (STA-1652): the trunk nets carry the names of their driving buffers,
  so their internal nodes read as pins. Sign-off's setup figure agreed with
  the stage's to the picosecond all the same.

What it settles
---------------

With the whole chip routed again the ECO stage ends without a router fault,
and it closed the hold misses of the routed database. From commit 53906f4 on
it is in the chain between routing and the final stage, and the ECO of run
e03 also gives the link's output registers a stronger cell
(``ECO_OUTPUT_REGISTER``).
