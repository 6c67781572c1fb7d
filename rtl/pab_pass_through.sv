// Top-level bus pass-through, two register stages
module pab_pass_through (
  input  logic         clk,
  input  logic [511:0] pass_in,
  output logic [511:0] pass_out
);

  logic [511:0] stage1;
  logic [511:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= pass_in;
    stage2 <= stage1;
  end

  assign pass_out = stage2;

endmodule
