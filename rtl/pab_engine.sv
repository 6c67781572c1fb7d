// Correlation engine, LANES copies of the lane
module pab_engine #(
  parameter int LANES = 2,
  parameter int TAG_WIDTH = 24
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Frames in
  input  logic [LANES-1:0]                advance,
  input  logic [LANES-1:0]                first,
  input  logic [LANES-1:0]                real_frame,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] tag,
  input  logic [LANES-1:0][31:0]          bin,
  input  logic [LANES-1:0][1:0]           symbol,

  // Stream records out
  output logic [LANES-1:0]                record_valid,
  output logic [LANES-1:0][TAG_WIDTH-1:0] record_tag,
  output logic [LANES-1:0][15:0]          record_delay,
  output logic [LANES-1:0][31:0]          record_peak,
  output logic [LANES-1:0][31:0]          record_next,
  output logic [LANES-1:0]                record_flat
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pab_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_advance (advance[lane]),
      .in_first   (first[lane]),
      .in_real    (real_frame[lane]),
      .in_tag     (tag[lane]),
      .in_bin     (bin[lane]),
      .in_symbol  (symbol[lane]),
      .out_valid  (record_valid[lane]),
      .out_tag    (record_tag[lane]),
      .out_delay  (record_delay[lane]),
      .out_peak   (record_peak[lane]),
      .out_next   (record_next[lane]),
      .out_flat   (record_flat[lane])
    );
  end

endmodule
