Run 030: ``make signoff`` from a clean checkout, ECO 1 and ECO 2's layout
=========================================================================

Run 029's clone (a clean checkout of commit eb96485, see
``runs/029_clean_chain.rst``) was pulled to commit bdd252d, which changes
no input of a base or ECO 1 stage, and ran::

    make signoff-eco1 RECORD=1 NUM_CORES=8

with an empty HOME, from 17:18 to 20:39 (12,041 seconds), alone on the
machine. The base's stages and ECO 1's synthesis and netlist change, which
run 029 had built, were reused by content, so the run started at ECO 1's
ECO stage.

Stages
------

From the file times of the revision's tree, with run 027's figures for
comparison. Run 027 ran the same stages in several pieces, stopped and
resumed, so its times are approximate.

==================  ==========  ==========  =====================================
Stage               Run 030     Run 027     Result against run 027's file
==================  ==========  ==========  =====================================
Netlist change      6 min       4 min       ``9_netlist.odb`` equal (built in
                    (run 029)                run 029)
ECO stage           1 h 43 min  about       ``10_eco.odb`` equal; four route
                                2 h 10 min  attempts as in run 027 (3, 24, 4
                                            violations, then every new marker
                                            set aside); the parasitics files
                                            differ only in their ``*DATE``
                                            line
Drive stage         1 h 11 min  about       ``10_eco_drive.odb`` equal; three
                                1 h 40 min  route attempts as in run 027
Setup stage         4 min       5 min       ``10_eco_setup.odb`` equal
Slew step           4 min       5 min       ``10_eco_slew.odb`` equal
Fill, GDS           2 min       3 min       ``final.odb``, ``final.def`` equal;
                                            ``final.spef`` differs only in its
                                            ``*DATE`` line; ``final.gds`` only
                                            in the date fields of its BGNLIB
                                            and BGNSTR records (165 records)
Sign-off            18 min      23 min      SIGNOFF PASS, beside the own checks
==================  ==========  ==========  =====================================

"Equal" means byte for byte. The GDS was compared record by record with
the date fields of BGNLIB and BGNSTR left out. So ECO 1 rebuilds exactly
from the committed files, and run 027's figures stand for this checkout.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS pab_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 19 figures that the sign-off wrote to the tree's ``runs/signoff.csv``
equal the committed ``pab_eco1`` rows (setup +0.5 ps, hold +4.6 ps, 79,092
cells at synthesis, 154 ECO instances, 120.32 mW). The own checks gave run
027's result: the floorplan check judged the frozen RTL's synthesis
(45.86%) and noted the patched RTL's 45.94% as not judged, pin order,
pass-through skew at SS, TT and FF, SLVT share (11.3%), utilization
(50.1%), four-state simulation and the scan flush passed, and clock slew
failed at TT in both modes on the four leaf buffer inputs of the pending
row (``clkbuf_leaf_58``, ``59``, ``66``, ``67`` of ``core_clk_regs``, up to
80.3 ps). So the target exited with an error, as it should.

Two faults of the make recipes showed here and are fixed in the committed
flow after this run; neither touches a stage or its result:

* ``signoff-eco1`` merged the tree's figures into the checkout's
  ``runs/signoff.csv`` only when every own check passed, so with the clock
  slew miss it merged nothing, while the base's figures are recorded
  whatever the own checks give. The merge now runs in either case and the
  target still fails (commit 3028ec5, tried on a stub tree that fails, one
  that passes, and a dry run, which merges nothing). The rows that this run
  would have merged equal the committed ones.
* The own checks' summary showed the text of the floorplan check's
  ``FAIL no frozen RTL synthesis`` line, because make echoed the recipe,
  although the check passed. The recipe is no longer echoed (commit
  baf6bfd).

ECO 2 up to its GDS
-------------------

In the same clone, ECO 2's stages then ran one make target after the other
inside its tree, each with the variables that ``make signoff-eco2`` passes
(``REVISION=pab_eco2``, ECO 1's build folder of this clone as
``REVISION_FROM``, ``ECO_START=9_netlist.odb``, ``NUM_CORES=8``): first
``build/pab/10_eco.odb``, then ``build/pab/10_eco_drive.odb``, then
``build/pab/final.gds``. They ran alone on the machine, and stopped at the
GDS because the sign-off (28 minutes in run 028) could not finish before
the machine's stop. Against run 028's files:

==================  ==========  ==========  =====================================
Stage               Run 030     Run 028     Result against run 028's file
==================  ==========  ==========  =====================================
Synthesis and       4 min       3 min       ``1_synth.odb``, ``9_netlist.odb``
netlist change                              equal
ECO stage           1 h 25 min  1 h 57 min  ``10_eco.odb`` equal; three route
                                            attempts as in run 028 (49, 1
                                            violations, then all 16 new
                                            markers set aside); ``func``
                                            setup at SS -38.2 ps after it, as
                                            in run 028, left to the setup
                                            stage
Drive stage         30 min      38 min      ``10_eco_drive.odb`` equal; one
                                            driver sized, two hold buffers,
                                            one route attempt
Setup stage         4 min       5 min       ``10_eco_setup.odb`` equal; seven
                                            SLVT swaps, setup +3.8 ps at SS
Slew step           4 min       6 min       ``10_eco_slew.odb`` equal; no swap
Fill, GDS           2 min       3 min       ``final.odb``, ``final.def`` equal;
                                            ``final.spef`` differs only in its
                                            ``*DATE`` line, ``final.gds`` only
                                            in the date fields of its BGNLIB
                                            and BGNSTR records (167 records)
==================  ==========  ==========  =====================================

So ECO 2's layout, too, rebuilds exactly from the committed files.

Next
----

Run 031 (``runs/031_clean_eco2.rst``) ran ``make signoff-eco2 views-eco
RECORD=1`` in the same clone, pulled to commit 4e39d0a: ECO 2's sign-off,
its own checks and the ECO revision's views on this layout, with every
stage before them reused by content.
