Kakamega-IFP interface
======================

This is what you see at the pins and registers of Kakamega-IFP, release
1.2. The behaviour behind them, with the number formats, is in the
Kakamega-IFP specification. Release 1.1 has the same pins and registers; it
differs in the status packet, the order of packets on the output link and
the BIST drain, as the sections below say.

Ports
-----

All signal pads are 3.3 V I/O cells of the kit. Outputs drive the board's
10 pF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     - 
     - core clock, 118 MHz; 20 MHz in scan shift
   * - ``rst_n``
     - in
     - asynchronous
     - reset, active low
   * - ``in_clk``
     - in
     - 
     - input link clock, 25 MHz, asynchronous to ``clk``
   * - ``in_valid``
     - in
     - ``in_clk``
     - the word on ``in_data`` and ``in_tag`` is captured at this rising edge
   * - ``in_tag[2:0]``
     - in
     - ``in_clk``
     - word type (samples 0 to 3, header 4, payload 5)
   * - ``in_data[15:0]``
     - in
     - ``in_clk``
     - link word
   * - ``fringe``
     - in
     - asynchronous
     - laser fringe reference; every edge is a zero crossing, and edges are
       at least two ``clk`` cycles (17 ns) apart
   * - ``sweep``
     - in
     - asynchronous
     - every edge starts a new sweep; edges are at least two ``clk`` cycles
       (17 ns) apart and at least 25 ns from any ``fringe`` edge
   * - ``out_clk``
     - out
     - ``clk`` / 2
     - forwarded output clock, 59 MHz; sample the outputs at its rising edge
   * - ``out_valid``
     - out
     - ``out_clk``
     - a packet word is on ``out_data``
   * - ``out_last``
     - out
     - ``out_clk``
     - last word of a packet
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - packet word
   * - ``bist_pass``
     - out
     - static
     - the last BIST run passed
   * - ``bist_fail``
     - out
     - static
     - the last BIST run failed
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: ``clk`` clocks every flop and resets bypass their
       synchronizers; 0 in operation
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; 0 in operation
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - scan chain outputs

Link timing
~~~~~~~~~~~

``in_data``, ``in_tag`` and ``in_valid`` are valid from 18 ns before to 2 ns
after each rising edge of ``in_clk``. The outputs change 7 ns or more before
each rising edge of ``out_clk`` and hold until the falling edge after it
(one ``clk`` period on each side). ``out_clk`` and the data leave through the
same pad cell type, so you see the same pad delay on both.

Registers
---------

Registers are written with ``WRITE_REG`` packets and read back in words 8
to 13 of the status packet, as written, with the counters and flags. The
packet's words are tabulated once, in the Kakamega-IFP specification
(section Status packet). In release 1.1 the registers cannot be read back;
only their effect is seen.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - 0
     - 1
     - ``DEGLITCH_EN``: patch spikes
   * - 0x01
     - ``VIEW``
     - 1:0
     - 0
     - view of the next sweep: 0 scene, 1 hot, 2 cold, 3 scene; sampled at
       each sweep edge
   * - 0x02
     - ``AVG_SHIFT``
     - 2:0
     - 3
     - running-average weight 2^-AVG_SHIFT; sampled when the FFT engine
       starts a detector
   * - 0x03
     - ``BAND_START``
     - 8:0
     - 64
     - first in-band bin; sampled when the FFT engine starts a detector
   * - 0x04 to 0x07
     - ``THRESHOLD[0]`` to ``THRESHOLD[3]``
     - 15:0
     - 0xFFFF
     - spike threshold of each detector on the absolute second difference

Bits above those listed are ignored when written and read back as 0. Every
other address is no register.

Counters and flags
~~~~~~~~~~~~~~~~~~

These are read in words 1 to 7 of the status packet, in both releases.
Counters are 16 bits, saturate at 0xFFFF and clear only at reset.

.. list-table::
   :header-rows: 1

   * - Name
     - Counts
   * - ``SWEEPS_DROPPED``
     - sweeps that found both interferogram buffers in use, or that were
       started by a sweep edge whose marker found the queue full
   * - ``CROSSINGS_DROPPED``
     - crossings that found 14 or more queue entries in use
   * - ``CONFIG_IGNORED``
     - headers other than ``READ_STATUS`` (unknown opcodes and
       ``BIST_START`` included) and payload words received while BIST is busy
   * - ``LINK_ERRORS``
     - words with tags 6 and 7 at any time, and outside a BIST run stray
       payload words, stray tag 1 to 3 words, unknown opcodes and writes to
       unknown addresses
   * - ``SPIKES``
     - patched samples
   * - ``SWEEPS_ACCEPTED``
     - sweeps that took a buffer

Clock gates
-----------

Most registers that load rarely are clocked through a clock gate, as the
Kakamega-IFP specification describes (section Clock gating). The gates of
release 2.0 are listed below by unit, with instances under ``u_core``. The
not-load share is the share of the bench's workload cycles in which the gate
is closed. The saving is estimated as the flops times the not-load share times
6 uW (3.3 uW of flop clock power and about 3 uW of leaf clock network), less
2.6 uW for the gate while closed and 4.3 uW while open. The shares of the
sample ring's buffer slots are derived, not measured: the eight slots take
turns, so each is closed in 1 - 0.0378 / 8 of the cycles, with 0.0378 pushes
a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Enable
     - Flops
     - Not-load share
     - Saving uW
   * - ``u_fft_engine``
     - ``g_twiddle_entry[n].u_gate`` (n = 0 to 5)
     - twiddle word returning to entry n
     - 64 each
     - 0.9921
     - 378.4 each
   * -
     - ``u_twiddle_gate``
     - butterfly issue
     - 32
     - 0.7151
     - 134.2
   * -
     - ``u_pending_gate``
     - sweep taken from the resampler
     - 22
     - 1.0000
     - 129.4
   * -
     - ``u_current_gate``
     - pending sweep promoted
     - 22
     - 1.0000
     - 129.4
   * -
     - ``u_decide_gate``
     - state ``DECIDE``
     - 12
     - 0.9999
     - 69.4
   * -
     - ``u_calibrator.g_unit[n].u_divisor_gate`` (n = 0 to 5)
     - divider unit n loaded
     - 50 each
     - 0.9987
     - 297.0 each
   * -
     - ``u_calibrator.g_unit[n].u_remainder_gate`` (n = 0 to 5)
     - divider unit n loaded or dividing
     - 69 each
     - 0.9775 to 0.9777
     - 402.1 each
   * -
     - ``u_calibrator.g_fifo_entry[n].u_gate`` (n = 0 to 7)
     - result taken into entry n
     - 16 each
     - 0.9990
     - 93.3 each
   * -
     - ``u_calibrator.u_start_gate``
     - calibrator start
     - 25
     - 0.9999
     - 147.4
   * -
     - ``u_calibrator.u_bin_gate``
     - start or bin issue
     - 8
     - 0.9841
     - 44.6
   * -
     - ``u_calibrator.u_valid_gate``
     - invalidate, or update of bin 127
     - 8
     - 0.9999
     - 45.4
   * -
     - ``u_calibrator.u_zero_gate``
     - start, or result taken with a zero divisor
     - 8
     - 0.9999
     - 45.4
   * - ``u_resampler``
     - ``g_recent[n].u_gate`` (n = 0 to 3)
     - kept window word arriving for slot n
     - 64 each
     - 0.9842
     - 375.3 each
   * -
     - ``u_window_gate``
     - window word arriving
     - 128
     - 0.2404
     - 180.7
   * -
     - ``u_crossing_gate``
     - crossing taken
     - 32
     - 0.9842
     - 186.3
   * -
     - ``u_marker_gate``
     - sweep marker taken
     - 22
     - 1.0000
     - 129.4
   * -
     - ``u_kernel_gate``
     - crossing taken, or last word of a kernel row
     - 9
     - 0.8101
     - 40.8
   * - ``u_sample_ring``
     - ``g_buffer[n].u_gate`` (n = 0 to 7)
     - instant pushed into buffer slot n
     - 64 each
     - 0.9953
     - 379.6 each
   * -
     - ``u_accept_gate``
     - instant accepted
     - 16
     - 0.9497
     - 88.5
   * - ``u_deglitch``
     - ``u_accept_gate``
     - instant accepted
     - 145
     - 0.9497
     - 823.5
   * -
     - ``g_history[n].u_gate`` (n = 0 to 3)
     - detector n issued
     - 65 each
     - 0.9497
     - 367.7 each
   * -
     - ``g_result[n].u_gate`` (n = 0 to 3)
     - detector n leaving stage 1
     - 33 each
     - 0.9497
     - 185.3 each
   * - ``u_fringe_timer``
     - ``g_instant[n].u_gate`` (n = 0 to 7)
     - instant time written to slot n
     - 16 each
     - 0.9937
     - 92.8 each
   * -
     - ``u_pair_gate``
     - instant taken for matching
     - 32
     - 0.9497
     - 179.7
   * -
     - ``u_pair_index_gate``
     - instant taken, flush or reset
     - 18
     - 0.9496
     - 99.9
   * -
     - ``u_span_gate``
     - phase division started
     - 15
     - 0.9842
     - 85.9
   * -
     - ``u_remainder_gate``
     - phase division started or running
     - 15
     - 0.9209
     - 80.1
   * -
     - ``u_work_gate``
     - match state ``MATCH_LOAD``
     - 19
     - 0.7440
     - 81.8
   * -
     - ``g_buffer[n].u_gate`` (n = 0 to 1)
     - sweep taking buffer n
     - 11 each
     - 1.0000
     - 63.4 each
   * -
     - ``u_sequence_gate``
     - sweep accepted
     - 8
     - 1.0000
     - 45.4
   * - ``u_link_tx``
     - ``g_status[n].u_gate`` (n = 0 to 1)
     - status snapshot into entry n
     - 191 each
     - 1.0000
     - 1143.4 each
   * -
     - ``g_fifo[n].u_gate`` (n = 0 to 15)
     - word pushed into FIFO entry n
     - 17 each
     - 0.9995
     - 99.3 each
   * -
     - ``u_slot_gate``
     - ``out_clk`` low (word pick)
     - 18
     - 0.5000
     - 50.5
   * - ``u_packet_parser``
     - ``u_complete_gate``
     - coefficient group complete
     - 73
     - 0.9975
     - 434.3
   * -
     - ``u_instant_gate``
     - tag 0 word taken
     - 32
     - 0.9497
     - 179.6
   * -
     - ``g_sample[n].u_gate`` (n = 1 to 3)
     - tag 0 word, or detector n word of the open instant
     - 16 each
     - 0.8993
     - 83.6 each
   * -
     - ``g_group[n].u_gate`` (n = 0 to 2)
     - payload word n of a group (word 0 also for ``WRITE_REG``)
     - 16 each
     - 0.9975
     - 93.2 each
   * -
     - ``u_address_gate``
     - ``WRITE_REG`` or ``LOAD_COEF`` header, or group complete
     - 9
     - 0.9975
     - 51.3
   * - ``u_cfg_regs``
     - ``g_threshold[n].u_gate`` (n = 0 to 3)
     - write to ``THRESHOLD[n]``, or reset
     - 16 each
     - 0.9999
     - 93.4 each
   * -
     - ``u_band_gate``
     - write to ``BAND_START``, or reset
     - 9
     - 0.9999
     - 51.4
   * -
     - ``g_counter[n].u_gate`` (n = 0 to 4)
     - event of counter n below 0xFFFF, in the order ``SWEEPS_DROPPED``,
       ``CROSSINGS_DROPPED``, ``CONFIG_IGNORED``, ``LINK_ERRORS``,
       ``SWEEPS_ACCEPTED``
     - 16 each
     - 1.0000
     - 93.4 each
   * -
     - ``u_spike_gate``
     - patched samples released
     - 16
     - 0.9829
     - 91.7
   * - ``u_link_rx``
     - ``u_word_gate``
     - FIFO not empty
     - 19
     - 0.7887
     - 87.0

The 116 gates clock 4,202 flops and save about 23.8 mW by this estimate. Of
these flops, 1,228 (the twiddle words, the divider units and the result FIFO)
were behind the datapath gate, which is closed in 31% of the workload's
cycles. Counted from that share, they save about 2.4 mW less, about 21.4 mW in
all.

The gates of release 1.2 stay as they were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Enable
     - Flops
     - Not-load share
   * - ``u_fft_engine``
     - ``u_datapath_gate``
     - engine or calibrator busy
     - 1,723
     - 0.3108
   * - ``u_resampler``
     - ``g_lane[n].u_clock_gate`` (n = 0 to 3)
     - lane operand or result in flight
     - 193 each
     - 0.2402
   * - ``u_mbist``
     - ``u_clock_gate``
     - BIST start or run
     - 49
     - 1.0000

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - ``u_ring`` port
     - resampler window read and instant write
     - the read goes first; the instant waits in the eight-word write
       buffer, and a crossing starts only while at most two instants wait,
       so the buffer cannot overflow at any link traffic
   * - ``u_ring`` address
     - window read of instant i and write of instant i + 512
     - cannot happen: a crossing is resampled within about 40 instants of its
       base, long before the ring wraps
   * - ``u_coef`` port
     - kernel read, twiddle read, ``LOAD_COEF`` write
     - kernel read first, then write, then twiddle read; the write waits in a
       one-word holding register
   * - ``u_coef`` address
     - read and ``LOAD_COEF`` write of the same word
     - the order is free: the read returns the old or the new value
   * - ``u_ifg0``, ``u_ifg1``
     - resampler write and FFT load read
     - never on the same buffer: a buffer is handed to the FFT engine only
       after its sweep's marker has left the resampler, and is free for a new
       sweep only after the FFT engine has loaded detector 3 from it
   * - FFT banks
     - butterfly read and write-back of the same address
     - a butterfly writes back within 7 cycles and the sequencer never reads
       an address whose write-back is pending
   * - ``u_calhot``, ``u_calcold``
     - calibrator read and update write of one bin
     - the read of a bin always precedes its write
   * - registers
     - ``WRITE_REG`` while the datapath runs
     - takes effect in link order, or at the sampling point in the register
       table
   * - registers
     - ``WRITE_REG`` and ``READ_STATUS``
     - in link order: the status packet shows a write that came before the
       request on the link, and not one that came after it; it shows the
       value as written, even where the datapath has not yet sampled it
   * - BIST
     - ``BIST_START`` while the datapath runs
     - the datapath drains as the specification's memory BIST section says
       (in release 1.2 of spectrum packets only; status packets are still
       sent), then the run starts; a second ``BIST_START`` during a run is ignored
       and counted in ``CONFIG_IGNORED``
   * - output link
     - spectrum packet and status packet
     - packets never interleave. Between packets, after a status packet a
       spectrum packet waiting in ``link_tx``'s word FIFO goes first; after a
       spectrum packet or from reset a waiting status packet goes first
       (release 1.1: a waiting status packet goes first at every boundary)
   * - status snapshots
     - ``READ_STATUS`` while two earlier requests hold both entries
     - the request gets no packet and is not counted, in both releases; an
       entry is held from its request until its packet's last word is on its
       way to the pins
