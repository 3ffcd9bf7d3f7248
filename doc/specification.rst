Kakamega-IFP specification
==========================

Kakamega-IFP takes four detector streams and a laser fringe reference,
resamples each detector at the fringe zero crossings, transforms each
512-point interferogram and sends out calibrated spectra of 128 bins. It is
one flat chip in IHP SG13G2 with its pad ring, clocked at 118 MHz. The
instrument flies three of these chips, one per spectral band.

The ports and registers are tabulated in the Kakamega-IFP interface
description. This document gives the behaviour behind them, the number
formats and the arithmetic, which the reference model follows bit for bit.

It describes release 1.2, which is release 1.1 with ECO 1, configuration
read-back. The two differ only in the status packet, the order of packets on
the output link and the wait of the memory BIST for the output link; where
release 1.1 behaves differently, the section says so.

Data flow
---------

Detector samples and configuration packets share one input link of 16-bit
words with a 3-bit tag, clocked by the forwarded ``in_clk``. The chain is:

1. ``link_rx`` captures each word on ``in_clk`` and passes it to the core
   clock ``clk`` through an asynchronous FIFO.
2. ``packet_parser`` assembles detector samples into sample instants,
   timestamps them, and executes configuration packets.
3. ``deglitch`` patches isolated spikes in each detector.
4. ``sample_ring`` writes each instant into the ring SRAM ``u_ring``.
5. ``fringe_timer`` timestamps each ``fringe`` edge, finds the instant
   before it, computes the kernel phase, and numbers the crossing within
   its sweep.
6. ``resampler`` applies the 48-tap kernel of that phase to the 48 instants
   around the crossing, in ``LANES`` multiply-accumulate lanes, and writes
   one interferogram point per detector into ``u_ifg0`` or ``u_ifg1``.
7. ``fft_engine`` transforms each detector's 512-point interferogram in the
   FFT banks, and ``calibrator`` either updates the hot or cold average or
   computes the calibrated spectrum.
8. ``link_tx`` sends spectrum and status packets on the output link with the
   forwarded ``out_clk``.

The two interferogram SRAMs form a ping-pong pair: while one fills with the
current sweep, the FFT engine transforms the four detectors of the other.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 118 MHz (8.474 ns); 20 MHz in scan shift
     - core, all SRAMs, output link
   * - ``in_clk``
     - 25 MHz, asynchronous to ``clk``
     - input capture and the write side of the link FIFO
   * - ``out_clk``
     - ``clk`` divided by two (16.949 ns)
     - forwarded with the output link

``rst_n`` is asynchronous and active low. The ``clk`` domain and the
``in_clk`` domain each have a reset synchronizer that asserts at once and
releases on the second edge of its own clock. When ``test_mode`` is 1 each
domain reset comes straight from ``rst_n``.

Because both domain resets come from one pin, one domain is in reset alone
only while the other domain's clock is stopped or during the release. The
outcome is defined for both cases:

* While the ``clk`` domain is in reset, ``link_rx`` drops every incoming
  word. Its write side learns this through a two-stage synchronizer, so the
  words of the first two ``in_clk`` edges after the core leaves reset are
  also dropped.
* While the ``in_clk`` domain is in reset, the core reads an empty FIFO and
  sees no words.
* The ``clk`` domain leaves reset at the second rising edge of ``clk``
  after ``rst_n`` rises, and its registers, ``out_clk`` among them, first
  load at the third. The ``in_clk`` domain leaves reset at the second rising
  edge of ``in_clk``. The first word accepted is the one captured at the third
  rising edge of ``in_clk`` after both domains have left reset.

A reset clears every register of its domain except the SRAM contents. After
reset the kernel, twiddles and averages are invalid, no sweep is open, and
both BIST pins are low.

Clock gating
------------

Registers that load in few cycles take ``clk`` through a clock gate
(``clock_gate``, built on the kit's latch-based ``sg13g2_slgcp_1``). A gate
passes an edge of ``clk`` when its enable was 1 in the cycle before the edge,
and the registers behind it load at every edge that they see, so they have no
hold multiplexer. A gated register loads in the same cycles and takes the same
values as in release 1.2, and the behaviour at the pins is unchanged.

Release 1.2 gates the FFT engine's datapath, the four multiply-accumulate
lanes of the resampler and the memory BIST. Release 2.0 adds 116 gates over
4,202 flops in nine units, 1,228 of which were behind the datapath gate, so
that 122 gates clock 6,746 flops. Registers that share an enable in one unit share one gate, and every gate
clocks at least 8 flops. The gates, their enables and their measured share of
workload cycles without a load are tabulated in the Kakamega-IFP interface
description (section Clock gates).

The gates follow these rules:

* Every gate is open while ``scan_en`` is 1, so the scan chains shift through
  every gated register.
* The asynchronous reset of a gated register acts whatever its gate does.
  Every reset value is that of release 1.2. The gates of ``BAND_START``,
  ``THRESHOLD`` and the fringe timer's instant index, whose reset values are
  not zero, are also open while the core domain is in reset.
* Every gate is clocked by ``clk`` itself, never by a gated clock. The groups
  that release 1.2 clocked from the datapath gate (twiddle words, divider
  units and result FIFO) now have gates of their own, whose enables are only
  high while the datapath gate is open.
* Every enable comes from flops, directly or through a few gates, because the
  gate's clock pin is about 0.4 ns ahead of its flops. The FFT engine loads
  the band start and the averaging weight for the calibrator in every decision
  cycle, where release 1.2 loaded them only when a detector was taken. The
  calibrator samples them only at its start, which always follows the
  decision that took the detector, so it sees the same values.

An SRAM is enabled only in cycles that read or write it, as in release 1.2.

These registers are not gated:

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - the 19 output registers of ``link_tx`` and the ``out_clk`` divider
     - They load at the edge where ``out_clk`` falls, which the hold
       multicycle of the output link relies on, and they sit beside their
       pads.
   * - the ``now`` counter, the timestamp capture and the crossing queue of
       ``fringe_timer``
     - The timestamp flops stay on the ungated tree, so that no gate adds to
       the arrival uncertainty of the timestamps (section Floorplan and
       clocking as built). The queue's entry writes are among the latest
       paths of the core.
   * - the reset synchronizers, and the synchronizers of ``fringe``,
       ``sweep`` and the link FIFO pointers
     - A synchronizer must sample at every edge.
   * - the FIFO pointers, and the ring's write count in ``sample_ring``
     - Each pointer has fewer than 8 flops. The write count takes its enable
       from the ring port's late write decision.
   * - the ``link_rx`` storage
     - Its write enable comes from the ``in_valid`` pad.
   * - the register stages at the SRAM inputs and outputs: the flops that
       drive SRAM address, data and enable pins (the resampler's lane results
       and write address among them) and the flops that capture SRAM read
       data
     - They stay on the clock of the SRAMs, whose ``A_CLK`` and
       ``A_BIST_CLK`` are never gated.
   * - groups under 8 flops, the resampler's window address (9 flops, 76% of
       cycles load), and the calibrator's count of sent bins and the fringe
       timer's sweep index (8 and 9 flops)
     - The window address would save under 10 uW. The other two would save
       under 50 uW each, and their enables come late (``tx_ready`` from the
       output link, and the fringe timer's match decision).

Input link
----------

A word is captured on each rising edge of ``in_clk`` at which ``in_valid`` is
1. The tag says what the word is. ``in_clk`` may stop and start again
without a reset, and every word captured before it stops is delivered once.

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
   * - 0
     - detector 0 sample, and the start of a sample instant
   * - 1, 2, 3
     - detector 1, 2, 3 sample of the open instant
   * - 4
     - configuration packet header
   * - 5
     - configuration packet payload
   * - 6, 7
     - unused; dropped and counted in ``LINK_ERRORS``

Samples are 16-bit two's complement. A tag 0 word opens an instant and sets
its detector 0 sample. Tags 1 to 3 set the other samples of the open
instant. The tag 3 word closes the instant and sends it on. A detector
whose word did not arrive since the tag 0 word reads as 0. Outside a BIST
run, a tag 1 to 3 word with no open instant is dropped and counted in
``LINK_ERRORS`` (section Memory BIST gives the counts during a run). A tag 0
word while an instant is open discards the open instant without a count.
Configuration words may be interleaved with the samples of an instant; they
do not disturb it.

At the full rate the link carries 25 Mword/s, so an instant of four words
arrives every 4 x 118/25 = 18.88 ``clk`` cycles, and one of two words every
9.44 cycles.

Time base
~~~~~~~~~

All times in the core are counted in ``clk`` cycles. Number the rising edges
of ``clk`` after reset; the time of an outside event is the number of the
first rising edge of ``clk`` that follows it.

* The time of an instant is the time of the ``in_clk`` rising edge that
  captured its tag 0 word.
* The time of a crossing is the time of its ``fringe`` edge at the pad.
* The time of a sweep edge is the time of its ``sweep`` edge at the pad.

The hardware measures these times with fixed pipeline delays (the FIFO and
its synchronizer on the link side, two synchronizer stages on ``fringe``
and ``sweep``) and subtracts each delay as a constant, so the times above
are exact in simulation. On silicon each synchronizer adds up to one cycle
of uncertainty. The instant is timestamped when its tag 0 word leaves the
FIFO, before any later stage can stall it, so configuration words and the
deglitcher delay never move an instant's time. A fringe edge reaches its
timestamp register within 5 cycles of the pad.

Times are kept modulo 2^16. Instants must follow each other within 2^15
cycles (277 us) while crossings arrive, so that every difference used below
is smaller than 2^15. A crossing between two instants further apart gives an
undefined point.

Configuration packets
---------------------

A packet is one header word (tag 4) followed by its payload words (tag 5).
Bits 15:12 of the header are the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Header bits 11:0
     - Payload
   * - 0x1
     - ``WRITE_REG``
     - 7:0 register address, 11:8 ignored
     - one word, the register value
   * - 0x2
     - ``LOAD_COEF``
     - 8:0 first word address of ``u_coef``
     - groups of four words, each group one 64-bit word
   * - 0x3
     - ``BIST_START``
     - bit 0: inject a fault (``INJECT``)
     - none
   * - 0x4
     - ``READ_STATUS``
     - ignored
     - none

The counts below hold outside a BIST run, and section Memory BIST gives
those during a run. Any other opcode is counted in ``LINK_ERRORS``, and
its payload words are dropped without a count. A payload word with no packet
that wants it (after ``WRITE_REG`` has taken its one word, after
``BIST_START`` or ``READ_STATUS``, or before any header) is dropped and
counted in ``LINK_ERRORS``. A write to an address that holds no register is
counted in ``LINK_ERRORS``. A ``WRITE_REG`` whose payload word has not come
by the next header writes nothing and is not counted.

``LOAD_COEF`` takes the payload in groups of four. The first word of a group
is bits 15:0 of the 64-bit word, the fourth is bits 63:48. Each complete
group is written at the current address, and the address then increments,
wrapping from 511 to 0. A packet ends at the next header word; an incomplete
last group is dropped without a count.

Register writes take effect in link order: a sample word that follows a
write on the link is processed with the new value. Where a register is
sampled later than that (``VIEW``, ``BAND_START``, ``AVG_SHIFT``), the
register table says when. A ``READ_STATUS`` sees the writes in the same
order (section Status packet).

Coefficient memory
~~~~~~~~~~~~~~~~~~

``u_coef`` holds the kernel and the twiddle factors.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 191
     - kernel: tap k of phase p is at word 12p + k/4 (integer division),
       bits 16(k mod 4)+15 to 16(k mod 4), 16-bit two's complement, 1.0 =
       32768
   * - 256 to 383
     - twiddles: W^k for k = 0 to 255 at word 256 + k/2, in the low 32 bits
       for even k and the high 32 bits for odd k; the real part in the low
       16 bits of the 32, the imaginary part in the high 16, both 16-bit
       two's complement with 1.0 = 32768
   * - 192 to 255, 384 to 511
     - unused

W^k is meant to be exp(-2 pi j k / 512), rounded as round(32767 cos) and
round(-32767 sin), but the chip uses whatever is loaded. The kernel is
valid once a ``LOAD_COEF`` packet has written word 191, and the twiddles once
one has written word 383. Both become invalid at reset and at the end of a
BIST run.

A ``LOAD_COEF`` packet may arrive while sweeps are being resampled or
transformed. ``coef_port`` serves kernel reads first, configuration writes
second and twiddle reads last. A write then waits at most for one burst of
kernel reads, well inside the 19 cycles before the next group can arrive, so
it never stalls the link, and the twiddle prefetch absorbs the cycle it
loses. The words read for a crossing or a butterfly in the same
period as a write of the same word may be the old or the new value (the
order is free). Reloading the same values is therefore harmless, and a new
kernel gives defined spectra only from the first sweep that starts after
the load has finished.

Deglitching
-----------

The deglitcher works on each detector separately, on one datapath shared by
the four. Let x[n] be the raw samples of one detector, with x[n] = 0 for
instants before the first one after reset or after a BIST run. The second
difference is

    d[n] = x[n-1] - 2 x[n] + x[n+1]     (18-bit signed)

Sample n is a spike when all of these hold:

* ``CTRL.DEGLITCH_EN`` is 1,
* abs(d[n]) > ``THRESHOLD[detector]`` (unsigned compare),
* abs(d[n]) > abs(d[n-1]) and abs(d[n]) > abs(d[n+1]).

A spike is replaced by (x[n-1] + x[n+1]) >> 1, an arithmetic shift (floor),
computed from the raw neighbours. Other samples pass unchanged. The test
against both neighbours is needed because an isolated spike of height A
gives d = +A, -2A, +A at the spike and its two neighbours. Testing the
threshold alone would flag the neighbours too and replace each good
neighbour by about A/2.

The decision for sample n needs x[n+2], so instant n leaves the deglitcher
when instant n+2 arrives, with its own timestamp. The threshold and enable
in force are those written before the tag 3 word that completes instant
n+2. Each
patched sample adds one to ``SPIKES``.

Example: with threshold 300 and samples 0, 0, 1000, 0, 0, the second
differences at the middle three samples are +1000, -2000, +1000. Only the
middle one is larger than both neighbours, so the output is 0, 0, 0, 0, 0.

Sample ring
-----------

``sample_ring`` numbers the deglitched instants from 0 after reset or a BIST
run and writes instant i at address i mod 512 of ``u_ring`` (detector d in
bits 16d+15 to 16d). The resampler's reads have priority on the ring's one
port, and instants wait in a write buffer of eight words for free cycles,
where they are written one a cycle. Instant i is readable once it has been
written.

The resampler starts a crossing only while at most two instants wait. The
crossing's reads span at most 50 cycles, and instants leave the link FIFO at
least 9 cycles apart (a two-word instant every 9.44 cycles at the full link
rate), so at most six more arrive before the port is free again and the
buffer never overflows. A crossing that finds more than two instants waiting
stays in the queue until they are written.

With four-word instants at the full link rate, the words that a crossing
reuses from the one before (section Resampling) leave four free cycles a
crossing for the 2.54 instants that arrive, and crossings 48 cycles apart
never wait for the buffer. Three-word instants (3.39 a crossing) keep that
rate too. Two-word instants bring 5.08 instants a crossing, more than the
free cycles, so crossings 48 cycles apart back up in the queue and the
excess is dropped and counted in ``CROSSINGS_DROPPED`` (section Crossing
queue). No instant is lost at any link traffic. With two lanes a window word
is read every other cycle, so an instant never waits more than one cycle.

Crossings and sweeps
--------------------

Every edge of ``fringe``, rising or falling, is a crossing. Every edge of
``sweep``, rising or falling, ends the open sweep and starts a new one.
``sweep`` must change at least 3 cycles (25 ns) away from any ``fringe``
edge. Edges of ``fringe`` must be at least two ``clk`` cycles (17 ns) apart,
and so must edges of ``sweep``. A crossing belongs to the new sweep if its
time is at or after the time of the sweep edge.

Phase
~~~~~

Let t_c be the time of a crossing and t_i the time of instant i. The base
instant of the crossing is the instant n with t_n <= t_c < t_(n+1). The
phase is

    p = floor(16 (t_c - t_n) / (t_(n+1) - t_n))     (0 to 15)

A crossing whose base instant is below 23 (too close to reset or a BIST run
for a full window) is discarded without a count when it leaves the crossing
queue.

Crossing queue
~~~~~~~~~~~~~~

Crossings and sweep markers wait in one queue of 16 entries, in time order.
Every crossing takes an entry, whatever its sweep or base instant, and is
discarded only when it leaves the queue, so any crossing that finds 14 or
more entries in use is counted in ``CROSSINGS_DROPPED``. Such a crossing is
dropped and takes no index. A sweep marker is accepted while any entry is
free. At the full rate a crossing waits about 490 cycles for
instant n+24 to reach the ring (24 instants of 18.88 cycles and the
deglitcher's two instants), so 10 to 11 crossings are queued in steady state;
the limit of 14 leaves three crossings of margin and two entries for
markers. A marker is lost only if three or more sweep edges fall within the
time the queue needs to drain. The lost marker's edge still ends the open
sweep, which is handed to the FFT engine with the next marker that enters
the queue. The sweep that the edge starts is counted as dropped, and its
crossings are discarded.

Sweep numbering and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing that leaves the queue with a base instant of 23 or more gets the
next index of its sweep, from 0. Crossings with index 512 or more are
discarded without a count as they leave the queue. A sweep's crossing count
is the number of indices it gave, at most 512.

A new sweep takes ``u_ifg0`` if that buffer is free, else ``u_ifg1`` if that is
free, else it is dropped: it is counted in ``SWEEPS_DROPPED``, and its
crossings are discarded without a count when they leave the queue. A buffer
is in use from the start of the sweep that takes it until the FFT engine
has loaded detector 3 from it, or has decided to skip the sweep. Each
accepted sweep gets a sequence number, counting from 0 after reset modulo
256, and the value of ``VIEW`` at the time of its edge.
It also records whether the kernel and twiddles were both valid at that
time. Crossings before the first sweep edge after reset or a BIST run
belong to no sweep and are discarded without a count when they leave the
queue.

Resampling
----------

For a crossing with base instant n and phase p, the resampler computes for
each detector d

    acc = sum over k = 0 to 47 of h[p][k] * x'_d[n - 23 + k]

where h is the kernel and x' the deglitched samples, and writes

    y_d = sat16((acc + 2^14) >> 15)

(arithmetic shift, then saturation to -32768 to 32767) into bits 16d+15 to
16d of the interferogram word at the crossing's index in its sweep's buffer.
The crossing is resampled only once instant n+24 is in the ring. Crossings
are resampled in queue order, and a sweep's marker follows its last crossing
through the resampler. When the marker leaves the resampler, every point of
that sweep is written and the sweep is handed to the FFT engine.

With four lanes, lane d accumulates detector d, one window word and one tap
per cycle, so a crossing takes 48 cycles, one point every 12 cycles. The
resampler keeps the newest four window words of each crossing in registers
and reuses them for the next crossing, so it reads at most 44 ring words per
crossing, leaving room for the ring writes (2.54 per crossing with four-word
instants at the full link rate). With two lanes, each lane takes two detectors and a crossing takes 96
cycles. ``LANES`` must divide the four detectors, so 3 is not offered; above
four lanes the ring's one port and the FFT budget both bind.

Transform
---------

The FFT engine takes the handed-over sweeps in order. For each detector d of
a sweep, in order 0 to 3, it decides whether the detector is needed:

* the sweep's kernel and twiddles were valid at its start,
* its crossing count is above 0,
* for a scene sweep, the hot and cold averages of detector d are both valid.

A detector that is not needed is skipped. Otherwise the engine loads,
transforms and calibrates it.

Load
~~~~

Point n of detector d (bits 16d+15 to 16d of buffer word n, or 0 for n at or
above the crossing count) goes to workspace index bitrev9(n) as the complex
value (y << 7) + 0j in 24-bit two's complement. The workspace is split over
the two FFT banks by the parity of the index: index i lives in bank (XOR of
the nine bits of i) at address i >> 1, with the real part in bits 23:0 and
the imaginary part in bits 47:24. The two operands of every butterfly then
lie in different banks.

Stages
~~~~~~

Nine radix-2 decimation-in-time stages s = 0 to 8 run in place. In stage s,
with m = 2^s, every pair i0 = 2m g + j and i1 = i0 + m (for 0 <= j < m) is
replaced using the twiddle w = W^(j * 2^(8-s)):

    t_r = (b_r w_r - b_i w_i + 2^14) >> 15
    t_i = (b_r w_i + b_i w_r + 2^14) >> 15
    a' = sat24((a + t) >> 1)
    b' = sat24((a - t) >> 1)

where a and b are the values at i0 and i1, each shift is arithmetic and
applies to the real and imaginary parts separately, and sat24 saturates to
-2^23 to 2^23 - 1. After stage 8 the workspace holds X[k] in natural order,
with X = FFT(y) / 4 for inputs that never saturate.

A butterfly takes at most 7 cycles from its workspace read to its
write-back, and the sequencer never reads an address whose write-back is
still inside that window. A stage of 256 butterflies takes 512 cycles (one
read cycle and one write cycle of both banks each), so a transform takes
9 x 512 + 9 x 7 = 4,671 cycles. Twiddles come from ``u_coef`` through
``coef_port`` and are prefetched around the kernel reads.

Calibration
~~~~~~~~~~~

The in-band bins of a detector are k = (``BAND_START`` + b) mod 512 for
b = 0 to 127. ``BAND_START`` and ``AVG_SHIFT`` are sampled when the FFT
engine starts a detector. The hot and cold averages of bin b of detector d
are at address 128 d + b of ``u_calhot`` and ``u_calcold``, each a complex
value with 32-bit two's complement real (bits 31:0) and imaginary (bits
63:32) parts, scaled by 256 against X.

Hot and cold views. With S = X[k] sign-extended to 32 bits and shifted left
by 8, and A the stored average of that view:

* if the view's average of detector d is not valid, A' = S;
* otherwise A' = A + ((S - A) >> ``AVG_SHIFT``), the difference taken in 33
  bits and shifted arithmetically.

After the 128 bins the view's average of detector d is valid. Hot and cold
sweeps produce no output packet.

Scene view. With H and C the hot and cold averages:

    D = sat24(X[k] - (C >> 8))
    G = sat24((H - C) >> 8)
    num = D_r G_r + D_i G_i
    den = G_r^2 + G_i^2

This is the real part of (scene - cold) / (hot - cold), written as
Re((S - C) conj(H - C)) / abs(H - C)^2. The four products use the
butterfly's four multipliers. The result is

* 32767 if den = 0 (hot equals cold in that bin), and the bin is counted in
  the packet's trailer;
* otherwise the quotient num x 2^13 / den truncated toward zero and
  saturated to -32768 to 32767.

The result is a 16-bit two's complement value with 13 fraction bits (1.0 =
8192). The complex calibration removes the instrument phase, so the chip
carries no separate phase correction.

Budget
~~~~~~

A sweep at the full crossing rate lasts at least 512 x 48 = 24,576 cycles.
A detector takes 512 cycles to load, 4,671 to transform and at most 512 to
calibrate, 5,695 cycles, and four take 22,780. With the 520 cycles that the
last crossings of a sweep need before the FFT may start (instant 24 after
the last crossing, 24 x 18.88 cycles, plus the resampler), a sweep costs
23,300 cycles, 5% under its length.

Output link
-----------

``out_clk`` is a divide-by-two register on ``clk`` that toggles on every
``clk`` edge; it is 0 after reset. The output registers (``out_data``,
``out_valid``, ``out_last``) are clocked by ``clk`` and load only at the
``clk`` edges at which ``out_clk`` falls, so each word is stable for a full
``clk`` period before and after the rising edge of ``out_clk`` at which the
receiver samples it. One word leaves per ``out_clk`` period. ``out_valid``
is 1 for every word of a packet, and ``out_last`` marks the last word.
Packets never interleave.

Spectrum packet
~~~~~~~~~~~~~~~

One packet for each scene detector that was calibrated, 130 words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header: bits 15:12 = 0x1, 11:10 detector, 9:8 = 0 (scene), 7:0 sweep
       sequence number
   * - 1 to 128
     - calibrated bins b = 0 to 127
   * - 129
     - trailer: bits 8:0 the number of bins where hot equalled cold, 15:9 = 0;
       ``out_last`` is 1

Status packet
~~~~~~~~~~~~~

Sent once for each ``READ_STATUS`` packet that finds a free snapshot entry,
14 words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header: 0x2001
   * - 1
     - ``SWEEPS_DROPPED``
   * - 2
     - ``CROSSINGS_DROPPED``
   * - 3
     - ``CONFIG_IGNORED``
   * - 4
     - ``LINK_ERRORS``
   * - 5
     - ``SPIKES``
   * - 6
     - flags: bit 0 kernel valid, 1 twiddles valid, 5:2 hot averages valid
       (detector 3 in bit 5), 9:6 cold averages valid, 10 BIST busy, 15:11 = 0
   * - 7
     - ``SWEEPS_ACCEPTED``
   * - 8
     - bit 0 ``CTRL.DEGLITCH_EN``, 2:1 ``VIEW``, 5:3 ``AVG_SHIFT``, 15:6 = 0
   * - 9
     - bits 8:0 ``BAND_START``, 15:9 = 0
   * - 10 to 13
     - ``THRESHOLD[0]`` to ``THRESHOLD[3]``; ``out_last`` is 1 on word 13

After reset word 8 reads 0x0019, word 9 0x0040 and words 10 to 13 0xFFFF.
The counters are 16 bits, count up to 0xFFFF and stay there, and clear only
at reset.

Release 1.1 sends 8 words: the header 0x2000, then words 1 to 7 as above,
with ``out_last`` on word 7. Its registers cannot be read back. A receiver
tells the two formats apart by the header word.

**Snapshot.** Words 1 to 13 are taken in the cycle the request is executed,
into one of two snapshot entries, and the packet is sent from that entry.
Words 8 to 13 are the registers as written by ``WRITE_REG``, not the copies
that the datapath samples at sweep edges and detector starts (sections
Sweep numbering and buffers, and Calibration), so a write of ``VIEW``,
``BAND_START`` or ``AVG_SHIFT`` shows in the packet before the datapath uses
it. A ``WRITE_REG`` ahead of the ``READ_STATUS`` in link order is seen in
its packet, one after it is not. A write to no register, or one ignored
while BIST is busy, changes nothing.

**Third request.** An entry is held from its request until the last word of
its packet is on its way to the pins, so two requests can wait. A request
that finds both entries held gets no packet and is not counted, as in
release 1.1. A host that never has more than two requests whose packets have
not ended gets one packet for each.

**Order.** Packets never interleave. A status packet starts only between
packets, and its 14 words leave back to back, one per ``out_clk`` period
(28 ``clk`` cycles). Status packets leave in the order of their requests.
Between packets the next one is chosen as follows:

* after a status packet, a spectrum packet whose first word waits in
  ``link_tx``'s word FIFO goes before the next status packet;
* after a spectrum packet, and from reset, a waiting status packet goes
  first;
* otherwise the packet that waits goes.

A spectrum packet whose first word is in the word FIFO therefore waits for
at most one status packet, however often the host polls. Without the first
rule a host that polls every 5 link words (23.6 cycles) would always keep a
28-cycle status packet waiting, no spectrum packet would start and the BIST
drain would never end. Release 1.1 sends a waiting status packet first at
every boundary between packets.

Memory BIST
-----------

A ``BIST_START`` packet runs a March C- test of all eight SRAMs at the core
clock through their BIST ports:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

over addresses 0 to 511, in two passes. In the first pass a 0 or 1 of the
March elements is written as an all-zero or all-one word. In the second pass
the even-numbered data bits take the element's value and the odd-numbered
bits its inverse, so a 0 is written as 0xAAAA_AAAA_AAAA_AAAA (the low 48 bits
of it on a 48-bit SRAM) and a 1 as 0x5555_5555_5555_5555. Every pair of
neighbouring bits then holds opposite values, and a short between two
adjacent bit lines of an SRAM reads back as an error. The 256-word FFT banks
take part only at addresses 0 to 255. The run has 2 x 10 x 512 = 10,240
operation cycles and takes 10,250 cycles from the pins going low to the
result.

When the packet is executed the datapath stops taking new work:

1. Sample words and crossings are no longer accepted. The queued crossings,
   the open sweep, and the sweeps handed over but not started are discarded.
2. The FFT engine finishes the detector it is working on, including its
   output packet, and ``link_tx`` sends every spectrum packet already
   queued: the step ends once the FFT engine is idle, no spectrum word is in
   ``link_tx``'s input register or word FIFO, and no spectrum packet is
   being sent (its last word may still be on its way to the pins). Status
   packets are not waited for; they keep being served during this step and
   the run. Release 1.1 also waits until no status packet waits or leaves
   and the last word has left the pins.
3. Then the March test runs. Both pins go low when it starts.
4. At the end ``bist_fail`` goes high if any read differed from the
   expected value, otherwise ``bist_pass`` goes high. The pins keep their
   values until the next run starts or reset.
5. The kernel, twiddles and all hot and cold averages become invalid, the
   ring numbering restarts at instant 0, the deglitcher history is zero, and
   no sweep is open. Samples are accepted again from the next tag 0 word.

From the execution of the packet to the end of the run, ``BIST busy`` is 1
and ``READ_STATUS`` is served as at any other time. Every other
configuration packet is ignored. Every header other than ``READ_STATUS``,
unknown opcodes and ``BIST_START`` included, and every payload word count
once in ``CONFIG_IGNORED`` and in no other counter. Words with tags 6 and 7
still count in ``LINK_ERRORS``. Sample words, stray tag 1 to 3 words
included, are dropped without a count. Edges of ``fringe`` and ``sweep`` are
ignored and counted nowhere. The parser
never stops reading the link, so a start can never wait on traffic behind
it.

Both pins low means that a run is in progress or that no run has finished
since reset. ``bist_pass`` and ``bist_fail`` change only at the start and at
the end of a run.

With ``INJECT`` set, the expected value of every read of ``u_ring`` in the
first read element of the first pass is inverted, so a healthy chip must report a failure.
This lets you test the fail path on the board.

Which spectrum packets leave between a ``BIST_START`` and the run depends on
where the FFT engine was: the packets that leave are always complete, and
are the first ones of those that the same traffic would give without the
start.

Throughput
----------

The sustained workload drives all four detectors with the link at its full
rate, crossings every 48 cycles back to back over full 512-crossing sweeps,
and the FFT and calibration on random data with the output streaming. It
must drop no crossing and no sweep. The figure ``cycles_per_point`` is the
number of cycles from the first to the last crossing of the measured
sweeps, over the number of points resampled in between (four per crossing);
the goal is 12.0.

Size
----

The RTL was frozen at commit ``88db3ef``. Since then it has changed in three
places, each for a reason on record: the memory BIST runs a second March pass
with a column-stripe background from a register stage beside each SRAM
(design review row R4), ``link_tx`` registers the calibrator's words beside
its output FIFO, and the fringe timer writes its queue one cycle after the
push (both for the setup misses of run f14). Release 1.2 changes ``link_tx``
and ``ifp_core`` for ECO 1 (section Status packet and design review, part
ECO 1): it adds 159 flops to ``link_tx``, the 79 bits of words 8 to 13 in each of
the two snapshot entries and one more bit of the packet word counter. Release
1.2 was built as a patch on a copy of release 1.1's sources (commit
``3cacb21``); release 2.0 carries that change in ``rtl/`` itself.

The first synthesis gave 55,742 cells with buffers, ties, pads and macros
set aside, against the 31,000 planned, with ``LANES`` = 4. Two lanes would
save about 3,700 cells but give 24 cycles a point, so ``LANES`` stays at 4,
the value for which the throughput goal is stated. The count and its causes
are in the run record of the first synthesis.

Floorplan and clocking as built
-------------------------------

Each size and margin below is derived here once; the floorplan guide and
the flow settings use them. The figures as built are those of run f18, the
clean-checkout run of release 1.1 (run f16 for release 1.0).

Release 1.2 is release 1.1's layout with the cells of ECO 1 added and about
570 cells removed; die, core, pads, macros and power grid are unchanged. Its
timing, clock and IR figures are in the ECO run, run e08.

**Die.** The west side carries 27 pads. With 80 um pads, a 2 um I/O filler
between neighbours, 180 um corners and 140 um from the die edge to the pads
(70 um bond pad, 70 um to the seal ring), the die is
2 x (140 + 180) + 27 x 80 + 26 x 2 = 2852 um tall.

**Core height.** The core fills the height inside the pad ring with 60 um on
every side for the supply ring and the pad wiring:
2852 - 2 x (140 + 180 + 60) = 2092 um, rounded down to 553 rows of 3.78 um,
2090.34 um.

**Core width.** Sized for 53% utilization of the routed chip (cells without
fill, plus macros, over the core). Synthesis gives the cell area; the clock
tree, hold cells and repairs add 26% to it (run f14: 0.989 mm2 synthesized,
1.245 mm2 routed). With 1.042 mm2 of SRAMs the RTL as built needs 2083.68 um
(the frozen RTL 2065.92 um), so the die is 2844 x 2852 um, 8.11 mm2, against
the outline of 8.12 mm2. The widest core inside the outline is 2086.56 um:
a netlist more than about 1.9% larger than the frozen one raises the
utilization instead of the die. One point of utilization is about 0.043 mm2
of cells, which sets the tolerance of 2 points. As built: 52.94% (run f18).

**Middle channel.** The width beyond the two 512 x 64 SRAMs (784.48 um each)
and the 35 um side columns: 2083.68 - 2 x 784.48 - 2 x 35 = 444.72 um.

**Clock.** ``clk`` enters at the westmost pad of the south side. A trunk of
``sg13g2_buf_16`` runs to the middle of the core (about 2,160 um from the pad,
Manhattan), an H-tree of two levels reaches one tap at the middle of each
quarter, and local trees run from the taps. The budget is 3.5 ns of insertion
and 0.6 ns of skew at the slow corner, the pad included: in run f15r the pad, the trunk
and the H-tree to the taps took about 1.3 ns and the local trees up to about
1.4 ns more. As built: 2.630 ns of insertion and 0.368 ns of skew, the SRAM
clock pins at 2.469 to 2.605 ns (run f18).

**Timing margins.** Setup is repaired to 0.15 ns of margin after placement,
0.3 ns after the tree (the global routes read up to about 0.6 ns worse), and
0.3 ns on the global routes by resizing only; the ECO stage on the extracted
routes buffers the stages over a threshold on paths under 0.05 ns and then
repairs to 0.05 ns (0.4 ns threshold in run f16, 0.3 ns since commit 256ed98);
ahead of its reroute it buffers every net over 80% of its slew limit. As
built: +0.059 ns of setup at the slow corner and +0.045 ns of hold at the
fast one (run f18).
Hold is repaired to 0.15 ns after the tree, 0.12 ns
on the global routes (scan capture read 0.032 ns worse than shift) and
0.03 ns in the ECO stage. Clock uncertainty is 0.25 ns on setup in the
functional mode.

**Supply.** The static drop is held to 2% per rail and to 1.5% at every clock
cell and fringe timestamp flop at 1.25 times the power-virus power, so that
drop at the clock cells does not turn into arrival uncertainty of the
timestamps ("A simulation methodology for establishing IR-drop-induced clock
jitter for high precision timing ASICs", section 1, Introduction). As built:
1.199% at the worst clock cell and 1.195% at the worst timestamp flop, the
worst at a clock leaf buffer in the middle of the core (run f18).

