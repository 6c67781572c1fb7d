Run 019: both ECOs under their instance limit
==============================================

Run 015 left both functional ECOs over their limit of 250 added or moved
instances before any repair buffer, 271 cells for ``pab_eco1`` and 260 for
``pab_eco2``. We looked at where the cells went, cut them at the cause in the
RTL patches and in ``flow/eco_netlist.py``, and applied the new patched
syntheses to run 014's final database (``final.odb``, read only) with the
base synthesis and scan chains of run 014's build. ECO 2 was applied to ECO
1's result with ECO 1's synthesis as its base, as ``flow/revisions.mk`` does.
Each tree was built by ``scripts/eco_tree.sh`` from the patches in ``eco/``.

Where the cells went
--------------------

* ECO 1 rebuilt the whole cone of two result registers, about 60 cells of the
  slope adders. Synthesis merges ``result_fields[71:67]`` (sign copies of
  ``slope_x``) into one register and keeps ``[71]`` in the base but ``[67]``
  in the patched netlist, and the same for ``[95:91]``. The script took
  ``[67]`` for a new register. It now gives a patched register the name of a
  removed base register when both drive exactly the same output ports, so the
  register is mended in place.
* Each compare had its own bit counter, busy flop and operand windows, 76
  cells a lane, and the result waited on two extra flops. The two compares now
  run in step from lane 0's record and share them. This works because lane 1
  delivers its record exactly 8 cycles after lane 0 and already holds it 4
  cycles before lane 0's ``out_valid``, rotated by 3 places, so the fit reads
  lane 1 at bits 29 and 27 instead of 21 and 19. The result now waits for the
  busy flop. The sum of the three terms is written as two full adders, the
  ratio copy lost its bypass (bit 0 does not depend on the ratio), and the
  delay line alternates its polarity so that the ``DFFHQN`` flops chain
  without inverters.
* The lane clock gate enables were rebuilt with 5 cells each, and in our
  trials the fit's too. Their own activity terms are now kept nets
  (``lane_active``, ``fit_active``), and the ECO adds 2 cells at each lane
  gate and one at the fit's.
* ECO 2's base check failed on ECO 1's synthesis, because the netlist change
  mends cones in place and their structure no longer matches the synthesis.
  The script now proves those endpoints equal in function and then takes the
  database's own netlist as the base, as run 015 did by hand.
* The kept reference multiplexer was merged with the reference registers'
  enables and rebuilt with 2 cells a bit, 64 in all. It now sits in its own
  module (``pab_reference_keep``), and the script replaces a new cell and the
  new cells that drive only it by one library cell where one computes the
  same function, here ``AND2`` into ``AO21`` as one ``AO22``.
* With the changes above, our trials rebuilt the reject flags with their
  whole cones, 27 cells. The script now mends an endpoint whose new function
  is its old one combined with one other net by a single gate, here an
  ``OR2`` with the first-record term of an unreferenced block, which
  ``pab_reference_keep`` puts out.
* The scheduler's start register and the adder behind it took 31 cells. A
  later frame now takes the subcarrier after lane 0's previous real frame from
  the frame register, and the start selection keeps 16 drop flags without a
  start register.

On the way the trials gave 199, 156 and 150 cells for ECO 1 and 238, 240 and
218 for ECO 2, all with the script's own check passing.

Timing changes
--------------

Running the compares in step ends the compare of a block's last record (lane
1's) 8 cycles earlier. The latency falls from 1,170 to 1,162 cycles and the
fit's gate drain from 43 to 35 cycles, and lane 1's clock stops 57 cycles
after its last bin instead of 65. The specification (section "ECO
revisions"), the model's serial compare with its tests for both lanes and the
testbench's constants (latency, drain limits, ratio copy and start to beat
edges) were changed together. The testbench still checks every one of them
exactly.

Results
-------

Run 015 used run 012's routed database, run 019 run 014's final one. In run
019 no existing cell moves, because the legalization locks every placed cell
(run 015 did not report it).

=============================  =======  =======  =======  =======
Figure                         ECO 1    ECO 1    ECO 2    ECO 2
                               run 015  run 019  run 015  run 019
=============================  =======  =======  =======  =======
Changed endpoints              350      442      77       73
Cells added                    271      148      260      205
Flip-flops added               43       32       39       35
Cells removed                  31       9        18       17
Cells moved                    -        0        -        0
Pins rewired                   447      696      40       38
Nets to route                  341      283      170      167
Clock leaves with new sinks    9        4        10       7
Largest displacement (um)      6.1      10.5     7.3      8.3
Run time (s)                   95       216      55       112
=============================  =======  =======  =======  =======

ECO 1's cells are 125 for ``pab_peak_qualify`` (synthesized with 134, 32 of
them flip-flops), 4 at the lane clock gates, 1 at the fit's and 18 for the
result enables, the wait for the compares and their complements. ECO 2's are
137 for ``pab_start_select`` (synthesized with 145, 33 of them flip-flops),
42 for ``pab_reference_keep`` (synthesized with 80), 23 for the subcarrier of
later frames, two ``OR2`` in front of the reject flags and one more cell in
``pab_fit``.

The script's check of every endpoint and the separate proof of the changed
cones (``eco_netlist.py equiv``, against the patched synthesis read again from
its file) read, for ECO 1::

    Check: 13238 of 13238 endpoints have the patched function (293 of them by a proof of the result's cones)
    Equivalence of 1917 changed endpoints, 2579 leaves, scan_en = test_mode = 0 (963 s)
    EQUIVALENT: the result's changed cones match the patched netlist

and for ECO 2::

    Base netlist matches the database at 13238 endpoints, 1768 of them in function only (proved); the database's own netlist is the base
    Check: 13273 of 13273 endpoints have the patched function (52 of them by a proof of the result's cones)
    Equivalence of 1503 changed endpoints, 1820 leaves, scan_en = test_mode = 0 (783 s)
    EQUIVALENT: the result's changed cones match the patched netlist

The trees ran the script as ``scripts/eco_tree.sh`` copied it. Two later
edits (a comment and a plain attribute instead of ``getattr``) do not change
what it does, and a rerun of ECO 1 with the final script gave the same
figures.

``make bench-eco1`` passed its 58 model tests and 15 of 15 bench runs
(latency 1,162 cycles), ``make bench-eco2`` its 77 model tests and
18 of 18 runs, and the four-state simulation passed in both trees.

What failed or was not checked
------------------------------

ECO 2 stays above the 180 cells that leave room for about 60 repair buffers.
32 of its cells serve the rule that an unlocked start keeps the reference
(specification, section "The fit's reference"), most of them the 16-to-1
multiplexer that reads the start subcarrier's lock bit. A trial with the rule
taken out of ``pab_start_select`` came to 173 cells (its check passed, no
proof or bench was run on it). We kept the rule, because it is specified
behaviour. Without it software would have to keep discarding results that
start at an unlocked subcarrier in ``pab_eco2`` too.

Two checks were seen to fail on a bad input. The bench with lane 1 read at
lane 0's bits (21 and 19) failed ``eco1_ratio`` and ``eco1_hold``, so the
runs do exercise the second compare. ECO 2's netlist change with one ``AND2``
of ``pab_fit`` turned into an ``OR2`` in its base synthesis stopped with::

    ERROR eco_netlist: the base netlist disagrees with the database at 9 endpoints: [('D', 'u_fit/difference[0][23]'), ...

The equivalence proof was not given a bad copy again (run 015 did that).
The new rules of ``flow/eco_netlist.py`` (merged register names, one cell for
a small cone of new cells, one gate in front of an endpoint) rest on the
script's own final check and on the separate proof of these two runs. The one
gate did not apply to the lane clock gates, which still take 2 cells each.

Neither revision was repaired, routed or signed off, so the repair buffers
are not counted yet. The one-lane build was run only by ``pilot_load``,
where the second compare is left out of the flags.
