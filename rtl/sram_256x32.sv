// One 256x32 SRAM macro used as a simple dual-port memory: write on port 0, read on port 1.
module sram_256x32 (
  input  logic        clk_i,
  input  logic        test_mode_i,   // deselects both ports during scan
  input  logic        wr_en_i,
  input  logic [7:0]  wr_addr_i,
  input  logic [31:0] wr_data_i,
  input  logic        rd_en_i,
  input  logic [7:0]  rd_addr_i,
  output logic [31:0] rd_data_o      // valid after the falling edge of the cycle that follows rd_en_i
);

  logic write_select_n;
  logic read_select_n;

  assign write_select_n = ~(wr_en_i & ~test_mode_i);
  assign read_select_n = ~(rd_en_i & ~test_mode_i);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk_i),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(wr_addr_i),
    .din0(wr_data_i),
    .dout0(),
    .clk1(clk_i),
    .csb1(read_select_n),
    .addr1(rd_addr_i),
    .dout1(rd_data_o)
  );

endmodule
