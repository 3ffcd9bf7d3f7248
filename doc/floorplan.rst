Floorplan and placement
=======================

Kakamega-IFP is placed flat, as one level ``kakamega_ifp`` that holds the pad
ring and the core ``u_core``. The flow is OpenROAD-flow-scripts on the
ihp-sg13g2 platform, configured in ``flow/config.mk`` with hook scripts beside
it. The floorplan is generated from the synthesized netlist by
``flow/floorplan/generate.py``.

Running the flow
----------------

Each stage reruns only when the content of its inputs changes, and every later
stage follows it:

.. code-block:: sh

   make -f flow/flow.mk synth       # Yosys, slang front end
   make -f flow/flow.mk floorplan   # generator, pads, macros, rows, grid, scan flops
   make -f flow/flow.mk place       # scan chains, placement, setup repair, timing
   make -f flow/flow.mk check       # scripts/check_floorplan.py on the placed database
   make -f flow/flow.mk cts         # clock tree, constraints read again, setup and hold repair
   make -f flow/flow.mk route       # global route, antenna repair, detailed route, fill cells
   make -f flow/flow.mk eco         # repair on the extracted routes, changed nets routed again
   make -f flow/flow.mk final       # final database, netlist, SPEF
   make -f flow/flow.mk gds         # GDS with seal ring and metal fill
   make -f flow/flow.mk views       # hand-off views

Outputs go to ``build/pd``. Databases of each stage are in
``build/pd/results/ihp-sg13g2/kakamega_ifp/base`` (``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and
``6_final.gds``), and the placement timing at the slow and fast corners and by
unit is in ``build/pd/logs/ihp-sg13g2/kakamega_ifp/base/3_timing_*.log``.
``NUM_CORES`` (default 8) sets the thread count, and the seed is fixed.

The hand-off views are written to ``build/pd/views``: the GDS, the netlist,
the SPEF and SDC of the final database, an abstract LEF, and a Liberty timing
model for each of the slow, typical and fast corners. Each model is written in
a session that loads only its own corner, because with several corners loaded
the fast model takes the slow clock-to-output times.

Die and core
------------

The die height is set by the west side, which has 27 pads. With 80 um pads,
a 2 um I/O filler between neighbours, 180 um corners and 140 um from the die
edge to the pads (70 um bond pad and 70 um to the seal ring), the pad ring needs
2 x (140 + 180) + 27 x 80 + 26 x 2 = 2852 um.

The core width is set by two 512x64 SRAMs (784.48 um) side by side with a 60 um
middle channel and a 35 um column at each side edge: 1698.96 um, rounded up to
3540 sites of 0.48 um, 1699.20 um. The columns are then 35.12 um each.

The core height is sized for 53% utilization: standard cells without fill, plus
macros, over the core. The generator takes the cell area of the synthesized
netlist without the ABC buffers, counts every flop as its scan twin and adds 5%
for the buffers of placement repair. With the macros at 1.042 mm2 the height is
(1.042 mm2 + cells) / (0.53 x 1699.20 um), rounded up to 3.78 um rows. The core
is centred in the die with at least 60 um to the pads on every side, for the
supply ring and the pad wiring. When the core needs more height than the west
pads give, the die grows and the generator says so. The netlist of the first
placement needed a core of 2298.24 um and a die of 2460 x 3059 um, and the
netlist with registered flush and reset fan-out a core of 2305.80 um and a die
of 2460 x 3066 um.

Macro bands
-----------

The SRAMs have all signal pins on their bottom edge in R0, so R0 faces the pins
down and MX faces them up. The generator reads the pin edge from each LEF and
finds every macro by its wrapper instance and master.

.. list-table::
   :header-rows: 1

   * - Band, from the south
     - West
     - East
     - Orientation
   * - South edge, flush with the core
     - ``u_ring``
     - ``u_coef``
     - MX, pins up
   * - Middle, at half of the logic height
     - ``u_ifg0``
     - ``u_ifg1``
     - R0, pins down
   * - Middle, 4 um above the interferogram SRAMs
     - ``u_fftbank0``
     - ``u_fftbank1``
     - MX, pins up
   * - North edge, flush with the core
     - ``u_calhot``
     - ``u_calcold``
     - R0, pins down

The FFT banks are aligned to the middle channel, so the channel is a straight
60 um gap from the south band to the north band. Every macro has a 10 um halo:
rows are cut under the macro and its halo, and a placement blockage covers
both. After global placement the 19 output link registers of ``u_link_tx`` are
put on rows of their own in the east column, level with their pads, and held
FIRM, so that detailed placement moves the other cells around them.

Power grid
----------

The grid is written in ``flow/pdn.tcl``. A ring of 10 um TopMetal1 and
TopMetal2 runs 12 um inside the pads, so that every supply pad faces it, and
``flow/pad_straps.tcl`` joins exactly the five VDD and five VSS pads to it. No
other pad is connected to the core ring. Each strap keeps the layer's spacing
from the other net's straps, because a strap that only abuts a stripe of the
other net is a short. Where a strap overlaps the grid's own vias at a ring and
stripe crossing, its TopVia2 cuts within 1.06 um (TV2.b) of them are left out,
and a strap that would end closer than the TopMetal2 space to a stripe of its
own net is stretched to meet it (TM2.b). Run f11, built before these two
rules, had 31 such markers at four straps.

The static drop is held to 2% per rail at 1.25 times the power-virus power,
and to 1.5% at every clock buffer and every fringe timestamp flop. The tighter
limit comes from the timing: a supply drop at a clock buffer slows it and
turns into arrival uncertainty of the clock, as "A simulation methodology for
establishing IR-drop-induced clock jitter for high precision timing ASICs"
describes in its section 1 (Introduction); its section 3 (Altiroc case study)
shows the clock cells far from the supply pads taking the largest drop. Here
the fringe timestamps inherit that uncertainty, and the worst spot is expected
at the clock root in the southwest corner, since the south side has no supply
pads.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - cell rails
     - 0.44 um
     - rows
   * - Metal5
     - straps over each SRAM to its VDD!, VDDARRAY! and VSS! pins on Metal4
     - 2.0 um
     - 20 um
   * - TopMetal1
     - upright straps, one pair down each side column and each middle channel
     - 2.2 um
     - about 75.6 um
   * - TopMetal2
     - horizontal straps, power only
     - 4.0 um
     - 75.6 um

The TopMetal1 pitch is the distance from the west column to the middle channel
divided into whole steps near 75.6 um. Rows in the columns and channels lie
between macros and have no other feed, so each gets one strap pair. A pair
costs 4 of the 17 TopMetal1 tracks of the channel between the halos and leaves
Metal2 and Metal4 whole for the twiddle and interferogram buses and the clock
trunk.

Sign-off feeds the grid for its IR run only at the supply pads. Each feed point
is the middle of a pad's strap where it overlaps the pad cell.
``scripts/power_sources.py --write`` writes these points into
``signoff/kakamega_ifp.toml`` from a database, and ``make signoff`` first runs
it with ``--check`` on the final database, so that a moved pad or strap fails
there instead of leaving the IR run without a feed.

Scan
----

Every flop is replaced by its scan twin after the floorplan, before the grid
is built, because ``scan_replace`` fails on this kit once the grid exists.
After global placement without I/Os, ``flow/scan_stitch.tcl`` cuts the core
into four strips of equal flop count, west to east, and stitches each strip
north along its west half and back south along its east half, from
``scan_in[n]`` to ``scan_out[n]``. Chains differ by at most one flop. No chain
ends on the first stage of a synchronizer (a flop named ``stage1`` in
``sync_2ff`` or ``reset_sync``); such a flop is swapped with the one before it.
Every scan enable is on ``scan_en``.

Routing layers
--------------

Signals route on Metal2 to TopMetal1. TopMetal2 carries the supply only.
The bond pads place each chip port on TopMetal2, so ``flow/pad_ports.tcl``
moves every signal port to the TopMetal1 square of the same bond pad. The tracks of
Metal1 to Metal5 follow the cell grid (0.48 um across, 0.42 um up), and the
global router keeps 65% of Metal2, 50% of Metal3 and 15% of the layers above in
reserve.

Placement repair
----------------

After detailed placement ``flow/place_repair.tcl`` repairs setup with a
0.15 ns margin over the worst 20% of the failing endpoints. Repair can string
dozens of ``rebuffer`` cells on one path and then fail there, so every chain of
rebuffer cells is removed afterwards. Slew and fanout are then repaired on
the nets that lost their buffers, and the paths are sized again without
buffering. ``flow/report_units.tcl`` then lists the worst setup path of each
unit at the slow corner.

Clock tree
----------

The tree starts at the ``clk`` pad. The kit's fanout limit of 8 holds at every
level: register clusters have at most 8 sinks within 60 um, macro clusters at
most 8 clock pins, and the trunk has a buffer every 100 um. These settings are
in ``flow/cts.mk``. Because port budgets count from the clock arrival,
``flow/post_cts.tcl`` sets ``::clock_tree_built`` and sources the flow SDC
again, which propagates the clocks and drops the ``out_clk`` latency estimate.
It then repairs slew, capacitance and setup, removes rebuffer chains, repairs
hold with a 0.15 ns margin at the slow and fast corners, and legalizes. The
hold margin covers the shift paths into scan inputs, which lost up to 0.1 ns
between the tree and the routed database. Slew and capacitance are repaired
to 20% and 40% below their limits, because the routed load on the SRAM
outputs came out up to half above the placement estimate.

The repair session holds both corners, and there the forwarded ``out_clk``
mixes them. You should judge the link ports with ``flow/report_links.tcl``,
which loads one corner alone and also prints the clock arrival at the divider
and at each output register.

Routing and GDS
---------------

Global routing keeps the layer reserves above and repairs antennas, and then
``flow/grt_repair.tcl`` repairs the global routes at the start of the
detailed-route step, in three steps: slew and capacitance, to margins of 20%
on capacitance and 10% on slew (``GRT_CAP_MARGIN``, ``GRT_SLEW_MARGIN``);
setup at the slow corner to 0.3 ns (``GRT_SETUP_MARGIN``); and hold at both
corners to 0.08 ns (``GRT_HOLD_MARGIN``). As the last hook of global routing
the first step stopped with EST-0104 (inconsistent parasitics state). The
setup step leaves the link outputs out, since with both corners in one
session the forwarded ``out_clk`` shows a miss of about 3 ns there that
sign-off, one corner at a time, does not see; it also clones no gates.

The reason for each step: in run f11 a nor3_1 in the FFT engine's address
logic met 271 fF once its net detoured round the east macro stack, and the
path through it missed setup by 4.22 ns at sign-off. On run f11's tree
database the slew step added 16 buffers and resized 7 cells, and run f12,
built with it alone, met setup at -1.70 ns after routing on 450 endpoints and
missed hold at the fast corner by up to 0.066 ns on 7 endpoints. Placement
estimates the FFT engine's control nets at about half their routed load, so
the repair after the tree stops with single-drive gates on them (the worst
path of run f12 had a nand2_1 on 208 fF and 1.75 ns of slew). In run f14,
on the same global routes, the setup step added 1,128 buffers and resized 816
cells, the hold step added 173 hold buffers, the detailed router reached no
fault, and sign-off read setup -0.72 ns on 120 endpoints (-1.70 ns on 450 in
run f12) and hold met at every corner. With the flow's own full repair at global route, run f10
added 586 buffers and resized 571 cells there, and the detailed router was
still left with 105 shorts and spacing faults after 20 iterations, all over
the east macro stack on Metal4, which the SRAM abstract leaves about half open
between its upright supply pins; a region adjustment that took Metal4 over the
SRAMs away from global routing changed nothing in the routes.

The estimates on the global routes use the platform's table of wire
resistance and capacitance per layer, which gives Metal5 0.086 fF/um and
TopMetal1 nothing. Fitted to sign-off's extraction of run f14's layout
(``scripts/rc_fit.py``, about 17,000 nets; ``runs/f14_clean_signoff.rst``), the slow corner has 0.156, 0.176,
0.151, 0.170 and 0.138 fF/um on Metal2 to TopMetal1, so a long net on Metal5 or
TopMetal1 reads at about half its load or less. The worst path left in run
f14 is of that kind: from the calibrator's ``send_state`` to the output
FIFO, a nand3_1 drives a net of 780 um, 323 um of it on Metal5, which the
global-route estimate read as 109 fF and sign-off extracted as 188 fF (2.3 ns
through the gate). The flow does not correct the table yet.

Detailed routing repairs antennas again. Rows are then filled with ``sg13g2_fill_*`` cells only, because decap cells break the
Metal1 spacing rule M1.b. The GDS is streamed from the final database, and the
kit's ``sealring.py`` and ``filler.py`` add the seal ring and the metal fill in
the top cell. The seal ring cell takes its width along y, so the die's
height is given as its width. The kit's Activ and poly fill is left out,
because on this die it runs for hours. ``flow/fill.py`` adds them instead, as
arrays of a 4.6 x 4.8 um fill cell (a 3.4 um Activ square under a 3.8 x 2.4 um
poly bar) inside the seal ring and outside every cell outline, kept 1.1 um from
drawn device layers and 11.2 um from the pad openings. It then tops up Metal1
to Metal5 with 2 um squares, 1 x 3 um bars along the layer's routing
direction and 1 um squares, placed in 100 um tiles by eight worker processes,
because the kit's script leaves the rows of fill cells without Metal1 and
too little metal over the logic on the other layers: in run f11 Metal2 came to
34.9% over the chip against the 35% of M2.j, and 40 windows of 800 um on
Metal2 to Metal5 stayed below the 25% that MxFil.h asks for (the worst at
14.5% on Metal2). On run f11's GDS the Metal2 top-up alone took 4 minutes and
brought Metal2 to 40.3% over the chip and its worst window to 25.5%. The
Activ and poly fill, with the earlier top-up of Metal1 alone, took 3.7 minutes
on a GDS of the chip's placed database (no signal wires) and brought Activ
from 31.8% to 37.9% and poly from 12.8% to 17.7%.
The settings are in ``flow/route.mk``.

ECO
---

The ECO stage (``flow/eco.tcl``, settings in ``flow/eco.mk``) repairs the
routed database, and the final database, the GDS and the views are all made
from its result. ``flow/eco_extract.tcl`` first extracts the routes with the
kit's rules in a session of its own, because extraction rewrites the wires of
the database it reads and drops the router's patches, and writes one SPEF for
each corner with the wire capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off's corners take it. The stage then repairs
slew and capacitance, setup at the slow corner to 0.05 ns and hold at both
corners to 0.03 ns, legalizes the new and resized cells with every other cell
locked, and routes again the changed nets and the nets whose wires end in an
extension point at an SRAM or pad pin, which the router cannot read back
(DRT-1010). Every other net keeps its wires and loses its guides, so that the
router leaves it alone. The stage fails, and writes no ``5_route.odb``, when
the router leaves a fault. In its first run, on run f14's routed database,
the router kept 22 faults, so ``make`` stops at this stage until they are
solved (run record "ECO stage on run f14's routed database").

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the placed database and the flow settings
to these targets and exits with 1 on any miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - cells without fill plus macros over the core, 53% within 2 points
   * - macros
     - band, side, pin edge, manufacturing grid and fixed status as above
   * - channels
     - at least 60 um between the west and east macro of every band
   * - keep-outs
     - 10 um halo, a blockage over macro and halo, no row or cell inside
   * - output registers
     - every ``u_link_tx`` output register in the east column
   * - pads
     - 74 pads, each on its side, in the pinout order, with its pad cell
   * - scan
     - every flop a scan flop on ``scan_en``, four chains within one flop,
       none ending on a synchronizer's first stage
   * - layers
     - signals Metal1 or Metal2 to TopMetal1, no signal shape on TopMetal2

The utilization tolerance is 2 points because one point is about 0.033 mm2 of
cells on this core, near 5% of the cell area, and placement repair moves the
cell area by a few percent around the generator's allowance.
