ECO flow
========

A functional ECO of ``pab`` is built as a revision of the frozen design. Its
RTL, reference model, testbench and ``design.json`` changes are patches in
``eco/pab_eco1`` and ``eco/pab_eco2``, and ``make eco-trees``
(``scripts/eco_tree.sh``) applies them to copies of the repository in
``build/pab_eco1/tree`` and ``build/pab_eco2/tree``, ECO 2 on top of ECO 1.
The base's own files stay as they are, so make still rebuilds the base's
database from them. A revision starts from the final layout of the level
before it, so ECO 1 starts from the base's and ECO 2 from ECO 1's. It keeps
the clock tree, macros, pins, pin order, outline and pass-through
registers, puts its new flip-flops on existing clock leaves and scan chains,
and adds or moves at most 250 cells (specification, section ECO
revisions).

Stages
------

``make eco1`` and ``make eco2`` run the stages below inside the revision's
tree, and ``make signoff-eco1`` and ``make signoff-eco2`` add the sign-off.
The base runs the ECO stage, with the same clear step and route loop, and
the slew step on its own routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Stage
     - Script
     - What it does
   * - Synthesis
     - ``flow/config.mk``
     - Synthesizes the patched RTL as the base is synthesized.
   * - Netlist change
     - ``flow/eco_netlist.py``
     - Brings the patched synthesis into the start database by register
       names. Each changed endpoint is mended in place where a few
       connections give the patched function, and built from new cells
       otherwise.
   * - ECO stage
     - ``flow/eco.tcl``
     - Repairs slew, capacitance and hold of both modes with the clock tree
       untouched, clears new cells from held wires, and routes only the
       touched nets while every other wire is held.
   * - Drive stage
     - ``flow/eco_drive.tcl``
     - Sizes the drivers that the route left over the slew limit, repairs
       hold on the routed parasitics, and routes their nets again.
   * - Setup stage
     - ``flow/eco_setup.tcl``
     - Gives LVT cells on paths that still miss setup their SLVT flavour.
   * - Slew step
     - ``flow/eco_slew.tcl``
     - Gives the driver of a net still over the slew limit its SLVT flavour.
   * - Fill, GDS
     - ``flow/finish.tcl``
     - Fills the free sites and streams the GDS, as for the base.
   * - Sign-off
     - ``flow/revisions.mk``
     - ``signoff run signoff/pab_eco1.toml`` (or ``pab_eco2``) with the own
       checks beside it.

The drive and setup stages run only in a revision. The cell swaps of the
setup stage and the slew step keep each cell's footprint and wires, because
the flavours of an ASAP7 cell differ only in the implant, so neither needs
another route.

Netlist change
--------------

``flow/eco_netlist.py apply`` first checks that every endpoint of the base's
synthesis has the same structure in the start database, or a proved equal
function where an earlier ECO mended it. An endpoint of the patched
synthesis has changed where its structure differs and random patterns or a
proof show that its function differs too. Each mend is proved, and the
script ends by checking that every endpoint of the result has the patched
function. A separate command, ``eco_netlist.py equiv``, proves the changed
cones against the patched synthesis read again from its file.

The new cells are placed with a few rules that keep the later repair small:

* Each new logic cell takes the smallest drive of its family and threshold
  voltage, never below the synthesized one, whose output transition at SS
  meets 120 ps for its load, counted as its pins and the platform's wire
  estimate over their half perimeter.
  Where even the strongest drive misses, one buffer at the loads' centroid
  takes them.
* A new flip-flop takes the clock leaf of the nearest flip-flop on the same
  clock gate, and moves toward the leaf's driver until it lies within 12 um
  of it (``LEAF_REACH_UM``), because the base keeps a leaf's sinks within
  about 10 um and a far sink breaks the 60 ps clock slew target.
* The new flip-flops of a clock join one of its shortest scan chains as a
  single run, in nearest-neighbour order, at the link that adds the least
  scan wire and is neither a pass-through stage nor a synchronizer.
* The routed nets of the pass-through stages and of the ports are marked
  ``dont_touch`` for the ECO stage's repair, which would otherwise buffer
  nets that the base signs off under the slew limit.
* An existing net that gains more than four inputs of new cells, whose pins
  make up over a quarter of its estimated load, drives them through a new
  BUFx2 of its driver's threshold voltage at their centroid. The driver was
  sized for the paths it had, and ECO 2's 18 new reset inputs on
  ``core_rst`` had taken the block's critical path from +15.2 to -38.2 ps
  in run 028.
* Legalization locks every placed cell, so no cell of the start moves.

Every net that the change rewires is marked for the route, and a comparison
of every wired net's pins with the start's catches a net that an edit did
not mark. The report lists the clock leaves that gained flip-flops, which
the ECO stage routes again, and the recipe fails unless that list is as long
as the report's count.

ECO stage
---------

The stage times the start database in each mode in a session of its own,
with the platform's extraction. The repair then marks every clock net and
its driver ``dont_touch``, repairs slew and capacitance with a 20% margin
(a changed net is timed without wire until it is routed again), and repairs
hold with a 5 ps margin, in ``func`` at both corners and for the scan and
reset ports of the shift mode. The clock leaves that gained flip-flops lose
their wires, with their drivers unchanged. Only new and resized cells are
legalized. Every net whose pins changed, or one of whose cells was resized
or moved, loses its wire. A change to a clock net's pins stops the stage.

A clear step follows the repair (``flow/eco_clear.py``,
``flow/eco_clear.tcl``). A new or resized cell whose signal pin or
obstruction lies within 18 nm of a held clock shape on M1 or M2 moves to the
nearest clear site, because the router cannot take a pin's access past a
held wire. The base's stage searches four rows and 8 um; a revision's
searches 8 um both across and along the rows (``flow/eco_clear_revision.py``),
since on the deeper clock tree a new flip-flop of ECO 1 among lane 0's leaf
wires had its nearest clear site nine rows away. Every held signal net whose M1 or M2 wire
crosses a new, resized or moved cell loses its wire, because the router does
not report those shorts. A global route then gives every net to route its
guides, and the step fails where a net is left without them, since the
detailed router passes over such a net without a message.

The route loop comes next:

#. Route. Every wired net, clock nets included, is held with the FIXED
   wiring type, which the router neither rips up nor moves. The type is set
   through DEF, since the database's Tcl interface cannot change it. The
   router routes only the nets without a wire, in six passes, and the held
   wires are then ROUTED again.
#. Check. The router's own check of the whole layout runs against the same
   check of the start, and only markers that the start lacks count. The
   start, although it passed the sign-off's DRC, carries about 960 to 990
   such markers.
#. Release. The signal nets that a remaining violation names, and those of
   the cells under it, lose their wires. For a pin without access
   (DRT-1231), and for each marker that names no wired signal net, the nets
   of every cell within 2 um of it are released. Clock nets are never
   released. A clock pin without access is taken like any other pin when
   its net is a leaf that the revision routes again; on a held clock net,
   which the router does not route, it stops the step.

There are at most eight attempts. Each keeps the previous attempt's
result, so it routes only the released nets. ``flow/eco_markers.py`` sets
aside a new marker that the router made again unchanged after its nets were
released, into ``reports/10_eco_check_accepted.rpt``, for the sign-off's DRC
to judge. A short is never set aside. The loop ends when no new marker is
left. The base and the revisions run the same loop. A loop that fails, at
its last attempt, in a release or set-aside step, or in a route or check
that stopped without a verdict, prints the attempt, the step, its exit
code and the last lines of its log.

After the loop ``scripts/compare_clock_wires.py`` compares the shapes of
every clock net with the start's, and fails where one differs. The leaves
that gained flip-flops are listed as routed again. The stage then times the
result in both modes and fails on negative setup, except in a revision,
where setup is left to the setup stage.

Drive stage
-----------

The netlist change sizes only the drivers that it adds, and the repair
times the nets that it changes without wire, so an unchanged driver that
gained far new loads can come out of the route over the slew limit. The
drive stage reads the routed parasitics and gives each such driver the
smallest drive of its family and threshold voltage that keeps its nets
under 256 ps, 80% of the limit. It then repairs hold in both modes with the
routed parasitics, because a new flip-flop at the far end of a clock leaf
can miss hold once its clock wire is read. The sized and new cells are
legalized with every other cell locked, and their nets go through the same
route loop in ``build/pab/drive``, up to six attempts, with the same clock
wire comparison. Where nothing is over the limit and no hold path misses,
the stage passes the database on unchanged.

Note that an existing driver on a critical path that gains loads but stays
under the slew limit is sized by neither stage. Its delay is left to the
setup stage.

Setup stage
-----------

Each round times the layout, reads the worst path that misses setup at the
slowest corner, and gives the LVT combinational cell with the largest delay
on it its SLVT flavour. Registers, clock gates and cells that drive a clock
net keep their cells. The stage runs ``func`` first and then ``shift`` on its
result, up to 40 rounds each, and fails where a failing path has no such
cell left, where setup is still negative after the last round, or where hold
goes negative at either corner. It stops at the first round that reaches
zero, so it leaves no margin of its own.

Slew step
---------

A released net that the route took along another path can come out over
the slew limit. The slew step gives the driver of each such net its cell's
SLVT flavour and fails where a pin stays over the limit or hold goes
negative. ``make test-backend-checks`` shows it failing on a copy whose
driver is an INVxp33, which even its SLVT flavour leaves over the limit.

Module levels
-------------

The timing reads each name of the parasitics file through the database's
module instances, one level at a time. A netlist change that adds cells
under a new level, such as ECO 1's ``u_fit/u_qualify`` or ECO 2's
``u_scheduler/u_start_select`` and ``u_fit/u_reference_keep``, would leave
their wires out of the timing (warnings STA-1648 and STA-1650).
``flow/eco_modules.tcl`` adds each missing level as an empty module before
the parasitics are read. The ECO stage, the drive and setup stages, the own
checks' corner loader (``scripts/load_corner.tcl``) and the views use it,
and the stages save their databases with the levels in place. Runs 027 and
028 ran the ECO stage before it called this, so their ECO stage reports
timed those cells without their wires. The drive and setup stages that
followed timed them in full.

Sign-off of a revision
----------------------

Each revision has its own sign-off configuration with the base's limits, a
``[frozen]`` table that compares ports, clock tree, pins, pin order and
outline with the start's final layout, and a goal of at most 250 cells added
or moved. The table's ``except`` list names the new flip-flops, whose clock
pins join existing leaves.

``make revision-signoff`` runs the sign-off command beside the own checks.
The floorplan check judges the 46% starting utilization on the frozen RTL's
synthesis, given as ``FROZEN_FROM`` (the base's build folder), because the
revision keeps that outline, and prints the revision's own share of the core
as not judged. Without ``FROZEN_FROM`` it fails. A failure of the floorplan
check does not keep the other own checks from running. With ``RECORD=1``,
``make signoff-eco1`` and ``make signoff-eco2`` let the revision's figures
replace its rows of ``runs/signoff.csv`` even when an own check fails, as
the base's are recorded, and the target still fails.

Each revision's ECO cases run in sequence in one testbench run
(``+test=eco1`` in ``pab_eco1``, ``+test=eco`` in ``pab_eco2``), because
the sign-off allows twelve runs. ``make bench-eco1`` and ``make bench-eco2``
run a revision's model tests and testbench, and ``signoff run
signoff/pab_eco1.toml --only lock,design,bench,coverage,mutants`` inside the
tree gives its function checks.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 22 22

   * - Revision
     - Model and flow tests, commit 0541297
     - Function checks in its tree, commit 0541297 (run 040)
     - Netlist change
     - Layout
   * - ``pab_eco1``, peak qualification
     - 72 pass
     - design, bench (16 items), coverage (99.6% of lines, 98.7% of
       branches) and mutants (29 of 30, 18 of 20) pass, interval 1,024
       cycles, latency 1,162; the own testbench's 13 runs pass
     - On the mended base: 162 cells added (32 flip-flops), 16 removed,
       its own check passes (run 037)
     - On the mended base: route loop not finished. On the earlier base
       with the RTL from before the changes after the freeze: run 027
       SIGNOFF PASS with 154 cells added and none moved
   * - ``pab_eco2``, scheduler priority
     - 92 pass
     - design, bench (16 items), coverage (99.6% of lines, 98.7% of
       branches) and mutants (29 of 30, 19 of 20) pass, interval 1,024
       cycles, latency 1,162; the own testbench's 13 runs pass
     - On the mended base: not run
     - On the mended base: not run. On the earlier base with the RTL from
       before the changes after the freeze: run 028 on run 027's layout,
       SIGNOFF PASS with 217 cells added and none moved

Runs 013 to 028 record how each rule above came about, and runs 027 and
028 give each stage's figures and times on ECO 1 and ECO 2.
