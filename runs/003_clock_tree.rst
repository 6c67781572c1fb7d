Run 003: clock trees
====================

This run builds the trees of ``core_clk`` and ``pclk`` on the placed database
(``make cts``, ``flow/cts.tcl``, 8 threads, 10 minutes) and repairs setup and
hold with the slow and fast Liberty loaded. The specification (section Clocks,
resets and test) asks for the SRAM clock pins about 80 ps ahead of the register
leaves, and for the pass-through and port registers on balanced leaves, within
5% of the period (44 ps) of the mean arrival. The kit allows 60 ps of slew on a
clock pin at the typical corner, and we build for that at the slow corner.
The figures below are from the third build, which went on to run 004's third
route.

How the tree is built
---------------------

The macros' clock pins are taken off ``core_clk`` before
``clock_tree_synthesis``, which then builds the register tree and a short tree
of its own for the eight clock gates. The SRAMs get a small tree of ours: a
trunk buffer in the middle of the core, a repeater on each side, a buffer for
each half of the north row, one under each column pair and each peak log
macro, and a BUFx8 beside every clock pin. The pilot macro is fed from the
trunk and padded to the north row. The trunk hangs on the earliest tree net
that does not overshoot, here the clock port's own buffer. We chose a tree of
our own over tapping each pin off the register tree because the register tree
near the north edge arrives too late (its third level at about 290 ps) and the
earlier levels lie 40 to 90 um away, so taps there gave long, slow wires and
pulled the register tree itself late.

The builder balances the gate tree against the register tree only coarsely.
Each gate whose registers sit more than 10 ps off the register tree's mean is
moved up past the builder's delay buffers while late, or gets a BUFx4 or BUFx12
pad while early. A buffer at the ``core_clk`` port and a sizing pass on tree
nets whose loads see over 40 ps at the slow corner keep the slew down.

The tool's own lines::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 8 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2540 sinks.
    Clock slew round 1: 21 drivers sized up
    Clock slew round 2: 9 drivers sized up
    [INFO RSZ-0046] Found 1890 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3425 hold buffers.

From ``build/pab/reports/7_cts_branches.txt`` (slow corner, late arrivals,
placement estimates, before repair), with the offset from the register tree's
mean of 376 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - Clock pin (ps)
     - Slew (ps)
     - Offset (ps)
   * - Lane 0 gate (one pad)
     - 171.3
     - 13.4
     - +5.5
   * - Store column 1 gate (moved up)
     - 274.7
     - 51.3
     - -11.5
   * - Fit gate
     - 229.4
     - 37.0
     - -3.6
   * - Ten north macros
     - 273.9 to 276.0
     - 36.9
     - -100.3 to -102.4
   * - Pilot macro (four pads)
     - 285.1
     - 36.5
     - -91.2

The macros are set 110 ps ahead on these estimates. In the second build they
stood 82 ps ahead here and only 42 to 64 ps once routed and extracted, because
the SRAM branch is mostly wire, whose delay the estimate undercounts and which
does not speed up at the fast corner as the cells do.

Results
-------

The first build tapped each SRAM pin straight off the register tree and left
the gates as built. The third build is the one described above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - First build
     - Third build
   * - SRAM lead at slow, estimated (ps)
     - 52 to 63
     - 91 to 102
   * - Gate offsets at slow (ps)
     - -34 (lane 0) to +60 (column 2)
     - -12 to +7
   * - Worst gate or macro clock-pin slew at slow, estimated (ps)
     - 96.5 (capture gate)
     - 57.4 (column 0 gate)
   * - Hold buffers
     - 4,604
     - 3,425
   * - Setup WNS / TNS at slow (ps)
     - +0.8 / 0
     - +1.9 / 0
   * - Hold WNS at slow / fast (ps)
     - +10.1 / +3.6
     - +10.5 / +5.6
   * - Logic instances, utilization
     - not recorded
     - 82,115, 48.2%

Before repair the worst setup path was the enable of lane 1's clock gate at
-214 ps. The gate is clocked at 135 ps, near the root, while its enable
register sits on a leaf at about 380 ps, so the clock-gating check loses the
whole leaf latency. Repair resized the enable logic to +1.9 ps. Most of the
hold buffers sit on scan paths (QN to SI), which we time with ``scan_en``
free, and on the capture registers behind the pilot inputs, whose minimum
input delay of 0 counts from the mean arrival.

What failed or was not checked
------------------------------

A second attempt moved each gate and each SRAM pin to a tap of its own on the
register tree. It loaded the upper levels, moved the register mean by 27 ps
and left the macros spread from 36 to 112 ps ahead, so we dropped it. In the
second build the SRAM trunk loaded the register tree's root path and moved its
mean by 15 ps after the gates had been balanced, which left lane 1's gate
enable at -9 ps after repair. The gates are now balanced after the trunk is
hung. The pad granularity is about 20 ps, which is why the pilot macro ends
10 ps behind the north row. All figures here rest on placement estimates and
on the macros' typical-only view with its 10% derate, so they are estimates.
The routed figures are in run 004.
