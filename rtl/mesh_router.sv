// Five-port mesh router tile with triplicated control, SEC-DED coded flits and SRAM input buffers.
module mesh_router #(
  parameter int NUM_VCS = 2,            // set from the first synthesis count
  parameter int LOCAL_OUT_DEPTH = 8,    // credits per VC of the local interface
  localparam int VCW = $clog2(NUM_VCS)
) (
  // CLOCKS AND RESETS
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               clk_cfg_i,
  input  logic               rst_cfg_ni,

  // TEST
  input  logic [2:0]         scan_en_i,
  input  logic [2:0]         test_mode_i,
  input  logic [15:0]        scan_in_i,
  output logic [15:0]        scan_out_o,

  // NORTH
  input  logic [63:0]        north_in_flit_i,
  input  logic [2:0]         north_in_valid_i,
  input  logic [3*VCW-1:0]   north_in_vc_i,
  output logic [2:0]         north_in_credit_o,
  output logic [3*VCW-1:0]   north_in_credit_vc_o,
  output logic [63:0]        north_out_flit_o,
  output logic [2:0]         north_out_valid_o,
  output logic [3*VCW-1:0]   north_out_vc_o,
  input  logic [2:0]         north_out_credit_i,
  input  logic [3*VCW-1:0]   north_out_credit_vc_i,
  output logic [2:0]         north_ready_o,
  input  logic [2:0]         north_ready_i,

  // EAST
  input  logic [63:0]        east_in_flit_i,
  input  logic [2:0]         east_in_valid_i,
  input  logic [3*VCW-1:0]   east_in_vc_i,
  output logic [2:0]         east_in_credit_o,
  output logic [3*VCW-1:0]   east_in_credit_vc_o,
  output logic [63:0]        east_out_flit_o,
  output logic [2:0]         east_out_valid_o,
  output logic [3*VCW-1:0]   east_out_vc_o,
  input  logic [2:0]         east_out_credit_i,
  input  logic [3*VCW-1:0]   east_out_credit_vc_i,
  output logic [2:0]         east_ready_o,
  input  logic [2:0]         east_ready_i,

  // SOUTH
  input  logic [63:0]        south_in_flit_i,
  input  logic [2:0]         south_in_valid_i,
  input  logic [3*VCW-1:0]   south_in_vc_i,
  output logic [2:0]         south_in_credit_o,
  output logic [3*VCW-1:0]   south_in_credit_vc_o,
  output logic [63:0]        south_out_flit_o,
  output logic [2:0]         south_out_valid_o,
  output logic [3*VCW-1:0]   south_out_vc_o,
  input  logic [2:0]         south_out_credit_i,
  input  logic [3*VCW-1:0]   south_out_credit_vc_i,
  output logic [2:0]         south_ready_o,
  input  logic [2:0]         south_ready_i,

  // WEST
  input  logic [63:0]        west_in_flit_i,
  input  logic [2:0]         west_in_valid_i,
  input  logic [3*VCW-1:0]   west_in_vc_i,
  output logic [2:0]         west_in_credit_o,
  output logic [3*VCW-1:0]   west_in_credit_vc_o,
  output logic [63:0]        west_out_flit_o,
  output logic [2:0]         west_out_valid_o,
  output logic [3*VCW-1:0]   west_out_vc_o,
  input  logic [2:0]         west_out_credit_i,
  input  logic [3*VCW-1:0]   west_out_credit_vc_i,
  output logic [2:0]         west_ready_o,
  input  logic [2:0]         west_ready_i,

  // LOCAL
  input  logic [63:0]        local_in_flit_i,
  input  logic [2:0]         local_in_valid_i,
  input  logic [3*VCW-1:0]   local_in_vc_i,
  output logic [2:0]         local_in_credit_o,
  output logic [3*VCW-1:0]   local_in_credit_vc_o,
  output logic [63:0]        local_out_flit_o,
  output logic [2:0]         local_out_valid_o,
  output logic [3*VCW-1:0]   local_out_vc_o,
  input  logic [2:0]         local_out_credit_i,
  input  logic [3*VCW-1:0]   local_out_credit_vc_i,
  output logic [2:0]         local_ready_o,
  input  logic [2:0]         local_ready_i,

  // AXI4-LITE CONFIGURATION PORT
  input  logic               axi_awvalid_i,
  output logic               axi_awready_o,
  input  logic [11:0]        axi_awaddr_i,
  input  logic [2:0]         axi_awprot_i,
  input  logic               axi_wvalid_i,
  output logic               axi_wready_o,
  input  logic [31:0]        axi_wdata_i,
  input  logic [3:0]         axi_wstrb_i,
  output logic               axi_bvalid_o,
  input  logic               axi_bready_i,
  output logic [1:0]         axi_bresp_o,
  input  logic               axi_arvalid_i,
  output logic               axi_arready_o,
  input  logic [11:0]        axi_araddr_i,
  input  logic [2:0]         axi_arprot_i,
  output logic               axi_rvalid_o,
  input  logic               axi_rready_i,
  output logic [31:0]        axi_rdata_o,
  output logic [1:0]         axi_rresp_o
);

  import router_pkg::*;

  localparam int MESH_DEPTH = 256 / NUM_VCS;

  // RESETS
  // Flops that the other domain reads take a reset that asserts and releases on a configuration
  // edge, which is also a core edge, so their paths across stay timed. Each such reset samples its
  // domain's clearing synchronizer, which holds even a short pulse for two edges.
  logic [2:0] core_rst_n;
  logic [2:0] cfg_rst_n;
  logic [2:0] readout_rst_n;      // core counters and port status
  logic [2:0] registers_rst_n;    // every configuration flop

  reset_sync u_reset_core (
    .clk_i(clk_i),
    .rst_ni({3{rst_ni}}),
    .test_mode_i(test_mode_i),
    .rst_no(core_rst_n)
  );

  reset_sync #(
    .CLEAR(1'b0)
  ) u_reset_readout (
    .clk_i(clk_cfg_i),
    .rst_ni(core_rst_n),
    .test_mode_i(test_mode_i),
    .rst_no(readout_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk_i(clk_cfg_i),
    .rst_ni({3{rst_cfg_ni}}),
    .test_mode_i(test_mode_i),
    .rst_no(cfg_rst_n)
  );

  reset_sync #(
    .CLEAR(1'b0)
  ) u_reset_registers (
    .clk_i(clk_cfg_i),
    .rst_ni(cfg_rst_n),
    .test_mode_i(test_mode_i),
    .rst_no(registers_rst_n)
  );

  // SCAN
  // Chains are stitched in the layout flow, which connects scan_in_i and drives scan_out_o.
  assign scan_out_o = '0;

  // CONFIGURATION
  logic [2:0][COORD_WIDTH-1:0]  tile_x;
  logic [2:0][COORD_WIDTH-1:0]  tile_y;
  logic [2:0][NUM_PORTS-1:0]    port_enable;
  logic [NUM_PORTS-1:0][2:0]    enable;
  logic [2:0][14:0]             counter_clear;
  logic [14:0][15:0]            counter_value;
  logic [NUM_PORTS-1:0]         status_ready_out;
  logic [NUM_PORTS-1:0]         status_ready_in;

  cfg_regs u_cfg_regs (
    .clk_i(clk_cfg_i),
    .rst_ni(registers_rst_n),
    .test_en_i(scan_en_i),
    .core_rst_ni(readout_rst_n),
    .early_rst_ni(cfg_rst_n),
    .axi_awvalid_i(axi_awvalid_i),
    .axi_awready_o(axi_awready_o),
    .axi_awaddr_i(axi_awaddr_i),
    .axi_awprot_i(axi_awprot_i),
    .axi_wvalid_i(axi_wvalid_i),
    .axi_wready_o(axi_wready_o),
    .axi_wdata_i(axi_wdata_i),
    .axi_wstrb_i(axi_wstrb_i),
    .axi_bvalid_o(axi_bvalid_o),
    .axi_bready_i(axi_bready_i),
    .axi_bresp_o(axi_bresp_o),
    .axi_arvalid_i(axi_arvalid_i),
    .axi_arready_o(axi_arready_o),
    .axi_araddr_i(axi_araddr_i),
    .axi_arprot_i(axi_arprot_i),
    .axi_rvalid_o(axi_rvalid_o),
    .axi_rready_i(axi_rready_i),
    .axi_rdata_o(axi_rdata_o),
    .axi_rresp_o(axi_rresp_o),
    .tile_x_o(tile_x),
    .tile_y_o(tile_y),
    .port_enable_o(port_enable),
    .counter_clear_o(counter_clear),
    .counter_value_i(counter_value),
    .status_ready_out_i(status_ready_out),
    .status_ready_in_i(status_ready_in)
  );

  // INPUTS
  logic [NUM_PORTS-1:0][2:0]                              ready_out;
  logic [NUM_PORTS-1:0][2:0]                              ready_in;
  logic [NUM_PORTS-1:0][2:0]                              ready_own;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 head_valid;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][1:0]            head_type;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][PORT_WIDTH-1:0] head_route;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 head_bad;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 pop;
  logic [NUM_PORTS-1:0][2:0]                              forward;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 holding;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]                   input_flit;
  logic [NUM_PORTS-1:0]                                   corrected;
  logic [NUM_PORTS-1:0]                                   uncorrectable;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_enable
    for (genvar r = 0; r < 3; r++) begin : g_replica
      assign enable[p][r] = port_enable[r][p];
    end
  end

  mesh_input #(
    .NUM_VCS(NUM_VCS)
  ) u_input_north (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .in_flit_i(north_in_flit_i),
    .in_valid_i(north_in_valid_i),
    .in_vc_i(north_in_vc_i),
    .in_credit_o(north_in_credit_o),
    .in_credit_vc_o(north_in_credit_vc_o),
    .ready_o(ready_out[PORT_NORTH]),
    .ready_i(north_ready_i),
    .ready_in_o(ready_in[PORT_NORTH]),
    .ready_own_o(ready_own[PORT_NORTH]),
    .enable_i(enable[PORT_NORTH]),
    .tile_x_i(tile_x),
    .tile_y_i(tile_y),
    .head_valid_o(head_valid[PORT_NORTH]),
    .head_type_o(head_type[PORT_NORTH]),
    .head_route_o(head_route[PORT_NORTH]),
    .head_bad_o(head_bad[PORT_NORTH]),
    .pop_i(pop[PORT_NORTH]),
    .forward_i(forward[PORT_NORTH]),
    .holding_i(holding[PORT_NORTH]),
    .flit_o(input_flit[PORT_NORTH]),
    .corrected_o(corrected[PORT_NORTH]),
    .uncorrectable_o(uncorrectable[PORT_NORTH])
  );

  mesh_input #(
    .NUM_VCS(NUM_VCS)
  ) u_input_east (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .in_flit_i(east_in_flit_i),
    .in_valid_i(east_in_valid_i),
    .in_vc_i(east_in_vc_i),
    .in_credit_o(east_in_credit_o),
    .in_credit_vc_o(east_in_credit_vc_o),
    .ready_o(ready_out[PORT_EAST]),
    .ready_i(east_ready_i),
    .ready_in_o(ready_in[PORT_EAST]),
    .ready_own_o(ready_own[PORT_EAST]),
    .enable_i(enable[PORT_EAST]),
    .tile_x_i(tile_x),
    .tile_y_i(tile_y),
    .head_valid_o(head_valid[PORT_EAST]),
    .head_type_o(head_type[PORT_EAST]),
    .head_route_o(head_route[PORT_EAST]),
    .head_bad_o(head_bad[PORT_EAST]),
    .pop_i(pop[PORT_EAST]),
    .forward_i(forward[PORT_EAST]),
    .holding_i(holding[PORT_EAST]),
    .flit_o(input_flit[PORT_EAST]),
    .corrected_o(corrected[PORT_EAST]),
    .uncorrectable_o(uncorrectable[PORT_EAST])
  );

  mesh_input #(
    .NUM_VCS(NUM_VCS)
  ) u_input_south (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .in_flit_i(south_in_flit_i),
    .in_valid_i(south_in_valid_i),
    .in_vc_i(south_in_vc_i),
    .in_credit_o(south_in_credit_o),
    .in_credit_vc_o(south_in_credit_vc_o),
    .ready_o(ready_out[PORT_SOUTH]),
    .ready_i(south_ready_i),
    .ready_in_o(ready_in[PORT_SOUTH]),
    .ready_own_o(ready_own[PORT_SOUTH]),
    .enable_i(enable[PORT_SOUTH]),
    .tile_x_i(tile_x),
    .tile_y_i(tile_y),
    .head_valid_o(head_valid[PORT_SOUTH]),
    .head_type_o(head_type[PORT_SOUTH]),
    .head_route_o(head_route[PORT_SOUTH]),
    .head_bad_o(head_bad[PORT_SOUTH]),
    .pop_i(pop[PORT_SOUTH]),
    .forward_i(forward[PORT_SOUTH]),
    .holding_i(holding[PORT_SOUTH]),
    .flit_o(input_flit[PORT_SOUTH]),
    .corrected_o(corrected[PORT_SOUTH]),
    .uncorrectable_o(uncorrectable[PORT_SOUTH])
  );

  mesh_input #(
    .NUM_VCS(NUM_VCS)
  ) u_input_west (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .in_flit_i(west_in_flit_i),
    .in_valid_i(west_in_valid_i),
    .in_vc_i(west_in_vc_i),
    .in_credit_o(west_in_credit_o),
    .in_credit_vc_o(west_in_credit_vc_o),
    .ready_o(ready_out[PORT_WEST]),
    .ready_i(west_ready_i),
    .ready_in_o(ready_in[PORT_WEST]),
    .ready_own_o(ready_own[PORT_WEST]),
    .enable_i(enable[PORT_WEST]),
    .tile_x_i(tile_x),
    .tile_y_i(tile_y),
    .head_valid_o(head_valid[PORT_WEST]),
    .head_type_o(head_type[PORT_WEST]),
    .head_route_o(head_route[PORT_WEST]),
    .head_bad_o(head_bad[PORT_WEST]),
    .pop_i(pop[PORT_WEST]),
    .forward_i(forward[PORT_WEST]),
    .holding_i(holding[PORT_WEST]),
    .flit_o(input_flit[PORT_WEST]),
    .corrected_o(corrected[PORT_WEST]),
    .uncorrectable_o(uncorrectable[PORT_WEST])
  );

  local_input #(
    .NUM_VCS(NUM_VCS)
  ) u_input_local (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .in_flit_i(local_in_flit_i),
    .in_valid_i(local_in_valid_i),
    .in_vc_i(local_in_vc_i),
    .in_credit_o(local_in_credit_o),
    .in_credit_vc_o(local_in_credit_vc_o),
    .ready_o(ready_out[PORT_LOCAL]),
    .ready_i(local_ready_i),
    .ready_in_o(ready_in[PORT_LOCAL]),
    .ready_own_o(ready_own[PORT_LOCAL]),
    .enable_i(enable[PORT_LOCAL]),
    .tile_x_i(tile_x),
    .tile_y_i(tile_y),
    .head_valid_o(head_valid[PORT_LOCAL]),
    .head_type_o(head_type[PORT_LOCAL]),
    .head_route_o(head_route[PORT_LOCAL]),
    .head_bad_o(head_bad[PORT_LOCAL]),
    .pop_i(pop[PORT_LOCAL]),
    .forward_i(forward[PORT_LOCAL]),
    .holding_i(holding[PORT_LOCAL]),
    .flit_o(input_flit[PORT_LOCAL]),
    .corrected_o(corrected[PORT_LOCAL]),
    .uncorrectable_o(uncorrectable[PORT_LOCAL])
  );

  assign north_ready_o = ready_out[PORT_NORTH];
  assign east_ready_o = ready_out[PORT_EAST];
  assign south_ready_o = ready_out[PORT_SOUTH];
  assign west_ready_o = ready_out[PORT_WEST];
  assign local_ready_o = ready_out[PORT_LOCAL];

  // PORT STATUS
  // The readys are cleared at once by a core reset, so the configuration port reads them through
  // a register on the readout reset, one core cycle late.
  logic [2:0][2*NUM_PORTS-1:0] status_next;
  logic [2:0][2*NUM_PORTS-1:0] status;

  for (genvar r = 0; r < 3; r++) begin : g_status
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign status_next[r][p] = ready_own[p][r];
      assign status_next[r][NUM_PORTS + p] = ready_in[p][r];
    end
  end

  tmr_reg #(.WIDTH(2 * NUM_PORTS), .SYNC_RESET(1'b1)) u_status (
    .clk_i(clk_i),
    .rst_ni(readout_rst_n),
    .test_en_i(scan_en_i),
    .en_i(3'b111),
    .d_i(status_next),
    .q_o(status),
    .raw_o(),
    .mismatch_o()
  );

  assign status_ready_out = status[0][NUM_PORTS-1:0];
  assign status_ready_in = status[0][2*NUM_PORTS-1:NUM_PORTS];

  // ALLOCATION
  logic [NUM_PORTS-1:0][2:0]                              dropped;
  logic [NUM_PORTS-1:0][2:0]                              output_up;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 credit_ok;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 vc_busy;
  logic [NUM_PORTS-1:0][2:0]                              send;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 send_vc;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 allocate;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 release_vc;
  logic [NUM_PORTS-1:0][2:0]                              grant_valid;
  logic [NUM_PORTS-1:0][2:0][VCW-1:0]                     grant_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                    grant_source;

  switch_alloc #(
    .NUM_VCS(NUM_VCS)
  ) u_switch_alloc (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .head_valid_i(head_valid),
    .head_type_i(head_type),
    .head_route_i(head_route),
    .head_bad_i(head_bad),
    .pop_o(pop),
    .forward_o(forward),
    .dropped_o(dropped),
    .holding_o(holding),
    .output_up_i(output_up),
    .credit_ok_i(credit_ok),
    .vc_busy_i(vc_busy),
    .send_o(send),
    .send_vc_o(send_vc),
    .allocate_o(allocate),
    .release_o(release_vc),
    .grant_valid_o(grant_valid),
    .grant_vc_o(grant_vc),
    .grant_source_o(grant_source)
  );

  // CROSSBAR
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] output_flit;

  crossbar u_crossbar (
    .flit_i(input_flit),
    .select_i(grant_source),
    .flit_o(output_flit)
  );

  // OUTPUTS
  output_port #(
    .NUM_VCS(NUM_VCS),
    .DEPTH(MESH_DEPTH)
  ) u_output_north (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .enable_i(enable[PORT_NORTH]),
    .ready_in_i(ready_in[PORT_NORTH]),
    .ready_own_i(ready_own[PORT_NORTH]),
    .output_up_o(output_up[PORT_NORTH]),
    .credit_ok_o(credit_ok[PORT_NORTH]),
    .vc_busy_o(vc_busy[PORT_NORTH]),
    .send_i(send[PORT_NORTH]),
    .send_vc_i(send_vc[PORT_NORTH]),
    .allocate_i(allocate[PORT_NORTH]),
    .release_i(release_vc[PORT_NORTH]),
    .grant_valid_i(grant_valid[PORT_NORTH]),
    .grant_vc_i(grant_vc[PORT_NORTH]),
    .flit_i(output_flit[PORT_NORTH]),
    .out_flit_o(north_out_flit_o),
    .out_valid_o(north_out_valid_o),
    .out_vc_o(north_out_vc_o),
    .out_credit_i(north_out_credit_i),
    .out_credit_vc_i(north_out_credit_vc_i)
  );

  output_port #(
    .NUM_VCS(NUM_VCS),
    .DEPTH(MESH_DEPTH)
  ) u_output_east (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .enable_i(enable[PORT_EAST]),
    .ready_in_i(ready_in[PORT_EAST]),
    .ready_own_i(ready_own[PORT_EAST]),
    .output_up_o(output_up[PORT_EAST]),
    .credit_ok_o(credit_ok[PORT_EAST]),
    .vc_busy_o(vc_busy[PORT_EAST]),
    .send_i(send[PORT_EAST]),
    .send_vc_i(send_vc[PORT_EAST]),
    .allocate_i(allocate[PORT_EAST]),
    .release_i(release_vc[PORT_EAST]),
    .grant_valid_i(grant_valid[PORT_EAST]),
    .grant_vc_i(grant_vc[PORT_EAST]),
    .flit_i(output_flit[PORT_EAST]),
    .out_flit_o(east_out_flit_o),
    .out_valid_o(east_out_valid_o),
    .out_vc_o(east_out_vc_o),
    .out_credit_i(east_out_credit_i),
    .out_credit_vc_i(east_out_credit_vc_i)
  );

  output_port #(
    .NUM_VCS(NUM_VCS),
    .DEPTH(MESH_DEPTH)
  ) u_output_south (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .enable_i(enable[PORT_SOUTH]),
    .ready_in_i(ready_in[PORT_SOUTH]),
    .ready_own_i(ready_own[PORT_SOUTH]),
    .output_up_o(output_up[PORT_SOUTH]),
    .credit_ok_o(credit_ok[PORT_SOUTH]),
    .vc_busy_o(vc_busy[PORT_SOUTH]),
    .send_i(send[PORT_SOUTH]),
    .send_vc_i(send_vc[PORT_SOUTH]),
    .allocate_i(allocate[PORT_SOUTH]),
    .release_i(release_vc[PORT_SOUTH]),
    .grant_valid_i(grant_valid[PORT_SOUTH]),
    .grant_vc_i(grant_vc[PORT_SOUTH]),
    .flit_i(output_flit[PORT_SOUTH]),
    .out_flit_o(south_out_flit_o),
    .out_valid_o(south_out_valid_o),
    .out_vc_o(south_out_vc_o),
    .out_credit_i(south_out_credit_i),
    .out_credit_vc_i(south_out_credit_vc_i)
  );

  output_port #(
    .NUM_VCS(NUM_VCS),
    .DEPTH(MESH_DEPTH)
  ) u_output_west (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .enable_i(enable[PORT_WEST]),
    .ready_in_i(ready_in[PORT_WEST]),
    .ready_own_i(ready_own[PORT_WEST]),
    .output_up_o(output_up[PORT_WEST]),
    .credit_ok_o(credit_ok[PORT_WEST]),
    .vc_busy_o(vc_busy[PORT_WEST]),
    .send_i(send[PORT_WEST]),
    .send_vc_i(send_vc[PORT_WEST]),
    .allocate_i(allocate[PORT_WEST]),
    .release_i(release_vc[PORT_WEST]),
    .grant_valid_i(grant_valid[PORT_WEST]),
    .grant_vc_i(grant_vc[PORT_WEST]),
    .flit_i(output_flit[PORT_WEST]),
    .out_flit_o(west_out_flit_o),
    .out_valid_o(west_out_valid_o),
    .out_vc_o(west_out_vc_o),
    .out_credit_i(west_out_credit_i),
    .out_credit_vc_i(west_out_credit_vc_i)
  );

  output_port #(
    .NUM_VCS(NUM_VCS),
    .DEPTH(LOCAL_OUT_DEPTH)
  ) u_output_local (
    .clk_i(clk_i),
    .rst_ni(core_rst_n),
    .test_en_i(scan_en_i),
    .enable_i(enable[PORT_LOCAL]),
    .ready_in_i(ready_in[PORT_LOCAL]),
    .ready_own_i(ready_own[PORT_LOCAL]),
    .output_up_o(output_up[PORT_LOCAL]),
    .credit_ok_o(credit_ok[PORT_LOCAL]),
    .vc_busy_o(vc_busy[PORT_LOCAL]),
    .send_i(send[PORT_LOCAL]),
    .send_vc_i(send_vc[PORT_LOCAL]),
    .allocate_i(allocate[PORT_LOCAL]),
    .release_i(release_vc[PORT_LOCAL]),
    .grant_valid_i(grant_valid[PORT_LOCAL]),
    .grant_vc_i(grant_vc[PORT_LOCAL]),
    .flit_i(output_flit[PORT_LOCAL]),
    .out_flit_o(local_out_flit_o),
    .out_valid_o(local_out_valid_o),
    .out_vc_o(local_out_vc_o),
    .out_credit_i(local_out_credit_i),
    .out_credit_vc_i(local_out_credit_vc_i)
  );

  // ERROR COUNTERS
  logic [2:0][NUM_PORTS-1:0] dropped_by_replica;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_dropped
    for (genvar r = 0; r < 3; r++) begin : g_replica
      assign dropped_by_replica[r][p] = dropped[p][r];
    end
  end

  error_counters u_error_counters (
    .clk_i(clk_i),
    .rst_ni(readout_rst_n),
    .test_en_i(scan_en_i),
    .corrected_i(corrected),
    .uncorrectable_i(uncorrectable),
    .dropped_i(dropped_by_replica),
    .clear_i(counter_clear),
    .value_o(counter_value)
  );

endmodule
