module scan_shift_broken (clk_i, clk_cfg_i, rst_ni, rst_cfg_ni, scan_en_i, test_mode_i, scan_in_i, scan_out_o);
  input clk_i;
  input clk_cfg_i;
  input rst_ni;
  input rst_cfg_ni;
  input [2:0] scan_en_i;
  input [2:0] test_mode_i;
  input [1:0] scan_in_i;
  output [1:0] scan_out_o;
  wire core_0;
  wire core_1;
  wire config_0;
  wire config_1;

  sky130_fd_sc_hd__sdfrtp_1 core_first (.CLK(clk_i), .D(1'b0), .SCD(scan_in_i[0]), .SCE(scan_en_i[0]), .RESET_B(rst_ni), .Q(core_0));
  sky130_fd_sc_hd__sdfxtp_1 core_second (.CLK(clk_i), .D(1'b0), .SCD(core_0), .SCE(scan_en_i[1]), .Q(core_1));
  sky130_fd_sc_hd__sdfxtp_1 core_third (.CLK(clk_i), .D(1'b0), .SCD(core_1), .SCE(scan_en_i[2]), .Q(scan_out_o[0]));
  sky130_fd_sc_hd__sdfxtp_1 config_first (.CLK(clk_cfg_i), .D(1'b0), .SCD(scan_in_i[1]), .SCE(scan_en_i[0]), .Q(config_0));
  sky130_fd_sc_hd__sdfxtp_1 config_second (.CLK(clk_cfg_i), .D(1'b0), .SCD(config_0), .SCE(scan_en_i[0]), .Q(config_1));
  sky130_fd_sc_hd__sdfxtp_1 config_third (.CLK(clk_cfg_i), .D(1'b0), .SCD(config_0), .SCE(scan_en_i[0]), .Q(scan_out_o[1]));
endmodule
