// Receive register of one router port with its triplicated valid, VC and ready.
module link_rx
  import router_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VCW = $clog2(NUM_VCS)
) (
  input  logic                  clk_i,
  input  logic [2:0]            rst_ni,
  input  logic [2:0]            test_en_i,

  // PINS
  input  logic [FLIT_WIDTH-1:0] flit_i,
  input  logic [2:0]            valid_i,
  input  logic [3*VCW-1:0]      vc_i,
  input  logic [2:0]            ready_i,

  // UNIT SIDE
  input  logic [2:0]            accept_i,     // own ready_o, voted per replica
  output logic [FLIT_WIDTH-1:0] flit_o,
  output logic [2:0]            valid_o,
  output logic [2:0][VCW-1:0]   vc_o,
  output logic [2:0]            ready_in_o
);

  typedef struct packed {
    logic           ready_in;
    logic           valid;
    logic [VCW-1:0] vc;
  } pins_t;

  pins_t [2:0]           pins_d;
  pins_t [2:0]           pins_q;
  logic [2:0][2+VCW-1:0] unused_raw;
  logic [2:0]            unused_mismatch;
  logic                  flit_load;
  logic                  flit_test_en;
  logic                  flit_clk;

  // VALID, VC AND READY
  // Copy r of each pin goes only to replica r, so one bad wire upsets one flop.
  for (genvar r = 0; r < 3; r++) begin : g_pin
    assign pins_d[r].ready_in = ready_i[r];
    assign pins_d[r].valid = valid_i[r] & accept_i[r];
    assign pins_d[r].vc = vc_i[r*VCW +: VCW];
    assign valid_o[r] = pins_q[r].valid;
    assign vc_o[r] = pins_q[r].vc;
    assign ready_in_o[r] = pins_q[r].ready_in;
  end

  tmr_reg #(.WIDTH(2 + VCW)) u_pins (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(pins_d),
    .q_o(pins_q),
    .raw_o(unused_raw),
    .mismatch_o(unused_mismatch)
  );

  // FLIT
  // The gate opens when any valid copy is high. A load caused by one wrong copy is harmless
  // because the voted valid stays low.
  assign flit_load = |(valid_i & accept_i);

  // Every single-copy gate votes the scan enable copies next to itself, so one transient opens
  // one gate at most.
  tmr_voter #(.WIDTH(1)) u_flit_test_vote (
    .a_i(test_en_i[0]),
    .b_i(test_en_i[1]),
    .c_i(test_en_i[2]),
    .y_o(flit_test_en),
    .mismatch_o()
  );

  clock_gate u_flit_gate (
    .clk_i(clk_i),
    .en_i(flit_load),
    .test_en_i(flit_test_en),
    .gclk_o(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_o <= flit_i;
  end

endmodule
