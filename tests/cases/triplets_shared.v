module triplets_shared (clk_i, en_i, scan_en_i, flit_i);
  input clk_i;
  input en_i;
  input [2:0] scan_en_i;
  input [1:0] flit_i;
  wire \u_link.flit_o[0] ;
  wire \u_link.flit_o[1] ;
  wire \u_tag.replica0[0] ;
  wire \u_tag.replica1[0] ;
  wire \u_tag.replica2[0] ;
  wire \u_held.replica0 ;
  wire \u_held.replica1 ;
  wire \u_held.replica2 ;
  wire [2:0] clk_held;
  wire head_shared;
  wire head_2;
  wire flit_copy;
  wire enable_shared;
  wire enable_2;
  wire floating;

  // link register
  sky130_fd_sc_hd__dfxtp_1 \u_link.flit_o[0]$_DFF_P_  (.CLK(clk_i), .D(flit_i[0]), .Q(\u_link.flit_o[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_link.flit_o[1]$_DFF_P_  (.CLK(clk_i), .D(flit_i[1]), .Q(\u_link.flit_o[1] ));

  // decoder shared by replicas 0 and 1
  sky130_fd_sc_hd__nand2_1 _101_ (.A(\u_link.flit_o[0] ), .B(\u_link.flit_o[1] ), .Y(head_shared));
  sky130_fd_sc_hd__nand2_1 _102_ (.A(\u_link.flit_o[0] ), .B(\u_link.flit_o[1] ), .Y(head_2));
  sky130_fd_sc_hd__dfxtp_1 \u_tag.replica0[0]$_DFF_P_  (.CLK(clk_i), .D(head_shared), .Q(\u_tag.replica0[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_tag.replica1[0]$_DFF_P_  (.CLK(clk_i), .D(head_shared), .Q(\u_tag.replica1[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_tag.replica2[0]$_DFF_P_  (.CLK(clk_i), .D(head_2), .Q(\u_tag.replica2[0] ));
  sky130_fd_sc_hd__maj3_1 \u_tag.voter0.g_bit[0].u_maj  (.A(\u_tag.replica0[0] ), .B(\u_tag.replica1[0] ), .C(\u_tag.replica2[0] ), .X());
  sky130_fd_sc_hd__maj3_1 \u_tag.voter1.g_bit[0].u_maj  (.A(\u_tag.replica0[0] ), .B(\u_tag.replica1[0] ), .C(\u_tag.replica2[0] ), .X());
  sky130_fd_sc_hd__maj3_1 \u_tag.voter2.g_bit[0].u_maj  (.A(\u_tag.replica0[0] ), .B(\u_tag.replica1[0] ), .C(\u_tag.replica2[0] ), .X());

  // clock gate enable shared by replicas 0 and 1, buffer shared by all
  sky130_fd_sc_hd__or2_1 _104_ (.A(en_i), .B(\u_held.replica0 ), .X(enable_shared));
  sky130_fd_sc_hd__or2_1 _105_ (.A(en_i), .B(floating), .X(enable_2));
  sky130_fd_sc_hd__sdlclkp_1 \u_held.g_gated.g_gate[0].u_gate.u_cell  (.CLK(clk_i), .GATE(enable_shared), .SCE(scan_en_i[0]), .GCLK(clk_held[0]));
  sky130_fd_sc_hd__sdlclkp_1 \u_held.g_gated.g_gate[1].u_gate.u_cell  (.CLK(clk_i), .GATE(enable_shared), .SCE(scan_en_i[1]), .GCLK(clk_held[1]));
  sky130_fd_sc_hd__sdlclkp_1 \u_held.g_gated.g_gate[2].u_gate.u_cell  (.CLK(clk_i), .GATE(enable_2), .SCE(scan_en_i[2]), .GCLK(clk_held[2]));
  sky130_fd_sc_hd__buf_1 _103_ (.A(\u_link.flit_o[0] ), .X(flit_copy));
  sky130_fd_sc_hd__dfxtp_1 \u_held.replica0$_DFF_P_  (.CLK(clk_held[0]), .D(flit_copy), .Q(\u_held.replica0 ));
  sky130_fd_sc_hd__dfxtp_1 \u_held.replica1$_DFF_P_  (.CLK(clk_held[1]), .D(flit_copy), .Q(\u_held.replica1 ));
  sky130_fd_sc_hd__dfxtp_1 \u_held.replica2$_DFF_P_  (.CLK(clk_held[2]), .D(flit_copy), .Q(\u_held.replica2 ));
  sky130_fd_sc_hd__maj3_1 \u_held.voter0.g_bit[0].u_maj  (.A(\u_held.replica0 ), .B(\u_held.replica1 ), .C(\u_held.replica2 ), .X());
  sky130_fd_sc_hd__maj3_1 \u_held.voter1.g_bit[0].u_maj  (.A(\u_held.replica0 ), .B(\u_held.replica1 ), .C(\u_held.replica2 ), .X());
  sky130_fd_sc_hd__maj3_1 \u_held.voter2.g_bit[0].u_maj  (.A(\u_held.replica0 ), .B(\u_held.replica1 ), .C(\u_held.replica2 ), .X());
endmodule
