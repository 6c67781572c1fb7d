// Unit bench of one lane against the records written by tests/lane/lane_golden.py

module pab_lane_tb;

  // A record leaves RECORD_OFFSET cycles after the first sample of the frame
  // that pushes it out, which back to back is LATENCY cycles after its own
  // last sample.
  localparam int LATENCY = 91;
  localparam int RECORD_OFFSET = LATENCY - 1;
  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_RECORDS = 1 << 14;

  logic clk;
  logic rst;
  logic in_advance;
  logic in_first;
  logic in_real;
  logic [23:0] in_tag;
  logic [31:0] in_bin;
  logic [1:0] in_symbol;
  logic out_valid;
  logic [23:0] out_tag;
  logic [15:0] out_delay;
  logic [31:0] out_peak;
  logic [31:0] out_next;
  logic out_flat;

  logic [63:0] stimulus [MAX_CYCLES];
  logic [159:0] expected [MAX_RECORDS];
  string stimulus_file;
  string expected_file;
  int cycle_count;
  int record_count;
  int received;
  int errors;
  int idle_checks;
  int flat_seen;

  // 888.8 ps clock
  initial begin
    clk = 1'b0;
    forever #0.4444 clk = !clk;
  end

  pab_lane #(.TAG_WIDTH(24)) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_advance (in_advance),
    .in_first   (in_first),
    .in_real    (in_real),
    .in_tag     (in_tag),
    .in_bin     (in_bin),
    .in_symbol  (in_symbol),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_delay  (out_delay),
    .out_peak   (out_peak),
    .out_next   (out_next),
    .out_flat   (out_flat)
  );

  task automatic check_record(input int cycle);
    logic [136:0] word;
    int next_first;
    if (received >= record_count) begin
      $display("LANE FAIL cycle %0d: unexpected record tag %06x", cycle, out_tag);
      errors++;
      return;
    end
    word = expected[received + 1][136:0];
    next_first = int'(word[136:105]);
    if (out_flat) begin
      flat_seen++;
    end
    if (out_tag !== word[103:80] || out_delay !== word[79:64] || out_peak !== word[63:32]
        || out_next !== word[31:0] || out_flat !== word[104]) begin
      $display("LANE FAIL record %0d cycle %0d: got tag %06x delay %04x peak %08x next %08x flat %0d",
               received, cycle, out_tag, out_delay, out_peak, out_next, out_flat);
      $display("                      expected tag %06x delay %04x peak %08x next %08x flat %0d",
               word[103:80], word[79:64], word[63:32], word[31:0], word[104]);
      errors++;
    end
    if (cycle != next_first + RECORD_OFFSET) begin
      $display("LANE FAIL record %0d: out_valid in cycle %0d, expected %0d", received, cycle,
               next_first + RECORD_OFFSET);
      errors++;
    end
    received++;
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("LANE FAIL: +stimulus= and +expected= are required");
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    cycle_count = int'(stimulus[0]);
    record_count = int'(expected[0]);
    if (cycle_count <= 0 || cycle_count >= MAX_CYCLES || record_count < 0 || record_count >= MAX_RECORDS) begin
      $display("LANE FAIL: bad vector files (%0d cycles, %0d records)", cycle_count, record_count);
      $fatal(1);
    end

    received = 0;
    errors = 0;
    idle_checks = 0;
    flat_seen = 0;
    for (int cycle = 0; cycle < cycle_count + 4; cycle++) begin
      @(negedge clk);
      if (cycle > 0 && out_valid) begin
        check_record(cycle);
      end
      if (cycle < cycle_count) begin
        // The gate enable seen here still follows the previous cycle's inputs,
        // which lie in the same idle stretch.
        if (stimulus[cycle + 1][63]) begin
          idle_checks++;
          if (dut.gate_enable) begin
            $display("LANE FAIL cycle %0d: clock gate open while the lane is idle", cycle);
            errors++;
          end
        end
        {rst, in_advance, in_first, in_real} = stimulus[cycle + 1][62:59];
        in_tag = stimulus[cycle + 1][57:34];
        in_symbol = stimulus[cycle + 1][33:32];
        in_bin = stimulus[cycle + 1][31:0];
      end else begin
        {rst, in_advance, in_first, in_real} = 4'b0000;
      end
    end

    if (received != record_count) begin
      $display("LANE FAIL: %0d records received, %0d expected", received, record_count);
      errors++;
    end
    $display("lane %s: %0d cycles, %0d records checked, %0d flat, %0d idle cycles checked, %0d errors",
             stimulus_file, cycle_count, received, flat_seen, idle_checks, errors);
    if (errors == 0) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0 * MAX_CYCLES);
    $display("LANE FAIL: watchdog");
    $fatal(1);
  end

endmodule
