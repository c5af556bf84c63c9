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
  output logic                 wr_accept,
  input  logic                 cell_check,
  input  logic [3:0]           cell_lookup,

  input  logic [9:0]           read_request,
  output logic [9:0]           read_return,
  output logic [9:0][10:0]     fill_words,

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
  // word at once, so gap fill runs at four words per cycle between reads.
  // The test ignores the hold for a cell under check to keep that cell's
  // lookup off the accept path.
  logic [BANKS-1:0]        slot_valid;
  logic [BANKS-1:0]        slot_aged;
  logic [BANKS-1:0][7:0]   slot_row;
  logic [BANKS-1:0][127:0] slot_data;
  logic [BANKS-1:0]        slot_free;
  logic [BANKS-1:0]        read_possible;

  assign slot_free = ~slot_valid | slot_aged | ~read_possible;

  // ---------------------------------------------------------------------------
  // Write placement
  // ---------------------------------------------------------------------------

  logic [9:0]  last_region_word;
  logic [9:0]  write_start;
  logic [9:0]  recentre_start;
  logic [1:0]  recentre_bank;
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
    write_start      = wr_recentre ? recentre_start : wr_offset[target];
    start_bank       = wr_recentre ? recentre_bank : wr_offset[target][1:0] + target[1:0];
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
  // Recentre target
  // ---------------------------------------------------------------------------

  // Worked out in the cycle the cell is checked, from a read pointer that
  // stays still until its write, because reads of that tributary are held.
  logic [3:0]  check_trib;
  logic [9:0]  check_last;
  logic [10:0] check_sum;

  always_comb begin
    check_trib = (cell_lookup < 4'd10) ? cell_lookup : 4'd0;
    check_last = 10'({trib_size[check_trib], 2'b00} - 11'd1);
    check_sum  = {1'b0, rd_offset[check_trib]} + {1'b0, trib_size[check_trib], 1'b0};
    if (check_sum > {1'b0, check_last})
      check_sum = check_sum - ({1'b0, check_last} + 11'd1);
  end

  always_ff @(posedge clk) begin
    recentre_start <= check_sum[9:0];
    recentre_bank  <= check_sum[1:0] + check_trib[1:0];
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
      if (slot_valid[b] & slot_aged[b])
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
      bank_ce[b]    = bank_read[b] | slot_valid[b];
      bank_we[b]    = ~bank_read[b] & slot_valid[b];
      bank_addr[b]  = slot_row[b];
      bank_wdata[b] = slot_data[b];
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
        end else if (slot_valid[b] & ~bank_read[b]) begin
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
      read_return <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        logic        written;
        logic [10:0] fill_write;
        logic [10:0] fill_hold;
        logic [9:0]  last_word;

        // The outcomes are formed ahead of the accept and the read grant,
        // which only select.
        written    = enqueue & (wr_trib == 4'(t));
        last_word  = 10'({trib_size[t], 2'b00} - 11'd1);
        fill_write = (wr_recentre ? {1'b0, trib_size[t], 1'b0} : fill_words[t]) + {8'd0, wr_count};
        fill_hold  = written ? fill_write : fill_words[t];

        read_return[t] <= read_grant[t] & ~reinit[t];

        if (reinit[t]) begin
          wr_offset[t]  <= '0;
          rd_offset[t]  <= '0;
          rd_row[t]     <= next_base[t];
          rd_bank[t]    <= 2'(t);
          fill_words[t] <= '0;
        end else begin
          if (written)
            wr_offset[t] <= write_end[9:0];
          fill_words[t] <= read_grant[t] ? fill_hold - 11'd1 : fill_hold;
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
