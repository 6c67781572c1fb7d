Run 017: three ways to hold the untouched wiring in the ECO route
=================================================================

Each trial starts from run 016's ECO repair (``10_1_eco_repair.odb``, 248
new or resized cells, 448 nets without a wire) in run 014's clone, on 8
threads, and routes only those nets. Each was judged by the router's own
count and by the whole-layout check of the ECO stage's check step
(``drt::check_drc``, markers that the check of the start lacks).

Trials
------

================================  ===========  ==========  ============  ===========
Held as                           Router left  New check   Peak memory   Time
                                               markers
================================  ===========  ==========  ============  ===========
special wiring, with the          25 shorts    121         15 GB         13 min
router's patches (a trial copy
of the route step)
nothing held, access points kept  2,356 after  not run     29 GB         stopped
                                  pass 1                                 after 9 min
FIXED wiring type                 25 shorts    32          32 GB         40 min
================================  ===========  ==========  ============  ===========

Special wiring and patches
--------------------------

Run 016 held every wired net as special wiring built from the wire's
paths. Those paths leave out the router's patches, the short rectangles
that it adds at vias and line ends (139,897 in the routed database, a
RECT opcode followed by four offsets). The first trial held them too. It
still left 121 new markers::

    90 Corner Spacing, 23 Short, 6 Lef58EolKeepOut, 2 Metal Spacing

and every one of them lay between a held net and a routed one. The same
check, run on the same layout while the held nets were still special,
found only the 25 shorts. So the router's check does not judge corner
spacing against special wiring at all, and nothing that we add to the
held shapes can make the router keep clear of their corners.

Nothing held
------------

With every wire left as it was, stored access points kept, the first
pass walked the whole design (29 GB) and ended with 2,356 violations,
among them 544 shorts on M4. Run 016's trial of the same kind had stopped
in its third pass with DRT-1231. We stopped this one after the first
pass, since the router rips up and routes again any net in a region with
violations, clock nets included.

FIXED wiring
------------

The router marks a net fixed when its wire's first path has the FIXED
type. It then never rips that net up, and it runs the passes that would
rip up everything in incremental mode, routing only the nets without a
wire. The database's Tcl interface cannot set that type on a wire, so the
trial wrote the design to DEF, changed ``+ ROUTED`` to ``+ FIXED`` in
every net's routing statement, destroyed the wires and read the nets back
(``read_def -floorplan_initialize``): 85,598 wires, every one FIXED.

The router's count went 2,230, 100, 40, 29, 29, 25 and stayed at 25 over
ten passes, all of them shorts between a new net and a held wire over a
new cell's pin, which the release step handles. The check found 32 new
markers::

    25 Short, 4 Lef58EolKeepOut, 1 Corner Spacing, 1 Min Width, 1 Metal Spacing

All 949 clock nets kept their shapes. The comparison by wire codes
reported every one as changed, because DEF encodes the same shapes
differently, so ``compare_clock_wires`` now hashes the shapes (segments,
vias, patches) and reads::

    compare_clock_wires: all 949 clock nets wired as before

Outcome
-------

The ECO route step now holds the untouched wires with the FIXED type and
turns them back to ROUTED after the route. It ends after six passes,
where the trial had settled. Run 018 runs it in the ECO stage. The
trials' layouts were not signed off.
