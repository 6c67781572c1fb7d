Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second reading of the plan and the requirements
added cases R-1 to R-3. Each fault below was fixed in the specification, and
each serious one has a testbench run or a flow run that covers it. Run names
in the last column are the testbench's ``+test=`` runs (``tb/pab_tb.sv``) or
flow stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Half the X subcarriers at -0.45 lags (lag 0) and half at -0.55 (lag 63,
       logged as 63.45) average to 31.5 instead of -0.5.
     - Serious
     - Delays are signed and wrap modulo 64 lags; the fit works on wrapped
       differences from the block's first stream (also R-1).
     - ``review`` (block with delays straddling zero), checked against the
       model
   * - DR-2
     - With one bank select for all columns, lane 1's last eight reads at a
       block boundary come from the new bank.
     - Serious
     - Each lane's read carries its own bank bit, and each column's mux
       follows the lane reading it.
     - ``workload`` (back-to-back blocks, every result checked)
   * - DR-3
     - Under continuous traffic the pilot memory has no free cycle, so an APB
       pilot access never completes.
     - Serious
     - A pending access holds the next frame for one cycle and takes it.
       Wait at most 64 cycles plus the crossing.
     - ``pilot_load`` (load during back-to-back traffic, wait bounded,
       results checked), and the same run at ``LANES = 1`` by
       ``scripts/run_bench.sh``
   * - DR-4
     - A 32-bit write of one half of a 64-bit pilot word writes the other
       half with whatever the bridge drives.
     - Moderate
     - Low half held in a register, the whole word written with the high half.
     - ``pilot_load`` (both orders, partial ``pstrb``)
   * - DR-5
     - A record read in two halves about 170 core cycles apart tears when the
       slot is rewritten in between.
     - Moderate
     - The low-half read captures the whole record; the high-half read
       returns the captured half.
     - ``log``
   * - DR-6
     - A core reset in mid-block makes the capture take a later beat as beat
       0 and shifts every following block.
     - Serious
     - Blocks are checked beat by beat; after a reset or a break the capture
       drops beats to the next tag 0 beat, which starts a block, and counts
       the loss.
     - ``core_reset`` (reset at several beats of a stream, a lost beat, a
       ninth beat, a ninth tag 0 beat, blocks cut after 9 to 247 beats, each
       followed by correct blocks)
   * - DR-7
     - Registers behind a closed clock gate miss their synchronous reset and
       keep their power-up state.
     - Serious
     - Every gate's enable is forced on while its domain's reset is asserted.
     - ``core_reset`` in mid-block; gate-level runs from random starts at
       sign-off
   * - DR-8
     - The request and acknowledge crossing replays a write or hangs when one
       side is reset during a transfer.
     - Serious
     - The bridge sees the core's reset state and ends an access that the
       core has not acknowledged with ``pslverr``; the core holds its
       acknowledge through its reset until it sees the request low, and
       acknowledges a pilot write that reached the macro; the core needs the
       request low after its reset before it accepts one; read data in a
       register without reset.
     - ``core_reset_apb``, ``apb_reset``, ``both_resets`` (each reset in
       every cycle of a read and a write, an access in the first cycle after
       each reset); ``core_reset_apb`` also steps the core reset by 0.3 ns
       through a pilot write and a CTRL write, and checks that an access
       ending with ``pslverr`` had no effect
   * - DR-9
     - A flat peak makes the parabola's denominator 0 and the divider returns
       nearly 1.
     - Moderate
     - Zero denominator gives a fraction of 0 and a flag.
     - ``review`` (all-zero stream, equal neighbours)
   * - DR-10
     - A 40 um band leaves less than a 42 um macro with halos on each side.
     - Serious
     - A band of about 30 um; pins on every second M4 and M6 track.
     - Floorplan stage and ``scripts/check_floorplan.py``
   * - DR-11
     - The south half starts near 61% while the core is at 46%.
     - Moderate
     - Peak log macros at the ends of the north half; the band admits lane and
       scheduler logic away from the register columns.
     - Placement run record (density and global-route overflow by region)
   * - R-1
     - Before lock the common delay can lie anywhere. Subcarriers 0 to 7 at
       31.8 lags and 8 to 15 at 32.2 lags, mapped to +31.8 and -31.8, give an
       intercept of 0 instead of 32 and a slope near -3 instead of +0.019;
       skew of +31.9 and -31.9 gives 63.8 instead of -0.2.
     - Serious
     - Each polarization fits the wrapped differences from its first stream
       in the block and adds the reference back; intercepts and skew wrap to
       [-32, 32) lags.
     - ``review`` (half-range block), model tests
   * - R-2
     - Peak qualification would apply amplitude ratios to squared magnitudes,
       so the 2x setting would accept a peak of 150 over 100.
     - Serious
     - The ratio is defined on amplitude; the compare uses 4, 6.25, 9 and 16
       on the squared magnitudes (specification, "Peak qualification"), in
       revision ``pab_eco1``.
     - Model test ``test_worked_examples`` (a peak of 150 over 100 rejected
       at 2x). The ``eco1_ratio`` case of ``+test=eco1`` passes on the ``pab_eco1`` RTL (bench
       only; the revision has no layout yet).
   * - R-3
     - An asynchronously asserted reset drops ``pilot_ready`` inside the
       demux's setup window, so the demux can take a beat as both accepted
       and not.
     - Serious
     - Reset assertion is synchronized too; ``pilot_ready`` falls from its
       register one cycle before the capture is reset and rises one cycle
       after.
     - ``core_reset`` (reset at random times between edges; ``pilot_ready``
       and ``result_valid`` may change only at a rising edge)

Findings after RTL freeze
-------------------------

A reading of what landed after the RTL freeze found the following. Each is
covered by the run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E-1
     - ``pab_eco2`` puts the subcarrier that has just dropped first, so its
       unlocked delay becomes the fit's reference. Subcarrier 6 at -27.0 lags
       with the others near 5 gives an intercept of -25.0 and no flag.
     - Serious
     - A block whose start a drop chose, or whose start subcarrier is
       unlocked, keeps each polarization's last reported intercept as the
       reference. Without one since the reset the polarization takes its
       first record, as the base does (ER-2, ER-3).
     - Model tests ``test_worked_example`` and
       ``test_no_reference_after_reset_takes_the_first_record`` (exist and
       pass).
       The ``eco2_reference`` case of ``+test=eco`` passes on the ``pab_eco2`` RTL (the case
       reads +4.993 lags).
   * - E-2
     - The compare of ``pab_eco1`` as first written, three shifted copies of
       ``next`` added and compared with ``4*peak`` over 38 bits, maps to
       about 480 cells per polarization, and a serial compare that reads the
       lanes through 32-to-1 multiplexers to 260 to 290. Either breaks the
       limit of 250 instances.
     - Serious
     - The lanes rotate ``out_peak`` and ``out_next`` into one bit-serial
       compare per lane in ``pab_fit``. The two compares run in step from lane
       0's record and share the bit counter, the busy flop and the operand
       windows, and the result waits for that busy flop, 8 cycles earlier
       than with a compare per lane (latency 1,162 cycles). The netlist
       change keeps merged registers under their database names, so the
       result register is mended in place and not rebuilt.
     - Model tests of the serial compare for both lanes (exist and pass). The
       netlist change on run 014's routed database adds 148 cells with
       32 flip-flops and moves none, and its changed cones were proved equal
       to the patched synthesis (run 019). On the signed-off base, ECO 1's
       routed layout adds 154 cells and moves none: the netlist change's
       151, two hold buffers of the ECO stage and one of the drive stage
       (run 027, SIGNOFF PASS for ``pab_eco1``, ``eco_instances`` 154 of
       at most 250).
   * - E-3
     - The ECO's route destroyed every signal wire, clock nets included, and
       routed the whole block again, so a functional ECO would rewire the
       clock tree.
     - Serious
     - The ECO routes only the nets whose pins or cells it changed, while
       every other net's wiring stands as special wiring, and releases the
       nets under leftover violations, never a clock net. The stage
       compares every clock net's wiring with the routed database's and
       fails where one changed.
     - Run 014: every clock net wired as before, and ``make
       test-backend-checks`` failed a copy with one clock wire removed. Not
       closed: the router does not apply every rule against special wiring,
       so run 014's sign-off found 101 routing markers next to held wires,
       and run 016's route loop did not converge.
   * - E-4
     - The scan-enable slew miss (343.5 ps at FF, worse than at SS) was not
       explained.
     - Moderate
     - Cause found in the sign-off session's files (run 009): a 75-pin net
       routed as a 2.6 kOhm chain on M2 and M3. ``scan_en`` now has a
       designed buffer tree built at stitching.
     - Sign-off electrical check at every corner and mode: no pin over the
       limit in run 014.
   * - E-5
     - ``pab_eco2``'s netlist change adds 205 cells on ``pab_eco1``'s layout
       and leaves 45 of the 250 instances for repair buffers, where about 60
       are expected.
     - Moderate
     - No change: the rule stays, and the repair needed 12 buffers, not the
       60 expected. 32 of the cells serve the rule that an unlocked start
       keeps the reference, most of them the 16-to-1 multiplexer that reads
       the start subcarrier's lock bit. Without the rule the change comes to
       173 cells, and software would discard results that start at an
       unlocked subcarrier in ``pab_eco2`` too, as it does in the base and
       ``pab_eco1``.
     - Run 019 (cells added, and the change without the rule), and run 022
       (205 cells again on ECO 1's netlist change, two of them sized up and
       no sizing buffer). Run 028 routed it with the rule kept: 217 cells
       added and none moved, the netlist change's 205, two slew buffers and
       ten hold buffers, 33 under the limit (SIGNOFF PASS for
       ``pab_eco2``, ``eco_instances`` 217 of at most 250).

Review of the ECO revisions
---------------------------

The ECO part of the specification, doc/interface.rst and the model patches
were reviewed against the requirements and the specification alone, by
working cases through them. The fixes are in the specification's section "ECO
revisions". Model tests named below come with the model patches
(``tests/test_model_eco1.py``, ``tests/test_model_eco2.py``) and pass.
The testbench runs named below pass on the revisions' RTL. The routed
revisions are runs 027 and 028 (rows E-2, E-5 and ER-6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - ``pab_eco1`` forms the result after the fit's clock has stopped. The
       base gate opens on a record and while the result forms and closes 8
       cycles after the last record, and the compare ends 38 cycles after
       it.
     - Serious
     - The compares' busy flop joins the fit's clock gate enable, and every
       compare flop is on the fit's gated clock. Lane 0's clock now stops 65
       cycles after its last bin, lane 1's 57 (base 28) and the fit's 35
       after its last record (base 8).
     - Gate probes with drain limits 65, 57 and 35 in every
       ``PAB_RTL_PROBES`` run, and ``+test=latency`` at 1,162 cycles, both
       passing on the ``pab_eco1`` and ``pab_eco2`` RTL.
   * - ER-2
     - ``pab_eco2`` forces an unlocked reference into the first block after a
       reset when a drop chooses its start. Subcarrier 6 drops before block 0,
       the reference is -27.0 and the intercept -25.0, with no flag.
     - Serious
     - A reference-valid flop per polarization, reset to 0. A block that must
       keep the reference without one takes that polarization's first
       record, as the base does. Rejecting the polarization instead left
       every beat rejected when every block kept the reference, for example
       with nothing locked after a reset. Each polarization's first accepted
       beat after a reset therefore has the base's hazard, and the software
       rule for it is in doc/interface.rst, section "Results".
     - Model tests ``test_no_reference_after_reset_takes_the_first_record``,
       ``test_no_reference_in_one_polarization_only``,
       ``test_nothing_locked_after_a_reset_still_fits`` and
       ``test_start_subcarrier_dropping_before_every_block_still_fits``.
       The ``eco2_reference`` case of ``+test=eco`` with a drop before block 0.
   * - ER-3
     - The kept reference can be a record that peak qualification rejected.
       Subcarrier 5's X record at -27.0 is rejected and becomes the
       reference, the next block starts at a drop, keeps it and reports
       -25.0 with ``reject_x`` clear.
     - Serious
     - The kept reference is the polarization's last reported intercept,
       which peak qualification holds on a rejection. Back to back that beat
       loads at ``S + 135`` and the first X record is taken at ``S + 158``, a
       margin of 23 cycles. The worked example is redone with a drop that
       moves the start.
     - Model tests ``test_rejected_record_never_becomes_the_reference`` and
       ``test_worked_example``. The ``eco2_reference`` case of ``+test=eco``, passing on the
       ``pab_eco2`` RTL.
   * - ER-4
     - The kept reference never refreshes while one subcarrier drops before
       every block.
     - Moderate
     - Covered by ER-3. The last reported intercept follows the locked
       delays block by block.
     - Model test ``test_reference_follows_while_one_subcarrier_flaps``
   * - ER-5
     - The start register of ``pab_eco2`` is loaded again before the
       block's last records and beat reach the fit. Back to back the next
       start is at ``S + 1,024``, the records of pairs 14 and 15 at
       ``S + 1,054`` to ``S + 1,126`` and the beat at ``S + 1,167``.
     - Moderate
     - The fit copies the start, with the block number and pilot set, from
       the tag of the block's first X record into its header register, as
       the base does, and never reads the scheduler's register. No cell.
     - Model test ``test_beat_reports_its_own_start``.
       The ``eco2_drop`` case of ``+test=eco`` with drops during back-to-back blocks, passing
       on the ``pab_eco2`` RTL.
   * - ER-6
     - "These registers gain no cell" was not shown.
     - Moderate
     - Checked against the frozen synthesis (``make synth`` of RTL
       8dd87da). Each lane holds ``out_peak[0]`` to ``out_peak[31]`` and
       ``out_next[0]`` to ``out_next[31]`` as enable flip-flops
       (``$_DFFE_PP_``, hold term in an ``AO21``), so the rotation only
       rewires the hold input.
     - The netlist change on run 014's routed database moves the hold
       input of all 128 registers by one connection each, with no new cell,
       and its changed cones were proved equal to the patched synthesis
       (runs 015 and 017). The revision's sign-off passed on the routed
       layout (run 027, SIGNOFF PASS for ``pab_eco1``, with its ``equiv``
       and ``rtl`` checks).
   * - ER-7
     - The serial compare was not fully specified. The rotating registers
       wrap at ``s`` = 32 to 37 and the delay line's contents before bit 0
       were open, so the compare could read wrong operands (2x with a peak
       of 16 and a next of 3 comes out rejected without masks). The review's
       example, a peak of 5 and a next of 1, is accepted with a zero-filled
       line.
     - Moderate
     - The bit counter (0 to 37), the masks, ``4*peak`` bit ``s`` from lane
       0's bit 19 or lane 1's bit 27 (``peak`` bit ``s - 2``), ``next`` from
       lane 0's bit 21 or lane 1's bit 29 into a zero-filled delay line, and
       the edge at which the peak log takes lane bits ``[20:5]`` are
       specified.
     - Model tests ``test_serial_compare_*``,
       ``test_wrapped_bits_need_the_masks`` and
       ``test_log_fields_from_rotated_registers``. The ``eco1_ratio`` case of ``+test=eco1``
       (16 against 3 at 2x among its cases), passing on the ``pab_eco1``
       RTL.
   * - ER-8
     - When the reject flags clear, and whether the compare is reset, were
       not stated.
     - Moderate
     - The busy flop and the bit counter are reset with the core reset, and
       each polarization's flag clears at its first record of every block.
       The delay lines need no reset.
     - Model tests ``test_flags_clear_with_each_block`` and
       ``test_reset_forgets_the_held_fit``. The
       four-state simulation of the ECO RTL (no unknown lane clock gate
       enable after reset) and the ``eco1_hold`` case of ``+test=eco1``, both passing on the
       ``pab_eco1`` and ``pab_eco2`` RTL.
   * - ER-9
     - The start cycle of ``pab_eco2`` cannot be seen at the ports, so a
       drop near a block start cannot be checked there.
     - Moderate
     - An idle engine starts at ``T + 3``, so a drop at ``E <= T + 1``
       counts for the block. Back to back without pilot accesses starts are
       1,024 cycles apart. Elsewhere the testbench keeps drops 80 cycles
       from the start it expects and checks the boundary with the RTL
       probes.
     - Model tests ``test_drop_two_edges_before_the_start_counts`` and
       ``test_idle_engine_start_from_the_last_beat``.
       The ``eco2_drop`` case of ``+test=eco`` (drops at ``T + 1`` and ``T + 2``, and at
       ``S - 2``, ``S - 1`` and ``S`` with the ``start_block`` probe),
       passing on the ``pab_eco2`` RTL.
   * - ER-10
     - The lock registers' reset was stated two ways. The specification
       says they have none and doc/interface.rst gave ``LOCK`` a reset value
       of 0, while ``lock_north`` in the RTL has no reset. This is an error
       of the base documentation.
     - Moderate
     - ``LOCK``'s reset column reads "none (follows the port)", and the core
       reset's row names ``LOCK`` as the exception.
     - ``+test=regs`` (reads ``LOCK`` against the port after a core reset),
       exists and passes on the base
   * - ER-11
     - 3x and 4x reject noise-free tones away from a lag (squared ratio 15.97
       at 0.40 lag, 8.99 at 0.5).
     - Moderate
     - No change. The requirement defines the ratio on amplitude, and the
       ECO awaits the customer's low-OSNR qualification. The specification
       states the consequence.
     - Model tests ``test_clean_tone_near_half_a_lag`` and
       ``test_clean_tone_at_4x``
   * - ER-12
     - The peak log cannot always show which stream failed, because it keeps
       only bits ``[31:16]`` of ``peak`` and ``next``.
     - Minor
     - The sentence is qualified.
     - Nothing to run
   * - ER-13
     - Editorial. The skew field ignored the held skew, the start field said
       "before the block started", three rules stood in both documents, the
       E-1 example's drop did not move the start, and the advice on unlocked
       starts did not say which revisions it holds for.
     - Minor
     - Fixed. The first-beat zeros, the ratio timing and the drop boundary
       stand in the specification only. The advice holds for the base and
       ``pab_eco1``, which keep the base's reference rule.
     - Nothing to run
