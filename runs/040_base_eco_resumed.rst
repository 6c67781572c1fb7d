Run 040: the base's ECO stage resumed, and the revisions' function checks
=========================================================================

Run 039's build folder survived the machine's stop. This run went on from
it: the base's ECO stage from route attempt 2, in run 039's clone at commit
b3ef61f, and beside it the revisions' own tests and the sign-off command's
function checks in both revision trees at commit 0541297. Commit 0541297
changed only the run records and the README after b3ef61f.

Function checks of the revisions
--------------------------------

``make eco-trees`` built both trees, and in each ``make test-model bench
NUM_CORES=4`` and ``make function SIGNOFF_CONFIG=signoff/<revision>.toml
NUM_CORES=4`` ran with empty HOME, beside the base's route. These are the
first runs of the revisions' function checks on the patches as they stand,
``pab_eco2``'s with the mended reference after a reset, on top of the base
RTL with both of its mends::

    pab_eco1  model and flow tests  72 passed in 85.97s
    pab_eco1  own testbench         13 runs, all PASS
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 470 s
            note: survivor 26 (all): rtl/pab_booth_pkg.sv:11: ...
            note: survivor 90 (control): rtl/pab_regs.sv:228: 'state == LOG' stuck at 1, in the logic of u_regs.finish
            note: survivor 108 (control): rtl/pab_spectrum_store.sv:145: ... in the logic of u_store.lane_valid
    figures: ... bench_block_interval_cycles=1024 bench_result_latency_cycles=1162 ...

    pab_eco2  model and flow tests  92 passed in 98.26s
    pab_eco2  own testbench         13 runs, all PASS
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 447 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 791 s
            note: survivor 28 (all): rtl/pab_booth_pkg.sv:11: ...
            note: survivor 108 (control): rtl/pab_spectrum_store.sv:145: ... in the logic of u_store.lane_valid
    figures: ... bench_block_interval_cycles=1024 bench_result_latency_cycles=1162 ...

Coverage from each ``report.json``: 99.6% of lines and 98.7% of branches in
both. Mutants caught: 29 of 30 and 18 of 20 in ``pab_eco1``, 29 of 30 and
19 of 20 in ``pab_eco2``. The lock check reads "not applicable" in a tree,
which has no copy of the specification's limits beside it; the sign-off of
a revision's layout compares its own limits. The survivors are those that
the README lists for the base: the equivalent one in
``rtl/pab_booth_pkg.sv``, the one that changes no output in
``rtl/pab_regs.sv``, and the store's ``lane_valid`` reset, which our own
RTL runs catch with a probe inside the design.

The base's ECO stage
--------------------

The route loop went on from ``10_2_eco_unrouted.odb``, which attempt 1's
release had written, by the recipe's own commands as ``make -n`` printed
them with the loop starting at attempt 2, in a script that starts no
attempt after a set hour, so that no attempt is left going at the
machine's stop. Environment as in run 039: empty HOME, 8 threads.

Route attempt 2 came out as run 036's: two full router passes (3,546 and
133 markers), then a stop on a pin without access point of an existing
scan flip-flop in lane 1's IFFT stage 3, and the release of the same 141
nets around it::

    Wiring held on 86318 nets; 671 nets to route
    [ERROR DRT-1231] Pin u_engine/g_lane\[1\].u_lane/u_stage3/line\[119\]$_DFFE_PP_/SI does not have access point
    route attempt 2: no access to u_engine/g_lane\[1\].u_lane/u_stage3/line\[119\]$_DFFE_PP_/SI
    released 141 nets around pin u_engine/g_lane\[1\].u_lane/u_stage3/line\[119\]$_DFFE_PP_/SI

It took 78 minutes, 34 and 34 of them in the two full passes and 6 in pin
access, with the router at a peak of 33,055 MB. Attempt 3 began with 812
nets to route, as in run 036.

Route attempt 3 routed those 812 nets to no router violation (3,680, 140
and 54 markers after its first three passes, none at its end, 562,383 um of
wire), and the check of the whole layout then found 25 markers that the
start lacks, as in run 036: 15 end-of-line keep-out, 6 corner spacing, 3
metal spacing and 1 end-of-line spacing, on M2 and M3, on nets of lane 1's
IFFT stages 1, 3 and 4 and its second twiddle unit. None was made again
unchanged, so none was set aside, and the release freed 38 nets around
them::

    held nets 86177, routed nets 812
    router violations 0
    new markers in the check of the whole layout 25
    attempt 3: 25 new markers, 0 set aside, 25 left; 0 set aside in all
    route attempt 3: 25 violations left
    released 38 nets around 25 violations

It took 99 minutes, against 101 in run 036, whose figure includes a
restart.

Route attempt 4 routed the 38 nets to no router violation (374, 3 and 1
markers after its first three passes), and the check found 20 new markers.
Eight of them, six end-of-line keep-out and two metal spacing markers on
M3, four on a net of lane 1's IFFT stage 3 (``u_stage3/net2360``) and four
on one of its second twiddle unit (``u_second_twiddle/net2911``), were made
again unchanged after their nets had been released, so they were set aside
for the sign-off's DRC (``reports/10_eco_check_accepted.rpt``). The
release freed 9 nets around the other 12: 9 end-of-line keep-out, 1
corner spacing, 1 metal spacing and 1 end-of-line spacing, on nets of lane
1's IFFT stages 3 and 4 and its second twiddle unit. All as in run 036::

    Wiring held on 86951 nets; 38 nets to route
    attempt 4: 20 new markers, 8 set aside, 12 left; 8 set aside in all
    route attempt 4: 12 violations left
    released 9 nets around 12 violations

It took 71 minutes, against 87 in run 036.

Route attempt 5 routed the 9 nets to no router violation (80, 1 and 1
markers after its first three passes). Of the check's 12 new markers, 11
were made again unchanged and set aside, 19 in all; the one left, a corner
spacing marker between ``net5292`` and a net of lane 1's second twiddle
unit, had 5 nets released around it, as in run 036::

    Wiring held on 86980 nets; 9 nets to route
    attempt 5: 12 new markers, 11 set aside, 1 left; 11 set aside in all
    route attempt 5: 1 violations left
    released 5 nets around 1 violations

It took 80 minutes, against 66 in run 036.

Where it stopped
----------------

The script started no attempt after attempt 5, so that no run was left
going at the machine's stop. The start of attempt 6,
``10_2_eco_unrouted.odb`` after attempt 5's release, stays in the build
folder on this machine, with the reports of attempts 1 to 5. In run 036
attempt 6 routed 5 nets and set aside its 11 markers, which ended the loop.
Attempt 6, the clock wire comparison and the reports after the loop, the
slew stage and GDS, the base's sign-off, and ECO 1 and ECO 2 on them were
not run; the base's signed-off figures remain those of runs 036 and 038.

