// Sizes, port numbers, flit fields and the SEC-DED code shared by the router's units.
package router_pkg;

  // PORTS
  localparam int NUM_PORTS = 5;
  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_LOCAL = 4;
  localparam int PORT_WIDTH = 3;

  // FLIT FIELDS
  localparam int FLIT_WIDTH = 64;
  localparam int DATA_WIDTH = 56;
  localparam int CHECK_WIDTH = 8;
  localparam int COORD_WIDTH = 4;
  localparam int TYPE_LSB = 54;
  localparam int DEST_X_LSB = 50;
  localparam int DEST_Y_LSB = 46;
  localparam int HEADER_LSB = 46;
  localparam int HEADER_WIDTH = 10;

  typedef enum logic [1:0] {
    FLIT_BODY = 2'b00,
    FLIT_HEAD = 2'b01,
    FLIT_TAIL = 2'b10,
    FLIT_HEAD_TAIL = 2'b11
  } flit_type_e;

  // SEC-DED CODE
  // Hsiao (72,64) shortened by the eight weight-5 columns: data bit i uses the
  // i-th 8-bit value of weight 3 in ascending order, check bit j the unit vector.
  typedef logic [DATA_WIDTH-1:0][CHECK_WIDTH-1:0] code_columns_t;

  function automatic code_columns_t secded_columns();
    code_columns_t columns;
    int count;
    int weight;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < CHECK_WIDTH; bit_index++) begin
        weight = weight + ((value >> bit_index) & 1);
      end
      if (weight == 3 && count < DATA_WIDTH) begin
        columns[count] = CHECK_WIDTH'(value);
        count = count + 1;
      end
    end
    return columns;
  endfunction

  localparam code_columns_t SECDED_COLUMNS = secded_columns();

  function automatic logic [CHECK_WIDTH-1:0] secded_check(input logic [DATA_WIDTH-1:0] data);
    logic [CHECK_WIDTH-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      if (data[i]) begin
        check = check ^ SECDED_COLUMNS[i];
      end
    end
    return check;
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] secded_encode(input logic [DATA_WIDTH-1:0] data);
    return {secded_check(data), data};
  endfunction

  // ABORT TAIL
  // Closes a packet cut by a link going down; a tail with an all-ones payload.
  localparam logic [DATA_WIDTH-1:0] ABORT_DATA = {FLIT_TAIL, {(DATA_WIDTH - 2){1'b1}}};
  localparam logic [FLIT_WIDTH-1:0] ABORT_FLIT = secded_encode(ABORT_DATA);

endpackage
