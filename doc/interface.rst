Pilot acquisition bank: ports and registers
============================================

This is what the rest of the DSP sees of ``pab``. Everything here is
observable at the ports, so the testbench and the reference model are written
from this page and from the arithmetic in the specification (doc/plan.rst,
section "Datapath arithmetic").

The page describes the base revision and the two ECO revisions, ``pab_eco1``
(peak qualification) and ``pab_eco2`` (peak qualification and scheduler
priority). Statements marked "from ``pab_eco1`` on" hold in both ECO
revisions, those marked ``pab_eco2`` in that revision only, and all others in
all three.

Ports
-----

Every port except the clocks, the resets and the scan ports is driven by or
captured in a register next to its edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 8 52

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     -
     - south
     - Core clock, 1.125 GHz (888.8 ps)
   * - ``core_rst_n``
     - in
     - core_clk
     - south
     - Core reset, active low, see "Resets"
   * - ``pilot_valid``
     - in
     - core_clk
     - north
     - A pilot beat is offered
   * - ``pilot_ready``
     - out
     - core_clk
     - north
     - The beat is accepted at this edge if ``pilot_valid`` is also high
   * - ``pilot_data[255:0]``
     - in
     - core_clk
     - north
     - Eight bins, bin ``b`` of the beat at ``[32b+31:32b]``, real part in the low half
   * - ``pilot_stream[4:0]``
     - in
     - core_clk
     - north
     - Stream tag ``s``: subcarrier ``s/2``, polarization ``s%2`` (0 is X)
   * - ``lock_status[15:0]``
     - in
     - core_clk
     - north
     - Equalizer lock per subcarrier, readable in ``LOCK``. In ``pab_eco2``
       a bit that falls from 1 to 0 moves the next block's start to its
       subcarrier (specification, "Scheduler priority").
   * - ``result_valid``
     - out
     - core_clk
     - south
     - One-cycle strobe for ``result_data``
   * - ``result_data[127:0]``
     - out
     - core_clk
     - south
     - Result beat, see "Result beat"
   * - ``irq``
     - out
     - core_clk
     - south
     - ``STATUS.result`` and ``CTRL.irq_enable``, a level
   * - ``pass_in[511:0]``
     - in
     - core_clk
     - west
     - Top-level bus, bit 0 at the south end
   * - ``pass_out[511:0]``
     - out
     - core_clk
     - east
     - ``pass_in`` delayed by exactly two ``core_clk`` cycles
   * - ``pclk``
     - in
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - pclk
     - south
     - APB reset, active low
   * - ``paddr[12:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``
     - in
     - pclk
     - south
     - APB4 requester signals. ``pprot`` is accepted and ignored.
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - south
     - APB4 completer signals
   * - ``scan_en``
     - in
     - both
     - south
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - south
     - 1 in scan modes. The internal resets then follow the reset ports directly.
   * - ``scan_in[9:0]``
     - in
     - see below
     - south
     - Scan chain inputs; chain 0 is clocked by ``pclk``, chains 1 to 9 by ``core_clk``
   * - ``scan_out[9:0]``
     - out
     - see below
     - south
     - Scan chain outputs, 0 until the chains are stitched after placement

The port budgets are in the specification's limits: 355 ps for the pilot and
lock inputs and ``pilot_ready``, 400 ps for the results, 445 ps for the
pass-through and 4.0 ns for APB, each counted from the mean clock arrival at
the block's registers.

Pilot capture link
------------------

The link follows the usual valid/ready rules. The demux holds
``pilot_data`` and ``pilot_stream`` while ``pilot_valid`` is high and
``pilot_ready`` is low, and ``pilot_valid`` does not wait for
``pilot_ready``. A beat is transferred at a rising edge of ``core_clk`` where
both are high.

A stream's 64 bins take eight beats: beat ``j`` of stream ``s`` carries bins
``8j`` to ``8j+7``. A block is streams 0 to 31 in tag order, each stream's
eight beats together, 256 beats in all. The capture checks that order beat by
beat:

* A beat with tag 0 outside a block starts a block. A reset leaves the
  capture outside a block.
* Inside a block the next beat must carry the current tag while the current
  stream has fewer than eight beats, and the next tag after that.
* A beat that breaks this order ends the block. The partial block is
  discarded and ``LOSS.blocks`` counts one. The breaking beat is then a beat
  outside a block, so a tag 0 beat starts the next block.
* Any other beat outside a block is dropped and counted in ``LOSS.beats``.

A block that an extra or misplaced tag 0 beat starts counts in
``LOSS.blocks`` like any other broken block when it breaks. An extra ninth
tag 0 beat, for example, breaks its block and starts a new one, which the
next beat (tag 1) breaks, so ``LOSS.blocks`` counts two.

So a lost, extra or misplaced beat never shifts a later block. It costs the
block it falls in, and also the next block when tag 0 beats come directly
before that block's first beat, from an extra tag 0 beat or from a block cut
inside its first stream.

The capture holds two banks. A block fills one bank while the engine works on
the other. When a block completes and the other bank is still in use,
``pilot_ready`` falls until the engine releases that bank. At two lanes the
engine releases a bank about 1,040 cycles after it took it, so a demux that
sends at most one block per 2,048 cycles never sees ``pilot_ready`` low
outside a reset. When offered blocks back to back, the block produces one
result every 1,024 cycles.

The capture checks a beat one cycle after its transfer, or, for a beat that
arrives while the capture waits for a free bank, once a bank frees. ``LOSS``,
``STATUS.loss`` and the loss flag count a loss from that check.

``pilot_ready`` is the output of a register and is low while the core is in
reset, see "Resets".

Results
-------

One result beat leaves per processed block, in block order, as a one-cycle
strobe of ``result_valid``. There is no backpressure. Times and delays are in
lags of the 64-point correlation (one lag is one sample of the subcarrier's
symbol clock). Delays, intercepts and skew are signed Q6.10 numbers that wrap
modulo 64 lags, so they always lie in [-32, 32) lags.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - ``intercept_x``
     - Common timing of polarization X, Q6.10 lags
   * - ``[31:16]``
     - ``intercept_y``
     - Common timing of polarization Y, Q6.10 lags
   * - ``[47:32]``
     - ``skew``
     - ``intercept_x - intercept_y``, wrapped, Q6.10 lags. From ``pab_eco1``
       on, a beat with either reject flag set repeats the previous beat's
       skew instead.
   * - ``[71:48]``
     - ``slope_x``
     - Delay slope of X, signed, 2^-16 lag per unit of ``x``
   * - ``[95:72]``
     - ``slope_y``
     - Delay slope of Y, same format
   * - ``[111:96]``
     - ``block``
     - Block number, counted from 0 after a core reset, modulo 2^16
   * - ``[115:112]``
     - ``start``
     - Subcarrier at which the block's round-robin started. This is
       ``block % 16``, or in ``pab_eco2`` the lowest subcarrier that dropped
       lock since the previous block's start (specification, "Scheduler
       priority").
   * - ``[116]``
     - ``pilot_set``
     - Pilot set used for the block
   * - ``[117]``
     - ``flat_x``
     - Some X stream had a flat peak (zero parabola denominator)
   * - ``[118]``
     - ``flat_y``
     - Some Y stream had a flat peak
   * - ``[119]``
     - ``loss``
     - The capture lost a beat or a block since the previous result beat
   * - ``[120]``
     - ``reject_x``
     - From ``pab_eco1`` on, the X fit was rejected, and ``intercept_x``,
       ``slope_x`` and ``skew`` repeat the previous beat. 0 in the base.
   * - ``[121]``
     - ``reject_y``
     - From ``pab_eco1`` on, the Y fit was rejected, and ``intercept_y``,
       ``slope_y`` and ``skew`` repeat the previous beat. 0 in the base.
   * - ``[127:122]``
     - reserved
     - 0

``x = 2k - 15`` is the centred frequency index of subcarrier ``k``. The
arithmetic behind each field is in the specification. Its section "Peak
qualification" gives the rules of rejection, including which ``CTRL.ratio`` a
block uses and what the repeated fields hold after a reset, and its section
"The fit's reference" gives the reference of the fit in ``pab_eco2``.

Software takes a polarization's intercept and slope as a new measurement
only when its reject flag is clear, and the skew only when both flags are
clear, because a set flag means that the fields repeat the previous beat. In
``pab_eco2`` a block that starts at a dropped or unlocked subcarrier fits
against each polarization's last reported intercept. A polarization that has
reported no intercept since the core reset takes the block's first record
instead, so a block whose streams all qualify always carries a fit. For
example, when no subcarrier is locked after a reset, or the start subcarrier
drops before every block, beat 0 is fitted against its first records and
every later beat against the intercepts of the beat before it.

The base revision and ``pab_eco1`` always take the block's first record as
the fit's reference, so their intercepts can be wrong without a flag when the
start subcarrier has lost lock. Software therefore discards a result whose
``start`` names a subcarrier that ``LOCK`` shows unlocked. In ``pab_eco2``
this applies only to each polarization's first beat with its reject flag
clear after a core reset.

Registers
---------

The APB4 completer has a 13-bit byte address. Every access is 32 bits wide
and word aligned. Registers live in the ``core_clk`` domain, so each access
crosses to the core and back and takes about six ``pclk`` cycles with
``pready`` low in between.

.. list-table:: Address map
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Window
     - Access
   * - ``0x0000`` to ``0x03FF``
     - registers
     - as listed below
   * - ``0x0400`` to ``0x07FF``
     - pilot memory
     - read and write, word ``paddr[9:3]``, half ``paddr[2]``
   * - ``0x0800`` to ``0x0FFF``
     - peak log X
     - read only, entry ``paddr[10:3]``, half ``paddr[2]``
   * - ``0x1000`` to ``0x17FF``
     - peak log Y
     - read only, entry ``paddr[10:3]``, half ``paddr[2]``
   * - ``0x1800`` to ``0x1FFF``
     - none
     - error

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 12 10 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x50414201``
     - Block identifier and revision
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` pilot_set, the set that the next block to start will use;
       ``[1]`` irq_enable; ``[5:4]`` ratio, from ``pab_eco1`` on the peak
       qualification ratio (0 for 2x, 1 for 2.5x, 2 for 3x, 3 for 4x), in the
       base stored and read back with no effect; other bits read 0
   * - ``0x008``
     - ``STATUS``
     - RW1C, RO
     - 0
     - ``[0]`` result, set with every result beat; ``[1]`` loss, set when the
       capture loses a beat or a block; ``[2]`` flat, set with a result beat
       that has ``flat_x`` or ``flat_y``; ``[3]`` set_in_use (RO), the pilot
       set of the block the engine is working on, or of the last one when
       idle; ``[4]`` busy (RO), a completed block waits for the engine or is
       being read by it. It falls when the engine releases the bank of the
       last such block, before that block's result beat. Writing 1 clears
       bits 0 to 2.
   * - ``0x00C``
     - ``LOCK``
     - RO
     - none (follows the port)
     - ``[15:0]`` ``lock_status`` as registered at the north edge
   * - ``0x010``
     - ``BLOCKS``
     - RO
     - 0
     - ``[15:0]`` result beats sent since the core reset, modulo 2^16
   * - ``0x014``
     - ``LOSS``
     - RO
     - 0
     - ``[15:0]`` blocks, ``[31:16]`` beats, as described under the capture
       link; each count saturates at 65,535
   * - ``0x020`` to ``0x02C``
     - ``RESULT0`` to ``RESULT3``
     - RO
     - 0
     - The last result beat, ``RESULTn`` holding bits ``[32n+31:32n]``

Writes honour ``pstrb`` byte by byte in ``CTRL`` and ``STATUS``. Writes to
read-only registers are ignored and complete without error.

An access completes with ``pslverr`` and has no effect when:

* ``paddr[1:0]`` is not 0, or the address lies in no window or is a register
  offset that the table does not list,
* it writes a peak log,
* it writes the pilot memory with ``pstrb`` other than ``4'b1111``,
* the core is in reset, or is reset before it has performed the access (see
  the crossing rules under "Resets"). Read data are then 0.

An access that the core performed before its reset completes normally, and
the reset then clears what it wrote to a register.

Pilot memory
~~~~~~~~~~~~

Word ``w = 64 * set + bin`` holds the 2-bit QPSK symbols of bin ``bin`` for
all 32 streams, stream ``s`` at bits ``[2s+1:2s]``. The low half (``paddr[2]
= 0``) holds streams 0 to 15. Symbol bits ``b1 b0`` stand for ``(1 - 2*b0) +
j*(1 - 2*b1)``. The memory is not cleared by a reset.

The memory has no write mask, so the halves are combined in a holding
register. A low-half write only loads the holding register. A high-half write
writes the whole word, with ``pwdata`` as the high half and the holding
register as the low half. So a word is written by its low half and then its
high half. A high-half write alone writes whatever the holding register holds
(0 after a reset) as the low half.

A low-half read reads the whole word, returns its low half and keeps its high
half. A high-half read returns the kept half without reading the memory. So a
low-half read followed by a high-half read returns one consistent word. One
kept half serves the pilot memory and both peak logs, so a high-half read
returns the half kept by the last low-half read in any of the three windows
(0 after a reset).

The engine reads the pilot memory in every cycle while streams follow each
other. A pending APB access holds the next stream pair (the next stream at one
lane) for one cycle and takes that cycle, so it waits at most 64 cycles of
``core_clk`` plus the crossing. Software loads the set that the running block
does not use (``STATUS.set_in_use``). ``CTRL.pilot_set`` is sampled when a
block starts, so the set in use changes only between blocks. If software
writes the set in use, the results of the running block are not defined.

Peak log
~~~~~~~~

Each polarization has a log of 256 records: entry ``16*k + (block % 16)``
holds subcarrier ``k``'s record from block ``block``, so the last 16 blocks
of every stream are kept. The logs are not cleared by a reset.

.. list-table:: Peak log record
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - ``delay``
     - The stream's delay, Q6.10 lags, wrapped
   * - ``[27:16]``
     - ``block``
     - Block number, low 12 bits
   * - ``[28]``
     - ``flat``
     - The parabola denominator was 0
   * - ``[29]``
     - ``pilot_set``
     - Pilot set used
   * - ``[31:30]``
     - reserved
     - 0
   * - ``[47:32]``
     - ``peak``
     - Bits ``[31:16]`` of the peak magnitude
   * - ``[63:48]``
     - ``next``
     - Bits ``[31:16]`` of the next-highest non-adjacent magnitude

The fit writes each record once, in the cycle after the lane delivers it, and
takes precedence over APB. From ``pab_eco1`` on, every record is written
whether its peak is accepted or not. A log read that meets a write to the
same entry in one cycle waits one cycle and returns the new record. The
low-half and high-half reads behave as for the pilot memory, so a record
whose halves are read with no other low-half read between them never tears
between two blocks.

Resets
------

Both resets are active low and are synchronized at assertion and at release,
by three flip-flops, so no port changes between clock edges because of a
reset. Counting the rising edges of ``core_clk`` from the first edge that
samples ``core_rst_n`` low:

* ``pilot_ready`` is low after edge 4,
* the core registers take their reset values at edge 5, so ``result_valid``
  and ``irq`` are low after it.

Counting from the first edge that samples ``core_rst_n`` high, the core
leaves reset at edge 4 and ``pilot_ready`` rises at edge 5. The APB bridge
counts ``pclk`` edges in the same way from ``presetn``: its registers take
their reset values at edge 5, and it leaves reset at edge 4 after
``presetn`` rises. A beat transferred after ``core_rst_n`` falls, up to and including edge 4,
is discarded with the reset, and so is every block whose result beat has not
been sent by edge 5. A block that began with such a beat is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 20 ns (two ``pclk`` periods)
     - ``pilot_ready`` falls one cycle before the core logic is reset and
       rises one cycle after it leaves reset. The capture, both banks, the
       scheduler, the lanes, the fit and every register except ``LOCK`` are
       reset. ``LOCK`` has no reset and keeps following ``lock_status``. A
       result in flight is lost. The pilot write holding register and the
       kept read half clear. The pilot memory and peak logs keep their
       contents.
       The pass-through keeps running. An APB access meets the reset as the
       crossing rules below say.
   * - ``presetn``
     - 20 ns (two ``pclk`` periods)
     - The APB bridge returns to idle with ``pslverr`` low and holds
       ``pready`` low until it leaves reset, so an access that starts before
       then waits for it. The pilot write holding register and the kept read
       half clear. The core keeps working, and an access that the core has
       already started completes in the core but is not reported.
   * - both
     - 20 ns each
     - Both effects. The resets may start and end in any order.

The core reset must stay low for 20 ns so that the bridge sees every core
reset, and the APB reset so that its own synchronizer samples it.

The rules at the crossing are:

* An access that the core performed before its reset completes normally,
  and the reset then clears what it wrote to a register. An access that the
  core had not performed ends with ``pslverr`` and has no effect.
* The bridge ends an access that starts while it sees the core in reset with
  ``pslverr``.
* After its own reset the core starts an access only after it has seen the
  request low. So an access is never performed twice, and the bus never
  hangs.
* After ``presetn`` rises, an access in the first cycle waits until the
  bridge leaves reset and then completes normally. An access that waits for
  the bridge's own reset starts, for these rules, when the bridge leaves
  reset, so it ends with ``pslverr`` if the bridge then still sees the core in
  reset.
* After ``core_rst_n`` rises, the bridge sees the core out of reset about
  four ``pclk`` cycles later. An access that starts earlier ends with
  ``pslverr``, and the first one after that completes normally.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - APB and the engine on the pilot memory
     - The engine first; the access takes the cycle that the scheduler frees
       before the next stream pair, at most 64 cycles later
   * - APB and the fit on a peak log
     - The fit first; the access takes the next cycle
   * - ``CTRL.pilot_set`` written while a block runs
     - The running block keeps its set; the next block to start uses the new
       one
   * - ``CTRL.ratio`` written while a block runs (from ``pab_eco1`` on)
     - Every block uses one value. Which one is given in the specification,
       section "Peak qualification".
   * - A lock drop near a block start (``pab_eco2``)
     - The drop counts for exactly one block. Which one, also in port terms,
       is given in the specification, section "Scheduler priority".
   * - Lock drops of several subcarriers before one block start
       (``pab_eco2``)
     - The lowest subcarrier starts the block, and the others get no
       priority later
   * - A result beat and a write of 1 to ``STATUS.result`` in one cycle
     - The bit stays set
   * - Low and high halves of one pilot word
     - Any order; the word is written by the high half, as described above
   * - Two APB accesses
     - APB has one outstanding access, so they never meet
