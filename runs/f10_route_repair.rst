Repair at global route
======================

Run f10 took the frozen RTL (88db3ef) through the flow of commit 5dfdbd8,
which added repair of slew, capacitance and timing at global route after run
f09 had lost 3.2 ns on one net that detoured round the east macro stack.
Synthesis, floorplan and placement repeated run f09 exactly (placed setup
+0.010 ns, 897 hold cells after the tree).

The tree, judged alone at the slow corner with placement parasitics, left
setup at -0.561 ns. At global route, the repair found 620 failing endpoints in
the flow's two-corner session and ended with 24, all of them link outputs that
the mixed ``out_clk`` latency of that session shows at about -3.1 ns:

.. code-block:: text

   repair_timing -setup_margin 0.0 -hold_margin 0.15 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 620 endpoints with setup violations.
       final |      75 |     571 |      586 |      0 |   300 |    +0.3% |   -3.089 |      -56.1 |      -53.7 |     24 | out_data[8]
   Took 655 seconds

Read alone at the slow corner on the global routes, setup was -0.636 ns
(TNS -112 ns), on the FFT butterfly's adder chains behind the datapath clock
gate.

Detailed routing did not converge. After 20 iterations 105 shorts and spacing
faults remained, all between x = 1500 and 1600 um over the SRAMs
``u_ifg1`` and ``u_fftbank1``, on Metal4 and TopMetal1, between signal wires
and the SRAMs' upright VDD and VSS pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 158.   (iteration 10)
   [INFO DRT-0199]   Number of violations = 112.   (iteration 12)
   [INFO DRT-0199]   Number of violations = 105.   (iterations 15 to 20)
   Short | srcs: net:u_core.u_fft_engine.band_q\[5\] net:VSS
   Short | srcs: net:net17305 inst:u_core.u_ifg1.u_macro

The run was stopped. A side run from the same tree with a global-routing
region adjustment of 1.0 on Metal4 over every SRAM gave the same Metal4
resources, the same wire length (5,107,024 um) and the same 15,460 faults in
the first routing pass, so the adjustment had no effect, and it was stopped
too. Run f09, without repair at global route, had routed clean on the same
placement. Run f11 therefore skips that repair and repairs the routed
database in a scripted ECO stage instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - f09
     - f10
   * - Placed setup WNS, slow, ideal clocks
     - +0.010 ns
     - +0.010 ns
   * - Hold cells after the tree
     - 897
     - 897
   * - Repair at global route
     - none
     - 586 buffers, 571 resized
   * - Setup WNS on the global routes, slow alone
     - not measured
     - -0.636 ns
   * - Detailed route faults
     - 0
     - 105 after 20 iterations (stopped)
