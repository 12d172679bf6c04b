// Five-port mesh router tile with triplicated control, SEC-DED coded flits and SRAM input buffers.
module mesh_router #(
  parameter int NUM_VCS = 4,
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

endmodule
