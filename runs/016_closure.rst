Run 016: the flow again from the clock tree, with run 014's fixes
==================================================================

``make signoff RECORD=1`` in run 014's clone, after pulling commit e038ae4
and later 5dfe427, so that the stages up to placement stayed as run 014
built them. A first start at 22:21 was killed by the kernel's memory limit
in detailed route, while a 4-thread check of ours ran beside it, and the
run started again at 22:55. We stopped it after the ECO's fifth route
attempt, so it has no final layout and no sign-off.

Stages
------

=================  ===============================================
Stage              Result
=================  ===============================================
Clock tree         two registers moved from branch nets to leaves::

                       Register u_pass_through/stage1\[76\]$_DFF_P_ moved from
                       clknet_4_0_0_core_clk_regs to clknet_leaf_3_core_clk_regs, 1.2 um away
Detailed route     0 violations, setup +44.9 ps, hold -3.4 ps FF
ECO repair         248 new or resized cells, 448 nets; setup +44.9 ps,
                   hold +5.1 ps after repair (flow's estimate)
=================  ===============================================

ECO route loop
--------------

=========  ============  ======================  ==========================
Attempt    Nets routed   Left                    Released
=========  ============  ======================  ==========================
1          448           25 router violations    23 nets
2          471           1 short against a held  none: make stopped
                         clock leaf
3          558           0 router violations,    376 nets
                         157 new markers in the
                         check
4          934           2 router violations     8 nets
5          942           0 router violations,    stopped here
                         229 new markers (206
                         corner spacing)
=========  ============  ======================  ==========================

The second attempt's only violation was a short between the held clock
leaf ``clknet_leaf_108_core_clk_regs`` and a net being routed, so the
release step found no wire to take out and stopped the make. Commit
acf1256 lets it fall back to the nets within 2 um; attempts 3 to 5 were
started by hand with that commit's release, route and check steps, the
same steps that the make runs.

What this shows
---------------

Holding each via's metal as rectangles did not keep the router clear of
everything that its own check flags: attempt 3 finished with no router
violation and the check of the whole layout still found 157 new markers.
Releasing the nets under each marker then widened the route to 934 nets,
and the fifth attempt, again with no router violation, left 229 new
markers, 206 of them corner spacing. The loop does not converge. The held wiring is special to the router,
and its rules against special wiring are not all those of its check. The
next step is to route with nothing held and compare the clock nets after,
or to hold only the clock nets and release signal nets more widely at the
first attempt; neither was tried in full here. A trial with nothing held
on run 014's repair had 2,035 violations after its first pass, 8 minutes
in, and was stopped. A second one on run 016's repair (452 nets, access
points cleared, 8 threads) went on::

    [INFO DRT-0199]   Number of violations = 2356.
    [INFO DRT-0199]   Number of violations = 181.
    [ERROR DRT-1231] Pin u_engine/g_lane\[0\].u_lane/u_second_twiddle/_8780_/A does not have access point

so the router's third pass stops on an untouched pin with nothing held too,
25 minutes in, as it did in run 012 with the clock nets held.
