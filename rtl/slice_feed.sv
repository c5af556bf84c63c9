// ----------------------------------------------------------------------------
// slice_feed.sv : feed receiver, sequence check and gap fill
// ----------------------------------------------------------------------------

module slice_feed (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 feed_valid,
  input  logic                 feed_last,
  input  logic [255:0]         feed_data,
  output logic                 feed_ready,

  input  logic [9:0]           trib_enable,
  input  logic [9:0][8:0]      trib_size,
  input  logic [9:0]           activate,
  input  logic [9:0]           deactivate,
  input  logic [9:0][13:0]     next_cm,
  input  logic [9:0][10:0]     used_words,
  input  logic [9:0]           gap_full,
  input  logic                 lead_busy,

  output logic                 wr_valid,
  output logic [3:0]           wr_trib,
  output logic [2:0]           wr_count,
  output logic [3:0][127:0]    wr_word,
  output logic                 wr_recentre,
  output logic                 wr_lead,
  output logic [63:0]          wr_lead_data,
  input  logic                 wr_accept,
  output logic                 cell_check,
  output logic [3:0]           cell_lookup,
  output logic [4:0]           cell_skip,
  output logic                 cell_lead,

  output logic [9:0][23:0]     rate,
  output logic [9:0]           written,

  output logic                 count_drop_inactive,
  output logic                 count_drop_full,
  output logic [3:0]           count_gap_cells,
  output logic                 count_recentre,
  output logic                 count_cells
);

  localparam int TRIBS = 10;

  logic [TRIBS-1:0] reinit;
  assign reinit = activate | deactivate;

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  logic ready_q;
  logic take;
  logic take_first;
  logic take_last;

  assign feed_ready = ready_q;
  assign take       = feed_valid & ready_q;
  assign take_first = take & ~feed_last;
  assign take_last  = take & feed_last;

  logic [255:0] first_beat;
  logic [447:0] payload;
  logic [3:0]   cell_trib;
  logic [6:0]   cell_seq;
  logic [23:0]  cell_rate;
  logic         cell_fill;
  logic         cell_valid;
  logic         first_clk;
  logic         cell_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (take_last),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge first_clk)
    first_beat <= feed_data;

  always_ff @(posedge cell_clk) begin
    payload   <= {feed_data[191:0], first_beat};
    cell_trib <= feed_data[195:192];
    cell_seq  <= feed_data[202:196];
    cell_rate <= feed_data[226:203];
    cell_fill <= feed_data[227];
  end

  logic blocked;

  // A blocked cell stays under check until it can go
  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_valid <= 1'b0;
    else
      cell_valid <= take_last | blocked;
  end

  // ---------------------------------------------------------------------------
  // Tributary state
  // ---------------------------------------------------------------------------

  logic [TRIBS-1:0][6:0]  expected;
  logic [TRIBS-1:0]       primed;
  logic [TRIBS-1:0]       residue_valid;
  logic [TRIBS-1:0][63:0] residue;

  // ---------------------------------------------------------------------------
  // Cell check
  // ---------------------------------------------------------------------------

  logic [3:0] lookup;
  logic       active;
  logic [6:0] gap;
  logic       in_order;
  logic       fill_gap;
  logic       recentre;
  logic [3:0] gap_cells;
  logic       has_residue;
  logic [5:0] cell_words;
  logic [5:0] gap_words;
  logic       gap_leaves_residue;
  logic [10:0] free_words;
  logic       fits;

  always_comb begin
    logic [10:0] region;
    logic [5:0]  eighths;

    lookup      = (cell_trib < 4'd10) ? cell_trib : 4'd0;
    active      = (cell_trib < 4'd10) && trib_enable[lookup];
    gap         = cell_seq - expected[lookup];
    in_order    = ~primed[lookup] | (gap == 7'd0);
    fill_gap    = ~in_order & (gap <= 7'd8);
    recentre    = ~in_order & (gap > 7'd8);
    gap_cells   = fill_gap ? gap[3:0] : 4'd0;
    has_residue = residue_valid[lookup];

    // Counted in 8-byte units: the residue, then 7 per cell.
    eighths            = {5'd0, has_residue} + 6'd7 * {2'd0, gap_cells};
    gap_words          = {1'b0, eighths[5:1]};
    gap_leaves_residue = eighths[0];
    cell_words         = 6'((7'(eighths) + 7'd7) >> 1);

    region     = {trib_size[lookup], 2'b00};
    free_words = region - (recentre ? {1'b0, trib_size[lookup], 1'b0} : used_words[lookup]);
    fits       = {5'd0, cell_words} <= free_words;
  end

  // The gap words of a tributary are written in the background after its
  // cell. A gap waits only while its tributary's gap entries or, for a gap
  // that shares the residue, the next lead word register are in use. Only
  // then is feed_ready low outside reset.
  logic check;
  logic keep;

  assign blocked = cell_valid & active & fill_gap
                 & (gap_full[lookup] | (has_residue & lead_busy));
  assign check   = cell_valid & active & ~blocked;
  assign keep    = check & fits;

  assign cell_check  = cell_valid;
  assign cell_lookup = lookup;
  assign cell_skip   = gap_words[4:0];
  assign cell_lead   = fill_gap & has_residue;

  assign count_drop_inactive = cell_valid & ~active;
  assign count_drop_full     = check & ~fits;
  assign count_gap_cells     = keep ? gap_cells : 4'd0;
  assign count_recentre      = check & recentre;
  assign count_cells         = keep;

  // ---------------------------------------------------------------------------
  // Write sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WRITE
  } write_state_t;

  write_state_t state;
  logic [3:0]   write_trib;
  logic [3:0]   write_index;
  logic         write_recentre;
  logic         write_cell;
  logic         write_zero;
  logic         write_four;
  logic         write_gap;
  logic         write_lead;

  // Request controls come straight from registers, so the FIFO can accept
  // within the cycle.
  assign wr_valid    = state == WRITE;
  assign wr_trib     = write_trib;
  assign wr_recentre = (state == WRITE) & write_recentre;
  assign wr_lead     = (state == WRITE) & write_lead;
  assign wr_count    = ((state != WRITE) | !write_cell) ? 3'd0 : write_four ? 3'd4 : 3'd3;

  logic [447:0] cell_bytes;
  logic [63:0]  write_residue;

  // Clamp the index, because synthesis cannot see that write_trib stays below 10
  assign write_index = (write_trib < 4'd10) ? write_trib : 4'd0;

  // After a gap the residue has gone into the lead word, and an odd count of
  // zero halves leaves one to share the cell's first word.
  always_comb begin
    write_residue = residue[write_index];
    cell_bytes    = write_zero ? 448'd0 : payload;
    wr_lead_data  = write_residue;
    wr_word       = '0;
    if (write_four) begin
      wr_word[0] = {cell_bytes[63:0], write_gap ? 64'd0 : write_residue};
      wr_word[1] = cell_bytes[191:64];
      wr_word[2] = cell_bytes[319:192];
      wr_word[3] = cell_bytes[447:320];
    end else begin
      wr_word[0] = cell_bytes[127:0];
      wr_word[1] = cell_bytes[255:128];
      wr_word[2] = cell_bytes[383:256];
    end
  end

  logic write_done;
  logic abort;

  assign write_done = (state == WRITE) & wr_accept;
  assign abort      = (state != IDLE) & reinit[write_index];

  // A cell's words always find their bank slots free, because cells come
  // at least two cycles apart and the gap words never take a slot. Ready
  // therefore stays high while the write goes on, and the next cell can
  // replace the payload in the cycle its words are taken.
  write_state_t next_state;

  always_comb begin
    next_state = state;
    if (abort) begin
      next_state = IDLE;
    end else begin
      case (state)
        IDLE:
          if (check & ~reinit[lookup] & (fits | recentre))
            next_state = WRITE;
        WRITE:
          if (write_done)
            next_state = IDLE;
        default:
          next_state = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      ready_q <= 1'b0;
    end else begin
      state   <= next_state;
      ready_q <= ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write_trib     <= lookup;
      write_recentre <= recentre;
      write_cell     <= fits;
      write_zero     <= cell_fill;
      write_four     <= fill_gap ? gap_leaves_residue : has_residue;
      write_gap      <= fill_gap;
      write_lead     <= fill_gap & has_residue;
    end
  end

  // ---------------------------------------------------------------------------
  // Tributary updates
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < TRIBS; t++) begin : g_trib
    logic        this_cell;
    logic        this_write;
    logic        residue_load;
    logic        residue_clk;
    logic [63:0] residue_q;

    assign this_cell    = check & (cell_trib == 4'(t));
    assign this_write   = (write_trib == 4'(t)) & ~abort;
    assign residue_load = this_write & write_done & write_cell & ~write_four;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        primed[t]        <= 1'b0;
        residue_valid[t] <= 1'b0;
        written[t]       <= 1'b0;
      end else if (reinit[t]) begin
        primed[t]        <= 1'b0;
        residue_valid[t] <= 1'b0;
        written[t]       <= 1'b0;
      end else begin
        if (this_cell)
          primed[t] <= 1'b1;
        if (this_cell & fits)
          written[t] <= 1'b1;
        if (this_write & write_done & write_cell)
          residue_valid[t] <= ~write_four;
      end
    end

    always_ff @(posedge clk) begin
      if (activate[t])
        rate[t] <= {next_cm[t], 10'd0};
      else if (this_cell)
        rate[t] <= cell_rate;
      if (this_cell)
        expected[t] <= cell_seq + 7'd1;
    end

    clock_gate u_residue_gate (
      .clk         (clk),
      .enable      (residue_load),
      .test_enable (scan_en),
      .gated_clk   (residue_clk)
    );

    always_ff @(posedge residue_clk)
      residue_q <= cell_bytes[447:384];

    assign residue[t] = residue_q;
  end

endmodule
