Run e08: ECO 1 on release 1.1's final database (release 1.2), SIGNOFF FAIL
==========================================================================

``make -o build/pd/stamps/base/final.done signoff-eco1 JOBS=8`` in the
repository at commit ecb37fe (route stage) and 4b70c16, on run f19's final
database. Not a clean-checkout run: the single clean-checkout ``make
signoff`` of both releases was not run in this session.

* Cone copy: 1,350 cells added (159 registers), 568 removed, 45 inputs
  reconnected; 19,983 inputs compared after the patch, 0 differ.
* Placement: 19 new flops on free leaf sinks, 18 new leaf buffers, 20
  scan-enable buffers; chains 2,228, 2,228, 2,228, 2,227 (240 flops handed
  west). Buffering: 199 buffers; on estimates 103 setup misses before, 32
  after.
* Route: 2,468 listed nets, 4 rounds (2,378, 56, 5, 0 faults), 2,925 nets
  routed, 0 held nets changed, 12 antenna nets; 18 diodes and a route of 41
  nets that kept 4 router faults.
* Sign-off figures: cells_added 1,587, cells_removed 568, cells_moved 0,
  cells_resized 0, nets_rerouted 3,466; setup -3.780 ns (release 1.1:
  +0.059), hold +0.046 ns (release 1.1: +0.045).
* Sign-off: ``SIGNOFF FAIL kakamega_ifp_eco1: 23 passed; failed: frozen,
  routing, power, ir, lvs, parasitics, slack, record``; the misses are in
  ``signoff/pending``. frozen failed on except names that match no change;
  the table generator now lists only removed cells, new registers and new
  leaf buffers (re-run not finished).
* Own checks: scan_shift PASS (2228, 2228, 2228, 2227); clock_tree PASS
  (2.709 ns, skew 0.399 ns); utilization PASS (53.35%); reset_x PASS on the
  patched RTL; read_views PASS (12 views); ir_clock FAIL (no IR result, as
  sign-off's power run stopped).

Release 1.2 is not signed off.
