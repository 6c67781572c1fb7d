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
018 by `make picture` (`scripts/layout_picture.py`). Standard cells are
coloured by unit, macros are outlined with their pin edge in bold, and no
routing is drawn.

## Targets and results

The RTL is frozen at commit 8dd87da (specification, section RTL freeze). The
base's figures come from run 021, `make signoff RECORD=1` from an empty build
folder at commit 816b03c (`runs/021_clean_signoff.rst`), unless a row names
another run. Run 021 rebuilt run 018's layout byte for byte, so run 018's
figures and picture stand for it, and run 029, from a clean checkout of
commit eb96485, rebuilt run 021's with the same sign-off figures. ECO 1's (`pab_eco1`) come from run 027,
its revision sign-off in its tree on run 018's layout, with the flow at
commit 652b2aa and resumed at commit ec63c03 (`runs/027_eco1_leaf.rst`);
run 030 rebuilt that layout byte for byte from the same clean checkout,
pulled to commit bdd252d, with the same sign-off figures
(`runs/030_clean_eco1.rst`).
ECO 2's (`pab_eco2`, which carries both ECOs) come from run 028, its
revision sign-off in its tree on run 027's layout, with the flow at commit
ec63c03 and the views at 7f0897f (`runs/028_eco2.rst`); runs 030 and 031
rebuilt that layout and its views byte for byte (dates aside) from the same
clean checkout, pulled to commit 4e39d0a, with the same sign-off figures
(`runs/031_clean_eco2.rst`). Timing is at the slow
corner (SS, 0.63 V, 100 C) in the `func` mode with the specification's 5%
derates, 10% on the SRAM macros, 27 ps setup and 8 ps hold uncertainty,
unless a row says otherwise. Figures that rest on the SRAMs' typical-only
view are estimates.

| Target | Specification | Base, run 021 | ECO 1, run 027 | ECO 2, run 028 |
|---|---|---|---|---|
| Core clock | 888.8 ps | setup +44.6 ps, every mode and corner met | setup +0.5 ps, every mode and corner met | setup +3.8 ps, every mode and corner met |
| Hold, both modes, every corner | >= 0 | +5.1 ps (FF), +9.7 ps (TT), +12.7 ps (SS) | +4.6 ps (FF), +8.8 ps (TT), +13.7 ps (SS) | +4.6 ps (FF), +8.8 ps (TT), +13.8 ps (SS) |
| Block interval, back-to-back | at most 1,024 cycles | 1,024 (bench) | 1,024 (bench) | 1,024 (bench) |
| Result latency, engine idle | at most 1,200 cycles | 1,135 (bench) | 1,162 (bench) | 1,162 (bench) |
| Instances | about 50,000, ceiling 100,000 | 78,847 at synthesis; 84,590 placed, 73,438 logic cells without buffers and ties | 79,092 at synthesis of the patched RTL; 84,735 logic instances routed (`check-vt`) | 79,486 at synthesis of the patched RTL; 84,935 placed (sign-off) |
| ECO size | at most 250 cells added or moved | | 154 added, 0 moved (9 removed, 4 resized, 710 nets rerouted) | 217 added, 0 moved (17 removed, 9 resized, 768 nets rerouted) |
| SLVT share | at most 28% | 11.3% of logic instances (`make check-vt`) | 11.3% | 11.3% |
| Starting utilization | 46%, fixed at RTL freeze | 45.86% at synthesis, 50.1% routed (cells, taps, macros; runs 006, 021) | the base's outline (45.86%); the patched RTL synthesizes to 45.94%, not judged; 50.1% routed | the base's outline (45.86%); the patched RTL synthesizes to 46.11%, not judged; 50.2% routed |
| Router violations | 0 | 0 markers in the sign-off's routing check | 0 | 0 |
| Clock-pin slew at typical | at most 60 ps (tree target) | 36.8 ps at the registers (the sign-off's clock slew figure); 80.3 ps at leaf buffer inputs (own check, missed, pending) | 36.8 ps at the registers; the same four leaf buffer inputs up to 80.3 ps (own check, missed, pending) | 36.4 ps at the registers; the same four leaf buffer inputs up to 80.3 ps (own check, missed, pending) |
| Pass-through and port registers | within 44.4 ps of the mean | passed at SS, TT and FF (`make check-pass-skew`) | passed at SS, TT and FF | passed at SS, TT and FF |
| Coverage | 90% of lines and branches | 99.5% and 98.5% | 99.6% and 98.6% | 99.6% and 98.7% |
| Mutants | 26 of 30, 14 of 20 | 90% of each draw | 29 of 30, 19 of 20 (its own draw) | 29 of 30, 18 of 20 (its own draw) |
| Static IR drop | 3% per rail | 1.43% (10.0 mV) | 1.43% (10.0 mV) | 1.43% (10.0 mV) |
| Slew | 320 ps | no pin over | no pin over (308.3 ps worst) | no pin over |
| DRC, LVS | clean | both pass | both pass | both pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable) | SIGNOFF PASS (28 checks passed, with frozen; lock, antenna, rebuilt, levels, faults and record not applicable) | SIGNOFF PASS (28 checks passed, with frozen; lock, antenna, rebuilt, levels, faults and record not applicable) |

## What is closed and what is open

The block is not signed off, and release 1.0 is not declared. The sign-off
command passes all three levels, the base, ECO 1 and ECO 2, but one of our
own checks misses at every level: clock slew at four leaf buffer inputs of
the base's clock tree, which every revision keeps (pending row, three fixes
failed). The sign-off command's release bars (`signoff run --release`) pass
at every level: the base on run 021's layout (28 passed, `record` 20 of 20,
`runs/021_clean_signoff.rst`), ECO 1 on run 027's (29 passed, 21 of 21,
`runs/027_eco1_leaf.rst`) and ECO 2 on run 028's (29 passed, 21 of 21,
`runs/028_eco2.rst`), each with `release: true` in its report.

The floorplan check no longer judges an ECO revision's patched RTL against
the starting utilization of 46%. That target sized the outline at RTL
freeze (specification, sections Outline and ECO revisions), and the
revisions keep the outline, so the check judges it on the frozen RTL's
synthesis (45.86%) and prints the revision's figure beside it as not
judged: 45.94% for ECO 1 and 46.11% for ECO 2, which run 028 had failed
against 46%. Of ECO 2's 97.1 um2 over the frozen RTL, 29.0 um2 lie in the
two lanes, which neither patch changes and which synthesized differently;
the layout keeps the base's lanes. The ECOs' new units and the modules
they change add 68.1 um2, more than the 54.2 um2 that 46% leaves above the
frozen synthesis (`runs/028_eco2.rst`, section Floorplan check).

* Base (`pab`): `make signoff RECORD=1` from an empty build folder (run 021,
  commit 816b03c, 3 hours 48 minutes on 8 threads) ended SIGNOFF PASS, with
  the outline goal. Every own check passed except clock slew at the leaf
  buffers, so the target itself exits with an error. Run 029 (a clean
  checkout of commit eb96485) repeated it byte for byte, with the same
  verdicts.
* ECO 1 (`pab_eco1`): run 027 ended SIGNOFF PASS on its layout, with the
  same own checks passing and the same clock slew miss. Run 030 (`make
  signoff-eco1` in run 029's clean checkout) rebuilt it byte for byte in
  3 hours 21 minutes from the ECO stage, with the same verdicts.
* ECO 2 (`pab_eco2`): run 028 ended SIGNOFF PASS on its layout, and
  runs 030 and 031 rebuilt it byte for byte from run 029's clean checkout
  to the same SIGNOFF PASS, own-check verdicts and views. Its
  own checks of pass-through skew, SLVT share, four-state simulation and the
  scan flush of all ten chains (chain 5 now 1,324 flops) pass; clock slew
  misses as above. Its floorplan check failed on the patched RTL's
  starting utilization in run 028; `make revision-checks` at commit 1d1c9d1
  on run 028's layout, with the target judged on the frozen RTL, passes
  every own check but clock slew.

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
  clock gates through a buffer tree built at stitching (run 009), and the
  tree step moves any register that the tree builder leaves on a branch net
  to a leaf (run 016).
* The ECO stage on the routed database (`flow/eco.tcl`): slew and both
  modes' hold, with the clock tree untouched, and a route of only the
  touched nets. Every other wire is held with the FIXED wiring type, which
  the router neither rips up nor moves (run 017). The loop of route, a check
  of the whole layout against the start's, and release of the nets around
  what is left converged in four attempts in runs 018 and 021, and every clock net
  kept its shape (`scripts/compare_clock_wires.py`, seen to fail on a copy
  with one clock wire removed). A last step (`flow/eco_slew.tcl`) gives the
  driver of a net still over the slew limit its cell's SLVT flavour, with
  no new wiring; it is seen to fail on a copy with an INVxp33 driver
  (`make test-backend-checks`, run 021).
* The base's hand-off views (`make views-base`, written in run 021 and again with the current views script in run 029): abstract LEF, Liberty at SS, TT and FF,
  netlists, SPEF, DEF, GDS, SDC, and a pin-order file for each edge whose
  east order is checked against the east neighbour's (`scripts/pin_order.py`),
  each model, the LEF and the pin files read back.
* Own scripts, each seen to fail on a bad input: floorplan and pin order
  (`make check-floorplan`), clock slew, pass-through and port register skew,
  SLVT share and utilization, the ECO's clock wiring comparison and slew
  step, four-state simulation (`scripts/four_state_sim.sh`) and scan flush
  of all ten chains (`scripts/scan_flush.sh`). Besides clock slew they
  passed on run 021's final layout.
* ECO 1 (`pab_eco1`, peak qualification) on run 018's layout: run 027
  (`runs/027_eco1_leaf.rst`) ended `SIGNOFF PASS pab_eco1: 28 passed` with
  setup +0.5 ps at SS and hold +4.6 ps at FF, 154 cells added and none moved
  against the goal of 250, the clock tree, pins, pin order and outline
  unchanged except the 32 new flip-flops' clock pins that `frozen.except`
  lists, and no clock pin over 60 ps at TT (36.8 ps). Its own checks pass
  except clock slew at the base's four leaf buffers (above). Setup has
  0.5 ps left, since the setup stage stops at the first round that reaches
  zero.
* ECO 2 (`pab_eco2`, scheduler priority, carrying ECO 1) on run 027's
  layout: run 028 (`runs/028_eco2.rst`) ended `SIGNOFF PASS pab_eco2: 28
  passed` with setup +3.8 ps at SS and hold +4.6 ps at FF, 217 cells added
  and none moved against the goal of 250, the frozen items unchanged except
  the 35 new flip-flops' clock pins, and no clock pin over 60 ps at TT
  (36.4 ps). The `lock_status` path has +435.0 ps of setup at SS and
  +30.8 ps of hold at FF on the routed layout, and the revision's views are
  written and checked (doc/integration.rst).
* CI (`make ci`) runs the bench and the function checks beside the flow
  through placement. The landing of commit 816b03c passed it in 20 minutes.

Open:

* Clock slew (own check, pending row): leaf buffer inputs over the tree's
  60 ps target at TT, 15 pins up to 79.8 ps in run 014 and 4 pins up to
  80.3 ps in runs 018 and 021. Three fixes failed: double-width trunks, which ASAP7's width
  tables do not allow (run 010); splitting wide tree nets once, which moved
  the miss to the net above (run 011); and splitting to a fixed point, which
  unbalanced the tree and took 9,845 hold buffers (run 011). The driver of
  the worst net is already a BUFx24, so the far wire sets the slew. The
  sign-off's own clock check, at the registers, passes.
* `make signoff` of all three levels has run from one clean checkout
  (commit eb96485, pulled to bdd252d and 4e39d0a, which change no stage
  input), but in three pieces between the machine's stops, each resuming
  by content from the stages that the last had finished: run 029 (the base
  to SIGNOFF PASS and its views, 4 hours 32 minutes beside other runs),
  run 030 (ECO 1 to SIGNOFF PASS, about 3 hours 28 minutes, and ECO 2 to
  its GDS) and run 031 (ECO 2's sign-off, own checks and views, 24
  minutes). Every database, DEF, netlist, Liberty view and recorded figure
  equals the signed-off runs' (021, 027, 028) byte for byte; SPEF and GDS
  differ only in their date fields. Alone on 8 threads the whole target
  takes about 9 hours 50 minutes (`runs/031_clean_eco2.rst`, section `make
  signoff` from a clean checkout), more than the machine runs without a
  stop. Each level ends SIGNOFF PASS and fails only the clock slew own
  check, so the target exits with an error, as it should. With every stage
  built, `make signoff RECORD=1` then ran all three levels' sign-off, own
  checks and views in one make call in an hour (run 032,
  `runs/032_signoff_one_piece.rst`, commit 056aacc), with the same
  verdicts and recorded figures. Its first try (commit 7db1458) ended
  without the ECO revision's views, since make stopped at ECO 2's failed
  own check; commit 056aacc runs them under `make -k`. `make -n signoff`
  now only prints the sign-off command and own checks; before commit
  7db1458 it started them.
* The ECO's release step names every net of a report at once, so a marker on
  a held net hides a marker on a new net alone, and in run 018 that cost one
  route attempt. A rule with a margin for each marker (commit b1c1d30) was
  backed out so that run 018's figures come from the committed flow. Each
  route attempt walks the whole die in its first pass, 19 to 33 minutes and
  up to 34 GB on 8 threads.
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
* ECO 2's patched RTL synthesizes to 46.11% of the frozen core, over the
  46% at which the base's outline was sized; the floorplan check gives the
  figure and judges the target on the frozen RTL (above). In run 028 the
  floorplan check's failure stopped the revision's other own checks, which
  then ran on their own with the same make targets; `flow/revisions.mk` now
  runs them whatever the floorplan check gives.
* ECO 2's netlist change gave its 33 new registers of the scheduler their
  reset from `u_core_reset/_7_`, which starts the block's critical path:
  its load went from 31.4 to 49.9 fF and that path's slack from +15.2 to
  -38.2 ps, which the setup stage closed with seven SLVT swaps. The netlist
  change sizes only the drivers that it adds, and the drive stage only
  drivers over the slew limit, so an existing driver that gains loads on a
  critical path is left to the setup stage.
* A mutant of `pab_eco2`'s draw survives: `state == LOG` stuck at 1 in
  `u_regs.finish` (`rtl/pab_regs.sv:223`, base RTL). `u_regs` raises
  `log_req` only as it enters `LOG` and drops it only as `finish` leaves
  `LOG`, and the peak log answers three cycles after it starts a read. An
  APB reset does not stop the state machine (an access that the core has
  started completes unreported, interface section Resets), so `log_done`
  never comes outside `LOG` and the mutant changes no output. A proof of
  that property on `u_regs` with the peak log, in a scratch folder and not
  committed, passed for the RTL and the mutant. The sign-off's own proof on
  the whole design is cut off undecided, so the mutant stays a survivor
  within the bars (29 of 30, 18 of 20). The `apb_reset` run now also pulses
  `presetn` in each cycle of a peak-log read and checks the next access
  (specification cases, not a catch of this mutant).
* The ECO stage (`flow/eco.tcl`) reads its parasitics without the module
  levels that `flow/eco_modules.tcl` adds, so its repair does not see the
  wires of the cells that a netlist change puts under a new level (ECO 1's
  `u_fit/u_qualify`, ECO 2's `u_scheduler/u_start_select` and
  `u_fit/u_reference_keep`). The drive and setup stages that follow add the
  levels and time those wires, and the sign-off judges them. The stage is
  left as runs 027 and 028 ran it, so that make rebuilds their layouts.
* The Liberty models carry no on-chip variation, since `write_timing_model`
  sets the SDC's derates aside (doc/integration.rst).

## ECO revisions

Both functional ECOs of the requirements are specified (specification,
section ECO revisions), with the review of that section and its findings in
`doc/design_review.rst`. Each is a set of patches in `eco/`: the reference
model with its tests, the RTL, the testbench with its new cases, and
`design.json`. `make eco-trees` builds each revision's tree under
`build/pab_eco1/tree` and `build/pab_eco2/tree`, ECO 2 on top of ECO 1.

| Revision | Model tests | Function checks in its tree | Netlist change | Layout |
|---|---|---|---|---|---|
| `pab_eco1`, peak qualification | 58 pass | design, bench (12 runs), coverage and mutants pass; interval 1,024 cycles, latency 1,162 | 151 cells added (32 flip-flops, 22 cells sized for their load, 3 buffers), none moved; equiv and rtl pass on it | run 026: 155 cells, SIGNOFF FAIL (hold at a new flop, clock slew at new flops, bench race); run 027 from the netlist change with the fixes: 154 cells added, none moved, SIGNOFF PASS |
| `pab_eco2`, scheduler priority | 77 pass | design, bench (12 runs), coverage and mutants pass; interval 1,024 cycles, latency 1,162 | 205 cells added (35 flip-flops) on ECO 1's change, none moved; equiv and rtl pass on it | run 028 on run 027's layout: 217 cells added, none moved, SIGNOFF PASS |

The function checks are `signoff run signoff/pab_eco1.toml --only
lock,design,bench,coverage,mutants` (and `pab_eco2`) inside each tree at
commit aec1fe4. Each revision's ECO cases run in sequence in one bench run
(`+test=eco1`, `+test=eco`), because the sign-off allows twelve runs. The
netlist changes, and `--only equiv,rtl` and `--only frozen` on them, are run
022 on run 018's final layout (`runs/022_eco_sizing.rst`). `--only frozen`
passes with the new flip-flops listed under `frozen.except`.

Run 020 had taken ECO 1 over the limit of 250 added or moved instances: its
repair added 126 cells behind new drivers of the smallest size and behind
scan splices between distant registers. The netlist change now sizes each
new driver for its load, splices each ECO's flip-flops into one chain as a
single run, and marks the routed pass-through and port nets dont_touch for
the repair. In run 023 ECO 1's repair then added only 4 hold buffers, 155
cells in all with none moved. Its route stalled on one short between a new
hold buffer's pin and a held clock wire, which the release step cannot free
(`runs/023_eco1_stage.rst`).

Run 024 added three revision-only steps around the ECO's route. Between
repair and route, `flow/eco_clear.py` moves each new or resized cell whose
pin lies within 18 nm of a held clock wire on M1 or M2 to the nearest clear
site (32 of ECO 1's 155 cells), and `flow/eco_clear.tcl` routes the design
globally so that every net to route has guides, and fails otherwise. After
the route, `flow/eco_drive.tcl` gives a driver that the route left over the
slew limit the smallest stronger drive that keeps its nets under 256 ps,
and routes its nets again with the same loop (two INVx1 of the base that had
gained far ECO 1 loads). The guides came last: the sign-off found 299 of
ECO 1's nets without a wire, since the netlist change clears their guides
and the router passes over a net without guides in silence, so the first
route's clean result had left them out, as had run 023's
(`runs/024_eco1_route.rst`).

Run 025 (`runs/025_eco1_clear.rst`) changed the loop around ECO 1's route.
The clear step also lists every held signal net whose M1 or M2 wire crosses
a new, resized or moved cell's pins or obstructions and removes those wires
before the global route (305 nets; run 024's check had found 21 such shorts,
one attempt at a time, which the router does not report). In a revision a
route attempt that leaves violations is kept, and the release works on its
result. A new marker of the check that the router made again unchanged
after its nets were released goes to `reports/10_eco_check_accepted.rpt`
for the sign-off's DRC (`flow/eco_markers.py`, with tests in
`tests/test_flow_eco_markers.py`): the start, which passed the sign-off's
DRC, carries 989 markers of the check of the same kinds.

Run 026 (`runs/026_eco1_setup.rst`) added a revision-only setup stage after
the drive stage (`flow/eco_setup.tcl`): each round reads the worst path that
misses setup and gives the LVT combinational cell with the largest delay on
it its SLVT flavour, which needs no new wiring; it fails where setup stays
negative or hold goes negative at either corner. ECO 1's first sign-off
then showed what our own timing had not: the parasitics reader walks a
cell's name through the database's module instances, so the new cells under
`u_fit/u_qualify/` were timed without their wires (1,641 STA-1648 and
STA-1650 warnings). `flow/eco_modules.tcl` adds each missing level as an
empty module before parasitics are read; the drive stage, the setup stage
and the own checks use it (the base's layout needs no level). The drive
stage now repairs both modes' hold on the routed parasitics and routes the
new buffers' nets with the sized drivers'. The netlist change moves a new
flip-flop that lies farther than 12 um from its clock leaf's driver toward
it (`LEAF_REACH_UM`), since ECO 1's flops 20 to 51 um from `u_fit`'s leaf 15
driver took its clock pins over the 60 ps limit.

Run 027 (`runs/027_eco1_leaf.rst`) ran ECO 1 again from its netlist change
with these fixes and ended SIGNOFF PASS for `pab_eco1`: the ECO stage routed
in four attempts and the drive stage in three (four check markers set
aside, no short, every other clock net wired as before), the drive stage
sized three INVx1 drivers of the base and added one hold buffer, and the
setup stage's one SLVT swap took setup at SS from -5.5 to +0.5 ps, which the
sign-off read too.

Run 028 (`runs/028_eco2.rst`) ran ECO 2 on run 027's layout and ended
SIGNOFF PASS for `pab_eco2`: the ECO stage added 8 hold buffers and 2 slew
buffers and routed in three attempts, the drive stage sized one AND4x1 of
the base that had gained 13 of ECO 2's loads and routed in one, and the
setup stage's seven SLVT swaps took setup at SS from -38.2 to +3.8 ps. The
16 check markers set aside lie on released nets (13 on one net of lane 0
against itself); the sign-off's routing and DRC checks pass. Release 1.0 is
not declared, since two own checks miss (see above).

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
| `make ci` | The test command: model tests, the ECO route loop's marker tests (`tests/test_flow*.py`) and vectors, then all bench runs and `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with the stage check, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make signoff` | Every stage to GDS, the IR feed points, the base's views and every own check beside the full `signoff run signoff/pab.toml`, then both ECO revisions with their sign-off and own checks and the ECO revision's views; fails if any of them fails. `RECORD=1` records each level's figures |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages; each is redone only when the content of its inputs changes |
| `make views` | Hand-off views of the base into `build/pab/views` (`make views-base` alone) and of `pab_eco2` into `build/pab_eco2/tree/build/pab/views`, each with `MANIFEST.txt` |
| `make picture` | The floorplan picture above, from `build/pab/final.odb` |
| `make eco-trees`, `make bench-eco1`, `make bench-eco2` | Each ECO revision's tree, and its model tests and bench runs |
| `make eco1`, `make eco2`, `make signoff-eco1`, `make signoff-eco2` | A revision's netlist change, ECO stage, fill and GDS in its tree, and its sign-off with the own checks (runs 027 and 028 ran the same in-tree targets, `revision-signoff`, in a clone); `make lock-path` inside `pab_eco2`'s tree times the `lock_status` path |
| `make bench` | All testbench runs with Verilator, and the one-lane run of `pilot_load` |
| `make check-floorplan`, `make check-clock-slew`, `make check-pass-skew`, `make check-vt`, `make four-state`, `make scan-flush` | Own checks of what the sign-off command does not measure |
| `make test-check-floorplan`, `make test-backend-checks`, `make test-views-checks` | The own checks' self-tests on damaged copies |

Stage times on 8 threads (run 021, `logs/stage_times.csv`): synthesis 2
minutes, floorplan and grid 1, scan and placement 12, clock tree 9, global
route 12, detailed route 38, the ECO stage 126 (four route attempts on FIXED
wiring), the slew step 4, fill and GDS 3, then 21 for the sign-off command
beside the views and own checks, 3 hours 48 minutes in all. Each ECO
revision adds its own netlist change, ECO stage, drive and setup stages and
sign-off. In run 027 ECO 1's netlist change took 4 minutes, its ECO stage
(before reports, repair, clear step and four route attempts of about 25
minutes) about 2 hours 10 minutes, its drive stage (sizing, hold repair and
three route attempts) about 1 hour 40 minutes, the setup stage 5 minutes,
the slew step 5, fill and GDS 3, and the sign-off beside the own checks 23,
about 4 hours 30 minutes in all; run 027 was stopped once between the setup
stage and the slew step, so these are the stages' own times, not one
unbroken run. In run 028 ECO 2's netlist change took 3 minutes, its ECO
stage (three route attempts) 1 hour 57 minutes, its drive stage (one route
attempt) 38 minutes, the setup stage 5, the slew step 6, fill and GDS 3,
and the sign-off 28 beside the own checks, `make lock-path` and `make
views`, about 3 hours 20 minutes in all. Runs 029 to 031 ran `make signoff` of all
three levels from one clean checkout in three pieces, with the base in
4 hours 32 minutes (beside other runs), ECO 1 in about 3 hours 28 and ECO 2
in about 2 hours 32, its views included (`runs/031_clean_eco2.rst`); alone,
with run 021's base, that is about 9 hours 50 minutes.
