Read-back of the hand-off views
===============================

Run v01 wrote the hand-off views from run f14's final database
(``6_final.odb``, ``6_final.spef``, ``6_final.v``, ``6_final.sdc`` and
``6_final.gds``, copied unchanged from run f14's build) with ``make views
NUM_CORES=2`` and read them back with ``make views-check NUM_CORES=2``. The
GDS stage was not run again: the change to ``flow/flow.mk`` alters the GDS
stage's input hash, so ``make`` was given ``-o`` on ``gds.done``. Writing
the views took 2.6 minutes and reading them back 2.0 minutes on two
threads.

``scripts/read_views.py`` reads each view once as a user would. The GDS is
read in KLayout. The abstract LEF and the netlist are linked in OpenROAD
with the kit's technology, cell, pad and SRAM LEF and the typical Liberty,
and each mode's SDC and each corner's SPEF are read on that netlist. Each
Liberty model is read in OpenSTA, instantiated once under a board-level
top built from the netlist's ports, and timed in each mode against the port
constraints of that mode's SDC. The script exits with 1 on a missing or
unreadable view, on a pin, port or name that does not match between views,
on a SPEF scale other than its corner's, on a clock period other than the
mode's, and on a negative slack or a missing path at a port.

Run f14's views
---------------

Read back as run f14 wrote them, three views were wrong or missing.

* The Liberty models timed ``out_clk`` against itself. ``write_timing_model``
  took the generated clock on the ``out_clk`` port as a clock source, so the
  model's ``out_clk`` arcs are related to ``out_clk`` and none comes from
  ``clk``. A parent design then cannot derive ``out_clk`` and times the
  output link against an ideal clock. With the new mode SDCs and run f14's
  models:

  .. code-block:: text

     Warning 1062: generated clock out_clk source pin out_clk missing paths from master clock clk.
     out_data[8] (output)                    9.698   16.846   -7.148 (VIOLATED)
     Liberty slow       NOT READ  func: output link max -7.148 ns; 3 warnings: Warning 1212: ...
       kakamega_ifp_slow.lib line 210, timing group from output port.

  ``flow/write_views.tcl`` now deletes the generated clock before it writes
  the model, and the model has an arc from ``clk`` to ``out_clk`` (9.25 ns
  into 10 pF at the slow corner).
* The netlist was the flow's ``6_final.v``, which leaves out the 134
  antenna diodes, while the SPEF lists them. Read on that netlist, each SPEF
  gave 791 warnings (134 ``instance ANTENNA_n:A not found`` and 657
  ``net ANTENNA_n not found``). The views now carry their own netlist,
  written from the final database with the diodes and without fill, taps,
  pad fillers, corners and bond pads (76,764 instances against 76,630).
* There was one SPEF, the flow's nominal extraction, and one SDC, the
  flow's, which leaves ``test_mode`` free and holds the scan multicycles of
  layout. The views now hold a SPEF for each corner and the SDC of each
  sign-off mode.

.. code-block:: text

   SDC func           NOT READ  missing
   SPEF slow          NOT READ  missing
   Liberty slow       NOT READ  no kakamega_ifp_func.sdc to time it with
   read_views: FAIL, 9 of 12 views not read or not met: SDC func, SDC shift, SDC mbist, SPEF slow, SPEF typ,
     SPEF fast, Liberty slow, Liberty typ, Liberty fast

The corner SPEFs are the flow's extraction with every capacitance scaled
through the ``*C_UNIT`` line, by 1.12 at slow and 0.88 at fast, the spread
at which sign-off times the corners. The mode SDCs are ``flow/sdc/func.sdc``,
``shift.sdc`` and ``mbist.sdc`` read on the final database with the clocks
propagated and written out flat.

Read-back of the new views
--------------------------

.. code-block:: text

   GDS                read      top kakamega_ifp, 272 cells, extent 2460.000 x 3074.000 um
   netlist            read      76764 instances 76554 nets 56 ports, linked with the kit's LEF and Liberty
   LEF                read      BLOCK 2460.0 x 3074.0 um, 56 signal pins as the netlist's ports, supplies IOVDD, IOVSS, VDD, VSS
   SDC func           read      on the linked netlist without warning, clocks clk 8.474 ns, in_clk 40 ns, out_clk 16.948 ns
   SDC shift          read      on the linked netlist without warning, clocks clk 50 ns, out_clk 100 ns
   SDC mbist          read      on the linked netlist without warning, clocks clk 8.474 ns, in_clk 40 ns, out_clk 16.948 ns
   SPEF slow          read      capacitance unit 1.12 pF, every name found in the netlist, drivers without parasitics only
                                31 ports, 25 pad pins, 561 dummy loads
   SPEF typ           read      capacitance unit 1 pF, ...
   SPEF fast          read      capacitance unit 0.88 pF, ...
   Liberty slow       read      56 signal pins as the netlist's ports; func: input link setup +19.168, input link hold
                                +1.672, output link setup +1.994, output link hold +5.367 ns (173 port commands, 2 internal
                                left out); shift: scan in setup +30.566, scan in hold +0.701, scan out setup +32.340,
                                scan out hold +7.491 ns ...
   read_views: PASS, 12 views read back

The drivers without parasitics are the same at every corner: the 31 input
ports and the 25 output pad pins, whose nets have no wire because each port
lies on its own pad, and the outputs of 561 clock tree dummy loads
(``clkload``), which drive nothing. The script fails on any other.

.. list-table::
   :header-rows: 1

   * - View
     - Run f14's views
     - Run v01
   * - GDS, LEF
     - read
     - read (same GDS)
   * - netlist
     - read, without antenna diodes
     - read, 134 diodes included
   * - SDC
     - one, the layout flow's
     - func, shift, mbist, each read without warning
   * - SPEF
     - one, nominal
     - slow, typical, fast, every name found
   * - Liberty, output link setup, slow / typical / fast
     - -7.148 / -4.128 / -2.594 ns, no ``clk`` to ``out_clk`` arc
     - +1.994 / +1.624 / +1.383 ns
   * - ``make views-check``
     - FAIL (9 of 12 missing or not met)
     - PASS (12 of 12)

The Liberty models of run v01 leave this slack at the ports against the port
budgets (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - input link (func, mbist)
     - 19.168 / 1.672
     - 20.205 / 1.767
     - 20.763 / 1.832
   * - output link (func, mbist)
     - 1.994 / 5.367
     - 1.624 / 6.369
     - 1.383 / 6.993
   * - ``scan_in`` (shift)
     - 30.566 / 0.701
     - 31.233 / 1.065
     - 31.537 / 1.281
   * - ``scan_out`` (shift)
     - 32.340 / 7.491
     - 36.118 / 4.490
     - 38.101 / 3.020

A bad input
-----------

The script was run on a copy of the views in which
``kakamega_ifp_typ.lib`` was cut to its first 20,000 of 43,643 bytes:

.. code-block:: text

   Liberty typ        NOT READ  unreadable: liberty: Error: 164 .../bad_lib/kakamega_ifp_typ.lib line 771, syntax error
   read_views: FAIL, 1 of 12 views not read or not met: Liberty typ

It exited with 1, and every other view read as above.

Not checked
-----------

* The GDS is read for its top cell and extent only. Its DRC and LVS are
  sign-off's, on the same file.
* The mode SDCs are read on the netlist but not timed there, since timing
  the netlist with its parasitics is sign-off's.
* The models are timed at the ports only. In func and mbist the two
  commands of the SDC that name cells inside the chip are left out (the cut
  of the link clock mux and the output link's hold multicycle), and the
  multicycle is given again from the model's ``clk`` pin. Without it the
  output link's hold fails on the model.
* The corner SPEFs are scaled, not extracted at each corner, and resistance
  is not scaled.
* The netlist with the diodes was linked but not simulated.
* The views were written with the GDS stage skipped. A tree built before
  this change runs the GDS stage again at its next ``make views``.
* Run f14's netlist runs the memory BIST's solid-word pass alone, as the RTL
  frozen at ``88db3ef`` does, not the two passes of the specification.
