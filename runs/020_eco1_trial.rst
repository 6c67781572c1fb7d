Run 020: ECO 1 on the signed-off base, up to its first route attempt
====================================================================

The revision's tree target ``build/pab/10_eco.odb`` of ``pab_eco1``, run by
hand in a clone at commit 4ba187c, with ``REVISION_FROM`` on run 018's
build (its ``final.odb``, ``1_synth.v`` and scan chains). The tree's own
synthesis was made earlier in the same clone from the same patches. We
stopped the run in its first route attempt, before the session ended, so
it has no routed layout and no sign-off.

Netlist change
--------------

On run 018's final layout the change is run 019's::

    ECO eco1: 442 endpoints changed, 148 cells added, 9 removed, 696 pins rewired, 32 flops added, 0 removed; largest displacement 10.45 um (eco1_73)

ECO repair
----------

===========================  ==========================================
Step                         Result
===========================  ==========================================
Before repair                worst hold -15.7 ps, 52 endpoints, all of
                             them scan inputs (``SI``)
Slew and capacitance         33 violations, 58 buffers in 29 nets and 5
                             cells resized
Hold                         63 buffers, worst hold +5.0 ps after
Total                        126 new or resized cells, 209 nets
===========================  ==========================================

With the netlist change that makes 274 added cells, over the limit of 250.
The two causes are plain in the reports:

* New cells of the change drive wide fan-outs at the smallest size. One
  net, driven by ``eco1_41``, reached 798 ps of slew at 16 gates of
  ``u_fit``. Sized for its load when it is created, each such driver would
  cost no buffer.
* Each new flip-flop is spliced into a chain between two existing
  registers, often far from it (``u_pass_through/stage1[313]`` to
  ``stage1[261]`` for ``compare_busy``). The short paths into the next
  register's ``SI`` then need hold buffers, 63 in all. The new flops could
  instead join one chain as a single run, which leaves one or two short
  paths.

Route
-----

The first attempt held 85,775 wires with the FIXED type and routed 531
nets, among them the clock leaves that gained flip-flops. Its first pass
ended with 759 violations and its second with 42, the course of run 018's
attempts. We stopped it there, 17 minutes in.
