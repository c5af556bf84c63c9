// ----------------------------------------------------------------------------
// reset_x_tb.sv : netlist outputs from an unknown start through reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD     = 1ns;
  localparam realtime APB_PERIOD     = 10ns;
  localparam int      IDLE_CYCLES    = 8;
  localparam int      RESET_CYCLES   = 3;
  // rst_n rises 4 apb_clk cycles after apb_rst_n is sampled low
  localparam int      POWER_UP_APB_CYCLES = 4;
  localparam int      FRAME_PULSE_AT = 100;

  logic  clk = 1'b0;
  logic  rst_n = 1'b1;
  int    core_sample = 0;
  event  core_sampled;
  int    cycles;
  int    response;
  bit    finished = 1'b0;
  string response_file;
  string order;

  // ----------------------------------------------------------------------------
  // Design in func mode
  // ----------------------------------------------------------------------------

`ifdef GATE_EMUX
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  int           apb_sample = 0;
  event         apb_sampled;
  logic         frame_pulse = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [127:0] odu0_data, odu1_data, odu2_data, odu3_data;
  wire          odu0_valid, odu1_valid, odu2_valid, odu3_valid;
  wire          odu0_fs, odu1_fs, odu2_fs, odu3_fs;
  wire          odu0_mfs, odu1_mfs, odu2_mfs, odu3_mfs;
  wire  [22:0]  scan_out;

  emux dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .fab_valid   (1'b0),
    .fab_data    ('0),
    .frame_pulse (frame_pulse),
    .odu0_data   (odu0_data),
    .odu1_data   (odu1_data),
    .odu2_data   (odu2_data),
    .odu3_data   (odu3_data),
    .odu0_valid  (odu0_valid),
    .odu1_valid  (odu1_valid),
    .odu2_valid  (odu2_valid),
    .odu3_valid  (odu3_valid),
    .odu0_fs     (odu0_fs),
    .odu1_fs     (odu1_fs),
    .odu2_fs     (odu2_fs),
    .odu3_fs     (odu3_fs),
    .odu0_mfs    (odu0_mfs),
    .odu1_mfs    (odu1_mfs),
    .odu2_mfs    (odu2_mfs),
    .odu3_mfs    (odu3_mfs),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );
`elsif GATE_EMUX_INGEST
  logic         feed_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic [6:0]   cfg_addr = '0;
  wire          feed0_valid, feed1_valid, feed2_valid, feed3_valid;
  wire          feed0_last, feed1_last, feed2_last, feed3_last;
  wire  [255:0] feed0_data, feed1_data, feed2_data, feed3_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [3:0]   scan_out;

  emux_ingest dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .fab_valid   (1'b0),
    .fab_data    ('0),
    .feed0_valid (feed0_valid),
    .feed0_ready (feed_ready),
    .feed0_last  (feed0_last),
    .feed0_data  (feed0_data),
    .feed1_valid (feed1_valid),
    .feed1_ready (feed_ready),
    .feed1_last  (feed1_last),
    .feed1_data  (feed1_data),
    .feed2_valid (feed2_valid),
    .feed2_ready (feed_ready),
    .feed2_last  (feed2_last),
    .feed2_data  (feed2_data),
    .feed3_valid (feed3_valid),
    .feed3_ready (feed_ready),
    .feed3_last  (feed3_last),
    .feed3_data  (feed3_data),
    .cfg_req     (cfg_req),
    .cfg_we      (1'b0),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   ('0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );
`else
  logic         cfg_req = 1'b0;
  logic [6:0]   cfg_addr = '0;
  logic         tim_word = 1'b0;
  logic         tim_fs = 1'b0;
  logic [1:0]   tim_row = '0;
  logic [7:0]   tim_col = '0;
  wire          feed_ready;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [127:0] out_data;
  wire          out_valid;
  wire          out_fs;
  wire          out_mfs;
  wire  [3:0]   scan_out;

  emux_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .feed_valid (1'b0),
    .feed_last  (1'b0),
    .feed_data  ('0),
    .feed_ready (feed_ready),
    .tim_word   (tim_word),
    .tim_fs     (tim_fs),
    .tim_mfs    (tim_fs),
    .tim_row    (tim_row),
    .tim_col    (tim_col),
    .tim_mfas   ('0),
    .tim_omfi   ('0),
    .cfg_req    (cfg_req),
    .cfg_we     (1'b0),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  ('0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_fs     (out_fs),
    .out_mfs    (out_mfs)
  );
`endif

  // Flop list of the netlist, written by the check
  `include "flop_list.svh"

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = ~clk;

`ifdef GATE_EMUX
  // apb_clk runs at an odd phase to clk, as the two are asynchronous
  initial begin
    #2.3ns;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end
`endif

  // ----------------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------------

  // Outputs are recorded at the falling edge, half a cycle after the rising
  // edge that set them. Inputs change only after the sample of that edge, on
  // the sampled events, so sample numbers in the events are exact.
  always @(negedge clk) begin
    if (!finished) begin
`ifdef GATE_EMUX
      $fdisplay(response, "clk %0d odu0_valid=%b odu1_valid=%b odu2_valid=%b odu3_valid=%b odu0_fs=%b odu1_fs=%b odu2_fs=%b odu3_fs=%b odu0_mfs=%b odu1_mfs=%b odu2_mfs=%b odu3_mfs=%b odu0_data=%b odu1_data=%b odu2_data=%b odu3_data=%b",
                core_sample, odu0_valid, odu1_valid, odu2_valid, odu3_valid, odu0_fs, odu1_fs, odu2_fs, odu3_fs,
                odu0_mfs, odu1_mfs, odu2_mfs, odu3_mfs, odu0_data, odu1_data, odu2_data, odu3_data);
`elsif GATE_EMUX_INGEST
      $fdisplay(response, "clk %0d feed0_valid=%b feed1_valid=%b feed2_valid=%b feed3_valid=%b feed0_last=%b feed1_last=%b feed2_last=%b feed3_last=%b cfg_ack=%b cfg_rdata=%b feed0_data=%b feed1_data=%b feed2_data=%b feed3_data=%b",
                core_sample, feed0_valid, feed1_valid, feed2_valid, feed3_valid, feed0_last, feed1_last, feed2_last,
                feed3_last, cfg_ack, cfg_rdata, feed0_data, feed1_data, feed2_data, feed3_data);
`else
      $fdisplay(response, "clk %0d feed_ready=%b cfg_ack=%b out_valid=%b out_fs=%b out_mfs=%b cfg_rdata=%b out_data=%b",
                core_sample, feed_ready, cfg_ack, out_valid, out_fs, out_mfs, cfg_rdata, out_data);
`endif
      core_sample++;
      -> core_sampled;
    end
  end

`ifdef GATE_EMUX
  always @(negedge apb_clk) begin
    if (!finished) begin
      $fdisplay(response, "apb_clk %0d apb_pready=%b apb_pslverr=%b apb_prdata=%b",
                apb_sample, apb_pready, apb_pslverr, apb_prdata);
      apb_sample++;
      -> apb_sampled;
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Each reset pin is low for exactly the minimum of 3 rising edges of its
  // clock. An event names the last sample before the first of those edges.
  task automatic core_reset();
    rst_n = 1'b0;
    @(posedge clk);
    $fdisplay(response, "event clk %0d rst_n 0", core_sample - 1);
    repeat (RESET_CYCLES - 1) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    @(posedge clk);
    $fdisplay(response, "event clk %0d rst_n 1", core_sample - 1);
  endtask

`ifdef GATE_EMUX
  task automatic apb_reset();
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    $fdisplay(response, "event apb_clk %0d apb_rst_n 0", apb_sample - 1);
    repeat (RESET_CYCLES - 1) @(posedge apb_clk);
    #(APB_PERIOD / 4) apb_rst_n = 1'b1;
    @(posedge apb_clk);
    $fdisplay(response, "event apb_clk %0d apb_rst_n 1", apb_sample - 1);
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(apb_sampled);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(apb_sampled);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(apb_sampled);
      waited++;
    end
    $fdisplay(response, "event apb_clk %0d read 0x%03h prdata=%h pslverr=%b pready=%b",
              apb_sample - 1, address, apb_prdata, apb_pslverr, apb_pready);
    @(apb_sampled);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask
`else
  task automatic cfg_read(input logic [6:0] address);
    int waited = 0;
    @(core_sampled);
    cfg_addr = address;
    cfg_req = 1'b1;
    @(core_sampled);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(core_sampled);
      waited++;
    end
    $fdisplay(response, "event clk %0d read 0x%02h rdata=%h ack=%b", core_sample - 1, address, cfg_rdata, cfg_ack);
  endtask
`endif

  task automatic count_flops(input string moment);
    $fdisplay(response, "flops %s %0d %0d", moment, unknown_flops(), FLOP_COUNT);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("response=%s", response_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("order=%s", order))
      $fatal(1, "reset_x_tb: +response, +cycles and +order are required");
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "reset_x_tb: cannot write %s", response_file);

    repeat (IDLE_CYCLES) @(core_sampled);
`ifdef GATE_EMUX
    // Both pins fall together for their minimum pulses, the APB domain is
    // reset first and the core reset follows, or both fall together and rst_n
    // rises after apb_rst_n.
    if (order == "together") begin
      fork
        core_reset();
        apb_reset();
      join
    end else if (order == "apb_first") begin
      apb_reset();
      repeat (RESET_CYCLES) @(apb_sampled);
      core_reset();
    end else if (order == "power_up") begin
      fork
        apb_reset();
        begin
          rst_n = 1'b0;
          @(posedge clk);
          $fdisplay(response, "event clk %0d rst_n 0", core_sample - 1);
          @(posedge apb_clk);
          repeat (POWER_UP_APB_CYCLES) @(posedge apb_clk);
          #(CLK_PERIOD / 4) rst_n = 1'b1;
          @(posedge clk);
          $fdisplay(response, "event clk %0d rst_n 1", core_sample - 1);
        end
      join
    end else begin
      $fatal(1, "reset_x_tb: unknown order %s", order);
    end
    repeat (16) @(core_sampled);
    count_flops("after_reset");
    fork
      begin
        repeat (FRAME_PULSE_AT) @(core_sampled);
        frame_pulse = 1'b1;
        $fdisplay(response, "event clk %0d frame_pulse 1", core_sample - 1);
        @(core_sampled);
        frame_pulse = 1'b0;
      end
      begin
        repeat (4) @(apb_sampled);
        apb_read(12'h000);
        apb_read(12'h004);
        apb_read(12'h010);
        apb_read(12'h104);
        apb_read(12'h500);
        apb_read(12'hA80);
        apb_read(12'hC00);
      end
    join
`else
    core_reset();
    repeat (16) @(core_sampled);
    count_flops("after_reset");
  `ifdef GATE_EMUX_INGEST
    feed_ready = 1'b1;
    cfg_read(7'h01);
    cfg_read(7'h08);
  `else
    fork
      for (int word = 0; ; word++) begin
        @(core_sampled);
        tim_word = 1'b1;
        tim_col  = word % 239;
        tim_row  = (word / 239) % 4;
        tim_fs   = (word % 956 == 0);
        @(core_sampled);
        tim_word = 1'b0;
      end
      begin
        cfg_read(7'h40);
        cfg_read(7'h20);
      end
    join_none
  `endif
`endif

    while (core_sample < cycles)
      @(core_sampled);
    count_flops("end");
    finished = 1'b1;
    $fdisplay(response, "done");
    $fclose(response);
    $finish;
  end

endmodule
