// Saturating counts of corrected, uncorrectable and dropped words per input port, cleared by configuration writes.
module error_counters
  import router_pkg::*;
(
  input  logic                      clk_i,
  input  logic [2:0]                rst_ni,           // readout reset, synchronous to clk_i
  input  logic [2:0]                test_en_i,
  input  logic [NUM_PORTS-1:0]      corrected_i,
  input  logic [NUM_PORTS-1:0]      uncorrectable_i,
  input  logic [2:0][NUM_PORTS-1:0] dropped_i,
  input  logic [2:0][14:0]          clear_i,          // from cfg_clk registers, index 3 * port + kind
  output logic [14:0][15:0]         value_o
);

  localparam int NUM_COUNTERS = 3 * NUM_PORTS;

  logic [2:0][NUM_COUNTERS-1:0] clear_seen;
  logic [2:0]                   clear_changed;
  logic [2:0][NUM_COUNTERS-1:0] clear_now;
  logic [2:0][NUM_COUNTERS-1:0] count_event;
  logic [2:0][NUM_PORTS-1:0]    dropped_q;
  logic [NUM_PORTS-1:0][2:0]    corrected_q;
  logic [NUM_PORTS-1:0][2:0]    uncorrectable_q;

  // EVENT REGISTERS
  // Events are registered before they are counted, which keeps the allocation loop and the
  // traversal decoders off the counter adders. A count lands one cycle after its event.
  // A core reset clears the event sources at once and these registers only later, so a pulse that
  // the reset cuts may be taken late in a cycle. It then has a full cycle to settle before it
  // reaches a counter's clock gate.
  tmr_reg #(.WIDTH(NUM_PORTS), .SYNC_RESET(1'b1)) u_dropped (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(dropped_i),
    .q_o(dropped_q),
    .raw_o(),
    .mismatch_o()
  );

  // The decoder pulses exist once, so every replica of their triplets takes the same pulse.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_decoded
    tmr_reg #(.WIDTH(1), .SYNC_RESET(1'b1)) u_corrected (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(3'b111),
      .d_i({3{corrected_i[p]}}),
      .q_o(corrected_q[p]),
      .raw_o(),
      .mismatch_o()
    );

    tmr_reg #(.WIDTH(1), .SYNC_RESET(1'b1)) u_uncorrectable (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(3'b111),
      .d_i({3{uncorrectable_i[p]}}),
      .q_o(uncorrectable_q[p]),
      .raw_o(),
      .mismatch_o()
    );
  end

  // CLEAR EDGE
  // A clear request stays high for two core cycles because it is launched on cfg_clk.
  // Only the first of them clears, so an event in the second one is counted.
  tmr_reg #(.WIDTH(NUM_COUNTERS), .GATED(1'b1), .SYNC_RESET(1'b1)) u_clear_seen (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(clear_changed),
    .d_i(clear_i),
    .q_o(clear_seen),
    .raw_o(),
    .mismatch_o()
  );

  for (genvar r = 0; r < 3; r++) begin : g_event
    assign clear_changed[r] = |(clear_i[r] ^ clear_seen[r]);
    assign clear_now[r] = clear_i[r] & ~clear_seen[r];

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign count_event[r][3 * p] = corrected_q[p][r];
      assign count_event[r][3 * p + 1] = uncorrectable_q[p][r];
      assign count_event[r][3 * p + 2] = dropped_q[r][p];
    end
  end

  // COUNTERS
  // Each counter is its own gated triplet, clocked only on a clear or a counted event.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic [2:0][15:0] count;
    logic [2:0][15:0] count_next;
    logic [2:0]       count_enable;

    for (genvar r = 0; r < 3; r++) begin : g_replica
      assign count_enable[r] = clear_now[r][i] | (count_event[r][i] & ~(&count[r]));
      assign count_next[r] = clear_now[r][i] ? 16'h0000 : count[r] + 16'h0001;
    end

    tmr_reg #(.WIDTH(16), .GATED(1'b1), .SYNC_RESET(1'b1)) u_count (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(count_enable),
      .d_i(count_next),
      .q_o(count),
      .raw_o(),
      .mismatch_o()
    );

    assign value_o[i] = count[0];
  end

endmodule
