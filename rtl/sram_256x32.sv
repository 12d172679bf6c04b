// One 256x32 SRAM macro used as a simple dual-port memory: write on port 0, read on port 1.
module sram_256x32 (
  input  logic        clk_i,
  input  logic [2:0]  test_mode_i,   // copies of the scan mode, which deselects both ports
  input  logic        wr_en_i,
  input  logic [7:0]  wr_addr_i,
  input  logic [31:0] wr_data_i,
  input  logic        rd_en_i,
  input  logic [7:0]  rd_addr_i,
  output logic [31:0] rd_data_o      // valid after the falling edge of the cycle that follows rd_en_i
);

  logic test_mode;
  logic write_select_n;
  logic read_select_n;

  // DESELECT
  // Each macro votes the copies itself, so a transient on one voter reaches half of one word.
  tmr_voter #(.WIDTH(1)) u_test_mode_vote (
    .a_i(test_mode_i[0]),
    .b_i(test_mode_i[1]),
    .c_i(test_mode_i[2]),
    .y_o(test_mode),
    .mismatch_o()
  );

  assign write_select_n = ~(wr_en_i & ~test_mode);
  assign read_select_n = ~(rd_en_i & ~test_mode);

  // MACRO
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
