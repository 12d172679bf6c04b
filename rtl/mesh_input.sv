// Input unit of one mesh port, with an SRAM queue per VC, refill and routed staging.
module mesh_input
  import router_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VCW = $clog2(NUM_VCS)
) (
  input  logic                                    clk_i,
  input  logic [2:0]                              rst_ni,
  input  logic [2:0]                              test_en_i,
  input  logic [2:0]                              test_mode_i,    // deselects the SRAMs in scan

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

  localparam int SRAM_DEPTH = 256 / NUM_VCS;    // entries per VC region
  localparam int SRAM_PTRW = $clog2(SRAM_DEPTH);
  localparam int STAGE_DEPTH = 4;
  localparam int READY_MIN_LOW = 4;             // cycles ready_o stays low once it falls (3 is the least safe value)
  localparam int LOW_WIDTH = $clog2(READY_MIN_LOW + 1);

  // TYPES
  typedef struct packed {
    logic                  bad;
    logic [PORT_WIDTH-1:0] route;
    logic [1:0]            flit_type;
  } tag_t;

  // SRAM pointers carry a phase bit above the index, so equal pointers with unequal phases mean
  // full. Staging pointers are one-hot, so the head tags of the allocation loop need no decoder.
  typedef struct packed {
    logic [NUM_VCS-1:0][SRAM_PTRW:0]     sram_write;
    logic [NUM_VCS-1:0][SRAM_PTRW:0]     sram_read;
    logic [NUM_VCS-1:0][STAGE_DEPTH-1:0] stage_write;
    logic [NUM_VCS-1:0][STAGE_DEPTH-1:0] stage_read;
    logic [NUM_VCS-1:0]                  write_phase;
    logic [NUM_VCS-1:0]                  read_phase;
    logic [NUM_VCS-1:0][2:0]             occupancy;       // staging entries plus reads in flight
    logic [NUM_VCS-1:0]                  packet_open;     // head written to staging, tail not yet
    logic [NUM_VCS-1:0]                  close;           // abort tail owed ahead of staging
    logic                                read_valid;      // SRAM read issued at the last edge
    logic [VCW-1:0]                      read_vc;
    logic                                refill_valid;    // refill register holds a flit
    logic [VCW-1:0]                      refill_vc;
    logic [VCW-1:0]                      refill_last;
    logic                                traverse_valid;
    logic [VCW-1:0]                      traverse_vc;
    logic [STAGE_DEPTH-1:0]              traverse_entry;
    logic                                traverse_bad;    // the abort tail leaves in its place
  } control_t;

  function automatic control_t control_reset();
    control_t value;
    value = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      value.stage_write[v][0] = 1'b1;
      value.stage_read[v][0] = 1'b1;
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
  function automatic logic [NUM_VCS-1:0] lowest(input logic [NUM_VCS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [NUM_VCS-1:0] round_robin(input logic [NUM_VCS-1:0] request,
                                                     input logic [VCW-1:0] last);
    logic [NUM_VCS-1:0] above;
    for (int v = 0; v < NUM_VCS; v++) begin
      above[v] = request[v] & (VCW'(v) > last);
    end
    if (above != '0) begin
      return lowest(above);
    end
    return lowest(request);
  endfunction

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

  function automatic logic [SRAM_PTRW:0] sram_advance(input logic [SRAM_PTRW:0] pointer);
    if (pointer[SRAM_PTRW-1:0] == SRAM_PTRW'(SRAM_DEPTH - 1)) begin
      return {~pointer[SRAM_PTRW], {SRAM_PTRW{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [STAGE_DEPTH-1:0] rotate(input logic [STAGE_DEPTH-1:0] pointer);
    return {pointer[STAGE_DEPTH-2:0], pointer[STAGE_DEPTH-1]};
  endfunction

  function automatic logic [7:0] sram_address(input int vc, input logic [SRAM_PTRW-1:0] index);
    return 8'(vc * SRAM_DEPTH) + 8'(index);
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

  logic [2:0][NUM_VCS-1:0]        link_hit;
  logic [2:0][NUM_VCS-1:0]        stage_push;
  logic [2:0][NUM_VCS-1:0]        sram_push;
  logic [2:0][NUM_VCS-1:0]        read_grant;
  tag_t [2:0]                     write_tag;
  tag_t [2:0]                     tag_q [NUM_VCS][STAGE_DEPTH];

  logic [FLIT_WIDTH-1:0]          refill_flit;
  logic [FLIT_WIDTH-1:0]          stage_flit;
  logic [FLIT_WIDTH-1:0]          stage_data [NUM_VCS][STAGE_DEPTH];
  logic [FLIT_WIDTH-1:0]          traverse_flit;
  logic [FLIT_WIDTH-1:0]          traverse_code;
  logic                           traverse_corrected;
  logic                           traverse_uncorrectable;

  logic                           sram_write_enable;
  logic [7:0]                     sram_write_address;
  logic                           sram_read_enable;
  logic [7:0]                     sram_read_address;
  logic [FLIT_WIDTH-1:0]          sram_read_data;
  logic                           refill_test_en;
  logic                           refill_clk;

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
    logic [NUM_VCS-1:0]     read_hit;
    logic [NUM_VCS-1:0]     refill_hit;
    logic [NUM_VCS-1:0]     stage_empty;
    logic [NUM_VCS-1:0]     stage_full;
    logic [NUM_VCS-1:0]     sram_empty;
    logic [NUM_VCS-1:0]     sram_full;
    logic [NUM_VCS-1:0]     bypass_open;
    logic [NUM_VCS-1:0]     bypass_push;
    logic [NUM_VCS-1:0]     read_ready;
    logic [NUM_VCS-1:0]     link_take;
    logic [NUM_VCS-1:0]     occupancy_up;
    logic [NUM_VCS-1:0]     stage_pop;
    logic                   flush;
    logic                   mark;
    logic                   ready_in_fell;
    logic                   low_done;
    readiness_t             readiness_next;
    logic [FLIT_WIDTH-1:0]  link_code;
    logic [FLIT_WIDTH-1:0]  refill_code;
    logic                   link_corrected;
    logic                   refill_corrected;
    logic                   link_bad;
    logic                   refill_bad;
    logic                   unused_link_code;
    logic                   unused_refill_code;
    logic [HEADER_WIDTH-1:0] header;
    logic                   header_bad;
    logic                   header_open;
    tag_t                   head_tag [NUM_VCS];

    assign now = control_q[r];

    // Queue state
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        link_hit[r][v] = link_valid[r] & (link_vc[r] == VCW'(v));
        read_hit[v] = now.read_valid & (now.read_vc == VCW'(v));
        refill_hit[v] = now.refill_valid & (now.refill_vc == VCW'(v));
        stage_empty[v] = ((now.stage_write[v] & now.stage_read[v]) != '0) &
                         (now.write_phase[v] == now.read_phase[v]);
        stage_full[v] = ((now.stage_write[v] & now.stage_read[v]) != '0) &
                        (now.write_phase[v] != now.read_phase[v]);
        sram_empty[v] = now.sram_write[v] == now.sram_read[v];
        sram_full[v] = (now.sram_write[v] ^ now.sram_read[v]) == {1'b1, {SRAM_PTRW{1'b0}}};
      end
    end

    // Bypass or SRAM write
    // A VC bypasses only with an empty SRAM part, no read in flight, a free staging entry and
    // the write port not taken by the refill register. Without reads in flight the occupancy
    // counts the staging entries alone.
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        bypass_open[v] = sram_empty[v] & ~read_hit[v] & ~now.occupancy[v][2] & ~now.refill_valid;
      end
    end

    // Flush
    // In the first cycle with ready_o low the input drops all it holds, the flit in the link register
    // included, because the neighbour restarts its counters at the full depth. In the next cycle
    // each VC whose packet is still between head and tail in allocation owes that packet an abort
    // tail, which goes ahead of staging and takes no entry. The reset state counts as such a cycle.
    assign flush = ~ready_q[r] & (readiness_q[r].low_count == LOW_WIDTH'(1));
    assign mark = ~ready_q[r] & (readiness_q[r].low_count == LOW_WIDTH'(2));
    assign link_take = link_hit[r] & {NUM_VCS{~flush}};
    assign stage_pop = pop_i[r] & ~now.close;

    assign bypass_push = link_take & bypass_open;
    assign sram_push[r] = link_take & ~bypass_open;
    assign stage_push[r] = (refill_hit & {NUM_VCS{~flush}}) | bypass_push;

    // Header decode
    // Each replica decodes both sources itself, so a transient in one decoder reaches one tag
    // replica. Synthesis keeps the instances apart. Each replica picks its header after the
    // decoders, which keeps the wide source multiplexer off the tag path.
    secded_decode #(.HEADER_ONLY(1'b1)) u_link_decode (
      .code_i(link_flit),
      .code_o(link_code),
      .corrected_o(link_corrected),
      .uncorrectable_o(link_bad)
    );

    secded_decode #(.HEADER_ONLY(1'b1)) u_refill_decode (
      .code_i(refill_flit),
      .code_o(refill_code),
      .corrected_o(refill_corrected),
      .uncorrectable_o(refill_bad)
    );

    assign unused_link_code = ^{link_corrected, link_code[FLIT_WIDTH-1:HEADER_LSB+HEADER_WIDTH],
                                link_code[HEADER_LSB-1:0]};
    assign unused_refill_code = ^{refill_corrected, refill_code[FLIT_WIDTH-1:HEADER_LSB+HEADER_WIDTH],
                                  refill_code[HEADER_LSB-1:0]};

    // Staging write tag
    // An uncorrectable word inside an open packet is written as its tail, because its type bits
    // cannot be trusted. One outside a packet is tagged bad and opens nothing.
    assign header = now.refill_valid ? refill_code[HEADER_LSB +: HEADER_WIDTH] :
                                       link_code[HEADER_LSB +: HEADER_WIDTH];
    assign header_bad = now.refill_valid ? refill_bad : link_bad;
    assign header_open = now.refill_valid ? (refill_hit & now.packet_open) != '0 :
                                            (link_hit[r] & now.packet_open) != '0;

    always_comb begin
      write_tag[r].bad = header_bad;
      write_tag[r].route = xy_route(header[DEST_X_LSB-HEADER_LSB +: COORD_WIDTH],
                                    header[DEST_Y_LSB-HEADER_LSB +: COORD_WIDTH], tile_x_i[r], tile_y_i[r]);
      write_tag[r].flit_type = header[TYPE_LSB-HEADER_LSB +: 2];
      if (header_bad && header_open) begin
        write_tag[r].flit_type = FLIT_TAIL;
      end
    end

    // Refill read
    // A VC may read while its staging entries plus reads in flight stay below four. The grant in
    // the same cycle is not counted, so the rule does not depend on the allocation loop.
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        read_ready[v] = ~sram_empty[v] & ~now.occupancy[v][2] & ~flush;
      end
    end

    assign read_grant[r] = round_robin(read_ready, now.refill_last);
    assign occupancy_up = read_grant[r] | bypass_push;

    // Next state
    always_comb begin
      next = now;

      for (int v = 0; v < NUM_VCS; v++) begin
        if (sram_push[r][v]) begin
          next.sram_write[v] = sram_advance(now.sram_write[v]);
        end
        if (read_grant[r][v]) begin
          next.sram_read[v] = sram_advance(now.sram_read[v]);
        end
        if (stage_push[r][v]) begin
          next.stage_write[v] = rotate(now.stage_write[v]);
          next.write_phase[v] = now.write_phase[v] ^ now.stage_write[v][STAGE_DEPTH-1];
        end
        if (stage_pop[v]) begin
          next.stage_read[v] = rotate(now.stage_read[v]);
          next.read_phase[v] = now.read_phase[v] ^ now.stage_read[v][STAGE_DEPTH-1];
        end
        if (occupancy_up[v] && !stage_pop[v]) begin
          next.occupancy[v] = now.occupancy[v] + 1'b1;
        end
        if (!occupancy_up[v] && stage_pop[v]) begin
          next.occupancy[v] = now.occupancy[v] - 1'b1;
        end
        if (stage_push[r][v] && now.packet_open[v]) begin
          next.packet_open[v] = ~write_tag[r].flit_type[1];
        end
        if (stage_push[r][v] && !now.packet_open[v]) begin
          next.packet_open[v] = (write_tag[r].flit_type == FLIT_HEAD) & ~write_tag[r].bad;
        end
        if (mark) begin
          next.close[v] = holding_i[r][v];
        end
        if (pop_i[r][v]) begin
          next.close[v] = 1'b0;
        end
        if (flush) begin
          next.sram_read[v] = now.sram_write[v];
          next.stage_read[v] = now.stage_write[v];
          next.read_phase[v] = now.write_phase[v];
          next.occupancy[v] = '0;
          next.packet_open[v] = 1'b0;
        end
      end

      next.read_valid = |read_ready;
      next.read_vc = index_of(read_grant[r]);
      next.refill_valid = now.read_valid & ~flush;
      next.refill_vc = now.read_vc;
      if (read_ready != '0) begin
        next.refill_last = index_of(read_grant[r]);
      end

      next.traverse_valid = (stage_pop != '0) & forward_i[r];
      if (pop_i[r] != '0) begin
        next.traverse_vc = index_of(pop_i[r]);
        next.traverse_entry = '0;
        next.traverse_bad = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          if (pop_i[r][v]) begin
            next.traverse_entry = next.traverse_entry | now.stage_read[v];
            next.traverse_bad = next.traverse_bad | head_tag[v].bad | now.close[v];
          end
        end
      end
    end

    assign control_d[r] = next;

    // Staging heads
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        head_tag[v] = '0;
        for (int e = 0; e < STAGE_DEPTH; e++) begin
          if (now.stage_read[v][e]) begin
            head_tag[v] = head_tag[v] | tag_q[v][e][r];
          end
        end
      end
    end

    // Credit return
    // Flits popped while ready_o is low were counted free by the neighbour already.
    assign credit_d[r].valid = (stage_pop != '0) & ready_q[r];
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

    // Head outputs
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        head_valid_o[r][v] = now.close[v] | ~stage_empty[v];
        head_type_o[r][v] = now.close[v] ? FLIT_TAIL : head_tag[v].flit_type;
        head_route_o[r][v] = head_tag[v].route;
        head_bad_o[r][v] = head_tag[v].bad & ~now.close[v];
      end
    end

    // CHECKS
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (stage_push[r] & stage_full) == '0);
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (bypass_push & read_grant[r]) == '0);
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (sram_push[r] & sram_full) == '0);
    assert property (@(posedge clk_i) disable iff (!rst_ni[r]) (stage_pop & stage_empty) == '0);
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

  // SRAM QUEUES
  // The data path follows replica 0. A read needs a VC whose SRAM part was not empty before the
  // edge, so it never addresses the entry written at that edge.
  always_comb begin
    sram_write_address = '0;
    sram_read_address = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      sram_write_address = sram_write_address |
                           ({8{link_hit[0][v]}} & sram_address(v, control_q[0].sram_write[v][SRAM_PTRW-1:0]));
      sram_read_address = sram_read_address |
                          ({8{read_grant[0][v]}} & sram_address(v, control_q[0].sram_read[v][SRAM_PTRW-1:0]));
    end
  end

  assign sram_write_enable = sram_push[0] != '0;
  assign sram_read_enable = read_grant[0] != '0;

  sram_256x32 u_sram_low (
    .clk_i(clk_i),
    .test_mode_i(test_mode_i),
    .wr_en_i(sram_write_enable),
    .wr_addr_i(sram_write_address),
    .wr_data_i(link_flit[31:0]),
    .rd_en_i(sram_read_enable),
    .rd_addr_i(sram_read_address),
    .rd_data_o(sram_read_data[31:0])
  );

  sram_256x32 u_sram_high (
    .clk_i(clk_i),
    .test_mode_i(test_mode_i),
    .wr_en_i(sram_write_enable),
    .wr_addr_i(sram_write_address),
    .wr_data_i(link_flit[63:32]),
    .rd_en_i(sram_read_enable),
    .rd_addr_i(sram_read_address),
    .rd_data_o(sram_read_data[63:32])
  );

  // REFILL REGISTER
  tmr_voter #(.WIDTH(1)) u_refill_test_vote (
    .a_i(test_en_i[0]),
    .b_i(test_en_i[1]),
    .c_i(test_en_i[2]),
    .y_o(refill_test_en),
    .mismatch_o()
  );

  clock_gate u_refill_gate (
    .clk_i(clk_i),
    .en_i(control_q[0].read_valid),
    .test_en_i(refill_test_en),
    .gclk_o(refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_flit <= sram_read_data;
  end

  // STAGING WRITE PORT
  // The entry keeps the raw word for the full decoder.
  always_comb begin
    stage_flit = link_flit;
    if (control_q[0].refill_valid) begin
      stage_flit = refill_flit;
    end
  end

  // STAGING
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
      logic [2:0]                      tag_write;
      logic [2:0][$bits(tag_t)-1:0]    unused_tag_raw;
      logic [2:0]                      unused_tag_mismatch;
      logic                            entry_test_en;
      logic                            entry_clk;
      logic [FLIT_WIDTH-1:0]           entry_data;

      for (genvar r = 0; r < 3; r++) begin : g_write
        assign tag_write[r] = stage_push[r][v] & control_q[r].stage_write[v][e];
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

      always_ff @(posedge entry_clk) begin
        entry_data <= stage_flit;
      end

      assign stage_data[v][e] = entry_data;
    end
  end

  // TRAVERSAL
  // The popped entry cannot be rewritten at the pop edge, because a write needs a free entry and
  // the entry freed by the pop is not yet counted as free.
  always_comb begin
    traverse_flit = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (control_q[0].traverse_vc == VCW'(v) && control_q[0].traverse_entry[e]) begin
          traverse_flit = traverse_flit | stage_data[v][e];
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

  // A word that was uncorrectable at the staging write still passes the decoder, so it is counted
  // once, and the abort tail leaves in its place.
  assign flit_o = control_q[0].traverse_bad ? ABORT_FLIT : traverse_code;

  assign corrected_o = control_q[0].traverse_valid & traverse_corrected;
  assign uncorrectable_o = control_q[0].traverse_valid & traverse_uncorrectable;

endmodule
