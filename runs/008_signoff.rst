Run 008: sign-off of the frozen RTL's layout
============================================

This is ``make signoff RECORD=1`` on the layout of run 007 (RTL of commit
8dd87da, flow of commit f12f598). Every stage was up to date, so the target
went straight to the IR feed points, the hand-off views and our own checks,
which ran beside ``signoff run signoff/pab.toml --record`` on 8 threads. The
sign-off run took 22 minutes. Its verdict is open::

    SIGNOFF OPEN pab (not signed off): 27 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The target itself failed, as it should, because our clock-slew check failed.

Before it, a run of ``slack, electrical, ir, rtl`` alone on the same layout
failed only because three rows of ``signoff/pending`` (hold in both modes, IR
drop, the register match) had nothing left under them. They were removed.

Open
----

Each is a row of ``signoff/pending``::

    fail slew/func/FF: 28 pins over; worst u_engine/g_lane[1].u_lane/u_peak/peak[9]$_DFFE_PP_/SE 0.3435 ns (at most 0.32)
    fail slew/func/TT: 8 pins over; worst ... 0.3248 ns (at most 0.32)
    fail slew/func/SS: 5 pins over; worst ... 0.3207 ns (at most 0.32)

and the same in ``shift``. All sit on one scan enable net (run 007). Our own
clock-slew check (``make check-clock-slew``) failed at the typical corner in
both modes::

    FAIL typical func clkbuf_leaf_59_core_clk_regs/A 78.0 ps over 60.0 ps
    FAIL typical func clkbuf_leaf_58_core_clk_regs/A 70.2 ps over 60.0 ps
    FAIL typical func clkbuf_leaf_67_core_clk_regs/A 62.5 ps over 60.0 ps
    FAIL typical func clkbuf_leaf_66_core_clk_regs/A 60.1 ps over 60.0 ps

The four leaf buffers hang on ``clknet_4_7_0_core_clk_regs``, whose BUFx24
stands in the pass-through band at (90.6, 93.2) um and drives 11 leaf
buffers, the farthest near the north edge. The register clock pins stay at
41.3 ps or less. The same check on run 006's routed database gave 76.9 ps at
the same pin, so the ECO's reroute did not cause it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Run 005
     - Run 008
   * - Setup slack, worst of every mode and corner
     - +18.7 ps
     - +47.3 ps
   * - Hold slack, worst of every mode and corner
     - -51.8 ps
     - +4.5 ps (FF)
   * - Static IR drop, VDD / VSS
     - 3.28% / 3.10%
     - 1.24% / 1.43%
   * - Pins over the slew limit, worst corner
     - 30
     - 28
   * - Registers whose next state differs from the RTL
     - 1,198
     - 0
   * - Power at the workload (TT)
     - 119.1 mW
     - 119.4 mW
   * - Cell area (no fill, taps or macros)
     - 11,816 um2
     - 11,857 um2
   * - Synthesized cells (sign-off's count)
     - 78,985
     - 78,847
   * - Die area
     - 41,888 um2
     - 40,647 um2
   * - Wire length
     - 553,296 um
     - 548,612 um

What passed: lock, size, structure, design, bench, crossings, coverage
(99.5% of lines, 98.5% of branches), equiv, placement, LVS, parasitics,
slack (36 of 36), corners, grid, macros, power, gatesim, DRC, IR, constrained,
exceptions, clocks, sdc, routing, mutants and rtl. The ``rtl`` check rests 4
of its 36,834 compare points on random runs (lane 0's tag bit 4 registers).
The DRC deck ran on 87 of the die's 435 windows, as the command draws them.

Our other checks passed on the same layout: floorplan and pin order, the
pass-through and port register skew (-30.6 to +21.8 ps at SS against
44.4 ps), SLVT share 11.3% and utilization 50.0%, the four-state simulation
and the scan flush of all ten chains. The views were written and read back.

Mutants
-------

27 of 30 mutants of the default draw and 18 of 20 control mutants were
caught. One survivor is new since the Booth recoding moved into a package::

    survivor 25 (all): rtl/pab_booth_pkg.sv:11: u_engine.g_lane[1].u_lane.u_first_twiddle.rotation_next[2]
             inverted in 'bits[1] & bits[0]', in the logic of u_engine.g_lane[1].u_lane.u_first_twiddle.negative_sine_digits

We worked it through by hand and found no test from the ports that can catch
it. The mutant changes only the negative flag of Booth digit 1 of the first
twiddle's sine, and only where sine bits 3 and 1 are both set. The first
twiddle uses seven sines (exponents 0, 4, 8, 12, 16, 24 and 36), and of those
only 6270 (exponent 4) has both bits set. Its bit 2 is set too, so digit 1 is
zero, and ``negate`` rebuilds the flag of a zero digit as 0 whatever the
mutant did. The other survivors are those of run 005.
