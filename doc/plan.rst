Pilot acquisition bank: specification
=====================================

The pilot acquisition bank (``pab``) measures timing, polarization skew and
residual dispersion from the pilot tones of the 16 digital subcarriers of one
wavelength, in both polarizations. It captures a 64-bin pilot spectrum for
each of the 32 streams, correlates each stream with its QPSK pilot through a
64-point IFFT, finds and interpolates the correlation peak, and fits delay
against subcarrier frequency in each polarization. Once per block it sends the
equalizer controller the two intercepts (common timing), their difference
(skew) and the two slopes (residual dispersion).

It is one flat ASAP7 block clocked at 1.125 GHz. A 512-bit bus of the top
level crosses it west to east through two register stages. Ports and
registers are in doc/interface.rst.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``pab_capture``
     - Skid buffer, order check, bank filling; writes one 64-bit word into
       each of the four columns of the filling bank per beat
   * - ``pab_spectrum_store``
     - Eight ``fakeram_256x64`` as two banks of four columns, with a bank read
       mux per column that follows the lane reading it
   * - ``pab_pilot_ref``
     - One ``fakeram7_128x64`` with the two pilot sets, and the 8-deep symbol
       delay for lane 1
   * - ``pab_scheduler``
     - Bank states, round-robin order of stream pairs, frame issue to the
       lanes, pilot set and block number per block, APB slot on the pilot
       memory
   * - ``pab_engine``, ``pab_lane``
     - ``LANES`` lanes (2 in this design); each lane derotates, transforms,
       squares and finds the peak of one stream in 64 cycles
   * - ``pab_fit``
     - Takes lane records, writes the peak log, accumulates and scales the
       fit, and sends the result beat
   * - ``pab_peak_log``
     - Two ``fakeram_256x64``, one per polarization
   * - ``pab_apb_bridge``
     - APB4 completer in the ``pclk`` domain and the request and acknowledge
       crossing
   * - ``pab_regs``
     - Register file, memory windows and interrupt in the ``core_clk`` domain
   * - ``pab_pass_through``
     - Two 512-bit register stages
   * - ``pab_sram_256x64``, ``pab_sram_128x64``, ``pab_clock_gate``,
       ``pab_sync``, ``pab_reset_sync``
     - Wrappers for the macros, the ICG cell, synchronizers and reset
       synchronizers

Datapath arithmetic
-------------------

This section fixes every rounding, so that the reference model
(``model/pab_model.py``) and the RTL agree bit for bit. Shifts of signed
numbers are arithmetic, so ``>> 1`` rounds toward minus infinity.

Bins and derotation
~~~~~~~~~~~~~~~~~~~

A bin is ``x + j*y`` with ``x`` and ``y`` signed 16-bit integers. The pilot
symbol of the stream and bin is ``p = a + j*b`` with ``a = 1 - 2*b0`` and
``b = 1 - 2*b1`` (doc/interface.rst, pilot memory). The lane multiplies the bin
by the conjugate of the symbol::

    re = a*x + b*y
    im = a*y - b*x

Both are 18-bit signed. Their magnitude never exceeds 65,536, because the
symbol's magnitude is the square root of 2.

IFFT
~~~~

The 64-point inverse transform is a decimation-in-time radix-2^2 transform
with bit-reversed input and natural-order output, scaled by one half in each
of its six stages so that it equals ``numpy.fft.ifft`` up to rounding. We
describe it on an array ``A[0..63]`` of complex numbers with 18-bit signed
parts. The lane's single-path delay-feedback pipeline performs exactly these
operations in this order, one element per cycle.

1. ``A[p] = D[bitrev6(p)]``, where ``D[n]`` is derotated bin ``n``. The lane
   reads its stream in this order.
2. For stage ``s`` from 0 to 5, with ``h = 2^s``:

   a. Before stage 2 apply twiddle ``T1`` to every element and before stage
      4 apply twiddle ``T2`` (below).
   b. For every ``p`` with bit ``s`` of ``p`` clear, take ``u = A[p]`` and
      ``v = A[p+h]``. In stages 1, 3 and 5, if bit ``s-1`` of ``p`` is set,
      replace ``v`` by ``j*v``, that is ``(re, im) -> (-im, re)``.
   c. ``A[p] = (u + v) >> 1`` and ``A[p+h] = (u - v) >> 1``, on real and
      imaginary parts separately.

3. ``A[n]`` is the correlation at lag ``n``.

The twiddles multiply element ``p`` by ``W^e`` with ``W = exp(+2*pi*j/64)``:

* ``T1``: ``e = 4 * (p % 4) * (p3 + 2*p2)``
* ``T2``: ``e = (p % 16) * (p5 + 2*p4)``

where ``pk`` is bit ``k`` of ``p``. The table holds ``c = R(16384 *
cos(2*pi*e/64))`` and ``s = R(16384 * sin(2*pi*e/64))``, with ``R`` rounding
half away from zero, as 16-bit signed numbers. The product is::

    re' = (re*c - im*s + 8192) >> 14
    im' = (re*s + im*c + 8192) >> 14

An element with ``e = 0`` passes unchanged, which the formula gives as well.
No value leaves 18 bits: the transform does not increase the magnitude
beyond the input's 65,536 by more than its rounding.

Magnitude and peak
~~~~~~~~~~~~~~~~~~

The magnitude of lag ``n`` is ``m[n] = (re^2 + im^2) >> 2``, unsigned 32-bit.
It is the squared magnitude, so ratios of ``m`` are squares of amplitude
ratios.

* The peak lag ``L`` is the lowest lag with the largest ``m``.
* Its neighbours are ``m[(L-1) % 64]`` and ``m[(L+1) % 64]`` (lags 63 and 0
  are neighbours).
* The next-highest magnitude ``next`` is the largest ``m[n]`` over lags ``n``
  not in ``{L-1, L, L+1}`` modulo 64. The hardware keeps the four largest
  magnitudes seen, which always include it.

The fraction is the vertex of the parabola through the peak and its
neighbours. With ``left = m[L-1]``, ``right = m[L+1]``::

    num = right - left
    den = 2*m[L] - left - right          (never negative)
    q   = floor(|num| * 512 / den)       (0 to 512)
    frac = sign(num) * q                 (units of 2^-10 lag)

When ``den`` is 0 the fraction is 0 and the stream's ``flat`` flag is set. The
lane computes ``q`` with a restoring divider, one quotient bit per cycle.

Note that a parabola through squared magnitudes is biased toward the nearest
lag. For one clean path the model reads a true fraction of 0.225 lag as
0.013 and 0.4 as 0.123, while fractions near 0 and 0.5 come out right
(``tests/test_model.py`` runs the estimator against its floating-point
form). The intercepts and the skew carry the same bias. A flat peak can only
occur at lag 0, because the lowest lag wins a tie.

The stream's delay is ``delay = ((L << 10) + frac) mod 2^16``, read as a
signed 16-bit number. Lags 32 to 63 therefore stand for -32 to -1, and the
delay of every stream lies in [-32, 32) lags with 10 fraction bits.

Fit
~~~

Each polarization is fitted separately over its 16 streams. The first record
of the polarization in the block (subcarrier ``start``) is the reference
``ref``. Every delay, ``ref``'s own included, enters the sums as its
difference from ``ref``, wrapped to 16 bits::

    d_k   = (delay_k - ref) mod 2^16, signed
    x_k   = 2k - 15
    S_d   = sum of d_k                       (20-bit signed)
    S_xd  = sum of x_k * d_k                 (24-bit signed)
    intercept = (ref + (S_d >> 4)) mod 2^16, signed
    slope     = (S_xd * 3084) >> 16           (24-bit signed)
    skew      = (intercept_x - intercept_y) mod 2^16, signed

The sum of ``x_k`` is 0 and the sum of its squares is 1,360, so the mean
delay is ``S_d / 16`` and the least-squares slope is ``S_xd / 1360`` in Q6.10
lags. 3,084 is ``2^16 * 64 / 1360`` rounded, which gives the slope in units
of 2^-16 lag per unit of ``x``.

Differences from ``ref`` keep the fit right wherever the delay lies. With
subcarriers 0 to 7 at 31.8 lags and 8 to 15 at 32.2 lags (read as -31.8),
the differences are 0 and 0.4, the intercept is 32.0 (read as -32.0) and the
slope is about +0.0188 lags per unit of ``x``. Fitting the raw signed delays
would give an intercept of 0 and a slope near -3.

Result beat
~~~~~~~~~~~

After the last record of a block the fit sends the beat of
doc/interface.rst: both intercepts, the skew, both slopes, the block number,
the start subcarrier, the pilot set, the flat flags of each polarization and
the capture loss flag. The loss flag is set when the capture lost a beat or
a block after the previous result beat was sent (or after the reset).

Scheduling
----------

Round-robin
~~~~~~~~~~~

Blocks are processed in the order they complete. Block 0 after a core reset
starts at subcarrier 0, and each block starts one subcarrier after the
previous one: ``start = block % 16``. A block's pairs are subcarriers
``start, start+1, ...`` modulo 16. At two lanes lane 0 processes the X stream
(``2k``) and lane 1 the Y stream (``2k+1``) of each subcarrier. At one lane the
streams go through lane 0 in the order ``2k, 2k+1`` for each subcarrier.

Frames
~~~~~~

A lane takes one bin per cycle, so a stream is a frame of 64 cycles. The
scheduler issues lane 0's frames; lane 1 receives the same issue sequence
eight cycles later. A frame's 64 cycles are never interrupted. Between frames
the scheduler may leave gaps, and the lane's front end (derotation and IFFT)
then holds its state. The delay-feedback IFFT needs the next frame to push a
frame's last results out, so when no stream waits the scheduler issues one
flush frame with zero data, whose results the lane drops. The back end
(magnitude, peak, divider) runs whenever it holds valid data.

Lane 0 reads bin ``n = bitrev6(t)`` in cycle ``t`` of its frame. The bin lies
in column ``(n >> 1) % 4``, at address ``8s + (n >> 3)``, in half ``n % 2``.
The column changes every eight cycles in the order 0, 2, 1, 3. Lane 1 reads
the column that lane 0 read eight cycles earlier, which is always another
column, even across a gap, because every group of eight reads is issued
without a gap and two successive groups use different columns. Each read
carries its own bank bit, so at a block boundary lane 1 finishes the old bank
while lane 0 starts the new one.

Both lanes need the pilot word of the same bin, lane 1 eight cycles later.
The pilot memory is read once per issue and lane 1 takes its symbol from an
8-deep delay. At a block boundary the delay still carries the old block's
set.

APB slot on the pilot memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pending APB access to the pilot memory makes the scheduler delay the next
frame by one cycle and give that cycle to the access. The wait is at most
one frame (64 cycles) whatever the lane count and arrival rate.

Banks
~~~~~

A bank is free, filling, full or in use. The capture fills one bank at a
time. A completed block marks its bank full, and the scheduler takes full
banks in order. A bank becomes free after lane 1's last read of its last
frame (lane 0's at one lane). The capture stalls, with ``pilot_ready`` low,
only when it has completed a block and neither bank is free.

Throughput and latency
----------------------

At two lanes a block of 16 stream pairs takes 16 x 64 = 1,024 cycles of
issue with no gap between pairs or blocks. Offered back to back, blocks
leave one per 1,024 cycles, which the testbench reports as
``block_interval_cycles``. At one lane a block takes 2,048 cycles.

The budget below counts from the edge that transfers a block's last beat to
the edge at which ``result_valid`` rises, for a block that finds the engine
idle at two lanes. The testbench reports the largest such figure as
``result_latency_cycles``; the limit is 1,200.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after the last beat
     - Cycles
   * - Skid buffer, input register, store write, bank full, first issue
     - 5
   * - 16 stream pairs
     - 1,024
   * - Lane 1 offset
     - 8
   * - Store read, column register, lane mux
     - 3
   * - Derotation
     - 1
   * - IFFT, 63 cycles of delay lines and stage registers
     - 72
   * - Magnitude
     - 3
   * - Peak close and divider
     - 14
   * - Fit, scaling and result register
     - 8
   * - Total
     - 1,138

The 62 cycles of margin belong to the IFFT and divider pipelines. A stage
that needs more is paid for elsewhere in this table. The IFFT's last 63
cycles overlap the flush frame, which the scheduler issues at once when no
block waits.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Memory
     - Macros
     - Word
     - Users
   * - Spectrum store
     - 8 x ``fakeram_256x64``
     - two bins
     - capture writes the filling bank, lanes read the other
   * - Pilot reference
     - 1 x ``fakeram7_128x64``
     - one bin, 32 streams
     - engine reads, APB reads and writes in a freed cycle
   * - Peak log
     - 2 x ``fakeram_256x64``
     - one record
     - fit writes once per stream, APB reads

Every macro is single ported with one address. Its inputs come from
registers placed at its pins and its read data go to a register within a few
microns. The clock-to-output is 218 ps in the macro's typical-only view and
240 ps with the 10% derate that sign-off applies to it. The macros have no
write mask. The kit's ``fakeram7_128x64`` has an empty model, so
``sim/fakeram7_128x64.sv`` models it, and ``sim/fakeram_256x64.sv`` models
the larger macro with plain writes (the kit's model ORs new data into the
old).

Clocks, resets and test
-----------------------

``core_clk`` runs everything except the APB bridge. Its tree is driven from
the south edge. The SRAM clock pins hang about 80 ps ahead of the register
leaves, which removes hold buffers at the macro inputs and gives the read
paths that time back. The pass-through registers and all port registers sit
on balanced leaves, because sign-off holds registers on port paths to 5% of
the period (44 ps) around the mean arrival.

The APB bridge runs on ``pclk``. An access crosses to ``core_clk`` by a
four-phase request and acknowledge through three-stage synchronizers. The
address, write data and control are held stable in ``pclk`` registers while
the request is high, and the read data return in a ``core_clk`` register
without reset that is stable while the acknowledge is high. Each crossing
path is bounded by ``set_max_delay`` of one core period with its hold check
removed.

The tree is built to a slew target of 60 ps at every pin of the tree (tree
buffers, clock gates and register clock pins) at the typical corner. That is
under 7% of the core period. A register's clock-to-output, setup and hold
times follow its clock pin's slew, and slews that differ from leaf to leaf
turn into skew, so we keep them low and alike. ``make check-clock-slew``
measures the target on the final layout at every corner and mode, and fails
where a pin is over it at the typical corner.

The tree builder puts at most 8 registers within 30 um under a leaf buffer
and ends its H-tree at branches of 8 sinks or fewer. With 15 sinks a branch,
one branch net below the SRAM row reached leaf buffers 95 um away in the
channels between the macros, and its far end read 80 ps, from the wire
alone (runs 033 and 034).

Each reset is synchronized by three flip-flops in its own domain at both
assertion and release. The synchronizer's output resets ``pilot_ready``
directly; the rest of the core is reset from a fourth flip-flop, one cycle
later. Every other register has a synchronous reset or none, so every
register becomes a scan flip-flop. In scan modes (``test_mode`` high) the
internal resets follow the reset ports directly.

We synchronize the assertion as well as the release because the demux keeps
running while this block is reset. An asynchronous assertion would drop
``pilot_ready`` at any time inside the demux's setup window, so that some of
its flip-flops see the beat accepted and others do not, and its beat counter
and data pointer could disagree. The same edge would also reach the inputs of
synchronously reset registers such as ``result_valid``. With synchronized
assertion no port changes between clock edges, and no beat is accepted while
the logic behind ``pilot_ready`` is in reset, because ``pilot_ready`` falls
one cycle before that logic is reset and rises one cycle after it is
released.

The core's reset state crosses to the bridge through a ``pab_sync``. The
interface (section Resets) gives the minimum low time of each reset and its
reason. The APB reset state crosses to the core through another
``pab_sync``, where it clears the pilot write holding register and the kept
read half. The bridge resets its request low, and the core drops its
acknowledge when it sees the request low.

Clock gating uses the ICG cell behind ``pab_clock_gate``, with its test
enable on ``scan_en``. Each lane has one gate, open while the lane has a
frame in its front end or valid data in its back end. The capture data
registers open on a transferred beat, and the fit opens on a record and
while it forms the result. Each gate's enable is forced on while its
domain's reset is asserted, because the registers behind it use synchronous
resets and would otherwise keep their power-up state.

Scan chains are stitched by location after placement, one clock domain each:
chain 0 holds the ``pclk`` flip-flops and chains 1 to 9 the ``core_clk``
flip-flops, about 1,500 at most each. No chain ends on the first stage of a
synchronizer.

``scan_en`` reaches every scan flip-flop and clock gate through a buffer tree
that is built when the chains are stitched. A leaf buffer drives at most 24
enable pins lying within 20 um (width plus height), a region buffer at most 12
leaves within 60 um, each chain's strip has one buffer for its regions, and
trunk buffers of up to four strips hang on a root buffer at the port. The
shift mode's 100 MHz leaves ample time for the five levels. A net of many
enable pins left to timing repair is routed as a chain through its pins on
the thin lower metals, which broke the slew limit at FF.

In our own RTL runs (``scripts/run_bench.sh`` defines ``PAB_RTL_PROBES``) the
testbench also watches every gated clock and the core's reset state. The
capture clock must pulse exactly on the edges that transfer a beat, and each
store column's clock on the edges that write the store. A lane's clock must
pulse on every edge that takes a bin and stop once the lane has had no bin
for 28 cycles, and the fit's clock must pulse on every record and stop 8
cycles after the last one. Every gate must pulse while the core reset is
applied, from edge 5 after ``core_rst_n`` falls to edge 4 after it rises.
After each such edge the capture waits for a tag 0 beat with one bank
filling and the other free, the scheduler issues nothing and its next block
is 0, no store macro is selected, the store's ``lane_valid`` is clear, and
the lanes and the fit hold no valid data. These probes name registers inside
the design, so the sign-off command's runs on netlists and mutants do not
build them.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, long side east-west, sized by the first
synthesis at 46% utilization of standard cells and macros. The plan's
estimate of about 48,000 instances (2 x 14,000 for the lanes, 2,000 for the
pass-through, 7,000 for the tree and repair and the rest for capture, store
control, scheduler, fit and registers) gives about 14,000 um2 with the
macros, so a core near 250 x 125 um. The frozen RTL came out at 78,863
standard cells (10,420 um2) and 7,384 um2 of macros, about 60% over that
estimate because each lane takes about 31,000 cells. The height is rounded
up to the 2.16 um grid on which rows and M4 tracks meet, which gives a die
of 285.12 x 142.56 um and a core of 280.80 x 138.24 um (38,818 um2, 45.9%).
This outline is fixed.

Regions
~~~~~~~

The pass-through bus keeps a band about 30 um tall across the middle of the
core. With a core 125 um tall this leaves about 47 um on each side, enough
for a 42 um macro with its 2 um halos. Stage 1 is a column of 512 registers
at one third of the width and stage 2 a column at two thirds, bits in pin
order. The band carries a partial placement blockage near the two columns so
that the bus keeps its M4 and M6 tracks there, and admits lane and scheduler
logic elsewhere. Each segment of about 83 um leaves over 250 ps of the 445 ps
budgets.

North of the band, the four store columns stand flush with the north core
edge. Each is a face-to-face pair of its bank 0 and bank 1 macros, the left
one mirrored so that both pin edges face the shared channel. The channel
holds the column's address and write registers, its bank read mux and the
capture registers of its bins, so write data stay local. The pilot data pins
for bins ``2m`` and ``2m+1`` lie above column ``m`` and reach the channel over
the macros on M5 and above. The two peak log macros stand at the west and east
ends of the north half, which would otherwise be far emptier than the south.

South of the band are lane 0 and lane 1 with the pilot macro between their
inputs, the scheduler between the lanes, and the fit and results along the
south edge. The APB bridge and register file sit at the south edge near the
APB pins. Column read data (four 64-bit words after the bank mux) cross the
band on M5 and M7. The scheduler sends one read address, with its bank bit,
per lane, registered once at each column, so its fanout stays small.

Pins
~~~~

The pass-through pins use every second M4 track (0.096 um pitch, room for
312) and every second M6 track (0.128 um pitch, room for 234) on the west and
east edges, at the same heights on both, bit 0 at the south end, so every bit
runs straight. The M6 tracks under the band's kept M6 straps, and one track
either side, get no pin, which leaves 528 slots for the 512 bits. The east order is the east neighbour's, which is the same as
the west order. North pins carry the pilot link and lock status, bins above
their columns. South pins carry results, interrupt, APB, clocks, resets and
test.

Power
~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps and M7 straps, which are the
block's VDD and VSS pins, because M8 and M9 belong to the top. M5 straps
cross the macros' M4 rails. Inside the pass-through band only every second
M6 pair stays, so no row there is more than one strap pitch (5.4 um) from
M6. With no M6 in the band at all, the middle of the band dropped 3.3%. The static drop limit is 3% of each rail, fed at
the crossings of the top's M8 straps with our M7 pins (doc/integration.rst).
Signal routing stops at M7.

RTL freeze
----------

The RTL is frozen at commit 8dd87da. From there on an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes
it names that reason. The two ECO revisions below are kept apart from the
frozen tree.

ECO revisions
-------------

Two functional ECOs follow the freeze as revisions of their own. ``pab_eco1``
adds peak qualification to the base, and ``pab_eco2`` adds scheduler priority
to ``pab_eco1``. Their RTL, model and testbench changes are patches under
``eco/pab_eco1`` and ``eco/pab_eco2`` that make applies to a copy of the
tree, so the base still builds from its own files. Everything above describes
the base and holds in both revisions except where this section says
otherwise. Each ECO adds or moves at most 250 instances, keeps the clock tree,
macros, pins and pass-through registers, and puts its new flip-flops on
existing clock leaves and scan chains. The placement keeps about 10% free
sites around ``pab_fit`` and the scheduler for them. The outline stays the
base's: its 46% starting utilization is a figure of the frozen RTL's
synthesis (section Outline), and a revision's patched RTL synthesizes to a
larger share of the same core by what its ECO adds. The floorplan check
judges the 46% on the frozen RTL's synthesis and gives the revision's share
beside it.

The cell figures below are estimates from stand-alone Yosys and ABC mappings
of small sketches onto the ASAP7 LVT library, before scan replacement and
repair. Merged into the real units they can come out higher, and the counts
that matter are those of each ECO's own run.

Block timeline
~~~~~~~~~~~~~~

Both ECOs depend on when a block's records and beat reach the fit. We count
edges of ``core_clk`` from the block's start edge ``S``, the edge that ends
the cycle in which the scheduler decides to issue the block's first frame
(``start_block`` in ``pab_scheduler``). A record is taken by the fit at the
edge that ends the cycle in which its lane's ``out_valid`` is high. We
measured the base figures by probing the base RTL in its ``latency`` and
``workload`` runs at two lanes, and the ECO column adds the 27 cycles of the
compare (below).

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Event
     - Base
     - From ``pab_eco1`` on
   * - Start edge of a block that finds the engine idle, ``T`` being the
       edge that transfers its last beat
     - ``T + 3``
     - ``T + 3``
   * - X record of pair ``p`` taken (lane 0)
     - ``S + 158 + 64p``
     - same
   * - Y record of pair ``p`` taken (lane 1)
     - ``S + 166 + 64p``
     - same
   * - Start edge of the next block, back to back
     - ``S + 1,024``
     - same
   * - Compare of the last records ends
     -
     - ``S + 1,155``
   * - Result register loads and ``result_valid`` rises
     - ``S + 1,132``
     - ``S + 1,159``

An idle engine is one with no frame in issue (the previous block's flush
frame has ended) and no pilot memory access pending. The base's measured
latency of 1,135 cycles is ``(S + 1,132) - T``.

Peak qualification (pab_eco1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``pab_eco1`` on, a stream's peak is accepted only when it exceeds the
next-highest non-adjacent lag by the ratio in ``CTRL.ratio``. The ratio is one
of amplitudes and ``m`` is a squared magnitude, so the compare uses the square
of the ratio. Times four, every factor is an integer, and that is how the
hardware and the model compare. The compare is strict, so a peak equal to the
product is rejected.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - ``CTRL.ratio``
     - Amplitude ratio
     - Accepted when
     - In integers
   * - 0 (reset)
     - 2x
     - ``peak > 4*next``
     - ``4*peak > 16*next``
   * - 1
     - 2.5x
     - ``peak > 6.25*next``
     - ``4*peak > 25*next``
   * - 2
     - 3x
     - ``peak > 9*next``
     - ``4*peak > 36*next``
   * - 3
     - 4x
     - ``peak > 16*next``
     - ``4*peak > 64*next``

``peak`` and ``next`` are the full 32-bit magnitudes of "Magnitude and peak",
not the 16-bit fields of the peak log. At 2x a peak of 401 against a next of
100 is accepted, while peaks of 150 and 400 are rejected, because neither is
above 400. At 2.5x a next of 3 needs a peak of 19 (18.75 rounded up). A stream
of zero bins and a stream whose next equals its peak are rejected at every
setting.

The upper settings reject clean tones too. For a tone between two lags the
next-highest non-adjacent lag is the one two lags from the nearer side, so
the squared ratio falls as the delay moves away from a lag. The model gives
8.99 for a noise-free tone exactly halfway between two lags and 15.98 at 0.4
lag from the nearest one. So at 4x every stream whose delay lies 0.4 to 0.6
of a lag past a lag is rejected without any noise, which is one stream in
five for evenly spread delays, and a polarization whose common delay sits
there is rejected in every block. At 3x only tones within about a
thousandth of a lag of the halfway point are rejected, and 2x and 2.5x accept
every clean tone.
Noise lowers the ratio further. We keep the ratio on amplitude because that
is how the requirement defines it, and the customer's low-OSNR qualification
decides which settings are used.

A polarization is rejected in a block when any of its 16 streams is rejected.
The result beat then sets that polarization's flag (``reject_x`` in bit 120,
``reject_y`` in bit 121) and keeps its fit:

* ``intercept_x`` and ``slope_x`` repeat the previous beat's values when X is
  rejected, and ``intercept_y`` and ``slope_y`` when Y is rejected.
* ``skew`` repeats the previous beat's value unless both polarizations are
  accepted, so every reported skew comes from two intercepts of one block.
* The block number, start, pilot set, flat flags and loss flag describe the
  block itself, as in the base.

The previous beat is the last one sent since the core reset. Before the first
one it reads 0, like ``RESULT0`` to ``RESULT3``, so a first block after a reset
with a rejected Y stream reports ``intercept_y``, ``slope_y`` and ``skew`` as
0. For example, if block 7 is fully accepted and block 8 has one X stream with
a peak of 300 against a next of 100 at 2x, beat 8 carries block 7's
``intercept_x``, ``slope_x`` and ``skew``, block 8's own Y fit and
``reject_x`` set.

Every stream is still written to the peak log, rejected or not. The log keeps
only bits ``[31:16]`` of ``peak`` and ``next``, so it shows which stream
failed only when those bits settle the compare. With magnitudes below 65,536,
or a ratio within a few percent of the setting, software cannot tell from the
log alone.

The fit copies ``CTRL.ratio`` at the edge that takes the block's first X
record (``S + 158``), decoded as the three selects of the multiple that the
compares use, and compares every stream of the block with that copy.
The compares of the first X and Y records start in that same cycle (section
"Serial compare"). Bit 0 of a compare does not depend on the ratio, because
the delay line is still empty and ``4*peak`` has a 0 there, so they read the
copy from bit 1 on. A block therefore never mixes two settings. At most one
block has passed its first record without having sent its beat, so after a
write to ``CTRL.ratio`` the next result beat may use either value and every
later beat uses the new one.

Each polarization has a reject flag in ``pab_fit``. The flag clears at the
edge that takes the polarization's first record of a block and is set by any
compare of that polarization that fails. The flags feed the result register
and its field enables when the beat is formed. They need no reset, because
every beat comes after the first records of its block.

Serial compare (pab_eco1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The compare as written, three shifted copies of ``next`` added and compared
with ``4*peak`` over 38 bits, maps to about 480 cells for each polarization.
A bit-serial compare in ``pab_fit`` that reads each lane's peak and next
through 32-to-1 multiplexers still needs 260 to 290 cells, most of them in the
multiplexers. Neither fits the limit, so the compare is serial and the lanes
shift their record to it.

In each lane, ``out_peak`` and ``out_next`` rotate toward bit 0 by one place
on every lane clock edge on which they are not loaded (bit ``i`` takes bit
``i + 1``, and bit 31 takes bit 0). We checked the frozen synthesis
(``make synth`` of RTL 8dd87da, as in run 006). Each lane holds
``out_peak[0]`` to ``out_peak[31]`` and ``out_next[0]`` to ``out_next[31]`` as
enable flip-flops (``$_DFFE_PP_``, a ``DFFHQNx1`` whose hold term is an
``AO21`` input), so the rotation moves the hold input to the neighbouring bit
and adds no cell.

The divider delivers the record 11 lane clock edges after the load. Call
``c`` the cycle in which the lane's ``out_valid`` is high. In cycle ``c`` the
registers stand rotated by 11 places, so lane bit ``i`` holds record bit
``(i + 11) mod 32``, and every later lane clock edge rotates them by one more.
The peak log takes its ``peak`` and ``next`` fields from lane bits ``[20:5]``
at the edge that ends cycle ``c``, the same edge at which the base takes bits
``[31:16]``, and those lane bits hold record bits ``[31:16]`` then.

``pab_fit`` has one compare per lane, and both run in step from the cycle
``c`` in which lane 0's ``out_valid`` is high. At two lanes lane 1 delivers
its record exactly 8 cycles after lane 0 (Block timeline), because the
scheduler issues lane 1 the same frames 8 cycles later and the lanes are
alike. Lane 1 loads its registers 12 cycles before its own ``out_valid``, so
in cycle ``c`` they already hold its record, rotated by 3 places. Running the
two compares in step lets them share one bit counter, one busy flop and the
operand windows. Each compare handles bit ``s`` of ``4*peak`` and of the
selected multiple of ``next`` in cycle ``c + s``, for ``s`` from 0 to 37. 38
bits hold ``64*next``, which is below 2^38, so no carry is left after bit 37.
The operands come from these places.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Operand bit in cycle ``c + s``
     - Source
     - Reads as 0 for
   * - ``next`` bit ``s``
     - bit 21 of lane 0's ``out_next`` or bit 29 of lane 1's, which hold
       record bit ``s mod 32``
     - ``s`` = 32 to 37
   * - ``4*peak`` bit ``s``, that is ``peak`` bit ``s - 2``
     - bit 19 of lane 0's ``out_peak`` or bit 27 of lane 1's, which hold
       record bit ``(s - 2) mod 32``
     - ``s`` = 0, 1 and 34 to 37
   * - ``(2^j)*next`` bit ``s``, ``j`` = 2 to 6
     - stage ``j`` of a six-stage delay line fed with the masked ``next`` bit
     - ``s`` < ``j`` (zeros in the line)

The masks are needed because the registers wrap. Without them the bits of
``next`` that come round again at ``s`` = 32 to 37 enter the product (2x with
a peak of 16 and a next of 3 would be rejected).

* The bit counter runs from 0 to 37. It stands at 0 while the compares are
  idle, so cycle ``c`` is bit 0. The busy flop is set at the edge that ends
  cycle ``c`` and cleared at the edge that ends cycle ``c + 37``, so it is
  high in cycles ``c + 1`` to ``c + 37``.
* Each lane's delay line shifts at every edge of the fit's clock. It takes
  ``next`` bit ``s`` for ``s`` up to 31 and 0 at every other time, idle
  cycles included, so stage ``j`` holds ``next`` bit ``s - j`` and zeros
  below bit ``j``. It needs no reset. Every compare ends with six zeros, and
  the core reset keeps the fit's clock running with the compares idle for far
  more than six cycles.
* The copied ratio selects ``16n`` (stage 4), ``16n + 8n + n`` (stages 4 and
  3 and the line's input), ``32n + 4n`` (stages 5 and 2) or ``64n`` (stage 6).
  Two full adders add the three terms and two carry flops of weight 1, which
  are cleared for bit 0.
* One flop keeps whether ``4*peak`` is greater so far. In each bit it takes
  ``4*peak``'s bit wherever that differs from the product's bit, and it is
  cleared for bit 0. A record that is not greater after bit 37 sets the reject
  flag of its polarization at the edge that ends cycle ``c + 37``.
* Each compare reads the polarization of its record from the lane's tag when
  it ends. Lane 0's tag is not loaded again until cycle ``c + 52`` and lane
  1's until ``c + 60``, so both still hold their records' polarizations at
  bit 37. At two lanes lane 0 always carries X and lane 1 Y. At one lane
  (``LANES`` = 1) lane 0 carries both and the lane 1 compare is left out of
  the flags.

Every flop of the compares, the ratio copy and the reject flags is on the
fit's gated clock. The busy flop and the bit counter are reset with the core
reset. The delay lines, the carries, the greater flops and the flags have no
reset. The busy flop drives both lane clock gates (below), so the four-state
simulation must show no unknown value on a lane's clock gate enable after the
reset.

Clock gates and latency (pab_eco1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotation has to go on until bit 33 of the compare, which reads ``peak``
bit 31, and the compares' flops have to be clocked until bit 37. Each lane's
clock gate enable therefore gains the busy flop as one more OR input, and so
does the fit's gate enable. The base fit opens its gate only on a record and
while it forms the result, and its compares would otherwise stop halfway.

The result is formed when both lanes' records are in the sums and the
compares are idle. The block's last record is lane 1's, taken at edge ``R``.
Its compare started with lane 0's record 8 cycles earlier and ends at
``R + 29``, the result pipeline starts in the cycle that ends at ``R + 30``
and the result register loads at ``R + 33``, 27 edges later than the base's
``R + 6``. The latency budget above becomes 1,165 of the 1,200 cycles, and the
testbench measures 1,162. The pipeline still reads the sums, the reference,
the header and the flat flags in place. Back to back, the next block's first
record is taken at ``R + 56``, 26 cycles after the pipeline has read them.

The clock gates keep running for longer after the last work. Counting, as
the testbench's probes do, the first edge on which a clock no longer pulses:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Clock
     - Base
     - From ``pab_eco1`` on
   * - Lane 0, after its last bin ``L``
     - last pulse ``L + 27``, stops 28 cycles after
     - last pulse ``L + 64``, stops 65 cycles after
   * - Lane 1, after its last bin ``L``
     - last pulse ``L + 27``, stops 28 cycles after
     - last pulse ``L + 56``, stops 57 cycles after
   * - Fit, after its last record ``R``
     - last pulse ``R + 7``, stops 8 cycles after
     - last pulse ``R + 34``, stops 35 cycles after

A lane takes its last record at ``L + 27``. The busy flop keeps both lane
clocks on for 37 edges after lane 0's record, which is 29 after lane 1's. The
fit's last pulse is the edge after the result register loads, because
``result_valid`` holds the gate open for one cycle. The probes' drain limits
become 65 for lane 0, 57 for lane 1 and 35 for the fit.

``CTRL.ratio`` is already stored in ``pab_regs``, reset to 0 and read back,
so the ECO only wires it to ``pab_fit``. The synthesis of the patched RTL
gives 134 cells for ``pab_peak_qualify`` with both compares, 32 of them
flip-flops. The netlist change on run 014's layout adds 148 cells and moves
none (run 019): 125 for the qualification, 2 in front of each lane's clock
gate, 1 in front of the fit's, and 18 for the result field enables, the wait
for the compares and the complements they need. That leaves about 100 of the
250 for repair buffers.

Each lane's own gate enable and the fit's are kept as nets of their own in
the RTL (``lane_active``, ``fit_active``), so the busy flop joins them in
front of the clock gate and the netlist change does not rebuild the enable
trees.

Scheduler priority (pab_eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``pab_eco2`` the scheduler keeps a copy of the registered ``lock_status``
from the previous cycle. Subcarrier ``k`` drops at edge ``E`` when the north
register samples ``lock_status[k]`` as 1 at edge ``E - 1`` and as 0 at edge
``E``. The scheduler records drops between block starts. A block with start
edge ``S`` takes the drops at edges ``E`` with ``S' - 1 <= E <= S - 2``,
where ``S'`` is the previous block's start edge. It starts at the lowest
subcarrier among them, or at ``block % 16`` when there is none, and the record
clears. So:

* Several drops before one block start give the lowest subcarrier. The others
  are processed in that block's order like any subcarrier and get no priority
  of their own later.
* A drop followed by a rise before the block starts still counts.
* A drop at ``S - 2`` shows in the register in the cycle before the start
  cycle and counts for this block. A drop at ``S - 1`` shows in the start
  cycle itself and counts for the next block.
* The record is held clear while the core is in reset, so drops during a reset
  are lost. The two lock registers have no reset, so the first block after a
  reset takes the drops from the last edge that applies the reset on (a 1
  sampled at the edge before it and a 0 at it is a drop). A subcarrier that is
  unlocked when the reset ends has not dropped.
* The first block after a reset starts at subcarrier 0, or at the lowest
  subcarrier that dropped after the reset.
* A block without a recorded drop starts at ``block % 16``, as in the base.
  A drop therefore moves the start of one block and leaves the rest of the
  rotation where it was. We chose this over continuing from the new start
  because it needs no incrementer and keeps every other start predictable from
  the block number.

The start edge is not visible at the ports, but in two cases it follows from
them exactly. A block that finds the engine idle starts at ``T + 3`` (Block
timeline), so a drop at edge ``E <= T + 1`` counts for it and one at
``E >= T + 2`` for the next block. The lock bits sampled at ``T + 2`` are the
ones that the reference rule below reads. In back-to-back traffic without
pilot memory accesses, a block that is full when the previous block's issue
ends (``T + 3 <= S' + 1,024``) starts at exactly ``S' + 1,024``. Elsewhere a pilot
memory access delays the next start by one cycle, and a block that fills
during a flush frame waits up to 64 cycles for it. When the testbench checks
drops at the ports in those cases, it keeps every drop at least 80 cycles
from the start edge it expects, which covers one flush frame and 16 pilot
slots. The boundary cycles themselves are checked in our RTL runs
(``PAB_RTL_PROBES`` builds), whose probes see ``start_block``.

The result beat's ``start`` field reports the subcarrier at which the block
actually started, and the peak log entry of a record stays ``16*k + (block %
16)``. The scheduler gives a block's first frame the start subcarrier and
every later frame the subcarrier after that of lane 0's previous real frame,
which its frame register holds, where the base adds the pair count to the
block number. That register is loaded again at the next start, which back to
back comes at ``S + 1,024``, before the block's last records (``S + 1,054`` to
``S + 1,126``) and its beat (``S + 1,159``). So the fit must not read it. The
fit copies the start, with the block number and the pilot set, from the tag of
the block's first X record into its header register, as the base already
does, and the beat reports that copy. This costs no cell in the fit.

The fit's reference
~~~~~~~~~~~~~~~~~~~

The fit wraps every delay against the first record of each polarization in
the block (section "Fit"). When that subcarrier has lost lock its delay can be
anywhere, and if it lies near 32 lags from the locked ones, about half of the
differences wrap the other way. The intercept then lands near the unlocked
delay, and no flag says so. In the base revision and in ``pab_eco1`` this
hazard remains, because one block in 16 starts at any subcarrier that stays
unlocked. doc/interface.rst gives the rule for software. ``pab_eco2`` would
make the hazard the rule, because it puts the subcarrier that just dropped
first, so it settles the reference.

* A block keeps the reference when a drop chose its start, or when the start
  subcarrier's registered lock bit was 0 in the start cycle. A scheduler flop
  holds this decision from the start edge. The fit reads it at each
  polarization's first record (``S + 158`` and ``S + 166``), long before the
  next start.
* Otherwise the first record becomes the reference, as in the base.
* A kept reference is the polarization's last reported intercept, read from
  the intercept field of the result register at the edge that takes the
  first record. Peak qualification holds that field when the polarization is
  rejected, so a rejected record or block never becomes a reference. Back to
  back, the previous block's beat loads at ``S + 135`` and the first X record
  is taken at ``S + 158``, 23 cycles later (31 for Y).
* Each polarization has a reference-valid flop, reset to 0 and set when the
  result register loads that polarization's intercept. While the flop is 0, a
  block that keeps the reference takes the polarization's first record
  instead, as the base does. So a block whose streams all qualify always
  reports a fit, and only peak qualification sets a reject flag.
* The first record enters the sums with a difference of 0, as it does in the
  base, so the kept reference stands in for its delay. The peak log still
  holds the record's own delay.

For example, block 34 starts at subcarrier 2 (``34 % 16``) with every
subcarrier locked. The subcarriers read 4.7, 4.9, 5.1 and 5.3 lags in turn
(0.6 lags of spread), and beat 34 reports an intercept of 5.000 lags. While
block 34 runs, subcarrier 6 drops, so block 35 starts at 6 instead of 3, and
subcarrier 6 now reads -27.0. Against -27.0 the other differences are 31.7 or
31.9 for eight subcarriers and -31.9 or -31.7 for seven, so the base rule
gives an intercept of -25.007 and a slope of -0.817 lag per unit of ``x``. In
``pab_eco2`` block 35 keeps 5.000 as the reference. Subcarrier 6 enters as 0
and the others as -0.3 to +0.3, and the fit gives an intercept of 4.993 and a
slope of +0.0061 (beat 34 had +0.0059). Both polarizations read alike, so the
skew is 0 and neither flag is set.

After a reset the first records serve until each polarization has reported
an intercept. When no subcarrier is locked after the reset (``lock_status`` at
0), every block starts at an unlocked subcarrier and keeps the reference.
Block 0 then takes its first records and every later block the intercepts of
the beat before it. The same holds when the start subcarrier drops before
every block, for example subcarrier 7 falling for 150 cycles in every 300, so
that every block starts at 7. With clean pilots every beat carries a fit and
neither flag. Like the base, beat 0 is fitted against its start subcarrier's
own delay and can be wrong without a flag when that subcarrier has lost lock.

The last reported intercept is the mean of a whole block's delays, so it
follows the locked delays block by block even when the same subcarrier drops
before every block. After several rejected blocks it is older, but it only
has to lie within 32 lags of this block's delays. Standing in for the unlocked
delay, it moves the fit only by the difference between the two, where the
unlocked stream could move the intercept by up to 2 lags (32 lags over 16
streams). An unlocked subcarrier that is not first still enters the fit with
its own delay, as in the base, and can move the intercept by up to 2 lags
without a flag, unless peak qualification rejects its stream.

A rule that waits for the first locked record would have to hold the records
before it and pass them through the difference stage again, about 100 cells
for one held record and more for several. Keeping the reported intercept
needs a 2-to-1 multiplexer in front of each existing reference register
(32 bits) and the two valid flops, which gate the multiplexer's select in
their polarization.

The synthesis of the patched RTL gives 145 cells for the start selection
(``pab_start_select``, 33 flip-flops) and 83 for the kept reference
(``pab_reference_keep``, 2 flip-flops), where the mapper builds every bit of
the multiplexer from two cells. Peak qualification stays as in ``pab_eco1``.
The multiplexer has a module of its own, so that its outputs are nets that the
netlist change can put in front of the reference registers. In run 019 the
netlist change on ``pab_eco1``'s layout added 205 cells and moved none. 137 of
them were for the start selection, 42 for the kept reference, where the script
joins each bit's two cells into one, and 23 for the subcarrier of later
frames. The other 3 served a reject rule that the present RTL does not have,
and no netlist change of the present RTL has been run yet. That leaves about
45 of the 250 for repair buffers, fewer than ``pab_eco1`` leaves. 32 of the
cells serve the rule that an unlocked start keeps the reference, most of them
the 16-to-1 multiplexer that reads the start subcarrier's lock bit. Without
that rule the change would come to 173 cells.
