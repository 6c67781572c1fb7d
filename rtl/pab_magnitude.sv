// Squared magnitude (re^2 + im^2) >> 2 in three cycles. Both squares are
// radix-4 Booth products whose 19 rows are reduced to six in the first
// cycle and to two in the second, and the third cycle adds them. The sum
// is kept modulo 2^34, which is exactly the 32-bit result after the shift.
module pab_magnitude (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [17:0] in_real,
  input  logic [17:0] in_imag,
  output logic        out_valid,
  output logic [31:0] out_magnitude,
  output logic        active
);

  // Sign-extension constant of the 18 Booth rows
  localparam logic [33:0] OFFSET = 34'd0 - (34'd87381 << 19);

  logic         rows_valid;
  logic         pair_valid;
  logic [203:0] rows;
  logic [67:0]  pair;
  logic [33:0]  total;

  // Radix-4 Booth digits {negative, double, single}, least significant first
  function automatic logic [26:0] booth(input logic [17:0] value);
    logic [18:0] bits;
    logic [26:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      digits[3*i +: 3] = pab_booth_pkg::digit(bits[2*i +: 3]);
    end
    return digits;
  endfunction

  // Booth row i of x * digits, with the increment of row i-1 in its free
  // low bits and an inverted sign bit
  function automatic logic [33:0] product_row(
    input logic [17:0] x,
    input logic [26:0] digits,
    input int          index
  );
    logic [33:0] row;
    row = 34'(pab_booth_pkg::partial(x, digits[3*index +: 3])) << (2 * index);
    if (index > 0) begin
      row[2*index-2] = digits[3*index-1];
    end
    return row;
  endfunction

  function automatic logic [67:0] compress(
    input logic [33:0] a,
    input logic [33:0] b,
    input logic [33:0] c
  );
    logic [33:0] sum_bits;
    logic [33:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // re^2 + im^2 + OFFSET as six carry-save rows
  function automatic logic [203:0] squares(input logic [17:0] x, input logic [17:0] y);
    logic [26:0] x_digits;
    logic [26:0] y_digits;
    logic [33:0] row [19];
    logic [33:0] level1 [13];
    logic [33:0] level2 [9];
    logic [33:0] level3 [6];
    x_digits = booth(x);
    y_digits = booth(y);
    for (int i = 0; i < 9; i++) begin
      row[i] = product_row(x, x_digits, i);
      row[i+9] = product_row(y, y_digits, i);
    end
    row[18] = OFFSET;
    row[18][16] = x_digits[26] ^ y_digits[26];
    row[18][17] = x_digits[26] & y_digits[26];

    for (int g = 0; g < 6; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(row[3*g], row[3*g+1], row[3*g+2]);
    end
    level1[12] = row[18];

    for (int g = 0; g < 4; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[8] = level1[12];

    for (int g = 0; g < 3; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    return {level3[5], level3[4], level3[3], level3[2], level3[1], level3[0]};
  endfunction

  // Six rows to two
  function automatic logic [67:0] reduce(input logic [203:0] partial);
    logic [33:0] sum4a;
    logic [33:0] carry4a;
    logic [33:0] sum4b;
    logic [33:0] carry4b;
    logic [33:0] sum5;
    logic [33:0] carry5;
    logic [33:0] sum6;
    logic [33:0] carry6;
    {carry4a, sum4a} = compress(partial[33:0], partial[67:34], partial[101:68]);
    {carry4b, sum4b} = compress(partial[135:102], partial[169:136], partial[203:170]);
    {carry5, sum5} = compress(sum4a, carry4a, sum4b);
    {carry6, sum6} = compress(sum5, carry5, carry4b);
    return {carry6, sum6};
  endfunction

  // Booth rows and first reduction
  always_ff @(posedge clk) begin
    rows <= squares(in_real, in_imag);
  end

  // Second reduction
  always_ff @(posedge clk) begin
    pair <= reduce(rows);
  end

  // Final adder
  assign total = pair[33:0] + pair[67:34];

  always_ff @(posedge clk) begin
    out_magnitude <= total[33:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
      pair_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      rows_valid <= in_valid;
      pair_valid <= rows_valid;
      out_valid <= pair_valid;
    end
  end

  assign active = rows_valid || pair_valid || out_valid;

endmodule
