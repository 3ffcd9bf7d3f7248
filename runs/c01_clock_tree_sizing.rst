Run c01: clock tree sizing trials
=================================

Release 1.1's tree is built of ``sg13g2_buf_16`` from the trunk down to the
leaves: 1,192 leaf buffers that drive at most 8 flops within 60 um, 517
branch buffers and 161 dummy loads of that size. The tree builder's log of
release 1.1 (run f20's ``4_1_cts.log``) names the cause:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16

The flow gave ``clock_tree_synthesis`` no buffer list, so the tool inferred
one, and its automatic selection takes the strongest buffer for the root,
the sink clusters and the branches. The fix names the list
(``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``), the root buffer
(``sg13g2_buf_8``) and the sink cluster buffer (``sg13g2_buf_4``) in
``flow/cts.mk``. The trunk, H-tree and tap buffers of ``flow/clock_trunk.tcl``
stay ``sg13g2_buf_16``, since they drive the long trunk wires, and the SRAM
clock buffers were ``sg13g2_buf_4`` already. The dummy loads follow the
buffers they balance, since the tool picks each from the list by the load it
must add. ``flow/sram_clock_buffers.tcl``, which put a ``sg13g2_buf_16`` at
each SRAM and which no stage sourced any more, was removed.

Both trials build the tree with ``flow/cts_trial.tcl`` on release 1.1's
placed database (run f20, the same as run f18's) with the trunk script
before and the balancing script after the tree, on 4 threads:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<trial folder> \
     NUM_CORES=4 OR_SEED=1 run RUN_SCRIPT=$PWD/flow/cts_trial.tcl \
     CTS_TRIAL_PRE=$PWD/flow/clock_trunk.tcl CTS_TRIAL_BALANCE=1 CTS_TRIAL_ARGS="..." CTS_TRIAL_OUT=X.odb
   CLOCK_ODB=X.odb openroad -exit -no_init scripts/clock_power.tcl
   CLOCK_ODB=X.odb openroad -exit -no_init scripts/clock_tree.tcl

``scripts/clock_power.tcl`` sums the power of every cell that drives a clock
net, and of the dummy loads, at the typical corner with the functional
clocks propagated and parasitics estimated from placement, by role and
cell. It fails when it finds no clock cell or when the timer does not find
each one. ``scripts/clock_tree.tcl`` is the own insertion and skew check at
the slow corner. Trial A has the flow's arguments as they were and trial B
adds ``-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf
sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``. Neither trial has the
timing repair that follows the tree in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial A (as built)
     - Trial B (sized)
   * - Leaf buffers
     - 1,192 ``buf_16``, 23.961 mW
     - 1,192 ``buf_4``, 11.033 mW
   * - Branch buffers
     - 517 ``buf_16``, 15.514 mW
     - 517 ``buf_8``, 8.303 mW
   * - Dummy loads
     - 204 ``buf_16``, 108 ``buf_8`` and 596 smaller, 3.933 mW
     - 108 ``buf_8``, 130 ``buf_4``, 19 ``buf_2`` and 654 inverters, 1.625 mW
   * - Fanout splits
     - 22 ``buf_16``, 1.103 mW
     - 22 ``buf_8``, 0.630 mW
   * - Trunk, H-tree, taps
     - 15 ``buf_16``, 0.568 mW
     - 15 ``buf_16``, 0.561 mW
   * - Clock network, typical
     - 45.849 mW (2,760 cells)
     - 22.912 mW (2,771 cells)
   * - Slowest clock pin edge, typical
     - 74.0 ps
     - 65.1 ps
   * - Leaf splits for a slow edge (over 0.1 ns at slow)
     - 21
     - 26
   * - Insertion delay from the pad, slow
     - 3.163 ns
     - 3.266 ns
   * - Skew, slow
     - 0.431 ns
     - 0.510 ns

The sized tree takes half the clock network's power, 22.9 mW less at the
typical corner, for 0.10 ns more insertion delay and 0.08 ns more skew on
the placement estimate. Release 1.1's sign-off extraction gave 2.630 ns and
0.368 ns on a tree whose placement estimate read as trial A does, so the
estimate here is the pessimistic side. The slowest clock pin edge stays far
under the specification's 150 ps.

Not done in this run: the timing repair after the tree, routing and sign-off
of the sized tree, and any check of hold at the fast corner, which the
sized tree's later edges move. They follow in the release's flow runs.
