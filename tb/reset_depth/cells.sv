// Behavioral models of the two kit cells that the RTL instantiates, for the
// reset-depth run's Verilator build (tb/reset_depth/run.sh). Zero delay, as
// the bench's own simulations are.

// Flop with active-low asynchronous reset and set, inverted output
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);
  logic q;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      q <= 1'b0;
    else if (!SETN)
      q <= 1'b1;
    else
      q <= D;
  assign QN = ~q;
endmodule

// Clock gate: the enable (or the test enable) is latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
