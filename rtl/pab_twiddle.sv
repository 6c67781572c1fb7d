// Twiddle multiplier between two radix-2^2 stage pairs (SET 1 ahead of
// stage 2, SET 2 ahead of stage 4). Element p is multiplied by W^e with
// W = exp(+2*pi*j/64) and 16-bit Q2.14 constants, then rounded as
// (x + 8192) >> 14. We look the Booth digits up one cycle ahead of the data,
// reduce the 17 rows of each part to three in the first cycle and add them
// in the second.
module pab_twiddle #(
  parameter int SET = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [17:0] in_real,
  input  logic [17:0] in_imag,
  output logic        out_valid,
  output logic [17:0] out_real,
  output logic [17:0] out_imag,
  output logic        active
);

  localparam int WIDTH = (SET == 1) ? 4 : 6;

  // The first element after a reset is the last difference of stages 0 to
  // 1 (SET 1) or 0 to 3 (SET 2), which is that many places before zero.
  localparam logic [5:0] FIRST_POSITION = (SET == 1) ? 6'd61 : 6'd49;

  // Sign-extension constant of the 16 Booth rows plus the rounding term
  localparam logic [31:0] OFFSET = 32'd8192 - (32'd21845 << 19);

  logic [WIDTH-1:0] position;
  logic [WIDTH-1:0] position_next;
  logic [5:0]       exponent_next;
  logic [31:0]      rotation_next;
  logic [23:0]      cosine_digits;
  logic [23:0]      sine_digits;
  logic [23:0]      negative_sine_digits;
  logic             rows_valid;
  logic [95:0]      real_rows;
  logic [95:0]      imag_rows;

  // Quarter wave of 16384 * sin(2*pi*k/64), rounded half away from zero
  function automatic logic [15:0] sine(input logic [4:0] k);
    case (k)
      5'd0:    return 16'd0;
      5'd1:    return 16'd1606;
      5'd2:    return 16'd3196;
      5'd3:    return 16'd4756;
      5'd4:    return 16'd6270;
      5'd5:    return 16'd7723;
      5'd6:    return 16'd9102;
      5'd7:    return 16'd10394;
      5'd8:    return 16'd11585;
      5'd9:    return 16'd12665;
      5'd10:   return 16'd13623;
      5'd11:   return 16'd14449;
      5'd12:   return 16'd15137;
      5'd13:   return 16'd15679;
      5'd14:   return 16'd16069;
      5'd15:   return 16'd16305;
      default: return 16'd16384;
    endcase
  endfunction

  // {cos, sin} of 2*pi*e/64. Both twiddle sets keep e below 48, so the
  // fourth quadrant is left out.
  function automatic logic [31:0] rotation(input logic [5:0] e);
    logic [15:0] near;
    logic [15:0] far;
    near = sine({1'b0, e[3:0]});
    far = sine(5'd16 - {1'b0, e[3:0]});
    case (e[5:4])
      2'd0:    return {far, near};
      2'd1:    return {-near, far};
      default: return {-far, -near};
    endcase
  endfunction

  // Radix-4 Booth digits {negative, double, single}, least significant first
  function automatic logic [23:0] booth(input logic [15:0] value);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      digits[3*i +: 3] = pab_booth_pkg::digit(bits[2*i +: 3]);
    end
    return digits;
  endfunction

  function automatic logic [23:0] negate(input logic [23:0] digits);
    logic [23:0] negated;
    negated = digits;
    for (int i = 0; i < 8; i++) begin
      negated[3*i+2] = !digits[3*i+2] && (digits[3*i] || digits[3*i+1]);
    end
    return negated;
  endfunction

  // Booth row i of x * digits. The row carries the increment of row i-1 in
  // its two free low bits, and its sign bit is inverted so that the sign
  // extension folds into OFFSET.
  function automatic logic [31:0] product_row(
    input logic [17:0] x,
    input logic [23:0] digits,
    input int          index
  );
    logic [31:0] row;
    row = 32'(pab_booth_pkg::partial(x, digits[3*index +: 3])) << (2 * index);
    if (index > 0) begin
      row[2*index-2] = digits[3*index-1];
    end
    return row;
  endfunction

  function automatic logic [63:0] compress(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // x * first + y * second + OFFSET as three carry-save rows
  function automatic logic [95:0] partial_sums(
    input logic [17:0] x,
    input logic [23:0] first,
    input logic [17:0] y,
    input logic [23:0] second
  );
    logic [31:0] rows [17];
    logic [31:0] level1 [12];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];
    for (int i = 0; i < 8; i++) begin
      rows[i] = product_row(x, first, i);
      rows[i+8] = product_row(y, second, i);
    end
    rows[16] = OFFSET;
    rows[16][14] = first[23] ^ second[23];
    rows[16][15] = first[23] & second[23];

    for (int g = 0; g < 5; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];

    for (int g = 0; g < 4; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return {level5[2], level5[1], level5[0]};
  endfunction

  // Three rows to the rounded 18-bit result
  function automatic logic [17:0] resolve(input logic [95:0] partial);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    logic [31:0] total;
    {carry_bits, sum_bits} = compress(partial[31:0], partial[63:32], partial[95:64]);
    total = sum_bits + carry_bits;
    return total[31:14];
  endfunction

  // Position of the element at the input. The digit registers follow the
  // next value of the counter, reset included, so they always hold the
  // digits for the element at the input.
  always_comb begin
    if (rst) begin
      position_next = FIRST_POSITION[WIDTH-1:0];
    end else if (in_valid) begin
      position_next = position + 1'b1;
    end else begin
      position_next = position;
    end
  end

  always_ff @(posedge clk) begin
    position <= position_next;
  end

  // Exponent: 4*(p%4)*(p3 + 2*p2) for SET 1, (p%16)*(p5 + 2*p4) for SET 2
  if (SET == 1) begin : g_first_set
    logic [3:0] quarter;
    assign quarter = 4'(position_next[1:0]) * 4'({position_next[2], position_next[3]});
    assign exponent_next = {quarter, 2'b00};
  end else begin : g_second_set
    assign exponent_next = 6'(position_next[3:0]) * 6'({position_next[4], position_next[5]});
  end

  // Booth digits of the constants for the element at the input
  assign rotation_next = rotation(exponent_next);

  always_ff @(posedge clk) begin
    cosine_digits <= booth(rotation_next[31:16]);
    sine_digits <= booth(rotation_next[15:0]);
    negative_sine_digits <= negate(booth(rotation_next[15:0]));
  end

  // re*c - im*s and re*s + im*c, reduced to three rows each
  always_ff @(posedge clk) begin
    real_rows <= partial_sums(in_real, cosine_digits, in_imag, negative_sine_digits);
    imag_rows <= partial_sums(in_real, sine_digits, in_imag, cosine_digits);
  end

  // Final adders
  always_ff @(posedge clk) begin
    out_real <= resolve(real_rows);
    out_imag <= resolve(imag_rows);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      rows_valid <= in_valid;
      out_valid <= rows_valid;
    end
  end

  assign active = rows_valid || out_valid;

endmodule
