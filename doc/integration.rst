Kakamega-IFP integration
========================

Kakamega-IFP is one flat die in IHP SG13G2, 2844 x 2852 um in run f18 (release 1.1), with
a ring of 74 pads: 56 signal pads, five core supply pairs and four I/O supply
pairs. It runs from one 118 MHz clock, takes detector samples and
configuration on a 25 MHz input link and sends spectra on a forwarded
59 MHz output link. Every port is described in the Kakamega-IFP interface
description (section Ports) and its behaviour in the Kakamega-IFP
specification. This guide gives what you need to bond, supply, clock, reset
and test the chip, and which hand-off view to use for what.

Figures named with a run come from that run's database and reports. They
are release 1.1's; what release 1.2 changes for you is in the next section.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, configuration read-back, made on
release 1.1's final database. For the board and a parent design:

* **Status packet.** A ``READ_STATUS`` returns 14 words with the header
  0x2001, where release 1.1 returns 8 words with the header 0x2000. Words 1
  to 7 keep their place and meaning; words 8 to 13 hold the registers as
  written, and ``out_last`` marks word 13 (Kakamega-IFP specification,
  section Status packet). Your receiver tells the two formats apart by the
  header word; one that takes 8 words after any status header reads a
  release 1.2 packet wrongly.
* **Order on the output link.** After a status packet, a spectrum packet
  that waits goes before the next status packet, so a spectrum packet waits
  for at most one status packet however often you poll. Two requests can
  wait; a request that finds both snapshot entries taken gets no packet,
  as in release 1.1, so keep no more than two requests whose packets have
  not ended.
* **Memory BIST.** The drain before the run waits for spectrum packets only;
  status packets keep being sent during the drain and the run.
* **Scan.** The chains hold 2,228, 2,228, 2,228 and 2,227 flops (release
  1.1: four of 2,188). The 159 new flops, in ``u_core.u_link_tx``, are on
  chain 3, and chains 1 to 3 each handed their westmost flops to the chain
  west of them to even the lengths, so every chain's flop order changed;
  take it from release 1.2's netlist view.
* **Unchanged.** Pins, pin order, pads and pad ring, outline, macros, power
  grid, supplies, clocks, port budgets and the set of hand-off views. The
  layout is release 1.1's with about 1,600 cells added (the 159 scan flops,
  their logic, and long-net, fanout, clock leaf and scan-enable buffers) and
  about 570 removed.

Release 1.2's timing, power and IR figures are in the ECO run, run
e08.

Pads
----

Every pad is a cell of the kit's I/O library, 80 um wide and 180 um deep,
with a 70 x 70 um bond pad. The signal pads work at the 3.3 V I/O supply. The die edge, the seal ring and the bond pads
take the outer 140 um, the pad cells the next 180 um. The bond pad
positions are the pins of the abstract LEF.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Used for
     - Count
   * - ``sg13g2_IOPadIn``
     - every input
     - 31
   * - ``sg13g2_IOPadOut30mA``
     - every output
     - 25
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply, ``VDD`` and ``VSS``
     - 5 + 5
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply, ``IOVDD`` and ``IOVSS``
     - 4 + 4

The outputs use the 30 mA driver, because into the board's 10 pF it gives a
2.4 ns edge at the slow corner, against 3.8 ns for the 16 mA driver.
``out_clk`` leaves through the same cell as its data, so both see the same
pad delay.

The pads are placed in this order. West and east count from the south
corner, south and north from the west corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Position
     - Pads
   * - West
     - 1, 2
     - ``VDD``, ``VSS``
   * -
     - 3 to 10
     - ``in_data[0]`` to ``in_data[7]``
   * -
     - 11, 12
     - ``IOVDD``, ``IOVSS``
   * -
     - 13, 14
     - ``in_clk``, ``in_valid``
   * -
     - 15 to 17
     - ``in_tag[0]`` to ``in_tag[2]``
   * -
     - 18 to 21
     - ``in_data[8]`` to ``in_data[11]``
   * -
     - 22, 23
     - ``VDD``, ``VSS``
   * -
     - 24 to 27
     - ``in_data[12]`` to ``in_data[15]``
   * - South
     - 1
     - ``clk``
   * -
     - 2, 3
     - ``IOVDD``, ``IOVSS``
   * -
     - 4, 5
     - ``test_mode``, ``scan_en``
   * -
     - 6 to 9
     - ``scan_in[0]`` to ``scan_in[3]``
   * -
     - 10 to 13
     - ``scan_out[0]`` to ``scan_out[3]``
   * -
     - 14, 15
     - ``bist_pass``, ``bist_fail``
   * - East
     - 1 to 3
     - ``VDD``, ``VSS``, ``IOVDD``
   * -
     - 4 to 11
     - ``out_data[0]`` to ``out_data[7]``
   * -
     - 12 to 14
     - ``out_valid``, ``out_clk``, ``out_last``
   * -
     - 15 to 22
     - ``out_data[8]`` to ``out_data[15]``
   * -
     - 23 to 25
     - ``IOVSS``, ``VDD``, ``VSS``
   * - North
     - 1, 2
     - ``rst_n``, ``sweep``
   * -
     - 3 to 5
     - ``IOVDD``, ``VDD``, ``VSS``
   * -
     - 6, 7
     - ``fringe``, ``IOVSS``

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Slow, fast corner
   * - ``VDD``, ``VSS``
     - two pairs west, two east, one north
     - 1.2 V
     - 1.08 V, 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - one pair on each side
     - 3.3 V
     - 3.0 V, 3.6 V

Connect every supply pad. The five ``VDD`` and five ``VSS`` pads feed the
core's supply ring, and they are the only feed of the grid. The south side,
where the clock enters, has no core supply pad.

The power virus is the window from 690 to 876 us of the sustained workload
(``test=workload``): the second scene sweep's crossings arrive at the full
rate while the first scene sweep is transformed, calibrated and sent
(Kakamega-IFP verification guide, section Power virus). Sign-off's power
analysis of that window on the final netlist of run f26, with its
parasitics, gives 100.35 mW. Over the whole workload run of 1,096.6 us,
which also holds reset, the coefficient load and stretches without a
transform, the chip draws 80.40 mW (``make power-whole-run``). The static
drop is held to 2% of the supply on each rail, and to 1.5% at every clock
cell and every fringe timestamp flop, at 1.25 times the power-virus power.
The tighter limit keeps the drop at the clock cells from turning into clock
arrival uncertainty, which the fringe timestamps would inherit.

.. list-table::
   :header-rows: 1

   * - Drop at 1.25 times the power-virus power
     - Limit
     - Run f26
   * - ``VDD`` rail, worst
     - 2%
     - 0.933% (0.746% at the power-virus power), at a clock buffer
   * - ``VSS`` rail, worst
     - 2%
     - 0.798% (0.638%)
   * - clock cells and timestamp flops, worst
     - 1.5%
     - 0.933% at a clock cell, 0.909% at a timestamp flop

The maps of both rails are ``runs/ir_VDD.png`` and ``runs/ir_VSS.png``. The
IR run, the maps and the own check of the clock cells and timestamp flops
(``make ir-clock``) take their currents from sign-off's power analysis of
the power-virus window, and the own check scales the drop by 1.25.

The drop is counted from the supply pads. The slow corner times the cells
at 1.08 V, so the on-chip drop of up to 24 mV (2% of 1.2 V) is part of that
10% margin, and the package and board must hold ``VDD`` at the pads at
1.104 V or more.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Frequency
   * - ``clk``
     - south 1
     - your oscillator
     - 118 MHz (8.474 ns), up to 20 MHz (50 ns) in scan shift
   * - ``in_clk``
     - west 13
     - the sender of the input link, asynchronous to ``clk``
     - 25 MHz (40 ns)
   * - ``out_clk``
     - east 13
     - ``clk`` divided by 2 on chip, forwarded with the output link
     - 59 MHz (16.948 ns)

Both input clocks are timed with a 50% duty cycle and 0.25 ns of setup and
0.05 ns of hold uncertainty, which must cover the jitter of your sources.
The clock tree starts at the ``clk`` pad. ``out_clk`` is 0 after reset and
then toggles on every rising edge of ``clk``.

Reset
-----

``rst_n`` (north 1) is asynchronous and active low. The ``clk`` domain and
the ``in_clk`` domain each have a reset synchronizer, which asserts at once
and releases on the second rising edge of its own clock. A reset clears
every register but leaves the SRAM contents. After it the kernel, the
twiddles and the hot and cold averages are invalid and both BIST pins are
low, so you load the coefficients with ``LOAD_COEF`` and take a hot and a
cold view before scene spectra come out.

Both domain resets come from the one pin, so one domain is in reset alone
only while the other domain's clock is stopped, or during the release:

* ``clk`` domain alone in reset (``clk`` stopped across the pulse): the
  link receiver drops every word that arrives, and also the words of the
  first two ``in_clk`` edges after the core leaves reset.
* ``in_clk`` domain alone in reset (``in_clk`` stopped across the pulse):
  the core reads an empty link FIFO and sees no word.
* Release with both clocks running: the ``clk`` domain leaves reset at the
  second rising edge of ``clk`` after ``rst_n`` rises, and its registers,
  ``out_clk`` among them, first load at the third. The ``in_clk`` domain
  leaves reset at the second rising edge of ``in_clk``. The first word
  accepted is the one captured at the third rising edge of ``in_clk`` after
  both domains have left reset.

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` drives
every domain reset directly.

Link timing at the pads
-----------------------

The chip is timed against the port budgets of the Kakamega-IFP constraints
(section Port budgets), counted from the clock at its pad. Every input is
driven as by a ``sg13g2_buf_4`` and every output drives 10 pF. The 10 pF is
above the output pad's own capacitance limit (2.6 pF at the slow corner)
but inside its delay tables, which reach 30 pF. Keep the board's load on
each output at 10 pF or less.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock at the pad
     - Budget
   * - ``in_data``, ``in_tag``, ``in_valid``
     - rising ``in_clk``
     - change between 2 ns and 18 ns after each edge
   * - ``out_data``, ``out_valid``, ``out_last``
     - rising ``out_clk``
     - sampled with 7 ns of setup and 0 ns of hold at the receiver
   * - ``scan_in``, ``scan_en``, ``test_mode`` (shift)
     - rising ``clk``
     - change between 2 ns and 18 ns after each edge
   * - ``scan_out`` (shift)
     - rising ``clk``
     - sampled with 7 ns of setup and 0 ns of hold at the tester

Against these budgets the Liberty models written from run f18's database
(release 1.1) leave this slack (ns), as ``make views-check`` reads them:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
   * - input link
     - setup / hold
     - 19.336 / 1.794
     - 20.328 / 1.839
     - 20.873 / 1.876
   * - output link
     - setup / hold
     - 0.298 / 7.081
     - 0.705 / 7.363
     - 0.909 / 7.572
   * - ``scan_in``
     - setup / hold
     - 31.549 / 1.182
     - 31.755 / 1.385
     - 31.844 / 1.521
   * - ``scan_out``
     - setup / hold
     - 34.364 / 6.629
     - 37.528 / 3.928
     - 39.155 / 2.611

At the slow corner the input link would still meet setup with words
settling 37.3 ns after an edge of ``in_clk``, and hold with words changing
0.20 ns after it. The output link meets its budget at the slow corner with
0.265 ns to spare. The chip is therefore well inside this budget and inside
the window given in the Kakamega-IFP interface description (section Link
timing).

The output registers load at the ``clk`` edge at which ``out_clk`` falls,
one ``clk`` period before the ``out_clk`` edge that samples them, so the
output link's hold is checked one ``clk`` period earlier than the timer's
default (a hold multicycle of 1). In run f14's slow model ``out_clk``
reaches its pin 1.8 ns after data launched at the same ``clk`` edge.

``fringe``, ``sweep`` and ``rst_n`` are asynchronous and enter through
synchronizers. ``bist_pass`` and ``bist_fail`` are static levels.

Scan test
---------

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - operation and memory BIST
     - 0
     - 0
     - 118 MHz
   * - scan shift
     - 1
     - 1
     - up to 20 MHz
   * - scan capture
     - 1
     - 0
     - as in shift

In operation, tie ``test_mode``, ``scan_en`` and ``scan_in`` low, as the
functional timing assumes. With ``test_mode`` at 1, ``clk`` clocks
every flop, the link flops among them, and ``rst_n`` drives the flops'
resets directly, so keep ``rst_n`` high while you shift and capture.
Hold ``in_clk`` low in scan test. ``scan_en`` at 1 opens every clock gate.

Every flop is a scan flop on one of four chains, from ``scan_in[n]`` to
``scan_out[n]``. The SRAMs are not on the chains, because the memory BIST
tests them.

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Flops, release 1.1 (run f18)
     - Flops, release 1.2
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2188
     - 2228
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2188
     - 2228
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2188
     - 2228
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2188
     - 2227, with the 159 flops of ECO 1

The flop order of each chain is in the netlist view. The release netlist
(run f18) shifts zeros, ones and random data
through all four chains in the project's scan shift simulation
(``make scan-shift``); the same shift on release 1.2's final netlist is in
its run record. The shift mode leaves ``scan_en`` free, so sign-off
times shift and capture; the link capture paths met setup and hold at the
slow and fast corners in run f18 (worst hold +0.155 ns, fast). No
test patterns are part of the hand-off.

With ``test_mode`` high the link's write side runs on ``clk``, so in scan
capture (``scan_en`` low) the link inputs ``in_valid``, ``in_data`` and
``in_tag`` reach its FIFO flops on ``clk``. Drive them from the tester as
primary inputs and hold them through each capture; the shift mode times
them to one core period and checks no hold on them.

Memory BIST
-----------

The memory BIST tests all eight SRAMs with March C- at the core clock, in
operation mode (``test_mode`` and ``scan_en`` low). You start it with a
``BIST_START`` packet on the input link and read the result on two pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pad
     - Meaning
   * - ``bist_pass``
     - south 14
     - high: the last run passed
   * - ``bist_fail``
     - south 15
     - high: the last run failed

Both pins are static levels that change only when a run starts (both go
low) and when it ends (exactly one goes high). Both low means that a run is
in progress or that none has ended since reset. You read them with no
clock.

To run the test:

1. Keep ``clk`` at 118 MHz and ``in_clk`` running.
2. Send a ``BIST_START`` header word (tag 4, word 0x3000). Word 0x3001 sets
   ``INJECT``, with which a healthy chip must report a failure, so you can
   check the fail path on your board.
3. The datapath stops taking samples, finishes the detector it is working
   on with its output packet, and sends the spectrum packets already queued
   (release 1.1: every packet already queued, status packets included).
   Then the run starts and both pins go low.
4. The run takes every address through the March C- elements twice,
   first with solid words and then with column stripes
   (0xAAAA_AAAA_AAAA_AAAA for 0, 0x5555_5555_5555_5555 for 1), so that a
   short between two adjacent bit lines fails. The 256-word FFT banks take
   part at addresses 0 to 255 only. The run has 2 x 10 x 512 = 10,240
   operation cycles and takes 10,250 cycles from the pins going low to the
   result, 86.9 us at 118 MHz.
5. Wait for ``bist_pass`` or ``bist_fail`` to rise. It keeps its level
   until the next run or reset.
6. Load the kernel and twiddles again and take new hot and cold views,
   because the run leaves them invalid. It also restarts the ring numbering
   and closes the open sweep.

During the run the status packet shows ``BIST busy`` (bit 10 of word 6),
``READ_STATUS`` is still served, and other configuration packets are
ignored. Every header but ``READ_STATUS`` and every payload word count once
in ``CONFIG_IGNORED``, and sample words are dropped without a count. The full
procedure is in the Kakamega-IFP specification (section Memory BIST).

The release netlist (run f18) runs both passes, 10,250 cycles from the start
of a run to ``bist_pass``. Its BIST bench runs (``test=bist_pass``,
``test=bist_fail`` with a stuck bit, ``test=bist_bridge`` with two bridged
bits of ``u_ring`` and ``test=bist_mid`` started in mid-traffic) passed on
the RTL and on the release netlist in run f18's sign-off; the cycle counts
and pin results are in the run record "Memory BIST on the final netlist of
run f18" (those of release 1.0 in "Memory BIST on the release netlist").

Hand-off views
--------------

``make views`` writes the views of a built chip to ``build/pd/views``, and
``make views-check`` reads each of them back once, as you would, and fails
if one is missing, unreadable or misses a port budget. The read-back of
run f14's database is in the run record "Read-back of the hand-off views";
that of release 1.0 (run f16) and of release 1.1 (run f18: all twelve
views read, every budget met) are in the records of those runs. Since commit 32b3cec the Liberty models are
written from the flow's SDC without its driving cells, since the timing
model folds a port's driving cell into every arc from it (0.30 ns on the
clock's arcs with the clock pad's 244 fF) and a parent that drives the
model's ports would count it twice; the mode SDCs keep the driving cells.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use it for
   * - layout
     - ``kakamega_ifp.gds``
     - mask data and package assembly, with the seal ring and the fill
   * - abstract
     - ``kakamega_ifp.lef``
     - placing the die in a package or a parent layout: outline, bond pads
       as pins (signals on TopMetal1, supplies on TopMetal2), every layer
       blocked
   * - netlist
     - ``kakamega_ifp.v``
     - gate-level simulation with the kit's cell and SRAM models, and timing
       with the SPEF. It holds the pads and the antenna diodes and leaves
       out fill, taps, pad fillers, corners and bond pads
   * - parasitics
     - ``kakamega_ifp_slow.spef``, ``_typ``, ``_fast``
     - timing the netlist at each corner
   * - constraints
     - ``kakamega_ifp_func.sdc``, ``_shift``, ``_mbist``
     - timing the netlist in each sign-off mode, with the clocks propagated
   * - timing models
     - ``kakamega_ifp_slow.lib``, ``_typ``, ``_fast``
     - timing the chip as one cell on a board or in a parent design

The corners are those of the kit: slow 1.08 V and 125 C, typical 1.2 V and
25 C, fast 1.32 V and -40 C, with the pads at 3.0, 3.3 and 3.6 V (the
kit's fast SRAM view is at -55 C). The
typical SPEF is the flow's extraction. The slow and fast SPEF scale every
capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, the spread at
which sign-off times the corners. Resistance is not scaled.

The constraints are the sign-off modes written out flat by the timer, so
``kakamega_ifp_mbist.sdc`` no longer needs ``func.sdc`` beside it. They name
cells and pins inside the chip, so they belong to the netlist.

Each timing model holds the arcs at the chip's ports only, written at its
corner with its own SPEF under the layout flow's constraints, which leave
``test_mode`` free, so a model serves operation and scan shift. ``out_clk``
is an output of ``clk`` in the model, so you define it as a clock divided
by 2 on that pin, as the functional constraints do on the port. When you
time a model:

* apply only the port constraints of the mode's SDC, and leave the
  supplies (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``), which the model lists
  as pins without arcs, unconnected,
* give the output link's hold multicycle from the model's ``clk`` pin,
  which stands for the output registers there, as in
  ``set_multicycle_path -hold 1 -start -from [get_pins u_chip/clk] -to [get_ports {out_data[*] out_valid out_last}]``
  for an instance ``u_chip``.
