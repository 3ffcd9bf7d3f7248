Clock tree and repair after the tree
====================================

The tree is built by TritonCTS from the ``clk`` pad with the kit's fanout limit
of 8 at every level: clusters of at most 8 registers within 60 um, macro
clusters of at most 8 pins, a buffer every 100 um on the trunk, and no
non-default rule. ``flow/post_cts.tcl`` then sets ``::clock_tree_built``,
sources the flow SDC again so that clocks are propagated and the ``out_clk``
estimate is dropped, repairs setup, removes rebuffer chains, repairs hold with
a 0.05 ns margin at both corners and legalizes.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 23
   [INFO CTS-0102]  Path depth 4 - 4
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 4926
   [INFO CTS-0100]  Leaf buffers 660
   [INFO CTS-0102]  Path depth 15 - 16
   post_cts: 225 hold cells added, 225 in all

The tree builder gives the SRAM clock pins a tree of their own, four levels
deep, and the registers one of sixteen levels. At the slow corner the SRAMs are
clocked at about 1.84 ns and the registers at about 4.15 ns. The early SRAM
clock is why only 225 hold cells were needed in front of the SRAM inputs. It
misses the plan's insertion delay of 3.5 ns at the registers and its skew of
0.6 ns by a wide margin.

The flow's repair session holds the slow and fast corners at once, and there
the forwarded ``out_clk`` mixes them. It read the output link at -3.18 ns and
spent its setup pass there. Read with the slow corner alone
(``flow/report_links.tcl``), the links pass:

.. list-table::
   :header-rows: 1

   * - Path, slow corner alone, after the tree
     - Slack
   * - ``out_data[8]`` setup against ``out_clk``
     - +2.169 ns
   * - ``out_data[4]`` hold against ``out_clk``
     - +5.237 ns
   * - ``in_valid`` setup against ``in_clk``
     - +18.773 ns
   * - ``in_data[3]`` hold against ``in_clk``
     - +1.534 ns
   * - clk group, worst (44 endpoints, calibrator divider)
     - -1.054 ns
   * - Hold, both corners, flow session
     - +0.051 ns

The output registers are clocked between 3.38 and 4.03 ns and the divider at
3.99 ns, a spread of 0.65 ns along the east column. That is more than the
0.3 ns about the mean that sign-off allows registers on port paths.

Open after this run: the calibrator divider (-1.05 ns), the register tree's
depth, the SRAMs clocked 2.3 ns ahead of the registers, and the spread of the
output registers. A longer buffer distance on the trunk and the SRAM clock pins
hung on the register tree are the next changes to try.
