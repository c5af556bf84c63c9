// ----------------------------------------------------------------------------
// ingest_crc.sv : header CRC-8 and payload CRC-16 checks
// ----------------------------------------------------------------------------

module ingest_crc (
  input  logic         clk,
  input  logic [511:0] cell_data,
  output logic [447:0] payload,
  output logic         hdr_ok,
  output logic         pay_ok
);

  localparam int HEADER_BITS  = 40;
  localparam int PAYLOAD_BITS = 448;
  localparam int BLOCK_BITS   = 64;
  localparam int BLOCKS       = PAYLOAD_BITS / BLOCK_BITS;

  localparam logic [7:0]  HEADER_POLY  = 8'h07;
  localparam logic [15:0] PAYLOAD_POLY = 16'h1021;

  // ---------------------------------------------------------------------------
  // XOR matrices
  // ---------------------------------------------------------------------------
  // Both CRCs are linear in the data, so each result bit is the parity of a
  // fixed subset of the input bits. The subsets are worked out here, bit
  // serially and MSB first within each byte, and synthesis builds each parity
  // as a balanced tree rather than a chain of byte steps.

  function automatic logic [7:0][HEADER_BITS-1:0] header_matrix();
    logic [7:0][HEADER_BITS-1:0] state;
    logic [HEADER_BITS-1:0]      feedback;
    state = '0;
    for (int byte_index = 0; byte_index < HEADER_BITS / 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[7];
        feedback[8*byte_index + bit_index] ^= 1'b1;
        for (int k = 7; k > 0; k--)
          state[k] = state[k-1] ^ (HEADER_POLY[k] ? feedback : '0);
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0][PAYLOAD_BITS-1:0] payload_matrix();
    logic [15:0][PAYLOAD_BITS-1:0] state;
    logic [PAYLOAD_BITS-1:0]       feedback;
    state = '0;
    for (int byte_index = 0; byte_index < PAYLOAD_BITS / 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[15];
        feedback[8*byte_index + bit_index] ^= 1'b1;
        for (int k = 15; k > 0; k--)
          state[k] = state[k-1] ^ (PAYLOAD_POLY[k] ? feedback : '0);
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  // Contribution of the 0xFFFF preset over the whole payload
  function automatic logic [15:0] payload_preset();
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int step = 0; step < PAYLOAD_BITS; step++) begin
      feedback = state[15];
      state    = {state[14:0], 1'b0} ^ (feedback ? PAYLOAD_POLY : 16'h0000);
    end
    return state;
  endfunction

  localparam logic [7:0][HEADER_BITS-1:0]   HEADER_MATRIX  = header_matrix();
  localparam logic [15:0][PAYLOAD_BITS-1:0] PAYLOAD_MATRIX = payload_matrix();
  localparam logic [15:0]                   PRESET_TERM    = payload_preset();

  // ---------------------------------------------------------------------------
  // First cycle: header CRC and one partial payload term per 8-byte block
  // ---------------------------------------------------------------------------

  logic [7:0]              header_crc;
  logic [7:0]              header_crc_next;
  logic [7:0]              header_field;
  logic [15:0]             payload_field;
  logic [BLOCKS-1:0][15:0] payload_terms;
  logic [BLOCKS-1:0][15:0] payload_terms_next;
  logic [447:0]            payload_first;

  for (genvar k = 0; k < 8; k++) begin : g_header_bit
    assign header_crc_next[k] = ^(cell_data[HEADER_BITS-1:0] & HEADER_MATRIX[k]);
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    for (genvar k = 0; k < 16; k++) begin : g_bit
      assign payload_terms_next[block][k] =
        ^(cell_data[64 + BLOCK_BITS*block +: BLOCK_BITS] & PAYLOAD_MATRIX[k][BLOCK_BITS*block +: BLOCK_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    header_crc    <= header_crc_next;
    header_field  <= cell_data[47:40];
    payload_field <= cell_data[63:48];
    payload_terms <= payload_terms_next;
    payload_first <= cell_data[511:64];
  end

  // ---------------------------------------------------------------------------
  // Second cycle: combine and compare
  // ---------------------------------------------------------------------------

  logic [15:0] payload_crc;

  always_comb begin
    payload_crc = PRESET_TERM;
    for (int block = 0; block < BLOCKS; block++)
      payload_crc = payload_crc ^ payload_terms[block];
  end

  always_ff @(posedge clk) begin
    hdr_ok  <= (header_crc == header_field);
    pay_ok  <= (payload_crc == payload_field);
    payload <= payload_first;
  end

endmodule
