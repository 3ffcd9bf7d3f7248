First placement of the full chip
================================

The full netlist was placed with the pad ring, the generated floorplan, the
power grid and four scan chains. Placement is wirelength-driven, and the
figures below use the placer's parasitic estimate with ideal clocks, one corner
per session.

.. code-block:: text

   generate: die height set by the core (3059 um), not by the west pads (2852 um)
   scan_stitch: 8079 scan flops
   scan_stitch: chain 0, 2020 flops, ends on u_core.u_fft_engine.u_butterfly.a_q4\[44\]$_DFF_P_
   scan_stitch: chain 3, 2019 flops, ends on u_core.u_sample_ring.ring_write_en$_DFF_PN0_
   [INFO RSZ-0038] Inserted 7519 buffers in 1474 nets.
   [INFO GPL-0042] Number of overflowed tiles: 1107 (0.77%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2460 x 3059 um, 1699.20 x 2298.24 um
   * - Standard cells at placement
     - 73,818 (8,079 scan flops, 8,169 tie cells, 7,519 repair buffers)
   * - Cell area, utilization
     - 1.093 mm2, 54.7% with the macros (target 53 within 2 points)
   * - Setup, slow corner, all groups
     - WNS -13.653 ns, TNS -3365.729 ns
   * - Setup, slow corner, clk to clk
     - WNS -5.093 ns (``u_core.u_deglitch.stage_curve[17]``)
   * - Recovery, slow corner
     - -0.715 ns (core reset fanout)
   * - Output link, slow corner
     - -5.708 ns (``out_data[0]``)
   * - Hold, fast corner, ideal clocks
     - WNS -0.298 ns, TNS -47.162 ns

Three causes stand behind the misses:

* The worst paths (-13.65 ns) run from the link inputs, with their 18 ns input
  delay, to ``u_link_rx.storage`` timed on ``clk``. The link registers carry
  both clocks through the clock mux while ``test_mode`` is free, and the
  8.474 ns ``set_max_delay`` from ``in_clk`` to ``clk`` then includes the input
  delay. This is a constraint question for the flow SDC, not a placement one.
* The clk-to-clk paths are long because placement repair builds fanout trees
  of ``sg13g2_buf_1``: the worst path starts at ``u_mbist.busy`` and spends
  7.4 ns in ten such buffers before 5.5 ns of logic. The flow repairs setup
  only after the clock tree, so these figures carry no timing repair.
* The output link misses because no timing repair has run on the output
  registers' fan-in yet; one register (``out_data[6]``) was also legalized
  3 um west of the east column.

``scripts/check_floorplan.py`` passed every check but the output column:

.. code-block:: text

   check_floorplan: PASS utilization: 54.7% (cells 1.093 mm2, macros 1.042 mm2, core 3.905 mm2), target 53 +- 2
   check_floorplan: PASS scan chains: lengths [2020, 2020, 2020, 2019], 0 flops outside the chains
   check_floorplan: FAIL output registers: 19 in u_link_tx, 1 west of the east column

The output registers are now placed on rows of their own in the east column
and held FIRM before detailed placement. Not checked here: global and detailed
routing, DRC, the clock tree and IR drop. The placed timing misses the plan's
rule of coming within 5% of the period before the flow goes past placement.
