Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` was run on two bad inputs made from the placed
database of run f03, to see it fail.

A copy of the generated macro settings with ``u_ring`` in R0 in place of MX was
applied to the database. The check saw the pins facing down:

.. code-block:: text

   check_floorplan: FAIL macro u_ring: R0 pins down (plan up), west yes, south band yes, grid yes, fixed
   check_floorplan: FAILED 2: macro u_ring, output registers

A copy of ``flow/config.mk`` with ``MAX_ROUTING_LAYER = TopMetal2`` failed the
layer check:

.. code-block:: text

   check_floorplan: FAIL signal layers: Metal2 to TopMetal2, plan Metal1 or Metal2 to TopMetal1
   check_floorplan: FAILED 2: output registers, signal layers

Both runs exited with 1. The output register miss is the one of run f03.

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Failed checks
   * - Placed database, flow settings
     - 1
     - output registers
   * - u_ring in R0
     - 1
     - macro u_ring, output registers
   * - MAX_ROUTING_LAYER TopMetal2
     - 1
     - signal layers, output registers
