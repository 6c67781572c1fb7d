Run 027: ECO 1 from its netlist change, new flops near their clock leaf
=======================================================================

``make -C build/pab_eco1/tree revision-signoff REVISION=pab_eco1 RECORD=1``
ran in a clone at commit 652b2aa on 8 threads, with run 018's signed-off
layout as the start (``REVISION_FROM``). The netlist change's rule changed
(new flops moved toward their clock leaf's driver), so every stage of the
revision ran again.

Netlist change
--------------

151 cells added (32 flip-flops), 9 removed, 4 clock leaves with new sinks,
as in run 022. 27 of the 32 new flops lay farther than 12 um from their
leaf's driver, up to 51.4 um (``u_fit/u_qualify/count[0]``), and were moved
toward it; legalization then moved no new cell more than 10.45 um. The
leaves took the same flops as before: leaf 15 of ``u_fit``'s gated clock 21,
leaf 14 six, leaf 13 three and leaf 16 two. Run time 4 minutes.

ECO stage
---------

The repair added 2 hold buffers (153 new or resized cells). The clear step
moved 33 cells from under held clock wires and removed the wires of 298
held signal nets that cross a new, resized or moved cell. Four route
attempts, about 25 minutes each::

    attempt 1: 665 nets routed, router violations 3 (end-of-line keep-out on two held
               u_magnitude nets), 6 nets released
    attempt 2: 6 nets, no router violation, 24 new markers of the check, 48 nets released
    attempt 3: 48 nets, 8 new markers, 4 set aside, 1 net released
    attempt 4: 1 net, 4 new markers, all 4 set aside

The four markers set aside are an M3 corner spacing between two held
pass-through nets (``u_pass_through/_0596_`` and ``_0597_``) and three M3
end-of-line keep-outs of ``scan_en_region_3_6_net``. The compare of clock
wires found ``u_fit``'s leaves 13 to 16 routed again and the other 945 clock
nets as before. After the route::

    Mode   Stage     Setup SS    Hold SS   Setup FF    Hold FF  Pins over
    func   before        87.7       12.9      278.1        4.6          0
    shift  before       704.8       18.3      789.9        6.5          0
    func   after        -63.9       13.8      278.3        4.6         39
    shift  after        704.8       19.3      789.9        6.5         39

The 39 pins over the slew limit are on the nets of the same three INVx1
drivers of the base as in runs 024 and 025, which the netlist change gave
ECO 1's loads; ``func`` setup at SS is again behind ``u_capture/_699_``.

Drive stage
-----------

With the module level added, hold before the drive stage's repair was
11.2 ps at SS and 4.4 ps at FF in ``func``, and 6.5 ps at FF in ``shift``:
the hold miss of run 026 at ``count[0]`` is gone with its clock wire. The
stage sized the same three drivers and added one hold buffer for the 5 ps
margin::

    sized: u_engine/g_lane\[1\].u_lane/u_peak/_1832_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
    sized: u_fit/_07350_ INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L
    sized: u_capture/_699_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
    func hold after: SS 13.8, FF 4.6 ps
    hold buffer: hold11473 BUFx2_ASAP7_75t_L
    drivers sized 3, hold buffers 1, nets to route again 8

The drive stage's route took three attempts (9, 3 and 4 nets): the first
left a short on M2 between two nets beside the new hold buffer, the second
an end-of-line spacing of a released ``u_divider`` net, and the third none,
with the same four markers set aside as in the ECO stage. The compare of
clock wires again found every other clock net wired as before. After it::

    func   after         -5.5       14.0      278.4        4.6          0
    shift  after        704.8       19.3      789.9        6.5          0

No pin is over the slew limit. The ``func`` setup miss is the same path as
run 025's, behind ``u_core_reset/_7_``.

Setup stage
-----------

One swap closed setup, with hold unchanged::

    func before: setup SS -5.5, hold SS 14.0, setup FF 278.4, hold FF 4.6 ps
    func round 1: ...u_second_twiddle/negative_sine_digits[9]$_DFF_P_/D at slow -5.5 ps,
                  u_core_reset/_7_ OA21x2_ASAP7_75t_L to OA21x2_ASAP7_75t_SL (101.0 ps)
    func after 1 swaps: setup SS 0.5, hold SS 14.0, setup FF 278.4, hold FF 4.6 ps
    shift after 0 swaps: setup SS 704.8, hold SS 19.3, setup FF 789.9, hold FF 6.5 ps

These figures are our own, read with the module level, which now agrees
with the sign-off's on ECO 1's cells (run 026). Setup at SS has 0.5 ps left;
the stage stops at the first round that reaches zero, so it leaves no
margin of its own.

Stop and resumption
-------------------

The run was stopped once, in the slew step's ``shift`` session, before
commit ec63c03 was made, and the slew step's partial database was deleted. ``make`` in the same tree then went on from the slew step, with the
same command, at commit ec63c03 (which changed only run records). The
stages before it were not redone, since their inputs' content had not
changed.

Slew step, fill and GDS
-----------------------

The slew step swapped no driver in either mode and left no pin over the
limit::

    func hold at slow after the swap: 14.0 ps
    func hold at fast after the swap: 4.6 ps
    func drivers swapped 0, pins over after 0
    shift hold at slow after the swap: 19.3 ps
    shift hold at fast after the swap: 6.5 ps
    shift drivers swapped 0, pins over after 0

The final report read setup WNS +0.5 ps at SS with TNS 0, and hold +14.0 ps
at SS and +4.6 ps at FF. The GDS step found no orphan cell.

Sign-off
--------

``signoff run signoff/pab_eco1.toml --record`` on the final layout ended::

    SIGNOFF PASS pab_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

in 1,362 seconds on 8 threads. Its figures, now ``pab_eco1``'s rows of
``runs/signoff.csv``::

    setup/func/SS    +0.478 ps  u_engine/g_lane[1].u_lane/u_divider/finish to u_gate/u_icg/ENA
    hold/func/FF     +4.6 ps    u_engine/g_lane[1].u_lane/bin[29] to u_pass_through/pass_out[101]/SI
    hold/func/TT     +8.8 ps    same path
    hold/func/SS     +13.7 ps   pass_in[250] to u_pass_through/stage1[250]
    clock pin slew   36.8 ps at TT (at most 60), u_fit/u_qualify/g_compare[1].carry[1]; 0 of 11,732 pins over
    frozen           ports, clock tree (32 changes allowed by frozen.except), pins, pin order, outline: 0 changes
    changes          154 cells added, 0 moved, 9 removed, 4 resized, 710 nets rerouted
    eco_instances    154 (at most 250)
    bench            interval 1,024 cycles, latency 1,162 cycles (at most 1,200)
    power            120.3 mW
    drc              pass, 28,244 markers in 16 rules that stock blocks break too, not judged
    mutants          pass; survivors rtl/pab_booth_pkg.sv:11 and rtl/pab_spectrum_store.sv:145

The 9 removed cells are those that the netlist change left driving
nothing (``reports/9_netlist.txt`` of the revision)::

    u_fit/_12659__4392                     TIELOx1_ASAP7_75t_L
    u_fit/_12658__4391                     TIELOx1_ASAP7_75t_L
    u_fit/_07889_                          NOR2x1_ASAP7_75t_L
    u_fit/_07721_                          XOR2x2_ASAP7_75t_L
    u_engine/g_lane\[0\].u_lane/_1227_     OR4x1_ASAP7_75t_SL
    u_engine/g_lane\[0\].u_lane/_1229_     OR4x1_ASAP7_75t_L
    u_engine/g_lane\[1\].u_lane/_1227_     OR4x1_ASAP7_75t_SL
    u_engine/g_lane\[1\].u_lane/_1229_     OR4x1_ASAP7_75t_L
    u_engine/g_lane\[1\].u_lane/place3100  BUFx2_ASAP7_75t_L

The 4 resized cells are the drive stage's three (``u_engine/g_lane\[1\].u_lane/u_peak/_1832_``
INVx1 to INVx2, ``u_fit/_07350_`` INVx1 to INVx3, ``u_capture/_699_`` INVx1
to INVx2) and the setup stage's ``u_core_reset/_7_`` (OA21x2 LVT to SLVT).
The 154 added cells are the netlist change's 151, the ECO stage's 2 hold
buffers and the drive stage's 1. The 33 cells of the clear
step are new cells, so none of the start's cells moved. The clock pins of
leaf 15, which were up to 73.4 ps in run 026, are now the worst at 36.8 ps.

Own checks
----------

``make revision-checks`` beside the sign-off: floorplan and pin order,
pass-through skew at SS, TT and FF, SLVT share (11.3% of 84,735 logic
instances), utilization (50.1%), four-state simulation and the scan flush
of all ten chains (chain lengths 99 and 1,289 to 1,321) passed. Clock slew
failed at TT on the same four leaf buffer inputs of the base as in runs 018
and 021 (``clkbuf_leaf_58``, ``59``, ``66``, ``67`` of ``core_clk_regs``, up
to 80.3 ps), the open item of the base; the ECO touched none of them. So
``make revision-signoff`` exited with an error on this own check alone.

Stage times on 8 threads: netlist change 4 minutes, ECO stage about 2 hours
10 minutes, drive stage about 1 hour 40 minutes (three route attempts),
setup stage 5 minutes, slew step 5 minutes, fill and GDS 3 minutes,
sign-off 23 minutes beside the own checks.

Release bars
------------

``signoff run signoff/pab_eco1.toml --release`` in the tree with the
configuration at commit 149c900, on this run's layout with 6 jobs, ended::

    SIGNOFF PASS pab_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` comparing the 21 recorded figures (all passed) and
``report.json`` giving ``release: true``. Its mutant draw left two
survivors, ``rtl/pab_booth_pkg.sv:11`` (all) and
``rtl/pab_spectrum_store.sv:145`` (control). It took 2,069 seconds.
Release 1.0 is not declared, because our own clock slew check misses
(pending row).
