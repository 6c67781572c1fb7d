Run 039: the base rebuilt with the ECO loop's failure messages and clock-pin release
====================================================================================

``make signoff`` from a clean checkout of commit 3dce3f9 was reported to
exit with 2 on two machines outside the runs recorded here: ECO 1's ECO
stage failed in its route loop, and the output showed the loop's recipe and
make's ``Error 2`` but no cause. Reading the loop found four ways out that
printed nothing: a failed release step (its log goes to a file), a failed
set-aside step, a route or check that stopped with no verdict, such as a
kill for memory, and the last attempt, which printed only a tail. The
release step also stopped on any clock pin without access, which holds for
the base, where the router routes no clock net, but not for a revision,
which routes again the clock leaves that its netlist change gave new
flip-flops. Four commits followed:

* fc24953: each of those ways out prints the attempt, the step, its exit
  code and the last five lines of its log, in the ECO stage's loop and in a
  revision's drive loop (``tests/test_flow_eco_loop.py``);
* 0f04387: a clock pin without access on a leaf that the revision routes
  again frees its neighbours' signal nets as any other pin does; a pin of a
  held clock net, a pin that the cell lacks and a pin without a net stop
  the step with their own messages (``tests/test_flow_eco_release.py``,
  commit a57f055);
* b0f161a: the netlist change's line for a rectification round that is
  undone gives the round and says that its moves were undone, where it said
  that endpoints failed their proof;
* fdd091e: ``make signoff`` does not try ECO 2 and the ECO views when
  ECO 1 has no final layout, since they would build ECO 1 again to the same
  failure.

Which step failed in those two runs is not known here. No run recorded here
has taken ECO 1's route loop past its first attempt on the new base (run
037), and this machine came up new once more, with the build folder empty.

The base rebuilt
----------------

``flow/eco.tcl`` is an input of the base's ECO stage, so this run rebuilt
the base from an empty build folder in a clone of its own, with empty HOME
and 8 threads: ``make route NUM_CORES=8`` started at commit 3dce3f9, and the
clone moved to commit b3ef61f during synthesis, which changed no file of
the stages to detailed route; ``make stages NUM_CORES=8`` followed at
b3ef61f. The patched RTL of both revisions was synthesized in their trees
beside the base's synthesis. Times are from the files' dates:

==========================  ==============  ==============
Stage, seconds or figure    Run 036         This run
==========================  ==============  ==============
Synthesis                   287             234
Floorplan, grid             142             129
Placement                   1,476           1,148
Clock tree                  1,142           875
Global route                1,187           1,090
Detailed route              7,481           6,856
Hold buffers, tree stage    3,819           3,819
Hold buffers, global route  1,418           1,418
Router first pass markers   22,962          22,962
Router violations           0               0
Routed wire length          562,304 um      562,304 um
Setup and hold WNS, route   +37.7, +3.1 ps  +37.7, +3.1 ps
==========================  ==============  ==============

The router's first pass took 34 minutes, against 37 minutes in run 036.

ECO stage
---------

The reports before the repair, the repair and the clear step came out as
run 036's::

    func   before        37.7        4.7      269.5        3.1         57
    shift  before       703.2      -27.7      790.2      -23.0         57
    ECO: 171 new or resized cells, 297 nets to route again
    new or resized cells 171, moved cells 0, clock shapes on M1 and M2 55749
    cells under a clock wire moved 39
    held signal nets 84651, crossing a new, resized or moved cell (1753 shapes) 264

make's own loop ran route attempt 1 to the same stop as run 036's, on a pin
without access point in the router's third pass, after 3,424 and 134
markers in the first two, and the changed release step freed the same 110
nets around it::

    Wiring held on 86428 nets; 561 nets to route
    [ERROR DRT-1231] Pin u_engine/g_lane\[1\].u_lane/u_stage4/line\[351\]$_DFFE_PP_/SE does not have access point
    route attempt 1: no access to u_engine/g_lane\[1\].u_lane/u_stage4/line\[351\]$_DFFE_PP_/SE
    Released 110 nets around pin u_engine/g_lane\[1\].u_lane/u_stage4/line\[351\]$_DFFE_PP_/SE

Attempt 1 took 74 minutes from the end of the clear step, against 82 in
run 036. Attempt 2 began with 671 nets to route, 561 and the 110 released,
as in run 036.

Where it stopped
----------------

Attempt 2 was stopped seven minutes into its first router pass, with no
result written, so that no run was left going at the machine's stop. Its
start, ``10_2_eco_unrouted.odb`` after attempt 1's release, stays in the
build folder on this machine. The base's ECO stage, its slew stage and GDS,
and ECO 1 and ECO 2 on them, were not run; the base's signed-off figures
remain those of runs 036 and 038.
