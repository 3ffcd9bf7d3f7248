Second pass on the frozen RTL
=============================

Run f08 showed three faults of the flow itself: a VDD to VSS short where a
pad strap abutted a TopMetal2 stripe of the other net, the 56 signal ports on
the TopMetal2 of their bond pads, and slew misses up to 2.48 ns on SRAM BIST
nets whose rebuffer cells the chain removal had taken out. This pass takes the
frozen RTL (88db3ef) with these changes:

* ``flow/pad_straps.tcl`` widens each candidate strap by the layer's spacing
  before it checks for the other net, so an abutting strap counts as a clash.
* ``flow/pad_ports.tcl`` moves every signal port to the TopMetal1 square of
  its bond pad.
* ``repair_design`` runs after each removal of rebuffer chains, at placement
  and after the tree, with 20% slew and 40% capacitance margins.
* The hold margin is 0.15 ns.

The die grew to 2460 x 3074 um with the netlist. Placement met setup:

.. code-block:: text

   rebuffer_chains: 151 rebuffer cells in chains
   worst slack max 0.010
   tns max 0.000
   post_cts: 897 hold cells added, 897 in all

.. list-table::
   :header-rows: 1

   * - Figure
     - f08
     - f09
   * - Placed setup WNS, slow, ideal clocks
     - -0.881 ns
     - +0.010 ns
   * - Hold cells after the tree
     - 225
     - 897
   * - Hold WNS after the tree, flow
     - +0.051 ns
     - +0.150 ns
   * - Global route overflow
     - 0 (13.95%)
     - 0 (14.42%)
   * - Detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - Detailed route time
     - 53 min on 8 threads
     - 49 min on 6 threads
   * - Utilization, final
     - 57.3%
     - 58%
   * - Routed setup WNS, slow, flow extraction
     - -0.568 ns
     - -3.230 ns
   * - Output link setup, slow alone
     - +1.985 ns
     - +2.142 ns
   * - Input link hold, fast alone
     - +1.821 ns
     - +1.796 ns

The routed setup got worse. The worst path runs through one ``sg13g2_nor3_1``
in the FFT engine's address logic, which placement put 390 um north of its
load across the east macro stack. Placement estimated the net short, but the
route went round the SRAMs, and the flow skipped repair at global route:

.. code-block:: text

   _153499_/Y                              2.51    4.62   -2.11 (VIOLATED)
      3.852   11.597 ^ _153499_/Y (sg13g2_nor3_1)
     -3.230   slack (VIOLATED)

The next pass repairs slew and timing on the global routes
(``SKIP_INCREMENTAL_REPAIR = 0``). Its time at global route is the price.

The first GDS of this pass was stopped. Its seal ring had been drawn turned by
90 degrees in run f08 as well, because the kit's seal ring cell takes its width
along y: on the 2460 x 3066 um die it ran from x = 32 to 3034 um and crossed
the core at y = 2425 um. ``flow/flow.mk`` now gives the die height as the
width. Sign-off was not run on this pass.
