Run f23: release 2.0 again, with the sample ring's backlog rule and the power-virus window
==========================================================================================

Run f23 is ``make gds views`` and then ``make signoff RECORD=1`` on 8 threads
in a fresh clone of main with an empty home folder. It is a new layout of
release 2.0 from the RTL, for two faults that change what the layout is built
and signed off from.

Sample ring
-----------

The sample ring's write buffer held three instants, and the resampler left
four free cycles after a crossing that ended with more than four reads in a
row. Both rested on at most three instants arriving in a crossing's 48 cycles
of reads, which holds only for instants of four words. An instant may be
sent as its tag 0 and tag 3 words alone (one every 9.44 cycles at the full
link rate) or with three words (one every 14.2 cycles), and then five
instants arrive in 48 reads. The push of the fourth found the buffer full,
the 2-bit count wrapped, instants were lost and later ones were written at
wrong ring addresses.

The fix (commit f7cd342): the buffer holds eight instants, and the resampler
starts a crossing only while at most two wait (``backlog``, a flop in
``sample_ring`` set from the count's next value). Instants leave the link
FIFO at least 9 cycles apart, so at most six arrive in the 50 cycles that a
crossing's reads span, and the count stays at eight or below. The four free
cycles after a long read run are gone. With four-word instants the reuse of
the last four window words leaves four free cycles a crossing, so the
sustained workload still reads 12.000 cycles a point.

The added run ``test=short_instants`` (commit 304db5a) sends hot, cold and
scene views with 2,992 two-word and 2,001 three-word instants back to back.
On the RTL before the fix:

.. code-block:: text

   [65068000] %Error: sample_ring.sv:158: Assertion failed in kakamega_ifp_tb.dut.u_core.u_sample_ring: sample_ring: write buffer overflow
   ERROR t=579888531 ps, clk edge 68432 (68425 after reset): word 1 of packet 0: out_data 0e5b out_last 0, expected word 1 (8000 last 0) of 534
   BENCH FAIL

On the fixed RTL it passes, with 534 words in 5 packets matched. Sign-off
runs extra cases on the RTL only, so ``make netlist-cases``
(``scripts/netlist_cases.py``) runs them on the final netlist.

Power virus
-----------

Sign-off's ``[power]`` named ``test=workload`` with no window, so the power,
the IR check and maps and the own check of the clock cells and timestamp
flops took the activity of the whole 1,096.6 us run, of which the chip spends
the first 265.8 us in reset, the coefficient load and the hot view with no
transform, and the last 206 us with no crossing. The window is now 690 to
876 us: the second scene sweep's crossings at the full rate (682.3 to
890.5 us) while the first scene sweep's four detectors are transformed,
calibrated and sent (its last packet ends at 876.2 us in the bench log).
``make power-whole-run`` gives the whole-run figure beside it.

Route
-----

The first route of this run ended with no fault after 25 minutes, and its
antenna check found 23 violations. After the first round of diodes the
router kept faults on TopMetal1 and did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 481.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0267] cpu time = 00:22:47, elapsed time = 00:22:20
   [INFO DRT-0199]   Number of violations = 44.
   Metal Spacing        0      1     19
   Short                2      0     22
   [INFO DRT-0267] cpu time = 00:24:51, elapsed time = 00:24:51

The run was stopped in the fifth iteration. The ECO stage destroys every
signal wire and routes the chip again, with its own antenna rounds after
that route, so the route stage's rounds only cost time: the route stage now
skips them (``SKIP_ANTENNA_REPAIR_POST_DRT``, commit f159999), and make went
on from the route stage in the same clone. Where the TopMetal1 faults lay was
not found, since the stopped router wrote no report.

Clone and steps
---------------

The clone was made at f7cd342 (00:29) and ran ``make gds views``. It was
pulled to f159999 when the route stage was stopped, and make went on from
the route stage (02:58). Before sign-off it was pulled to f303323, which adds
the power miss to ``signoff/pending``; no flow input differs from f159999.
``make gds views`` ended at 05:14 and ``make signoff RECORD=1`` began then.
While sign-off ran, ``signoff run --only power,goals`` (a probe, before the
pending row was written), ``make power-whole-run``'s commands (the target
needs the GDS stamp, which the running make held) and the own checks into a
folder of their own gave the figures below early. The two setup misses were
added to ``signoff/pending`` after sign-off had read it (commit 4948bc2), so
this run's verdict counts them as failures, and the own clock tree row was
removed once the skew read within its limit (98a5761).

Results
-------

Sign-off ended at 06:18:

.. code-block:: text

   figures: bench_cycles_per_point=12 synth_cells=99463 die_area_um2=8.1111e+06 core_area_um2=4.3556e+06
     cell_area_um2=1.2151e+06 wire_length_um=3.6747e+06 power_mw=100.31 period_ns=8.474
     setup_slack_ns=-0.256 hold_slack_ns=0.066073 ...
   SIGNOFF FAIL kakamega_ifp (not signed off): 26 passed; failed: slack; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC (3 of 3) and LVS (25 of 25) pass. ``record`` did not apply, so
``runs/signoff.csv`` keeps run f22's figures. The own checks in the figures
below ran beside sign-off into a folder of their own, on the same database;
the own checks and the views read-back that ``make signoff`` starts after
sign-off had not ended when this record was written.

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 383 s
           fail setup/func/slow_1p08V_125C: -0.256 ns (at least 0), u_core.u_fftbank0.rdata[1]$_DFF_P_/Q to u_core.u_fft_engine.u_calibrator.offset_real[23]$_DFF_P_/D; 2 of 19737 endpoints miss
   PASS  power        4 of 4 items passed, 1206 s
           note: activity is counted from 690000 to 876000 ns of the run's 1.09662e+06
   PASS  ir           2 of 2 items passed, 1531 s
   fail power_mw: 100.31 (at most 100)                                (probe)
   figures: power_mw=80.389                                            (whole run)
   clock_tree: PASS, insertion delay 3.136 ns, skew 0.503 ns over 9078 pins
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 0.748% (0.935% at 1.25 times, limit 1.5%), 0 cells over
   netlist_cases: PASS, 2 cases on the netlist of .../6_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f22
     - Run f23
   * - Power, whole workload run
     - 77.168 mW
     - 80.389 mW
   * - Power, power-virus window 690 to 876 us
     - not measured
     - 100.311 mW (goal at most 100 mW, missed)
   * - Window: clock network, flops, logic, SRAMs, pads
     -
     - 19.04, 31.86, 12.36, 20.36, 16.69 mW
   * - Setup, worst at slow
     - +0.053 ns
     - -0.256 ns (2 of 19,737 endpoints)
   * - Clock insertion / skew from the pad, slow
     - 3.217 / 0.648 ns
     - 3.136 / 0.503 ns
   * - IR drop, VDD / VSS (power-virus window in f23)
     - 0.605% / 0.524%
     - 0.748% / 0.658%
   * - IR at clock cells and timestamp flops, 1.25 times
     - 0.744%
     - 0.935%
   * - Utilization, final
     - 51.02%
     - 51.83%
   * - Scan chains
     - 2,228, 2,228, 2,228, 2,227
     - 2,309, 2,308, 2,308, 2,308
   * - Clock gates
     - 117
     - 122
   * - Mutants all / control, with the extra cases
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

The setup miss is a sizing miss: on the worst path an ``sg13g2_o21ai_1``
(``_114407_``) drives 123 fF with a 1.85 ns slew and takes 1.48 ns, and the
ECO stage's repair left it, reporting ``eco: after 2 setup and 0 hold
misses`` and -0.256 ns on its own extraction. No ECO round on this database
was run. The power miss is 0.31 mW, 0.3% of the goal. Both are listed in
``signoff/pending``.

The skew is within its limit on this database. The tree script is that of
run f22, and its branches differ here in their registers (the five added
write buffer slots hang on tap 0); no change to the tree was made.
