// Reset synchronizer: three two-flop chains, voted after the last stage, with a test bypass per replica.
module reset_sync (
  input  logic       clk_i,
  input  logic       rst_ni,        // asynchronous, from the pin
  input  logic [2:0] test_mode_i,
  output logic [2:0] rst_no         // one per replica's reset tree
);

  logic [1:0] chain0;
  logic [1:0] chain1;
  logic [1:0] chain2;
  logic [2:0] voted;

  // CHAINS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      chain0 <= 2'b00;
    end else begin
      chain0 <= {chain0[0], 1'b1};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      chain1 <= 2'b00;
    end else begin
      chain1 <= {chain1[0], 1'b1};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      chain2 <= 2'b00;
    end else begin
      chain2 <= {chain2[0], 1'b1};
    end
  end

  // VOTERS
  for (genvar r = 0; r < 3; r++) begin : g_vote
    tmr_voter #(.WIDTH(1)) u_voter (
      .a_i(chain0[1]),
      .b_i(chain1[1]),
      .c_i(chain2[1]),
      .y_o(voted[r]),
      .mismatch_o()
    );
  end

  // TEST BYPASS
  // In test the pin drives each replica's tree directly, so scan can control every reset.
  for (genvar r = 0; r < 3; r++) begin : g_select
    assign rst_no[r] = test_mode_i[r] ? rst_ni : voted[r];
  end

endmodule
