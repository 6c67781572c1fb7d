# Pilot acquisition bank (pab)

The pilot acquisition bank measures timing, polarization skew and residual
dispersion from the pilot tones of the 16 digital subcarriers of one
wavelength in a coherent optical DSP. It captures a 64-bin pilot spectrum per
stream for 32 streams, correlates each stream with its QPSK pilot through a
64-point IFFT in two engine lanes, interpolates the correlation peak, and
fits delay against subcarrier frequency in each polarization. A 512-bit bus
of the top level passes through it with exactly two cycles of latency. It is
one flat ASAP7 block at 1.125 GHz with 11 SRAM macros.

![Floorplan of the routed block: store and peak log macros along the north edge, the pass-through band with its two register columns across the middle, lane 1 in and above the band, lane 0, the fit and the scheduler in the south half](doc/images/pab_layout.png)

Routed block, 285.12 x 142.56 um, drawn from `build/pab/final.odb` of run
008 by `make picture` (`scripts/layout_picture.py`). Standard cells are
coloured by unit, macros are outlined with their pin edge in bold, and no
routing is drawn.

## Targets and results

The RTL is frozen at commit 8dd87da (specification, section RTL freeze). The
figures below come from run 014, which built that RTL from an empty build
folder and ran the full sign-off (flow of commits f94fad6 and ba15b43,
`runs/014_clean_signoff.rst`), unless a row names another run. Timing is at
the slow corner (SS, 0.63 V, 100 C) in the `func` mode with the
specification's 5% derates, 10% on the SRAM macros, 27 ps setup and 8 ps
hold uncertainty, unless a row says otherwise. Figures that rest on the
SRAMs' typical-only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 888.8 ps | setup +45.4 ps, every mode and corner met | run 014 |
| Hold, both modes, every corner | >= 0 | +5.1 ps (FF), +10.5 ps (TT), +20.7 ps (SS) | run 014 |
| Block interval, back-to-back | at most 1,024 cycles | 1,024 | run 014 (bench) |
| Result latency, engine idle | at most 1,200 cycles | 1,135 | run 014 (bench) |
| Instances | about 50,000, ceiling 100,000 | 78,847 at synthesis; 85,163 placed, 73,438 logic cells without buffers and ties | run 014 |
| SLVT share | at most 28% | 11.2% of logic instances | `make check-vt`, run 014 |
| Starting utilization | 46% | 45.9% at synthesis, 50.2% routed (cells, taps, macros) | runs 006, 014 |
| Router violations | 0 | 101 markers of the sign-off's routing check after the ECO route (missed; cause and fix in run 014) | run 014 |
| Clock-pin slew at typical | at most 60 ps (tree target) | 67.5 ps at one register on a branch net (missed, fixed in the tree step); 79.8 ps at 15 leaf buffer inputs (own check, missed) | run 014 |
| Pass-through and port registers | within 44.4 ps of the mean | passed at SS, TT and FF | `make check-pass-skew`, run 014 |
| Coverage | 90% of lines and branches | 99.5% and 98.5% | run 014 |
| Mutants | 26 of 30, 14 of 20 | 90% of each draw | run 014 |
| Static IR drop | 3% per rail | 1.43% (10.0 mV) | run 014 |
| Slew | 320 ps | no pin over, scan-enable pins included | run 014 |
| DRC, LVS | clean | LVS passes; DRC 22 markers in 87 of 435 windows, from the ECO route (missed) | run 014 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on routing, drc, clocks and a stale pending row | run 014 |

## What is closed and what is open

The block is not signed off. Run 014 built the frozen RTL from an empty
build folder to sign-off in 130 minutes and ended SIGNOFF FAIL. We found
three causes. A register was left by the tree builder on a branch net
(67.5 ps of clock slew), and the tree step now moves such registers to a
leaf. The ECO route put new vias 14 nm from the metal of held vias, which
the router did not see. The third was a pending row that the scan-enable
tree had made stale, and it is removed. Run 016 repeats the flow from the
clock tree with these changes. Its ECO route loop did not converge
(`runs/016_closure.rst`), so the fix of the second cause has not held and
run 016 has no sign-off.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with the hand-off views).
* Bit-exact reference model with its tests, and generated vectors.
* Full RTL at `LANES = 2`, frozen at commit 8dd87da. The testbench's eleven
  runs pass, with the function checks `lock, design, bench, coverage,
  mutants`. In our own RTL runs the testbench also checks every clock gate
  and the state after each reset (specification, section Clocks, resets and
  test).
* The flow from synthesis to GDS. `scan_en` reaches the scan flip-flops and
  clock gates through a buffer tree built at stitching, which replaced a
  75-pin net routed as a 2.6 kOhm chain (run 009).
* The ECO stage's repair on the routed database (`flow/eco.tcl`): slew and
  both modes' hold, with the clock tree untouched. Its checks were seen to
  fail: the router's own check of the whole layout against the start's, on
  run 014's ECO result (115 new markers), and the comparison of every clock
  net's wiring (`scripts/compare_clock_wires.py`), on a copy with one clock
  wire removed. Its route of only the touched nets is open (see Open).
* Hand-off views (`make views`): abstract LEF, Liberty at SS, TT and FF,
  netlists, SPEF, DEF, GDS and SDC, each model and the LEF read back.
* Own scripts, each seen to fail on a bad input: floorplan and pin order
  (`make check-floorplan`), clock slew, pass-through and port register skew,
  SLVT share and utilization, the ECO's clock wiring comparison, four-state
  simulation (`scripts/four_state_sim.sh`) and scan flush of all ten chains
  (`scripts/scan_flush.sh`). Besides clock slew they passed on run 014's
  final layout.
* CI (`make ci`) runs the bench and the function checks beside the flow
  through placement. The landing of commit f94fad6 passed it in 21 minutes.

Open:

* Sign-off of the base. Run 014 ended SIGNOFF FAIL (see above), and its
  misses are rows of `signoff/pending`. Run 016 has the fixes, but its ECO
  route loop did not converge: attempts 3 and 5 ended with no router
  violation and still 157 and 229 new markers in the router's own check of
  the whole layout, mostly corner spacing against held wiring. Against
  special wiring the router does not apply every rule that its check
  applies, so the route with held wiring has to be replaced, for example by
  a route with nothing held and a comparison of the clock nets after it.
* The scan-enable slew of run 008 is closed: run 014's sign-off found no
  pin over the limit, and its pending row is gone.
* Clock slew (own check, pending row): leaf buffer inputs over the tree's
  60 ps target at TT, 4 pins up to 78.0 ps in run 008 and 15 pins up to
  79.8 ps in run 014. Three fixes failed: double-width
  trunks, which ASAP7's width tables do not allow (run 010); splitting wide
  tree nets once, which moved the miss to the net above (run 011); and
  splitting to a fixed point, which unbalanced the tree and took 9,845 hold
  buffers (run 011). The driver of the worst net is already a BUFx24, so the
  far wire sets the slew.
* The frozen testbench can release a reset exactly on a clock edge, where
  the testbench and the design disagree on the first edge that sees it. No
  base run hit it; the ECO testbench moves such changes by 1 ps.
* Four mutants of the sign-off's draw survive: the fit's gate enable
  (`rtl/pab_fit.sv:138`, two mutants), lane 1's gate enable
  (`rtl/pab_lane.sv:73`) and the store's `lane_valid` reset
  (`rtl/pab_spectrum_store.sv:145`). Our own RTL runs now catch all four
  with probes of the gated clocks and the reset state, but the sign-off's
  bench may not reach inside the design, so its count stays 27 of 30 and
  18 of 20. The fifth (`rtl/pab_booth_pkg.sv:11`) is equivalent for every
  sine that twiddle uses (run 008).
* The instance count is about 60% over the planned 50,000, because each lane
  takes about 31,000 cells (two twiddle multipliers and the delay lines).
  The throughput and latency goals need two lanes, so `LANES` stays 2.
* The parabolic interpolation on squared magnitudes is biased toward the
  nearest lag (specification, section Magnitude and peak).
* The Liberty models carry no on-chip variation, since `write_timing_model`
  sets the SDC's derates aside (doc/integration.rst).

## ECO revisions

Both functional ECOs of the requirements are specified (specification,
section ECO revisions), with the review of that section and its 13 findings
in `doc/design_review.rst`. Each is a set of patches in `eco/`: the
reference model with its tests, the RTL, the testbench with its new runs,
and `design.json`. `make eco-trees` builds each revision's tree under
`build/pab_eco1/tree` and `build/pab_eco2/tree`, ECO 2 on top of ECO 1.

| Revision | Model tests | Bench runs | Netlist change on the base's final layout | Layout |
|---|---|---|---|---|
| `pab_eco1`, peak qualification | 58 pass | 15 of 15 pass, latency 1,162 cycles | 148 cells added (32 flip-flops), none moved, changed cones proved equal to the patched synthesis | not built |
| `pab_eco2`, scheduler priority | 77 pass | 18 of 18 pass | 205 cells added (35 flip-flops) on ECO 1's result, none moved, proved equal | not built |

Model tests and bench runs are `make bench-eco1` and `make bench-eco2` at
commit b1311ca, and the netlist change is run 019 on run 014's final
layout (`runs/019_eco_size.rst`). Both changes are now under the limit of
250 added or moved instances, ECO 2 with 45 left for repair buffers
(review row E-5). Neither revision has been repaired, routed or signed off,
and release 1.0 is not declared. `make eco1`, `make eco2`, `make
signoff-eco1` and `make signoff-eco2` (`flow/revisions.mk`) are written but
have not run to the end.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification, with floorplan and clocking), `interface.rst` (ports, registers, link and reset rules), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the compile order |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | Top-level self-checking testbench |
| `model/` | Bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | Model tests, lane unit bench, generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes, and the shift mode's scan and reset port delays that the ECO's hold repair shares |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | Own checks and flow utilities |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `eco/` | Patches of the two ECO revisions (model, RTL, testbench, design.json) |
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
| `make ci` | The test command: model tests and vectors, then all bench runs and `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with the stage check, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make signoff` | Every stage to GDS, the IR feed points, the hand-off views and every own check beside the full `signoff run signoff/pab.toml`; fails if any own check fails. `RECORD=1` records the run |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages; each is redone only when the content of its inputs changes |
| `make views` | Hand-off views into `build/pab/views`, with `MANIFEST.txt` |
| `make picture` | The floorplan picture above, from `build/pab/final.odb` |
| `make eco-trees`, `make bench-eco1`, `make bench-eco2` | Each ECO revision's tree, and its model tests and bench runs |
| `make eco1`, `make eco2`, `make signoff-eco1`, `make signoff-eco2` | A revision's netlist change, ECO stage, fill and GDS in its tree, and its sign-off with the own checks (not yet run to the end) |
| `make bench` | All testbench runs with Verilator, and the one-lane run of `pilot_load` |
| `make check-floorplan`, `make check-clock-slew`, `make check-pass-skew`, `make check-vt`, `make four-state`, `make scan-flush` | Own checks of what the sign-off command does not measure |
| `make test-check-floorplan`, `make test-backend-checks`, `make test-views-checks` | The own checks' self-tests on damaged copies |

Stage times on 8 threads (run 014, `logs/stage_times.csv`): synthesis 2
minutes, floorplan and grid 1, scan and placement 11, clock tree 8, global
route 13, detailed route 40, ECO 28 with two route attempts, fill and GDS 2,
then about 25 for the sign-off command beside the views and own checks; 130
minutes in all from an empty build folder.