Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements, the plan and the locked limits. Each
finding below came with a failing case worked through the plan. A second
reading of the plan against the requirements added findings R1 to R3. The
table gives the project's fix and the test or run that covers it. A row
whose test or run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - Four lanes with the link at full rate: 48 ring reads per crossing plus
       one write per instant on the one-port ring give 50.7 cycles a
       crossing, 12.67 cycles a point against 12.
     - The newest four window words of each crossing are kept in registers
       for the next one (at most 44 reads), and instants wait in an
       eight-word write buffer for free cycles. A crossing starts only while
       at most two instants wait, so instants of two or three words do not
       overflow it. Goal 12.0.
     - Bench run ``test=workload``: ``FIGURE cycles_per_point`` against the
       goal, with ``CROSSINGS_DROPPED`` = 0 in its final status packet. Run
       ``test=short_instants`` for two- and three-word instants.
   * - 2
     - high
     - Full sweeps back to back: the last crossings of a sweep are written
       about 520 cycles after the sweep edge, while the FFT load already
       reads that buffer, or they land in the next sweep's buffer.
     - Each crossing carries its buffer and index, the sweep marker travels
       in order with the crossings, and the FFT starts on a buffer only
       after the marker has left the resampler. Queue of 16.
     - Bench run ``test=workload``, every output word checked against the
       model.
   * - 3
     - medium
     - Short sweeps back to back overwrite a buffer before detector 3 is
       loaded, and unwritten addresses read random data in gate simulation.
     - Addresses at or above a sweep's crossing count read as zero. A sweep
       that finds both buffers in use is dropped and counted.
     - Bench run ``test=sweeps`` with ``SWEEPS_DROPPED`` checked.
   * - 4
     - medium
     - ``sweep`` a few ns after the fringe edge that starts a scan: with
       separate synchronizers the crossing falls into either sweep.
     - One rule by time: a crossing is in the new sweep if its time is at or
       after the sweep edge's; both inputs pass identical synchronizers.
       ``sweep`` changes at least 3 cycles from any ``fringe`` edge.
     - Bench run ``test=crossings``, sweep edges 3 cycles before and after a
       fringe edge.
   * - 5
     - high
     - Scan shift with a flush pattern: the reset synchronizer flops are
       scan flops, and the first 0 that reaches one resets its domain.
     - In ``test_mode`` each domain reset comes straight from ``rst_n``.
       Reset crossings are listed per mode.
     - ``scripts/scan_shift.py`` (``make scan-shift``): passes on the final
       netlist of run f14, four chains of 2130, 2129, 2129 and 2129 flops
       shifting zeros, ones and random data.
   * - 6
     - medium
     - Output link: ``out_clk`` rises on the same edge that launches the data,
       so hold fails by 0.6 to 0.8 ns, and registers far from the pads cost
       another 0.5 ns of skew.
     - Hold multicycle of one ``clk`` cycle on the output registers, which
       load only when ``out_clk`` falls. The output registers and the divider
       in one column at the east core edge on one clock branch, and the same
       pad cell for clock and data.
     - Bench assertion that the outputs change only when ``out_clk`` falls
       (every run). Sign-off of run f14: setup and output hold of the link
       outputs pass in ``func`` and ``mbist`` at the slow, typical and fast
       corners (the setup misses of that run are all inside the core).
   * - 7
     - medium
     - Scan shift: the divider still runs, so ``out_clk`` exists at 100 ns with
       no limit entry, and link inputs keep delays on a clock that is gone.
     - Optional ``out_clk`` entry for ``shift`` at 100 ns; in ``shift`` the
       link and asynchronous inputs are bounded by set_max_delay.
     - Sign-off ``sdc`` and ``constrained``: pass in every mode, ``shift``
       included, in the early run on the placed database and in the sign-off
       of run f14.
   * - 8
     - medium
     - BIST started mid-operation, then a kernel reload during the March run:
       the reload is lost, hot equals cold and the calibrator divides by
       zero. Sticky pins cannot show the end of a second run.
     - The datapath drains before the run. Both pins clear at the start and
       one is set at the end. Writes during a run are ignored and counted.
       After a run the kernel, twiddles and averages are invalid until
       reloaded. A zero denominator gives 32767 and is counted.
     - Bench runs ``test=bist_pass``, ``test=bist_fail``, ``test=bist_mid``;
       the bench assertion on the pins' transitions.
   * - 9
     - medium
     - SRAM input hold of 0.74 to 1.07 ns at the slow corner: a flop beside a
       macro misses by about 0.8 ns on about 2,100 pins, which needs about
       4,000 delay cells.
     - Area budget for about 4,000 hold cells in front of the pin edges. An
       even-bit and an odd-bit pattern flop per macro drive ``A_BIST_DIN``,
       and the byte mask is tied.
       Macros may be clocked early within the skew target.
     - Run f14: 897 hold cells after the tree, because the tree clocks the
       SRAMs about 2 ns before the registers, and 173 more in the hold repair
       on the global routes. Sign-off of run f14: hold met at every corner in
       every mode, SRAM inputs included (worst +0.014 ns).
   * - 10
     - medium
     - Six lanes give a 16,384-cycle sweep against 22,780 cycles of FFT work
       and need 1.5 ring reads a cycle.
     - ``LANES`` from 2 to 4, with the reason in the specification.
     - Cell count and ``LANES`` choice in the run record ``r01_cell_count``:
       55,742 cells at the first synthesis, ``LANES`` kept at 4 for the
       throughput goal.
   * - 11
     - medium
     - The cell limit allows 93,000 cells, and the limits carry no goal on
       clock latency, skew or utilization.
     - No change to the limits. The project's own scripts measure insertion
       delay from the pad (3.5 ns), skew (0.6 ns) and utilization (53%).
     - ``scripts/utilization.py``: 54.7% placed, 58.19% final in run f14,
       against 53 within two points (open). ``scripts/clock_tree.tcl`` on run
       f14's sign-off extraction: 4.075 ns of insertion and 2.628 ns of skew
       (open); the trials of ``runs/r03_clock_tree_trials.rst`` reach 3.81 ns
       at best.
   * - R1
     - high
     - Deglitcher with threshold 300 and samples 0, 0, 1000, 0, 0: the second
       differences at the middle three samples are +1000, -2000, +1000, so a
       threshold test alone flags both good neighbours and replaces them by
       about 500.
     - A sample is patched only where its absolute second difference exceeds
       the threshold and both neighbours' values. The rule costs one more
       instant of look-ahead.
     - Bench run ``test=deglitch`` with this exact sequence, and spikes above,
       at and below the threshold.
   * - R2
     - high
     - BIST start after traffic: queued crossings wait for instants that
       never come once samples stop, so the datapath never drains and the
       run never starts; if samples continue, a parser that holds the packet
       blocks them.
     - On a start the parser keeps reading the link and drops samples, the
       queued crossings and open sweep are discarded, and only the running
       transform and its packets are waited for.
     - Bench run ``test=bist_mid``.
   * - R3
     - medium
     - Instants timestamped after the deglitcher: every configuration word
       before instant n+1 delays the timestamp of instant n by 4.7 cycles,
       four kernel phases, so the error depends on later link traffic.
     - Each instant is timestamped when its tag 0 word leaves the link FIFO,
       ahead of any stall, and carries its time through the deglitcher.
     - Bench run ``test=config``, with configuration words between the words
       of instants while crossings are resampled.
   * - R4
     - high
     - ``A_BIST_DIN`` is one pattern flop fanned out to every bit, so the
       March test writes only all-zero and all-one words and passes an SRAM
       whose bits 5 and 6 are bridged.
     - March C- runs twice, the second time with a column-stripe background
       (even bits take the element's value, odd bits its inverse), from an
       even-bit and an odd-bit pattern flop in a BIST register stage beside
       each macro.
     - Bench run ``test=bist_bridge`` expects ``bist_fail`` from an SRAM of
       ``u_ring`` whose bench model reads data bits 5 and 6 as their AND (a
       wired-AND bridge, in the bench's memory model, not in the design). On
       the one-pass RTL the run failed, because the chip reported
       ``bist_pass``. The BIST runs on RTL and on the final netlist are in the
       sign-off's ``bench`` and ``gatesim``.
   * - R5
     - medium
     - With ``test_mode`` = 1 and ``scan_en`` = 0 (scan capture) the link_rx
       flops run on ``clk``, and their paths into the core are same-clock
       paths that no mode timed for hold, because the shift mode held
       ``scan_en`` at 1 by case analysis.
     - ``scan_en`` is left free in the shift mode with its port budget, so
       shift and capture are both timed at the shift clock.
     - On run f14's routed database with sign-off's extraction, the shift mode
       with ``scan_en`` free met setup and hold at every corner (worst hold
       +0.014 ns, fast). ``scripts/link_capture.tcl`` (``make
       link-capture``) holds ``scan_en`` low and times the 169 link_rx flops
       behind the link clock mux into the flops on the core clock: setup is
       met by 45.5 ns (slow), hold by 0.323 ns (slow) and missed by 0.018 ns
       (fast) at the write pointer synchronizer of run f14. The hold margin
       on the global routes rose from 0.08 to 0.12 ns for it, and the check
       runs among the own checks of every ``make signoff``: in run f15 it
       passed, setup by 45.654 ns (slow) and hold by 0.451 ns (slow) and
       0.148 ns (fast) over 353 endpoints.

Changes since the review
------------------------

The first synthesis gave 55,742 logic cells (buffers, ties, pads and macros
set aside) against the planned 31,000, mainly the four 24 x 24 multipliers
that the calibrator shares with the butterfly, the pipelined scene divider and
the pipeline registers for 118 MHz at the slow corner. After run f14 the die
outline and the clock structure were planned again: the die is no taller than
the west pads need, the core is as wide as 53% utilization of the routed chip
asks (doc/floorplan.rst, section Die and core), and the clock runs on an own
trunk and H-tree to four taps (section Clock tree).

Review of the changed plan
--------------------------

One reviewer who had no part in these changes read only the requirements and
the revised floorplan guide, and worked the cases below through them. Rows P1
to P5 give what the reviewer found, the fix, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - Area against the outline: the frozen netlist lands at 52.99% in a die
       of 8.06 mm2, but a netlist more than about 1.9% larger needs a die
       beyond the 8.12 mm2 outline. The guide's tolerance sentence (one point
       = 0.033 mm2) was from an older core.
     - The generator caps the core width at the outline (widest core
       2086.56 um) and lets utilization rise instead; the guide states the
       die of the current RTL (2844 x 2852 um, 8.11 mm2) and one point as
       0.043 mm2.
     - Run f15: die 2844 x 2852 um (8.11 mm2); the own utilization check
       on its final database gave 52.96% (run f15r, runs/f15_clean_signoff.rst).
   * - P2
     - high
     - The clock's longest branch: the guide's own budget added to 2.23 ns,
       not the figure it stated; the routed path from the clock pad to the
       middle of the core is about 2,160 um; a stock tree below one tap per
       band reaches about 3.7 ns against 3.5 ns; the pad's falling-edge delay
       is larger than its rising one; gated subtrees need their own copies of
       the gate near their registers.
     - Trunk of ``sg13g2_buf_16`` from the pad to the middle, a two-level
       H-tree to one tap per quarter, a copy of every clock gate with 40 or
       more registers in a quarter, and branches padded to a common middle
       after the tree (flow/clock_trunk.tcl, flow/clock_balance.tcl). On run
       f14's placement: 2.945 ns insertion and 0.343 ns skew at the slow
       corner (runs/r04_clock_structure.rst).
     - Run f15r (run f15's final database with its clock nets' names
       fixed): insertion 2.677 ns and skew 0.411 ns from the pad at the slow
       corner on sign-off's extraction, and sign-off's clocks check passes.
   * - P3
     - medium
     - The IR path from the supply pads to the clock root: the drop per rail
       holds (about 13 mV at worst by hand), and the core ring is most of the
       resistance; the hot spot may lie at the middle of the south edge, which
       has no supply pad, rather than at the clock root.
     - TopMetal2 straps widened from 4 to 10 um at the same 75.6 um pitch;
       TopMetal2 carries no signal, so no track is lost. The supply pads are
       listed by side in the integration guide.
     - Run f15r: 0.957% on VDD and 0.807% on VSS at the workload power;
       1.197% at 1.25 times at the worst clock cell, a leaf buffer in the
       middle of the core between the taps (not at the clock root), against
       1.5% (runs/ir_VDD.png, runs/ir_VSS.png).
   * - P4
     - low
     - The tracks that the straps take: each TopMetal1 pair takes 4 to 5
       tracks and the middle channel holds five pairs; every strap's via stack
       to the rails blocks Metal2 to Metal5 tracks where it stands, so the
       guide's sentence that the straps leave Metal2 and Metal4 whole was
       wrong, and the trunk's layers were misnamed.
     - The guide's power grid section now counts the tracks and the via
       stacks, and names Metal2 to Metal5 for the buses and local trees.
     - Run f15: no global-route overflow (12.82% of the tracks used) and no
       router fault.
   * - P5
     - medium
     - The SRAM read path: with the SRAM clock pins balanced with the
       registers, about 0.9 ns of the cycle is left after the read access and
       the wire to the logic, so any logic between the SRAM output and the
       first register binds.
     - Not changed in the RTL: the read data of the FFT banks pass a 2:1
       bank mux in the calibrator and the FFT engine before further logic.
       ``CLOCK_SRAM_ADVANCE`` (flow/cts.mk) can clock the SRAM branches
       ahead of the registers; it stands at 0, since 0.15 ns of it cut hold
       cells but added skew.
     - Run f15r: no SRAM read path is among the setup misses (all six run
       from the butterfly's sums to the bank write data). The SRAM clock pins
       arrive at 2.475 to 2.632 ns against 2.677 ns for the latest register;
       two data inputs of ``u_ifg0`` miss hold by up to 0.087 ns at the slow
       corner, which the ECO stage closed on the same database (run e02).

ECO 1
-----

ECO 1, configuration read-back (release 1.2), lengthens the status packet to
14 words with the registers as written and is made on release 1.1's final
database (Kakamega-IFP specification, section Status packet). Rows E1 to E5
give the failing cases worked through the change, the fix, and the test or
run that covers it. A row whose test or run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Routing only the changed nets again: the 2,242 nets that end at SRAM
       and pad pins in extension points (2,248 on run f14's database) cannot
       be read back by the router and must be routed too. In run e01 routing
       them with 86 changed nets left 22 faults, 17 of them Metal2 shorts, at
       iteration 16.
     - Trial the incremental route on release 1.1's database first, and route
       the changed nets with the other nets held. Goal ``nets_rerouted`` at
       most 8,000.
     - The route trial on release 1.1's database, run e07; the ECO's
       sign-off figure ``nets_rerouted``, with ``routing`` and ``antenna``.
   * - E2
     - high
     - Buffering before the new nets have wires reads them as zero length.
       ``THRESHOLD[0]`` bit 0 runs 1.8 to 2.8 mm from ``cfg_regs`` at the west
       edge to the snapshot by the east column, 0.29 to 0.46 pF on a flop
       output limited to 0.3 pF.
     - Estimate the new nets from placement with the fitted layer RC, in a
       session of their own; buffer at the driver and along the way. Extract
       after the route, time slack and electrical, and repeat once on a miss.
     - The ECO's sign-off ``slack`` and ``electrical`` at every corner, and
       the figures before and after in the ECO run, run e08.
   * - E3
     - medium
     - A host that polls every 5 link words (23.6 cycles) with 14-word status
       packets (28 cycles) always keeps one waiting, so no spectrum packet
       starts and the BIST drain never ends.
     - After a status packet a spectrum packet waiting in ``link_tx``'s word
       FIFO goes before the next status packet. The BIST drain waits for
       spectrum traffic only.
     - Bench run ``test=bist_mid``: status polled every 5 link words during
       sweeps, spectra word for word, no sweep dropped, and a
       ``BIST_START`` under polling that runs to its end.
   * - E4
     - medium
     - Spreading the new flops over all four chains sends chain 0 to
       x = 1,950 um and back: two 1.4 mm scan nets on functional Q pins.
     - The new flops go into chain 3, whose strip holds ``link_tx``, and
       chains 1 to 3 each hand their westmost flops to the chain west of
       them: chains of 2,228, 2,228, 2,228 and 2,227 flops.
     - The own scan shift (``make scan-shift``) on the ECO's final netlist,
       and the chain lengths in the ECO run, run e08.
   * - E5
     - low
     - Packed 191-bit snapshot entries read with the release's 16 (n - 1)
       slice: word 8 reads 0x9019 after reset instead of 0x0019, and word 13
       reads past the entry. The word counter needs one more flop (159 new
       flops, not 158).
     - Whole-word select of each packet word; words 8 and 9 zero-extended.
     - Bench run ``test=config``: the packet after reset and after each
       register write, every word against the model.
   * - E6
     - high
     - Found in run e08: the cone copy named the 159 new registers with bare
       brackets, where the database keeps a netlist name's brackets escaped
       (as OpenROAD reads an escaped Verilog identifier). Sign-off's
       parasitics could not be matched to their pins (416 nets with no or
       partial parasitics) and its power run stopped on a name it could not
       find, so IR did not run either.
     - New cells take the database's escaped form; the ``[frozen]`` table
       lists them so.
     - The ECO's sign-off ``parasitics``, ``power`` and ``ir``, run e09.
   * - E7
     - high
     - Found in run e08: the cone copy put each new gate halfway between its
       placed neighbours and its register, so chains of new gates between
       far cells kept long links. The BIST drain's new gates drove 2 ns edges
       from ``nor4_1`` cells (-2.12 ns at the buffering step), and sign-off
       read -3.780 ns on ``link_tx``. Buffering for slew and fanout alone
       left buffer trees of ``buf_1`` on the status-word select.
     - Before legalizing, 60 rounds pull every new cell to the weighted
       centre of its nets (start cells fixed); after the buffering, a setup
       repair of the new cells and nets on placement estimates (start cells
       and nets held). On estimates the clock group went from -2.12 ns to
       met. A start cell that the repair resizes (one, a ``nand2``) is
       legalized with the new cells and its nets are routed again.
     - The ECO's sign-off ``slack`` and ``electrical``, run e09.
   * - E8
     - medium
     - Found in run e08: the route of the diode nets kept 4 router faults
       after its three rounds, a Via1 short against a held hold-buffer net
       among them (``routing`` and ``lvs`` failed). In run e09 the route
       took in a clock trunk net named in a router fault, which then broke
       an antenna ratio, and the diode repair stopped on its dont_touch
       mark.
     - Six rounds for the diode nets' route; the dont_touch mark comes off
       the nets over a ratio for the repair and goes back after it.
     - The ECO's sign-off ``routing``, ``antenna`` and ``lvs``, run e09.
   * - E9
     - high
     - Found in run e09: the placement step hung a new flop on any clock
       leaf with a free sink near it. Once the pull had moved flops toward
       the FFT engine, 88 of the 159 new flops went on leaves below the FFT
       engine's datapath clock gate, which is off outside FFT passes. Their
       snapshot bits held stale values: the gate-level bench read status
       word 8 as 0x0017 for 0x0019 in every run (``gatesim`` 12 of 24), the
       power workload failed, and ``equiv`` found the 88 registers' next
       states different from the synthesized netlist. The ``[frozen]``
       clock-tree item lets new sinks differ, so it could not see this.
     - Only leaves whose clock traces, through the tree's buffers, to the
       source of a ``link_tx`` start register (the clock pad) take new flops,
       and new leaf buffers hang only on that clock's tap nets (commit
       7792c7a). On the buffered database all 159 new flops trace to the
       clock pad (722 of 1,192 leaves qualify).
     - Run e10 (with the fix): every new flop on the core clock; ``gatesim``,
       ``equiv`` and ``power`` pass their items. Run e11's whole sign-off:
       ``gatesim``, ``equiv``, ``rtl``, ``power`` and ``ir`` pass.
   * - E10
     - high
     - Found in runs e08 and e09: both end with one Metal1/Via1 short at
       x 2064.96, y 1142.82 um between a new scan net and ``net19224``,
       although both incremental routes ended with 0 router faults. The
       chain stitching took the scan input of ``status_entry[1][3]`` from
       the release hold buffer ``hold19225``; its net kept one pin, so it was
       neither listed nor routed, and its old wires still ran onto that
       input. In the route's scratch session those wires are special and the
       pin is fixed, and the router reports no violation between two fixed
       shapes.
     - A net that the changes leave with fewer than two pins loses its wires
       before the route (commit 111b94b; one net, ``net19224``, on the
       buffered database). ``hold19225`` stays, driving nothing.
     - Run e10 (with the fix): ``routing`` finds no short. Run e11's whole
       sign-off: ``routing`` and ``lvs`` pass. ``hold19225`` has no
       parasitics in the SPEF views, which the views read-back now counts as
       a driver of no load (commit 156c12a).
   * - E11
     - high
     - Found in run e10: setup missed by 0.397 ns on 10 endpoints although
       the buffering step's setup repair had met its 0.2 ns margin on
       placement estimates. The worst path (``status_word[1]`` to
       ``stage_data[12]``) was estimated at +0.266 ns and routed at
       -0.397 ns: it ran through 11 levels of buffers, most of them ``buf_1``
       at fanouts of 6 to 8, whose routed wires held 15 to 25% more
       capacitance than estimated, 0.05 to 0.09 ns more a level.
     - The ECO's buffering does not use ``buf_1``, and its setup repair takes
       a margin of 0.8 ns, the 0.663 ns that the estimate missed by and some
       more, with pin swaps left out and at most 0.1% of the cells as new
       buffers (commit 8394218). On the buffered database every endpoint
       that the ECO changed is estimated at +0.82 ns or more; the worst
       ``stage_data`` path at +0.927 ns.
     - Run e11: ``slack`` passes at every corner and mode, setup
       +0.065 ns (slow), hold +0.018 ns (fast). The repair resized 7 start
       cells, 2 of which legalizing moved; the ``[frozen]`` table lists
       those two (commit d4adf6e).
   * - E12
     - medium
     - Found in run e10: one round of diodes and route left the clock trunk
       net ``clk_node_1_o`` over its Metal4 antenna ratio (200.60 against
       200): the diode nets' route took the net in again and moved its
       Metal4 after the diode was placed.
     - The antenna stage checks the route's output again and goes round
       diodes and route while a ratio stays broken, at most three times;
       later diodes are numbered on from the earlier ones (commit 8394218).
       Each round also routes again the nets of a fault that the last route
       left (commit debaee0): run e11's main route kept one Metal2 spacing
       fault after its last round.
     - Run e11: 4 diodes and the 2 fault nets in round 1, nothing left in
       round 2; ``antenna``, ``routing`` and ``drc`` pass.

Release 2.0: power recovery
---------------------------

Release 2.0 recovers clock power on a new base-layer release of the whole
chip from its RTL, with release 1.2's function (Kakamega-IFP specification,
section Clock gating). Rows G1 to G4 give the failing cases worked through
the plan, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - A budget that counts 3,000 gated flops at 6 uW each as if they
       stopped in every cycle overstates the saving. At a 50% share of
       stopped cycles they save 9.0 mW less 0.8 mW for the gates, and the
       FFT engine, resampler and sample ring (2,274 enable flops) are busy
       in 95 to 100% of workload cycles, so gating alone reaches a goal of
       108 mW with no margin at best.
     - Each group's saving is counted from a census of release 1.2's
       workload: flops times the share of cycles without a load times the
       per-flop figure, less its gate. The larger cause, 1,870 clock
       buffers and dummy loads of size 16 (about 33 mW), is removed by
       sizing the tree for its loads. The goal is 100 mW.
     - The census with each group's share and saving, run p01; the tree
       trials, run c01; sign-off ``power`` and ``goals`` on run f22:
       77.168 mW against 100 mW.
   * - G2
     - medium
     - ``sg13g2_slgcp_1`` exists only in size 1. Driving 8 flop clock pins
       (23.5 fF) and 10 to 15 fF of wire, it gives 0.148 to 0.167 ns of edge
       at the typical corner against 150 ps, and 0.23 to 0.26 ns at the slow
       corner against the flow's 0.1 ns leaf target.
     - A gate drives leaf buffers of the tree, never flops: the tree builder
       clusters a gate's registers behind buffers, and a gate left driving
       registers gets a ``clk_gate_leaf_N`` buffer after the tree. Enable
       paths are timed with the gate's clock about 0.35 to 0.4 ns ahead of
       its flops.
     - Run g01 (no gate drove registers after the tree); sign-off
       ``clocks`` and ``slack`` pass on run f22 (setup +0.053 ns). The own
       check gives 3.217 ns of insertion, but 0.648 ns of skew against
       0.6 ns, which is open.
   * - G3
     - medium
     - Mutants stand at 26 of 30 and 16 of 20 against bars of 85% and 70%.
       Rewriting every gated register changes the draw, and with the whole
       bench locked one more survivor could not be answered.
     - The locked bench, cases and model are a minimum: runs may be added
       as new case files from a generator of the project's own and new
       entries in the bench's run list.
     - Sign-off ``mutants`` on run f22: 26 of 30 and 15 of 20 with the
       added run ``test=missing_words`` (25 of 30 without it, and with
       ``--release``, which counts only the bench's twelve runs).
   * - G4
     - low
     - The ``link_rx`` storage loads from the pads with ``in_valid`` in its
       enable. Registering that enable delays every word by one ``in_clk``
       period and moves every instant by 4 of the 16 kernel phases against
       the locked model, for about 0.2 mW.
     - The ``link_rx`` storage is not gated.
     - The locked bench runs on the gated RTL and the final netlist, run
       f22 (``bench`` 16 of 16, ``gatesim`` 24 of 24).
