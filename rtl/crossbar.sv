// Five-by-five crossbar on the coded flit, built only at the crosspoints that XY routing uses.
module crossbar
  import router_pkg::*;
(
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] flit_i,     // by input port
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  select_i,   // [output][input], one-hot
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] flit_o      // by output port
);

  // CROSSPOINTS
  // A mesh input never leaves by its own port, so those four crosspoints are left out.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    always_comb begin
      flit_o[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (o == PORT_LOCAL || o != i) begin
          flit_o[o] = flit_o[o] | ({FLIT_WIDTH{select_i[o][i]}} & flit_i[i]);
        end
      end
    end
  end

  // CHECKS
  for (genvar o = 0; o < PORT_LOCAL; o++) begin : g_check
    always_comb begin
      assert (!select_i[o][o]);
    end
  end

endmodule
