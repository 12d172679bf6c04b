// Combined VC and switch allocation over the staging heads of all input VCs, in three replicas.
module switch_alloc
  import router_pkg::*;
#(
  parameter int NUM_VCS = 4,
  localparam int VCW = $clog2(NUM_VCS)
) (
  input  logic                                                  clk_i,
  input  logic [2:0]                                            rst_ni,
  input  logic [2:0]                                            test_en_i,

  // INPUT UNITS
  input  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                head_valid_i,
  input  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][1:0]           head_type_i,
  input  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][PORT_WIDTH-1:0] head_route_i,
  input  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                head_bad_i,
  output logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                pop_o,
  output logic [NUM_PORTS-1:0][2:0]                             forward_o,
  output logic [NUM_PORTS-1:0][2:0]                             dropped_o,
  output logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                holding_o,     // between head and tail

  // OUTPUT PORTS
  input  logic [NUM_PORTS-1:0][2:0]                             output_up_i,
  input  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                credit_ok_i,
  input  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                vc_busy_i,
  output logic [NUM_PORTS-1:0][2:0]                             send_o,
  output logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                send_vc_o,
  output logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                allocate_o,
  output logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                release_o,

  // GRANT REGISTER
  output logic [NUM_PORTS-1:0][2:0]                             grant_valid_o,
  output logic [NUM_PORTS-1:0][2:0][VCW-1:0]                    grant_vc_o,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                   grant_source_o   // [output][input], voter 0
);

  localparam int HALF = NUM_VCS / 2;

  // CROSSPOINTS
  function automatic logic crosspoint(input int out_port, input int in_port);
    return (out_port == PORT_LOCAL) || (out_port != in_port);
  endfunction

  function automatic int source_port(input int out_port, input int slot);
    if (out_port == PORT_LOCAL || slot < out_port) begin
      return slot;
    end
    return slot + 1;
  endfunction

  // ROUND ROBIN
  // The pointer holds the last winner, one-hot, and never reads all zero. Each request is granted when
  // no request lies between the last winner and itself, written out flat to keep the arbiter shallow.
  function automatic logic [NUM_VCS-1:0] pick_vc(input logic [NUM_VCS-1:0] request,
                                                 input logic [NUM_VCS-1:0] last);
    logic [NUM_VCS-1:0] pick;
    logic               clear;
    int                 position;
    for (int i = 0; i < NUM_VCS; i++) begin
      pick[i] = 1'b0;
      for (int k = 0; k < NUM_VCS; k++) begin
        clear = last[k];
        position = (k + 1) % NUM_VCS;
        while (position != i) begin
          clear = clear & !request[position];
          position = (position + 1) % NUM_VCS;
        end
        pick[i] = pick[i] | clear;
      end
      pick[i] = pick[i] & request[i];
    end
    return pick;
  endfunction

  function automatic logic [NUM_PORTS-1:0] pick_port(input logic [NUM_PORTS-1:0] request,
                                                     input logic [NUM_PORTS-1:0] last);
    logic [NUM_PORTS-1:0] pick;
    logic                 clear;
    int                   position;
    for (int i = 0; i < NUM_PORTS; i++) begin
      pick[i] = 1'b0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        clear = last[k];
        position = (k + 1) % NUM_PORTS;
        while (position != i) begin
          clear = clear & !request[position];
          position = (position + 1) % NUM_PORTS;
        end
        pick[i] = pick[i] | clear;
      end
      pick[i] = pick[i] & request[i];
    end
    return pick;
  endfunction

  function automatic logic [VCW-1:0] vc_index(input logic [NUM_VCS-1:0] onehot);
    logic [VCW-1:0] index;
    index = '0;
    for (int w = 0; w < NUM_VCS; w++) begin
      if (onehot[w]) begin
        index = index | VCW'(w);
      end
    end
    return index;
  endfunction

  // STATE
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 active_q;      // holds an output VC
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 active_d;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 drain_q;       // discarding to the tail
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 drain_d;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][PORT_WIDTH-1:0] held_port_q;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][PORT_WIDTH-1:0] held_port_d;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][VCW-1:0]        held_vc_q;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0][VCW-1:0]        held_vc_d;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 held_load;
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 last_vc_q;     // round-robin pointer, one-hot
  logic [NUM_PORTS-1:0][2:0][NUM_VCS-1:0]                 chosen_vc;
  logic [NUM_PORTS-1:0][2:0]                              input_pop;
  logic [NUM_PORTS-1:0][2:0][NUM_PORTS-1:0]               last_source_q; // round-robin pointer, one-hot by input
  logic [NUM_PORTS-1:0][2:0][NUM_PORTS-1:0]               grant;
  logic [NUM_PORTS-1:0][2:0]                              grant_any;
  logic [NUM_PORTS-1:0][2:0][VCW-1:0]                     grant_vc_d;

  // INPUT VC REGISTERS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    logic [2:0][2*NUM_VCS-1:0] flags_d;
    logic [2:0][2*NUM_VCS-1:0] flags_q;

    for (genvar r = 0; r < 3; r++) begin : g_pack
      assign flags_d[r] = {drain_d[p][r], active_d[p][r]};
      assign drain_q[p][r] = flags_q[r][2*NUM_VCS-1:NUM_VCS];
      assign active_q[p][r] = flags_q[r][NUM_VCS-1:0];
      assign holding_o[p][r] = drain_q[p][r] | active_q[p][r];
    end

    tmr_reg #(
      .WIDTH(2 * NUM_VCS)
    ) u_flags (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(3'b111),
      .d_i(flags_d),
      .q_o(flags_q),
      .raw_o(),
      .mismatch_o()
    );

    tmr_reg #(
      .WIDTH(NUM_VCS),
      .RESET_VALUE(NUM_VCS'(1) << (NUM_VCS - 1))
    ) u_last_vc (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(input_pop[p]),
      .d_i(chosen_vc[p]),
      .q_o(last_vc_q[p]),
      .raw_o(),
      .mismatch_o()
    );

    // Output port and VC of a packet load only at its head, so each VC's pair is clock gated.
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      logic [2:0][PORT_WIDTH+VCW-1:0] held_d;
      logic [2:0][PORT_WIDTH+VCW-1:0] held_q;
      logic [2:0]                     load;

      for (genvar r = 0; r < 3; r++) begin : g_pack
        assign held_d[r] = {held_vc_d[p][r][v], held_port_d[p][r][v]};
        assign held_port_q[p][r][v] = held_q[r][PORT_WIDTH-1:0];
        assign held_vc_q[p][r][v] = held_q[r][PORT_WIDTH+VCW-1:PORT_WIDTH];
        assign load[r] = held_load[p][r][v];
      end

      tmr_reg #(
        .WIDTH(PORT_WIDTH + VCW),
        .GATED(1'b1)
      ) u_held (
        .clk_i(clk_i),
        .rst_ni(rst_ni),
        .test_en_i(test_en_i),
        .en_i(load),
        .d_i(held_d),
        .q_o(held_q),
        .raw_o(),
        .mismatch_o()
      );
    end
  end

  // GRANT REGISTERS
  // The last winner doubles as the crossbar select, so it holds between grants.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    localparam int SOURCES = (o == PORT_LOCAL) ? NUM_PORTS : NUM_PORTS - 1;

    logic [2:0][SOURCES+VCW-1:0] hold_d;
    logic [2:0][SOURCES+VCW-1:0] hold_q;

    for (genvar r = 0; r < 3; r++) begin : g_pack
      for (genvar k = 0; k < SOURCES; k++) begin : g_slot
        assign hold_d[r][k] = grant[o][r][source_port(o, k)];
        assign last_source_q[o][r][source_port(o, k)] = hold_q[r][k];
      end
      if (o != PORT_LOCAL) begin : g_own
        assign last_source_q[o][r][o] = 1'b0;
      end
      assign hold_d[r][SOURCES+VCW-1:SOURCES] = grant_vc_d[o][r];
      assign grant_vc_o[o][r] = hold_q[r][SOURCES+VCW-1:SOURCES];
    end

    assign grant_source_o[o] = last_source_q[o][0];

    tmr_reg #(
      .WIDTH(SOURCES + VCW),
      .RESET_VALUE((SOURCES + VCW)'(1) << (SOURCES - 1))
    ) u_grant_hold (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(grant_any[o]),
      .d_i(hold_d),
      .q_o(hold_q),
      .raw_o(),
      .mismatch_o()
    );

    tmr_reg #(
      .WIDTH(1)
    ) u_grant_valid (
      .clk_i(clk_i),
      .rst_ni(rst_ni),
      .test_en_i(test_en_i),
      .en_i(3'b111),
      .d_i(grant_any[o]),
      .q_o(grant_valid_o[o]),
      .raw_o(),
      .mismatch_o()
    );
  end

  // ALLOCATION, ONE COPY PER REPLICA
  for (genvar r = 0; r < 3; r++) begin : g_replica
    logic [NUM_PORTS-1:0]                                   up;
    logic [NUM_PORTS-1:0][1:0][NUM_VCS-1:0]                 free_vc;       // lowest free VC with credit, one-hot
    logic [NUM_PORTS-1:0][1:0]                              free_any;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      idle;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      stray;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      held_up;       // output of a held VC is up
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      can_forward;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      can_discard;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0]       target;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_VCS-1:0]         target_vc;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      chosen;
    logic [NUM_PORTS-1:0]                                   chosen_forward;
    logic [NUM_PORTS-1:0]                                   chosen_discard;
    logic [NUM_PORTS-1:0]                                   chosen_idle;
    logic [NUM_PORTS-1:0]                                   chosen_active;
    logic [NUM_PORTS-1:0]                                   chosen_tail;
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                    chosen_target;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      chosen_target_vc;
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                    request;       // [output][input]
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                    won;           // [output][input]
    logic [NUM_PORTS-1:0]                                   granted;
    logic [NUM_PORTS-1:0]                                   freeing;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      send_vc;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      allocate;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      release_vc;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      pop;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      active_next;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      drain_next;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0]                      load_next;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_WIDTH-1:0]      port_next;
    logic [NUM_PORTS-1:0][NUM_VCS-1:0][VCW-1:0]             vc_next;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_up
      assign up[o] = output_up_i[o][r];
    end

    // FREE OUTPUT VCS
    always_comb begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int c = 0; c < 2; c++) begin
          free_vc[o][c] = '0;
          free_any[o][c] = 1'b0;
          for (int w = c * HALF; w < (c + 1) * HALF; w++) begin
            if (!vc_busy_i[o][r][w] && credit_ok_i[o][r][w] && !free_any[o][c]) begin
              free_vc[o][c][w] = 1'b1;
              free_any[o][c] = 1'b1;
            end
          end
          free_any[o][c] = free_any[o][c] & up[o];
        end
      end
    end

    // REQUESTS PER INPUT VC
    // The route tags come late, so they select among figures made beforehand from the output state.
    logic [1:0][7:0]              open_by_route;    // [class][route]
    logic [1:0][7:0][NUM_VCS-1:0] free_by_route;
    logic [7:0]                   up_by_route;

    always_comb begin
      open_by_route = '0;
      free_by_route = '0;
      up_by_route = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int c = 0; c < 2; c++) begin
          open_by_route[c][o] = free_any[o][c];
          free_by_route[c][o] = free_vc[o][c];
        end
        up_by_route[o] = up[o];
      end
    end

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          logic [PORT_WIDTH-1:0] route;
          logic [NUM_PORTS-1:0]  route_port;
          logic [NUM_PORTS-1:0]  held_port;
          logic [NUM_VCS-1:0]    held_vc;
          logic                  head_ok;
          logic                  head_drop;
          logic                  body_go;
          logic                  uturn;
          int                    vc_class;

          vc_class = (v < HALF) ? 0 : 1;
          route = head_route_i[p][r][v];
          route_port = '0;
          held_port = '0;
          held_vc = '0;
          for (int o = 0; o < NUM_PORTS; o++) begin
            route_port[o] = (route == PORT_WIDTH'(o));
            held_port[o] = (held_port_q[p][r][v] == PORT_WIDTH'(o));
          end
          for (int w = 0; w < NUM_VCS; w++) begin
            held_vc[w] = (held_vc_q[p][r][v] == VCW'(w));
          end
          body_go = 1'b0;
          held_up[p][v] = 1'b0;
          for (int o = 0; o < NUM_PORTS; o++) begin
            if (held_port[o]) begin
              held_up[p][v] = held_up[p][v] | up[o];
              body_go = body_go | (up[o] & (|(credit_ok_i[o][r] & held_vc)));
            end
          end

          // An idle VC takes its next flit as a head, unless a clean header says body or tail. It
          // discards an uncorrectable flit alone and stays idle, since the type bits of that flit
          // cannot say whether a packet follows.
          idle[p][v] = !active_q[p][r][v] && !drain_q[p][r][v];
          stray[p][v] = !head_bad_i[p][r][v] && !head_type_i[p][r][v][0];
          uturn = (p != PORT_LOCAL) && (route == PORT_WIDTH'(p));
          head_ok = !head_bad_i[p][r][v] && head_type_i[p][r][v][0] && !uturn;
          head_drop = head_bad_i[p][r][v] || !head_type_i[p][r][v][0] || uturn || !up_by_route[route];

          can_forward[p][v] = head_valid_i[p][r][v]
                              && ((idle[p][v] && head_ok && open_by_route[vc_class][route])
                                  || (active_q[p][r][v] && !drain_q[p][r][v] && body_go));
          can_discard[p][v] = head_valid_i[p][r][v] && (drain_q[p][r][v] || idle[p][v] && head_drop);
          target[p][v] = idle[p][v] ? route_port : held_port;
          target_vc[p][v] = idle[p][v] ? free_by_route[vc_class][route] : held_vc;
        end
      end
    end

    // VC ARBITRATION PER INPUT
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        chosen[p] = pick_vc(can_forward[p] | can_discard[p], last_vc_q[p][r]);
        chosen_forward[p] = |(chosen[p] & can_forward[p]);
        chosen_discard[p] = |(chosen[p] & can_discard[p]);
        chosen_idle[p] = |(chosen[p] & idle[p]);
        chosen_active[p] = |(chosen[p] & active_q[p][r]);
        chosen_tail[p] = 1'b0;
        chosen_target[p] = '0;
        chosen_target_vc[p] = '0;
        for (int v = 0; v < NUM_VCS; v++) begin
          if (chosen[p][v]) begin
            chosen_tail[p] = chosen_tail[p] | head_type_i[p][r][v][1];
            chosen_target[p] = chosen_target[p] | target[p][v];
            chosen_target_vc[p] = chosen_target_vc[p] | target_vc[p][v];
          end
        end
      end
    end

    // OUTPUT ARBITRATION
    always_comb begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          request[o][p] = crosspoint(o, p) && chosen_forward[p] && chosen_target[p][o];
        end
        won[o] = pick_port(request[o], last_source_q[o][r]);
      end
    end

    // RESULTS
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        granted[p] = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          granted[p] = granted[p] | won[o][p];
        end
        freeing[p] = chosen_active[p] && chosen_tail[p] && (granted[p] || chosen_discard[p]);
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        send_vc[o] = '0;
        allocate[o] = '0;
        release_vc[o] = '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (won[o][p]) begin
            send_vc[o] = send_vc[o] | chosen_target_vc[p];
          end
          if (won[o][p] && chosen_idle[p] && !chosen_tail[p]) begin
            allocate[o] = allocate[o] | chosen_target_vc[p];
          end
          if (freeing[p] && chosen_target[p][o]) begin
            release_vc[o] = release_vc[o] | chosen_target_vc[p];
          end
        end
      end
    end

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_grant
      assign grant[o][r] = won[o];
      assign grant_any[o][r] = |won[o];
      assign grant_vc_d[o][r] = vc_index(send_vc[o]);
      assign send_o[o][r] = |won[o];
      assign send_vc_o[o][r] = send_vc[o];
      assign allocate_o[o][r] = allocate[o];
      assign release_o[o][r] = release_vc[o];
    end

    // INPUT VC UPDATE
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          logic popped;
          logic tail;

          popped = chosen[p][v] && (chosen_discard[p] || granted[p]);
          tail = head_type_i[p][r][v][1];
          pop[p][v] = popped;
          active_next[p][v] = active_q[p][r][v];
          drain_next[p][v] = drain_q[p][r][v];

          // A packet that holds an output VC when that output goes down is drained to its tail.
          if (active_q[p][r][v] && !drain_q[p][r][v] && !held_up[p][v]) begin
            drain_next[p][v] = 1'b1;
          end
          if (popped && idle[p][v] && granted[p]) begin
            active_next[p][v] = !tail;
          end
          if (popped && idle[p][v] && !granted[p]) begin
            drain_next[p][v] = !stray[p][v] && !head_bad_i[p][r][v] && !tail;
          end
          if (popped && !idle[p][v] && tail) begin
            active_next[p][v] = 1'b0;
            drain_next[p][v] = 1'b0;
          end
          load_next[p][v] = popped && idle[p][v] && granted[p] && !tail;
          port_next[p][v] = head_route_i[p][r][v];
          vc_next[p][v] = vc_index(target_vc[p][v]);
        end
      end
    end

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input_out
      assign pop_o[p][r] = pop[p];
      assign forward_o[p][r] = granted[p];
      assign dropped_o[p][r] = chosen_discard[p] & chosen_idle[p];
      assign input_pop[p][r] = chosen_discard[p] | granted[p];
      assign chosen_vc[p][r] = chosen[p];
      assign active_d[p][r] = active_next[p];
      assign drain_d[p][r] = drain_next[p];
      assign held_load[p][r] = load_next[p];
      assign held_port_d[p][r] = port_next[p];
      assign held_vc_d[p][r] = vc_next[p];
    end
  end

endmodule
