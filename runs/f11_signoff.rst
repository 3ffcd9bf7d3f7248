Second GDS and sign-off on the frozen RTL
=========================================

Run f11 takes the frozen RTL (88db3ef) to GDS with the flow of this commit:
no repair at global route, the tree and placement of run f10, and the GDS
stage with ``flow/fill.py``. Synthesis, floorplan, placement and the tree ran
on 8 threads and routing on 10. The detailed router reached no fault in five
iterations; antenna repair added 103 diodes at global route and 30 after
detailed routing, and the final check found no antenna violation.

The ECO stage was tried three times on the routed database and is left out of
the chain to the GDS. Before repair it read setup met at the slow corner on
the platform's extraction, and hold short by up to 0.36 ns at the slow corner
and 0.21 ns at the fast one, on 347 endpoints with a 0.1 ns margin. It added
245 hold buffers and 8 slew buffers, but the router could not read back its
own wires at the pad and SRAM pins:

.. code-block:: text

   eco: 253 cells added or resized
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1458.24, 319.855) end=(1252.32, 320.88), layer Metal4 on net net12640
   eco: 2488 nets routed again
   [INFO DRT-0199]   Number of violations = 462106.

With those 2,488 nets routed again as well, it started from 462,106 faults and
was stopped.

The sign-off was run in two parts on the same files, because the GDS stage
was still running when the final database was written: every check but the
decks (``build/signoff/full_layout``), then ``drc`` and ``lvs``
(``build/signoff/full_decks``). ``make signoff`` runs them as one.

.. code-block:: text

   SIGNOFF FAIL kakamega_ifp (not signed off): 20 passed; failed: rtl, crossings, routing, ir;
     open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs
   fail setup/func/slow_1p08V_125C: -4.2225 ns (at least 0), u_core.u_fft_engine.state[1]$_DFFE_PN0P_/Q
     to u_core.u_fft_engine.bank0_addr[6]$_DFF_PN0_/D; 437 of 18187 endpoints miss, by 182.4 ns in all
   fail hold/func/fast_1p32V_m40C: -0.058956 ns (at least 0), u_core.u_fft_engine.twiddle_word[5][46]$_DFFE_PP_/Q
     to u_core.u_fft_engine.twiddle_word[5][47]$_DFFE_PP_/SCD; 18 of 18165 endpoints miss
   fail slew/func/typ_1p20V_25C: 483.79 ps (at most 150), u_core.u_calhot.rdata[40]$_DFF_P_/CLK; 11 of 8517 pins over

``rtl``, ``crossings``, ``routing`` and ``ir`` failed only on their rows in
``signoff/pending``, which this run showed to be stale, and which are removed.
Every item of those four checks passed: the final netlist matches the frozen
RTL, the crossings have their schemes, the routed database has no router
fault, open or short, and the static drop is 1.21% (14.5 mV) at the workload's
power of 119.1 mW. The worst setup path runs through the net of one
``sg13g2_nor3_1`` in the FFT engine's address logic that detours round the
east macro stack, as in run f09 (slew 5.17 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - f08 (first sign-off)
     - f11
   * - Setup WNS slow, func and mbist
     - -0.941 ns
     - -4.223 ns (437 endpoints)
   * - Setup WNS typical / fast, func
     - not recorded
     - +1.161 / +1.490 ns
   * - Setup WNS slow, shift
     - not recorded
     - +2.234 ns
   * - Hold WNS fast / typical
     - -0.025 ns / not recorded
     - -0.059 ns (18) / -0.040 ns (8)
   * - Hold WNS in shift
     - -0.100 ns
     - -0.059 ns
   * - Router faults, antennas
     - 0, 0
     - 0, 0
   * - Static IR drop, worst rail
     - not computed
     - 1.21% (14.5 mV)
   * - Power at the workload
     - not recorded
     - 119.1 mW
   * - Utilization
     - 57.3%
     - 57.72%
   * - Clock-pin slew, typical
     - 298 ps
     - 484 ps (11 pins)

The project's own scripts ran on the final database with the sign-off
extraction and IR results (``make own-checks``):

.. code-block:: text

   scan_shift: PASS, 4 chains of 2130, 2129, 2129, 2129 flops shift zeros, ones and random data
   reset_x: PASS, 9 control outputs known in all 407 cycles from reset
   clock_tree: FAIL, insertion delay 4.149 ns, skew 2.680 ns over 8362 pins
   utilization: FAIL, 57.72% against 53% +- 2 points
   ir_clock: FAIL, worst drop at a clock cell or timestamp flop 1.211% (1.514% at 1.25 times, limit 1.5%), 11 cells over

The IR maps of this run are ``runs/ir_VDD.png`` and ``runs/ir_VSS.png``. The
memory BIST runs (``test=bist_pass``, ``test=bist_fail`` and ``test=bist_mid``)
passed on the final netlist in ``gatesim``, with every other bench run, from
three random starts and from all ones (22 of 22 items).

Open, by class:

* timing: setup at the slow corner, hold at the fast and typical corners, the
  slew and capacitance misses, which need the ECO stage to route;
* clock tree: clock-pin slew, insertion delay and skew;
* power: drop at 11 clock buffers 0.014 points over the limit at 1.25 times the
  workload's power;
* area: utilization 4.7 points over the plan;
* decks: DRC, below.

LVS passed every item (``build/signoff/full_decks``): every pin and port is on
its net, with no open, short or device fault. It failed only on its stale row
in ``signoff/pending``, which is removed. The DRC deck had not finished when
this record was written: one of its six extra-rule parts was still running
after 65 minutes. Its finished parts gave:

.. code-block:: text

   back.lyrdb     TV2.b 23, TV2.a 6, TM2.b 2 (and Pad.fR markers, which the command notes and does not count)
   density.lyrdb  M2Fil.h 12, M3Fil.h 11, M5Fil.h 9, M4Fil.h 8, M2.j 1
   front.lyrdb, wells.lyrdb, extra1 to extra5: no marker

The Activ and poly fill of ``flow/fill.py`` passes its rules. The TopVia2 and
TopMetal2 markers lie at the supply pad straps, and the metal windows show
that the kit's metal fill leaves some 800 um windows short on Metal2 to
Metal5 once the signal wires are in.

The deck was then run whole on the same GDS, extra rules included, by
``signoff run signoff/kakamega_ifp.toml --only drc -j 6`` (6,867 s; each extra-rule
part runs on one thread, and the first alone took 1 h 44 min). Its result:

.. code-block:: text

   OPEN  drc          3 of 11 items passed, 6867 s
         fail rule/M2.j: 1      fail rule/M2Fil.h: 12   fail rule/M3Fil.h: 11
         fail rule/M4Fil.h: 8   fail rule/M5Fil.h: 9    fail rule/TM2.b: 2
         fail rule/TV2.a: 3     fail rule/TV2.b: 21
         note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell

Every extra-rule part is clean; the figures above count markers as the
command merges them (TV2.a 3 and TV2.b 21 where the deck's own report lists 6
and 23). The strap and metal-fill markers led to the changes of
``flow/pad_straps.tcl`` and ``flow/fill.py`` that ``doc/floorplan.rst``
describes.
