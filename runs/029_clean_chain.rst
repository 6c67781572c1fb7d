Run 029: ``make signoff`` from a clean checkout, the base
==========================================================

``make signoff RECORD=1`` ran in a fresh clone of commit eb96485, with an
empty build folder, an empty HOME and ``NUM_CORES=8``. It started at 12:05
and gave the base's verdict at 16:37, after 4 hours and 32 minutes. For the
first 1 hour 47 minutes the release bars of ECO 1 and of the base ran beside
it with 6 jobs (``runs/027_eco1_leaf.rst`` and
``runs/021_clean_signoff.rst``, sections Release bars), so the stages up to
detailed routing took longer than in run 021. The run then went on to
``signoff-eco1``, and was stopped after ECO 1's netlist change, ahead of its
ECO stage (below).

Stages
------

From ``logs/stage_times.csv`` of the run, with run 021's for comparison:

=================  ========  ========  ==========================================
Stage              Run 029   Run 021   Result
                   (s)       (s)
=================  ========  ========  ==========================================
Synthesis          211       136       ``1_synth.odb`` equal to run 021's
Floorplan, grid    105       71        ``3_pdn.odb`` equal
Placement          1,049     732       ``6_placed.odb`` equal
Clock tree         805       567       ``7_cts.odb`` equal
Global route       1,088     711       ``8_grt.odb`` equal
Detailed route     3,070     2,295     ``9_route.odb`` equal; the SPEF differs
                                       only in its ``*DATE`` line
ECO                8,543     7,532     ``10_eco.odb`` equal
Slew step          223       259       ``10_eco_slew.odb`` equal
Fill, GDS          144       151       ``final.odb`` and ``final.def`` equal;
                                       ``final.gds`` differs only in the date
                                       fields of its BGNLIB and 158 BGNSTR
                                       records
Sign-off           1,084     1,241     SIGNOFF PASS, beside the views and own
                                       checks
=================  ========  ========  ==========================================

The "equal" entries compare the files byte for byte with run 021's. So the
base rebuilds exactly from the committed files at commit eb96485, whose
only change to a base stage input since run 021, ``flow/eco_slew.tcl``
(commit 672fc38), left the slew step's database unchanged.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS pab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures written to the clone's ``runs/signoff.csv`` equal the
committed base rows (setup +44.6 ps, hold +5.1 ps, 78,847 cells, 119.28 mW).
The own checks gave the base's known result: floorplan and pin order, pass-
through skew at SS, TT and FF, SLVT share (11.3%), utilization (50.1%),
four-state simulation and the scan flush passed, and clock slew failed at
TT in both modes on the four leaf buffer inputs of the pending row (up to
80.3 ps at ``clkbuf_leaf_59_core_clk_regs/A``).

Base views
----------

``make views-base`` ran inside the target with the views script of commit
7f0897f, which adds module levels before the timing models read the
parasitics; it added none on the base (``module levels added: 0`` at each
corner). The abstract, the three Liberty models, both netlists, the DEF,
the SDCs and the four pin-order files equal run 021's byte for byte; the
SPEF differs only in its ``*DATE`` line and the GDS only in its date
fields. Every view check passed.

ECO revisions
-------------

The run went on to ``signoff-eco1`` at 16:37: the revision trees were
written, and ECO 1's patched RTL was synthesized and brought into the base's
layout by the netlist change, whose ``9_netlist.odb`` equals run 027's byte
for byte. The run was then stopped in the ECO stage's first report, after
its parasitics file was complete (equal to run 027's but for the date), since ECO 1 (about
4 hours 30 minutes in run 027) and ECO 2 (about 3 hours 20 minutes in run
028) could not finish before the machine's stop. What it kept is reused by
content: a later ``make signoff-eco1`` in the same clone starts at ECO 1's
ECO stage.
