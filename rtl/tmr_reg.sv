// Triplicated register: three flops, one voter per replica, optional per-replica clock gates.
module tmr_reg #(
  parameter int              WIDTH = 1,
  parameter bit              GATED = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit              SYNC_RESET = 1'b0
) (
  input  logic                  clk_i,
  input  logic [2:0]            rst_ni,      // reset of each replica's tree, sampled with SYNC_RESET
  input  logic [2:0]            test_en_i,   // scan enable copy of each replica
  input  logic [2:0]            en_i,
  input  logic [2:0][WIDTH-1:0] d_i,
  output logic [2:0][WIDTH-1:0] q_o,         // voted value seen by each replica
  output logic [2:0][WIDTH-1:0] raw_o,       // flop outputs before the vote
  output logic [2:0]            mismatch_o
);

  logic [WIDTH-1:0] replica0;
  logic [WIDTH-1:0] replica1;
  logic [WIDTH-1:0] replica2;
  logic [2:0]       clk_replica;

  // CLOCKS
  // A gate stays open for one cycle after its voter disagrees, so the flop reloads the voted value.
  // It also opens for a synchronous reset.
  if (GATED) begin : g_gated
    for (genvar r = 0; r < 3; r++) begin : g_gate
      clock_gate u_gate (
        .clk_i(clk_i),
        .en_i(en_i[r] | mismatch_o[r] | (SYNC_RESET & ~rst_ni[r])),
        .test_en_i(test_en_i[r]),
        .gclk_o(clk_replica[r])
      );
    end
  end else begin : g_free
    assign clk_replica = {3{clk_i}};
  end

  // FLOPS
  if (SYNC_RESET) begin : g_sync
    always_ff @(posedge clk_replica[0]) begin
      if (!rst_ni[0]) begin
        replica0 <= RESET_VALUE;
      end else begin
        replica0 <= en_i[0] ? d_i[0] : q_o[0];
      end
    end

    always_ff @(posedge clk_replica[1]) begin
      if (!rst_ni[1]) begin
        replica1 <= RESET_VALUE;
      end else begin
        replica1 <= en_i[1] ? d_i[1] : q_o[1];
      end
    end

    always_ff @(posedge clk_replica[2]) begin
      if (!rst_ni[2]) begin
        replica2 <= RESET_VALUE;
      end else begin
        replica2 <= en_i[2] ? d_i[2] : q_o[2];
      end
    end
  end else begin : g_async
    always_ff @(posedge clk_replica[0] or negedge rst_ni[0]) begin
      if (!rst_ni[0]) begin
        replica0 <= RESET_VALUE;
      end else begin
        replica0 <= en_i[0] ? d_i[0] : q_o[0];
      end
    end

    always_ff @(posedge clk_replica[1] or negedge rst_ni[1]) begin
      if (!rst_ni[1]) begin
        replica1 <= RESET_VALUE;
      end else begin
        replica1 <= en_i[1] ? d_i[1] : q_o[1];
      end
    end

    always_ff @(posedge clk_replica[2] or negedge rst_ni[2]) begin
      if (!rst_ni[2]) begin
        replica2 <= RESET_VALUE;
      end else begin
        replica2 <= en_i[2] ? d_i[2] : q_o[2];
      end
    end
  end

  assign raw_o = {replica2, replica1, replica0};

  // VOTERS
  tmr_voter #(.WIDTH(WIDTH)) voter0 (
    .a_i(replica0),
    .b_i(replica1),
    .c_i(replica2),
    .y_o(q_o[0]),
    .mismatch_o(mismatch_o[0])
  );

  tmr_voter #(.WIDTH(WIDTH)) voter1 (
    .a_i(replica0),
    .b_i(replica1),
    .c_i(replica2),
    .y_o(q_o[1]),
    .mismatch_o(mismatch_o[1])
  );

  tmr_voter #(.WIDTH(WIDTH)) voter2 (
    .a_i(replica0),
    .b_i(replica1),
    .c_i(replica2),
    .y_o(q_o[2]),
    .mismatch_o(mismatch_o[2])
  );

endmodule
