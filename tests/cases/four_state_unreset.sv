// Router port stub whose valid flop has no reset, so valid is unknown after reset.
module four_state_unreset (
  input  logic       clk_i,
  input  logic       clk_cfg_i,
  input  logic       rst_ni,
  input  logic       rst_cfg_ni,
  input  logic [2:0] north_in_valid_i,
  output logic [2:0] north_out_valid_o,
  output logic [2:0] north_ready_o,
  output logic       axi_bvalid_o
);

  always_ff @(posedge clk_i) begin
    north_out_valid_o <= north_out_valid_o ^ north_in_valid_i;
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      north_ready_o <= '0;
    end else begin
      north_ready_o <= '1;
    end
  end

  always_ff @(posedge clk_cfg_i or negedge rst_cfg_ni) begin
    if (!rst_cfg_ni) begin
      axi_bvalid_o <= 1'b0;
    end else begin
      axi_bvalid_o <= 1'b0;
    end
  end

endmodule
