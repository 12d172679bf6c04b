// One router output: credit counters, output VC state and the link registers toward the neighbour.
module output_port
  import router_pkg::*;
#(
  parameter int NUM_VCS = 4,
  parameter int DEPTH = 64,                       // receiver slots per VC
  localparam int VCW = $clog2(NUM_VCS),
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic                          clk_i,
  input  logic [2:0]                    rst_ni,
  input  logic [2:0]                    test_en_i,

  // PORT STATUS
  input  logic [2:0]                    enable_i,
  input  logic [2:0]                    ready_in_i,   // voted P_ready_i
  input  logic [2:0]                    ready_own_i,  // own P_ready_o, voted
  output logic [2:0]                    output_up_o,

  // ALLOCATION
  output logic [2:0][NUM_VCS-1:0]       credit_ok_o,
  output logic [2:0][NUM_VCS-1:0]       vc_busy_o,
  input  logic [2:0]                    send_i,
  input  logic [2:0][NUM_VCS-1:0]       send_vc_i,
  input  logic [2:0][NUM_VCS-1:0]       allocate_i,
  input  logic [2:0][NUM_VCS-1:0]       release_i,
  input  logic [2:0]                    grant_valid_i,
  input  logic [2:0][VCW-1:0]           grant_vc_i,
  input  logic [FLIT_WIDTH-1:0]         flit_i,       // from the crossbar

  // LINK
  output logic [FLIT_WIDTH-1:0]         out_flit_o,
  output logic [2:0]                    out_valid_o,
  output logic [3*VCW-1:0]              out_vc_o,
  input  logic [2:0]                    out_credit_i,
  input  logic [3*VCW-1:0]              out_credit_vc_i
);

  localparam logic [CW-1:0] FULL = CW'(DEPTH);

  logic [2:0]                      credit_valid;
  logic [2:0][VCW-1:0]             credit_vc;
  logic [2:0]                      send_valid;
  logic [2:0][NUM_VCS-1:0][CW-1:0] count_q;
  logic [2:0][NUM_VCS-1:0][CW-1:0] count_d;
  logic [2:0][NUM_VCS-1:0]         busy_d;

  // LINK REGISTERS
  // A granted flit is held back when the neighbour dropped ready after the grant. Its credit comes
  // back with the full depth that the counters hold while the output is down.
  for (genvar r = 0; r < 3; r++) begin : g_send
    assign send_valid[r] = grant_valid_i[r] & ready_in_i[r];
  end

  link_tx #(
    .NUM_VCS(NUM_VCS)
  ) u_link_tx (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .credit_i(out_credit_i),
    .credit_vc_i(out_credit_vc_i),
    .credit_valid_o(credit_valid),
    .credit_vc_o(credit_vc),
    .valid_i(send_valid),
    .vc_i(grant_vc_i),
    .flit_load_i(grant_valid_i[0]),
    .flit_i(flit_i),
    .valid_o(out_valid_o),
    .vc_o(out_vc_o),
    .flit_o(out_flit_o)
  );

  // CREDIT COUNTERS
  // While the output is down every counter sits at the full depth and returned credits are dropped.
  // A credit still on the wire from before a reset of either tile would otherwise be counted twice.
  // The output is up only while the own P_ready_o is high too, because the neighbour treats its
  // input as closed while its copy of that signal is low.
  for (genvar r = 0; r < 3; r++) begin : g_replica
    assign output_up_o[r] = enable_i[r] & ready_in_i[r] & ready_own_i[r];

    for (genvar w = 0; w < NUM_VCS; w++) begin : g_vc
      logic          returned;
      logic [CW-1:0] count_up;
      logic [CW-1:0] count_down;

      assign returned = credit_valid[r] && (credit_vc[r] == VCW'(w));
      assign count_up = count_q[r][w] + CW'(1);
      assign count_down = count_q[r][w] - CW'(1);
      assign credit_ok_o[r][w] = |count_q[r][w];

      // The late send select comes last, so the sums are ready before it.
      always_comb begin
        if (!output_up_o[r]) begin
          count_d[r][w] = FULL;
        end else if (send_i[r] && send_vc_i[r][w]) begin
          count_d[r][w] = returned ? count_q[r][w] : count_down;
        end else begin
          count_d[r][w] = returned ? count_up : count_q[r][w];
        end
      end
    end

    assign busy_d[r] = (vc_busy_o[r] | allocate_i[r]) & ~release_i[r];
  end

  tmr_reg #(
    .WIDTH(NUM_VCS * CW),
    .RESET_VALUE({NUM_VCS{FULL}})
  ) u_credit (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(count_d),
    .q_o(count_q),
    .raw_o(),
    .mismatch_o()
  );

  // OUTPUT VC STATE
  tmr_reg #(
    .WIDTH(NUM_VCS)
  ) u_busy (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(busy_d),
    .q_o(vc_busy_o),
    .raw_o(),
    .mismatch_o()
  );

endmodule
