// Output-side link registers of one router port: credit capture and the outgoing flit, valid and VC.
module link_tx
  import router_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VCW = $clog2(NUM_VCS)
) (
  input  logic                      clk_i,
  input  logic [2:0]                rst_ni,
  input  logic [2:0]                test_en_i,

  // CREDITS FROM DOWNSTREAM
  input  logic [2:0]                credit_i,        // pins, one copy per replica
  input  logic [3*VCW-1:0]          credit_vc_i,
  output logic [2:0]                credit_valid_o,  // voted
  output logic [2:0][VCW-1:0]       credit_vc_o,

  // OUTGOING FLIT
  input  logic [2:0]                valid_i,
  input  logic [2:0][VCW-1:0]       vc_i,
  input  logic                      flit_load_i,
  input  logic [FLIT_WIDTH-1:0]     flit_i,
  output logic [2:0]                valid_o,         // pins, one replica flop each
  output logic [3*VCW-1:0]          vc_o,
  output logic [FLIT_WIDTH-1:0]     flit_o
);

  // CREDIT CAPTURE
  // Copy r of the pins lands in replica r only and is voted after the flop.
  logic [2:0][VCW:0] credit_d;
  logic [2:0][VCW:0] credit_q;

  for (genvar r = 0; r < 3; r++) begin : g_credit
    assign credit_d[r] = {credit_vc_i[r*VCW +: VCW], credit_i[r]};
    assign credit_valid_o[r] = credit_q[r][0];
    assign credit_vc_o[r] = credit_q[r][VCW:1];
  end

  tmr_reg #(
    .WIDTH(VCW + 1)
  ) u_credit (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(credit_d),
    .q_o(credit_q),
    .raw_o(),
    .mismatch_o()
  );

  // VALID AND VC
  logic [2:0][VCW:0] send_d;
  logic [2:0][VCW:0] send_raw;

  for (genvar r = 0; r < 3; r++) begin : g_send
    assign send_d[r] = {vc_i[r], valid_i[r]};
    assign valid_o[r] = send_raw[r][0];
    assign vc_o[r*VCW +: VCW] = send_raw[r][VCW:1];
  end

  tmr_reg #(
    .WIDTH(VCW + 1)
  ) u_send (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(send_d),
    .q_o(),
    .raw_o(send_raw),
    .mismatch_o()
  );

  // FLIT
  always_ff @(posedge clk_i) begin
    if (flit_load_i) begin
      flit_o <= flit_i;
    end
  end

endmodule
