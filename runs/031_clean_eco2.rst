Run 031: ``make signoff`` from a clean checkout, ECO 2's sign-off and views
===========================================================================

Run 029's clone (a clean checkout of commit eb96485, see
``runs/029_clean_chain.rst``), which run 030 had taken through ECO 1's
sign-off and ECO 2's GDS (``runs/030_clean_eco1.rst``), was pulled to
commit 4e39d0a. The commits since bdd252d change make recipes and
documents only, no input of a stage. The clone then ran, with an empty
HOME, alone on the machine::

    make signoff-eco2 views-eco RECORD=1 NUM_CORES=8

from 23:08 to 23:28 (1,200 seconds). Every stage before ECO 2's sign-off
was reused by content: the log shows the base's, ECO 1's and ECO 2's
trees up to date and starts at ``revision-signoff``. The target failed on
the clock slew own check, as it should, and make stopped before
``views-eco``, so ``make views-eco NUM_CORES=8`` ran on its own from 23:29
to 23:32 (204 seconds, exit 0).

With runs 029 and 030, this completes ``make signoff`` of all three levels
and ``make views`` of both revisions from one clean checkout, in three
pieces between the machine's stops.

Sign-off and own checks
-----------------------

From ``/var/cache/pab-clean-eco2d-make.log`` (the clone's log, not
committed)::

    signoff 1.6d: pab_eco2 (block, asap7); logs in build/signoff/pab_eco2
    PASS  frozen       6 of 6 items passed, 219 s
    PASS  slack        36 of 36 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 840 s
    PASS  rtl          7 of 7 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1180 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pab_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    an own check failed, see build/pab/logs/own_checks.log
    FAIL typical func clkbuf_leaf_67_core_clk_regs/A 64.2 ps over 60.0 ps
    FAIL typical func clkbuf_leaf_66_core_clk_regs/A 61.6 ps over 60.0 ps
    FAIL typical func clkbuf_leaf_59_core_clk_regs/A 80.3 ps over 60.0 ps
    FAIL typical func clkbuf_leaf_58_core_clk_regs/A 72.1 ps over 60.0 ps
    (the same four pins in the shift mode)
    pab_eco2: the sign-off or an own check failed

The excerpt keeps seven of the 28 passing checks' lines; the other 21
passed as well. ``lock`` is not applicable because the clone has no locked
limits beside it, as in CI.

The own checks (``build/pab/logs/own_checks.log`` of ECO 2's tree) gave
run 028's result on the frozen RTL's outline: floorplan and pin order
passed, pass-through skew passed at SS, TT and FF (stage means -0.5 and
-5.5 ps at TT against the 44.4 ps window), SLVT share 11.3%, utilization
50.2%, four-state simulation (14,379 core edges, 0 failures) and the scan
flush passed, and clock slew failed at TT in both modes on the four leaf
buffer inputs of the pending row.

The record merge that commit 3028ec5 fixed ran on this real failure: it
wrote ECO 2's 19 figures from the tree into the clone's
``runs/signoff.csv``, and that file then equalled the committed one byte
for byte (``git diff`` empty), so run 028's recorded figures stand for this
checkout.

Views
-----

``make views-eco`` wrote the ECO revision's views into
``build/pab_eco2/tree/build/pab/views`` and ran their checks (Liberty of
each corner read back with its arcs, the abstract's pins and supplies, the
pin-order files: 279, 512, 245 and 512 pins on the north, east, south and
west edges, the east edge in ``pass_out[0]`` to ``pass_out[511]`` order).
Against run 028's views, which were written at commit 7f0897f:

=====================================  ==========================================
File                                   Against run 028's
=====================================  ==========================================
``pab_slow.lib``                       equal
``pab_typical.lib``                    equal
``pab_fast.lib``                       equal
``pab.lef``, ``pab.def``               equal
``pab.v``, ``pab.pg.v``                equal
SDCs of each mode, pin-order files     equal
``pab.spef``                           differs only in its ``*DATE`` line
``pab.gds``                            15,515,061 records; differs only in the
                                       date fields of BGNLIB and BGNSTR (167
                                       records)
``MANIFEST.txt``                       differs only in the checksums of
                                       ``pab.spef`` and ``pab.gds``
=====================================  ==========================================

"Equal" means byte for byte. Each timing model was written in a session of
its own corner, from the functional SDC without input drivers
(``flow/views.tcl``, ``flow/views.mk``).

``make signoff`` from a clean checkout, stage by stage
------------------------------------------------------

On 8 threads, from runs 029, 030 and this run, in seconds or hours and
minutes:

==================  ==============  ==============  ==============
Stage               Base (run 029)  ECO 1 (runs     ECO 2 (runs
                                    029, 030)       030, 031)
==================  ==============  ==============  ==============
Synthesis           211             2 min           2 min
Netlist change      --              4 min           2 min
Floorplan, grid     105             --              --
Placement           1,049           --              --
Clock tree          805             --              --
Global route        1,088           --              --
Detailed route      3,070           --              --
ECO stage           8,543           1 h 43 min      1 h 25 min
Drive stage         --              1 h 11 min      30 min
Setup stage         --              4 min           4 min
Slew step           223             4 min           4 min
Fill, GDS           144             2 min           2 min
Sign-off, checks    1,084           18 min          20 min
Views               (in sign-off)   --              3 min
Total               4 h 32 min      about 3 h 28    about 2 h 32
                                    min             min
==================  ==============  ==============  ==============

Run 029's base shared the machine with other runs for its first 1 hour
47 minutes; run 021's base, alone, took 3 hours 48 minutes. So ``make
signoff`` of all three levels from a clean checkout takes about 9 hours 50
minutes alone on 8 threads, longer than the machine runs without a stop;
each piece resumes from the stages that the last one finished, by content.
