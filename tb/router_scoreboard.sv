`timescale 1ns/1ps

package router_scoreboard;
  import router_model::*;

  // SIZES
  localparam int LOCAL_OUT_DEPTH = 8;
  localparam int LOCAL_LOOP = 5;               // cycles of the local input's credit loop
  localparam int READY_SLACK = 3;              // cycles the router may still send after its ready input falls
  localparam int RESOLVE_DELAY = 4;            // cycles from a head's credit to its decision being known
  localparam int READY_MIN_LOW = 4;            // cycles a ready output stays low once it falls
  localparam int RESET_READY_EDGES = 5;        // edges from the first edge after a core reset release to ready
  localparam int LEAVER_DELAY = 3;             // edges from the flush cycle to the pins of the flit taken in it
  localparam int MAX_ERRORS = 40;

  // VOTING
  function automatic logic vote(logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  function automatic bit copies_agree(logic [2:0] copies);
    return (copies === 3'b000) || (copies === 3'b111);
  endfunction

  // Neighbour models on the five links and the scoreboard that judges what
  // the router delivers against the reference model.
  class scoreboard #(int NUM_VCS = 2);

    // SIZES
    localparam int VCW = $clog2(NUM_VCS);
    localparam int CLASS_VCS = NUM_VCS / 2;
    localparam int MESH_DEPTH = 256 / NUM_VCS;
    localparam int LOCAL_IN_DEPTH = 16 / NUM_VCS;

    function int input_depth(int port);
      return (port == LOCAL) ? LOCAL_IN_DEPTH : MESH_DEPTH;
    endfunction

    function int output_depth(int port);
      return (port == LOCAL) ? LOCAL_OUT_DEPTH : MESH_DEPTH;
    endfunction

    function int vote_vc(logic [3*VCW-1:0] copies);
      logic [VCW-1:0] a;
      logic [VCW-1:0] b;
      logic [VCW-1:0] c;
      a = copies[0 +: VCW];
      b = copies[VCW +: VCW];
      c = copies[2*VCW +: VCW];
      return int'((a & b) | (a & c) | (b & c));
    endfunction

    function bit vc_copies_agree(logic [3*VCW-1:0] copies);
      return (copies[0 +: VCW] === copies[VCW +: VCW]) && (copies[0 +: VCW] === copies[2*VCW +: VCW])
             && !$isunknown(copies);
    endfunction

    function logic [3*VCW-1:0] vc_copies(int vc);
      return {3{vc[VCW-1:0]}};
    endfunction

    // PINS AS SAMPLED
    logic [63:0]      out_flit [NUM_PORTS];
    logic [2:0]       out_valid [NUM_PORTS];
    logic [3*VCW-1:0] out_vc [NUM_PORTS];
    logic [2:0]       in_credit [NUM_PORTS];
    logic [3*VCW-1:0] in_credit_vc [NUM_PORTS];
    logic [2:0]       ready_out [NUM_PORTS];
    logic             reset_n;

    // VERDICT
    int     error_count = 0;
    longint cycle = 0;
    int test_upset_copy = -1;          // copy of a test signal pulsed last
    longint test_upset_until = 0;
    bit     judging = 1'b0;

    function void fail(string message);
      error_count++;
      if (error_count <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // REFERENCE
    reference model;
    packet    packets [int];
    int       next_id = 1;
    packet    live [$];                          // accepted heads not yet accounted for
    packet    head_order [NUM_PORTS][NUM_VCS][$];  // accepted heads per input VC, oldest first
    longint   clear_start [NUM_PORTS][3];
    longint   clear_end [NUM_PORTS][3];
    bit       clear_pending [NUM_PORTS][3];      // AXI clear issued, its response edge not yet seen
    longint   clear_edge [NUM_PORTS][3];         // core edge that raised bvalid of the last AXI clear
    longint   pending_events [NUM_PORTS][3][$];
    longint   open_until [NUM_PORTS];
    bit       vc_rule_known [NUM_PORTS];
    int       tile_x_history [$];                // every TILE value written, oldest first
    int       tile_y_history [$];
    int       target_x = 1;                      // tile the generated traffic is addressed from
    int       target_y = 1;

    // SENDERS
    // Queues held in arrays are changed by assignment only, and a front
    // element is dropped by an explicit test. Verilator 5.046 applies
    // push_back and delete to a copy when the index is a variable, and gives
    // back the element itself for q[1:$] of a one-element queue.
    packet  tx_queue [NUM_PORTS][NUM_VCS][$];    // front packet is the one being sent
    int     tx_index [NUM_PORTS][NUM_VCS];
    int     credits [NUM_PORTS][NUM_VCS];
    int     credit_arrived [NUM_PORTS][NUM_VCS];
    int     rogue_debt [NUM_PORTS][NUM_VCS];
    int     tx_turn [NUM_PORTS];
    bit     tx_up [NUM_PORTS];
    int     neighbour_reset [NUM_PORTS];         // cycles of core reset left to the neighbour
    bit     in_reset [NUM_PORTS];
    int     ready_delay [NUM_PORTS];
    bit     ready_history [NUM_PORTS][4];
    bit     dut_ready [NUM_PORTS];
    packet  sent_packet [NUM_PORTS];             // flit driven in the last cycle
    int     sent_index [NUM_PORTS];
    int     accepted_vc [NUM_PORTS];             // VC of the flit accepted at this edge, or -1
    bit     sent_rogue [NUM_PORTS];
    packet  rogue [NUM_PORTS];                   // head to drive once whatever the link state
    packet  pop_packet [NUM_PORTS][NUM_VCS][$];  // accepted flits awaiting their credit
    int     pop_index [NUM_PORTS][NUM_VCS][$];
    bit     pop_rogue [NUM_PORTS][NUM_VCS][$];
    packet  resolve_packet [$];
    int     resolve_index [$];
    longint resolve_due [$];
    longint resolve_when [$];
    longint flits_accepted [NUM_PORTS];
    longint flits_flushed [NUM_PORTS][NUM_VCS];
    longint flits_accepted_vc [NUM_PORTS][NUM_VCS];
    longint credits_returned [NUM_PORTS][NUM_VCS];

    // DEPARTURES
    // A popped flit is on its output pins in the cycle after its credit, unless it was drained or
    // dropped at the output register.
    packet  departing [NUM_PORTS];               // flit whose credit was seen at the last edge
    int     departing_index [NUM_PORTS];
    longint departing_cycle [NUM_PORTS];
    bit     departed [NUM_PORTS];
    packet  holders [NUM_PORTS][$];              // forwarded packets holding an output VC, by output
    bit     own_ready_after [NUM_PORTS][4];      // own ready as driven at the end of each cycle, modulo 4

    // FLUSHES
    // The flit that allocation takes in the flush cycle F is the front of one VC's flits held at F.
    // It returns no credit and may be on the output pins in cycle F+2.
    longint flush_at [NUM_PORTS];                // cycle F of the last flush of each input
    packet  leaver_packet [NUM_PORTS][NUM_VCS];
    int     leaver_index [NUM_PORTS][NUM_VCS];
    bit     leaver_taken [NUM_PORTS];
    bit     steady_low [NUM_PORTS];              // ready_o fell with its port enabled and no reset near
    longint enable_changed_at [NUM_PORTS];
    longint core_reset_cycle = -100;

    // RECEIVERS
    int     occupancy [NUM_PORTS][NUM_VCS];
    packet  rx_packet [NUM_PORTS][NUM_VCS];
    int     rx_next [NUM_PORTS][NUM_VCS];
    packet  closing_packet [NUM_PORTS][NUM_VCS];
    longint closing_until [NUM_PORTS][NUM_VCS];
    int     rx_total [NUM_PORTS][NUM_VCS];
    int     returned_total [NUM_PORTS][NUM_VCS];
    int     returned_history [NUM_PORTS][NUM_VCS][8];
    bit     rx_stall [NUM_PORTS];
    int     rx_rate [NUM_PORTS];
    int     rx_turn [NUM_PORTS];
    bit     rx_was_open [NUM_PORTS];
    bit     own_ready [NUM_PORTS];
    bit     own_ready_request [NUM_PORTS];
    bit     rx_flush [NUM_PORTS];                // neighbour drops its buffer when its ready falls
    longint own_ready_fall [NUM_PORTS];
    longint reopen_at [NUM_PORTS];
    int     dut_low_cycles [NUM_PORTS];          // cycles the router's ready has been low
    longint disabled_since [NUM_PORTS];          // cycle the port's enable was seen cleared, -1 while enabled
    longint flits_out [NUM_PORTS];
    longint flits_from [NUM_PORTS][NUM_PORTS];   // per output and input port
    longint last_out_cycle = 0;

    // DRIVE VALUES
    logic [63:0]      drive_flit [NUM_PORTS];
    logic [2:0]       drive_valid [NUM_PORTS];
    logic [3*VCW-1:0] drive_vc [NUM_PORTS];
    logic [2:0]       drive_credit [NUM_PORTS];
    logic [3*VCW-1:0] drive_credit_vc [NUM_PORTS];

    function new();
      model = new();
      tile_written(0, 0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        open_until[p] = 0;
        vc_rule_known[p] = 1'b1;
        for (int k = 0; k < 3; k++) begin
          clear_start[p][k] = -100;
          clear_end[p][k] = -100;
          clear_pending[p][k] = 1'b0;
          clear_edge[p][k] = -100;
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        tx_turn[p] = 0;
        tx_up[p] = 1'b0;
        neighbour_reset[p] = 0;
        in_reset[p] = 1'b0;
        ready_delay[p] = 0;
        dut_ready[p] = 1'b0;
        sent_packet[p] = null;
        sent_index[p] = 0;
        accepted_vc[p] = -1;
        departing[p] = null;
        departed[p] = 1'b0;
        for (int h = 0; h < 4; h++) own_ready_after[p][h] = 1'b1;
        sent_rogue[p] = 1'b0;
        rogue[p] = null;
        flits_accepted[p] = 0;
        rx_stall[p] = 1'b0;
        rx_rate[p] = 100;
        rx_turn[p] = 0;
        rx_was_open[p] = 1'b0;
        own_ready[p] = 1'b1;
        own_ready_request[p] = 1'b1;
        rx_flush[p] = 1'b0;
        flush_at[p] = -100;
        leaver_taken[p] = 1'b1;
        steady_low[p] = 1'b0;
        enable_changed_at[p] = 0;
        own_ready_fall[p] = -100;
        reopen_at[p] = 0;
        dut_low_cycles[p] = 0;
        disabled_since[p] = -1;
        flits_out[p] = 0;
        for (int q = 0; q < NUM_PORTS; q++) flits_from[p][q] = 0;
        drive_flit[p] = '0;
        drive_valid[p] = '0;
        drive_vc[p] = '0;
        drive_credit[p] = '0;
        drive_credit_vc[p] = '0;
        for (int h = 0; h < 4; h++) ready_history[p][h] = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          tx_index[p][v] = 0;
          credits[p][v] = 0;
          credit_arrived[p][v] = 0;
          rogue_debt[p][v] = 0;
          flits_accepted_vc[p][v] = 0;
          flits_flushed[p][v] = 0;
          leaver_packet[p][v] = null;
          leaver_index[p][v] = 0;
          credits_returned[p][v] = 0;
          occupancy[p][v] = 0;
          rx_packet[p][v] = null;
          rx_next[p][v] = 0;
          closing_packet[p][v] = null;
          closing_until[p][v] = 0;
          rx_total[p][v] = 0;
          returned_total[p][v] = 0;
          for (int h = 0; h < 8; h++) returned_history[p][v][h] = 0;
        end
      end
    endfunction

    // Counts an event whose count lands at edge when + 1. An AXI clear takes every count that lands
    // up to the core edge after its response edge F, so only events with when > F survive it. Events
    // inside a core reset's window may or may not survive the reset, and an event that the bench
    // cannot see (maybe set) may or may not be counted.
    function void count_event(int port, int kind, longint when, bit maybe = 1'b0);
      if (maybe) begin
        if (clear_pending[port][kind] || when > clear_edge[port][kind]) model.add_spread(port, kind);
        return;
      end
      if (clear_pending[port][kind]) begin
        pending_events[port][kind] = {pending_events[port][kind], when};
        return;
      end
      if (when <= clear_edge[port][kind]) return;
      if (when < clear_start[port][kind] - 2) return;
      if (when <= clear_end[port][kind] + 2) model.add_spread(port, kind);
      else model.add(port, kind);
    endfunction

    function void clear_begin(int port, int kind);
      model.clear(port, kind);
      clear_pending[port][kind] = 1'b1;
      pending_events[port][kind] = {};
    endfunction

    function void clear_done(int port, int kind, longint response_edge);
      longint held [$];
      held = pending_events[port][kind];
      pending_events[port][kind] = {};
      clear_pending[port][kind] = 1'b0;
      clear_edge[port][kind] = response_edge;
      foreach (held[i]) count_event(port, kind, held[i]);
    endfunction

    function void clear_counter(int port, int kind, longint from, longint to);
      model.clear(port, kind);
      clear_start[port][kind] = from;
      clear_end[port][kind] = to;
    endfunction

    // Packets routed to a port that changes state may be delivered, cut or drained. Packets from it
    // are judged by the flush of its input instead (see flush_input).
    function void disturb_port(int port, int settle);
      packet pkt;
      if (open_until[port] < cycle + settle) open_until[port] = cycle + settle;
      vc_rule_known[port] = 1'b0;
      foreach (live[i]) begin
        pkt = live[i];
        if (pkt.out_port == port) pkt.fate = FATE_OPEN;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          for (int i = 0; i < tx_queue[p][v].size(); i++) begin
            pkt = tx_queue[p][v][i];
            if (pkt.sent > 0 && pkt.out_port == port) pkt.fate = FATE_OPEN;
          end
        end
      end
    endfunction

    // Enables about to change, so ready_o may follow them rather than the 4-cycle rule.
    function void enables_changing(bit [4:0] changed);
      for (int p = 0; p < NUM_PORTS; p++) if (changed[p]) enable_changed_at[p] = cycle;
    endfunction

    function void disturb_all(int settle);
      for (int p = 0; p < NUM_PORTS; p++) disturb_port(p, settle);
    endfunction

    // PACKETS
    function packet make_packet(int source, int vc, int dest_x, int dest_y, int length);
      packet pkt;
      logic [1:0] flit_type;
      logic [7:0] upper;
      logic [55:0] data;
      pkt = new(next_id, source, vc);
      next_id++;
      pkt.dest_x = dest_x & 15;
      pkt.dest_y = dest_y & 15;
      pkt.length = length;
      for (int i = 0; i < length; i++) begin
        if (length == 1) flit_type = TYPE_HEAD_TAIL;
        else if (i == 0) flit_type = TYPE_HEAD;
        else if (i == length - 1) flit_type = TYPE_TAIL;
        else flit_type = TYPE_BODY;
        upper = (i == 0) ? {dest_x[3:0], dest_y[3:0]} : 8'($urandom);
        data = flit_data(flit_type, pkt.id, i, upper, 18'($urandom));
        pkt.data.push_back(data);
        pkt.code.push_back(encode(data));
        pkt.error.push_back(ERROR_NONE);
      end
      packets[pkt.id] = pkt;
      return pkt;
    endfunction

    // A lone body or tail for an idle VC, which the router must discard.
    function packet make_stray(int source, int vc, bit tail);
      packet pkt;
      logic [55:0] data;
      pkt = new(next_id, source, vc);
      next_id++;
      pkt.length = 1;
      pkt.stray = 1'b1;
      pkt.fate = FATE_DRAIN;
      data = flit_data(tail ? TYPE_TAIL : TYPE_BODY, pkt.id, 0, 8'($urandom), 18'($urandom));
      pkt.data.push_back(data);
      pkt.code.push_back(encode(data));
      pkt.error.push_back(ERROR_NONE);
      packets[pkt.id] = pkt;
      return pkt;
    endfunction

    function void inject(packet pkt, int index, error_e kind, int first = -1, int second = -1);
      if (kind == ERROR_SINGLE) begin
        if (first < 0) first = $urandom_range(63, 0);
        pkt.code[index][first] = ~pkt.code[index][first];
      end else if (kind == ERROR_DOUBLE) begin
        if (first < 0) first = double_position($urandom_range(33, 0));
        if (second < 0 || second == first) begin
          do second = double_position($urandom_range(33, 0)); while (second == first);
        end
        pkt.code[index][first] = ~pkt.code[index][first];
        pkt.code[index][second] = ~pkt.code[index][second];
      end
      pkt.error[index] = kind;
    endfunction

    // TILE VALUES
    // A head takes its route when it enters staging, which for a head that
    // waited in the SRAM can be after a later TILE write, so every value
    // since its acceptance is allowed.
    function void tile_written(int x, int y);
      model.tile_x = x;
      model.tile_y = y;
      tile_x_history.push_back(x);
      tile_y_history.push_back(y);
    endfunction

    function void configuration_reset();
      enables_changing(model.enable);
      model.reset_config();
      tile_written(0, 0);
    endfunction

    function bit route_allowed(packet pkt, int port);
      for (int k = pkt.tile_index; k < tile_x_history.size(); k++) begin
        if (route(tile_x_history[k], tile_y_history[k], pkt.dest_x, pkt.dest_y) == port) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Destination that XY routing at the traffic's tile sends to output port.

    function void destination(int port, output int dest_x, output int dest_y);
      dest_x = target_x;
      dest_y = target_y;
      case (port)
        EAST: dest_x = $urandom_range(15, target_x + 1);
        WEST: dest_x = $urandom_range(target_x - 1, 0);
        NORTH: dest_y = $urandom_range(15, target_y + 1);
        SOUTH: dest_y = $urandom_range(target_y - 1, 0);
        default: ;
      endcase
    endfunction

    // PIN CHECKS
    // Every copy comes from its own replica flop, so all three agree in every cycle after reset,
    // valid or not, and a fault in one replica's logic shows here although the receiver's vote
    // hides it. A pulse on one copy of a test signal may upset that replica's flops in a scan
    // netlist, and that copy alone may then differ for a few cycles.
    function bit pin_copies_agree(logic [2:0] copies);
      logic [2:0] others;
      if (test_upset_copy < 0 || cycle > test_upset_until) return copies_agree(copies);
      others = copies;
      others[test_upset_copy] = copies[(test_upset_copy + 1) % 3];
      return copies_agree(others);
    endfunction

    function bit pin_vc_copies_agree(logic [3*VCW-1:0] copies);
      logic [3*VCW-1:0] others;
      if (test_upset_copy < 0 || cycle > test_upset_until) return vc_copies_agree(copies);
      others = copies;
      others[test_upset_copy * VCW +: VCW] = copies[((test_upset_copy + 1) % 3) * VCW +: VCW];
      return vc_copies_agree(others);
    endfunction

    function void check_pins();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!pin_copies_agree(ready_out[p])) fail($sformatf("%s_ready_o copies disagree: %b", port_name(p), ready_out[p]));
        if (!pin_copies_agree(out_valid[p])) fail($sformatf("%s_out_valid_o copies disagree: %b", port_name(p), out_valid[p]));
        if (!pin_copies_agree(in_credit[p])) fail($sformatf("%s_in_credit_o copies disagree: %b", port_name(p), in_credit[p]));
        if (!pin_vc_copies_agree(out_vc[p])) fail($sformatf("%s_out_vc_o copies disagree: %b", port_name(p), out_vc[p]));
        if (out_valid[p] === 3'b111 && $isunknown(out_flit[p])) begin
          fail($sformatf("%s_out_flit_o unknown while valid", port_name(p)));
        end
        if (!pin_vc_copies_agree(in_credit_vc[p])) begin
          fail($sformatf("%s_in_credit_vc_o copies disagree: %b", port_name(p), in_credit_vc[p]));
        end
        if (!reset_n && ready_out[p] !== 3'b000) begin
          fail($sformatf("%s_ready_o is %b during core reset", port_name(p), ready_out[p]));
        end
        if (!reset_n && (out_valid[p] !== 3'b000 || in_credit[p] !== 3'b000)) begin
          fail($sformatf("%s port sends a flit or credit during core reset", port_name(p)));
        end
      end
    endfunction

    // ACCEPTANCE
    // A flit driven in the last cycle was taken if the router's ready was high
    // at the edge that sampled it.
    function void accept_flit(int port);
      packet pkt;
      int index;
      pkt = sent_packet[port];
      index = sent_index[port];
      sent_packet[port] = null;
      accepted_vc[port] = -1;
      if (pkt == null) return;
      if (!(reset_n && vote(ready_out[port]))) return;
      if (sent_rogue[port]) rogue_debt[port][pkt.vc]++;
      if (index != pkt.accepted) begin
        fail($sformatf("bench: packet %0d flit %0d accepted after a lost flit", pkt.id, index));
      end
      pkt.accepted++;
      accepted_vc[port] = pkt.vc;
      flits_accepted[port]++;
      flits_accepted_vc[port][pkt.vc]++;
      pop_packet[port][pkt.vc] = {pop_packet[port][pkt.vc], pkt};
      pop_index[port][pkt.vc] = {pop_index[port][pkt.vc], index};
      pop_rogue[port][pkt.vc] = {pop_rogue[port][pkt.vc], sent_rogue[port]};

      // Seen from the sender, the flits taken less the credits returned never exceed the credits
      // that the input advertises.
      if (pop_packet[port][pkt.vc].size() > input_depth(port)) begin
        fail($sformatf("%s input VC %0d holds %0d flits without credit back, more than its %0d credits",
                       port_name(port), pkt.vc, pop_packet[port][pkt.vc].size(), input_depth(port)));
      end
      pkt.last_accept_cycle = cycle;
      if (pkt.stray) return;
      if (index == 0) begin
        pkt.head_accept_cycle = cycle;
        pkt.out_port = model.output_of(pkt.dest_x, pkt.dest_y);
        pkt.tile_index = tile_x_history.size() - 1;
        predict_fate(pkt);
        head_order[port][pkt.vc] = {head_order[port][pkt.vc], pkt};
        live.push_back(pkt);
      end
      if (index == pkt.last_index()) pkt.tail_accept_cycle = cycle;
    endfunction

    function void predict_fate(packet pkt);
      bit [4:0] output_up;
      int out;
      for (int p = 0; p < NUM_PORTS; p++) output_up[p] = model.enable[p] && own_ready[p] && dut_ready[p];
      out = model.predict(pkt.source, pkt.dest_x, pkt.dest_y, pkt.error[0] == ERROR_DOUBLE, output_up);
      if (pkt.fate == FATE_OPEN) return;
      if (out < 0) pkt.fate = FATE_DRAIN;
      else pkt.fate = FATE_DELIVER;
      if (cycle < open_until[pkt.out_port]) pkt.fate = FATE_OPEN;
    endfunction

    // CREDITS FROM THE ROUTER
    function void take_credit(int port);
      int vc;
      packet pkt;
      int index;
      bit rogue_flit;
      if (vote(in_credit[port]) !== 1'b1) return;
      vc = vote_vc(in_credit_vc[port]);
      if (pop_packet[port][vc].size() == 0) begin
        fail($sformatf("%s input returned a credit on VC %0d with no flit outstanding", port_name(port), vc));
        return;
      end
      pkt = pop_packet[port][vc][0];
      index = pop_index[port][vc][0];
      rogue_flit = pop_rogue[port][vc][0];
      if (pop_rogue[port][vc].size() <= 1) pop_rogue[port][vc] = {};
      else pop_rogue[port][vc] = pop_rogue[port][vc][1:$];
      if (pop_packet[port][vc].size() <= 1) pop_packet[port][vc] = {};
      else pop_packet[port][vc] = pop_packet[port][vc][1:$];
      if (pop_index[port][vc].size() <= 1) pop_index[port][vc] = {};
      else pop_index[port][vc] = pop_index[port][vc][1:$];
      pkt.popped++;
      if (index == 0) pkt.head_credit_cycle = cycle - 1;
      credits_returned[port][vc]++;
      departing[port] = pkt;
      departing_index[port] = index;
      departing_cycle[port] = cycle;
      departed[port] = 1'b0;
      if (index == 0 || pkt.stray || index == pkt.cut_index()) begin
        resolve_packet.push_back(pkt);
        resolve_index.push_back(index);
        resolve_due.push_back(cycle + RESOLVE_DELAY);
        resolve_when.push_back(cycle - 1);
      end else if (pkt.cut_index() >= 0 && index > pkt.cut_index()) begin
        // a stray behind the uncorrectable flit
        count_event(pkt.source, COUNT_DROPPED, cycle - 1);
      end
      // A sender whose output is down ignores credits. The credit of a flit
      // sent while down settles its debt instead.
      if (tx_up[port]) credit_arrived[port][vc]++;
      else if (rogue_flit && rogue_debt[port][vc] > 0) rogue_debt[port][vc]--;
    endfunction

    // A head whose credit came back without the head reaching an output was drained. An
    // uncorrectable flit inside a packet must have left as the abort tail by then, unless the
    // packet was drained, which counts nothing, or cut by a disturbance, which leaves it open.
    function void resolve_heads();
      packet pkt;
      int index;
      longint when;
      while (resolve_due.size() > 0 && resolve_due[0] <= cycle) begin
        pkt = resolve_packet[0];
        index = resolve_index[0];
        when = resolve_when[0];
        resolve_packet.delete(0);
        resolve_index.delete(0);
        resolve_due.delete(0);
        resolve_when.delete(0);
        if (pkt.stray) begin
          count_event(pkt.source, COUNT_DROPPED, when);
        end else if (index > 0) begin
          if (pkt.cut_seen || pkt.vanished || pkt.drained) continue;
          if (pkt.fate == FATE_DELIVER) begin
            fail($sformatf("packet %0d from %s VC %0d: no abort tail at %s in place of its uncorrectable flit %0d",
                           pkt.id, port_name(pkt.source), pkt.vc, port_name(pkt.out_port), index));
          end
        end else if (pkt.observed == 0 && !pkt.vanished && pkt.held_port < 0) begin
          pkt.drained = 1'b1;
          if (pkt.fate == FATE_DELIVER) begin
            fail($sformatf("packet %0d from %s VC %0d drained, expected at %s", pkt.id, port_name(pkt.source),
                           pkt.vc, port_name(pkt.out_port)));
          end
          if (!pkt.head_dropped) count_event(pkt.source, COUNT_DROPPED, when);
        end
      end
    endfunction

    // READY AND LINK STATE
    function void follow_ready(int port);
      bit seen;
      bit up;
      bit open_now;
      seen = vote(ready_out[port]) === 1'b1;
      for (int h = 3; h > 0; h--) ready_history[port][h] = ready_history[port][h-1];
      ready_history[port][0] = seen;

      // the router's own ready
      // With its port enabled and no reset near, ready_o is low for exactly READY_MIN_LOW cycles.
      if (!seen && dut_ready[port]) begin
        steady_low[port] = reset_n && model.enable[port] && cycle - enable_changed_at[port] > 8
                           && cycle - core_reset_cycle > 12;
        if (reset_n) flush_input(port);
      end
      if (!reset_n) steady_low[port] = 1'b0;
      if (!seen && steady_low[port] && dut_low_cycles[port] == READY_MIN_LOW) begin
        fail($sformatf("%s_ready_o still low after %0d cycles with its port enabled", port_name(port), READY_MIN_LOW));
        steady_low[port] = 1'b0;
      end
      if (seen && !dut_ready[port]) begin
        if (dut_low_cycles[port] < READY_MIN_LOW) begin
          fail($sformatf("%s_ready_o rose after %0d cycles low, %0d at least", port_name(port), dut_low_cycles[port],
                         READY_MIN_LOW));
        end
        steady_low[port] = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          if (pop_packet[port][v].size() > ((v == accepted_vc[port]) ? 1 : 0)) begin
            fail($sformatf("%s_ready_o rose with %0d flits of VC %0d still in the router", port_name(port),
                           pop_packet[port][v].size(), v));
          end
        end
      end
      if (seen && own_ready_fall[port] == cycle - 3) begin
        fail($sformatf("%s_ready_o still high two edges after its ready input fell", port_name(port)));
      end
      dut_low_cycles[port] = seen ? 0 : dut_low_cycles[port] + 1;
      if (seen != dut_ready[port]) disturb_port(port, 12);
      dut_ready[port] = seen;

      // receiving side closes when either end of the link is down
      open_now = own_ready[port] && seen;
      if (rx_was_open[port] && !open_now) close_receiver(port);
      rx_was_open[port] = open_now;

      // sending side
      // Counters sit at the full depth while the output is down. A flit sent
      // while down is owed back once the output comes up.
      up = ready_history[port][ready_delay[port]] && own_ready[port];
      if (!up) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          credits[port][v] = input_depth(port);
          credit_arrived[port][v] = 0;
        end
      end else if (!tx_up[port]) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          credits[port][v] = input_depth(port) - rogue_debt[port][v];
          rogue_debt[port][v] = 0;
        end
      end
      if (tx_up[port] && !up) abandon(port);
      tx_up[port] = up;
    endfunction

    // The router's ready_o was low in cycle F = cycle - 1 for the first time, so its input drops
    // every flit that it holds: those accepted and not yet credited, the link register's included.
    // Each packet open at the input keeps the flits taken before F, and F's own taken flit if that
    // one leaves (see take_leaver). A packet whose head was taken is then closed by an abort tail
    // or drained, and one whose head was dropped is lost whole. The flit taken in F returns no
    // credit, so whether it was a drained head that DROPPED counts stays open.
    function void flush_input(int port);
      packet pkt;
      int index;
      longint flush;
      flush = cycle - 1;
      flush_at[port] = flush;
      leaver_taken[port] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        leaver_packet[port][v] = null;
        for (int i = 0; i < pop_packet[port][v].size(); i++) begin
          pkt = pop_packet[port][v][i];
          index = pop_index[port][v][i];
          if (i == 0) begin
            leaver_packet[port][v] = pkt;
            leaver_index[port][v] = index;
            if (index == 0 || pkt.stray || (pkt.cut_index() >= 0 && index >= pkt.cut_index())) begin
              count_event(port, COUNT_DROPPED, flush, 1'b1);
            end
          end
          if (pop_rogue[port][v][i] && rogue_debt[port][v] > 0) rogue_debt[port][v]--;
          flits_flushed[port][v]++;
          if (!pkt.stray) mark_flushed(pkt, index, flush);
        end
        pop_packet[port][v] = {};
        pop_index[port][v] = {};
        pop_rogue[port][v] = {};
      end
      foreach (live[i]) begin
        pkt = live[i];
        if (pkt.source == port && pkt.accepted <= pkt.last_index()) mark_flushed(pkt, pkt.accepted, flush);
      end
    endfunction

    function void mark_flushed(packet pkt, int keep, longint flush);
      if (pkt.flush_cycle >= 0 || pkt.vanished) return;
      pkt.flush_cycle = flush;
      pkt.flush_keep = keep;
      if (pkt.cut_index() >= 0) pkt.fate = FATE_OPEN;
    endfunction

    // The flit taken in the flush cycle, on the output pins two cycles later without a credit.
    function bit take_leaver(packet pkt, int index);
      int port;
      port = pkt.source;
      if (leaver_taken[port] || cycle != flush_at[port] + LEAVER_DELAY) return 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (leaver_packet[port][v] == pkt && leaver_index[port][v] == index) begin
          leaver_taken[port] = 1'b1;
          if (pkt.flush_cycle == flush_at[port] && pkt.flush_keep == index) pkt.flush_keep++;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The neighbour's core in reset: no flit, credit or ready, its buffers
    // emptied, and its ready back at the sixth edge after the release.
    function void step_neighbour_reset(int port);
      in_reset[port] = neighbour_reset[port] > 0;
      if (!in_reset[port]) return;
      if (own_ready[port]) begin
        own_ready[port] = 1'b0;
        own_ready_fall[port] = cycle;
        disturb_port(port, 12);
      end
      reopen_at[port] = cycle + neighbour_reset[port] + RESET_READY_EDGES;
      rogue[port] = null;
      for (int v = 0; v < NUM_VCS; v++) occupancy[port][v] = 0;
      neighbour_reset[port]--;
    endfunction

    // The neighbour drains what it was sending when the link goes down.
    function void abandon(int port);
      packet pkt;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (tx_index[port][v] != 0) begin
          pkt = tx_queue[port][v][0];
          if (tx_queue[port][v].size() <= 1) tx_queue[port][v] = {};
          else tx_queue[port][v] = tx_queue[port][v][1:$];
          pkt.fate = FATE_OPEN;
          tx_index[port][v] = 0;
        end
      end
    endfunction

    // The router's buffers empty and its counters clear when its core is reset.
    function void core_reset_begin(int length);
      packet pkt;
      disturb_all(40);
      core_reset_cycle = cycle;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          for (int i = 0; i < pop_packet[p][v].size(); i++) begin
            pkt = pop_packet[p][v][i];
            pkt.vanished = 1'b1;
          end
          pop_packet[p][v] = {};
          pop_index[p][v] = {};
          pop_rogue[p][v] = {};
          rogue_debt[p][v] = 0;
        end
        departing[p] = null;
        holders[p] = {};
        flush_at[p] = -100;
        leaver_taken[p] = 1'b1;
      end
      vanish_live();
      for (int p = 0; p < NUM_PORTS; p++) for (int k = 0; k < 3; k++) clear_counter(p, k, cycle, cycle + length + 4);
    endfunction

    // Packets inside the router when its core is reset.
    function void vanish_live();
      packet pkt;
      foreach (live[i]) begin
        pkt = live[i];
        if (!pkt.finished()) pkt.vanished = 1'b1;
      end
    endfunction

    function void close_receiver(int port);
      packet pkt;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rx_packet[port][v] != null) begin
          pkt = rx_packet[port][v];
          pkt.closed = 1'b1;
          if (pkt.fate == FATE_DELIVER) begin
            fail($sformatf("packet %0d cut at %s VC %0d without a disturbance", pkt.id, port_name(port), v));
          end
          closing_packet[port][v] = pkt;
          closing_until[port][v] = cycle + READY_SLACK;
          rx_packet[port][v] = null;
        end
      end
      if (own_ready[port]) begin
        own_ready[port] = 1'b0;
        own_ready_fall[port] = cycle;
        reopen_at[port] = cycle + READY_MIN_LOW;
        disturb_port(port, 12);
      end
    endfunction

    // OUTPUT MONITOR
    function void observe_output(int port);
      int vc;
      logic [63:0] word;
      packet pkt;
      if (vote(out_valid[port]) !== 1'b1) return;
      vc = vote_vc(out_vc[port]);
      word = out_flit[port];
      flits_out[port]++;
      last_out_cycle = cycle;
      if (!ready_history[port][1]) begin
        fail($sformatf("%s output sent a flit granted while its own ready_o was low", port_name(port)));
      end
      if (disabled_since[port] >= 0 && cycle > disabled_since[port] + 3) begin
        fail($sformatf("%s output sent a flit %0d cycles after the port was disabled", port_name(port),
                       cycle - disabled_since[port]));
      end
      if (!own_ready[port]) begin
        if (cycle - own_ready_fall[port] > READY_SLACK) begin
          fail($sformatf("%s output sent a flit %0d cycles after its ready input fell", port_name(port),
                         cycle - own_ready_fall[port]));
        end
        if (word == abort_flit()) begin
          if (take_cut(rx_packet[port][vc], port)) rx_packet[port][vc] = null;
          else void'(take_cut(closing_packet[port][vc], port));
        end else begin
          // The neighbour ignores it, so its packet is cut there even if this was its head.
          pkt = count_word(word, 1'b0, port);
          if (pkt != null && !pkt.stray) pkt.closed = 1'b1;
        end
        return;
      end
      occupancy[port][vc]++;
      rx_total[port][vc]++;
      if (occupancy[port][vc] > output_depth(port)) begin
        fail($sformatf("%s output VC %0d overflows the neighbour's %0d-flit buffer", port_name(port), vc,
                       output_depth(port)));
      end
      score(port, vc, word);
    endfunction

    // Counts a forwarded word against its input port.
    function packet count_word(logic [63:0] word, bit quiet, int port);
      packet pkt;
      int index;
      logic [63:0] fixed;
      fixed = correct(word);
      index = flit_index(fixed[55:0]);
      if (!packets.exists(flit_id(fixed[55:0]))) begin
        if (!quiet) fail($sformatf("unknown flit %h", word));
        return null;
      end
      pkt = packets[flit_id(fixed[55:0])];
      if (index >= pkt.length) return pkt;
      depart(pkt, index, port);
      if (pkt.error[index] == ERROR_SINGLE) count_event(pkt.source, COUNT_CORRECTED, cycle - 1);
      return pkt;
    endfunction

    // An abort tail that stands for the packet's uncorrectable flit, which the traversal decoder
    // counts as it passes.
    function bit take_cut(packet pkt, int port);
      if (pkt == null || pkt.cut_seen) return 1'b0;
      if (pkt.cut_index() != pkt.observed || pkt.accepted <= pkt.observed) return 1'b0;
      depart(pkt, pkt.cut_index(), port);
      pkt.cut_seen = 1'b1;
      count_event(pkt.source, COUNT_UNCORRECTABLE, cycle - 1);
      return 1'b1;
    endfunction

    // DEPARTURES
    // A flit seen at an output must be the one whose credit its input returned at the edge before,
    // or the one taken in the cycle that flushed its input.
    function void depart(packet pkt, int index, int port);
      bit leaver;
      leaver = 1'b0;
      if (departing[pkt.source] == pkt && departing_index[pkt.source] == index && !departed[pkt.source]) begin
        departed[pkt.source] = 1'b1;
      end else if (take_leaver(pkt, index)) begin
        leaver = 1'b1;
      end else if (pkt.flush_cycle >= 0 && index >= pkt.flush_keep) begin
        fail($sformatf("packet %0d flit %0d left at %s, but the flush of %s in cycle %0d dropped it", pkt.id, index,
                       port_name(port), port_name(pkt.source), pkt.flush_cycle));
        return;
      end else begin
        fail($sformatf("packet %0d flit %0d left at %s without its credit at the edge before", pkt.id, index,
                       port_name(port)));
        return;
      end
      if (!leaver && pkt.drain_pop >= 0 && departing_cycle[pkt.source] - 1 >= pkt.drain_pop) begin
        fail($sformatf("packet %0d flit %0d left at %s after its packet began to drain", pkt.id, index,
                       port_name(port)));
      end
      if (index == 0 && pkt.held_port < 0) begin
        pkt.held_port = port;
        holders[port] = {holders[port], pkt};
      end
      if (index == pkt.last_index()) pkt.ended = 1'b1;
    endfunction

    // Output whose neighbour's ready fell exactly when this flit was granted, or -1. The flit
    // granted in the cycle before the router's link register sees the fall is dropped at the
    // output register. Its grant needed the output up, which ready_o in that cycle and in the next
    // (after a disable) shows.
    function int dropped_at(packet pkt, int index);
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (index == 0 ? (!route_allowed(pkt, o) || (o == pkt.source && o != LOCAL)) : (o != pkt.held_port)) continue;
        if (own_ready_fall[o] == cycle - 3 && ready_history[o][0] && ready_history[o][1]) return o;
      end
      return -1;
    endfunction

    // A popped flit that did not leave was either drained at its input or, as the one flit granted
    // before its output saw the neighbour's ready fall, dropped at the output register. Only the
    // dropped flit passed the traversal decoder, so only it counts as corrected or uncorrectable.
    // A packet that holds an output VC drains only after its output was down, so any other missing
    // flit is lost.
    function void check_departure(int port);
      packet pkt;
      int index;
      int out;
      longint popped_at;
      pkt = departing[port];
      index = departing_index[port];
      popped_at = departing_cycle[port] - 1;
      departing[port] = null;
      if (pkt == null || departed[port] || pkt.vanished || pkt.stray) return;
      if (pkt.cut_index() == 0 || (pkt.cut_index() > 0 && index > pkt.cut_index())) return;
      if (index == pkt.last_index()) pkt.ended = 1'b1;
      if (pkt.drain_pop >= 0 && popped_at >= pkt.drain_pop) return;
      out = dropped_at(pkt, index);
      if (out >= 0) begin
        if (pkt.error[index] == ERROR_SINGLE) count_event(pkt.source, COUNT_CORRECTED, cycle - 1);
        if (index == pkt.cut_index()) count_event(pkt.source, COUNT_UNCORRECTABLE, cycle - 1);
        if (index == 0) begin
          pkt.head_dropped = 1'b1;
          pkt.held_port = out;
          holders[out] = {holders[out], pkt};
        end
        return;
      end
      if (index == 0 && pkt.held_port < 0) begin
        pkt.drain_pop = popped_at;
        return;
      end
      fail($sformatf("packet %0d flit %0d from %s VC %0d was popped and lost: output %s was up and the packet not draining",
                     pkt.id, index, port_name(pkt.source), pkt.vc, port_name(pkt.held_port)));
      pkt.drain_pop = popped_at;
    endfunction

    // Output o was up in the cycle that ended at the last edge if the router's link register held
    // the neighbour's ready (driven two edges before) and ready_o was high in that cycle and after
    // it. A packet that holds a VC of a down output drains from the next pop on.
    function void track_drains(int o);
      packet kept [$];
      packet pkt;
      bit up;
      up = own_ready_after[o][(cycle - 3) % 4] && ready_history[o][1] && ready_history[o][0];
      foreach (holders[o][i]) begin
        pkt = holders[o][i];
        if (!up && pkt.drain_pop < 0) pkt.drain_pop = cycle;
        if (pkt.drain_pop < 0 && !pkt.ended && !pkt.vanished) kept.push_back(pkt);
      end
      holders[o] = kept;
    endfunction

    function void score(int port, int vc, logic [63:0] word);
      packet pkt;
      packet current;
      int index;
      logic [63:0] expected;
      current = rx_packet[port][vc];

      // abort tail, in place of an uncorrectable flit or closing a cut packet
      if (word == abort_flit()) begin
        if (current == null && cycle <= closing_until[port][vc] && take_cut(closing_packet[port][vc], port)) return;
        if (current == null) begin
          fail($sformatf("abort tail on idle VC %0d at %s", vc, port_name(port)));
          return;
        end
        if (take_cut(current, port)) begin
          rx_packet[port][vc] = null;
          return;
        end
        // A flush presents the abort tail from cycle F+2, after the flits taken before it.
        if (current.flush_cycle < 0) begin
          fail($sformatf("packet %0d from %s closed by an abort tail at %s without a flush of its input",
                         current.id, port_name(current.source), port_name(port)));
        end else if (current.observed != current.flush_keep) begin
          fail($sformatf("packet %0d closed by an abort tail after %0d flits, %0d taken before the flush of %s",
                         current.id, current.observed, current.flush_keep, port_name(current.source)));
        end else if (cycle - 1 < current.flush_cycle + 4) begin
          fail($sformatf("packet %0d: abort tail on the %s pins in cycle %0d, flush in cycle %0d", current.id,
                         port_name(port), cycle - 1, current.flush_cycle));
        end
        current.aborted = 1'b1;
        current.ended = 1'b1;
        rx_packet[port][vc] = null;
        return;
      end

      pkt = count_word(word, 1'b0, port);
      if (pkt == null) return;
      index = flit_index(correct(word));

      flits_from[port][pkt.source]++;

      // data after correction
      if (index >= pkt.length) begin
        fail($sformatf("packet %0d has no flit %0d", pkt.id, index));
        return;
      end
      expected = pkt.expected_word(index);
      if (pkt.cut_index() >= 0 && index >= pkt.cut_index()) begin
        fail($sformatf("packet %0d flit %0d left at %s, but its flit %0d was uncorrectable and ends it", pkt.id,
                       index, port_name(port), pkt.cut_index()));
      end else if (word !== expected) begin
        fail($sformatf("packet %0d flit %0d at %s: %h, expected %h (sent %h)", pkt.id, index, port_name(port),
                       word, expected, pkt.code[index]));
      end
      if (index >= pkt.accepted) begin
        fail($sformatf("packet %0d flit %0d left the router before it was accepted", pkt.id, index));
      end
      if (pkt.stray) begin
        fail($sformatf("stray flit %0d from %s VC %0d was forwarded to %s", pkt.id, port_name(pkt.source), pkt.vc,
                       port_name(port)));
        return;
      end

      // continuation of a packet cut at this receiver
      if (current == null && closing_packet[port][vc] == pkt && cycle <= closing_until[port][vc]) begin
        pkt.observed++;
        return;
      end

      if (current == null) begin
        if (index != 0) begin
          fail($sformatf("packet %0d flit %0d arrived at %s VC %0d without its head", pkt.id, index, port_name(port), vc));
          return;
        end
        check_head(port, vc, pkt);
        rx_packet[port][vc] = pkt;
        rx_next[port][vc] = 1;
        pkt.observed = 1;
        pkt.head_out_cycle = cycle;
      end else begin
        if (pkt != current) begin
          fail($sformatf("packet %0d flit %0d interleaved into packet %0d on %s VC %0d", pkt.id, index, current.id,
                         port_name(port), vc));
          return;
        end
        if (index != rx_next[port][vc]) begin
          fail($sformatf("packet %0d at %s: flit %0d where flit %0d was due", pkt.id, port_name(port), index,
                         rx_next[port][vc]));
        end
        rx_next[port][vc] = index + 1;
        pkt.observed++;
      end
      if (index == pkt.length - 1) rx_packet[port][vc] = null;
    endfunction

    function void check_head(int port, int vc, packet pkt);
      packet older;
      int estimate;
      if (pkt.fate == FATE_DRAIN) begin
        fail($sformatf("packet %0d from %s VC %0d reached %s but must drain at its input", pkt.id,
                       port_name(pkt.source), pkt.vc, port_name(port)));
      end
      if (port != pkt.out_port && !(pkt.fate == FATE_OPEN && route_allowed(pkt, port))) begin
        fail($sformatf("packet %0d from %s to (%0d,%0d) left at %s, expected %s", pkt.id, port_name(pkt.source),
                       pkt.dest_x, pkt.dest_y, port_name(port), port_name(pkt.out_port)));
      end
      if (vc_class(vc, NUM_VCS) != vc_class(pkt.vc, NUM_VCS)) begin
        fail($sformatf("packet %0d changed class: input VC %0d, output VC %0d", pkt.id, pkt.vc, vc));
      end

      // order per input VC
      if (head_order[pkt.source][pkt.vc].size() == 0) begin
        fail($sformatf("packet %0d head seen twice or never accepted", pkt.id));
      end
      while (head_order[pkt.source][pkt.vc].size() > 0) begin
        older = head_order[pkt.source][pkt.vc][0];
        if (head_order[pkt.source][pkt.vc].size() <= 1) head_order[pkt.source][pkt.vc] = {};
        else head_order[pkt.source][pkt.vc] = head_order[pkt.source][pkt.vc][1:$];
        if (older == pkt) break;
        if (older.observed > 0 && !older.finished()) begin
          fail($sformatf("packet %0d head left %s VC %0d before packet %0d's tail", pkt.id, port_name(pkt.source),
                         pkt.vc, older.id));
        end else if (older.observed == 0 && older.fate == FATE_DELIVER && !older.drained && !older.lost()) begin
          fail($sformatf("packet %0d overtook packet %0d on %s VC %0d", pkt.id, older.id, port_name(pkt.source),
                         pkt.vc));
        end
      end

      // lowest free output VC of the class with credit
      if (!vc_rule_known[port]) return;
      for (int lower = vc_class(vc, NUM_VCS) * CLASS_VCS; lower < vc; lower++) begin
        if (rx_packet[port][lower] != null) continue;
        estimate = output_depth(port) - rx_total[port][lower] + returned_history[port][lower][(cycle + 2) % 8];
        if (estimate >= 1) begin
          fail($sformatf("packet %0d took %s VC %0d while VC %0d was free with %0d credits", pkt.id, port_name(port),
                         vc, lower, estimate));
        end
      end
    endfunction

    // CREDITS TO THE ROUTER
    function void return_credit(int port);
      int vc;
      drive_credit[port] = '0;
      drive_credit_vc[port] = drive_credit_vc[port];
      if (in_reset[port] || rx_stall[port]) return;
      if (rx_rate[port] < 100 && $urandom_range(99, 0) >= rx_rate[port]) return;
      for (int step = 1; step <= NUM_VCS; step++) begin
        vc = (rx_turn[port] + step) % NUM_VCS;
        if (occupancy[port][vc] > 0) begin
          occupancy[port][vc]--;
          returned_total[port][vc]++;
          rx_turn[port] = vc;
          drive_credit[port] = 3'b111;
          drive_credit_vc[port] = vc_copies(vc);
          return;
        end
      end
    endfunction

    // SENDING
    function void send(int port);
      packet pkt;
      int vc;
      drive_valid[port] = '0;
      drive_flit[port] = {$urandom, $urandom};
      sent_rogue[port] = 1'b0;

      // a head for the first cycle after a reset, ignoring the link state
      if (in_reset[port]) begin
        // nothing leaves a tile in reset
      end else if (rogue[port] != null) begin
        pkt = rogue[port];
        rogue[port] = null;
        drive_flit[port] = pkt.code[0];
        drive_valid[port] = 3'b111;
        drive_vc[port] = vc_copies(pkt.vc);
        sent_packet[port] = pkt;
        sent_index[port] = 0;
        sent_rogue[port] = !tx_up[port];
        pkt.sent = 1;
        pkt.head_send_cycle = cycle;
      end else if (tx_up[port]) begin
        for (int step = 1; step <= NUM_VCS; step++) begin
          vc = (tx_turn[port] + step) % NUM_VCS;
          if (tx_queue[port][vc].size() == 0 || credits[port][vc] <= 0) continue;
          pkt = tx_queue[port][vc][0];
          drive_flit[port] = pkt.code[tx_index[port][vc]];
          drive_valid[port] = 3'b111;
          drive_vc[port] = vc_copies(vc);
          sent_packet[port] = pkt;
          sent_index[port] = tx_index[port][vc];
          if (tx_index[port][vc] == 0) pkt.head_send_cycle = cycle;
          pkt.sent++;
          credits[port][vc]--;
          tx_turn[port] = vc;
          tx_index[port][vc]++;
          if (tx_index[port][vc] == pkt.length) begin
            if (tx_queue[port][vc].size() <= 1) tx_queue[port][vc] = {};
            else tx_queue[port][vc] = tx_queue[port][vc][1:$];
            tx_index[port][vc] = 0;
          end
          break;
        end
      end

      // credits sampled at this edge are usable from the next decision on
      for (int v = 0; v < NUM_VCS; v++) begin
        credits[port][v] += credit_arrived[port][v];
        credit_arrived[port][v] = 0;
        if (credits[port][v] > input_depth(port)) begin
          fail($sformatf("%s neighbour holds %0d credits for VC %0d, depth %0d", port_name(port), credits[port][v], v,
                         input_depth(port)));
        end
        if (tx_up[port] && credits[port][v] + pop_packet[port][v].size() > input_depth(port)) begin
          fail($sformatf("%s input VC %0d: %0d credits held and %0d flits outstanding exceed its depth %0d",
                         port_name(port), v, credits[port][v], pop_packet[port][v].size(), input_depth(port)));
        end
      end
    endfunction

    // CYCLE
    // The neighbour's ready stays low for the minimum time and until its buffers are empty, as for a
    // neighbour that keeps its port disabled until then. With rx_flush it drops its buffer as its
    // ready falls, as the router does.
    function void apply_own_ready(int port);
      bit wanted;
      wanted = own_ready_request[port];
      if (!own_ready[port] && cycle < reopen_at[port]) wanted = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) if (!own_ready[port] && occupancy[port][v] != 0) wanted = 1'b0;
      if (wanted != own_ready[port]) begin
        own_ready[port] = wanted;
        if (!wanted) begin
          own_ready_fall[port] = cycle;
          reopen_at[port] = cycle + READY_MIN_LOW;
          if (rx_flush[port]) for (int v = 0; v < NUM_VCS; v++) occupancy[port][v] = 0;
        end else begin
          for (int v = 0; v < NUM_VCS; v++) begin
            rx_total[port][v] = 0;
            returned_total[port][v] = 0;
            for (int h = 0; h < 8; h++) returned_history[port][v][h] = 0;
          end
        end
        disturb_port(port, 12);
      end
    endfunction

    function void tick();
      cycle++;
      if (!judging) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          drive_valid[p] = '0;
          drive_credit[p] = '0;
        end
        return;
      end
      check_pins();
      for (int p = 0; p < NUM_PORTS; p++) accept_flit(p);
      for (int p = 0; p < NUM_PORTS; p++) observe_output(p);
      for (int p = 0; p < NUM_PORTS; p++) check_departure(p);
      for (int p = 0; p < NUM_PORTS; p++) take_credit(p);
      resolve_heads();
      for (int p = 0; p < NUM_PORTS; p++) step_neighbour_reset(p);
      for (int p = 0; p < NUM_PORTS; p++) follow_ready(p);
      for (int p = 0; p < NUM_PORTS; p++) track_drains(p);
      for (int p = 0; p < NUM_PORTS; p++) apply_own_ready(p);
      for (int p = 0; p < NUM_PORTS; p++) send(p);
      for (int p = 0; p < NUM_PORTS; p++) return_credit(p);
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) returned_history[p][v][cycle % 8] = returned_total[p][v];
        own_ready_after[p][cycle % 4] = own_ready[p];
      end
    endfunction


    // TRAFFIC
    function int queued_flits(int port);
      int total;
      total = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int i = 0; i < tx_queue[port][v].size(); i++) total += tx_queue[port][v][i].length;
      end
      return total;
    endfunction

    function int queued_flits_vc(int port, int vc);
      int total;
      total = 0;
      for (int i = 0; i < tx_queue[port][vc].size(); i++) total += tx_queue[port][vc][i].length;
      return total;
    endfunction

    function void enqueue(packet pkt);
      tx_queue[pkt.source][pkt.vc] = {tx_queue[pkt.source][pkt.vc], pkt};
    endfunction

    function packet send_packet(int source, int vc, int out, int length);
      packet pkt;
      int x;
      int y;
      destination(out, x, y);
      pkt = make_packet(source, vc, x, y, length);
      enqueue(pkt);
      return pkt;
    endfunction

    function int random_output(int source, bit [4:0] targets);
      int out;
      int tries;
      tries = 0;
      do begin
        out = $urandom_range(NUM_PORTS - 1, 0);
        tries++;
      end while ((!targets[out] || (out == source && source != LOCAL)) && tries < 50);
      return out;
    endfunction

    // Keeps every source's VCs topped up with packets to random allowed outputs.
    function void sprinkle_errors(packet pkt, int percent);
      for (int i = 0; i < pkt.length; i++) begin
        if ($urandom_range(99, 0) < percent) begin
          if (i > 0 && $urandom_range(3, 0) == 0) inject(pkt, i, ERROR_DOUBLE);
          else inject(pkt, i, ERROR_SINGLE);
        end
      end
    endfunction

    // Permutation W to E, E to N, N to S, S to local, local to W.
    function int permutation(int source);
      case (source)
        WEST: return EAST;
        EAST: return NORTH;
        NORTH: return SOUTH;
        SOUTH: return LOCAL;
        default: return WEST;
      endcase
    endfunction

    // SETTLING
    // A packet cut by a flush after its head left owes an abort tail until its output takes it.
    function bit owes_abort(packet pkt);
      return pkt.flush_cycle >= 0 && !pkt.vanished && pkt.cut_index() < 0 && pkt.flush_keep > 0
             && pkt.flush_keep < pkt.length && pkt.observed == pkt.flush_keep
             && !(pkt.aborted || pkt.closed || pkt.drained || pkt.drain_pop >= 0 || pkt.head_dropped);
    endfunction

    function bit quiet();
      foreach (live[i]) if (owes_abort(live[i])) return 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (sent_packet[p] != null || rogue[p] != null) return 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          if (tx_up[p] && tx_queue[p][v].size() != 0) return 1'b0;
          if (pop_packet[p][v].size() != 0) return 1'b0;
        end
      end
      return resolve_due.size() == 0 && cycle - last_out_cycle > 12;
    endfunction


    // SETTLING
    // Once the traffic has drained, every packet is held to its fate and
    // every link to its credit balance.
    function void settle_checks(int limit);
      packet pkt;
      if (!quiet()) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        for (int p = 0; p < NUM_PORTS; p++) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            if (pop_packet[p][v].size() != 0 || (tx_up[p] && tx_queue[p][v].size() != 0)) begin
              note($sformatf("%s VC %0d: %0d flits in the router without credit back, %0d packets to send, %0d credits",
                             port_name(p), v, pop_packet[p][v].size(), tx_queue[p][v].size(), credits[p][v]));
            end
          end
        end
      end

      foreach (live[i]) begin
        pkt = live[i];
        if (pkt.flush_cycle >= 0 && !pkt.vanished && pkt.cut_index() < 0) begin
          judge_flush(pkt);
          continue;
        end
        if (pkt.fate != FATE_DELIVER) continue;
        if (pkt.cut_index() > 0) begin
          if (!pkt.cut_seen) begin
            fail($sformatf("packet %0d from %s VC %0d to %s: %0d flits arrived and no abort tail, due after %0d",
                           pkt.id, port_name(pkt.source), pkt.vc, port_name(pkt.out_port), pkt.observed,
                           pkt.cut_index()));
          end else if (pkt.observed != pkt.cut_index() || pkt.aborted || pkt.closed) begin
            fail($sformatf("packet %0d from %s VC %0d to %s: %0d flits arrived before the abort tail, %0d due",
                           pkt.id, port_name(pkt.source), pkt.vc, port_name(pkt.out_port), pkt.observed,
                           pkt.cut_index()));
          end
        end else if (pkt.observed != pkt.length || pkt.aborted || pkt.closed) begin
          fail($sformatf("packet %0d from %s VC %0d to %s: %0d of %0d flits arrived%s", pkt.id, port_name(pkt.source),
                         pkt.vc, port_name(pkt.out_port), pkt.observed, pkt.length,
                         pkt.aborted ? ", then an abort tail" : ""));
        end
      end
      live.delete();

      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          head_order[p][v] = {};
          if (tx_up[p] && credits[p][v] != input_depth(p)) begin
            fail($sformatf("credit balance at %s input VC %0d: %0d of %0d credits returned", port_name(p), v,
                           credits[p][v], input_depth(p)));
          end
          if (rx_packet[p][v] != null) begin
            fail($sformatf("%s output VC %0d left open by packet %0d (%0d of %0d flits)", port_name(p), v,
                           rx_packet[p][v].id, rx_packet[p][v].observed, rx_packet[p][v].length));
            rx_packet[p][v] = null;
          end
        end
        if (model.enable[p] && own_ready[p] && !dut_ready[p]) begin
          fail($sformatf("%s_ready_o low with the port enabled", port_name(p)));
        end
        vc_rule_known[p] = 1'b1;
      end
    endfunction

    // A packet open at its input when that input was flushed gives exactly the flits taken before the
    // flush. If that was part of it, an abort tail follows them, unless its output went down and it
    // was drained or cut there.
    function void judge_flush(packet pkt);
      string what;
      what = $sformatf("packet %0d from %s VC %0d to %s, flushed in cycle %0d after %0d of %0d flits", pkt.id,
                       port_name(pkt.source), pkt.vc, port_name(pkt.out_port), pkt.flush_cycle, pkt.flush_keep,
                       pkt.length);
      if (pkt.observed > pkt.flush_keep) begin
        fail($sformatf("%s: %0d flits arrived", what, pkt.observed));
      end else if (pkt.flush_keep == 0) begin
        if (pkt.aborted) fail($sformatf("%s: an abort tail arrived", what));
      end else if (pkt.flush_keep >= pkt.length) begin
        if (pkt.fate == FATE_DELIVER && (pkt.observed != pkt.length || pkt.closed)) begin
          fail($sformatf("%s: %0d flits arrived", what, pkt.observed));
        end
      end else if (!(pkt.aborted || pkt.closed || pkt.drained || pkt.drain_pop >= 0 || pkt.head_dropped)) begin
        fail($sformatf("%s: %0d flits arrived and no abort tail", what, pkt.observed));
      end
    endfunction

    function void check_counter(int port, int kind, logic [31:0] data, logic [1:0] response);
      string name;
      name = (kind == COUNT_CORRECTED) ? "corrected" : (kind == COUNT_UNCORRECTABLE) ? "uncorrectable" : "dropped";
      if (response !== RESP_OKAY) fail($sformatf("%s %s counter read answered %b", port_name(port), name, response));
      if (data[31:16] !== 16'h0 || int'(data[15:0]) < model.low(port, kind) || int'(data[15:0]) > model.high(port, kind)) begin
        fail($sformatf("%s %s counter reads %0d, expected %0d%s", port_name(port), name, data, model.low(port, kind),
                       model.high(port, kind) != model.low(port, kind) ? $sformatf(" to %0d", model.high(port, kind)) : ""));
      end
    endfunction

    // With the neighbours holding their credits each output VC carries
    // exactly the neighbour's depth.
    function void check_stalled_outputs();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (occupancy[p][v] != output_depth(p)) begin
            fail($sformatf("credit balance at %s output VC %0d: %0d flits sent against %0d credits", port_name(p), v,
                           occupancy[p][v], output_depth(p)));
          end
        end
      end
    endfunction

  endclass

endpackage
