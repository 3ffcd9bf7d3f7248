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
generator. Regenerate the cases with ``make cases`` after a change to the
model.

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
     - The sustained workload and power virus: all four detectors at the
       full link rate, crossings 48 cycles apart over full 512-crossing
       sweeps, hot, cold and two scene sweeps back to back, every output word
       checked; prints ``FIGURE cycles_per_point`` and ends with a status
       packet showing no dropped crossing or sweep.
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
       comes straight from ``rst_n``, then normal operation.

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

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor is listed with the reason no run catches it yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``fft_engine``: the idle test in the promotion of a pending sweep
       stuck at 1
     - The engine clears its current sweep only in the edge at which it
       returns to idle, so outside idle a current sweep is always held and
       the term is redundant.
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
   * - ``cfg_regs``: saturation of ``LINK_ERRORS`` stuck off
     - It needs 65,535 link errors, beyond the run time of the bench.
   * - ``mbist``: the controller's clock gate enable stuck at 1
     - The gate closes only in the idle state with no start, after the edge
       that left the done state has cleared ``done`` and the operation
       outputs. In those cycles every flop of the controller would be loaded
       with the value it holds, so the extra edges change no output and no
       run can show them.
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

Review cases
------------

Each finding of the design review names its test or run in the design
review table. The cases found by the second reading of the plan are covered
as follows: the deglitcher's neighbour rule by ``test=deglitch``, the BIST
drain by ``test=bist_mid``, and the timestamp taken as the tag 0 word leaves
the link FIFO by ``test=config`` (778 configuration words fall between the
words of an instant while crossings are resampled, and each would move the
phase of a crossing by four if the timestamp were taken later).
