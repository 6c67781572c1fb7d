Run 038: the base rebuilt on a new machine, equal to run 036
============================================================

The build folder of runs 036 and 037 was lost with the machine they ran on.
This run rebuilt the base from an empty build folder, in a clone of its own at
commit 20226a1, with empty HOME and 8 threads, on a new machine of the same
kind. Between commit a5710e0, run 036's flow, and commit 20226a1 no RTL, no
constraint and no flow file of the base changed (``git diff --stat`` lists
only ``flow/eco_clear_revision.py``, ``flow/eco_netlist.py`` and
``flow/revisions.mk``, which serve the revisions), so every stage was
expected to repeat run 036's at the same thread count.

Stages to detailed route
------------------------

``make route NUM_CORES=8`` ran first. Times are from the logs' dates:

==========================  ==============  ==============
Stage, seconds or figure    Run 036         Run 038
==========================  ==============  ==============
Synthesis                   287             163
Floorplan, grid             142             79
Placement                   1,476           798
Clock tree                  1,142           562
Global route                1,187           813
Detailed route              7,481           3,378
Hold buffers, tree stage    3,819           3,819
Hold buffers, global route  1,418           1,418
Setup WNS SS, global route  +7.9 ps         +7.87 ps
Router first pass markers   22,962          22,962
Router violations           0               0
Routed wire length          562,304 um      562,304 um
Setup and hold WNS, route   +37.7, +3.1 ps  +37.7, +3.1 ps
==========================  ==============  ==============

The router's first pass took 15 minutes 26 seconds here against 37 minutes
in run 036, so this machine routes about 2.4 times as fast.

ECO stage
---------

``make stages NUM_CORES=8`` then ran the ECO stage. Its reports before the
repair, the repair and the clear step came out as run 036's:

* before, ``func``: setup 37.7 ps SS and 269.5 ps FF, hold 4.7 ps SS and
  3.1 ps FF, 57 pins over the slew limit; ``shift``: 703.2, -27.7, 790.2,
  -23.0 and 57;
* repair: 171 new or resized cells, 297 nets to route again;
* clear step: 55,749 clock shapes on M1 and M2, 39 cells moved, 264 held
  signal nets crossing a new, resized or moved cell.

Run 036's route attempts 1 and 2 each ended on a pin without access point
(DRT-1231) after two full router passes, about 82 minutes each on that
machine. After such an attempt the recipe's release step reads only
``10_2_eco_unrouted.odb`` and the pin's name, not the attempt's routing, and
writes ``10_2_eco_unrouted.odb`` again. Since the router repeats its result
at a fixed thread count and every figure above equals run 036's, this run
did not route attempts 1 and 2 again: make was stopped as attempt 1 began,
and a script outside the repository ran the recipe's release step with the
two pins of run 036's attempts, in order, and then the recipe's loop from
attempt 3 and the steps after it, as ``flow/backend.mk`` writes them::

    route attempt 1: no access to u_engine/g_lane\[1\].u_lane/u_stage4/line\[351\]$_DFFE_PP_/SE (run 036)
    Released 110 nets around pin u_engine/g_lane\[1\].u_lane/u_stage4/line\[351\]$_DFFE_PP_/SE
    route attempt 2: no access to u_engine/g_lane\[1\].u_lane/u_stage3/line\[119\]$_DFFE_PP_/SI (run 036)
    Released 141 nets around pin u_engine/g_lane\[1\].u_lane/u_stage3/line\[119\]$_DFFE_PP_/SI

The attempts after them repeated run 036's, which shows that the releases
were the same::

    Attempt  Nets routed  Router left  Check, new markers  Set aside  Minutes
    3        812          0            25                  0          48
    4        38           0            20                  8          38
    5        9            0            12                  11         37
    6        5            0            11                  11         37

Minutes run from the end of the release before to the end of the attempt's
release or check, from the logs' dates. Attempt 6's eleven new markers were
made again unchanged and set aside for the sign-off's DRC
(``reports/10_eco_check_accepted.rpt``, 11 markers), as in run 036. The
clock wiring and the timing after the loop were run 036's
(``reports/10_eco_clock_wires.txt``, ``reports/10_eco_timing.txt``, ps)::

    compare_clock_wires: all 2041 clock nets wired as before
    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   before        37.7        4.7      269.5        3.1         57
    shift  before       703.2      -27.7      790.2      -23.0         57
    func   after         35.2        7.5      268.9        5.1          4
    shift  after        703.0       12.4      790.2        6.2          4

The ECO stage took 2 hours 56 minutes from the routed database to the
timing after the loop, against about 8 hours 54 minutes in run 036, whose
first two attempts took 82 minutes each.


Sign-off
--------

The slew stage swapped the same two INVx1 drivers of the pass-through to
SLVT (``u_pass_through/_1284_`` and ``_1268_``), leaving no pin over, and
``make stages`` ended with the GDS. ``make signoff-base RECORD=1
NUM_CORES=8`` then ran in the same clone with the own checks and the base's
views beside the command, 24 minutes, exit status 0::

    PASS  drc          3 of 3 items passed, 1265 s
    PASS  routing      6 of 6 items passed, 1427 s
    PASS  ir           2 of 2 items passed, 1442 s
    SIGNOFF PASS pab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed: floorplan, clock slew at every corner and in both
modes, pass-through skew at SS, TT and FF, SLVT share 11.2% (LVT 75,892,
SLVT 9,620), four-state reset simulation, scan flush and pin order. The
recorded pab rows of ``runs/signoff.csv`` and the IR feed points
``signoff/pab_power.toml`` that the run wrote are byte for byte the
committed ones of run 036, so the README's base figures stand for this
layout too.

ECO 1's netlist change on this base
-----------------------------------

ECO 1's netlist change ran beside the sign-off, in the revision's tree, and
came out as run 037's: 13,238 of 13,238 endpoints with the patched function,
162 cells added, 16 removed, 32 new flip-flops, 383 endpoints rectified,
401 nets to route and one clock leaf with new sinks; the gate in front of
the fit's clock gate again had 29 matching nets and 2 proved.


Rebuilt again at commit 1dc1728
-------------------------------

The build folder was lost with its machine once more. The base was rebuilt
from an empty build folder in a clone at commit 1dc1728, with empty HOME and
8 threads, on a new machine as slow as run 036's. Between commits 20226a1 and
1dc1728 only the README and run records changed. Times are from the files'
dates:

==========================  ==============  ==============
Stage, seconds or figure    This run        Again
==========================  ==============  ==============
Synthesis                   163             320
Floorplan, grid             79              121
Placement                   798             1,234
Clock tree                  562             1,068
Global route                813             1,053
Detailed route              3,378           7,306
Hold buffers, tree stage    3,819           3,819
Hold buffers, global route  1,418           1,418
Setup WNS SS, global route  +7.87 ps        +7.9 ps
Router first pass markers   22,962          22,962
Router violations           0               0
Routed wire length          562,304 um      562,304 um
Setup and hold WNS, route   +37.7, +3.1 ps  +37.7, +3.1 ps
==========================  ==============  ==============

The router's first pass took 37 minutes 49 seconds, as on run 036's machine.
The ECO stage's reports before the repair (37.7, 4.7, 269.5, 3.1 ps and 57
pins in ``func``; 703.2, -27.7, 790.2, -23.0 ps and 57 in ``shift``), the
repair (171 cells, 297 nets) and the clear step (55,749 clock shapes, 39
cells moved) came out as above. Attempt 1 began with::

    Wiring held on 86428 nets; 561 nets to route

make was stopped there, and a script outside the repository, written again
from the recipe's text as ``make -n`` prints it, ran the releases of run
036's two pins (110 and 141 nets again) and the recipe's loop from attempt
3. Attempt 3 repeated run 036's: 812 nets routed, no violation left by the
router, 25 new markers in the check, none set aside, and 38 nets released
around them. It took 83 minutes, against 48 on run 038's machine.

The loop was stopped 31 seconds into attempt 4, before the machine's stop,
so that no run was left going; that attempt had written nothing. Its start,
``10_2_eco_unrouted.odb`` after attempt 3's release, is kept in the build
folder on this machine, and the loop goes on from attempt 4 there. The
base's ECO stage, its slew stage, GDS and sign-off were not run again, so
the signed-off figures above remain those of runs 036 and 038.
