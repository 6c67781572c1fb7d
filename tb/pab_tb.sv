`timescale 1ns/1ps

// Self-checking top-level testbench of the pilot acquisition bank, one run per +test=NAME
module pab_tb;
`include "tb/pab_tb_body.svh"
endmodule
