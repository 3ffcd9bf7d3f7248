Run f21: clean-checkout ``make signoff`` of release 1.1 and release 1.2
========================================================================

A fresh clone of the repository at commit f1e0284, in a folder of its own
with an empty ``build/``, run as ``make signoff`` with an empty home folder
(``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``,
``HOME`` and ``TMPDIR``), 01:53 to 07:03 on 2026-12-23. It builds release
1.1 from its sources to GDS, then signs off release 1.1 with its own checks
and, beside that, runs ECO 1 on release 1.1's new final database and signs
off release 1.2 with its own checks.

While it ran, the clone was pulled forward five times with ``git pull
--ff-only``, each time before any step that reads a changed file (a sixth
pull, of commit 2d88525, came after it ended; see the miss below):

.. list-table::
   :header-rows: 1

   * - Pulled (UTC)
     - Commit
     - What changed, and the clone's step at the time
   * - 03:13
     - debaee0
     - ``eco/finish.mk`` (the antenna rounds also route the nets of a
       router fault) and the design review; release 1.1's detailed route
       was running, and no release stage reads ``eco/``
   * - 03:24
     - 6453018
     - ``eco/finish.mk`` (``RECORD``) and ``signoff/pending`` (release 1.2's
       rows removed); release 1.1's detailed route
   * - 04:20
     - d4adf6e
     - ``eco/frozen_table.py`` and the ``[frozen]`` table of
       ``signoff/kakamega_ifp_eco1.toml``; release 1.1's sign-off and the
       ECO's route were running; both are read only by release 1.2's
       sign-off
   * - 05:22
     - e4fba1b
     - release 1.2's rows in ``runs/signoff.csv`` (release 1.1's rows as
       they were) and its layout picture; release 1.1's sign-off had ended
   * - 05:33
     - 156c12a
     - ``scripts/read_views.py`` (a driver of no load needs no SPEF
       parasitics); release 1.1's views read-back had ended with the
       earlier script, and release 1.2's had not started

Release 1.1's sources, flow and sign-off configuration are the same in all
of these commits; ``make`` started the ECO's flow at 03:55 with the
makefiles of commit 6453018.

Release 1.1
-----------

* Flow: synthesis 01:55, floorplan 01:56, placement 02:13, clock tree
  02:22, route 03:15, ECO stage 03:50, final 03:55, GDS 04:14 (8 threads,
  beside release 1.2's runs from 03:55 and the repository's run e11 from
  01:44). The ``.odb`` of every stage has the same SHA-1 as run f20's on
  this machine (every stage line of the flow's table compared); the GDS
  differs only as the stream header carries the time of writing.
* ``SIGNOFF PASS kakamega_ifp: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults`` (``signoff lock`` needs the lock folder beside
  the repository, which a clone lacks); ``record`` 17 of 17: setup
  +0.059313 ns, hold +0.044635 ns, power 118.63 mW, IR 0.959%, as run
  f18.
* Own checks: scan shift (4 chains of 2,188 flops), reset X, clock tree
  (2.630 / 0.368 ns), utilization (52.94%), IR at clock cells and
  timestamp flops (0.959%, 1.199% at 1.25 times), link capture (setup
  +45.750 / +48.228 ns, hold +0.459 / +0.155 ns) and the views read back
  (12 of 12) pass.

Release 1.2
-----------

* ECO flow: synthesis 03:57, cone copy 03:59, placement 04:00, buffering
  04:02, route 05:24 (82.1 min on 8 threads, beside release 1.1's
  sign-off), antennas 05:33, fill 05:33, final 05:38, GDS 05:55. Each
  stage's database (``7_1_cone``, ``7_2_place``, ``7_3_buffer``,
  ``7_4_route``, ``7_5_route`` and ``6_final``) has the same SHA-1 as run
  e11's, so run e11's step figures stand for this run (its record lists
  them): 1,588 cells added, 2 start cells moved, 3,633 nets routed again.
* ``frozen_table.py --check``: PASS; ``power_sources.py --check``: PASS.
* ``SIGNOFF PASS kakamega_ifp_eco1: 30 passed; not applicable: lock,
  rebuilt, levels, faults`` (05:59 to 07:03, 8 jobs). ``record`` 17 of 17
  against run e11's recorded figures: setup +0.065134 ns (slow), hold
  +0.017728 ns (fast), power 120.11 mW; IR 0.975% (VDD) and 0.820% (VSS);
  ``frozen`` 7 of 7; ``goals`` 5 of 5 (``cells_added`` 1,588,
  ``cells_moved`` 2, ``nets_rerouted`` 3,633); coverage 99.448% lines,
  98.559% branches; mutants 86.667% and 80%; ``drc``, ``lvs`` (25 of 25),
  ``gatesim`` (24 of 24), ``equiv`` and ``rtl`` pass.
* Own checks: scan shift (chains of 2,228, 2,228, 2,228 and 2,227 flops),
  clock tree (2.739 / 0.427 ns), utilization (53.36%), IR at clock cells
  and timestamp flops (0.975%, 1.219% at 1.25 times), link capture (setup
  +45.748 / +48.230 ns, hold +0.230 / +0.052 ns), reset X and the views
  read back (12 of 12, with the script of commit 156c12a) pass.
* Miss: the ``ir-clock`` target failed after its check had passed. The IR
  map script stopped on the run name ``release 1.2``, which the release's
  ``own_checks.mk`` puts on its command line unquoted, so release 1.2's
  IR maps were not drawn and ``make signoff`` ended with status 2 at 07:03.
  Run e11 had the same failure, unnoticed there. The fix (commit 2d88525,
  the name passed with its quotes) was pulled into the clone at 07:06 and
  ``make -o build/pd/stamps/base/final.done eco1-own-checks`` run again
  there, with the same empty home folder: every own check passes and both
  maps are drawn (worst 0.975% on VDD, 0.820% on VSS). The whole ``make
  signoff`` was not run again after the fix.

Release 1.1 was signed off before (run f18, commit 2b5e71c) and stays so.
Release 1.2 is declared on this run: ``SIGNOFF PASS`` on both designs
from a clean checkout, every own check passing, with the one listed miss
above (``make signoff``'s exit status from the IR map step, fixed in commit
2d88525 and its own checks run again in the clone).
