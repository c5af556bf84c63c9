// ----------------------------------------------------------------------------
// read_wait.sv : longest read wait for writes per bank
// ----------------------------------------------------------------------------

// A wait is a run of cycles in which a read is a candidate in the bank and the
// bank grants none. Cycles in which the bank serves another read do not
// count, because the bound covers the waits for writes only.
module read_wait #(
  parameter int BANKS = 4,
  parameter int TRIBS = 10,
  parameter int LIMIT = 3
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [BANKS-1:0][TRIBS-1:0] candidate,
  input logic [BANKS-1:0][TRIBS-1:0] grant
);

  // Values just before each edge, clear of the testbench's own drives
  clocking sample @(posedge clk);
    input rst_n;
    input candidate;
    input grant;
  endclocking

  longint cycle = 0;
  int     run      [BANKS];
  int     worst    [BANKS];
  longint worst_at [BANKS];
  longint reads    [BANKS];
  longint misses   = 0;

  initial
    for (int b = 0; b < BANKS; b++) begin
      run[b]      = 0;
      worst[b]    = 0;
      worst_at[b] = 0;
      reads[b]    = 0;
    end

  always @(sample) begin
    cycle = cycle + 1;
    for (int b = 0; b < BANKS; b++) begin
      logic running;
      logic asking;
      logic served;
      running = sample.rst_n === 1'b1;
      asking  = (sample.candidate[b] != '0) === 1'b1;
      served  = (sample.grant[b] != '0) === 1'b1;
      if (running && asking && !served)
        run[b] = run[b] + 1;
      else
        run[b] = 0;
      if (running && served)
        reads[b] = reads[b] + 1;
      if (run[b] > worst[b]) begin
        worst[b]    = run[b];
        worst_at[b] = cycle;
      end
      if (run[b] == LIMIT + 1) begin
        misses = misses + 1;
        $error("READ %m bank %0d kept a read waiting more than %0d cycles at cycle %0d",
               b, LIMIT, cycle);
      end
    end
  end

  final begin
    for (int b = 0; b < BANKS; b++)
      $display("READ %m bank %0d worst wait %0d at cycle %0d, %0d reads, limit %0d",
               b, worst[b], worst_at[b], reads[b], LIMIT);
    if (misses > 0)
      $display("READ %m %0d waits over the limit", misses);
  end

endmodule

bind slice_fifo read_wait u_read_wait (
  .clk       (clk),
  .rst_n     (rst_n),
  .candidate (candidate),
  .grant     (grant)
);
