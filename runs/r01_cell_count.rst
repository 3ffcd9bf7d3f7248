Cell count and the choice of LANES
==================================

The first synthesis of the whole chip at full size was counted to set
``LANES`` (review finding 10). The flow's synthesis (ORFS, ``ABC_AREA = 1``,
Kogge-Stone adders) of the RTL at commit ``84f05c9`` gives, from
``synth_stat.txt``:

.. code-block:: text

   111057 cells
    55231 sg13g2_buf_* (ABC buffers, removed at the floorplan)
        2 sg13g2_tiehi, sg13g2_tielo
       74 pads, 8 SRAM macros
     8513 flops, 6 sg13g2_slgcp_1 clock gates

That is 55,742 cells with buffers, ties, pads and macros set aside, against
the planned 31,000.

A plain Yosys mapping of the core (``synth; dfflibmap; abc`` to the typical
Liberty, no buffering) at the same commit compares the lane counts:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Core cells
     - Flops
     - Crossing period
     - Cycles a point
   * - 4
     - 46,057
     - 8,543
     - 48
     - 12.0
   * - 2
     - 42,311
     - 8,275
     - 96
     - 24.0

The FFT engine with its butterfly and calibrator takes about 22,500 of the
plain cells (the four 24 x 24 multipliers about 10,000), the resampler with
four lanes about 9,900, and the fringe timer 4,300.

``LANES`` stays at 4. Two lanes would save about 3,700 cells, which leaves the
count at about 52,000, still far from 31,000, and would give 24 cycles a
point against the locked goal of 12.0, which is stated for four lanes. The
count is therefore off the plan by about 80% with ``LANES`` set, and the
design is neither padded nor cut. The locked ``cells = 62000`` allows up to
93,000 synthesized cells, so the size check has room. The main causes are
the 24 x 24 multipliers that the calibrator needs for its products, the
pipelined scene divider, and about 8,500 flops of pipeline registers for
118 MHz at the slow corner; their place and area are recorded in the
floorplan (the core grew from the plan's 1.9 to 2.0 mm to 2.30 mm tall, and
the die to 3,059 um).
