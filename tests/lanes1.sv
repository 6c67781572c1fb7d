`timescale 1ns/1ps

// Testbench with a one-lane engine. Verilator takes a defparam only one level down, so this
// variant is the bench itself with the parameter set, compiled instead of tb/pab_tb.sv.
module pab_tb;
  defparam dut.LANES = 1;
`include "tb/pab_tb_body.svh"
endmodule
