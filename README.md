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

The routed chip of run f11. `runs/layout_place.png` shows the placement of
run f05 with the flops coloured by unit, drawn by `scripts/layout_picture.py`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and flow in `doc/floorplan.rst`, the
constraints in `doc/constraints.rst`, the tests in `doc/verification.rst` and
the design review in `doc/design_review.rst`.

## Status

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test.

**The chip is not signed off.** The flow takes the frozen RTL through
placement (run in CI), scan, clock tree, routing, fill, seal ring and GDS, and
the sign-off command and the project's own scripts have run on the result
(run f11, built by the flow as of commit be058ba; `runs/f11_signoff.rst`).
That sign-off ran in two parts on the same files, the decks once the GDS was
written, where `make signoff` runs it as one. Every miss stands in
`signoff/pending`.

Closed:
- the specification, interface, design review, verification and floorplan
  guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of 11
  runs, with coverage and mutants above their bars;
- the RTL of every unit, with placed timing met at the slow corner (+0.010 ns,
  runs f10 and f11);
- sign-off checks that pass on run f11: lock, design, bench, coverage, mutants,
  gatesim (every bench run on the final netlist, the three BIST runs among
  them), size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing (no router fault, open or short), antenna, power (119.1 mW at the
  workload), ir (1.21% worst rail), corners, parasitics, sdc, constrained and
  exceptions;
- the project's scan shift simulation through the four chains of the final
  netlist and the four-state reset simulation.

Open (details and figures in `signoff/pending`):
- setup at the slow corner, -4.22 ns on 437 endpoints, led by one net that
  detours round the east macro stack; hold at the fast corner, -0.059 ns on 18
  endpoints. The ECO stage (`flow/eco.tcl`) that should repair both on the
  routed database stops in its detailed route and is not in the chain yet;
- the clock tree: insertion 4.15 ns and skew 2.68 ns against 3.5 ns and
  0.6 ns, and clock-pin slew up to 484 ps against 150 ps on 11 pins;
- slew and capacitance on a few nets, and slew at the SRAM BIST address pins
  at the fast corner;
- drop at 11 clock buffers 1.514% at 1.25 times the workload's power, against
  1.5%;
- utilization 57.72% against 53% within 2 points, and the cell count, 55,873
  logic cells against the planned 31,000;
- DRC: the deck had not finished when these figures were taken, and its
  finished parts show TopVia2 and TopMetal2 spacing faults at the supply pad
  straps and metal coverage short in 40 windows;
- the sign-off record (`runs/signoff.csv`), kept once a run has no layout
  fault.

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | bench `test=workload`, commit 88db3ef; again in f11's sign-off |
| Bench | every run passes | 11 of 11, on RTL and on the final netlist | f11 sign-off (`bench`, `gatesim`) |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | f11 sign-off |
| Mutants all / control | 85% / 70% | 90% / 85% (survivors explained in `doc/verification.rst`) | f11 sign-off |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 55,873 logic cells with `LANES` = 4 | f11 sign-off (`size`) |
| Setup at placement, slow corner | within about 5% of 8.474 ns | +0.010 ns (met) | f10, f11 |
| Setup after routing, slow / typical / fast | met | -4.22 ns (437 endpoints) / +1.16 ns / +1.49 ns | f11 sign-off |
| Hold after routing, fast / typical / slow | met | -0.059 ns (18) / -0.040 ns (8) / +0.015 ns | f11 sign-off |
| Scan | four chains within one flop, shifting | 2130, 2129, 2129, 2129 flops, all shift | f11 (`make scan-shift`) |
| Control outputs after reset | known | 9 known over 407 cycles | f11 (`make reset-x`) |
| Core utilization | 53% | 57.72% final | f11 (`make utilization`) |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 4.149 ns / 2.680 ns | f11 (`make clock-tree`), trials in r03 |
| Clock-pin slew, typical | 150 ps | 484 ps on 11 pins | f11 sign-off (`clocks`) |
| Router violations / antennas | 0 / 0 | 0 / 0 | f11 sign-off |
| Static IR drop per rail at 1.25 times the power | 2% | 1.51% (VDD), 1.37% (VSS) | f11 sign-off `ir` and `make ir-clock` |
| IR drop at clock buffers / timestamp flops, 1.25 times | 1.5% | 1.514% (11 buffers over) / 1.484% | f11 (`make ir-clock`) |
| Power at the workload | | 119.1 mW | f11 sign-off (`power`) |
| LVS | clean | clean (every pin and port on its net, no open, short or device fault) | f11 sign-off (`lvs`) |
| DRC | clean | not finished when these figures were taken; in its finished parts: 31 TopVia2 and TopMetal2 markers at the supply pad straps, 40 short metal-fill windows, 1 M2.j, fill and front-end rules clean | f11 sign-off (`drc`), `signoff/pending` |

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
| `make eco` | the ECO stage on the routed database, on its own; its routing does not work yet (`doc/floorplan.rst`) |
| `make own-checks` | the project's own sign-off scripts: scan shift, reset X, clock insertion and skew, utilization, IR at clock cells |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
