# Kakamega-IFP

Kakamega-IFP is a four-detector interferogram processor for a spaceborne
infrared sounder. It takes four detector streams and a laser fringe reference
on one input link, patches spikes, resamples each detector at the fringe zero
crossings with a 16-phase, 48-tap kernel in four MAC lanes, transforms each
512-point interferogram with a radix-2 FFT, and sends out calibrated spectra of
128 bins against running hot and cold blackbody averages. It is one flat chip
in IHP SG13G2 with a 74-pad ring, clocked at 118 MHz, with eight SRAMs and
memory BIST.

![Placed chip](runs/layout_place.png)

The placed chip (run f05, drawn by `scripts/layout_picture.py`): pad ring
dark, SRAMs grey, flops coloured by unit (butterfly red, calibrator orange,
FFT sequencer olive, resampler blue, fringe timer purple, deglitcher green,
sample ring cyan, output link pink, input link brown) and other cells light
grey.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst` and the design review in `doc/design_review.rst`.

## Status

**RTL freeze: commit `88db3ef`.** From there on CI runs coverage and mutants
on every landing, and an RTL change needs a reason from a report, a review or
a failing test.

This is the trial netlist: the whole RTL at full size, its bench, the
constraints by mode and the flow through detailed placement. The chip is
**not signed off**: clock tree, routing, GDS and the full sign-off run have not
been run yet. Open items are listed in `signoff/pending` and below.

## Targets and results

Figures name the run that gave them; runs are recorded in `runs/`.

| Target | Goal | Result | Run |
| --- | --- | --- | --- |
| Throughput (sustained workload) | 12.0 cycles a point | 12.0, no crossing or sweep dropped | bench `test=workload`, commit 88db3ef |
| Bench | every run passes | 11 of 11 | `make test`, commit 88db3ef |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | `make mutants`, commit 88db3ef |
| Mutants all / control | 85% / 70% | 90% / 85% (6 survivors, each explained in `doc/verification.rst`) | `make mutants`, commit 88db3ef |
| Cells (buffers, ties, pads, macros aside) | about 31,000 planned | 55,742 with `LANES` = 4 | `runs/r01_cell_count.rst` |
| Core utilization | 53% | 54.8% at placement | `runs/f05_output_column.rst` |
| Setup at placement, slow corner, clk | within about 5% of 8.474 ns | -5.75 ns before the RTL path fixes, no repair | `runs/f05_output_column.rst` |
| Output link setup at placement | met | +0.26 ns | `runs/f05_output_column.rst` |
| Scan | four chains within one flop | 2020, 2020, 2020, 2019 | `runs/f05_output_column.rst` |
| Clock insertion / skew | 3.5 ns / 0.6 ns | not measured yet (no clock tree) | |
| Setup and hold, every mode, slow and fast | met after the last grid change | not run yet (no routed database) | |
| Static IR drop per rail / at clock buffers | 2% / 1.5% at 1.25 times the virus power | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Using it

You need the tools of this machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
the ihp-sg13g2 kit (`$PDK_ROOT`), Yosys, Verilator, OpenROAD and the
`signoff` command, which is the project's sign-off and is required.

| Command | What it does |
| --- | --- |
| `make test` | the RTL against the testbench, as sign-off runs it (`signoff run ... --only lock,design,bench`); this is the project's test command |
| `make mutants` | mutants and coverage of the bench |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place` | the flow through detailed placement into `build/pd` |
| `make check` | holds the placed database and flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
