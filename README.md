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

Routed block, 285.12 x 142.56 um, from `build/pab/final.gds` of run 007,
drawn by `scripts/layout_picture.py` (M2 grey, M3 orange, M4 blue, M5 red,
M6 green).

## Targets and results

The RTL is frozen at commit 8dd87da (specification, section RTL freeze). All
figures below come from that RTL, laid out by runs 006 and 007 with the flow
of commit f12f598 and signed off by run 008. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the `func` mode with the specification's 5% derates,
10% on the SRAM macros, 27 ps setup and 8 ps hold uncertainty, unless a row
says otherwise. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 888.8 ps | setup +47.3 ps, every mode and corner met | run 008 |
| Hold, both modes, every corner | >= 0 | +4.5 ps (FF), +10.5 ps (TT), +20.8 ps (SS) | run 008 |
| Block interval, back-to-back | at most 1,024 cycles | 1,024 | run 008 (bench) |
| Result latency, engine idle | at most 1,200 cycles | 1,135 | run 008 (bench) |
| Instances | about 50,000, ceiling 100,000 | 78,874 at synthesis; routed 84,131 logic instances, 73,438 without buffers and ties | runs 006, 007, 008 |
| SLVT share | at most 28% | 11.3% of logic instances | `make check-vt`, run 007 |
| Starting utilization | 46% | 45.9% at synthesis, 50.0% routed (cells, taps, macros) | runs 006, 007 |
| Router violations | 0 | 0 | run 007 |
| Clock-pin slew at typical | at most 60 ps | 78.0 ps at four leaf buffer inputs (missed), 41.3 ps at the registers | `make check-clock-slew`, run 007 |
| Pass-through and port registers | within 44.4 ps of the mean | -30.6 to +21.8 ps at SS | `make check-pass-skew`, run 007 |
| Coverage | 90% of lines and branches | 99.5% and 98.5% | run 008 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | run 008 |
| Static IR drop | 3% per rail | VDD 1.24%, VSS 1.43% | run 008 |
| Slew | 320 ps | 28 scan enable pins over at FF, worst 343.5 ps (missed) | run 008 |
| DRC, LVS | clean | both pass (DRC deck on 87 of 435 windows) | run 008 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, misses in `signoff/pending` | run 008 |

## What is closed and what is open

The block is not signed off. `make signoff RECORD=1` on the layout of run 007
(run 008, `runs/008_signoff.rst`, `runs/signoff.csv`) ends SIGNOFF OPEN with
one open item, the slew of one scan enable net. Our own clock-slew check
fails at four leaf buffer inputs. Both are rows of `signoff/pending`.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with the hand-off views).
* Bit-exact reference model with its tests, and generated vectors.
* Full RTL at `LANES = 2`, frozen at commit 8dd87da. The testbench's eleven
  runs pass, with the function checks `lock, design, bench, coverage,
  mutants`.
* The flow from synthesis to GDS, with the ECO stage on the routed database
  that repairs slew and the hold of both modes (`flow/eco.tcl`). Setup and
  hold are met in both modes at every corner, IR drop is under half the
  limit, and the `rtl` check matches every register of the final netlist to
  the RTL.
* Hand-off views (`make views`): abstract LEF, Liberty at SS, TT and FF,
  netlists, SPEF, DEF, GDS and SDC, each model and the LEF read back.
* Own scripts, each seen to fail on a bad input: floorplan and pin order
  (`make check-floorplan`), pass-through and port register skew, SLVT share
  and utilization, four-state simulation (`scripts/four_state_sim.sh`) and
  scan flush of all ten chains (`scripts/scan_flush.sh`). All pass on the
  final layout.

Open:

* Slew: 28 scan enable pins of lane 1's peak registers exceed 320 ps at FF
  (343.5 ps), 8 at TT and 5 at SS. They sit on one 75-sink net (`net5994`)
  driven by a BUFx24 beside them. A probe on the final database read 42 ps
  at the driver's output and only 12.6 fF of wire, so the slew at the loads
  comes from the routed wire's resistance, not from the load, and
  `repair_design`, run again there, left all 28 in place. Rerouting that net,
  or splitting it so each branch is short, is the next change.
* Clock slew (own check): four leaf buffer inputs reach 60.1 to 78.0 ps at
  the typical corner against 60 ps. They hang on one level-4 net whose
  BUFx24 in the band drives 11 leaf buffers up to 47 um away, and the miss
  was already there after detailed route (run 006). The tree's slew sizing
  works on placement estimates and did not see it.
* The instance count is about 60% over the planned 50,000, because each lane
  takes about 31,000 cells (two twiddle multipliers and the delay lines).
  The throughput and latency goals need two lanes, so `LANES` stays 2.
* The parabolic interpolation on squared magnitudes is biased toward the
  nearest lag (specification, section Magnitude and peak).
* Five mutants survive, three of the default draw and two of the control
  draw. Four change only clock-gate power or a valid bit that a
  minimum-length reset clears: the fit's gate enable (`rtl/pab_fit.sv:138`,
  two mutants), lane 1's gate enable (`rtl/pab_lane.sv:73`) and the store's
  `lane_valid` reset (`rtl/pab_spectrum_store.sv:145`). The fifth
  (`rtl/pab_booth_pkg.sv:11`, in lane 1's first twiddle) changes a Booth
  digit's sign only where the digit is zero for every sine that twiddle
  uses (run 008). No test from the ports can see any of them.
* The ECO's route step reroutes every signal net on the kept guides, because
  a route of only the touched nets stopped with DRT-1231 (run 007). It costs
  about 44 minutes on 8 threads.
* The Liberty models carry no on-chip variation, since `write_timing_model`
  sets the SDC's derates aside (doc/integration.rst).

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
| `make ci` | The test command: model tests, vectors, all bench runs, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the stage check, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make signoff` | Every stage to GDS, the IR feed points, the hand-off views and every own check beside the full `signoff run signoff/pab.toml`; fails if any own check fails. `RECORD=1` records the run |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages; each is redone only when the content of its inputs changes |
| `make views` | Hand-off views into `build/pab/views`, with `MANIFEST.txt` |
| `make bench` | All testbench runs with Verilator, and the one-lane run of `pilot_load` |
| `make check-floorplan`, `make check-clock-slew`, `make check-pass-skew`, `make check-vt`, `make four-state`, `make scan-flush` | Own checks of what the sign-off command does not measure |
| `make test-check-floorplan`, `make test-backend-checks`, `make test-views-checks` | The own checks' self-tests on damaged copies |

Stage times on 8 threads (run 006 and 007, `build/pab/logs/stage_times.csv`):
synthesis 2 minutes, floorplan and grid 1, scan and placement 12, clock tree
10, global route 13, detailed route 41, ECO about 57 (its full reroute 44),
fill and GDS 3. The full sign-off run takes about 22 minutes on
8 threads.
