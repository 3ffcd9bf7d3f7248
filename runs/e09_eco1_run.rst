Run e09: ECO 1 on release 1.1's final database (release 1.2)
============================================================

``make -o build/pd/stamps/base/final.done signoff-eco1 JOBS=8`` in the
repository, on run f20's final database (release 1.1 rebuilt on a new
machine, SIGNOFF PASS). The ECO's steps ran at commits 49c6b33 and d45bce9
(cone copy to route) and 50c5e76 (antenna stage onwards, after the first
try of the antenna stage stopped, see below). Not a clean-checkout run: the
single clean-checkout ``make signoff`` of both releases was not run.

What changed since run e08 (design review rows E6 to E8)
--------------------------------------------------------

* New registers are named with the database's escaped brackets (E6).
* New cells are pulled toward their nets before legalizing, and a setup
  repair of the new cells and nets follows the buffering, on placement
  estimates (E7). A start cell that it resizes is legalized with the new
  cells and its nets are routed again.
* The diode nets' route has six rounds; a dont_touch mark comes off a net
  over an antenna ratio for its diode (E8).

Steps
-----

* Cone copy: 1,350 cells added (159 registers), 568 removed, 45 inputs
  reconnected, 888 nets reused; 19,983 register, macro and pad inputs
  compared after the patch, 0 differ (as run e08).
* Placement: 1,350 new cells on 1,895 nets pulled toward their nets in 60
  rounds, 288 um moved on average, last round's shift 2.3 um; 181,295 fill
  cells taken out; 19 new flops on free leaf sinks, 18 new leaf buffers, 20
  scan-enable buffers; chains of 2,228, 2,228, 2,228 and 2,227 flops (240
  handed west).
* Buffering, on placement estimates: 116 setup misses before, 33 after 195
  buffers (``repair_design``); the setup repair then resized 9 cells (8 new,
  one start cell, ``_165006_`` from ``sg13g2_nand2_1`` to ``nand2_2``) and
  added one buffer, leaving 18 misses, all on the output link group
  (``out_data``, ``out_valid``, ``out_last``), held cells and nets that the
  estimate reads 3.66 ns short. The flow's own final report reads the same
  group on release 1.1 at -3.61 ns (worst slack of ``6_report``), which
  sign-off passes; sign-off times that group with the forwarded clock. The
  clock group's worst on estimates: -2.122 ns with run e08's placement,
  -0.521 ns with the pull, met after the setup repair.
* Route: 2,474 listed nets; four rounds of 2,474, 2,999, 3,062 and 3,072
  nets (1,976, 70, 16 and 0 faults; 1,096, 878, 1,063 and 880 s of
  detailed route); 598 held nets taken in, one a clock trunk net
  (``clk_node_1_o``); 0 held nets changed, 0 open nets, 6 antenna nets;
  70.4 min on 8 threads.
* Antennas: the first try stopped (ODB-0373: a diode cannot join the
  dont_touch net ``clk_node_1_o``), fixed in 50c5e76; then 6 diodes on 6
  nets (two of them dont_touch: ``clk_node_1_o`` and
  ``u_core.u_fft_engine.twiddle[21]``), and their route of 8 nets in three
  rounds (1, 1, 0 faults): 0 faults, 0 antenna nets, 9.5 min.
* Fill: 180,020 fill cells placed.
