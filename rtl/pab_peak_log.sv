// Peak log, one 256 x 64 macro per polarization. The fit writes a record in
// the cycle after the lane delivers it, and an APB read of the same macro
// takes the next cycle without a write. Read data are registered beside each
// macro and returned with a one-cycle log_done.
module pab_peak_log (
  input  logic             clk,
  input  logic             rst,

  // Record writes from the fit, index 0 for X and 1 for Y
  input  logic [1:0]       write_valid,
  input  logic [1:0][7:0]  write_addr,
  input  logic [1:0][63:0] write_data,

  // APB reads, held until log_done
  input  logic             log_req,
  input  logic             log_pol,
  input  logic [7:0]       log_addr,
  output logic             log_done,
  output logic [63:0]      log_rdata
);

  logic       read_busy;
  logic [1:0] read_start;
  logic [1:0] read_issued;
  logic [1:0] read_returned;
  logic       read_pol;

  logic [63:0] capture [2];

  // One read at a time, a write to the same macro goes first
  for (genvar p = 0; p < 2; p++) begin : g_read_start
    assign read_start[p] = log_req && !read_busy && log_pol == 1'(p) && !write_valid[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_issued <= 2'b00;
      read_returned <= 2'b00;
      log_done <= 1'b0;
    end else begin
      read_busy <= (read_busy && !log_done) || read_start != 2'b00;
      read_issued <= read_start;
      read_returned <= read_issued;
      log_done <= read_returned != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start != 2'b00) begin
      read_pol <= log_pol;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_macro
    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [61:0] macro_record;
    logic [63:0] macro_rdata;

    // Registers at the macro pins. Bits 31:30 of a record are reserved and
    // always 0, so they get no register.
    always_ff @(posedge clk) begin
      if (rst) begin
        macro_ce <= 1'b0;
      end else begin
        macro_ce <= write_valid[p] || read_start[p];
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid[p] || read_start[p]) begin
        macro_we <= write_valid[p];
        macro_addr <= write_valid[p] ? write_addr[p] : log_addr;
      end
      if (write_valid[p]) begin
        macro_record <= {write_data[p][63:32], write_data[p][29:0]};
      end
    end

    pab_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata ({macro_record[61:30], 2'b00, macro_record[29:0]}),
      .rdata (macro_rdata)
    );

    // Read data register beside the macro
    always_ff @(posedge clk) begin
      if (read_returned[p]) begin
        capture[p] <= macro_rdata;
      end
    end
  end

  assign log_rdata = capture[read_pol];

endmodule
