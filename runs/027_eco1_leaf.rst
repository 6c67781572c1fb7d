Run 027: ECO 1 from its netlist change, new flops near their clock leaf
======================================================================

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

Where the run stopped
---------------------

The run was stopped in the slew step's ``shift`` session, to land the
session's work with no run in progress, and the slew step's partial
database was deleted. Fill, GDS, the sign-off and the own checks did not
run; make goes on from the slew step next time. Stage times on 8 threads:
netlist change 4 minutes, ECO stage about 2 hours 10 minutes, drive stage
about 1 hour 40 minutes (three route attempts), setup stage 5 minutes.
