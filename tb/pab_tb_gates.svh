// Clock gate and core reset state probes

// The probes name registers inside the design, which a netlist does not have, so only a build of the RTL
// that defines PAB_RTL_PROBES (scripts/run_bench.sh) compiles them. Every other build says so in its log.
`ifdef PAB_RTL_PROBES

  // Gates
  localparam int GATES        = 8;
  localparam int GATE_CAPTURE = 0;
  localparam int GATE_COLUMN  = 1;
  localparam int GATE_LANE    = 5;
  localparam int GATE_FIT     = 7;

  // Cycles a unit may keep its clock after its last work. A lane drains in 28 cycles after its last bin:
  // input register 1, derotation 1, IFFT stage registers 9 (the 63 cycles of delay lines hold the frame),
  // magnitude 3, peak close and divider 14. The fit loads the result register 8 cycles after its last record.
  localparam int LANE_DRAIN = 28;
  localparam int FIT_DRAIN  = 8;

  string  gate_name [GATES] = '{"capture", "store column 0", "store column 1", "store column 2", "store column 3",
                                "lane 0", "lane 1", "fit"};
  int     gate_drain [GATES] = '{0, 0, 0, 0, 0, LANE_DRAIN, LANE_DRAIN, FIT_DRAIN};
  int     gate_pulses [GATES];
  bit     gate_must_run [GATES];
  bit     gate_must_stop [GATES];
  longint gate_last_work [GATES];
  int     gate_run_checks [GATES];
  int     gate_stop_checks [GATES];
  longint gate_drain_seen [GATES];
  bit     gates_judged = 1'b0;

  // Reset state
  bit      reset_level = 1'b0;
  bit      reset_applied = 1'b0;
  int      reset_state_checks = 0;
  int      reset_window_checks = 0;
  int      minimum_resets = 0;
  realtime core_fall_time = 0.0;

  always @(posedge dut.u_capture.capture_clk) gate_pulses[GATE_CAPTURE]++;
  always @(posedge dut.u_store.column_clk[0]) gate_pulses[GATE_COLUMN]++;
  always @(posedge dut.u_store.column_clk[1]) gate_pulses[GATE_COLUMN + 1]++;
  always @(posedge dut.u_store.column_clk[2]) gate_pulses[GATE_COLUMN + 2]++;
  always @(posedge dut.u_store.column_clk[3]) gate_pulses[GATE_COLUMN + 3]++;
  always @(posedge dut.u_engine.g_lane[0].u_lane.lane_clk) gate_pulses[GATE_LANE]++;
  always @(posedge dut.u_engine.g_lane[1].u_lane.lane_clk) gate_pulses[GATE_LANE + 1]++;
  always @(posedge dut.u_fit.gated_clk) gate_pulses[GATE_FIT]++;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  always @(posedge core_rst_n)
    if ($realtime - core_fall_time < 20.5)
      minimum_resets++;

  // Work that each gate must let through at the next edge
  function automatic bit gate_work(int gate);
    case (gate)
      GATE_CAPTURE:  return pilot_valid && pilot_ready;
      GATE_LANE:     return dut.lane_advance[0];
      GATE_LANE + 1: return dut.lane_advance[1];
      GATE_FIT:      return |dut.record_valid;
      default:       return dut.u_store.write_valid;
    endcase
  endfunction

  // Edge N applies the core reset when F + 5 <= N <= R + 4, F and R being the last edges before the port fell and rose
  function automatic bit reset_expected(longint edge_number);
    if (core_reset_active)
      return edge_number >= core_fall_edge + 5 || edge_number <= core_rise_edge + 4;
    return edge_number >= core_fall_edge + 5 && edge_number <= core_rise_edge + 4;
  endfunction

  function automatic void check_reset_state();
    reset_state_checks++;

    // Capture, outside a block with one bank to fill
    check_monitor(!dut.u_capture.beat_valid, "capture beat after the reset: still held");
    check_monitor(!dut.u_capture.in_block, "capture order state after the reset: in a block");
    check_monitor(dut.u_capture.have_bank, "capture bank after the reset: none to fill");

    // Banks and scheduler
    check_monitor(dut.u_scheduler.bank_state[dut.u_capture.fill_bank] == dut.u_scheduler.FILLING &&
                  dut.u_scheduler.bank_state[!dut.u_capture.fill_bank] == dut.u_scheduler.FREE,
                  $sformatf("bank states after the reset: %0d and %0d, capture filling bank %0d",
                            dut.u_scheduler.bank_state[0], dut.u_scheduler.bank_state[1], dut.u_capture.fill_bank));
    check_monitor(dut.u_scheduler.issue_active == '0 && dut.lane_advance == '0 && !dut.u_scheduler.block_open &&
                  !dut.u_scheduler.need_flush,
                  $sformatf("scheduler frames after the reset: issue %b, lane advance %b, block open %b, flush owed %b",
                            dut.u_scheduler.issue_active, dut.lane_advance, dut.u_scheduler.block_open,
                            dut.u_scheduler.need_flush));
    check_monitor(dut.u_scheduler.next_block == 16'd0,
                  $sformatf("next block number after the reset: %0d", dut.u_scheduler.next_block));

    // Store
    check_monitor(dut.u_store.lane_valid == '0, $sformatf("store lane_valid after the reset: %b", dut.u_store.lane_valid));
    check_monitor({dut.u_store.g_column[0].g_bank[0].macro_ce, dut.u_store.g_column[0].g_bank[1].macro_ce,
                   dut.u_store.g_column[1].g_bank[0].macro_ce, dut.u_store.g_column[1].g_bank[1].macro_ce,
                   dut.u_store.g_column[2].g_bank[0].macro_ce, dut.u_store.g_column[2].g_bank[1].macro_ce,
                   dut.u_store.g_column[3].g_bank[0].macro_ce, dut.u_store.g_column[3].g_bank[1].macro_ce} == 8'd0,
                  "store macro enables after the reset: a macro is selected");

    // Fit
    check_monitor(dut.u_fit.record_valid == '0 && dut.u_fit.diff_valid == '0 && dut.u_fit.done == '0 &&
                  dut.u_fit.form_valid == '0,
                  $sformatf("fit pipeline after the reset: records %b, differences %b, done %b, forming %b",
                            dut.u_fit.record_valid, dut.u_fit.diff_valid, dut.u_fit.done, dut.u_fit.form_valid));
  endfunction

  // Lane state, gathered so that one loop judges both lanes
  logic [1:0] lane_front_end;
  logic [1:0] lane_back_end;
  logic [1:0] lane_tag_waiting;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_state
    assign lane_front_end[lane] = dut.u_engine.g_lane[lane].u_lane.advance || dut.u_engine.g_lane[lane].u_lane.derotated_valid ||
                                  (|dut.u_engine.g_lane[lane].u_lane.stage_valid) ||
                                  dut.u_engine.g_lane[lane].u_lane.first_twiddle_active ||
                                  dut.u_engine.g_lane[lane].u_lane.second_twiddle_active;
    assign lane_back_end[lane] = dut.u_engine.g_lane[lane].u_lane.magnitude_active || dut.u_engine.g_lane[lane].u_lane.search_active ||
                                 dut.u_engine.g_lane[lane].u_lane.divider_active || dut.u_engine.g_lane[lane].u_lane.out_valid;
    assign lane_tag_waiting[lane] = dut.u_engine.g_lane[lane].u_lane.write_slot != dut.u_engine.g_lane[lane].u_lane.read_slot;
  end

  // Every probe judges at the falling edge, when the edge before has settled and the next one's inputs are set
  always @(negedge core_clk) begin
    longint drain;

    // Pulses of the edge just taken
    if (gates_judged) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_must_run[gate]) begin
          gate_run_checks[gate]++;
          check_monitor(gate_pulses[gate] == 1,
                        $sformatf("%s clock stopped while it had work or its reset was asserted: %0d pulses at edge %0d",
                                  gate_name[gate], gate_pulses[gate], core_edges));
        end
        if (gate_must_stop[gate]) begin
          gate_stop_checks[gate]++;
          check_monitor(gate_pulses[gate] == 0,
                        $sformatf("%s clock ran while the unit was idle: edge %0d, %0d edges after its last work",
                                  gate_name[gate], core_edges, core_edges - gate_last_work[gate]));
        end
        drain = core_edges - gate_last_work[gate];
        if (gate_pulses[gate] > 0 && !gate_must_run[gate] && drain > gate_drain_seen[gate])
          gate_drain_seen[gate] = drain;
      end
    end

    // State left by an edge that applied the reset
    if (reset_applied) begin
      check_reset_state();
      for (int lane = 0; lane < 2; lane++) begin
        check_monitor(!lane_front_end[lane], $sformatf("lane %0d front end after the reset: a stage holds valid data", lane));
        check_monitor(!lane_back_end[lane], $sformatf("lane %0d back end after the reset: magnitude, peak, divider or record busy", lane));
        check_monitor(!lane_tag_waiting[lane], $sformatf("lane %0d tag buffer after the reset: a tag waits", lane));
      end
    end

    // The domain reset that the next edge applies, from edge 5 of the power-up reset on
    reset_level = dut.core_rst;
    if (core_edges >= 4) begin
      reset_window_checks++;
      check_monitor(reset_level == reset_expected(core_edges + 1),
                    $sformatf("core domain reset %b for edge %0d: core_rst_n fell after edge %0d and rose after edge %0d",
                              reset_level, core_edges + 1, core_fall_edge, core_rise_edge));
    end
    reset_applied = core_edges >= 4 && reset_level;

    // What the next edge must do
    for (int gate = 0; gate < GATES; gate++) begin
      gate_pulses[gate] = 0;
      gate_must_run[gate] = reset_level || gate_work(gate);
      if (gate_must_run[gate])
        gate_last_work[gate] = core_edges + 1;
      gate_must_stop[gate] = core_edges + 1 - gate_last_work[gate] > gate_drain[gate];
    end
    gates_judged = core_edges >= 5;
  end

  function automatic void probes_finish();
    string counts;
    counts = "";
    for (int gate = 0; gate < GATES; gate++) begin
      counts = {counts, $sformatf(" %s %0d/%0d (%0d)", gate_name[gate], gate_run_checks[gate], gate_stop_checks[gate],
                                  gate_drain_seen[gate])};
      if (gate_run_checks[gate] == 0 || gate_stop_checks[gate] == 0)
        fail($sformatf("gate probe: the %s clock was never seen both running and idle", gate_name[gate]));
    end
    $display("clock gates, checks running/stopped (longest drain seen):%s", counts);
    $display("core reset state: %0d edges checked, %0d domain reset checks, %0d resets of 20 to 20.5 ns",
             reset_state_checks, reset_window_checks, minimum_resets);
    if (reset_state_checks == 0)
      fail("gate probe: no edge with the core reset applied was checked");
  endfunction

`else

  function automatic void probes_finish();
    $display("clock gate and core reset state probes not built: this build does not define PAB_RTL_PROBES");
  endfunction

`endif
