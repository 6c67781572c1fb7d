# Pilot acquisition bank (pab)

The pilot acquisition bank measures timing, polarization skew and residual
dispersion from the pilot tones of the 16 digital subcarriers of one
wavelength in a coherent optical DSP. It captures a 64-bin pilot spectrum per
stream for 32 streams, correlates each stream with its QPSK pilot through a
64-point IFFT in two engine lanes, interpolates the correlation peak, and
fits delay against subcarrier frequency in each polarization. A 512-bit bus
of the top level passes through it with exactly two cycles of latency. It is
one flat ASAP7 block at 1.125 GHz with 11 SRAM macros.

![Routed layout: M2 to M6, the pass-through band across the middle, store and peak log macros along the north edge, lanes south](doc/images/pab_layout.png)

Routed block, 289.44 x 144.72 um, from `build/pab/final.gds` drawn by
`scripts/layout_picture.py` (M2 grey, M3 orange, M4 blue, M5 red, M6 green).

## Targets and results

All figures come from the RTL of commit 016c30d. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the `func` mode with the specification's 5% derates, 10%
on the SRAM macros, 27 ps setup and 8 ps hold uncertainty. Figures that rest
on the SRAMs' typical-only view, or on the flow's own parasitic estimates
rather than sign-off's extraction, are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 888.8 ps | routed setup WNS +18.7 ps, TNS 0 (flow's estimate) | run 004 |
| Hold, slow and fast | >= 0 | +9.8 ps slow, +1.2 ps fast (flow's estimate) | run 004 |
| Block interval, back-to-back | at most 1,024 cycles | 1,024 | `signoff run --only bench` |
| Result latency, engine idle | at most 1,200 cycles | 1,135 | `signoff run --only bench` |
| Instances | about 50,000, ceiling 100,000 | 79,359 at synthesis, 82,155 after the tree | runs 001, 003 |
| SLVT share | at most 28% | 11.4% placed | run 002 |
| Starting utilization | 46% | 44.8% at the first synthesis, 47.1% placed | runs 001, 002 |
| Router violations, antennas | 0 | 0, 0 | run 004 |
| Clock-pin slew at typical | at most 60 ps | 46.4 ps after the tree (own check, placement parasitics) | run 003 |
| Pass-through and port registers | within 44 ps of the mean | -40 to +11 ps after the tree | run 003 |
| Coverage | 90% of lines and branches | 99.6% and 98.5% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| Static IR drop | 3% per rail | VDD 3.28%, VSS 3.10% (missed) | full sign-off run |
| Setup, extracted, both modes and corners | >= 0 | +18.7 ps | full sign-off run |
| Hold, extracted | >= 0 | -3.9 ps in `func` (one pass-through bit), -52 ps in `shift` (scan inputs) | full sign-off run |
| Slew | 320 ps | 30 pins over, worst 357 ps (pass_out port buffers) | full sign-off run |
| DRC, LVS | clean | both pass | full sign-off run |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, misses listed in `signoff/pending` | full sign-off run |

## What is closed and what is open

The block is not signed off. The full `signoff run signoff/pab.toml` on the
first routed database (RTL of commit 016c30d, recorded in
`runs/signoff.csv`, `runs/005_signoff.rst`) ends SIGNOFF OPEN: 24 checks
pass, among them bench, gate-level
simulation, equivalence, crossings, placement, grid, routing, clocks, DRC and
LVS. It missed hold, slew, IR drop and the RTL-to-netlist register match,
each a row of `signoff/pending` with its figure.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), including the second review's cases.
* Bit-exact reference model with its tests, and generated vectors.
* Full RTL at `LANES = 2`, and the testbench: all eleven runs pass, with the
  function checks `lock, design, bench, coverage, mutants`.
* Constraints for `func` and `shift`, the flow through placement, the stage
  check and the floorplan check, and `signoff run --early` on the placed
  database, all in `make ci`.
* Own scripts: four-state simulation (`scripts/four_state_sim.sh`) and scan
  flush of all ten chains (`scripts/scan_flush.sh`), each seen to fail on a
  bad input.

Open:

* The clock tree, routing and GDS stages (`flow/cts.tcl`, `flow/route.tcl`,
  `flow/finish.tcl`) ran once to a routed database with no router violation.
  The remaining slew misses on pass-through output buffers (up to 37 ps over
  the 320 ps limit) are not repaired yet.
* The misses of `signoff/pending`: hold on one pass-through input bit and on
  the scan inputs in `shift`, slew at the `pass_out` port buffers, IR drop in
  the pass-through band, and the register match of the `rtl` check after
  synthesis renamed or merged registers. The ECO stage that should repair the
  first two on the routed database is not written yet.
* Our clock-slew check of the final layout (`make check-clock-slew`, every
  pin of both trees at each corner and mode) fails at the typical corner:
  66.9 ps at the input of the west SRAM clock buffer against 60 ps. The
  pass-through skew check passes at every corner (stage columns 1.5 to 4.5 ps
  apart). Both scripts were seen to fail on a bad input.
* The hand-off views (LEF, Liberty) and a `make signoff` target that runs the
  whole flow, the sign-off command and our scripts.
* The instance count is about 60% over the planned 50,000, because each lane
  takes about 31,000 cells (two twiddle multipliers and the delay lines).
  The throughput and latency goals need two lanes, so `LANES` stays 2.
* The parabolic interpolation on squared magnitudes is biased toward the
  nearest lag (specification, section Magnitude and peak).
* RTL freeze has not been declared.
* Four mutants of the default draw survive; each changes only clock-gate
  power or a valid bit that a minimum-length reset clears: the fit's gate
  enable (`rtl/pab_fit.sv:138`, two mutants), lane 1's gate enable
  (`rtl/pab_lane.sv:73`) and the store's `lane_valid` reset
  (`rtl/pab_spectrum_store.sv:145`). No test from the ports can see them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification, with floorplan and clocking), `interface.rst` (ports, registers, link and reset rules), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the compile order |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | Top-level self-checking testbench |
| `model/` | Bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | Model tests, lane unit bench, generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | Own checks and flow utilities |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts and its asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and GNU
make. `build/` holds every generated file and may be a link to a cache
folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vectors, all bench runs, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the stage check, `signoff run --early` on the placed database, and the floorplan check with its self-test |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each is redone only when the content of its inputs changes |
| `make bench` | All testbench runs with Verilator, and the one-lane run of `pilot_load` |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
