// The locked testbench with an open-gate shadow of the design beside it.
`timescale 1ns / 1ps

`define CONTROL_DUT bench.dut
`define CONTROL_SAMPLE bench.sample_tick

module stap_control_tb;

  stap_tb bench ();

  `include "control_compare.svh"

endmodule
