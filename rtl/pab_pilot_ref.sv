// Pilot reference memory. Word 64*set + bin holds the symbols of all 32
// streams for that bin. The engine reads it once per issue cycle, lane 0
// takes its stream's symbol from the read word and lane 1 takes the next
// stream's symbol through an 8-deep delay. An APB access runs in a slot the
// scheduler leaves free of reads and completes with a one-cycle pilot_done.
module pab_pilot_ref #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // Engine reads, bin bitrev6(time) of the set
  input  logic                  read_valid,
  input  logic                  read_set,
  input  logic [5:0]            read_time,
  input  logic [4:0]            symbol_stream,

  // APB access
  input  logic                  slot,
  input  logic                  pilot_write,
  input  logic [6:0]            pilot_addr,
  input  logic [63:0]           pilot_wdata,
  output logic                  pilot_done,
  output logic [63:0]           pilot_rdata,

  // Symbols to the lanes, zero when there was no read
  output logic [LANES-1:0][1:0] lane_symbol
);

  localparam int LANE1_DELAY = 8;

  logic [6:0]  read_address;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] read_word;
  logic [2:0]  read_pending;
  logic [1:0]  slot_pending;
  logic [1:0]  symbol_lane0;

  assign read_address = {read_set, read_time[0], read_time[1], read_time[2], read_time[3], read_time[4], read_time[5]};

  // Registers at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= read_valid || slot;
      macro_we <= !read_valid && slot && pilot_write;
    end
  end

  // pilot_wdata is held for the whole request, so it is taken every cycle
  always_ff @(posedge clk) begin
    macro_addr <= read_valid ? read_address : pilot_addr;
    macro_wdata <= pilot_wdata;
  end

  pab_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_word <= macro_rdata;
  end

  // APB completion, for a write with the macro write enable, for a read
  // with its data. A write that is done has then been performed whatever
  // reset follows.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending <= 2'd0;
      pilot_done <= 1'b0;
    end else begin
      slot_pending <= {slot_pending[0], slot && !pilot_write};
      pilot_done <= pilot_write ? !read_valid && slot : slot_pending[1];
    end
  end

  assign pilot_rdata = read_word;

  // Symbol select, aligned with the read word
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 3'd0;
    end else begin
      read_pending <= {read_pending[1:0], read_valid};
    end
  end

  assign symbol_lane0 = read_pending[2] ? read_word[2*symbol_stream +: 2] : 2'd0;
  assign lane_symbol[0] = symbol_lane0;

  // Lane 1 runs the odd stream of the pair eight cycles behind lane 0
  if (LANES > 1) begin : g_lane1
    logic [1:0] symbol_lane1;
    logic [LANE1_DELAY-1:0][1:0] symbol_delay;

    assign symbol_lane1 = read_pending[2] ? read_word[2*symbol_stream + 2 +: 2] : 2'd0;

    always_ff @(posedge clk) begin
      symbol_delay <= {symbol_delay[LANE1_DELAY-2:0], symbol_lane1};
    end

    assign lane_symbol[1] = symbol_delay[LANE1_DELAY-1];
  end

endmodule
