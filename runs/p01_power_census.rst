Run p01: power census of release 1.2
====================================

Release 1.2 (commit 3cacb21) was signed off in run f21, the clean-checkout
``make signoff``, at 120.11 mW in the sustained workload at the typical
corner. Run p01 divides that power by group of cells, by unit, by clock tree
role and by load-enable group. It reads run f21's per-instance power table of
release 1.2, the pin activity that the power run used and the final database,
with the kit's typical standard cell Liberty file for cell kinds, cell logic and
pin capacitance. Nothing was built, timed or simulated again.

The census is made by ``scripts/power_census.py``. Its full tables stay in the
build folder. The enable groups of 8 or more flops are committed beside this
record as an excerpt table, whose header line names the script and run f21.

.. code-block:: sh

   S=<run f21>/build/signoff/eco1
   openroad -python -exit scripts/power_census.py --power $S/power/instances.tsv \
     --activity $S/activity/activity.tcl --odb $S/layout/final.odb --run f21 --out <census>/f21
   cp <census>/f21/enable_groups_8.tsv runs/p01_enable_groups.tsv

It ran in 21 s and ended in ``PASS``. A second run gave the same tables byte
for byte. Lines of its report:

.. code-block:: text

   power_census: 258373 instances, 120.106 mW
   power_census: every standard cell pin has activity
   power_census: clock network: 2780 cells on 1871 clock nets; 2780 by connectivity and name, 0 by connectivity only, 0 by name only
   power_census: every mux hold is found by logic too; 35479 holds keep Q to one toggle a loading cycle
   power_census: holds: 114 other flops by logic, 3808 other flops by none, 4633 enable-named flops by logic, 291 enable-named flops by mux, 65 enable-named flops by none
   power_census: PASS

The script stops with ``FAIL`` and status 1 when an input is missing or a line
does not parse, when the power table and the database differ in an instance or
its cell, when a standard cell pin has no activity, or when an instance fits no
group. Spoiled copies of the inputs in the build folder were run once each and
all failed as intended:

.. code-block:: text

   activity cut mid-line:    FAIL, bad/activity_cut.tcl line 149512 does not parse: 'set "::so::activity(_203311_.A0)" {55625.2 '
   activity cut at a line:   FAIL, bad/activity_lines.tcl ends without the loop that applies the activity (truncated?)
   no database:              FAIL, cannot read bad/missing.odb
   an extra instance:        FAIL, 1 instances of the power table are not in the database, such as ['u_core.u_ghost.cell']
   a text power figure:      FAIL, bad/instances_text.tsv line 5 does not parse: ...
   Liberty without nand2_1:  FAIL, 8425 instances cannot be classified, such as ['_102750_ (sg13g2_nand2_1, unknown)', ...

Power by group
--------------

The clock network is every cell that passes the clock on from the ``clk`` and
``in_clk`` pads. It was found by walking the nets from the pads through
buffers, inverters, muxes and the clock pins of the clock gates, and then
compared with the names that the clock scripts give. In run f21's database the
walk and the names agree on all 2,780 cells. The dummy loads sit on clock nets
and count here. Flops count as sequential, their clock pin power included. Tie
cells and antenna diodes count under fill, tap and other.

===================  ======  ===========  ============  ==========  ========  =======
Run f21              Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
===================  ======  ===========  ============  ==========  ========  =======
clock network        2780    29.684       14.277        0.003       43.964    36.60
sequential           8911    38.247       1.423         0.006       39.676    33.03
combinational        57508   3.228        5.930         0.008       9.166     7.63
SRAM macros          8       14.901       0.065         0.003       14.969    12.46
pads                 349     3.840        8.491         0.000       12.331    10.27
fill, tap and other  188817  0.000        0.000         0.001       0.001     0.00
all                  258373  89.900       30.185        0.020       120.106   100.00
===================  ======  ===========  ============  ==========  ========  =======

Power by unit
-------------

Synthesis flattened the logic, so only the flops, the SRAM macros and the tie
cells keep a unit name, and nearly all logic falls under top/unnamed. The last
column gives each unnamed logic cell to the unit of the nearest named cell
that it feeds, as an estimate of the units' logic power.

===============  ======  ========  =====  =======  ================
Run f21          Cells   Total mW  Flops  Flop mW  Unnamed logic mW
===============  ======  ========  =====  =======  ================
clock tree       2780    43.964    0      0.000    0.000
u_fft_engine     6535    13.599    3419   13.599   3.504
pad ring         349     12.331    0      0.000    0.000
top/unnamed      237630  9.220     11     0.054    0.004
u_resampler      2541    7.570     1321   7.570    4.150
u_ring           299     6.615     88     0.615    0.086
u_fringe_timer   1787    4.153     975    4.153    0.096
u_link_tx        1226    3.535     723    3.535    0.084
u_deglitch       1506    3.352     761    3.352    0.349
u_fftbank1       233     3.115     71     0.394    0.170
u_fftbank0       233     3.113     71     0.398    0.167
u_coef           299     2.473     88     0.439    0.037
u_sample_ring    588     1.252     307    1.252    0.045
u_packet_parser  417     1.038     216    1.038    0.034
u_cfg_regs       174     0.870     174    0.870    0.000
u_ifg1           299     0.826     88     0.411    0.026
u_ifg0           299     0.824     88     0.409    0.015
u_calhot         299     0.752     88     0.418    0.057
u_calcold        299     0.749     88     0.415    0.129
u_coef_port      150     0.388     77     0.388    0.014
u_link_rx        375     0.355     204    0.355    0.199
u_core_reset     3       0.010     2      0.010    0.000
u_link_reset     3       0.002     2      0.002    0.000
u_mbist          49      0.000     49     0.000    0.000
===============  ======  ========  =====  =======  ================

Units are named without the ``u_core.`` prefix. The largest pads in run f21
are ``u_pad_out_clk`` at 9.329 mW, ``u_pad_scan_out_0`` at 1.514 mW and
``u_pad_scan_out_3`` at 0.501 mW (all ``sg13g2_IOPadOut30mA``).

Clock tree by role and size
---------------------------

Roles come from the names that the clock trunk, tree builder and branch
balance steps give, and from the Liberty kind for the clock gates. The SRAM
clock buffers of this release are the trunk script's ``clk_sram_*``. No
``clkmem_*`` cell exists in the database. Sinks are flop and SRAM clock pins.
The load is the Liberty pin capacitance of the loads without wire. The 16 SRAM
clock pins have no capacitance in the standard cell file, so the SRAM buffers'
load is not given.

==================  =======  =====  ===========  ============  ========  =======  ======  =====  =======
Run f21             Cell     Cells  Internal mW  Switching mW  Total mW  Mean uW  Fanout  Sinks  Load fF
==================  =======  =====  ===========  ============  ========  =======  ======  =====  =======
trunk               buf_16   4      0.069        0.054         0.122     30.6     1.00    0.00   17.0
H-tree and taps     buf_16   11     0.191        0.220         0.412     37.4     2.91    0.00   25.2
clock gates         slgcp_1  6      0.017        0.012         0.029     4.8      1.00    0.00   17.0
gate copies         slgcp_1  2      0.006        0.004         0.010     5.2      1.00    0.00   17.0
clock mux           mux2_2   1      0.001        0.001         0.001     1.3      1.00    0.00   17.0
SRAM clock buffers  buf_4    8      0.034        0.016         0.050     6.2      2.00    2.00   n/a
leaf buffers        buf_16   1192   17.848       6.320         24.170    20.3     6.98    6.47   22.7
ECO leaf buffers    buf_16   19     0.323        0.153         0.477     25.1     7.89    7.89   23.2
leaf splits         buf_8    21     0.181        0.111         0.293     13.9     1.90    0.52   25.1
fanout splits       buf_16   22     0.256        0.440         0.697     31.7     8.00    0.00   136.4
branch buffers      buf_16   517    7.003        6.869         13.872    26.8     5.60    2.01   62.8
balancing pads      buf_4    66     0.280        0.076         0.356     5.4      1.00    0.00   4.2
dummy loads         buf_16   161    2.351        0.000         2.351     14.6     0.00    0.00   0.0
dummy loads         buf_8    108    0.781        0.000         0.781     7.2      0.00    0.00   0.0
dummy loads         inv_4    126    0.120        0.000         0.120     0.9      0.00    0.00   0.0
dummy loads         inv_1    344    0.095        0.000         0.095     0.3      0.00    0.00   0.0
dummy loads         inv_2    151    0.078        0.000         0.078     0.5      0.00    0.00   0.0
dummy loads         inv_8    17     0.035        0.000         0.035     2.0      0.00    0.00   0.0
dummy loads         inv_16   3      0.014        0.000         0.014     4.6      0.00    0.00   0.0
dummy loads         buf_1    1      0.001        0.000         0.001     0.9      0.00    0.00   0.0
==================  =======  =====  ===========  ============  ========  =======  ======  =====  =======

Fanout, sinks and load are means a cell.

Flop clock power
----------------

Each flop's clock rate is read from the activity of its clock pin. Idle flops
are those whose D and Q do not toggle, so their internal power is the clock's
alone. The leaf share is the power of the flop's clock driver, divided among
its loads by pin capacitance.

=========  =====  ================  ==========  =====================  ==================
Run f21    Flops  Mean internal uW  Idle flops  Idle mean internal uW  Mean leaf share uW
=========  =====  ================  ==========  =====================  ==================
118.007    4992   4.6               875         5.1                    3.0
89.662     772    5.7               0           n/a                    2.5
81.328     2927   3.6               195         3.5                    2.1
25.000     171    1.0               0           n/a                    0.8
0.000      49     0.0               49          0.0                    0.0
=========  =====  ================  ==========  =====================  ==================

The first column is the clock in MHz. The 81.328 MHz flops are the FFT
engine's on its gated datapath clock and the 89.662 MHz flops are the
resampler's on its lane clocks. The 25 MHz flops run on ``in_clk`` (169 in the
link receiver, 2 in its reset), and the 49 flops without a clock are the memory
BIST's.

Load-enable groups
------------------

A flop is held when its D input (D, not SCD, on the scan flops) equals its Q
whenever one net stands at one level. The script first looks for a
``sg13g2_mux2_*`` with the flop's Q on A0 or A1, through buffers on either side.
Synthesis left such a mux ahead of 291 flops only. In the others it merged the
hold into the gates ahead of D, so for every flop the script also builds the
truth table of the logic ahead of D, up to 18 free inputs and 12 levels deep,
and keeps each net at which D equals Q. A hold found this way holds for any
value of the free inputs, so the search can miss a hold but cannot make one up.
Select nets are followed back through buffers and inverters to their source.
Within each register word the enable that saves most over the bits it covers
is taken first, and flops on the same source net and level form one group.

The load share is the share of time that the source net stands at its loading
level in run f21's activity (the duty of S when Q is on A0). The expected
saving is flops times the not-load share times 6.0 uW, less 2.6 uW times the
not-load share and 4.3 uW times the load share for the gate itself. Every mux
hold was also found by the logic search, and each of the 35,479 holds found
lets Q toggle at most once for each clock cycle in which its enable loads.

Of the 4,698 enable-named flops with no hold mux, D is driven by
``sg13g2_o21ai_1`` in 3,075, ``sg13g2_a21oi_1`` in 898, ``sg13g2_a22oi_1`` in 256
and 15 other cells in 469. The logic search found the hold of all but 65 of
them (24 behind ``sg13g2_a21oi_1``, 21 behind ``sg13g2_o21ai_1``, 9 behind
``sg13g2_a21o_1`` and 11 behind others). It also found a hold in 114 flops
without an enable suffix, which join the groups.

===============  =====  ============  ======  ========  =======  ======  ==========  ==========  ================  =============
Run f21          Flops  Enable-named  By mux  By logic  No hold  Groups  Groups 8+   Flops 8+    Positive saving   Of which 8+
===============  =====  ============  ======  ========  =======  ======  ==========  ==========  ================  =============
u_fft_engine     3419   1430          112     1311      26       105     34          1308        8013.0 uW         7631.7 uW
u_fringe_timer   975    811           1       817       23       125     51          652         4251.9 uW         3593.6 uW
u_link_tx        723    698           0       699       4        31      20          675         4006.6 uW         3902.5 uW
u_deglitch       761    546           164     379       3        13      11          540         2995.1 uW         2986.4 uW
u_resampler      1321   543           12      559       3        27      14          532         2503.1 uW         2483.2 uW
u_sample_ring    307    301           0       301       2        24      6           281         1612.9 uW         1589.9 uW
u_packet_parser  216    204           0       208       2        8       6           201         1177.7 uW         1147.2 uW
u_link_rx        204    185           0       185       0        12      9           178         901.8 uW          895.9 uW
u_cfg_regs       174    159           0       166       0        10      7           155         970.0 uW          911.8 uW
u_coef_port      77     75            1       72        2        2       2           73          418.5 uW          418.5 uW
u_mbist          49     37            1       39        0        12      2           24          195.2 uW          138.8 uW
top/unnamed      11     0             0       11        0        4       1           8           61.1 uW           45.3 uW
all              8911   4989          291     4747      65       373     163         4627        27106.9 uW        25744.6 uW
===============  =====  ============  ======  ========  =======  ======  ==========  ==========  ================  =============

"No hold" counts enable-named flops without a hold found. The SRAM wrapper
and reset units have no enable flops and are left out. The 30 groups that
save most in run f21 are these (not-load share is 1 minus the load share):

====  ===============  =============================================  =====  ================  =====  ========  ======  ========  =====
Rank  Unit             Registers                                      Flops  Select net        Loads  Not-load  Saving  Internal  Leaf
                                                                                               at     share     uW      uW        uW
====  ===============  =============================================  =====  ================  =====  ========  ======  ========  =====
1     u_link_tx        status_entry                                   186    _009405_          0      1.0000    1113.4  949.0     563.1
2     u_link_tx        status_entry                                   186    _082102_          0      1.0000    1113.4  951.1     564.2
3     u_deglitch       input_held, out_time, time_old (+1)            96     _076290_          1      0.9497    544.3   384.9     283.4
4     u_packet_parser  coef_write_data, coef_write_addr               73     _079440_          1      0.9975    434.3   367.2     213.8
5     u_cfg_regs       threshold, view                                66     u_core.reg_write  1      1.0000    393.4   336.0     197.1
6     u_coef_port      coef_wdata                                     64     _070856_          1      0.9975    380.4   322.8     187.1
7     u_fft_engine     twiddle_word                                   64     _090924_          0      0.9921    378.4   177.7     132.2
8     u_fft_engine     twiddle_word                                   64     _091117_          0      0.9921    378.4   177.4     134.5
9     u_fft_engine     twiddle_word                                   64     _091375_          0      0.9921    378.4   177.4     137.7
10    u_fft_engine     twiddle_word                                   64     _091567_          0      0.9921    378.4   177.5     136.9
11    u_fft_engine     twiddle_word                                   64     _084656_          0      0.9921    378.4   177.2     132.5
12    u_fft_engine     twiddle_word                                   64     _090436_          0      0.9921    378.4   177.2     133.5
13    u_sample_ring    buffer                                         64     _011915_          0      0.9874    376.5   252.8     188.6
14    u_sample_ring    buffer                                         64     _010744_          0      0.9873    376.5   254.3     187.7
15    u_sample_ring    buffer                                         64     _011661_          0      0.9873    376.5   252.9     188.1
16    u_resampler      recent                                         64     _007505_          0      0.9842    375.3   251.9     191.6
17    u_resampler      recent                                         64     _007696_          0      0.9842    375.3   252.4     191.2
18    u_resampler      recent                                         64     _007887_          0      0.9842    375.3   252.2     188.9
19    u_resampler      recent                                         64     _097674_          0      0.9842    375.3   252.4     191.4
20    u_deglitch       curve_old, sample_old, sample_older (+1)       65     _089166_          1      0.9497    367.7   263.9     189.9
21    u_deglitch       curve_old, sample_old, sample_older (+1)       65     _089102_          0      0.9497    367.7   264.2     189.7
22    u_deglitch       curve_old, sample_old, sample_older (+1)       65     _089231_          0      0.9497    367.7   263.9     190.8
23    u_deglitch       curve_old, sample_old, sample_older (+1)       65     _089292_          0      0.9497    367.7   263.9     189.8
24    u_fft_engine     u_calibrator.remainder, u_calibrator.quotient  63     _093721_          0      0.9775    366.9   204.1     133.5
25    u_fft_engine     u_calibrator.remainder, u_calibrator.quotient  63     _094486_          0      0.9775    366.9   204.6     135.1
26    u_sample_ring    ring_wdata                                     64     _075505_          1      0.9497    362.0   259.6     187.7
27    u_fft_engine     u_calibrator.remainder, u_calibrator.quotient  62     _012350_          0      0.9777    361.1   201.1     129.1
28    u_fft_engine     u_calibrator.remainder, u_calibrator.quotient  62     _095979_          0      0.9777    361.0   202.8     128.8
29    u_fft_engine     u_calibrator.remainder, u_calibrator.quotient  61     _096717_          0      0.9777    355.2   197.5     130.2
30    u_fft_engine     u_calibrator.remainder, u_calibrator.quotient  61     _095246_          0      0.9775    355.1   195.7     129.9
====  ===============  =============================================  =====  ================  =====  ========  ======  ========  =====

Internal is the measured internal power of the group's flops and Leaf is
their share of the leaf drivers, both in run f21.

Figures for power recovery
--------------------------

In run f21 the clock network takes 43.964 mW (36.60%) of 120.106 mW and the
flops 39.676 mW (33.03%). The SRAM macros take 14.969 mW, the pads 12.331 mW
and the logic 9.166 mW. Of the pads, ``u_pad_out_clk`` alone takes 9.329 mW,
and the scan output pads 0 and 3 take 1.514 mW and 0.501 mW in function mode.

The 1,211 ``buf_16`` leaf buffers (1,192 from the tree builder, 19 from ECO 1)
take 24.646 mW. A tree-builder leaf takes 20.3 uW, of which its own internal
power is most (17.848 of 24.170 mW in all), while it drives 6.47 sinks with
22.7 fF of pin load on average. The 517 branch buffers take 13.872 mW. The 911
dummy loads take 3.475 mW, of which the 161 ``buf_16`` ones take 2.351 mW
while driving nothing.

Clock gating has 4,627 flops in 163 groups of 8 or more flops, with a positive
saving of 25,744.6 uW by the estimate of 6.0 uW a flop in run f21. Of these
groups, 48 save over 100 uW each (3,004 flops, 16,864.9 uW), 113 save 10 to
100 uW (1,605 flops, 8,860.8 uW) and 2 save under 10 uW (18 flops, 18.9 uW).
No group of 8 or more flops saves 0 uW or less. All 373 groups together save
27,106.9 uW. Three limits bear on these figures:

* The two ``status_entry`` groups of ``u_link_tx`` (372 flops) never load in
  run f21's workload, so their saving rests on that workload alone.
* The full-rate flops of run f21 measure 5.1 uW of idle internal power and
  3.0 uW of leaf share, against the 6.0 uW a flop of the estimate. The FFT
  engine's 2,927 flops on its gated datapath clock measure 3.5 uW and 2.1 uW,
  and the 171 flops on ``in_clk`` 1.0 uW and 0.8 uW, so the estimate
  overstates their groups (the ``twiddle_word`` groups take 177.2 to 177.7 uW
  of internal power for 64 flops).
* A leaf share is only saved where the gate stops the whole leaf, as the
  flow's gate copies at the taps do.

Plan for release 2.0
--------------------

The census gives two causes, and release 2.0 takes both:

* The clock tree is sized for its loads in the flow: leaves on
  ``sg13g2_buf_4``, branches on ``sg13g2_buf_8``, dummy loads from the same
  list, and ``sg13g2_buf_16`` only on the trunk, the H-tree and the taps. On
  release 1.1's placement the clock network falls from 45.849 mW to
  22.912 mW at the typical corner (run c01).
* Load-enable groups of 8 or more flops with a clearly positive saving get a
  clock gate each in the RTL, except the registers that the specification
  keeps on the ungated tree (section Clock gating). The RTL has 111 new gates
  over 3,882 flops, 1,228 of them already behind the FFT engine's datapath
  gate. By this census's estimate of 6.0 uW a flop their groups save
  21.9 mW. With the flops' measured idle power and the smaller leaf share of
  a ``sg13g2_buf_4`` leaf (about 1.5 uW a flop instead of 3.0 uW), and the
  datapath gate's 31% of closed cycles taken off the flops behind it, the
  saving is about 15 to 19 mW.

Together they give an expected total of about 80 mW against the goal of
100 mW, before any change of the combinational logic that the removed hold
multiplexers bring. The expected figures are estimates from this census and
run c01, and only the sign-off power run of the release decides.

Not checked
-----------

The load capacitance counts no wire, and the SRAM clock buffers' load is not
given. The hold search misses holds that need more than 18 free inputs or 12
levels, or two nets at once (65 enable-named flops have none). Two source nets
of equal logic from separate gates form two groups, and no search for such
pairs was made. The unnamed logic is given to units by its nearest named load
only. Release 1.1 was not censused, and the power itself was not computed
again.
