Run e10: ECO 1 with the fixes of design review E9 and E10, partial sign-off
==========================================================================

``make -o build/pd/stamps/base/final.done eco1-gds`` in the repository at
commit 111b94b, on run f20's final database, from the placement step on
(the cone copy and synthesis of run e09 stand, as their inputs did not
change); then ``signoff run signoff/kakamega_ifp_eco1.toml --only
frozen,gatesim,equiv,routing,antenna,parasitics,slack,electrical,power,goals``
on its final database. Not a whole sign-off: lvs, drc, rtl, the own checks
and the views were not run on this build in this session, so release 1.2
is not signed off by it.

Steps
-----

* Placement: the same pull of the new cells as run e09; 722 of the 1,192
  clock leaves trace to the clock pad (the core clock) and take new flops,
  470 leaves of gated or other clocks are left out; 9 new flops on free
  leaf sinks, 19 new leaf buffers. Every one of the 159 new flops traces to
  ``u_pad_clk`` on the buffered and on the final database (run e09's final
  database: 88 to the FFT engine's datapath clock gate).
* Buffering: as run e09 (195 buffers, one start cell resized, one buffer
  added by the setup repair); ``net19224``, left with one pin by the chain
  stitching, lost its wires.
* Route: 2,459 listed nets; four rounds of 2,459, 3,005, 3,070 and 3,081
  nets (2,098, 80, 19 and 0 faults; 1,530, 863, 721 and 944 s of detailed
  route, the first beside run e09's sign-off); 622 held nets taken in; 0 held
  nets changed, 0 open nets, 7 antenna nets; 72.1 min on 8 threads.
* Antennas: 8 diodes on 7 nets (dont_touch taken off ``clk_node_1_o`` and
  ``u_core.u_fft_engine.twiddle[21]`` for theirs); their route of 8 nets in
  two rounds (1, 0 faults) left 0 router faults and 1 net over an antenna
  ratio by the route's own check.
* Fill: 180,008 fill cells. ``frozen_table.py --check``: PASS with the
  committed table.

Partial sign-off
----------------

``signoff run ... --only frozen,gatesim,equiv,routing,antenna,parasitics,slack,electrical,power,goals
--out build/signoff/eco1_e10`` (8 jobs), 00:39 to 00:56:

* Pass on their own items: frozen (7 of 7), electrical (28 of 28),
  parasitics (3 of 3), gatesim (every run on the final and the synthesized
  netlist; the 25th item is the stale pending row of run e09), equiv (the
  same), power (120.10 mW; the same), routing (0 router violations, no
  short; the same). So the fixes of design review E9 and E10 hold on this
  build.
* slack: setup -0.397 ns at the slow corner in func and mbist on 10 of
  18,978 endpoints (1.971 ns in all), worst ``u_core.u_link_tx.status_word[1]``
  to ``u_core.u_link_tx.stage_data[12]``: the word select's decode drives
  the field multiplexers through 11 levels of ``buf_1`` and ``buf_2``, the
  release's fanout buffers (``fanout10685``, ``fanout10687``) interleaved
  with the ECO's. Hold +0.040 ns.
* antenna: ``clk_node_1_o`` on Metal4 at ``clk_pad_2517464/A``, ratio
  200.60 against 200.00: the clock trunk net that the route took in (named
  in a router fault) kept a ratio over the limit after its diode.
* goals: ``cells_added`` 1,585, ``cells_moved`` 0, ``nets_rerouted`` 3,611
  pass; the goal on ``bench_cycles_per_point`` could not be judged, as the
  bench was not in the run (an error of this partial run, not of the
  design).
* Not run on this build: lock, design, bench, coverage, mutants, size,
  structure, crossings, placement, grid, macros, ir, rtl, corners, clocks,
  constrained, sdc, exceptions, lvs, drc, record, the own checks and the
  views check.

Release 1.2 is not signed off.
