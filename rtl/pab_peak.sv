// Peak search over the 64 lags of a frame, which arrive in natural order. A
// sorted list keeps the four largest magnitudes with their lags, and a new
// value goes ahead only of smaller ones, so entry 0 is the lowest lag with
// the largest magnitude. The neighbours of the peak are caught as they pass,
// with lags 63 and 0 settled at the last lag. The results stand for exactly
// one cycle, while close is high.
module pab_peak (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_magnitude,
  output logic        start,
  output logic        close,
  output logic [5:0]  peak_lag,
  output logic [31:0] peak,
  output logic [31:0] left,
  output logic [31:0] right,
  output logic [31:0] next,
  output logic        active
);

  // The first element after a reset is lag 1 of a frame that never existed
  localparam logic [5:0] FIRST_POSITION = 6'd1;

  logic [5:0]  position;
  logic [3:0][31:0] largest;
  logic [3:0][5:0]  largest_lag;
  logic [3:0]  insert;
  logic        new_peak;
  logic        last;
  logic [31:0] previous;
  logic [31:0] first;
  logic        right_pending;
  logic [5:0]  lag_after;
  logic [5:0]  lag_before;
  logic [2:1]  adjacent;

  // Position of the lag at the input
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= FIRST_POSITION;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  assign start = in_valid && (position == 6'd0);
  assign last = (position == 6'd63);

  // Sorted insertion. Entries i and above are still empty at lag i.
  for (genvar i = 0; i < 4; i++) begin : g_insert
    assign insert[i] = (position <= 6'(i)) || (in_magnitude > largest[i]);
  end

  assign new_peak = insert[0];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (insert[0]) begin
        largest[0] <= in_magnitude;
        largest_lag[0] <= position;
      end
      for (int i = 1; i < 4; i++) begin
        if (insert[i-1]) begin
          largest[i] <= largest[i-1];
          largest_lag[i] <= largest_lag[i-1];
        end else if (insert[i]) begin
          largest[i] <= in_magnitude;
          largest_lag[i] <= position;
        end
      end
    end
  end

  // Neighbours of the peak
  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous <= in_magnitude;
      if (position == 6'd0) begin
        first <= in_magnitude;
      end

      if (new_peak) begin
        left <= previous;
      end else if (last && (largest_lag[0] == 6'd0)) begin
        left <= in_magnitude;
      end

      if (new_peak && last) begin
        right <= first;
      end else if (right_pending) begin
        right <= in_magnitude;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      right_pending <= 1'b0;
      close <= 1'b0;
    end else begin
      if (in_valid) begin
        right_pending <= new_peak;
      end
      close <= in_valid && last;
    end
  end

  // Next-highest magnitude away from the peak. Only two lags are adjacent,
  // so entry 3 is never needed when entries 1 and 2 are both adjacent.
  assign peak_lag = largest_lag[0];
  assign peak = largest[0];
  assign lag_after = peak_lag + 1'b1;
  assign lag_before = peak_lag - 1'b1;

  for (genvar i = 1; i < 3; i++) begin : g_adjacent
    assign adjacent[i] = (largest_lag[i] == lag_after) || (largest_lag[i] == lag_before);
  end

  always_comb begin
    if (!adjacent[1]) begin
      next = largest[1];
    end else if (!adjacent[2]) begin
      next = largest[2];
    end else begin
      next = largest[3];
    end
  end

  assign active = close;

endmodule
