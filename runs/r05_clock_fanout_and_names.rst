Clock tree stage: fanout limit and net names, on run f15's placement
====================================================================

Run f15's sign-off found two faults of the clock tree stage: six clock
buffers over Liberty's fanout limit of 8 at every corner (the tree builder's
root buffers of the link clock, the four lane clocks of the resampler and one
copy of the FFT engine's datapath gate, 32 or 16 loads each), and 23 clock
nets named after their driving cells (see ``runs/f15_clean_signoff.rst``).
Commit 7d361cf fixed the names in ``flow/clock_trunk.tcl``; the next commit
makes ``flow/clock_balance.tcl`` split every clock net over the limit
(``CLOCK_FANOUT_LIMIT``, 8) into groups of at most 8 loads, each behind a
buffer of the driver's cell at its middle, before the branches are padded.

Run r05 ran the clock tree stage alone, with both changes, on run f15's
placement (``3_place.odb``, 7 threads):

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<r05>/pd \
     FLOORPLAN_DIR=<run f15>/build/pd/floorplan/base FLOW_VARIANT=base NUM_CORES=7 OR_SEED=1 do-4_1_cts

.. code-block:: text

   clock_balance: clknet_0_u_core.u_resampler.g_lane\[3\].lane_clk drove 32 pins, now 4 buffers of sg13g2_buf_16
   clock_balance: clknet_0_u_core.link_clk drove 32 pins, now 4 buffers of sg13g2_buf_16
   clock_balance: clknet_0_u_core.u_fft_engine.datapath_clk_tap1 drove 16 pins, now 2 buffers of sg13g2_buf_16
   clock_balance: clknet_0_u_core.u_resampler.g_lane\[2\].lane_clk drove 32 pins, now 4 buffers of sg13g2_buf_16
   clock_balance: clknet_0_u_core.u_resampler.g_lane\[1\].lane_clk drove 32 pins, now 4 buffers of sg13g2_buf_16
   clock_balance: clknet_0_u_core.u_resampler.g_lane\[0\].lane_clk drove 32 pins, now 4 buffers of sg13g2_buf_16
   clock_balance: 22 buffers added for the fanout limit of 8
   clock_balance: round 1, middle of the latest branch 3.241 ns, 38 buffers added, 0.150 ns a buffer
   post_cts: 1388 hold cells added, 1388 in all

A count of the load pins of every clock net in the stage's ``4_1_cts.odb``,
and of every net that has a cell's name:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f15's tree stage
     - Run r05
   * - Clock nets over 8 loads
     - 6 (five of 32, one of 16)
     - 0
   * - Nets named as a cell
     - 23
     - 0
   * - Middle of the latest branch (placement parasitics)
     - 3.241 ns
     - 3.241 ns
   * - Hold cells after the tree
     - 1,514
     - 1,388
   * - Worst setup and hold after the stage's repair (both corners loaded)
     - -4.359 ns (the link outputs' phantom miss), +0.125 ns
     - -4.359 ns, +0.125 ns

The stage was not carried on to routing and sign-off; a full run is needed to
show the fanout items of sign-off's electrical check passing.
