Run 005: first full sign-off
============================

This is the first whole ``signoff run signoff/pab.toml --record`` on the first
routed database (``build/pab/final.odb`` and ``final.gds`` from the stages of
runs 003 and 004, RTL of commit 016c30d), with 10 threads. It took about 21
minutes. The verdict is open::

    SIGNOFF OPEN pab (not signed off): 24 passed; open: rtl, ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

A run just before it, without the crossing entries, failed ``crossings`` on 89
unlisted crossings. The four entries in ``signoff/pab.toml`` (synchronized
request, acknowledge and reset states, held data qualified by them, and the
reset ports) cleared it.

Misses
------

Each is a row of ``signoff/pending``::

    fail hold/func/FF: -0.00365 ns (at least 0), pass_in[23] to u_pass_through/stage1[23]$_DFF_P_/D;
         7 of 24179 endpoints miss, by 0.01026 ns in all
    fail hold/shift/SS: -0.05182 ns (at least 0), scan_in[5] to u_regs/irq$_SDFF_PP0_/SI;
         11 of 24191 endpoints miss, by 0.3269 ns in all
    fail slew/func/SS: 30 pins over; worst output5387/A 0.3572 ns (at most 0.32)
    fail drop/VDD: 3.2786 % (at most 3), 22.9 mV at clkbuf_leaf_119_core_clk_regs (199.368, 85.05)
    fail drop/VSS: 3.1023 % (at most 3), 21.7 mV at u_pass_through/_1273_ (199.773, 84.24)
    fail registers: 1198 of 10079 registers' next states differ from the RTL

The hold misses come from repair that ran only after the tree and only in the
``func`` mode: the scan inputs in ``shift`` were never repaired, and one
pass-through bit lost its few ps to routing. The slew misses sit on the
``pass_out`` port buffers, which drive the long east-edge wires, and nothing
repairs slew after routing yet. The IR drop peaks in the pass-through band,
where the M6 straps are taken out so that the bus runs straight. The ``rtl``
check fails on registers that synthesis renamed or merged (the lanes'
``out_next`` and delay-line stages; 1,963 RTL registers have no partner),
while ``equiv`` against the synthesized netlist and the gate-level runs of the
bench on both netlists pass. All are for the next runs: an ECO stage on the
routed database for hold and slew, straps in the band, and flop names kept
through synthesis.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +18.7 ps
   * - Hold slack, worst (shift, SS)
     - -51.8 ps
   * - Power at the workload
     - 119.1 mW
   * - Cell area (no fill, taps or macros)
     - 11,816 um2
   * - Synthesized cells
     - 78,985
   * - Wire length
     - 553,296 um

What passed includes bench, gate-level simulation, coverage, mutants,
equivalence, crossings, structure, size, placement, macros, grid, routing,
parasitics, corners, clocks, sdc, constrained, exceptions, power, DRC, LVS and
goals. Our own clock-slew check of the same layout fails at one SRAM clock
buffer input (66.9 ps at typical against 60 ps).
