module triplets_scan_vote (clk_i, en_i, scan_en_i, flit_i);
  input clk_i;
  input en_i;
  input [2:0] scan_en_i;
  input [1:0] flit_i;
  wire \u_valid.replica0 ;
  wire \u_valid.replica1 ;
  wire \u_valid.replica2 ;
  wire clk_link;
  wire clk_out;
  wire link_vote;
  wire link_vote_buffered;
  wire refill_vote_0;
  wire refill_vote_1;
  wire refill_vote_1_inverted;
  wire out_vote_0;
  wire out_vote_1;
  wire out_gate_vote;

  // triplet
  sky130_fd_sc_hd__sdfxtp_1 \u_valid.replica0$_DFF_P_  (.CLK(clk_i), .D(1'b0), .SCD(1'b0), .SCE(scan_en_i[0]), .Q(\u_valid.replica0 ));
  sky130_fd_sc_hd__sdfxtp_1 \u_valid.replica1$_DFF_P_  (.CLK(clk_i), .D(1'b0), .SCD(1'b0), .SCE(scan_en_i[1]), .Q(\u_valid.replica1 ));
  sky130_fd_sc_hd__sdfxtp_1 \u_valid.replica2$_DFF_P_  (.CLK(clk_i), .D(1'b0), .SCD(1'b0), .SCE(scan_en_i[2]), .Q(\u_valid.replica2 ));
  sky130_fd_sc_hd__maj3_1 \u_valid.voter0.g_bit[0].u_maj  (.A(\u_valid.replica0 ), .B(\u_valid.replica1 ), .C(\u_valid.replica2 ), .X());
  sky130_fd_sc_hd__maj3_1 \u_valid.voter1.g_bit[0].u_maj  (.A(\u_valid.replica0 ), .B(\u_valid.replica1 ), .C(\u_valid.replica2 ), .X());
  sky130_fd_sc_hd__maj3_1 \u_valid.voter2.g_bit[0].u_maj  (.A(\u_valid.replica0 ), .B(\u_valid.replica1 ), .C(\u_valid.replica2 ), .X());

  // one voter for a whole word and its clock gate
  sky130_fd_sc_hd__maj3_1 \u_scan_en_vote.g_bit[0].u_maj  (.A(scan_en_i[0]), .B(scan_en_i[1]), .C(scan_en_i[2]), .X(link_vote));
  sky130_fd_sc_hd__buf_2 link_vote_buffer (.A(link_vote), .X(link_vote_buffered));
  sky130_fd_sc_hd__sdlclkp_1 \u_link.u_flit_gate.u_cell  (.CLK(clk_i), .GATE(en_i), .SCE(link_vote), .GCLK(clk_link));
  sky130_fd_sc_hd__sdfxtp_1 \u_link.flit_o[0]$_DFF_P_  (.CLK(clk_link), .D(flit_i[0]), .SCD(1'b0), .SCE(link_vote_buffered), .Q());
  sky130_fd_sc_hd__sdfxtp_1 \u_link.flit_o[1]$_DFF_P_  (.CLK(clk_link), .D(flit_i[1]), .SCD(1'b0), .SCE(link_vote_buffered), .Q());

  // vote of two copies, and an inverted vote
  sky130_fd_sc_hd__maj3_1 refill_voter_0 (.A(scan_en_i[0]), .B(scan_en_i[0]), .C(scan_en_i[2]), .X(refill_vote_0));
  sky130_fd_sc_hd__maj3_1 refill_voter_1 (.A(scan_en_i[0]), .B(scan_en_i[1]), .C(scan_en_i[2]), .X(refill_vote_1));
  sky130_fd_sc_hd__inv_1 refill_vote_inverter (.A(refill_vote_1), .Y(refill_vote_1_inverted));
  sky130_fd_sc_hd__sdfxtp_1 \u_refill.flit[0]$_DFF_P_  (.CLK(clk_i), .D(flit_i[0]), .SCD(1'b0), .SCE(refill_vote_0), .Q());
  sky130_fd_sc_hd__sdfxtp_1 \u_refill.flit[1]$_DFF_P_  (.CLK(clk_i), .D(flit_i[1]), .SCD(1'b0), .SCE(refill_vote_1_inverted), .Q());

  // one voter per bit position and per clock gate
  sky130_fd_sc_hd__maj3_1 out_voter_0 (.A(scan_en_i[0]), .B(scan_en_i[1]), .C(scan_en_i[2]), .X(out_vote_0));
  sky130_fd_sc_hd__maj3_1 out_voter_1 (.A(scan_en_i[0]), .B(scan_en_i[1]), .C(scan_en_i[2]), .X(out_vote_1));
  sky130_fd_sc_hd__maj3_1 out_gate_voter (.A(scan_en_i[0]), .B(scan_en_i[1]), .C(scan_en_i[2]), .X(out_gate_vote));
  sky130_fd_sc_hd__sdlclkp_1 \u_out.u_flit_gate.u_cell  (.CLK(clk_i), .GATE(en_i), .SCE(out_gate_vote), .GCLK(clk_out));
  sky130_fd_sc_hd__sdfxtp_1 \u_out.flit_o[0]$_DFF_P_  (.CLK(clk_out), .D(flit_i[0]), .SCD(1'b0), .SCE(out_vote_0), .Q());
  sky130_fd_sc_hd__sdfxtp_1 \u_out.flit_o[1]$_DFF_P_  (.CLK(clk_out), .D(flit_i[1]), .SCD(1'b0), .SCE(out_vote_1), .Q());
  sky130_fd_sc_hd__sdfxtp_1 \u_out.parity$_DFF_P_  (.CLK(clk_out), .D(en_i), .SCD(1'b0), .SCE(out_vote_0), .Q());
endmodule
