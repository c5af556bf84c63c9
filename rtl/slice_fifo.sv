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
  logic [TRIBS-1:0]      hidden;
  logic [TRIBS-1:0]      read_grant;

  assign reinit = activate | deactivate;

  // ---------------------------------------------------------------------------
  // Write slots, one per bank
  // ---------------------------------------------------------------------------

  // A slot that waited one cycle is written in the next one whatever the reads
  // want, so every slot is free again two cycles after it was filled. A slot
  // whose bank no read can take in this cycle is written now and takes a new
  // word at once. The test ignores the hold of a recentre write to keep that
  // write's own request off the accept path.
  logic [BANKS-1:0]        slot_valid;
  logic [BANKS-1:0]        slot_aged;
  logic [BANKS-1:0][7:0]   slot_row;
  logic [BANKS-1:0][127:0] slot_data;
  logic [BANKS-1:0]        slot_free;
  logic [BANKS-1:0]        read_possible;

  logic [BANKS-1:0]        direct_steal;
  logic [BANKS-1:0]        slot_put;
  logic [BANKS-1:0]        bank_read;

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
  // cycle only selects. A read of the checked tributary may be granted in
  // the check cycle, so the recentre target is formed from the read pointer
  // both as it stands and one word on, and the grant picks one. The pointer
  // then stands still until the write, because the recentre write holds the
  // tributary's reads. A gap cell skips its lead word and zero words, which
  // are written later.
  logic [3:0]  check_trib;
  logic [9:0]  check_last;
  logic [10:0] check_sum;
  logic [9:0]  check_step;
  logic        check_read;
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
    check_step = (check_sum[9:0] == check_last) ? 10'd0 : check_sum[9:0] + 10'd1;
    skip_sum = {1'b0, wr_offset[check_trib]} + {6'd0, cell_skip};
    if (skip_sum > {1'b0, check_last})
      skip_sum = skip_sum - ({1'b0, check_last} + 11'd1);
    zero_sum = {1'b0, wr_offset[check_trib]} + {10'd0, cell_lead};
    if (zero_sum > {1'b0, check_last})
      zero_sum = zero_sum - ({1'b0, check_last} + 11'd1);
    lead_row_next  = trib_base[check_trib] + wr_offset[check_trib][9:2];
    lead_bank_next = wr_offset[check_trib][1:0] + check_trib[1:0];
  end

  assign check_read = cell_check & read_grant[check_trib];

  always_ff @(posedge clk) begin
    recentre_start <= check_read ? check_step : check_sum[9:0];
    recentre_bank  <= (check_read ? check_step[1:0] : check_sum[1:0]) + check_trib[1:0];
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
  // write there. A word that a read kept from its bank takes the bank in the
  // next cycle that no aged slot needs, so a slot still waits at most one
  // cycle and a cell's words always find their slots free. The tributary's
  // readable fill stays still until every such word is written, so no read
  // can reach them early.
  localparam int LEADS   = 6;
  localparam int ENTRIES = 8;
  localparam int WAITS   = ENTRIES - 1;
  localparam int DEPTH   = 2;

  // A recentre or a reset of a tributary drops its gaps, issued words and
  // lead words. A word written in the flush cycle itself lands before the
  // recentre cell's slot writes, which start in the next cycle.
  logic [TRIBS-1:0] flush;

  always_comb begin
    for (int t = 0; t < TRIBS; t++)
      flush[t] = reinit[t] | (wr_valid & wr_recentre & (target == 4'(t)));
  end

  // Gaps per tributary
  logic [TRIBS-1:0]        work_valid;
  logic [TRIBS-1:0][9:0]   zero_next;
  logic [TRIBS-1:0][4:0]   zero_left;
  logic [9:0]              wait_start [TRIBS][WAITS];
  logic [4:0]              wait_count [TRIBS][WAITS];
  logic [TRIBS-1:0][2:0]   wait_n;
  logic [TRIBS-1:0][3:0]   entries;

  // Issued words per bank, oldest in place 0
  logic [BANKS-1:0][DEPTH-1:0]       queue_valid;
  logic [BANKS-1:0][DEPTH-1:0][7:0]  queue_row;
  logic [BANKS-1:0][DEPTH-1:0][3:0]  queue_trib;
  logic [BANKS-1:0]                  queue_pop;
  logic                              queue_room;

  // Lead words, allocated in rotation and written oldest first
  logic [LEADS-1:0]            lead_valid;
  logic [LEADS-1:0][3:0]       lead_trib;
  logic [LEADS-1:0][1:0]       lead_bank;
  logic [LEADS-1:0][7:0]       lead_row;
  logic [LEADS-1:0][63:0]      lead_data;
  logic [2:0]                  lead_in;
  logic [LEADS-1:0]            lead_oldest;
  logic [LEADS-1:0]            lead_take;
  logic                        lead_free;
  logic [1:0]                  oldest_bank;
  logic [7:0]                  oldest_row;
  logic [63:0]                 oldest_data;
  logic [BANKS-1:0]            lead_want;

  logic [BANKS-1:0]        direct_want;
  logic [BANKS-1:0]        direct_force;
  logic [BANKS-1:0]        direct_write;
  logic [BANKS-1:0][7:0]   direct_row;
  logic [BANKS-1:0][127:0] direct_data;

  always_comb begin
    queue_room = 1'b1;
    for (int b = 0; b < BANKS; b++)
      queue_room = queue_room & ~queue_valid[b][DEPTH-1];
    for (int t = 0; t < TRIBS; t++) begin
      entries[t]  = {3'd0, work_valid[t]} + {1'b0, wait_n[t]};
      gap_full[t] = entries[t] == 4'(ENTRIES);
      hidden[t]   = work_valid[t] | (wait_n[t] != '0);
      for (int b = 0; b < BANKS; b++)
        for (int d = 0; d < DEPTH; d++)
          if (queue_valid[b][d] & (queue_trib[b][d] == 4'(t)))
            hidden[t] = 1'b1;
      for (int i = 0; i < LEADS; i++)
        if (lead_valid[i] & (lead_trib[i] == 4'(t)))
          hidden[t] = 1'b1;
    end
  end

  // Oldest lead word, the first valid one in rotation from lead_in
  always_comb begin
    logic found;
    found       = 1'b0;
    lead_oldest = '0;
    for (int k = 0; k < LEADS; k++) begin
      int i;
      i = int'(lead_in) + k;
      if (i >= LEADS)
        i = i - LEADS;
      for (int j = 0; j < LEADS; j++)
        if ((i == j) & lead_valid[j] & ~found) begin
          lead_oldest[j] = 1'b1;
          found          = 1'b1;
        end
    end

    oldest_bank = '0;
    oldest_row  = '0;
    oldest_data = '0;
    for (int i = 0; i < LEADS; i++) begin
      oldest_bank = oldest_bank | (lead_bank[i] & {2{lead_oldest[i]}});
      oldest_row  = oldest_row  | (lead_row[i]  & {8{lead_oldest[i]}});
      oldest_data = oldest_data | (lead_data[i] & {64{lead_oldest[i]}});
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lead_want[b]    = (lead_oldest != '0) & (oldest_bank == 2'(b));
      direct_row[b]   = lead_want[b] ? oldest_row : queue_row[b][0];
      direct_data[b]  = {64'd0, oldest_data & {64{lead_want[b]}}};
      direct_want[b]  = lead_want[b] | queue_valid[b][0];
      direct_steal[b] = direct_force[b] & direct_want[b] & ~(slot_valid[b] & slot_aged[b]);
    end
  end

  // The register at lead_in, when in use, holds the oldest word. A steal
  // writes that word in this cycle whatever the reads want, so the register
  // is free again by the gap cell's write in the next cycle.
  always_comb begin
    lead_free = 1'b0;
    for (int i = 0; i < LEADS; i++)
      if (lead_in == 3'(i))
        lead_free = ~lead_valid[i] | direct_steal[lead_bank[i]];
    lead_take = lead_oldest & {LEADS{(direct_write & lead_want) != '0}};
    queue_pop = direct_write & ~lead_want;
  end

  assign lead_busy = ~lead_free;

  // Group pick, registered
  // The tributary with the most gaps goes first, ties in turn after the last
  // one served. A tributary whose last group goes in this cycle is left out,
  // so that the registered pick does not name it again.
  logic             pick_valid;
  logic [3:0]       pick;
  logic [3:0]       engine_trib;
  logic             issue;
  logic             issue_last;
  logic             pick_any;
  logic [3:0]       pick_next;

  always_comb begin
    logic [TRIBS-1:0]   waiting;
    logic [TRIBS-1:0]   longest;
    logic [3:0]         most;
    logic [2*TRIBS-1:0] turn;
    logic [3:0]         step;
    logic [4:0]         from;
    logic [4:0]         turn_trib;

    most = '0;
    for (int t = 0; t < TRIBS; t++) begin
      waiting[t] = work_valid[t] & ~flush[t] & ~(issue_last & (pick == 4'(t)));
      if (waiting[t] && (entries[t] > most))
        most = entries[t];
    end
    for (int t = 0; t < TRIBS; t++)
      longest[t] = waiting[t] & (entries[t] == most);
    from = (engine_trib == 4'd9) ? 5'd0 : {1'b0, engine_trib} + 5'd1;
    turn = {longest, longest} >> from;
    step = 4'd0;
    for (int k = TRIBS - 1; k >= 0; k--)
      if (turn[k])
        step = 4'(k);
    turn_trib = from + {1'b0, step};
    pick_any  = waiting != '0;
    pick_next = (turn_trib >= 5'(TRIBS)) ? 4'(turn_trib - 5'(TRIBS)) : turn_trib[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick       <= '0;
    end else begin
      pick_valid <= pick_any;
      pick       <= pick_next;
    end
  end

  // Group of up to four consecutive words of the picked gap
  logic [9:0]              group_start;
  logic [4:0]              group_left;
  logic [2:0]              group_count;
  logic [BANKS-1:0]        group_mask;
  logic [BANKS-1:0][7:0]   group_row;
  logic [9:0]              group_after;

  always_comb begin
    logic [7:0]  last_row;
    logic [7:0]  row_here;
    logic [7:0]  row_on;
    logic [10:0] after;
    logic [10:0] region;

    group_start = zero_next[pick];
    group_left  = zero_left[pick];
    group_count = (group_left < 5'd4) ? group_left[2:0] : 3'd4;
    last_row    = 8'(trib_size[pick] - 9'd1);
    row_here    = trib_base[pick] + group_start[9:2];
    row_on      = trib_base[pick] + ((group_start[9:2] == last_row) ? 8'd0 : group_start[9:2] + 8'd1);
    region      = {trib_size[pick], 2'b00};
    after       = {1'b0, group_start} + {8'd0, group_count};
    group_after = (after >= region) ? 10'(after - region) : after[9:0];

    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] place;
      logic [1:0] word;
      place         = 2'(b) - pick[1:0];
      word          = place - group_start[1:0];
      group_mask[b] = {1'b0, word} < group_count;
      group_row[b]  = (place < group_start[1:0]) ? row_on : row_here;
    end

    issue      = pick_valid & work_valid[pick] & queue_room;
    issue_last = issue & (group_left <= 5'd4) & (wait_n[pick] == '0);
  end

  // Gap and issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid   <= '0;
      wait_n       <= '0;
      queue_valid  <= '0;
      lead_valid   <= '0;
      lead_in      <= '0;
      direct_force <= '0;
      engine_trib  <= '0;
    end else begin
      // A read that takes the bank from a waiting word forces that word in
      // next. Slot writes neither set nor clear the force, which keeps a
      // read's wait to one aged slot, one forced word and one more aged slot.
      direct_force <= direct_want & (bank_read | (direct_force & ~direct_write));

      if (issue)
        engine_trib <= pick;

      for (int b = 0; b < BANKS; b++) begin
        logic       keep_head;
        logic       keep_next;
        logic       add;
        keep_head = queue_valid[b][0] & ~queue_pop[b] & ~flush[queue_trib[b][0]];
        keep_next = queue_valid[b][1] & ~flush[queue_trib[b][1]];
        add       = issue & group_mask[b] & ~flush[pick];
        if (keep_head) begin
          queue_valid[b][1] <= keep_next | add;
          if (!keep_next) begin
            queue_row[b][1]  <= group_row[b];
            queue_trib[b][1] <= pick;
          end
        end else if (keep_next) begin
          queue_valid[b][0] <= 1'b1;
          queue_row[b][0]   <= queue_row[b][1];
          queue_trib[b][0]  <= queue_trib[b][1];
          queue_valid[b][1] <= add;
          queue_row[b][1]   <= group_row[b];
          queue_trib[b][1]  <= pick;
        end else begin
          queue_valid[b][0] <= add;
          queue_row[b][0]   <= group_row[b];
          queue_trib[b][0]  <= pick;
          queue_valid[b][1] <= 1'b0;
        end
      end

      for (int t = 0; t < TRIBS; t++) begin
        logic       advance;
        logic       finish;
        logic       fresh;
        logic       to_work;
        logic       to_wait;
        logic [2:0] held;

        advance = issue & (pick == 4'(t));
        finish  = advance & (group_left <= 5'd4);
        fresh   = enqueue & (zero_count != '0) & (target == 4'(t));
        held    = wait_n[t] - {2'd0, finish & (wait_n[t] != '0)};
        to_work = fresh & (~work_valid[t] | (finish & (wait_n[t] == '0)));
        to_wait = fresh & ~to_work;

        if (advance) begin
          zero_next[t] <= group_after;
          zero_left[t] <= group_left - {2'd0, group_count};
        end

        // The head of the waiting gaps moves up in the cycle the working gap
        // issues its last group.
        if (finish) begin
          if (wait_n[t] != '0) begin
            zero_next[t] <= wait_start[t][0];
            zero_left[t] <= wait_count[t][0];
            for (int i = 0; i < WAITS - 1; i++) begin
              wait_start[t][i] <= wait_start[t][i + 1];
              wait_count[t][i] <= wait_count[t][i + 1];
            end
          end else if (!to_work) begin
            work_valid[t] <= 1'b0;
          end
        end

        if (to_work) begin
          work_valid[t] <= 1'b1;
          zero_next[t]  <= zero_start;
          zero_left[t]  <= zero_count;
        end
        if (to_wait) begin
          wait_start[t][held] <= zero_start;
          wait_count[t][held] <= zero_count;
        end
        wait_n[t] <= held + {2'd0, to_wait};

        if (flush[t]) begin
          work_valid[t] <= 1'b0;
          wait_n[t]     <= '0;
        end
      end

      for (int i = 0; i < LEADS; i++) begin
        if (lead_take[i] | flush[lead_trib[i]])
          lead_valid[i] <= 1'b0;
        if (enqueue & wr_lead & (lead_in == 3'(i))) begin
          lead_valid[i] <= 1'b1;
          lead_trib[i]  <= target;
          lead_bank[i]  <= lead_bank_check;
          lead_row[i]   <= lead_row_check;
          lead_data[i]  <= wr_lead_data;
        end
      end
      if (enqueue & wr_lead)
        lead_in <= (lead_in == 3'(LEADS - 1)) ? 3'd0 : lead_in + 3'd1;
    end
  end


  // ---------------------------------------------------------------------------
  // Read arbitration per bank
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][TRIBS-1:0] asking;
  logic [BANKS-1:0][TRIBS-1:0] candidate;
  logic [BANKS-1:0][TRIBS-1:0] grant;
  logic [TRIBS-1:0]            recentre_block;

  always_comb begin
    for (int t = 0; t < TRIBS; t++)
      recentre_block[t] = wr_valid & wr_recentre & (wr_trib == 4'(t));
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
