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
   make -f flow/flow.mk eco         # repair on the extracted routes, the chip routed again
   make -f flow/flow.mk final       # final database, netlist, SPEF
   make -f flow/flow.mk gds         # GDS with seal ring and metal fill
   make -f flow/flow.mk views       # hand-off views

Outputs go to ``build/pd``. Databases of each stage are in
``build/pd/results/ihp-sg13g2/kakamega_ifp/base`` (``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` (the ECO stage's result),
``6_final.odb`` and
``6_final.gds``), and the placement timing at the slow and fast corners and by
unit is in ``build/pd/logs/ihp-sg13g2/kakamega_ifp/base/3_timing_*.log``.
``NUM_CORES`` (default 8) sets the thread count, and the seed is fixed.

The hand-off views are written to ``build/pd/views``: the GDS, an abstract
LEF, the netlist, a SPEF and a Liberty timing model for each of the slow,
typical and fast corners, and the SDC of each sign-off mode. The Kakamega-IFP
integration guide (section Hand-off views) says which to use for what. Each
model is written in a session that loads only its own corner, because with
several corners loaded the fast model takes the slow clock-to-output times.
The generated clock on ``out_clk`` is removed before the model is written,
because with it the model times ``out_clk`` against itself and has no arc
from ``clk``. ``make views-check`` (``scripts/read_views.py``) reads every
view back.

Die and core
------------

The die, the core and the middle channel are derived in the Kakamega-IFP
specification (section Floorplan and clocking as built). The generator
computes them from the pinout and the synthesized netlist: the die height
from the west pads, the core height as the rows that fit inside the pad ring
with 60 um on every side, and the core width for 53% utilization of the
routed chip, taking the cell area of the synthesized netlist without ABC's
buffers, every flop as its scan twin, times 1.26 (``FINAL_GROWTH``), capped so
that the die stays inside the outline of 8.12 mm2 (``DIE_AREA_GOAL``). The
width beyond the SRAMs and the 35 um side columns goes to the middle channel,
which holds logic between the bands, the clock trunk and the buses that
cross from the west macro column to the east one.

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
gap from the south band to the north band. Every macro has a 10 um halo:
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

VDD and VSS keep 5.5 um apart on TopMetal2, in the ring and in each pair of
straps: the kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2
lines where one is wider than 5.0 um and they run side by side for more than
50 um, and the 10 um lines run side by side along the whole core. Sign-off's
deck leaves recommended rules out, and the kit's own deck for this rule marks
nothing with the KLayout here (it takes the separation of TopMetal2 from its
own wide parts, which KLayout 0.30 does not report between two 10 um lines 4 um
apart), so the own check ``make tm2-wide-space`` (``scripts/tm2_wide_space.drc``)
holds the final GDS to it. At 3.0 um (ring) and 4.0 um (straps) every pair and
both ring sides broke it.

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
     - horizontal straps, power only, VDD and VSS 5.5 um apart
     - 10.0 um
     - 75.6 um

The TopMetal1 pitch is the distance from the west column to the middle channel
divided into whole steps near 75.6 um. Rows in the columns and channels lie
between macros and have no other feed, so each gets one strap pair. A pair
takes 4 to 5 TopMetal1 signal tracks, and the middle channel holds five pairs.
Every strap pair also drops via stacks to the Metal1 rails, and each stack
blocks a few Metal2 to Metal5 tracks where it stands, so the straps cost the
lower layers some tracks too; the global router's layer reserves above cover
them. The twiddle and interferogram buses and the local clock trees route on
Metal2 to Metal5.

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

The ``clk`` pad is the westmost pad of the south side, so the clock enters at
the southwest corner of the core. Run f14's tree, built by the tree builder
with a buffer every 100 um, reached 4.075 ns of insertion and 2.628 ns of skew
against the specification's 3.5 ns and 0.6 ns, for three reasons that
``runs/r03_clock_tree_trials.rst`` shows: the FFT engine's datapath clock gate
hung 1.4 ns from the pad with 13 to 14 levels below it, the SRAMs were clocked
about 2 ns before the registers on a macro tree of their own, and the ungated
registers alone spread over 0.8 ns on about 17 levels of buffers.

The tree starts at the ``clk`` pad. ``flow/clock_trunk.tcl`` runs before the
tree builder and places a trunk of ``sg13g2_buf_16`` from the pad to the middle
of the core, about 500 um apart (``CLOCK_TRUNK_STEP``), and an H-tree of two
levels (``CLOCK_HTREE_LEVELS``) from there to one tap at the middle of each
quarter of the core. Every position is taken from the database: the core
outline, the macro blockages, the pad pin and the sinks. Each tap drives a
buffer for the ungated registers of its quarter, a buffer for each SRAM there,
and a copy of each clock gate that has at least 40 of its registers there
(``CLOCK_GATE_MIN_SINKS``). Smaller groups join the nearest larger one. The
copies share the enable and test enable of the gate in the netlist, so the
RTL keeps one gate for each enable. The tree builder then builds only the
trees below these cells, from the ``-clk_nets`` list that the script appends
to ``CTS_ARGS``. Register clusters have at most 8 sinks within 60 um, for the
kit's fanout limit of 8, and the local trees have a buffer every 300 um.

Every buffer below the taps is sized for its load. The tree builder gets
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` to choose from
(``CLOCK_BUFFERS``), ``sg13g2_buf_8`` at the root of each local tree and
``sg13g2_buf_4`` for each cluster of sinks (``CLOCK_ROOT_BUFFER``,
``CLOCK_LEAF_BUFFER``). Given no list, it inferred one and took
``sg13g2_buf_16`` for every level, which cost about twice the clock
network's power for no gain in slew that the specification needs
(``runs/c01_clock_tree_sizing.rst``). The dummy loads that it adds to balance
a tree come from the same list, each the smallest that adds the load needed.
Only the trunk, the H-tree and the taps keep ``sg13g2_buf_16``.

A clock gate with fewer than 40 registers does not get a tap of its own,
since one for each would exceed the fanout limit at the taps. The gates of
each quarter hang instead on one ``CLOCK_ROOT_BUFFER`` on its tap
(``clk_gates_N``), under which the tree builder builds a tree to their clock
pins, and a tree below each gate to its registers. After the tree, every
gate that still drives registers directly gets a ``CLOCK_LEAF_BUFFER`` in
front of them (``clk_gate_leaf_N``), because ``sg13g2_slgcp_1``, the kit's
only gate with a test enable, comes in size 1 and gives too slow an edge at
eight clock pins and their wire.

The tree builder balances each of those trees on its own. Once the constraints
are read again, ``flow/clock_balance.tcl`` splits the few leaf nets whose
clock pins see an edge slower than 0.1 ns at the slow corner, and puts
``sg13g2_buf_4`` ahead of each early branch until the middle of every branch
lies within half a buffer of the latest. Before the padding it splits every
clock net that drives more than 8 pins, the kit's fanout limit, into groups
of at most 8 behind a buffer of the driver's cell each: the tree builder's
root buffers of the link clock and the lane clocks drove 32 in run f15
(``runs/r05_clock_fanout_and_names.rst``). These settings are in
``flow/cts.mk``. You can see the arrivals of every branch with
``scripts/clock_branches.tcl`` (``CLOCK_ODB``, and ``CLOCK_CORNER`` for the
typical or fast corner). Because port budgets count from the clock arrival,
``flow/post_cts.tcl`` sets ``::clock_tree_built`` and sources the flow SDC
again, which propagates the clocks and drops the ``out_clk`` latency estimate.
It then repairs slew, capacitance and setup, the setup to 0.3 ns of margin
(``SETUP_SLACK_MARGIN`` in ``flow/cts.mk``), removes rebuffer chains, repairs
hold with a 0.15 ns margin at the slow and fast corners, and legalizes. The
hold margin covers the shift paths into scan inputs, which lost up to 0.1 ns
between the tree and the routed database. Slew and capacitance are repaired
to 20% and 40% below their limits, because the routed load on the SRAM
outputs came out up to half above the placement estimate.

On run f14's placement the structure gave 2.945 ns of insertion and 0.343 ns
of skew at the slow corner with placement parasitics, against 4.396 ns and
2.566 ns for run f14's own tree read the same way
(``runs/r04_clock_structure.rst``). The longest branch runs about 2,160 um
from the pad's pin to the middle of the core, Manhattan, and from there up to
about 1,000 um to the farthest sink of a quarter, so the trunk and H-tree
account for most of the insertion and the local trees are kept within a
quarter of the core.


The repair session holds both corners, and there the forwarded ``out_clk``
mixes them. You should judge the link ports with ``flow/report_links.tcl``,
which loads one corner alone and also prints the clock arrival at the divider
and at each output register.

SRAM antenna diodes
-------------------

A gate inside an SRAM carries the macro's own Metal1 and Metal2 wire (its
pins' partial metal area: up to 41% of the kit's ratio of 200 on some
inputs), and during manufacture its driver protects it only from the layer on
which the route first joins the driver. ``check_antennas`` in the flow sees
neither the wire nor the gates inside the macros, and the kit's antenna deck
counts a driver that only a higher metal joins, so both pass a route that
climbs above Metal2 between an SRAM input and its driver even when the gate
is then over the ratio. ``flow/macro_diodes.tcl`` therefore puts a
``sg13g2_antennanp`` beside each SRAM input and beside each gate that an SRAM
output drives:

- at the end of the floorplan (``flow/post_pdn.tcl``) a diode is fixed in the
  free site nearest the front of each SRAM input that a logic cell drives,
  outside the 10 um halo, so that placement keeps the room: 1,156 diodes,
  a median 14.9 um and at most 20.5 um from their pin on run f26's
  floorplan. Clock inputs are left to the ECO stage, since the clock tree
  moves their loads to new nets; a tied input has its own tie cell, whose
  driver is a diffusion like the diode's;
- the ECO stage, after its repairs, first joins each SRAM input with no
  diode and no tie cell within 25 um, and each gate driven by an SRAM output
  with no diode within 25 um, to the nearest SRAM diode within 25 um that
  protects nothing where it stands (``flow/diode_rehome.tcl``): a buffer put
  before an SRAM pin by placement or the clock tree leaves the floorplan's
  diode in front of the pin on the buffer's input net. The router's antenna
  diodes are left alone. It then adds a diode wherever one is still missing,
  legalizes the new diodes with the other new cells, and reports the pins
  still without one within 25 um; a diode that the locked rows push farther
  away protects nothing (run f26's first ECO stage left 271 so);
- the touch-up stage does the same for the nets that it changes alone
  (section Touch-up): joining every unprotected pin there changed 370 nets
  in a trial on run f26's first ECO stage, and ``eco/route_changed.py``
  kept two shorts at an SRAM pin through 64 router iterations.

The own check ``make antenna-strict`` measures the final GDS, SRAM contents
included, counting a driver or diode only from the metal that joins it
(``scripts/antenna_strict.py``).

Routing and GDS
---------------

Global routing keeps the layer reserves above and repairs antennas, and then
``flow/grt_repair.tcl`` repairs the global routes at the start of the
detailed-route step, in three steps: slew and capacitance, to margins of 20%
on capacitance and 10% on slew (``GRT_CAP_MARGIN``, ``GRT_SLEW_MARGIN``);
setup at the slow corner to 0.3 ns (``GRT_SETUP_MARGIN``), by resizing only; and hold at both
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

With the fitted layer RC the global routes read the datapaths as sign-off
does, and there the setup step's buffering turned harmful. On a trial of the
new floorplan with run f14's netlist, the global routes read -1.033 ns before
the step; with buffering the step strung a chain of 30 rebuffer cells on one
butterfly path and ended at -1.198 ns, and without buffering at -0.796 ns.
Removing such chains by ``remove_buffers`` inside an incremental global route
stopped the router in ``GlobalRouter::removeNet`` twice. The step therefore
only resizes, and the repair after the tree takes the margin that the global
routes use up (``runs/t15_grt_repair_trials.rst``).

The estimates on the global routes use the platform's table of wire
resistance and capacitance per layer, which gives Metal5 0.086 fF/um and
TopMetal1 nothing. Fitted to sign-off's extraction of run f14's layout
(``scripts/rc_fit.py``, about 17,000 nets; ``runs/f14_clean_signoff.rst``), the slow corner has 0.156, 0.176,
0.151, 0.170 and 0.138 fF/um on Metal2 to TopMetal1, so a long net on Metal5 or
TopMetal1 reads at about half its load or less. The worst path left in run
f14 is of that kind: from the calibrator's ``send_state`` to the output
FIFO, a nand3_1 drives a net of 780 um, 323 um of it on Metal5, which the
global-route estimate read as 109 fF and sign-off extracted as 188 fF (2.3 ns
through the gate). ``flow/layer_rc.tcl`` therefore sets the fitted capacitance
per layer and corner (``LAYER_PARASITICS_FILE``) in every stage from the
floorplan on, and ``flow/place_repair.tcl`` sets it again after detailed
placement, which reads the platform's table back; TopMetal1 gets the kit's
sheet resistance. The repair and timing reports, ``flow/cts_trial.tcl`` and
``scripts/clock_tree.tcl`` read the same file.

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
routed database between the route stage and the final stage, so that the
final database, the GDS, the views and sign-off all come from its result.
``flow/eco_extract.tcl`` first extracts the routes with the kit's rules in a
session of its own, because extraction rewrites the wires of the database it
reads and drops the router's patches, and writes one SPEF for each corner with
the wire capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off's corners take it. The stage then gives the link's data,
valid and last output registers a stronger cell (``ECO_OUTPUT_REGISTER``,
``sg13g2_sdfrbpq_2``). Before any repair, ``flow/eco_isolate.tcl`` puts a
``sg13g2_buf_8`` beside the driver of each signal net with a pin over 80% of
its slew limit (``ECO_ISOLATE_SLEW``), to take all its loads: the stage's
reroute moves long nets, and in run f16 it took one from 84% to 109% of its
limit. A ``sg13g2_buf_4`` (``ECO_WEAK_BUFFER``) likewise takes all the loads
of each other signal net with a slew over 0.7 ns at the slow corner
(``ECO_WEAK_SLEW``), a driver too weak for its load; hold delay cells under
the 80% rule are left alone, since their delay is their purpose. The own
check ``make weak-drivers`` holds the final database to 0.85 ns, a tenth of
the clock period, on sign-off's extraction. Where a stage (cell and wire) takes over 0.3 ns on the worst path
of an endpoint under the 0.05 ns setup margin (``ECO_ISOLATE_STAGE``), a
``sg13g2_buf_4`` beside the driver takes the loads off the path that have at
least 0.4 ns of slack above the margin (``ECO_ISOLATE_OFFPATH_BUFFER``,
``ECO_ISOLATE_OFFPATH_SLACK``), or a ``sg13g2_buf_8`` takes the one load when
there is only one (``ECO_ISOLATE_BUFFER``). Run f16 had a 0.4 ns threshold and
``sg13g2_buf_8`` for every isolation; runs e05 and the commits after it give
the reasons for the change. The stage then repairs slew
and capacitance, setup at the slow corner to 0.05 ns and hold at both corners
to 0.03 ns, adds the missing SRAM diodes (section SRAM antenna diodes), and
legalizes the new and resized cells with every other cell
locked. Every signal net then loses its
wires and keeps its global-route guide, and the router routes the chip again
(``ECO_REROUTE`` = all). The stage fails, and writes no ``5_route.odb``, when
the router leaves a fault. It then extracts its result with the kit's rules
and reports its timing; a setup or hold miss there goes to the touch-up
stage, which repairs it on that extraction (section Touch-up): the route
moves the slack of paths that the repair changed, since the repair reads
its new nets without wires, and in run f26 the stage's own report after the
route had 21 to 23 setup misses (-0.176 to -0.193 ns) and 5 hold misses
(-0.054 to -0.074 ns) with repair margins of 0.05 and 0.03 ns and of 0.2
and 0.12 ns alike. Before the detailed route, the antenna repair
puts jumpers on the global routes where a wire is over the antenna ratios
less 30% (``ECO_ANTENNA_MARGIN``); after it, the router's own rounds of
diodes follow, as in the route stage.

Routing only the changed nets failed: the router cannot read back the wires
that end in an extension point at an SRAM or pad pin (DRT-1010), and with
those nets and the changed ones routed again it kept 22 faults (run e01, on
run f14's database). With the whole chip routed again, on run f15's database,
it ended without a fault in 65 minutes on 7 threads, the hold misses of the
routed database closed (-0.059 to +0.052 ns), and sign-off of the result
passed its clocks check (run e02). Its setup repair cannot buffer on the
extracted parasitics (RSZ-0075), so setup misses of datapaths that need a
buffer stayed (-0.123 ns on 6 endpoints in run e02, -0.130 ns in run e03):
the FFT bank write data registers sit beside their banks, 500 to 600 um from
the butterfly's logic, and weak drivers (``sg13g2_o21ai_1``,
``sg13g2_a21oi_2``) drove those wires, which placement's estimate read as met.
The isolation buffers come before the repair because a net that the repair
changes loses its extracted parasitics and reads as a wire of no length. With
them, on the same routed database, setup met by 0.048 ns and hold by
0.048 ns at sign-off, and the slew misses closed (run e04). In the release run
(f16) the stage closed the bank write data paths but made one butterfly path
slower (-0.037 to -0.131 ns): the ``sg13g2_buf_8`` that took two loads off it
added 8 fF to its weak driver. With smaller off-path buffers and a 0.3 ns
threshold the stage left -0.019 ns on run f16's routes (run e05), on a path
through a load that an isolation buffer had taken; loads near the margin now
stay on their driver. With that and the slew buffers at 80% of the limit,
the stage on run f16's routes passed sign-off's slack (+0.059 ns), hold
(+0.045 ns), electrical, antenna and clocks checks (run e06). On those
routes the jumper step found 5 wires over the reduced ratios and could place
no jumper on them; one round of diodes cleared the 7 violations that the
detailed route left. A diode that cannot be legalized near its pin protects
nothing (run f17: five diodes 57 um from a flop's D pin in the full rows
above an SRAM), and the stage makes no room for one.

In run f23 the stage ended with two setup misses in its own report
(-0.256 ns), and the flow went on to the GDS and sign-off, which read the
same figure. Both endpoints lay behind one ``sg13g2_o21ai_1`` that drove
123 fF with 1.85 ns of slew in 1.48 ns, from FFT bank 0's read register to
the calibrator. That cell has no larger size, the repair could not buffer
it (RSZ-0075), and the load isolation buffered only one of its other loads,
since the third was near the margin too, so the weak driver kept its wire.
The slew rule at 80% of the limit did not reach it (74%). That rule also
found each driver by its name in the database, which the timer gives with
escaped brackets: in a trial of the new bound on run f23's database the
first register output over it stopped the stage. On
that database 388 signal nets had a slew over 0.85 ns on sign-off's
extraction. The weak-driver rule, the lookup through the timer and the
stop on a miss are the stage's answer. In run f24 the stage met setup
(+0.102 ns) and hold (+0.0006 ns at the fast corner) in its own report and at
sign-off, and left 4 of those 388 nets over 0.85 ns, moved there by its
route.

Touch-up
--------

The touch-up stage (``flow/touchup.tcl``, settings in ``flow/touchup.mk``)
follows the ECO stage and repairs what the ECO stage's route left, on the
ECO stage's extraction after that route. The repairs read every net they do
not change from that extraction and every net they change from its
placement: the stage estimates all nets from placement first and reads the
extraction over them, so a changed net keeps the estimate. The stage

- puts a ``sg13g2_buf_4`` (``TOUCHUP_BUFFER``) beside the driver of every
  signal net still over 0.8 ns at the slow corner (``TOUCHUP_SLEW``), with
  the exceptions of the weak-driver rule;
- repairs setup at the slow corner to 0.05 ns (``TOUCHUP_SETUP_MARGIN``) and
  hold at both corners to 0.03 ns (``TOUCHUP_HOLD_MARGIN``);
- joins each SRAM pin or SRAM-driven gate on a changed net that has no diode
  within 25 um to a free SRAM diode within 25 um, or adds one;
- adds a ``sg13g2_antennanp`` beside each gate on a changed net that lies
  over 90 um (Manhattan, ``TOUCHUP_DIODE_DISTANCE``) from its driver with no
  diode within 25 um. ``eco/route_changed.py`` routes without the flow's
  antenna rounds, which would add cells; the shortest one-layer wire of
  0.2 um over the ratio of 200 at the library's smallest input (0.0975 um2
  of gate) is 97.5 um. In a trial on run f26's ECO database without this
  step, the weak-driver buffer ``touchup_13`` drove a flop input 254 um
  away at a ratio of 203.3 after the route. Jumpers on the global routes of
  the changed nets found nothing there, even at a 30% margin;
- legalizes the new and resized cells alone with every other cell locked
  and fills the rows again.

``eco/route_changed.py`` then routes the changed nets alone, with every
other net's wiring held (section ECO tools), and fails on a router fault or
a net over an antenna ratio. Its router may route again a held net that it
met in a fault, which the diodes above do not cover: in run f26 such a net
of the ECO stage came out at 204.8 against 200 at a flop input. For a
result over an antenna ratio the stage puts a diode beside each gate over
it, legalizes the diodes alone and routes their nets again, for at most
two rounds (``TOUCHUP_ANTENNA_ROUNDS``). The stage then extracts the result with the
kit's rules and fails on any setup or hold miss at either corner or any net
still over the bound; it reports the SRAM pins and SRAM-driven gates without
a diode within 25 um. When it changes nothing, the result is the ECO
stage's database. It reads ``5_4_eco_result.odb``, which the ECO stage
writes beside ``5_route.odb``, and writes ``5_route.odb``, which the final
stage reads. Run f26's record gives the figures.

ECO tools
---------

Release 1.2 (ECO 1, commit ``3cacb21``) was built on release 1.1's routed
database by its own make file and step scripts, which left main when the
change went into the sources for release 2.0. Three tools of that flow stay
in ``eco/`` for a later ECO:

- ``eco/cone_copy.py`` (cone copy): compares every register, macro and pad
  input of the patched netlist with the routed database by bit-parallel
  simulation on random and biased words, builds each changed cone in the
  database (reusing nets of the same signature), adds the new registers as
  scan flops named as in the patched netlist, sweeps the gates that drive
  nothing after the patch and checks every input again (run e08's record
  gives its figures).
- ``eco/route_changed.py`` with ``eco/route_changed.tcl`` (incremental
  route): routes only the listed nets of a routed database again and holds
  every other net's wiring, compared opcode by opcode on read-back (run
  e07's record gives the method and its limits).
- ``eco/frozen_table.py`` (``[frozen]`` table generator): writes or checks
  the ``[frozen]`` table of an ECO's sign-off configuration from the ECO's
  step reports, so that sign-off holds everything the ECO did not say it
  changed to the start database. It reads ECO 1's step names
  (``7_1_cone.json``, ``7_2_place.odb``, ``7_3_buffer.odb``,
  ``7_5_antenna_N.odb``); a later ECO keeps those names or adapts it.

The ECO's place, buffer, antenna and fill steps and its make file are in
commit ``3cacb21`` (``eco/``).

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the placed database and the flow settings
to these targets and exits with 1 on any miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - cells without fill, times 1.124, plus macros over the core, 53% within
       2 points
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

The 53% holds for the routed chip, which the generator sizes the core for, so
the check projects the placed cells to it by 1.124, their growth from
placement (1.108 mm2) to the routed chip (1.245 mm2) in run f14. The own
utilization check (``make utilization``) then holds the final database itself
to 53% within 2 points. With the core outline of the placed database cut by a
tenth, the check fails at 59.1% projected.

The utilization tolerance is 2 points because one point is about 0.043 mm2 of
cells on this core (4.35 mm2), about 3.5% of the routed cell area, and
placement repair moves the cell area by a few percent around the generator's
allowance.
