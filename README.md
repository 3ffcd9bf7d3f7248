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

The routed chip of run f15, 2844 x 2852 um. The clock trunk, H-tree and taps
of the same database are drawn in `runs/f15_clock_tree.png`.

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

**The chip is not signed off.** The last full run, f15
(`runs/f15_clean_signoff.rst`), is `make signoff RECORD=1` in a fresh clone of
commit c432a47 with an empty home folder. Its GDS fill hung at Metal4 (a
worker pool forked after KLayout's tiling threads), so the fix, commit
f21fb6c, was pulled into the same clone and `make signoff` went on from the
GDS stage; every earlier stage's inputs were unchanged, so their results
stand. Its sign-off verdict is `SIGNOFF FAIL`: besides the open timing and
electrical items, the final netlist held 23 clock nets with the names of
their driving buffers, which stopped Yosys (gatesim, power, ir) and left
those nets without parasitics. The flow is fixed in commit 7d361cf, which no
full run has used yet. Run f15r is run f15's final database with only those
23 nets renamed (`scripts/rename_colliding_nets.py`), on which sign-off's
parasitics, gatesim, power, IR, slack, clocks and electrical checks and the
own checks ran again; the figures below that name f15r come from it.

The ECO stage is in the chain between routing and the final stage since
commit 53906f4 and no full run has used it yet: on run f15's routed database
it routed the whole chip again without a fault and closed hold (run e02).

Closed, with the run that shows it:
- the specification, interface, design review (with rows R4, R5 and the
  review of the changed plan, P1 to P5), verification, floorplan, constraints
  and integration guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of
  16 items (12 runs, the adjacent-bit bridge of R4 among them), with coverage
  and mutants above their bars (f15 sign-off);
- outline and utilization: die 2844 x 2852 um (8.11 mm2, goal 8.12 mm2),
  utilization 52.96% against 53% within 2 points (f15r, `make utilization`);
- the clock tree: insertion 2.677 ns and skew 0.411 ns from the pad at the
  slow corner against 3.5 and 0.6 ns (f15r, `make clock-tree`), and sign-off's
  clocks check, clock-pin slew included (f15r);
- R4: the two-pass March test fails an SRAM with two bridged bits on RTL
  (f15 sign-off, `bench`) and on the final netlist (f15r, `gatesim`;
  `runs/b01_bist_final_netlist.rst`);
- R5: the link capture paths in the shift mode with `scan_en` free meet setup
  and hold at the slow and fast corners (worst hold +0.148 ns, fast; f15,
  `make link-capture`);
- scan: four chains of 2188 flops shift on the final netlist (f15r,
  `make scan-shift`); the control outputs are known after reset (f15,
  `make reset-x`);
- sign-off checks that pass on run f15: design, bench, size, coverage,
  mutants, placement, antenna, grid, macros, corners, constrained,
  exceptions, sdc, routing (no router fault, open or short), lvs; and on
  f15r: parasitics, gatesim (every bench run on the final netlist, the BIST
  runs among them), power (118.44 mW at the workload) and clocks;
- the ECO stage on the routed database routes clean with the whole chip
  routed again (run e02).

Open (details and figures in `signoff/pending`):
- setup at the slow corner: -0.135 ns on 6 of 18,660 endpoints (f15r), from
  the butterfly's sums through a ripple-like carry chain into the FFT bank
  write data; the ECO stage cannot buffer on extracted parasitics
  (RSZ-0075), and three attempts are on record (`runs/t15_grt_repair_trials.rst`,
  `runs/t16_divider_and_mapping_trials.rst`, `runs/e02_eco_full_reroute.rst`);
- output setup: -0.449 ns on `out_data[10]` and one more output (f15r), a 1x
  register driving its pad; the ECO stage now gives these registers
  `sg13g2_sdfrbpq_2`, which met output setup (+0.358 ns) on the same routed
  database (run e03);
- hold: -0.087 ns at the slow corner on 2 SRAM data inputs of `u_ifg0`
  (f15r); the ECO stage closed it on the same database (+0.052 ns in e02,
  +0.044 ns in e03);
- sign-off's rtl, structure, equiv, crossings, gatesim, power, ir and
  parasitics checks did not run or failed on run f15 for the clock net names;
  all pass on f15r, crossings once the link inputs of the shift mode were
  listed (commit 1803a08);
- electrical: slew over on 4 pins, and a fanout of 32 against 8 on the six
  root buffers that the tree builder put on the link clock and the
  resampler's lane clocks (f15); the tree stage now splits such nets, which
  left none over the limit on run f15's placement (run r05, commit 6ca0638);
- the hand-off views of run f15: `make views-check` read 8 of 12; the three
  SPEFs name the 23 clock nets as pins, and the slow Liberty model misses the
  output link budget by 0.528 ns (the output setup above);
- the full chain from a clean checkout with the ECO stage and the clock-net
  names fixed, and release 1.0 with its hand-off views from that run;
- DRC's extra rules on this GDS, which `make signoff` leaves out.

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/` and
listed in `runs/runs.csv`.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | f15 sign-off (`bench`, `test=workload`) |
| Bench | every item passes | 16 of 16 on RTL; every run on the final netlist | f15 sign-off (`bench`); f15r (`gatesim`, 24 of 24) |
| Line / branch coverage | 90% / 90% | 99.4% / 98.6% | f15 sign-off |
| Mutants all / control | 85% / 70% | 86.7% / 75% (survivors explained in `doc/verification.rst`) | f15 sign-off |
| Die outline | at most 8.12 mm2 | 2844 x 2852 um, 8.11 mm2 | f15 |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 56,425 logic cells with `LANES` = 4 (112,349 in the synthesized netlist, 77,095 placed) | f15 sign-off (`size`) |
| Core utilization | 53% within 2 points | 52.96% final | f15r (`make utilization`) |
| Setup after routing, slow | met | -0.135 ns (6 endpoints); output setup -0.449 ns (2 outputs); after the ECO -0.130 ns (7 endpoints), output setup +0.358 ns | f15r sign-off; e03 |
| Hold after routing | met | -0.087 ns slow, -0.020 ns typical, -0.005 ns fast (2 SRAM inputs); +0.044 ns after the ECO | f15r sign-off; e03 |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 2.677 ns / 0.411 ns | f15r (`make clock-tree`) |
| Clock-pin slew, typical | 150 ps | met (clocks check passes) | f15r sign-off (`clocks`) |
| Slew / capacitance / fanout | Liberty's limits | slew over on 4 pins; fanout 32 on 6 clock buffers | f15 sign-off (`electrical`) |
| Router violations / antennas | 0 / 0 | 0 / 0 | f15 sign-off |
| Power at the workload | | 118.44 mW | f15r sign-off (`power`) |
| Static IR drop per rail at 1.25 times the power | 2% | 1.197% (VDD), 1.009% (VSS); 0.957% and 0.807% at the workload power | f15r sign-off (`ir`) and `make ir-clock`; maps `runs/ir_VDD.png`, `runs/ir_VSS.png` |
| IR drop at clock buffers / timestamp flops, 1.25 times | 1.5% | 1.197% / 1.193% (none over) | f15r (`make ir-clock`) |
| LVS | clean | clean | f15 sign-off (`lvs`) |
| DRC | clean | no marker in the main and density rules; the kit's extra rules not run | f15 sign-off (`drc`) |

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
