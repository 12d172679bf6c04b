// Reset synchronizer: three two-flop chains voted after the last stage, with a test bypass when they clear.
module reset_sync #(
  parameter bit CLEAR = 1'b1        // chains cleared by the input at once; 0 samples it instead
) (
  input  logic       clk_i,
  input  logic [2:0] rst_ni,        // one copy per chain
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0] test_mode_i,   // unused without CLEAR
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0] rst_no         // one per replica's reset tree
);

  logic [1:0] chain0;
  logic [1:0] chain1;
  logic [1:0] chain2;
  logic [2:0] voted;

  // CHAINS
  // Without CLEAR the output asserts and releases on a clock edge. The input must then come from a
  // clearing synchronizer, which holds a short pulse until the chains have sampled it.
  if (CLEAR) begin : g_clear
    always_ff @(posedge clk_i or negedge rst_ni[0]) begin
      if (!rst_ni[0]) begin
        chain0 <= 2'b00;
      end else begin
        chain0 <= {chain0[0], 1'b1};
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni[1]) begin
      if (!rst_ni[1]) begin
        chain1 <= 2'b00;
      end else begin
        chain1 <= {chain1[0], 1'b1};
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni[2]) begin
      if (!rst_ni[2]) begin
        chain2 <= 2'b00;
      end else begin
        chain2 <= {chain2[0], 1'b1};
      end
    end
  end else begin : g_sample
    always_ff @(posedge clk_i) begin
      chain0 <= {chain0[0], rst_ni[0]};
    end

    always_ff @(posedge clk_i) begin
      chain1 <= {chain1[0], rst_ni[1]};
    end

    always_ff @(posedge clk_i) begin
      chain2 <= {chain2[0], rst_ni[2]};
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
  // In test the pin drives each replica's tree directly, so scan can control every reset. A sampled
  // reset is synchronous and scan controls it through its own chain flops, so it has no bypass.
  // That also leaves no path from the pin past the chains that synthesis could fold into data logic.
  if (CLEAR) begin : g_bypass
    for (genvar r = 0; r < 3; r++) begin : g_select
      assign rst_no[r] = test_mode_i[r] ? rst_ni[r] : voted[r];
    end
  end else begin : g_direct
    assign rst_no = voted;
  end

endmodule
