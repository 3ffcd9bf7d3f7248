Placement in CI at the RTL freeze
=================================

CI ran ``.ci/run`` on a clean clone of commit ``f55576b`` (the RTL of the
freeze, ``88db3ef``, with the ``global_connect`` after placement repair), with
an empty home folder and eight threads. The whole script took 35 minutes:
model tests, the case check, the bench, mutants and coverage, then synthesis,
floorplan and placement, the placed-database guard, the floorplan check and
the early sign-off run.

Placed timing at the slow corner, with scan flops, clock gates, 5% derates,
0.25 ns of setup uncertainty and ideal clocks, after the setup repair that
follows detailed placement:

.. code-block:: text

   corner slow
   worst slack max 0.002
   tns max 0.000
   u_core.u_fft_engine.u_butterfly.group[3][29]$_DFF_P_/D   7.817   7.815   0.002 (MET)
   u_core.u_fft_engine.u_calibrator.remainder[2][31]$_DFFE_PP_/D   7.883   7.844   0.039 (MET)
   out_data[0] (output)   15.698   15.396   0.302 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - f06 (commit 702a272)
     - this run (commit f55576b)
   * - Setup WNS, slow corner
     - -0.881 ns
     - +0.002 ns
   * - Setup TNS, slow corner
     - -22.044 ns
     - 0
   * - Hold WNS, fast corner, ideal clocks
     - -0.710 ns
     - -0.296 ns (repaired after the tree)
   * - Utilization
     - 55%
     - 54.7%
   * - Supply pins on no net
     - 13,810 (found later by the guard)
     - 0

The RTL differs from f06 only by the resampler's own flush register, so most
of the gain is placement: the setup repair finds a different solution from
one placement to the next, and the calibrator's 49-bit divider step stays
within a few tenths of a nanosecond of the period. A carry-select form of that
step (commit ``c9f479c``) read -3.28 ns in the placement of ``1b1b288``,
because synthesis folded the two upper halves back into one chain, and was
reverted. A non-restoring step, which moves the add-or-subtract choice ahead
of the adder, passed the bench and the mutants but was not placed to
completion and is not in the RTL.
