// ----------------------------------------------------------------------------
// zero_entries.sv : peak gap entries and held gap cells per slice
// ----------------------------------------------------------------------------

module zero_entries (
  input logic           clk,
  input logic           rst_n,
  input logic [9:0][3:0] entries,
  input logic [9:0]     reinit,
  input logic           wr_valid,
  input logic           wr_recentre,
  input logic [3:0]     wr_trib
);

  longint    cycle;
  int        peak      [10];
  int        since     [10];
  longint    peak_at   [10];
  longint    recentres [10];

  initial begin
    cycle = 0;
    for (int t = 0; t < 10; t++) begin
      peak[t]      = 0;
      since[t]     = 0;
      peak_at[t]   = 0;
      recentres[t] = 0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      for (int t = 0; t < 10; t++) begin
        if (int'(entries[t]) > peak[t]) begin
          peak[t]    = int'(entries[t]);
          peak_at[t] = cycle;
        end
        if (int'(entries[t]) > since[t])
          since[t] = int'(entries[t]);
        if (reinit[t] | (wr_valid & wr_recentre & (wr_trib == 4'(t)))) begin
          since[t]     = 0;
          recentres[t] = recentres[t] + 1;
        end
      end
    end
  end

  final
    for (int t = 0; t < 10; t++)
      if (peak[t] > 0)
        $display("ZERO %m tributary %0d peak %0d at cycle %0d, %0d since its last of %0d recentres",
                 t, peak[t], peak_at[t], since[t], recentres[t]);

endmodule

// Cycles in which a gap cell waits for an entry or a lead register
module zero_held (
  input logic clk,
  input logic rst_n,
  input logic blocked
);

  longint held = 0;

  always @(posedge clk)
    if (rst_n & blocked)
      held = held + 1;

  final
    if (held > 0)
      $display("ZERO %m gap cell held %0d cycles", held);

endmodule

bind slice_fifo zero_entries u_zero_entries (
  .clk         (clk),
  .rst_n       (rst_n),
  .entries     (entries),
  .reinit      (reinit),
  .wr_valid    (wr_valid),
  .wr_recentre (wr_recentre),
  .wr_trib     (wr_trib)
);

bind slice_feed zero_held u_zero_held (
  .clk     (clk),
  .rst_n   (rst_n),
  .blocked (blocked)
);
