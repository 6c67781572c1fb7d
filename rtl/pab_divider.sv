// Parabolic fraction and delay of one peak. The start cycle forms
// |right - left| and 2*peak - left - right, ten restoring steps give
// q = floor(|num| * 512 / den) one bit per cycle, and a last cycle applies
// the sign and adds the lag. The numerator never exceeds the denominator, so
// the remainder stays below twice the denominator.
module pab_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [5:0]  in_lag,
  input  logic [31:0] in_peak,
  input  logic [31:0] in_left,
  input  logic [31:0] in_right,
  output logic        done,
  output logic [15:0] delay,
  output logic        flat,
  output logic        active
);

  logic [32:0] rise;
  logic [31:0] fall;
  logic [32:0] twice_peak;
  logic [32:0] curvature_sum;
  logic [32:0] curvature_carry;
  logic [32:0] curvature;

  logic        busy;
  logic [3:0]  step;
  logic        finish;
  logic [33:0] remainder;
  logic [32:0] divisor;
  logic        negative;
  logic [5:0]  lag;
  logic [9:0]  quotient;
  logic [34:0] trial;
  logic        fits;
  logic [32:0] kept;
  logic [10:0] fraction;

  // Numerator magnitude and sign
  assign rise = {1'b0, in_right} - {1'b0, in_left};
  assign fall = in_left - in_right;

  // Denominator as 2*peak + 1 + ~left + ~right + 1 through one carry-save
  // step, modulo 2^33
  assign twice_peak = {in_peak, 1'b1};
  assign curvature_sum = twice_peak ^ {1'b1, ~in_left} ^ {1'b1, ~in_right};
  assign curvature_carry = {(twice_peak[31:0] & ~in_left) | (twice_peak[31:0] & ~in_right)
                            | (~in_left & ~in_right), 1'b1};
  assign curvature = curvature_sum + curvature_carry;

  // Restoring step
  assign trial = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !trial[34];
  assign kept = fits ? trial[32:0] : remainder[32:0];

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, rise[32] ? fall : rise[31:0]};
      divisor <= curvature;
      negative <= rise[32];
      lag <= in_lag;
    end else if (busy) begin
      remainder <= {kept, 1'b0};
      quotient <= {quotient[8:0], fits};
    end
  end

  // Step counter
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 4'd0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= busy && (step == 4'd9);
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= (step != 4'd9);
        step <= step + 1'b1;
      end
    end
  end

  // Signed fraction and wrapped delay, 0 for a zero denominator
  always_comb begin
    if (divisor == 33'd0) begin
      fraction = 11'd0;
    end else if (negative) begin
      fraction = -{1'b0, quotient};
    end else begin
      fraction = {1'b0, quotient};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      delay <= {lag, 10'd0} + {{5{fraction[10]}}, fraction};
      flat <= (divisor == 33'd0);
    end
  end

  assign active = busy || finish || done;

endmodule
