// Kit gating cell for the proofs, a latch that is open while CLK is low
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @* if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
