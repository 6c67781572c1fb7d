Run 006: frozen RTL, synthesis to detailed route
=================================================

This run takes the RTL of commit 8dd87da, which is the frozen RTL, from
synthesis to a routed database with the committed stages, 8 threads each
(``make stages``, times in ``build/pab/logs/stage_times.csv``). Two findings of
run 005 called for changes ahead of it.

What changed and why
--------------------

The ``rtl`` check of run 005 failed with::

    fail registers: 1198 of 10079 registers' next states differ from the RTL
    note: every difference comes through those registers: rebuild if the RTL changed;
          if synthesis moved or recoded them, keep their names or list them in [[retimed]]

Yosys had read the IFFT delay lines, the peak list and the lane's tag slots
(unpacked arrays) as memories, merged their words into wider registers and
named those ``line[0][107:0]`` and so on. We made the arrays packed, so every
register keeps its RTL name. With names matched, the same check on the new
synthesized netlist found the next difference::

    fail random: 4 differences from the RTL in 64 random runs of 20000 cycles:
         u_fit.u_peak_log.g_macro[1].u_sram.u_macro/wd_in[30] in cycle 0, ...

The peak log registered the two reserved record bits, which are always 0 and
which synthesis had removed. They go to the macro as constants now. On the
synthesized netlist the check then passed (7 of 7 items), with 4 of 36,834
compare points left to the random runs. The Booth recoding that the squarer
and the twiddle multipliers repeated moved into one package at the same time.

The IR drop of run 005 (VDD 3.28%, VSS 3.10%) peaked in the middle of the
pass-through band, where every M6 strap had been taken out and M5 alone fed
38 um of rows, while the rest of the core stayed under 1.6%. Every second M6
pair inside the band now stays (three pairs, at 72.7, 83.5 and 94.3 um), and
the pass-through pins leave their tracks free: 528 slots remain for the 512
bits.

Results
-------

Timing is at the slow corner in the ``func`` mode from the flow's own
estimates, hold at both corners. The routed figures come from the first
report session of the ECO stage (run 007), which extracts the routed database
with the platform's rules.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS (ps)
     - Hold slow / fast (ps)
     - Wall time (s)
     - Notes
   * - Synthesis
     -
     -
     - 125
     - 78,874 cells, 10,420 um2 of standard cells, 11,700 flip-flops
   * - Floorplan and grid
     -
     -
     - 73
     - die 285.12 x 142.56 um, core 280.80 x 138.24 um, 45.9%
   * - Scan and placement
     - +113.3
     - (ideal clocks)
     - 732
     - 77,465 cells, 48.4% utilization, 12.1% SLVT
   * - Clock tree and repair
     - +60.4
     - +16.5 / +9.8
     - 570
     - 3,502 hold buffers
   * - Global route and repair
     - +20.9
     - +26.7 / +9.7
     - 758
     - overflow 0, 1,930 hold buffers, 679,284 um of wire
   * - Detailed route
     - +49.2
     - +12.9 / -1.6
     - 2,457
     - 0 markers after 7 passes, 29.2 GB peak

The worst setup paths are still in lane 1's second twiddle, from the position
counter through the sine table to the Booth digit registers::

    u_engine/g_lane[1].u_lane/u_second_twiddle/negative_sine_digits[9]$_DFF_P_/D  1153.04 1103.84   49.20 (MET)

The router converged as in run 004::

    [INFO DRT-0199]   Number of violations = 22822.
    [INFO DRT-0199]   Number of violations = 2502.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:20:47, elapsed time = 00:35:20, memory = 26347.82 (MB), peak = 29220.57 (MB)

The routed database still missed hold by 1.6 ps at the fast corner (a scan
input of the store's read data), hold in the ``shift`` mode on the first stage
of each reset synchronizer (-37.2 ps at slow), and the slew limit on 34 pins,
all on the pass-through output side. Run 007 repairs these.
