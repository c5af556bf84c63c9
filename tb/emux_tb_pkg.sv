// ----------------------------------------------------------------------------
// emux_tb_pkg.sv : testbench constants, CRCs and cell payloads
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package emux_tb_pkg;

  // ----------------------------------------------------------------------------
  // Frame and GMP
  // ----------------------------------------------------------------------------

  localparam int FRAME_WORDS        = 956;
  localparam int ROW_WORDS          = 239;
  localparam int SLOTS              = 80;
  localparam int GROUPS             = 15200;
  localparam int FRAMES_PER_MF      = 80;
  localparam int PAYLOAD_BYTES      = 56;
  localparam int GAP_FILL_LIMIT     = 8;
  localparam int LATENCY            = 8;

  localparam int FRAME_PERIOD_RESET = 298929;
  localparam int CADENCE_RESET      = 1159;
  localparam int WINDOW_RESET       = 8;
  localparam int ID_VALUE           = 32'h454D5558;

  // Largest 2 * cells - window over any window that the burst bound allows
  localparam int BURST_EXCESS       = 9;

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_FRAME_PERIOD   = 12'h010;
  localparam logic [11:0] REG_CADENCE        = 12'h014;
  localparam logic [11:0] REG_WINDOW         = 12'h018;
  localparam logic [11:0] REG_TIMING_STATUS  = 12'h01C;
  localparam logic [11:0] REG_PULSES_MISSING = 12'h020;
  localparam logic [11:0] REG_PULSES_STRAY   = 12'h024;
  localparam logic [11:0] REG_RESYNCS        = 12'h028;

  localparam logic [11:0] REG_FLOW_WRITE       = 12'h100;
  localparam logic [11:0] REG_FLOW_SELECT      = 12'h104;
  localparam logic [11:0] REG_FLOW_READ_CFG    = 12'h108;
  localparam logic [11:0] REG_FLOW_READ_STATE  = 12'h10C;
  localparam logic [11:0] REG_FLOW_READ_RATE   = 12'h110;
  localparam logic [11:0] REG_CELLS_IN         = 12'h120;
  localparam logic [11:0] REG_HDR_CRC_ERRS     = 12'h124;
  localparam logic [11:0] REG_NO_FLOW_DROPS    = 12'h128;
  localparam logic [11:0] REG_PAYLOAD_CRC_ERRS = 12'h12C;
  localparam logic [11:0] REG_SEQ_GAPS         = 12'h130;
  localparam logic [11:0] REG_QUEUE_DROPS0     = 12'h134;

  localparam int SLICE_TS_MAP        = 'h000;
  localparam int SLICE_TRIB_CFG      = 'h040;
  localparam int SLICE_TRIB_CM       = 'h080;
  localparam int SLICE_TRIB_STAT     = 'h0C0;
  localparam int SLICE_APPLY         = 'h100;
  localparam int SLICE_DROP_INACTIVE = 'h104;
  localparam int SLICE_DROP_FULL     = 'h108;
  localparam int SLICE_GAP_CELLS     = 'h10C;
  localparam int SLICE_RECENTRES     = 'h110;
  localparam int SLICE_UNDERRUNS     = 'h114;
  localparam int SLICE_SLIPS         = 'h118;
  localparam int SLICE_CELLS         = 'h11C;

  function automatic logic [11:0] slice_reg(input int slice, input int offset);
    return 12'(12'h400 + 12'h200 * slice + offset);
  endfunction

  // ----------------------------------------------------------------------------
  // CRCs, bit-serial and MSB first
  // ----------------------------------------------------------------------------

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data,
                                           input logic [7:0] poly);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[7] ^ data[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [7:0] header_crc(input logic [39:0] header);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 0; index < 5; index++)
      crc = crc8_step(crc, header[8 * index +: 8], 8'h07);
    return crc;
  endfunction

  function automatic logic [15:0] payload_crc(input logic [447:0] payload);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < PAYLOAD_BYTES; index++)
      crc = crc16_step(crc, payload[8 * index +: 8]);
    return crc;
  endfunction

  function automatic logic [7:0] jc_crc(input logic [7:0] jc1, input logic [7:0] jc2);
    return crc8_step(crc8_step(8'h00, jc1, 8'h0D), jc2, 8'h0D);
  endfunction

  // ----------------------------------------------------------------------------
  // Client bytes
  // ----------------------------------------------------------------------------

  // Byte j of cell n of stream sid; a hash, so the checker needs no storage
  function automatic logic [7:0] client_byte(input int sid, input int n, input int j);
    logic [31:0] hash;
    hash = {sid[7:0], n[15:0], j[7:0]};
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846CA68B;
    hash = hash ^ (hash >> 16);
    return hash[7:0];
  endfunction

  function automatic logic [511:0] build_cell(input int flow, input int seq, input int rate,
                                              input logic [447:0] payload,
                                              input bit bad_header, input bit bad_payload);
    logic [511:0] bits;
    bits          = '0;
    bits[8:0]     = flow[8:0];
    bits[15:9]    = seq[6:0];
    bits[39:16]   = rate[23:0];
    bits[47:40]   = header_crc(bits[39:0]) ^ {7'd0, bad_header};
    bits[63:48]   = payload_crc(payload) ^ {7'd0, bad_payload, 8'd0};
    bits[511:64]  = payload;
    return bits;
  endfunction

  function automatic logic [447:0] stream_payload(input int sid, input int n);
    logic [447:0] payload;
    for (int j = 0; j < PAYLOAD_BYTES; j++)
      payload[8 * j +: 8] = client_byte(sid, n, j);
    return payload;
  endfunction

  // ----------------------------------------------------------------------------
  // Maintenance register and ODU4-AIS
  // ----------------------------------------------------------------------------

  localparam int SLICE_MAINT         = 'h120;
  localparam int SLICE_WORDS         = 'h80;
  localparam int MAINT_FORCE_AIS     = 0;
  localparam int MAINT_AIS_ACTIVE    = 8;

  // Bytes 0 to 13 of word (0, 0) keep their normal contents under AIS
  localparam logic [127:0] AIS_WORD      = '1;
  localparam logic [127:0] AIS_HEAD_MASK = {16'hFFFF, 112'd0};

endpackage
