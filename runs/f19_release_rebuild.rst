Run f19: release 1.1 rebuilt from a fresh clone, SIGNOFF PASS, same figures as run f18
=====================================================================================

Run f19 is ``make signoff JOBS=8 NUM_CORES=8`` in a fresh clone of commit
098bf54 with an empty home folder (``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE`` and ``HOME``), on a
new machine of the same kind, with an empty ``build/``. Commit 098bf54
holds release 1.1's ``rtl/`` and ``flow/`` unchanged (``signoff lock``
holds them to commit 2b5e71c) and adds the ECO 1 patches beside them, which
its ``make signoff`` did not read: at that commit ``make signoff`` built
and signed off release 1.1 alone. The run shows that the release builds
again exactly as it was signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 09:36
     - 1
   * - floorplan
     - 09:37
     - 1
   * - placement
     - 09:46
     - 9
   * - clock tree
     - 09:51
     - 5
   * - global route
     - 09:55
     - 4
   * - detailed route and fill cells
     - 10:20
     - 25
   * - ECO stage (extraction, repair, reroute)
     - 10:38
     - 18
   * - final
     - 10:40
     - 2
   * - GDS (stream, seal ring, fill)
     - 10:47
     - 7
   * - sign-off (``signoff run``, 8 jobs)
     - 11:13
     - 25
   * - own checks and views read back
     - 11:16
     - 3

From the first stage to the last check: 1 h 41 min on 8 threads.

Same as run f18
---------------

Every one of the 15 figures that run f18 wrote to ``runs/signoff.csv``
(``RECORD=1``) is the same in run f19's ``report.json``, to the last digit
written: worst setup +0.059313 ns (func, slow), worst hold +0.044635 ns
(fast), 67,861 timed endpoints, wire length 3,758,859 um, power 118.63 mW,
IR drop 0.959%, die 8,111,088 um2, 0 router and 0 DRC violations among them.
The own checks give run f18's figures too:

.. code-block:: text

   SIGNOFF PASS kakamega_ifp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   power_sources: PASS, signoff/kakamega_ifp.toml matches
   scan_shift: PASS, 4 chains of 2188, 2188, 2188, 2188 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: PASS, insertion delay 2.630 ns, skew 0.368 ns over 8597 pins
   utilization: PASS, 52.94% against 53% +- 2 points
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.959% (1.199% at 1.25 times, limit 1.5%), 0 cells over
   link_capture: pass hold 0.155 ns over 353 endpoints, worst at u_core.u_link_rx.storage[5][7]$_DFFE_PP_/SCD (fast)
   read_views: PASS, 12 views read back

Run f18's record holds no GDS hash, so the sameness rests on the figures.
Run f19's GDS, for later comparisons: SHA-256
``c6abc052d099524bc7b0ace084b04ba09ac9f3281e5bcff729ca9ab0bcc92adc``
(``build/pd/results/ihp-sg13g2/kakamega_ifp/base/6_final.gds``).

Run f19 has 29 passed checks where run f18 had 28: ``record`` had nothing
to compare in run f18, which wrote the figures, and in run f19 it holds the
run to the 15 committed figures (17 of 17 items). ``lock`` has nothing to
compare in a clone outside the project's own tree; ``signoff lock`` passes
in the repository.

The mutant figures are 86.7% and 80% (run f18: 86.7% and 75%): the bench
has since gained the ``LINK_ERRORS`` saturation run (commit 4eae9f4), which
changes no design file.

Release 1.2's flow (ECO 1) started from this run's final database:
run e08.
