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

The routed chip of run f12. `runs/layout_place.png` shows the placement of
run f05 with the flops coloured by unit, drawn by `scripts/layout_picture.py`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and flow in `doc/floorplan.rst`, the
constraints in `doc/constraints.rst`, the tests in `doc/verification.rst` and
the design review in `doc/design_review.rst`.

## Status

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test.

**The chip is not signed off.** `make signoff` ran in a clean clone of this
repository (run f12; `runs/f12_clean_signoff.rst`): it built the frozen RTL
through scan, clock tree, routing, fill, seal ring and GDS, ran the whole
sign-off on the result in the three modes at the three corners, and ran the
own scripts. The clone was made at commit 7a824a0, where the GDS stage stopped
on an empty die size; commit f18a8dd fixed that, and `make signoff` ran again
in the same clone, which redid the GDS stage alone (every earlier stage's
inputs were unchanged, as their content hashes show). Every miss stands in
`signoff/pending`. The deck's extra rules are left out of `make signoff`, as
the command leaves them out at release for a design of this size; on run
f11's GDS they ran whole and were clean.

Closed:
- the specification, interface, design review, verification and floorplan
  guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of 11
  runs, with coverage and mutants above their bars;
- the RTL of every unit, with placed timing met at the slow corner (+0.010 ns,
  runs f10 to f12);
- sign-off checks that pass on run f12: design, bench, coverage, mutants,
  gatesim (every bench run on the final netlist, the three BIST runs among
  them), size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing (no router fault, open or short), antenna, power (119.1 mW at the
  workload), ir (1.19% worst rail), lvs, corners, parasitics, sdc,
  constrained and exceptions, and drc in its main and density rules (no marker);
- the project's scan shift simulation through the four chains of the final
  netlist, the four-state reset simulation, and the drop at every clock cell
  and fringe timestamp flop (1.491% at 1.25 times the power, against 1.5%,
  from feed points that two stretched straps have since moved by under 1 um;
  `runs/f12_clean_signoff.rst`);
- the sign-off record: run f12's figures in `runs/signoff.csv`.

Open (details and figures in `signoff/pending`):
- setup at the slow corner, -1.70 ns on 450 endpoints, on the FFT engine's
  paths to the SRAM address registers; hold at the fast corner, -0.066 ns on 7
  endpoints. The ECO stage (`flow/eco.tcl`) that should repair both on the
  routed database stops in its detailed route and is not in the chain;
- the clock tree: insertion 4.08 ns and skew 2.64 ns against 3.5 ns
  and 0.6 ns, and clock-pin slew up to 477 ps against 150 ps on 11 pins;
- slew on 13 pins at the slow corner (the worst at an SRAM BIST address pin)
  and capacitance on two;
- utilization 57.73% against 53% within 2 points, and the cell count, 55,873
  logic cells against the planned 31,000;
- DRC's extra rules on this GDS, which `make signoff` leaves out;
- the ECO stage and the single clean `make signoff` from a fresh clone of the
  final commit (run f12 needed a second call in the same clone, above). Since
  run f12 the flow also repairs hold at the start of detailed routing; in a
  trial on the same tree database that met hold at every corner (fast
  +0.015 ns) with 168 more buffers and no router fault, but no whole sign-off
  has run on a chip built with it (`runs/f12_clean_signoff.rst`).

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | bench `test=workload`, commit 88db3ef; again in f12's sign-off |
| Bench | every run passes | 11 of 11, on RTL and on the final netlist | f12 sign-off (`bench`, `gatesim`) |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | f12 sign-off |
| Mutants all / control | 85% / 70% | 90% / 85% (survivors explained in `doc/verification.rst`) | f12 sign-off |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 55,873 logic cells with `LANES` = 4 | f12 sign-off (`size`) |
| Setup at placement, slow corner | within about 5% of 8.474 ns | +0.010 ns (met) | f10 to f12 |
| Setup after routing, slow | met | -1.70 ns (450 endpoints, 152.5 ns in all) | f12 sign-off |
| Hold after routing, fast / typical | met | -0.066 ns (7 endpoints) / met | f12 sign-off |
| Scan | four chains within one flop, shifting | 2130, 2129, 2129, 2129 flops, all shift | f12 (`make scan-shift`) |
| Control outputs after reset | known | 9 known over 407 cycles | f12 (`make reset-x`) |
| Core utilization | 53% | 57.73% final | f12 (`make utilization`) |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 4.082 ns / 2.638 ns | f12 (`make clock-tree`), trials in r03 |
| Clock-pin slew, typical | 150 ps | 477 ps on 11 pins | f12 sign-off (`clocks`) |
| Router violations / antennas | 0 / 0 | 0 / 0 | f12 sign-off |
| Static IR drop per rail at 1.25 times the power | 2% | 1.49% (VDD), 1.32% (VSS) | f12 sign-off `ir` and `make ir-clock` |
| IR drop at clock buffers / timestamp flops, 1.25 times | 1.5% | 1.491% / 1.464% (none over) | f12 (`make ir-clock`) |
| Power at the workload | | 119.1 mW | f12 sign-off (`power`) |
| LVS | clean | clean (every pin and port on its net, no open, short or device fault) | f12 sign-off (`lvs`) |
| DRC | clean | no marker in the main and density rules; extra rules not run on this GDS (clean on run f11's) | f12 sign-off (`drc`); f11 in `runs/f11_signoff.rst` |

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
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
