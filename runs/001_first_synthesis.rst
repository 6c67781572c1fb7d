Run 001: first synthesis
========================

This is the first synthesis of the full RTL (``make synth``), which sets the
outline. Yosys ran through OpenROAD-flow-scripts with ``flow/config.mk``:
worst-case Liberty (``CORNER = WC``), LVT first with SLVT allowed, no adder
map, ``SYNTH_ARGS = -noabc`` with ABC's speed script, and hierarchical
synthesis so that every module keeps its name. DFFHQx4 was kept out, so every
register became a DFFHQNx1 that the scan step can swap for an SDFHx1.

Cells by unit
-------------

From ``build/pab/reports/synth_units.txt`` (``scripts/synth_units.py`` on
Yosys's own report). Areas include the macros of a unit.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14

   * - Unit
     - Module
     - Cells
     - Area (um2)
   * - ``u_engine`` (two lanes)
     - ``pab_lane``
     - 62,065
     - 8,220.1
   * - ``u_fit`` with the peak log
     - ``pab_fit``
     - 8,098
     - 2,373.5
   * - ``u_store``
     - ``pab_spectrum_store``
     - 2,761
     - 5,929.9
   * - ``u_pass_through``
     - ``pab_pass_through``
     - 2,048
     - 343.4
   * - ``u_regs``
     - ``pab_regs``
     - 1,856
     - 224.1
   * - ``u_scheduler``
     - ``pab_scheduler``
     - 842
     - 109.4
   * - ``u_capture``
     - ``pab_capture``
     - 673
     - 106.8
   * - ``u_pilot_ref``
     - ``pab_pilot_ref``
     - 551
     - 421.0
   * - ``u_apb_bridge``
     - ``pab_apb_bridge``
     - 396
     - 51.7
   * - ``u_core_reset``, ``u_apb_reset``
     - ``pab_reset_sync``
     - 26
     - 3.8
   * - top level
     - ``pab``
     - 43
     - 6.6
   * - Total
     -
     - 79,359
     - 17,790.2

One lane holds 30,975 cells. Its largest parts are the two twiddle
multipliers (4,674 and 4,828), the last IFFT stage (4,634), the magnitude
(3,232), IFFT stage 4 (2,964) and the peak unit (2,133)::

    pab_twiddle          u_first_twiddle          4674  635.615
    pab_twiddle          u_second_twiddle         4828  660.241
    pab_ifft_stage       u_stage5                 4634  689.459
    pab_magnitude        u_magnitude              3232   420.56

The totals are 79,348 standard cells (10,566.5 um2) and 11 macros
(7,223.7 um2 in Liberty, 7,383.6 um2 by their LEF outlines), with 11,994
flip-flops, 8 clock gates and 11,152 SLVT cells (14.1% of the standard
cells, against the 28% cap). Every flip-flop is a DFFHQNx1_ASAP7_75t_L::

    Chip area for top module '\pab': 17790.170920
      of which used for sequential elements: 3497.450400 (19.66%)

The plan expected about 48,000 instances with the tree and repair, of which
2 x 14,000 in the lanes. The lanes came out more than twice as large, so the
block is already 65% over the plan's count before scan, tree and repair.
The specification's ceiling of 100,000 cells leaves about 26% for those.

Outline
-------

``flow/floorplan.tcl`` takes the LEF area of the cells and macros at 46% of
the core, keeps the die at 2:1 with the core 2.16 um inside it, and rounds the
height up to 2.16 um (where rows and M4 tracks meet)::

    Synthesized area: cells 10566.5 um2, macros 7383.6 um2
    Outline: die 289.44 x 144.72 um, core 285.12 x 140.40 um, 44.8% utilization

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 289.44
     - 144.72
     - 41,888
   * - Core
     - 285.12
     - 140.40
     - 40,031
   * - Plan's estimate
     - about 250
     - about 125
     - about 30,400

Because the height is rounded up, the utilization starts at 44.8%. One
2.16 um step less would have given 46.2%, over the target. The core is taller
than the plan's, so with the north macros (42 um), their halo (2 um) and the
band (30 um) there are 66.4 um left south of the band, where the plan had
about 47 um.

Timing at synthesis
-------------------

With ideal clocks and no wires, the worst core_clk endpoint had 115 ps of
slack at the slow corner, in the second twiddle multiplier of lane 0
(``u_second_twiddle/cosine_digits[7]``, 718 ps of 833 ps).

What was not checked
--------------------

Nothing here judges timing with wires, and the cell count says nothing yet
about scan, tree or repair growth. Those come in run 002.
