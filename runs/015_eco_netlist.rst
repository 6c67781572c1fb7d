Run 015: netlist change of the ECO revisions on a routed database
==================================================================

These trials apply the patched syntheses of ``pab_eco1`` and ``pab_eco2``
(patches of commit b2806b9, ``make synth`` in each tree) to a copy of run
012's routed database (``9_route.odb``, which run 014 reproduced byte for
byte) with ``flow/eco_netlist.py``, before any repair or routing. They show
whether the ECOs fit their limit of 250 added or moved instances.

Method
------

The script checks first that every endpoint of the base synthesis has the
same structure in the database (13,206 endpoints, buffers aside). An
endpoint of the patched synthesis has changed when its structure differs
and 4,096 random patterns or a proof say its function differs too. The
mapper restructured about 1,100 endpoints that the patches do not touch
(twiddle and magnitude units), and those were proved equal and left alone.
Each changed endpoint is mended in place where moving the loads of one or
two nets, or reconnecting pins of a cell that both cones share, gives the
patched function (each change proved); the rest is built from new cells.
New flip-flops take the leaf net of the nearest flip-flop on the same clock
gate and are spliced into the shortest chain within 20 um.

Results
-------

============================  =============  ===========================
Figure                        ``pab_eco1``   ``pab_eco2`` (on eco1's)
============================  =============  ===========================
Changed endpoints             350            77
Cells added                   271            260
Flip-flops added              43             39
Cells removed                 31             18
Pins rewired                  447            40
Nets to route                 341            170
Clock leaves with new sinks   9              10
Largest displacement          6.1 um         7.3 um
Run time                      95 s           55 s
============================  =============  ===========================

The 128 lane registers whose hold input the rotation moves were each mended
by one connection, with no new cell. The new modules account for 191 cells
of ECO 1 (41 flip-flops) and 161 of ECO 2; the rest are the fit's result
field enables and clock gate inputs (about 80 in ECO 1) and the fit's
reference multiplexer and the scheduler's start path (about 99 in ECO 2).

The script's own proof of the changed cones against the patched synthesis,
with ``scan_en`` and ``test_mode`` at 0, read::

    Equivalence of 1456 changed endpoints, 2029 leaves, scan_en = test_mode = 0 (412 s)
    EQUIVALENT: the result's changed cones match the patched netlist

and for ECO 2, 1,801 endpoints in 609 s, also equivalent. A copy with one
pin reconnected wrongly failed it.

Verdict
-------

Both ECOs are over the limit before any repair buffer: 271 and 260 added
cells against 250. The new modules alone come close to it, so the RTL of
each ECO has to get smaller, or the netlist change has to reuse more of the
fit's existing logic, before a routed revision is worth building. Neither
revision was repaired, routed or signed off. The netlist change also leaves
the clock leaves that gained flip-flops with their old wiring, which the
ECO stage now routes again (``ECO_CLOCK_REROUTE``), and its rerouted
signal nets carry no guides; neither was tried here.
