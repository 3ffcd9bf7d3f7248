Run f20: release 1.1 rebuilt on a new machine, SIGNOFF PASS, same figures as run f18
=====================================================================================

Run f20 is ``make final`` and then ``make signoff-release`` (``JOBS=8``,
the flow's pinned thread count) in the repository's checkout of commit
1d7ffca on a new machine of the same kind, with an empty ``build/``. It is
not a fresh clone with an empty home folder (run f19 was); release 1.1's
``rtl/`` and ``flow/`` are those of commit 2b5e71c (``signoff lock``
passes), and the ECO 1 files beside them were being edited in the same
checkout, which release 1.1's stages do not read. While the flow ran,
release 1.2's synthesis (4 threads) ran beside it for its first five
minutes, and release 1.2's stages (4, later 8 threads) beside its sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 17:57
     - 2
   * - floorplan
     - 17:58
     - 1
   * - placement
     - 18:17
     - 19
   * - clock tree
     - 18:26
     - 9
   * - global route
     - 18:34
     - 8
   * - detailed route and fill cells
     - 19:19
     - 45
   * - ECO stage (extraction, repair, reroute)
     - 19:54
     - 35
   * - final
     - 19:58
     - 4
   * - GDS (stream, seal ring, fill) and views
     - 20:18
     - 20
   * - sign-off (``signoff run``, 8 jobs)
     - 21:10
     - 52
   * - own checks and views read back
     - 21:16
     - 6

From the first stage to the last check: 3 h 21 min, about twice run f19's
time; the machine was shared with release 1.2's runs for most of it.

Same as runs f18 and f19
------------------------

``SIGNOFF PASS kakamega_ifp: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. ``record`` passes 17 of 17 items: the run's figures equal
the 15 that run f18 wrote to ``runs/signoff.csv``, among them worst setup
+0.059313 ns (func, slow), worst hold +0.044635 ns (fast), power 118.63 mW,
IR drop 0.959%, 0 router and 0 DRC violations. ``lock`` passes as well, as
the checkout is the project's own tree (in run f19's clone it had nothing to
compare). The own checks give run f18's and run f19's figures:

.. code-block:: text

   power_sources: PASS, signoff/kakamega_ifp.toml matches
   SIGNOFF PASS kakamega_ifp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: PASS, 4 chains of 2188, 2188, 2188, 2188 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: PASS, insertion delay 2.630 ns, skew 0.368 ns over 8597 pins
   utilization: PASS, 52.94% against 53% +- 2 points
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.959% (1.199% at 1.25 times, limit 1.5%), 0 cells over
   link_capture: pass hold 0.155 ns over 353 endpoints, worst at u_core.u_link_rx.storage[5][7]$_DFFE_PP_/SCD (fast)
   read_views: PASS, 12 views read back

The GDS's SHA-256 is
``e19729d66bc7756b3b51fc088b8f2796cab3a54c3e179c88582cdc6b5b1a9f01``, not
run f19's: the stream's library and structure headers carry the time of
writing (here 2026-12-22 20:16:43), so two builds of one layout never hash
alike. The sameness rests on the figures above.

Release 1.2's flow (ECO 1) started from this run's final database: run e09.
