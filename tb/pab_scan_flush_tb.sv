`timescale 1ns/1ps

// Scan flush of the stitched netlist: a random pattern through every chain at once, +lengthN=FLOPS per chain
module pab_scan_flush_tb;

  localparam int CHAINS = 10;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_LENGTH = 4096;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         pilot_ready;
  logic         result_valid;
  logic [127:0] result_data;
  logic         irq;
  logic [511:0] pass_out;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  pab dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .pilot_valid  (1'b0),
    .pilot_ready  (pilot_ready),
    .pilot_data   (256'd0),
    .pilot_stream (5'd0),
    .lock_status  (16'd0),
    .result_valid (result_valid),
    .result_data  (result_data),
    .irq          (irq),
    .pass_in      (512'd0),
    .pass_out     (pass_out),
    .pclk         (pclk),
    .presetn      (1'b1),
    .paddr        (13'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .pstrb        (4'd0),
    .pprot        (3'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks at 10 ns and in phase
  always #5.0 core_clk = ~core_clk;
  always #5.0 pclk = ~pclk;

  int    length [CHAINS];
  bit    pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int    compared [CHAINS];
  int    wrong [CHAINS];
  int    longest = 0;
  int    failures = 0;
  int    value;
  string name;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      value = 0;
      if (!$value$plusargs(name, value) || value < 1 || value > MAX_LENGTH) begin
        $display("FAIL: no usable +length%0d", c);
        failures++;
        value = 1;
      end
      length[c] = value;
      if (length[c] > longest)
        longest = length[c];
      for (int i = 0; i < MAX_LENGTH + EXTRA_BITS; i++)
        pattern[c][i] = 1'($urandom);
    end

    // At falling edge k, k rising edges after bit 0 went in, the last flop holds bit k - length,
    // inverted once per flop because SDFH has only QN.
    for (int k = 0; k < longest + EXTRA_BITS; k++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] && k - length[c] < EXTRA_BITS) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ 1'(length[c] % 2))) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("FAIL: chain %0d bit %0d came out as %b after %0d edges, expected %b", c, k - length[c],
                       scan_out[c], length[c], pattern[c][k - length[c]] ^ 1'(length[c] % 2));
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end
    @(negedge core_clk);

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], compared[c], wrong[c]);
      if (wrong[c] != 0 || compared[c] != EXTRA_BITS)
        failures++;
    end
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
