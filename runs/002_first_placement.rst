Run 002: first placement
========================

This is the first pass of ``make place`` on the full RTL, from synthesis
through scan, timing-driven global placement, repair and detailed placement.
The RTL had changed since run 001, so synthesis ran again and gave 78,996
cells (10,484.6 um2 of standard cells, 11,704 flip-flops). The outline stayed
at 289.44 x 144.72 um, now at 44.6% of the core.

Timing is at the slow corner with the functional SDC: 5% derates, 10% on the
macros, 27 ps of setup uncertainty, scan flops and clock gates in place. The
clocks are still ideal, because the tree is the next stage.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 22 22

   * - Figure
     - Placed
     - Target
   * - Setup WNS, core_clk, slow corner
     - +71.4 ps
     - >= 0
   * - Setup TNS, slow corner
     - 0
     - 0
   * - Hold WNS, ideal clocks
     - -14.2 ps (TNS -2,304 ps)
     - >= 0 after the tree
   * - Standard cells (no taps)
     - 77,645
     -
   * - Taps and end caps
     - 5,777
     -
   * - Scan flip-flops
     - 11,704 in 10 chains
     - at most 1,500 a chain
   * - SLVT share
     - 11.4%
     - at most 28%
   * - Utilization (cells, taps, macros)
     - 47.1%
     -
   * - Slew, capacitance, fanout violations
     - none
     - none

From ``build/pab/reports/6_placed_timing.txt``::

    worst slack max 71.35
    tns max 0.00
    u_engine/g_lane[0].u_lane/u_second_twiddle/cosine_digits[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.88  761.52   71.35 (MET)

The chains came out at 99 pclk flops in chain 0 and 1,289 or 1,290 core_clk
flops in each of chains 1 to 9. ``make check-floorplan`` passed on the placed
database, and the sign-off command's early run (``make early``) passed lock,
placement (taps), sdc, constrained and exceptions::

    PASS  constrained  19 of 19 items passed, 67 s
    PASS  exceptions   3 of 3 items passed, 68 s
    PASS  sdc          23 of 23 items passed, 68 s
    SIGNOFF PARTIAL pab (not signed off): 5 passed; ...

Worst paths
-----------

Each of the ten worst core_clk endpoints is in a lane's second twiddle
multiplier (``pab_twiddle``, instances ``u_engine/g_lane[*].u_lane/
u_second_twiddle``). The worst registers by unit:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Worst slack (ps)
   * - lane 0, ``u_second_twiddle``
     - 71.4
   * - lane 1, ``u_second_twiddle``
     - 82.0
   * - lane 1, ``u_first_twiddle``
     - 95.2
   * - ``u_fit``
     - 123.5
   * - lanes, ``u_peak``
     - 159.3
   * - ``u_capture``
     - 171.7
   * - lanes, ``u_magnitude``
     - 174.8

The path starts at the core reset register and runs through the twiddle's
position counter, the exponent, the sine table, its negation and the Booth
encoder into ``cosine_digits[7]`` in one cycle (a 34-load net on the way)::

    62.8   62.8 v u_core_reset/reset_delayed$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    64.9  149.1 ^ u_core_reset/_7_/Y (OA21x2_ASAP7_75t_L)
    95.5  244.6 ^ place3510/Y (BUFx2_ASAP7_75t_L)
    83.0  327.6 v u_engine/g_lane[0].u_lane/u_second_twiddle/_5454_/Y (INVx1_ASAP7_75t_L)
    60.9  525.8 ^ u_engine/g_lane[0].u_lane/u_second_twiddle/_5515_/Y (AND3x4_ASAP7_75t_SL)
    ...
    10.9  761.5 ^ u_engine/g_lane[0].u_lane/u_second_twiddle/_9318_/Y (NAND2x1_ASAP7_75t_SL)

That is the RTL's tightest spot. ``position_next`` takes the reset and
``in_valid`` (``u_stage3/out_valid`` for the second twiddle) combinationally, and
``rotation()`` negates a table value with a 16-bit adder before ``booth()``.
Keeping the Booth digits of both signs in the table, or registering the next
exponent a cycle ahead, would take the adder or the reset fanout out of the
cycle. The 71 ps left must also pay for clock skew and real wires.

Congestion
----------

``make congestion`` measures cell density over the row area of each region
and runs the global router on the placed design::

    Region   Rows um2  Cells um2  Density  Overflows
    north        3555        942    26.5%          0
    band         8545       3711    43.4%          0
    south       18327       6832    37.3%          0

    M2              891031        264532           29.69%             0 /  0 /  0
    M4              915106        205401           22.45%             0 /  0 /  0
    M6              701280        163103           23.26%             0 /  0 /  0
    Total          5338587        920685           17.25%             0 /  0 /  0

Global routing overflowed nowhere, and the placer ended at a weighted
congestion of 0.91. The south is far from the 61% that the design review
feared (finding DR-11), because the core is taller than the plan's and the
band takes lane and scheduler logic away from its register columns.

Changes made on the way
-----------------------

The first placements showed four faults, each fixed in the scripts before
this run:

* The legalizer takes a partial blockage as hard and left the taps and the
  register columns in the band off their rows (DPL-0033). The blockages stay
  partial for global placement and become soft before detailed placement.
* ``scan_en`` drove all 11,704 SE pins on one net, because repair skips nets
  under case analysis and gives input ports no buffer. It now gets a buffer at
  its port and a tree from repair with the case analysis lifted.
* The scan_out ports had been tied low through buffers that drove nothing
  after stitching. The stitch step now removes logic left without loads.
* Tie cells shared by a whole module broke the slew limit (760 ps at the
  reserved result bits), and repair skips them as constant. The detailed step
  now gives each load its own tie cell.

What was not checked
--------------------

Hold, clock skew, port skew and the SRAM hold margins wait for the clock
tree. In a scratch run with the stock tree builder and no repair, the mean
core_clk arrival was 463 ps, setup read -267 ps and hold -117 ps, and the SDC
read again after the tree with ``-reference_pin`` on every port budget. In the
shift mode, OpenSTA leaves the 17,855 registers behind clock gates untimed,
because the gate's test enable is held at 1. The M6 straps are taken out of
the pass-through band, so its rails hang on the M5 straps alone over 30 um,
and that has not yet been measured for IR drop.
