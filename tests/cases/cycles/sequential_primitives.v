// ============================================================================
// sequential_primitives.v
// Flip-flop and latch primitives of the cell models for Verilator
// ============================================================================

// The kit's sequential primitive tables become blocking updates when built
// with Verilator, so one flip-flop can see another's new value on the same
// edge and the netlist loses its pipeline. These modules take the
// primitives' names, with nonblocking updates, and stand in for them in the
// netlist builds. The kit's tables are kept out by their include guards.

`timescale 1ns / 1ps

module sky130_fd_sc_hd__udp_dff$P (Q, D, CLK);
  output reg Q;
  input      D;
  input      CLK;

  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (Q, D, CLK, RESET);
  output reg Q;
  input      D;
  input      CLK;
  input      RESET;

  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else       Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (Q, D, CLK, SET);
  output reg Q;
  input      D;
  input      CLK;
  input      SET;

  always @(posedge CLK or posedge SET)
    if (SET) Q <= 1'b1;
    else     Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (Q, D, GATE);
  output reg Q;
  input      D;
  input      GATE;

  always_latch
    if (GATE) Q = D;
endmodule
