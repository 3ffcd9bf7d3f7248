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

The routed chip of run f16, 2844 x 2852 um. The clock trunk, H-tree and taps
of the same database are drawn in `runs/f16_clock_tree.png`, and its IR drop
maps in `runs/ir_VDD.png` and `runs/ir_VSS.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and flow in `doc/floorplan.rst`, the
constraints in `doc/constraints.rst`, the tests in `doc/verification.rst` and
the design review in `doc/design_review.rst`. What a board designer and a chip
integrator need, with the hand-off views, is in `doc/integration.rst`.

## Status

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test; the changes since are listed in the specification (section
Size).

**Release 1.0: commit `860415e`, run f16. It is not signed off.** Run f16
(`runs/f16_clean_signoff.rst`) is `make signoff RECORD=1` in a fresh clone
with an empty home folder; the clone was made at commit 1e7bd78 and pulled to
860415e once its route stage had ended, and make went on from the ECO stage,
since no input of an earlier stage differs between the two commits. Its
verdict is `SIGNOFF FAIL`, with two misses of the design:

- setup at the slow corner: -0.131 ns on 1 of 18,660 endpoints, a
  partial-product sum of the butterfly's multiplier (`single[2][5]` to
  `group[2][62]`) whose capture clock arrives 0.28 ns before its launch
  clock; the path read -0.037 ns before the ECO stage, which made it slower;
- slew on one `sg13g2_nand3_1` net of the link's input word mux: 2.738 ns
  against 2.507 ns on 2 pins, after the ECO stage's reroute lengthened it.

Eight more checks failed only on rows of run f15 still in `signoff/pending`
whose items now pass; the rows are removed in the commit that records run
f16. DRC (main and density rules), LVS, routing, antennas, clocks, hold and
every own check passed, and all twelve hand-off views read back.

**After the release.** Commit 256ed98 changes the ECO stage: loads taken off
a path go to a `sg13g2_buf_4` (the `sg13g2_buf_8`'s 8 fF of input made the
failing path of run f16 slower), and stages over 0.3 ns are buffered. Run on
run f16's routes with the final stage and sign-off's parasitics, slack,
electrical and clocks checks (run e05, `runs/e05_eco_isolation_threshold.rst`),
it left setup at -0.019 ns on one endpoint, no slew miss, hold +0.041 ns and
the clocks check passing. That endpoint's path ran through a buffer that had
taken its load off another endpoint's path, so commit 6812777 keeps loads
with less than 0.4 ns of slack above the margin on their driver. A full run
of that commit (f17, `runs/f17_eco_stage_only.rst`) was stopped after its ECO
stage for want of time: the stage's own report met setup (+0.054 ns) and hold
(+0.045 ns), but the slew net of run f16 was routed again as before (2.738 ns)
and one net kept an antenna violation after five repair rounds. No sign-off
check has judged these changes yet.

Closed, with the run that shows it:
- the specification, interface, design review (with rows R4, R5 and the
  review of the changed plan, P1 to P5), verification, floorplan, constraints
  and integration guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of
  16 items (12 runs, the adjacent-bit bridge of R4 among them), with coverage
  and mutants above their bars (f16 sign-off);
- outline and utilization: die 2844 x 2852 um (8.11 mm2, goal 8.12 mm2),
  utilization 52.92% against 53% within 2 points (f16, `make utilization`);
- the clock tree: insertion 2.649 ns and skew 0.376 ns from the pad at the slow corner
  against 3.5 and 0.6 ns (f16, `make clock-tree`), and sign-off's clocks check, clock-pin slew
  included (f16);
- hold at every corner and mode (worst +0.044 ns), and output setup to the
  link's pads (f16 sign-off);
- fanout and capacitance at every corner, the clock fanout of run f15
  included (f16 sign-off);
- R4: the two-pass March test fails an SRAM with two bridged bits on RTL
  (f16 sign-off, `bench`) and on the release netlist (f16, `gatesim`;
  `runs/b02_bist_release_netlist.rst`);
- R5: the link capture paths in the shift mode with `scan_en` free meet setup
  and hold at the slow and fast corners (worst hold +0.153 ns, fast; f16, `make link-capture`);
- scan: four chains of 2188 flops shift zeros, ones and random data on the release
  netlist (f16, `make scan-shift`); the control outputs are known after reset (f16,
  `make reset-x`);
- IR: 0.959% on VDD and 0.809% on VSS at the workload power (1.199% and 1.011%
  at 1.25 times), 1.199% at the worst clock cell and 1.195% at the worst
  timestamp flop at 1.25 times against 1.5% (f16 sign-off `ir` and
  `make ir-clock`; maps `runs/ir_VDD.png`, `runs/ir_VSS.png`);
- sign-off checks that pass on run f16: design, bench, size, coverage,
  mutants, placement, antenna, grid, macros, corners, constrained,
  exceptions, sdc, clocks, routing (no router fault, open or short), lvs, drc (main and density rules; the extra rules not run),
  and, once their stale pending rows are set aside, parasitics, gatesim
  (every bench run on the release netlist, the BIST runs among them), power,
  ir, rtl, structure, equiv and crossings;
- the hand-off views of the release database: GDS, abstract LEF, netlist, SDC of each mode, SPEF and Liberty at
  each corner, all twelve read back as a user would and the Liberty models
  meeting the port budgets (f16, `make views-check`).

Open (details and figures in `signoff/pending`):
- setup -0.131 ns on one endpoint and slew on one net (run f16), both above;
  the ECO stage of commit 6812777 met setup in its own report (run f17,
  stopped after that stage) but not the slew, and left one antenna
  violation;
- DRC's extra rules on the release GDS, which `make signoff` leaves out:
  not run on the release GDS; a run on run f15's GDS was stopped without a
  result after 4 hours 18 minutes in the extra rules on one thread
  (`runs/f16_clean_signoff.rst`).

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/` and
listed in `runs/runs.csv`. Run f16 is the release run (commit 860415e).

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | f16 sign-off (`bench`, `test=workload`) |
| Bench | every item passes | 16 of 16 on RTL; every run on the release netlist (24 of 24) | f16 sign-off (`bench`, `gatesim`) |
| Line / branch coverage | 90% / 90% | 99.4% / 98.6% | f16 sign-off |
| Mutants all / control | 85% / 70% | 86.7% / 75% (survivors explained in `doc/verification.rst`) | f16 sign-off |
| Die outline | at most 8.12 mm2 | 2844 x 2852 um, 8.11 mm2 | f16 |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 56,425 logic cells with `LANES` = 4 (112,349 in the synthesized netlist, 76,969 placed) | f16 sign-off (`size`) |
| Core utilization | 53% within 2 points | 52.92% final | f16 (`make utilization`) |
| Setup after routing, slow | met | -0.131 ns (1 endpoint); -0.019 ns in trial e05 | f16 sign-off; e05 |
| Hold after routing | met | +0.044 ns | f16 sign-off |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 2.649 ns / 0.376 ns | f16 (`make clock-tree`) |
| Clock-pin slew, typical | 150 ps | met (clocks check passes) | f16 sign-off (`clocks`) |
| Slew / capacitance / fanout | Liberty's limits | slew over on 2 pins of one net; capacitance and fanout met | f16 sign-off (`electrical`) |
| Router violations / antennas | 0 / 0 | 0 / 0 | f16 sign-off |
| Power at the workload | | 118.62 mW (clock network 43.33 mW, SRAMs 14.97 mW, pads 12.33 mW) | f16 sign-off (`power`) |
| Static IR drop per rail at 1.25 times the power | 2% | 1.199% (VDD), 1.011% (VSS); 0.959% and 0.809% at the workload power | f16 sign-off (`ir`) and `make ir-clock`; maps `runs/ir_VDD.png`, `runs/ir_VSS.png` |
| IR drop at clock buffers / timestamp flops, 1.25 times | 1.5% | 1.199% / 1.195% (none over) | f16 (`make ir-clock`) |
| LVS | clean | clean | f16 sign-off (`lvs`) |
| DRC | clean | no marker in the main and density rules; the kit's extra rules not run on this GDS | f16 sign-off (`drc`) |

## Using it

You need the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
the ihp-sg13g2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, OpenROAD,
KLayout and the `signoff` command, which is the project's sign-off and is
required. `.ci/run` installs the Python packages the reference model uses.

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
| `make own-checks` | the project's own sign-off scripts: scan shift, reset X, clock insertion and skew, utilization, IR at clock cells |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
