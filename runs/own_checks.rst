Own checks beside sign-off
==========================

Sign-off judges the chip's timing, layout and power, but some targets of the
specification lie outside what it measures. Short scripts cover them. Each
prints its progress and ends with a ``PASS`` or ``FAIL`` line that carries the
figure, and exits with 1 on a miss or on any input that it cannot read. You run
them all with ``make -k own-checks`` once the final database and the sign-off
run exist (``make own-checks`` stops at the first miss).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Make target
     - Input
     - Limit
   * - Scan shift through every chain
     - ``scripts/scan_shift.py``
     - ``scan-shift``
     - ``6_final.odb``
     - each output is its input delayed by exactly the chain length
   * - Control outputs known after reset
     - ``scripts/reset_x.py``
     - ``reset-x``
     - the RTL with the kit's models
     - no X or Z on ``out_valid``, ``out_last``, ``out_clk``, ``bist_pass``,
       ``bist_fail`` or ``scan_out``
   * - Clock insertion delay and skew
     - ``scripts/clock_tree.tcl``
     - ``clock-tree``
     - ``CLOCK_ODB`` (default ``6_final.odb``), sign-off SPEF
     - 3.5 ns from the ``clk`` pad, 0.6 ns, slow corner
   * - Core utilization
     - ``scripts/utilization.py``
     - ``utilization``
     - ``6_final.odb``
     - 53% within 2 points
   * - Static IR drop at clock cells and fringe timestamp flops
     - ``scripts/ir_clock.py`` (maps by ``scripts/ir_map.py``)
     - ``ir-clock``
     - ``6_final.odb``, ``build/signoff/full/ir``
     - 1.5% of the supply at 1.25 times the workload's power
   * - Antenna ratios with the SRAMs' own metal and gates, a driver or diode
       counted only from the metal that joins it
     - ``scripts/antenna_strict.py`` (a copy of the kit's antenna deck with
       three edits, written at run time; markers named by
       ``scripts/name_points.py``)
     - ``antenna-strict``
     - ``6_final.gds``, ``6_final.odb``
     - the kit's ratio without a diode (200 for metal) on every gate
   * - TopMetal2 space beside a wide line (the kit's recommended TM2.bR)
     - ``scripts/tm2_wide_space.py`` with ``scripts/tm2_wide_space.drc``
     - ``tm2-wide-space``
     - ``6_final.gds``
     - 5.0 um beside a line wider than 5.0 um over a run of more than 50 um

``make layout-check-samples`` (in CI) runs the last two on small layouts
made by ``tests/drc_samples.py``: each fails on its bad layout (a gate at a
Metal2 ratio of 503; two 10 um TopMetal2 lines 4 um apart) and passes on the
good ones, one of them the bad gate with a diode joined on Metal1.

The memory BIST on the final netlist needs no script of its own. Sign-off's
``gatesim`` runs every testbench run, ``test=bist_pass``, ``test=bist_fail``
and ``test=bist_mid`` among them, on the synthesized and on the final netlist,
with the kit's SRAM models, so its result is recorded from there.

How the checks work
-------------------

``scan_shift.py`` traces the four chains in the database from
``u_pad_scan_in_N`` through each SCD and Q pin, and through buffers and
inverters, to ``u_pad_scan_out_N``. It writes the netlist with
``write_verilog`` and builds it with Verilator, with cell and pad models that
Yosys reads from the kit's typical Liberty, SRAMs as empty shells and a model
of its own for the integrated clock gate. The bench holds ``test_mode`` and
``scan_en`` at 1 and ``rst_n`` at 1, shifts at 20 MHz, and feeds each chain a
flush of zeros as long as the chain, a flush of ones, and random data of the
chain length plus 16. It then checks that every output sample equals the
input one chain length earlier and also searches for the delay that matches.
A zero that reaches a reset synchronizer in a chain would reset its domain and
break the ones that follow.

``reset_x.py`` compiles the RTL with the kit's Verilog models of the cells,
pads and SRAMs in Icarus. Every input and register starts unknown. The bench
applies ``rst_n`` with idle inputs for 10 cycles, releases it, runs 400 cycles
and checks the nine control outputs at every falling ``clk`` edge from the
third edge in reset. Icarus refuses to drive the top's output variables from
the kit's ``inout`` pad pin, so the script uses a run-time copy of the pad
models with that pin declared as an output.

``clock_tree.tcl`` reads the slow Liberty of the cells, pads and SRAMs alone,
the database and ``func.sdc`` with propagated clocks, and the sign-off SPEF
of the slow corner when it exists (else it estimates parasitics from
placement). It takes the late rising arrival of ``clk`` at every register
clock pin on ``clk`` and at ``A_CLK`` and ``A_BIST_CLK`` of every SRAM,
counted from the input of the ``clk`` pad. The insertion delay is the latest
arrival and the skew is the spread of the late arrivals.

``utilization.py`` adds up every placed standard cell except the LEF classes
CORE SPACER (fill and decap) and CORE WELLTAP, and every macro, over the core
rectangle. The tolerance is the floorplan check's, because one point is about
5% of the cell area on this core.

``ir_clock.py`` finds every cell that passes ``clk`` on from its pad
(buffers, inverters, the clock gates and the link clock mux, with the tree's
dummy loads) and the fringe timestamp flops of ``u_core.u_fringe_timer``
(``u_fringe_sync``, ``fringe_seen``, ``crossing_stamped``, ``now``,
``stamp_time`` and ``queue_data``). It reads the per-instance voltages of each
rail from the sign-off IR run and judges the worst drop of every one of them
against 1.5% / 1.25 = 1.2% of the typical supply, because the sign-off run is
at the workload's power and the static drop scales with the current. It prints
each rail's worst drop for the record (sign-off judges that one).

The same make target then runs ``ir_map.py``, which draws the drop map of each
rail for chip integration as ``runs/ir_VDD.png`` and ``runs/ir_VSS.png``, also
when the check fails. A map shows the die with every pad, the VDD and VSS pads
and the ``clk`` pad named, the rail's core ring, the SRAMs and the clock trunk
(the ``clk_trunk_*``, ``clk_h*``, ``clk_node_*``, ``clk_tap_*`` and
``clk_sram_*`` cells, joined pin to pin through the balancing buffers) over the
worst drop in each 3-pixel bin inside the ring. On a database without the trunk
the clock root buffers are drawn instead, the buffers and inverters of the
first ten levels below the ``clk`` pad, and the map says so. The colour scale
is given in mV and in percent of the supply and ends at the specification's
rail limit at the workload's power (2% / 1.25 = 1.6%), or at the worst drop if
that is higher, so the two maps of a run normally share it. The title gives the
worst drop with its place and instance, the total power of the sign-off IR
run, and the worst at 1.25 times that power.

Set ``OWN_RUN`` to name the run in the titles and ``OWN_MAPS`` to write the
maps somewhere other than ``runs/``. The script writes an ImageMagick drawing
(``build/own_checks/ir_map/ir_VDD.mvg``) and renders it with ``magick``.
ImageMagick's internal SVG renderer, which it falls back on without
rsvg-convert or Inkscape, left out strokes and rotated text when tried, so the
drawing is written in ImageMagick's own MVG form. The script fails when ``magick``
is missing or reports anything, when the IR folder lacks a rail's voltage file
or log, and when the database has no VDD or VSS pad or no core ring. It removes
the old map before rendering, so a failed run leaves no stale map behind.

Results so far
--------------

The flow has reached detailed placement, so no script has yet run on the
final database. Each was tried on what exists: the placed database
``3_place.odb`` and a trial database made from a copy of it by the stock
``clock_tree_synthesis`` with the flow's cluster and buffer distance settings,
then ``detailed_placement`` and ``global_connect``. That trial tree is not the
project's tree, and its figures only show that the scripts read a real tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Ran on
     - Figure
     - Result
   * - Scan shift
     - ``3_place.odb`` and the trial tree
     - chains of 2020, 2020, 2020 and 2019 flops, each delayed by exactly its
       length
     - pass on both, not yet run on the final netlist
   * - Control outputs after reset
     - the RTL
     - 9 outputs known in all 407 cycles, 5 of 9 unknown before reset
     - pass
   * - Clock insertion delay
     - the trial tree, estimated parasitics
     - 4.211 ns (FFT twiddle registers behind the datapath clock gate)
     - miss, not yet run on the built tree
   * - Clock skew
     - the trial tree, estimated parasitics
     - 2.394 ns (SRAM clock pins from 1.817 ns)
     - miss, not yet run on the built tree
   * - Utilization
     - ``3_place.odb``, the trial tree
     - 54.76%, 57.15%
     - pass, miss
   * - IR drop at clock cells and timestamp flops
     - the trial tree, with a trial grid analysis at a uniform 2 uW a cell
       and 5 mW a macro
     - not a figure of the chip
     - no sign-off IR run yet
   * - Memory BIST on the netlist
     - sign-off ``gatesim``
     - ``bist_pass``, ``bist_fail`` and ``bist_mid`` pass on the synthesized
       netlist from three random starts and from all ones
     - the final netlist does not exist yet

A later placement of the changed RTL (8,513 flops) was checked too: its chains
of 2129, 2128, 2128 and 2128 flops shift exactly, and its utilization is
54.75% on a core of 1699.20 x 2305.80 um.

On the trial tree the three clock gates are clocked at about 2.2 ns, deep in
the register tree, and the gated branches below them add another 1.75 ns. The
FFT datapath gate alone drives 2,807 registers, and these are the latest pins.

.. code-block:: text

   u_core.u_fft_engine.u_datapath_gate.u_cell CLK 2.188401 GCLK 2.464929
   u_core.u_mbist.u_clock_gate.u_cell CLK 2.253406 GCLK 2.553858
   u_core.u_resampler.u_lane_clock_gate.u_cell CLK 2.170904 GCLK 2.452704

The trial tree adds 2,426 clock cells (0.094 mm2), which moves utilization
from 54.76% to 57.15%. The hold cells that the budget holds will come on top,
so the final database is likely to miss 55% unless the core grows.

Runs on bad inputs
------------------

Each script was run once on an input that it must reject.

The scan shift was run with ``test_mode`` held at 0, so that the domain
resets come from the reset synchronizers, whose flops are in the chains. The
flush of zeros reset every domain, and each chain failed where the ones should
have come out:

.. code-block:: text

   scan_shift: chain 0 FAIL, 3069 of 6076 samples wrong from cycle 4040, no delay matches, length 2020
   scan_shift: FAIL, 4 of 4 chains do not shift (lengths 2020, 2020, 2020, 2019)

A copy of the placed netlist with the SCD pin of
``u_core.u_fringe_timer.queue_data[14][3]`` tied to 0 broke one chain:

.. code-block:: text

   scan_shift: chain 2 FAIL, 3039 of 6076 samples wrong from cycle 4040, no delay matches, length 2020
   scan_shift: FAIL, 1 of 4 chains do not shift (lengths 2020, 2020, 2020, 2019)

The four-state simulation was run with
``u_core.u_link_tx.out_last_q`` forced to X 20 cycles after reset:

.. code-block:: text

   reset_x: UNKNOWN out_last = x at 274000 ps, cycle 28
   reset_x: FAIL, 380 unknown samples of 9 control outputs over 407 cycles

The clock script failed on the placed database, which has no tree yet
(insertion delay 130.576 ns, skew 105.039 ns), and on the trial tree. With the
limits raised to 5 ns and 3 ns it passed on the trial tree, which shows the
verdict following the limits:

.. code-block:: text

   clock_tree: FAIL, insertion delay 4.211 ns, skew 2.394 ns over 7924 pins
   clock_tree: PASS, insertion delay 4.211 ns, skew 2.394 ns over 7924 pins

The utilization script failed with a target of 45%:

.. code-block:: text

   utilization: FAIL, 54.76% against 45% +- 2 points

The IR script failed on the trial analysis, on a copy of its voltage file with
one unparsed voltage, and on a folder without the VSS file. With the limit
raised to 5% it passed on the same trial:

.. code-block:: text

   ir_clock: FAIL, worst drop at a clock cell or timestamp flop 3.235% (4.043% at 1.25 times, limit 1.5%), 5816 cells over
   ir_clock: FAIL, ir_nan/VDD.voltage.csv line 1001 has no voltage: -nan
   ir_clock: FAIL, no voltage file in ir_vss for ['VSS']
   ir_clock: PASS, worst drop at a clock cell or timestamp flop 3.235% (4.043% at 1.25 times, limit 5.0%), 0 cells over

The map script failed without ``magick`` on the PATH and on a copy of the
IR folder without the sign-off logs:

.. code-block:: text

   ir_map: FAIL, ImageMagick (magick) is not on the PATH, no map drawn
   ir_map: FAIL, cannot read ir_nolog/VDD.log

The first version of the IR script read ``-nan`` as a number, because Python
parses it, and asked for voltage files of the I/O rails, which sign-off does
not analyse. It now rejects any voltage that is not finite and reads the rails
from the supply pins of the judged cells.

What is not checked yet
-----------------------

Every check except the four-state simulation waits for the final database,
the built clock tree or the sign-off IR run, and each stands in
``signoff/pending`` until then. The scan shift checks the chains' connection
and the reset bypass, not their timing, since its models have no delay. The
clock figures are from the late arrivals with the 5% derate of ``func.sdc``,
and the skew leaves the early-late difference to sign-off timing. The IR
maps in ``runs/`` are still the small unlabelled ones of run f14 until the next
``make ir-clock`` redraws them.
