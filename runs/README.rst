Runs
====

One row per run that decided something. Timing is at the slow corner in the
``func`` mode with the specification's derates and uncertainty; hold is the
worst of the slow and fast corners. Before the clock tree the clocks are
ideal. Each record in this folder gives the tool's lines behind its row.

.. list-table::
   :header-rows: 1
   :widths: 8 16 11 10 11 10 10 14 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - synthesis
     -
     -
     -
     -
     -
     - 79,359
     - 17,790
   * - 002
     - detailed placement
     - +71.4
     - 0
     - -14.2 (ideal)
     - 0
     -
     - 77,645
     - 18,782
   * - 003
     - clock tree, repair
     - +3.0
     - 0
     - +8.9
     -
     -
     - 82,155
     -
   * - 004
     - global route
     - +1.5
     - 0
     - -1.4
     - 0
     -
     -
     -
   * - 004
     - detailed route, third pass
     - +23.0
     - 0
     - -0.42
     - 0
     - 0
     -
     -
   * - 005
     - sign-off, extracted
     - +18.7
     - 0
     - -51.8 (shift)
     - 0
     - 0
     - 78,985
     - 11,816
   * - 006
     - synthesis, frozen RTL
     -
     -
     -
     -
     -
     - 78,874
     - 17,644
   * - 006
     - detailed placement
     - +113.3
     - 0
     - (ideal clocks)
     -
     -
     - 77,465
     -
   * - 006
     - clock tree, repair
     - +60.4
     - 0
     - +9.8
     -
     -
     -
     -
   * - 006
     - global route
     - +20.9
     - 0
     - +9.7
     - 0
     -
     -
     -
   * - 006
     - detailed route
     - +49.2
     - 0
     - -1.6
     - 0
     - 0
     -
     -
   * - 007
     - ECO, routed again
     - +47.3
     - 0
     - +4.5
     -
     - 0
     - 84,131
     -
   * - 008
     - sign-off, extracted
     - +47.3
     - 0
     - +4.5
     - 0
     - 0
     - 78,847
     - 11,857
   * - 010
     - clock tree, repair
     - +60.3
     - 0
     - +9.8
     - 
     - 
     - 
     - 
   * - 010
     - global route
     - +25.4
     - 0
     - +7.9
     - 0
     - 
     - 
     - 
   * - 010
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - 3,603
     - 
     - 
   * - 011
     - clock tree, split nets
     - +55.3
     - 0
     - +6.4
     - 
     - 
     - 
     - 
   * - 011
     - global route
     - +14.2
     - 0
     - +1.6
     - 0
     - 
     - 
     - 
   * - 011
     - detailed route
     - +27.6
     - 0
     - -0.5
     - 
     - 0
     - 
     - 
   * - 012
     - clock tree, repair
     - +60.3
     - 0
     - +9.8
     - 
     - 
     - 
     - 
   * - 012
     - global route
     - +20.8
     - 0
     - +5.2
     - 0
     - 
     - 
     - 
   * - 012
     - detailed route
     - +45.4
     - 0
     - -3.7
     - 
     - 0
     - 
     - 
   * - 012
     - ECO repair, route stopped
     - +45.4
     - 0
     - +5.0
     -
     -
     -
     -
   * - 013
     - ECO route of run 012's repair
     -
     -
     -
     -
     - 0
     -
     -
   * - 014
     - sign-off from an empty folder
     - +45.4
     - 0
     - +5.1
     - 0
     - 101 (routing), 22 (deck)
     - 85,163
     - 11,926
   * - 016
     - ECO route loop, not converged
     - +44.9
     - 0
     - +5.1 (estimate)
     -
     -
     -
     -
   * - 015
     - ECO 1 and ECO 2 netlist change, not routed
     -
     -
     -
     -
     -
     - +271, +260
     -
   * - 017
     - ECO route trials on run 016's repair: special wiring, nothing held, FIXED wiring
     -
     -
     -
     -
     - 121, -, 32 new check markers
     -
     -
   * - 018
     - ECO route loop converged (4 attempts), slew step, SIGNOFF PASS
     - +44.6
     - 0
     - +5.1
     - 0
     - 0 (routing), 0 (deck)
     - 84,590
     - 11,884
   * - 019
     - ECO 1 and ECO 2 netlist change on run 014's final layout, not routed
     -
     -
     -
     -
     -
     - +148, +205
     -
   * - 020
     - ECO 1 on run 018's layout, repair, stopped in its first route
     -
     -
     - +5.0 (estimate)
     -
     -
     - +148 and +126 repair
     -
   * - 021
     - ``make signoff RECORD=1`` from an empty folder at 816b03c, SIGNOFF
       PASS; run 018's layout byte for byte
     - +44.6
     - 0
     - +5.1
     - 0
     - 0 (routing), 0 (deck)
     - 84,590
     - 11,884
   * - 022
     - ECO 1 netlist change sized, one repair trial; ECO 2 netlist change on
       ECO 1's, not routed
     - +87.7 (estimate)
     -
     - -13.9 before repair (estimate)
     -
     -
     - +151 and +40 repair (first trial), +205
     -
   * - 023
     - ECO 1's stage on run 018's layout, stopped in its third route attempt
       on a short against a held clock wire
     - +87.8 (estimate)
     -
     - +4.6 after repair (estimate)
     -
     - 1 short left
     - +151 and +4 repair
     -
   * - 024
     - ECO 1's stage: 32 cells cleared from clock wires, 299 nets found
       open by the sign-off, routed again with guides, stopped in the fifth
       route attempt
     - +70.4 (first route, nets open)
     -
     - +4.6 (first route, nets open)
     -
     - 32 new markers after attempt 4
     - +151 and +4 repair, 2 drivers sized
     -

   * - 025
     - ECO 1's stage with held wires cleared from new cells, routed in three
       attempts and the drive stage's two; stopped on setup after the drive
       stage
     - -3.8 (after drive stage)
     -
     - +4.7
     -
     - 0 left, 10 check markers set aside
     - +155, 3 drivers sized
     -
   * - 026
     - ECO 1 from the new setup stage to its first sign-off, SIGNOFF FAIL on
       a hold miss and clock slew at new flip-flops that our timing read
       without their wires, and a bench race; then stopped in the drive
       stage's route (026b)
     - +16.6 (sign-off)
     -
     - -10.4 (sign-off, FF)
     -
     - 0 (routing), 0 (deck)
     - +155, 3 drivers sized, 2 cells swapped to SLVT
     -
   * - 027
     - ECO 1 from its netlist change with new flops moved near their clock
       leaf, ECO stage in four route attempts, drive stage in three, setup
       stage, slew step, fill; SIGNOFF PASS for ``pab_eco1``
     - +0.5 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     -
     - 0 (routing), 0 (deck)
     - +154, 0 moved, 9 removed, 4 resized, 710 nets rerouted
     - 11,908
   * - 028
     - ECO 2 on run 027's layout: ECO stage in three route attempts, drive
       stage in one, setup stage with seven SLVT swaps, slew step, fill;
       SIGNOFF PASS for ``pab_eco2``, ``lock_status`` path timed, views
     - +3.8 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     -
     - 0 (routing), 0 (deck)
     - +217, 0 moved, 17 removed, 9 resized, 768 nets rerouted
     - 11,937
   * - 029
     - ``make signoff RECORD=1`` from a clean checkout at eb96485: the base
       to SIGNOFF PASS, run 021's layout byte for byte; stopped after ECO
       1's netlist change
     - +44.6
     - 0
     - +5.1
     - 0
     - 0 (routing), 0 (deck)
     - 84,590
     - 11,884
   * - 030
     - ``make signoff-eco1 RECORD=1`` in run 029's clone at bdd252d: ECO 1
       from its ECO stage to SIGNOFF PASS, run 027's layout byte for byte;
       then ECO 2's stages to its GDS, run 028's layout byte for byte
     - +0.5 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     -
     - 0 (routing), 0 (deck)
     - +154, 0 moved, 9 removed, 4 resized
     - 11,908
   * - 031
     - ``make signoff-eco2 views-eco RECORD=1`` in the same clone at
       4e39d0a: ECO 2's sign-off, own checks and views on run 030's
       layout, completing ``make signoff`` from a clean checkout
     - +3.8 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     -
     - 0 (routing), 0 (deck)
     - +217, 0 moved, 17 removed, 9 resized
     - 11,937
   * - 032
     - ``make signoff RECORD=1`` in the same clone with every stage built,
       twice (7db1458, 056aacc): all three levels SIGNOFF PASS in one make
       call; the second run also wrote the ECO revision's views
     - +44.6, +0.5, +3.8 (sign-off)
     - 0
     - +5.1, +4.6, +4.6 (sign-off, FF)
     -
     - 0 (routing), 0 (deck)
     -
     -
   * - 033
     - run 021's layout net by net at TT, and two fanout limits of the
       tree builder tried at the tree stage
     - +64.5 (tree stage, limit 8)
     - 0
     - +7.0 (tree stage, FF)
     -
     -
     -
     -
   * - 034
     - detailed route with the deeper clock tree (fanout limit 8, spacing
       rule), from run 021's placement
     - +50.3
     - 0
     - +4.5 (FF)
     - 0
     - 0 (router)
     - 91,471
     -
   * - 035
     - the base's ECO stage on run 034's route, with the clear step: stopped
       after four route attempts that did not converge
     - +50.3 (before the ECO)
     - 0
     - +4.5 (FF, before the ECO)
     - 0
     - 17 check markers after attempt 4
     -
     -
   * - 036
     - the base rebuilt from synthesis with the mended RTL on the deeper
       tree, its ECO stage (six route attempts) and SIGNOFF PASS
     - +35.2
     - 0
     - +5.1
     - 0
     - 0 (routing), 0 (deck)
     - 85,512
     - 12,090
   * - 037
     - ECO 1's netlist change (one gate proved), repair and clear step (rows
       within 8 um) on run 036's base; stopped after route attempt 1 (no
       access to one scan pin, 134 nets released)
     - +117.4 (before the ECO)
     - 0
     - -2.1 (FF, before the ECO)
     -
     -
     - 165 new or resized
     -
   * - 038
     - run 036's base rebuilt from an empty build folder on a new machine,
       equal to it at every stage; route attempts 1 and 2 not run again,
       their releases applied from run 036's pins; rebuilt again at commit
       1dc1728 on a slower machine, equal up to its ECO stage's route
       attempt 4
     - +35.2
     - 0
     - +5.1
     - 0
     - 0 (routing)
     - 85,512
     - 12,090
   * - 039
     - the base rebuilt with the ECO loop's failure messages and the
       clock-pin release, equal to run 036 to detailed route and through
       its ECO stage's route attempt 1 and its release (110 nets)
     - +37.7 (before the ECO)
     - 0
     - +3.1 (FF, before the ECO)
     - 0
     - 0 (router, detailed route)
     -
     -
   * - 040
     - run 039's base ECO stage resumed from route attempt 2, equal to run
       036 through attempt 5 and its release (5 nets, 19 markers set
       aside); both revisions' function checks pass in their trees
     - +37.7 (before the ECO)
     - 0
     - +3.1 (FF, before the ECO)
     - 0
     - 0 (router, detailed route)
     -
     -

Records
-------

* ``001_first_synthesis.rst``: cell count by unit and the outline it sets.
* ``002_first_placement.rst``: placed timing, worst paths, congestion by
  region.
* ``003_clock_tree.rst``: the SRAM clock branch, gate balancing, hold repair.
* ``005_signoff.rst``: the first full sign-off run and its misses.
* ``004_route.rst``: three routing passes; run 005 signed off the first.
* ``006_frozen_rtl.rst``: the RTL changes that run 005 called for, and the
  frozen RTL from synthesis to detailed route with stage times.
* ``007_eco.rst``: the ECO stage on the routed database.
* ``008_signoff.rst``: the full sign-off run of the frozen RTL's layout.
* ``009_scan_enable_slew.rst``: the cause of the scan-enable slew miss, read
  from the sign-off session's own files, and the scan-enable tree.
* ``010_clock_trunk_rule.rst``: double-width clock trunks, which ASAP7's
  width tables do not allow; stopped in detailed route.
* ``011_split_tree.rst``: splitting wide tree nets, once and to a fixed
  point, the SPEF fault of nets named like their instances, and an ECO trial.
* ``012_closure.rst``: the closure run with the new ECO stage, which stopped
  in the ECO's route step.
* ``013_eco_route.rst``: why the ECO route stopped, and the route step that
  routes only the touched nets.
* ``014_clean_signoff.rst``: the frozen RTL from an empty build folder to
  sign-off, SIGNOFF FAIL, with the cause of each miss.
* ``015_eco_netlist.rst``: the ECO revisions' netlist change on a routed
  database, over the 250-instance limit.
* ``016_closure.rst``: the flow again from the clock tree with run 014's
  fixes; its ECO route loop did not converge.
* ``017_eco_route_trials.rst``: the router's blind spot for corner spacing
  against special wiring, and the route that holds wires with the FIXED type.
* ``018_closure_signoff.rst``: the ECO route on FIXED wiring in the ECO
  stage, the last slew miss and the slew step, and the base's SIGNOFF PASS.
* ``019_eco_size.rst``: where the ECOs' cells went, and both netlist changes
  under the 250-instance limit.
* ``020_eco1_trial.rst``: ECO 1 on the signed-off base up to its first route
  attempt; its repair takes it over the limit.
* ``021_clean_signoff.rst``: the base from an empty build folder to SIGNOFF
  PASS, stage by stage, equal to run 018's layout.
* ``022_eco_sizing.rst``: new drivers sized for their loads, new flops as one
  scan run, the pass-through nets held from repair, and new pins that the
  route would have left open.
* ``023_eco1_stage.rst``: ECO 1's stage, 155 cells, stopped on a new hold
  buffer under a held clock wire, and the empty list of clock leaves to
  route again.
* ``024_eco1_route.rst``: cells moved from under held clock wires, drivers
  sized for slew on the routed database, 299 nets that the route skipped for
  want of guides, and ECO 1's route again with every net guided.
* ``025_eco1_clear.rst``: held signal wires cleared off new cells before
  the route, route attempts that keep their result, check markers the
  router made again set aside, and ECO 1 at -3.8 ps of setup after its
  drive stage.
* ``026_eco1_setup.rst``: the setup stage's SLVT swaps, ECO 1's first
  sign-off, the module level that our timing needed to read new cells'
  wires, hold repair on the routed parasitics, the bench's presetn race, and
  new flops moved toward their clock leaf's driver.
* ``027_eco1_leaf.rst``: ECO 1 again from its netlist change, with new
  flops within 12 um of their clock leaf's driver, to SIGNOFF PASS for
  ``pab_eco1`` (setup +0.5 ps at SS, hold +4.6 ps at FF, 154 cells added);
  its own checks pass except the base's clock slew at four leaf buffers.
* ``028_eco2.rst``: ECO 2 on ECO 1's signed-off layout to SIGNOFF PASS for
  ``pab_eco2`` (setup +3.8 ps at SS after seven SLVT swaps, hold +4.6 ps at
  FF, 217 cells added), the ``lock_status`` path on the routed layout, the
  revision's views, and why its mutant survivor in ``u_regs`` changes no
  output.
* ``029_clean_chain.rst``: ``make signoff`` from a clean checkout, the base
  to SIGNOFF PASS equal to run 021 byte for byte, the base's views written
  again with the current views script, and the stop after ECO 1's netlist
  change.
* ``030_clean_eco1.rst``: ``make signoff-eco1`` in the same clone, ECO 1
  to SIGNOFF PASS equal to run 027 byte for byte, stage by stage, two
  faults of the make recipes fixed after it, and ECO 2's stages up to its
  GDS, equal to run 028's.
* ``031_clean_eco2.rst``: ``make signoff-eco2 views-eco`` in the same
  clone, ECO 2 to SIGNOFF PASS with run 028's figures, the ECO revision's
  views equal to run 028's, and ``make signoff`` of all three levels from a
  clean checkout, stage by stage.
* ``032_signoff_one_piece.rst``: ``make signoff`` in one make call on the
  clean checkout's built stages, the target's fault that skipped the ECO
  revision's views after a failed own check, and the dry run that started
  the sign-off command.
* ``033_clock_slew_diagnosis.rst``: run 021's clock tree net by net at TT
  (wire by layer, resistance, ground and coupling capacitance, Elmore
  delay, estimate against extraction), the far wire of one branch net as
  the cause of the 80.3 ps, and two fanout limits of the builder screened
  at the tree stage.
* ``034_clock_tree_trial.rst``: the deeper tree and the spacing rule from
  run 021's placement to detailed route, no tree pin over 60 ps at TT
  (45.5 ps worst), timing at or better than run 021's at the same stage,
  and 2,211 more hold buffers.
* ``035_base_rebuild.rst``: the base's ECO stage on the deeper tree, two
  shorts of repair buffers under held clock wires that no release could
  free, the clear step taken up by the base, and the route loop stopped
  after four attempts that did not converge.
* ``036_mended_base.rst``: the base rebuilt from synthesis with the mended
  RTL on the deeper tree, its ECO stage's six route attempts across a stop
  of the machine, SIGNOFF PASS with every own check passed, clock slew
  42.2 ps worst at TT.
* ``037_eco1_mended_base.rst``: ECO 1 on run 036's base, the wrong net
  that the words chose for the gate in front of the fit's clock gate, the
  clear step's row limit on the deeper tree, and the stop in the route
  loop.
* ``038_base_rebuilt.rst``: run 036's base rebuilt from an empty build
  folder on a faster machine, every stage's figures equal to run 036's, the
  two route attempts that ended on a pin without access point replaced by
  their releases, and the base's sign-off run again; its rebuild on a
  further machine, as slow as run 036's, up to the ECO stage's route
  attempt 4.
* ``039_base_loop_messages.rst``: the ECO route loops' ways out that
  printed nothing, the release of a clock pin on a leaf that a revision
  routes again, and the base rebuilt from an empty build folder with them,
  equal to run 036 up to its ECO stage's route attempt 2.
* ``040_base_eco_resumed.rst``: both revisions' model tests, testbench runs
  and function checks on their patches as they stand, and run 039's base
  ECO stage resumed from route attempt 2 in its surviving build folder.
