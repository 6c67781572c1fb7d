Integration notes
=================

``pab`` is a flat hard block for the DSP top level. This page gives what the
top needs to place, power, clock and time it. Port behaviour is in
doc/interface.rst.

Outline and pins
----------------

The die is 289.44 x 144.72 um (core 285.12 x 140.40 um) from the first
synthesis (run 001). The outline is fixed at RTL freeze, which has not been
declared yet, so these figures may still change once.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``pass_in[511:0]``, bit 0 at the south end, on every second M4 and M6
       track
   * - East
     - ``pass_out[511:0]`` at the same heights as ``pass_in``, in the order of
       the east neighbour's pins, which is the west order
   * - North
     - ``pilot_*`` (bins ``2m`` and ``2m+1`` above store column ``m``) and
       ``lock_status``
   * - South
     - Results, ``irq``, APB, clocks, resets and test

Signal routing inside the block stops at M7, and the block's supply pins are
its M7 straps. M8 and M9 are free for the top.

Power
-----

The grid is M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, and M7
straps, which are the VDD and VSS pins, on a 10.8 um pitch with VDD and VSS
5.4 um apart. The top feeds the block from its own M8 straps. We assume one
M8 strap per net every 21.6 um, and static IR drop is computed with a feed
point at every crossing of such a strap with one of our M7 pins
(``signoff/pab_power.toml``, written by ``scripts/power_sources.py``). A
coarser M8 pitch at the top raises the drop inside the block. The limit is
3% of each rail for this block alone; the top's own drop comes on top of it.

The SRAM macros are counted at 3 mW for each ``fakeram_256x64`` and 2 mW for
the ``fakeram7_128x64``, as the specification's limits state.

Clocks and timing
-----------------

``core_clk`` (888.8 ps) and ``pclk`` (10 ns) enter at the south edge and are
asynchronous to each other. Port budgets are counted from the mean clock
arrival at the block's registers, so the top must balance its own tree to
that arrival (``clock_latency_ns`` in the sign-off report). The block's
registers on port paths sit within 5% of the period of the mean.

Resets and test
---------------

Both resets are synchronized inside the block at assertion and release, and
need at least 20 ns low. In scan modes (``test_mode`` high) the internal
resets follow the ports directly. Ten scan chains are stitched after
placement: chain 0 on ``pclk``, chains 1 to 9 on ``core_clk``. Each flop
inverts the chain (the scan flop has only an inverted output).

Views
-----

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) come from the
Makefile. The LEF and Liberty views of the block are not built yet.
