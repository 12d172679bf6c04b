module triplets_merged (clk_i, rst_ni, scan_en_i, state_o);
  input clk_i;
  input rst_ni;
  input [2:0] scan_en_i;
  output [2:0] state_o;
  wire \u_state.replica0[0] ;
  wire \u_state.replica1[0] ;
  wire \u_state.replica0[1] ;
  wire \u_state.replica1[1] ;
  wire \u_state.replica2[1] ;
  wire scan_enable_1;

  sky130_fd_sc_hd__sdfrtp_1 \u_state.replica0[0]$_DFF_PP0_  (.CLK(clk_i), .D(state_o[0]), .SCD(1'b0), .SCE(scan_en_i[0]), .RESET_B(rst_ni), .Q(\u_state.replica0[0] ));
  sky130_fd_sc_hd__sdfrtp_1 \u_state.replica1[0]$_DFF_PP0_  (.CLK(clk_i), .D(state_o[1]), .SCD(1'b0), .SCE(scan_en_i[1]), .RESET_B(rst_ni), .Q(\u_state.replica1[0] ));
  sky130_fd_sc_hd__maj3_1 \u_state.voter0.g_bit[0].u_maj  (.A(\u_state.replica0[0] ), .B(\u_state.replica1[0] ), .C(\u_state.replica1[0] ), .X(state_o[0]));
  sky130_fd_sc_hd__maj3_1 \u_state.voter1.g_bit[0].u_maj  (.A(\u_state.replica0[0] ), .B(\u_state.replica1[0] ), .C(\u_state.replica1[0] ), .X(state_o[1]));
  sky130_fd_sc_hd__maj3_1 \u_state.voter2.g_bit[0].u_maj  (.A(\u_state.replica0[0] ), .B(\u_state.replica1[0] ), .C(\u_state.replica1[0] ), .X(state_o[2]));

  sky130_fd_sc_hd__buf_4 scan_enable_tree (.A(scan_en_i[1]), .X(scan_enable_1));
  sky130_fd_sc_hd__sdfrtp_1 \u_state.replica0[1]$_DFF_PP0_  (.CLK(clk_i), .D(1'b0), .SCD(1'b0), .SCE(scan_enable_1), .RESET_B(rst_ni), .Q(\u_state.replica0[1] ));
  sky130_fd_sc_hd__sdfrtp_1 \u_state.replica1[1]$_DFF_PP0_  (.CLK(clk_i), .D(1'b0), .SCD(1'b0), .SCE(scan_enable_1), .RESET_B(rst_ni), .Q(\u_state.replica1[1] ));
  sky130_fd_sc_hd__sdfrtp_1 \u_state.replica2[1]$_DFF_PP0_  (.CLK(clk_i), .D(1'b0), .SCD(1'b0), .SCE(scan_en_i[2]), .RESET_B(rst_ni), .Q(\u_state.replica2[1] ));
  sky130_fd_sc_hd__maj3_1 \u_state.voter0.g_bit[1].u_maj  (.A(\u_state.replica0[1] ), .B(\u_state.replica1[1] ), .C(\u_state.replica2[1] ), .X());
  sky130_fd_sc_hd__maj3_1 \u_state.voter1.g_bit[1].u_maj  (.A(\u_state.replica0[1] ), .B(\u_state.replica1[1] ), .C(\u_state.replica2[1] ), .X());
  sky130_fd_sc_hd__maj3_1 \u_state.voter2.g_bit[1].u_maj  (.A(\u_state.replica0[1] ), .B(\u_state.replica1[1] ), .C(\u_state.replica2[1] ), .X());
endmodule
