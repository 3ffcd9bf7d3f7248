Make signoff in a clean clone
=============================

Run f12 is ``make signoff RECORD=1 JOBS=8 NUM_CORES=8`` in a clean clone of
this repository, with an empty home folder, on the frozen RTL (88db3ef). It
differs from run f11 in the flow: the supply pad straps keep the TopVia2 space
to the grid's vias and meet their own stripes, ``flow/grt_repair.tcl`` repairs
slew and capacitance on the global routes at the start of detailed routing,
the GDS stage fills Metal1 to Metal5, and the deck's extra rules are left out
of the sign-off run.

How it ran
----------

* The clone was made at commit 7a824a0. Synthesis to routing took 77 minutes;
  the GDS stage then stopped at the seal ring:

  .. code-block:: text

     klayout ... sealring.py ... -rd width= -rd height=
     ERROR: ValueError: could not convert string to float: ''

  The die size comes from the floorplan's settings file, which the floorplan
  stage writes after make has read its files, so it was empty in a clean
  build; in a build folder with an earlier floorplan it was not. Commit
  f18a8dd reads it when the stage runs.
* ``git pull`` to f18a8dd and ``make signoff`` again in the same clone. Only
  the GDS stage's content hash had changed (``changed: gds.hash``), so the
  GDS stage, the views, the sign-off run and the own scripts ran, in 82
  minutes.
* An earlier clean clone at 365a10a had stopped at global routing, where
  ``repair_design`` as the stage's last hook gave EST-0104 (inconsistent
  parasitics state); commit 7a824a0 moved the repair to the start of detailed
  routing.

Stage figures: placement +0.010 ns at the slow corner and 897 hold cells after
the tree, as in run f11; the slew repair added 16 buffers and resized 7 cells;
the detailed router reached no fault in its iterations (15,245 faults after
the first, 0 at the end; 39 minutes on 8 threads); antenna repair added 103
diodes at global route and 27 after detailed routing. The GDS stage's fill
added 0.561, 0.408, 0.606, 0.842 and 0.853 mm2 on Metal1 to Metal5 in 11
minutes, which left the chip at 52.3%, 40.3%, 50.1%, 54.5% and 55.1% on those
layers (each between the 35% and 60% of Mx.j and Mx.k).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kakamega_ifp (not signed off): 24 passed; failed: drc, record; open: slack, clocks, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  drc     3 of 4 items passed, 3283 s
         fail pending/*: nothing fails under the pending row kakamega_ifp:drc: remove the row
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  record  0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row kakamega_ifp:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared
   fail setup/func/slow_1p08V_125C: -1.6958 ns (at least 0), u_core.u_fft_engine.state[1]$_DFFE_PN0P_/Q
     to u_core.u_fft_engine.bank0_addr[4]$_DFF_PN0_/D; 450 of 18187 endpoints miss, by 152.5 ns in all
   fail hold/func/fast_1p32V_m40C: -0.066433 ns (at least 0), u_core.u_fft_engine.twiddle_word[5][46]$_DFFE_PP_/Q
     to u_core.u_fft_engine.twiddle_word[5][47]$_DFFE_PP_/SCD; 7 of 18165 endpoints miss, by 0.222 ns in all
   fail slew/func/typ_1p20V_25C: 477.12 ps (at most 150), u_core.u_calhot.rdata[40]$_DFF_P_/CLK; 11 of 8517 pins over

``drc`` and ``record`` failed only on their rows in ``signoff/pending``,
which this run showed to be stale and which are removed: the main and density
rules of the deck found no marker (the 967 Pad.fR markers where the kit's bond
pads meet their I/O cells are noted by the command and not counted), and the
run wrote its 15 figures to ``runs/signoff.csv`` (committed from the clone;
the file is written by the command's ``--record``). With those rows gone,
every item that failed in this run stands on the pending list; the sign-off
has not been run again since. ``lock`` is N/A in the clone, which
has no locked copy beside it; ``signoff lock`` passes in the working
repository.

Passed: design, bench, size, placement, structure, antenna, coverage (99.4%
of lines, 98.5% of branches), grid, macros, equiv, crossings, parasitics,
corners, constrained, exceptions, sdc, power (119.1 mW at the workload),
gatesim (22 of 22, the BIST runs among them), routing (no fault, open or
short), mutants (90% all, 85% control), ir (1.19% on VDD, 1.06% on VSS), rtl,
lvs (25 of 25) and goals.

The IR feed points were those of run f11: the stretched straps moved the
middles of two of them by 0.2 um (VDD, east) and 0.8 um (VSS, west), still on
the strap metal, and ``make signoff``'s check of the points failed on that.
``scripts/power_sources.py --write`` has since rewritten them from this
run's database, and the check passes on it; the IR figures above come from the
old points.

Own scripts
-----------

.. code-block:: text

   scan_shift: PASS, 4 chains of 2130, 2129, 2129, 2129 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: FAIL, insertion delay 4.082 ns, skew 2.638 ns over 8362 pins
   utilization: FAIL, 57.73% against 53% +- 2 points
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 1.193% (1.491% at 1.25 times, limit 1.5%), 0 cells over

The IR maps ``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` and the layout
picture ``runs/kakamega_ifp_layout.png`` were from this run until run f14 replaced them (``runs/f14_clean_signoff.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f11
     - f12
   * - Setup WNS slow, func and mbist
     - -4.223 ns (437 endpoints, 182.4 ns)
     - -1.696 ns (450 endpoints, 152.5 ns)
   * - Hold WNS fast / typical
     - -0.059 ns (18) / -0.040 ns (8)
     - -0.066 ns (7) / met
   * - Slew pins over, slow corner
     - 46 (worst 5.17 ns on the detoured net)
     - 13 (worst 0.700 ns against 0.595 ns at an SRAM BIST address pin)
   * - DRC markers counted
     - 51 (TV2, TM2 and metal coverage), extra rules clean
     - 0, extra rules not run
   * - Drop at clock cells, 1.25 times the power
     - 1.514% (11 over)
     - 1.491% (none over)
   * - Clock insertion / skew, slow
     - 4.149 / 2.680 ns
     - 4.082 / 2.638 ns
   * - Utilization
     - 57.72%
     - 57.73%

Open, by class: timing (setup at the slow corner on the SRAM address paths,
hold at the fast corner on 7 scan inputs, slew on 13 pins and capacitance on
2), the clock tree (insertion, skew, clock-pin slew on 11 pins), area
(utilization), and the deck's extra rules on this GDS.

A trial after this run
----------------------

Hold repair (0.08 ns margin, both corners loaded) was added after the slew
repair at the start of detailed routing, on the same tree database (run f11's,
which run f12 reproduced: 897 hold cells, placed setup +0.010 ns). It added 168
hold buffers, the detailed router reached no fault, and
``signoff run --only slack,electrical`` on that trial's final database
(``build/signoff/hold_trial``) found:

.. code-block:: text

   setup/func/slow_1p08V_125C  fail -1.5667 ns; 434 of 18187 endpoints miss, by 146.5 ns in all
   hold/func/slow_1p08V_125C   pass 0.25538 ns
   hold/func/typ_1p20V_25C     pass 0.13095 ns
   hold/func/fast_1p32V_m40C   pass 0.015081 ns
   slew/func/slow_1p08V_125C   fail 13 pins over; worst u_fftbank0 A_BIST_ADDR[5] 0.6626 ns (at most 0.5952)

The flow takes this hold repair from the commit after this record on
(``flow/grt_repair.tcl``, ``GRT_HOLD_MARGIN``), so ``make signoff`` at that
commit builds a chip that differs from run f12's in its hold buffers; no whole
sign-off has run on it yet.
