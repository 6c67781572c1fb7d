Run 024: ECO 1's stage, route and sign-off attempts
===================================================

``make -C build/pab_eco1/tree revision-signoff REVISION=pab_eco1 RECORD=1``
ran in a clone on 8 threads, with run 018's signed-off layout as the start
(``REVISION_FROM``) and run 022's netlist change (151 cells). It ran three
times, each time from the stage that a fix had changed: at commit ba1f012
to the slew step, at commit 672fc38 from the routed database to the
sign-off, and at commit a4e30e7 from the repair again.

Cells under clock wires
-----------------------

The repair was the same as run 023's: 4 hold buffers, 155 cells in all, and
one hold endpoint on a held net left at +4.6 ps. The new step between repair
and route (``flow/eco_clear.py``, ``flow/eco_clear.tcl``) then found 32 of
the 155 cells with a signal pin within 18 nm of a held clock shape on M1 or
M2, and moved each to the nearest clear site, 0.05 to 1.57 um away::

    new or resized cells 155, clock shapes on M1 and M2 50683
    cells under a clock wire moved 32
    hold11471 BUFx2_ASAP7_75t_L under clknet_leaf_72_u_engine\/g_lane\[1\].u_lane\/lane_clk:
        (127.656, 83.700) R0 -> (127.656, 83.970) MX, 0.270 um

A second pass of ``eco_clear.py`` over the result, run by hand on run 023's
repaired database, found no cell left to move.

First route
-----------

The four gated-clock leaves of ``u_fit`` were routed again with their 32
new flip-flops, which run 023 had missed. The loop took four attempts of 23
to 27 minutes, most of it the router's first pass over the whole die:

======= ============= ============ ====================================
Attempt Nets to route First pass   Left
======= ============= ============ ====================================
1       374           386          8 router violations
2       381           404          1 router violation
3       382           421          0, then 30 new markers in the check
4       400           516          0, and no new marker
======= ============= ============ ====================================

Every marker named a new net or a moved cell against a held signal wire,
and none a clock wire. In attempt 3 the check found shorts between held M2
wires and the obstructions of three new flip-flops that the clear step had
moved onto sites under them, and the release step freed those wires.
``compare_clock_wires.py`` found the four ``u_fit`` leaves routed again and
all 945 other clock nets wired as before.

============ ========= ========= ========= ========= =========
Mode, stage  Setup SS  Hold SS   Setup FF  Hold FF   Pins over
============ ========= ========= ========= ========= =========
func before  87.8      -4.9      278.1     -13.9     0
func after   70.4      9.6       278.2     4.6       30
shift after  704.8     18.3      789.9     6.5       30
============ ========= ========= ========= ========= =========

The 30 pins over the 320 ps slew limit hung on two nets, each driven by an
INVx1 of the base whose net had gained far ECO 1 loads: ``u_capture/_699_``
(381 ps at ``eco1_63/C``) and ``u_fit/_07350_`` (363 ps). The repair had
timed both nets without wire, so it saw nothing to fix. The SLVT swap of the
slew step left 28 pins over, and the stage failed. A new revision stage
(``flow/eco_drive.tcl``) sizes such drivers on the routed database to the
smallest stronger drive that keeps their nets under 256 ps with the routed
parasitics. Both became INVx2, and the ECO's route loop routed their three
nets again in one attempt, in ``build/pab/drive``.

Open nets
---------

The sign-off of that layout failed its parasitics check::

    FAIL  parasitics   0 of 3 items passed, 302 s
      fail SS: 299 of 86192 loaded nets have no or partial parasitics (unrouted or open?):
        core_rst, lane_advance\[1\], ratio\[0\], record_next\[0\], record_next\[10\] and 294 more

The 299 nets had no wire at all. The netlist change clears the guides of
every net that it rewires, the repair's incremental global route gives
guides only to the nets that change in its own session, and the detailed
router passes over a net without guides with no message. Its violation
count, and the check of the whole layout, cannot show an open net. Of the
364 nets of the netlist change, 363 reached the route without guides; the 64
that the clear step's moves had given guides were routed. The first route's
figures above therefore leave most of ECO 1's nets out, and so did run 023's.
We stopped the sign-off. Its size, structure, bench, equiv, design,
coverage, placement, crossings, frozen and electrical checks had passed.

The clear step now routes the whole design globally after its moves, which
gives all 374 nets guides in 10 seconds with the held wires unchanged, and
fails if any net to route is left without them. That check failed on our
first fix, which had only reconnected one pin of each net inside an
incremental global route.

Third pass
----------

From the repair again at commit a4e30e7, the route loop now had all 374
nets to route, and more first-pass violations (1,978 in the first attempt
against 386). Each attempt again routed every net of the ECO, 23 to 27
minutes:

======= ============= ============================================
Attempt First pass    Left
======= ============= ============================================
1       1,978         29 router violations
2       2,092         1 router violation
3       2,087         6 router violations
4       2,084         0, then 32 new markers in the check
5       2,219         0, then 2 new markers (corner spacing on M3)
======= ============= ============================================

Most of attempt 4's new markers were held signal wires over the obstructions
of five of the new flip-flops that the clear step had moved, for example::

    violation type: Short
        srcs: net:u_engine/g_lane\[1\].u_lane/u_stage5/_4632_ inst:u_fit/u_qualify/result_reject\[1\]$_SDFFE_PP0P_

The router does not report a held wire against a cell, so only the check
finds these, one attempt at a time. The clear step should release every held
signal wire that crosses a moved or new cell's shapes before the route.

Not run
-------

The sixth route attempt, which we stopped for time after attempt 5, and the
drive stage, slew step, GDS and sign-off of the third pass, ECO 2's
stage on ECO 1's final layout, the revision's views and ``make lock-path``
on a routed database.
