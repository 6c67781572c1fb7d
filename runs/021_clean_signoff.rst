Run 021: the base from an empty build folder to SIGNOFF PASS
============================================================

``make signoff RECORD=1`` ran in a fresh clone of commit 816b03c, with an
empty build folder, an empty HOME and ``NUM_CORES=8`` (every stage pins 8
threads). It started at 07:23 and gave its verdict at 11:11, after 3 hours and 48
minutes.

Stages
------

From ``logs/stage_times.csv`` of the run:

=================  ========  ================================================
Stage              Time (s)  Result
=================  ========  ================================================
Synthesis          136       78,847 cells
Floorplan, grid    71
Placement          732
Clock tree         567
Global route       711
Detailed route     2,295     equal to run 016's ``9_route.odb`` byte for byte
ECO                7,532     248 new or resized cells, 448 nets, four route
                             attempts (25, 3, 2 and 0 violations left), all
                             949 clock nets wired as before
Slew step          259       ``u_pass_through/_1499_`` to ``INVx1_..._SL``
Fill, GDS          151
Sign-off           1,241     SIGNOFF PASS, beside the views and own checks
=================  ========  ================================================

The ECO's own timing, from the flow's extraction::

    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   before        44.9        7.3      272.9       -3.4         13
    shift  before       704.8      -36.1      789.9      -33.2         13
    func   after         44.6       13.0      273.4        5.1          2
    shift  after        704.8       18.2      789.9        6.5          2

The run repeats run 018 exactly. ``10_eco.odb``, ``10_eco_slew.odb``,
``final.odb`` and ``final.def`` equal run 018's byte for byte. The SPEF
differs only in its ``*DATE`` line, and the GDS only in the date fields of
its library and structure records (1 and 158 records).

Sign-off
--------

The sign-off command gave the verdict of run 018::

    SIGNOFF PASS pab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +44.6 ps and hold +5.1 ps (FF) in both modes, static drop 1.43%,
0 routing markers, DRC and LVS clean, 84,590 placed cells, 119.3 mW, the
bench at 1,024 cycles a block and 1,135 cycles of latency, 99.5% of lines and
98.5% of branches covered, 90% of both mutant draws, and the outline goal.
The 18 recorded figures equal those of run 018, so ``runs/signoff.csv`` did
not change. The longest checks ran side by side: routing 1,225 s, ir 1,208 s,
the four timing-constraint checks about 1,150 s each, mutants 1,044 s and
drc 967 s.

Own checks
----------

The views were written and read back, and every own check passed except
clock slew, whose four misses are run 018's (pending row)::

    check_clock_slew typical func: 4 failed
    FAIL typical func clkbuf_leaf_59_core_clk_regs/A 80.3 ps over 60.0 ps
    check_pass_skew slow: all passed
    ok   SLVT share 11.3% of the logic instances, at most 28%
    FOUR STATE PASS
    SCAN FLUSH PASS

The floorplan and pin-order checks passed, and utilization was 50.1%.
Because of the clock-slew miss, ``make signoff`` exited with status 2.

After the verdict, ``make test-backend-checks`` ran in the same clone on
this layout and passed. Each own check failed on its damaged copy as it
should, the ECO slew step's new case included::

    FAIL typical func u_pilot_ref/u_sram/u_macro/clk 77.7 ps over 60.0 ps
    FAIL typical pass_stage_1 u_pass_through/stage1[100]$_DFF_P_ +74.1 ps
    FAIL SLVT share 11.3% of the logic instances, at most 5%
    FAIL core_clk_port5920 is wired differently
    Error: eco_slew.tcl, 64 2 pins over the slew limit after the swap

Release bars
------------

``signoff run signoff/pab.toml --release`` with the configuration at commit
149c900, on this run's layout with 6 jobs, ended::

    SIGNOFF PASS pab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` comparing the 20 recorded figures (all passed) and
``report.json`` giving ``release: true``. Its mutant draw left five
survivors: ``rtl/pab_fit.sv:138`` (two), ``rtl/pab_booth_pkg.sv:11`` (all),
``rtl/pab_lane.sv:73`` and ``rtl/pab_spectrum_store.sv:145`` (control), the
ones the README lists. It took 1,922 seconds. Release 1.0 is not declared,
because our own clock slew check misses (pending row).
