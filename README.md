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

The routed chip of run f14. `runs/layout_place.png` shows the placement of
run f05 with the flops coloured by unit, drawn by `scripts/layout_picture.py`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and flow in `doc/floorplan.rst`, the
constraints in `doc/constraints.rst`, the tests in `doc/verification.rst` and
the design review in `doc/design_review.rst`. What a board designer and a chip
integrator need, with the hand-off views, is in `doc/integration.rst`.

## Status

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test.

**The chip is not signed off.** One `make signoff` in a fresh clone of this
repository at commit 29fbd06, with an empty home folder (run f14;
`runs/f14_clean_signoff.rst`), built the frozen RTL through scan, clock
tree, routing, fill, seal ring and GDS, ran the whole sign-off on the result
in the three modes at the three corners, and ran the own scripts, in 192
minutes. Sign-off's verdict is `SIGNOFF OPEN` (25 passed; open: slack,
clocks, electrical), and every item that fails stands in `signoff/pending`
with run f14's figures. `make` ends with status 1 because two own scripts
fail (clock insertion and skew, utilization), both listed there too. The
deck's extra rules are left out of `make signoff`, as the command leaves them
out at release for a design of this size; on run f11's GDS they ran whole and
were clean.

Closed:
- the specification, interface, design review, verification and floorplan
  guides in `doc/`;
- a bit-exact reference model, generated cases and a self-checking bench of 11
  runs, with coverage and mutants above their bars;
- the RTL of every unit, with placed timing met at the slow corner (+0.010 ns,
  runs f10 to f14);
- sign-off checks that pass on run f14: design, bench, coverage, mutants,
  gatesim (every bench run on the final netlist, the three BIST runs among
  them), size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing (no router fault, open or short), antenna, power (119.4 mW at the
  workload), ir (1.195% worst rail), lvs, corners, parasitics, sdc,
  constrained, exceptions, goals, and drc in its main and density rules (no
  marker);
- hold after routing: met at every corner in every mode (worst +0.014 ns,
  run f14), with the hold repair on the global routes;
- the project's scan shift simulation through the four chains of the final
  netlist, the four-state reset simulation, the check of the IR feed points
  against the database, and the drop at every clock cell and fringe timestamp
  flop (1.494% at 1.25 times the power, against 1.5%; run f14);
- the sign-off record: run f14's figures in `runs/signoff.csv`.

Open (details and figures in `signoff/pending`):
- setup at the slow corner, -0.72 ns on 120 endpoints (25.5 ns in all), on
  the calibrator's paths to the output FIFO and the fringe timer's queue. The
  flow's wire estimate on the global routes reads Metal5 at half its
  extracted capacitance and TopMetal1 at none, so the repairs there can miss
  such nets (the worst path's net reads 109 fF there and 188 fF at sign-off);
  a trial with fitted values is recorded in `runs/f14_clean_signoff.rst`
  and is not in the flow. The ECO stage (`flow/eco.tcl`) that should repair
  the rest on the routed database stops in its detailed route and is not in
  the chain;
- slew on 4 pins at the slow corner (the worst at an SRAM BIST address pin,
  which is over at every corner) and capacitance on two (three in shift);
- the clock tree: insertion 4.075 ns and skew 2.628 ns against 3.5 ns and
  0.6 ns, and clock-pin slew up to 496 ps against 150 ps on 11 pins;
- utilization 58.19% against 53% within 2 points, and the cell count, 55,873
  logic cells against the planned 31,000;
- DRC's extra rules on this GDS, which `make signoff` leaves out.

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | bench `test=workload`, commit 88db3ef; again in f14's sign-off |
| Bench | every run passes | 11 of 11, on RTL and on the final netlist | f14 sign-off (`bench`, `gatesim`) |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | f14 sign-off |
| Mutants all / control | 85% / 70% | 90% / 85% (survivors explained in `doc/verification.rst`) | f14 sign-off |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 55,873 logic cells with `LANES` = 4 | f14 sign-off (`size`) |
| Setup at placement, slow corner | within about 5% of 8.474 ns | +0.010 ns (met) | f10 to f14 |
| Setup after routing, slow | met | -0.72 ns (120 endpoints, 25.5 ns in all) | f14 sign-off |
| Hold after routing, fast / typical | met | met / met (worst +0.014 ns) | f14 sign-off |
| Scan | four chains within one flop, shifting | 2130, 2129, 2129, 2129 flops, all shift | f14 (`make scan-shift`) |
| Control outputs after reset | known | 9 known over 407 cycles | f14 (`make reset-x`) |
| Core utilization | 53% | 58.19% final | f14 (`make utilization`) |
| Clock insertion / skew from the pad, slow | 3.5 ns / 0.6 ns | 4.075 ns / 2.628 ns | f14 (`make clock-tree`), trials in r03 |
| Clock-pin slew, typical | 150 ps | 496 ps on 11 pins | f14 sign-off (`clocks`) |
| Router violations / antennas | 0 / 0 | 0 / 0 | f14 sign-off |
| Static IR drop per rail at 1.25 times the power | 2% | 1.494% (VDD), 1.328% (VSS) | f14 sign-off `ir` and `make ir-clock` |
| IR drop at clock buffers / timestamp flops, 1.25 times | 1.5% | 1.494% / 1.467% (none over) | f14 (`make ir-clock`) |
| Power at the workload | | 119.4 mW | f14 sign-off (`power`) |
| LVS | clean | clean (every pin and port on its net, no open, short or device fault) | f14 sign-off (`lvs`) |
| DRC | clean | no marker in the main and density rules; extra rules not run on this GDS (clean on run f11's) | f14 sign-off (`drc`); f11 in `runs/f11_signoff.rst` |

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
