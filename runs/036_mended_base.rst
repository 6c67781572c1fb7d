Run 036: the base rebuilt with the mended RTL and the deeper clock tree
=======================================================================

``make stages NUM_CORES=8`` ran from an empty build folder in a clone of
its own at commit a5710e0, with empty HOME, 8 threads. That commit holds the
two base RTL changes after freeze (commits 29d95b3 and ba82613), the deeper
clock tree of run 034, and the base's ECO route loop that keeps each
attempt's result and sets aside markers that come back unchanged (commit
de3f82a). The machine was a new one of the same kind, with nothing left of
earlier builds, so every stage ran.

Stages to detailed route
------------------------

Detailed route took 2 hours 5 minutes against run 029's 51 minutes and run
034's 47 minutes. Its first pass alone took 37 minutes with 22,962 markers
(run 034: 22,912 in its first pass), so the difference lies in the machine's
speed, not in the design.

==========================  ==============  ==============
Stage, seconds or figure    Run 029         Run 036
==========================  ==============  ==============
Synthesis                   211             287
Floorplan, grid             105             142
Placement                   1,049           1,476
Clock tree                  805             1,142
Global route                1,088           1,187
Detailed route              3,070           7,481
Cells synthesized           78,847          78,782
Hold buffers, tree stage    3,399           3,819
Hold buffers, global route  7               1,418
Setup WNS SS, tree stage    +60.3 ps        +21.1 ps
Setup WNS SS, global route  (not kept)      +7.9 ps
Setup WNS SS, route         (not kept)      +37.7 ps
Hold WNS, route, SS and FF  (not kept)      +4.7 and +3.1 ps
Overflow                    0               0
Router violations           0               0
Routed wire length          554,596 um      562,304 um
==========================  ==============  ==============

The run 029 column is run 021's layout rebuilt byte for byte; its tree-stage
setup figure comes from run 034's table. The timing figures are the flow's
own reports, not the sign-off's.

Clock slew on the routed layout
-------------------------------

``scripts/check_clock_slew.tcl`` on ``9_route.odb`` with its extracted
parasitics, func mode, at TT::

    Corner   Mode   Clock     Kind    Pins Worst ps  Pin
    typical  func   core_clk  tree    4170     42.2  sram_clock_trunk/A
    typical  func   core_clk  gate      16     39.9  u_store/g_column[0].u_gate/u_icg/CLK
    typical  func   core_clk  sink   11612     32.6  u_engine/g_lane[1].u_lane/u_magnitude/rows[130]$_DFF_P_/CLK
    typical  func   pclk      tree      60     41.3  clkbuf_4_3_0_pclk/A
    typical  func   pclk      sink      99     21.9  u_apb_bridge/apb_wdata[22]$_DFFE_PP_/CLK
    check_clock_slew typical func: all passed against 60.0 ps

So the fourth fix holds on the mended RTL's own placement: the worst tree
pin is 42.2 ps at TT (run 034: 45.5 ps, run 021: 80.3 ps). The check on the
final layout, at every corner and in both modes, is still to come.

The route left slew misses inside lane 1's second IFFT stage (370.2 ps worst
against 320 ps, ``9_route_electrical.txt``), where run 021's route left them
on the pass-through port nets. The ECO stage's repair is there to mend them.

ECO stage
---------

The ECO stage's reports before the repair, on the routed layout with its
extraction (``reports/10_eco_before_*.txt``, ps)::

    Mode   Stage   Setup SS   Hold SS   Setup FF   Hold FF   Pins over
    func   before      37.7       4.7      269.5       3.1          57
    shift  before     703.2     -27.7      790.2     -23.0          57

The repair found 118 slew misses, resized 32 cells, added 130 buffers in 100
nets and 9 hold buffers: 171 new or resized cells and 297 nets to route
again. The clear step moved 39 of them from under held clock wires (55,749
clock shapes on M1 and M2) and removed the held wires of the nets that cross
a new, resized or moved cell.

Route attempts, each on 8 threads::

    Attempt  Nets routed  First pass  Router left  Check, new markers  Set aside  Minutes
    1        561          37 min      stopped      (DRT-1231 at stage 4 line[351]/SE)    82
    2        671          35 min      stopped      (DRT-1231 at stage 3 line[119]/SI)    82
    3        812          35 min      0            25                  0          101
    4        38           41 min      0            20                  8           87
    5        9            27 min      0            12                  11          66
    6        5            31 min      0            11                  11          71

Minutes run from the end of the step before to the end of the attempt's
check or release, from the logs' times; attempt 3's include the restart.
Each attempt's first router pass takes 27 to 41 minutes however few nets it
routes, and two passes come before a pin without access point can stop it.
The new markers of attempts 3 to 6 are end-of-line keep-out, metal spacing
and corner spacing markers on M2 and M3, all on nets of lane 1's IFFT
stages 3 and 4 and its second twiddle unit. Attempt 6's eleven were made
again unchanged after their nets were routed once more, so the loop set
them aside for the sign-off's DRC (``reports/10_eco_check_accepted.rpt``,
11 markers on three nets) and ended. No short was set aside.

The first two attempts each ran two full passes of the router, about 35
minutes each, before the third pass stopped on a scan flip-flop's pin
without access point in lane 1's IFFT stages 4 and 3. Both are pins of
existing flip-flops, not of new or resized cells, as the sign-off command's
notes describe
(``signoff help closing``, section asap7, at 20,000 cells and more), and
the release of the nets around each pin served.

The machine's stop ended attempt 3 eleven minutes in. Attempt 3 and what
followed were resumed in the same clone from the database that attempt 2's
release step had written, by the recipe's own commands (the ECO stage's
recipe as ``make -n`` printed it, with its loop starting at attempt 3);
the stages before were reused by their content stamps. At a fixed thread
count the router repeats its result, so an uninterrupted ``make`` runs the
same attempts.

After the loop the stage compared the clock wiring with the routed layout's
(all 2,041 clock nets wired as before) and timed both modes on the extracted
layout (``reports/10_eco_timing.txt``, ps)::

    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   after         35.2        7.5      268.9        5.1          4
    shift  after        703.0       12.4      790.2        6.2          4

The four pins over the slew limit were two pass-through port nets (347.2 ps
worst at ``output5392/A``), and the slew stage swapped their two INVx1
drivers to SLVT, leaving no pin over in either mode, hold at +7.5 and
+5.1 ps (func, slow and fast). The slew stage took 342 seconds and the GDS
222.

The ECO stage ran about 3 hours 22 minutes before the stop and 5 hours 32
minutes after it, from the routed database to the reports after the loop.

Sign-off
--------

``make signoff-base RECORD=1 NUM_CORES=8`` then ran in the same clone,
pulled to commit 0ae99d1, whose changes since a5710e0 lie in the documents,
the base's bench and the ``pab_eco2`` patches, not in the RTL or the flow. It
reused the stages above by their content stamps and ran with the own checks and the
base's views beside the command; it took 44 minutes and ended with exit
status 0::

    PASS  slack        36 of 36 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1945 s
    PASS  routing      6 of 6 items passed, 2034 s
    SIGNOFF PASS pab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The command's figures (``build/signoff/pab/report.json``):

==============================  =========================================
Figure                          Run 036
==============================  =========================================
Setup, func, SS / TT / FF       +35.2 / +219.2 / +271.7 ps
Hold, func and shift, SS/TT/FF  +7.1 / +8.0 / +5.1 ps
Setup, shift, SS                +703.0 ps
Cells synthesized, placed       78,771 and 85,512; 73,377 logic cells
Utilization, routed             50.6% (cells, taps and macros over the core)
Wire length                     562,360 um, 844,346 vias
Slew, worst pin                 318.2 ps at SS (``output5505/A``), 320 ps limit
IR drop                         1.40% (9.8 mV)
Power                           124.9 mW
Coverage, lines and branches    99.6% and 98.6%
Mutants caught                  27 of 30 and 17 of 20
DRC                             0 violations
==============================  =========================================

The own checks passed, each on the final layout
(``build/pab/logs/own_checks.log``)::

    check_floorplan: all passed
    ok   SLVT share 11.2% of the logic instances, at most 28%
    check_clock_slew typical func: all passed against 60.0 ps
    check_clock_slew typical shift: all passed against 60.0 ps
    check_pass_skew slow: all passed
    check_pass_skew typical: all passed
    check_pass_skew fast: all passed
    FOUR STATE PASS
    SCAN FLUSH PASS

At TT the worst clock tree pin is 42.2 ps at ``sram_clock_trunk/A`` and the
worst register clock pin 32.6 ps, in both modes, so the base's tree meets
the 60 ps target on its final layout. The slow and fast corners have no
limit; their worst tree pins are 48.5 and 42.3 ps.


Release bars
------------

``signoff run signoff/pab.toml --release --out build/signoff/pab-release
-j 6`` then ran on the same build folder, beside ECO 1's netlist change
and the first steps of its ECO stage; it compared the 20 recorded figures and ended with
``release: true`` in its report::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ECO 1's repair step, at 35 GB beside it, was killed by the kernel for want
of memory, and ECO 1's stage was started again once the release run had
ended.

Not done
--------

* ECO 1 and ECO 2 are not yet laid out on this base, so their ECO sizes on
  it are not measured.
* An uninterrupted ``make`` of the ECO stage was not run; attempt 3 onward
  ran by hand from the recipe's commands, as above.
