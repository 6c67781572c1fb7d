Run 007: ECO on the routed database
===================================

This run takes run 006's routed database through the new ECO stage
(``make eco``, ``flow/eco.tcl``, 8 threads) and on to fill and GDS. The stage
first times the routed database in each mode in a session of its own, with
the platform's extraction. It then repairs slew and capacitance with a 20%
margin, because a net that repair changes is timed without wire until it is
routed again. Hold is repaired next, in ``func`` at both corners and then for
the ``shift`` mode's scan and reset ports. The shift constraints are put on top
of the functional ones in that session, since OpenSTA cannot read one mode's
SDC over the other's. Only new and resized cells are legalized. The stage ends
with a detailed route and a second timing of each mode.

Repair
------

From ``build/pab/logs/10_1_eco_repair.log``::

    [INFO RSZ-0034] Found 141 slew violations.
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 135 buffers in 110 nets.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO: 228 new or resized cells, 414 nets to route again

The six buffers of the second hold round sit on ``core_rst_n`` and
``presetn`` ahead of the first stage of their reset synchronizers. In the
``shift`` mode the resets follow the ports directly, and the tester drives
the ports against the clock, so those paths keep a hold check there.

Route
-----

The first route step rerouted only the 414 touched nets. It stopped in its
third pass, 25 minutes in, on a cell that the repair had not touched::

    [INFO DRT-0199]   Number of violations = 2160.
    [INFO DRT-0199]   Number of violations = 148.
    [ERROR DRT-1231] Pin u_engine/g_lane\[0\].u_lane/u_second_twiddle/_8780_/A does not have access point

The route step now takes out every signal wire and routes again on the kept
guides. That took 44 minutes and left no marker::

    [INFO DRT-0199]   Number of violations = 22903.
    [INFO DRT-0199]   Number of violations = 2673.
    [INFO DRT-0199]   Number of violations = 1289.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

From ``build/pab/reports/10_eco_timing.txt`` (flow's extraction, ps; the
last column counts pins over the slew, capacitance and fanout limits)::

    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   before        49.2       12.9      270.5       -1.6         34
    shift  before       703.7      -37.2      789.3      -33.7         34
    func   after         47.3       20.8      267.4        4.5         28
    shift  after        705.1       25.2      789.9        6.8         28

Hold is met in both modes and the ``pass_out`` slew misses are gone. The 28
pins left over the 320 ps limit are all scan enable pins of lane 1's peak
registers, on one net of 75 sinks driven by a BUFx24 in the pass-through
band::

    u_engine/g_lane[1].u_lane/u_peak/peak[9]$_DFFE_PP_/SE  320.0  343.5  -23.5 (VIOLATED)

Before the ECO the same net reached 323 ps on 9 pins, and the full reroute
made it worse. The loads lie within about 10 um of the driver, and a probe on
the final database (``report_net``, pin slews) read 42 ps at the driver's
output, 12.6 fF of wire and 60 to 79 fF of pins. So the slew at the loads
comes from the resistance of the routed wire, which ``repair_design`` does
not address: run again on the final database, it left all 28 misses in
place. Rerouting that net, or splitting it so each branch is short, is the
next change.

Stage times on 8 threads: the two timing sessions before the repair and the
repair itself took about 8 minutes, the full route 2,629 s, the two timing
sessions after it 306 s, and fill, the final database, extraction and GDS
164 s. The first, stopped route took 25 minutes more.
