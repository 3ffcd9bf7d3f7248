ECO stage with slew buffers ahead of the reroute, on run f16's routes
=====================================================================

Run e06 runs the ECO stage of commit df1879c on run f16's router output
(``5_3_fillcell.odb`` of run f16's clone, the stage's input), then the final
stage and sign-off's antenna, parasitics, slack, electrical and clocks
checks, on 6 threads (``--only``, so no sign-off). It is a trial of one
stage, not a full run: the GDS, the views and the other checks were not made
from it.

Diagnosis on runs f16 and f17
-----------------------------

* Slew. Run f16's sign-off found one ``sg13g2_nand3_1`` net of the link's
  input word mux at 2.738 ns against 2.507 ns. The stage's extraction read
  it at 2.097 ns (84% of the limit) before the stage, under the repair's
  10% margin, and the stage's reroute of every signal net on its global
  routes lengthened it. Run f17 routed it the same way again. On the
  extracted parasitics the repair can resize but not buffer (RSZ-0075), and
  only nets already over a limit got a buffer. On f16's routes 110 pins
  read over 80% of their limit before the stage: nine more
  ``sg13g2_nand3_1`` and ``sg13g2_o21ai_1`` nets of the same mux and SRAM
  BIST data and enable pins (up to 90% of the macros' 0.595 ns).
* Antenna. Run f17's stage ended with one net over the antenna ratio after
  five repair rounds: the D pin of ``u_fftbank1.bist_data_odd_q`` (a Metal2
  ratio of 372 against 200). Each round inserted one diode, and all five
  were legalized 57 um from the pin, in the full rows above the SRAM, where
  they protect nothing.

Changes (commit df1879c)
------------------------

* ``isolate_slew`` puts a buffer (``sg13g2_buf_8``) beside the driver of
  every signal net with a pin over ``ECO_ISOLATE_SLEW`` (0.8) of its slew
  limit, read on the extraction before the repair, in place of only the
  nets over the limit. Pads, ports and macro drivers are left out as before.
* Before the stage's detailed route, ``repair_antennas -jumper_only`` with a
  30% ratio margin on the global routes (``ECO_ANTENNA_MARGIN``). It found
  5 wires over the ratios less the margin and could place no jumper on
  them, so it changed nothing in this trial; it stays as the trial ran it.

.. code-block:: text

   eco: before 5 setup and 0 hold misses, 27 slew and 25 capacitance misses
   eco: 53 nets with a pin over 80.0% of its slew limit (20000 pins read)
   eco: 28 slew buffers inserted
   eco: 12 isolating buffers inserted
   eco: 68 cells added or resized
   eco: 167 changed nets, 2242 nets with extension points and 74054 other nets to route again
   [INFO GRT-0012] Found 5 antenna violations.
   [INFO GRT-0302] Inserted 0 jumpers for 0 nets.
   [INFO ANT-0002] Found 7 net violations.          (first detailed route)
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO ANT-0002] Found 0 net violations.          (after one round)
   eco: after 0 setup and 0 hold misses, 25 slew and 25 capacitance misses

The 25 slew and capacitance misses after the stage are the output pads'
pins into the board's 10 pF, which sign-off judges against the pads' delay
tables. The stage took 59 minutes (22:01 to 23:00) and the router ended
without a fault.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  electrical   28 of 28 items passed, 278 s
   PASS  slack        60 of 60 items passed, 279 s
   PASS  clocks       21 of 21 items passed, 535 s
   figures: period_ns=8.474 setup_slack_ns=0.059313 hold_slack_ns=0.044635
   SIGNOFF PARTIAL eco6 (not signed off): 5 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f16 (ECO of commit 860415e)
     - Run f17 (ECO of 6812777, stage report)
     - Run e06 (this trial)
   * - Setup, slow
     - -0.131 ns, 1 endpoint
     - +0.054 ns
     - +0.059 ns
   * - Hold
     - +0.044 ns
     - +0.045 ns
     - +0.045 ns
   * - Slew off the pads
     - 2 pins over
     - the same 2 pins over
     - none over
   * - Antenna
     - pass
     - 1 net over
     - pass

A weakness stays: a diode that the repair cannot legalize near its pin
still protects nothing, and nothing in the stage moves cells to make room;
here the rerouted wires needed only diodes that found room.
