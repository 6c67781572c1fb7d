# Pilot acquisition bank (pab)

The pilot acquisition bank measures timing, polarization skew and residual
dispersion from the pilot tones of the 16 digital subcarriers of one
wavelength in a coherent optical DSP. It captures a 64-bin pilot spectrum per
stream for 32 streams, correlates each stream with its QPSK pilot through a
64-point IFFT in two engine lanes, interpolates the correlation peak, and
fits delay against subcarrier frequency in each polarization. A 512-bit bus
of the top level passes through it with exactly two cycles of latency. It is
one flat ASAP7 block at 1.125 GHz with 11 SRAM macros. Two functional ECO
revisions follow the frozen base: `pab_eco1` adds peak qualification, and
`pab_eco2` adds scheduler priority on top of it.

![Floorplan of the routed block: store and peak log macros along the north edge, the pass-through band with its two register columns across the middle, lane 1 in and above the band, lane 0, the fit and the scheduler in the south half](doc/images/pab_layout.png)

Routed block of [run 036](runs/036_mended_base.rst), 285.12 x 142.56 um,
drawn by `make picture`. Standard cells are coloured by unit and macros are
outlined with their pin edge in bold. No routing is drawn.

## Targets and results

The RTL was frozen at commit 8dd87da and changed after the freeze for three
defects: the APB crossing's outcome when a core reset meets an access and
the capture's block start in the base (commits ba82613 and 29d95b3), and the
fit's reference after a reset in `pab_eco2`'s patch (commit 3dc88dc). The
base's column is [run 036](runs/036_mended_base.rst): the mended RTL laid
out from synthesis on the deeper clock tree with the flow at commit a5710e0,
and `make signoff-base RECORD=1` at commit 0ae99d1, which changed no RTL or
flow file; [run 038](runs/038_base_rebuilt.rst) rebuilt it at commit 20226a1
with equal figures. The revisions' columns are their layouts on the earlier
base: ECO 1 from [run 027](runs/027_eco1_leaf.rst), with the flow at commits
652b2aa and ec63c03, and ECO 2 from [run 028](runs/028_eco2.rst), with the
flow at commit ec63c03 and the views at 7f0897f. A clean checkout of commit
eb96485 rebuilds both byte for byte (runs 029 to 031); the flow at this
commit builds the deeper clock tree and does not. Those two layouts hold the
RTL from before the three changes, so all three defects are open at the
revisions' levels: both hold the APB acknowledge that a core reset cuts and
the capture's block start, and `pab_eco2`'s gives no fit while every block's
start subcarrier is unlocked or has dropped since the reset. No layout of
either revision on the mended base has been finished.

Timing is at the slow corner (SS, 0.63 V, 100 C) in the `func` mode with
the specification's 5% derates, 10% on the SRAM macros, 27 ps setup and 8 ps
hold uncertainty, unless a row says otherwise. Figures that rest on the
SRAMs' typical-only view are estimates.

| Target | Specification | Base, run 036 | ECO 1 on the earlier base, run 027 | ECO 2 on the earlier base, run 028 |
|---|---|---|---|---|
| Setup, every mode and corner | 888.8 ps period | +35.2 ps | +0.5 ps | +3.8 ps |
| Hold, both modes, every corner | >= 0 | +5.1 ps (FF), +8.0 ps (TT), +7.1 ps (SS) | +4.6 ps (FF), +8.8 ps (TT), +13.7 ps (SS) | +4.6 ps (FF), +8.8 ps (TT), +13.8 ps (SS) |
| Block interval, back to back (bench) | at most 1,024 cycles | 1,024 | 1,024 | 1,024 |
| Result latency, engine idle (bench) | at most 1,200 cycles | 1,135 | 1,162 | 1,162 |
| Instances | about 50,000, ceiling 100,000 | 78,771 synthesized, 85,512 placed, 73,377 logic cells without buffers and ties | 79,092 synthesized, 84,735 placed, 73,696 logic cells | 79,486 synthesized, 84,935 placed, 74,045 logic cells |
| ECO size | at most 250 cells added or moved | | 154 added, 0 moved (9 removed, 4 resized, 710 nets rerouted) | 217 added, 0 moved (17 removed, 9 resized, 768 nets rerouted) |
| SLVT share of logic instances | at most 28% | 11.2% | 11.3% | 11.3% |
| Starting utilization | 46%, fixed at RTL freeze | the frozen outline (45.86% synthesized, runs 006 and 028), 50.6% routed with taps and macros | the base's outline (45.86%), patched RTL 45.94% (not judged), 50.1% routed | the base's outline (45.86%), patched RTL 46.11% (not judged), 50.2% routed |
| Router violations | 0 | 0 | 0 | 0 |
| Clock-pin slew at TT | at most 60 ps (tree target) | 32.6 ps at the registers, 42.2 ps worst tree pin (`sram_clock_trunk/A`) | 36.8 ps at the registers, four leaf buffer inputs up to 80.3 ps (missed) | 36.4 ps at the registers, the same leaf buffer inputs up to 80.3 ps (missed) |
| Pass-through and port registers | within 44.4 ps of the mean | passed at SS, TT and FF | passed at SS, TT and FF | passed at SS, TT and FF |
| Coverage, lines and branches | 90% | 99.6% and 98.6% | 99.6% and 98.6% | 99.6% and 98.7% |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 |
| Static IR drop | 3% per rail | 1.40% (9.8 mV) | 1.43% (10.0 mV) | 1.43% (10.0 mV) |
| Slew | 320 ps | no pin over (318.2 ps worst, SS) | no pin over (308.3 ps worst) | no pin over |
| DRC, LVS | clean | both pass | both pass | both pass |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed with `frozen` | SIGNOFF PASS, 28 checks passed with `frozen` |

## What is closed and what is open

The block is not signed off, and release 1.0 is not declared. It counts as
signed off only when the sign-off command and our own checks pass together
at every level. The base passes both on run 036's layout. Both revisions
pass the command on their layouts on the earlier base, whose clock tree
misses our own clock slew check at four leaf buffer inputs; that miss stays
in `signoff/pending` until both revisions pass on the mended base.

| Level | Last finished layout, repeated in | RTL of that layout | Sign-off command | Release bars | Own checks |
|---|---|---|---|---|---|
| `pab` | run 036, flow at commit a5710e0; run 038 at commit 20226a1 | mended | SIGNOFF PASS | 28 passed, `record` 20 of 20, `release: true` | all pass |
| `pab_eco1` | run 027 on the earlier base, flow at commits 652b2aa and ec63c03; runs 030 and 032 | before the three changes | SIGNOFF PASS | 29 passed, `record` 21 of 21 | all pass but clock slew |
| `pab_eco2` | run 028 on the earlier base, flow at commit ec63c03; runs 030 to 032 | before the three changes | SIGNOFF PASS | 29 passed, `record` 21 of 21 | all pass but clock slew |

Open:

* `make signoff` from a clean checkout does not pass at this commit, since
  no run has finished ECO 1's layout on the mended base. At commit 3dce3f9
  it exited with 2 on two machines outside the runs recorded here, in ECO
  1's route loop, whose failing step that flow left unprinted; that cause
  is not known. The route loops now print the attempt, the step, its exit
  code and the last lines of its log wherever they stop before their end,
  a clock pin without access on a leaf that a revision routes again frees
  its neighbours' signal nets, and `make signoff` fails without trying ECO
  2 and the ECO views when ECO 1 leaves no final layout. Whether ECO 1's
  loop now comes to its end is known only from a run that takes it there.
* Clock slew. In the signed-off revision layouts of runs 027 and 028, on
  the earlier base's tree, four leaf buffer inputs reach up to 80.3 ps at TT
  against the tree's 60 ps target, set by the far wire of one branch net
  ([run 033](runs/033_clock_slew_diagnosis.rst)); the sign-off's own check at
  the registers passes. The deeper tree, which the flow now builds, passes
  at every corner and in both modes on the base's final layout, 42.2 ps
  worst at TT ([run 036](runs/036_mended_base.rst)). The row in
  `signoff/pending` stays until both revisions pass on that base.
* ECO 1 and ECO 2 on the mended base. ECO 1's netlist change on it passes
  its own check (162 cells added, 16 removed, 32 new flip-flops), and its
  ECO stage stopped in its route loop after attempt 1
  ([run 037](runs/037_eco1_mended_base.rst)), so its size and timing after
  routing are not known. ECO 2 waits for ECO 1's layout. Both revisions'
  patches pass their model tests, their testbench runs and the sign-off
  command's function checks in their trees at commit 0541297
  ([run 040](runs/040_base_eco_resumed.rst)).
* The base at this commit. `flow/eco.tcl`, an input of the base's ECO stage,
  differs from run 036's in its release step, so `make` builds the base's
  ECO stage again, and no such build has come to its end. The rebuild of
  runs 039 and 040 is equal to run 036 through route attempt 5 and its
  release; attempt 6, which ended run 036's loop, is still to run.
* Run time. The build folder is kept only on the machine, which has come up
  new with an empty build folder three times and kept it once. On a machine
  as slow as that of runs 036, 039 and 040, the base takes about 12 hours
  from synthesis to the end of its ECO stage, longer than the machine runs
  without a stop, so ECO 1's route loop is reached only where the build
  folder survives a stop. Each route attempt of an ECO stage runs the
  router's first two passes over the whole die, about 35 minutes each
  however few nets it routes, so one attempt takes 66 to 101 minutes there
  (runs 036 and 040) and 37 to 48 minutes on run 038's machine. Stages to
  detailed route took 3 hours 15 minutes in run 036, 1 hour 37 minutes in
  run 038 and 2 hours 52 minutes in run 039. `make signoff` from a clean
  checkout took about 9 hours 50 minutes on 8 threads in run 031, in three
  pieces that resume by content ([run 031](runs/031_clean_eco2.rst)), and
  with every stage built it runs all three levels in one make call in about
  an hour ([run 032](runs/032_signoff_one_piece.rst)).
* Flow rules that the signed-off revision layouts of runs 027 and 028 have
  not been through: the ECO release's margin for each marker, so that a
  marker on a held net does not hide one on a new net; the module levels
  that the ECO stage adds for a netlist change's cells before it reads
  parasitics; the buffer that ECO 2's netlist change gives new loads on an
  existing net where they are more than four and over a quarter of its
  load, which keeps its 18 new reset inputs off `core_rst` and the block's
  critical path (209 cells instead of 205); the revision's clear step; and
  the deeper clock tree. The base's layout of run 036 has been through all
  of these that apply to it but the release step for a clock pin.
* Five mutants of the sign-off's draw on the mended base RTL survive (run
  of `make function` at commit 0644f4e): the fit's gate enable
  (`rtl/pab_fit.sv:138`, two), lane 1's gate enable (`rtl/pab_lane.sv:73`),
  the store's `lane_valid` reset (`rtl/pab_spectrum_store.sv:145`) and
  `state == LOG` stuck at 1 in `u_regs.finish` (`rtl/pab_regs.sv:228`). Our
  own RTL runs catch the first four with probes inside the design
  (specification, section Clocks, resets and test), which the sign-off's
  bench may not use. The fifth changes no output, since `log_done` comes
  only in that state, but the sign-off's own proof is cut off undecided
  ([run 028](runs/028_eco2.rst), section Release bars). A sixth
  (`rtl/pab_booth_pkg.sv:11`) is equivalent ([run 008](runs/008_signoff.rst),
  section Mutants). The counts are 27 of 30 and 17 of 20.
* The instance count is about 60% over the planned 50,000, because each lane
  takes about 31,000 cells. The throughput and latency goals need two lanes,
  so `LANES` stays 2 (specification, section Outline).
* Tag 0 beats directly before a block's first beat, from an extra tag 0
  beat or from a block cut inside its first stream, cost that block too,
  since the block that they start or continue takes that block's first tag 0
  beats and then breaks (interface, section Pilot capture link).
* The parabolic interpolation on squared magnitudes is biased toward the
  nearest lag (specification, section Magnitude and peak).
* ECO 2's patched RTL synthesizes to 46.11% of the frozen core, over the 46%
  at which the base's outline was sized. The floorplan check gives that
  figure and judges the target on the frozen RTL, whose outline both
  revisions keep ([run 028](runs/028_eco2.rst), section Floorplan check).
* The Liberty models carry no on-chip variation, since `write_timing_model`
  sets the SDC's derates aside
  ([integration notes](doc/integration.rst), section Hand-off views).

Closed:

* The specification ([doc/plan.rst](doc/plan.rst)), ports and registers
  ([doc/interface.rst](doc/interface.rst)), design review
  ([doc/design_review.rst](doc/design_review.rst)), integration notes with
  the hand-off views ([doc/integration.rst](doc/integration.rst)) and the
  ECO flow ([doc/eco_flow.rst](doc/eco_flow.rst)).
* The testbench moves a reset change that falls in a clock edge's time
  step 1 ps later, and raises `core_rst_n` at least 20 ps before a
  `core_clk` edge, where Verilator could drop that edge for the clock-gate
  probes (commits d41c5b1 and 5f269ca). The ECO 1 testbench patch no
  longer carries the same change.
* The bit-exact reference model with its tests and generated vectors, and
  the full RTL at `LANES = 2`, frozen at commit 8dd87da and mended since,
  whose testbench runs pass with the function checks, in the base and in
  both revisions' trees.
* The flow from synthesis to GDS with the ECO stage on the routed database,
  and the hand-off views of the base and of `pab_eco2`
  ([runs](runs/README.rst) for each run's record).
* The base with the mended RTL, laid out from synthesis on the deeper
  clock tree and signed off by the command with every own check passed
  ([run 036](runs/036_mended_base.rst)).
* Both ECO revisions on the earlier base, with the RTL from before the
  changes after the freeze, signed off by the command with the clock tree,
  pins and outline frozen, 154 and 217 cells added and none moved (runs 027
  and 028), and the `lock_status` path of `pab_eco2` timed on its layout
  (integration notes, section ECO revisions).
* CI (`.ci/run`, which calls `make ci`) passed in 35 minutes at the landing
  of commit 0541297, and in 39 minutes on a fresh clone of that commit with
  an empty HOME.

## Build and sign-off

| Command | What it does |
|---|---|
| `make ci` | The test command. Model and flow-script tests and vectors, then every bench run and the sign-off command's function checks beside the flow through placement, with the stage and floorplan checks and their self-tests and `signoff run --early` |
| `make signoff` | Every stage to GDS, the IR feed points, the base's views and own checks beside `signoff run signoff/pab.toml`, then both ECO revisions with their sign-off and own checks, and the ECO revision's views; ECO 2 and the views are tried only when ECO 1's final layout was made. It fails if any of them fails, and `RECORD=1` records each level's figures in `runs/signoff.csv` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | Flow stages, each redone only when the content of its inputs changes |
| `make views` | Hand-off views of the base in `build/pab/views` and of `pab_eco2` in `build/pab_eco2/tree/build/pab/views` |
| `make signoff-base`, `eco1`, `eco2`, `signoff-eco1`, `signoff-eco2` | The base's sign-off with its views and own checks, a revision's layout in its tree, and its sign-off with its own checks |
| `make bench`, `eco-trees`, `bench-eco1`, `bench-eco2` | Testbench runs of the base, the revisions' trees, and each revision's model tests and testbench runs |
| `make check-floorplan`, `check-clock-slew`, `check-pass-skew`, `check-vt`, `four-state`, `scan-flush` | Own checks of what the sign-off command does not measure |
| `make test-check-floorplan`, `test-backend-checks`, `test-views-checks`, `test-own-sims` | The own checks on damaged copies or bad inputs, where each must fail |

The stage times on 8 threads are in the run records of the base
([run 021](runs/021_clean_signoff.rst), and on two other machines
[run 036](runs/036_mended_base.rst) and [run 038](runs/038_base_rebuilt.rst)), of ECO 1 and ECO 2 (runs 027 and
028) and of the clean checkout ([run 031](runs/031_clean_eco2.rst)).

## Tools

The project needs the machine's `signoff` command, which runs the sign-off,
OpenROAD with OpenROAD-flow-scripts and its asap7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and GNU make. `build/` holds every generated file and may be a link
to a cache folder.
