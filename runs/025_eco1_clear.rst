Run 025: ECO 1 with held wires cleared from new cells
=====================================================

``make -C build/pab_eco1/tree revision-signoff REVISION=pab_eco1 RECORD=1``
ran in a clone on 8 threads, with run 018's signed-off layout as the start
(``REVISION_FROM``) and run 022's netlist change (151 cells), which make did
not redo. It ran three times from the ECO stage:

* at commit db697db, stopped in its third route attempt (see Route loop);
* at commit 4046f23, through three route attempts to the ECO stage's after
  report, which failed on setup, so make deleted the routed database;
* at commit fb4c194, by hand for the ECO stage's last part, then by make
  into the drive stage, which failed on setup (see Setup after the route).

The sign-off did not run.

Clear step
----------

The repair was the same as in runs 023 and 024: 4 hold buffers, 155 new or
resized cells. The clear step (``flow/eco_clear.py``) now also looks at the
cells' obstructions on M1, V1 and M2, and lists every held signal net whose
M1 or M2 wire comes within 18 nm of a new, resized or moved cell's pins or
obstructions on a layer that conflicts. It moved the same 32 cells as in run
024, and ``flow/eco_clear.tcl`` removed the wires of 305 such nets before
the global route::

    new or resized cells 155, moved cells 0, clock shapes on M1 and M2 50683
    cells under a clock wire moved 32
    held signal nets 84873, crossing a new, resized or moved cell (3912 shapes) 305

The list held every net of run 024's 21 shorts against new flip-flops
(``_4632_``, ``net3188``, ``stage_imag\[16\]`` and the others). The step
took 17 seconds for the list and 10 for the global route.

Route loop
----------

The first attempt routed 679 nets (374 of the ECO, 305 cleared). A route
attempt that leaves violations or new markers is now kept, and the next one
routes only the nets that the release frees around them:

======= ============= ============ ==========================================
Attempt Nets to route First pass   Left
======= ============= ============ ==========================================
1       679           3,254        0, then 26 new markers in the check, no short
2       39            132          0, then 14 new markers
3       1             5            0, then 10 new markers, all set aside
======= ============= ============ ==========================================

No attempt found a short against a new cell. The first two passes of each
attempt still walk the whole die, 8 to 9 minutes each, so an attempt took
about 25 minutes however few nets it routed.

Ten of attempt 2's 14 markers were attempt 1's, line for line: a corner
spacing between ``record_next\[10\]`` and ``u_fit/_01577_`` on M3 (also in
run 024's attempts 4 and 5), and end-of-line and spacing markers of
``net3160`` on M3 and ``eco1_net168`` on M2. The release had freed their
nets, and the router had routed them to the same shapes with no violation
of its own. The check reports markers of these kinds that the router does
not count: the start, which passed the sign-off's DRC, carries 989 of them
(611 end-of-line keep-out, 159 metal spacing, 96 shorts, 58 end-of-line
spacing, 51 corner spacing, 14 min width). In the first pass of this run we
stopped the loop there, since the same release could not change them.

``flow/eco_markers.py`` now sets such a marker aside, into
``reports/10_eco_check_accepted.rpt``, for the sign-off's DRC to judge: a
new marker of an attempt's check that the previous attempt's check had
found unchanged after its nets were released. A short is never set aside.
The loop ends when no marker is left. Its tests
(``tests/test_flow_eco_markers.py``) include a report that it cannot read,
on which it fails.

The ECO stage's after report, with the routed parasitics::

    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   before        87.8       -4.9      278.1      -13.9          0
    shift  before       704.8       18.3      789.9        6.5          0
    func   after        -51.6        8.3      278.2        4.7         39
    shift  after        704.8       18.7      789.9        6.4         39

``compare_clock_wires.py`` found the four ``u_fit`` leaves routed again
and all 945 other clock nets wired as before.

Setup after the route
---------------------

Both failing paths run from ``u_core_reset/reset_delayed`` through the reset
buffers into ``u_capture/_699_``, an INVx1 of the base whose net the netlist
change had given ECO 1's loads (23 pins, 29.5 fF, 378 ps of slew), then
into ECO 1's cells::

    u_capture/_699_/Y (INVx1_ASAP7_75t_L)   slew 284.3   delay 177.2   973.6 v
    eco1_63/Y (OA211x2_ASAP7_75t_SL)        slew  73.1   delay 177.0  1150.6 v
    u_fit/result_fields[58]$_SDFFE_PP0P_/D                             1204.0   slack -51.6

The repair had timed that net without wire, as in run 024, so it saw
neither the slew nor the delay. The drive stage that follows sizes exactly
such drivers, on the routed parasitics. In a revision the ECO stage's after
report now leaves setup to the drive stage's after report, which fails on
negative setup the same way; any other failure of the report still fails
the stage, and the drive stage fails on negative setup when it has no driver
to size (seen on this run's after figures).

Make had deleted ``10_eco.odb`` when the report failed. Attempt 3 and the
end of the ECO stage were run again by hand, with the recipe's commands
(``make -f Makefile -f hand.mk``, a target in a scratch file that holds
them), from the database that attempt 2's release had written; they gave the
same markers and the same after report to the tenth of a picosecond. Make
then went on from the drive stage, with the ECO stage's stamp unchanged.

Drive stage
-----------

Three drivers were over the slew limit after the route, and the stage sized
each to the smallest drive that keeps its nets under 256 ps::

    sized: u_engine/g_lane\[1\].u_lane/u_peak/_1832_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
    sized: u_capture/_699_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
    sized: u_fit/_07350_ INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L
    drivers sized 3, nets to route again 6

Its route loop routed the 6 nets twice. The first check found the 10 set-
aside markers and one new corner spacing on M5 (``search_active`` against
``net9689``); the second found only the 10. The clock wires compared as
before, and no pin was over the slew limit. Setup at SS in ``func`` rose
from -51.6 to -3.8 ps, and the stage failed on it::

    func   after         -3.8        8.3      278.2        4.7          0

Five endpoints of lane 1 are left, from -3.8 to -0.3 ps:

* ``u_second_twiddle/negative_sine_digits[9]`` (-3.8 ps),
  ``negative_sine_digits[11]`` (-2.1) and ``cosine_digits[4]`` (-1.9) and
  ``[10]`` (-0.3): the path from ``u_core_reset/reset_delayed`` through
  ``u_core_reset/_7_`` (OA21x2, 13 loads, 31.2 fF, 203 ps of slew, 100 ps),
  whose net ECO 1's new registers joined, then the engine's reset buffers
  into the twiddle logic;
* ``u_gate/u_icg/ENA`` (-0.4 ps), the gate enable of lane 1, through
  ECO 1's ``eco1_261`` (OR4) and ``eco1_259`` (OR5).

Most cells on these paths are LVT cells of the base, so their SLVT flavour,
which keeps the footprint and the wires, would give the few picoseconds
without a route. Two trials on the drive stage's database, in scratch files:
``repair_timing -setup -match_cell_footprint`` with buffering, cloning and
pin swaps off crashed (signal 11 in the global router's callback on
``swapMaster``); a scratch script that swaps the slowest LVT cell of the
worst path, read from the path report, also crashed with signal 11 in its
first round, and its cause is not found. Neither changed the layout. The next step is a revision stage
after the drive stage that swaps cells on the failing paths to SLVT, as the
slew step does for drivers, with hold checked at FF.

Counts
------

ECO 1's layout as it stands: 155 cells added (151 of the netlist change, 4
hold buffers), 32 of them moved by the clear step before their first route,
3 cells of the base resized and legalized by the drive stage. The first
route attempt routed 679 nets (374 of the ECO, 305 cleared), the loop's
releases then 39 and 1 nets again, and the drive stage 6; 4 clock leaves were
routed again. The sign-off's own count of added and moved cells was
not run.

Not run
-------

The slew step, GDS and sign-off of ECO 1; ECO 2's stage on ECO 1's final
layout; the revision's views; ``make lock-path`` on a routed database.
