// ----------------------------------------------------------------------------
// slice_out.sv : OPU4 word assembly and overhead insertion
// ----------------------------------------------------------------------------

module slice_out (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 tim_word,
  input  logic                 tim_fs,
  input  logic                 tim_mfs,
  input  logic [1:0]           tim_row,
  input  logic [7:0]           tim_col,
  input  logic [7:0]           tim_mfas,
  input  logic [6:0]           tim_omfi,

  input  logic [319:0]         ts_map,
  input  logic [9:0]           trib_enable,
  input  logic [9:0][6:0]      trib_port,
  input  logic [9:0][6:0]      high_slot,
  input  logic [9:0][13:0]     cm_next,

  output logic                 take,
  output logic                 take_half,
  input  logic [127:0]         read_data,
  input  logic                 available,
  input  logic                 head_aligned,
  input  logic                 restarting,
  input  logic                 writer_produced,

  output logic                 flush_request,
  output logic                 frame_started,
  output logic                 count_slip,

  input  logic                 force_ais,
  output logic                 ais_active,

  output logic [127:0]         out_data,
  output logic                 out_valid,
  output logic                 out_fs,
  output logic                 out_mfs
);

  localparam int TRIBS = 10;

  // ---------------------------------------------------------------------------
  // Timing input register
  // ---------------------------------------------------------------------------

  logic       word_q;
  logic       fs_q;
  logic       mfs_q;
  logic [1:0] row_q;
  logic [7:0] col_q;
  logic [7:0] mfas_q;
  logic [6:0] omfi_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 1'b0;
      fs_q   <= 1'b0;
      mfs_q  <= 1'b0;
    end else begin
      word_q <= tim_word;
      fs_q   <= tim_fs;
      mfs_q  <= tim_mfs;
    end
  end

  always_ff @(posedge clk) begin
    row_q  <= tim_row;
    col_q  <= tim_col;
    mfas_q <= tim_mfas;
    omfi_q <= tim_omfi;
  end

  // ---------------------------------------------------------------------------
  // Staging read and alignment
  // ---------------------------------------------------------------------------

  logic overhead;
  logic misaligned;
  logic underflow;

  assign overhead      = col_q == 8'd0;
  assign take          = word_q & ~overhead;
  assign take_half     = col_q == 8'd238;
  assign misaligned    = word_q & mfs_q & ~head_aligned;
  assign underflow     = take & ~available;
  assign flush_request = misaligned;
  assign count_slip    = (misaligned & frame_started & writer_produced)
                       | (underflow & ~restarting);

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_started <= 1'b0;
    else if (word_q & fs_q)
      frame_started <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Maintenance signal
  // ---------------------------------------------------------------------------

  // Taken with the frame's first word, so that each frame leaves whole AIS or
  // whole normal.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ais_active <= 1'b0;
    else if (word_q & fs_q)
      ais_active <= force_ais;
  end

  // ---------------------------------------------------------------------------
  // Justification control and PSI
  // ---------------------------------------------------------------------------

  logic [13:0] jc_cm;
  logic [7:0]  psi;

  always_comb begin
    jc_cm = '0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_enable[t] && high_slot[t] == omfi_q + 7'd1)
        jc_cm = cm_next[t];
  end

  always_comb begin
    logic       msi_range;
    logic [6:0] slot;
    logic [3:0] nibble;
    logic [3:0] owner;
    msi_range = (mfas_q >= 8'd2) && (mfas_q <= 8'd81);
    slot      = 7'(mfas_q - 8'd2);
    nibble    = 4'hf;
    for (int s = 0; s < 80; s++)
      if (slot == 7'(s))
        nibble = ts_map[4*s +: 4];
    owner     = (nibble < 4'd10) ? nibble : 4'd0;
    if (mfas_q == 8'd0)
      psi = 8'h21;
    else if (msi_range && nibble < 4'd10 && trib_enable[owner])
      psi = {1'b1, trib_port[owner]};
    else
      psi = 8'h00;
  end

  // ---------------------------------------------------------------------------
  // Word assembly register
  // ---------------------------------------------------------------------------

  logic         asm_valid;
  logic         asm_fs;
  logic         asm_mfs;
  logic         asm_overhead;
  logic         asm_half;
  logic [1:0]   asm_row;
  logic [7:0]   asm_mfas;
  logic [6:0]   asm_omfi;
  logic [127:0] asm_payload;
  logic [13:0]  asm_cm;
  logic [7:0]   asm_psi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_valid <= 1'b0;
      asm_fs    <= 1'b0;
      asm_mfs   <= 1'b0;
    end else begin
      asm_valid <= word_q;
      asm_fs    <= word_q & fs_q;
      asm_mfs   <= word_q & mfs_q;
    end
  end

  always_ff @(posedge clk) begin
    asm_overhead <= overhead;
    asm_half     <= take_half;
    asm_row      <= row_q;
    asm_mfas     <= mfas_q;
    asm_omfi     <= omfi_q;
    asm_payload  <= available ? read_data : 128'd0;
    asm_cm       <= jc_cm;
    asm_psi      <= psi;
  end

  // ---------------------------------------------------------------------------
  // Overhead and output register
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] jc_crc(input logic [15:0] bits);
    logic [7:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h0d : 8'h00);
    end
    return crc;
  endfunction

  logic [7:0]   jc1;
  logic [7:0]   jc2;
  logic [127:0] overhead_word;
  logic [127:0] word_data;
  logic [127:0] ais_mask;

  always_comb begin
    jc1 = asm_cm[13:6];
    jc2 = {asm_cm[5:0], 2'b00};

    overhead_word = '0;
    if (asm_row == 2'd0)
      overhead_word[55:48] = asm_mfas;
    case (asm_row)
      2'd0:    overhead_word[127:120] = jc1;
      2'd1:    overhead_word[127:120] = jc2;
      2'd2:    overhead_word[127:120] = jc_crc({jc1, jc2});
      default: begin
        overhead_word[119:112] = asm_psi;
        overhead_word[127:120] = {1'b0, asm_omfi};
      end
    endcase

    if (asm_overhead)
      word_data = overhead_word;
    else if (asm_half)
      word_data = {64'd0, asm_payload[63:0]};
    else
      word_data = asm_payload;

    // AIS keeps bytes 0 to 13 of word (0, 0) for the framer's overhead
    if (!ais_active)
      ais_mask = '0;
    else if (asm_overhead && asm_row == 2'd0)
      ais_mask = {16'hffff, 112'd0};
    else
      ais_mask = '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_fs    <= 1'b0;
      out_mfs   <= 1'b0;
    end else begin
      out_valid <= asm_valid;
      out_fs    <= asm_fs;
      out_mfs   <= asm_mfs;
    end
  end

  always_ff @(posedge clk)
    out_data <= word_data | ais_mask;

endmodule
