// Radix-4 Booth recoding shared by the squarer and the twiddle multipliers
package pab_booth_pkg;

  // Digit {negative, double, single} of bits {2i+1, 2i, 2i-1}
  function automatic logic [2:0] digit(input logic [2:0] bits);
    logic single;
    logic double;
    logic negative;
    single = bits[1] ^ bits[0];
    double = (bits[2] ^ bits[1]) & !(bits[1] ^ bits[0]);
    negative = bits[2] & !(bits[1] & bits[0]);
    return {negative, double, single};
  endfunction

  // Partial product of an 18-bit multiplicand, ones' complement when the
  // digit is negative, with its sign bit inverted for the folded extension
  function automatic logic [18:0] partial(input logic [17:0] x, input logic [2:0] code);
    logic [18:0] multiple;
    logic [18:0] value;
    multiple = ({19{code[0]}} & {x[17], x}) | ({19{code[1]}} & {x, 1'b0});
    value = multiple ^ {19{code[2]}};
    return {!value[18], value[17:0]};
  endfunction

endpackage
