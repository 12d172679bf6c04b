// AXI4-Lite configuration slave with tile coordinates, port enables, port status and error counter access.
module cfg_regs
  import router_pkg::*;
(
  // CLOCK AND RESETS
  input  logic                        clk_i,
  input  logic [2:0]                  rst_ni,             // synchronous to clk_i
  input  logic [2:0]                  test_en_i,
  input  logic [2:0]                  core_rst_ni,        // core readout reset, synchronous to clk_i
  input  logic [2:0]                  early_rst_ni,       // clearing synchronizer of this domain

  // AXI4-LITE WRITE
  input  logic                        axi_awvalid_i,
  output logic                        axi_awready_o,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                 axi_awaddr_i,       // bits 1:0 ignored
  input  logic [2:0]                  axi_awprot_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        axi_wvalid_i,
  output logic                        axi_wready_o,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                 axi_wdata_i,        // only byte 0 holds fields
  input  logic [3:0]                  axi_wstrb_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        axi_bvalid_o,
  input  logic                        axi_bready_i,
  output logic [1:0]                  axi_bresp_o,

  // AXI4-LITE READ
  input  logic                        axi_arvalid_i,
  output logic                        axi_arready_o,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                 axi_araddr_i,       // bits 1:0 ignored
  input  logic [2:0]                  axi_arprot_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        axi_rvalid_o,
  input  logic                        axi_rready_i,
  output logic [31:0]                 axi_rdata_o,
  output logic [1:0]                  axi_rresp_o,

  // CONFIGURATION, ONE VIEW PER REPLICA
  output logic [2:0][COORD_WIDTH-1:0] tile_x_o,
  output logic [2:0][COORD_WIDTH-1:0] tile_y_o,
  output logic [2:0][NUM_PORTS-1:0]   port_enable_o,

  // CORE DOMAIN
  output logic [2:0][14:0]            counter_clear_o,    // index 3 * port + kind
  input  logic [14:0][15:0]           counter_value_i,
  input  logic [NUM_PORTS-1:0]        status_ready_out_i,
  input  logic [NUM_PORTS-1:0]        status_ready_in_i
);

  // REGISTER TARGETS
  // Codes 0 to 14 select the error counter of that index.
  localparam int NUM_COUNTERS = 3 * NUM_PORTS;
  localparam logic [4:0] TARGET_TILE = 5'd15;
  localparam logic [4:0] TARGET_ENABLE = 5'd16;
  localparam logic [4:0] TARGET_STATUS = 5'd17;
  localparam logic [4:0] TARGET_NONE = 5'd31;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic error;          // response is SLVERR
    logic response;       // bvalid
    logic data_held;
    logic address_held;
  } write_state_t;

  typedef struct packed {
    logic error;          // response is SLVERR
    logic response;       // rvalid
  } read_state_t;

  typedef struct packed {
    logic       strobe;   // byte lane 0 written
    logic [7:0] value;
  } write_data_t;

  typedef struct packed {
    logic [NUM_PORTS-1:0]   enable;
    logic [COORD_WIDTH-1:0] y;
    logic [COORD_WIDTH-1:0] x;
  } config_t;

  function automatic logic [4:0] decode_address(input logic [11:2] word);
    logic [4:0] target;
    target = TARGET_NONE;
    if (word == 10'h000) begin
      target = TARGET_TILE;
    end else if (word == 10'h001) begin
      target = TARGET_ENABLE;
    end else if (word == 10'h002) begin
      target = TARGET_STATUS;
    end else if (word[11:8] == 4'h1 && word[7:4] < 4'(NUM_PORTS) && word[3:2] != 2'd3) begin
      target = 5'(3 * word[7:4] + 4'(word[3:2]));
    end
    return target;
  endfunction

  // REPLICA VIEWS
  logic [2:0]              early_open;
  logic [2:0]              open_port;
  write_state_t [2:0]      write_state;
  write_state_t [2:0]      write_next;
  read_state_t [2:0]       read_state;
  read_state_t [2:0]       read_next;
  logic [2:0][4:0]         write_target;
  logic [2:0][4:0]         address_target;
  logic [2:0][4:0]         read_target;
  write_data_t [2:0]       write_data;
  write_data_t [2:0]       data_next;
  config_t [2:0]           config_state;
  config_t [2:0]           config_next;
  logic [2:0][14:0]        clear_state;
  logic [2:0][14:0]        clear_next;

  logic [2:0]              aw_ready;
  logic [2:0]              w_ready;
  logic [2:0]              ar_ready;
  logic [2:0]              aw_take;
  logic [2:0]              w_take;
  logic [2:0]              ar_take;
  logic [2:0]              write_fire;
  logic [2:0]              write_refused;
  logic [2:0]              config_write;
  logic [2:0]              clear_enable;

  // HANDSHAKES
  // Both resets come from flops on this clock, so the readys fall at the edge before the one at which
  // the registers or the counters take their reset, and no transfer is accepted into logic in reset.
  // A configuration reset pulse that ends between two edges releases the clearing synchronizer
  // before the sampled reset asserts, so the readys also follow that synchronizer through a flop.
  tmr_reg #(.WIDTH(1), .SYNC_RESET(1'b1)) u_early_open (
    .clk_i(clk_i),
    .rst_ni(early_rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i({3{1'b1}}),
    .q_o(early_open),
    .raw_o(),
    .mismatch_o()
  );

  for (genvar r = 0; r < 3; r++) begin : g_handshake
    assign open_port[r] = rst_ni[r] & core_rst_ni[r] & early_open[r];
    assign aw_ready[r] = open_port[r] & ~write_state[r].address_held & ~write_state[r].response;
    assign w_ready[r] = open_port[r] & ~write_state[r].data_held & ~write_state[r].response;
    assign ar_ready[r] = open_port[r] & ~read_state[r].response;

    assign aw_take[r] = axi_awvalid_i & aw_ready[r];
    assign w_take[r] = axi_wvalid_i & w_ready[r];
    assign ar_take[r] = axi_arvalid_i & ar_ready[r];

    assign write_fire[r] = write_state[r].address_held & write_state[r].data_held;

    assign address_target[r] = decode_address(axi_awaddr_i[11:2]);
    assign read_target[r] = decode_address(axi_araddr_i[11:2]);
    assign data_next[r] = {axi_wstrb_i[0], axi_wdata_i[7:0]};

    assign write_next[r].address_held = ~write_fire[r] & (write_state[r].address_held | aw_take[r]);
    assign write_next[r].data_held = ~write_fire[r] & (write_state[r].data_held | w_take[r]);
    assign write_next[r].response = write_fire[r] | (write_state[r].response & ~axi_bready_i);
    assign write_refused[r] = (write_target[r] == TARGET_STATUS) | (write_target[r] == TARGET_NONE);
    assign write_next[r].error = write_fire[r] ? write_refused[r] : write_state[r].error;

    assign read_next[r].response = ar_take[r] | (read_state[r].response & ~axi_rready_i);
    assign read_next[r].error = ar_take[r] ? read_target[r] == TARGET_NONE : read_state[r].error;
  end

  tmr_reg #(.WIDTH($bits(write_state_t)), .SYNC_RESET(1'b1)) u_write_state (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(write_next),
    .q_o(write_state),
    .raw_o(),
    .mismatch_o()
  );

  tmr_reg #(.WIDTH($bits(read_state_t)), .SYNC_RESET(1'b1)) u_read_state (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(read_next),
    .q_o(read_state),
    .raw_o(),
    .mismatch_o()
  );

  // HELD WRITE ADDRESS AND DATA
  // The address is kept decoded, as a register target.
  tmr_reg #(.WIDTH(5), .GATED(1'b1), .SYNC_RESET(1'b1)) u_write_target (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(aw_take),
    .d_i(address_target),
    .q_o(write_target),
    .raw_o(),
    .mismatch_o()
  );

  tmr_reg #(.WIDTH($bits(write_data_t)), .GATED(1'b1), .SYNC_RESET(1'b1)) u_write_data (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(w_take),
    .d_i(data_next),
    .q_o(write_data),
    .raw_o(),
    .mismatch_o()
  );

  // CONFIGURATION REGISTERS
  for (genvar r = 0; r < 3; r++) begin : g_config
    logic tile_write;
    logic enable_write;

    assign tile_write = write_target[r] == TARGET_TILE;
    assign enable_write = write_target[r] == TARGET_ENABLE;
    assign config_write[r] = write_fire[r] & write_data[r].strobe & (tile_write | enable_write);

    assign config_next[r].x = tile_write ? write_data[r].value[3:0] : config_state[r].x;
    assign config_next[r].y = tile_write ? write_data[r].value[7:4] : config_state[r].y;
    assign config_next[r].enable = enable_write ? write_data[r].value[NUM_PORTS-1:0] : config_state[r].enable;

    assign tile_x_o[r] = config_state[r].x;
    assign tile_y_o[r] = config_state[r].y;
    assign port_enable_o[r] = config_state[r].enable;
  end

  tmr_reg #(.WIDTH($bits(config_t)), .GATED(1'b1), .SYNC_RESET(1'b1)) u_config (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(config_write),
    .d_i(config_next),
    .q_o(config_state),
    .raw_o(),
    .mismatch_o()
  );

  // COUNTER CLEAR REQUESTS
  // A request is high for exactly the cfg_clk cycle after the write, which the core sees as two
  // core cycles. The core acts on its first cycle only.
  for (genvar r = 0; r < 3; r++) begin : g_clear
    for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
      assign clear_next[r][i] = write_fire[r] & (write_target[r] == 5'(i));
    end

    assign clear_enable[r] = write_fire[r] | (|clear_state[r]);
  end

  tmr_reg #(.WIDTH(NUM_COUNTERS), .GATED(1'b1), .SYNC_RESET(1'b1)) u_clear (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(clear_enable),
    .d_i(clear_next),
    .q_o(clear_state),
    .raw_o(),
    .mismatch_o()
  );

  assign counter_clear_o = clear_state;

  // READ DATA
  // Fields end at bit 15, so only the low half is stored.
  logic [15:0] read_value;
  logic [15:0] read_data;

  always_comb begin
    read_value = '0;
    if (read_target[0] < 5'(NUM_COUNTERS)) begin
      read_value = counter_value_i[read_target[0]];
    end else if (read_target[0] == TARGET_TILE) begin
      read_value[7:0] = {config_state[0].y, config_state[0].x};
    end else if (read_target[0] == TARGET_ENABLE) begin
      read_value[NUM_PORTS-1:0] = config_state[0].enable;
    end else if (read_target[0] == TARGET_STATUS) begin
      read_value[NUM_PORTS-1:0] = status_ready_out_i;
      read_value[8 +: NUM_PORTS] = status_ready_in_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni[0]) begin
      read_data <= '0;
    end else if (ar_take[0]) begin
      read_data <= read_value;
    end
  end

  // AXI OUTPUTS
  assign axi_awready_o = aw_ready[0];
  assign axi_wready_o = w_ready[0];
  assign axi_bvalid_o = rst_ni[0] & write_state[0].response;
  assign axi_bresp_o = write_state[0].error ? RESP_SLVERR : RESP_OKAY;

  assign axi_arready_o = ar_ready[0];
  assign axi_rvalid_o = rst_ni[0] & read_state[0].response;
  assign axi_rresp_o = read_state[0].error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rdata_o = {16'h0000, read_data};

endmodule
