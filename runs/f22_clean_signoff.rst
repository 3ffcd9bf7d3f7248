Run f22: release 2.0 from a clean checkout, SIGNOFF PASS, clock skew missed
===========================================================================

Run f22 is ``make signoff RECORD=1`` on 8 threads in a fresh clone of main
with an empty home folder, the first build of release 2.0: the RTL with ECO
1 folded in and 111 new clock gates (commits 64f740a to 36edb39), and the
flow with the tree sized for its loads, small gates on one branch a quarter
and the outline of release 1.2 kept (commits 6ac8be6 to d25ce15). The clone
was made at 7c0027d at 13:48 and pulled twice while the final stage ran,
before sign-off read its configuration: to 73575a4 (the added run
``test=missing_words`` as an extra bench, documents) and to 7a084af
(``signoff/pending`` emptied). No input of a flow stage differs between
these commits. Make ended at 17:16, after 3 hours 28 minutes, with status 2,
because the own clock tree check failed.

.. code-block:: text

   figures: bench_cycles_per_point=12 synth_cells=97837 die_area_um2=8.1111e+06 core_area_um2=4.3556e+06
     cell_area_um2=1.1798e+06 wire_length_um=3.6024e+06 power_mw=77.168 period_ns=8.474
     setup_slack_ns=0.053348 hold_slack_ns=0.033789 ...
   SIGNOFF PASS kakamega_ifp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   clock_tree: insertion delay 3.217 ns, limit 3.50 ns: ok
   clock_tree: skew 0.648 ns, limit 0.60 ns: MISS

Sign-off passed every check it ran. ``record`` wrote the release's figures
to ``runs/signoff.csv`` in place of release 1.1's and compared nothing, and
``lock`` had no lock folder to compare in the clone (``signoff lock`` passes
in the repository). Of the own checks, scan shift, reset X, utilization, IR
at clock cells and timestamp flops, link capture, the IR feed points and the
views read-back passed, and the clock tree check failed on skew.

Power
-----

The power check's table, divided by ``scripts/power_census.py`` as in run
p01 (``--run f22`` on this run's ``build/signoff/full``):

.. list-table::
   :header-rows: 1

   * - Group (typical corner, workload)
     - Release 1.2 (run f21)
     - Release 2.0 (run f22)
   * - Clock network
     - 43.964 mW, 2,780 cells
     - 16.294 mW, 3,401 cells
   * - Sequential
     - 39.676 mW, 8,911 flops
     - 26.133 mW, 8,911 flops
   * - Combinational
     - 9.166 mW
     - 8.680 mW
   * - SRAM macros
     - 14.969 mW
     - 14.968 mW
   * - Pads
     - 12.331 mW
     - 11.094 mW
   * - Total
     - 120.106 mW
     - 77.168 mW (goal at most 100 mW)

.. list-table::
   :header-rows: 1

   * - Clock cells by role
     - Release 1.2 (run f21)
     - Release 2.0 (run f22)
   * - Leaf buffers
     - 1,211 ``buf_16``, 24.646 mW
     - 639 ``buf_4``, 5.783 mW, and 63 ``buf_8`` leaf splits, 0.490 mW
   * - Branch buffers (below the taps and the gates)
     - 517 ``buf_16``, 13.872 mW
     - 1,399 ``buf_8``, 6.290 mW
   * - Dummy loads
     - 911 (161 ``buf_16``), 3.475 mW
     - 809 (53 ``buf_8``, none larger), 0.774 mW
   * - Fanout splits
     - 22 ``buf_16``, 0.697 mW
     - 74 ``buf_8`` and 8 ``buf_16``, 0.733 mW
   * - Balancing pads
     - 66 ``buf_4``, 0.356 mW
     - 262 ``buf_4``, 1.396 mW
   * - Trunk, H-tree and taps
     - 15 ``buf_16``, 0.534 mW
     - 15 ``buf_16``, 0.480 mW
   * - Clock gates
     - 6 and 2 copies, 0.039 mW
     - 117 and 3 copies, 0.265 mW

The census's enable-group search stopped on this run's database
(``FAIL, 31 holds let Q toggle more often than its enable loads``): behind a
clock gate a flop loads whenever its gate is open, which its check of a hold
against the activity does not allow for. The group and clock tables above
were written before it stopped. The search was made for release 1.2, where it
passed, and was not adapted here.

Timing, clock and floor
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run e11, rebuilt in f21)
     - Release 2.0 (run f22)
   * - Setup, worst at slow
     - +0.065 ns
     - +0.053 ns
   * - Hold, worst at fast
     - +0.018 ns
     - +0.034 ns
   * - Output link setup, slow (Liberty view)
     - not read
     - +0.836 ns
   * - Clock insertion from the pad, slow
     - 2.739 ns
     - 3.217 ns (limit 3.5 ns)
   * - Clock skew, slow
     - 0.427 ns
     - 0.648 ns (limit 0.6 ns, missed)
   * - Slowest clock pin edge
     - met
     - 76.6 ps (sign-off figure ``clock_slew_ps``; ``clocks`` passes)
   * - IR drop, workload power, VDD / VSS
     - 0.975% / 0.820%
     - 0.605% / 0.524%
   * - IR at clock cells, gates included, 1.25 times
     - 1.219%
     - 0.744% (limit 1.5%)
   * - Utilization, final
     - 53.36%
     - 51.02% (53% within 2 points)
   * - Cell area
     - 1.2817 mm2
     - 1.1798 mm2
   * - Scan chains
     - 2,228, 2,228, 2,228, 2,227
     - 2,228, 2,228, 2,228, 2,227, all shift
   * - Mutants all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 15 of 20, with ``test=missing_words``
   * - Router violations, DRC, LVS, antennas
     - 0, clean, clean, 0
     - 0, clean, clean, 0

Clock skew
----------

The own check reads 2.569 ns at the earliest clock pins (FFT butterfly and
calibrator registers) and 3.217 ns at the latest (resampler registers). The
balancing script aligns each branch by the middle of its pins and leaves the
spread inside a branch to the tree builder. With ``sg13g2_buf_4`` leaves,
``sg13g2_buf_8`` branches and 63 leaf splits for slow edges (26 in the
ungated trial of run c01), the large branches spread further: on the placement
estimate of this database (``scripts/clock_branches.tcl``) the FFT datapath
gate's branch of 931 pins spreads 0.456 ns and tap 1's branch of 764 pins
0.381 ns, against a whole-chip figure of 0.523 ns on that estimate. The miss
is listed in ``signoff/pending``, and release 2.0 is not signed off on this
run.

One trial after the run rebuilt the tree on run g01's placement with
``sg13g2_buf_8`` leaves (``flow/cts_trial.tcl``, ``-sink_clustering_buffer
sg13g2_buf_8``): skew 0.502 ns and insertion 3.595 ns on the placement
estimate, against 0.515 ns and 3.595 ns with ``sg13g2_buf_4`` leaves, for
about 3 mW more clock network at the default activity (55 leaf splits
instead of 63). The leaf size alone barely moves the skew, and the
placement estimate read 0.515 ns for a tree that the extraction put at
0.648 ns, so the next attempt starts from the per-branch arrivals on the
extracted database (``scripts/clock_branches.tcl`` estimates from placement
and does not read a SPEF yet) rather than from the leaf size.

Pictures of this run's final database: ``runs/kakamega_ifp_layout.png``,
``runs/f22_clock_tree.png`` (trunk, H-tree and taps) and the IR maps
``runs/ir_VDD.png`` and ``runs/ir_VSS.png``, drawn by the own checks without
a run name in their titles.

Not run: ``signoff run --release`` (it counts only the bench's twelve runs,
and mutants would read 25 of 30), the kit's extra DRC rules, and the BIST
record on the final netlist beyond ``gatesim``.
