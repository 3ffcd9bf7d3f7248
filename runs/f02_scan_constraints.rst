Output register exception lost after scan replacement
=====================================================

Macro placement stopped on the SDC that the floorplan stage wrote:

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 137 STA-0562

The written SDC held the output link's hold multicycle with an empty list:

.. code-block:: text

   set_multicycle_path -hold\
       -from \
       -to [list [get_ports {out_data[0]}]\

The flow SDC names the output registers by their clock pins. ``scan_replace``
runs in the floorplan stage, after the SDC is read, and swaps each flop's
master. The instance names stay, but the timer's pins of the old masters go,
and with them the exception's list. ``write_sdc`` then writes the broken
command.

``flow/scan_replace.tcl`` now removes the exceptions at the outputs after the
swap and reads the flow SDC again; identical exceptions merge. It then writes
the SDC to ``scan_replace_check.sdc`` and stops if any exception still has an
empty list.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan SDC
     - Stage reached
   * - Before
     - ``-from \`` with no pins
     - 2_1 floorplan, failed at 2_2
   * - After
     - ``-from [list [get_pins {u_core.u_link_tx.out_data[0]$_DFFE_PN0P_/CLK}] ...``
     - 3_5 detailed placement (run f03)

Exceptions that name inner pins anywhere but at the outputs are not rebound by
this step; the empty-list check stops the flow if one appears.
