Memory BIST on the final netlist of run f18
===========================================

Sign-off's ``gatesim`` check of run f18, the clean-checkout run of release
1.1 (``runs/f18_clean_signoff.rst``), ran every bench item on the final netlist
of the ECO database in Verilator, each with the all-ones seed and three
random seeds: 24 of 24 items passed. The memory BIST runs among them, read
from the logs in ``build/signoff/full/gatesim/final`` of run f18's clone
(48 logs, 12 bench runs with 4 seeds each, each ending ``BENCH PASS``);
edges count rising edges of ``clk`` from the start of the simulation, and
every seed gave the same edges and results.

.. list-table::
   :header-rows: 1

   * - Bench run
     - What it does
     - BIST runs, as the bench logged them
     - Pins checked
     - Result (4 seeds)
   * - ``test=bist_pass``
     - two BIST runs with no fault; the bench checks both pins low during a
       run and ``bist_pass`` high at its end
     - ended at edge 16,352, pass; started at edge 16,506 with both pins low,
       ended at edge 26,756, pass (10,250 cycles)
     - 8
     - BENCH PASS
   * - ``test=bist_fail``
     - a BIST run with a stuck data bit injected (``INJECT``), then a clean
       run
     - ended at edge 16,339, fail (``bist_fail`` 1, ``bist_pass`` 0); started
       at edge 16,486, ended at edge 26,736, pass (10,250 cycles)
     - 7
     - BENCH PASS
   * - ``test=bist_bridge``, ``bridge=u_ring``
     - bits 5 and 6 of ``u_ring``'s SRAM read as their AND in the bench's
       memory model (a wired-AND bridge, design review row R4)
     - ended at edge 10,288, fail (``bist_fail`` 1)
     - 3
     - BENCH PASS
   * - ``test=bist_mid``
     - a BIST run started in the middle of sustained traffic (25,911 link
       words)
     - ended at edge 73,354, pass; the link's output resumed and matched
       666 words in 7 packets
     - 2
     - BENCH PASS

Log lines of the first random seed:

.. code-block:: text

   run.test=bist_pass.seed1:   t=226726107 ps, clk edge 26756 (26749 after reset): BIST run ended, pass
   run.test=bist_fail.seed1:   t=138452449 ps, clk edge 16339 (16332 after reset): BIST run ended, fail
   run.test=bist_fail.seed1:   t=139318798 ps, clk edge 16441 (16434 after reset): bist_pass 0 bist_fail 1 as expected
   run.test=bist_fail.seed1:   t=226556627 ps, clk edge 26736 (26729 after reset): BIST run ended, pass
   run.test=bist_bridge,bridge=u_ring.seed1: t=87176275 ps, clk edge 10288 (10281 after reset): BIST run ended, fail
   run.test=bist_bridge,bridge=u_ring.seed1: t=88229052 ps, clk edge 10412 (10405 after reset): bist_pass 0 bist_fail 1 as expected
   run.test=bist_mid.seed1:    t=621597559 ps, clk edge 73354 (73347 after reset): BIST run ended, pass
   run.test=bist_mid.seed1:    case bist_mid: 666 words in 7 packets matched, 2 pin checks

Verilator does not model cell delays, so these runs show the BIST's
function on the release netlist, not its timing; the timing of the BIST paths is in
sign-off's mbist mode (run f18: met, +0.059 ns at the slow corner). The
edges, results and word counts are those of run f16's netlist
(``runs/b02_bist_release_netlist.rst``).
