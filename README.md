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

The routed chip of run f08. `runs/layout_place.png` shows the placement of
run f05 with the flops coloured by unit, drawn by `scripts/layout_picture.py`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and flow in `doc/floorplan.rst`, the
constraints in `doc/constraints.rst`, the tests in `doc/verification.rst` and
the design review in `doc/design_review.rst`.

## Status

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test.

The whole RTL passes its bench at full size, and the flow takes the chip
through placement (run in CI), clock tree, routing, fill, seal ring and GDS.
The chip is **not signed off**. The first whole sign-off run (database of run
f08, RTL of commit 702a272, which differs from the freeze only by the
resampler's own flush register) was still running when these figures were
taken; the table gives what it had reported, and every miss stands in
`signoff/pending`.

Closed:
- the specification, interface, design review, verification and floorplan
  guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of 11
  runs, with coverage and mutants above their bars;
- the RTL of every unit, pipelined for 118 MHz, with placed timing met at the
  slow corner (run r02);
- the pad ring, generated floorplan, power grid, scan chains, clock tree,
  routing with no router or antenna violation, and the GDS (run f08);
- sign-off checks that the first whole run passed: lock, design, bench, size,
  coverage, mutants, placement, structure, antenna, grid, equiv, macros,
  parasitics, corners, constrained, exceptions, sdc, power, and gatesim (every
  bench run on the final netlist, the three BIST runs among them).

Open:
- setup after routing at the slow corner: -0.57 ns in the flow and -0.94 ns in
  sign-off, on the calibrator's divider step;
- the clock tree: registers clocked at about 4.15 ns and SRAMs at 1.84 ns, so
  the insertion (3.5 ns) and skew (0.6 ns) targets are missed, and nine clock
  pins see up to 298 ps of slew against 150 ps;
- slew at the SRAMs' BIST address pins, because synthesis merged the BIST
  register stage of the eight macros into one, and the load on some SRAM
  outputs;
- small hold misses in `shift` and at the fast corner;
- one VDD to VSS short on TopMetal2 beside a supply pad, and the 56 chip ports
  on the bond pads' TopMetal2, which the top-layer limit counts;
- the static IR run, whose feed points must be read again from the routed
  grid, and the DRC and LVS results of the first run;
- the cell count, 55,742 against the planned 31,000, and the die, 3,059 um tall
  against the 2,852 um that the west pads set.

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | bench `test=workload`, commit 88db3ef |
| Bench | every run passes | 11 of 11 | `make test`, commit 88db3ef |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | `make mutants`, commit 88db3ef |
| Mutants all / control | 85% / 70% | 90% / 85% (6 survivors, each explained in `doc/verification.rst`) | `make mutants`, commit 88db3ef |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 55,742 with `LANES` = 4 | r01, commit 84f05c9 |
| Setup at placement, slow corner | within about 5% of 8.474 ns | +0.002 ns (met) | r02, commit f55576b |
| Core utilization | 53% | 54.7% placed, 57.3% final | r02, f08 |
| Scan | four chains within one flop | 2130, 2129, 2129, 2129 flops | r02 (`make check`) |
| Setup after routing, slow corner | met | -0.57 ns in the flow, -0.94 ns in sign-off | f08, first sign-off run |
| Hold after routing | met | -0.025 ns at the fast corner, -0.10 ns in `shift` | first sign-off run |
| Output link setup / hold, slow corner | met | +1.99 ns / +5.76 ns | f08 |
| Clock insertion / skew from the pad | 3.5 ns / 0.6 ns | registers at about 4.15 ns, SRAMs at 1.84 ns | f07 |
| Router violations / antennas | 0 / 0 | 0 / 0 | f08 |
| Static IR drop per rail / at clock buffers | 2% / 1.5% at 1.25 times the virus power | not measured: feed points lie off the routed grid | first sign-off run |
| DRC, LVS | clean | not finished in the first sign-off run | |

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
| `make cts route final gds views` | the rest of the flow, the GDS and the hand-off views |
| `make own-checks` | the project's own sign-off scripts: scan shift, reset X, clock insertion and skew, utilization, IR at clock cells |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
