Run 004: global and detailed route, fill and GDS
================================================

These runs take the clock tree of run 003 to GDS (``make final``:
``flow/route.tcl`` in its global and detailed steps, then ``flow/finish.tcl``
and the GDS stream), 8 threads each. Signals route on M2 to M7 and the tree on
M4 to M7, with the platform's 25% reduction of every layer. Global routing is
followed by repair on its parasitics and an incremental route of what repair
moved. Detailed routing ends with ``check_antennas``, the database is written,
and only then are parasitics extracted. The finish fills every free site, writes
``final.odb`` and ``final.def`` ahead of extraction, and streams
``final.gds`` with the platform's layer map and technology, the cells kept as
instances and the SRAM macros as empty cells, since the kit ships no layout of
them. We routed three times, each run fixing what the one before showed.

Global route
------------

Global routing is easy on this floorplan. M5 and M7 are nearly empty because the
bus runs on M4 and M6 and most nets are short. From the third run::

    M2              891027        271934           30.52%             0 /  0 /  0
    M4              915106        207358           22.66%             0 /  0 /  0
    M6              701280        173914           24.80%             0 /  0 /  0
    M7              687574           464            0.07%             0 /  0 /  0
    Total          5338583        951525           17.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 688485 um

Detailed route
--------------

The router converged in seven passes in the third run and left no marker::

    [INFO DRT-0199]   Number of violations = 22522.
    [INFO DRT-0199]   Number of violations = 2295.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:32:58, elapsed time = 00:37:12, memory = 27276.92 (MB), peak = 29600.24 (MB)

Note the 30 GB peak, which is most of what the machine has free.

Results
-------

Timing is from extracted parasitics with the SDC read after them, at the slow
corner for setup and at both corners for hold, ``func`` mode. The clock slew is
our own check (``make check-clock-slew``) and the SRAM lead is the macros'
arrival ahead of the mean of all register arrivals, both on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - First route
     - Second route
     - Third route
   * - Change before it
     -
     - SRAM trunk repeaters, slew sizing at 40 ps, input hold margin
     - SRAM lead 110 ps on estimates, slew margin 25%, scan input hold
   * - Overflow after global route
     - 0
     - 0
     - 0
   * - Setup / hold slow / hold fast after global route (ps)
     - +1.5 / +8.6 / -1.4
     - +15.5 / +19.2 / +7.5
     - +0.3 / +13.2 / +7.3
   * - Hold buffers added after global route
     - 745
     - 879
     - 1,690
   * - Detailed route, elapsed
     - 30.7 min
     - 36.2 min
     - 37.2 min
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Wire length (um), vias
     - 553,295, 818,501
     - 561,809, 832,048
     - 555,417, 829,412
   * - Setup WNS / TNS (ps)
     - +18.7 / 0
     - +40.9 / 0
     - +23.0 / 0
   * - Hold WNS slow / fast (ps)
     - -3.9 / -3.7
     - +15.0 / -0.4
     - +14.9 / -0.4
   * - Worst clock slew at typical (ps)
     - 66.9 (fails)
     - 49.1
     - 50.5
   * - SRAM lead at slow / fast (ps)
     - not measured
     - 42 to 64 / 24 to 40
     - 60 to 83 / 34 to 52
   * - Logic instances, utilization
     - 82,900, 48.4%
     - 84,345, 48.7%
     - 83,842, 48.6%

The third route is the one in ``build/pab``: 648,989 fillers, SLVT at 10.6% of
the logic instances, GDS written. Its registers arrive from 296 to 353 ps at
the slow corner (mean 333 ps), 224 to 269 ps at typical and 182 to 222 ps at
fast. Every pass-through and port register lies within -37 and +12 ps of the
mean at every corner, and the two pass-through columns are 5.4 ps apart at
slow.

Diagnosis
---------

The first route failed our clock slew check at one pin: the input of
``sram_clock_west`` saw 66.9 ps at typical. The SRAM trunk drove the west and
east half buffers over 70 um each, which the placement estimate put at 57 ps
at slow. A repeater on each side fixed it. Its hold missed on input ports, for
example from ``pass_in[23]`` to ``u_pass_through/stage1[23]`` (-3.65 ps at
fast). The input delay counts from the reference register that the SDC picks
near the mean, a lane 1 register whose early arrival was 185 ps, while the
stage-1 register's late arrival was 213 ps. The 5% derates on some 200 ps of
unshared clock path cost about 20 ps, and the path itself is one BUFx2 and the
wire from the west edge, 34 ps. The estimate after global route had left these
paths 9 ps, so the input ports now get 15 ps more hold margin there. The first
sign-off run (run 005) also found the scan inputs in ``shift`` mode missing hold
by up to 52 ps, because repair ran in ``func`` only, and the ``pass_out`` port
buffers' wires at 357 ps of slew.

The second route met every check of ours, but its macros stood only 42 to
64 ps ahead at slow and 24 to 40 ps at fast, and four write-data pins of store
column 1 missed hold by up to 0.43 ps at fast. There the column register's
clock (182.8 ps, early) and the macro's (183.5 ps, late) nearly meet. The SRAM
branch is mostly wire, which extraction makes slower than the estimate and
which does not speed up at the fast corner as the register tree's cells do,
so the lead shrinks from about 80 ps at slow to about 25 ps at fast.

The third route sets the lead to 110 ps on the estimates and gets 60 to 83 ps
at slow. Five write-data pins of store column 1 still miss hold at fast by up
to 0.42 ps (1.8 ps in all), from ``u_store/column_wdata[95]`` to
``u_store/g_column[1].g_bank[1].u_sram/u_macro/wd_in[31]``: column 1's gate
sits 11 ps early of the mean, and at fast its registers are level with the
macro's clock. In ``shift`` mode, by our own single-corner timing, the scan
inputs now pass, but ``core_rst_n`` to ``u_core_reset/u_sync/stage1`` misses
hold by 33.7 ps at slow and ``presetn`` to ``u_apb_reset/u_sync/stage1`` by
0.7 ps at fast. The ``func`` SDC removes hold on the reset ports and the flow
repairs in ``func``, so these paths were never repaired. The 25% margin on
global-route slew did not reach the ``pass_out`` paths: 40 pins still exceed
320 ps after extraction, worst 353 ps at ``output5301/A``, where a QN inverter
of a stage-2 register drives the wire to the port buffer at the east edge.

What is open
------------

Sign-off has not been run on the third route. The remaining misses need repair
on the routed database with extracted parasitics (hold at the column 1 macro
inputs and the reset synchronizers in ``shift``, slew on ``pass_out``), or
more margin on the SRAM lead for the fast corner. The first two runs' stage
reports read the SDC before the parasitics, which gave the first route +1.2 ps
of hold at fast where the final report gave -3.6 ps. Every timing figure here
rests on the macros' typical-only view with its 10% derate, so it is an
estimate.
