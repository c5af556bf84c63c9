// ----------------------------------------------------------------------------
// zero_queue_tb.sv : ingest queue and slice under gap waits
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module zero_queue_tb;

  // Queue depth of emux_ingest
  localparam int QUEUE_CELLS  = 4;
  localparam int BURST_EXCESS = 9;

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
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_fs;
  logic         out_mfs;
  logic [3:0]   scan_out;
  longint       cyc = 0;
  int           seq [10];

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

  emux_slice dut (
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
    .tim_word   (1'b0),
    .tim_fs     (1'b0),
    .tim_mfs    (1'b0),
    .tim_row    (2'd0),
    .tim_col    (8'd0),
    .tim_mfas   (8'd0),
    .tim_omfi   (7'd0),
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
  // Burst bound, queue occupancy and drops
  // ---------------------------------------------------------------------------

  int     run = 0;
  int     excess = 0;
  int     pushes = 0;
  int     losses = 0;
  int     drops = 0;
  int     occupancy = 0;
  longint ready_low = 0;
  longint waits = 0;
  int     wait_cycles = 0;
  int     longest = 0;
  logic   ready_was = 1'b1;
  logic   watching = 1'b0;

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
      if (int'(u_queue.count) > occupancy)
        occupancy = int'(u_queue.count);
      if (watching && !feed_ready) begin
        ready_low++;
        if (ready_was)
          waits++;
        wait_cycles = ready_was ? 1 : wait_cycles + 1;
        if (wait_cycles > longest)
          longest = wait_cycles;
      end
      ready_was = feed_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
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

  // ---------------------------------------------------------------------------
  // Byte stream of each tributary against its bank writes
  // ---------------------------------------------------------------------------

  // Each tributary's stream is kept in 8-byte units, lowest byte first, with
  // 56 zero bytes for each lost cell that a later cell reveals.
  logic [63:0]  stream [10][$];
  logic         primed [10];
  int           pending [10];
  logic         recentred [10];
  logic [127:0] written [4][256];

  always @(posedge clk) begin
    if (dut.u_bank0.ce & dut.u_bank0.we)
      written[0][dut.u_bank0.addr] <= dut.u_bank0.wdata;
    if (dut.u_bank1.ce & dut.u_bank1.we)
      written[1][dut.u_bank1.addr] <= dut.u_bank1.wdata;
    if (dut.u_bank2.ce & dut.u_bank2.we)
      written[2][dut.u_bank2.addr] <= dut.u_bank2.wdata;
    if (dut.u_bank3.ce & dut.u_bank3.we)
      written[3][dut.u_bank3.addr] <= dut.u_bank3.wdata;
  end

  task automatic fresh_streams();
    for (int t = 0; t < 10; t++) begin
      stream[t].delete();
      primed[t]    = 1'b0;
      pending[t]   = 0;
      recentred[t] = 1'b0;
    end
    for (int b = 0; b < 4; b++)
      for (int row = 0; row < 256; row++)
        written[b][row] = 'x;
  endtask

  // Whole words of each tributary's stream, with regions of 24 units at 24 t
  int compared = 0;
  int mismatches = 0;

  task automatic check_streams();
    for (int t = 0; t < 10; t++) begin
      int words;
      words = stream[t].size() / 2;
      if (recentred[t] || words + 4 > 96)
        continue;
      for (int address = 0; address < words; address++) begin
        logic [127:0] expected;
        logic [127:0] seen;
        expected = {stream[t][2 * address + 1], stream[t][2 * address]};
        seen     = written[(address + t) % 4][24 * t + address / 4];
        compared++;
        if (seen !== expected) begin
          if (mismatches < 10)
            $display("NOTE zero_queue_tb: tributary %0d word %0d is %h, expected %h", t, address, seen, expected);
          mismatches++;
        end
      end
    end
  endtask

  // One cell into the queue in the cycle after a falling edge
  task automatic send(input int trib);
    push      = 1'b1;
    push_cell = '0;
    push_cell[447:0]   = {14{32'(cyc)}};
    push_cell[451:448] = 4'(trib);
    push_cell[458:452] = 7'(seq[trib]);
    if (pending[trib] > 8)
      recentred[trib] = 1'b1;
    repeat (7 * pending[trib])
      stream[trib].push_back(64'd0);
    for (int k = 0; k < 7; k++)
      stream[trib].push_back(push_cell[64 * k +: 64]);
    primed[trib]  = 1'b1;
    pending[trib] = 0;
    @(negedge clk);
    push      = 1'b0;
    seq[trib] = seq[trib] + 1;
  endtask

  // One cell lost in the fabric, which counts in the burst bound
  task automatic lose(input int trib);
    lost = 1'b1;
    if (primed[trib])
      pending[trib]++;
    @(negedge clk);
    lost      = 1'b0;
    seq[trib] = seq[trib] + 1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // An odd count of cells leaves a residue. After k cells from activation the
  // write offset is (7 k - 1) / 2, and the lead word lies in bank
  // (offset + t) mod 4, so k = 7, 5, 3 or 1 puts it in the bank asked for.
  function automatic int odd_cells(input int trib, input int bank);
    case ((bank - trib + 12) % 4)
      0:       return 7;
      1:       return 5;
      2:       return 3;
      default: return 1;
    endcase
  endfunction

  // A read takes every bank in every cycle that no aged slot or forced gap
  // word holds, the case that sizes the zero engine.
  task automatic force_reads();
    force dut.u_fifo.read_possible = 4'hf;
    force dut.u_fifo.bank_read = ~((dut.u_fifo.slot_valid & dut.u_fifo.slot_aged) | dut.u_fifo.direct_steal);
  endtask

  // Each tributary has a residue and a gap of 1 lost before a pause, with its
  // lead word in bank 0. The gap cells come back to back, then tributary 0
  // follows in order at the bound.
  task automatic lead_words(input int tributaries, input int tail);
    for (int t = 0; t < tributaries; t++)
      cfg_write(7'h10 + 7'(t), 32'h8000_0000 | (32'd24 << 8) | 32'(24 * t));
    cfg_write(7'h40, 32'd1);
    while (dut.trib_enable[0] !== 1'b1)
      @(negedge clk);

    for (int t = 0; t < tributaries; t++)
      repeat (odd_cells(t, 0)) begin
        send(t);
        idle(3);
      end
    idle(40);
    force_reads();

    for (int t = 0; t < tributaries; t++) begin
      lose(t);
      idle(1);
    end
    idle(20);
    $display("NOTE zero_queue_tb: lead words of %0d gaps in bank 0 from cycle %0d", tributaries, cyc);
    watching = 1'b1;

    for (int t = 0; t < tributaries; t++)
      send(t);
    for (int k = 0; k < tail; k++) begin
      idle(1);
      send(0);
    end
  endtask

  // The worst pattern on tributary 0 behind gaps of 8 of the others at link
  // rate, all without a residue
  task automatic gaps_ahead(input int others, input int tail);
    cfg_write(7'h10, 32'h8000_0000 | (32'd128 << 8));
    for (int t = 1; t <= others; t++)
      cfg_write(7'h10 + 7'(t), 32'h8000_0000 | (32'd12 << 8) | 32'(116 + 12 * t));
    cfg_write(7'h40, 32'd1);
    while (dut.trib_enable[0] !== 1'b1)
      @(negedge clk);

    for (int t = 0; t <= others; t++) begin
      send(t);
      idle(3);
      send(t);
      idle(3);
    end
    idle(40);
    force_reads();

    for (int t = 0; t <= others; t++)
      for (int k = 0; k < 8; k++) begin
        lose(t);
        idle(1);
      end
    idle(20);
    $display("NOTE zero_queue_tb: worst pattern behind %0d gaps of 8 from cycle %0d", others, cyc);
    watching = 1'b1;

    for (int t = 1; t <= others; t++) begin
      send(t);
      idle(1);
    end
    for (int k = 0; k < 9; k++)
      if (k % 2 == 0) begin
        send(0);
      end else begin
        lose(0);
      end
    idle(1);
    for (int k = 0; k < 2 * tail; k++)
      if (k % 2 == 0) begin
        lose(0);
        idle(1);
      end else begin
        send(0);
        idle(1);
      end
  endtask

  // Regions of 24 units, all ten tributaries enabled or none
  task automatic configure(input logic enable);
    for (int t = 0; t < 10; t++)
      cfg_write(7'h10 + 7'(t), (enable ? 32'h8000_0000 : 32'd0) | (32'd24 << 8) | 32'(24 * t));
    cfg_write(7'h40, 32'd1);
    while (dut.trib_enable !== (enable ? 10'h3ff : 10'h000))
      @(negedge clk);
  endtask

  // Random episodes of the lead pattern. Each starts from fresh tributaries,
  // and five to nine of them take an odd count of cells that puts their lead
  // words mostly in one bank. Each loses 1 to 3 cells before a pause, the gap
  // cells come back to back, and random cells follow at one per two cycles,
  // some of them lost.
  task automatic lead_bursts(input int episodes);
    int hit = 0;
    force_reads();
    for (int episode = 0; episode < episodes; episode++) begin
      int order [10];
      int count;
      int bank;
      int together;
      int tail;
      int loss;
      int dropped;

      configure(1'b0);
      configure(1'b1);
      fresh_streams();
      for (int t = 0; t < 10; t++) begin
        seq[t]   = 0;
        order[t] = t;
      end
      order.shuffle();
      count    = $urandom_range(9, 5);
      bank     = $urandom_range(3, 0);
      together = $urandom_range(9, 0) < 7;
      tail     = $urandom_range(30, 5);
      loss     = ($urandom_range(2, 0) == 0) ? 20 : 0;

      for (int n = 0; n < count; n++)
        repeat (odd_cells(order[n], together ? bank : int'($urandom_range(3, 0)))) begin
          send(order[n]);
          idle(3);
        end
      idle(20);
      for (int n = 0; n < count; n++)
        repeat ($urandom_range(3, 1) == 3 ? $urandom_range(3, 2) : 1) begin
          lose(order[n]);
          idle(1);
        end
      idle(20);

      dropped  = drops;
      watching = 1'b1;
      for (int n = 0; n < count; n++)
        send(order[n]);
      for (int k = 0; k < tail; k++) begin
        int t;
        t = $urandom_range(9, 0);
        idle(1);
        if (int'($urandom_range(99, 0)) < loss)
          lose(t);
        else
          send(t);
      end
      idle(150);
      watching = 1'b0;

      // A cell dropped at the queue becomes a gap in the slice, so only an
      // episode without drops is held to the stream sent
      if (drops == dropped) begin
        check_streams();
      end else begin
        hit++;
        $display("NOTE zero_queue_tb: episode %0d, %0d gaps, bank %0s, dropped %0d", episode, count,
                 together ? $sformatf("%0d", bank) : "any", drops - dropped);
      end
    end
    $display("NOTE zero_queue_tb: %0d of %0d episodes dropped cells", hit, episodes);
  endtask

  initial begin
    int tributaries;
    int episodes;
    int seed;
    int others;
    int tail;
    for (int t = 0; t < 10; t++)
      seq[t] = 0;
    fresh_streams();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // No lane reads the words
    if ($value$plusargs("bursts=%d", episodes)) begin
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      process::self().srandom(seed);
      lead_bursts(episodes);
    end else if ($value$plusargs("others=%d", others)) begin
      if (!$value$plusargs("tail=%d", tail))
        tail = 30;
      gaps_ahead(others, tail);
    end else begin
      if (!$value$plusargs("tributaries=%d", tributaries))
        tributaries = 9;
      if (!$value$plusargs("tail=%d", tail))
        tail = 10;
      lead_words(tributaries, tail);
      idle(200);
      if (drops == 0)
        check_streams();
    end
    idle(200);

    $display("NOTE zero_queue_tb: %0d cells pushed, %0d lost, largest 2 n - W %0d", pushes, losses, excess);
    $display("NOTE zero_queue_tb: queue peak %0d of %0d, %0d cycles of feed_ready low in %0d waits, longest %0d",
             occupancy, QUEUE_CELLS, ready_low, waits, longest);
    $display("NOTE zero_queue_tb: %0d cells dropped at the queue", drops);
    $display("NOTE zero_queue_tb: %0d words checked against the stream, %0d unlike it", compared, mismatches);
    if (excess > BURST_EXCESS)
      $error("zero_queue_tb: pattern beyond the burst bound (2 n - W = %0d)", excess);
    else if (drops != 0)
      $error("zero_queue_tb: %0d cells dropped within the burst bound", drops);
    else if (mismatches != 0)
      $error("zero_queue_tb: %0d words unlike the stream", mismatches);
    $finish;
  end

endmodule
