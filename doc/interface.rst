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
     - laser fringe reference; every edge is a zero crossing
   * - ``sweep``
     - in
     - asynchronous
     - every edge starts a new sweep; changes at least 25 ns from any
       ``fringe`` edge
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
     - sweeps that found both interferogram buffers in use, or whose marker
       found the queue full
   * - ``CROSSINGS_DROPPED``
     - crossings that found 14 or more queue entries in use
   * - ``CONFIG_IGNORED``
     - configuration headers and payload words received while BIST is busy,
       other than ``READ_STATUS``
   * - ``LINK_ERRORS``
     - words with tags 6 and 7, stray payload words, stray tag 1 to 3 words,
       unknown opcodes and writes to unknown addresses
   * - ``SPIKES``
     - patched samples
   * - ``SWEEPS_ACCEPTED``
     - sweeps that took a buffer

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
     - the read goes first; the instant waits in the three-word write buffer,
       which always drains between crossings at the full link rate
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
