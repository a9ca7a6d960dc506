// Behavioural models of the kit's sequential cells for Verilator, written from their Liberty functions.

// Every flop and latch takes its start value from the start generator at time 0
import "DPI-C" function bit gatesim_flop_start();
import "DPI-C" function bit gatesim_latch_start();

// SCAN FLOPS
// state holds Q, so an all-ones start gives QN low
`define GATESIM_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  reg state; \
  initial state = gatesim_flop_start(); \
  always @(posedge CLK) \
    state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

`GATESIM_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`GATESIM_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`GATESIM_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`GATESIM_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// PLAIN FLOPS
`define GATESIM_FLOP_QN(name) \
module name (QN, D, CLK); \
  output QN; \
  input D, CLK; \
  reg state; \
  initial state = gatesim_flop_start(); \
  always @(posedge CLK) \
    state <= D; \
  assign QN = ~state; \
endmodule

`GATESIM_FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`GATESIM_FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`GATESIM_FLOP_QN(DFFHQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg state;

  initial state = gatesim_flop_start();

  always @(posedge CLK)
    state <= D;

  assign Q = state;
endmodule

// ASYNCHRONOUS SET AND RESET
// RESETN clears Q and SETN sets it. With both low the Liberty model gives Q high.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg state;

  initial state = gatesim_flop_start();

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;

  assign QN = ~state;
endmodule

// CLOCK GATES
// Latch open while CLK is low, as in latch_posedge_precontrol
`define GATESIM_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  initial enable = gatesim_latch_start(); \
  always @(*) \
    if (!CLK) \
      enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`GATESIM_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`GATESIM_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
