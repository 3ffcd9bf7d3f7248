Runs f24 and f25: release 2.0's setup miss repaired
===================================================

Run f23's final database missed setup at the slow corner on two endpoints
(``SIGNOFF FAIL kakamega_ifp: 26 passed; failed: slack; open: goals``). Run
f24 is the ECO stage run again on run f23's routes with the weak-driver rule,
and run f25 adds the touch-up stage on run f24's ECO result. Both ran in
copies of run f23's clone (``/var/cache`` on this machine), so every stage
before the ECO stage is run f23's, from its stamps; ``make signoff RECORD=1``
ran with an empty home folder.

Before: run f23
---------------

Sign-off's setup report, func mode, slow corner (``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

     5  191.5434    0.6228    0.8120    3.9107 ^ u_core.u_fftbank0.rdata[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2   14.9305    0.1116    0.2056    4.1163 v _114403_/Y (sg13g2_inv_4)
     3  123.2779    1.8490    1.4821    5.5984 ^ _114407_/Y (sg13g2_o21ai_1)
     2   11.2254    0.4448    0.6031    6.2014 ^ _114409_/Y (sg13g2_xnor2_1)
   ...
                                       -0.2560   slack (VIOLATED)

The ECO stage's log on that database (``5_4_eco.log``) shows why its repair
stopped:

.. code-block:: text

   eco: buffer eco_isolate_3 (sg13g2_buf_4) takes 1 loads off the path (1 kept) of _114407_/Y (1.478 ns stage)
   [WARNING RSZ-0075] makeBufferedNet failed for driver _150576_/Y
          4* |       0 |       1 |        0 |      0 |     2 |    +0.0% |   -0.234 | ...
          8* |       0 |       1 |        0 |      0 |     2 |    +0.0% |   -0.234 | ...
   eco: after 2 setup and 0 hold misses, 25 slew and 25 capacitance misses

- The load isolation took one of the ``sg13g2_o21ai_1``'s three loads off
  the path and kept the third, which was near the margin too, so the weak
  driver kept its 123 fF.
- The setup repair can resize but not buffer on extracted parasitics
  (RSZ-0075 on every driver it tried), and ``sg13g2_o21ai`` has no larger
  size: it swapped pins and stood at -0.234 ns from its fourth iteration on.
- The slew rule buffers nets over 80% of their limit; this net was at 74%
  (1.85 of 2.507 ns).
- The stage wrote ``5_route.odb`` whatever its own report said, and the flow
  went on to the GDS and sign-off, which read the same -0.256 ns.

The own check ``make weak-drivers`` (commit b56c7de) holds every signal net
to 0.85 ns at the slow corner on sign-off's extraction. On run f23's final
database it fails:

.. code-block:: text

   weak_drivers: 227489 pin slews read, 456 nets with a pin over 0.85 ns
   weak_drivers: left out 25 nets at a port or pad, 0 clock nets, 43 nets of hold delay cells
   weak_drivers: FAIL, 388 signal nets with a slew over 0.85 ns at the slow corner

Run f24: the ECO stage with the weak-driver rule
-----------------------------------------------

Commit 42ec790: the ECO stage puts a ``sg13g2_buf_4`` beside the driver of
every signal net over 0.7 ns at the slow corner (``ECO_WEAK_SLEW``), finds
nets and drivers through the timer (a trial of the new bound on run f23's
database stopped at the first register output, whose name the database
lookup did not find), and stops without ``5_route.odb`` when its own report
after the route has a setup or hold miss. The stage ran from 07:26 to 08:43
on 8 threads:

.. code-block:: text

   eco: before 16 setup and 0 hold misses, 25 slew and 25 capacitance misses
   eco: 742 nets with a pin over 80.0% of its slew limit or 0.7 ns (20000 pins read)
   eco: buffer eco_slew_35 (sg13g2_buf_4) takes the 3 loads of _114407_/Y (sg13g2_o21ai_1, 1.793 ns)
   eco: 663 slew buffers inserted
   eco: 39 isolating buffers inserted
   [INFO RSZ-0051] Resized 27 instances: 27 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 747 cells added or resized
   [INFO GRT-0015] Inserted 31 diodes.
   [INFO GRT-0015] Inserted 3 diodes.
   eco: after 0 setup and 0 hold misses, 25 slew and 25 capacitance misses
   eco: no setup or hold miss, 5_route.odb written

Of the 663 slew buffers, 647 are ``sg13g2_buf_4`` for weak drivers and 16
``sg13g2_buf_8`` for nets over 80% of their limit. The 25 slew and
capacitance misses are the output pads against the board load, which
sign-off judges on its own terms.

``make signoff RECORD=1`` on run f24's database: ``SIGNOFF OPEN
kakamega_ifp (not signed off): 27 passed; open: goals``. Setup +0.102 ns
(slow), hold +0.000627 ns (fast), power 100.51 mW in the power-virus window.
Every own check passed but ``make weak-drivers``:

.. code-block:: text

   weak_drivers: FAIL, 4 signal nets with a slew over 0.85 ns at the slow corner

Run f25: the touch-up stage
---------------------------

The ECO stage's route moved four nets from under 0.7 ns to 0.889 to
0.949 ns. Commit 4e9158b (with bbd8a53) adds the touch-up stage: on the
ECO stage's extraction after its route, a ``sg13g2_buf_4`` beside the driver
of every net still over 0.8 ns, those nets alone routed again by
``eco/route_changed.py``, and a check on a fresh extraction. It ran in a
copy of run f24's clone, in 12 minutes on 6 threads:

.. code-block:: text

   touchup: 228805 pin slews read, 9 signal nets over 0.8 ns at the slow corner
   touchup: touchup_020013 (sg13g2_buf_4) takes the 1 loads of _166498_/Y (sg13g2_nor2_1, 0.947 ns)
   touchup: 9 buffers inserted, 18 nets to route again
   route_changed 09:41:14 round 0: 6 faults, 0 unrouted; 5 held nets in the faults
   route_changed: nets routed again 23 (listed 18, added 5, ...; rounds 2); faults 0; held nets changed 0; cells changed 0; open nets 0; antenna nets 0
   worst slack max 0.102
   worst slack min 0.001
   touchup: after the touch-up 0 setup and 0 hold misses, 0 nets over 0.8 ns

``make signoff RECORD=1`` on run f25's database (make went on from the final
stage; the clone was at commit dab2ed2):

.. code-block:: text

   PASS  slack        60 of 60 items passed, 358 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  lvs          25 of 25 items passed, 3161 s
   PASS  drc          3 of 3 items passed, 3490 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 100.51 (at most 100) [open: ...]
   figures: ... power_mw=100.51 period_ns=8.474 setup_slack_ns=0.10226 hold_slack_ns=0.0006 ...
   SIGNOFF OPEN kakamega_ifp (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   weak_drivers: PASS, no signal net with a slew over 0.85 ns at the slow corner
   read_views: PASS, 12 views read back

Every own check passed: scan shift (2,309, 2,308, 2,308, 2,308 flops),
reset X, clock tree (insertion 3.161 ns, skew 0.519 ns), utilization
(52.06%), IR at clock cells (0.937% at 1.25 times), link capture, the extra
cases on the final netlist and weak drivers. ``record`` wrote 15 figures to
``runs/signoff.csv``. ``make signoff`` ends with a non-zero status, since
sign-off's verdict is OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f23 (before)
     - Run f25 (after)
   * - Setup, slow corner
     - -0.256 ns, 2 endpoints
     - +0.102 ns
   * - Hold, fast corner
     - +0.066 ns
     - +0.0006 ns
   * - Nets over 0.85 ns (``make weak-drivers``)
     - 388
     - 0
   * - Power, power-virus window
     - 100.31 mW
     - 100.51 mW (clock network 19.08, flops 31.73, logic 12.64, SRAMs 20.36, pads 16.69)
   * - Power, whole workload run
     - 80.39 mW
     - 80.53 mW (``make power-whole-run``)
   * - IR drop in the window, VDD / VSS
     - 0.748% / 0.658%
     - 0.75% / 0.66%
   * - Utilization
     - 51.83%
     - 52.06%

Weaknesses left: hold at the fast corner is met by 0.6 ps, at an SRAM
enable pin; sign-off and the ECO stage's own report agree on it, but it
leaves no margin. Power misses the goal by 0.51 mW (listed in
``signoff/pending``).
