Clock trunk, taps and clock gate copies
=======================================

The clock of Kakamega-IFP is now built in two parts. Before the tree builder
runs, ``flow/clock_trunk.tcl`` (``PRE_CTS_TCL``) places a trunk of
``sg13g2_buf_16`` from the ``clk`` pad up the west column and across the
middle band to the middle of the core, and an H-tree of two levels from there
to four taps at the middles of the core's quarters. Each tap drives a buffer
for the ungated registers of its quarter, a buffer for each SRAM there, and a
copy of each clock gate that has at least 40 of its registers there. The tree
builder then builds only the trees below those cells, from the ``-clk_nets``
list that the script appends to ``CTS_ARGS``. After the constraints are read
again, ``flow/clock_balance.tcl`` (sourced by ``flow/post_cts.tcl``) splits
leaf nets with a slow edge and pads the early branches with ``sg13g2_buf_4``
until their middles line up. Every position comes from the database, so the
scripts need no change when the core grows.

Cause and fix
-------------

The four causes found in the clock tree trials on the frozen RTL are met as
follows.

* The FFT engine's datapath clock gate hung about 1.4 ns from the pad with 13
  to 14 levels below it. The gate is now copied to each tap that holds enough
  of its 2,927 registers (1,542, 937 and 448), and each copy sits on the tap
  itself, level with the tap's register buffer. The RTL is unchanged: the
  copies share the gate's enable and test enable.
* The SRAMs were clocked about 2 ns before the registers by the macro tree.
  Each SRAM now has a buffer of its own on its tap, padded like every branch,
  and its clock pins arrive 2.686 to 2.813 ns after the pad, inside the
  registers' 2.602 to 2.945 ns.
* The ungated registers alone spread over 0.8 ns. They now sit below four
  taps of equal trunk delay, and each local tree is balanced by the tree
  builder and then against the others by padding.
* The stock tree had about 17 levels of ``sg13g2_buf_16`` at a buffer every
  100 um. The trunk has 3 buffers about 500 um apart, the H-tree 3 more and a
  buffer at each tap, and the local trees have a buffer every 300 um.

Trials
------

Each trial built the tree on run f14's placed database with the slow corner's
views and was judged with placement parasitics, from the pad's input as in
``scripts/clock_tree.tcl``:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/pd NUM_CORES=4 \
     run RUN_SCRIPT=$PWD/flow/cts_trial.tcl CTS_TRIAL_PRE=$PWD/flow/clock_trunk.tcl \
     CTS_TRIAL_BALANCE=1 CTS_TRIAL_OUT=trial.odb CLOCK_HTREE_LEVELS=2
   CLOCK_ODB=trial.odb openroad -exit -no_init scripts/clock_branches.tcl

Trials 1 to 9 ran a working copy of the trial script that did what
``flow/cts_trial.tcl`` now does. In trials 1 to 5 each SRAM buffer was a sink
of its tap's register tree and the tap buffers were ``sg13g2_buf_4``. From
trial 7 on, the SRAM buffers hang on the tap itself and the tap buffers are
``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps
     - Trunk step (um)
     - Local buffer distance (um)
     - Branches padded
     - Insertion (ns)
     - Skew (ns)
   * - 1
     - 16
     - 400
     - 100
     - no
     - 3.541
     - 0.757
   * - 2
     - 16
     - 800
     - 100
     - no
     - 3.349
     - 0.757
   * - 3
     - 16, trial 2 with ``-sink_clustering_levels 2``
     - 800
     - 100
     - no
     - 3.349
     - 0.757
   * - 4
     - 16
     - 500
     - 300
     - no
     - 3.138
     - 0.656
   * - 5
     - 16
     - 500
     - 100
     - no
     - 3.239
     - 0.757
   * - 7
     - 16
     - 600
     - 300
     - no
     - 3.145
     - 0.827
   * - 8
     - 16
     - 600
     - 600
     - no
     - 3.231
     - 0.913
   * - 9
     - 16
     - 500
     - 300
     - yes
     - 3.093
     - 0.352
   * - 10
     - 32
     - 500
     - 300
     - yes
     - 3.282
     - 0.313
   * - 11
     - 8
     - 500
     - 300
     - yes
     - 2.992
     - 0.350
   * - 12
     - 4
     - 500
     - 300
     - yes
     - 2.904
     - 0.306
   * - 13
     - 2
     - 500
     - 300
     - yes
     - 3.213
     - 0.492
   * - 14
     - 4, leaf nets split
     - 500
     - 300
     - yes
     - 2.942
     - 0.343

Trial 6 padded each branch to the latest pin, with a buffer wherever a branch
was 0.6 buffer short. Each round then raised the latest arrival by the
overshoot, so the rule now aims at the middle of the latest branch and adds a
buffer only for at least half a buffer of shortfall. Without padding the small
branches ended up to 0.75 ns early. With 16 taps the pad, trunk and H-tree
alone took 2.15 to 2.4 ns (trials 1 and 7), and with four taps about 1.7 ns.
With four taps the tree builder left a leaf net with sinks from y = 1720 to
2362 um beside the FFT bank, whose clock pins saw 130 ps at the typical corner
in trial 12. The split of such leaves in trial 14 brought the worst clock pin
to 72 ps for 0.04 ns more skew.

Clock tree stage
----------------

The flow's stage was run once on the committed scripts, on run f14's
placement:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/pd NUM_CORES=4 OR_SEED=1 do-cts
   CLOCK_ODB=build/pd/results/ihp-sg13g2/kakamega_ifp/base/4_cts.odb openroad -exit -no_init scripts/clock_tree.tcl
   CLOCK_ODB=... CLOCK_CORNER=typ openroad -exit -no_init scripts/clock_branches.tcl

Lines from ``4_1_cts.log`` and from the check:

.. code-block:: text

   clock_trunk: trunk of 3 buffers from the pad to 1229.76 1534.68 um
   clock_trunk: H-tree of 2 levels, 4 taps
   clock_trunk: 3 clock gate copies added
   clock_trunk: 14 nets for clock_tree_synthesis
   clock_balance: 15 leaf buffers added
   clock_balance: round 1, middle of the latest branch 3.028 ns, 29 buffers added, 0.150 ns a buffer
   clock_balance: 58 buffers added
   post_cts: 959 hold cells added, 959 in all
   worst slack max -2.765
   tns max -47.618
   worst slack min 0.137
   clock_tree: SRAM clock pins from 2.686 to 2.813 ns
   clock_tree: PASS, insertion delay 2.945 ns, skew 0.343 ns over 8362 pins

Arrivals at the slow corner by branch, from the pad's input. The head is the
arrival at the branch's own cell, after its padding:

.. code-block:: text

   branch                                                       pins    head     min     max  spread
   clk_sram_u_core_u_calcold_u_macro                               2   2.676   2.813   2.813   0.000
   clk_sram_u_core_u_calhot_u_macro                                2   2.548   2.686   2.686   0.000
   clk_sram_u_core_u_coef_u_macro                                  2   2.557   2.696   2.696   0.000
   clk_sram_u_core_u_fftbank0_u_macro                              2   2.622   2.761   2.761   0.000
   clk_sram_u_core_u_fftbank1_u_macro                              2   2.592   2.737   2.737   0.000
   clk_sram_u_core_u_ifg0_u_macro                                  2   2.637   2.775   2.775   0.000
   clk_sram_u_core_u_ifg1_u_macro                                  2   2.607   2.747   2.747   0.000
   clk_sram_u_core_u_ring_u_macro                                  2   2.634   2.772   2.772   0.000
   clk_tap_0                                                    2087   1.760   2.606   2.813   0.207
   clk_tap_1                                                    2021   1.887   2.706   2.909   0.202
   clk_tap_2                                                     155   1.942   2.667   2.943   0.276
   clk_tap_3                                                     339   1.882   2.635   2.945   0.310
   u_core.u_fft_engine.u_datapath_gate.u_cell                   1542   1.702   2.664   2.854   0.190
   u_core.u_fft_engine.u_datapath_gate.u_cell_tap1               448   1.899   2.621   2.814   0.193
   u_core.u_fft_engine.u_datapath_gate.u_cell_tap2               937   1.745   2.602   2.865   0.264
   u_core.u_mbist.u_clock_gate.u_cell                             45   2.230   2.788   2.796   0.008
   u_core.u_resampler.g_lane\[0\].u_clock_gate.u_cell            145   1.833   2.668   2.820   0.152
   u_core.u_resampler.g_lane\[0\].u_clock_gate.u_cell_tap2        48   2.154   2.785   2.801   0.016
   u_core.u_resampler.g_lane\[1\].u_clock_gate.u_cell            193   1.812   2.636   2.799   0.163
   u_core.u_resampler.g_lane\[2\].u_clock_gate.u_cell            193   2.005   2.781   2.910   0.129
   u_core.u_resampler.g_lane\[3\].u_clock_gate.u_cell            193   1.984   2.754   2.873   0.119
   clock_branches: all pins 2.602 to 2.945 ns, skew 0.343 ns

The tap buffers are ``clk_tap_0`` to ``clk_tap_3`` at the south-west,
south-east, north-west and north-east quarters. The link clock mux hangs on
tap 0 unpadded, since its registers run on ``in_clk`` in function.

``runs/r04_clock_tree.png`` shows the trunk and H-tree of this stage run on
the floorplan: wires in red from each trunk cell to its loads, tap cells in
green, tap buffers in blue, clock gates in orange, SRAM buffers in purple and
padding buffers in grey, with the SRAMs shaded. It is drawn by
``flow/clock_image.tcl`` and ``flow/clock_image.py`` from ``4_cts.odb``:

.. code-block:: text

   CLOCK_ODB=.../4_cts.odb CLOCK_IMAGE_DATA=clock_image.txt openroad -exit -no_init flow/clock_image.tcl
   $PYTHON_EXE flow/clock_image.py clock_image.txt runs/r04_clock_tree.png 400

SRAMs ahead of the registers
----------------------------

``CLOCK_SRAM_ADVANCE`` aims the SRAM branches that much ahead of the middle of
the others. It is 0 in the flow. Two further runs of the stage, in the flow
variant ``sram_early`` with the same placement, show what an advance buys:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/pd \
     FLOW_VARIANT=sram_early NUM_CORES=4 OR_SEED=1 CLOCK_SRAM_ADVANCE=0.15 do-cts

.. list-table::
   :header-rows: 1

   * - Advance
     - SRAM clock pins
     - Skew
     - Hold cells (at SRAM inputs)
     - Worst hold after repair
   * - 0
     - 2.686 to 2.813 ns
     - 0.343 ns
     - 959 (412)
     - 0.137 ns
   * - 0.15 ns
     - 2.552 to 2.644 ns
     - 0.393 ns
     - 864 (357)
     - 0.144 ns
   * - 0.25 ns
     - 2.430 to 2.557 ns
     - 0.515 ns
     - 807 (332)
     - 0.146 ns

Setup after repair was -2.765 ns in all three, and the insertion delay 2.945
ns. An advance of 0.15 ns keeps the skew under 0.45 ns, which leaves 0.15 ns
of the specification's 0.6 ns for routing.

Before and after
----------------

Both columns are the clock tree stage on run f14's placement, with placement
parasitics unless the row says otherwise. The stage figures come from each
run's ``4_1_cts.log``, where both corners are loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f14
     - This record
   * - Insertion delay, slow corner
     - 4.396 ns (4.075 ns on the sign-off extraction)
     - 2.945 ns
   * - Skew, slow corner
     - 2.566 ns (2.628 ns on the sign-off extraction)
     - 0.343 ns
   * - SRAM clock pins, slow corner
     - 1.829 to 2.028 ns
     - 2.686 to 2.813 ns
   * - Skew, typical and fast corners
     - 1.828 / 1.406 ns
     - 0.277 / 0.241 ns
   * - Worst clock-pin slew, typical corner
     - 739.1 ps (496 ps at sign-off)
     - 72.0 ps
   * - Hold cells after the tree
     - 897 (68 at SRAM inputs)
     - 959 (412 at SRAM inputs)
   * - Setup after repair, worst / total
     - -3.135 / -54.253 ns
     - -2.765 / -47.618 ns
   * - Hold after repair, worst
     - 0.150 ns
     - 0.137 ns

Open and unchecked
------------------

* The tree is not routed and not signed off, so neither figure is known on
  the sign-off extraction. Run f14's tree read 0.3 ns less insertion there
  than with placement parasitics.
* The trunk and H-tree nets carry no non-default rule and no layer setting.
  The tree is still built with ``-apply_ndr none``, and the router chooses
  their layers. Placement parasitics give them the clock wire's resistance.
* Hold cells rose from 897 to 959 with the SRAMs balanced. The register
  paths need 547 against 829, but the SRAM inputs need 412 against 68,
  because the SRAMs no longer run 2 ns ahead of the registers that feed them.
  On one such path, into ``u_coef`` at ``A_DIN[21]``, the SRAM's hold time was
  0.373 ns at the fast corner. The SRAM advance above trades part of this for
  skew.
* The worst hold slack after repair is 0.137 ns, short of the 0.15 ns margin.
* The clock gate copies have not been through sign-off's equivalence, scan
  or LVS checks.
* The scripts were run on this core outline alone. On the coming
  1699 x 2540 um core the first H-tree branches grow to 635 um, still below
  the 700 um at which a repeater is added.
