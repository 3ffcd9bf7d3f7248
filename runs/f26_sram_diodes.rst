Run f26: TopMetal2 space and antenna diodes at the SRAMs
=========================================================

Release 2.0's layout (commit 776b626, run f25) had two kinds of fault that
sign-off does not show:

- antenna ratios measured on the GDS with the metal and gates inside the
  SRAMs, counting a driver only from the metal that joins it: three SRAM
  address inputs over the ratio of 200, ``u_core.u_calcold.u_macro/A_ADDR[6]``
  (242 on Metal2), ``u_core.u_ring.u_macro/A_ADDR[4]`` (231 on Metal4) and
  ``u_core.u_calhot.u_macro/A_ADDR[7]`` (229 on Metal2);
- 30 markers of the kit's recommended rule TM2.bR (5.0 um between TopMetal2
  lines where one is wider than 5.0 um over a run of more than 50 um), at
  the 10 um VDD and VSS straps, 4.0 um apart, and the core ring, 3.0 um
  apart.

These figures are from a measurement of commit 776b626's GDS that was not
run here: run f25's build is gone from this machine, and the own checks
that now measure both (``make antenna-strict``, ``make tm2-wide-space``)
came after it.

The TopMetal2 fault was reproduced: run f26's floorplan with commit
776b626's grid (``flow/pdn.tcl`` of that commit on the tap-cell database,
streamed with the flow's GDS step in a scratch folder) gives
``make tm2-wide-space``'s script 30 markers, among them the three
positions named above, and the new grid none:

.. code-block:: text

   tm2-wide-space: 3905 TopMetal2 shapes, 214 wide parts in .../oldpdn/.../6_final.gds
   tm2-wide-space: TM2.bR at (1422.00, 343.50)
   tm2-wide-space: TM2.bR at (1422.00, 405.00)
   tm2-wide-space: TM2.bR at (1422.00, 480.60)
   ...
   tm2-wide-space: FAIL: 30 markers, see .../oldpdn/tm2/tm2_wide_space.lyrdb

The kit's own deck for the rule (``run_drc.py --table=topmetal2``, with its
recommended rules on) marks nothing even on two 10 um lines 4 um apart over
100 um (``tests/drc_samples.py``, ``tm2_bad.gds``), in deep and in flat mode.

Run f26 is a new layout of release 2.0 from the RTL in a fresh clone of
main (``/var/cache`` on this machine) with an empty home folder, made at
776b626 and pulled forward before each stage whose inputs changed:
synthesis at 776b626, floorplan to the route stage at fd250df, the first
ECO stage at fd250df, the ECO stage again at 03b307c (stopped by hand
during its route, once the diode join was ready) and at 040809a, both of
which stopped on their own timing report, then the ECO stage at d593d6f,
which hands such misses on, the touch-up stage at f140019 and ``make
signoff RECORD=1`` (final, GDS, views, sign-off, own checks, views read
back) at f140019. On 8 threads the last ECO stage took 31 minutes and the last
``make signoff RECORD=1``, from the touch-up stage on, 1 h 42 min; two
earlier starts of it stopped in the touch-up stage and led to 68fbea4 and
f140019.

Changes
-------

- ``flow/pdn.tcl`` (fcb3356): VDD and VSS 5.5 um apart on TopMetal2 in the
  ring and in each strap pair. On run f26's floorplan no pair of TopMetal2
  supply shapes of the two nets is under 5.0 um apart over more than 50 um,
  and ``scripts/power_sources.py --check`` still finds sign-off's IR feed
  points.
- ``flow/macro_diodes.tcl`` (b937e42, fd250df): at the end of the
  floorplan a ``sg13g2_antennanp`` is fixed in the free site nearest the
  front of each SRAM input that a logic cell drives; the ECO stage adds one
  where an SRAM input (with no tie cell near) or an SRAM-driven gate has
  none within 25 um.
- ``flow/diode_rehome.tcl`` (1cb39fe, 040809a): the ECO stage, before it
  adds diodes, joins such pins to an SRAM diode within 25 um that protects
  nothing where it stands. The touch-up stage does the same for the nets
  it changes alone (ea2d650).
- ``flow/eco.mk`` (03b307c): the ECO stage repairs setup to 0.2 ns and hold
  to 0.12 ns of margin; taken back to 0.05 and 0.03 ns after the last ECO
  stage, which missed at the same endpoints with them.
- Own checks ``antenna-strict`` and ``tm2-wide-space`` (6758c6b), with
  ``make -f flow/own_checks.mk layout-check-samples`` in CI.

Floorplan
---------

.. code-block:: text

   macro_diodes: 1156 diodes fixed in front of 2140 SRAM inputs; 968 tied and 16 clock inputs left to the ECO stage; 0 without a site, 0 beyond 25.0 um of their pin

The diodes lie a median 14.9 um and at most 20.5 um from their pin (the
halo is 10 um).

On the route stage's database 1,357 SRAM pins and SRAM-driven gates had no
diode (or, for a tied input, tie cell) within 25 um: buffers put before SRAM
pins by placement and the clock tree left the floorplan's diodes on the
buffers' input nets (515 diodes protected no pin where they stood), and tie
cells are placed with the logic. 483 of those pins lie within 25 um of such
a diode (``flow/diode_rehome.tcl`` on ``5_3_fillcell.odb``).

First ECO stage (fd250df)
-------------------------

The stage added 869 diodes at SRAM inputs and 480 beside SRAM-driven gates;
legalized with every other cell locked, 271 of them landed over 25 um from
their pin. The router's antenna rounds went from 27 nets to 0 in five
rounds. Its own report after the route stopped the stage:

.. code-block:: text

   u_core.u_fft_engine.u_calibrator.g_unit[3].remainder_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.890   11.047   -0.157 (VIOLATED)
   u_core.u_ifg1.u_macro/A_ADDR[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.625    1.560   -0.066 (VIOLATED)
   eco: after 17 setup and 5 hold misses, 25 slew and 25 capacitance misses
   Error: eco.tcl, 252 eco: 17 setup and 5 hold misses remain, see the report after the route; the database is 5_4_eco_missed.odb

Its setup repair had ended at +0.059 ns on that calibrator path and its hold
repair at +0.066 ns (``u_core.u_calcold.u_macro/A_MEN``) on the route
stage's extraction with estimates for the new nets; its route moved them by
0.22 and at least 0.13 ns. Hence the margins of 0.2 and 0.12 ns (03b307c).
The hold path at ``u_ifg1`` is the resampler's write address through a
weak-driver buffer and a wire buffer to the SRAM, against a library hold
time of 0.324 ns (fast corner).

A diode step in the touch-up stage (commit 1cb39fe), tried on that stopped
database in a scratch folder, joined 189 of the 271 pins to a diode and
left 76; ``eco/route_changed.py`` then routed the 370 changed nets and
ended with two shorts at ``u_core.u_fftbank0.u_macro`` on Metal3 after 64
router iterations, so no database. The step left the touch-up stage
(313ad6f) and the join went into the ECO stage before its own diodes
(040809a), where the whole chip is routed with the antenna rounds after it.
On the same stopped database, streamed in a scratch folder, ``make
tm2-wide-space``'s script passes (3,905 TopMetal2 shapes, no marker).

``make antenna-strict``'s script on the same scratch GDS (the stopped
database of the first ECO stage, 271 pins without a diode within 25 um,
25 minutes on 3 threads) finds one gate over the ratio, an input of a flop
that an SRAM output drives, and no SRAM input:

.. code-block:: text

   antenna-strict: 31 antenna rules run on .../tu_test/.../6_final.gds (kakamega_ifp)
   antenna-strict: Ant.b_Metal3 at (1934.33, 1616.88) in u_core.u_fftbank1.rdata\[30\]$_DFF_P_ (sg13g2_sdfrbpq_1): ratio 201.3
   antenna-strict: Ant.b_Metal3 at (1935.21, 1615.28) in u_core.u_fftbank1.rdata\[30\]$_DFF_P_ (sg13g2_sdfrbpq_1): ratio 201.3
   ...
   antenna-strict: FAIL: 10 antenna markers, see .../tu_test/antenna_strict/antenna_strict.lyrdb

(the same two gate shapes, from Metal3 up to TopMetal2). The first run of
the script stopped after the deck when it named the markers, since it
imported OpenROAD's database module under Python; the names now come from
an OpenROAD session (``scripts/name_points.py``), and the figures above are
the same run's report read again with ``--report-only``.

ECO stage at 040809a
--------------------

With the diode join before its own diodes and the margins of 0.2 and 0.12
ns:

.. code-block:: text

   eco: 483 diodes joined to unprotected SRAM pins or SRAM-driven gates, 871 left without one
   macro_diodes: 388 diodes added at 2140 SRAM inputs and 480 beside 480 gates driven by SRAM outputs
   eco: 868 diodes added at the SRAMs, 94 SRAM pins or SRAM-driven gates without one within reach after legalization

91 of the 94 are tied mask inputs (``A_BM``, ``A_BIST_BM``) of ``u_coef``,
``u_ring`` and the FFT banks, whose tie cells placement put over 25 um away.
The router's antenna rounds went from 23 nets to 0 in two rounds. The
setup repair ended at +0.067 ns with 28 endpoints under the 0.2 ns margin
(worst ``u_calibrator.g_unit[3].remainder_q[2]``), the hold repair at
+0.120 ns. The report after the route stopped the stage again:

.. code-block:: text

   u_core.u_fft_engine.u_calibrator.g_unit[3].remainder_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.905   11.081   -0.176 (VIOLATED)
   u_core.u_ifg1.u_macro/A_ADDR[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.627    1.556   -0.072 (VIOLATED)
   worst slack max -0.176
   worst slack min -0.074
   eco: after 21 setup and 5 hold misses, 25 slew and 25 capacitance misses

The larger margins moved neither miss. Before the stage, the data path to
the ``u_ifg1`` address pins ran through an ``sg13g2_o21ai_1`` at 1.886 ns of
slew (``_135918_``), which the weak-driver rule buffers; the repairs read
such new nets with estimated parasitics until the route, and after the
route the path is faster than they read it. That is the likely cause, not
a checked one: the stage writes no database between its repair and its
route. The calibrator divider path (7.5 ns of logic ending in a
five-load ``sg13g2_nand2_2`` and two fanout buffers) lost 0.24 ns the same
way. Both misses are open; a fix is a repair on the extraction after the
stage's route, with the changed nets routed again.

On that stopped database, streamed in a scratch folder with the flow's GDS
step (no seal ring, no metal fill): ``make tm2-wide-space``'s script finds
no marker (3,905 TopMetal2 shapes) and ``make antenna-strict``'s script
(25 minutes on 8 threads) finds no SRAM input and no SRAM-driven gate over
the ratio, and two inputs of hold delay cells just over it:

.. code-block:: text

   antenna-strict: Ant.b_Metal2 at (1398.92, 2026.88) in hold18839 (sg13g2_dlygate4sd3_1): ratio 201.3
   antenna-strict: Ant.b_Metal3 at (1688.37, 2261.24) in hold17327 (sg13g2_dlygate4sd3_1): ratio 202.7
   ...
   antenna-strict: FAIL: 22 antenna markers, see .../eco3_gds/antenna_strict/antenna_strict.lyrdb

(each gate as two shapes, on each layer from the first one over). The
flow's ``check_antennas`` after the ECO stage's antenna rounds found no
violation on that database.

The touch-up stage's check step, run on the same database in a scratch
folder, fails as it should (``touchup: after the touch-up 21 setup and 5
hold misses, 14 nets over 0.8 ns, 94 SRAM pins or SRAM-driven gates
without a diode within reach``).

ECO stage at d593d6f and touch-up stage at f140019
--------------------------------------------------

The ECO stage now hands the misses of its report after the route to the
touch-up stage instead of stopping (d593d6f). Run again in run f26's clone
on the same routes, on 8 threads (the earlier ECO stages ran on other
thread counts, and its result differs from theirs in detail), it reported:

.. code-block:: text

   eco: 868 diodes added at the SRAMs, 94 SRAM pins or SRAM-driven gates without one within reach after legalization
   worst slack max -0.193
   worst slack min -0.054
   eco: after 23 setup and 5 hold misses, 25 slew and 25 capacitance misses
   eco: 5_route.odb written with 23 setup and 5 hold misses, which the touch-up stage repairs

The touch-up stage (ea2d650, 68fbea4, f140019) repairs on that extraction:
the nets it leaves alone keep their extracted parasitics, and the nets it
changes are read from their placement (``estimate_parasitics -placement``
before ``read_spef``; in a scratch session the worst slacks with and without
the estimate underneath were the same, -0.176 and -0.074 ns on the earlier
ECO database). Its two passes:

.. code-block:: text

   touch-up: pass 1 on 5_4_eco_result.odb
   touchup: before the repairs 23 setup and 5 hold misses
   touchup: 15 weak-driver buffers inserted
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   touchup: after the repairs, on their estimates, 0 setup and 0 hold misses
   touchup: no SRAM pin or SRAM-driven gate on a changed net without a diode
   touchup: 49 cells added or resized, 25 of them diodes
   touchup: 48 nets to route again
   route_changed: nets routed again 56 (listed 48, added 8, ...; rounds 2); faults 0; held nets changed 0; cells changed 0; open nets 0; antenna nets 1
   touch-up: pass 1, antenna round 1
   touchup: touchup_antenna_diode_0 added beside u_core.u_packet_parser.coef_write_data\[63\]$_DFF_P_/D
   route_changed: nets routed again 1 (...); faults 0; held nets changed 0; cells changed 0; open nets 0; antenna nets 0
   worst slack max 0.087
   worst slack min 0.056
   touchup: _066438_ still at 0.861 ns
   touchup: after the touch-up 0 setup and 0 hold misses, 1 nets over 0.8 ns, 94 SRAM pins or SRAM-driven gates without a diode within reach
   touch-up: pass 2 on 5_5_touchup_in.odb
   touchup: 1 weak-driver buffers inserted
   touchup: touchup_diode_25 added for _151940_/B1, 374.1 um from its driver
   route_changed: nets routed again 2 (...); faults 0; held nets changed 0; cells changed 0; open nets 0; antenna nets 0
   worst slack max 0.087
   worst slack min 0.056
   touchup: after the touch-up 0 setup and 0 hold misses, 0 nets over 0.8 ns, 94 SRAM pins or SRAM-driven gates without a diode within reach

The 25 diodes of the first pass sit beside gates on the rerouted nets that
lie 97 to 1,150 um from their driver (``TOUCHUP_DIODE_DISTANCE``, 90 um).
In a trial without them on the earlier ECO database (ea2d650 less that
step) ``eco/route_changed.py`` left the weak-driver buffer's net to
``u_core.u_fft_engine.u_butterfly.a_q1[43]`` at 203.3 against 200, and
jumpers on the changed nets' global routes found nothing to break at a
30% margin. The antenna round covers a held net that the incremental
router reroutes after a fault, as here (an ECO stage net, 204.8 against 200
at a flop input). The setup repair's estimates held after the route: on
the earlier ECO database the same repair read +0.150 ns of setup and
+0.058 ns of hold before the route and the check read the same after it.

Sign-off (f140019)
------------------

``make signoff RECORD=1`` in the clone after the touch-up stage; it ended
with status 0:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 100.35 (at most 100) [open: ...]
   figures: ... power_mw=100.35 period_ns=8.474 setup_slack_ns=0.087431 hold_slack_ns=0.055994 ...
   SIGNOFF OPEN kakamega_ifp (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, DRC (2,024 s) and LVS among them; ``antenna``
found 0 nets over a rule, and ``routing`` 0 violations and 0 shorts. The
``lock`` check was not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` passes in the repository. The own checks:

.. code-block:: text

   scan_shift: PASS, 4 chains of 2309, 2308, 2308, 2308 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: PASS, insertion delay 3.121 ns, skew 0.498 ns over 9078 pins
   utilization: PASS, 52.22% against 53% +- 2 points
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.746% (0.933% at 1.25 times, limit 1.5%), 0 cells over
   netlist_cases: PASS, 2 cases on the netlist of .../6_final.odb
   weak_drivers: PASS, no signal net with a slew over 0.85 ns at the slow corner
   antenna-strict: 31 antenna rules run on .../6_final.gds (kakamega_ifp)
   antenna-strict: PASS: no antenna marker
   tm2-wide-space: 3929 TopMetal2 shapes, 214 wide parts in .../6_final.gds
   tm2-wide-space: PASS: no marker
   read_views: PASS, 12 views read back

``link_capture`` passed its four corner and mode rows (hold +0.036 ns at
the least). Both layout checks read the flow's final GDS, with the seal
ring and fill that the GDS stage adds. ``make power-whole-run`` gives
80.403 mW over the whole workload run. ``scripts/power_census.py`` on the
sign-off power table split the 100.347 mW into clock network 18.981, flops
31.675, logic 12.627, SRAMs 20.371 and pads 16.692 mW; its enable-group
search after that stopped with ``power_census: FAIL, 18 holds let Q toggle
more often than its enable loads``, which was not looked into.

Again at bb1be84
----------------

The clone was pulled to bb1be84, whose flow differs from f140019 only in
one comment of ``flow/touchup.tcl``, and ``make signoff RECORD=1`` ran
again on 6 threads (``NUM_CORES=6 JOBS=6``). The comment changed the
touch-up stage's hash, so that stage and every stage after it ran again.
The touch-up stage took the same two passes, and ``6_final.odb`` is byte
for byte the one of the run at f140019. Sign-off gave the same figures and
verdict (``SIGNOFF OPEN kakamega_ifp (not signed off): 27 passed; open:
goals``) and left ``runs/signoff.csv`` unchanged. Every own check passed,
``antenna-strict`` and ``tm2-wide-space`` with no marker, the twelve views
read back, and make ended with status 0.

Open
----

- Power in the power-virus window, 100.35 mW against at most 100 mW
  (``signoff/pending``).
- 94 pins without a diode or tie cell within 25 um (91 tied mask inputs);
  ``make antenna-strict`` finds none of them over the ratio.
- The ECO stage's repair reads the nets it creates without wires, and its
  route moved the slack by up to 0.25 ns; the touch-up stage repairs after
  it.
- No build from the RTL at the current commit was run. The stages before
  the ECO stage ran at fd250df, and none of their inputs has changed since.
