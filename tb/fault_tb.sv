`timescale 1ns/1ps

// One replica's header decoder at the west input. The voters must mask a transient there, which
// a decoder shared by the three replicas cannot do.
`ifndef FAULT_DECODER
`define FAULT_DECODER bench.dut.u_input_west.g_replica[0].u_link_decode
`endif

`define FAULT_PATH_TEXT(path) `"path`"

module fault_tb;
  import router_model::*;

  mesh_router_tb bench ();

  string       fault = "type";      // type turns a tail into a body, destination sends a head elsewhere
  longint      after = 0;           // first cycle at which a flit may be chosen
  bit          applied = 1'b0;
  logic [63:0] chosen;
  logic [63:0] decoded;
  logic [63:0] forced;

  // The flit on the west pins is taken into the link register at the next edge when its valid and
  // the router's west ready are high, and it is decoded during the cycle after that edge.
  function automatic bit wanted(logic [63:0] flit);
    if (fault == "type") return flit[55:54] == TYPE_TAIL;
    return flit[55:54] == TYPE_HEAD || flit[55:54] == TYPE_HEAD_TAIL;
  endfunction

  // A destination that the router's tile sends to another output, never back west.
  function automatic logic [7:0] other_destination(logic [7:0] header);
    int tile_x;
    int tile_y;
    tile_x = bench.board.model.tile_x;
    tile_y = bench.board.model.tile_y;
    if (route(tile_x, tile_y, int'(header[7:4]), int'(header[3:0])) == LOCAL) return {4'(tile_x + 1), 4'(tile_y)};
    return {4'(tile_x), 4'(tile_y)};
  endfunction

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_after=%d", after));
    if (fault != "type" && fault != "destination") $fatal(1, "fault: no variant named %s", fault);
    while (!applied) begin
      @(negedge bench.clk_i);
      if (bench.board.cycle < after || bench.in_valid[WEST] !== 3'b111 || bench.ready_out[WEST] !== 3'b111) continue;
      if (!wanted(bench.in_flit[WEST]) || syndrome(bench.in_flit[WEST]) != 0) continue;
      chosen = bench.in_flit[WEST];
      @(posedge bench.clk_i);
      #1;
      if (`FAULT_DECODER.code_i !== chosen) begin
        $error("fault: the decoder holds %h, not the chosen flit %h", `FAULT_DECODER.code_i, chosen);
      end
      decoded = `FAULT_DECODER.code_o;
      forced = decoded;
      if (fault == "type") forced[55:54] = TYPE_BODY;
      else forced[53:46] = other_destination(decoded[53:46]);
      force `FAULT_DECODER.code_o = forced;
      #1;
      if (`FAULT_DECODER.code_o !== forced) $error("fault: the force on the decoder output did not take effect");
      $display("FAULT %s forced at cycle %0d on %s: header %h read as %h", fault, bench.board.cycle,
               `FAULT_PATH_TEXT(`FAULT_DECODER), decoded[55:46], forced[55:46]);
      @(posedge bench.clk_i);
      #1;
      release `FAULT_DECODER.code_o;
      applied = 1'b1;
    end
  end

  final begin
    if (!applied) $error("fault: no %s flit was forced", fault);
  end

endmodule
