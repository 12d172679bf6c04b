`timescale 1ns/1ps

module mesh_router_tb #(
  parameter int NUM_VCS = 2                   // the design's own, which the bench may not override
);
  import router_model::*;
  import router_scoreboard::*;

  localparam int VCW = $clog2(NUM_VCS);
  localparam int MESH_DEPTH = 256 / NUM_VCS;
  localparam int LOCAL_IN_DEPTH = 16 / NUM_VCS;
  localparam int AXI_TIMEOUT = 64;            // configuration cycles

  typedef scoreboard #(NUM_VCS) board_t;

  // CLOCKS AND RESETS
  real  period_ns = 12.8;
  logic clk_i = 1'b0;
  logic clk_cfg_i = 1'b0;
  logic rst_ni = 1'b1;
  logic rst_cfg_ni = 1'b1;

  // The configuration clock toggles on core rising edges, so every other core
  // rising edge is also a configuration rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_i = 1'b1;
      clk_cfg_i = ~clk_cfg_i;
      #(period_ns / 2.0);
      clk_i = 1'b0;
    end
  end

  // TEST PINS
  logic [2:0]  scan_en_i = '0;
  logic [2:0]  test_mode_i = '0;
  logic [15:0] scan_in_i = '0;
  logic [15:0] scan_out_o;

  // LINKS
  logic [63:0]      in_flit [NUM_PORTS];
  logic [2:0]       in_valid [NUM_PORTS];
  logic [3*VCW-1:0] in_vc [NUM_PORTS];
  logic [2:0]       in_credit [NUM_PORTS];
  logic [3*VCW-1:0] in_credit_vc [NUM_PORTS];
  logic [63:0]      out_flit [NUM_PORTS];
  logic [2:0]       out_valid [NUM_PORTS];
  logic [3*VCW-1:0] out_vc [NUM_PORTS];
  logic [2:0]       out_credit [NUM_PORTS];
  logic [3*VCW-1:0] out_credit_vc [NUM_PORTS];
  logic [2:0]       ready_out [NUM_PORTS];     // router's P_ready_o
  logic [2:0]       ready_in [NUM_PORTS];      // neighbour's ready, router's P_ready_i

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_flit[p] = '0;
      in_valid[p] = '0;
      in_vc[p] = '0;
      out_credit[p] = '0;
      out_credit_vc[p] = '0;
      ready_in[p] = '0;
    end
  end

  // AXI4-LITE
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // DESIGN
  mesh_router dut (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .clk_cfg_i(clk_cfg_i),
    .rst_cfg_ni(rst_cfg_ni),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i),
    .scan_out_o(scan_out_o),
    .north_in_flit_i(in_flit[NORTH]),
    .north_in_valid_i(in_valid[NORTH]),
    .north_in_vc_i(in_vc[NORTH]),
    .north_in_credit_o(in_credit[NORTH]),
    .north_in_credit_vc_o(in_credit_vc[NORTH]),
    .north_out_flit_o(out_flit[NORTH]),
    .north_out_valid_o(out_valid[NORTH]),
    .north_out_vc_o(out_vc[NORTH]),
    .north_out_credit_i(out_credit[NORTH]),
    .north_out_credit_vc_i(out_credit_vc[NORTH]),
    .north_ready_o(ready_out[NORTH]),
    .north_ready_i(ready_in[NORTH]),
    .east_in_flit_i(in_flit[EAST]),
    .east_in_valid_i(in_valid[EAST]),
    .east_in_vc_i(in_vc[EAST]),
    .east_in_credit_o(in_credit[EAST]),
    .east_in_credit_vc_o(in_credit_vc[EAST]),
    .east_out_flit_o(out_flit[EAST]),
    .east_out_valid_o(out_valid[EAST]),
    .east_out_vc_o(out_vc[EAST]),
    .east_out_credit_i(out_credit[EAST]),
    .east_out_credit_vc_i(out_credit_vc[EAST]),
    .east_ready_o(ready_out[EAST]),
    .east_ready_i(ready_in[EAST]),
    .south_in_flit_i(in_flit[SOUTH]),
    .south_in_valid_i(in_valid[SOUTH]),
    .south_in_vc_i(in_vc[SOUTH]),
    .south_in_credit_o(in_credit[SOUTH]),
    .south_in_credit_vc_o(in_credit_vc[SOUTH]),
    .south_out_flit_o(out_flit[SOUTH]),
    .south_out_valid_o(out_valid[SOUTH]),
    .south_out_vc_o(out_vc[SOUTH]),
    .south_out_credit_i(out_credit[SOUTH]),
    .south_out_credit_vc_i(out_credit_vc[SOUTH]),
    .south_ready_o(ready_out[SOUTH]),
    .south_ready_i(ready_in[SOUTH]),
    .west_in_flit_i(in_flit[WEST]),
    .west_in_valid_i(in_valid[WEST]),
    .west_in_vc_i(in_vc[WEST]),
    .west_in_credit_o(in_credit[WEST]),
    .west_in_credit_vc_o(in_credit_vc[WEST]),
    .west_out_flit_o(out_flit[WEST]),
    .west_out_valid_o(out_valid[WEST]),
    .west_out_vc_o(out_vc[WEST]),
    .west_out_credit_i(out_credit[WEST]),
    .west_out_credit_vc_i(out_credit_vc[WEST]),
    .west_ready_o(ready_out[WEST]),
    .west_ready_i(ready_in[WEST]),
    .local_in_flit_i(in_flit[LOCAL]),
    .local_in_valid_i(in_valid[LOCAL]),
    .local_in_vc_i(in_vc[LOCAL]),
    .local_in_credit_o(in_credit[LOCAL]),
    .local_in_credit_vc_o(in_credit_vc[LOCAL]),
    .local_out_flit_o(out_flit[LOCAL]),
    .local_out_valid_o(out_valid[LOCAL]),
    .local_out_vc_o(out_vc[LOCAL]),
    .local_out_credit_i(out_credit[LOCAL]),
    .local_out_credit_vc_i(out_credit_vc[LOCAL]),
    .local_ready_o(ready_out[LOCAL]),
    .local_ready_i(ready_in[LOCAL]),
    .axi_awvalid_i(axi_awvalid),
    .axi_awready_o(axi_awready),
    .axi_awaddr_i(axi_awaddr),
    .axi_awprot_i(3'b000),
    .axi_wvalid_i(axi_wvalid),
    .axi_wready_o(axi_wready),
    .axi_wdata_i(axi_wdata),
    .axi_wstrb_i(axi_wstrb),
    .axi_bvalid_o(axi_bvalid),
    .axi_bready_i(axi_bready),
    .axi_bresp_o(axi_bresp),
    .axi_arvalid_i(axi_arvalid),
    .axi_arready_o(axi_arready),
    .axi_araddr_i(axi_araddr),
    .axi_arprot_i(3'b000),
    .axi_rvalid_o(axi_rvalid),
    .axi_rready_i(axi_rready),
    .axi_rdata_o(axi_rdata),
    .axi_rresp_o(axi_rresp)
  );

  // VERDICT
  board_t    board = new();
  string     test_name = "workload";
  int        seed = 1;
  longint    watchdog_cycles = 20000;

  task automatic finish_run();
    if (board.error_count == 0) begin
      $display("%s: no errors in %0d cycles", test_name, board.cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, board.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // UPSETS
  // Each mask flips copies of a triplicated input for upset_cycles cycles.
  logic [2:0]       valid_upset [NUM_PORTS];
  logic [3*VCW-1:0] vc_upset [NUM_PORTS];
  logic [2:0]       credit_upset [NUM_PORTS];
  logic [3*VCW-1:0] credit_vc_upset [NUM_PORTS];
  logic [2:0]       ready_upset [NUM_PORTS];
  int               upset_cycles = 0;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      valid_upset[p] = '0;
      vc_upset[p] = '0;
      credit_upset[p] = '0;
      credit_vc_upset[p] = '0;
      ready_upset[p] = '0;
    end
  end

  // CYCLE
  always @(posedge clk_i) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      board.out_flit[p] = out_flit[p];
      board.out_valid[p] = out_valid[p];
      board.out_vc[p] = out_vc[p];
      board.in_credit[p] = in_credit[p];
      board.in_credit_vc[p] = in_credit_vc[p];
      board.ready_out[p] = ready_out[p];
    end
    board.reset_n = rst_ni;
    board.tick();
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_flit[p] <= board.drive_flit[p];
      in_valid[p] <= board.drive_valid[p] ^ (upset_cycles > 0 ? valid_upset[p] : 3'b000);
      in_vc[p] <= board.drive_vc[p] ^ (upset_cycles > 0 ? vc_upset[p] : '0);
      out_credit[p] <= board.drive_credit[p] ^ (upset_cycles > 0 ? credit_upset[p] : 3'b000);
      out_credit_vc[p] <= board.drive_credit_vc[p] ^ (upset_cycles > 0 ? credit_vc_upset[p] : '0);
      ready_in[p] <= {3{board.own_ready[p]}} ^ (upset_cycles > 0 ? ready_upset[p] : 3'b000);
    end
    if (upset_cycles > 0) upset_cycles--;
    if (board.cycle > watchdog_cycles) begin
      board.fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (board.error_count > MAX_ERRORS) finish_run();
  end

  // AXI MONITOR
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  // The readys must be 0 in every configuration cycle from c2 of a core reset to e3, and from c1 of a
  // configuration reset to e4, however short the pulse. The pin edges are counted against the
  // configuration edges as they happen, so a pulse between two edges is seen too.
  longint cfg_edges = 0;
  bit     core_pin_low = 1'b0;
  bit     cfg_pin_low = 1'b0;
  longint core_quiet_from = -1;               // first cycle, by the edge that starts it
  longint core_quiet_until = -1;              // last cycle once the pin is high
  longint cfg_quiet_from = -1;
  longint cfg_quiet_until = -1;

  always @(negedge rst_ni) begin
    if (!core_pin_low && core_quiet_until < cfg_edges) core_quiet_from = cfg_edges + 2;
    core_pin_low = 1'b1;
  end

  always @(posedge rst_ni) begin
    core_pin_low = 1'b0;
    core_quiet_until = cfg_edges + 2;
  end

  always @(negedge rst_cfg_ni) begin
    if (!cfg_pin_low && cfg_quiet_until < cfg_edges) cfg_quiet_from = cfg_edges + 1;
    cfg_pin_low = 1'b1;
  end

  always @(posedge rst_cfg_ni) begin
    cfg_pin_low = 1'b0;
    cfg_quiet_until = cfg_edges + 3;
  end

  always @(posedge clk_cfg_i) begin
    bit quiet_core;
    bit quiet_cfg;
    quiet_core = core_quiet_from >= 0 && cfg_edges >= core_quiet_from
                 && (core_pin_low || cfg_edges <= core_quiet_until);
    quiet_cfg = cfg_quiet_from >= 0 && cfg_edges >= cfg_quiet_from && (cfg_pin_low || cfg_edges <= cfg_quiet_until);
    if (board.judging) begin
      if ((quiet_core || quiet_cfg) && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        board.fail($sformatf("AXI ready in the configuration cycle after edge %0d, in %s reset: aw %b w %b ar %b",
                             cfg_edges, quiet_cfg ? "a configuration" : "a core", axi_awready, axi_wready,
                             axi_arready));
      end
      if (axi_bvalid === 1'b1 && (aw_count == b_count || w_count == b_count)) begin
        board.fail("AXI write response without a write");
      end
      if (axi_rvalid === 1'b1 && ar_count == r_count) board.fail("AXI read data without a read");
      if (axi_awvalid && axi_awready === 1'b1) aw_count++;
      if (axi_wvalid && axi_wready === 1'b1) w_count++;
      if (axi_bready && axi_bvalid === 1'b1) b_count++;
      if (axi_arvalid && axi_arready === 1'b1) ar_count++;
      if (axi_rready && axi_rvalid === 1'b1) r_count++;
    end
    cfg_edges++;
  end

  // Core edge that raised axi_bvalid_o last, sampled between edges.
  longint response_edge = 0;
  logic   bvalid_before = 1'b0;

  always @(negedge clk_i) begin
    if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1) response_edge = board.cycle;
    bvalid_before = axi_bvalid;
  end

  // AXI MASTER
  // The channels are driven from clocked processes, so a request from a test
  // shows on the pins from the next configuration edge on.
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_order = 0;              // 0 AW and W together, 1 AW first, 2 W first
  bit          write_start = 1'b0;
  bit          write_busy = 1'b0;
  bit          write_done = 1'b0;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  int          write_waited = 0;
  logic [1:0]  write_response = '0;
  logic [11:0] read_address = '0;
  bit          read_start = 1'b0;
  bit          read_busy = 1'b0;
  bit          read_done = 1'b0;
  bit          ar_done = 1'b0;
  int          read_waited = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;

  always @(posedge clk_cfg_i) begin
    if (write_start && !write_busy) begin
      write_start <= 1'b0;
      write_busy <= 1'b1;
      aw_done <= 1'b0;
      w_done <= 1'b0;
      write_waited <= 0;
      axi_awaddr <= write_address;
      axi_wdata <= write_data;
      axi_wstrb <= write_strobe;
      axi_awvalid <= (write_order != 2);
      axi_wvalid <= (write_order != 1);
      axi_bready <= 1'b1;
    end else if (write_busy) begin
      write_waited <= write_waited + 1;
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done <= 1'b1;
        axi_awvalid <= 1'b0;
        if (write_order == 1) axi_wvalid <= 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_done <= 1'b1;
        axi_wvalid <= 1'b0;
        if (write_order == 2) axi_awvalid <= 1'b1;
      end
      if (aw_done && w_done && axi_bvalid === 1'b1) begin
        write_response <= axi_bresp;
        axi_bready <= 1'b0;
        write_busy <= 1'b0;
        write_done <= 1'b1;
      end else if (write_waited > AXI_TIMEOUT) begin
        board.fail($sformatf("AXI write to %h unanswered (aw %b w %b)", write_address, aw_done, w_done));
        write_response <= 2'bxx;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        write_busy <= 1'b0;
        write_done <= 1'b1;
      end
    end
  end

  always @(posedge clk_cfg_i) begin
    if (read_start && !read_busy) begin
      read_start <= 1'b0;
      read_busy <= 1'b1;
      ar_done <= 1'b0;
      read_waited <= 0;
      axi_araddr <= read_address;
      axi_arvalid <= 1'b1;
      axi_rready <= 1'b1;
    end else if (read_busy) begin
      read_waited <= read_waited + 1;
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_done <= 1'b1;
        axi_arvalid <= 1'b0;
      end
      if (ar_done && axi_rvalid === 1'b1) begin
        read_data <= axi_rdata;
        read_response <= axi_rresp;
        axi_rready <= 1'b0;
        read_busy <= 1'b0;
        read_done <= 1'b1;
      end else if (read_waited > AXI_TIMEOUT) begin
        board.fail($sformatf("AXI read of %h unanswered (ar %b)", read_address, ar_done));
        read_data <= 'x;
        read_response <= 2'bxx;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        read_busy <= 1'b0;
        read_done <= 1'b1;
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_done = 1'b0;
    write_start = 1'b1;
    while (!write_done) @(negedge clk_i);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_done = 1'b0;
    read_start = 1'b1;
    while (!read_done) @(negedge clk_i);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input int order = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, response, order);
    if (response !== expected) begin
      board.fail($sformatf("AXI write to %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response) begin
      board.fail($sformatf("AXI read of %h answered %b, expected %b", address, response, expected_response));
    end
    if (data !== expected) begin
      board.fail($sformatf("AXI read of %h gave %h, expected %h", address, data, expected));
    end
  endtask

  // CONFIGURATION
  task automatic set_tile(int x, int y);
    write_expect(ADDR_TILE, {24'h0, y[3:0], x[3:0]}, 4'hf, RESP_OKAY);
    board.tile_written(x, y);
    board.target_x = x;
    board.target_y = y;
  endtask

  // Ports whose enable changes are disturbed from the write until it has crossed.
  task automatic set_enable(bit [4:0] enable);
    bit [4:0] changed;
    changed = enable ^ board.model.enable;
    for (int p = 0; p < NUM_PORTS; p++) if (changed[p]) board.disturb_port(p, 24);
    board.enables_changing(changed);
    write_expect(ADDR_PORT_ENABLE, {27'h0, enable}, 4'hf, RESP_OKAY);
    board.model.enable = enable;
    board.enables_changing(changed);
    for (int p = 0; p < NUM_PORTS; p++) board.disabled_since[p] = enable[p] ? -1 : board.cycle;
    for (int p = 0; p < NUM_PORTS; p++) if (changed[p]) board.disturb_port(p, 24);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_i);
  endtask

  task automatic wait_ready(bit [4:0] ports, int limit = 1000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit all_up;
      all_up = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) if (ports[p] && !board.tx_up[p]) all_up = 1'b0;
      if (all_up) return;
      @(negedge clk_i);
      waited++;
    end
    board.fail($sformatf("ready_o of ports %b not up after %0d cycles", ports, limit));
  endtask

  // Both resets from the first nanosecond on, so that a netlist starting
  // from any state sees an edge on them. The configuration domain takes its
  // reset at the second configuration edge, so judging starts after the third.
  task automatic power_on_reset();
    #1;
    rst_ni = 1'b0;
    rst_cfg_ni = 1'b0;
    wait_cycles(6);
    board.judging = 1'b1;
    wait_cycles(4);
    rst_ni = 1'b1;
    rst_cfg_ni = 1'b1;
    wait_cycles(4);
  endtask

  task automatic start_up(int x, int y);
    power_on_reset();
    set_tile(x, y);
    set_enable(5'b11111);
    wait_ready(5'b11111);
    wait_cycles(4);
    for (int p = 0; p < NUM_PORTS; p++) board.vc_rule_known[p] = 1'b1;
  endtask

  // TRAFFIC
  // Keeps every source's VCs topped up with packets to random allowed outputs.
  task automatic feed(int cycles, bit [4:0] sources, bit [4:0] targets, int max_length, int error_percent = 0);
    packet pkt;
    int vc;
    repeat (cycles) begin
      @(negedge clk_i);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!sources[p]) continue;
        vc = $urandom_range(NUM_VCS - 1, 0);
        if (board.queued_flits_vc(p, vc) < 2 * max_length) begin
          pkt = board.send_packet(p, vc, board.random_output(p, targets), $urandom_range(max_length, 1));
          if (error_percent > 0) board.sprinkle_errors(pkt, error_percent);
        end
      end
    end
  endtask

  task automatic feed_permutation(int cycles, int min_length, int max_length);
    repeat (cycles) begin
      @(negedge clk_i);
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (board.queued_flits_vc(p, v) < 2 * max_length) begin
            void'(board.send_packet(p, v, board.permutation(p), $urandom_range(max_length, min_length)));
          end
        end
      end
    end
  endtask

  // SETTLING
  task automatic settle(int limit = 3000);
    int waited;
    waited = 0;
    while (!board.quiet() && waited < limit) begin
      @(negedge clk_i);
      waited++;
    end
    board.settle_checks(limit);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [1:0] response;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        axi_read(counter_address(p, k), data, response);
        board.check_counter(p, k, data, response);
      end
    end
  endtask

  task automatic clear_counter(int port, int kind, logic [3:0] strobe = 4'hf, int order = 0);
    board.clear_begin(port, kind);
    write_expect(counter_address(port, kind), 32'hffff_ffff, strobe, RESP_OKAY, order);
    board.clear_done(port, kind, response_edge);
  endtask

  task automatic clear_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) clear_counter(p, k);
    end
  endtask

  // Every input VC carries one short packet to an output of its choice.
  task automatic sweep_vcs();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        void'(board.send_packet(p, v, (p == LOCAL) ? (v % NUM_PORTS) : board.permutation(p), 1 + v));
      end
    end
    settle();
  endtask

  // With every neighbour holding its credits, each output VC must carry
  // exactly the neighbour's depth and stop; all output VCs must be free to
  // take a packet.
  task automatic check_output_credits();
    int out;
    for (int p = 0; p < NUM_PORTS; p++) board.rx_stall[p] = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      out = board.permutation(p);
      for (int v = 0; v < NUM_VCS; v++) void'(board.send_packet(p, v, out, board.output_depth(out) + 4));
    end
    wait_cycles(NUM_VCS * MESH_DEPTH + 100);
    board.check_stalled_outputs();
    for (int p = 0; p < NUM_PORTS; p++) board.rx_stall[p] = 1'b0;
    settle();
  endtask

  task automatic final_checks();
    settle();
    sweep_vcs();
    check_output_credits();
    check_counters();
  endtask

  // TESTS
  int run_cycles = 2000;

  // Uncontended head latency on every input to output pair.
  task automatic test_latency();
    packet pkt;
    int latency;
    int worst;
    int best;
    int waited;
    watchdog_cycles = 3000;
    start_up(1, 1);
    worst = 0;
    best = 1000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int out = 0; out < NUM_PORTS; out++) begin
        if (out == p && p != LOCAL) continue;
        for (int length = 1; length <= 4; length += 3) begin
          pkt = board.send_packet(p, $urandom_range(NUM_VCS - 1, 0), out, length);
          waited = 0;
          while (pkt.observed < pkt.length && waited < 60) begin
            @(negedge clk_i);
            waited++;
          end
          if (pkt.observed == 0) begin
            board.fail($sformatf("packet %0d from %s to %s never arrived", pkt.id, port_name(p), port_name(out)));
            continue;
          end
          latency = int'(pkt.head_out_cycle - pkt.head_send_cycle) - 2;
          if (latency > worst) worst = latency;
          if (latency < best) best = latency;
          if (latency > 6) begin
            board.fail($sformatf("head from %s to %s took %0d cycles, limit 6", port_name(p), port_name(out), latency));
          end
          wait_cycles(4);
        end
      end
    end
    board.note($sformatf("head latency %0d to %0d cycles from input pins to output pins", best, worst));
    $display("FIGURE head_latency_cycles %0d", worst);
    final_checks();
  endtask

  // Every output offered one flit per cycle by the permutation, traffic over all VCs.
  task automatic test_workload();
    longint start_count [NUM_PORTS];
    longint slowest;
    int slowest_port;
    real gbps;
    void'($value$plusargs("cycles=%d", run_cycles));
    watchdog_cycles = run_cycles + 2500;
    start_up(1, 1);
    fork
      feed_permutation(run_cycles + 400, 4, 8);
      begin
        wait_cycles(200);
        for (int p = 0; p < NUM_PORTS; p++) start_count[p] = board.flits_out[p];
        $display("FIGURE window_start_ns %0.1f", $realtime);
        wait_cycles(run_cycles);
        $display("FIGURE window_end_ns %0.1f", $realtime);
        slowest = run_cycles;
        slowest_port = 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          board.note($sformatf("%s output: %0d flits in %0d cycles", port_name(p), board.flits_out[p] - start_count[p], run_cycles));
          if (board.flits_out[p] - start_count[p] < slowest) begin
            slowest = board.flits_out[p] - start_count[p];
            slowest_port = p;
          end
        end
        gbps = real'(slowest) * 56.0 / (real'(run_cycles) * period_ns);
        $display("FIGURE output_gbps %0.4f", gbps);
        if (slowest < run_cycles) begin
          board.fail($sformatf("%s output carried %0d flits in %0d cycles, one per cycle required", port_name(slowest_port),
                         slowest, run_cycles));
        end
      end
    join
    settle();
    check_counters();
  endtask

  // Core reset alone in mid-traffic, with a flit and an AXI read in the
  // first cycle after it.
  task automatic core_reset_midtraffic(int length, bit permuted);
    packet early [NUM_PORTS];
    packet late [NUM_PORTS];
    packet first [NUM_PORTS];
    logic [31:0] data;
    logic [1:0] response;
    int accepted;
    int x;
    int y;
    @(negedge clk_i);
    rst_ni = 1'b0;
    board.core_reset_begin(length);
    fork
      begin
        // a read issued once the readys have fallen waits for the end of the reset
        wait_cycles(3);
        axi_read(ADDR_TILE, data, response);
        if (data !== {24'h0, board.model.tile_y[3:0], board.model.tile_x[3:0]} || response !== RESP_OKAY) begin
          board.fail($sformatf("TILE read %h (%b) across a core reset, expected the kept value", data, response));
        end
      end
      begin
        wait_cycles(length);
        rst_ni = 1'b1;
        board.disturb_all(40);
        for (int p = 0; p < NUM_PORTS; p++) begin
          board.destination(permuted ? board.permutation(p) : (p == LOCAL ? LOCAL : (p + 2) % 4), x, y);
          early[p] = board.make_packet(p, p % NUM_VCS, x, y, 1);
          late[p] = board.make_packet(p, p % NUM_VCS, x, y, 1);
          first[p] = board.make_packet(p, (p + 1) % NUM_VCS, x, y, 1);
          board.rogue[p] = early[p];
        end
        fork
          first_handshake(accepted);
          write_expect(ADDR_TILE, {24'h0, board.model.tile_y[3:0], board.model.tile_x[3:0]}, 4'hf, RESP_OKAY);
          begin
            // Flits in cycles a, a+4 and a+5, where edge a follows the release.
            expect_reset_ready(board.model.enable, late, first);
            @(negedge clk_i);
            for (int p = 0; p < NUM_PORTS; p++) begin
              if (early[p].accepted != 0) begin
                board.fail($sformatf("%s input accepted a flit in the first cycle after core reset", port_name(p)));
              end
              if (late[p].accepted != 0) begin
                board.fail($sformatf("%s input accepted a flit in the cycle before its ready_o rose", port_name(p)));
              end
              if (board.model.enable[p] && first[p].accepted != 1) begin
                board.fail($sformatf("%s input ignored a flit in its first cycle with ready_o high after core reset",
                                     port_name(p)));
              end
            end
          end
        join
        // after four cycles or more of reset the readys have fallen before the release
        if (length >= 4 && accepted != 4) begin
          board.fail($sformatf("AXI requests waiting through a core reset accepted at configuration edge %0d, expected 4",
                               accepted));
        end
      end
    join
  endtask

  // Called between the release of rst_ni and the next edge a. P_ready_o of
  // every enabled port rises at edge a+5. The given packets go out as flits
  // in cycles a+4 and a+5.
  task automatic expect_reset_ready(bit [4:0] ports, packet late [NUM_PORTS], packet first [NUM_PORTS]);
    for (int offset = -1; offset <= RESET_READY_EDGES; offset++) begin
      @(negedge clk_i);
      if (offset == RESET_READY_EDGES - 3) for (int p = 0; p < NUM_PORTS; p++) if (late[p] != null) board.rogue[p] = late[p];
      if (offset == RESET_READY_EDGES - 2) for (int p = 0; p < NUM_PORTS; p++) if (first[p] != null) board.rogue[p] = first[p];
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (ports[p] && board.dut_ready[p] != (offset == RESET_READY_EDGES)) begin
          board.fail($sformatf("%s_ready_o is %b in cycle a%s%0d after the core reset release, expected %b", port_name(p),
                               board.dut_ready[p], offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                               offset == RESET_READY_EDGES));
        end
      end
    end
  endtask

  // Protocol model case L1 with L2: the west neighbour's core is reset for one cycle while a head of
  // VC 0 sits in the link register and a credit of an earlier packet is on its way back. The head
  // waits behind a blocked output, so the flush as west_ready_o falls drops it, and west_ready_o
  // is back four cycles later. The neighbour then counts from the full depth, so the stale credit
  // and the dropped head's missing one must both leave its counters within the depth.
  task automatic neighbour_reset_case();
    packet blockers [$];
    packet earlier;
    packet cut;
    block_output(EAST, 0, '{SOUTH, NORTH, LOCAL}, blockers);
    wait_cycles(10);

    earlier = board.send_packet(WEST, 1, NORTH, 3);
    while (earlier.sent < 3) @(negedge clk_i);
    cut = board.send_packet(WEST, 0, EAST, 4);
    @(negedge clk_i);
    if (cut.sent != 1 || board.pop_packet[WEST][1].size() == 0) begin
      board.fail($sformatf("neighbour reset case: head sent %0d, %0d credits to come", cut.sent,
                           board.pop_packet[WEST][1].size()));
    end
    board.neighbour_reset[WEST] = 1;
    @(negedge clk_i);
    expect_ready_drop(WEST);

    // the dropped head never leaves, and nothing closes it
    wait_cycles(60);
    board.rx_stall[EAST] = 1'b0;
    settle();
    expect_lost(cut, "neighbour reset case, head in the link register");
    expect_whole(earlier, "neighbour reset case, packet whose credit was on its way");
    foreach (blockers[i]) expect_whole(blockers[i], "neighbour reset case, blocker");
  endtask

  // Called in cycle n, the first in which the neighbour on port drives its ready low.
  // port_ready_o is low in cycles n+2 to n+5.
  task automatic expect_ready_drop(int port);
    for (int k = 1; k <= 7; k++) begin
      @(negedge clk_i);
      if (board.dut_ready[port] != (k < 3 || k > 6)) begin
        board.fail($sformatf("%s_ready_o is %b in cycle n+%0d after the neighbour's ready fell in cycle n, expected %b",
                             port_name(port), board.dut_ready[port], k - 1, k < 3 || k > 6));
      end
    end
  endtask

  // Protocol model case L4: rst_ni pulsed between two edges right after the
  // west neighbour sent a head (offset 0) or a head and a body (offset 1).
  task automatic short_reset_case(int offset);
    packet none [NUM_PORTS];
    packet pkt;
    longint pulse;
    board.ready_delay[WEST] = 1;
    pkt = board.send_packet(WEST, 0, EAST, 6);
    while (pkt.sent < 1 + offset) @(negedge clk_i);
    #(period_ns / 4.0);
    rst_ni = 1'b0;
    board.core_reset_begin(1);
    pulse = board.cycle;
    #(period_ns / 8.0);
    rst_ni = 1'b1;
    expect_reset_ready(board.model.enable, none, none);
    settle();
    board.ready_delay[WEST] = 0;
    if (pkt.last_accept_cycle > pulse || pkt.observed != 0) begin
      board.fail($sformatf("packet %0d: flit %0d accepted after a short core reset, %0d flits delivered", pkt.id,
                           pkt.accepted - 1, pkt.observed));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) read_expect(counter_address(p, k), 32'h0, RESP_OKAY);
    end
  endtask

  // Packets that a test expects whole, ended by the abort tail, or dropped whole by a flush.
  function automatic void expect_whole(packet pkt, string what);
    if (pkt.aborted) begin
      board.fail($sformatf("%s: packet %0d gave %0d of %0d flits and an abort tail", what, pkt.id, pkt.observed,
                           pkt.length));
    end else if (pkt.observed != pkt.length || pkt.closed) begin
      board.fail($sformatf("%s: packet %0d gave %0d of %0d flits", what, pkt.id, pkt.observed, pkt.length));
    end
  endfunction

  function automatic void expect_aborted(packet pkt, string what);
    if (!pkt.aborted) begin
      board.fail($sformatf("%s: packet %0d gave %0d of its %0d accepted flits and no abort tail", what, pkt.id,
                           pkt.observed, pkt.accepted));
    end else if (pkt.flush_cycle < 0 || pkt.observed != pkt.flush_keep) begin
      board.fail($sformatf("%s: packet %0d gave %0d flits before its abort tail, %0d taken before the flush", what,
                           pkt.id, pkt.observed, pkt.flush_keep));
    end
  endfunction

  function automatic void expect_lost(packet pkt, string what);
    if (!pkt.lost() || pkt.observed != 0 || pkt.aborted) begin
      board.fail($sformatf("%s: packet %0d gave %0d flits%s, expected to be dropped whole by a flush", what, pkt.id,
                           pkt.observed, pkt.aborted ? " and an abort tail" : ""));
    end
  endfunction

  // One long packet for each VC of a class at a mesh output, from the given inputs in turn on their
  // VC first_vc, each holding its output VC with no credit left while the neighbour returns none.
  // At 2 VCs that is one packet.
  task automatic block_output(int out, int first_vc, int sources [3], output packet blockers [$]);
    int waited;
    board.rx_stall[out] = 1'b1;
    for (int k = 0; k < NUM_VCS / 2; k++) begin
      blockers.push_back(board.send_packet(sources[k], first_vc, out, MESH_DEPTH + 8));
      for (waited = 0; waited < 600 && board.occupancy[out][first_vc + k] < MESH_DEPTH; waited++) @(negedge clk_i);
    end
  endtask

  // Waits until the neighbour on port has returned the credits of every flit it holds.
  task automatic wait_neighbour_empty(int port, int limit = 400);
    int held;
    for (int waited = 0; waited < limit; waited++) begin
      held = 0;
      for (int v = 0; v < NUM_VCS; v++) held += board.occupancy[port][v];
      if (held == 0) return;
      @(negedge clk_i);
    end
    board.fail($sformatf("the %s neighbour still holds flits after %0d cycles", port_name(port), limit));
  endtask

  // The west neighbour's core alone is reset for ten cycles while the west input holds about half
  // its depth of VC 0 behind the blocked east output. west_ready_o falls at the second edge and
  // rises four cycles later with the east output still blocked, and the held flits are dropped.
  // The neighbour's counters restart at the full depth and it has a long packet waiting, so the
  // scoreboard checks at every accepted flit that the emptied input cannot overfill.
  task automatic neighbour_held_reset_case();
    packet blockers [$];
    packet held [$];
    packet cut;
    packet waiting;
    longint accepted_before;
    longint returned_before;
    longint flushed_before;
    int waited;

    // about half the depth held behind the blocked east output
    block_output(EAST, 0, '{SOUTH, NORTH, LOCAL}, blockers);
    accepted_before = board.flits_accepted_vc[WEST][0];
    returned_before = board.credits_returned[WEST][0];
    flushed_before = board.flits_flushed[WEST][0];
    for (int k = 0; k < 4; k++) held.push_back(board.send_packet(WEST, 0, EAST, MESH_DEPTH / 8));
    cut = board.send_packet(WEST, 0, EAST, MESH_DEPTH / 4);
    waiting = board.send_packet(WEST, 0, EAST, MESH_DEPTH - 28);
    for (waited = 0; waited < 200 && cut.accepted < 5; waited++) @(negedge clk_i);
    if (board.pop_packet[WEST][0].size() < MESH_DEPTH / 2) begin
      board.fail($sformatf("held reset case: west VC 0 holds %0d flits, %0d wanted", board.pop_packet[WEST][0].size(),
                           MESH_DEPTH / 2));
    end
    board.neighbour_reset[WEST] = 10;
    @(negedge clk_i);
    expect_ready_drop(WEST);
    if (board.flits_flushed[WEST][0] - flushed_before < MESH_DEPTH / 2) begin
      board.fail($sformatf("held reset case: %0d west flits dropped as west_ready_o fell",
                           board.flits_flushed[WEST][0] - flushed_before));
    end

    // the neighbour refills the emptied VC while east is still blocked
    wait_cycles(80);
    if (!board.own_ready[WEST]) board.fail("held reset case: the west neighbour's ready did not return");
    if (waiting.accepted == 0) board.fail("held reset case: nothing accepted from the west neighbour after its reset");
    board.rx_stall[EAST] = 1'b0;
    settle();
    foreach (blockers[i]) expect_whole(blockers[i], "held reset case, blocker");
    foreach (held[i]) expect_lost(held[i], "held reset case, packet held at the reset");
    expect_lost(cut, "held reset case, packet cut by the reset");
    expect_whole(waiting, "held reset case, packet sent after the reset");
    if (board.flits_accepted_vc[WEST][0] - accepted_before
        != board.credits_returned[WEST][0] - returned_before + board.flits_flushed[WEST][0] - flushed_before) begin
      board.fail($sformatf("held reset case: west VC 0 took %0d flits, returned %0d credits and dropped %0d",
                           board.flits_accepted_vc[WEST][0] - accepted_before,
                           board.credits_returned[WEST][0] - returned_before,
                           board.flits_flushed[WEST][0] - flushed_before));
    end
  endtask

  // The router's own core is reset for ten cycles while the east neighbour still holds about 60
  // of its flits and returns their credits slowly. The neighbour keeps its ready low until its
  // buffer is empty. The router must send nothing east until that ready rises, and then no more
  // than the neighbour's depth, although credits came back while its counters were held.
  task automatic own_reset_held_case();
    packet none [NUM_PORTS];
    packet ahead [$];
    packet towards [$];
    longint sent_before;
    int waited;

    // about half the depth held by the stalled east neighbour, 60 flits at 2 VCs
    for (waited = 0; waited < 300 && board.occupancy[EAST][0] + board.occupancy[EAST][1] > 0; waited++) @(negedge clk_i);
    board.rx_stall[EAST] = 1'b1;
    for (int k = 0; k < 4; k++) ahead.push_back(board.send_packet(WEST, 0, EAST, MESH_DEPTH * 15 / 128));
    for (waited = 0; waited < 300 && board.occupancy[EAST][0] < 4 * (MESH_DEPTH * 15 / 128); waited++) @(negedge clk_i);
    foreach (ahead[i]) expect_whole(ahead[i], "own reset case, packet held by the east neighbour");
    @(negedge clk_i);
    rst_ni = 1'b0;
    board.core_reset_begin(10);
    wait_cycles(10);
    rst_ni = 1'b1;
    board.disturb_all(40);
    expect_reset_ready(board.model.enable, none, none);
    if (board.own_ready[EAST]) board.fail("own reset case: the east neighbour's ready is up while it holds flits");

    // heads for east while its neighbour is not ready drain
    sent_before = board.flits_out[EAST];
    board.rx_stall[EAST] = 1'b0;
    board.rx_rate[EAST] = 20;
    wait_cycles(16);
    for (int k = 0; k < 3; k++) towards.push_back(board.send_packet(NORTH, 0, EAST, 4));
    for (waited = 0; waited < 1200 && !board.own_ready[EAST]; waited++) begin
      @(negedge clk_i);
      if (board.flits_out[EAST] != sent_before) begin
        board.fail($sformatf("east output sent %0d flits before the east neighbour's ready rose",
                             board.flits_out[EAST] - sent_before));
        sent_before = board.flits_out[EAST];
      end
    end
    if (!board.own_ready[EAST]) board.fail("own reset case: the east neighbour's ready never rose");
    board.note($sformatf("east neighbour's ready back %0d cycles after the core reset, nothing sent east before",
                         board.cycle - board.own_ready_fall[EAST]));
    foreach (towards[i]) if (!towards[i].drained) board.fail($sformatf("packet %0d to east was not drained", towards[i].id));

    // once up, exactly the neighbour's depth goes out against a stalled neighbour
    board.rx_rate[EAST] = 100;
    board.rx_stall[EAST] = 1'b1;
    wait_cycles(8);
    for (int k = 0; k < 2; k++) void'(board.send_packet(WEST, 0, EAST, MESH_DEPTH / 2 + 10));
    wait_cycles(MESH_DEPTH + 120);
    if (board.occupancy[EAST][0] != MESH_DEPTH) begin
      board.fail($sformatf("east output sent %0d flits after the reset against %0d credits", board.occupancy[EAST][0],
                           MESH_DEPTH));
    end
    board.rx_stall[EAST] = 1'b0;
    settle();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    watchdog_cycles = 6000;
    start_up(1, 1);
    neighbour_held_reset_case();
    own_reset_held_case();
    fork
      feed(600, 5'b11111, 5'b11111, 6, 3);
      begin
        wait_cycles(250);
        core_reset_midtraffic(5, 1'b0);
        wait_ready(5'b11111);
        for (int p = 0; p < NUM_PORTS; p++) begin
          for (int k = 0; k < 3; k++) begin
            // traffic goes on, so only the bound from the events since the reset holds
            axi_read(counter_address(p, k), data, response);
            if (response !== RESP_OKAY || data[15:0] > board.model.high(p, k)) begin
              board.fail($sformatf("%s counter %0d reads %0d after core reset, expected at most %0d", port_name(p), k,
                             data[15:0], board.model.high(p, k)));
            end
          end
        end
      end
    join
    settle();
    neighbour_reset_case();
    short_reset_case(0);
    short_reset_case(1);
    core_pulse_case(1'b0);
    core_pulse_case(1'b1);
    final_checks();
  endtask

  // AXI REQUESTS ACROSS A SHORT RESET
  // The case drives the AXI pins itself from the configuration edge E1 on. A read of TILE, or a
  // write of TILE with AW and W together, is held until it is accepted. The readys are sampled
  // just before each edge Ek up to E8, and the edge that accepted the request is returned.
  task automatic hold_request(bit write, logic [31:0] data, input bit [2:0] expected [2:8], output int accepted,
                              output logic [31:0] read_data, output logic [1:0] response);
    logic [2:0] readys;
    bit answered;
    accepted = 0;
    answered = 1'b0;
    axi_awaddr <= ADDR_TILE;
    axi_wdata <= data;
    axi_wstrb <= 4'h1;
    axi_araddr <= ADDR_TILE;
    axi_awvalid <= write;
    axi_wvalid <= write;
    axi_bready <= write;
    axi_arvalid <= !write;
    axi_rready <= !write;
    for (int k = 2; k <= 8 || (!answered && k <= 16); k++) begin
      @(posedge clk_cfg_i);
      readys = {axi_awready, axi_wready, axi_arready};
      if (k <= 8 && readys !== expected[k]) begin
        board.fail($sformatf("AXI readys aw w ar %b in the configuration cycle before E%0d, expected %b", readys, k,
                             expected[k]));
      end
      if (accepted == 0 && (write ? axi_awready && axi_wready : axi_arready) === 1'b1) begin
        accepted = k;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
      end else if (accepted != 0 && !answered && (write ? axi_bvalid : axi_rvalid) === 1'b1) begin
        answered = 1'b1;
        read_data = axi_rdata;
        response = write ? axi_bresp : axi_rresp;
        axi_bready <= 1'b0;
        axi_rready <= 1'b0;
      end
    end
    if (!answered) begin
      board.fail($sformatf("AXI %s of TILE across a short reset: accepted at E%0d, no response", write ? "write" : "read",
                           accepted));
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      response = 2'bxx;
    end
  endtask

  // rst_cfg_ni falls 4 ns after the configuration edge E0 and rises 1 ns later, so the clearing
  // synchronizer releases at E2, the edge at which the sampled reset asserts. The AXI master is in
  // reset with the pin and holds its request from E1 on. The readys must be 0 before E2, E3 and E4,
  // the request is accepted at E5 and answered with TILE = 0 or OKAY. Every port goes down at the
  // core edge after E3, as for a long configuration reset.
  task automatic cfg_pulse_case(bit write);
    bit [2:0] expected [2:8];
    bit [4:0] up;
    logic [31:0] data;
    logic [1:0] response;
    int accepted;
    if (write) expected = '{3'b000, 3'b000, 3'b000, 3'b111, 3'b001, 3'b001, 3'b111};
    else expected = '{3'b000, 3'b000, 3'b000, 3'b111, 3'b110, 3'b111, 3'b111};

    @(posedge clk_cfg_i);
    for (int p = 0; p < NUM_PORTS; p++) up[p] = ready_out[p] === 3'b111;
    #4.0;
    rst_cfg_ni = 1'b0;
    board.disturb_all(40);
    #1.0;
    rst_cfg_ni = 1'b1;
    fork
      begin
        @(posedge clk_cfg_i);
        hold_request(write, 32'h11, expected, accepted, data, response);
      end
      begin
        // E3 is the sixth core edge after E0
        repeat (6) @(posedge clk_i);
        @(negedge clk_i);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (up[p] && ready_out[p] !== 3'b111) begin
            board.fail($sformatf("%s_ready_o fell before E3 of a short configuration reset", port_name(p)));
          end
        end
        board.configuration_reset();
        for (int p = 0; p < NUM_PORTS; p++) board.disabled_since[p] = board.cycle;
        @(negedge clk_i);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (ready_out[p] !== 3'b000) begin
            board.fail($sformatf("%s_ready_o is %b after E3 of a short configuration reset", port_name(p), ready_out[p]));
          end
        end
      end
    join
    if (accepted != 5) begin
      board.fail($sformatf("AXI request after a short configuration reset accepted at E%0d, expected E5", accepted));
    end
    if (response !== RESP_OKAY || (!write && data !== 32'h0)) begin
      board.fail($sformatf("AXI %s of TILE after a short configuration reset answered %b with %h", write ? "write" : "read",
                           response, data));
    end
    if (write) board.tile_written(1, 1);
    read_expect(ADDR_TILE, write ? 32'h11 : 32'h0, RESP_OKAY);
    read_expect(ADDR_PORT_ENABLE, 32'h0, RESP_OKAY);
    set_tile(1, 1);
    set_enable(5'b11111);
    wait_ready(5'b11111);
  endtask

  // rst_ni falls 4 ns after the configuration edge E0 and rises 1 ns later, so c1 is E1 and c2 is E2.
  // A request held from E1 is accepted at c2 and completes: a read returns TILE, and a write to TILE
  // takes effect. The readys are 0 only before E3, and those of the idle channels are 1 again from
  // E3. Every enabled port raises its ready_o at the sixth core edge after the pin rises.
  task automatic core_pulse_case(bit write);
    packet none [NUM_PORTS];
    bit [2:0] expected [2:8];
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] tile;
    int accepted;
    tile = {24'h0, board.model.tile_y[3:0], board.model.tile_x[3:0]};
    if (write) expected = '{3'b111, 3'b000, 3'b001, 3'b111, 3'b111, 3'b111, 3'b111};
    else expected = '{3'b111, 3'b000, 3'b111, 3'b111, 3'b111, 3'b111, 3'b111};

    @(posedge clk_cfg_i);
    #4.0;
    rst_ni = 1'b0;
    board.core_reset_begin(1);
    #1.0;
    rst_ni = 1'b1;
    board.disturb_all(40);
    fork
      begin
        @(posedge clk_cfg_i);
        hold_request(write, 32'h12, expected, accepted, data, response);
      end
      begin
        @(negedge clk_i);
        expect_reset_ready(board.model.enable, none, none);
      end
    join
    if (accepted != 2) begin
      board.fail($sformatf("AXI request after a short core reset accepted at E%0d, expected E2 (c2)", accepted));
    end
    if (response !== RESP_OKAY || (!write && data !== tile)) begin
      board.fail($sformatf("AXI %s of TILE after a short core reset answered %b with %h", write ? "write" : "read",
                           response, data));
    end
    if (write) begin
      board.tile_written(2, 1);
      read_expect(ADDR_TILE, 32'h12, RESP_OKAY);
      set_tile(1, 1);
    end
    settle();
  endtask

  // Edge count of the first AW, W or AR handshake after the call, counted in configuration edges.
  task automatic first_handshake(output int handshake_edge);
    bit taken;
    handshake_edge = 0;
    taken = 1'b0;
    while (!taken && handshake_edge < AXI_TIMEOUT) begin
      @(posedge clk_cfg_i);
      handshake_edge++;
      taken = (axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) ||
              (axi_arvalid && axi_arready === 1'b1);
    end
  endtask

  // Configuration reset alone in mid-traffic, falling at the given share of the core period after a
  // core edge that is a configuration edge too, or after one between configuration edges. Every
  // port stays up through the third configuration edge after the fall and its ready_o falls at the
  // next core edge. The AXI readys are 0 from the first, the counters are kept, and an access
  // made in the first cycle after the release is accepted at the fifth configuration edge.
  task automatic cfg_reset_case(int percent, bit between, int round);
    packet early [NUM_PORTS];
    logic [31:0] counted [NUM_PORTS][3];
    logic [31:0] data;
    logic [1:0] response;
    bit [4:0] up;
    int fall_edge;
    int axi_edge;
    int accepted;
    int x;
    int y;

    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) axi_read(counter_address(p, k), counted[p][k], response);
    end
    wait_cycles($urandom_range(40, 10));

    // fall
    do begin
      @(posedge clk_i);
      #(period_ns * percent / 100.0);
    end while (clk_cfg_i !== !between);
    for (int p = 0; p < NUM_PORTS; p++) up[p] = ready_out[p] === 3'b111;
    if (up != 5'b11111) board.fail($sformatf("configuration reset case: ports %b up before the reset", up));
    rst_cfg_ni = 1'b0;
    board.disturb_all(40);

    // Pins after core edge k from the fall, seen at mid-cycle so that a netlist with cell delays has
    // settled. The first configuration edge is k = 1 between, else 2, and the third k = 5 or 6.
    fall_edge = between ? 6 : 7;
    axi_edge = fall_edge - 5;
    for (int k = 1; k <= fall_edge; k++) begin
      @(posedge clk_i);
      @(negedge clk_i);
      if (k == fall_edge - 1) begin
        board.configuration_reset();
        for (int p = 0; p < NUM_PORTS; p++) board.disabled_since[p] = board.cycle;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (up[p] && ready_out[p] !== (k < fall_edge ? 3'b111 : 3'b000)) begin
          board.fail($sformatf("%s_ready_o is %b at core edge %0d after a configuration reset at %0d%%%s, expected %s",
                               port_name(p), ready_out[p], k, percent, between ? " between configuration edges" : "",
                               k < fall_edge ? "up" : "down"));
        end
      end
      if ({axi_awready, axi_wready, axi_arready} !== (k < axi_edge ? 3'b111 : 3'b000)) begin
        board.fail($sformatf("AXI readys aw %b w %b ar %b at core edge %0d after a configuration reset at %0d%%%s",
                             axi_awready, axi_wready, axi_arready, k, percent,
                             between ? " between configuration edges" : ""));
      end
    end
    wait_cycles($urandom_range(3, 0) * 2);
    @(negedge clk_i);
    rst_cfg_ni = 1'b1;
    board.disturb_all(40);

    // a flit and an AXI request in the first cycle after the release
    for (int p = 0; p < NUM_PORTS; p++) begin
      board.destination(board.permutation(p), x, y);
      early[p] = board.make_packet(p, 0, x, y, 1);
      board.rogue[p] = early[p];
    end
    fork
      first_handshake(accepted);
      if (round % 2 == 0) read_expect(ADDR_PORT_ENABLE, 32'h0, RESP_OKAY);
      else begin
        write_expect(ADDR_TILE, 32'h11, 4'hf, RESP_OKAY, round % 3);
        board.tile_written(1, 1);
      end
    join
    if (accepted != 5) begin
      board.fail($sformatf("AXI request after a configuration reset accepted at configuration edge %0d, expected 5",
                           accepted));
    end
    wait_cycles(6);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (board.dut_ready[p]) board.fail($sformatf("%s_ready_o high after configuration reset", port_name(p)));
      if (early[p].accepted != 0) board.fail($sformatf("%s input accepted a flit after configuration reset", port_name(p)));
    end
    read_expect(ADDR_TILE, (round % 2 == 0) ? 32'h0 : 32'h11, RESP_OKAY);
    read_expect(ADDR_PORT_STATUS, 32'h1f00, RESP_OKAY);

    // counters go on from their values before the reset
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        axi_read(counter_address(p, k), data, response);
        if (response !== RESP_OKAY || data[15:0] < counted[p][k][15:0]) begin
          board.fail($sformatf("%s counter %0d reads %0d (%b) after a configuration reset, %0d before", port_name(p), k,
                               data[15:0], response, counted[p][k][15:0]));
        end
      end
    end

    set_tile(1, 1);
    set_enable(5'b11111);
    wait_ready(5'b11111);
  endtask

  // Configuration reset alone at five phases of the core period, on both configuration phases.
  task automatic test_cfg_reset();
    bit done;
    watchdog_cycles = 12000;
    start_up(1, 1);
    board.ready_delay[WEST] = 1;
    done = 1'b0;
    fork
      while (!done) feed(20, 5'b11111, 5'b11111, 8, 3);
      begin
        for (int round = 0; round < 10; round++) cfg_reset_case(10 + 20 * (round % 5), round >= 5, round);
        cfg_pulse_case(1'b0);
        cfg_pulse_case(1'b1);
        done = 1'b1;
      end
    join
    settle();
    cfg_pulse_case(1'b0);
    cfg_pulse_case(1'b1);
    final_checks();
  endtask

  function automatic void expect_cut(packet pkt, string what);
    if (!pkt.cut_seen) begin
      board.fail($sformatf("%s: packet %0d gave %0d flits and no abort tail, expected %0d and the abort tail", what,
                           pkt.id, pkt.observed, pkt.cut_index()));
    end else if (pkt.observed != pkt.cut_index()) begin
      board.fail($sformatf("%s: packet %0d gave %0d flits before the abort tail, expected %0d", what, pkt.id,
                           pkt.observed, pkt.cut_index()));
    end
  endfunction

  // An uncorrectable word decides no packet boundary. Each packet below has a double error that
  // reaches its type bits or sits in mid-packet: a tail that reads as a body, a tail that reads as
  // a head, a head-tail that reads as a head at an idle VC, a body with two flits behind it, the
  // tail of a drained U-turn packet, and last a tail with nothing behind it on its VC. With blocked
  // set, the east output is held first, so the words go through the SRAM and the refill register.
  task automatic uncorrectable_case(int source, bit blocked, inout int uncorrectable, inout int dropped);
    packet blocker;
    packet body_tail;
    packet head_tail;
    packet single;
    packet middle;
    packet uturn;
    packet last;
    packet other;
    packet next [$];
    string where;
    int waited;
    where = $sformatf("uncorrectable words from %s", port_name(source));
    if (blocked) begin
      where = {where, " through the SRAM"};
      board.rx_stall[EAST] = 1'b1;
      blocker = board.send_packet(SOUTH, 0, EAST, MESH_DEPTH + 8);
      for (waited = 0; waited < 400 && board.occupancy[EAST][0] < MESH_DEPTH; waited++) @(negedge clk_i);
    end

    // each cut packet followed by a clean one on the same VC
    body_tail = board.send_packet(source, 0, EAST, 3);
    board.inject(body_tail, 2, ERROR_DOUBLE, 55, 5);
    next.push_back(board.send_packet(source, 0, EAST, 2));
    head_tail = board.send_packet(source, 0, EAST, 3);
    board.inject(head_tail, 2, ERROR_DOUBLE, 55, 54);
    next.push_back(board.send_packet(source, 0, EAST, 2));
    single = board.send_packet(source, 0, EAST, 1);
    board.inject(single, 0, ERROR_DOUBLE, 55, 7);
    next.push_back(board.send_packet(source, 0, EAST, 3));
    middle = board.send_packet(source, 0, EAST, 5);
    board.inject(middle, 2, ERROR_DOUBLE, 10, 12);
    next.push_back(board.send_packet(source, 0, EAST, 2));
    uncorrectable += 3;
    dropped += 3;
    if (source != LOCAL) begin
      uturn = board.send_packet(source, 0, source, 3);
      board.inject(uturn, 2, ERROR_DOUBLE, 55, 5);
      next.push_back(board.send_packet(source, 0, EAST, 2));
      dropped++;
    end

    // nothing behind the last one
    last = board.send_packet(source, 0, EAST, 3);
    board.inject(last, 2, ERROR_DOUBLE, 55, 9);
    uncorrectable++;

    if (blocked) begin
      wait_cycles(60);
      board.rx_stall[EAST] = 1'b0;
    end
    for (waited = 0; waited < 800 && !last.cut_seen; waited++) @(negedge clk_i);

    // the output VC that the last packet held must be free for another input's packet
    other = board.send_packet(NORTH, 0, EAST, 2);
    for (waited = 0; waited < 40 && other.observed < other.length; waited++) @(negedge clk_i);
    expect_whole(other, $sformatf("%s, packet to the same output VC after the last cut", where));
    settle();

    // what each packet gave
    expect_cut(body_tail, $sformatf("%s, tail read as a body", where));
    expect_cut(head_tail, $sformatf("%s, tail read as a head", where));
    expect_cut(middle, $sformatf("%s, body in mid-packet", where));
    expect_cut(last, $sformatf("%s, tail with nothing behind it", where));
    if (!single.drained || single.observed != 0) board.fail($sformatf("%s: head-tail %0d not discarded", where, single.id));
    if (source != LOCAL && (!uturn.drained || uturn.observed != 0)) begin
      board.fail($sformatf("%s: U-turn packet %0d not drained", where, uturn.id));
    end
    foreach (next[i]) expect_whole(next[i], $sformatf("%s, clean packet behind", where));
    if (blocked) expect_whole(blocker, $sformatf("%s, blocker", where));
  endtask

  // Every flit from west to east carries a single error when the east neighbour drops its ready
  // in mid-stream. The flit granted in the cycle before the router sees the fall is dropped at the
  // output register after the traversal decoder counted it, and the rest of its packet drains
  // uncounted, so the corrected counter holds the flits that left and that one.
  task automatic dropped_word_case();
    packet pkt;
    clear_counter(WEST, COUNT_CORRECTED);
    for (int k = 0; k < 12; k++) begin
      pkt = board.send_packet(WEST, k % NUM_VCS, EAST, 8);
      for (int j = 0; j < 8; j++) board.inject(pkt, j, ERROR_SINGLE);
    end
    wait_cycles(30);
    board.own_ready_request[EAST] = 1'b0;
    wait_cycles(20);
    board.own_ready_request[EAST] = 1'b1;
    settle();
    check_counters();
  endtask

  // Single and double errors in heads, bodies and tails.
  task automatic test_errors();
    packet pkt;
    int out;
    int positions [$];
    int uncorrectable [NUM_PORTS];
    int dropped [NUM_PORTS];
    watchdog_cycles = 7000;
    start_up(1, 1);

    // uncorrectable words at a mesh input, directly and through the SRAM, and at the local input
    for (int p = 0; p < NUM_PORTS; p++) begin
      uncorrectable[p] = 0;
      dropped[p] = 0;
    end
    uncorrectable_case(WEST, 1'b0, uncorrectable[WEST], dropped[WEST]);
    uncorrectable_case(LOCAL, 1'b0, uncorrectable[LOCAL], dropped[LOCAL]);
    uncorrectable_case(WEST, 1'b1, uncorrectable[WEST], dropped[WEST]);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_expect(counter_address(p, COUNT_UNCORRECTABLE), uncorrectable[p], RESP_OKAY);
      read_expect(counter_address(p, COUNT_DROPPED), dropped[p], RESP_OKAY);
    end
    check_counters();
    positions = '{54, 55, 50, 51, 52, 53, 46, 47, 48, 49, 0, 20, 30, 45, 56, 57, 58, 59, 60, 61, 62, 63};

    // single errors in every header bit, in payload and check bits
    foreach (positions[i]) begin
      int p;
      p = i % NUM_PORTS;
      out = board.random_output(p, 5'b11111);
      pkt = board.send_packet(p, $urandom_range(NUM_VCS - 1, 0), out, 3);
      board.inject(pkt, 0, ERROR_SINGLE, positions[i]);
      board.inject(pkt, 1, ERROR_SINGLE, positions[(i + 3) % positions.size()]);
      board.inject(pkt, 2, ERROR_SINGLE, positions[(i + 7) % positions.size()]);
    end
    settle();

    // a double error in a body or tail ends its packet with the abort tail
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        pkt = board.send_packet(p, $urandom_range(NUM_VCS - 1, 0), board.random_output(p, 5'b11111), 4);
        board.inject(pkt, 1 + k % 3, ERROR_DOUBLE);
        if (k == 3) board.inject(pkt, 2, ERROR_SINGLE);
      end
    end
    settle();

    // an uncorrectable head is discarded alone and the rest of its packet as strays; the VC
    // then carries on
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        pkt = board.send_packet(p, v, board.random_output(p, 5'b11111), 1 + v);
        board.inject(pkt, 0, ERROR_DOUBLE);
        if (v == 1 && pkt.length > 1) board.inject(pkt, 1, ERROR_SINGLE);
        void'(board.send_packet(p, v, board.random_output(p, 5'b11111), 3));
      end
    end
    settle();

    // a double error that turns destination x 0 into 3 at an east input
    pkt = board.make_packet(EAST, 0, 0, 1, 4);
    board.inject(pkt, 0, ERROR_DOUBLE, DEST_X_LSB, DEST_X_LSB + 1);
    board.enqueue(pkt);
    void'(board.send_packet(EAST, 0, WEST, 2));

    // U-turns drain, clean headers or not
    for (int p = 0; p < LOCAL; p++) begin
      pkt = board.send_packet(p, p % NUM_VCS, p, 3);
      if (p == NORTH) board.inject(pkt, 1, ERROR_SINGLE);
      void'(board.send_packet(p, p % NUM_VCS, (p + 2) % 4, 2));
    end
    settle();

    // headless bodies and tails at idle VCs are discarded and counted
    for (int p = 0; p < NUM_PORTS; p++) begin
      board.enqueue(board.make_stray(p, 1, 1'b0));
      board.enqueue(board.make_stray(p, 1, 1'b1));
      void'(board.send_packet(p, 1, board.random_output(p, 5'b11111), 2));
      board.enqueue(board.make_stray(p, 0, 1'b1));
      void'(board.send_packet(p, 0, board.random_output(p, 5'b11111), 1));
    end
    settle();
    check_counters();

    // the same through the buffers behind a blocked output
    board.rx_stall[EAST] = 1'b1;
    board.rx_stall[LOCAL] = 1'b1;
    fork
      feed(500, 5'b11111, 5'b11111, 6, 8);
      begin
        wait_cycles(200);
        board.rx_stall[EAST] = 1'b0;
        wait_cycles(100);
        board.rx_stall[LOCAL] = 1'b0;
      end
    join
    for (int p = 0; p < NUM_PORTS; p++) begin
      pkt = board.send_packet(p, NUM_VCS - 1, board.random_output(p, 5'b11111), 5);
      board.inject(pkt, 0, ERROR_DOUBLE);
    end
    settle();
    check_counters();
    clear_counters();
    check_counters();
    dropped_word_case();
    final_checks();
  endtask

  // One copy of a triplicated wire wrong, and pulses on one copy of the test pins.
  task automatic test_upsets();
    int port;
    int copy;
    watchdog_cycles = 6000;
    start_up(1, 1);
    board.rx_rate[EAST] = 45;
    board.rx_rate[NORTH] = 70;
    board.rx_rate[LOCAL] = 60;
    fork
      feed(1500, 5'b11111, 5'b11111, 6);
      begin
        for (int round = 0; round < 36; round++) begin
          wait_cycles($urandom_range(35, 15));
          port = $urandom_range(NUM_PORTS - 1, 0);
          copy = $urandom_range(2, 0);
          case (round % 6)
            0: valid_upset[port] = 3'b001 << copy;
            1: vc_upset[port] = ({{(2*VCW){1'b0}}, {VCW{1'b1}}} << (copy * VCW));
            2: credit_upset[port] = 3'b001 << copy;
            3: credit_vc_upset[port] = ({{(2*VCW){1'b0}}, {VCW{1'b1}}} << (copy * VCW));
            4: ready_upset[port] = 3'b001 << copy;
            default: ;
          endcase
          if (round % 6 != 5) begin
            upset_cycles = (round % 6 == 4) ? 4 : 2;
            wait_cycles(5);
            valid_upset[port] = '0;
            vc_upset[port] = '0;
            credit_upset[port] = '0;
            credit_vc_upset[port] = '0;
            ready_upset[port] = '0;
          end else begin
            // one cycle on one copy of scan_en_i, then of test_mode_i
            board.test_upset_copy = copy;
            board.test_upset_until = board.cycle + 4;
            scan_en_i[copy] = 1'b1;
            @(negedge clk_i);
            scan_en_i[copy] = 1'b0;
            wait_cycles($urandom_range(9, 3));
            board.test_upset_copy = round / 6 % 3;
            board.test_upset_until = board.cycle + 4;
            test_mode_i[round / 6 % 3] = 1'b1;
            @(negedge clk_i);
            test_mode_i[round / 6 % 3] = 1'b0;
          end
        end
      end
    join
    for (int p = 0; p < NUM_PORTS; p++) board.rx_rate[p] = 100;
    final_checks();
  endtask

  // Protocol model case L3: north is disabled and enabled again while the north input holds flits
  // behind the blocked south output. The flush as north_ready_o falls drops them, so north_ready_o
  // rises at the first edge after the enable is seen, and output north is up again with it. The
  // packet that held south is closed there by an abort tail once south takes flits again.
  task automatic reenable_case();
    packet held;
    packet towards [$];
    longint enabled_at;
    int waited;
    board.rx_stall[SOUTH] = 1'b1;
    held = board.send_packet(NORTH, 0, SOUTH, MESH_DEPTH + 40);
    for (waited = 0; waited < 600 && held.accepted < MESH_DEPTH + 20; waited++) @(negedge clk_i);
    set_enable(5'b11110);
    wait_cycles(30);
    set_enable(5'b11111);
    enabled_at = board.cycle;
    while (!board.dut_ready[NORTH] && board.cycle < enabled_at + 4) @(negedge clk_i);
    if (!board.own_ready[NORTH] || !board.dut_ready[NORTH]) begin
      board.fail($sformatf("re-enable case: neighbour ready %b, north_ready_o %b %0d cycles after the enable, expected 1 and 1",
                           board.own_ready[NORTH], board.dut_ready[NORTH], board.cycle - enabled_at));
    end
    for (int k = 0; k < 4; k++) begin
      towards.push_back(board.send_packet(WEST, k % NUM_VCS, NORTH, 3));
      towards.push_back(board.send_packet(LOCAL, k % NUM_VCS, NORTH, 2));
    end
    wait_cycles(40);
    board.rx_stall[SOUTH] = 1'b0;
    settle();
    foreach (towards[i]) expect_whole(towards[i], "re-enable case, packet to north");
    expect_aborted(held, "re-enable case, packet held behind south");
  endtask

  // West VC 0 holds a backlog of packets for north behind blockers at zero credit when the north
  // neighbour drops its ready, and the top west VC one for east behind other blockers. The north
  // blockers are then drained to their tails and every west VC 0 head for north is drained, while
  // the top VC streams to east. The input pops one flit per cycle for drains and grants alike,
  // taking turns between its VCs, so once both VCs move their credits must alternate while both
  // hold a backlog. With more than one VC per class the east neighbour's one credit per cycle is
  // shared among the blocked east VCs, so the stream may wait for credit, and the turns are only
  // checked at one VC per class. Every drained head counts once, and each VC must get back exactly
  // the credits of its flits. The flush of north cuts the east blocker sent from north.
  task automatic drain_beside_stream_case();
    localparam int BACKLOG = 8;               // more than the flits on their way to staging
    packet blockers [$];
    packet east_blockers [$];
    packet drained [$];
    packet streamed [$];
    longint accepted_before [NUM_VCS];
    longint returned_before [NUM_VCS];
    longint accepted [NUM_VCS];
    longint returned [NUM_VCS];
    longint seen [NUM_VCS];
    bit moving [NUM_VCS];
    int top;
    int held;
    int last_vc;
    int popped_vc;
    int waited;
    top = NUM_VCS - 1;
    held = MESH_DEPTH * 3 / 4;
    clear_counter(WEST, COUNT_DROPPED);
    for (int v = 0; v < NUM_VCS; v++) begin
      accepted_before[v] = board.flits_accepted_vc[WEST][v];
      returned_before[v] = board.credits_returned[WEST][v];
    end

    // backlogs on west VC 0 behind the north blockers and on the top west VC behind the east ones
    fork
      block_output(NORTH, 0, '{SOUTH, EAST, LOCAL}, blockers);
      block_output(EAST, NUM_VCS / 2, '{NORTH, SOUTH, LOCAL}, east_blockers);
    join
    for (int k = 0; k < 12; k++) begin
      drained.push_back(board.send_packet(WEST, 0, NORTH, 8));
      streamed.push_back(board.send_packet(WEST, top, EAST, 8));
    end
    for (waited = 0; waited < 400 && (board.pop_packet[WEST][0].size() < held || board.pop_packet[WEST][top].size() < held);
         waited++) begin
      @(negedge clk_i);
    end

    // north goes down, VC 0 drains and the top VC streams
    board.own_ready_request[NORTH] = 1'b0;
    board.rx_stall[NORTH] = 1'b0;
    board.rx_stall[EAST] = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) returned[v] = board.credits_returned[WEST][v];
    seen = returned;
    moving = '{default: 1'b0};
    last_vc = -1;
    for (int t = 0; t < 400; t++) begin
      @(negedge clk_i);
      popped_vc = -1;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (board.credits_returned[WEST][v] != seen[v]) popped_vc = v;
        seen[v] = board.credits_returned[WEST][v];
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (NUM_VCS == 2 && popped_vc >= 0 && popped_vc == last_vc && v != popped_vc && moving[v]
            && board.pop_packet[WEST][v].size() >= BACKLOG) begin
          board.fail($sformatf("drain beside a stream: west VC %0d popped twice running while VC %0d held %0d flits",
                               popped_vc, v, board.pop_packet[WEST][v].size()));
        end
      end
      if (popped_vc >= 0) begin
        last_vc = popped_vc;
        moving[popped_vc] = 1'b1;
      end
      if (board.queued_flits_vc(WEST, 0) < 16) drained.push_back(board.send_packet(WEST, 0, NORTH, $urandom_range(8, 1)));
      if (board.queued_flits_vc(WEST, top) < 16) streamed.push_back(board.send_packet(WEST, top, EAST, $urandom_range(8, 1)));
      if (t == 200) begin
        foreach (returned[v]) begin
          if ((v == 0 || v == top) && board.credits_returned[WEST][v] - returned[v] < 60) begin
            board.fail($sformatf("drain beside a stream: west VC %0d moved %0d flits in 200 cycles",
                                 v, board.credits_returned[WEST][v] - returned[v]));
          end
        end
      end
    end
    settle();

    // credit balance per VC, drops and deliveries
    for (int v = 0; v < NUM_VCS; v++) begin
      accepted[v] = board.flits_accepted_vc[WEST][v] - accepted_before[v];
      returned[v] = board.credits_returned[WEST][v] - returned_before[v];
      board.note($sformatf("west VC %0d: %0d flits sent, %0d credits returned", v, accepted[v], returned[v]));
      if (returned[v] != accepted[v]) begin
        board.fail($sformatf("drain beside a stream: west VC %0d sent %0d flits and got %0d credits back", v,
                             accepted[v], returned[v]));
      end
    end
    foreach (drained[i]) begin
      if (!drained[i].drained || drained[i].observed != 0) begin
        board.fail($sformatf("drain beside a stream: packet %0d to north was not drained", drained[i].id));
      end
    end
    foreach (streamed[i]) expect_whole(streamed[i], "drain beside a stream, packet to east");
    foreach (east_blockers[i]) begin
      if (east_blockers[i].source == NORTH) expect_aborted(east_blockers[i], "drain beside a stream, east blocker from north");
      else expect_whole(east_blockers[i], "drain beside a stream, east blocker");
    end
    read_expect(counter_address(WEST, COUNT_DROPPED), drained.size(), RESP_OKAY);
    board.own_ready_request[NORTH] = 1'b1;
    wait_ready(5'b11111);
  endtask

  // The neighbour on port drives its ready low in cycles n to n+4, as when it disables and enables
  // its port, while input port is congested: its VC 0 packets wait for the blocked output, whose
  // neighbour returns no credits. Meanwhile streamer sends 2-flit packets through port on the top
  // VC without pause. port_ready_o must be low exactly in cycles n+2 to n+5, and output port up
  // from cycle n+6, so its first flit after the drop is on the pins in cycle n+8, or n+9 behind the
  // tail of a packet drained while it was down. The neighbour drops its own buffer as its ready
  // falls and restarts its counters at the full depth.
  task automatic link_drop_case(int port, int blocked, int streamer);
    localparam int FILL_CYCLES = 600;
    localparam int WATCH_CYCLES = 150;
    packet congested [$];
    packet streamed [$];
    logic [31:0] dropped [2];
    logic [1:0] response;
    bit streaming;
    bit wrong;
    longint n;
    longint first_out;
    longint first_wrong;
    longint low_until;
    longint flushed_before;
    int late_drains;
    int top;
    int lost;
    int cut;
    top = NUM_VCS - 1;
    board.rx_stall[blocked] = 1'b1;
    board.rx_flush[port] = 1'b1;
    flushed_before = board.flits_flushed[port][0];

    // input port backs up behind the blocked output
    for (int t = 0; t < FILL_CYCLES; t++) begin
      @(negedge clk_i);
      if (board.queued_flits_vc(port, 0) < 16) begin
        congested.push_back(board.send_packet(port, 0, blocked, $urandom_range(8, 4)));
      end
    end

    streaming = 1'b1;
    fork
      while (streaming) begin
        @(negedge clk_i);
        if (board.queued_flits_vc(streamer, top) < 4) streamed.push_back(board.send_packet(streamer, top, port, 2));
      end
      begin
        wait_cycles(20);
        if (board.pop_packet[port][0].size() != board.input_depth(port)) begin
          board.fail($sformatf("link drop case: %s VC 0 holds %0d flits before the drop, %0d wanted", port_name(port),
                               board.pop_packet[port][0].size(), board.input_depth(port)));
        end

        // the drop, with the pins of each cycle seen at its falling edge
        board.own_ready_request[port] = 1'b0;
        @(negedge clk_i);
        n = board.cycle;
        first_out = -1;
        first_wrong = -1;
        low_until = -1;
        for (longint k = n; k <= n + WATCH_CYCLES; k++) begin
          if (k == n + 4) board.own_ready_request[port] = 1'b1;
          if ((ready_in[port] === 3'b000) != (k <= n + 4)) begin
            board.fail($sformatf("bench: %s_ready_i is %b in cycle n+%0d", port_name(port), ready_in[port], k - n));
          end
          wrong = (ready_out[port] === 3'b000) != (k >= n + 2 && k <= n + 5) || $isunknown(ready_out[port]);
          if (wrong && first_wrong < 0) first_wrong = k;
          if (ready_out[port] !== 3'b111) low_until = k;
          if (vote(out_valid[port]) === 1'b1 && k >= n + 2 && first_out < 0) first_out = k;
          if (k == n + 40) axi_read(counter_address(streamer, COUNT_DROPPED), dropped[0], response);
          else @(negedge clk_i);
        end
        axi_read(counter_address(streamer, COUNT_DROPPED), dropped[1], response);
        streaming = 1'b0;
      end
    join

    // link state around the drop
    board.note($sformatf("%s neighbour's ready low in cycles n to n+4 (n = %0d): %s_ready_o low until cycle n+%0d, %s",
                         port_name(port), n, port_name(port), low_until - n,
                         first_out < 0 ? "no flit out" : $sformatf("first flit out in cycle n+%0d", first_out - n)));
    if (first_wrong >= 0) begin
      board.fail($sformatf("%s_ready_o is wrong from cycle n+%0d, low until cycle n+%0d, expected low in n+2 to n+5 only",
                           port_name(port), first_wrong - n, low_until - n));
    end
    if (first_out >= 0 && first_out < n + 8) begin
      board.fail($sformatf("%s output sent a flit in cycle n+%0d, while down", port_name(port), first_out - n));
    end else if (first_out < 0 || first_out > n + 9) begin
      board.fail($sformatf("%s output not up again by cycle n+9", port_name(port)));
    end

    // no head drained once output port was up again
    board.note($sformatf("%s DROPPED %0d at cycle n+40, %0d at n+%0d", port_name(streamer), dropped[0], dropped[1],
                         WATCH_CYCLES));
    if (dropped[1] != dropped[0]) begin
      board.fail($sformatf("%s input drained %0d heads for %s after output %s was up again", port_name(streamer),
                           dropped[1] - dropped[0], port_name(port), port_name(port)));
    end

    // what the drop cost
    board.rx_stall[blocked] = 1'b0;
    settle();
    board.rx_flush[port] = 1'b0;
    late_drains = 0;
    foreach (streamed[i]) begin
      if (streamed[i].drained && streamed[i].head_credit_cycle > n + 6) late_drains++;
      else if (streamed[i].head_out_cycle >= n + 9) expect_whole(streamed[i], "packet sent after the link came up");
      else if (!(streamed[i].drained || streamed[i].closed || streamed[i].head_dropped)) begin
        expect_whole(streamed[i], "packet around the drop");
      end
    end
    if (late_drains > 0) begin
      board.fail($sformatf("%0d packets from %s to %s drained after cycle n+5, output up from cycle n+6", late_drains,
                           port_name(streamer), port_name(port)));
    end
    lost = 0;
    cut = 0;
    foreach (congested[i]) begin
      if (congested[i].flush_cycle < 0) expect_whole(congested[i], "packet from the congested input after the drop");
      else if (congested[i].lost()) lost++;
      else if (congested[i].flush_keep < congested[i].length) cut++;
    end
    board.note($sformatf("%s input VC 0: flits dropped %0d, packets lost whole %0d, packets closed by an abort tail %0d",
                         port_name(port), board.flits_flushed[port][0] - flushed_before, lost, cut));
    if (cut > 1) board.fail($sformatf("%0d packets of %s VC 0 cut by one flush", cut, port_name(port)));
  endtask

  // Port enables toggled by AXI in mid-packet.
  task automatic test_enables();
    int port;
    packet pkt;
    watchdog_cycles = 9000;
    start_up(1, 1);
    board.ready_delay[NORTH] = 1;
    board.ready_delay[LOCAL] = 1;
    fork
      feed(1600, 5'b11111, 5'b11111, 8);
      begin
        for (int round = 0; round < 10; round++) begin
          wait_cycles($urandom_range(60, 10));
          port = $urandom_range(NUM_PORTS - 1, 0);
          // a neighbour that holds its credits when the port is disabled drains after it
          if (round % 4 == 3) begin
            board.rx_stall[port] = 1'b1;
            wait_cycles(20);
          end
          set_enable(board.model.enable & ~(5'b00001 << port));
          if (round % 3 == 1) set_enable(board.model.enable & ~(5'b00001 << ((port + 1) % NUM_PORTS)));
          wait_cycles(8);
          board.rx_stall[port] = 1'b0;
          wait_cycles($urandom_range(80, 8));
          set_enable(5'b11111);
          wait_ready(5'b11111);
        end

        // a port held disabled: packets routed to it drain and count
        set_enable(5'b11101);
        wait_cycles(60);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (p == EAST) continue;
          pkt = board.send_packet(p, $urandom_range(NUM_VCS - 1, 0), EAST, 3);
        end
        wait_cycles(60);
        set_enable(5'b11111);
        wait_ready(5'b11111);
      end
    join
    settle();
    reenable_case();
    drain_beside_stream_case();
    link_drop_case(EAST, LOCAL, WEST);

    // Credits that the east neighbour returns while east is disabled are
    // ignored, and every east counter starts again from the full depth.
    board.rx_stall[EAST] = 1'b1;
    for (int v = 0; v < NUM_VCS; v++) void'(board.send_packet(WEST, v, EAST, 24));
    wait_cycles(60);
    set_enable(5'b11101);
    board.rx_stall[EAST] = 1'b0;
    wait_cycles(60);
    set_enable(5'b11111);
    wait_ready(5'b11111);
    final_checks();
  endtask

  // Backpressure: an output held at zero credit in mid-packet (R1), packets to
  // several outputs queued behind a blocked one (R2), then random stalls.
  task automatic test_backpressure();
    longint start_count [NUM_PORTS];
    packet long_packet;
    packet first_packet;
    packet second_packet;
    packet queued [$];
    packet other [$];
    int total;
    watchdog_cycles = 9000;
    start_up(1, 1);

    board.rx_stall[EAST] = 1'b1;
    long_packet = board.send_packet(WEST, 0, EAST, MESH_DEPTH + 56);
    total = 0;
    for (int waited = 0; waited < 400 && total < MESH_DEPTH; waited++) begin
      @(negedge clk_i);
      total = 0;
      for (int v = 0; v < NUM_VCS; v++) total += board.occupancy[EAST][v];
    end
    if (total != MESH_DEPTH) board.fail($sformatf("east output sent %0d flits against %0d credits", total, MESH_DEPTH));
    wait_cycles(10);
    total = 0;
    for (int v = 0; v < NUM_VCS; v++) total += board.occupancy[EAST][v];
    if (total != MESH_DEPTH) board.fail($sformatf("east output sent %0d flits with no credit left", total - MESH_DEPTH));
    board.rx_stall[EAST] = 1'b0;
    settle();

    // The west input is flushed with its VC full. The flits that it held are dropped, and an abort
    // tail closes the packet at the east output.
    board.rx_stall[EAST] = 1'b1;
    long_packet = board.send_packet(WEST, NUM_VCS - 1, EAST, 3 * MESH_DEPTH);
    total = 0;
    for (int waited = 0; waited < 600 && long_packet.accepted < 2 * MESH_DEPTH; waited++) @(negedge clk_i);
    if (long_packet.accepted != 2 * MESH_DEPTH) begin
      board.fail($sformatf("west VC %0d took %0d flits against %0d credits at the west input and the east output",
                           NUM_VCS - 1, long_packet.accepted, 2 * MESH_DEPTH));
    end
    wait_cycles(10);
    board.own_ready_request[WEST] = 1'b0;
    wait_cycles(20);
    board.own_ready_request[WEST] = 1'b1;
    board.rx_stall[EAST] = 1'b0;
    settle();
    expect_aborted(long_packet, "packet cut with its VC full");
    if (long_packet.observed != MESH_DEPTH) begin
      board.fail($sformatf("packet %0d cut with its VC full: %0d flits before the abort tail, %0d sent before the flush",
                           long_packet.id, long_packet.observed, MESH_DEPTH));
    end

    // Protocol model case: east at zero credit in mid-packet with a second packet queued behind it on
    // the same west VC, then the west neighbour's ready falls. The flush drops what the VC holds:
    // the first packet, whose head left, is closed by an abort tail, and the second is lost whole.
    wait_neighbour_empty(EAST);
    board.rx_stall[EAST] = 1'b1;
    first_packet = board.send_packet(WEST, 0, EAST, MESH_DEPTH + 12);
    second_packet = board.send_packet(WEST, 0, NORTH, MESH_DEPTH);
    for (int waited = 0; waited < 600 && first_packet.accepted + second_packet.accepted < 2 * MESH_DEPTH; waited++) begin
      @(negedge clk_i);
    end
    if (first_packet.observed != MESH_DEPTH || second_packet.accepted == 0) begin
      board.fail($sformatf("queued packets: %0d flits out at zero credit, second packet %0d flits in", first_packet.observed,
                           second_packet.accepted));
    end
    board.own_ready_request[WEST] = 1'b0;
    wait_cycles(20);
    board.own_ready_request[WEST] = 1'b1;
    wait_cycles(20);
    board.rx_stall[EAST] = 1'b0;
    settle();
    expect_aborted(first_packet, "packet at zero credit when its input was flushed");
    if (first_packet.observed != MESH_DEPTH) begin
      board.fail($sformatf("packet %0d: %0d flits before the abort tail, %0d sent before the flush", first_packet.id,
                           first_packet.observed, MESH_DEPTH));
    end
    expect_lost(second_packet, "packet queued behind it");

    board.rx_stall[EAST] = 1'b1;
    void'(board.send_packet(WEST, 1, EAST, MESH_DEPTH + 10));
    for (int k = 0; k < 3; k++) begin
      queued.push_back(board.send_packet(WEST, 1, NORTH, 5 + k));
      queued.push_back(board.send_packet(WEST, 1, SOUTH, 3));
      queued.push_back(board.send_packet(WEST, 1, LOCAL, 4 + k));
      queued.push_back(board.send_packet(WEST, 1, EAST, 2));
    end
    for (int k = 0; k < 4; k++) other.push_back(board.send_packet(WEST, 0, board.random_output(WEST, 5'b10101), 6));
    wait_cycles(250);
    foreach (queued[i]) begin
      if (queued[i].observed != 0) board.fail($sformatf("packet %0d overtook a blocked packet on its VC", queued[i].id));
    end
    foreach (other[i]) begin
      if (other[i].observed != other[i].length) begin
        board.fail($sformatf("packet %0d on another VC held up by a blocked output", other[i].id));
      end
    end
    board.rx_stall[EAST] = 1'b0;
    settle();

    // four inputs against one output: none starves
    for (int p = 0; p < NUM_PORTS; p++) start_count[p] = board.flits_from[EAST][p];
    fork
      feed(600, 5'b11101, 5'b00010, 8);
    join
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != EAST && board.flits_from[EAST][p] - start_count[p] < 60) begin
        board.fail($sformatf("%s input got %0d of the east output's flits in 600 cycles", port_name(p),
                             board.flits_from[EAST][p] - start_count[p]));
      end
    end
    settle();

    fork
      feed(1500, 5'b11111, 5'b11111, 10);
      begin
        for (int round = 0; round < 30; round++) begin
          for (int p = 0; p < NUM_PORTS; p++) board.rx_rate[p] = $urandom_range(100, 10);
          board.rx_stall[$urandom_range(NUM_PORTS - 1, 0)] = 1'b1;
          wait_cycles($urandom_range(70, 20));
          for (int p = 0; p < NUM_PORTS; p++) board.rx_stall[p] = 1'b0;
        end
      end
    join
    for (int p = 0; p < NUM_PORTS; p++) board.rx_rate[p] = 100;
    final_checks();
  endtask

  // Registers, responses and counters over AXI.
  task automatic test_registers();
    logic [31:0] first;
    logic [1:0] response;
    logic [1:0] second;
    logic [11:0] unmapped [$];
    packet pkt;
    watchdog_cycles = 9000;
    power_on_reset();

    // reset values
    read_expect(ADDR_TILE, 32'h0, RESP_OKAY);
    read_expect(ADDR_PORT_ENABLE, 32'h0, RESP_OKAY);
    read_expect(ADDR_PORT_STATUS, 32'h1f00, RESP_OKAY);
    for (int p = 0; p < NUM_PORTS; p++) for (int k = 0; k < 3; k++) read_expect(counter_address(p, k), 32'h0, RESP_OKAY);

    // TILE: fields, unused bits, strobes, channel order, ignored address bits
    write_expect(ADDR_TILE, 32'hffff_ff5a, 4'hf, RESP_OKAY);
    read_expect(ADDR_TILE, 32'h5a, RESP_OKAY);
    write_expect(ADDR_TILE, 32'h0000_0033, 4'he, RESP_OKAY, 1);
    read_expect(ADDR_TILE, 32'h5a, RESP_OKAY);
    write_expect(ADDR_TILE, 32'h0000_0021, 4'h1, RESP_OKAY, 2);
    read_expect(ADDR_TILE | 12'h3, 32'h21, RESP_OKAY);
    write_expect(ADDR_TILE | 12'h2, 32'h0000_0011, 4'hf, RESP_OKAY);
    read_expect(ADDR_TILE, 32'h11, RESP_OKAY);
    board.tile_written(1, 1);

    // PORT_ENABLE and PORT_STATUS
    write_expect(ADDR_PORT_ENABLE, 32'hffff_ffe5, 4'hf, RESP_OKAY, 1);
    read_expect(ADDR_PORT_ENABLE, 32'h05, RESP_OKAY);
    board.model.enable = 5'b00101;
    wait_ready(5'b00101);
    wait_cycles(8);
    read_expect(ADDR_PORT_STATUS, 32'h1f05, RESP_OKAY);
    write_expect(ADDR_PORT_ENABLE | 12'h1, 32'h1a, 4'h0, RESP_OKAY, 2);
    read_expect(ADDR_PORT_ENABLE, 32'h05, RESP_OKAY);
    write_expect(ADDR_PORT_STATUS, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    read_expect(ADDR_PORT_ENABLE, 32'h05, RESP_OKAY);
    read_expect(ADDR_TILE, 32'h11, RESP_OKAY);
    set_enable(5'b11111);
    wait_ready(5'b11111);

    // ready_o follows the falling edge of the neighbour's ready, so it is up
    // again while that ready stays low
    for (int p = 0; p < NUM_PORTS; p++) begin
      board.own_ready_request[p] = 1'b0;
      wait_cycles(10);
      if (!board.dut_ready[p]) board.fail($sformatf("%s_ready_o still low 10 cycles after its ready input fell", port_name(p)));
      read_expect(ADDR_PORT_STATUS, {19'h0, 5'h1f & ~(5'h01 << p), 8'h1f}, RESP_OKAY);
      board.own_ready_request[p] = 1'b1;
      wait_ready(5'b11111);
      wait_cycles(10);
      read_expect(ADDR_PORT_STATUS, 32'h1f1f, RESP_OKAY);
    end

    // addresses outside the map
    unmapped = '{12'h00c, 12'h010, 12'h0fc, 12'h10c, 12'h11c, 12'h14c, 12'h150, 12'h200, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, RESP_SLVERR);
      write_expect(unmapped[i], 32'hffff_ffff, 4'hf, RESP_SLVERR, i % 3);
    end
    read_expect(ADDR_TILE, 32'h11, RESP_OKAY);
    read_expect(ADDR_PORT_ENABLE, 32'h1f, RESP_OKAY);

    // counters count, hold and clear one at a time
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 2 + p; k++) begin
        pkt = board.send_packet(p, k % NUM_VCS, board.random_output(p, 5'b11111), 3);
        board.inject(pkt, 1, ERROR_SINGLE);
        board.inject(pkt, 2, (k % 2) ? ERROR_DOUBLE : ERROR_SINGLE);
        pkt = board.send_packet(p, (k + 1) % NUM_VCS, board.random_output(p, 5'b11111), 2);
        if (k % 2) board.inject(pkt, 0, ERROR_DOUBLE);
      end
    end
    settle();
    check_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        clear_counter(p, k, (p + k) % 2 ? 4'h0 : 4'hf, (p + k) % 3);
        check_counters();
      end
    end

    // a clear that meets a stream of counted words
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          pkt = board.send_packet(WEST, i % NUM_VCS, EAST, 4);
          for (int j = 0; j < 4; j++) board.inject(pkt, j, ERROR_SINGLE);
        end
      end
      begin
        wait_cycles(60);
        clear_counter(WEST, COUNT_CORRECTED);
      end
    join
    settle();
    check_counters();

    // a read and a write of TILE meeting: the read gives the old or the new value
    fork
      axi_write(ADDR_TILE, 32'h22, 4'hf, response);
      axi_read(ADDR_TILE, first, second);
    join
    if (response !== RESP_OKAY || second !== RESP_OKAY || (first !== 32'h11 && first !== 32'h22)) begin
      board.fail($sformatf("meeting read and write of TILE: read %h (%b), write %b", first, second, response));
    end
    read_expect(ADDR_TILE, 32'h22, RESP_OKAY);
    fork
      axi_write(ADDR_PORT_ENABLE, 32'h1f, 4'hf, response, 2);
      axi_read(ADDR_PORT_ENABLE, first, second);
    join
    if (first !== 32'h1f) board.fail($sformatf("PORT_ENABLE read %h while rewritten with its own value", first));
    set_tile(1, 1);

    final_checks();
  endtask

  // Every corrected counter driven past 65535 words, then cleared.
  task automatic test_saturate();
    packet pkt;
    watchdog_cycles = 75000;
    start_up(1, 1);
    for (int n = 0; n < 66000 / 16; n++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        while (board.queued_flits(p) >= 64) @(negedge clk_i);
        pkt = board.send_packet(p, n % NUM_VCS, board.permutation(p), 16);
        for (int j = 0; j < 16; j++) board.inject(pkt, j, ERROR_SINGLE);
      end
    end
    settle();
    check_counters();
    for (int p = 0; p < NUM_PORTS; p++) read_expect(counter_address(p, COUNT_CORRECTED), 32'hffff, RESP_OKAY);
    clear_counters();
    check_counters();
    final_checks();
  endtask

  // Local port: self-addressed packets (R4), single-VC rate (R3) and core
  // reset under sustained traffic (R6).
  task automatic test_local();
    real stated;
    packet self_packet;
    packet pkt;
    longint count;
    real rate;
    int lanes;
    int lane_outputs [3];
    lane_outputs = '{WEST, NORTH, EAST};
    watchdog_cycles = 9000;
    start_up(1, 1);

    self_packet = board.send_packet(LOCAL, 0, LOCAL, 3);
    void'(board.send_packet(LOCAL, 0, LOCAL, 1));
    void'(board.send_packet(LOCAL, 0, EAST, 4));
    void'(board.send_packet(LOCAL, 1, NORTH, 2));
    void'(board.send_packet(LOCAL, NUM_VCS - 1, LOCAL, 5));
    void'(board.send_packet(LOCAL, NUM_VCS - 1, WEST, 2));
    settle();

    // one local VC alone carries its credits once per 5-cycle credit loop
    // (0.8 flit per cycle at four VCs)
    stated = (LOCAL_IN_DEPTH >= LOCAL_LOOP) ? 1.0 : real'(LOCAL_IN_DEPTH) / real'(LOCAL_LOOP);
    for (int k = 0; k < 12; k++) void'(board.send_packet(LOCAL, 0, WEST, 30));
    wait_cycles(60);
    count = board.flits_accepted[LOCAL];
    wait_cycles(200);
    rate = real'(board.flits_accepted[LOCAL] - count) / 200.0;
    board.note($sformatf("local input, one VC: %0.3f flits per cycle", rate));
    if (rate < stated - 0.02 || rate > stated + 0.02) begin
      board.fail($sformatf("one local VC carried %0.3f flits per cycle, %0.3f stated", rate, stated));
    end
    settle();

    // two VCs reach one flit per cycle, or three at 6 VCs, whose local VCs hold fewer flits than the loop
    lanes = (LOCAL_LOOP + LOCAL_IN_DEPTH - 1) / LOCAL_IN_DEPTH;
    if (lanes < 2) lanes = 2;
    for (int k = 0; k < 8; k++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        void'(board.send_packet(LOCAL, lane * (NUM_VCS - 1) / (lanes - 1), lane_outputs[lane], 30));
      end
    end
    wait_cycles(60);
    count = board.flits_accepted[LOCAL];
    wait_cycles(200);
    rate = real'(board.flits_accepted[LOCAL] - count) / 200.0;
    board.note($sformatf("local input, %0d VCs: %0.3f flits per cycle", lanes, rate));
    if (rate < 0.99) board.fail($sformatf("%0d local VCs carried %0.3f flits per cycle, 1 stated", lanes, rate));
    settle();

    // one packet stream into the local output
    for (int k = 0; k < 12; k++) void'(board.send_packet(SOUTH, 0, LOCAL, 24));
    wait_cycles(60);
    count = board.flits_out[LOCAL];
    wait_cycles(200);
    rate = real'(board.flits_out[LOCAL] - count) / 200.0;
    board.note($sformatf("local output, one input VC: %0.3f flits per cycle", rate));
    if (rate < 0.99) board.fail($sformatf("local output carried %0.3f flits per cycle from one VC", rate));
    settle();

    // core reset pulsed during sustained traffic
    fork
      feed_permutation(900, 2, 8);
      begin
        wait_cycles(300);
        core_reset_midtraffic(3, 1'b1);
        wait_ready(5'b11111);
        wait_cycles(250);
        core_reset_midtraffic(2, 1'b1);
        wait_ready(5'b11111);
      end
    join
    settle();
    link_drop_case(LOCAL, NORTH, WEST);
    final_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "errors": test_errors();
      "upsets": test_upsets();
      "enables": test_enables();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "local": test_local();
      "saturate": test_saturate();
      default: board.fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // The model against the worked example in the Mesh router tile specification,
  // section Flits and the SEC-DED code.
  function automatic void check_model();
    logic [63:0] word;
    word = encode(56'h48_4000_0000_0123);
    if (word !== 64'hB348_4000_0000_0123) board.fail($sformatf("model encodes the example as %h", word));
    word[50] = ~word[50];
    if (syndrome(word) !== 8'hC1 || error_position(word) != 50) board.fail("model misses the example's single error");
    if (abort_flit() !== 64'h2FBF_FFFF_FFFF_FFFF) board.fail($sformatf("model's abort tail is %h", abort_flit()));
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_model();
    run_test();
    finish_run();
  end

endmodule
