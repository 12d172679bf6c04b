// SEC-DED decoder that corrects a single-bit error in a coded flit and flags errors.
module secded_decode
  import router_pkg::*;
#(
  parameter bit HEADER_ONLY = 1'b0    // correct data bits 55:46 only
) (
  input  logic [FLIT_WIDTH-1:0] code_i,
  output logic [FLIT_WIDTH-1:0] code_o,
  output logic                  corrected_o,
  output logic                  uncorrectable_o
);

  localparam int FLIP_LSB = HEADER_ONLY ? HEADER_LSB : 0;
  localparam int FLIP_MSB = HEADER_ONLY ? HEADER_LSB + HEADER_WIDTH - 1 : DATA_WIDTH - 1;

  logic [CHECK_WIDTH-1:0] syndrome;
  logic [DATA_WIDTH-1:0]  data_flip;
  logic [CHECK_WIDTH-1:0] check_flip;
  logic [3:0]             weight;
  logic                   single;

  // SYNDROME
  assign syndrome = secded_check(code_i[DATA_WIDTH-1:0]) ^ code_i[FLIT_WIDTH-1:DATA_WIDTH];

  // FLAGS
  // The 56 data columns are all the 8-bit values of weight 3, so a single error gives a syndrome
  // of weight 1 or 3 and nothing else does. Testing the weight is far smaller than matching columns.
  always_comb begin
    weight = '0;
    for (int j = 0; j < CHECK_WIDTH; j++) begin
      weight = weight + 4'(syndrome[j]);
    end
  end

  assign single = (weight == 4'd1) | (weight == 4'd3);
  assign corrected_o = single;
  assign uncorrectable_o = (syndrome != '0) & ~single;

  // CORRECTION
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_data
    if (i >= FLIP_LSB && i <= FLIP_MSB) begin : g_flip
      assign data_flip[i] = syndrome == SECDED_COLUMNS[i];
    end else begin : g_pass
      assign data_flip[i] = 1'b0;
    end
  end

  for (genvar j = 0; j < CHECK_WIDTH; j++) begin : g_check
    if (HEADER_ONLY) begin : g_pass
      assign check_flip[j] = 1'b0;
    end else begin : g_flip
      assign check_flip[j] = syndrome == CHECK_WIDTH'(1 << j);
    end
  end

  assign code_o = code_i ^ {check_flip, data_flip};

endmodule
