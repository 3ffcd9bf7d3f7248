Clock tree trials on the frozen RTL
===================================

The tree of runs f07 to f09 clocks the registers at up to 4.4 ns from the
``clk`` pad and the SRAMs at about 1.8 ns, against 3.5 ns of insertion delay
and 0.6 ns of skew. Eight trial trees were built on the placed database of run
f10 (flow of commit 5dfdbd8, RTL 88db3ef) to find which setting moves either
figure. Each trial builds the tree with ``flow/cts_trial.tcl`` on the slow
corner's views and is judged by ``scripts/clock_tree.tcl`` with parasitics
estimated from placement, before any timing repair:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/pd \
     run RUN_SCRIPT=$PWD/flow/cts_trial.tcl CTS_TRIAL_ARGS="..." CTS_TRIAL_OUT=trial.odb
   CLOCK_ODB=trial.odb openroad -exit -no_init scripts/clock_tree.tcl

Every trial keeps the clusters of at most 8 sinks within 60 um, macro
clusters of 8, ``-repair_clock_nets`` and ``-apply_ndr none``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ns)
     - Skew (ns)
     - SRAM pins (ns)
   * - A
     - buffer every 100 um (the flow's setting)
     - 4.330
     - 2.490
     - 1.840 to 2.043
   * - B
     - A with ``-balance_levels``
     - 4.330
     - 2.490
     - 1.840 to 2.043
   * - C
     - A with ``-no_insertion_delay``
     - 5.607
     - 2.613
     - 3.136 to 3.780
   * - D
     - 200 um, ``-balance_levels -no_insertion_delay``
     - 4.967
     - 2.277
     - 2.811 to 3.194
   * - E
     - buffer every 300 um
     - 3.805
     - 2.038
     - 1.766 to 1.960
   * - F
     - buffer every 200 um
     - 3.934
     - 2.163
     - 1.771 to 1.955
   * - G
     - E with each SRAM behind a buffer of its own (``flow/sram_clock_buffers.tcl``)
     - 3.836
     - 1.797
     - 2.039 to 2.487
   * - H
     - A with the SRAM buffers of G
     - 4.371
     - 2.240
     - 2.132 to 2.580

The latest pins in every trial are the FFT engine's registers behind its
datapath clock gate. The tree builder hangs the gate on a leaf of the root
tree, about 1.4 ns from the pad, and then builds a binary tree of 13 to 14
levels under it, with a buffer every 100 um along each branch. At the
buffer distance of 300 um the branches lose five to six of those buffers. In
trial E the registers on the ungated tree spread from 2.4 to 3.2 ns on their
own, so the skew target cannot be met by moving the SRAMs alone.
``-balance_levels`` changed nothing. ``-no_insertion_delay`` moved the SRAM
tree later but made every branch deeper. A buffer ahead of each SRAM (G and H)
moved the SRAMs only about 0.3 ns.

The flow's tree stays at 100 um for run f10. The 300 um setting was taken
through timing repair in a side run: after repair, setup at the slow corner
was -0.438 ns against -0.561 ns (placement parasitics, one corner loaded), but
1,260 hold cells were added against 897. The next step is to hang each clock
gate and SRAM on the level of the root tree whose arrival matches the
registers' mean, after the tree is built, which these trials did not try.
