// Input unit of the local port, with a 16-flit flop buffer shared out among the VCs.
module local_input
  import router_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VCW = $clog2(NUM_VCS)
) (
  input  logic                                    clk_i,
  input  logic [2:0]                              rst_ni,
  input  logic [2:0]                              test_en_i,

  // LINK PINS
  input  logic [FLIT_WIDTH-1:0]                   in_flit_i,
  input  logic [2:0]                              in_valid_i,
  input  logic [3*VCW-1:0]                        in_vc_i,
  output logic [2:0]                              in_credit_o,
  output logic [3*VCW-1:0]                        in_credit_vc_o,
  output logic [2:0]                              ready_o,
  input  logic [2:0]                              ready_i,

  // CONFIGURATION
  output logic [2:0]                              ready_in_o,
  output logic [2:0]                              ready_own_o,    // own ready_o, voted per replica
  input  logic [2:0]                              enable_i,
  input  logic [2:0][COORD_WIDTH-1:0]             tile_x_i,
  input  logic [2:0][COORD_WIDTH-1:0]             tile_y_i,

  // ALLOCATION
  output logic [2:0][NUM_VCS-1:0]                 head_valid_o,
  output logic [2:0][NUM_VCS-1:0][1:0]            head_type_o,
  output logic [2:0][NUM_VCS-1:0][PORT_WIDTH-1:0] head_route_o,
  output logic [2:0][NUM_VCS-1:0]                 head_bad_o,
  input  logic [2:0][NUM_VCS-1:0]                 pop_i,
  input  logic [2:0]                              forward_i,
  input  logic [2:0][NUM_VCS-1:0]                 holding_i,      // packet between head and tail in allocation

  // TRAVERSAL
  output logic [FLIT_WIDTH-1:0]                   flit_o,
  output logic                                    corrected_o,
  output logic                                    uncorrectable_o
);

  localparam int BUFFER_DEPTH = 16 / NUM_VCS;    // entries per VC
  localparam int READY_MIN_LOW = 4;              // cycles ready_o stays low once it falls (3 is the least safe value)
  localparam int LOW_WIDTH = $clog2(READY_MIN_LOW + 1);

  // TYPES
  typedef struct packed {
    logic                  bad;
    logic [PORT_WIDTH-1:0] route;
    logic [1:0]            flit_type;
  } tag_t;

  // Pointers are one-hot with a phase bit, so the head tags of the allocation loop need no
  // decoder. Equal pointers with unequal phases mean full.
  typedef struct packed {
    logic [NUM_VCS-1:0][BUFFER_DEPTH-1:0] buffer_write;
    logic [NUM_VCS-1:0][BUFFER_DEPTH-1:0] buffer_read;
    logic [NUM_VCS-1:0]                   write_phase;
    logic [NUM_VCS-1:0]                   read_phase;
    logic [NUM_VCS-1:0]                   packet_open;     // head written, tail not yet
    logic [NUM_VCS-1:0]                   close;           // abort tail owed ahead of the buffer
    logic                                 traverse_valid;
    logic [VCW-1:0]                       traverse_vc;
    logic [BUFFER_DEPTH-1:0]              traverse_entry;
    logic                                 traverse_bad;    // the abort tail leaves in its place
  } control_t;

  function automatic control_t control_reset();
    control_t value;
    value = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      value.buffer_write[v][0] = 1'b1;
      value.buffer_read[v][0] = 1'b1;
    end
    return value;
  endfunction

  localparam control_t CONTROL_RESET = control_reset();

  typedef struct packed {
    logic           valid;
    logic [VCW-1:0] vc;
  } credit_t;

  // The reset state counts as the first cycle with ready_o low.
  typedef struct packed {
    logic                 ready_in_last;    // voted ready_i of the cycle before
    logic [LOW_WIDTH-1:0] low_count;        // cycles with ready_o low, saturating
  } readiness_t;

  localparam readiness_t READINESS_RESET = '{ready_in_last: 1'b0, low_count: LOW_WIDTH'(1)};

  // FUNCTIONS
  function automatic logic [VCW-1:0] index_of(input logic [NUM_VCS-1:0] onehot);
    logic [VCW-1:0] index;
    index = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (onehot[v]) begin
        index = index | VCW'(v);
      end
    end
    return index;
  endfunction

  function automatic logic [BUFFER_DEPTH-1:0] rotate(input logic [BUFFER_DEPTH-1:0] pointer);
    return {pointer[BUFFER_DEPTH-2:0], pointer[BUFFER_DEPTH-1]};
  endfunction

  function automatic logic [PORT_WIDTH-1:0] xy_route(input logic [COORD_WIDTH-1:0] dest_x,
                                                     input logic [COORD_WIDTH-1:0] dest_y,
                                                     input logic [COORD_WIDTH-1:0] tile_x,
                                                     input logic [COORD_WIDTH-1:0] tile_y);
    if (dest_x > tile_x) begin
      return PORT_WIDTH'(PORT_EAST);
    end
    if (dest_x < tile_x) begin
      return PORT_WIDTH'(PORT_WEST);
    end
    if (dest_y > tile_y) begin
      return PORT_WIDTH'(PORT_NORTH);
    end
    if (dest_y < tile_y) begin
      return PORT_WIDTH'(PORT_SOUTH);
    end
    return PORT_WIDTH'(PORT_LOCAL);
  endfunction

  // SIGNALS
  logic [FLIT_WIDTH-1:0]          link_flit;
  logic [2:0]                     link_valid;
  logic [2:0][VCW-1:0]            link_vc;

  control_t [2:0]                 control_d;
  control_t [2:0]                 control_q;
  credit_t [2:0]                  credit_d;
  credit_t [2:0]                  credit_raw;
  logic [2:0]                     ready_d;
  logic [2:0]                     ready_q;
  readiness_t [2:0]               readiness_d;
  readiness_t [2:0]               readiness_q;

  logic [2:0][NUM_VCS-1:0]        buffer_push;
  tag_t [2:0]                     write_tag;
  tag_t [2:0]                     tag_q [NUM_VCS][BUFFER_DEPTH];

  logic [FLIT_WIDTH-1:0]          buffer_data [NUM_VCS][BUFFER_DEPTH];
  logic [FLIT_WIDTH-1:0]          traverse_flit;
  logic [FLIT_WIDTH-1:0]          traverse_code;
  logic                           traverse_corrected;
  logic                           traverse_uncorrectable;

  logic [2:0][$bits(control_t)-1:0] unused_control_raw;
  logic [2:0]                     unused_control_mismatch;
  credit_t [2:0]                  unused_credit_voted;
  logic [2:0]                     unused_credit_mismatch;
  logic [2:0]                     unused_ready_mismatch;
  logic [2:0][$bits(readiness_t)-1:0] unused_readiness_raw;
  logic [2:0]                     unused_readiness_mismatch;

  // LINK REGISTER
  link_rx #(.NUM_VCS(NUM_VCS)) u_link_rx (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .flit_i(in_flit_i),
    .valid_i(in_valid_i),
    .vc_i(in_vc_i),
    .ready_i(ready_i),
    .accept_i(ready_q),
    .flit_o(link_flit),
    .valid_o(link_valid),
    .vc_o(link_vc),
    .ready_in_o(ready_in_o)
  );

  // CONTROL, ONE COPY PER REPLICA
  for (genvar r = 0; r < 3; r++) begin : g_replica
    control_t               now;
    control_t               next;
    logic [NUM_VCS-1:0]     link_hit;
    logic [NUM_VCS-1:0]     buffer_empty;
    logic [NUM_VCS-1:0]     buffer_full;
    logic [NUM_VCS-1:0]     buffer_pop;
    logic                   flush;
    logic                   mark;
    logic                   ready_in_fell;
    logic                   low_done;
    readiness_t             readiness_next;
    logic [FLIT_WIDTH-1:0]  header_code;
    logic                   header_corrected;
    logic                   header_bad;
    logic                   header_open;
    logic                   unused_header;
    tag_t                   head_tag [NUM_VCS];

    assign now = control_q[r];

    // Buffer state
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        link_hit[v] = link_valid[r] & (link_vc[r] == VCW'(v));
        buffer_empty[v] = ((now.buffer_write[v] & now.buffer_read[v]) != '0) &
                          (now.write_phase[v] == now.read_phase[v]);
        buffer_full[v] = ((now.buffer_write[v] & now.buffer_read[v]) != '0) &
                         (now.write_phase[v] != now.read_phase[v]);
        head_tag[v] = '0;
        for (int e = 0; e < BUFFER_DEPTH; e++) begin
          if (now.buffer_read[v][e]) begin
            head_tag[v] = head_tag[v] | tag_q[v][e][r];
          end
        end
      end
    end

    // Flush
    // In the first cycle with ready_o low the input drops all it holds, the flit in the link register
    // included, because the neighbour restarts its counters at the full depth. In the next cycle
    // each VC whose packet is still between head and tail in allocation owes that packet an abort
    // tail, which goes ahead of the buffer and takes no entry. The reset state counts as such a cycle.
    assign flush = ~ready_q[r] & (readiness_q[r].low_count == LOW_WIDTH'(1));
    assign mark = ~ready_q[r] & (readiness_q[r].low_count == LOW_WIDTH'(2));
    assign buffer_push[r] = link_hit & {NUM_VCS{~flush}};
    assign buffer_pop = pop_i[r] & ~now.close;

    // Header decode
    // Each replica has its own decoder, so a transient in one reaches one tag replica.
    secded_decode #(.HEADER_ONLY(1'b1)) u_decode (
      .code_i(link_flit),
      .code_o(header_code),
      .corrected_o(header_corrected),
      .uncorrectable_o(header_bad)
    );

    assign unused_header = ^{header_corrected, header_code[FLIT_WIDTH-1:HEADER_LSB+HEADER_WIDTH],
                             header_code[HEADER_LSB-1:0]};

    // Buffer write tag
    // An uncorrectable word inside an open packet is written as its tail, because its type bits
    // cannot be trusted. One outside a packet is tagged bad and opens nothing.
    assign header_open = (link_hit & now.packet_open) != '0;

    always_comb begin
      write_tag[r].bad = header_bad;
      write_tag[r].route = xy_route(header_code[DEST_X_LSB +: COORD_WIDTH],
                                    header_code[DEST_Y_LSB +: COORD_WIDTH], tile_x_i[r], tile_y_i[r]);
      write_tag[r].flit_type = header_code[TYPE_LSB +: 2];
      if (header_bad && header_open) begin
        write_tag[r].flit_type = FLIT_TAIL;
      end
    end

    // Next state
    always_comb begin
      next = now;

      for (int v = 0; v < NUM_VCS; v++) begin
        if (buffer_push[r][v]) begin
          next.buffer_write[v] = rotate(now.buffer_write[v]);
          next.write_phase[v] = now.write_phase[v] ^ now.buffer_write[v][BUFFER_DEPTH-1];
        end
        if (buffer_pop[v]) begin
          next.buffer_read[v] = rotate(now.buffer_read[v]);
          next.read_phase[v] = now.read_phase[v] ^ now.buffer_read[v][BUFFER_DEPTH-1];
        end
        if (buffer_push[r][v] && now.packet_open[v]) begin
          next.packet_open[v] = ~write_tag[r].flit_type[1];
        end
        if (buffer_push[r][v] && !now.packet_open[v]) begin
          next.packet_open[v] = (write_tag[r].flit_type == FLIT_HEAD) & ~write_tag[r].bad;
        end
        if (mark) begin
          next.close[v] = holding_i[r][v];
        end
        if (pop_i[r][v]) begin
          next.close[v] = 1'b0;
        end
        if (flush) begin
          next.buffer_read[v] = now.buffer_write[v];
          next.read_phase[v] = now.write_phase[v];
          next.packet_open[v] = 1'b0;
        end
      end

      next.traverse_valid = (buffer_pop != '0) & forward_i[r];
      if (pop_i[r] != '0) begin
        next.traverse_vc = index_of(pop_i[r]);
        next.traverse_entry = '0;
        next.traverse_bad = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          if (pop_i[r][v]) begin
            next.traverse_entry = next.traverse_entry | now.buffer_read[v];
            next.traverse_bad = next.traverse_bad | head_tag[v].bad | now.close[v];
          end
        end
      end
    end

    assign control_d[r] = next;

    // Credit return
    // Flits popped while ready_o is low were counted free by the neighbour already.
    assign credit_d[r].valid = (buffer_pop != '0) & ready_q[r];
    assign credit_d[r].vc = index_of(pop_i[r]);

    // Link readiness
    // Ready falls on a falling edge of the voted ready_i, not on its level, so two tiles cannot hold
    // each other low. Once low it stays low for READY_MIN_LOW cycles, which covers the flits that
    // the neighbour granted before it saw the fall.
    assign ready_in_fell = readiness_q[r].ready_in_last & ~ready_in_o[r];
    assign low_done = readiness_q[r].low_count == LOW_WIDTH'(READY_MIN_LOW);
    assign ready_d[r] = enable_i[r] & (ready_q[r] ? ~ready_in_fell : low_done);

    always_comb begin
      readiness_next.ready_in_last = ready_in_o[r];
      readiness_next.low_count = readiness_q[r].low_count;
      if (ready_d[r]) begin
        readiness_next.low_count = '0;
      end else if (!low_done) begin
        readiness_next.low_count = readiness_q[r].low_count + 1'b1;
      end
    end

    assign readiness_d[r] = readiness_next;

    // Buffer heads
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        head_valid_o[r][v] = now.close[v] | ~buffer_empty[v];
        head_type_o[r][v] = now.close[v] ? FLIT_TAIL : head_tag[v].flit_type;
        head_route_o[r][v] = head_tag[v].route;
        head_bad_o[r][v] = head_tag[v].bad & ~now.close[v];
      end
    end

    // CHECKS
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (buffer_push[r] & buffer_full) == '0);
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (buffer_pop & buffer_empty) == '0);
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (pop_i[r] & (pop_i[r] - 1'b1)) == '0);
  end

  // CONTROL REGISTERS
  tmr_reg #(.WIDTH($bits(control_t)), .RESET_VALUE(CONTROL_RESET)) u_control (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(control_d),
    .q_o(control_q),
    .raw_o(unused_control_raw),
    .mismatch_o(unused_control_mismatch)
  );

  tmr_reg #(.WIDTH($bits(credit_t))) u_credit (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(credit_d),
    .q_o(unused_credit_voted),
    .raw_o(credit_raw),
    .mismatch_o(unused_credit_mismatch)
  );

  tmr_reg #(.WIDTH(1)) u_ready (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(ready_d),
    .q_o(ready_q),
    .raw_o(ready_o),
    .mismatch_o(unused_ready_mismatch)
  );

  tmr_reg #(.WIDTH($bits(readiness_t)), .RESET_VALUE(READINESS_RESET)) u_readiness (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_en_i(test_en_i),
    .en_i(3'b111),
    .d_i(readiness_d),
    .q_o(readiness_q),
    .raw_o(unused_readiness_raw),
    .mismatch_o(unused_readiness_mismatch)
  );

  assign ready_own_o = ready_q;

  // Each replica flop drives its own pin copy.
  for (genvar r = 0; r < 3; r++) begin : g_credit_pins
    assign in_credit_o[r] = credit_raw[r].valid;
    assign in_credit_vc_o[r*VCW +: VCW] = credit_raw[r].vc;
  end

  // BUFFER
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
      logic [2:0]                      tag_write;
      logic [2:0][$bits(tag_t)-1:0]    unused_tag_raw;
      logic [2:0]                      unused_tag_mismatch;
      logic                            entry_test_en;
      logic                            entry_clk;
      logic [FLIT_WIDTH-1:0]           entry_data;

      for (genvar r = 0; r < 3; r++) begin : g_write
        assign tag_write[r] = buffer_push[r][v] & control_q[r].buffer_write[v][e];
      end

      tmr_reg #(.WIDTH($bits(tag_t)), .GATED(1'b1)) u_tag (
        .clk_i(clk_i),
        .rst_ni(rst_ni),
        .test_en_i(test_en_i),
        .en_i(tag_write),
        .d_i(write_tag),
        .q_o(tag_q[v][e]),
        .raw_o(unused_tag_raw),
        .mismatch_o(unused_tag_mismatch)
      );

      tmr_voter #(.WIDTH(1)) u_entry_test_vote (
        .a_i(test_en_i[0]),
        .b_i(test_en_i[1]),
        .c_i(test_en_i[2]),
        .y_o(entry_test_en),
        .mismatch_o()
      );

      clock_gate u_entry_gate (
        .clk_i(clk_i),
        .en_i(tag_write[0]),
        .test_en_i(entry_test_en),
        .gclk_o(entry_clk)
      );

      // The entry keeps the raw word for the full decoder.
      always_ff @(posedge entry_clk) begin
        entry_data <= link_flit;
      end

      assign buffer_data[v][e] = entry_data;
    end
  end

  // TRAVERSAL
  // The popped entry cannot be rewritten at the pop edge, because a write needs a free entry and
  // the entry freed by the pop is not yet counted as free.
  always_comb begin
    traverse_flit = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (control_q[0].traverse_vc == VCW'(v) && control_q[0].traverse_entry[e]) begin
          traverse_flit = traverse_flit | buffer_data[v][e];
        end
      end
    end
  end

  secded_decode #(.HEADER_ONLY(1'b0)) u_decode (
    .code_i(traverse_flit),
    .code_o(traverse_code),
    .corrected_o(traverse_corrected),
    .uncorrectable_o(traverse_uncorrectable)
  );

  // A word that was uncorrectable at the buffer write still passes the decoder, so it is counted
  // once, and the abort tail leaves in its place.
  assign flit_o = control_q[0].traverse_bad ? ABORT_FLIT : traverse_code;

  assign corrected_o = control_q[0].traverse_valid & traverse_corrected;
  assign uncorrectable_o = control_q[0].traverse_valid & traverse_uncorrectable;

endmodule
