Run f17: the ECO stage of commit 6812777 in a full run, stopped after the stage
==============================================================================

Run f17 is ``make signoff RECORD=1 JOBS=8 NUM_CORES=8`` with an empty home
folder in a copy of run f16's clone and build folder, pulled to commit
6812777, so that make went on from the ECO stage (the only stage whose inputs
changed). It started at 19:54; the ECO stage ended at 21:15 (81 minutes, five
rounds of antenna repair among them), and the run was stopped at 21:27 in the
GDS stage (metal fill), for want of time to finish the GDS, sign-off and the views
before the end of the session. What follows is the stage's own report, on its
own extraction scaled as sign-off scales the corners; in runs e02, e04 and e05
that report agreed with sign-off's setup slack to within 11 ps. No sign-off
check ran on it.

.. code-block:: text

   eco: before 5 setup and 0 hold misses, 27 slew and 25 capacitance misses
   eco: buffer eco_slew_0 takes the 1 loads of _205159_/Y (sg13g2_nand3_1)
   eco: 7 endpoints under 0.05 ns, 14 stages over 0.3 ns
   eco: buffer eco_isolate_9 (sg13g2_buf_4) takes 1 loads off the path (1 kept) of _138927_/Y (0.442 ns stage)
   eco: skip _138921_/X, its 1 other loads are within 0.4 ns of the limit
   eco: skip _139392_/Y, its 1 other loads are within 0.4 ns of the limit
   eco: 12 isolating buffers inserted
   [INFO RSZ-0038] Inserted 2 buffers in 7 nets.
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 42 cells added or resized
   [INFO ANT-0002] Found 1 net violations.        (after the fifth round of antenna repair)
   worst slack max 0.054
   worst slack min 0.045
   _205053_/B1                             2.507    2.738   -0.231 (VIOLATED)
   _205051_/Y                              2.507    2.736   -0.229 (VIOLATED)
   eco: after 0 setup and 0 hold misses, 27 slew and 25 capacitance misses

.. list-table::
   :header-rows: 1

   * - Figure (the ECO stage's own report)
     - Run f16 (release)
     - Run e05
     - Run f17
   * - Setup, slow
     - -0.131 ns, 1 endpoint
     - -0.019 ns, 1 endpoint
     - met, +0.054 ns (``cold_wdata[30]``)
   * - Hold
     - met
     - met, +0.041 ns
     - met, +0.045 ns
   * - Slew (pads aside)
     - 2 pins, 2.738 ns
     - none
     - 2 pins, 2.738 ns
   * - Antenna violations left by the stage
     - none
     - none
     - 1 net

What this shows and what it does not
------------------------------------

The setup misses close in the stage's own report; sign-off did not judge
it. Two items stay open on this database: the ``sg13g2_nand3_1`` net of run
f16 (``_205051_`` to ``_205053_``) is routed again as in run f16 and breaks the
slew limit by 0.23 ns; on the stage's input it read 2.097 ns, under the
limit and under the 10% margin, so neither the repair nor ``isolate_slew``
took it (run e05, routed on 7 threads, routed it under the limit). And one net
breaks the antenna rule after the router's five repair rounds. Both need the
stage to judge a net's slew and antennas after its own reroute: a second
pass of ``isolate_slew`` on the stage's final extraction, with a reroute of
the changed nets, is the next step, and a full run then decides.
