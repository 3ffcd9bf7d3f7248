ECO stage on run f14's routed database
======================================

Run e01 is the first complete run of the ECO stage. It takes run f14's router
output (``5_3_fillcell.odb`` and ``5_route.sdc``, copied into the flow variant
``eco``) through ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` with the
settings of ``flow/eco.mk``, on 4 threads, then the final stage, and sign-off's
slack and electrical checks on the result. The tools are OpenROAD 26Q2 and
OpenROAD-flow-scripts as installed on the build machine.

.. code-block:: sh

   ORFS="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/pd \
     FLOW_VARIANT=eco NUM_CORES=4 OR_SEED=1"
   $ORFS run RUN_SCRIPT=$PWD/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
     ECO_EXTRACT_ODB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco_routed ECO_RCX_RULES=... \
     "ECO_WIRE_CAP_SCALE=slow 1.12 fast 0.88"
   $ORFS run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_RCX_RULES=... \
     "ECO_WIRE_CAP_SCALE=slow 1.12 fast 0.88" ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
     ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03
   $ORFS do-final
   sed -e '/^odb = /s#/base/#/eco/#' -e '/^gds = /s#/base/#/eco/#' signoff/kakamega_ifp.toml > build/eco.toml
   signoff run build/eco.toml --only slack,electrical --out build/signoff/eco -j 4

Why the stage did not route
---------------------------

Three faults stopped the earlier stage, each found on run f14's database.

The router writes the end of a wire at an SRAM or pad pin that lies off the
track grid as a point with an extension of 0. It cannot read such a point
back: it takes it as the start of a later path on another layer, and stops.

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1458.24, 319.855) end=(1252.32, 320.88), layer Metal4 on net net12640
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1128.96, 1693.69) end=(1129.92, 1728), layer Metal3 on net u_core.bank0_wdata\[41\]

The first point is the Metal3 end of ``net12640`` at its pad pin; no wire of
the database joins two points off one axis. 2,248 nets have such a point
(2,193 SRAM nets, 55 pad nets, none with another extension than 0). The stage
now routes them again with the changed nets.

``extract_parasitics`` rewrites every wire of the database it reads. A count
of the wire codes of the routed database before and after one extraction:

.. list-table::
   :header-rows: 1

   * - Code
     - Before
     - After
   * - path
     - 1,042,774
     - 76,498
   * - junction
     - 0
     - 87,021
   * - point
     - 1,483,078
     - 627,143
   * - patch (rectangle)
     - 116,183
     - 0
   * - cell pin
     - 0
     - 244,689

The router then reads the wires without their patches. With the extraction
in the repair session, its first pass ended with 491,322 faults, 157,469 of
them minimum-area faults on Metal2 and 185,292 shorts on Metal3, as in run
f11 (462,106). The extraction now runs in a session of its own, which writes
the SPEFs, and the repair session only reads them.

Every net keeps its global-route guide in the database. With the guides in
place the router assigned tracks to every net again (185,365 vertical wires),
so the stage drops the guides of the nets that keep their wires. Track
assignment then took 6,105 vertical wires. In a check on the unrepaired
database with the 2,248 nets routed again and no extraction, the first pass
stood at 393 faults at 50% of the chip.

Sign-off scales the wire capacitance of its one extraction at each corner
(``*C_UNIT 1.12 PF`` in its slow SPEF, 0.88 at the fast corner). The stage
does the same, and with it read the routed database as sign-off did, to the
picosecond: setup -0.722 ns on 120 endpoints and 25.459 ns in all, against
-0.72212 ns, 120 and 25.46 ns. With the unscaled SPEF it read -0.092 ns on
the same path.

Repairs
-------

On the routed database the stage read what sign-off read for run f14, and
then changed 33 cells:

.. code-block:: text

   eco: before 120 setup and 0 hold misses, 29 slew and 28 capacitance misses
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0036] Found 10 capacitance violations.
   [INFO RSZ-0038] Inserted 2 buffers in 24 nets.
   [INFO RSZ-0094] Found 145 endpoints with setup violations.
   [INFO RSZ-0051] Resized 35 instances: 35 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 33 cells added or resized
   eco: 86 changed nets and 2248 nets with extension points to route again

The slew and capacitance counts of the stage include the 25 output pads, whose
board load sign-off judges by their delay tables instead. The setup repair
ended at +0.042 ns on its own estimate, which takes the changed nets from the
wire-load model (EST-0027), not from extracted wires.

Routing
-------

The router's first pass ended at 2,387 faults, against 16,388 for the first
pass of run f14's whole route, and then came down to 22 in eight iterations.
The 22 (17 shorts and 4 spacing faults on Metal2, one short on Metal5) stayed
through the iterations that followed, each of the stubborn-tile passes taking
10 to 14 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 7
     - 8 to 16
   * - Faults
     - 2,387
     - 241
     - 159
     - 37
     - 32 to 30
     - 22

Pin access took 10 minutes and the passes up to iteration 16 about 70. The run
was stopped at iteration 16, so the stage wrote no ``5_route.odb``, and the
final stage, the sign-off run on the result, the GDS and the views were not
run on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f14 (sign-off)
     - Stage, before repair
     - Stage, after repair
   * - Setup at the slow corner
     - -0.722 ns, 120 endpoints
     - -0.722 ns, 120 endpoints
     - +0.042 ns (repair estimate)
   * - Hold, worst corner
     - +0.014 ns
     - +0.014 ns
     - not measured
   * - Router faults
     - 0
     - 0
     - 22 at iteration 16 (stopped)

Open
----

* The router does not clear the last 22 faults. They are not located, because
  the router writes its report only at its end. One explanation that fits is
  a short between a net routed again and a net that kept its wires and, with
  no guide, is not ripped up. Keeping the guides of the nets near the changed
  cells and the SRAM and pad pins is the next thing to try.
* Sign-off's slack and electrical checks on the stage's result, its slew and
  capacitance after repair, and a GDS from it, are not measured.
* ``make`` now runs the stage between routing and the final stage, so until
  the router ends without a fault the chain stops there.
