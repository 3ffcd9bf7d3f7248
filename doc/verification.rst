Verification
============

The RTL is checked against a bit-exact reference model of the whole chain,
from the pin events of the input link to the words of the output link. The
model (``model/ifp_model.py``) is written from the specification, and its
generator (``model/gen_cases.py``) writes each test case as a stimulus file
and an expected-output file in ``tests/cases/``. The self-checking testbench
(``tb/kakamega_ifp_tb.sv``) drives the chip top ``kakamega_ifp`` with its pad
cells from a case's stimulus and checks every output word against the
expectation. Neither the model nor the testbench was written from the RTL.

Running the tests
-----------------

``make test`` runs the bench as sign-off runs it::

   signoff run signoff/kakamega_ifp.toml --only lock,design,bench

``make mutants`` runs mutants and coverage, ``make model-test`` the model's
own tests, and ``make cases-check`` holds the committed cases to their
generators, ``model/gen_cases.py`` and ``tests/gen_extra_cases.py``.
Regenerate the cases with ``make cases`` after a change to the model.

Case files
----------

Every time in a case is an integer number of picoseconds. ``clk`` has a
period of 8474 ps with rising edges at 4237 + 8474 k, and ``in_clk`` a period
of 40000 ps with rising edges at 20000 + 40000 j. Every pad event lies on an
even picosecond, so it never coincides with a ``clk`` edge and the time base
of the specification is exact in simulation.

.. list-table::
   :header-rows: 1

   * - Stimulus line
     - Meaning
   * - ``clk P Q F``
     - first line: the two clock periods and the first ``in_clk`` edge
   * - ``r T L``
     - ``rst_n`` goes to L at time T
   * - ``w T TAG DATA``
     - a link word captured at the ``in_clk`` edge at T
   * - ``f T L``, ``s T L``
     - ``fringe`` or ``sweep`` goes to L
   * - ``t T L``
     - ``test_mode`` goes to L
   * - ``ck T RUN``, ``ik T RUN``
     - ``clk`` or ``in_clk`` stops (0) or runs (1), changed only while low
   * - ``m T NAME``
     - a marker for the bench (``measure_start``, ``measure_end``)
   * - ``end T``
     - last line

The expected-output file lists each word as ``p DATA LAST``, ``pins T PASS
FAIL`` checks of the BIST pins, and ``opt_begin`` and ``opt_end`` around
packets of which any whole prefix may appear (the packets that leave between
a ``BIST_START`` and the run depend on where the FFT engine was).

Between link words the bench drives random tags and data with ``in_valid``
low, so a capture that ignores ``in_valid`` fails.

Where the specification leaves a latency free, the model carries it as a
range of cycles, and the generator refuses any case whose outcome changes
within that range, so every expectation holds whatever the RTL's exact
pipeline timing.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - The sustained workload: all four detectors at the full link rate,
       crossings 48 cycles apart over full 512-crossing sweeps, hot, cold and
       two scene sweeps back to back, every output word checked; prints
       ``FIGURE cycles_per_point`` and ends with a status packet showing no
       dropped crossing or sweep. Its window from 690 to 876 us is the power
       virus (see below).
   * - ``test=calibration``
     - Hot, cold and scene views word for word, a second hot view (running
       average), two ``AVG_SHIFT`` values, a band that wraps past bin 511, and
       a detector whose hot and cold data are equal (saturated bins and the
       trailer count).
   * - ``test=deglitch``
     - Spikes above, at and below each detector's threshold, both signs, the
       sequence 0, 0, 1000, 0, 0 at threshold 300, adjacent spikes, the enable
       and thresholds written in mid-stream, and the ``SPIKES`` counter.
   * - ``test=crossings``
     - Crossings at an instant's own time and one cycle before the next
       instant (phases 0 and 15), a burst too fast for the queue
       (``CROSSINGS_DROPPED``), and sweep edges exactly 3 cycles before and
       after a fringe edge.
   * - ``test=sweeps``
     - Sweeps of 560, 90, 202 and 60 crossings, an empty sweep, zero fill
       above the crossing count, and two sweeps that find both buffers in use
       (``SWEEPS_DROPPED``), one of them after buffer 1 was the last one
       released. The 202 crossings put the next two sweep markers into
       entries 8 and 9 of the crossing queue, which no other run reaches.
   * - ``test=resets``
     - A reset pulse in mid-traffic; the ``in_clk`` domain alone in reset
       (``in_clk`` stopped across the pulse); the ``clk`` domain alone in reset
       (``clk`` stopped while link words arrive); after each, the words at the
       last dropped and first accepted ``in_clk`` edges, then spectra.
   * - ``test=config``
     - Every register written while sweeps run, configuration words between
       the words of instants while crossings are resampled, the kernel
       rewritten with the same values during resampling, tags 6 and 7, stray
       words, an unknown opcode and address, and a status request while a
       spectrum packet leaves.
   * - ``test=bist_pass``
     - A BIST run on an idle chip with the pins checked before, during and
       after, a second start ignored, then reload and spectra.
   * - ``test=bist_fail``
     - A run with ``INJECT`` that must fail, then a clean run that passes.
   * - ``test=bist_mid``
     - A start during a scene sweep's transform, configuration words during
       the run (``CONFIG_IGNORED``), then reload, new hot and cold views and
       resumed spectra word for word.
   * - ``test=bist_bridge +bridge=u_ring``
     - A run on a ring SRAM whose data bits 5 and 6 are shorted, which must
       fail. Only the column-stripe pass puts opposite values on the two bits.
   * - ``test=testmode``
     - ``test_mode`` held through a reset release, where each domain reset
       comes straight from ``rst_n``, then normal operation. In test mode
       ``clk`` captures each word at every edge of its valid window, so
       14,200 words with tag 7 back to back give 67,125 link errors, and the
       status packet shows ``LINK_ERRORS`` saturated at 0xFFFF (without the
       saturation it would read 0x0635).

The 512x64 SRAMs are simulated with ``tb/sram_512x64_model.sv``, which the
sign-off configuration names as the macro's model. It is the kit's
behavioural array, and with ``+bridge=TEXT`` the instance whose path contains
TEXT reads data bits 5 and 6 as their AND, like two bit lines shorted in a
wired AND. Both netlists keep ``u_ring`` in the macro's instance name, so
``+bridge=u_ring`` selects the same SRAM in gate simulation. Without the
plusarg the model behaves as the kit's. A force from the testbench would
reach inside the design, which the design check does not allow.

Every BIST case checks that the pins are still low 30 cycles before the
earliest end that the model allows, and that one pin is high after the
latest. The first run after reset shows no start on the pins, so this check,
and not the bench's count of ``MARCH_CYCLES``, catches a short first run.

The test-mode reset of the link's read-pointer synchronizer is caught by
``test=testmode``, whose link words are captured by ``clk`` in test mode.

In every run the bench also asserts that ``out_data``, ``out_valid`` and
``out_last`` change only at ``clk`` edges at which ``out_clk`` falls (the
proof behind the output hold multicycle), that ``out_clk`` toggles on every
edge out of reset, and that ``bist_pass`` and ``bist_fail`` change only when
a run starts (both go low) or ends (exactly one rises).

Results
-------

The RTL was frozen at commit ``88db3ef``, and CI runs coverage and mutants
on every landing. An RTL change needs a reason from a report, a review or a
failing test. The RTL has changed since the freeze for these reasons:

* Memory BIST runs March C- twice, the second time with a column-stripe
  background, from an even-bit and an odd-bit pattern flop in a BIST
  register stage beside each macro (design review, row R4).
* ``link_tx`` registers the calibrator's words beside its output FIFO, and
  the fringe timer writes a stamped entry into its queue one cycle after the
  push. Sign-off of run f14 had reported setup misses at the slow corner
  into the FIFO entries and into the queue entries.

The current figures come from ``make test`` and ``make mutants`` at commit
``39638c2``, whose RTL is that of commit ``78f9d99``. Sign-off of run f15 (commit
``c432a47``, the same RTL) gave the same coverage and mutant figures, and
16 of 16 bench items. Those at the freeze
come from the same checks at commit ``88db3ef``.

.. list-table::
   :header-rows: 1

   * - Check
     - At ``88db3ef``
     - At ``39638c2``
     - Required
   * - Bench
     - 11 runs pass, ``cycles_per_point`` 12.0
     - 12 runs pass in 11.2 s of simulation, ``cycles_per_point`` 12.0
     - every run passes, goal 12.0
   * - Line coverage
     - 99.4%
     - 99.4% (1,619 of 1,628 lines)
     - 90%
   * - Branch coverage
     - 98.5%
     - 98.6% (684 of 694 branches)
     - 90%
   * - Mutants, all modules
     - 27 of 30 caught, 90%
     - 26 of 30 caught, 86.7%
     - 85%
   * - Mutants, control logic
     - 17 of 20 caught, 85%
     - 15 of 20 caught, 75%
     - 70%

``test=testmode`` has since driven ``LINK_ERRORS`` past 65,535, with the RTL
unchanged. With it ``make test`` passes all 12 runs in 10.5 s of simulation,
coverage is unchanged (99.4%, 1,619 of 1,628 lines; 98.6%, 684 of 694
branches), and the saturation mutant of ``cfg_regs`` is caught by
``test=testmode``: 26 of 30 mutants caught over all modules (86.7%) and 16 of
20 in control logic (80%), from ``signoff run signoff/kakamega_ifp.toml
--only mutants,coverage``.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor is listed with the reason no run catches it yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``fft_engine``: ``phase`` loaded with 1 in place of 0 outside the
       transform state
     - The first butterfly of each transform then issues one cycle later,
       and the transform takes 4,672 cycles for 4,671. No word or counter
       changes, only the time of the packets. The bench checks no packet's
       time, and the reference model bounds a transform to 4,671 to 4,720
       cycles and rejects a case whose outcome turns on a cycle inside that
       range, so no case can show it.
   * - ``deglitch``: ``stage_valid`` without reset
     - The flop is loaded from reset-cleared logic on every edge, so it is
       cleared one cycle into any reset with a running clock. No run can
       show it.
   * - ``u_fftbank0``: one BIST address bit inverted
     - The March test on a fault-free memory model passes under any address
       permutation. Only a memory model with a fault would show it.
   * - ``fringe`` synchronizer output inverted
     - Both edges of ``fringe`` are crossings and a pad that is high at reset
       is no edge, so the inverted level changes nothing.
   * - ``resampler``: the step pipeline without reset
     - The pipeline is cleared within four cycles of any reset with a
       running clock.
   * - ``link_tx``: ``input_ready`` without reset
     - The flop is loaded on every edge, and with the FIFO empty in reset it
       is set one cycle into any reset with a running clock. With ``clk``
       stopped through a reset it can read low only until the first edge
       after release, when the calibrator has no word to offer. No run can
       show it.
   * - ``fringe_timer``: the write of a marker into queue entry 8 also loads
       the entry's phase field
     - The phase of an entry is read only when the resampler takes a
       crossing, and a crossing reaches the head only after the end of its
       division has written its phase. A marker's phase field is never read,
       so no run can show it. ``test=sweeps`` writes a marker into entry 8,
       so the mutant is active there.
   * - ``calibrator``: ``!running`` stuck at 1 in ``idle``
     - The calibrator runs only in the FFT engine's calibrate state, after
       the engine has marked it started, and stops at the edge that ends that
       state. While it runs, the engine's three uses of ``idle`` (the
       calibrator start, the datapath enable and the engine's own idle for
       the BIST drain) are settled by the engine's state alone. The term
       changes no output, and no run can show it.
   * - ``packet_parser``: the tag test in the load enable of detector 3's
       sample stuck at 1
     - Detector 3's sample then also loads on tag 1 and tag 2 words, but an
       instant is released only by its tag 3 word, which rewrites the sample
       in the same cycle. No run can show it.

Power virus
-----------

Sign-off's power check, its IR check and maps, and the own check of the
clock cells and timestamp flops take their switching activity from
``test=workload`` on the final netlist, counted only from 690 to 876 us
(``[power]`` ``from_ns`` and ``to_ns`` in the sign-off configuration). In
that window the second scene sweep's crossings arrive at the full rate
(682.3 to 890.5 us) while the first scene sweep's four detectors are loaded,
transformed and calibrated back to back, and their spectrum packets leave
(the FFT starts at about 686 us, and the last packet ends at 876.2 us). The
rest of the run is not the power virus: it holds reset, the coefficient
load, the hot view without a transform, and the end with no crossings.

Extra cases
-----------

The design check allows the bench twelve runs, and the release cases take
all twelve. Cases beyond them come from ``tests/gen_extra_cases.py``, which
builds each case with the release generator's case builder and the reference
model and writes it to ``tests/cases/`` under a name of its own. The sign-off
configuration runs them as an extra bench of the same testbench
(``[[extra_bench]]`` with ``+test=NAME``), so they count for coverage and
mutants in every ``signoff run``, ``make signoff`` among them. A run with
``--release`` counts only the twelve bench runs, and there the mutants stand
at 25 of 30 (83.3%), under the bar of 85%.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=missing_words``
     - Hot, cold and scene views of 128 crossings in which 159 instants are
       released without their detector 1 word, 90 without their detector 2
       word and 93 without both, and 45 instants lose their tag 3 word and
       are discarded by the next tag 0 word. Each missing sample must read
       as 0, which every word of the four scene spectra checks. Then all
       detectors are held at 0 with ``THRESHOLD[1]`` and ``THRESHOLD[2]`` at 0,
       and six instants without detector 1 and six without detector 2 must
       leave ``SPIKES`` at 0 in the closing status packet.
   * - ``test=short_instants``
     - Hot, cold and scene views of 84 crossings each, with 2,992 instants of
       two words (tags 0 and 3) and 2,001 of three words (tags 0, 1 and 3)
       sent back to back at the full link rate. Two-word crossings are 64 to
       72 cycles apart and three-word crossings 48 cycles apart, in groups 800
       cycles apart, so the first window of each group reuses no word and the
       resampler reads 48 words in a row. Every word of the four scene
       spectra is checked, and the closing status packet shows no dropped
       crossing or sweep. Detector 2 is never sent, so its spectrum is flat.

``test=missing_words`` answers the ``packet_parser`` mutant that inverts bit
4 of the value detector 1 is cleared to, which no release case reaches. With
that change made by hand in a scratch copy of the RTL, the twelve release
runs pass and ``test=missing_words`` fails at word 1 of the detector 1
spectrum packet (0x138D, expected 0x138F). With ``SPIKES`` expected as 6 in a
scratch copy of the case, the run fails at word 5 of the status packet. The
model with the same change gives six spikes, so the flat stretch catches the
mutant on its own too.

Sign-off runs the extra cases on the RTL only. ``make netlist-cases``
(``scripts/netlist_cases.py``, one of ``make own-checks``) builds the same
testbench around the final database's netlist, with cells modelled from the
kit's Liberty, and runs every extra case from random flop values. It fails
unless each run prints ``BENCH PASS``. With one word of
``short_instants.exp`` changed in a scratch copy, it failed at word 2 of the
first spectrum packet.

``test=short_instants`` holds the sample ring to its bound (specification,
section Sample ring). On the RTL with a write buffer of three words and four
free cycles after a long read run in place of the backlog rule, the run stops
at the assertion ``sample_ring: write buffer overflow``. With the assertion
left to continue, it fires 77 times and the run fails at word 1 of the first
spectrum packet (0x0E5B, expected 0x8000).

Mutant figures on the RTL of this release from ``signoff run
signoff/kakamega_ifp.toml -j 4 --only mutants,coverage`` (commit
``304db5a``):

.. list-table::
   :header-rows: 1

   * - Check
     - Twelve bench runs
     - With the extra cases
     - Required
   * - Mutants, all modules
     - 25 of 30 caught, 83.3%
     - 26 of 30 caught, 86.7%
     - 85%
   * - Mutants, control logic
     - 15 of 20 caught, 75%
     - 15 of 20 caught, 75%
     - 70%
   * - Line coverage
     - 99.5% (1,585 of 1,593 lines)
     - 99.5% (1,585 of 1,593 lines)
     - 90%
   * - Branch coverage
     - 98.6% (624 of 633 branches)
     - 98.6% (624 of 633 branches)
     - 90%

``test=missing_words`` catches the one mutant that separates the two
columns. The survivors (the calibrator's ``idle``, the load enable of
detector 3's sample and the transform's ``phase`` among them) change no
output word and are listed under Surviving mutants.

Review cases
------------

Each finding of the design review names its test or run in the design
review table. The cases found by the second reading of the plan are covered
as follows: the deglitcher's neighbour rule by ``test=deglitch``, the BIST
drain by ``test=bist_mid``, and the timestamp taken as the tag 0 word leaves
the link FIFO by ``test=config`` (778 configuration words fall between the
words of an instant while crossings are resampled, and each would move the
phase of a crossing by four if the timestamp were taken later).

ECO 1: configuration read-back
------------------------------

ECO 1 lengthens the status packet to 14 words (header 0x2001; words 8 to 13
carry ``CTRL``, ``VIEW`` and ``AVG_SHIFT``, ``BAND_START`` and the four
thresholds as written by ``WRITE_REG``), changes the arbitration of the
output link and lets the BIST drain wait for spectrum traffic only. Release 1.2
was made as patches on a copy of release 1.1's sources (commit ``3cacb21``,
``make eco1-src``). From release 2.0 on the change is in the sources: the
bench, the cases and the model in ``tb/``, ``tests/cases/`` and ``model/``
are release 1.2's patched copies, locked, with the bench reading its cases
from ``tests/cases/``.

The patched model captures words 8 to 13 from the registers written before
the request in link order (a write to no register, and a write ignored while
BIST is busy, change nothing). It orders the packets on the link by the new
rule: after a status packet a spectrum packet that is waiting goes first,
otherwise a waiting status packet goes first. A status packet starts 1 to 8
cycles after its request or after the packet before it and takes 28 cycles;
its snapshot entry is held from the request until some time between the
start and the end of its packet, and a request that finds both entries held
gets no packet. The generator refuses a case whose order or whose refused
request depends on where in these ranges the RTL lies. The BIST drain no
longer waits for status packets. A spectrum packet may wait for one status
packet that is leaving, which its latest end allows for.

Polled requests and resets in mid-packet need two new kinds of expectation,
so the patched bench reads these lines besides the release's:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``m T poll_begin``, ``m T poll_end`` (stimulus)
     - the ``READ_STATUS`` words captured between the markers are polled
   * - ``poll_begin``, 14 lines ``pt VALUE MASK LOW HIGH RISING``,
       ``poll_end``
     - at every packet boundary from ``poll_begin`` to ``poll_end`` any number
       of polled status packets may appear. Each word must equal VALUE under
       MASK and lie from LOW to HIGH, and a word with RISING 1 (the counters)
       must not fall from one polled packet to the next. The model masks a
       bit that may change over the stretch and bounds each counter by its
       values at the first and the last request. At least one polled packet
       must appear in each stretch
   * - ``cut_begin``, ``cut_end``
     - a status packet that may still be leaving when ``rst_n`` falls: any
       prefix of it may appear before the reset. A reset that cuts any other
       packet fails the run

The ECO's checks are folded into the release's 12 runs:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 1 check
   * - every run
     - every status packet is 14 words with header 0x2001, and words 8 to 13
       are checked against the model, so ``test=calibration`` reads back
       ``BAND_START`` 470 and both ``AVG_SHIFT`` values, and ``test=deglitch``
       the thresholds and ``DEGLITCH_EN`` written in mid-stream
   * - ``test=config``
     - The status packet after reset (word 8 0x0019, word 9 0x0040,
       thresholds 0xFFFF), then after a write of each register with every
       bit above its width set (``CTRL`` 0xFFFE, ``VIEW`` 0xFFFF,
       ``AVG_SHIFT`` 0xFFFD, ``BAND_START`` 0xFFA5), each word against the
       model; ``WRITE_REG`` of ``BAND_START`` just before a ``READ_STATUS``
       (seen) and just after it (not seen, then seen by the next request);
       the registers written back to their reset values. While a spectrum
       packet leaves, three requests with a threshold written before each and
       after the last: the first two wait and go out after the packet, each
       with its own snapshot, and the third finds both entries taken and gets
       no packet; the closing request shows all three writes.
   * - ``test=bist_mid``
     - After the release's case, a ``READ_STATUS`` after every instant (one
       request every 5 link words, every 23.6 cycles, against 28 cycles for a
       status packet) from before a scene sweep through two scene sweeps of
       512 crossings 56 cycles apart: 3,136 polled packets, every spectrum
       packet word for word, ``SWEEPS_DROPPED`` and ``CROSSINGS_DROPPED`` held
       at 0 in every polled packet, the configuration words exact. Under the
       release's rule the waiting requests would starve the spectra. A
       ``BIST_START`` under the same polling while detector 1 of the second
       sweep may or may not have started: the pins go low and the run ends
       with a pass (the template leaves the busy bit free); the link falls silent
       only 60 cycles before the earliest end of the run, which the model
       cannot place more closely.
   * - ``test=bist_pass``
     - ``READ_STATUS`` while BIST is busy (busy flag set), after a
       ``WRITE_REG`` of ``THRESHOLD[1]`` in the same run, which is ignored:
       word 11 stays 0xFFFF and ``CONFIG_IGNORED`` counts both words. The
       first ``BIST_START`` follows a ``READ_STATUS`` at once, so the run
       starts while that status packet may still leave.
   * - ``test=resets``
     - Before each of the three resets (both clocks running, ``in_clk``
       stopped, ``clk`` stopped) every register is written away from its
       reset value and a ``READ_STATUS`` is sent 170 ns before ``rst_n``
       falls, or before ``clk`` stops, so that the reset cuts its packet (6 of
       14 words in each case on the ECO RTL). The first word accepted after
       each reset is a ``READ_STATUS``, whose packet must show the reset
       values of the registers and counters and nothing of the cut packet's
       snapshot.

Each new check was seen to fail once on a wrong expectation, with the ECO
RTL, in a scratch copy of the cases (``build/v_fail``):

.. list-table::
   :header-rows: 1

   * - Run
     - Wrong expectation
     - Failure
   * - ``test=config``
     - word 10 after the write of ``THRESHOLD[0]`` 0x1234 expected as 0x1235
     - word 10 of packet 5: 1234, expected 1235
   * - ``test=config``
     - the request before the write of ``BAND_START`` 0x10F expected to show it
     - word 9 of packet 9: 00f0, expected 010f
   * - ``test=config``
     - a packet for the third waiting request
     - word 0 of packet 16: 1402 (the next spectrum packet), expected 2001
   * - ``test=bist_mid``
     - ``CONFIG_IGNORED`` 7 in the polled template (it is 8)
     - word 3 of the first polled packet: 0008
   * - ``test=bist_pass``
     - the write during BIST taken
     - word 11 of packet 1: ffff, expected 1234
   * - ``test=resets``
     - the first cut packet expected whole; the third cut packet expected
       whole
     - packet 1 (packet 5) cut by reset after 6 words
   * - ``test=resets``
     - stale registers after the first reset; ``THRESHOLD[3]`` 3 after the
       third
     - word 8 of packet 1: 0019, expected 0034; word 13 of packet 5: ffff,
       expected 0003

The release RTL against the patched bench fails every run with a status
packet at its first status word (0x2000 against 0x2001), for example
``test=config`` at word 0 of packet 0.

ECO 1 figures (commit ``3cacb21``), from ``signoff run signoff/kakamega_ifp_eco1.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/eco1_function`` on the
patched RTL of release 1.2:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 1
     - Required
   * - Bench
     - 12 runs pass in 12.8 s of simulation, ``cycles_per_point`` 12.0
     - every run passes
   * - Line coverage
     - 99.4% (1,620 of 1,629 lines); no line of ``link_tx`` or ``ifp_core``
       is missed
     - 90%
   * - Branch coverage
     - 98.6% (684 of 694 branches)
     - 90%
   * - Mutants, all modules
     - 26 of 30 caught, 86.7%
     - 26 of 30
   * - Mutants, control logic
     - 16 of 20 caught, 80%
     - 14 of 20

The survivors are the release's, less the ``LINK_ERRORS`` saturation. The
draw put two mutants into ``link_tx`` and ``ifp_core`` (a FIFO pointer
increment and an interferogram read enable, both caught by ``test=resets``)
and none into the new arbitration or snapshot logic, so the mutant figures
say little about the ECO's own logic.

Limits of the ECO checks:

* The polled sweeps space their crossings 56 cycles apart, not 48: with one
  word in five a request an instant takes 23.6 cycles, and at 48 cycles the
  model finds that a crossing may meet the queue limit.
* Polled packets are checked against a template, not word for word: the
  flag bits that change over the stretch are free, and ``SWEEPS_ACCEPTED``
  only has to lie in its range and not fall.
* The rule that a waiting spectrum packet goes after one status packet is
  checked through its effect, that spectra are not starved under polling,
  and by the model's own test. A rule that let two or three status packets
  through first would still pass the bench, as the bench checks no packet's
  time.
* The link is silent around the end of the polled BIST run, where the model
  cannot tell whether a word arrives while BIST is busy.
