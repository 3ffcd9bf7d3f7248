Run e07: the incremental route trialled on release 1.1's final database
=======================================================================

Design review E1 asks that the incremental route of ECO 1 be tried on
release 1.1's database before the ECO uses it. Run e07 is ``make
eco1-route-trial`` of commit 3294cd9 on run f19's final database (release
1.1, the same figures as run f18), on 4 threads:

.. code-block:: sh

   TRIAL_IN=build/pd/results/ihp-sg13g2/kakamega_ifp/base/6_final.odb TRIAL_OUT=build/eco1/route_trial/nets \
     TRIAL_KIND=nets openroad -exit -no_init -threads 4 eco/route_trial_set.tcl
   python3 eco/route_changed.py build/eco1/route_trial/nets/in.odb build/eco1/route_trial/nets/nets.txt \
     build/eco1/route_trial/nets/out.odb --threads 4 --work build/eco1/route_trial/nets/work

The trial set is no ECO: it only exercises the routing step. On a copy of
the database, ``eco/route_trial_set.tcl`` drops the wires and guides of
5,855 signal nets: the 3,500 nets whose pins lie furthest east (east of
x = 2,200.68 um, where ``u_core.u_link_tx`` sits, x 1,844 to 2,460 um),
the 80 nets whose pins span furthest from west to east, and all 2,275 nets
whose wires end in an extension point at SRAM and pad pins (the nets that
run e01 could not read back). ``eco/route_changed.py`` then routes the
listed nets in a scratch session where every other net (70,650 of them,
962,772 shapes) is special wiring that the router can neither rip up nor
reread, and grows the list by the held nets that the router's faults name.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router iterations
     - Faults left
     - Held nets in the faults
     - Detailed route
   * - 0
     - 5,855
     - 0 to 6
     - 33 (all Metal2 spacing)
     - 33
     - 653 s
   * - 1
     - 5,888
     - 0 to 6
     - 3
     - 2
     - 469 s
   * - 2
     - 5,890
     - 0 to 6
     - 2
     - 1
     - 409 s
   * - 3
     - 5,891
     - 0 to 64
     - 1
     - 0
     - 949 s

Whole run: 43 minutes on 4 threads (11:57 to 12:40).

Excerpt of the route log:

.. code-block:: text

   route_changed 11:57:42 round 0: 5855 listed + 0 added nets, router iterations 0 to 6
     route_changed: route: 5855 nets to route; 70650 nets held as special wiring (962772 shapes)
     route_changed: route: detailed route done in 653 s, 33 faults
     route_changed: route: 0 listed nets without wires, 39 nets over an antenna ratio
   route_changed 12:09:01 round 0: 33 faults, 0 unrouted; 33 held nets in the faults
   ...
   route_changed 12:24:29 round 3: 5855 listed + 36 added nets, router iterations 0 to 64
     route_changed: route: detailed route done in 949 s, 1 faults
     route_changed: route: 0 listed nets without wires, 38 nets over an antenna ratio
   route_changed 12:40:43 round 3: 1 faults, 0 unrouted; 0 held nets in the faults
   route_changed: ERROR: the router left 1 faults

The last fault:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_core.ifg0_rdata\[40\]
           bbox = (1292.0600, 1343.7250) - (1292.2650, 1343.9000) on Layer Metal2

Findings
--------

* The method converges on the release database: from 33 faults to one in
  four rounds, with 36 held nets added to the 5,855 (the goal
  ``nets_rerouted`` allows 8,000). No listed net was left without wires.
* It does not reach zero. The last fault is a Metal2 spacing marker of one
  net alone, an SRAM data output (``u_core.ifg0_rdata[40]``, a net with an
  extension point in the release), which 64 iterations did not clear and
  which names no held net, so growing the list cannot help. In the commit
  of the trial the step then wrote no output, so the splice and the check
  that every held net's wire is unchanged did not run.
* Routing nets again breaks antenna ratios that the release's diodes had
  covered: 38 to 41 routed nets over a ratio in every round. The
  incremental route places no diode.

What the ECO took from it (commit ecb37fe): the last round's faults are
kept in the output with a warning (``--allow-faults``), so that sign-off's
``routing`` and ``drc`` checks judge them on the ECO's final database; and a
stage after the route (``eco/eco1_antenna.tcl``) puts diodes on the routed
nets over a ratio, with every other cell locked, and routes their nets once
more. The ECO's own route is recorded in run e08.

Not run: the trial with ``--allow-faults`` (started at 12:45 and stopped
for the ECO's run), so the held-net comparison on the release database
was not made in this session; on the ECO's database it is part of every
``make eco1-route`` (run e08).
