Run 026: ECO 1 through the setup stage to its first sign-off
============================================================

``make -C build/pab_eco1/tree revision-signoff REVISION=pab_eco1 RECORD=1``
ran in a clone on 8 threads, with run 018's signed-off layout as the start
(``REVISION_FROM``), run 022's netlist change and run 025's ECO stage, which
make did not redo. It ran twice:

* **026a**, at commit c1a5cb4, from the new setup stage to the sign-off;
* **026b**, at commit eec8a94, from the drive stage, which now also repairs
  hold on the routed parasitics. It was stopped in the drive stage's first
  route attempt, once the netlist change had a fix for the clock slew miss
  (commit 652b2aa), which reruns ECO 1 from its netlist change (run 027).
  Its drive stage had sized the same three drivers and added the same four
  hold buffers as the scratch run below.

End of run 025's drive stage
----------------------------

Run 025's drive stage had failed in its ``func`` after report, on setup,
before the ``shift`` report and the copies at its end. The drive stage now
leaves setup to the setup stage. The rest of the recipe was run by hand
with the new recipe's commands, on the kept route of run 025 (the ``shift``
after report, the violations list and the two copies); the ``shift`` report
gave the same figures as the ECO stage's (setup 704.8 ps at SS, hold 6.4 ps
at FF). Make then took the drive stage as done.

Setup stage (026a)
------------------

``flow/eco_setup.tcl`` reads the worst path that misses setup, from a path
report sorted by slack over all path groups, and gives the LVT
combinational cell with the largest delay on it its SLVT flavour, which
keeps the footprint and the wires. Registers, clock gates and cells that
drive a clock net keep their cells. Its first trial read the first path
group's worst path instead of the worst path, swapped 9 cells off the
failing paths and failed with "no LVT cell left"; the report is now sorted
by slack. The script keeps no path object across a swap, which a swap
invalidates; run 025's scratch script kept one, which may explain its crash,
but that was not tried again. ::

    func before: setup SS -3.8, hold SS 8.3, setup FF 278.2, hold FF 4.7 ps
    func round 1: ...u_second_twiddle/negative_sine_digits[9]$_DFF_P_/D at slow -3.8 ps,
                  u_core_reset/_7_ OA21x2_ASAP7_75t_L to OA21x2_ASAP7_75t_SL (100.2 ps)
    func round 2: u_engine/g_lane[1].u_lane/u_gate/u_icg/ENA at slow -0.4 ps,
                  u_engine/g_lane\[1\].u_lane/u_divider/_3357_ AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL (110.5 ps)
    func after 2 swaps: setup SS 16.6, hold SS 8.3, setup FF 278.2, hold FF 4.7 ps
    shift after 0 swaps: setup SS 704.8, hold SS 18.7, setup FF 789.9, hold FF 6.4 ps

The slew step then swapped no driver, and fill and GDS followed.

Sign-off of 026a
----------------

``SIGNOFF FAIL pab_eco1``: 25 checks passed, three failed. Setup came out
at +16.6 ps, as in our report, and ``eco_instances`` at 155, within the
goal of 250.

* ``slack``: hold -10.4 ps at FF (-9.5 at SS, -9.6 at TT), in both modes, at
  one endpoint: the scan path from ``u_store/read_data[206]`` to ECO 1's
  ``u_fit/u_qualify/count[0]`` SI. The capture clock reached that flop's
  clock pin 18.9 ps after its leaf driver, through 43 fF of leaf wire.
* ``clocks``: 9 clock pins over the 60 ps slew limit at TT, up to 73.4 ps at
  ``u_fit/u_qualify/count[0]`` CLK, all on ``clknet_leaf_15_u_fit/gated_clk``.
* ``gatesim``: ``apb_reset`` with seed 2 failed in the synthesis and the
  final netlists alike, on the bench's own check "the first access after
  presetn started at pclk edge 2 after the rise".

Our own after reports had shown hold at +4.7 ps and no clock pin over the
limit. Our own clock slew check failed only on the four leaf buffer inputs
of the base (pending row); the floorplan, pass-through skew, four-state and
scan flush checks passed.

Cause: names that the parasitics reader could not find
-------------------------------------------------------

Every ECO timing session of ours warned STA-1648 and STA-1650 (1,641 times)
for the pins and nets of ECO 1's new cells under ``u_fit/u_qualify/``, and
their wires were left out: the clock pin of ``count[0]`` was timed at its
leaf driver's arrival. Trials on a cut-down parasitics file with one clock
leaf (in a scratch folder): escaping the dividers in any of three ways
changed nothing; adding a module instance ``u_qualify`` under ``u_fit``'s
module, as the netlist change's names imply, removed every warning. The
reader walks a name through the database's module instances one level at a
time, and the base's cells all lie under existing ones.

``flow/eco_modules.tcl`` now adds such missing levels as empty modules
before parasitics are read, in the drive stage, the setup stage and the own
checks' corner loader (``scripts/load_corner.tcl``). On 026a's final layout
it added one level and no warning was left; our clock slew check then
reported the same 9 pins as the sign-off, from 68.1 to 73.4 ps, and our
hold at FF read -10.4 ps, as the sign-off's.

The ECO stage's own repair and after reports (``flow/eco.tcl``) do not call
it, since that file is a stage input of the base; the drive and setup
stages that follow judge with it.

Hold on the routed parasitics
-----------------------------

The drive stage now also repairs hold in both modes with the routed
parasitics, after sizing its drivers, as the ECO stage's repair does (clock
tree untouched, the shift constraints' early side on top of the functional
ones), and routes the new nets with the sized drivers' nets. On run 025's
route, in a scratch run::

    func hold before: SS -9.5, FF -10.4 ps
    shift hold before: SS 21.9, FF 6.4 ps
    func hold after: SS 11.9, FF 4.7 ps
    hold buffer: hold11475 ... hold11478 BUFx2_ASAP7_75t_L
    drivers sized 3, hold buffers 4, nets to route again 13

The bench race
--------------

The failing access followed a ``presetn`` rise exactly 10 ps before a pclk
edge. The bench waits 10 ps after a rise before it posts the next access,
which then fell into the edge's own time step and started one edge later.
The sign-off's RTL bench binary fails the same way with seed 2 and passes
with seeds 1 and 3, so the netlist plays no part. The ECO bench
(``eco/pab_eco1/tb.patch``, which ECO 2 builds on) now lets ``presetn`` rise
no later than 20 ps before a pclk edge, moving it 1 ps past the edge
otherwise. Our RTL build of the patched bench passes ``apb_reset`` with
seeds 1 to 8. The check itself is unchanged.

Clock slew on leaf 15
---------------------

Leaf 15 of ``u_fit``'s gated clock (BUFx8 at 92.1, 66.6 um) took 21 of ECO
1's 32 flip-flops beside its 7 base sinks. The netlist change gives each new
flop the leaf of the nearest existing flop of its clock gate; ECO 1's flops
were placed by their data neighbours up to 50 um from the driver, where
the base's leaves keep their sinks within about 10 um. Routed, its driver
output slew is 50 ps at TT and its far sink 73 ps; the other ``u_fit``
leaves stay under 25 ps.

Placement-estimate trials at TT on 026a's final layout (scratch script, our
own timing with the module level added):

================================================ ================= ===============
Trial                                            Leaf 15 worst, ps Leaf 14 worst, ps
================================================ ================= ===============
as routed (placement estimate)                   63.0              25.8
8 of its new flops to leaf 14                    52.1              55.7
12 of its new flops to leaf 14                   51.0              70.5
new flops moved to within 20 um of the driver    46.5              25.8
new flops moved to within 12 um of the driver    36.5              25.8
================================================ ================= ===============

The estimate read 63.0 ps where the routed layout reads 73.4. Sharing the
flops between leaves only moves the miss, since every other leaf's driver
is farther from them. The netlist change now moves a new flop that lies
farther than 12 um from its leaf's driver toward it, before the scan chain
is ordered and the new cells are legalized (``LEAF_REACH_UM`` in
``flow/eco_netlist.py``), and lists those moves in its report. Resizing the
leaf buffer or adding a leaf would change the frozen clock tree.
