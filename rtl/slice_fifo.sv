// ----------------------------------------------------------------------------
// slice_fifo.sv : FIFO bank arbitration, pointers and fill
// ----------------------------------------------------------------------------

module slice_fifo (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [9:0][7:0]      trib_base,
  input  logic [9:0][8:0]      trib_size,
  input  logic [9:0][7:0]      next_base,
  input  logic [9:0]           activate,
  input  logic [9:0]           deactivate,

  input  logic                 wr_valid,
  input  logic [3:0]           wr_trib,
  input  logic [2:0]           wr_count,
  input  logic [3:0][127:0]    wr_word,
  input  logic                 wr_recentre,
  input  logic                 wr_lead,
  input  logic [63:0]          wr_lead_data,
  output logic                 wr_accept,
  input  logic                 cell_check,
  input  logic [3:0]           cell_lookup,
  input  logic [4:0]           cell_skip,
  input  logic                 cell_lead,

  input  logic [9:0]           read_request,
  output logic [9:0]           read_return,
  output logic [9:0][10:0]     fill_words,
  output logic [9:0][10:0]     used_words,
  output logic [9:0]           hidden,
  output logic [9:0]           gap_full,
  output logic                 lead_busy,

  output logic [3:0]           bank_ce,
  output logic [3:0]           bank_we,
  output logic [3:0][7:0]      bank_addr,
  output logic [3:0][127:0]    bank_wdata
);

  localparam int TRIBS = 10;
  localparam int BANKS = 4;

  logic [TRIBS-1:0][9:0] wr_offset;
  logic [TRIBS-1:0][9:0] rd_offset;
  logic [TRIBS-1:0][7:0] rd_row;
  logic [TRIBS-1:0][1:0] rd_bank;
  logic [TRIBS-1:0]      reinit;

  assign reinit = activate | deactivate;

  // ---------------------------------------------------------------------------
  // Write slots, one per bank
  // ---------------------------------------------------------------------------

  // A slot that waited one cycle is written in the next one whatever the reads
  // want, so every slot is free again two cycles after it was filled. A slot
  // whose bank no read can take in this cycle is written now and takes a new
  // word at once. The test ignores the hold for a cell under check to keep
  // that cell's lookup off the accept path.
  logic [BANKS-1:0]        slot_valid;
  logic [BANKS-1:0]        slot_aged;
  logic [BANKS-1:0][7:0]   slot_row;
  logic [BANKS-1:0][127:0] slot_data;
  logic [BANKS-1:0]        slot_free;
  logic [BANKS-1:0]        read_possible;

  logic [BANKS-1:0]        direct_steal;
  logic [BANKS-1:0]        slot_put;

  assign slot_free = ~slot_valid | slot_aged | (~read_possible & ~direct_steal);

  // ---------------------------------------------------------------------------
  // Write placement
  // ---------------------------------------------------------------------------

  logic [9:0]  last_region_word;
  logic [9:0]  write_start;
  logic [9:0]  recentre_start;
  logic [1:0]  recentre_bank;
  logic [9:0]  cell_start;
  logic [1:0]  cell_bank;
  logic [10:0] write_end;
  logic [7:0]  start_row;
  logic [7:0]  carry_row;
  logic [7:0]  size_rows;
  logic [7:0]  row_now;
  logic [7:0]  row_next;
  logic [1:0]  start_bank;
  logic [3:0]  target;

  always_comb begin
    target           = (wr_trib < 4'd10) ? wr_trib : 4'd0;
    last_region_word = 10'({trib_size[target], 2'b00} - 11'd1);
    write_start      = wr_recentre ? recentre_start : cell_start;
    start_bank       = wr_recentre ? recentre_bank : cell_bank;
    write_end        = {1'b0, write_start} + {8'd0, wr_count};
    if (write_end > {1'b0, last_region_word})
      write_end = write_end - ({1'b0, last_region_word} + 11'd1);

    size_rows = 8'(trib_size[target] - 9'd1);
    start_row = 8'(write_start[9:2]);
    carry_row = (start_row == size_rows) ? 8'd0 : start_row + 8'd1;
    row_now   = trib_base[target] + start_row;
    row_next  = trib_base[target] + carry_row;
  end

  logic [BANKS-1:0]        place_valid;
  logic [BANKS-1:0][7:0]   place_row;
  logic [BANKS-1:0][127:0] place_data;

  // Bank b takes word (b - start_bank) mod 4 of the request. Its row moves
  // on to the next one when its place in the row comes before the start.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] word;
      logic [1:0] place;
      word           = 2'(b) - start_bank;
      place          = 2'(b) - target[1:0];
      place_valid[b] = {1'b0, word} < wr_count;
      place_row[b]   = (place < write_start[1:0]) ? row_next : row_now;
      place_data[b]  = wr_word[word];
    end
    wr_accept = wr_valid & ((place_valid & ~slot_free) == '0);
  end

  logic enqueue;
  assign enqueue = wr_valid & wr_accept;

  // ---------------------------------------------------------------------------
  // Write targets
  // ---------------------------------------------------------------------------

  // Worked out in the cycle the cell is checked, so the write in the next
  // cycle only selects. The recentre target comes from a read pointer that
  // stays still until the write, because reads of that tributary are held.
  // A gap cell skips its lead word and zero words, which are written later.
  logic [3:0]  check_trib;
  logic [9:0]  check_last;
  logic [10:0] check_sum;
  logic [10:0] skip_sum;
  logic [10:0] zero_sum;
  logic [4:0]  skip_words;
  logic [4:0]  zero_count;
  logic [9:0]  zero_start;
  logic [7:0]  lead_row_next;
  logic [1:0]  lead_bank_next;
  logic [7:0]  lead_row_check;
  logic [1:0]  lead_bank_check;

  always_comb begin
    check_trib = (cell_lookup < 4'd10) ? cell_lookup : 4'd0;
    check_last = 10'({trib_size[check_trib], 2'b00} - 11'd1);
    check_sum  = {1'b0, rd_offset[check_trib]} + {1'b0, trib_size[check_trib], 1'b0};
    if (check_sum > {1'b0, check_last})
      check_sum = check_sum - ({1'b0, check_last} + 11'd1);
    skip_sum = {1'b0, wr_offset[check_trib]} + {6'd0, cell_skip};
    if (skip_sum > {1'b0, check_last})
      skip_sum = skip_sum - ({1'b0, check_last} + 11'd1);
    zero_sum = {1'b0, wr_offset[check_trib]} + {10'd0, cell_lead};
    if (zero_sum > {1'b0, check_last})
      zero_sum = zero_sum - ({1'b0, check_last} + 11'd1);
    lead_row_next  = trib_base[check_trib] + wr_offset[check_trib][9:2];
    lead_bank_next = wr_offset[check_trib][1:0] + check_trib[1:0];
  end

  always_ff @(posedge clk) begin
    recentre_start <= check_sum[9:0];
    recentre_bank  <= check_sum[1:0] + check_trib[1:0];
    cell_start     <= skip_sum[9:0];
    cell_bank      <= skip_sum[1:0] + check_trib[1:0];
    skip_words     <= cell_skip;
    zero_count     <= cell_skip - {4'd0, cell_lead};
    zero_start     <= zero_sum[9:0];
    lead_row_check <= lead_row_next;
    lead_bank_check <= lead_bank_next;
  end

  // ---------------------------------------------------------------------------
  // Gap words
  // ---------------------------------------------------------------------------

  // The lead word (residue and first zero bytes) and the zero words of a gap
  // go straight to a bank in a cycle that has neither a read nor a slot
  // write there. A word that found no such cycle takes the next one that a
  // read could have taken, so a slot still waits at most one cycle and a
  // cell's words always find their slots free. Zero words are written a row
  // at a time. The tributary's readable fill stays still until every such
  // word is written, so no read can reach them early.
  logic [TRIBS-1:0]        zero_pending;
  logic [TRIBS-1:0][9:0]   zero_next;
  logic [TRIBS-1:0][4:0]   zero_left;
  logic [TRIBS-1:0]        spare_valid;
  logic [TRIBS-1:0][9:0]   spare_start;
  logic [TRIBS-1:0][4:0]   spare_count;
  logic [3:0]              engine_trib;
  logic [BANKS-1:0]        engine_mask;
  logic [7:0]              engine_row;
  logic                    engine_last;

  localparam int LEADS = 3;

  // A row picked in the cycle its tributary was reset is dropped unwritten
  logic [TRIBS-1:0] reinit_q;
  logic             engine_stale;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reinit_q <= '0;
    else
      reinit_q <= reinit;
  end

  assign engine_stale = reinit_q[engine_trib];

  logic [LEADS-1:0][BANKS-1:0] lead_here;
  logic [LEADS-1:0][3:0]       lead_trib;
  logic [LEADS-1:0][7:0]       lead_row;
  logic [LEADS-1:0][63:0]      lead_data;
  logic [LEADS-1:0]            lead_valid;
  logic [LEADS-1:0][BANKS-1:0] lead_take;
  logic [BANKS-1:0]            lead_any;

  logic [BANKS-1:0]        direct_want;
  logic [BANKS-1:0]        direct_force;
  logic [BANKS-1:0]        direct_write;
  logic [BANKS-1:0][7:0]   direct_row;
  logic [BANKS-1:0][127:0] direct_data;

  assign lead_busy = &lead_valid;

  always_comb begin
    for (int i = 0; i < LEADS; i++)
      lead_valid[i] = lead_here[i] != '0;
    for (int t = 0; t < TRIBS; t++) begin
      hidden[t]   = zero_pending[t] | spare_valid[t];
      gap_full[t] = spare_valid[t];
      for (int i = 0; i < LEADS; i++)
        if (lead_valid[i] & (lead_trib[i] == 4'(t)))
          hidden[t] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      lead_any[b]    = 1'b0;
      direct_row[b]  = engine_row;
      direct_data[b] = 128'd0;
      for (int i = LEADS - 1; i >= 0; i--)
        if (lead_here[i][b]) begin
          direct_row[b]  = lead_row[i];
          direct_data[b] = {64'd0, lead_data[i]};
        end
      for (int i = 0; i < LEADS; i++) begin
        lead_take[i][b] = direct_write[b] & lead_here[i][b] & ~lead_any[b];
        lead_any[b]     = lead_any[b] | lead_here[i][b];
      end
      direct_want[b]  = lead_any[b] | (engine_mask[b] & ~engine_stale);
      direct_steal[b] = direct_force[b] & direct_want[b] & ~(slot_valid[b] & slot_aged[b]);
    end
  end

  // Next row of zero words. The engine stays with a tributary until its
  // gap is written and then moves on in turn, except that a tributary whose
  // next cell waits for its gap goes first.
  logic                 pick_valid;
  logic [3:0]           pick;
  logic [9:0]           pick_start;
  logic [4:0]           pick_left;
  logic [2:0]           pick_count;
  logic [BANKS-1:0]     pick_mask;
  logic [7:0]           pick_row;
  logic [9:0]           pick_after;

  always_comb begin
    logic [TRIBS-1:0]   waiting;
    logic [2*TRIBS-1:0] turn;
    logic [3:0]         step;
    logic [4:0]         turn_trib;
    logic [2:0]         room;
    logic [10:0]        after;

    for (int t = 0; t < TRIBS; t++)
      waiting[t] = zero_left[t] != '0;
    turn = {waiting, waiting} >> engine_trib;
    step = 4'd0;
    for (int k = TRIBS - 1; k >= 0; k--)
      if (turn[k])
        step = 4'(k);
    pick_valid = waiting != '0;
    turn_trib  = {1'b0, engine_trib} + {1'b0, step};
    pick       = (turn_trib >= 5'(TRIBS)) ? 4'(turn_trib - 5'(TRIBS)) : turn_trib[3:0];
    if (cell_check & waiting[check_trib])
      pick = check_trib;

    pick_start = zero_next[pick];
    pick_left  = zero_left[pick];
    room       = 3'd4 - {1'b0, pick_start[1:0]};
    pick_count = (pick_left < {2'd0, room}) ? pick_left[2:0] : room;
    pick_row   = trib_base[pick] + pick_start[9:2];
    after      = {1'b0, pick_start} + {8'd0, pick_count};
    pick_after = (after == {trib_size[pick], 2'b00}) ? 10'd0 : after[9:0];

    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] word;
      word         = {1'b0, 2'(b) - pick[1:0]};
      pick_mask[b] = (word >= {1'b0, pick_start[1:0]})
                   & (word < {1'b0, pick_start[1:0]} + pick_count);
    end
  end

  logic [BANKS-1:0] engine_left_mask;
  logic [1:0]       lead_entry;

  assign engine_left_mask = engine_mask & ~(direct_write & ~lead_any);

  always_comb begin
    lead_entry = 2'd0;
    for (int i = LEADS - 1; i >= 0; i--)
      if (!lead_valid[i])
        lead_entry = 2'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_pending <= '0;
      zero_left    <= '0;
      engine_mask  <= '0;
      lead_here    <= '0;
      direct_force <= '0;
      engine_trib  <= '0;
      lead_trib    <= '0;
      spare_valid  <= '0;
    end else begin
      direct_force <= direct_want & ~direct_write;

      if (engine_mask == '0) begin
        if (pick_valid) begin
          engine_mask     <= pick_mask;
          engine_trib     <= pick;
          engine_row      <= pick_row;
          engine_last     <= pick_left == {2'd0, pick_count};
          zero_next[pick] <= pick_after;
          zero_left[pick] <= pick_left - {2'd0, pick_count};
        end
      end else begin
        engine_mask <= engine_left_mask;
        if ((engine_left_mask == '0) & engine_last)
          zero_pending[engine_trib] <= 1'b0;
      end
      if (reinit[engine_trib] | engine_stale)
        engine_mask <= '0;

      // A second gap of a tributary waits in its spare entry until the
      // first one is written.
      for (int t = 0; t < TRIBS; t++)
        if (spare_valid[t] & ~zero_pending[t]) begin
          spare_valid[t]  <= 1'b0;
          zero_pending[t] <= 1'b1;
          zero_next[t]    <= spare_start[t];
          zero_left[t]    <= spare_count[t];
        end

      if (enqueue & (zero_count != '0)) begin
        if (zero_pending[target]) begin
          spare_valid[target] <= 1'b1;
          spare_start[target] <= zero_start;
          spare_count[target] <= zero_count;
        end else begin
          zero_pending[target] <= 1'b1;
          zero_next[target]    <= zero_start;
          zero_left[target]    <= zero_count;
        end
      end

      for (int i = 0; i < LEADS; i++)
        if ((lead_take[i] != '0) | reinit[lead_trib[i]])
          lead_here[i] <= '0;
      if (enqueue & wr_lead) begin
        lead_here[lead_entry] <= 4'b0001 << lead_bank_check;
        lead_trib[lead_entry] <= target;
        lead_row[lead_entry]  <= lead_row_check;
        lead_data[lead_entry] <= wr_lead_data;
      end

      for (int t = 0; t < TRIBS; t++)
        if (reinit[t]) begin
          zero_pending[t] <= 1'b0;
          zero_left[t]    <= '0;
          spare_valid[t]  <= 1'b0;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Read arbitration per bank
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][TRIBS-1:0] asking;
  logic [BANKS-1:0][TRIBS-1:0] candidate;
  logic [BANKS-1:0][TRIBS-1:0] grant;
  logic [BANKS-1:0]            bank_read;
  logic [TRIBS-1:0]            read_grant;
  logic [TRIBS-1:0]            recentre_block;

  always_comb begin
    for (int t = 0; t < TRIBS; t++)
      recentre_block[t] = (wr_valid & wr_recentre & (wr_trib == 4'(t)))
                        | (cell_check & (cell_lookup == 4'(t)));
  end

  function automatic logic [TRIBS-1:0] lowest(input logic [TRIBS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  // Fixed priority is enough: a tributary stops asking once its four
  // prefetch words are claimed, and its next word moves to the next bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TRIBS; t++) begin
        asking[b][t]    = read_request[t] & ~reinit[t]
                        & (fill_words[t] != '0) & (rd_bank[t] == 2'(b))
                        & ~(slot_valid[b] & (slot_row[b] == rd_row[t]));
        candidate[b][t] = asking[b][t] & ~recentre_block[t];
      end
      read_possible[b] = asking[b] != '0;
      if ((slot_valid[b] & slot_aged[b]) | direct_steal[b])
        grant[b] = '0;
      else
        grant[b] = lowest(candidate[b]);
      bank_read[b] = grant[b] != '0;
    end

    read_grant = '0;
    for (int b = 0; b < BANKS; b++)
      read_grant = read_grant | grant[b];
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b]      = bank_read[b] | slot_valid[b] | direct_want[b];
      bank_we[b]      = ~bank_read[b] & (slot_valid[b] | direct_want[b]);
      bank_addr[b]    = (slot_valid[b] & ~direct_steal[b]) ? slot_row[b] : direct_row[b];
      bank_wdata[b]   = (slot_valid[b] & ~direct_steal[b]) ? slot_data[b] : direct_data[b];
      direct_write[b] = direct_want[b] & ~bank_read[b] & (direct_steal[b] | ~slot_valid[b]);
      slot_put[b]     = slot_valid[b] & ~bank_read[b] & ~direct_steal[b];
      for (int t = 0; t < TRIBS; t++)
        if (grant[b][t])
          bank_addr[b] = rd_row[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_aged  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (enqueue & place_valid[b]) begin
          slot_valid[b] <= 1'b1;
          slot_aged[b]  <= 1'b0;
        end else if (slot_put[b]) begin
          slot_valid[b] <= 1'b0;
          slot_aged[b]  <= 1'b0;
        end else if (slot_valid[b]) begin
          slot_aged[b]  <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic         slot_clk;
    logic [7:0]   row_q;
    logic [127:0] data_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (enqueue & place_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_q  <= place_row[b];
      data_q <= place_data[b];
    end

    assign slot_row[b]  = row_q;
    assign slot_data[b] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers and fill per tributary
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_offset   <= '0;
      rd_offset   <= '0;
      rd_row      <= '0;
      rd_bank     <= '0;
      fill_words  <= '0;
      used_words  <= '0;
      read_return <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        logic        written;
        logic        freeze;
        logic [10:0] used_write;
        logic [10:0] used_hold;
        logic [10:0] used_next;
        logic [9:0]  last_word;

        // The outcomes are formed ahead of the accept and the read grant,
        // which only select. Words behind a gap stay unreadable until the
        // gap's words are written.
        written    = enqueue & (wr_trib == 4'(t));
        freeze     = hidden[t] | (wr_valid & (wr_trib == 4'(t)) & (skip_words != '0));
        last_word  = 10'({trib_size[t], 2'b00} - 11'd1);
        used_write = (wr_recentre ? {1'b0, trib_size[t], 1'b0} : used_words[t])
                   + {8'd0, wr_count} + {6'd0, skip_words};
        used_hold  = written ? used_write : used_words[t];
        used_next  = read_grant[t] ? used_hold - 11'd1 : used_hold;

        read_return[t] <= read_grant[t] & ~reinit[t];

        if (reinit[t]) begin
          wr_offset[t]  <= '0;
          rd_offset[t]  <= '0;
          rd_row[t]     <= next_base[t];
          rd_bank[t]    <= 2'(t);
          fill_words[t] <= '0;
          used_words[t] <= '0;
        end else begin
          if (written)
            wr_offset[t] <= write_end[9:0];
          used_words[t] <= used_next;
          if (!freeze)
            fill_words[t] <= used_next;
          else if (read_grant[t])
            fill_words[t] <= fill_words[t] - 11'd1;
          if (read_grant[t]) begin
            rd_bank[t] <= rd_bank[t] + 2'd1;
            if (rd_offset[t] == last_word) begin
              rd_offset[t] <= '0;
              rd_row[t]    <= trib_base[t];
            end else begin
              rd_offset[t] <= rd_offset[t] + 10'd1;
              if (rd_offset[t][1:0] == 2'd3)
                rd_row[t] <= rd_row[t] + 8'd1;
            end
          end
        end
      end
    end
  end

endmodule
