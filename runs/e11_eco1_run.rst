Run e11: ECO 1 with the fixes of design review E11 and E12, whole sign-off
=========================================================================

``make -o build/pd/stamps/base/final.done eco1-gds`` in the repository at
commit 8394218 (buffering and the first antenna rounds), on run f20's final
database (release 1.1 rebuilt on a new machine), from the placement step on:
the cone copy and synthesis of run e09 stand, as their inputs did not
change. After a probe of its first final database (below), the antenna
stage and everything after it ran again at commit 6453018 (the antenna
rounds also route the nets of a fault that the last route left), as
``make -o build/pd/stamps/base/final.done signoff-eco1 RECORD=1 JOBS=4``:
fill, final, GDS, views, the ``[frozen]`` table and IR feed-point checks,
the whole sign-off run, the own checks and the views read back. Not a clean
checkout: that run is recorded in ``runs/f21_clean_signoff.rst`` (run f21).

Steps
-----

* Placement: as run e10. 1,350 new cells (159 flops) pulled toward their
  nets in 60 rounds; 722 clock leaves of the core clock take new flops (470
  of gated or other clocks left out); 9 flops on free leaf sinks, 19 new
  leaf buffers, 20 scan-enable buffers. Chains of 2,228, 2,228, 2,228 and
  2,227 flops (240 flops handed to the chain west of them).
* Buffering (design review E11): ``buf_1`` not used; ``repair_design``
  added 195 buffers; the setup repair with a 0.8 ns margin, no pin swaps
  and at most 0.1% new buffers added 4 buffers and resized 9 cells, 7 of
  them start cells (``_103224_``, ``_103242_``, ``_103260_``, ``_103277_``,
  ``_103304_``, ``_103338_``, and the calibrator flop ``track_valid[3]``
  to ``sdfrbpq_2``). Legalizing moved 2 of those (``_103224_`` by 2.88 um,
  ``_103304_`` by 0.96 um). On placement estimates the worst ``stage_data``
  endpoint went from +0.266 ns (run e10) to +0.927 ns, and every endpoint
  that the ECO changed is at +0.82 ns or more. ``net19224`` lost its wires
  (design review E10). 2,476 nets listed.
* Route: four rounds of 2,476, 3,013, 3,088 and 3,098 nets (2,014, 100, 15
  and 1 faults; 1,165, 972, 686 and 876 s of detailed route); 622 held nets
  taken in, 0 held nets changed, 0 open nets; 65.7 min on 8 threads. The
  last round kept one Metal2 spacing fault between two routed nets,
  ``_085456_`` and ``_085459_``, and 4 nets over an antenna ratio.
* Antennas (design review E12): round 1 put 4 diodes on 4 nets
  (``clk_node_1_o`` among them, its dont_touch mark taken off and restored)
  and routed them again with the two nets of the fault: 10 nets in three
  rounds (1, 3, 0 faults), 6.9 min. Round 2 found no net over a ratio and
  no fault, and ended the stage.
* Fill: 179,994 fill cells. ``frozen_table.py --check``: PASS;
  ``power_sources.py --check``: PASS.

First final database, before the antenna stage ran again
---------------------------------------------------------

From the antenna stage of commit 8394218 (one round of 4 diodes, no fault
nets), ``signoff run ... --only parasitics,slack,antenna,routing,electrical
--out build/signoff/eco1_e11_probe`` (4 jobs): parasitics, electrical (28 of
28), routing (6 of 6) and antenna pass; setup +0.065 ns, hold +0.018 ns;
slack and antenna failed only on their stale pending rows. The router's
Metal2 fault of the main route was not reported by sign-off's routing check
there; the antenna stage was changed to route such nets again rather than
leave it.

Sign-off (commit 6453018, 4 jobs, 03:55 to 05:13)
--------------------------------------------------

``SIGNOFF FAIL kakamega_ifp_eco1 (not signed off): 29 passed; failed:
frozen; not applicable: rebuilt, levels, faults, record`` (record: 15
figures written to ``runs/signoff.csv``).

* frozen failed one item: placement found the two moved start cells
  ``_103224_`` and ``_103304_``, which the ``[frozen]`` table did not list.
  ``frozen_table.py`` now lists start cells that the buffering step resized
  and legalizing moved (commit d4adf6e); with the regenerated table,
  ``signoff run ... --only frozen --out build/signoff/eco1_e11_frozen``
  passes 7 of 7 items on the same database. The whole run was not repeated
  in the repository; the clean-checkout run judges it again.
* Passed: lock, design, bench (16 of 16), coverage (lines 99.448%,
  branches 98.559%), mutants (86.667% all, 80% control), gatesim (24 of
  24), size, equiv, rtl (6 of 6), structure, crossings, placement, macros,
  grid, routing (0 router violations), antenna, power (120.11 mW), ir
  (0.975% VDD, 0.820% VSS), drc, lvs (25 of 25), corners, parasitics,
  slack (60 of 60), clocks, electrical, sdc, constrained, exceptions, goals.
* Figures: setup +0.065134 ns (slow, func and mbist), hold +0.017728 ns
  (fast); ``cells_added`` 1,588, ``cells_removed`` 568, ``cells_resized``
  7, ``cells_moved`` 2, ``nets_rerouted`` 3,633; wire length 3,928,641 um,
  499,092 vias.
* Run e09's ``rtl`` miss on 139 calibrator, butterfly and resampler
  registers did not recur: with every new flop on the core clock, ``rtl``
  passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run f18; run f20 within 2%)
     - Release 1.2 (run e11)
   * - Setup, slow
     - +0.059313 ns
     - +0.065134 ns
   * - Hold, fast
     - +0.044635 ns
     - +0.017728 ns
   * - Power (workload)
     - 118.63 mW
     - 120.11 mW
   * - IR drop VDD / VSS
     - 0.959% / 0.809%
     - 0.975% / 0.820%
   * - Scan chains
     - 4 x 2,188
     - 2,228, 2,228, 2,228, 2,227
   * - Clock insertion / skew (own check)
     - 2.630 / 0.368 ns
     - 2.739 / 0.427 ns

Own checks (``make eco1-own-checks``, in the same command)
-----------------------------------------------------------

* scan_shift: PASS, 4 chains of 2,228, 2,228, 2,228 and 2,227 flops shift
  zeros, ones and random data on the final netlist.
* clock_tree: PASS, insertion 2.739 ns, skew 0.427 ns over 8,756 pins
  (limits 3.5 and 0.6 ns).
* utilization: PASS, 53.36% against 53% within 2 points.
* ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.975%
  (1.219% at 1.25 times, limit 1.5%). The ``ir-clock`` target then failed:
  the IR map script stopped on the unquoted run name ``release 1.2``, and
  the maps were not drawn. Fixed in commit 2d88525; run again on this
  database, ``make eco1-own-checks`` passes and draws both maps.
* link_capture: pass, setup +48.230 ns and hold +0.052 ns over 353
  endpoints.
* reset_x: PASS, 9 control outputs known in all 407 cycles from reset.
* read_views: FAIL, 3 of 12 views: the SPEF views had no parasitics for
  ``hold19225/X``. The chain stitching took that release hold buffer's only
  load (design review E10), so its net has one pin and no wire. The check
  now counts a driver of no load like the clock tree's dummy loads (commit
  156c12a); run again on the same views it passes 12 of 12, and it still
  fails a slow SPEF with one loaded net's parasitics taken out.

Clock leaves touched (``make eco1-clock-branches``, slow extraction)
--------------------------------------------------------------------

25 leaves: 19 new leaf buffers (``clkbuf_leaf_eco1_*``, 6 to 8 new sinks
each) and 6 release leaves that took 1 to 3 new flops. Latest insertion
2.739 ns (``clkbuf_leaf_eco1_12``), largest local skew 0.005 ns; the whole
tree spans 2.312 to 2.739 ns. Excerpt:

::

   new leaf     clkbuf_leaf_eco1_12           8 sinks ( 8 new) insertion 2.739 ns, local skew 0.001 ns
   new leaf     clkbuf_leaf_eco1_14           8 sinks ( 8 new) insertion 2.733 ns, local skew 0.002 ns
   new leaf     clkbuf_leaf_eco1_0            8 sinks ( 8 new) insertion 2.555 ns, local skew 0.004 ns
   release leaf clkbuf_leaf_310_clk_tap_1_o   6 sinks ( 3 new) insertion 2.567 ns, local skew 0.001 ns
   release leaf clkbuf_leaf_191_clk_tap_1_o   8 sinks ( 2 new) insertion 2.504 ns, local skew 0.003 ns
   25 touched leaves, latest insertion 2.739 ns, largest local skew 0.005 ns; whole tree 2.312 to 2.739 ns

Known weakness
--------------

``hold19225``, a release hold buffer, stays in release 1.2 driving nothing
(design review E10): it costs its area and a little input load, and no
check fails on it. Removing it would change its input net and route it
again.

The layout picture ``runs/kakamega_ifp_eco1_layout.png`` is run e11's
final database with the cells that release 1.1 lacks marked: 1,592 by the
picture script's count, against sign-off's ``cells_added`` of 1,588 (the
difference of 4 equals the diodes; how sign-off counts them was not
looked into).
