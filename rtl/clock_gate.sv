// Latch-based clock gate around the kit's sdlclkp cell.
module clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK(clk_i),
    .GATE(en_i),
    .SCE(test_en_i),
    .GCLK(gclk_o)
  );

endmodule
