Output registers held in the east column
========================================

Run f03 left one output register (``out_data[6]``) 3 um west of the east
column after legalization. ``flow/output_column.tcl`` now puts each of the 19
output registers on a row of its own in the column, level with its pad, snapped
to the site grid, and holds it FIRM before detailed placement. The first try
placed them off the site grid and detailed placement stopped:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (19).
   [ERROR DPL-0033] detailed placement checks failed.

With the x position counted in sites from the core's west edge, placement
completed on the same floorplan. The flow SDC had meanwhile cut the link inputs
from ``clk`` and added an ``out_clk`` latency estimate before the tree, which
removed the false -13.65 ns and changed the output link's reference.

.. code-block:: text

   output_column: 19 output registers moved into the east column
   [INFO RSZ-0038] Inserted 7490 buffers in 1484 nets.
   check_floorplan: PASS output registers: 19 in u_link_tx, 0 west of the east column
   check_floorplan: PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - f03
     - f05
   * - Standard cells
     - 73,818
     - 74,254
   * - Utilization
     - 54.7%
     - 54.8%
   * - Setup WNS, slow, all groups
     - -13.653 ns
     - -5.746 ns
   * - Setup TNS, slow
     - -3365.729 ns
     - -1588.385 ns
   * - Setup WNS, slow, clk to clk
     - -5.093 ns
     - -5.746 ns
   * - Output link, slow
     - -5.708 ns
     - +0.264 ns
   * - Setup WNS, fast
     - -11.277 ns
     - +2.580 ns
   * - Hold WNS, fast, ideal clocks
     - -0.298 ns
     - -0.296 ns
   * - Output registers outside the column
     - 1
     - 0

The clk-to-clk miss remains: the worst path starts at ``u_mbist.busy`` and
runs through chains of ``sg13g2_buf_1`` fanout buffers from placement repair
into the deglitcher's ``stage_curve`` adder. No setup repair runs before the
clock tree in this flow, so the figure misses the plan's rule of coming within
5% of the period at placement. Hold is repaired after the tree. Routing, DRC
and IR drop were not run.
