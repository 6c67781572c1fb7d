Run 014: the frozen RTL from an empty build folder to sign-off
===============================================================

``make signoff RECORD=1`` ran in a fresh clone with an empty build folder
and an empty HOME, on 8 threads. The clone was at commit f94fad6 until the
detailed route had finished, and at ba15b43 (the ECO route of run 013) from
the ECO stage on; the stages before the ECO have the same scripts in both.
It took 130 minutes to the verdict, and ended SIGNOFF FAIL on four checks.

Stages
------

=================  ========  ===============================================
Stage              Time (s)  Result
=================  ========  ===============================================
Synthesis          128       78,847 cells
Floorplan, grid    67
Placement          676       +113.5 ps
Clock tree         484       +60.3 ps, hold +9.8 ps FF
Global route       786       +20.8 ps, overflow 0
Detailed route     2,385     0 violations; the database equals run 012's
                             byte for byte
ECO                1,691     218 cells, 391 nets; two route attempts
Fill, GDS          138
=================  ========  ===============================================

The ECO's first route attempt left 23 violations against held wires; the
release of 26 nets under them let the second end clean, and every clock
net came out wired as before. The ECO's own timing, from the flow's
extraction::

    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   before        45.4        9.2      261.9       -3.7         17
    shift  before       704.5      -35.7      789.7      -32.0         17
    func   after         45.4       20.7      261.8        5.1          0
    shift  after        704.5       25.1      789.7        5.8          0

Sign-off
--------

Setup +45.4 ps and hold +5.1 ps (FF) in both modes, static drop 1.43%,
LVS, both equivalence checks, the bench (1,024-cycle interval, 1,135-cycle
latency), coverage (99.5% of lines, 98.5% of branches), mutants (90% of
each draw) and the outline goal passed. It failed on:

* ``electrical``: only because the scan-enable slew row of
  ``signoff/pending`` had nothing left under it. No scan-enable pin is over
  the limit any more; the scan-enable tree of run 009 fixed it.
* ``clocks``: one register clock pin over the tree's 60 ps at typical::

      fail slew/func/TT: 67.495 ps (at most 60), u_pass_through/stage1[76]$_DFF_P_/CLK; 1 of 11700 pins over

  The builder left this register on ``clknet_4_0_0_core_clk_regs``, a BUFx24
  branch that drives 21 leaf buffers up to 28 um away, instead of under a
  leaf buffer. One other register (``u_store`` column 2, bank 1,
  ``macro_addr[2]``) sat on a branch the same way.
* ``routing``: 101 markers, 13 of them naming a clock net. The four that we
  traced stand between a net that the ECO routed and a held net, for
  example::

      rules/Corner_Spacing/M2: lane_tag[14] and u_engine/g_lane[0].u_lane/_0590_ at 117.425 76.347 um

  A new M1/M2 via of ``_0590_`` stands 8 nm across and 11 nm up from the
  corner of a held M2/M3 via of ``lane_tag[14]``, 13.6 nm corner to corner.
  The router kept clear of the held via's cut but not of its metal.
* ``drc``: 22 markers of the same kind in the deck's 87 windows (M2.S.6 3,
  M3.S.6 17, M4.S.2 2), at the same places.

Our own checks: clock slew failed at 15 leaf buffer inputs (worst 79.8 ps,
as in run 012) and at the same register; pass-through skew, the SLVT share
(11.2%), utilization (50.2%), the four-state simulation and the scan flush
of all ten chains passed.

Fixes
-----

Commit e038ae4. The tree step moves every register on a branch net to the
nearest leaf buffer of that branch (both registers above, 1.2 and 7.6 um).
The ECO route holds each held via's metal as rectangles as well, and ends
with the router's own check of the whole layout; the check reports 962
markers on run 014's ``9_route.odb``, which the router finished clean, so
only markers that the start lacks count, and their nets are released for
the next attempt. The stale pending row is removed. Run 016 repeats the
flow from the clock tree with these fixes.
