// ----------------------------------------------------------------------------
// feed_ready.sv : feed_ready low cycles within the burst bound
// ----------------------------------------------------------------------------

module feed_ready_watch (
  input logic clk,
  input logic rst_n,
  input logic feed_valid,
  input logic feed_ready
);

  // A testbench sets beyond while its cells for this slice break the burst
  // bound. A wait counts as beyond the bound until the link has been idle for
  // a cycle, because the backlog of such cells outlasts the flag.
  bit beyond = 1'b0;

  clocking sample @(posedge clk);
    input rst_n;
    input feed_valid;
    input feed_ready;
  endclocking

  longint cycle      = 0;
  bit     running    = 1'b0;
  bit     held       = 1'b0;
  longint low_within = 0;
  longint low_beyond = 0;
  longint waits      = 0;
  int     run        = 0;
  int     longest    = 0;

  always @(sample) begin
    cycle = cycle + 1;
    held  = beyond | (held & (sample.feed_valid === 1'b1));
    if (!running || (sample.rst_n !== 1'b1) || (sample.feed_ready === 1'b1)) begin
      run = 0;
    end else if (held) begin
      low_beyond = low_beyond + 1;
      run        = 0;
    end else begin
      if (run == 0) begin
        waits = waits + 1;
        $error("FEED %m feed_ready low within the burst bound at cycle %0d", cycle);
      end
      run        = run + 1;
      low_within = low_within + 1;
      if (run > longest)
        longest = run;
    end
    running = sample.rst_n === 1'b1;
  end

  final
    $display("FEED %m feed_ready low %0d cycles within the bound in %0d waits (longest %0d), %0d cycles beyond it",
             low_within, waits, longest, low_beyond);

endmodule

bind emux_slice feed_ready_watch u_feed_ready (
  .clk        (clk),
  .rst_n      (rst_n),
  .feed_valid (feed_valid),
  .feed_ready (feed_ready)
);
