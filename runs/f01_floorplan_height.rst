Core taller than the west pads allow
====================================

The first floorplan of the full netlist stopped in the generator:

.. code-block:: text

   generate: 8 macros, 1.042 mm2
   generate: cells 0.937 mm2, core 1699.20 x 2199.96 um
   error: core of 2200.0 um leaves 5.1 um to the pads, below 60.0

The netlist has about 54,000 cells without the ABC buffers and 7,335 flops,
against about 31,000 cells in the plan. Counted as scan flops and with 5% for
placement repair, the cells take 0.94 mm2 rather than the plan's 0.7 mm2. At 53%
utilization and the plan's core width of 1699.20 um, the core must be 2200 um
tall. The 27 west pads give a die of 2852 um, which leaves 2212 um inside the
pads, too little for the core and two 60 um margins.

The target utilization and the band structure stay. The generator now grows
the die height to the core plus its margins when the core needs more than the
west pads give, and says so. The die width still follows the core width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This netlist
   * - Cell area counted by the generator
     - 0.7 mm2
     - 0.937 mm2
   * - Core
     - about 1.70 x 1.9 to 2.0 mm
     - 1699.20 x 2196.18 um
   * - Die
     - 2852 um tall, set by the west pads
     - 2460 x 2957 um, set by the core

The RTL kept changing during these runs, and the next netlist gave a die 3059 um
tall (run f03). The plan's statement that the west side sets the die height no
longer holds for this netlist.
