`timescale 1ns/1ps

package router_model;

  // PORTS AND SIZES
  localparam int NUM_PORTS = 5;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int LOCAL = 4;
  localparam int COUNTER_MAX = 65535;

  function automatic string port_name(int port);
    case (port)
      NORTH: return "north";
      EAST: return "east";
      SOUTH: return "south";
      WEST: return "west";
      LOCAL: return "local";
      default: return "none";
    endcase
  endfunction

  // FLIT FIELDS
  localparam logic [1:0] TYPE_BODY = 2'b00;
  localparam logic [1:0] TYPE_HEAD = 2'b01;
  localparam logic [1:0] TYPE_TAIL = 2'b10;
  localparam logic [1:0] TYPE_HEAD_TAIL = 2'b11;

  // Every flit of the bench carries its packet number and position, so a flit
  // can be matched on its own even after its packet was cut.
  localparam int DEST_X_LSB = 50;
  localparam int ID_LSB = 30;
  localparam int ID_WIDTH = 16;
  localparam int INDEX_LSB = 18;
  localparam int INDEX_WIDTH = 12;

  // SEC-DED CODE
  typedef logic [55:0][7:0] columns_t;

  function automatic columns_t make_columns();
    columns_t columns;
    int count;
    count = 0;
    columns = '0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3 && count < 56) begin
        columns[count] = value[7:0];
        count++;
      end
    end
    return columns;
  endfunction

  localparam columns_t COLUMNS = make_columns();

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 56; i++) begin
      if (data[i]) check ^= COLUMNS[i];
    end
    return check;
  endfunction

  function automatic logic [63:0] encode(logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic [7:0] syndrome(logic [63:0] code);
    return check_bits(code[55:0]) ^ code[63:56];
  endfunction

  // Bit in error for a single error, -1 otherwise.
  function automatic int error_position(logic [63:0] code);
    logic [7:0] value;
    value = syndrome(code);
    if (value == 0) return -1;
    if ($countones(value) == 1) begin
      for (int j = 0; j < 8; j++) begin
        if (value[j]) return 56 + j;
      end
    end
    for (int i = 0; i < 56; i++) begin
      if (COLUMNS[i] == value) return i;
    end
    return -1;
  endfunction

  function automatic logic [63:0] correct(logic [63:0] code);
    int position;
    position = error_position(code);
    if (position >= 0) code[position] = ~code[position];
    return code;
  endfunction

  localparam logic [55:0] ABORT_DATA = {TYPE_TAIL, {54{1'b1}}};

  function automatic logic [63:0] abort_flit();
    return encode(ABORT_DATA);
  endfunction

  // ROUTING
  function automatic int route(int tile_x, int tile_y, int dest_x, int dest_y);
    if (dest_x > tile_x) return EAST;
    if (dest_x < tile_x) return WEST;
    if (dest_y > tile_y) return NORTH;
    if (dest_y < tile_y) return SOUTH;
    return LOCAL;
  endfunction

  function automatic int vc_class(int vc, int num_vcs);
    return (vc >= num_vcs / 2) ? 1 : 0;
  endfunction

  // PACKETS
  typedef enum int {
    FATE_DELIVER,    // every flit arrives at its port, in order and corrected
    FATE_DRAIN,      // never seen at an output, counted as dropped
    FATE_OPEN        // sent around a disturbance: whole, cut, closed or missing
  } fate_e;

  typedef enum int {
    ERROR_NONE,
    ERROR_SINGLE,
    ERROR_DOUBLE
  } error_e;

  class packet;
    int          id;
    int          source;
    int          vc;
    int          dest_x;
    int          dest_y;
    int          length;
    logic [55:0] data[$];
    logic [63:0] code[$];       // as driven onto the link
    error_e      error[$];
    fate_e       fate;
    bit          stray;         // deliberately headless flits
    int          out_port;      // where its route leads
    int          tile_index;    // TILE value in force when its head was accepted
    int          sent;          // flits driven
    int          accepted;      // flits taken by the router
    int          popped;        // credits returned for it
    int          observed;      // flits seen at the output
    bit          aborted;
    bit          closed;        // cut by the receiving neighbour
    bit          vanished;      // lost in a core reset
    bit          drained;       // discarded at its input
    bit          cut_seen;      // abort tail seen in place of its uncorrectable flit
    bit          head_dropped;  // head granted, then dropped at the output register
    bit          ended;         // last flit through its output VC left or went missing
    int          held_port;     // output whose VC its head took, -1 before
    longint      drain_pop;     // first pop that drains it at its input, -1 while forwarded
    longint      flush_cycle;   // first cycle with its input's ready_o low while it was open there, or -1
    int          flush_keep;    // flits taken from its input before that flush
    longint      head_credit_cycle;
    longint      head_accept_cycle;
    longint      tail_accept_cycle;
    longint      last_accept_cycle;
    longint      head_send_cycle;
    longint      head_out_cycle;

    function new(int id, int source, int vc);
      this.id = id;
      this.source = source;
      this.vc = vc;
      fate = FATE_DELIVER;
      out_port = -1;
      held_port = -1;
      drain_pop = -1;
      flush_cycle = -1;
      flush_keep = 0;
      head_credit_cycle = -1;
      tile_index = 0;
      head_accept_cycle = -1;
      tail_accept_cycle = -1;
      last_accept_cycle = -1;
      head_send_cycle = -1;
      head_out_cycle = -1;
    endfunction

    // Its head was discarded by a flush of its input, so nothing of it leaves.
    function bit lost();
      return flush_cycle >= 0 && flush_keep == 0;
    endfunction

    function bit finished();
      return (observed == length) || aborted || closed || vanished || drained || cut_seen || lost();
    endfunction

    // An uncorrectable flit ends its packet. The abort tail leaves in its place, and the flits
    // behind it reach an idle VC as strays. An uncorrectable head is discarded alone and the rest
    // of its packet as strays.
    function int cut_index();
      foreach (error[i]) if (error[i] == ERROR_DOUBLE) return i;
      return -1;
    endfunction

    // Flit that closes the packet at the router's buffer write.
    function int last_index();
      int cut;
      cut = cut_index();
      return (cut > 0) ? cut : length - 1;
    endfunction

    // Output word for flit index after correction in the router.
    function logic [63:0] expected_word(int index);
      return encode(data[index]);
    endfunction
  endclass

  function automatic logic [55:0] flit_data(logic [1:0] flit_type, int id, int index,
                                             logic [7:0] upper, logic [17:0] random_bits);
    logic [55:0] data;
    data = '0;
    data[55:54] = flit_type;
    data[53:46] = upper;
    data[ID_LSB +: ID_WIDTH] = id[ID_WIDTH-1:0];
    data[INDEX_LSB +: INDEX_WIDTH] = index[INDEX_WIDTH-1:0];
    data[17:0] = random_bits;
    return data;
  endfunction

  function automatic int flit_id(logic [55:0] data);
    return int'(data[ID_LSB +: ID_WIDTH]);
  endfunction

  function automatic int flit_index(logic [55:0] data);
    return int'(data[INDEX_LSB +: INDEX_WIDTH]);
  endfunction

  // ERROR INJECTION
  // Random double errors stay clear of the type, packet number and position
  // bits, so the flit keeps its identity.
  function automatic int double_position(int choice);
    if (choice < 18) return choice;
    if (choice < 26) return 46 + (choice - 18);
    return 56 + (choice - 26);
  endfunction

  // REGISTER MAP
  localparam logic [11:0] ADDR_TILE = 12'h000;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  function automatic logic [11:0] counter_address(int port, int kind);
    return ADDR_COUNTERS + 12'(16 * port + 4 * kind);
  endfunction

  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTABLE = 1;
  localparam int COUNT_DROPPED = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REFERENCE STATE
  // Configuration as the router holds it and error counts as it must report them.
  class reference;
    int tile_x;
    int tile_y;
    bit [4:0] enable;
    int count[NUM_PORTS][3];      // exact part
    int spread[NUM_PORTS][3];     // events whose counting the rules leave open

    function new();
      reset_config();
      reset_counters();
    endfunction

    function void reset_config();
      tile_x = 0;
      tile_y = 0;
      enable = '0;
    endfunction

    function void reset_counters();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < 3; k++) begin
          count[p][k] = 0;
          spread[p][k] = 0;
        end
      end
    endfunction

    function void add(int port, int kind);
      count[port][kind]++;
    endfunction

    function void add_spread(int port, int kind);
      spread[port][kind]++;
    endfunction

    function void clear(int port, int kind);
      count[port][kind] = 0;
      spread[port][kind] = 0;
    endfunction

    function int low(int port, int kind);
      return (count[port][kind] > COUNTER_MAX) ? COUNTER_MAX : count[port][kind];
    endfunction

    function int high(int port, int kind);
      int total;
      total = count[port][kind] + spread[port][kind];
      return (total > COUNTER_MAX) ? COUNTER_MAX : total;
    endfunction

    function int output_of(int dest_x, int dest_y);
      return route(tile_x, tile_y, dest_x, dest_y);
    endfunction

    // Output a clean header takes, or -1 where the packet drains at its input.
    function int predict(int source, int dest_x, int dest_y, bit header_bad, bit [4:0] output_up);
      int out;
      if (header_bad) return -1;
      out = output_of(dest_x, dest_y);
      if (source != LOCAL && out == source) return -1;
      if (!output_up[out]) return -1;
      return out;
    endfunction

  endclass

endpackage
