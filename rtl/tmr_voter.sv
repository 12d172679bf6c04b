// Bitwise two-of-three vote built from kit majority cells, with a disagreement flag.
module tmr_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a_i,
  input  logic [WIDTH-1:0] b_i,
  input  logic [WIDTH-1:0] c_i,
  output logic [WIDTH-1:0] y_o,
  output logic             mismatch_o
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__maj3_1 u_maj (
      .A(a_i[i]),
      .B(b_i[i]),
      .C(c_i[i]),
      .X(y_o[i])
    );
  end

  assign mismatch_o = |((a_i ^ b_i) | (a_i ^ c_i));

endmodule
