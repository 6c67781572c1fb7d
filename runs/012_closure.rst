Run 012: closure run with the scan-enable tree and the new ECO stage
====================================================================

This run takes the frozen RTL (commit 8dd87da) from scan stitching towards
GDS and sign-off with the flow of commit 1b4a026, on 8 threads. It did not
get past the ECO's route step in this session. Against run
008 it has the scan-enable tree of run 009 with nets named apart from their
buffers (run 011), run 008's clock tree step, and the ECO stage that routes
only the touched nets while the clock wiring is held. Synthesis, floorplan,
grid and global placement were up to date from earlier builds of the same
inputs (their stamps held).

Stages
------

============================  ==========  =========  ==========  ==============
Stage                         Setup (ps)  Hold (ps)  Hold bufs   Other
============================  ==========  =========  ==========  ==============
Detailed placement            +113.5                             78,021 cells
Clock tree                    +60.3       +9.8 FF    3,506
Global route                  +20.8       +5.2 FF    104         overflow 0
Detailed route, 36 min        +45.4       -3.7 FF                0 violations
ECO repair, not routed        +45.4       +5.0       28          218 cells
============================  ==========  =========  ==========  ==============

The scan-enable tree has 661 leaves, 80 region buffers, one buffer for each
of the ten chains, four trunks and a root (``reports/scan_enable_tree.txt``).
After detailed route the flow's own extraction showed 17 pins over the slew
limit, none of them a scan enable: pass-through output buffers and the
inverters ahead of them, up to 361.9 ps (``reports/10_eco_before_*``).

ECO
---

The repair step marked the clock nets and their drivers dont-touch, and
changed 218 cells (``logs/10_1_eco_repair.log``)::

    [INFO RSZ-0034] Found 147 slew violations.
    [INFO RSZ-0038] Inserted 147 buffers in 113 nets.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO: 218 new or resized cells, 391 nets to route again

The route step held 949 clock nets as special wiring. Its first attempt
stopped at the start of the router's third pass, 18 minutes in::

    [INFO DRT-0199]   Number of violations = 2303.
    [INFO DRT-0199]   Number of violations = 141.
    [ERROR DRT-1231] Pin u_store/column_wdata\[13\]$_DFF_P_/SE does not have access point

The release step took out the wires of 159 nets around that pin, and the
route ran again.

The second attempt stopped the same way, 17 minutes in, on a pin of the
pass-through register column, the same pin as in the trial on run 011's
layout::

    [INFO DRT-0199]   Number of violations = 2407.
    [INFO DRT-0199]   Number of violations = 142.
    [ERROR DRT-1231] Pin u_pass_through/pass_out\[374\]$_DFF_P_/SI does not have access point

A third attempt was running when the session ended, so the ECO, fill, GDS
and the sign-off of this layout were not reached. Each attempt repeats pin
access and two full passes (about 7 minutes each), and the router names one
pin at a time. The pins so far are scan inputs and a scan enable of dense
register rows, next to held clock wiring. Whether the special wiring of the
clock nets takes away their access points was not found out. The next
things to try are releasing every net within the register columns at once,
and holding only the clock nets that pass near no changed cell.

Bookkeeping
-----------

An earlier attempt of this run, whose clock tree we stopped, left a global
route process running after its make was killed. It wrote ``8_grt.odb`` at
17:39, two minutes after the detailed route of this run had read the
correct one, so ``make signoff`` then found the route stage's input changed
and started a detailed route again, which we stopped. We ran global route
again from this run's ``7_cts.odb`` in a folder of its own. Its database has
the same 90,716 instances (name, master, location, orientation) and the same
connectivity as this run's ``9_route.odb``, by a hash of both lists, while
the stray file had 96,454 instances. We put it in place, renewed the route
stage's stamp and touched ``9_route.odb``, so make took the routed database
as built from it. The stage times above come from the stage logs, not from
``logs/stage_times.csv``.

What the routed database shows
------------------------------

With the flow's own extraction (``9_route.spef``), no scan-enable pin is
over the slew limit, where run 008 had 28; the 17 pins over are the
pass-through output buffers and inverters that the ECO repairs. This is not
the sign-off's extraction, and the sign-off was not run on this layout.

Our clock-slew check on ``9_route.odb`` at TT in ``func`` found 15 pins
over the 60 ps target, worst 79.8 ps at ``clkbuf_leaf_59_core_clk_regs/A``
and 67.5 ps at one pass-through register clock pin. Run 008 measured 4 pins
on its final layout, so the slew of this tree is worse here, with the
scan-enable tree's 757 buffers in the same rows.
