Run 013: ECO route of the touched nets only
============================================

These trials take run 012's ECO repair (``10_1_eco_repair.odb``: 218 new or
resized cells, 391 nets without a wire) and route it in scratch folders with
the route step of ``flow/eco.tcl``, to find why run 012's attempts stopped
and what routes it. They decided the route step of commit ba15b43.

What stopped run 012
--------------------

Run 012 held only the clock nets as special wiring. The router's first pass
then walked the whole block (533,000 um of wire, 7 minutes), reported 2,300
to 2,700 violations, and its third pass, which rips up and routes again every
net in each region it visits, stopped on a pin of an untouched net::

    [INFO DRT-0199]   Number of violations = 2303.
    [INFO DRT-0199]   Number of violations = 141.
    [ERROR DRT-1231] Pin u_store/column_wdata\[13\]$_DFF_P_/SE does not have access point

So the untouched signal nets were routed again too, and a release of the
nets around one pin only moved the failure to the next pin.

Trials
------

====  ===============================================  ============================================
Try   Route step                                       Outcome
====  ===============================================  ============================================
1     every net with a wire held (86,228 nets), no     538, 55, 45, 26, 26, 23 violations in the
      pass limit                                       first six passes; stopped in the stubborn
                                                       passes
2     as 1, ten passes                                 23 left (18 M2 shorts); segmentation fault
                                                       in ``dbITerm::setAccessPoint`` at the final
                                                       write
3     5 nets of ``9_route.odb`` unrouted, as 2         the same fault, in two minutes
4     as 3 with ``-no_pin_access``                     no fault; but on the ECO's 391 nets, after
                                                       ``pin_access``, 1,058 violations at 30% of
                                                       the first pass and 28 GB, stopped
5     as 3, stored access points cleared first         no fault, 0 violations
6     as 2, access points cleared                      23 violations left, database written
7     6's leftovers released (26 nets), routed again   603, 43, 12, 1, 1, 0 violations; 7 min 20 s
                                                       of routing at 4 threads, 12.3 GB
====  ===============================================  ============================================

The routed database keeps the access points of the first route. Once nets
are special, the router's final write of access points crashes on them
(trial 3 reproduced it in two minutes with five nets), and clearing them
ahead of the route cured it (trial 5). Holding every wired net keeps the
router to the touched nets: its first pass found 538 violations instead of
2,303, and the leftover violations were shorts on M2 between a routed net
and a held one, which the router cannot move (``reports/10_eco_drc.rpt``)::

    violation type: Short
        srcs: net:net3664 net:net11996
        bbox = (124.0870, 76.3560) - (124.1510, 76.3740) on Layer M2

Releasing the nets that each leftover violation names, and the nets of the
cells under it, let the second attempt end clean. The clock wiring
comparison of the result against ``9_route.odb`` printed::

    compare_clock_wires: all 949 clock nets wired as before

Fix
---

The route step clears the stored access points, holds every net that has a
wire, stops after ten passes, and writes the database with the violation
count. ``flow/backend.mk`` then releases the nets under the leftover
violations (or around a DRT-1231 pin) and routes again, up to eight
attempts. The first release after trial 6 used a 2 um margin around each
violation and took out 1,205 nets; the step now releases only the named nets
and the cells under the violation, 26 nets here.

Not checked here: the timing of the routed result, which the closure run
reports, and whether every held signal net is wired exactly as before (the
comparison covers the clock nets only).
