Make signoff in a fresh clone, with setup repair on the global routes
====================================================================

Run f14 is one uninterrupted ``make signoff RECORD=1 JOBS=8 NUM_CORES=8`` in a
fresh clone of commit 29fbd06, with an empty home folder, on the frozen RTL
(88db3ef). It took 192 minutes from synthesis to the last own script. It
differs from run f12 in the route stage alone: ``flow/grt_repair.tcl`` now
repairs setup to 0.3 ns (``GRT_SETUP_MARGIN``) and then hold at both corners to
0.08 ns (``GRT_HOLD_MARGIN``) on the global routes, after the slew repair.
``make`` ends with status 1, since two own scripts fail (clock_tree and
utilization, both in ``signoff/pending``).

Run f13, a clean clone of the previous commit b8eb285 (hold repair without the
setup step), was stopped in its sign-off's DRC to free the cores for run f14,
after 22 of its checks had passed; it gives no figure here.

Stage figures
-------------

* Synthesis to the clock tree as in run f12: placed setup +0.010 ns at the
  slow corner, 897 hold cells after the tree.
* Repairs on the global routes (``5_2_route.log``; both corners in one
  session, the link outputs left out of setup repair):

  .. code-block:: text

     grt_repair: 16 cells added, 7 resized
     worst slack max -1.284
     tns max -228.392
     grt_repair: setup repair added 1128 cells and resized 816
     worst slack max -0.993
     tns max -4.803
     grt_repair: 173 hold cells added
     worst slack min 0.035
     Took 736 seconds: source .../flow/grt_repair.tcl

* Detailed routing: 16,388 faults after the first iteration, 0 at the end;
  the step took 69 minutes on 8 threads, the repairs above included. Antenna
  repair added 103 diodes at global route and 31 after detailed routing.
* GDS stage fill: 0.555, 0.397, 0.599, 0.844 and 0.850 mm2 on Metal1 to
  Metal5, in 12 minutes.
* Wire: 3.789 m in all, 53.7 mm of it on TopMetal1; 483,612 vias.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN kakamega_ifp (not signed off): 25 passed; open: slack, clocks, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  slack   58 of 60 items passed
     fail setup/func/slow_1p08V_125C: -0.72212 ns (at least 0), u_core.u_fft_engine.u_calibrator.send_state[3]$_DFF_PN0_/Q
       to u_core.u_link_tx.fifo[10][7]$_DFFE_PP_/D; 120 of 18187 endpoints miss, by 25.46 ns in all
     (the same in mbist)
   OPEN  electrical   16 of 28 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_fftbank0.u_macro/A_BIST_ADDR[5] 0.7373 ns (at most 0.5952),
       _162858_/A 2.544 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_resampler.g_lane[0].u_lane.point[6]$_DFFE_PP_/Q
       308.4 fF (at most 300), u_core.u_fft_engine.twiddle_q[5]$_DFF_P_/Q 303.9 fF (at most 300)
   OPEN  clocks  18 of 21 items passed
     fail slew/func/typ_1p20V_25C: 495.88 ps (at most 150), u_core.u_calhot.rdata[40]$_DFF_P_/CLK; 11 of 8517 pins over
   PASS  drc     3 of 3 items passed, 3529 s
     note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs     25 of 25 items passed, 2685 s

Every failing item stood under a row of ``signoff/pending``, which still
carried run f12's figures; the rows now carry run f14's. Hold is met at every
corner in every mode (worst +0.014 ns, ``runs/signoff.csv``), so the slack row
no longer lists hold. ``record`` is N/A: the run wrote its 15 figures to
``runs/signoff.csv``, which is committed from the clone. ``lock`` is N/A in the
clone, which has no locked copy beside it; ``signoff lock`` passes in the
working repository.

Passed: design, bench, size, structure, placement, coverage (99.4% of lines,
98.5% of branches), antenna, grid, crossings, macros, equiv, parasitics,
corners, exceptions, constrained, sdc, power (119.4 mW at the workload),
gatesim (22 of 22, the BIST runs among them), routing (no fault, open or
short), mutants (90% all, 85% control), ir (1.195% worst rail), rtl, lvs
(25 of 25), drc (main and density rules, no marker) and goals.

Where the setup misses are, from the slow corner's ``sta.tsv``: 80 endpoints
from the calibrator's ``send_state`` register to the output FIFO, 37 from the
fringe timer's ``marker_stamped`` to its queue, and 3 in the butterfly. The
worst path runs through a nand3_1 (``_162856_``) on a net of about 780 um, 323
um of it on Metal5, with 188 fF and 2.54 ns of slew at sign-off; the next
gate's input, ``_162858_/A``, is also one of the slew misses.

Own scripts
-----------

.. code-block:: text

   power_sources: PASS, signoff/kakamega_ifp.toml matches
   scan_shift: PASS, 4 chains of 2130, 2129, 2129, 2129 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: FAIL, insertion delay 4.075 ns, skew 2.628 ns over 8362 pins
   utilization: FAIL, 58.19% against 53% +- 2 points
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 1.195% (1.494% at 1.25 times, limit 1.5%), 0 cells over

The IR maps ``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` (VDD 1.195%, VSS
1.062% worst) and the layout picture ``runs/kakamega_ifp_layout.png`` come
from this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f12
     - f14
   * - Setup WNS slow, func and mbist
     - -1.696 ns (450 endpoints, 152.5 ns)
     - -0.722 ns (120 endpoints, 25.5 ns)
   * - Hold WNS fast / typical
     - -0.066 ns (7) / met
     - met / met (worst +0.014 ns)
   * - Slew pins over, slow corner
     - 13
     - 4
   * - Capacitance pins over, slow corner (func / shift)
     - 1 / 2
     - 2 / 3
   * - Clock-pin slew, typical
     - 477 ps on 11 pins
     - 496 ps on 11 pins
   * - DRC markers counted (main and density rules)
     - 0
     - 0
   * - Power at the workload
     - 119.1 mW
     - 119.4 mW
   * - Drop at clock cells, 1.25 times the power
     - 1.491%
     - 1.494%
   * - Clock insertion / skew, slow
     - 4.082 / 2.638 ns
     - 4.075 / 2.628 ns
   * - Utilization
     - 57.73%
     - 58.19%

Open, by class: timing (setup at the slow corner on 120 endpoints; slew on 4
pins and capacitance on 2, 3 in shift), the clock tree (insertion, skew,
clock-pin slew on 11 pins), area (utilization), the deck's extra rules on this
GDS, and the ECO stage.

The flow's wire estimate
------------------------

The repairs on the global routes estimate wires with the platform's table of
resistance and capacitance per layer. ``scripts/rc_fit.py`` fits each layer's
capacitance to sign-off's extraction of a routed database of this chip (the
trial database of the setup repair, which run f14 reproduced step for step;
16,991 nets of at least 50 um):

.. code-block:: text

   layer         wire um   fit pF/um  flow pF/um      (slow corner, sign-off's 1.12 spread included)
   Metal2         698061  1.5639e-04  1.6912e-04
   Metal3        1094817  1.7603e-04  1.8283e-04
   Metal4         790827  1.5127e-04  1.6645e-04
   Metal5         452539  1.7010e-04  8.5743e-05
   TopMetal1       53674  1.3800e-04  0.0000e+00

Metal5 reads at half its capacitance, and TopMetal1 at none (its resistance is
0 too), so a long net on those layers looks nearly free to the repairs. The
worst net above read 109 fF on the global routes and 188 fF at sign-off. A
trial set the fitted values (fast corner 0.88/1.12 of the slow one, TopMetal1's
resistance from its sheet resistance) in the repair hook on the same global
routes. At the global-route estimate, setup repair then added 734 buffers and
resized 573 cells and left -0.183 ns (-0.993 ns with the platform's table),
and hold repair added 249 cells. Its detailed route converged more slowly
(16,713, 4,393, 3,514, 738 faults after the first four iterations, 180 after
the sixteenth; shorts and spacing on Metal4 against VDD near x 1,400 to
1,600 um, y 1,200 to 1,800 um) and was stopped there for want of time, so it
has no sign-off figure. The change is not in the flow.

A trial of a 1.0 ns slew limit for the repairs on the global routes (292
buffers and 135 resized cells in the slew step) stopped in the incremental
global route after the setup repair with GRT-0116 (congestion), and is not in
the flow either.
