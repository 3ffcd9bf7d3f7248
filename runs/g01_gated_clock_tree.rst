Run g01: gated RTL through the clock tree
=========================================

Run g01 takes the gated RTL of commit 820210a (117 clock gates, 111 of them
new) with the flow of commit 6c8cd52 (sized tree, small gates on one branch a
quarter) through synthesis, floorplan, placement and the clock tree, on 6
threads in a worktree of its own (``make cts``). It checks the flow with the
new gates before the release run, and it was stopped after the tree. Commit
36edb39 changes only how a part-select is written in ``packet_parser``, so
the same netlist is expected from it.

The floorplan keeps release 1.2's outline (die 2844 x 2852 um, core 2083.68
x 2090.34 um) and macro places. The generator expected 51.6% utilization
of the routed chip, and the floorplan check projected 51.8% from the
placed cells (48.7% placed), against 53% within 2 points. The check passed
every other item, the four scan chains of 2,228, 2,228, 2,228 and 2,227
flops among them.

.. code-block:: text

   clock_trunk: 2348 registers, 117 clock gates, 16 SRAM clock pins, 1 other cells on core_clk
   clock_trunk: clk_gates_0 on tap 0, 6 clock gates
   clock_trunk: clk_gates_1 on tap 1, 70 clock gates
   clock_trunk: clk_gates_3 on tap 3, 1 clock gates
   [WARNING FLW-0903] clock_trunk: clk_node_0_o drives 22 cells, over the fanout limit of 8
   clock_balance: 58 branches on the taps
   clock_balance: 0 leaf buffers put behind clock gates
   clock_balance: 63 leaf buffers added
   clock_balance: 82 buffers added for the fanout limit of 8
   clock_balance: round 1, middle of the latest branch 3.605 ns, 146 buffers added, 0.150 ns a buffer
   post_cts: 1947 hold cells added, 1947 in all

Forty gates have 40 registers or more in a quarter and head a branch on a
tap, as the FFT engine's datapath gate did before, and the other 77 hang on
a ``clk_gates_N`` buffer. The taps then drive 16 to 22 cells, which the
fanout split of the balancing script puts behind buffers of the tap's cell.
Every gate drove leaf buffers after the tree builder, so no
``clk_gate_leaf_N`` buffer was needed. The tree then reads as follows, with
placement parasitics at the slow corner (``scripts/clock_tree.tcl``) and at
the typical corner with the tool's default data activity
(``scripts/clock_power.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 RTL, sized tree (run c01's flow on commit 6ac8be6)
     - Gated RTL, run g01
   * - Insertion delay from the pad, slow, placement estimate
     - 3.287 ns
     - 3.606 ns
   * - Skew, slow, placement estimate
     - 0.458 ns
     - 0.524 ns
   * - Clock network, typical
     - 24.414 mW, 2,751 cells
     - 22.389 mW, 3,401 cells (120 gates)
   * - Slowest clock pin edge, typical
     - 71.9 ps
     - 84.8 ps
   * - Setup after the tree's repair, slow (WNS, TNS, endpoints)
     - not read
     - -0.314 ns, -12.181 ns, 138
   * - Hold after the tree's repair, slow
     - not read
     - +0.170 ns

The insertion delay misses 3.5 ns on the placement estimate by 0.106 ns. On
release 1.1 the same estimate read 3.163 ns for a tree that sign-off's
extraction put at 2.630 ns, so the release run decides it. The gates add
about 0.3 ns to the latest branch, and the balancing pads every other branch
to it. Release 1.1's tree database, read by the same script, gave -0.327 ns,
-12.252 ns and 139 endpoints of setup, in the same places: the calibrator's
divider units, the FFT bank write data and the butterfly's groups, which
the later stages of the flow closed in run f18. The worst path of run g01
runs from the divisor of divider unit 0 to its remainder, whose two gates sit
on branches that were padded by five and four buffers: the capture clock
arrives 0.47 ns before the launch clock.

Trials on run g01's placed database with ``flow/cts_trial.tcl`` compared the
threshold for a gate's own branch on a tap (``CLOCK_GATE_MIN_SINKS``): at 40
registers the tree gave 3.595 ns and 0.515 ns, at 200 registers 3.618 ns and
0.702 ns, because the branch of small gates then held gates with trees of
very different depth. The threshold stays at 40.

Not run on this database: the route, sign-off and the own checks. The
clock power above counts the tool's default activity behind each gate, not
the workload's.
