// ----------------------------------------------------------------------------
// scan_flush_tb.sv : shift-mode flush of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef GATE_EMUX
  localparam int CHAINS = 23;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam realtime PERIOD = 10ns;

  logic              clk = 1'b1;
  logic              apb_clk = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] apb_chains;
  int                cycles;
  int                core_cycle = 0;
  int                apb_cycle = 0;
  int                response;
  string             stimulus_file;
  string             response_file;

  // ----------------------------------------------------------------------------
  // Design in shift mode
  // ----------------------------------------------------------------------------

`ifdef GATE_EMUX
  emux dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .fab_valid   (1'b0),
    .fab_data    ('0),
    .frame_pulse (1'b0),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`elsif GATE_EMUX_INGEST
  emux_ingest dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fab_valid   (1'b0),
    .fab_data    ('0),
    .feed0_ready (1'b0),
    .feed1_ready (1'b0),
    .feed2_ready (1'b0),
    .feed3_ready (1'b0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0)
  );
`else
  emux_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .feed_valid (1'b0),
    .feed_last  (1'b0),
    .feed_data  ('0),
    .tim_word   (1'b0),
    .tim_fs     (1'b0),
    .tim_mfs    (1'b0),
    .tim_row    ('0),
    .tim_col    ('0),
    .tim_mfas   ('0),
    .tim_omfi   ('0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0)
  );
`endif

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Both clocks shift at 100 MHz. apb_clk lags by 3 ns, so a chain that
  // strayed into the other domain would not line up with its own clock.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3ns;
    forever #(PERIOD / 2) apb_clk = ~apb_clk;
  end

  // ----------------------------------------------------------------------------
  // Stimulus and response
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("apb_chains=%h", apb_chains))
      $fatal(1, "scan_flush_tb: +stimulus, +response, +cycles and +apb_chains are required");
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_flush_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_flush_tb: cannot write %s", response_file);
  end

  // Each domain records scan_out and then drives the next scan_in bits at its
  // falling edge, so sample n sees the chain after n rising edges.
  always @(negedge clk) begin
    if (core_cycle < cycles) begin
      $fdisplay(response, "clk %0d %b", core_cycle, scan_out);
      scan_in    <= (scan_in & apb_chains) | (stimulus[core_cycle] & ~apb_chains);
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_cycle < cycles) begin
      $fdisplay(response, "apb_clk %0d %b", apb_cycle, scan_out);
      scan_in   <= (scan_in & ~apb_chains) | (stimulus[apb_cycle] & apb_chains);
      apb_cycle <= apb_cycle + 1;
    end
  end

  initial begin
    wait (core_cycle == cycles && apb_cycle == cycles);
    $fdisplay(response, "done");
    $fclose(response);
    $finish;
  end

endmodule
