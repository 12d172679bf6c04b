// Probes bound into every triplet and reset synchronizer of both router copies.
package upset_sites;

  localparam int MAX_WIDTH = 128;

  typedef logic [MAX_WIDTH-1:0] word_t;

  virtual class site;
    string  path;              // below the router copy
    int     width;
    bit     gated;
    bit     sync_reset;
    bit     synchronizer;
    longint edges;             // rising edges of the clock before its gates
    longint replica_edges [3]; // rising edges of each replica's own clock
    bit     enable_seen [3];   // functional enable of each replica at the last edge

    pure virtual function word_t replica(int r);
    pure virtual function bit enable(int r);
    pure virtual task flip(int r, int bit_index);
    pure virtual task restore(int r);

    function automatic bit unanimous();
      return replica(0) === replica(1) && replica(1) === replica(2);
    endfunction

    function automatic word_t voted();
      return (replica(0) & replica(1)) | (replica(1) & replica(2)) | (replica(0) & replica(2));
    endfunction
  endclass

  site under_test [string];
  site unflipped [string];

  // The copy under the bench is dut, the other one reference. The probe's own instance name is
  // dropped, so both copies give the same path.
  function automatic void enrol(site entry, string scope);
    string copy_name;
    int    start;
    int    stop;
    start = -1;
    for (int i = 0; i + 5 <= scope.len(); i++) begin
      if (scope.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        copy_name = "dut";
      end
    end
    for (int i = 0; i + 11 <= scope.len(); i++) begin
      if (scope.substr(i, i + 10) == ".reference.") begin
        start = i + 11;
        copy_name = "reference";
      end
    end
    if (start < 0) $fatal(1, "upset: probe outside both router copies: %s", scope);
    stop = scope.len() - 1;
    while (stop > start && scope[stop] != ".") stop--;
    entry.path = scope.substr(start, stop - 1);
    if (entry.width > MAX_WIDTH) $fatal(1, "upset: probe %s is %0d bits wide", scope, entry.width);
    if (copy_name == "dut") under_test[entry.path] = entry;
    else unflipped[entry.path] = entry;
  endfunction

endpackage

// TRIPLETS
// The flip goes through an upward reference to the replica register, so this probe is bound only
// into the copy under the bench.
module upset_triplet #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b0,
  parameter bit SYNC_RESET = 1'b0
) (
  input logic             clk,
  input logic [2:0]       replica_clocks,
  input logic [2:0]       enables,
  input logic [WIDTH-1:0] replica0,
  input logic [WIDTH-1:0] replica1,
  input logic [WIDTH-1:0] replica2
);
  logic [WIDTH-1:0] upset_value;

  class triplet extends upset_sites::site;
    virtual function upset_sites::word_t replica(int r);
      if (r == 0) return upset_sites::word_t'(replica0);
      if (r == 1) return upset_sites::word_t'(replica1);
      return upset_sites::word_t'(replica2);
    endfunction

    virtual function bit enable(int r);
      return enables[r] === 1'b1;
    endfunction

    // A force released at once leaves the register at the forced value until its next load.
    virtual task flip(int r, int bit_index);
      case (r)
        0: begin
          upset_value = tmr_reg.replica0;
          upset_value[bit_index] = ~upset_value[bit_index];
          force tmr_reg.replica0 = upset_value;
          release tmr_reg.replica0;
        end
        1: begin
          upset_value = tmr_reg.replica1;
          upset_value[bit_index] = ~upset_value[bit_index];
          force tmr_reg.replica1 = upset_value;
          release tmr_reg.replica1;
        end
        default: begin
          upset_value = tmr_reg.replica2;
          upset_value[bit_index] = ~upset_value[bit_index];
          force tmr_reg.replica2 = upset_value;
          release tmr_reg.replica2;
        end
      endcase
    endtask

    virtual task restore(int r);
      upset_value = WIDTH'(voted());
      case (r)
        0: begin
          force tmr_reg.replica0 = upset_value;
          release tmr_reg.replica0;
        end
        1: begin
          force tmr_reg.replica1 = upset_value;
          release tmr_reg.replica1;
        end
        default: begin
          force tmr_reg.replica2 = upset_value;
          release tmr_reg.replica2;
        end
      endcase
    endtask
  endclass

  triplet entry;

  initial begin
    entry = new();
    entry.width = WIDTH;
    entry.gated = GATED;
    entry.sync_reset = SYNC_RESET;
    upset_sites::enrol(entry, $sformatf("%m"));
  end

  always @(posedge clk) begin
    if (entry != null) begin
      entry.edges++;
      for (int r = 0; r < 3; r++) entry.enable_seen[r] = enables[r] === 1'b1;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_replica
    always @(posedge replica_clocks[r]) begin
      if (entry != null) entry.replica_edges[r]++;
    end
  end
endmodule

// The last stage of each synchronizer chain is its replica.
module upset_synchronizer (
  input logic       clk,
  input logic [1:0] chain0,
  input logic [1:0] chain1,
  input logic [1:0] chain2
);
  logic [1:0] upset_value;

  class synchronizer extends upset_sites::site;
    virtual function upset_sites::word_t replica(int r);
      if (r == 0) return upset_sites::word_t'(chain0[1]);
      if (r == 1) return upset_sites::word_t'(chain1[1]);
      return upset_sites::word_t'(chain2[1]);
    endfunction

    virtual function bit enable(int r);
      return 1'b1;
    endfunction

    virtual task flip(int r, int bit_index);
      case (r)
        0: begin
          upset_value = reset_sync.chain0 ^ 2'b10;
          force reset_sync.chain0 = upset_value;
          release reset_sync.chain0;
        end
        1: begin
          upset_value = reset_sync.chain1 ^ 2'b10;
          force reset_sync.chain1 = upset_value;
          release reset_sync.chain1;
        end
        default: begin
          upset_value = reset_sync.chain2 ^ 2'b10;
          force reset_sync.chain2 = upset_value;
          release reset_sync.chain2;
        end
      endcase
    endtask

    virtual task restore(int r);
      upset_sites::word_t value;
      value = voted();
      case (r)
        0: begin
          upset_value = {value[0], reset_sync.chain0[0]};
          force reset_sync.chain0 = upset_value;
          release reset_sync.chain0;
        end
        1: begin
          upset_value = {value[0], reset_sync.chain1[0]};
          force reset_sync.chain1 = upset_value;
          release reset_sync.chain1;
        end
        default: begin
          upset_value = {value[0], reset_sync.chain2[0]};
          force reset_sync.chain2 = upset_value;
          release reset_sync.chain2;
        end
      endcase
    endtask
  endclass

  synchronizer entry;

  initial begin
    entry = new();
    entry.width = 1;
    entry.synchronizer = 1'b1;
    upset_sites::enrol(entry, $sformatf("%m"));
  end

  always @(posedge clk) begin
    if (entry != null) begin
      entry.edges++;
      for (int r = 0; r < 3; r++) begin
        entry.enable_seen[r] = 1'b1;
        entry.replica_edges[r]++;
      end
    end
  end
endmodule

// UNFLIPPED COPY
// The reference copy is only read, at the same paths as the copy under the bench.
module upset_mirror #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] replica0,
  input logic [WIDTH-1:0] replica1,
  input logic [WIDTH-1:0] replica2
);
  class mirror extends upset_sites::site;
    virtual function upset_sites::word_t replica(int r);
      if (r == 0) return upset_sites::word_t'(replica0);
      if (r == 1) return upset_sites::word_t'(replica1);
      return upset_sites::word_t'(replica2);
    endfunction

    virtual function bit enable(int r);
      return 1'b1;
    endfunction

    virtual task flip(int r, int bit_index);
      $fatal(1, "upset: the unflipped copy is never flipped (%s)", path);
    endtask

    virtual task restore(int r);
    endtask
  endclass

  mirror entry;

  initial begin
    entry = new();
    entry.width = WIDTH;
    upset_sites::enrol(entry, $sformatf("%m"));
  end
endmodule

bind tmr_reg upset_triplet #(.WIDTH(WIDTH), .GATED(GATED), .SYNC_RESET(SYNC_RESET)) u_upset (
  .clk(clk_i),
  .replica_clocks(clk_replica),
  .enables(en_i),
  .replica0(replica0),
  .replica1(replica1),
  .replica2(replica2)
);

bind reset_sync upset_synchronizer u_upset (
  .clk(clk_i),
  .chain0(chain0),
  .chain1(chain1),
  .chain2(chain2)
);

bind tmr_reg_reference upset_mirror #(.WIDTH(WIDTH)) u_upset (
  .replica0(replica0),
  .replica1(replica1),
  .replica2(replica2)
);

bind reset_sync_reference upset_mirror #(.WIDTH(1)) u_upset (
  .replica0(chain0[1]),
  .replica1(chain1[1]),
  .replica2(chain2[1])
);
