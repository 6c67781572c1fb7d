// Body of the top-level testbench, shared by the one-lane variant

  // Register map
  localparam logic [12:0] ADDR_ID      = 13'h000;
  localparam logic [12:0] ADDR_CTRL    = 13'h004;
  localparam logic [12:0] ADDR_STATUS  = 13'h008;
  localparam logic [12:0] ADDR_LOCK    = 13'h00C;
  localparam logic [12:0] ADDR_BLOCKS  = 13'h010;
  localparam logic [12:0] ADDR_LOSS    = 13'h014;
  localparam logic [12:0] ADDR_RESULT0 = 13'h020;
  localparam logic [31:0] ID_VALUE     = 32'h5041_4201;

  // Figures and bounds from the specification
  localparam int ISSUE_CYCLES   = 1024;
  localparam int INTERVAL_LIMIT = 1024;
  localparam int LATENCY_LIMIT  = 1200;
  localparam int SLOT_CYCLES    = 64;

  // Bench margins
  localparam int LOSS_WINDOW    = 16;
  localparam int APB_TIMEOUT    = 400;
  localparam int RESULT_TIMEOUT = 6000;

  // Link edits
  localparam int EDIT_NONE  = 0;
  localparam int EDIT_LOSE  = 1;
  localparam int EDIT_NINTH = 2;
  localparam int EDIT_CUT   = 3;

  // Reset placement
  localparam int PHASE_RANDOM      = 0;
  localparam int PHASE_BEFORE_EDGE = 1;

  // Run settings
  real   core_period_ns = 0.8888;
  string test_name = "";
  int    seed = 1;
  int    min_checks = 100;
  real   watchdog_us = 400.0;

  // Clocks and resets
  logic    core_clk = 1'b0;
  logic    pclk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    presetn = 1'b0;
  longint  core_edges = 0;
  longint  pclk_edges = 0;
  realtime core_rise_time = 0.0;
  realtime core_prev_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;

  // Pilot link
  logic         pilot_valid = 1'b0;
  logic         pilot_ready;
  logic [255:0] pilot_data = '0;
  logic [4:0]   pilot_stream = '0;
  logic [15:0]  lock_status = '0;

  // Results
  logic         result_valid;
  logic [127:0] result_data;
  logic         irq;

  // Pass-through
  logic [511:0] pass_in = '0;
  logic [511:0] pass_out;

  // APB
  logic [12:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Test
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  pab dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pilot_valid  (pilot_valid),
    .pilot_ready  (pilot_ready),
    .pilot_data   (pilot_data),
    .pilot_stream (pilot_stream),
    .lock_status  (lock_status),
    .result_valid (result_valid),
    .result_data  (result_data),
    .irq          (irq),
    .pass_in      (pass_in),
    .pass_out     (pass_out),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Check counting
  int     checks = 0;
  int     failures = 0;
  longint monitor_checks = 0;

  // Failures are grouped by their message up to the first colon; the first three of each group are printed
  int failure_groups[string];

  function automatic void fail(string what);
    string group;
    int    length;
    failures++;
    length = 0;
    while (length < what.len() && length < 60 && what[length] != ":")
      length++;
    group = what.substr(0, length - 1);
    if (!failure_groups.exists(group))
      failure_groups[group] = 0;
    failure_groups[group]++;
    if (failure_groups[group] <= 3)
      $display("CHECK FAILED at %0.3f ns, core cycle %0d: %s", $realtime, core_edges, what);
  endfunction

  // A conditional of two string literals would pad the shorter one
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  function automatic void check_monitor(bit ok, string what);
    monitor_checks++;
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    probes_finish();
    foreach (failure_groups[group])
      if (failure_groups[group] > 3)
        $display("%0d failures in all starting \"%s\"", failure_groups[group], group);
    $display("%s: %0d checks, %0d monitor checks, %0d failures", test_name, checks, monitor_checks, failures);
    if (checks < min_checks)
      $display("too few checks ran: %0d, this run needs at least %0d", checks, min_checks);
    if (failures == 0 && checks >= min_checks)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

`include "tb/pab_tb_vectors.svh"
`include "tb/pab_tb_link.svh"
`include "tb/pab_tb_results.svh"
`include "tb/pab_tb_apb.svh"
`include "tb/pab_tb_monitors.svh"
`include "tb/pab_tb_gates.svh"
`include "tb/pab_tb_tests.svh"

  // Clock generators
  task automatic run_core_clock();
    real high_ns;
    real low_ns;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns);
      core_prev_rise_time = core_rise_time;
      core_rise_time = $realtime;
      core_edges++;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  endtask

  // pclk starts at an odd offset so that its edges never meet core_clk's
  task automatic run_pclk();
    #3.7;
    forever begin
      pclk_rise_time = $realtime;
      pclk_edges++;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    finish_run();
  endtask

  bit settings_read = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("%s: core_clk period %0.4f ns, seed %0d", test_name, core_period_ns, seed);
    load_vectors();
    fork
      run_core_clock();
      run_pclk();
      run_watchdog();
    join_none
    settings_read = 1'b1;
    case (test_name)
      "workload", "latency", "core_reset", "apb_reset", "both_resets", "core_reset_apb", "pilot_load", "log", "regs",
      "review": ;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  end

  // One process per test keeps each compiled function small
  initial begin
    wait (settings_read);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "core_reset_apb") begin
      test_core_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "pilot_load") begin
      test_pilot_load();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "log") begin
      test_log();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end
