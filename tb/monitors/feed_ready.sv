// ----------------------------------------------------------------------------
// feed_ready.sv : feed_ready low cycles within the burst bound
// ----------------------------------------------------------------------------

module feed_ready_watch (
  input logic clk,
  input logic rst_n,
  input logic feed_valid,
  input logic feed_ready,
  input logic entry_wait
);

  // Within the bound feed_ready may fall only for a gap cell that waits for
  // its tributary's gap entries, and for at most ENTRY_WAIT cycles.
  localparam int ENTRY_WAIT = 6;

  // A testbench sets beyond while its cells for this slice break the burst
  // bound. A wait counts as beyond the bound until the link has been idle for
  // a cycle, because the backlog of such cells outlasts the flag.
  bit beyond = 1'b0;

  clocking sample @(posedge clk);
    input rst_n;
    input feed_valid;
    input feed_ready;
    input entry_wait;
  endclocking

  longint cycle      = 0;
  bit     running    = 1'b0;
  bit     held       = 1'b0;
  longint low_within = 0;
  longint low_beyond = 0;
  longint waits      = 0;
  int     run        = 0;
  int     longest    = 0;
  bit     for_entry  = 1'b0;
  longint entry_low  = 0;

  always @(sample) begin
    cycle = cycle + 1;
    held  = beyond | (held & (sample.feed_valid === 1'b1));
    if (!running || (sample.rst_n !== 1'b1) || (sample.feed_ready === 1'b1)) begin
      run = 0;
    end else if (held) begin
      low_beyond = low_beyond + 1;
      run        = 0;
    end else begin
      if (run == 0)
        waits = waits + 1;
      run        = run + 1;
      low_within = low_within + 1;
      if (run > longest)
        longest = run;
      if (for_entry)
        entry_low = entry_low + 1;
      if (!for_entry)
        $error("FEED %m feed_ready low within the burst bound at cycle %0d, not for gap entries", cycle);
      else if (run == ENTRY_WAIT + 1)
        $error("FEED %m feed_ready low within the burst bound for more than %0d cycles at cycle %0d",
               ENTRY_WAIT, cycle);
    end
    running   = sample.rst_n === 1'b1;
    for_entry = sample.entry_wait === 1'b1;
  end

  final
    $display("FEED %m feed_ready low %0d cycles within the bound in %0d waits (longest %0d, %0d cycles for gap entries), %0d cycles beyond it",
             low_within, waits, longest, entry_low, low_beyond);

endmodule

bind emux_slice feed_ready_watch u_feed_ready (
  .clk        (clk),
  .rst_n      (rst_n),
  .feed_valid (feed_valid),
  .feed_ready (feed_ready),
  .entry_wait (u_feed.blocked & u_feed.gap_full[u_feed.lookup])
);
