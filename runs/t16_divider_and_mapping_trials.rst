Trials against the setup misses: a non-restoring divider and mapping at the slow corner
======================================================================================

Two changes aimed at the setup misses that trial t15b and run f15 showed on
the global routes were tried before run f15 had finished. Neither improved
timing, so neither is in the design; this record keeps both attempts.

Non-restoring divider (trial t16a)
----------------------------------

On trial t15b's global routes the calibrator's divider registers (quotient
and remainder of the six divider units) were among the worst endpoints. In
the restoring division the sign of the 49-bit trial difference, at the end of
the carry chain, selects each of the 48 remainder bits and the quotient bit.
The trial changed each unit to non-restoring division, where the held sign
of the remainder chooses whether the next step adds or subtracts the divisor;
the quotient bits are the same. The change, on top of commit 4ac7418:

.. code-block:: text

   -    assign trial = {remainder[u], quotient[u][15]} - {1'b0, unit_divisor[u]};
   +    assign trial = remainder[u][48] ? {remainder[u][47:0], quotient[u][15]} + {1'b0, unit_divisor[u]}
   +                                    : {remainder[u][47:0], quotient[u][15]} - {1'b0, unit_divisor[u]};
   ...
   -        if (!trial[48])
   -          remainder[u] <= trial[47:0];
   -        else
   -          remainder[u] <= {remainder[u][46:0], quotient[u][15]};
   -        quotient[u] <= {quotient[u][14:0], !trial[48]};
   +        remainder[u] <= trial;
   +        quotient[u]  <= {quotient[u][14:0], !trial[48]};

(with the remainder one bit wider). ``make test`` passed 16 of 16 bench items,
nine failed with the step forced to subtract, and ``make mutants`` gave the
same figures as the RTL without it (lines 99.45%, branches 98.56%, mutants
86.7% and 75%).

A full ``make signoff`` of it in a fresh clone (7 threads) was stopped after
placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f15 (restoring)
     - Trial t16a (non-restoring)
   * - Synthesized netlist, slow corner, ideal clocks, no wires: worst divider endpoint
     - not among the 12 worst (the worst register path -2.20 ns, ``cold_wdata[31]``)
     - -3.21 ns (``remainder``, unit 1, sign bit); the 14 worst endpoints all in the divider
   * - Placement, slow corner, worst slack
     - -0.052 ns (2 endpoints), ``remainder[2][8]``
     - -1.391 ns (60 endpoints), ``quotient[3][0]``

Synthesis builds the add-or-subtract as a slower carry chain than the
subtract alone, and placement repair did not recover it. The change was
dropped.

Mapping against the slow corner (trial t16b)
--------------------------------------------

The worst path on run f15's global routes runs from the calibrator's
``average_valid`` through the shift of the running average into a 33-bit add,
and the add comes out of synthesis as a chain of about 40 nand2 and nand3
gates rather than a prefix tree of logarithmic depth. ABC maps against
the typical library, where a gate is 1.35 to 1.5 times faster than at the slow
corner (sg13g2_nand2_1 0.365 against 0.492 ns in the middle of its table,
xnor2_1 0.343 against 0.517 ns), so a trial synthesized the same RTL with
``LIB_FILES`` set to the slow libraries. Each netlist was timed at the slow
corner with ideal clocks and no wires, with ABC's buffers kept.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Area (cells, pads and macros)
     - Worst register path
   * - typical library (the flow's)
     - 2,425,014 um2
     - -3.21 ns
   * - slow library
     - 2,494,513 um2 (+2.9%)
     - -4.74 ns

The slow library made the netlist larger and slower, so it was dropped. The
flow's ABC script (``ABC_AREA`` = 1) does not read the clock target:
synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 5150 and at 8474, and with 6800
and 8474 on the slow library, gave identical netlists.

What is left
------------

The misses on the global routes of run f15 are spread over the datapaths of
the butterfly, the calibrator's running averages, the FFT bank write data and
the resampler's lanes, each a long carry chain, at -0.4 to -0.6 ns. The repair
after the tree (0.3 ns of margin) and the resizing on the global routes leave
them; the ECO stage on the extracted routes is the remaining lever.
