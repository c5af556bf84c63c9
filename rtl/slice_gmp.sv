// ----------------------------------------------------------------------------
// slice_gmp.sv : GMP Cm and sigma-delta decisions
// ----------------------------------------------------------------------------

module slice_gmp (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [9:0]           trib_enable,
  input  logic [9:0][8:0]      trib_size,
  input  logic [9:0]           activate,
  input  logic [9:0]           deactivate,

  input  logic                 mf_start,
  input  logic                 load_group,
  input  logic [9:0][6:0]      group_bytes,
  input  logic [9:0][4:0]      window_bytes,
  input  logic                 window_valid,

  input  logic [9:0][10:0]     fill_words,
  input  logic [9:0][2:0]      held_words,
  input  logic [9:0]           read_return,
  input  logic [9:0][3:0]      head_phase,
  input  logic [9:0][23:0]     rate,
  input  logic [9:0]           written,

  output logic [9:0]           group_data,
  output logic [3:0]           count_underruns,
  output logic [9:0][13:0]     cm_cur,
  output logic [9:0][13:0]     cm_next
);

  localparam int TRIBS     = 10;
  localparam int GROUP_MAX = 15200;

  logic [TRIBS-1:0][13:0] accumulator;

  // ---------------------------------------------------------------------------
  // Decision for the group being loaded
  // ---------------------------------------------------------------------------

  logic [TRIBS-1:0]       want_data;
  logic [TRIBS-1:0]       enough;
  logic [TRIBS-1:0]       refilled;
  logic [TRIBS-1:0]       starved;
  logic [TRIBS-1:0]       dry;
  logic [TRIBS-1:0][13:0] next_accumulator;

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      logic [14:0] sum;
      logic [11:0] words;
      logic [2:0]  words_capped;
      logic [6:0]  need;
      logic [3:0]  claimed;

      sum                 = {1'b0, accumulator[t]} + {1'b0, cm_cur[t]};
      want_data[t]        = trib_enable[t] & (sum >= 15'(GROUP_MAX));
      next_accumulator[t] = want_data[t] ? 14'(sum - 15'(GROUP_MAX)) : sum[13:0];

      // Bytes held or on their way, less the head phase and what the
      // planned window takes, must cover one whole data word. A group is
      // loaded only as that window issues.
      words        = {1'b0, fill_words[t]} + {9'd0, held_words[t]} + {11'd0, read_return[t]};
      words_capped = (words > 12'd7) ? 3'd7 : words[2:0];
      need         = group_bytes[t] + {3'd0, head_phase[t]}
                   + (window_valid ? {2'd0, window_bytes[t]} : 7'd0);
      enough[t]    = {words_capped, 4'd0} >= need;
      claimed      = {1'b0, held_words[t]} + {3'd0, read_return[t]};
      refilled[t]  = claimed == 4'd4;
      starved[t]   = dry[t] | ((claimed <= 4'd1) & ({1'b0, claimed[2:0], 4'd0} < {1'b0, need}));
    end
  end

  // A data word that finds at most one prefetch word held or on its way, and
  // not enough bytes in it, is an underrun even when the FIFO holds the
  // bytes, and the tributary then stays dry until its four prefetch words
  // are claimed. A ring runs that low only after its FIFO ran empty or its
  // fill stood still behind a gap, and the writer would otherwise wait for
  // reads that every refilling tributary asks for at once.
  logic [TRIBS-1:0] underrun;
  assign underrun = want_data & ~(enough & (refilled | ~starved));

  logic [TRIBS-1:0] underrun_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      underrun_q <= '0;
    else
      underrun_q <= load_group ? underrun : '0;
  end

  always_comb begin
    count_underruns = '0;
    for (int t = 0; t < TRIBS; t++)
      count_underruns = count_underruns + 4'(underrun_q[t]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      group_data  <= '0;
    end else if (mf_start) begin
      accumulator <= '0;
    end else if (load_group) begin
      accumulator <= next_accumulator;
      group_data  <= want_data & ~underrun;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dry <= '0;
    else
      for (int t = 0; t < TRIBS; t++)
        if (activate[t] | deactivate[t])
          dry[t] <= 1'b0;
        else if (load_group & want_data[t])
          dry[t] <= underrun[t];
  end

  // ---------------------------------------------------------------------------
  // Cm per multiframe
  // ---------------------------------------------------------------------------

  // cm_next is worked out for one tributary per cycle after the multiframe
  // start, so one adder serves all ten. The rate, fill and size of the
  // tributary are registered first and its result lands a cycle later.
  logic [3:0] sequence_trib;
  logic       sequence_busy;
  logic [3:0] result_trib;
  logic       result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_trib <= '0;
      sequence_busy <= 1'b0;
      result_trib   <= '0;
      result_valid  <= 1'b0;
    end else begin
      result_trib  <= sequence_trib;
      result_valid <= sequence_busy & ~mf_start;
      if (mf_start) begin
        sequence_trib <= '0;
        sequence_busy <= 1'b1;
      end else if (sequence_busy) begin
        sequence_trib <= sequence_trib + 4'd1;
        sequence_busy <= sequence_trib != 4'd9;
      end
    end
  end

  logic [14:0] seq_rate;
  logic [10:0] seq_fill;
  logic [8:0]  seq_size;
  logic        seq_written;
  logic        seq_enable;
  logic [13:0] seq_cm;

  always_ff @(posedge clk) begin
    seq_rate    <= '0;
    seq_fill    <= '0;
    seq_size    <= '0;
    seq_written <= 1'b0;
    seq_enable  <= 1'b0;
    for (int t = 0; t < TRIBS; t++)
      if (sequence_trib == 4'(t)) begin
        seq_rate    <= rate[t][23:9];
        seq_fill    <= fill_words[t];
        seq_size    <= trib_size[t];
        seq_written <= written[t];
        seq_enable  <= trib_enable[t];
      end
  end

  always_comb begin
    logic [14:0] nominal;
    logic [11:0] deviation;
    logic [9:0]  quarter;
    logic [6:0]  adjust;
    logic [15:0] total;

    nominal   = {1'b0, seq_rate[14:1]} + {14'd0, seq_rate[0]};
    deviation = {1'b0, seq_fill} - {2'd0, seq_size, 1'b0};
    quarter   = deviation[11:2];
    if (!seq_written)
      adjust = 7'd0;
    else if ($signed(quarter) < -10'sd64)
      adjust = 7'h40;
    else if ($signed(quarter) > 10'sd63)
      adjust = 7'h3f;
    else
      adjust = quarter[6:0];

    total = {1'b0, nominal} + {{9{adjust[6]}}, adjust};
    if (!seq_enable || total[15])
      seq_cm = '0;
    else if (total > 16'(GROUP_MAX))
      seq_cm = 14'(GROUP_MAX);
    else
      seq_cm = total[13:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_cur  <= '0;
      cm_next <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        if (deactivate[t]) begin
          cm_cur[t]  <= '0;
          cm_next[t] <= '0;
        end else if (activate[t]) begin
          cm_cur[t]  <= '0;
        end else if (mf_start) begin
          cm_cur[t]  <= cm_next[t];
        end else if (result_valid && result_trib == 4'(t)) begin
          cm_next[t] <= seq_cm;
        end
      end
    end
  end

endmodule
