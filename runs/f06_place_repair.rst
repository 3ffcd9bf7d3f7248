Setup repair after detailed placement
=====================================

The RTL now registers the flush and reset fan-out in each unit and splits the
deepest stages. Synthesis, floorplan and placement were run again on it, and
``flow/place_repair.tcl`` was added after detailed placement. It estimates
placement parasitics, runs ``repair_timing -setup`` with a 0.15 ns margin over
20% of the failing endpoints, and legalizes again. Timing is read afterwards in
a session of its own at the slow corner (``3_timing_slow.log``) with scan flops,
clock gates, 5% derates and 0.25 ns of setup uncertainty, clocks still ideal.

The first repair ended on a chain of 46 ``rebuffer`` cells of ``sg13g2_buf_1``
inside the calibrator, 5.2 ns of delay on one path. The repair's own table
showed -0.368 ns at its end, while the report in the same session read
-1.107 ns on that path:

.. code-block:: text

      final |  1 |  359 |  139 |  0 |  39 |  +0.1% |  -0.368 |  -5.1 |  -6.1 |  211 | u_core.u_fft_engine.u_butterfly.sum_real\[48\]$_DFF_P_/D
   worst slack max -1.107
      0.281    3.343 ^ _142186_/Y (sg13g2_xnor2_1)
      0.189    3.532 ^ rebuffer16076/X (sg13g2_buf_1)
      ...
      0.104    8.530 ^ rebuffer16034/X (sg13g2_buf_1)

``flow/rebuffer_chains.tcl`` now finds every rebuffer cell that drives or is
driven by another one and removes them with ``remove_buffers``, guarded
against an empty list, which would strip every buffer. The repair then runs a
second time with ``-skip_buffering``. The second run was made on the RTL of
commit 702a272, with the fringe timer's queue tests in flops.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - f05
     - first repair
     - repair without chains
   * - Setup WNS, clk group
     - -5.746 ns
     - -1.107 ns
     - -0.881 ns
   * - Setup TNS
     - -1588.385 ns
     - -7.167 ns
     - -22.044 ns
   * - Failing units
     - 4
     - 3
     - 2
   * - Hold WNS (ideal clocks)
     - -0.296 ns (fast)
     - -0.713 ns
     - -0.710 ns
   * - Setup WNS, fast corner
     - +2.580 ns
     - +4.193 ns
     - +4.378 ns
   * - Utilization after placement
     - 54.8%
     - 55%
     - 55%

Worst path of each unit after the second run:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS
     - Failing endpoints
     - Worst path
   * - ``u_fft_engine``
     - -0.881 ns
     - 48
     - ``u_calibrator.unit_divisor[0][0]`` to ``u_calibrator.remainder[0][19]``
   * - ``u_resampler``
     - -0.140 ns
     - 1
     - ``g_lane[0].u_lane.tap_q[9]`` to ``g_lane[0].u_lane.partial_high[22]``

The clk group stays worse than -0.42 ns. The calibrator's divider path is a
chain of 24 ``nand2`` carry stages (5.7 ns) followed by an ``xnor2_1`` that
drives the whole remainder row (1.29 ns). Without buffering the repair cannot
split that load. The flow continues to the clock tree with this miss, and the
divider step needs a change in the RTL. In the first run the fringe timer's
queue path failed by -0.244 ns, and after the RTL change it no longer fails.
