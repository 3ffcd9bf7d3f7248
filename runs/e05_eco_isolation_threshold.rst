ECO stage with small off-path buffers and a 0.3 ns stage threshold, on run f16's routes
======================================================================================

Run e05 runs the ECO stage again on run f16's router output
(``5_3_fillcell.odb`` of the clone of run f16, the stage's input) with two
changes to ``flow/eco_isolate.tcl`` and ``flow/eco.mk``, then the final stage
and sign-off's parasitics, slack, electrical and clocks checks, 7 threads,
while run f16's own sign-off ran (``runs/f16_clean_signoff.rst``). It is a
trial of one stage, not a full run: the GDS, the views and the other checks
were not made from it.

Diagnosis on run f16
--------------------

Run f16's sign-off missed setup by 0.131 ns on one endpoint,
``u_butterfly.group[2][62]``. On the routed database before the ECO stage
the same path read -0.037 ns; the stage made it 0.094 ns slower. Read on the
stage's input and on its result (slow corner):

.. code-block:: text

                                   before the ECO stage       after it (run f16)
   _138927_/Y (sg13g2_xnor2_1)    3 loads, 29 fF, 0.439 ns   2 loads, 37 fF, 0.508 ns
   _138933_/Y (sg13g2_nand2_2)    1 load (inv_16), 0.382 ns  0.413 ns
   _157530_/X (sg13g2_xor2_1)     1 load, 26 fF, 0.384 ns    24 fF, 0.369 ns
   clock at launch / capture       2.767 / 2.491 ns           2.775 / 2.496 ns

The isolation buffer that took two loads off the xnor's net was a
``sg13g2_buf_8``, whose input is 8.0 fF (``sg13g2_buf_4``: 3.5 fF), and with
the net routed again the xnor's load rose from 29 to 37 fF. Two stages of
0.38 ns on the same path stayed under the 0.4 ns threshold. The slew miss of
run f16 (a ``sg13g2_nand3_1`` net at 2.738 ns) read 2.097 ns on the stage's
input, under the limit and under the stage's margin, and rose with the
reroute.

Changes
-------

* Loads taken off a path go to ``ECO_ISOLATE_OFFPATH_BUFFER``
  (``sg13g2_buf_4``); a stage's one load still gets ``ECO_ISOLATE_BUFFER``
  (``sg13g2_buf_8``), which drives the long wire.
* ``ECO_ISOLATE_STAGE`` 0.3 ns in place of 0.4 ns.

.. code-block:: text

   eco: before 5 setup and 0 hold misses, 27 slew and 25 capacitance misses
   eco: 7 endpoints under 0.05 ns, 14 stages over 0.3 ns
   eco: buffer eco_isolate_10 (sg13g2_buf_4) takes 2 loads off the path of _138927_/Y (0.442 ns stage)
   eco: buffer eco_isolate_11 (sg13g2_buf_8) takes its one load of _138933_/Y (0.381 ns stage)
   eco: buffer eco_isolate_13 (sg13g2_buf_8) takes its one load of _157530_/X (0.386 ns stage)
   eco: 14 isolating buffers inserted
   eco: 40 cells added or resized
   eco: after 1 setup and 0 hold misses, 25 slew and 25 capacitance misses

The stage took 57 minutes (18:20 to 19:17) and the router ended without a
fault.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.019391 ns (at least 0), u_core.u_fft_engine.u_butterfly.single[2][5]$_DFF_P_/Q
              to u_core.u_fft_engine.u_butterfly.group[2][61]$_DFF_P_/D; 1 of 18660 endpoints miss, by 0.01939 ns in all
   PASS  clocks       21 of 21 items passed
   figures: period_ns=8.474 setup_slack_ns=-0.019391 hold_slack_ns=0.041258

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f16 (ECO of commit 860415e)
     - Run e05 (this trial)
   * - Setup, slow
     - -0.131 ns, 1 endpoint (``group[2][62]``)
     - -0.019 ns, 1 endpoint (``group[2][61]``)
   * - Slew
     - 2 pins over
     - none over
   * - Hold
     - met, +0.044 ns
     - met, +0.041 ns
   * - Clocks
     - pass
     - pass

What is left is one partial-product sum of the butterfly's multiplier whose
capture clock arrives 0.28 ns before its launch clock. Its path on run e05's
database runs through ``eco_isolate_10``, the ``sg13g2_buf_4`` that took two
loads of ``_138927_/Y`` off the path of ``group[2][62]``; one of those loads
is on the path of ``group[2][61]``, and the buffer put 0.336 ns on it:

.. code-block:: text

     2    0.031    0.431    0.453    5.430 ^ _138927_/Y (sg13g2_xnor2_1)
     2    0.029    0.085    0.336    5.767 ^ eco_isolate_1019926/X (sg13g2_buf_4)
     2    0.011    0.130    0.155    5.921 v _138931_/Y (sg13g2_nand2_1)

Commit 6812777 therefore keeps on the driver every load whose slack is less
than 0.4 ns above the margin (``ECO_ISOLATE_OFFPATH_SLACK``), and leaves a
stage alone when all its other loads are such. Read on run f16's routes
before the stage, it then inserts 12 buffers in place of 14: it keeps one of
``_138927_``'s loads and four of ``_155556_``'s on their drivers, and leaves
``_138921_`` and ``_139392_`` alone. Both changes are in the flow after run
f16, and no full run had used them when this record was written.
