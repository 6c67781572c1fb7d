`timescale 1ns/1ps

// Four-state start-up check for Icarus: both resets from an unknown start, then one of each kind of traffic
module pab_four_state_tb;

  // Reset outcomes in edges counted from the first edge that samples the reset low
  localparam int READY_KNOWN_EDGE = 5;
  localparam int CORE_KNOWN_EDGE  = 6;
  localparam int APB_KNOWN_EDGE   = 6;
  localparam real RESET_LOW_NS    = 20.0;

  localparam logic [31:0] ID_VALUE = 32'h5041_4201;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         presetn = 1'bx;
  logic         pilot_valid = 1'b0;
  logic         pilot_ready;
  logic [255:0] pilot_data = '0;
  logic [4:0]   pilot_stream = '0;
  logic [15:0]  lock_status = 16'h5a3c;
  logic         result_valid;
  logic [127:0] result_data;
  logic         irq;
  logic [511:0] pass_in = '0;
  logic [511:0] pass_out;
  logic [12:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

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

  // Clocks, 889 ps and 10 ns
  always #0.444 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Checks
  int failures = 0;
  int control_checks = 0;
  int data_checks = 0;
  int results = 0;
  int accesses = 0;

  task automatic fail(string what);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, what);
    if (failures >= 10) begin
      $display("FOUR STATE FAIL");
      $finish;
    end
  endtask

  // Edge numbers from the first edge that samples each reset low, or that would have with
  // +skip_core_reset; 0 until then
  int core_edge = 0;
  int pclk_edge = 0;
  bit skip_core_reset = 1'b0;
  bit core_reset_due = 1'b0;

  // The monitors sample the values that the previous edge left
  always @(posedge core_clk) begin
    if (core_edge > 0)
      core_edge++;
    else if (core_reset_due)
      core_edge = 1;

    if (core_edge >= READY_KNOWN_EDGE) begin
      control_checks++;
      if ($isunknown(pilot_ready))
        fail($sformatf("pilot_ready is %b at core edge %0d", pilot_ready, core_edge));
    end
    if (core_edge >= CORE_KNOWN_EDGE) begin
      control_checks += 2;
      if ($isunknown(result_valid))
        fail($sformatf("result_valid is %b at core edge %0d", result_valid, core_edge));
      if ($isunknown(irq))
        fail($sformatf("irq is %b at core edge %0d", irq, core_edge));
      if (result_valid === 1'b1) begin
        data_checks++;
        results++;
        if ($isunknown(result_data))
          fail($sformatf("result_data holds X or Z with result_valid: %h", result_data));
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_edge > 0)
      pclk_edge++;
    else if (presetn === 1'b0)
      pclk_edge = 1;

    if (pclk_edge >= APB_KNOWN_EDGE) begin
      control_checks += 2;
      if ($isunknown(pready))
        fail($sformatf("pready is %b at pclk edge %0d", pready, pclk_edge));
      if ($isunknown(pslverr))
        fail($sformatf("pslverr is %b at pclk edge %0d", pslverr, pclk_edge));
      if (psel && penable && pready === 1'b1) begin
        data_checks++;
        if ($isunknown(prdata))
          fail($sformatf("prdata holds X or Z at the end of an access: %h", prdata));
      end
    end
  end

  // APB requester, inputs moved 100 ps after an edge
  task automatic apb(input bit write, input logic [12:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge pclk);
    #0.1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 200);
    if (waited >= 200)
      fail($sformatf("no pready for the access to %h", address));
    rdata = prdata;
    error = pslverr;
    accesses++;
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(logic [12:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    apb(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== expected)
      fail($sformatf("read of %h gave %h with pslverr %b, expected %h", address, rdata, error, expected));
  endtask

  task automatic write(logic [12:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with pslverr %b", data, address, error));
  endtask

  // One block of random bins, streams in tag order
  task automatic send_block();
    for (int beat = 0; beat < 256; beat++) begin
      @(posedge core_clk);
      #0.05;
      pilot_valid = 1'b1;
      pilot_stream = 5'(beat / 8);
      for (int word = 0; word < 8; word++)
        pilot_data[32 * word +: 32] = $urandom;
      do
        @(posedge core_clk);
      while (pilot_ready !== 1'b1);
      #0.05;
      pilot_valid = 1'b0;
    end
  endtask

  logic [63:0] pilot_word;
  logic [31:0] rdata;
  logic        error;

  initial begin
    if ($test$plusargs("skip_core_reset"))
      skip_core_reset = 1'b1;

    // Unknown start, then both resets at their minimum length in overlapping windows
    #15.0;
    fork
      begin
        core_reset_due = 1'b1;
        if (!skip_core_reset) begin
          core_rst_n = 1'b0;
          #(RESET_LOW_NS);
        end
        core_rst_n = 1'b1;
      end
      begin
        #2.3;
        presetn = 1'b0;
        #(RESET_LOW_NS);
        presetn = 1'b1;
      end
    join
    repeat (8)
      @(posedge pclk);

    // Registers, an error and the pilot set the block uses
    expect_read(13'h000, ID_VALUE);
    expect_read(13'h008, 32'h0);
    write(13'h004, 32'h2);
    expect_read(13'h004, 32'h2);
    apb(1'b0, 13'h002, 32'h0, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("a misaligned read ended with pslverr %b", error));
    for (int w = 0; w < 64; w++) begin
      pilot_word = {$urandom, $urandom};
      write(13'h400 + 13'(8 * w), pilot_word[31:0]);
      write(13'h404 + 13'(8 * w), pilot_word[63:32]);
    end
    expect_read(13'h400 + 13'(8 * 63), pilot_word[31:0]);
    expect_read(13'h404 + 13'(8 * 63), pilot_word[63:32]);

    send_block();
    fork
      wait (results > 0);
      repeat (3000)
        @(posedge core_clk);
    join_any
    disable fork;
    repeat (10)
      @(posedge core_clk);
    expect_read(13'h010, 32'h1);
    for (int n = 0; n < 4; n++) begin
      apb(1'b0, 13'h020 + 13'(4 * n), 32'h0, rdata, error);
      if (error !== 1'b0)
        fail($sformatf("RESULT%0d read ended with pslverr %b", n, error));
    end
    if (irq !== 1'b1)
      fail($sformatf("irq is %b after a result with CTRL.irq_enable set", irq));

    if (results != 1)
      fail($sformatf("%0d result beats for one block", results));
    $display("four-state: %0d core and %0d pclk edges, %0d control checks, %0d data checks, %0d accesses, %0d failures",
             core_edge, pclk_edge, control_checks, data_checks, accesses, failures);
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #40000.0;
    fail("watchdog");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
