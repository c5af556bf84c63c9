// ----------------------------------------------------------------------------
// fifo_harness.sv : slice with frame timing, cell feed and lane check
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fifo_harness #(
`ifdef STAGE_GROUPS
  parameter int STAGE_GROUPS = `STAGE_GROUPS
`else
  parameter int STAGE_GROUPS = 2
`endif
);

  localparam int    TRIBS        = 10;
  localparam int    QUEUE_CELLS  = 4;
  localparam int    BURST_EXCESS = 9;
  localparam int    MAX_CELLS    = 65536;
  localparam int    CELL_BYTES   = 56;
  localparam real   FRAME_CYCLES = 298929.0 / 256.0;
  localparam real   MF_CYCLES    = 80.0 * FRAME_CYCLES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         push = 1'b0;
  logic         lost = 1'b0;
  logic [483:0] push_cell = '0;
  logic         drop;
  logic         feed_valid;
  logic         feed_last;
  logic [255:0] feed_data;
  logic         feed_ready;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [6:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         frame_pulse = 1'b0;
  logic         tim_word;
  logic         tim_fs;
  logic         tim_mfs;
  logic [1:0]   tim_row;
  logic [7:0]   tim_col;
  logic [7:0]   tim_mfas;
  logic [6:0]   tim_omfi;
  logic         timing_ack;
  logic [31:0]  timing_rdata;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_fs;
  logic         out_mfs;
  logic [3:0]   scan_out;
  longint       cyc = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cyc = cyc + 1;

  ingest_queue #(
    .QUEUE_CELLS (QUEUE_CELLS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_cell  (push_cell),
    .drop       (drop),
    .feed_valid (feed_valid),
    .feed_ready (feed_ready),
    .feed_last  (feed_last),
    .feed_data  (feed_data)
  );

  emux_timing u_timing (
    .clk         (clk),
    .core_reset  (~rst_n),
    .scan_en     (1'b0),
    .frame_pulse (frame_pulse),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (6'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (timing_ack),
    .cfg_rdata   (timing_rdata),
    .tim_word    (tim_word),
    .tim_fs      (tim_fs),
    .tim_mfs     (tim_mfs),
    .tim_row     (tim_row),
    .tim_col     (tim_col),
    .tim_mfas    (tim_mfas),
    .tim_omfi    (tim_omfi)
  );

  emux_slice #(
    .STAGE_GROUPS (STAGE_GROUPS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .feed_valid (feed_valid),
    .feed_last  (feed_last),
    .feed_data  (feed_data),
    .feed_ready (feed_ready),
    .tim_word   (tim_word),
    .tim_fs     (tim_fs),
    .tim_mfs    (tim_mfs),
    .tim_row    (tim_row),
    .tim_col    (tim_col),
    .tim_mfas   (tim_mfas),
    .tim_omfi   (tim_omfi),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_fs     (out_fs),
    .out_mfs    (out_mfs)
  );

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  task automatic cfg_write(input logic [6:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
    while (!cfg_ack)
      @(negedge clk);
  endtask

  task automatic cfg_read(input logic [6:0] address, output logic [31:0] data);
    @(negedge clk);
    cfg_req  = 1'b1;
    cfg_we   = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack)
      @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Slot owner of TS 1 to 80, used by the lane check as well
  int owner [80];

  task automatic map_slots();
    for (int k = 0; k < 10; k++) begin
      logic [31:0] word;
      for (int i = 0; i < 8; i++)
        word[4*i +: 4] = (owner[8*k + i] < 0) ? 4'hf : 4'(owner[8*k + i]);
      cfg_write(7'(k), word);
    end
  endtask

  // Tributary t with region [4 base, 4 base + 4 size) words and nominal Cm
  int size [TRIBS];
  int cm [TRIBS];

  task automatic enable_trib(input int t, input int base, input int units, input int nominal);
    size[t] = units;
    cm[t]   = nominal;
    cfg_write(7'h10 + 7'(t), 32'h8000_0000 | (32'(units % 256) << 8) | 32'(base));
    cfg_write(7'h20 + 7'(t), 32'(nominal));
  endtask

  task automatic apply();
    cfg_write(7'h40, 32'd1);
  endtask

  task automatic reset_all();
    for (int s = 0; s < 80; s++)
      owner[s] = -1;
    for (int t = 0; t < TRIBS; t++) begin
      size[t] = 0;
      cm[t]   = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Frame pulses
  // ---------------------------------------------------------------------------

  bit  pulses_on = 1'b0;
  real next_pulse = 0.0;

  always @(negedge clk) begin
    frame_pulse = 1'b0;
    if (pulses_on && real'(cyc) >= next_pulse) begin
      frame_pulse = 1'b1;
      next_pulse  = next_pulse + FRAME_CYCLES;
    end
  end

  task automatic start_pulses();
    next_pulse = real'(cyc) + 2.0;
    pulses_on  = 1'b1;
  endtask

  // Pulses moved this far from the flywheel are stray, and the third one
  // resynchronizes the frame.
  task automatic shift_pulses(input int cycles);
    next_pulse = next_pulse + real'(cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Client streams
  // ---------------------------------------------------------------------------

  // Byte k of a tributary's stream is a hash of t and k, never zero, so that
  // a word of eight or more bytes names its place. A lost cell leaves zeros.
  bit lost_cell [TRIBS][MAX_CELLS];
  int next_cell [TRIBS];

  function automatic logic [7:0] client_byte(input int t, input longint k);
    logic [31:0] h;
    h = 32'(k) * 32'h9E37_79B1 + 32'(t + 1) * 32'h85EB_CA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return (h[7:0] == 8'd0) ? 8'd1 : h[7:0];
  endfunction

  function automatic logic [7:0] stream_byte(input int t, input longint k);
    longint number;
    number = k / CELL_BYTES;
    if (number >= MAX_CELLS || number >= next_cell[t] || lost_cell[t][number])
      return 8'd0;
    return client_byte(t, k);
  endfunction

  // ---------------------------------------------------------------------------
  // Cell feed
  // ---------------------------------------------------------------------------

  // Each tributary earns its bytes at its rate times a factor. A script of
  // cells and losses goes first, each at the earliest cycle that the burst
  // bound allows, and then the tributaries at their rates in turn.
  real credit [TRIBS];
  real pace [TRIBS];
  bit  feeding [TRIBS];
  int  script_trib [$];
  bit  script_lost [$];
  int  run = 0;
  int  excess = 0;
  int  pushes = 0;
  int  losses = 0;
  int  drops = 0;
  int  turn = 0;

  function automatic real trib_rate(input int t, input int slots, input real factor);
    return factor * real'(cm[t]) * real'(slots) / MF_CYCLES;
  endfunction

  task automatic feed_at(input int t, input int slots, input real factor);
    pace[t]    = trib_rate(t, slots, factor);
    credit[t]  = 0.0;
    feeding[t] = 1'b1;
  endtask

  task automatic feed_stop(input int t);
    feeding[t] = 1'b0;
  endtask

  task automatic queue_cell(input int t, input bit is_lost);
    script_trib.push_back(t);
    script_lost.push_back(is_lost);
  endtask

  task automatic wait_script();
    while (script_trib.size() != 0)
      @(negedge clk);
  endtask

  function automatic logic [483:0] make_cell(input int t);
    logic [483:0] bits;
    longint       n;
    n    = next_cell[t];
    bits = '0;
    for (int j = 0; j < CELL_BYTES; j++)
      bits[8*j +: 8] = client_byte(t, n * CELL_BYTES + j);
    bits[451:448] = 4'(t);
    bits[458:452] = 7'(n % 128);
    bits[482:459] = 24'(cm[t] * 1024);
    return bits;
  endfunction

  always @(negedge clk) begin
    int pick;
    push = 1'b0;
    lost = 1'b0;
    for (int t = 0; t < TRIBS; t++)
      if (feeding[t])
        credit[t] = credit[t] + pace[t];
    if (rst_n && ((run > 0) ? run : 0) + 1 <= BURST_EXCESS) begin
      pick = -1;
      if (script_trib.size() != 0) begin
        pick = script_trib.pop_front();
        if (script_lost.pop_front()) begin
          lost = 1'b1;
          lost_cell[pick][next_cell[pick]] = 1'b1;
          next_cell[pick]++;
          pick = -1;
        end
      end else begin
        for (int k = 0; k < TRIBS && pick < 0; k++) begin
          int t;
          t = (turn + k) % TRIBS;
          if (feeding[t] && credit[t] >= real'(CELL_BYTES))
            pick = t;
        end
        if (pick >= 0) begin
          credit[pick] = credit[pick] - real'(CELL_BYTES);
          turn         = (pick + 1) % TRIBS;
        end
      end
      if (pick >= 0) begin
        push      = 1'b1;
        push_cell = make_cell(pick);
        next_cell[pick]++;
      end
    end
  end

  // Largest 2 n - W over the windows ending in each cycle
  always @(posedge clk) begin
    if (rst_n) begin
      run = ((run > 0) ? run : 0) + ((push | lost) ? 1 : -1);
      if (run > excess)
        excess = run;
      if (push)
        pushes++;
      if (lost)
        losses++;
      if (drop)
        drops++;
    end
  end

  // ---------------------------------------------------------------------------
  // Writer stalls on the prefetch rings
  // ---------------------------------------------------------------------------

  int     stall = 0;
  int     longest_stall = 0;
  longint stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_scatter.plan_valid && dut.u_scatter.stage_room && !dut.restart
        && !(&dut.u_scatter.consume_ready)) begin
      stall++;
      stall_cycles++;
      if (stall > longest_stall)
        longest_stall = stall;
    end else begin
      stall = 0;
    end
  end

  // Recentres, and those with a read of their tributary granted in the
  // cycle in which the cell is checked
  int recentres = 0;
  int recentre_reads = 0;

  always @(posedge clk) begin
    if (rst_n && dut.count_recentre) begin
      recentres++;
      if (dut.u_fifo.read_grant[dut.cell_lookup])
        recentre_reads++;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane check
  // ---------------------------------------------------------------------------

  // The slot bytes of each tributary are cut into group words of M bytes. A
  // word of zeros is stuff, an underrun or gap fill, so it only adds to the
  // zero words pending. A word with any other byte must equal the stream at
  // its place, after as many of the pending zero words as the stream has
  // zeros there. After a restart, and once after a recentre, whose half
  // region of stale words the stream does not hold, the place is found again
  // by search.
  bit          jump_allowed [TRIBS];
  int          slots [TRIBS];
  longint      place [TRIBS];
  longint      pending [TRIBS];
  bit          seeking [TRIBS];
  logic [7:0]  group_word [TRIBS][80];
  int          group_fill [TRIBS];
  longint      words_checked = 0;
  longint      zero_words = 0;
  int          errors = 0;
  int          restarts = 0;
  bit          check_on = 1'b0;
  int          row = 0;
  int          col = 0;
  bit          framed = 1'b0;

  task automatic count_slots();
    for (int t = 0; t < TRIBS; t++) begin
      slots[t]      = 0;
      place[t]      = 0;
      pending[t]    = 0;
      seeking[t]    = 1'b0;
      group_fill[t] = 0;
      jump_allowed[t] = 1'b0;
    end
    for (int s = 0; s < 80; s++)
      if (owner[s] >= 0)
        slots[owner[s]]++;
  endtask

  function automatic bit stream_equal(input int t, input longint at);
    for (int i = 0; i < slots[t]; i++)
      if (stream_byte(t, at + i) !== group_word[t][i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit stream_zero(input int t, input longint at);
    for (int i = 0; i < slots[t]; i++)
      if (stream_byte(t, at + i) != 8'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string word_text(input int t);
    string text;
    text = "";
    for (int i = 0; i < slots[t] && i < 16; i++)
      text = {text, $sformatf("%02h", group_word[t][i])};
    return text;
  endfunction

  task automatic end_group(input int t);
    bit     nonzero;
    bit     found;
    longint at;
    nonzero = 1'b0;
    for (int i = 0; i < slots[t]; i++)
      if (group_word[t][i] != 8'd0)
        nonzero = 1'b1;
    if (!nonzero) begin
      pending[t]++;
      zero_words++;
      return;
    end
    words_checked++;
    found = 1'b0;
    at    = place[t];
    for (longint j = 0; j <= pending[t] && !found; j++) begin
      if (stream_equal(t, at)) begin
        found = 1'b1;
      end else if (stream_zero(t, at)) begin
        at = at + slots[t];
      end else begin
        break;
      end
    end
    if (!found) begin
      if (seeking[t] || errors < 10)
        for (longint k = place[t]; k < place[t] + 32768 && !found; k++)
          if (stream_equal(t, k)) begin
            found = 1'b1;
            at    = k;
          end
      if (jump_allowed[t]) begin
        seeking[t]      = 1'b1;
        jump_allowed[t] = 1'b0;
      end else if (!seeking[t]) begin
        seeking[t] = 1'b1;
        errors++;
        if (errors <= 10)
          $display("ERROR fifo_harness: cycle %0d tributary %0d word %s at stream byte %0d, %s",
                   cyc, t, word_text(t), place[t],
                   found ? $sformatf("found at byte %0d", at) : "found nowhere");
      end
    end
    if (found) begin
      place[t]   = at + slots[t];
      seeking[t] = 1'b0;
    end
    pending[t] = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (out_fs) begin
        // A frame cut before its last word is a restart
        if (framed && !(row == 3 && col == 239)) begin
          restarts++;
          for (int t = 0; t < TRIBS; t++) begin
            seeking[t]    = 1'b1;
            group_fill[t] = 0;
          end
        end
        framed = 1'b1;
        row    = 0;
        col    = 0;
      end
      if (framed && col > 0) begin
        for (int j = 0; j < ((col == 238) ? 8 : 16); j++) begin
          int k;
          int s;
          int t;
          k = 3800 * row + 16 * (col - 1) + j;
          s = k % 80;
          t = owner[s];
          if (t >= 0) begin
            group_word[t][group_fill[t]] = out_data[8*j +: 8];
            group_fill[t]++;
          end
          if (s == 79)
            for (int u = 0; u < TRIBS; u++)
              if (slots[u] > 0) begin
                if (check_on && group_fill[u] == slots[u])
                  end_group(u);
                group_fill[u] = 0;
              end
        end
      end
      if (framed) begin
        col++;
        if (col == 239 && row < 3) begin
          col = 0;
          row++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and verdict
  // ---------------------------------------------------------------------------

  logic [31:0] slips;
  logic [31:0] underruns;
  logic [31:0] gap_cells;
  logic [31:0] drop_full;

  task automatic read_counters();
    cfg_read(7'h46, slips);
    cfg_read(7'h45, underruns);
    cfg_read(7'h43, gap_cells);
    cfg_read(7'h42, drop_full);
  endtask

  task automatic verdict(input string name, input int slips_allowed);
    read_counters();
    $display("NOTE %s: STAGE_GROUPS %0d, %0d cells pushed, %0d lost, %0d dropped at the queue, largest 2 n - W %0d",
             name, STAGE_GROUPS, pushes, losses, drops, excess);
    $display("NOTE %s: SLIPS %0d, UNDERRUNS %0d, GAP_CELLS %0d, DROP_FULL %0d, restarts %0d",
             name, slips, underruns, gap_cells, drop_full, restarts);
    $display("NOTE %s: %0d data words checked, %0d zero words, %0d out of place",
             name, words_checked, zero_words, errors);
    $display("NOTE %s: writer held by the rings for %0d cycles, longest %0d", name, stall_cycles, longest_stall);
    if (recentres != 0)
      $display("NOTE %s: %0d recentres, %0d with a read granted in the check cycle", name, recentres, recentre_reads);
    if (excess > BURST_EXCESS)
      $error("%s: pattern beyond the burst bound (2 n - W = %0d)", name, excess);
    if (words_checked == 0)
      $error("%s: no data word reached the lane", name);
    if (errors != 0)
      $error("%s: %0d data words with client bytes out of place or zeros in their place", name, errors);
    if (slips > 32'(slips_allowed))
      $error("%s: SLIPS %0d, at most %0d expected", name, slips, slips_allowed);
    if (drops != 0 || drop_full != 0)
      $error("%s: %0d cells dropped at the queue and %0d for room", name, drops, drop_full);
  endtask

endmodule
