// One radix-2 stage of the delay-feedback IFFT. While bit STAGE of the
// element position is clear, the element goes into the delay line and the
// line returns a difference left by the previous butterfly. While it is set,
// the element meets its partner DELAY positions earlier, the halved sum goes
// on and the halved difference goes back into the line. Odd stages multiply
// the later partner by j when bit STAGE-1 of the position is set.
module pab_ifft_stage #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [17:0] in_real,
  input  logic [17:0] in_imag,
  output logic        out_valid,
  output logic [17:0] out_real,
  output logic [17:0] out_imag
);

  localparam int DELAY = 1 << STAGE;

  // The first element after a reset is the last difference of every stage
  // ahead, so the position starts 2^STAGE - 1 places before zero.
  localparam logic [5:0] FIRST_POSITION = 6'(65 - DELAY);

  logic [STAGE:0] position;
  logic           second_half;
  logic           rotate;
  logic [DELAY-1:0][35:0] line;
  logic [35:0]    line_in;
  logic [17:0]    early_real;
  logic [17:0]    early_imag;
  logic [17:0]    partner_real;
  logic [17:0]    partner_imag;
  logic [17:0]    sum_real;
  logic [17:0]    sum_imag;
  logic [17:0]    difference_real;
  logic [17:0]    difference_imag;

  // (u + v) >> 1 or (u - v) >> 1 in one adder. The low guard bits carry the
  // increment of the two's complement into the sum.
  function automatic logic [17:0] half_sum(
    input logic [17:0] early,
    input logic [17:0] late,
    input logic        subtract
  );
    logic [19:0] total;
    total = {early[17], early, 1'b1} + {late[17] ^ subtract, late ^ {18{subtract}}, subtract};
    return total[19:2];
  endfunction

  // Position of the element at the input
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= FIRST_POSITION[STAGE:0];
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  assign second_half = position[STAGE];

  if (STAGE % 2 == 1) begin : g_rotate
    assign rotate = position[STAGE-1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // Butterfly, with j*v = (-v.im, v.re) folded into the operand choice
  assign {early_real, early_imag} = line[DELAY-1];
  assign partner_real = rotate ? in_imag : in_real;
  assign partner_imag = rotate ? in_real : in_imag;

  assign sum_real = half_sum(early_real, partner_real, rotate);
  assign sum_imag = half_sum(early_imag, partner_imag, 1'b0);
  assign difference_real = half_sum(early_real, partner_real, !rotate);
  assign difference_imag = half_sum(early_imag, partner_imag, 1'b1);

  // Delay line
  assign line_in = second_half ? {difference_real, difference_imag} : {in_real, in_imag};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line[0] <= line_in;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (second_half) begin
      out_real <= sum_real;
      out_imag <= sum_imag;
    end else begin
      out_real <= early_real;
      out_imag <= early_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
