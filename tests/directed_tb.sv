`timescale 1ns/1ps

module directed_tb;

  localparam int NUM_PORTS = 5;
  localparam int NUM_VCS = 2;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int LOCAL = 4;
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int DROPPED = 2;
  localparam int COUNT_MAX = 65535;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 64;                  // configuration cycles
  localparam logic [63:0] ABORT_WORD = 64'h2FBF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  // The configuration clock toggles on core rising edges, as on the bench.
  real  period_ns = 12.8;
  logic clk_i = 1'b0;
  logic clk_cfg_i = 1'b0;
  logic rst_ni = 1'b1;
  logic rst_cfg_ni = 1'b1;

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

  // PINS
  logic [2:0]  scan_en_i = '0;
  logic [2:0]  test_mode_i = '0;
  logic [15:0] scan_in_i = '0;
  logic [15:0] scan_out_o;

  logic [63:0] in_flit [NUM_PORTS];
  logic [2:0]  in_valid [NUM_PORTS];
  logic [2:0]  in_vc [NUM_PORTS];
  logic [2:0]  in_credit [NUM_PORTS];
  logic [2:0]  in_credit_vc [NUM_PORTS];
  logic [63:0] out_flit [NUM_PORTS];
  logic [2:0]  out_valid [NUM_PORTS];
  logic [2:0]  out_vc [NUM_PORTS];
  logic [2:0]  out_credit [NUM_PORTS];
  logic [2:0]  out_credit_vc [NUM_PORTS];
  logic [2:0]  ready_out [NUM_PORTS];
  logic [2:0]  ready_in [NUM_PORTS];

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

  // Every neighbour accepts flits throughout.
  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_flit[p] = '0;
      in_valid[p] = '0;
      in_vc[p] = '0;
      out_credit[p] = '0;
      out_credit_vc[p] = '0;
      ready_in[p] = 3'b111;
    end
  end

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
  string  case_file = "";
  string  case_name = "";
  int     error_count = 0;
  longint cycle = 0;
  longint cycle_limit = 20000;
  bit     judging = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("DIRECTED ERROR cycle %0d: %s", cycle, message);
  endfunction

  // SEC-DED CODE
  // Data bit i has the i-th 8-bit value of weight 3 in ascending order as its column, check bit j
  // the column 1 << j.
  logic [7:0] columns [56];

  function automatic int weight(logic [7:0] value);
    int count = 0;
    for (int j = 0; j < 8; j++) count += value[j];
    return count;
  endfunction

  initial begin
    automatic int count = 0;
    for (int value = 0; value < 256; value++) begin
      if (weight(8'(value)) == 3) begin
        columns[count] = 8'(value);
        count++;
      end
    end
  end

  function automatic logic [7:0] check_of(logic [55:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 56; i++) if (data[i]) check ^= columns[i];
    return check;
  endfunction

  function automatic logic [63:0] encode(logic [55:0] data);
    return {check_of(data), data};
  endfunction

  function automatic logic [7:0] syndrome_of(logic [63:0] word);
    return check_of(word[55:0]) ^ word[63:56];
  endfunction

  function automatic bit correctable(logic [63:0] word);
    int w = weight(syndrome_of(word));
    return w == 1 || w == 3;
  endfunction

  function automatic bit uncorrectable(logic [63:0] word);
    return syndrome_of(word) != '0 && !correctable(word);
  endfunction

  // The action of the syndrome table: flip the check bit or the data bit whose column it is.
  function automatic logic [63:0] corrected(logic [63:0] word);
    logic [7:0] syndrome = syndrome_of(word);
    if (weight(syndrome) == 1) begin
      for (int j = 0; j < 8; j++) if (syndrome == 8'(1 << j)) word[56 + j] = ~word[56 + j];
    end else if (weight(syndrome) == 3) begin
      for (int i = 0; i < 56; i++) if (syndrome == columns[i]) word[i] = ~word[i];
    end
    return word;
  endfunction

  // MODEL OF THE TILE
  // What each input does with a word follows the specification: the decision to forward or drop is
  // taken at the head from its corrected header, and an uncorrectable word inside an open packet
  // ends it with the abort tail. Each output is fed by one input alone in these cases, and at two VCs
  // a packet leaves on the output VC of its input VC's number, so words are expected in order per
  // output and VC.
  int          tile_x = 0;
  int          tile_y = 0;
  bit          packet_open [NUM_PORTS][NUM_VCS];
  int          packet_output [NUM_PORTS][NUM_VCS];
  logic [63:0] expected [NUM_PORTS][NUM_VCS][$];
  int          count_model [NUM_PORTS][3];
  int          count_read [NUM_PORTS][3];
  int          head_weights [9];
  int          body_weights [9];

  function automatic void count(int port, int kind);
    if (count_model[port][kind] < COUNT_MAX) count_model[port][kind]++;
  endfunction

  function automatic int route(logic [63:0] word);
    int dest_x = word[53:50];
    int dest_y = word[49:46];
    if (dest_x > tile_x) return EAST;
    if (dest_x < tile_x) return WEST;
    if (dest_y > tile_y) return NORTH;
    if (dest_y < tile_y) return SOUTH;
    return LOCAL;
  endfunction

  function automatic void accept(int port, int vc, logic [63:0] word, bit head_role);
    logic [63:0] fixed = corrected(word);
    int out;
    if (head_role) head_weights[weight(syndrome_of(word))]++;
    else body_weights[weight(syndrome_of(word))]++;
    if (!packet_open[port][vc]) begin
      if (uncorrectable(word) || fixed[55:54] == 2'b00 || fixed[55:54] == 2'b10) begin
        count(port, DROPPED);
        return;
      end
      out = route(fixed);
      if (out == port && port != LOCAL) fail($sformatf("a U-turn is outside the directed cases (input %0d)", port));
      expected[out][vc].push_back(fixed);
      if (correctable(word)) count(port, CORRECTED);
      packet_open[port][vc] = fixed[55:54] == 2'b01;
      packet_output[port][vc] = out;
      return;
    end
    out = packet_output[port][vc];
    if (uncorrectable(word)) begin
      expected[out][vc].push_back(ABORT_WORD);
      count(port, UNCORRECTABLE);
      packet_open[port][vc] = 1'b0;
      return;
    end
    expected[out][vc].push_back(fixed);
    if (correctable(word)) count(port, CORRECTED);
    if (fixed[55]) packet_open[port][vc] = 1'b0;
  endfunction

  // SENDERS
  // Each input has a queue of words with their VC, and generators that refill it when it runs dry.
  typedef struct {
    logic [63:0] word;
    int          vc;
  } item_t;

  item_t  queue_of [NUM_PORTS][$];
  int     credits [NUM_PORTS][NUM_VCS];
  bit     offered [NUM_PORTS];
  int     pairs_left [NUM_PORTS];
  int     pair_output [NUM_PORTS];
  int     strays_left [NUM_PORTS];
  int     generated [NUM_PORTS];
  longint sent [NUM_PORTS];
  longint received [NUM_PORTS];
  longint payload = 0;

  function automatic int depth(int port);
    return port == LOCAL ? 8 : 128;
  endfunction

  function automatic logic [55:0] head_data(int output_port, bit last);
    int dest_x = tile_x;
    int dest_y = tile_y;
    case (output_port)
      EAST: dest_x++;
      WEST: dest_x--;
      NORTH: dest_y++;
      SOUTH: dest_y--;
      default: ;
    endcase
    payload++;
    return {last ? 2'b11 : 2'b01, 4'(dest_x), 4'(dest_y), 46'(payload)};
  endfunction

  function automatic logic [55:0] body_data(bit last);
    payload++;
    return {last ? 2'b10 : 2'b00, 54'(payload)};
  endfunction

  function automatic void push(int port, int vc, logic [63:0] word, bit head_role);
    item_t item;
    item.word = word;
    item.vc = vc;
    queue_of[port].push_back(item);
    accept(port, vc, word, head_role);
  endfunction

  // A pair is a head with one error at a rotating bit and a body with two, so every pair counts
  // once as corrected and once as uncorrectable, and the abort tail leaves behind the head.
  function automatic void next_pair(int port);
    int index = generated[port];
    int vc = index % NUM_VCS;
    int single = index % 64;
    int first = (index * 5) % 64;
    int second = (first + 1 + index % 61) % 64;
    logic [63:0] word;
    word = encode(head_data(pair_output[port], 1'b0));
    word[single] = ~word[single];
    push(port, vc, word, 1'b1);
    word = encode(body_data(1'b0));
    word[first] = ~word[first];
    word[second] = ~word[second];
    push(port, vc, word, 1'b0);
    generated[port]++;
    pairs_left[port]--;
  endfunction

  function automatic void next_stray(int port);
    push(port, generated[port] % NUM_VCS, encode(body_data(1'b0)), 1'b0);
    generated[port]++;
    strays_left[port]--;
  endfunction

  function automatic bit vote(logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  always @(posedge clk_i) begin
    if (judging) begin
      cycle++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        // Credits back from the tile
        if (vote(in_credit[p])) begin
          automatic int vc = vote(in_credit_vc[p]);
          credits[p][vc]++;
          if (credits[p][vc] > depth(p)) fail($sformatf("input %0d VC %0d got a credit beyond its depth", p, vc));
        end
        if (offered[p] && !vote(ready_out[p])) fail($sformatf("input %0d dropped its ready under an offered flit", p));

        // Next word of the input
        if (queue_of[p].size() == 0 && pairs_left[p] > 0) next_pair(p);
        if (queue_of[p].size() == 0 && strays_left[p] > 0) next_stray(p);
        offered[p] = 1'b0;
        if (queue_of[p].size() > 0 && vote(ready_out[p]) && credits[p][queue_of[p][0].vc] > 0) begin
          automatic item_t item = queue_of[p].pop_front();
          credits[p][item.vc]--;
          in_flit[p] <= item.word;
          in_vc[p] <= {3{item.vc[0]}};
          in_valid[p] <= 3'b111;
          offered[p] = 1'b1;
          sent[p]++;
        end else begin
          in_valid[p] <= 3'b000;
        end

        // Output words against the model, each credited back at once
        if (vote(out_valid[p])) begin
          automatic int vc = vote(out_vc[p]);
          received[p]++;
          if (expected[p][vc].size() == 0) begin
            fail($sformatf("output %0d VC %0d sent %h, no word expected", p, vc, out_flit[p]));
          end else begin
            automatic logic [63:0] want = expected[p][vc].pop_front();
            if (out_flit[p] !== want) fail($sformatf("output %0d VC %0d sent %h, expected %h", p, vc, out_flit[p], want));
          end
          out_credit[p] <= 3'b111;
          out_credit_vc[p] <= {3{vc[0]}};
        end else begin
          out_credit[p] <= 3'b000;
        end

        // Copies of every triplicated output agree
        if (out_valid[p] !== {3{out_valid[p][0]}} || out_vc[p] !== {3{out_vc[p][0]}} || in_credit[p] !== {3{in_credit[p][0]}} ||
            in_credit_vc[p] !== {3{in_credit_vc[p][0]}} || ready_out[p] !== {3{ready_out[p][0]}}) begin
          fail($sformatf("port %0d copies disagree: valid %b vc %b credit %b credit vc %b ready %b", p, out_valid[p], out_vc[p],
                         in_credit[p], in_credit_vc[p], ready_out[p]));
        end
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
        finish_case();
      end
      if (error_count > MAX_ERRORS) finish_case();
    end
  end

  function automatic bit quiet();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (queue_of[p].size() > 0 || pairs_left[p] > 0 || strays_left[p] > 0 || offered[p]) return 1'b0;
      for (int v = 0; v < NUM_VCS; v++) if (expected[p][v].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // AXI4-LITE MASTER
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    @(posedge clk_cfg_i);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    forever begin
      @(posedge clk_cfg_i);
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (address_done && data_done && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        axi_bready <= 1'b0;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h unanswered", address));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        response = 2'bxx;
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    int waited = 0;
    @(posedge clk_cfg_i);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    forever begin
      @(posedge clk_cfg_i);
      if (axi_arvalid && axi_arready === 1'b1) begin
        address_done = 1'b1;
        axi_arvalid <= 1'b0;
      end
      if (address_done && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        axi_rready <= 1'b0;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h unanswered", address));
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) fail($sformatf("AXI write to %h answered %b", address, response));
  endtask

  function automatic logic [11:0] counter_address(int port, int kind);
    return 12'h100 + 12'(16 * port + 4 * kind);
  endfunction

  task automatic read_counter(int port, int kind, output int value);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(counter_address(port, kind), data, response);
    if (response !== 2'b00) fail($sformatf("AXI read of %h answered %b", counter_address(port, kind), response));
    value = data;
    if (^data === 1'bx || data > COUNT_MAX) begin
      fail($sformatf("counter %0d of input %0d read %h", kind, port, data));
      value = -1;
    end
  endtask

  // CASE FILE
  // Spaces, tabs and line ends separate words, compared by code.
  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (line[i] <= 8'd32) begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word != "") words.push_back(word);
  endfunction

  function automatic int port_index(string name);
    case (name)
      "north": return NORTH;
      "east": return EAST;
      "south": return SOUTH;
      "west": return WEST;
      "local": return LOCAL;
      default: $fatal(1, "directed case %s: no port named '%s'", case_name, name);
    endcase
    return -1;
  endfunction

  function automatic int kind_index(string name);
    case (name)
      "corrected": return CORRECTED;
      "uncorrectable": return UNCORRECTABLE;
      "dropped": return DROPPED;
      default: $fatal(1, "directed case %s: no counter named '%s'", case_name, name);
    endcase
    return -1;
  endfunction

  function automatic int number(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x") return text.substr(2, text.len() - 1).atohex();
    if (text.len() == 0 || text.atoi() == 0 && text != "0") $fatal(1, "directed case %s: '%s' is not a number", case_name, text);
    return text.atoi();
  endfunction

  // COMMANDS
  task automatic reset_tile();
    #1;
    rst_ni = 1'b0;
    rst_cfg_ni = 1'b0;
    repeat (10) @(negedge clk_i);
    rst_ni = 1'b1;
    rst_cfg_ni = 1'b1;
    repeat (8) @(negedge clk_i);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) credits[p][v] = depth(p);
      for (int k = 0; k < 3; k++) begin
        count_model[p][k] = 0;
        count_read[p][k] = 0;
      end
    end
    judging = 1'b1;
  endtask

  task automatic command_enable(string words [$]);
    logic [4:0] ports = '0;
    int waited = 0;
    for (int i = 1; i < words.size(); i++) ports[port_index(words[i])] = 1'b1;
    write_okay(12'h004, {27'd0, ports});
    forever begin
      bit up = 1'b1;
      @(negedge clk_i);
      for (int p = 0; p < NUM_PORTS; p++) if (ports[p] && !vote(ready_out[p])) up = 1'b0;
      if (up) break;
      if (++waited > 200) begin
        fail($sformatf("ready of ports %b not up after 200 cycles", ports));
        break;
      end
    end
  endtask

  // send SOURCE VC OUTPUT LENGTH [WORD:BIT+BIT...]...
  task automatic command_send(string words [$]);
    int source = port_index(words[1]);
    int vc = number(words[2]);
    int out = port_index(words[3]);
    int length = number(words[4]);
    logic [63:0] flips [$];
    for (int k = 0; k < length; k++) flips.push_back('0);
    for (int i = 5; i < words.size(); i++) begin
      int at = -1;
      int index;
      string rest;
      for (int c = 0; c < words[i].len(); c++) if (words[i][c] == ":") at = c;
      if (at < 1) $fatal(1, "directed case %s: '%s' is not WORD:BIT+BIT", case_name, words[i]);
      index = number(words[i].substr(0, at - 1));
      rest = words[i].substr(at + 1, words[i].len() - 1);
      if (index >= length) $fatal(1, "directed case %s: word %0d of a %0d-word packet", case_name, index, length);
      while (rest.len() > 0) begin
        int plus = rest.len();
        int position;
        for (int c = rest.len() - 1; c >= 0; c--) if (rest[c] == "+") plus = c;
        position = number(rest.substr(0, plus - 1));
        if (position > 63) $fatal(1, "directed case %s: bit %0d", case_name, position);
        flips[index][position] = ~flips[index][position];
        rest = plus < rest.len() ? rest.substr(plus + 1, rest.len() - 1) : "";
      end
    end
    for (int k = 0; k < length; k++) begin
      logic [63:0] word;
      if (k == 0) word = encode(head_data(out, length == 1));
      else word = encode(body_data(k == length - 1));
      push(source, vc, word ^ flips[k], k == 0);
    end
  endtask

  // pairs COUNT SOURCE:OUTPUT...
  task automatic command_pairs(string words [$]);
    int pairs = number(words[1]);
    for (int i = 2; i < words.size(); i++) begin
      int at = -1;
      int source;
      for (int c = 0; c < words[i].len(); c++) if (words[i][c] == ":") at = c;
      if (at < 1) $fatal(1, "directed case %s: '%s' is not SOURCE:OUTPUT", case_name, words[i]);
      source = port_index(words[i].substr(0, at - 1));
      pair_output[source] = port_index(words[i].substr(at + 1, words[i].len() - 1));
      pairs_left[source] += pairs;
    end
  endtask

  // strays COUNT SOURCE...
  task automatic command_strays(string words [$]);
    for (int i = 2; i < words.size(); i++) strays_left[port_index(words[i])] += number(words[1]);
  endtask

  function automatic bit busy();
    for (int p = 0; p < NUM_PORTS; p++) if (queue_of[p].size() > 0 || pairs_left[p] > 0 || strays_left[p] > 0) return 1'b1;
    return 1'b0;
  endfunction

  // Waits for 30 cycles in which nothing is left to send or to arrive.
  task automatic command_settle();
    int idle = 0;
    int calm = 0;
    while (calm < 30) begin
      @(negedge clk_i);
      calm = quiet() ? calm + 1 : 0;
      idle = busy() ? 0 : idle + 1;
      if (idle > 2000) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            if (expected[p][v].size() > 0) begin
              fail($sformatf("output %0d VC %0d still expects %0d words 2000 cycles after the inputs stopped, the first %h",
                             p, v, expected[p][v].size(), expected[p][v][0]));
            end
          end
        end
        return;
      end
    end
  endtask

  // counter PORT|all KIND|all VALUE|model
  task automatic command_counter(string words [$]);
    string kinds [3] = '{"corrected", "uncorrectable", "dropped"};
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (words[1] != "all" && port_index(words[1]) != p) continue;
      for (int k = 0; k < 3; k++) begin
        int value;
        int want;
        if (words[2] != "all" && kind_index(words[2]) != k) continue;
        want = words[3] == "model" ? count_model[p][k] : number(words[3]);
        read_counter(p, k, value);
        count_read[p][k] = value;
        if (value != want) fail($sformatf("%s of input %0d read %0d, expected %0d", kinds[k], p, value, want));
        if (want != count_model[p][k]) begin
          fail($sformatf("%s of input %0d: the case expects %0d, the model counts %0d", kinds[k], p, want, count_model[p][k]));
        end
      end
    end
  endtask

  // While the inputs send, every counter is read in turn. A read may not fall below the one before
  // it, exceed the count that the model has sent for, or exceed 0xffff.
  task automatic command_watch();
    int reads = 0;
    while (busy()) begin
      for (int p = 0; p < NUM_PORTS && busy(); p++) begin
        for (int k = 0; k < 3; k++) begin
          int value;
          read_counter(p, k, value);
          reads++;
          if (value < count_read[p][k]) fail($sformatf("counter %0d of input %0d fell from %0d to %0d", k, p, count_read[p][k], value));
          if (value > count_model[p][k]) fail($sformatf("counter %0d of input %0d read %0d, more than the %0d sent", k, p, value,
                                                        count_model[p][k]));
          count_read[p][k] = value;
        end
      end
    end
    $display("DIRECTED NOTE %0d counter reads while the inputs sent", reads);
  endtask

  // clear PORT KIND
  task automatic command_clear(string words [$]);
    int p = port_index(words[1]);
    int k = kind_index(words[2]);
    write_okay(counter_address(p, k), 32'd0);
    repeat (4) @(negedge clk_i);
    count_model[p][k] = 0;
    count_read[p][k] = 0;
  endtask

  // UPSETS
  // The flip itself is made by the harness that holds the design, which knows the flop's name in
  // each copy. It answers by raising upsets_applied, and a request that nobody answers fails.
  string upset_target = "";
  event  upset_now;
  int    upsets_applied = 0;

  // upset INSTANCE REPLICA BIT after OUTPUT WORDS
  task automatic command_upset(string words [$]);
    int out = port_index(words[5]);
    longint start = received[out];
    int applied = upsets_applied;
    if (words.size() != 7 || words[4] != "after") $fatal(1, "directed case %s: upset INSTANCE REPLICA BIT after OUTPUT WORDS", case_name);
    while (received[out] < start + number(words[6])) @(posedge clk_i);
    #1;
    upset_target = {words[1], " ", words[2], " ", words[3]};
    -> upset_now;
    @(negedge clk_i);
    if (upsets_applied == applied) fail($sformatf("upset of %s was not applied", upset_target));
    else $display("DIRECTED NOTE cycle %0d: flipped bit %s of replica %s of %s", cycle, words[3], words[2], words[1]);
  endtask

  // Word counts of each command, the command included.
  function automatic bit arity_known(string words [$]);
    int count = words.size();
    case (words[0])
      "watch", "settle": return count == 1;
      "limit", "wait": return count == 2;
      "tile", "clear": return count == 3;
      "enable": return count >= 2;
      "pairs", "strays": return count >= 3;
      "send": return count >= 5;
      "counter": return count == 4;
      "upset": return count == 7;
      default: return 1'b1;
    endcase
  endfunction

  task automatic run_case();
    int    handle;
    string line;
    string words [$];
    int    line_number = 0;
    handle = $fopen(case_file, "r");
    if (handle == 0) $fatal(1, "directed case file '%s' not found", case_file);
    reset_tile();
    while ($fgets(line, handle) > 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;
      if (!arity_known(words)) begin
        $fatal(1, "directed case %s line %0d: '%s' takes other words", case_name, line_number, words[0]);
      end
      case (words[0])
        "limit": cycle_limit = number(words[1]);
        "tile": begin
          tile_x = number(words[1]);
          tile_y = number(words[2]);
          write_okay(12'h000, {24'd0, 4'(tile_y), 4'(tile_x)});
        end
        "enable": command_enable(words);
        "send": command_send(words);
        "pairs": command_pairs(words);
        "strays": command_strays(words);
        "settle": command_settle();
        "watch": command_watch();
        "counter": command_counter(words);
        "clear": command_clear(words);
        "upset": command_upset(words);
        "wait": repeat (number(words[1])) @(negedge clk_i);
        default: $fatal(1, "directed case %s line %0d: unknown command '%s'", case_name, line_number, words[0]);
      endcase
    end
    $fclose(handle);
    command_settle();
  endtask

  task automatic finish_case();
    string weights = "";
    longint total_sent = 0;
    longint total_received = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      total_sent += sent[p];
      total_received += received[p];
    end
    for (int w = 1; w < 9; w++) if (head_weights[w] + body_weights[w] > 0) weights = {weights, $sformatf(" %0d", w)};
    $display("directed case %s: %0d words in, %0d out, syndrome weights%s, %0d errors in %0d cycles", case_name, total_sent,
             total_received, weights == "" ? " none" : weights, error_count, cycle);
    if (error_count == 0) $display("DIRECTED PASS");
    else $display("DIRECTED FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) $fatal(1, "no +case=FILE given");
    case_name = case_file;
    for (int i = 0; i < case_file.len(); i++) if (case_file[i] == "/") case_name = case_file.substr(i + 1, case_file.len() - 1);
    if (ABORT_WORD !== encode({2'b10, {54{1'b1}}})) $fatal(1, "the abort tail does not encode as the specification gives it");
    run_case();
    finish_case();
  end

endmodule
