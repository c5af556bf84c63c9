// ----------------------------------------------------------------------------
// zero_ahead_tb.sv : worst pattern behind a gap of 8 of another tributary
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module zero_ahead_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         feed_valid = 1'b0;
  logic         feed_last = 1'b0;
  logic [255:0] feed_data = '0;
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
  longint       stalled = 0;
  int           seq [10];

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cyc = cyc + 1;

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

  // One cell on the link, two beats from a falling edge, waiting while
  // feed_ready is low. Cells sent one after another follow at link rate.
  task automatic send(input int trib);
    feed_valid = 1'b1;
    feed_last  = 1'b0;
    feed_data  = {8{32'(cyc)}};
    @(posedge clk);
    while (!feed_ready) begin
      stalled++;
      @(posedge clk);
    end
    @(negedge clk);
    feed_last = 1'b1;
    feed_data = '0;
    feed_data[195:192] = 4'(trib);
    feed_data[202:196] = 7'(seq[trib]);
    @(posedge clk);
    while (!feed_ready) begin
      stalled++;
      @(posedge clk);
    end
    @(negedge clk);
    feed_valid = 1'b0;
    feed_last  = 1'b0;
    seq[trib]  = seq[trib] + 1;
  endtask

  task automatic idle(input int cycles);
    feed_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int others;
    int ahead;
    if (!$value$plusargs("others=%d", others))
      others = 1;
    for (int t = 0; t < 10; t++)
      seq[t] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // No lane reads the words, so tributary 0 gets 768 words and the others
    // 48 words each, enabled at once
    cfg_write(7'h10, 32'h8000_0000 | (32'd192 << 8));
    for (int t = 1; t <= others; t++)
      cfg_write(7'h10 + 7'(t), 32'h8000_0000 | (32'd12 << 8) | 32'(180 + 12 * t));
    cfg_write(7'h40, 32'd1);
    while (dut.trib_enable[0] !== 1'b1)
      @(negedge clk);

    // Two cells each, so no residue is left, and the bank arbitration forced
    for (int t = 0; t <= others; t++) begin
      send(t);
      send(t);
    end
    idle(40);
    force dut.u_fifo.read_possible = 4'hf;
    force dut.u_fifo.bank_read = ~((dut.u_fifo.slot_valid & dut.u_fifo.slot_aged) | dut.u_fifo.direct_steal);

    // Gaps of 8 lost before the pause
    for (int t = 0; t <= others; t++)
      seq[t] = seq[t] + 8;
    idle(20);
    $display("NOTE zero_ahead_tb: pattern starts at cycle %0d with %0d gaps of 8 ahead", cyc, others);

    // Gaps of 8 of the other tributaries at link rate, then the worst pattern on 0
    for (int t = 1; t <= others; t++)
      send(t);
    for (int k = 0; k < 5; k++) begin
      send(0);
      if (k < 4)
        seq[0] = seq[0] + 1;
    end
    for (int k = 0; k < 30; k++) begin
      idle(2);
      seq[0] = seq[0] + 1;
      send(0);
    end
    idle(300);
    $display("NOTE zero_ahead_tb: cycles with a beat held by feed_ready %0d", stalled);
    $display("NOTE zero_ahead_tb: done at cycle %0d", cyc);
    $finish;
  end

endmodule
