Run 003: clock trees
====================

This run builds the trees of ``core_clk`` and ``pclk`` on the placed database
(``make cts``, ``flow/cts.tcl``, 8 threads, 8 minutes) and repairs setup and
hold with the slow and fast Liberty loaded. The specification (section Clocks,
resets and test) asks for the SRAM clock pins about 80 ps ahead of the register
leaves, and for the pass-through and port registers on balanced leaves, within
5% of the period (44 ps) of the mean arrival. The kit allows 60 ps of slew on a
clock pin at the typical corner, and we build for that at the slow corner.

How the tree is built
---------------------

The macros' clock pins are taken off ``core_clk`` before
``clock_tree_synthesis``, which then builds the register tree and a short tree
of its own for the eight clock gates. The SRAMs get a small tree of ours: a
trunk buffer in the middle of the core, a buffer for each half of the north
row, one under each column pair and each peak log macro, and a BUFx8 beside
every clock pin. The pilot macro is fed from the trunk and padded to the north
row. The trunk then hangs on the register tree buffer whose measured arrival
puts the macros 80 ps ahead of the registers' mean. We chose a tree of our own
over tapping each pin off the register tree because the register tree near the
north edge arrives too late (its third level at about 290 ps) and the earlier
levels lie 40 to 90 um away, so taps there gave long, slow wires and pulled the
register tree itself late.

The builder balances the gate tree against the register tree only coarsely.
Each gate whose registers sit more than 10 ps off the register tree's mean is
moved up past the builder's delay buffers while late, or gets a BUFx4 or BUFx12
pad while early. A port buffer at ``core_clk`` and a sizing pass on tree nets
whose loads see over 45 ps at the slow corner keep the slew down.

The tool's own lines::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 8 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2540 sinks.
    Clock slew round 1: 11 drivers sized up
    Clock slew round 2: 8 drivers sized up
    [INFO RSZ-0046] Found 1940 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3467 hold buffers.

From ``build/pab/reports/7_cts_branches.txt`` (slow corner, late arrivals,
before repair), with the offset from the register tree's mean of 369 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - Clock pin (ps)
     - Slew (ps)
     - Offset (ps)
   * - Lane 0 gate (one pad)
     - 159.3
     - 13.5
     - +0.4
   * - Store column 0 gate
     - 289.1
     - 39.9
     - +12.6
   * - Fit gate
     - 217.4
     - 37.0
     - -6.6
   * - Ten north macros
     - 284.6 to 286.4
     - 36.9
     - -82.9 to -84.7
   * - Pilot macro (three pads)
     - 296.0
     - 36.5
     - -73.2

Results
-------

The first build tapped each SRAM pin straight off the register tree and left
the gates as built. The final build is the one described above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - First build
     - Final build
   * - SRAM lead at slow (ps)
     - 52 to 63
     - 73 to 85
   * - Gate offsets at slow (ps)
     - -34 (lane 0) to +60 (column 2)
     - -7 to +13
   * - Worst clock slew at slow, estimated (ps)
     - 153 (SRAM branch input)
     - 57 (SRAM west half input)
   * - Hold buffers
     - 4,604
     - 3,467
   * - Setup WNS / TNS at slow (ps)
     - +0.8 / 0
     - +3.0 / 0
   * - Hold WNS at slow / fast (ps)
     - +10.1 / +3.6
     - +10.0 / +8.9
   * - Logic instances, utilization
     -
     - 82,155, 48.2%

Our own checks on ``7_cts.odb`` with placement parasitics gave a worst clock
slew of 46.4 ps at typical and 57.0 ps at slow, and every pass-through and port
register within -40 and +11 ps of the mean (pass-through columns -3.3 ps apart
at slow). The register mean arrival, midway between early and late, is 346 ps
at slow, 261 ps at typical and 211 ps at fast.

Before repair the worst setup path was the enable of lane 1's clock gate at
-217 ps. The gate is clocked at 124 ps, near the root, while its enable
register sits on a leaf at about 370 ps, so the clock-gating check loses the
whole leaf latency. Repair resized the enable logic to +3 ps. Most of the hold
buffers sit on scan paths (QN to SI), which we time with ``scan_en`` free, and
on the capture registers behind the pilot inputs, whose minimum input delay of
0 counts from the mean arrival.

What failed or was not checked
------------------------------

A second attempt moved each gate and each SRAM pin to a tap of its own on the
register tree. It loaded the upper levels, moved the register mean by 27 ps
and left the macros spread from 36 to 112 ps ahead, so we dropped it. The
pad granularity is about 20 ps, which is why the pilot macro ends 11 ps behind
the north row. The lane clock gates' enables remain within a few ps of their
setup limit. All figures here rest on placement estimates and on the macros'
typical-only view with its 10% derate, so they are estimates.
