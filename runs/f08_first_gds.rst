First pass to GDS
=================

The database of run f07 was routed, finished and streamed with the stages in
``flow/route.mk``. The RTL is that of commit 702a272. Commits to the RTL
that landed during the run (the resampler's own flush register among them)
are not in this database, and the next synthesis will take them.

Global routing had no overflow, and the antenna repair placed 160 diodes.
Detailed routing converged to no violations in 17 iterations. Its antenna
check then found 19 nets, and two more rounds of repair placed 43 diodes and
routed again to no violation:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3632663        506819           13.95%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 154089 filler instances.
   Total wire length = 3690321 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree and repair
     - 5 min 36 s
     - 225 hold cells
   * - Global route
     - 9 min 59 s
     - 0 overflow, 13.95% of resources
   * - Detailed route and antenna repair
     - 52 min 58 s
     - 0 violations, 0 antenna violations, 203 diodes in all
   * - Final database and extraction
     - 4 min 32 s
     - utilization 57.3%
   * - GDS, seal ring, metal fill
     - about 14 min
     - ``6_final.gds``, 127 MB

Timing on the flow's own extraction, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS, clk group
     - -0.568 ns (29 endpoints, calibrator divider)
     - met
   * - Fringe timer queue
     - -0.034 ns
     - met
   * - Output link setup against ``out_clk``
     - +1.985 ns
     - +1.456 ns
   * - Output link hold
     - +5.756 ns
     - +7.015 ns
   * - Input link setup against ``in_clk``
     - +18.799 ns
     - +20.548 ns
   * - Input link hold
     - +1.678 ns
     - +1.821 ns

The flow's final report, with both corners in one session, reads -3.09 ns on
the output link, which is the corner mix of the forwarded clock and not a real
miss. It also lists slew misses of up to 2.24 ns against 0.6 ns at the SRAMs'
``A_BIST_ADDR`` and ``A_BIST_EN`` pins. Synthesis merged the BIST address and
enable registers of the eight SRAMs into one, so one ``sg13g2_buf_4`` drives a
net of nine pins across the die. The buffers that setup repair had put on those
nets were rebuffer cells, and the chain removal after the tree took them out
without a ``repair_design`` behind it. The next pass runs ``repair_design``
after every chain removal.

Not done in this pass: Activ and poly fill, the stricter antenna deck, and the
hand-off views, which wait for the sign-off run to free the threads.
