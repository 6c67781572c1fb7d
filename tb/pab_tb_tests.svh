// Test sequences

  longint core_rise_pclk = 0;

  always @(posedge core_rst_n)
    core_rise_pclk = pclk_edges;

  // Common steps

  // An access set up in the first pclk cycle after presetn rises waits for the bridge to leave
  // reset and completes normally. An ID read shows whether it was performed. After a failure one
  // more try is made so that the checks after it still test something.
  task automatic first_access_after_apb_reset(string what);
    apb_result_t r;
    settle();
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, r);
    check(!r.aborted && !r.err && r.rdata == ID_VALUE,
          $sformatf("%s: ID read set up in the first pclk cycle after presetn rose ended with pslverr %b and data %h", what, r.err, r.rdata));
    check(r.start_pclk == presetn_rise_pclk + 1, $sformatf("bench: the first access after presetn started at pclk edge %0d after the rise",
                                                             r.start_pclk - presetn_rise_pclk));
    if (r.err || r.aborted || r.rdata != ID_VALUE) begin
      apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, r);
      check(!r.aborted && !r.err && r.rdata == ID_VALUE,
            $sformatf("%s: the second ID read after presetn ended with pslverr %b and data %h", what, r.err, r.rdata));
    end
  endtask

  // An access that starts before the bridge sees the core out of reset may end with pslverr and
  // zero read data; one that starts eight pclk cycles after core_rst_n rises must complete.
  task automatic read_after_core_reset(logic [12:0] addr, output logic [31:0] data, input string what);
    apb_result_t r;
    int          tries;
    tries = 0;
    forever begin
      apb_access(1'b0, addr, 32'h0, 4'h0, r);
      tries++;
      check(!r.aborted, $sformatf("%s: read of %h after the core reset did not end", what, addr));
      if (!r.err || r.aborted || tries > 8)
        break;
      check(r.rdata == 32'h0, $sformatf("%s: read data %h with pslverr after the core reset, expected 0", what, r.rdata));
      check(r.start_pclk < core_rise_pclk + 8,
            $sformatf("%s: read starting %0d pclk cycles after core_rst_n rose ended with pslverr", what, r.start_pclk - core_rise_pclk));
    end
    check(!r.err, $sformatf("%s: no read of %h completed after the core reset", what, addr));
    data = r.rdata;
  endtask

  // The first access starts in the first pclk cycle after the core leaves reset at edge 4
  task automatic first_access_after_core_reset(string what);
    logic [31:0] data;
    settle();
    while (core_edges < core_rise_edge + 4)
      @(posedge core_clk);
    read_after_core_reset(ADDR_ID, data, what);
    check(data == ID_VALUE, $sformatf("%s: ID read %h after the core reset", what, data));
  endtask

  task automatic start_up();
    lock_status = 16'($urandom);
    #(25.0 + real'($urandom_range(900, 0)) / 100.0);
    drive_core_reset(1'b1);
    #(real'($urandom_range(500, 0)) / 100.0);
    drive_apb_reset(1'b1);
    wait_pclk(8);
    first_access_after_core_reset("start-up");
  endtask

  task automatic wait_beat_offered(int id, int index, string what);
    longint limit;
    limit = core_edges + 20000;
    do begin
      @(posedge core_clk);
      settle();
    end while (!(offered_valid && offered.send_id == id && offered.index >= index) && core_edges < limit);
    check(core_edges < limit, $sformatf("%s: beat %0d was never offered", what, index));
  endtask

  // Assert core_rst_n at a random point of the cycle, or 1 ps before an edge that transfers a beat
  task automatic place_core_reset(int phase, real low_ns);
    if (phase == PHASE_BEFORE_EDGE) begin
      while (!(pilot_valid && pilot_ready)) begin
        @(posedge core_clk);
        settle();
      end
      #(next_core_edge() - $realtime - 0.001);
    end else begin
      #(real'($urandom_range(870, 10)) / 1000.0 * core_period_ns);
    end
    $display("core_rst_n falls at %0.3f ns, %0.3f ns before a core_clk edge, pilot_valid %b pilot_ready %b, for %0.2f ns",
             $realtime, next_core_edge() - $realtime, pilot_valid, pilot_ready, low_ns);
    core_reset_pulse(low_ns);
  endtask

  function automatic real reset_length();
    return 20.0 + real'($urandom_range(2000, 0)) / 100.0;
  endfunction

  function automatic int pilot_wait_bound();
    return pilot_idle_wait_max + int'($ceil(real'(SLOT_CYCLES) * core_period_ns / 10.0)) + 1;
  endfunction

  // workload: back-to-back blocks with set 0, the throughput figure and the power activity

  task automatic test_workload();
    longint interval;
    longint interval_max;
    int     id;
    min_checks = 200;
    start_up();
    load_pilot_set(0);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL before traffic");

    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int b = 0; b < 12; b++)
      id = send_block(b, 0);
    wait_results_done("workload");
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    // The first interval is left out as the engine starts from idle
    interval_max = 0;
    for (int i = 2; i < result_edges.size(); i++) begin
      interval = result_edges[i] - result_edges[i - 1];
      if (interval > interval_max)
        interval_max = interval;
    end
    if (result_edges.size() > 1)
      $display("first result interval %0d cycles", result_edges[1] - result_edges[0]);
    $display("FIGURE block_interval_cycles %0d", interval_max);
    check(result_edges.size() == 12, $sformatf("workload: %0d result beats for 12 blocks", result_edges.size()));
    check(interval_max <= INTERVAL_LIMIT && interval_max > 0,
          $sformatf("workload: steady-state result interval %0d cycles, limit %0d", interval_max, INTERVAL_LIMIT));

    expect_read(ADDR_BLOCKS, 32'd12, 32'hFFFF_FFFF, "BLOCKS after the workload");
    expect_result_registers("workload");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after the workload");
    expect_loss_counts("workload");
    check_block_records(11, 11, 4, "workload records of block 11");
    check_block_records(4, 0, 2, "workload records of block 4");
  endtask

  // latency: one block per 2048 cycles, each finding the engine idle

  task automatic test_latency();
    int     id;
    longint first_edge;
    min_checks = 60;
    start_up();
    load_pilot_set(0);
    reg_write(ADDR_CTRL, 32'h2, 4'hF, 1'b0, "CTRL.irq_enable");
    watch_ready = 1'b1;

    for (int i = 0; i < 4; i++) begin
      first_edge = core_edges;
      id = send_block(12 + i, 0);
      wait_send_accepted(id, "latency block");
      wait_core(30);
      expect_status(1'b0, 1'b1, 1'b1, "STATUS while the engine runs");

      // RESULTn keep the last beat while the fit takes the next block's records
      wait_core(200);
      expect_result_registers("RESULT while the next block runs");
      wait_send_result(id, "latency block");
      wait_core(8);
      check(irq, "irq is low after a result beat with CTRL.irq_enable set");
      reg_write(ADDR_STATUS, 32'h1, 4'h1, 1'b0, "STATUS.result clear");
      wait_core(8);
      check(!irq, "irq is still high after STATUS.result was cleared");
      while (core_edges < first_edge + 2048)
        @(posedge core_clk);
    end
    wait_results_done("latency");
    watch_ready = 1'b0;

    // Every block here is followed by a flush frame, which must leave the last pair's records alone
    for (int n = 0; n < 4; n++)
      check_block_records(n, (n + 15) % 16, 1, "records of the pair before a flush frame");

    check(ready_low_cycles == 0, $sformatf("pilot_ready was low for %0d cycles with one block per 2048 cycles", ready_low_cycles));
    expect_status(1'b0, 1'b0, 1'b1, "STATUS when idle");
    expect_read(ADDR_BLOCKS, 32'd4, 32'hFFFF_FFFF, "BLOCKS after the latency run");
    $display("FIGURE result_latency_cycles %0d", latency_max);
    check(latency_blocks == 4, $sformatf("latency: %0d of 4 blocks found the engine idle", latency_blocks));
    check(latency_max >= 0 && latency_max <= LATENCY_LIMIT,
          $sformatf("latency: %0d cycles from the last beat to the result, limit %0d", latency_max, LATENCY_LIMIT));
  endtask

  // core_reset: the core reset alone, placed in the stream, between blocks and near a result

  task automatic reset_in_block(int interrupted, int following, int stream, int beat, int phase);
    int    id_a;
    int    id_b;
    string what;
    what = $sformatf("core reset at stream %0d beat %0d%s", stream, beat, pick(phase == PHASE_BEFORE_EDGE, " just before an edge", ""));
    id_a = send_block(interrupted, 1);
    id_b = send_block(following, 1, EDIT_NONE, 0, 16);
    wait_beat_offered(id_a, 8 * stream + beat, what);
    place_core_reset(phase, reset_length());
    first_access_after_core_reset(what);
    wait_results_done(what);
    check(send_result_edge.exists(id_b), $sformatf("%s: the block after the reset sent no result", what));
    expect_read(ADDR_BLOCKS, 32'(results_since_reset), 32'hFFFF_FFFF, {what, ": BLOCKS"});
    expect_loss_counts(what);
    expect_status(1'b0, 1'b0, 1'b1, what);
  endtask

  // The next block's first beat waits on the link through the reset and must be kept
  task automatic reset_between_blocks(int first, int second);
    int    id_a;
    int    id_b;
    string what;
    what = "core reset between blocks";
    id_a = send_block(first, 0);
    id_b = send_block(second, 0, EDIT_NONE, 0, 12);
    wait_send_accepted(id_a, what);
    random_core_phase();
    core_reset_pulse(reset_length());
    first_access_after_core_reset(what);
    wait_results_done(what);
    check(send_result_number.exists(id_b) && send_result_number[id_b] == 0,
          $sformatf("%s: the block waiting on the link was not kept as block 0", what));
    check(!send_result_edge.exists(id_a) || send_result_edge[id_a] < core_rise_edge,
          $sformatf("%s: the block completed before the reset sent its result after it", what));
    expect_loss_counts(what);
  endtask

  // Both lanes hold data of the lost blocks when the reset comes
  task automatic reset_engine_busy(int first, int second, int third);
    int    id_a;
    int    id_b;
    int    id_c;
    string what;
    what = "core reset with the engine busy";
    id_a = send_block(first, 0);
    id_b = send_block(second, 0);
    wait_send_accepted(id_b, what);
    wait_core($urandom_range(600, 300));
    random_core_phase();
    core_reset_pulse(reset_length());
    first_access_after_core_reset(what);
    id_c = send_block(third, 1);
    wait_results_done(what);
    check(send_result_number.exists(id_c) && send_result_number[id_c] == 0,
          $sformatf("%s: the block after the reset did not come out as block 0", what));
    expect_loss_counts(what);
  endtask

  // The reset is asserted within a few cycles of a result beat
  task automatic reset_near_result(int first, int second, int third);
    int     id_a;
    int     id_b;
    int     id_c;
    longint target;
    string  what;
    what = "core reset near a result beat";
    id_a = send_block(first, 0);
    id_b = send_block(second, 0);
    wait_send_result(id_a, what);
    target = send_result_edge[id_a] + ISSUE_CYCLES - 4;
    while (core_edges < target)
      @(posedge core_clk);
    #(real'($urandom_range(3000, 0)) / 1000.0 * core_period_ns);
    core_reset_pulse(reset_length());
    first_access_after_core_reset(what);
    id_c = send_block(third, 1);
    wait_results_done(what);
    check(send_result_edge.exists(id_c), $sformatf("%s: the block after the reset sent no result", what));
    expect_loss_counts(what);
  endtask

  // Accesses during a long core reset end with pslverr, zero data and no effect
  task automatic reset_with_apb_traffic();
    string what;
    what = "APB during a core reset";
    random_core_phase();
    drive_core_reset(1'b0);
    #40.0;
    expect_error_read_zero(ADDR_ID, what);
    reg_write(ADDR_CTRL, 32'h33, 4'hF, 1'b1, what);
    expect_error_read_zero(ADDR_LOSS, what);
    expect_error_read_zero(pilot_addr(3, 0), what);
    #(real'($urandom_range(1000, 0)) / 100.0);
    drive_core_reset(1'b1);
    first_access_after_core_reset(what);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL written during the reset"});
  endtask

  task automatic broken_block(int broken, int following, int edit, int index, string what);
    int id_a;
    int id_b;
    id_a = send_block(broken, 1, edit, index);
    id_b = send_block(following, 1);
    wait_results_done(what);
    check(!send_result_edge.exists(id_a), $sformatf("%s: the broken block sent a result", what));
    check(send_result_edge.exists(id_b), $sformatf("%s: the block after the broken one sent no result", what));
    check(last_result[119], $sformatf("%s: the next result beat does not carry the loss flag", what));
    expect_loss_counts(what);
    expect_status(1'b0, 1'b0, 1'b1, what);
  endtask

  // A block that loses its tail costs itself alone, as the next block's first beat ends it and starts that block
  task automatic cut_block(int cut, int first, int second, int third);
    logic [31:0] loss_start;
    logic [31:0] loss_end;
    int          id_a;
    int          id_b;
    int          id_c;
    string       what;
    what = $sformatf("block cut after %0d beats", cut);
    reg_read(ADDR_LOSS, loss_start, what);
    id_a = send_block(first, 0, EDIT_CUT, cut);
    id_b = send_block(second, 0);
    id_c = send_block(third, 0);
    wait_results_done(what);
    check(!send_result_edge.exists(id_a), $sformatf("%s: the cut block sent a result", what));
    check(send_result_edge.exists(id_b), $sformatf("%s: the first whole block after it sent no result", what));
    check(send_result_edge.exists(id_c), $sformatf("%s: the second whole block after it sent no result", what));
    reg_read(ADDR_LOSS, loss_end, what);
    check(loss_end[15:0] == loss_start[15:0] + 16'd1 && loss_end[31:16] == loss_start[31:16],
          $sformatf("%s: LOSS went from %0d blocks and %0d beats to %0d and %0d, expected one block more and no beat",
                    what, loss_start[15:0], loss_start[31:16], loss_end[15:0], loss_end[31:16]));
    expect_loss_counts(what);
  endtask

  // Cuts inside streams 1 to 30: the interface's example, both ends and four drawn with a fixed seed
  task automatic cut_blocks();
    logic [31:0] draw;
    int          cuts[$];
    cuts = '{45, 9, 247};
    draw = 32'd2024;
    repeat (4) begin
      draw = draw * 32'd1664525 + 32'd1013904223;
      cuts.push_back(9 + int'(draw[31:16] % 16'd239));
    end
    foreach (cuts[i])
      cut_block(cuts[i], i % 16, (i + 1) % 16, (i + 2) % 16);
  endtask

  task automatic test_core_reset();
    min_checks = 250;
    start_up();
    load_pilot_set(0);
    reset_in_block(0, 1, 7, 4, PHASE_RANDOM);
    reset_in_block(2, 3, 12, 7, PHASE_RANDOM);
    reset_in_block(4, 5, 20, 1, PHASE_BEFORE_EDGE);
    reset_in_block(6, 7, 31, 7, PHASE_RANDOM);
    reset_in_block(8, 9, 0, 0, PHASE_BEFORE_EDGE);
    reset_in_block(10, 11, 3, 5, PHASE_BEFORE_EDGE);
    reset_between_blocks(12, 13);
    reset_engine_busy(14, 15, 0);
    reset_near_result(1, 2, 3);
    reset_with_apb_traffic();
    broken_block(4, 5, EDIT_LOSE, 9 * 8 + 3, "lost beat");
    broken_block(6, 7, EDIT_NINTH, 17 * 8 + 7, "ninth beat");
    broken_block(8, 9, EDIT_NINTH, 5, "ninth tag 0 beat");
    cut_blocks();
    reg_write(ADDR_STATUS, 32'h2, 4'hF, 1'b0, "STATUS.loss clear");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS.loss cleared");
    expect_loss_counts("LOSS after STATUS.loss was cleared");
    check(core_resets == 11, $sformatf("core_reset: %0d core resets ran, 11 planned", core_resets));
  endtask

  // apb_reset: presetn alone, in traffic and in every cycle of a transfer

  task automatic pulse_apb_reset_idle(string what);
    #(real'($urandom_range(1000, 0)) / 100.0);
    apb_reset_pulse(20.0 + real'($urandom_range(200, 0)) / 100.0);
    first_access_after_apb_reset(what);
  endtask

  task automatic apb_reset_clean_effects();
    string what;
    what = "presetn clears the pilot holding register";
    reg_write(pilot_addr(100, 0), 32'hA5A5_0F0F, 4'hF, 1'b0, what);
    pulse_apb_reset_idle(what);
    reg_write(pilot_addr(100, 1), 32'h1234_5678, 4'hF, 1'b0, what);
    expect_read(pilot_addr(100, 0), 32'h0, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(100, 1), 32'h1234_5678, 32'hFFFF_FFFF, what);

    what = "presetn clears the kept read half";
    reg_write(pilot_addr(101, 0), 32'h0BAD_CAFE, 4'hF, 1'b0, what);
    reg_write(pilot_addr(101, 1), 32'h600D_F00D, 4'hF, 1'b0, what);
    expect_read(pilot_addr(101, 0), 32'h0BAD_CAFE, 32'hFFFF_FFFF, what);
    pulse_apb_reset_idle(what);
    expect_read(pilot_addr(101, 1), 32'h0, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(101, 0), 32'h0BAD_CAFE, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(101, 1), 32'h600D_F00D, 32'hFFFF_FFFF, what);
  endtask

  task automatic apb_reset_mid_traffic();
    int          id;
    logic [31:0] data;
    apb_result_t r;
    string       what;
    what = "presetn in traffic";
    id = send_block(3, 1);
    id = send_block(4, 1);
    id = send_block(5, 1);
    wait_core($urandom_range(700, 300));
    #(real'($urandom_range(1000, 0)) / 100.0);
    apb_reset_pulse(20.0);
    first_access_after_apb_reset(what);
    reg_read(ADDR_BLOCKS, data, what);
    check(data == 32'(results_since_reset) || data + 1 == 32'(results_since_reset),
          $sformatf("%s: BLOCKS %0d, %0d results seen", what, data, results_since_reset));

    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, r);
      begin
        @(posedge psel);
        wait_pclk($urandom_range(4, 1));
        #(real'($urandom_range(900, 50)) / 100.0);
        apb_reset_pulse(20.0);
      end
    join
    first_access_after_apb_reset({what, ", presetn during a read"});
    wait_results_done(what);
    expect_read(ADDR_BLOCKS, 32'd3, 32'hFFFF_FFFF, {what, ": BLOCKS"});
    expect_loss_counts(what);
  endtask

  // presetn at each pclk cycle of a transfer, from its setup phase to past its end
  task automatic apb_reset_sweep(bit write);
    apb_result_t r;
    logic [31:0] data;
    int          length;
    logic [7:0]  previous;
    logic [7:0]  value;
    logic [7:0]  after;
    logic [63:0] word;
    int          waited;
    string       what;

    word = {$urandom, $urandom};
    write_pilot_word(102, word, "presetn sweep", waited);
    if (write)
      apb_access(1'b1, ADDR_CTRL, 32'h20, 4'hF, r);
    else
      apb_access(1'b0, pilot_addr(102, 0), 32'h0, 4'h0, r);
    length = r.waited + 2;

    for (int c = 0; c <= length + 5; c++) begin
      what = $sformatf("presetn in pclk cycle %0d of a %s", c, pick(write, "CTRL write", "pilot read"));
      sync_ctrl_model(what);
      previous = ctrl_model;
      value = 8'(((c % 3) + 1) << 4) | 8'((c % 2) << 1);
      if (value == previous)
        value = value ^ 8'h10;
      fork
        begin
          if (write)
            apb_access(1'b1, ADDR_CTRL, 32'(value), 4'hF, r);
          else
            apb_access(1'b0, pilot_addr(102, 0), 32'h0, 4'h0, r);
        end
        begin
          @(posedge psel);
          wait_pclk(c);
          #(real'($urandom_range(950, 50)) / 100.0);
          apb_reset_pulse(20.0 + real'($urandom_range(200, 0)) / 100.0);
        end
      join

      // First access in the first cycle after the reset ends
      first_access_after_apb_reset(what);
      reg_read(ADDR_CTRL, data, what);
      after = data[7:0];
      if (write) begin
        check(after == previous || after == value,
              $sformatf("%s: CTRL %h is neither the old %h nor the written %h", what, after, previous, value));
        check(r.aborted || r.err || after == value, $sformatf("%s: a completed write was lost, CTRL %h", what, after));
      end else begin
        check(after == previous, $sformatf("%s: CTRL read %h after presetn, expected %h", what, after, previous));
        check(r.aborted || r.err || r.rdata == word[31:0],
              $sformatf("%s: the read completed with %h, expected %h", what, r.rdata, word[31:0]));
      end
      ctrl_model = after;
      ctrl_known = 1'b1;

      // No replay of the interrupted access
      value = 8'h22 ^ 8'(c << 4) & 8'h32;
      reg_write(ADDR_CTRL, 32'(value), 4'hF, 1'b0, what);
      expect_read(ADDR_CTRL, 32'(value), 32'hFFFF_FFFF, what);
      expect_read(pilot_addr(102, 0), word[31:0], 32'hFFFF_FFFF, what);
      wait_pclk(30);
      expect_read(ADDR_CTRL, 32'(value), 32'hFFFF_FFFF, {what, ": later"});
      expect_read(pilot_addr(102, 1), word[63:32], 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic test_apb_reset();
    min_checks = 250;
    start_up();
    load_pilot_set(0);
    apb_reset_clean_effects();
    apb_reset_mid_traffic();
    apb_reset_sweep(1'b1);
    apb_reset_sweep(1'b0);
  endtask

  // both_resets: both resets at 20 ns from random points of traffic and of a transfer

  task automatic both_resets_once(int iteration);
    apb_result_t r;
    logic [31:0] data;
    logic [7:0]  value;
    int          id;
    string       what;
    what = $sformatf("both resets, round %0d", iteration);
    id = send_block($urandom_range(15, 0), 1);
    id = send_block($urandom_range(15, 0), 1);
    wait_core($urandom_range(700, 50));
    value = 8'($urandom) & 8'h32;
    fork
      begin
        case (iteration % 3)
          0:       apb_access(1'b1, ADDR_CTRL, 32'(value), 4'hF, r);
          1:       apb_access(1'b0, ADDR_LOSS, 32'h0, 4'h0, r);
          default: apb_access(1'b0, pilot_addr(7, 0), 32'h0, 4'h0, r);
        endcase
      end
      begin
        @(posedge psel);
        wait_pclk($urandom_range(8, 0));
        fork
          begin
            #(real'($urandom_range(1500, 0)) / 100.0);
            core_reset_pulse(20.0);
          end
          begin
            #(real'($urandom_range(1500, 0)) / 100.0);
            apb_reset_pulse(20.0);
          end
        join
      end
    join
    check(!r.err || r.rdata == 32'h0, $sformatf("%s: read data %h with pslverr", what, r.rdata));

    // First access in the first cycle after both resets rise
    read_after_core_reset(ADDR_ID, data, what);
    check(data == ID_VALUE, $sformatf("%s: ID read %h in the first access after both resets", what, data));
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after the core reset"});

    value = 8'($urandom) & 8'h32 | 8'h10;
    reg_write(ADDR_CTRL, 32'(value), 4'hF, 1'b0, what);
    expect_read(ADDR_CTRL, 32'(value), 32'hFFFF_FFFF, what);
    wait_pclk(30);
    expect_read(ADDR_CTRL, 32'(value), 32'hFFFF_FFFF, {what, ": later"});

    id = send_block($urandom_range(15, 0), 1);
    wait_results_done(what);
    check(send_result_edge.exists(id), $sformatf("%s: the block after the resets sent no result", what));
    expect_loss_counts(what);
    expect_read(ADDR_BLOCKS, 32'(results_since_reset), 32'hFFFF_FFFF, {what, ": BLOCKS"});
  endtask

  task automatic test_both_resets();
    min_checks = 60;
    start_up();
    load_pilot_set(0);
    for (int i = 0; i < 4; i++)
      both_resets_once(i);
  endtask

  // core_reset_apb: the core reset in each pclk cycle of a transfer, then at fine steps through one

  localparam int TRANSFER_CTRL_WRITE  = 0;
  localparam int TRANSFER_ID_READ     = 1;
  localparam int TRANSFER_PILOT_WRITE = 2;

  task automatic core_reset_in_transfer(int kind, int cycle);
    apb_result_t r;
    logic [63:0] previous;
    logic [63:0] value;
    logic [63:0] after;
    logic [31:0] data;
    int          waited;
    string       what;
    what = $sformatf("core reset in pclk cycle %0d of a %s", cycle,
                     pick(kind == TRANSFER_CTRL_WRITE, "CTRL write", pick(kind == TRANSFER_ID_READ, "ID read", "pilot high-half write")));
    reg_write(ADDR_CTRL, 32'h30, 4'hF, 1'b0, what);
    previous = pilot_model[110];
    value = {$urandom, $urandom};
    if (kind == TRANSFER_PILOT_WRITE)
      reg_write(pilot_addr(110, 0), value[31:0], 4'hF, 1'b0, what);

    fork
      begin
        case (kind)
          TRANSFER_CTRL_WRITE: apb_access(1'b1, ADDR_CTRL, 32'h12, 4'hF, r);
          TRANSFER_ID_READ:    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, r);
          default:             apb_access(1'b1, pilot_addr(110, 1), value[63:32], 4'hF, r);
        endcase
      end
      begin
        @(posedge psel);
        wait_pclk(cycle);
        #(real'($urandom_range(950, 50)) / 100.0);
        core_reset_pulse(20.0 + real'($urandom_range(300, 0)) / 100.0);
      end
    join
    check(!r.aborted, $sformatf("%s: the access did not end", what));
    if (kind == TRANSFER_ID_READ)
      check(r.err ? r.rdata == 32'h0 : r.rdata == ID_VALUE,
            $sformatf("%s: read %h with pslverr %b", what, r.rdata, r.err));

    first_access_after_core_reset(what);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after the reset"});
    if (kind == TRANSFER_PILOT_WRITE) begin
      read_pilot_word(110, after, waited, what);
      check(after == previous || after == value,
            $sformatf("%s: pilot word %h is neither the old %h nor the written %h", what, after, previous, value));
      check(r.err || after == value, $sformatf("%s: a write that completed without pslverr was lost", what));
      check(!r.err || after == previous, $sformatf("%s: a write that ended with pslverr changed the word", what));
      pilot_write_model(110, after);
    end
  endtask

  // The core reset at fine steps through a transfer, so that it takes effect in each core_clk cycle between the
  // core performing the access and the bridge seeing the acknowledge, at many phases of core_clk against pclk.
  // The step is not a divisor of either clock period.
  localparam real PHASE_STEP_NS = 0.3;

  realtime irq_rise_time = 0.0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  // A pilot write's effect outlives the reset, so the word read back shows whether the core performed it
  task automatic reset_phase_pilot(real offset, inout int refused, inout int completed);
    apb_result_t r;
    logic [63:0] previous;
    logic [63:0] value;
    logic [63:0] after;
    int          waited;
    string       what;
    what = $sformatf("core reset %0.2f ns into a pilot high-half write", offset);
    previous = pilot_model[110];
    value = {$urandom, $urandom};
    reg_write(pilot_addr(110, 0), value[31:0], 4'hF, 1'b0, what);
    fork
      apb_access(1'b1, pilot_addr(110, 1), value[63:32], 4'hF, r);
      begin
        @(posedge psel);
        #(offset);
        core_reset_pulse(20.0);
      end
    join
    check(!r.aborted, $sformatf("%s: the access did not end", what));

    first_access_after_core_reset(what);
    read_pilot_word(110, after, waited, what);
    check(!r.err || after == previous,
          $sformatf("%s: the write ended with pslverr, but pilot word 110 changed from %h to %h", what, previous, after));
    check(r.err || after == value,
          $sformatf("%s: the write completed normally, but pilot word 110 holds %h, written %h", what, after, value));
    pilot_write_model(110, after);
    if (core_fall_edge < r.end_edge) begin
      if (r.err)
        refused++;
      else
        completed++;
    end
  endtask

  // The reset clears CTRL, so irq shows whether the core performed the write: with STATUS.result set, irq rises
  // one cycle after the write sets irq_enable, and falls with the reset.
  task automatic reset_phase_ctrl(real offset, int content, inout int performed);
    apb_result_t r;
    realtime     setup_time;
    bit          seen;
    int          id;
    string       what;
    what = $sformatf("core reset %0.2f ns into a CTRL write that sets irq_enable", offset);
    id = send_block(content, 0);
    wait_results_done(what);
    check(status_result_model && !irq, $sformatf("bench: %s: STATUS.result clear or irq high before the write", what));
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h2, 4'hF, r);
      begin
        @(posedge psel);
        setup_time = $realtime;
        #(offset);
        core_reset_pulse(20.0);
      end
    join
    check(!r.aborted, $sformatf("%s: the access did not end", what));
    seen = irq_rise_time > setup_time;
    check(!seen || !r.err, $sformatf("%s: the write ended with pslverr, but irq rose %0.2f ns after its setup edge",
                                      what, irq_rise_time - setup_time));
    if (seen && core_fall_edge < r.end_edge)
      performed++;

    first_access_after_core_reset(what);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after the reset"});
    ctrl_model = 8'h00;
    ctrl_known = 1'b1;
  endtask

  // Pilot writes over a whole transfer. CTRL writes, which need a result beat each, from 6 ns before to 4 ns after
  // the time at which irq rises in an undisturbed write, since the reset takes effect about 4.5 ns after it falls.
  task automatic reset_phase_sweep();
    apb_result_t r;
    realtime     setup_time;
    real         write_ns;
    real         irq_ns;
    int          refused;
    int          completed;
    int          performed;
    int          id;
    int          content;
    string       what;
    what = "core reset phase sweep";

    reg_write(pilot_addr(110, 0), $urandom, 4'hF, 1'b0, what);
    apb_access(1'b1, pilot_addr(110, 1), $urandom, 4'hF, r);
    write_ns = 10.0 * real'(r.waited + 2);
    refused = 0;
    completed = 0;
    for (real offset = 0.0; offset <= write_ns; offset += PHASE_STEP_NS)
      reset_phase_pilot(offset, refused, completed);
    $display("%s: %0d pilot writes met by the reset ended with pslverr, %0d completed", what, refused, completed);
    check(refused > 0 && completed > 0, $sformatf("%s: the pilot writes met by the reset did not end both ways", what));

    content_check = 1'b0;
    id = send_block(0, 0);
    wait_results_done(what);
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h2, 4'hF, r);
      begin
        @(posedge psel);
        setup_time = $realtime;
      end
    join
    wait_core(4);
    irq_ns = irq_rise_time - setup_time;
    check(irq && irq_ns > 0.0 && irq_ns < 10.0 * real'(r.waited + 2),
          $sformatf("%s: irq did not rise within a CTRL write that set irq_enable", what));
    reg_write(ADDR_CTRL, 32'h0, 4'hF, 1'b0, what);
    performed = 0;
    content = 1;
    for (real offset = irq_ns - 6.0; offset <= irq_ns + 4.0; offset += PHASE_STEP_NS)
      reset_phase_ctrl(offset, (content++) % 16, performed);
    $display("%s: %0d CTRL writes that irq showed performed were met by the reset", what, performed);
    check(performed > 0, $sformatf("%s: no CTRL write that irq showed performed was met by the reset", what));
    content_check = 1'b1;
  endtask

  task automatic test_core_reset_apb();
    apb_result_t r;
    int          write_length;
    int          read_length;
    int          waited;
    min_checks = 300;
    start_up();
    write_pilot_word(110, {$urandom, $urandom}, "core reset sweep", waited);
    apb_access(1'b1, ADDR_CTRL, 32'h30, 4'hF, r);
    write_length = r.waited + 2;
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, r);
    read_length = r.waited + 2;
    for (int c = 0; c <= write_length + 4; c++)
      core_reset_in_transfer(TRANSFER_CTRL_WRITE, c);
    for (int c = 0; c <= read_length + 4; c++)
      core_reset_in_transfer(TRANSFER_ID_READ, c);
    for (int c = 0; c <= write_length + 4; c++)
      core_reset_in_transfer(TRANSFER_PILOT_WRITE, c);
    reset_with_apb_traffic();
    reset_phase_sweep();
  endtask

  // pilot_load: half-word writes, loading the unused set in traffic, the set switch

  task automatic pilot_half_words();
    logic [31:0] low;
    logic [31:0] high;
    string       what;

    what = "pilot word written low half first";
    reg_write(pilot_addr(69, 0), 32'h1111_0001, 4'hF, 1'b0, what);
    reg_write(pilot_addr(69, 1), 32'h1111_0002, 4'hF, 1'b0, what);
    expect_read(pilot_addr(69, 0), 32'h1111_0001, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(69, 1), 32'h1111_0002, 32'hFFFF_FFFF, what);

    what = "pilot word written high half first";
    reg_write(pilot_addr(70, 1), 32'h2222_0002, 4'hF, 1'b0, what);
    expect_read(pilot_addr(70, 0), 32'h1111_0001, 32'hFFFF_FFFF, {what, ": low half from the holding register"});
    expect_read(pilot_addr(70, 1), 32'h2222_0002, 32'hFFFF_FFFF, what);
    reg_write(pilot_addr(70, 0), 32'h2222_0003, 4'hF, 1'b0, what);
    expect_read(pilot_addr(70, 0), 32'h1111_0001, 32'hFFFF_FFFF, {what, ": a low-half write alone changes nothing"});
    reg_write(pilot_addr(70, 1), 32'h2222_0004, 4'hF, 1'b0, what);
    expect_read(pilot_addr(70, 0), 32'h2222_0003, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(70, 1), 32'h2222_0004, 32'hFFFF_FFFF, what);

    what = "pilot writes with partial pstrb";
    reg_write(pilot_addr(71, 0), 32'h3333_0001, 4'hF, 1'b0, what);
    reg_write(pilot_addr(71, 0), 32'h3333_0EEE, 4'b0011, 1'b1, what);
    reg_write(pilot_addr(71, 0), 32'h3333_0EEE, 4'b0000, 1'b1, what);
    reg_write(pilot_addr(71, 1), 32'h3333_0002, 4'hF, 1'b0, what);
    reg_write(pilot_addr(71, 1), 32'h3333_0FFF, 4'b1100, 1'b1, what);
    reg_write(pilot_addr(71, 1), 32'h3333_0FFF, 4'b0111, 1'b1, what);
    expect_read(pilot_addr(71, 0), 32'h3333_0001, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(71, 1), 32'h3333_0002, 32'hFFFF_FFFF, what);

    what = "kept half of a low-half read";
    expect_read(pilot_addr(69, 0), 32'h1111_0001, 32'hFFFF_FFFF, what);
    expect_read(pilot_addr(70, 1), 32'h1111_0002, 32'hFFFF_FFFF, {what, ": high-half read at another word"});
    expect_read(pilot_addr(71, 0), 32'h3333_0001, 32'hFFFF_FFFF, what);
    reg_write(pilot_addr(72, 0), 32'h4444_0001, 4'hF, 1'b0, what);
    reg_write(pilot_addr(72, 1), 32'h4444_0002, 4'hF, 1'b0, what);
    expect_read(pilot_addr(71, 1), 32'h3333_0002, 32'hFFFF_FFFF, {what, ": a write between the halves"});
  endtask

  task automatic test_pilot_load();
    int          ids[$];
    int          id;
    int          id_a;
    int          id_b;
    int          id_c;
    int          waited;
    int          wait_max;
    logic [63:0] word;
    apb_result_t r;
    bit          in_traffic;
    min_checks = 250;
    start_up();
    pilot_half_words();
    load_pilot_set(0);
    load_pilot_words(64, 64 + 47);
    $display("pilot access wait with the engine idle: at most %0d pclk cycles, bound in traffic %0d",
             pilot_idle_wait_max, pilot_wait_bound());

    // The last 16 words of set 1 go in while set 0 blocks run back to back
    for (int b = 0; b < 7; b++)
      ids.push_back(send_block(b, 0));
    wait_send_accepted(ids[0], "pilot load traffic");
    wait_core(20);
    wait_max = 0;
    for (int w = 112; w < 128; w++) begin
      write_pilot_word(w, pilot_words[w], "pilot load in traffic", waited);
      if (waited > wait_max)
        wait_max = waited;
    end
    for (int w = 112; w < 128; w += 3) begin
      read_pilot_word(w, word, waited, "pilot read in traffic");
      check(word == pilot_words[w], $sformatf("pilot word %0d read %h in traffic, expected %h", w, word, pilot_words[w]));
      if (waited > wait_max)
        wait_max = waited;
    end
    for (int w = 0; w < 64; w += 21) begin
      read_pilot_word(w, word, waited, "set 0 read in traffic");
      check(word == pilot_words[w], $sformatf("pilot word %0d read %h in traffic, expected %h", w, word, pilot_words[w]));
    end
    in_traffic = expect_queue.size() > 0 || !link_idle();
    check(in_traffic, "pilot_load: the traffic ended before the loading did, so the wait bound was not exercised");
    $display("FIGURE pilot_wait_pclk %0d", wait_max);
    check(wait_max <= pilot_wait_bound(),
          $sformatf("pilot access waited %0d pclk cycles in traffic, bound %0d", wait_max, pilot_wait_bound()));
    wait_results_done("pilot load traffic");

    // Block a runs with set 0 while block b waits full; CTRL changes in between
    id_a = send_block(5, 0);
    id_b = send_block(6, 0);
    wait_send_accepted(id_b, "set switch");
    apb_access(1'b1, ADDR_CTRL, 32'h1, 4'hF, r);
    check(!r.err && !r.aborted, "CTRL.pilot_set write failed");
    check(r.end_edge < send_done_edge[id_a] + ISSUE_CYCLES,
          "bench timing: the CTRL write ended after block a could have finished its issue");
    wait_send_result(id_a, "set switch");
    expect_status(1'b1, 1'b1, 1'b1, "STATUS while the block after the switch runs");
    id_c = send_block(7, 0);
    wait_results_done("set switch");
    check(send_result_number.exists(id_a) && hist_set[send_result_number[id_a]] == 0, "the running block did not keep set 0");
    check(send_result_number.exists(id_b) && hist_set[send_result_number[id_b]] == 1, "the block after the switch did not use set 1");
    check(send_result_number.exists(id_c) && hist_set[send_result_number[id_c]] == 1, "a later block did not use set 1");
    $display("%0d blocks may have started while CTRL.pilot_set changed", ambiguous_sets);
    expect_status(1'b1, 1'b0, 1'b1, "STATUS after the switch");
    check_block_records(send_result_number[id_b], 0, 2, "records with set 1");
  endtask

  // log: records, the kept half across a rewrite, reads racing the rewrite

  // Read records of block number while the fit rewrites them; anchor is the expected edge of
  // the block's result beat, about 8 cycles after its last record
  task automatic log_race_reads(int number, int old_content, int new_content, longint anchor,
                                inout int old_pairs, inout int new_pairs);
    longint      write_edge;
    longint      target;
    int          k;
    int          p;
    int          pair;
    logic [63:0] got;
    logic [63:0] old_record;
    logic [63:0] new_record;
    pair = 0;
    for (int position = 0; position < 16; position++) begin
      p = pair % 2;
      write_edge = anchor - 16 + 8 * p - 64 * (15 - position);
      if (write_edge < core_edges + 30)
        continue;
      k = (number + position) % 16;
      target = write_edge - 20 + $urandom_range(120, 0) - 60;
      while (core_edges < target)
        @(posedge core_clk);
      read_log_record(p, 16 * k + number % 16, got, "log race");
      old_record = expected_record(old_content, 0, 2 * k + p, number);
      new_record = expected_record(new_content, 0, 2 * k + p, number);
      if (got == old_record)
        old_pairs++;
      else if (got == new_record)
        new_pairs++;
      check(got == old_record || got == new_record,
            $sformatf("log race: entry %0d of log %s read\n      %s\n      neither old %s\n      nor new     %s",
                      16 * k + number % 16, pick(p != 0, "Y", "X"), record_fields(got), record_fields(old_record), record_fields(new_record)));
      pair++;
    end
  endtask

  task automatic test_log();
    int          id;
    int          id_first;
    int          id_second;
    int          k;
    longint      latency;
    logic [63:0] old_record;
    logic [63:0] new_record;
    int          old_pairs;
    int          new_pairs;
    min_checks = 250;
    start_up();
    load_pilot_set(0);

    id = send_block(8, 1);
    id = send_block(9, 1);
    id = send_block(13, 1);
    wait_results_done("log first blocks");
    check_block_records(1, 0, 16, "records of block 1");
    check_block_records(0, 0, 2, "records of block 0");
    check_block_records(2, 0, 2, "records of block 2");

    // Writes to the logs fail and change nothing
    reg_write(log_addr(0, 16 * 5 + 1, 0), 32'hDEAD_BEEF, 4'hF, 1'b1, "peak log X write");
    reg_write(log_addr(1, 16 * 5 + 1, 1), 32'hDEAD_BEEF, 4'hF, 1'b1, "peak log Y write");
    check_block_records(1, 5, 1, "records after the refused writes");

    // The logs keep their records through a core reset
    random_core_phase();
    core_reset_pulse(reset_length());
    first_access_after_core_reset("log reset");
    for (int p = 0; p < 2; p++) begin
      read_log_record(p, 16 * 3, old_record, "log after the core reset");
      new_record = expected_record(8, 0, 2 * 3 + p, 0);
      check(old_record == new_record, $sformatf("peak log %s entry 48 after the core reset\n      got      %s\n      expected %s",
                                                pick(p != 0, "Y", "X"), record_fields(old_record), record_fields(new_record)));
    end

    // A low-half read keeps the whole record, so the high half comes from the same block
    k = 0;
    for (int i = 15; i >= 0; i--)
      if (record_lines[(8 * 2) * 32 + 2 * i][63:32] != record_lines[(10 * 2) * 32 + 2 * i][63:32])
        k = i;
    old_record = expected_record(8, 0, 2 * k, 0);
    new_record = expected_record(10, 0, 2 * k, 0);
    expect_read(log_addr(0, 16 * k, 0), old_record[31:0], 32'hFFFF_FFFF, "log low half before the rewrite");
    id = send_block(10, 1);
    wait_send_result(id, "log rewrite");
    latency = send_result_edge[id] - send_done_edge[id];
    wait_core(20);
    expect_read(log_addr(0, 16 * k, 1), old_record[63:32], 32'hFFFF_FFFF, "log high half after the entry was rewritten");
    expect_read(log_addr(0, 16 * k, 0), new_record[31:0], 32'hFFFF_FFFF, "log low half of the new record");
    expect_read(log_addr(0, 16 * k, 1), new_record[63:32], 32'hFFFF_FFFF, "log high half of the new record");

    // Reads that meet the fit rewriting the entries of blocks 1 and 2
    old_pairs = 0;
    new_pairs = 0;
    id_first = send_block(11, 0);
    id_second = send_block(12, 0);
    wait_send_accepted(id_first, "log race");
    log_race_reads(1, 9, 11, send_done_edge[id_first] + latency, old_pairs, new_pairs);
    wait_send_result(id_first, "log race");
    log_race_reads(2, 13, 12, send_result_edge[id_first] + ISSUE_CYCLES, old_pairs, new_pairs);
    wait_results_done("log race");
    $display("log race: %0d record reads returned the old block, %0d the new one", old_pairs, new_pairs);
    check(old_pairs + new_pairs >= 6, $sformatf("log race: only %0d reads landed while the blocks ran", old_pairs + new_pairs));
    check_block_records(1, 0, 16, "records of block 1 after the rewrite");
    check_block_records(2, 2, 2, "records of block 2 after the rewrite");
  endtask

  // regs: every register, strobe and error case

  task automatic test_regs();
    logic [12:0] address;
    logic [31:0] data;
    int          id;
    logic [12:0] read_only [8];
    logic [12:0] misaligned [9];
    logic [12:0] unlisted [10];
    logic [12:0] log_words [6];
    logic [3:0]  partial [7];
    min_checks = 200;
    content_check = 1'b0;
    start_up();

    // Reset values
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    expect_read(ADDR_BLOCKS, 32'h0, 32'hFFFF_FFFF, "BLOCKS after reset");
    expect_read(ADDR_LOSS, 32'h0, 32'hFFFF_FFFF, "LOSS after reset");
    expect_result_registers("RESULT after reset");

    // LOCK follows lock_status
    for (int i = 0; i < 4; i++) begin
      @(posedge core_clk);
      #0.05;
      lock_status = 16'($urandom);
      wait_core(8);
      expect_read(ADDR_LOCK, {16'h0, lock_status}, 32'hFFFF_FFFF, "LOCK");
    end

    // CTRL keeps bits 0, 1, 5 and 4, written through byte 0 only
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h33, 32'hFFFF_FFFF, "CTRL all ones");
    reg_write(ADDR_CTRL, 32'h0, 4'hE, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h33, 32'hFFFF_FFFF, "CTRL write without byte 0");
    reg_write(ADDR_CTRL, 32'hFFFF_FF00, 4'h1, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL byte 0 only");
    reg_write(ADDR_CTRL, 32'h0000_0012, 4'h1, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h12, 32'hFFFF_FFFF, "CTRL ratio 1");
    reg_write(ADDR_CTRL, 32'h0000_0021, 4'h6, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h12, 32'hFFFF_FFFF, "CTRL write to bytes 1 and 2");
    reg_write(ADDR_CTRL, 32'h0, 4'hF, 1'b0, "CTRL");

    // Read-only registers ignore writes without an error
    read_only = '{ADDR_ID, ADDR_LOCK, ADDR_BLOCKS, ADDR_LOSS, ADDR_RESULT0, ADDR_RESULT0 + 13'h4, ADDR_RESULT0 + 13'h8, ADDR_RESULT0 + 13'hC};
    foreach (read_only[i])
      reg_write(read_only[i], $urandom, 4'hF, 1'b0, "read-only register");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(ADDR_LOCK, {16'h0, lock_status}, 32'hFFFF_FFFF, "LOCK after a write");
    expect_read(ADDR_BLOCKS, 32'h0, 32'hFFFF_FFFF, "BLOCKS after a write");
    expect_read(ADDR_LOSS, 32'h0, 32'hFFFF_FFFF, "LOSS after a write");
    expect_result_registers("RESULT after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFF8, 4'hF, 1'b0, "STATUS read-only bits");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write to its read-only bits");

    // Accesses that end with pslverr and change nothing
    misaligned = '{13'h001, 13'h002, 13'h003, 13'h005, 13'h00E, 13'h405, 13'h40E, 13'h807, 13'h1002};
    foreach (misaligned[i]) begin
      expect_error_read(misaligned[i], "misaligned read");
      reg_write(misaligned[i], 32'h33, 4'hF, 1'b1, "misaligned write");
    end
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a misaligned write");
    unlisted = '{13'h018, 13'h01C, 13'h030, 13'h03C, 13'h100, 13'h3FC, 13'h1800, 13'h1804, 13'h1C00, 13'h1FFC};
    foreach (unlisted[i]) begin
      expect_error_read(unlisted[i], "read of an unlisted address");
      reg_write(unlisted[i], $urandom, 4'hF, 1'b1, "write to an unlisted address");
    end
    log_words = '{13'h0800, 13'h0BFC, 13'h0FFC, 13'h1000, 13'h13F8, 13'h17FC};
    foreach (log_words[i])
      reg_write(log_words[i], $urandom, 4'hF, 1'b1, "peak log write");
    partial = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hC, 4'hE};
    reg_write(pilot_addr(120, 0), 32'h5555_AAAA, 4'hF, 1'b0, "pilot word");
    reg_write(pilot_addr(120, 1), 32'h6666_BBBB, 4'hF, 1'b0, "pilot word");
    foreach (partial[i]) begin
      reg_write(pilot_addr(120, 0), $urandom, partial[i], 1'b1, "pilot low-half write with partial pstrb");
      reg_write(pilot_addr(120, 1), $urandom, partial[i], 1'b1, "pilot high-half write with partial pstrb");
    end
    reg_write(pilot_addr(121, 1), 32'h7777_CCCC, 4'hF, 1'b0, "pilot word");
    expect_read(pilot_addr(121, 0), 32'h5555_AAAA, 32'hFFFF_FFFF, "holding register after refused low-half writes");
    expect_read(pilot_addr(120, 0), 32'h5555_AAAA, 32'hFFFF_FFFF, "pilot word after refused writes");
    expect_read(pilot_addr(120, 1), 32'h6666_BBBB, 32'hFFFF_FFFF, "pilot word after refused writes");

    // Lost beats and blocks
    id = send_stray(5);
    id = send_stray(9, 3);
    id = send_stray(31);
    wait_link_idle("stray beats");
    wait_core(10);
    expect_loss_counts("stray beats");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after stray beats");
    id = send_block(1, 0, EDIT_LOSE, 3 * 8 + 2);
    wait_link_idle("broken block");
    wait_core(10);
    expect_loss_counts("broken block");

    // Results, STATUS, RESULTn and irq
    reg_write(ADDR_CTRL, 32'h2, 4'hF, 1'b0, "CTRL.irq_enable");
    id = send_block(2, 1);
    id = send_block(3, 1);
    wait_results_done("regs results");
    check(irq, "irq is low after results with CTRL.irq_enable set");
    expect_read(ADDR_BLOCKS, 32'd2, 32'hFFFF_FFFF, "BLOCKS after two results");
    expect_result_registers("RESULT after two results");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after two results");

    reg_write(ADDR_STATUS, 32'h7, 4'hE, 1'b0, "STATUS write without byte 0");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after a write without byte 0");
    reg_write(ADDR_STATUS, 32'h1, 4'h1, 1'b0, "STATUS.result clear");
    wait_core(8);
    check(!irq, "irq is still high after STATUS.result was cleared");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after clearing result");
    reg_write(ADDR_STATUS, 32'h6, 4'h1, 1'b0, "STATUS.loss and flat clear");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after clearing loss and flat");
    expect_loss_counts("LOSS is not cleared through STATUS");

    // irq_enable gates irq, and the next block samples CTRL.pilot_set
    reg_write(ADDR_CTRL, 32'h21, 4'hF, 1'b0, "CTRL set 1, irq off");
    id = send_block(4, 0);
    wait_results_done("regs set 1");
    check(!irq, "irq is high with CTRL.irq_enable clear");
    check(last_result[116], "the result of a block started with CTRL.pilot_set 1 shows set 0");
    expect_status(1'b1, 1'b0, 1'b1, "STATUS.set_in_use after a set 1 block");
    reg_write(ADDR_CTRL, 32'h20, 4'hF, 1'b0, "CTRL set 0 while idle");
    expect_status(1'b1, 1'b0, 1'b1, "STATUS.set_in_use keeps the last block's set while idle");
    reg_write(ADDR_CTRL, 32'h23, 4'hF, 1'b0, "CTRL irq on");
    wait_core(8);
    check(irq, "irq is low with STATUS.result and CTRL.irq_enable set");
    expect_read(ADDR_CTRL, 32'h23, 32'hFFFF_FFFF, "CTRL ratio kept");

    // Both loss counts saturate: a tag 0 beat starts a block, the next tag 31 breaks it and is dropped
    for (int i = 0; i < 65600; i++) begin
      id = send_stray(31);
      id = send_stray(0);
    end
    id = send_stray(31);
    wait_link_idle("loss counts");
    wait_core(10);
    check(model_loss_beats == 65535 && model_loss_blocks == 65535, "bench: the saturation sequence did not reach 65535");
    expect_loss_counts("saturated LOSS");
    id = send_stray(31);
    id = send_stray(0);
    id = send_stray(3);
    wait_link_idle("loss counts");
    wait_core(10);
    expect_loss_counts("LOSS past saturation");

    // Accesses while the core is in reset
    random_core_phase();
    drive_core_reset(1'b0);
    #40.0;
    expect_error_read_zero(ADDR_ID, "ID in core reset");
    reg_write(ADDR_CTRL, 32'h3, 4'hF, 1'b1, "CTRL write in core reset");
    expect_error_read_zero(ADDR_STATUS, "STATUS in core reset");
    expect_error_read_zero(pilot_addr(120, 0), "pilot read in core reset");
    reg_write(pilot_addr(120, 1), 32'h0, 4'hF, 1'b1, "pilot write in core reset");
    drive_core_reset(1'b1);
    first_access_after_core_reset("regs reset");

    // Every register returns to its reset value
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the core reset");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the core reset");
    expect_read(ADDR_BLOCKS, 32'h0, 32'hFFFF_FFFF, "BLOCKS after the core reset");
    expect_read(ADDR_LOSS, 32'h0, 32'hFFFF_FFFF, "LOSS after the core reset");
    expect_result_registers("RESULT after the core reset");
    expect_read(ADDR_LOCK, {16'h0, lock_status}, 32'hFFFF_FFFF, "LOCK after the core reset");
    expect_read(pilot_addr(120, 0), 32'h5555_AAAA, 32'hFFFF_FFFF, "pilot memory kept through the core reset");
    expect_read(pilot_addr(120, 1), 32'h6666_BBBB, 32'hFFFF_FFFF, "pilot memory kept through the core reset");
  endtask

  // review: flat peaks, delays straddling zero, delays near half the lag range and the block whose
  // X records turn on the rounding of the second twiddle
  localparam int ROUNDING_BLOCK = 16;

  function automatic bit has_flat(int content);
    return result_lines[(content * 2) * 16][118:117] != 2'b00;
  endfunction

  // Peaks on both sides of the lag 63 to lag 0 boundary: delays from -1.5 to -0.5 lags (peak lag 63)
  // and from -0.5 to +0.5 lags (peak lag 0)
  function automatic bit straddles_zero(int content, int polarization);
    bit below;
    bit above;
    logic signed [15:0] delay;
    below = 1'b0;
    above = 1'b0;
    for (int k = 0; k < 16; k++) begin
      delay = record_delay(content, 0, 2 * k + polarization);
      if (delay >= -16'sd1536 && delay < -16'sd512)
        below = 1'b1;
      if (delay >= -16'sd512 && delay <= 16'sd512)
        above = 1'b1;
    end
    return below && above;
  endfunction

  function automatic int near_half_range(int content);
    logic signed [15:0] delay;
    int count;
    count = 0;
    for (int s = 0; s < 32; s++) begin
      delay = record_delay(content, 0, s);
      if (delay >= 16'sd28672 || delay <= -16'sd28672)
        count++;
    end
    return count;
  endfunction

  task automatic check_stream_records(int number, bit flat_only, bit zero_only, bit half_only, string what);
    logic [63:0]        got;
    logic [63:0]        want;
    logic signed [15:0] delay;
    int                 content;
    int                 read;
    content = hist_content[number];
    read = 0;
    for (int s = 0; s < 32 && read < 6; s++) begin
      want = expected_record(content, hist_set[number], s, number);
      delay = want[15:0];
      if ((flat_only && want[28]) || (zero_only && delay >= -16'sd1536 && delay <= 16'sd512) ||
          (half_only && (delay >= 16'sd28672 || delay <= -16'sd28672))) begin
        read_log_record(s % 2, 16 * (s / 2) + number % 16, got, what);
        check(got == want, $sformatf("%s: stream %0d record\n      got      %s\n      expected %s", what, s,
                                     record_fields(got), record_fields(want)));
        read++;
      end
    end
    check(read > 0, $sformatf("%s: no stream of block %0d fits", what, number));
  endtask

  task automatic test_review();
    int flat_contents[$];
    int zero_contents[$];
    int half_contents[$];
    int id;
    int ids[$];
    int chosen[$];
    min_checks = 100;
    for (int c = 0; c < 16; c++) begin
      if (has_flat(c) && flat_contents.size() < 2)
        flat_contents.push_back(c);
      if (straddles_zero(c, 0) && straddles_zero(c, 1) && zero_contents.size() < 2)
        zero_contents.push_back(c);
      if (near_half_range(c) >= 4 && half_contents.size() < 6)
        half_contents.push_back(c);
    end
    check(flat_contents.size() > 0, "review: no block in the vectors has a flat peak");
    check(zero_contents.size() > 0, "review: no block in the vectors has peaks at lags 63 and 0 in both polarizations");
    check(half_contents.size() > 0, "review: no block in the vectors has four or more delays near half the lag range");
    foreach (flat_contents[i])
      $display("review: block %0d has a flat peak", flat_contents[i]);
    foreach (zero_contents[i])
      $display("review: block %0d has peaks at lags 63 and 0 in both polarizations", zero_contents[i]);
    foreach (half_contents[i])
      $display("review: block %0d has delays near +-32 lags", half_contents[i]);

    start_up();
    load_pilot_set(0);
    foreach (flat_contents[i])
      chosen.push_back(flat_contents[i]);
    foreach (zero_contents[i])
      chosen.push_back(zero_contents[i]);
    foreach (half_contents[i])
      chosen.push_back(half_contents[i]);
    chosen.push_back(ROUNDING_BLOCK);
    foreach (chosen[i])
      ids.push_back(send_block(chosen[i], 1));
    wait_results_done("review");
    check(results_since_reset == chosen.size(), $sformatf("review: %0d results for %0d blocks", results_since_reset, chosen.size()));

    for (int n = 0; n < results_since_reset; n++) begin
      if (has_flat(hist_content[n]))
        check_stream_records(n, 1'b1, 1'b0, 1'b0, $sformatf("review flat block %0d", hist_content[n]));
      if (straddles_zero(hist_content[n], 0))
        check_stream_records(n, 1'b0, 1'b1, 1'b0, $sformatf("review block %0d near zero", hist_content[n]));
      if (near_half_range(hist_content[n]) >= 4)
        check_stream_records(n, 1'b0, 1'b0, 1'b1, $sformatf("review block %0d near half range", hist_content[n]));
      if (hist_content[n] == ROUNDING_BLOCK)
        check_block_records(n, 0, 16, "review rounding block");
    end
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after the review blocks");
    check(status_flat_model || flat_contents.size() == 0, "review: no result beat carried a flat flag");
    reg_write(ADDR_STATUS, 32'h4, 4'h1, 1'b0, "STATUS.flat clear");
    expect_status(1'b0, 1'b0, 1'b1, "STATUS after clearing flat");
  endtask
