# Kakamega-IFP

Kakamega-IFP is a four-detector interferogram processor for a spaceborne
infrared sounder. It takes four detector streams and a laser fringe reference
on one input link, patches spikes, resamples each detector at the fringe zero
crossings with a 16-phase, 48-tap kernel in four MAC lanes, transforms each
512-point interferogram with a radix-2 FFT, and sends out calibrated spectra of
128 bins against running hot and cold blackbody averages. It is one flat chip
in IHP SG13G2 with a 74-pad ring, clocked at 118 MHz, with eight SRAMs and
memory BIST.

![Routed chip](runs/kakamega_ifp_layout.png)

The routed chip of release 2.0 (run f26), 2844 x 2852 um. Its IR drop maps
in the power-virus window are `runs/ir_VDD.png` and `runs/ir_VSS.png`. The
clock trunk, H-tree and taps of run f22's database are drawn in
`runs/f22_clock_tree.png`; run f23's tree was not drawn. Release
1.1's clock tree (run f18) is in `runs/f18_clock_tree.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and flow in `doc/floorplan.rst`, the
constraints in `doc/constraints.rst`, the tests in `doc/verification.rst` and
the design review in `doc/design_review.rst`. What a board designer and a chip
integrator need, with the hand-off views, is in `doc/integration.rst`.

## Status

**Release 2.0 is run f26's layout, not signed off: `SIGNOFF OPEN
kakamega_ifp: 27 passed; open: goals`.** Run f26 (`runs/f26_sram_diodes.rst`)
laid release 2.0 out again for two kinds of layout fault in run f25's GDS
that sign-off does not show (known issues below). The flow keeps VDD and VSS
5.5 um apart on TopMetal2 (`flow/pdn.tcl`), puts antenna diodes at the SRAMs
(`flow/macro_diodes.tcl`, `flow/diode_rehome.tcl`), and the touch-up stage
now repairs the setup and hold misses that the ECO stage's route leaves, on
the extraction after that route (`flow/touchup.tcl`). Two own checks measure
the GDS for both faults (`make antenna-strict`, `make tm2-wide-space`).

The only open sign-off item is power in the power-virus window of the
workload (690 to 876 us): **100.35 mW against the goal of at most 100 mW,
listed in `signoff/pending`**. Setup is met at every corner and mode
(+0.087 ns, slow) and hold too (+0.056 ns). DRC, LVS, antennas and every
other check pass, and `record` wrote the figures to `runs/signoff.csv`.
Every own check passes, among them the two layout checks on the final GDS
with seal ring and fill (no antenna marker under the strict count, no
TopMetal2 space marker) and the weak-driver check, and the twelve views
read back; `make signoff RECORD=1` ended with status 0.

Run f26 is a fresh clone of main with an empty home folder, made at 776b626
and pulled forward before each stage whose inputs changed: synthesis at
776b626, the floorplan to the route stage at fd250df, the ECO stage at
d593d6f, the touch-up stage at f140019, then `make signoff RECORD=1`
(final, GDS, views, sign-off, own checks, views read back). The commits
after f140019 change only documents, records and one comment in
`flow/touchup.tcl`. Pulled to bb1be84, whose flow is the current one, the
clone ran `make signoff RECORD=1` again on 6 threads: the comment's change
reran the touch-up stage and everything after it, and the final database
came out byte for byte the same, with the same sign-off figures, every own
check passing and make ending with status 0. No build from the RTL at the
current commit was run. The stages before the ECO stage ran at fd250df, and
none of their inputs has changed since.

### Known issues

Faults that the sign-off command does not show, by their sign-off names:

- `kakamega_ifp:drc:rule/TM2.bR` (the kit's recommended rule: 5.0 um beside
  a TopMetal2 line wider than 5.0 um over a run of more than 50 um): 30
  markers on run f25's GDS (commit 776b626), at every pair of 10 um supply
  straps and both core ring sides. **Fixed in run f26**: VDD and VSS are
  5.5 um apart on TopMetal2 (fcb3356). `make tm2-wide-space` finds the 30
  markers on run f26's floorplan with 776b626's grid, and none on run f26's
  final GDS (3,929 TopMetal2 shapes, seal ring and fill in). The kit's own
  deck for the rule marks nothing in this KLayout, even on two 10 um lines
  4 um apart, so the check uses a deck of its own
  (`scripts/tm2_wide_space.drc`).
- antenna ratios with the SRAMs' own metal and gates, a driver or diode
  counted only from the metal that joins it: on run f25's GDS three SRAM
  address inputs, `u_core.u_calcold.u_macro/A_ADDR[6]` (242 on Metal2),
  `u_core.u_ring.u_macro/A_ADDR[4]` (231 on Metal4) and
  `u_core.u_calhot.u_macro/A_ADDR[7]` (229 on Metal2), against 200. These
  three figures come from a measurement of 776b626's GDS that was not run
  here. **Fixed in run f26**: `make antenna-strict` (the kit's antenna deck
  with the strict count, 31 rules) finds no marker over 200 on run f26's
  final GDS, SRAM inputs, SRAM-driven gates and every other gate included.
  On the stopped databases of run f26's earlier ECO stages it had found a
  flop input driven by an SRAM at 201.3, and two hold delay cells at 201.3
  and 202.7 (`runs/f26_sram_diodes.rst`). 94 SRAM pins, 91 of them tied mask
  inputs, still have no diode or tie cell within 25 um (open list below);
  the strict count finds none of them over the ratio.

Release 2.0's earlier layout, run f25 (commit dab2ed2,
`runs/f25_setup_repair.rst`), was declared before these faults were known:
`SIGNOFF OPEN kakamega_ifp: 27 passed; open: goals` with power 100.51 mW,
setup +0.102 ns and hold +0.0006 ns, and both faults above in its GDS.

What release 2.0 changes:

- ECO 1's change is in the sources (`rtl/`), with release 1.2's bench, cases
  and model in `tb/`, `tests/cases/` and `model/`.
- The power census of release 1.2 (`runs/p01_power_census.rst`): the clock
  network took 43.96 mW of 120.11 mW, 40.87 mW of it in `sg13g2_buf_16`
  leaves, branches and dummy loads, and 163 load-enable groups of 8 or more
  flops were found with their share of idle cycles.
- The clock tree sized for its loads (`flow/cts.mk`): the tree builder had
  inferred `sg13g2_buf_16` for every level. With `sg13g2_buf_4` leaves and
  `sg13g2_buf_8` branches the clock network fell from 45.85 to 22.91 mW on
  release 1.1's placement (`runs/c01_clock_tree_sizing.rst`).
- Clock gating in the RTL: 116 new gates over 4,202 flops, 122 in all
  (specification, section Clock gating; interface guide, section Clock
  gates). Gates of fewer than 40 registers hang on one branch a quarter of
  the core (`runs/g01_gated_clock_tree.rst`).
- The added run `test=missing_words` (`tests/gen_extra_cases.py`), an extra
  bench, since the design check allows the bench twelve runs: mutants are 26
  of 30 with it and 25 of 30 without it, which is what `signoff run
  --release` counts.
- The sample ring's write buffer holds eight instants, and the resampler
  starts a crossing only while at most two wait, so instants of two or three
  words at the full link rate lose nothing (specification, section Sample
  ring). The added run `test=short_instants` sends such instants and checks
  the scene spectra word for word; it fails on the earlier buffer of three.
  `make netlist-cases` runs the extra cases on the final netlist, which
  sign-off does not.
- Power, IR drop, the IR maps and the own check of the clock cells and
  timestamp flops take the activity of the power-virus window of
  `test=workload`, 690 to 876 us (verification guide, section Power virus);
  `make power-whole-run` gives the whole run's power beside it.

Open in release 2.0 (run f26):
- power in the power-virus window, 100.35 mW against at most 100 mW
  (listed in `signoff/pending`);
- 94 SRAM pins, 91 of them tied mask inputs (`A_BM`, `A_BIST_BM`), have no
  diode or tie cell within 25 um: their tie cells are placed with the
  logic, and the ECO stage's diodes for them were legalized farther away;
  `make antenna-strict` is the measure of whether that matters (above);
- the touch-up stage joins diodes only on the nets that it changes: joining
  every unprotected pin there (370 changed nets in a trial) left
  `eco/route_changed.py` with two shorts at an SRAM pin;
- the ECO stage's repair still reads the nets it creates without wires, so
  its route moves their slack by up to 0.25 ns, which the touch-up stage
  then repairs;
- `flow/touchup.tcl` repeats code of `flow/diode_rehome.tcl` (the search
  for free diodes) and of `flow/eco.tcl` (each net's pin list), and its
  antenna and repair steps share their legalization lines. Merging them
  would change the ECO stage's hashed inputs, and with them run f26's
  stages, so it was left out;
- the route stage's antenna rounds did not converge on TopMetal1 in run f23
  and are left to the ECO stage; where the faults lay was not found;
- the power census's enable-group search stops with a FAIL on run f26's
  database (18 holds that let Q toggle more often than its enable loads);
  its group table is written before that search;
- the kit's extra DRC rules were not run on release 2.0's GDS;
- a whole `make signoff` from a fresh clone at the current commit was not
  run.

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test; the changes since are listed in the specification (section
Size).

**Release 1.1: commit `2b5e71c`, run f18. Signed off: `SIGNOFF PASS
kakamega_ifp: 28 passed`**, and every own check passes. Run f18
(`runs/f18_clean_signoff.rst`) is `make signoff RECORD=1` in a fresh clone
with an empty home folder; the clone was made at commit 8a86119 and ran the
flow to the route stage, was pulled to 735ef2e once that had ended, and make
went on from the ECO stage, since no input of an earlier stage differs
between the commits; during the final stage it was pulled to 2b5e71c, which
changes only `signoff/pending` and a guide. The figures below and in
`signoff/pending` come from run f18 unless a row names another run. The
flow change since release 1.0 is in the ECO stage (commits 256ed98, 6812777
and df1879c): smaller off-path isolation buffers, loads near the margin
kept on their driver, and a buffer on every net over 80% of its slew limit
before the stage's reroute (trials e05 and e06). Runs f19 (a fresh clone) and f20 (a new
machine) rebuilt release 1.1 with run f18's recorded figures and `SIGNOFF
PASS` (`runs/f19_release_rebuild.rst`, `runs/f20_release_rebuild.rst`).

**Release 1.2 (ECO 1, configuration read-back): declared on run f21,
commit 156c12a (the own checks' run name fixed in 2d88525). Signed off:
`SIGNOFF PASS kakamega_ifp_eco1: 30 passed`**, and every own check passes.
Run f21 (`runs/f21_clean_signoff.rst`) is `make signoff` in a fresh clone
with an empty home folder: it built release 1.1 from its sources
(`SIGNOFF PASS kakamega_ifp: 29 passed`, record 17 of 17, every stage
database equal to run f20's), then ran ECO 1 on that database and signed
off release 1.2 (record 17 of 17 against run e11's figures, every ECO
stage database equal to run e11's). The clone was made at f1e0284 and
pulled forward during the run before each step that reads a changed file,
as its record lists. One miss is listed there: release 1.2's IR map step
stopped on an unquoted run name after the IR check had passed, so `make
signoff` ended with status 2; with the fix (2d88525) its own checks ran
again in the clone and pass, but the whole `make signoff` was not run
again. Run e11 (`runs/e11_eco1_run.rst`) is the ECO run record (cells
added, removed, moved and resized, nets routed again, slack before and
after, chain lengths, the clock leaves touched); it closed run e10's setup
and antenna misses (design review rows E11 and E12). The ECO flow is
`eco/` and `make -o build/pd/stamps/base/final.done signoff-eco1` in commit 3cacb21; runs
e08 to e10 are the earlier rounds and run e07 the route trial on release
1.1's database.

**Release 1.0: commit `860415e`, run f16. It is not signed off**
(`runs/f16_clean_signoff.rst`): `SIGNOFF FAIL` with setup -0.131 ns on one
butterfly endpoint and slew on one `sg13g2_nand3_1` net (2.738 ns against
2.507 ns), both made by its ECO stage, and eight checks failing only on
stale pending rows. Its figures, view read-back and BIST record
(`runs/b02_bist_release_netlist.rst`) are in its records, and its clock tree
picture in `runs/f16_clock_tree.png`; the layout and IR pictures in `runs/`
are now run f18's. The kit's extra DRC
rules pass on its GDS (run d01, `runs/d01_extra_rules_release.rst`).

Closed for release 1.1, with the run that shows it:
- the specification, interface, design review (with rows R4, R5 and the
  review of the changed plan, P1 to P5), verification, floorplan, constraints
  and integration guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of
  16 items (12 runs, the adjacent-bit bridge of R4 among them), with coverage
  and mutants above their bars (f18 sign-off);
- outline and utilization: die 2844 x 2852 um (8.11 mm2, goal 8.12 mm2),
  utilization 52.94% against 53% within 2 points (f18, `make utilization`);
- the clock tree: insertion 2.630 ns and skew 0.368 ns from the pad at the
  slow corner against 3.5 and 0.6 ns (f18, `make clock-tree`), and
  sign-off's clocks check, clock-pin slew included (f18);
- setup at every corner and mode (worst +0.059 ns, slow), hold (worst
  +0.045 ns, fast) and output setup to the link's pads (+0.375 ns, slow) (f18
  sign-off);
- slew, capacitance and fanout at every corner (f18 sign-off `electrical`);
- R4: the two-pass March test fails an SRAM with two bridged bits on RTL
  (f18 sign-off, `bench`) and on the final netlist (f18, `gatesim`;
  `runs/b03_bist_f18_netlist.rst`);
- R5: the link capture paths in the shift mode with `scan_en` free meet setup
  and hold at the slow and fast corners (worst hold +0.155 ns, fast; f18,
  `make link-capture`);
- scan: four chains of 2188 flops shift zeros, ones and random data on the
  final netlist (f18, `make scan-shift`); the control outputs are known after
  reset (f18, `make reset-x`);
- IR: 0.959% on VDD and 0.809% on VSS at the workload power (1.199% and
  1.011% at 1.25 times), 1.199% at the worst clock cell and 1.195% at the
  worst timestamp flop at 1.25 times against 1.5% (f18 sign-off `ir` and
  `make ir-clock`; maps `runs/ir_VDD.png`, `runs/ir_VSS.png`);
- every sign-off check on run f18: design, bench, size, placement,
  structure, antenna, grid, coverage, crossings, equiv, macros, parasitics,
  electrical, slack, corners, exceptions, clocks, constrained, sdc, gatesim,
  power, routing, mutants, ir, rtl, lvs, drc (main and density rules) and
  goals pass; lock, frozen, rebuilt, levels, faults and record have nothing
  to judge in the clone (`signoff lock` passes in the repository);
- the hand-off views of the final database: GDS, abstract LEF, netlist, SDC
  of each mode, SPEF and Liberty at each corner, each Liberty model written
  in a session of its own corner, all twelve read back as a user would and
  the Liberty models meeting the port budgets (f18, `make views-check`);
- the kit's extra DRC rules on the release 1.0 GDS (run d01) and on run
  f18's GDS (`make drc-extra`'s commands in f18's clone, 2 h 40 min on 3 threads):
  863 rules, no marker counted.

Open in releases 1.1 and 1.2:
- Known weakness of the ECO stage: a diode that cannot be legalized near its
  pin protects nothing, and the stage makes no room for one (run f17); run
  f18's diodes found room.
- Release 1.2: the whole `make signoff` was not run again after the fix of
  its IR map step (commit 2d88525); run f21's own checks of release 1.2
  were run again with it in the same clone.
- Release 1.2 keeps the release hold buffer `hold19225` driving nothing
  (design review E10); no check fails on it.
- Release 1.2's hold margin is +0.018 ns at the fast corner (release 1.1:
  +0.045 ns); its setup margin is +0.065 ns at the slow corner.

## Targets and results

Release 2.0, run f26 (flow at commit f140019; `runs/f26_sram_diodes.rst`):

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Power, power-virus window of `test=workload` (690 to 876 us) | at most 100 mW | **100.35 mW, missed** (clock network 18.98, flops 31.68, logic 12.63, SRAMs 20.37, pads 16.69 mW) | f26 sign-off (`power`, `goals`); groups by `scripts/power_census.py` |
| Power over the whole `test=workload` run | | 80.40 mW | f26 `make power-whole-run` |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0 | f26 sign-off (`bench`) |
| Line / branch coverage | 90% / 90% | 99.50% / 98.58% | f26 sign-off |
| Mutants all / control | 85% / 70% | 86.7% / 75% | f26 sign-off |
| Die outline | at most 8.12 mm2 | 2844 x 2852 um, 8.11 mm2 | f26 |
| Core utilization | 53% within 2 points | 52.22% final | f26 (`make utilization`) |
| Setup / hold after routing, every mode | met | +0.087 ns (slow) / +0.056 ns | f26 sign-off (`slack`) |
| Drivers too weak for their load | no signal net over 0.85 ns at the slow corner | none | f26 (`make weak-drivers`) |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 3.121 ns / 0.498 ns | f26 (`make clock-tree`) |
| Static IR drop per rail, power-virus window | at most 1.6% (sign-off limit) | 0.746% (VDD), 0.638% (VSS); maps `runs/ir_VDD.png`, `runs/ir_VSS.png` | f26 sign-off (`ir`) |
| IR at clock cells and timestamp flops, 1.25 times | 1.5% | 0.933% worst (clock cell; timestamp flops 0.909%) | f26 (`make ir-clock`) |
| Scan | four chains within one flop | 2,309, 2,308, 2,308, 2,308 flops shift | f26 (`make scan-shift`) |
| Extra cases on the final netlist | pass | `missing_words` and `short_instants` pass | f26 (`make netlist-cases`) |
| LVS / DRC / antennas / router violations | clean | clean / clean / pass / 0 | f26 sign-off |
| Antenna ratios with the SRAMs' own metal, strict count | at most 200 | no marker on the final GDS (seal ring and fill in) | f26 (`make antenna-strict`) |
| TopMetal2 space beside wide lines (TM2.bR) | no marker | no marker (3,929 TopMetal2 shapes, 214 wide parts) | f26 (`make tm2-wide-space`) |
| Views read back | 12 of 12 | 12 of 12 | f26 (`make views-check`) |

Run f25 (dab2ed2) was release 2.0's layout before run f26: power 100.51 mW,
setup +0.102 ns, hold +0.0006 ns, with the TopMetal2 and SRAM antenna
faults of the known issues (`runs/f25_setup_repair.rst`).

Run f23 (f7cd342) missed setup by 0.256 ns on 2 endpoints, power 100.31 mW
(`runs/f23_clean_signoff.rst`).

Run f22 (commit 7a084af) built release 2.0 before the sample ring's backlog
rule and with power taken over the whole workload run: 77.168 mW, setup
+0.053 ns, hold +0.034 ns, clock skew 0.648 ns (missed), IR 0.605% on
`VDD` (`runs/f22_clean_signoff.rst`).

Release 1.1 and release 1.2 follow. Each figure names the run that gave it; runs are recorded in `runs/` and
listed in `runs/runs.csv`. Run f18 is the run of release 1.1 (commit 2b5e71c).

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | f18 sign-off (`bench`, `test=workload`) |
| Bench | every item passes | 16 of 16 on RTL; every run on the final netlist (24 of 24) | f18 sign-off (`bench`, `gatesim`) |
| Line / branch coverage | 90% / 90% | 99.4% / 98.6% | f18 sign-off |
| Mutants all / control | 85% / 70% | 86.7% / 75% (survivors explained in `doc/verification.rst`) | f18 sign-off |
| Die outline | at most 8.12 mm2 | 2844 x 2852 um, 8.11 mm2 | f18 |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 56,425 logic cells with `LANES` = 4 (112,349 in the synthesized netlist, 76,998 placed) | f18 sign-off (`size`) |
| Core utilization | 53% within 2 points | 52.94% final | f18 (`make utilization`) |
| Setup after routing, slow | met | +0.059 ns | f18 sign-off |
| Hold after routing | met | +0.045 ns | f18 sign-off |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 2.630 ns / 0.368 ns | f18 (`make clock-tree`) |
| Clock-pin slew, typical | 150 ps | met (clocks check passes; 59.9 ps) | f18 sign-off (`clocks`) |
| Slew / capacitance / fanout | Liberty's limits | met | f18 sign-off (`electrical`) |
| Router violations / antennas | 0 / 0 | 0 / 0 | f18 sign-off |
| Power at the workload | | 118.63 mW (clock network 43.34 mW, SRAMs 14.97 mW, pads 12.33 mW) | f18 sign-off (`power`) |
| Static IR drop per rail at 1.25 times the power | 2% | 1.199% (VDD), 1.011% (VSS); 0.959% and 0.809% at the workload power | f18 sign-off (`ir`) and `make ir-clock`; maps `runs/ir_VDD.png`, `runs/ir_VSS.png` |
| IR drop at clock buffers / timestamp flops, 1.25 times | 1.5% | 1.199% / 1.195% (none over) | f18 (`make ir-clock`) |
| LVS | clean | clean | f18 sign-off (`lvs`) |
| DRC | clean | no marker in the main and density rules (f18 sign-off) nor in the kit's extra rules (f18, d01) | f18 sign-off (`drc`); f18 and d01 extra rules |

Release 1.2 (ECO 1): run e11's database, which run f21 rebuilt bit for bit
from a clean checkout and signed off with the same figures.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Status packet with the register read-back | 14 words, every word against the model | bench 16 of 16 (`test=config`, `test=bist_mid` among them); gate-level 24 of 24 | e11 sign-off (`bench`, `gatesim`) |
| Line / branch coverage of the patched RTL | 90% / 90% | 99.448% / 98.559% | e11 sign-off |
| Mutants all / control | 85% / 70% | 86.7% / 80% | e11 sign-off |
| Cells added / moved / nets routed again | at most 1,700 / 100 / 8,000 | 1,588 / 2 / 3,633 (568 removed, 7 resized) | e11 sign-off (`goals`) |
| Frozen: ports, pins, outline, placement, clock tree | unchanged but the listed cells | 7 of 7 (run e11's own whole run had a table that missed 2 moved cells) | f21 sign-off (`frozen`) |
| Scan chains | chain 3 takes the new flops, strips moved | 2,228, 2,228, 2,228, 2,227 flops shift | e11 (`make eco1-own-checks`) |
| Setup / hold after routing | met | +0.065 ns (slow) / +0.018 ns (fast) | e11 sign-off |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 2.739 ns / 0.427 ns | e11 (own clock_tree) |
| Power at the workload | | 120.11 mW | e11 sign-off (`power`) |
| Static IR drop per rail, workload power | at most 1.6% (sign-off limit) | 0.975% (VDD), 0.820% (VSS) | e11 sign-off (`ir`) |
| IR drop at clock cells / timestamp flops, 1.25 times | 1.5% | 1.219% worst | e11 (own ir_clock) |
| Equivalence with the patched RTL and netlist | proved | `equiv` and `rtl` pass | e11 sign-off |
| LVS / DRC / antennas / router violations | clean | clean / clean / 0 / 0 | e11 sign-off |
| Views read back | 12 of 12 | 12 of 12 (run e11's read-back, before commit 156c12a, failed the three SPEF views on a driver of no load) | f21 (`make signoff`) |

## Using it

You need the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
the ihp-sg13g2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, OpenROAD,
KLayout and the `signoff` command, which is the project's sign-off and is
required. `.ci/run` installs the Python packages the reference model uses.

### Rebuilding the earlier releases

Releases 1.1 and 1.2 are rebuilt from their commits in a fresh clone, with
`build/` empty:

- release 1.1: `git checkout 2b5e71c && make signoff RECORD=1` (run f18;
  runs f19 and f20 rebuilt it with the same figures);
- release 1.2: `git checkout 3cacb21 && make signoff`, which builds release
  1.1 and then ECO 1 on its final database, as run f21 did; release 1.2's
  part alone, once release 1.1's final database exists, is `make -o
  build/pd/stamps/base/final.done signoff-eco1`. In that commit release
  1.2's sources are patches on a copy of release 1.1's (`eco/*.patch`,
  `make eco1-src`).

From release 2.0 on, ECO 1's change is in `rtl/`, and its bench, cases and
model are in `tb/`, `tests/cases/` and `model/`; the ECO tools that a later
ECO can use are in `eco/` (`doc/floorplan.rst`, section ECO tools).

| Command | What it does |
| --- | --- |
| `make test` | the RTL against the testbench, as sign-off runs it (`signoff run ... --only lock,design,bench`); this is the project's test command |
| `make mutants` | mutants and coverage of the bench |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place` | the flow through detailed placement into `build/pd` |
| `make guard` | legal macros and connected supplies on the placed database |
| `make check` | holds the placed database and flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cts route final gds views` | the rest of the flow, the GDS and the hand-off views (`doc/integration.rst`) |
| `make views-check` | reads every hand-off view back and times the Liberty models against the port budgets |
| `make eco` | the ECO stage on the routed database, which `make final` runs first (`doc/floorplan.rst`) |
| `make own-checks` | the project's own sign-off scripts: scan shift, reset X, clock insertion and skew, utilization, IR at clock cells, link capture, the extra cases on the final netlist, weak drivers, strict antenna ratios, TopMetal2 wide-line space |
| `make weak-drivers` | every signal net's slew at the slow corner on sign-off's extraction against 0.85 ns, a tenth of the clock period: drivers too weak for their load |
| `make antenna-strict` | antenna ratios on the final GDS with the SRAMs' own metal and gates, a driver or diode counted only from the metal that joins it (half an hour or more) |
| `make tm2-wide-space` | TopMetal2 space beside a line wider than 5 um on the final GDS (the kit's recommended TM2.bR) |
| `make layout-check-samples` | the two layout checks above on small layouts made to fail and to pass |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run, the own checks and the views read back (log on the terminal); `RECORD=1` writes the figures to `runs/signoff.csv` |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which `make signoff` leaves out (a configuration generated from the release one) |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
