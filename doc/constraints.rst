Kakamega-IFP constraints
========================

Kakamega-IFP has one core clock (``clk``), the input link clock
(``in_clk``), which is asynchronous to it, and the forwarded output link
clock (``out_clk``), which a divide-by-two register on ``clk`` makes. Every
signal pad is a pad cell of the kit, so all port budgets count from the
clock at its pad, and every output drives the board's 10 pF. The
constraints are written for three sign-off modes and one flow mode. They
live in ``flow/sdc``.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - ``clk``
     - ``test_mode``
     - ``scan_en``
   * - ``func.sdc``
     - sign-off, operation
     - 8.474 ns
     - 0
     - 0
   * - ``mbist.sdc``
     - sign-off, memory test at the core rate
     - 8.474 ns
     - 0
     - 0
   * - ``shift.sdc``
     - sign-off, scan shift and capture
     - 50 ns
     - 1
     - free
   * - ``kakamega_ifp.sdc``
     - the layout flow
     - 8.474 ns
     - free
     - free

``mbist.sdc`` reads ``func.sdc``, because the March test runs on the same
clocks and pins as operation. The sign-off configuration,
``signoff/kakamega_ifp.toml``, names these files as the modes ``func``,
``mbist`` and ``shift``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.474 ns, 50 ns in shift
     - all
   * - ``in_clk``
     - port ``in_clk``
     - 40 ns
     - ``func``, ``mbist``, flow
   * - ``out_clk``
     - port ``out_clk``, ``clk`` divided by 2
     - 16.948 ns, 100 ns in shift
     - all

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cell and
net delays are derated by 5% (0.95 early, 1.05 late). The clocks are
propagated once ``::clock_tree_built`` is set, so you source the flow
constraints again after clock tree synthesis with that variable at 1.

``out_clk`` is a generated clock on the ``out_clk`` port rather than on
the divider, so the output link is timed against the pin that the receiver
sees. The pad cell of ``out_clk`` is the same as that of the data.

In shift, ``test_mode`` selects ``clk`` at the link clock mux
(``u_core.u_link_clk_mux``), so every scan flop shifts on ``clk`` and
``in_clk`` has no clock.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``in_data``, ``in_tag``, ``in_valid``
     - ``func``, ``mbist``
     - ``in_clk``
     - 2 ns, 18 ns
     -
   * - ``out_data``, ``out_valid``, ``out_last``
     - ``func``, ``mbist``
     - ``out_clk``
     -
     - 0 ns, 7 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``shift``
     - ``clk``
     - 2 ns, 18 ns
     -
   * - ``scan_out``
     - ``shift``
     - ``clk``
     -
     - 0 ns, 7 ns

Every input is driven by ``sg13g2_buf_4`` and every output has a load of
10 pF. The asynchronous inputs (``fringe``, ``sweep``, ``rst_n``) carry an
input delay of 0 ns on ``clk`` only so that the timer starts a path there.
The bound that counts is their ``set_max_delay``.

Exceptions
----------

Each exception in the files has its reason in a comment right above it.
The table gives the reason once more and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Exception
     - Modes
     - Reason
     - Covered by
   * - ``set_max_delay 8.474 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``in_clk`` and ``clk``, both ways
     - ``func``, ``mbist``, flow
     - The link FIFO passes its Gray pointers through two-stage
       synchronizers and reads a word only after the synchronized write
       pointer has passed it. The core reset reaches the link side through
       a synchronizer too. One core period bounds the skew between pointer
       bits and keeps a word ahead of its pointer.
     - The ``crossings`` check of sign-off with the ``[[crossing]]``
       entries, and the testbench run ``test=crossings``
   * - ``set_multicycle_path -hold 1 -start`` from
       ``u_core.u_link_tx.out_data_q``, ``out_valid_q``, ``out_last_q`` to
       the output link ports
     - ``func``, ``mbist``, flow
     - The output registers load only on the ``clk`` edge at which
       ``out_clk`` falls, so the timer's pairing of an ``out_clk`` rise
       with data launched on the same edge never happens. The hold check
       then compares data launched at an ``out_clk`` fall with the
       ``out_clk`` rise one ``clk`` period before it.
     - The testbench check that the output link changes only at ``clk``
       edges where ``out_clk`` falls, in every run
   * - ``set_max_delay 8.474 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``fringe``, ``sweep``, ``rst_n``
     - all
     - These pins are asynchronous. ``fringe`` and ``sweep`` enter through
       two-stage synchronizers and ``rst_n`` through the reset
       synchronizers (directly to the domain resets in shift).
     - The ``crossings`` check
   * - ``set_max_delay 8.474 -ignore_clock_latency`` to ``bist_pass`` and
       ``bist_fail``
     - ``func``, ``mbist``, flow
     - Both are static levels that change only at the start and the end
       of a run, so the board reads them with no clock.
     - The testbench check that the BIST pins change only at the start
       and the end of a run
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - sign-off modes
     - Each mode holds the scan controls at the values that define it.
       The shift mode leaves ``scan_en`` free with its port budget, so that
       capture at the shift clock is timed too: there the link_rx flops run
       on ``clk``, and their paths into the core are same-clock paths.
     - The scan shift simulation and the testbench runs
   * - ``set_case_analysis 0`` on ``scan_in``
     - ``func``, ``mbist``
     - ``scan_in`` reaches only scan data pins, which ``scan_en`` = 0
       deselects, so holding it hides no path of the function.
     -
   * - ``set_false_path`` to ``scan_out``
     - ``func``, ``mbist``
     - ``scan_out`` carries chain data only in shift.
     -
   * - ``set_disable_timing`` of the ``A1`` input of the link clock mux
     - ``func``, ``mbist``
     - ``test_mode`` = 0 already deselects ``clk`` there. The cut keeps
       the timer's clock check from reporting two clocks on the link
       registers.
     -
   * - ``set_case_analysis 0`` on ``in_clk``
     - ``shift``
     - ``in_clk`` reaches only the mux input that ``test_mode`` = 1
       deselects.
     -
   * - ``set_max_delay 8.474 -ignore_clock_latency`` and
       ``set_false_path -hold`` from the link inputs
     - ``shift``
     - The link inputs reach only capture flops, which take their scan
       input during shift.
     -
   * - ``set_false_path`` to the output link and BIST pins
     - ``shift``
     - Their registers shift chain data, and the tester samples only
       ``scan_out``.
     -
   * - ``set_multicycle_path -setup 5 -hold 4`` on the scan ports, and
       ``set_false_path`` from the scan inputs to ``in_clk``
     - flow
     - The flow times at the core period, but the scan ports change only
       at the 20 MHz shift rate. Five core periods (42.4 ns) stay under
       the 50 ns shift period, and the hold check stays at the launch
       edge. The scan ports act on the link registers only while
       ``test_mode`` puts them on ``clk``.
     - Sign-off timing in ``shift``

No exception is a false path between clocks, and no clock group is used.

Flow constraints
----------------

``kakamega_ifp.sdc`` holds the functional constraints of ``func.sdc`` but
leaves ``test_mode`` and ``scan_en`` free. The link registers then see both
``clk`` and ``in_clk``, and the scan paths are timed at the core period, so
hold repair covers shift as well as operation. The file stands alone
because the flow copies it into its results folder and reads its
``-period`` for synthesis.

Two more exceptions apply to the flow alone. The link inputs are cut from
``clk``, because they reach registers on ``clk`` only while ``test_mode``
selects ``clk`` for the link, and shift ignores them there. Before the tree
is built, ``out_clk`` gets a source latency of 6 ns, the delay of its
divider and its pad into 10 pF at the slow corner. Without it the ideal
``out_clk`` leaves out the pad that the data also passes, and placement
repair chases a 5.7 ns miss on the output link that the built tree does
not have. Once ``::clock_tree_built`` is set, the latency is propagated
instead.

Sign-off configuration
----------------------

The configuration adds to the specification's limits:

* the pad Liberty at each corner (``extra_lib``),
* the two SRAMs,
* the outside pin of every output pad under ``[[timing.macro_pin]]``,
  because the board's 10 pF lies above the pads' own 2.6 pF limit while
  their tables reach 30 pF,
* ``sg13g2_buf_4`` as the board driver of every input,
* the crossings: the FIFO pointers and the core reset into the link side
  as synchronizers, the FIFO words as qualified, ``fringe`` and ``sweep``
  as synchronizers, ``rst_n`` as a reset in ``func`` and ``mbist`` and as
  a bypass in ``shift``, the link inputs in ``shift``, and ``test_mode``
  and ``scan_en`` as static,
* the scan chains as inserted in the layout, with ``scan_en`` and
  ``test_mode`` held at 0 for the equivalence checks.

You run the constraint checks on a placed database with::

    signoff run signoff/kakamega_ifp.toml --early build/pd/results/ihp-sg13g2/kakamega_ifp/base/3_place.odb --out build/signoff/early

Items that are not met yet stand in ``signoff/pending``.
