// ----------------------------------------------------------------------------
// zero_peak_tb.sv : bench run with reads asking in every bank
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module zero_peak_tb;

  emux_tb bench ();

  // Phases of the bench beyond the burst bound: the bursts over the bound,
  // whose drops the bench leaves to the counters, and the gaps of 8 at link
  // rate with cells spaced two cycles apart
  always @(negedge bench.clk) begin
    bench.dut.u_slice0.u_feed_ready.beyond = bench.queue_unknown[0] | (bench.cell_spacing > 1);
    bench.dut.u_slice1.u_feed_ready.beyond = bench.queue_unknown[1] | (bench.cell_spacing > 1);
    bench.dut.u_slice2.u_feed_ready.beyond = bench.queue_unknown[2] | (bench.cell_spacing > 1);
    bench.dut.u_slice3.u_feed_ready.beyond = bench.queue_unknown[3] | (bench.cell_spacing > 1);
  end

  // With +zero_reads every bank of slice 1 sees a read asking in every cycle
  // from its first recentre on, which is where the bench's worst pattern
  // starts. Only the bank's arbitration is forced; granted reads stay those
  // of the real tributaries.
  initial
    if ($test$plusargs("zero_reads")) begin
      @(posedge bench.clk iff (bench.dut.u_slice1.u_fifo.wr_valid
                              & bench.dut.u_slice1.u_fifo.wr_recentre));
      $display("NOTE zero_peak_tb: reads ask in every bank of slice 1 from cycle %0d", bench.cyc);
      force bench.dut.u_slice1.u_fifo.read_possible = 4'hf;
      force bench.dut.u_slice1.u_fifo.bank_read =
        ~((bench.dut.u_slice1.u_fifo.slot_valid & bench.dut.u_slice1.u_fifo.slot_aged)
          | bench.dut.u_slice1.u_fifo.direct_steal);
    end

endmodule
