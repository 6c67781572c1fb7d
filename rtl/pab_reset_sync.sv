// Reset synchronizer, assertion and release both taken on the clock
module pab_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic reset_request;
  logic reset_synced;
  logic reset_delayed;

  assign reset_request = !rst_n_in;

  pab_sync u_sync (
    .clk (clk),
    .d   (reset_request),
    .q   (reset_synced)
  );

  always_ff @(posedge clk) begin
    reset_delayed <= reset_synced;
  end

  // Scan modes hand the resets straight to the tester
  assign rst_early = test_mode ? reset_request : reset_synced;
  assign rst = test_mode ? reset_request : reset_delayed;

endmodule
