module triplets_unreadable (clk_i, d_i, q_o);
  input clk_i;
  input d_i;
  output q_o;

  sky130_fd_sc_hd__dfxtp_1 \u_state.replica0$_DFF_P_  (clk_i, d_i, q_o);
endmodule
