// Derotation of one bin by the conjugate of its pilot symbol
module pab_derotate (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_bin,
  input  logic [1:0]  in_symbol,
  output logic        out_valid,
  output logic [17:0] out_real,
  output logic [17:0] out_imag
);

  logic [15:0] bin_real;
  logic [15:0] bin_imag;
  logic        negative_a;
  logic        negative_b;

  // Each part is a sum of the two bin parts with signs from the symbol. Both
  // two's complement increments go into one carry-save step, so a single
  // adder remains.
  function automatic logic [17:0] signed_sum(
    input logic [15:0] first,
    input logic        first_negative,
    input logic [15:0] second,
    input logic        second_negative
  );
    logic [17:0] first_term;
    logic [17:0] second_term;
    logic [17:0] increment;
    logic [17:0] sum_bits;
    logic [17:0] carry_bits;
    first_term = {{2{first[15]}}, first} ^ {18{first_negative}};
    second_term = {{2{second[15]}}, second} ^ {18{second_negative}};
    increment = {16'd0, first_negative & second_negative, first_negative ^ second_negative};
    sum_bits = first_term ^ second_term ^ increment;
    carry_bits = {(first_term[16:0] & second_term[16:0]) | (first_term[16:0] & increment[16:0])
                  | (second_term[16:0] & increment[16:0]), 1'b0};
    return sum_bits + carry_bits;
  endfunction

  assign bin_real = in_bin[15:0];
  assign bin_imag = in_bin[31:16];
  assign negative_a = in_symbol[0];
  assign negative_b = in_symbol[1];

  // re = a*x + b*y, im = a*y - b*x
  always_ff @(posedge clk) begin
    out_real <= signed_sum(bin_real, negative_a, bin_imag, negative_b);
    out_imag <= signed_sum(bin_imag, negative_a, bin_real, !negative_b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
