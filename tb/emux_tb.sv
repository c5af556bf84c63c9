// ----------------------------------------------------------------------------
// emux_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module emux_tb;

  import emux_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Clocks, resets and the design
  // ----------------------------------------------------------------------------

  real   period_ns     = 1.0;
  real   apb_period_ns = 10.01;
  string test_name     = "workload";

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  longint cyc = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase and is 0.1% off 10 ns, so its edges
  // sweep across the core cycle.
  initial begin
    #(3.7);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge clk)
    cyc = cyc + 1;

  logic         fab_valid   = 1'b0;
  logic [511:0] fab_data    = '0;
  logic         frame_pulse = 1'b0;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [127:0] odu_data  [4];
  logic         odu_valid [4];
  logic         odu_fs    [4];
  logic         odu_mfs   [4];
  logic [22:0]  scan_out;

  emux dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .fab_valid   (fab_valid),
    .fab_data    (fab_data),
    .frame_pulse (frame_pulse),
    .odu0_data   (odu_data[0]),
    .odu1_data   (odu_data[1]),
    .odu2_data   (odu_data[2]),
    .odu3_data   (odu_data[3]),
    .odu0_valid  (odu_valid[0]),
    .odu1_valid  (odu_valid[1]),
    .odu2_valid  (odu_valid[2]),
    .odu3_valid  (odu_valid[3]),
    .odu0_fs     (odu_fs[0]),
    .odu1_fs     (odu_fs[1]),
    .odu2_fs     (odu_fs[2]),
    .odu3_fs     (odu_fs[3]),
    .odu0_mfs    (odu_mfs[0]),
    .odu1_mfs    (odu_mfs[1]),
    .odu2_mfs    (odu_mfs[2]),
    .odu3_mfs    (odu_mfs[3]),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (23'd0),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Failures and watchdog
  // ----------------------------------------------------------------------------

  longint watchdog_cycles = 400000;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cyc);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endfunction

  always @(negedge clk)
    if (cyc > watchdog_cycles)
      fail("watchdog expired");

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cyc < target)
      @(negedge clk);
  endtask

  // ----------------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------------

  // One process drives the bus; callers post a request and wait for it.
  // Signals change at the falling edge and the slave samples at the rising
  // edge. A caller goes on as soon as the slave is ready, so that its next
  // request follows back to back. A request with a cut ends, bus still
  // driven, after that many access cycles, so that a reset can hit the
  // transfer.
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  int          apb_request_cut;
  logic [31:0] apb_answer_data;
  bit          apb_answer_error;
  int          apb_answer_cycles;
  int          apb_state;
  bit          apb_release;
  longint      apb_setup_cycle;

  function automatic void apb_setup();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = apb_request_address;
    apb_pwrite  = apb_request_write;
    apb_pwdata  = apb_request_wdata;
    apb_state   = 1;
    apb_setup_cycle = cyc;
  endfunction

  always @(negedge apb_clk) begin
    if (apb_release) begin
      apb_rst_n   = 1'b1;
      apb_release = 1'b0;
    end
    case (apb_state)
      0: if (apb_request)
        apb_setup();
      1: begin
        apb_penable       = 1'b1;
        apb_answer_cycles = 0;
        apb_state         = 2;
      end
      2: apb_answer_cycles++;
      default: begin
        if (apb_request) begin
          apb_setup();
        end else begin
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          apb_state   = 0;
        end
      end
    endcase
    if (apb_state == 2) begin
      if (apb_request_cut > 0 && apb_answer_cycles == apb_request_cut) begin
        if (apb_pready)
          fail("write answered before the planned APB reset");
        apb_state   = 0;
        apb_request = 1'b0;
      end else if (apb_pready === 1'b1) begin
        // The count includes the rising edge that completes the transfer
        apb_answer_data  = apb_prdata;
        apb_answer_error = apb_pslverr;
        apb_answer_cycles++;
        apb_state        = 3;
        apb_request      = 1'b0;
      end else if (apb_answer_cycles > 1000) begin
        fail($sformatf("APB access to 0x%03h not answered", apb_paddr));
      end
    end
  end

  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input int cut);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_request_cut     = cut;
    apb_request         = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    apb_post(write, address, wdata, 0);
    rdata = apb_answer_data;
    error = apb_answer_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write to 0x%03h got pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h got pslverr", address));
    if ($isunknown(data))
      fail($sformatf("APB read of 0x%03h returned unknown bits", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, want));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, 32'h0000_0000, data, error);
    if (!error)
      fail($sformatf("access to 0x%03h completed without pslverr", address));
    if (!write && data !== 32'd0)
      fail($sformatf("failed read of 0x%03h returned 0x%08h", address, data));
  endtask

  // ----------------------------------------------------------------------------
  // Tributary configuration (bench view of the shadow registers)
  // ----------------------------------------------------------------------------

  localparam int NONE = -1;

  int     sh_owner  [4][80];
  bit     sh_enable [4][10];
  int     sh_port   [4][10];
  int     sh_cm     [4][10];
  int     sh_rate   [4][10];
  int     sh_base   [4][10];
  int     sh_size   [4][10];
  int     sh_slots  [4][10];
  int     sh_sid    [4][10];
  int     sh_flow   [4][10];
  int     sh_seq0   [4][10];
  bit     sh_dirty  [4][10];
  int     next_base [4];
  int     next_sid;
  bit     port_flip;

  // Cm of the usual clients on eight slots, times 1024 (14.10 fixed point)
  localparam int RATE_ODU2  = 15002214;
  localparam int RATE_ODU2E = 15543653;

  function automatic logic [79:0] slot_range(input int first, input int count, input int stride);
    logic [79:0] slots;
    slots = '0;
    for (int index = 0; index < count; index++)
      slots[first - 1 + index * stride] = 1'b1;
    return slots;
  endfunction

  task automatic add_trib(input int slice, input int trib, input logic [79:0] slots,
                          input int rate, input int size);
    if (sh_enable[slice][trib])
      fail("bench adds a tributary that is already enabled");
    sh_enable[slice][trib] = 1'b1;
    sh_port[slice][trib]   = ((slice * 29 + trib * 11 + next_sid) & 8'h7F) ^ (port_flip ? 7'h7F : 7'h00);
    sh_rate[slice][trib]   = rate;
    sh_cm[slice][trib]     = (rate + 512) >> 10;
    sh_base[slice][trib]   = next_base[slice];
    sh_size[slice][trib]   = size;
    sh_sid[slice][trib]    = next_sid;
    sh_flow[slice][trib]   = (next_sid * 7 + 5) % 512;
    sh_seq0[slice][trib]   = (next_sid * 37 + 90) % 128;
    sh_dirty[slice][trib]  = 1'b1;
    sh_slots[slice][trib]  = 0;
    next_base[slice]       = next_base[slice] + size;
    next_sid               = next_sid + 1;
    if (next_base[slice] > 256 || next_sid > 62)
      fail("bench configuration exceeds the FIFO or the stream table");
    for (int slot = 0; slot < 80; slot++)
      if (slots[slot]) begin
        if (sh_owner[slice][slot] != NONE)
          fail("bench assigns a slot twice");
        sh_owner[slice][slot] = trib;
        sh_slots[slice][trib]++;
      end
  endtask

  task automatic remove_trib(input int slice, input int trib);
    sh_enable[slice][trib] = 1'b0;
    sh_dirty[slice][trib]  = 1'b1;
    for (int slot = 0; slot < 80; slot++)
      if (sh_owner[slice][slot] == trib)
        sh_owner[slice][slot] = NONE;
  endtask

  function automatic logic [31:0] ts_map_word(input int slice, input int word);
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      int owner;
      owner = sh_owner[slice][8 * word + index];
      value[4 * index +: 4] = (owner == NONE) ? 4'hF : owner[3:0];
    end
    return value;
  endfunction

  function automatic logic [31:0] trib_cfg_word(input int slice, input int trib);
    if (!sh_enable[slice][trib])
      return 32'd0;
    return {1'b1, 8'd0, sh_port[slice][trib][6:0],
            sh_size[slice][trib][7:0], sh_base[slice][trib][7:0]};
  endfunction

  logic [31:0] written_ts_map [4][10];
  int          written_cm     [4][10];

  task automatic program_slice(input int slice);
    for (int word = 0; word < 10; word++) begin
      logic [31:0] value;
      value = ts_map_word(slice, word);
      if (value != written_ts_map[slice][word]) begin
        apb_write(slice_reg(slice, SLICE_TS_MAP + 4 * word), value);
        written_ts_map[slice][word] = value;
      end
    end
    for (int trib = 0; trib < 10; trib++)
      if (sh_dirty[slice][trib]) begin
        apb_write(slice_reg(slice, SLICE_TRIB_CFG + 4 * trib), trib_cfg_word(slice, trib));
        if (sh_enable[slice][trib] && sh_cm[slice][trib] != written_cm[slice][trib]) begin
          apb_write(slice_reg(slice, SLICE_TRIB_CM + 4 * trib), sh_cm[slice][trib]);
          written_cm[slice][trib] = sh_cm[slice][trib];
        end
        sh_dirty[slice][trib] = 1'b0;
      end
  endtask

  // ----------------------------------------------------------------------------
  // Frame pulse line and flywheel model
  // ----------------------------------------------------------------------------

  // Line times are kept in 1/65536 cycle so that a slow line can drift.
  localparam longint LINE_NOMINAL = 64'd298929 * 64'd256;

  bit     line_on;
  longint line_next;
  longint line_period = LINE_NOMINAL;
  longint line_skip   = -1;
  longint line_extra [8];

  // Flywheel model, times in 1/256 cycle, in cycles of the bench's pulse drive
  event   frame_begun;
  bit     fw_started;
  longint fw_expected;
  bit     fw_frame_started;
  int     fw_stray_run;
  int     fw_mfas;
  int     fw_omfi;
  longint fw_frames;
  int     fw_period  = FRAME_PERIOD_RESET;
  int     fw_window  = WINDOW_RESET;
  int     fw_cadence = CADENCE_RESET;
  bit     fw_hold;
  longint exp_missing;
  longint exp_stray;
  longint exp_resyncs;

  // Predicted frame starts, looked up LATENCY cycles later at the lanes
  bit     ring_fs      [32];
  bit     ring_restart [32];
  int     ring_mfas    [32];
  int     ring_omfi    [32];

  function automatic longint line_cycle(input longint time_q);
    return (time_q + 65535) / 65536;
  endfunction

  task automatic line_start(input longint first_cycle, input longint period);
    line_next   = first_cycle * 65536;
    line_period = period;
    line_on     = 1'b1;
  endtask

  function automatic longint line_pulse_at(input int pulses_ahead);
    return line_cycle(line_next + pulses_ahead * line_period);
  endfunction

  task automatic line_add_pulse(input longint at_cycle);
    for (int index = 0; index < 8; index++)
      if (line_extra[index] < cyc) begin
        line_extra[index] = at_cycle;
        return;
      end
    fail("bench pulse table full");
  endtask

  task automatic flywheel_anchor(input longint now);
    fw_expected      = now + fw_period;
    fw_frame_started = 1'b0;
    fw_stray_run     = 0;
  endtask

  task automatic flywheel_step(input longint drive_cycle, input bit pulse);
    longint now;
    longint early;
    longint late;
    int     event_code;
    now        = drive_cycle * 256;
    event_code = 0;
    if (fw_hold) begin
      event_code = 0;
    end else if (!fw_started) begin
      if (pulse) begin
        fw_started = 1'b1;
        flywheel_anchor(now);
        event_code = 2;
      end
    end else begin
      early = fw_expected - 256 * fw_window;
      late  = fw_expected + 256 * fw_window;
      if (pulse && now >= early && now <= late) begin
        event_code = fw_frame_started ? 0 : 1;
        flywheel_anchor(now);
      end else begin
        if (pulse) begin
          exp_stray++;
          fw_stray_run++;
          if (fw_stray_run == 3) begin
            exp_resyncs++;
            flywheel_anchor(now);
            event_code = 2;
          end
        end
        if (event_code == 0) begin
          if (!fw_frame_started && now >= fw_expected) begin
            fw_frame_started = 1'b1;
            event_code = 1;
          end
          if (now > late) begin
            exp_missing++;
            fw_expected      = fw_expected + fw_period;
            fw_frame_started = 1'b0;
          end
        end
      end
    end

    ring_fs[drive_cycle % 32]      = (event_code != 0);
    ring_restart[drive_cycle % 32] = (event_code == 2);
    if (event_code != 0) begin
      if (event_code == 2) begin
        fw_mfas = 0;
        fw_omfi = 0;
      end else begin
        fw_mfas = (fw_mfas + 1) % 256;
        fw_omfi = (fw_omfi + 1) % FRAMES_PER_MF;
      end
      fw_frames++;
      -> frame_begun;

      // Reads of a new region may start within the last frame, so fills are
      // no longer known exactly from here on.
      if (fw_omfi == FRAMES_PER_MF - 1)
        for (int s = 0; s < 4; s++)
          for (int t = 0; t < 10; t++)
            mr_known[s][t] = 1'b0;
    end
    ring_mfas[drive_cycle % 32] = fw_mfas;
    ring_omfi[drive_cycle % 32] = fw_omfi;
  endtask

  task automatic flywheel_reset();
    fw_started       = 1'b0;
    fw_frame_started = 1'b0;
    fw_stray_run     = 0;
    fw_mfas          = 0;
    fw_omfi          = 0;
    fw_frames        = 0;
    fw_period        = FRAME_PERIOD_RESET;
    fw_window        = WINDOW_RESET;
    fw_cadence       = CADENCE_RESET;
    fw_hold          = 1'b0;
    exp_missing      = 0;
    exp_stray        = 0;
    exp_resyncs      = 0;
  endtask

  task automatic drive_pulse();
    bit pulse;
    bit line_pulse;
    line_pulse = line_on && (cyc * 65536 >= line_next);
    if (line_pulse)
      line_next = line_next + line_period;
    pulse = line_pulse && (cyc != line_skip);
    for (int index = 0; index < 8; index++)
      if (line_extra[index] == cyc)
        pulse = 1'b1;
    frame_pulse = pulse;
    flywheel_step(cyc, pulse);
  endtask

  // All callers wait on one event. The simulator would evaluate a wait
  // expression at every call site in every cycle.
  task automatic wait_frame(input longint frame);
    while (fw_frames < frame)
      @(frame_begun);
    @(negedge clk);
  endtask

  // ----------------------------------------------------------------------------
  // Expected state: ingest flow table, slice feeds and counters
  // ----------------------------------------------------------------------------

  localparam logic [1:0] MARK_DATA    = 2'd0;
  localparam logic [1:0] MARK_ZERO    = 2'd1;
  localparam logic [1:0] MARK_ABSENT  = 2'd2;
  localparam int         MAX_CELLS    = 16384;

  logic [1:0] mark [64][MAX_CELLS];
  bit         sid_unchecked [64];
  int         sid_end       [64];

  bit     fl_valid    [512];
  bit     fl_primed   [512];
  int     fl_expected [512];
  int     fl_slice    [512];
  int     fl_trib     [512];

  bit     mr_active   [4][10];
  bit     mr_primed   [4][10];
  int     mr_expected [4][10];
  longint mr_written  [4][10];
  int     mr_region   [4][10];
  bit     mr_known    [4][10];

  int     prefetch_words = -1;
  bit     mirror_off;
  longint offered;
  longint exp_cells_in;
  longint exp_hdr_errs;
  longint exp_no_flow;
  longint exp_pay_errs;
  longint exp_seq_gaps;
  longint exp_queue_drops   [4];
  longint exp_drop_inactive [4];
  longint exp_drop_full     [4];
  longint exp_gap_cells     [4];
  longint exp_recentres     [4];
  longint exp_slips         [4];
  longint exp_underruns     [4];
  longint exp_cells         [4];
  longint sent_to_slice     [4];
  bit     queue_unknown     [4];

  task automatic mirror_flow_write(input int flow, input int slice, input int trib, input bit valid);
    fl_valid[flow]  = valid;
    fl_slice[flow]  = slice;
    fl_trib[flow]   = trib;
    fl_primed[flow] = 1'b0;
  endtask

  task automatic mirror_slice(input int slice, input int trib, input int seq, input bit fill,
                              input int sid, input int n);
    int     gap;
    longint need;
    longint fill_words;
    if (trib > 9 || !mr_active[slice][trib]) begin
      exp_drop_inactive[slice]++;
      return;
    end
    gap = mr_primed[slice][trib] ? ((seq - mr_expected[slice][trib]) & 127) : 0;
    mr_expected[slice][trib] = (seq + 1) & 127;
    if (gap > GAP_FILL_LIMIT) begin
      exp_recentres[slice]++;
      mr_written[slice][trib] = mr_region[slice][trib] / 2 * 16;
      mr_known[slice][trib]   = 1'b0;
      if (sid >= 0)
        sid_unchecked[sid] = 1'b1;
      gap = 0;
    end
    need = (mr_written[slice][trib] % 16 + PAYLOAD_BYTES * (gap + 1)) / 16;
    fill_words = mr_written[slice][trib] / 16;
    if (mr_known[slice][trib] && need > mr_region[slice][trib] - fill_words) begin
      if (prefetch_words < 0)
        fail("bench fills a region before it knows the prefetch depth");
      fill_words = fill_words - ((fill_words < prefetch_words) ? fill_words : prefetch_words);
    end
    if (mr_known[slice][trib] && need > mr_region[slice][trib] - fill_words) begin
      exp_drop_full[slice]++;
      if (sid >= 0)
        mark[sid][n] = MARK_ABSENT;
      return;
    end
    mr_primed[slice][trib] = 1'b1;
    exp_gap_cells[slice]  += gap;
    exp_cells[slice]++;
    mr_written[slice][trib] += PAYLOAD_BYTES * (gap + 1);
    if (sid >= 0) begin
      for (int back = 1; back <= gap; back++)
        mark[sid][n - back] = MARK_ZERO;
      if (fill)
        mark[sid][n] = MARK_ZERO;
    end
  endtask

  task automatic mirror_cell(input int flow, input int seq, input int rate, input bit bad_header,
                             input bit bad_payload, input int sid, input int n);
    if (mirror_off)
      return;
    offered++;
    exp_cells_in++;
    if (bad_header) begin
      exp_hdr_errs++;
      return;
    end
    if (!fl_valid[flow]) begin
      exp_no_flow++;
      return;
    end
    if (fl_primed[flow] && seq != fl_expected[flow])
      exp_seq_gaps++;
    fl_primed[flow]   = 1'b1;
    fl_expected[flow] = (seq + 1) & 127;
    if (bad_payload)
      exp_pay_errs++;
    sent_to_slice[fl_slice[flow]]++;
    if (!queue_unknown[fl_slice[flow]])
      mirror_slice(fl_slice[flow], fl_trib[flow], seq, bad_payload, sid, n);
  endtask

  // Activation as the slice sees it once APPLY has cleared
  task automatic mirror_apply(input int slice);
    for (int trib = 0; trib < 10; trib++) begin
      if (sh_enable[slice][trib] && !mr_active[slice][trib]) begin
        mr_active[slice][trib]   = 1'b1;
        mr_primed[slice][trib]   = 1'b0;
        mr_written[slice][trib]  = 0;
        mr_known[slice][trib]    = 1'b1;
        mr_region[slice][trib]   = 4 * ((sh_size[slice][trib] == 0) ? 256 : sh_size[slice][trib]);
      end else if (!sh_enable[slice][trib]) begin
        mr_active[slice][trib] = 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Cell scheduler
  // ----------------------------------------------------------------------------

  localparam logic [1:0] CELL_TRIB = 2'd0;
  localparam logic [1:0] CELL_RAW  = 2'd1;
  localparam logic [1:0] CELL_LOST = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        bad_header;
    logic        bad_payload;
    logic        no_bound;
    logic [3:0]  trib;
    logic [15:0] n;
    logic [8:0]  flow;
    logic [6:0]  seq;
    logic [23:0] rate;
  } cell_request_t;

  localparam int QUEUE_SIZE = 1024;

  cell_request_t cell_queue [5][QUEUE_SIZE];
  int            queue_head [5];
  int            queue_tail [5];
  bit            queue_release [5];
  int            burst_hold = 1;
  int            cell_spacing = 1;
  longint        last_sent [4];
  bit            fixed_priority;
  int            round_robin;
  int            excess [4];
  int            excess_peak [4];

  longint pace_until = -1;
  bit     pace_on       [4][10];
  real    pace_due      [4][10];
  real    pace_interval [4][10];
  int     pace_n        [4][10];

  localparam int INJECT_LOST        = 1;
  localparam int INJECT_BAD_HEADER  = 2;
  localparam int INJECT_BAD_PAYLOAD = 3;
  localparam int INJECT_BAD_BOTH    = 4;

  localparam int INJECT_SIZE = 256;

  int inject_sid  [INJECT_SIZE];
  int inject_n    [INJECT_SIZE];
  int inject_kind [INJECT_SIZE];
  int inject_count;

  function automatic real frame_cycles();
    return real'(fw_period) / 256.0;
  endfunction

  function automatic real trib_bytes_per_cycle(input int slice, input int trib);
    return real'(sh_rate[slice][trib]) / 1024.0 * sh_slots[slice][trib] /
           (FRAMES_PER_MF * frame_cycles());
  endfunction

  function automatic int queue_count(input int index);
    return queue_tail[index] - queue_head[index];
  endfunction

  task automatic queue_push(input int index, input cell_request_t request);
    if (queue_count(index) >= QUEUE_SIZE)
      fail("bench cell queue overflow");
    cell_queue[index][queue_tail[index] % QUEUE_SIZE] = request;
    queue_tail[index]++;
  endtask

  task automatic inject(input int slice, input int trib, input int n, input int kind);
    if (inject_count >= INJECT_SIZE)
      fail("bench error table full");
    inject_sid[inject_count]  = sh_sid[slice][trib];
    inject_n[inject_count]    = n;
    inject_kind[inject_count] = kind;
    inject_count++;
  endtask

  function automatic cell_request_t trib_request(input int slice, input int trib, input int n);
    cell_request_t request;
    request      = '0;
    request.kind = CELL_TRIB;
    request.trib = trib[3:0];
    request.n    = n[15:0];
    request.flow = sh_flow[slice][trib][8:0];
    request.seq  = 7'((sh_seq0[slice][trib] + n) & 127);
    request.rate = sh_rate[slice][trib][23:0];
    for (int index = 0; index < inject_count; index++)
      if (inject_sid[index] == sh_sid[slice][trib] && inject_n[index] == n)
        case (inject_kind[index])
          INJECT_LOST:        request.kind = CELL_LOST;
          INJECT_BAD_HEADER:  request.bad_header = 1'b1;
          INJECT_BAD_PAYLOAD: request.bad_payload = 1'b1;
          default: begin
            request.bad_header  = 1'b1;
            request.bad_payload = 1'b1;
          end
        endcase
    return request;
  endfunction

  task automatic push_trib_cell(input int slice, input int trib, input bit no_bound);
    cell_request_t request;
    if (pace_n[slice][trib] >= MAX_CELLS)
      fail("bench stream table too short");
    request          = trib_request(slice, trib, pace_n[slice][trib]);
    request.no_bound = no_bound;
    queue_push(slice, request);
    pace_n[slice][trib]++;
  endtask

  // Cells lost in the fabric at their own paced times, long before the cells
  // that follow them, so they take no cycle here.
  task automatic skip_trib_cells(input int slice, input int trib, input int count);
    pace_n[slice][trib] += count;
  endtask

  task automatic push_raw_cell(input int index, input int flow, input int seq, input int rate,
                               input bit no_bound, input bit bad_header);
    cell_request_t request;
    request            = '0;
    request.kind       = CELL_RAW;
    request.bad_header = bad_header;
    request.flow     = flow[8:0];
    request.seq      = seq[6:0];
    request.rate     = rate[23:0];
    request.no_bound = no_bound;
    queue_push(index, request);
  endtask

  task automatic pace(input int slice, input int trib, input real first_due);
    pace_on[slice][trib]       = 1'b1;
    pace_interval[slice][trib] = PAYLOAD_BYTES / trib_bytes_per_cycle(slice, trib);
    pace_due[slice][trib]      = first_due + pace_n[slice][trib] * pace_interval[slice][trib];
  endtask

  function automatic bit queues_empty();
    for (int index = 0; index < 5; index++)
      if (queue_count(index) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Send cycles of probe cells, for the cases that must fall at a place
  // measured in the run: the cells of one tributary of one slice, or with
  // probe_slice negative the cells of the flow probe_trib
  localparam int PROBE_SIZE = 64;
  bit     probe_on;
  int     probe_slice;
  int     probe_trib;
  int     probe_count;
  longint probe_sent [PROBE_SIZE];

  longint mirror_on_at = -1;
  longint core_release_at;
  longint release_cells_at;
  int     release_cell_flow;

  task automatic drive_cells();
    int            chosen;
    cell_request_t request;
    int            slice;
    int            sid;

    if (pace_until >= 0 && cyc >= pace_until) begin
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < 10; t++)
          pace_on[s][t] = 1'b0;
      pace_until = -1;
    end

    if (release_cells_at >= 0 && cyc >= release_cells_at) begin
      raw_cells(4, release_cell_flow, 14, 1'b0);
      release_cells_at = -1;
    end

    if (core_release_at >= 0 && cyc >= core_release_at) begin
      rst_n           = 1'b1;
      core_release_at = -1;
    end

    if (mirror_on_at >= 0 && cyc >= mirror_on_at) begin
      mirror_off   = 1'b0;
      mirror_on_at = -1;
    end

    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        while (pace_on[s][t] && real'(cyc) >= pace_due[s][t]) begin
          push_trib_cell(s, t, 1'b0);
          pace_due[s][t] = pace_due[s][t] + pace_interval[s][t];
        end

    for (int index = 0; index < 5; index++) begin
      if (queue_count(index) >= burst_hold)
        queue_release[index] = 1'b1;
      if (queue_count(index) == 0)
        queue_release[index] = 1'b0;
    end

    chosen = NONE;
    for (int index = 0; index < 4; index++)
      if (chosen == NONE && queue_count(index) != 0 &&
          cell_queue[index][queue_head[index] % QUEUE_SIZE].no_bound)
        chosen = index;
    for (int step = 0; step < 4; step++) begin
      int index;
      index = fixed_priority ? step : (round_robin + step) % 4;
      if (chosen == NONE && queue_release[index] && queue_count(index) != 0 &&
          ((excess[index] > 0 ? excess[index] : 0) + 1 <= BURST_EXCESS) &&
          cyc - last_sent[index] >= cell_spacing)
        chosen = index;
    end
    if (chosen == NONE && queue_count(4) != 0)
      chosen = 4;

    fab_valid = 1'b0;
    if (chosen != NONE) begin
      request = cell_queue[chosen][queue_head[chosen] % QUEUE_SIZE];
      queue_head[chosen]++;
      round_robin = (chosen + 1) % 4;
      if (chosen < 4)
        last_sent[chosen] = cyc;
      slice       = chosen;
      if (request.kind == CELL_TRIB) begin
        sid        = sh_sid[slice][request.trib];
        fab_data   = build_cell(request.flow, request.seq, request.rate,
                                stream_payload(sid, request.n),
                                request.bad_header, request.bad_payload);
        fab_valid  = 1'b1;
        if (probe_on && slice == probe_slice && request.trib == 4'(probe_trib) &&
            probe_count < PROBE_SIZE) begin
          probe_sent[probe_count] = cyc;
          probe_count++;
        end
        mirror_cell(request.flow, request.seq, request.rate, request.bad_header,
                    request.bad_payload, sid, request.n);
      end else if (request.kind == CELL_RAW) begin
        fab_data   = build_cell(request.flow, request.seq, request.rate,
                                stream_payload(63, int'(cyc & 16'hFFFF)),
                                request.bad_header, request.bad_payload);
        fab_valid  = 1'b1;
        if (probe_on && probe_slice < 0 && int'(request.flow) == probe_trib &&
            probe_count < PROBE_SIZE) begin
          probe_sent[probe_count] = cyc;
          probe_count++;
        end
        mirror_cell(request.flow, request.seq, request.rate, request.bad_header,
                    request.bad_payload, NONE, 0);
      end
    end

    for (int index = 0; index < 4; index++) begin
      excess[index] = ((excess[index] > 0) ? excess[index] : 0) + ((chosen == index) ? 1 : -1);
      if (excess[index] > excess_peak[index])
        excess_peak[index] = excess[index];
    end
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        pace_on[s][t] = 1'b0;
    burst_hold = 1;
    while (!queues_empty())
      @(negedge clk);
    wait_cycles(64);
  endtask

  // ----------------------------------------------------------------------------
  // Lane checker
  // ----------------------------------------------------------------------------

  // Configuration as the lane carries it, switched at the multiframe start
  // after an APPLY. A slice applied again before the first frame starts its
  // tributaries at their programmed Cm.
  bit     apply_armed [4];
  bit     apply_twice [4];
  int     ck_owner    [4][80];
  int     ck_jc_owner [4][81];
  bit     ck_enable   [4][10];
  int     ck_port     [4][10];
  int     ck_cm       [4][10];
  int     ck_rate     [4][10];
  int     ck_sid      [4][10];
  int     ck_slots    [4][10];
  bit     ck_idle     [4];

  // Demapper state per tributary
  int     tk_cm        [4][10];
  int     exact_cm     [4][10];
  int     exact_cm_seen;
  int     tk_announced [4][10];
  bit     tk_new       [4][10];
  int     tk_acc       [4][10];
  bit     tk_data      [4][10];
  bit     tk_under     [4][10];
  int     tk_n         [4][10];
  int     tk_j         [4][10];
  longint tk_bytes     [4][10];

  // Stale words read after a recentre, in bytes, and the stream byte they
  // come before
  longint tk_stale     [4][10];
  longint tk_stale_at  [4][10];

  // Frame state per lane
  bit     ln_live       [4];
  bit     ln_data_check [4];
  int     ln_word       [4];
  int     ln_row        [4];
  int     ln_col        [4];
  int     ln_slot       [4];
  int     ln_omfi       [4];
  int     ln_mfas       [4];
  longint ln_fs_cycle   [4];
  int     ln_jc         [4][3];
  longint ln_first_fs   [4];
  longint ln_last_fs    [4];
  longint ln_valid      [4];
  longint ln_valid_first[4];
  longint ln_valid_last [4];
  longint lane_ignore_until;
  longint bytes_checked;

  task automatic lane_reset();
    for (int lane = 0; lane < 4; lane++) begin
      ln_live[lane]        = 1'b0;
      ln_data_check[lane]  = 1'b1;
      ck_idle[lane]        = 1'b1;
      ln_first_fs[lane]    = -1;
      ln_valid[lane]       = 0;
      apply_armed[lane]    = 1'b0;
      apply_twice[lane]    = 1'b0;
      for (int trib = 0; trib < 10; trib++)
        ck_enable[lane][trib] = 1'b0;
      for (int slot = 0; slot < 80; slot++)
        ck_owner[lane][slot] = NONE;
      for (int slot = 0; slot <= 80; slot++)
        ck_jc_owner[lane][slot] = NONE;
    end
  endtask

  task automatic lane_apply(input int lane);
    for (int slot = 0; slot <= 80; slot++)
      ck_jc_owner[lane][slot] = NONE;
    ck_idle[lane] = 1'b1;
    for (int trib = 0; trib < 10; trib++) begin
      bit fresh;
      if (sh_enable[lane][trib])
        ck_idle[lane] = 1'b0;
      fresh = sh_enable[lane][trib] &&
              (!ck_enable[lane][trib] || ck_sid[lane][trib] != sh_sid[lane][trib]);
      ck_enable[lane][trib] = sh_enable[lane][trib];
      ck_port[lane][trib]   = sh_port[lane][trib];
      ck_cm[lane][trib]     = sh_cm[lane][trib];
      ck_rate[lane][trib]   = sh_rate[lane][trib];
      ck_sid[lane][trib]    = sh_sid[lane][trib];
      if (fresh) begin
        tk_new[lane][trib]       = 1'b1;
        tk_announced[lane][trib] = 0;
        tk_n[lane][trib]         = 0;
        tk_j[lane][trib]         = 0;
        tk_bytes[lane][trib]     = 0;
        tk_stale[lane][trib]     = 0;
      end
    end
    for (int trib = 0; trib < 10; trib++)
      ck_slots[lane][trib] = sh_slots[lane][trib];

    // JC bytes go with the highest slot of each tributary
    for (int slot = 0; slot < 80; slot++) begin
      ck_owner[lane][slot] = sh_owner[lane][slot];
      if (sh_owner[lane][slot] != NONE) begin
        for (int below = 1; below <= 80; below++)
          if (ck_jc_owner[lane][below] == sh_owner[lane][slot])
            ck_jc_owner[lane][below] = NONE;
        ck_jc_owner[lane][slot + 1] = sh_owner[lane][slot];
      end
    end
  endtask

  task automatic lane_multiframe(input int lane);
    bit armed;
    armed = apply_armed[lane];
    if (armed) begin
      for (int trib = 0; trib < 10; trib++)
        if (ck_enable[lane][trib])
          tk_new[lane][trib] = 1'b0;
      lane_apply(lane);
      apply_armed[lane] = 1'b0;
    end
    for (int trib = 0; trib < 10; trib++) begin
      if (!ck_enable[lane][trib])
        continue;
      if (armed && tk_new[lane][trib] && apply_twice[lane]) begin
        tk_cm[lane][trib]  = ck_cm[lane][trib];
        tk_new[lane][trib] = 1'b0;
      end else if (armed && tk_new[lane][trib]) begin
        tk_cm[lane][trib] = 0;
      end else begin
        if (tk_announced[lane][trib] < 0 && ln_data_check[lane])
          fail($sformatf("lane %0d tributary %0d sent no JC in the last multiframe", lane, trib));
        tk_cm[lane][trib]  = tk_announced[lane][trib];
        tk_new[lane][trib] = 1'b0;
      end
      tk_announced[lane][trib] = -1;
      tk_acc[lane][trib]       = 0;
    end
    if (armed)
      apply_twice[lane] = 1'b0;
  endtask

  function automatic logic [7:0] psi_byte(input int lane, input int mfas);
    int owner;
    if (mfas == 0)
      return 8'h21;
    if (mfas < 2 || mfas > 81)
      return 8'h00;
    owner = ck_owner[lane][mfas - 2];
    if (owner == NONE)
      return 8'h00;
    return {1'b1, ck_port[lane][owner][6:0]};
  endfunction

  task automatic lane_jc(input int lane);
    int         owner;
    int         cm;
    int         nominal;
    int         low;
    int         high;
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    jc1   = 8'(ln_jc[lane][0]);
    jc2   = 8'(ln_jc[lane][1]);
    jc3   = 8'(ln_jc[lane][2]);
    owner = ck_jc_owner[lane][ln_omfi[lane] + 1];
    if (owner == NONE) begin
      if ({jc1, jc2, jc3} != 24'd0)
        fail($sformatf("lane %0d JC bytes 0x%02h%02h%02h in frame %0d without a tributary",
                       lane, jc1, jc2, jc3, ln_omfi[lane]));
      return;
    end
    if (jc3 != jc_crc(jc1, jc2))
      fail($sformatf("lane %0d tributary %0d JC CRC 0x%02h, expected 0x%02h",
                     lane, owner, jc3, jc_crc(jc1, jc2)));
    if (jc2[1:0] != 2'b00)
      fail($sformatf("lane %0d tributary %0d sets II or DI", lane, owner));
    cm = {jc1, jc2[7:2]};
    if (tk_new[lane][owner]) begin
      expect_equal($sformatf("lane %0d tributary %0d first Cm", lane, owner), cm, ck_cm[lane][owner]);
    end else begin
      nominal = (ck_rate[lane][owner] + 512) >> 10;
      low     = ((nominal < ck_cm[lane][owner]) ? nominal : ck_cm[lane][owner]) - 64;
      high    = ((nominal > ck_cm[lane][owner]) ? nominal : ck_cm[lane][owner]) + 63;
      low     = (low < 0) ? 0 : low;
      high    = (high > GROUPS) ? GROUPS : high;
      if (cm < low || cm > high)
        fail($sformatf("lane %0d tributary %0d announces Cm %0d outside %0d..%0d",
                       lane, owner, cm, low, high));
    end
    if (exact_cm[lane][owner] >= 0) begin
      expect_equal($sformatf("lane %0d tributary %0d Cm from the fill at the boundary", lane, owner),
                   cm, exact_cm[lane][owner]);
      exact_cm[lane][owner] = -1;
      exact_cm_seen++;
    end
    tk_announced[lane][owner] = cm;
  endtask

  task automatic lane_overhead(input int lane, input logic [127:0] word);
    logic [127:0] want;
    int           row;
    row  = ln_row[lane];
    want = '0;
    if (row == 0)
      want[55:48] = 8'(ln_mfas[lane]);
    if (row < 3) begin
      ln_jc[lane][row] = word[127:120];
      want[127:120]    = word[127:120];
    end else begin
      want[119:112] = psi_byte(lane, ln_mfas[lane]);
      want[127:120] = 8'(ln_omfi[lane]);
    end
    if (word !== want)
      fail($sformatf("lane %0d overhead of row %0d in frame MFAS %0d is %032h, expected %032h",
                     lane, row, ln_mfas[lane], word, want));
    if (row == 2)
      lane_jc(lane);
  endtask

  task automatic lane_groups(input int lane);
    for (int trib = 0; trib < 10; trib++)
      if (ck_enable[lane][trib]) begin
        if (tk_acc[lane][trib] + tk_cm[lane][trib] >= GROUPS) begin
          tk_data[lane][trib] = 1'b1;
          tk_acc[lane][trib]  = tk_acc[lane][trib] + tk_cm[lane][trib] - GROUPS;
          tk_under[lane][trib] = stream_short(lane, trib);
          if (tk_under[lane][trib])
            exp_underruns[lane]++;
        end else begin
          tk_data[lane][trib] = 1'b0;
          tk_acc[lane][trib]  = tk_acc[lane][trib] + tk_cm[lane][trib];
        end
      end
  endtask

  // A stream that has ended leaves its last bytes readable only in whole
  // FIFO words, and a data word that finds fewer than M bytes left is an
  // underrun of M zero bytes that takes nothing from the stream.
  function automatic bit stream_short(input int lane, input int trib);
    longint readable;
    if (sid_end[ck_sid[lane][trib]] < 0)
      return 1'b0;
    readable = longint'(sid_end[ck_sid[lane][trib]]) * PAYLOAD_BYTES / 16 * 16;
    return tk_bytes[lane][trib] + ck_slots[lane][trib] > readable;
  endfunction

  task automatic lane_payload_byte(input int lane, input logic [7:0] got);
    int         owner;
    int         sid;
    int         n;
    logic [7:0] want;
    bit         check;
    if (ln_slot[lane] == 0)
      lane_groups(lane);
    owner = ck_owner[lane][ln_slot[lane]];
    want  = 8'h00;
    check = 1'b1;
    if (owner != NONE && tk_data[lane][owner] && tk_under[lane][owner]) begin
      check = ln_data_check[lane];
    end else if (owner != NONE && tk_data[lane][owner] && tk_stale[lane][owner] > 0 &&
                 tk_bytes[lane][owner] == tk_stale_at[lane][owner]) begin
      tk_stale[lane][owner]--;
      check = 1'b0;
    end else if (owner != NONE && tk_data[lane][owner]) begin
      sid = ck_sid[lane][owner];
      n   = tk_n[lane][owner];
      if (tk_j[lane][owner] == 0)
        while (n < MAX_CELLS - 1 && mark[sid][n] == MARK_ABSENT)
          n++;
      if (mark[sid][n] == MARK_DATA)
        want = client_byte(sid, n, tk_j[lane][owner]);
      check = !sid_unchecked[sid] && ln_data_check[lane];
      if (check)
        bytes_checked++;
      tk_bytes[lane][owner]++;
      if (tk_j[lane][owner] == PAYLOAD_BYTES - 1) begin
        tk_j[lane][owner] = 0;
        n++;
      end else begin
        tk_j[lane][owner]++;
      end
      tk_n[lane][owner] = n;
    end else if (owner != NONE) begin
      check = ln_data_check[lane];
    end
    if (check && got !== want)
      fail($sformatf("lane %0d MFAS %0d row %0d column %0d slot %0d: byte 0x%02h, expected 0x%02h%s",
                     lane, ln_mfas[lane], ln_row[lane], ln_col[lane], ln_slot[lane] + 1, got, want,
                     (owner == NONE) ? " (unused slot)" :
                     tk_data[lane][owner] ? $sformatf(" (tributary %0d byte %0d)", owner,
                                                      tk_bytes[lane][owner] - 1) :
                     $sformatf(" (tributary %0d stuff)", owner)));
    ln_slot[lane] = (ln_slot[lane] == SLOTS - 1) ? 0 : ln_slot[lane] + 1;
  endtask

  task automatic lane_frame_start(input int lane, input bit mfs, input int ring_index);
    bit restart;
    restart = ring_restart[ring_index];
    if (ln_live[lane] && ln_word[lane] != FRAME_WORDS && !restart)
      fail($sformatf("lane %0d frame ended after %0d words", lane, ln_word[lane]));
    if (!ln_live[lane] && !mfs)
      fail($sformatf("lane %0d first frame has no multiframe start", lane));
    ln_mfas[lane] = ring_mfas[ring_index];
    ln_omfi[lane] = ring_omfi[ring_index];
    if (mfs != (ln_omfi[lane] == 0))
      fail($sformatf("lane %0d multiframe start is %0d in the frame with OMFI %0d",
                     lane, mfs, ln_omfi[lane]));
    if (restart && ln_live[lane])
      ln_data_check[lane] = ln_data_check[lane] && (ln_word[lane] == FRAME_WORDS);
    ln_live[lane]     = 1'b1;
    ln_word[lane]     = 0;
    ln_row[lane]      = 0;
    ln_col[lane]      = 0;
    ln_slot[lane]     = 0;
    ln_fs_cycle[lane] = cyc;
    if (ln_first_fs[lane] < 0) begin
      ln_first_fs[lane]    = cyc;
      ln_valid_first[lane] = ln_valid[lane];
    end
    ln_last_fs[lane]    = cyc;
    ln_valid_last[lane] = ln_valid[lane];
    if (mfs)
      lane_multiframe(lane);
  endtask

  task automatic lane_sample(input int lane, input int ring_index);
    logic [127:0] word;
    word = odu_data[lane];
    if (!odu_valid[lane])
      return;
    ln_valid[lane]++;
    if (odu_fs[lane]) begin
      ais_frame_start(lane, odu_mfs[lane], word);
      lane_frame_start(lane, odu_mfs[lane], ring_index);
    end
    if (!ln_live[lane])
      fail($sformatf("lane %0d valid before the first frame", lane));
    if (ln_word[lane] >= FRAME_WORDS)
      fail($sformatf("lane %0d sends more than %0d words in a frame", lane, FRAME_WORDS));
    if (cyc - ln_fs_cycle[lane] >= fw_cadence)
      fail($sformatf("lane %0d word %0d comes %0d cycles after the frame start",
                     lane, ln_word[lane], cyc - ln_fs_cycle[lane]));
    if (ais_lane(lane)) begin
      ais_lane_word(lane, word);
    end else if (ln_col[lane] == 0) begin
      lane_overhead(lane, word);
    end else if (ck_idle[lane]) begin
      if (word !== 128'd0)
        fail($sformatf("lane %0d without tributaries sends %032h", lane, word));
    end else begin
      if (ln_col[lane] == ROW_WORDS - 1 && word[127:64] !== 64'd0)
        fail($sformatf("lane %0d fixed stuff is %016h", lane, word[127:64]));
      for (int index = 0; index < ((ln_col[lane] == ROW_WORDS - 1) ? 8 : 16); index++)
        lane_payload_byte(lane, word[8 * index +: 8]);
    end
    ln_word[lane]++;
    if (ln_col[lane] == ROW_WORDS - 1) begin
      ln_col[lane] = 0;
      ln_row[lane]++;
    end else begin
      ln_col[lane]++;
    end
  endtask

  task automatic check_lanes();
    int ring_index;
    if (cyc < LATENCY || cyc < lane_ignore_until)
      return;
    ring_index = int'((cyc - LATENCY) % 32);
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown({odu_valid[lane], odu_fs[lane], odu_mfs[lane]}))
        fail($sformatf("lane %0d control outputs unknown", lane));
      if (odu_valid[lane] !== odu_valid[0] || odu_fs[lane] !== odu_fs[0] ||
          odu_mfs[lane] !== odu_mfs[0])
        fail($sformatf("lane %0d timing differs from lane 0", lane));
      if ((odu_fs[lane] || odu_mfs[lane]) && !odu_valid[lane])
        fail($sformatf("lane %0d frame mark without valid", lane));
    end
    if (odu_fs[0] !== ring_fs[ring_index]) begin
      int lag;
      lag = -1;
      for (int back = 15; back >= 0; back--)
        if (ring_fs[(cyc - back) % 32])
          lag = back;
      if (odu_fs[0] && lag >= 0)
        fail($sformatf("frame start at the lanes %0d cycles after its start at the pin, expected %0d",
                       lag, LATENCY));
      fail(odu_fs[0] ? "frame start at the lanes that the flywheel does not give"
                     : $sformatf("no frame start at the lanes %0d cycles after its pulse", LATENCY));
    end
    for (int lane = 0; lane < 4; lane++)
      lane_sample(lane, ring_index);
  endtask

  // ----------------------------------------------------------------------------
  // ODU4-AIS at the lanes
  // ----------------------------------------------------------------------------

  // MAINT writes of each slice in flight, oldest first, each with the first
  // and last cycle in which its request can be at the slice pins
  localparam int AIS_QUEUE = 8;

  bit     ais_force       [4];
  bit     ais_written     [4];
  bit     ais_on          [4];
  bit     ais_jc_hidden   [4];
  int     ais_head        [4];
  int     ais_tail        [4];
  bit     ais_value       [4][AIS_QUEUE];
  longint ais_from        [4][AIS_QUEUE];
  longint ais_to          [4][AIS_QUEUE];
  longint ais_frame_index [4];
  longint ais_first_frame [4];
  longint ais_last_frame  [4];
  longint ais_frames      [4];
  longint ais_words       [4];
  longint ais_free        [4];
  longint ais_pin_start;

  task automatic ais_reset_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      ais_force[lane]       = 1'b0;
      ais_written[lane]     = 1'b0;
      ais_on[lane]          = 1'b0;
      ais_jc_hidden[lane]   = 1'b0;
      ais_head[lane]        = 0;
      ais_tail[lane]        = 0;
      ais_frame_index[lane] = -1;
      ais_first_frame[lane] = -1;
      ais_last_frame[lane]  = -1;
      ais_frames[lane]      = 0;
      for (int index = 0; index < AIS_QUEUE; index++) begin
        ais_value[lane][index] = 1'b0;
        ais_from[lane][index]  = 0;
        ais_to[lane][index]    = 0;
      end
    end
  endtask

  initial begin
    ais_pin_start = -100;
    for (int lane = 0; lane < 4; lane++) begin
      ais_words[lane] = 0;
      ais_free[lane]  = 0;
    end
    ais_reset_lanes();
  end

  always @(frame_begun)
    ais_pin_start = cyc;

  function automatic bit ais_lane(input int lane);
    return ais_on[lane];
  endfunction

  // A frame follows every MAINT write whose request reached the slice at
  // least one cycle before the frame's tim_fs. A write whose window holds
  // that cycle may go either way, and word (0, 0) shows which way it went:
  // byte 14 is 0xFF under AIS and JC4 (0x00) otherwise.
  task automatic ais_frame_start(input int lane, input bit mfs, input logic [127:0] word);
    longint start;
    int     head;
    bit     was_on;
    if (mfs && ais_jc_hidden[lane]) begin
      if (ln_data_check[lane])
        $display("NOTE lane %0d: AIS hid a JC of the last multiframe, its data is no longer compared", lane);
      ln_data_check[lane] = 1'b0;
      ais_jc_hidden[lane] = 1'b0;
    end

    start  = cyc - LATENCY + 3;
    was_on = ais_on[lane];
    while (ais_head[lane] != ais_tail[lane] && ais_to[lane][ais_head[lane] % AIS_QUEUE] < start) begin
      ais_force[lane] = ais_value[lane][ais_head[lane] % AIS_QUEUE];
      ais_head[lane]++;
    end
    head = ais_head[lane] % AIS_QUEUE;
    if (ais_head[lane] != ais_tail[lane] && ais_from[lane][head] < start &&
        ais_value[lane][head] != ais_force[lane]) begin
      ais_free[lane]++;
      if ((word[119:112] === 8'hFF) == ais_value[lane][head]) begin
        ais_force[lane] = ais_value[lane][head];
        ais_head[lane]++;
      end
    end

    ais_on[lane] = ais_force[lane];
    ais_frame_index[lane]++;
    if (ais_on[lane]) begin
      ais_frames[lane]++;
      if (!was_on)
        ais_first_frame[lane] = ais_frame_index[lane];
      ais_last_frame[lane] = ais_frame_index[lane];
    end
  endtask

  // Every byte is 0xFF except bytes 0 to 13 of word (0, 0). The slice runs
  // on underneath, so the mirror takes the frame's payload bytes unseen, and
  // a JC that AIS hides leaves the next multiframe's Cm unknown.
  task automatic ais_lane_word(input int lane, input logic [127:0] word);
    logic [127:0] want;
    bit           keep;
    want = AIS_WORD;
    if (ln_col[lane] == 0 && ln_row[lane] == 0) begin
      want        = AIS_HEAD_MASK;
      want[55:48] = 8'(ln_mfas[lane]);
    end
    if (word !== want)
      fail($sformatf("lane %0d AIS word %0d in frame MFAS %0d is %032h, expected %032h",
                     lane, ln_word[lane], ln_mfas[lane], word, want));
    ais_words[lane]++;

    if (ln_col[lane] == 0) begin
      if (ln_row[lane] < 3 && ck_jc_owner[lane][ln_omfi[lane] + 1] != NONE)
        ais_jc_hidden[lane] = 1'b1;
    end else if (!ck_idle[lane]) begin
      keep = ln_data_check[lane];
      ln_data_check[lane] = 1'b0;
      for (int index = 0; index < ((ln_col[lane] == ROW_WORDS - 1) ? 8 : 16); index++)
        lane_payload_byte(lane, 8'h00);
      ln_data_check[lane] = keep;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Per-cycle bench work
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    check_lanes();
    drive_pulse();
    drive_cells();
  end

  // ----------------------------------------------------------------------------
  // Run set-up and common steps
  // ----------------------------------------------------------------------------

  task automatic reset_bench_state();
    for (int s = 0; s < 4; s++) begin
      next_base[s]         = 0;
      exp_queue_drops[s]   = 0;
      exp_drop_inactive[s] = 0;
      exp_drop_full[s]     = 0;
      exp_gap_cells[s]     = 0;
      exp_recentres[s]     = 0;
      exp_slips[s]         = 0;
      exp_underruns[s]     = 0;
      exp_cells[s]         = 0;
      sent_to_slice[s]     = 0;
      queue_unknown[s]     = 1'b0;
      for (int slot = 0; slot < 80; slot++)
        sh_owner[s][slot] = NONE;
      for (int word = 0; word < 10; word++)
        written_ts_map[s][word] = 32'hFFFF_FFFF;
      for (int t = 0; t < 10; t++)
        written_cm[s][t] = 0;
      for (int t = 0; t < 10; t++) begin
        sh_enable[s][t]   = 1'b0;
        sh_dirty[s][t]    = 1'b0;
        mr_active[s][t]   = 1'b0;
        pace_on[s][t]     = 1'b0;
        pace_n[s][t]      = 0;
      end
    end
    for (int flow = 0; flow < 512; flow++) begin
      fl_valid[flow]  = 1'b0;
      fl_primed[flow] = 1'b0;
    end
    for (int index = 0; index < 5; index++) begin
      queue_head[index] = 0;
      queue_tail[index] = 0;
    end
    offered      = 0;
    exp_cells_in = 0;
    exp_hdr_errs = 0;
    exp_no_flow  = 0;
    exp_pay_errs = 0;
    exp_seq_gaps = 0;
    line_on      = 1'b0;
    flywheel_reset();
    lane_reset();
  endtask

  // Every variable starts known, also where the simulator fills the bench
  // with random values.
  task automatic bench_init();
    apb_request       = 1'b0;
    apb_request_cut   = 0;
    apb_state         = 0;
    apb_release       = 1'b0;
    core_release_at   = -1;
    release_cells_at  = -1;
    release_cell_flow = 0;
    mirror_off        = 1'b0;
    port_flip         = 1'b0;
    fixed_priority    = 1'b0;
    round_robin       = 0;
    lane_ignore_until = 30;
    bytes_checked     = 0;
    probe_on          = 1'b0;
    exact_cm_seen     = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int trib = 0; trib < 10; trib++)
        exact_cm[lane][trib] = -1;
    probe_slice       = 0;
    probe_trib        = 0;
    probe_count       = 0;
    for (int index = 0; index < 32; index++) begin
      ring_fs[index]      = 1'b0;
      ring_restart[index] = 1'b0;
      ring_mfas[index]    = 0;
      ring_omfi[index]    = 0;
    end
    for (int sid = 0; sid < 64; sid++) begin
      sid_unchecked[sid] = 1'b0;
      sid_end[sid]       = -1;
      for (int n = 0; n < MAX_CELLS; n++)
        mark[sid][n] = MARK_DATA;
    end
    for (int flow = 0; flow < 512; flow++) begin
      fl_expected[flow] = 0;
      fl_slice[flow]    = 0;
      fl_trib[flow]     = 0;
      raw_seq[flow]     = 0;
    end
    for (int index = 0; index < 5; index++)
      queue_release[index] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      last_sent[s]   = 0;
      excess[s]      = 0;
      excess_peak[s] = 0;
      for (int t = 0; t < 10; t++) begin
        sh_port[s][t]      = 0;
        sh_cm[s][t]        = 0;
        sh_rate[s][t]      = 0;
        sh_base[s][t]      = 0;
        sh_size[s][t]      = 0;
        sh_slots[s][t]     = 0;
        sh_sid[s][t]       = 0;
        sh_flow[s][t]      = 0;
        sh_seq0[s][t]      = 0;
        mr_primed[s][t]    = 1'b0;
        mr_expected[s][t]  = 0;
        mr_written[s][t]   = 0;
        mr_region[s][t]    = 0;
        mr_known[s][t]     = 1'b0;
        pace_due[s][t]     = 0.0;
        pace_interval[s][t] = 0.0;
        ck_port[s][t]      = 0;
        ck_cm[s][t]        = 0;
        ck_rate[s][t]      = 0;
        ck_sid[s][t]       = 0;
        tk_cm[s][t]        = 0;
        tk_announced[s][t] = 0;
        tk_new[s][t]       = 1'b0;
        tk_acc[s][t]       = 0;
        tk_data[s][t]      = 1'b0;
        tk_under[s][t]     = 1'b0;
        ck_slots[s][t]     = 0;
        tk_n[s][t]         = 0;
        tk_j[s][t]         = 0;
        tk_bytes[s][t]     = 0;
        tk_stale[s][t]     = 0;
        tk_stale_at[s][t]  = 0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      ln_word[lane]     = 0;
      ln_row[lane]      = 0;
      ln_col[lane]      = 0;
      ln_slot[lane]     = 0;
      ln_omfi[lane]     = 0;
      ln_mfas[lane]     = 0;
      ln_fs_cycle[lane] = 0;
      ln_last_fs[lane]  = 0;
      for (int row = 0; row < 3; row++)
        ln_jc[lane][row] = 0;
    end
  endtask

  task automatic power_on();
    next_sid     = 0;
    inject_count = 0;
    for (int index = 0; index < 8; index++)
      line_extra[index] = -1;
    reset_bench_state();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(40);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 20)
        fail("STATUS still shows the core in reset");
    end while (status[0]);
  endtask

  // Slice registers, APPLY and its completion, then the flows
  task automatic configure_slice(input int slice, input bit write_flows);
    program_slice(slice);
    apb_write(slice_reg(slice, SLICE_APPLY), 32'd1);
    apply_armed[slice] = 1'b1;
    wait_apply(slice);
    if (write_flows)
      for (int trib = 0; trib < 10; trib++)
        if (sh_enable[slice][trib] && !fl_valid[sh_flow[slice][trib]])
          write_flow(slice, trib, 1'b1);
  endtask

  // A second APPLY before the first frame makes the writer start a
  // multiframe with the tributaries already active, so cm_cur takes the Cm
  // that activation left in cm_next (interface specification, sections 5.5
  // to 5.7). Cells must already wait in every region, because the writer
  // stages its first data groups at once.
  task automatic apply_again(input int slice);
    if (fw_started)
      fail("second APPLY after the first frame");
    apb_write(slice_reg(slice, SLICE_APPLY), 32'd1);
    wait_apply(slice);
    apply_twice[slice] = 1'b1;
    for (int t = 0; t < 10; t++)
      mr_known[slice][t] = 1'b0;
  endtask

  task automatic wait_apply(input int slice);
    logic [31:0] value;
    do begin
      apb_read(slice_reg(slice, SLICE_APPLY), value);
      if (value[31:1] != 0)
        fail("APPLY reserved bits set");
    end while (value[0]);
    mirror_apply(slice);
  endtask

  task automatic write_all_flows();
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        if (sh_enable[s][t] && !fl_valid[sh_flow[s][t]])
          write_flow(s, t, 1'b1);
  endtask

  task automatic write_flow(input int slice, input int trib, input bit valid);
    int flow;
    flow = sh_flow[slice][trib];
    apb_write(REG_FLOW_WRITE, {valid, 16'd0, 4'(trib), 2'(slice), 9'(flow)});
    mirror_flow_write(flow, slice, trib, valid);
  endtask

  task automatic write_raw_flow(input int flow, input int slice, input int trib, input bit valid);
    apb_write(REG_FLOW_WRITE, {valid, 16'd0, 4'(trib), 2'(slice), 9'(flow)});
    mirror_flow_write(flow, slice, trib, valid);
  endtask

  // Cells start so that the FIFO region is about half full when its data
  // starts in the second multiframe after activation.
  function automatic real half_fill_start(input int slice, input int trib, input longint data_cycle);
    real half_bytes;
    half_bytes = 2.0 * 16.0 * sh_size[slice][trib];
    return real'(data_cycle) - half_bytes / trib_bytes_per_cycle(slice, trib);
  endfunction

  task automatic pace_all(input longint data_cycle);
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        if (sh_enable[s][t] && !pace_on[s][t] && sh_rate[s][t] != 0)
          pace(s, t, half_fill_start(s, t, data_cycle));
  endtask

  // Fill the FIFO now with the cells that would be due before data_cycle
  task automatic preload(input int slice, input int trib, input longint data_cycle);
    real start;
    int  count;
    start = half_fill_start(slice, trib, data_cycle);
    count = int'($floor((real'(data_cycle) - start) / (PAYLOAD_BYTES / trib_bytes_per_cycle(slice, trib)))) + 1;
    for (int index = 0; index < count; index++)
      push_trib_cell(slice, trib, 1'b0);
    pace(slice, trib, start);
  endtask

  // ----------------------------------------------------------------------------
  // Counter checks and figures
  // ----------------------------------------------------------------------------

  task automatic expect_counter(input string name, input logic [11:0] address, input longint want);
    logic [31:0] data;
    apb_read(address, data);
    if (data != 32'(want))
      fail($sformatf("%s (0x%03h) is %0d, expected %0d", name, address, data, want));
  endtask

  task automatic check_ingest_counters();
    expect_counter("CELLS_IN", REG_CELLS_IN, exp_cells_in);
    expect_counter("HDR_CRC_ERRS", REG_HDR_CRC_ERRS, exp_hdr_errs);
    expect_counter("NO_FLOW_DROPS", REG_NO_FLOW_DROPS, exp_no_flow);
    expect_counter("PAYLOAD_CRC_ERRS", REG_PAYLOAD_CRC_ERRS, exp_pay_errs);
    expect_counter("SEQ_GAPS", REG_SEQ_GAPS, exp_seq_gaps);
    for (int s = 0; s < 4; s++)
      if (!queue_unknown[s])
        expect_counter($sformatf("QUEUE_DROPS%0d", s), REG_QUEUE_DROPS0 + 4 * s, exp_queue_drops[s]);
  endtask

  task automatic check_slice_counters(input int slice);
    expect_counter($sformatf("slice %0d DROP_INACTIVE", slice), slice_reg(slice, SLICE_DROP_INACTIVE),
                   exp_drop_inactive[slice]);
    expect_counter($sformatf("slice %0d DROP_FULL", slice), slice_reg(slice, SLICE_DROP_FULL),
                   exp_drop_full[slice]);
    expect_counter($sformatf("slice %0d GAP_CELLS", slice), slice_reg(slice, SLICE_GAP_CELLS),
                   exp_gap_cells[slice]);
    expect_counter($sformatf("slice %0d RECENTRES", slice), slice_reg(slice, SLICE_RECENTRES),
                   exp_recentres[slice]);
    expect_counter($sformatf("slice %0d CELLS", slice), slice_reg(slice, SLICE_CELLS),
                   exp_cells[slice]);
  endtask

  task automatic check_lane_counters(input int slice);
    if (exp_underruns[slice] == 0) begin
      expect_counter($sformatf("slice %0d UNDERRUNS", slice), slice_reg(slice, SLICE_UNDERRUNS), 0);
    end else begin
      // Underruns go on while the access runs, and the writer decides up to
      // two groups ahead of the lanes, so the count lies between what the
      // lanes showed before the access and three more than after it.
      longint shown;
      longint underruns;
      shown = exp_underruns[slice];
      read_counter(slice_reg(slice, SLICE_UNDERRUNS), underruns);
      if (underruns < shown || underruns > exp_underruns[slice] + 3)
        fail($sformatf("slice %0d UNDERRUNS is %0d, expected %0d to %0d", slice, underruns,
                       shown, exp_underruns[slice] + 3));
    end
    expect_counter($sformatf("slice %0d SLIPS", slice), slice_reg(slice, SLICE_SLIPS), exp_slips[slice]);
  endtask

  task automatic check_timing_counters();
    expect_counter("PULSES_MISSING", REG_PULSES_MISSING, exp_missing);
    expect_counter("PULSES_STRAY", REG_PULSES_STRAY, exp_stray);
    expect_counter("RESYNCS", REG_RESYNCS, exp_resyncs);
    apb_expect(REG_TIMING_STATUS, {31'd0, fw_started});
  endtask

  // Fill words while the lane has not taken data from the region yet. The
  // prefetch buffers hold words already read from the banks, so the fill is
  // short of the words written by the prefetch depth, which must be the same
  // for every tributary.
  task automatic check_every_counter();
    check_ingest_counters();
    for (int s = 0; s < 4; s++) begin
      check_slice_counters(s);
      check_lane_counters(s);
    end
    check_timing_counters();
  endtask

  task automatic check_fill(input int slice, input int trib);
    logic [31:0] value;
    longint      written;
    longint      missing;
    apb_read(slice_reg(slice, SLICE_TRIB_STAT + 4 * trib), value);
    if (!value[31])
      fail($sformatf("slice %0d tributary %0d not active in TRIB_STAT", slice, trib));
    written = mr_written[slice][trib] / 16;
    missing = written - value[26:16];
    if (prefetch_words < 0) begin
      if (missing < 2 || missing > 8)
        fail($sformatf("slice %0d tributary %0d fill %0d words for %0d written",
                       slice, trib, value[26:16], written));
      prefetch_words = int'(missing);
      $display("NOTE prefetch holds %0d words", prefetch_words);
    end
    expect_equal($sformatf("slice %0d tributary %0d fill words", slice, trib),
                 value[26:16], written - prefetch_words);
  endtask

  task automatic check_trib_stat(input int slice, input int trib);
    logic [31:0] value;
    apb_read(slice_reg(slice, SLICE_TRIB_STAT + 4 * trib), value);
    if (value[31] !== sh_enable[slice][trib])
      fail($sformatf("slice %0d tributary %0d active bit %0d", slice, trib, value[31]));
    if (value[30:27] != 0 || value[15:14] != 0)
      fail($sformatf("TRIB_STAT reserved bits set (0x%08h)", value));
    if (sh_enable[slice][trib])
      expect_equal($sformatf("slice %0d tributary %0d cm_cur", slice, trib),
                   value[13:0], tk_cm[slice][trib]);
  endtask

  task automatic expect_bound_reached(input int slice);
    if (excess_peak[slice] < BURST_EXCESS)
      fail($sformatf("the cells to slice %0d never reached the burst bound", slice));
  endtask

  task automatic print_figures();
    real lane_pct;
    real least;
    longint accepted;
    least = 100.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (ln_last_fs[lane] <= ln_first_fs[lane])
        fail("no whole frame to measure");
      lane_pct = 100.0 * real'(ln_valid_last[lane] - ln_valid_first[lane]) /
                 real'(ln_last_fs[lane] - ln_first_fs[lane]);
      if (lane_pct < least)
        least = lane_pct;
    end
    accepted = 0;
    for (int s = 0; s < 4; s++)
      accepted += exp_cells[s];
    for (int s = 0; s < 4; s++)
      expect_bound_reached(s);
    $display("FIGURE lane_valid_pct %0.2f", least);
    $display("FIGURE cells_accepted_pct %0.2f", 100.0 * real'(accepted) / real'(offered));
  endtask

  task automatic finish_pass();
    $display("NOTE %0d client bytes compared at the lanes", bytes_checked);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  longint first_pulse;

  task automatic start_frames(input longint period);
    start_frames_at(cyc + 50, period);
  endtask

  task automatic start_frames_at(input longint first, input longint period);
    if (first <= cyc)
      fail("first frame pulse planned in the past");
    first_pulse = first;
    line_start(first_pulse, period);
  endtask

  // Lane cycle of the start of multiframe index on the line as started
  function automatic longint multiframe_cycle(input int index);
    return line_cycle(first_pulse * 65536 + longint'(index) * FRAMES_PER_MF * line_period) + LATENCY;
  endfunction

  task automatic end_data_checks();
    for (int lane = 0; lane < 4; lane++)
      ln_data_check[lane] = 1'b0;
  endtask

  // Counters read while the lanes still carry data, then the rest once the
  // cells have landed.
  task automatic finish_traffic_run();
    for (int s = 0; s < 4; s++)
      check_lane_counters(s);
    stop_traffic();
    end_data_checks();
    check_ingest_counters();
    for (int s = 0; s < 4; s++)
      check_slice_counters(s);
    check_timing_counters();
  endtask

  int raw_seq [512];

  task automatic raw_cells(input int index, input int flow, input int count, input bit no_bound);
    for (int k = 0; k < count; k++) begin
      push_raw_cell(index, flow, raw_seq[flow], 32'h0A_0000 + raw_seq[flow], no_bound, 1'b0);
      raw_seq[flow] = (raw_seq[flow] + 1) & 127;
    end
  endtask

  task automatic wait_queues();
    while (!queues_empty())
      @(negedge clk);
    wait_cycles(100);
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] data;
    apb_read(address, data);
    value = data;
  endtask

  // ----------------------------------------------------------------------------
  // workload: all four slices full, bursts at the bound
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    longint data_cycle;
    watchdog_cycles = 50000;

    // Ports here are the complement of those of the other runs, as are those
    // of the idle tributaries of reconfig, so that every MSI bit is seen both
    // ways.
    port_flip = 1'b1;
    for (int t = 0; t < 6; t++)
      add_trib(0, t, slot_range(8 * t + 1, 8, 1), RATE_ODU2, 24);
    add_trib(0, 6, slot_range(49, 8, 1), RATE_ODU2E, 24);
    add_trib(0, 7, slot_range(57, 8, 1), RATE_ODU2E, 24);
    add_trib(0, 8, slot_range(65, 16, 1), 14500 * 1024 + 300, 48);

    for (int t = 0; t < 8; t++)
      add_trib(1, t, slot_range(t + 1, 8, 8), RATE_ODU2, 24);
    add_trib(1, 8, slot_range(65, 16, 1), 14000 * 1024 + 700, 48);

    add_trib(2, 0, slot_range(1, 24, 1), 15000 * 1024 + 100, 72);
    add_trib(2, 1, slot_range(25, 32, 1), 13500 * 1024 + 900, 96);
    for (int t = 2; t < 5; t++)
      add_trib(2, t, slot_range(57 + 8 * (t - 2), 8, 1), RATE_ODU2E, 24);

    for (int t = 9; t > 4; t--)
      add_trib(3, t, slot_range(1 + 8 * (9 - t), 8, 1), RATE_ODU2, 24);
    for (int t = 0; t < 3; t++)
      add_trib(3, t, slot_range(41 + 8 * t, 8, 1), RATE_ODU2E, 24);
    add_trib(3, 3, slot_range(65, 9, 1), 15100 * 1024 + 512, 27);

    for (int s = 0; s < 4; s++)
      configure_slice(s, 1'b0);
    write_all_flows();

    // With a second APPLY every tributary carries data from the first frame,
    // so all measured frames are in traffic. The first two cells of each go
    // ahead of that APPLY, and the others follow so that each region is half
    // full at the first frame.
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        if (sh_enable[s][t])
          repeat (2)
            push_trib_cell(s, t, 1'b0);
    wait_queues();
    data_cycle = cyc + 800;
    burst_hold = 12;
    pace_all(data_cycle);
    for (int s = 0; s < 4; s++)
      apply_again(s);
    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);

    wait_frame(5);
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        check_trib_stat(s, t);
    wait_frame(10);
    finish_traffic_run();
    $display("NOTE frame pulse to word 0 took %0d cycles on all four lanes in every frame", LATENCY);
    print_figures();
  endtask

  // ----------------------------------------------------------------------------
  // bursts: at the burst bound no loss, beyond it drops counted exactly
  // ----------------------------------------------------------------------------

  // Fewest cells to remove from n back-to-back cells to meet the bound
  function automatic int burst_overflow(input int count);
    return (count <= BURST_EXCESS) ? 0 : (count - BURST_EXCESS + 1) / 2;
  endfunction

  // Queue drops and inactive drops of a slice whose drops the bench does not
  // predict: with the cells its live tributaries took, they must account for
  // every cell sent to it.
  task automatic settle_inactive_slice(input int slice);
    longint drops;
    longint inactive;
    longint unplaced;
    read_counter(REG_QUEUE_DROPS0 + 4 * slice, drops);
    read_counter(slice_reg(slice, SLICE_DROP_INACTIVE), inactive);
    unplaced = sent_to_slice[slice] - exp_cells[slice] - exp_drop_full[slice];
    if (drops + inactive != unplaced)
      fail($sformatf("slice %0d: %0d queue drops and %0d inactive drops for %0d cells",
                     slice, drops, inactive, unplaced));
    exp_queue_drops[slice]   = drops;
    exp_drop_inactive[slice] = inactive;
    queue_unknown[slice]     = 1'b0;
  endtask

  task automatic overflow_burst(input int slice, input int flow, input int count);
    longint drops_before;
    longint drops;
    queue_unknown[slice] = 1'b1;
    drops_before         = exp_queue_drops[slice];
    raw_cells(slice, flow, count, 1'b1);
    wait_queues();
    settle_inactive_slice(slice);
    drops = exp_queue_drops[slice] - drops_before;
    if (drops < 1 || drops > burst_overflow(count))
      fail($sformatf("slice %0d dropped %0d of %0d back-to-back cells, expected 1 to %0d",
                     slice, drops, count, burst_overflow(count)));
    $display("NOTE bursts: slice %0d dropped %0d of %0d back-to-back cells (bound allows %0d)",
             slice, drops, count, count - burst_overflow(count));
  endtask

  // Cells of slice 0 tributary 0 beyond the bound: the queue drops are read
  // back, and each must come back as exactly one gap cell at the slice.
  task automatic settle_live_burst(input int sent, input longint cells_before,
                                   input longint gaps_before, input longint drops_before,
                                   output longint drops);
    longint gaps;
    longint cells;
    int     last_seq;
    read_counter(REG_QUEUE_DROPS0, drops);
    read_counter(slice_reg(0, SLICE_GAP_CELLS), gaps);
    read_counter(slice_reg(0, SLICE_CELLS), cells);
    expect_equal("gap cells for cells lost at the queue", gaps - gaps_before, drops - drops_before);
    expect_equal("cells written plus cells lost", cells - cells_before + drops - drops_before, sent);
    last_seq           = (sh_seq0[0][0] + pace_n[0][0] - 1) & 127;
    mr_expected[0][0]  = (last_seq + 1) & 127;
    mr_written[0][0]  += PAYLOAD_BYTES * (cells - cells_before + gaps - gaps_before);
    exp_cells[0]       = cells;
    exp_gap_cells[0]   = gaps;
    exp_queue_drops[0] = drops;
    queue_unknown[0]   = 1'b0;
  endtask

  // Cells of tributary 0 at the bound with gaps of 1 to 8 lost in the fabric,
  // which count where they were sent. The slice fills every gap while the
  // queue is full, and no cell may be dropped.
  task automatic gaps_at_bound(input int slice);
    int     first;
    int     next;
    longint gaps_before;
    first = pace_n[slice][0];
    next  = first + 3;
    for (int gap = 1; gap <= GAP_FILL_LIMIT; gap++) begin
      for (int k = 0; k < gap; k++)
        inject(slice, 0, next + k, INJECT_LOST);
      next = next + gap + 7;
    end
    excess_peak[slice] = 0;
    gaps_before        = exp_gap_cells[slice];
    while (pace_n[slice][0] < next)
      push_trib_cell(slice, 0, 1'b0);
    wait_queues();
    expect_bound_reached(slice);
    expect_equal("gap cells at the bound", exp_gap_cells[slice] - gaps_before,
                 GAP_FILL_LIMIT * (GAP_FILL_LIMIT + 1) / 2);
    $display("NOTE bursts: slice %0d took %0d cells with gaps of 1 to %0d at the bound",
             slice, next - first, GAP_FILL_LIMIT);
    check_slice_counters(slice);
    check_fill(slice, 0);
  endtask

  // Cells of a tributary lost in the fabric where the scheduler places them,
  // so they count against the bound like the cells around them.
  task automatic push_lost_cells(input int slice, input int trib, input int count);
    cell_request_t request;
    for (int k = 0; k < count; k++) begin
      if (pace_n[slice][trib] >= MAX_CELLS)
        fail("bench stream table too short");
      request      = trib_request(slice, trib, pace_n[slice][trib]);
      request.kind = CELL_LOST;
      queue_push(slice, request);
      pace_n[slice][trib]++;
    end
  endtask

  // Bench queues empty and the bound's burst allowance back
  task automatic wait_quiet();
    while (!queues_empty())
      @(negedge clk);
    wait_cycles(2 * BURST_EXCESS);
  endtask

  task automatic expect_no_queue_drops(input int slice, input string what);
    longint drops;
    read_counter(REG_QUEUE_DROPS0 + 4 * slice, drops);
    if (drops != exp_queue_drops[slice])
      fail($sformatf("slice %0d lost %0d cells at its queue within the bound (%s)",
                     slice, drops - exp_queue_drops[slice], what));
  endtask

  // Runs of equal gaps on tributary 0, each run from a quiet link so that it
  // opens with nine back-to-back cells, four of them kept to fill the queue.
  // With every other cell lost, a gap comes with every cell on the link, and
  // several gaps of the tributary wait for their zero words together.
  task automatic gap_runs_at_bound(input int slice);
    int     first;
    longint gaps_before;
    longint full_before;
    longint gaps_sent;
    first       = pace_n[slice][0];
    gaps_before = exp_gap_cells[slice];
    full_before = exp_drop_full[slice];
    gaps_sent   = 0;
    excess_peak[slice] = 0;
    for (int gap = 1; gap <= GAP_FILL_LIMIT; gap++) begin
      int runs;
      runs = (gap == 1) ? 24 : (gap <= 4) ? 3 : 2;
      for (int k = 0; k < 4; k++)
        push_trib_cell(slice, 0, 1'b0);
      for (int k = 0; k < runs; k++) begin
        push_lost_cells(slice, 0, gap);
        push_trib_cell(slice, 0, 1'b0);
      end
      gaps_sent += gap * runs;
      wait_quiet();
    end
    wait_queues();
    expect_no_queue_drops(slice, "runs of gaps of 1 to 8");
    expect_bound_reached(slice);
    expect_equal("gap cells in runs at the bound", exp_gap_cells[slice] - gaps_before, gaps_sent);
    expect_equal("cells of the runs dropped for room", exp_drop_full[slice] - full_before, 0);
    $display("NOTE bursts: slice %0d took runs of gaps of 1 to %0d at the bound, %0d cells sent",
             slice, GAP_FILL_LIMIT, pace_n[slice][0] - first);
    check_slice_counters(slice);
    check_fill(slice, 0);
  endtask

  // A gap of 8 whose lost cells were sent before a pause, then from a quiet
  // link two gaps of 1, eight cells and a long run with every other cell
  // lost. The zero words of the large gap are still being written when the
  // third gap arrives with the queue filling behind it, and in the long run
  // the gaps come at the bound's steady rate of one every four cycles.
  task automatic gaps_behind_large_gap(input int slice);
    longint gaps_before;
    longint full_before;
    gaps_before = exp_gap_cells[slice];
    full_before = exp_drop_full[slice];
    push_lost_cells(slice, 0, GAP_FILL_LIMIT);
    wait_quiet();
    excess_peak[slice] = 0;
    push_trib_cell(slice, 0, 1'b0);
    for (int k = 0; k < 2; k++) begin
      push_lost_cells(slice, 0, 1);
      push_trib_cell(slice, 0, 1'b0);
    end
    for (int k = 0; k < 8; k++)
      push_trib_cell(slice, 0, 1'b0);
    for (int k = 0; k < 50; k++) begin
      push_lost_cells(slice, 0, 1);
      push_trib_cell(slice, 0, 1'b0);
    end
    wait_queues();
    expect_no_queue_drops(slice, "gaps of 1 behind a gap of 8");
    expect_bound_reached(slice);
    expect_equal("gap cells behind a gap of 8", exp_gap_cells[slice] - gaps_before,
                 GAP_FILL_LIMIT + 52);
    expect_equal("cells behind a gap of 8 dropped for room", exp_drop_full[slice] - full_before, 0);
    $display("NOTE bursts: slice %0d took 52 gaps of 1 behind a gap of %0d at the bound",
             slice, GAP_FILL_LIMIT);
    check_slice_counters(slice);
    check_fill(slice, 0);
  endtask

  // Tributaries 1 to 3 of the slice and tributary 0 reveal gaps of 8 at once,
  // so tributary 0 still has zero words to write when its recentre arrives,
  // followed by eight cells at the bound. The recentre must not hold the link.
  task automatic recentre_while_pending(input int slice);
    logic [31:0] value;
    longint      gaps_before;
    longint      recentres_before;
    longint      full_before;
    longint      bytes;
    for (int t = 1; t <= 3; t++)
      push_trib_cell(slice, t, 1'b0);
    for (int t = 0; t <= 3; t++)
      push_lost_cells(slice, t, GAP_FILL_LIMIT);
    wait_quiet();

    gaps_before        = exp_gap_cells[slice];
    recentres_before   = exp_recentres[slice];
    full_before        = exp_drop_full[slice];
    excess_peak[slice] = 0;
    bytes = (mr_written[slice][0] + PAYLOAD_BYTES * (GAP_FILL_LIMIT + 1)) % 16 + PAYLOAD_BYTES * 9;
    for (int t = 1; t <= 3; t++)
      push_trib_cell(slice, t, 1'b0);
    push_trib_cell(slice, 0, 1'b0);
    push_lost_cells(slice, 0, GAP_FILL_LIMIT + 1);
    push_trib_cell(slice, 0, 1'b0);
    for (int k = 0; k < 8; k++)
      push_trib_cell(slice, 0, 1'b0);
    wait_queues();

    expect_no_queue_drops(slice, "recentre with zero words pending");
    expect_bound_reached(slice);
    expect_equal("gap cells before the recentre", exp_gap_cells[slice] - gaps_before,
                 4 * GAP_FILL_LIMIT);
    expect_equal("recentres", exp_recentres[slice] - recentres_before, 1);
    expect_equal("cells around the recentre dropped for room", exp_drop_full[slice] - full_before, 0);
    $display("NOTE bursts: slice %0d took a recentre while gaps of 8 on 4 tributaries were pending",
             slice);
    check_slice_counters(slice);
    for (int t = 1; t <= 3; t++)
      check_fill(slice, t);

    // The recentre counts half the region from the read pointer, so the
    // prefetch words are not taken off. The residue kept and the nine cells
    // follow.
    apb_read(slice_reg(slice, SLICE_TRIB_STAT), value);
    expect_equal("fill words after the recentre", value[26:16],
                 2 * sh_size[slice][0] + bytes / 16);
  endtask

  // A recentre of tributary 0 from a quiet link, which leaves half the
  // region filled, so that the cases after it find room
  task automatic recentre_for_room(input int slice);
    longint recentres_before;
    recentres_before = exp_recentres[slice];
    wait_quiet();
    push_lost_cells(slice, 0, GAP_FILL_LIMIT + 1);
    push_trib_cell(slice, 0, 1'b0);
    wait_quiet();
    expect_equal("recentres for room", exp_recentres[slice] - recentres_before, 1);
  endtask

  // The worst pattern of the specification (section 3.4) for one tributary:
  // a gap of 8 whose cells were lost before a pause, then from a quiet link
  // nine back-to-back cells of which every other one is lost, then every
  // other cell lost at the bound. No cell may be lost and every gap is
  // filled.
  task automatic constructed_worst(input int slice);
    longint gaps_before;
    longint full_before;
    recentre_for_room(slice);
    gaps_before = exp_gap_cells[slice];
    full_before = exp_drop_full[slice];
    push_lost_cells(slice, 0, GAP_FILL_LIMIT);
    wait_quiet();
    excess_peak[slice] = 0;
    for (int k = 0; k < 9; k++)
      if (k % 2 == 0)
        push_trib_cell(slice, 0, 1'b0);
      else
        push_lost_cells(slice, 0, 1);
    for (int k = 0; k < 50; k++) begin
      push_lost_cells(slice, 0, 1);
      push_trib_cell(slice, 0, 1'b0);
    end
    wait_queues();
    expect_no_queue_drops(slice, "the specification's worst pattern");
    expect_bound_reached(slice);
    expect_equal("gap cells of the worst pattern", exp_gap_cells[slice] - gaps_before,
                 GAP_FILL_LIMIT + 4 + 50);
    expect_equal("cells of the worst pattern dropped for room", exp_drop_full[slice] - full_before, 0);
    $display("NOTE bursts: slice %0d took the specification's worst pattern at the bound", slice);
    check_slice_counters(slice);
  endtask

  // Beyond the bound (design review C6): cells of tributary 0, one every two
  // cycles on the link and each after a gap of 8, until the tributary's eight
  // gap entries are full and the slice holds feed_ready low with the next
  // cell on its link. The cells wait in the ingest's queue and none is lost:
  // every cell and every gap is counted. A recentre first makes room.
  task automatic gaps_beyond_entries(input int slice, input int count);
    longint gaps_before;
    longint cells_before;
    recentre_for_room(slice);
    gaps_before  = exp_gap_cells[slice];
    cells_before = exp_cells[slice];
    cell_spacing = 2;
    for (int k = 0; k < count; k++) begin
      skip_trib_cells(slice, 0, GAP_FILL_LIMIT);
      push_trib_cell(slice, 0, 1'b0);
    end
    wait_queues();
    cell_spacing = 1;
    expect_no_queue_drops(slice, "gaps of 8 beyond the entries");
    expect_equal("gap cells beyond the entries", exp_gap_cells[slice] - gaps_before,
                 GAP_FILL_LIMIT * count);
    expect_equal("cells beyond the entries", exp_cells[slice] - cells_before, count);
    $display("NOTE bursts: slice %0d took %0d cells each after a gap of %0d, one every two cycles",
             slice, count, GAP_FILL_LIMIT);
    check_slice_counters(slice);
  endtask

  localparam int STALL_CELLS = 12;

  task automatic run_bursts();
    int     idle_flow [4];
    longint drops;
    longint cells_before;
    longint gaps_before;
    longint drops_before;
    watchdog_cycles = 40000;

    // Slice 3 also carries tributaries 1 to 3 for the recentre case
    for (int s = 0; s < 4; s++) begin
      add_trib(s, 0, slot_range(1, 8, 1), RATE_ODU2, (s == 3) ? 208 : 255);
      if (s == 3)
        for (int t = 1; t <= 3; t++)
          add_trib(s, t, slot_range(8 * t + 1, 8, 1), RATE_ODU2, 16);
      configure_slice(s, 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      idle_flow[s] = 400 + 37 * s;
      write_raw_flow(idle_flow[s], s, 9, 1'b1);
    end
    start_frames(LINE_NOMINAL);
    wait_frame(1);

    // Nine back to back, then one every other cycle, into a live tributary
    for (int k = 0; k < 40; k++)
      push_trib_cell(0, 0, 1'b0);
    wait_queues();
    expect_bound_reached(0);
    check_ingest_counters();
    check_slice_counters(0);
    check_fill(0, 0);

    // Three slices at once, the first one at the bound
    fixed_priority = 1'b1;
    for (int s = 1; s < 4; s++)
      raw_cells(s, idle_flow[s], 30, 1'b0);
    wait_queues();
    fixed_priority = 1'b0;
    check_ingest_counters();
    for (int s = 1; s < 4; s++)
      check_slice_counters(s);

    // At the bound with gaps of 1 to 8 cells lost in the fabric, on every slice
    for (int s = 0; s < 4; s++)
      gaps_at_bound(s);
    check_ingest_counters();

    // Several gaps of one tributary pending at once, and a recentre behind them
    gap_runs_at_bound(1);
    constructed_worst(1);
    gaps_behind_large_gap(2);
    recentre_while_pending(3);

    // Beyond the bound by one cell, into an inactive and a live tributary:
    // exactly one cell is dropped. The lost cell reaches the live tributary as
    // a gap of one, which the cell after the pause reveals.
    overflow_burst(2, idle_flow[2], 10);
    if (exp_queue_drops[2] != 1)
      fail("a burst one cell over the bound must lose exactly one cell");
    read_counter(slice_reg(0, SLICE_CELLS), cells_before);
    read_counter(slice_reg(0, SLICE_GAP_CELLS), gaps_before);
    drops_before     = exp_queue_drops[0];
    queue_unknown[0] = 1'b1;
    for (int k = 0; k < 10; k++)
      push_trib_cell(0, 0, 1'b1);
    wait_queues();
    push_trib_cell(0, 0, 1'b0);
    wait_queues();
    settle_live_burst(11, cells_before, gaps_before, drops_before, drops);
    expect_equal("cells dropped from a live burst one over the bound", drops - drops_before, 1);
    check_fill(0, 0);

    // Far over, into an inactive and a live tributary
    overflow_burst(3, idle_flow[3], 20);
    read_counter(slice_reg(0, SLICE_CELLS), cells_before);
    read_counter(slice_reg(0, SLICE_GAP_CELLS), gaps_before);
    drops_before     = exp_queue_drops[0];
    queue_unknown[0] = 1'b1;
    for (int k = 0; k < 14; k++)
      push_trib_cell(0, 0, 1'b1);
    wait_queues();
    push_trib_cell(0, 0, 1'b0);
    wait_queues();
    settle_live_burst(15, cells_before, gaps_before, drops_before, drops);
    if (drops - drops_before < 1)
      fail("14 back-to-back cells to one slice lost none");
    check_fill(0, 0);

    // Gaps of 8 at link rate until the entries are full, on slices 0 and 2
    gaps_beyond_entries(0, STALL_CELLS);
    gaps_beyond_entries(2, STALL_CELLS);

    check_every_counter();
  endtask

  // ----------------------------------------------------------------------------
  // errors: payload and header CRC, lost cells, gaps, full region
  // ----------------------------------------------------------------------------

  task automatic run_errors();
    real interval;
    watchdog_cycles = 30000;

    for (int t = 0; t < 9; t++)
      add_trib(0, t, slot_range(8 * t + 1, 8, 1), RATE_ODU2, (t == 7) ? 4 : 24);
    add_trib(1, 0, slot_range(41, 8, 1), RATE_ODU2E, 24);
    add_trib(1, 4, slot_range(1, 8, 1), RATE_ODU2, 160);
    sh_seq0[1][0] = 120;
    configure_slice(0, 1'b1);
    configure_slice(1, 1'b1);
    write_raw_flow(300, 0, 9, 1'b1);
    write_raw_flow(303, 1, 12, 1'b1);

    inject(0, 0, 3, INJECT_BAD_PAYLOAD);
    inject(0, 1, 4, INJECT_BAD_HEADER);
    inject(0, 2, 5, INJECT_LOST);
    for (int n = 6; n <= 8; n++)
      inject(0, 3, n, INJECT_LOST);
    inject(0, 4, 2, INJECT_BAD_BOTH);
    for (int n = 3; n <= 10; n++)
      inject(0, 5, n, INJECT_LOST);
    for (int n = 2; n <= 10; n++)
      inject(0, 6, n, INJECT_LOST);
    inject(0, 8, 9, INJECT_BAD_PAYLOAD);
    inject(0, 8, 10, INJECT_BAD_HEADER);
    inject(0, 8, 11, INJECT_LOST);
    inject(1, 0, 7, INJECT_LOST);
    inject(1, 0, 8, INJECT_LOST);

    start_frames(LINE_NOMINAL);
    wait_frame(1);

    // Cells are spaced, because gap fill holds the feed and the burst bound
    // is tested elsewhere.
    cell_spacing = 4;
    for (int k = 0; k < 14; k++) begin
      for (int t = 0; t < 9; t++)
        if (t != 7)
          push_trib_cell(0, t, 1'b0);
      push_trib_cell(1, 0, 1'b0);
    end
    wait_queues();
    check_fill(0, 0);

    // Eight cells into a region of 16 words: five fit, three are dropped
    for (int k = 0; k < 8; k++) begin
      push_trib_cell(0, 7, 1'b0);
      wait_cycles(50);
    end

    // A region of 640 words filled to the brim, so that the fill and the
    // room check count past 512 words before the last cells are dropped
    cell_spacing = 1;
    for (int k = 0; k < 186; k++)
      push_trib_cell(1, 4, 1'b0);
    wait_queues();
    check_fill(1, 4);

    // A recentre of tributary 6 while the zero words of its gap of three are
    // still pending holds the feed, with the next cell waiting on the link.
    cell_spacing = 1;
    push_trib_cell(0, 6, 1'b0);
    skip_trib_cells(0, 6, 3);
    push_trib_cell(0, 6, 1'b0);
    skip_trib_cells(0, 6, 10);
    for (int k = 0; k < 3; k++)
      push_trib_cell(0, 6, 1'b0);
    wait_queues();
    cell_spacing = 4;

    push_raw_cell(4, 500, 0, 0, 1'b0, 1'b0);
    push_raw_cell(4, 500, 1, 0, 1'b0, 1'b1);
    push_raw_cell(4, 501, 0, 0, 1'b0, 1'b0);
    raw_cells(0, 300, 2, 1'b0);
    raw_cells(1, 303, 2, 1'b0);
    wait_queues();

    for (int t = 0; t < 9; t++)
      if (t != 6)
        check_fill(0, t);
    check_fill(1, 0);
    check_every_counter();
  endtask

  // ----------------------------------------------------------------------------
  // equal_rates: ten ODU2 in lockstep on slice 0 with a full feed, then gaps
  // and recentres with its reads at the write pointer, gap patterns on the
  // other slices
  // ----------------------------------------------------------------------------

  // Gap patterns on slices 1 to 3, so that the lanes show the zero bytes in
  // the first data. A gap of one behind a single cell comes while the cells
  // of a slice take turns, so its lead word follows a cell of another
  // tributary. Then each tributary in turn takes a gap of eight, a second
  // gap of two (seven zero words) while the first is still being written,
  // and a third one that holds the feed with two more cells behind it.
  task automatic gap_patterns();
    for (int s = 1; s < 4; s++)
      for (int t = 0; t < 10; t++)
        push_trib_cell(s, t, 1'b0);
    for (int s = 1; s < 4; s++)
      for (int t = 0; t < 10; t++) begin
        skip_trib_cells(s, t, 1);
        push_trib_cell(s, t, 1'b0);
      end
    wait_queues();

    for (int s = 1; s < 4; s++)
      for (int t = 0; t < 10; t++) begin
        push_trib_cell(s, t, 1'b0);
        push_trib_cell(s, t, 1'b0);
        skip_trib_cells(s, t, 8);
        push_trib_cell(s, t, 1'b0);
        skip_trib_cells(s, t, 2);
        push_trib_cell(s, t, 1'b0);
        skip_trib_cells(s, t, 3);
        for (int k = 0; k < 3; k++)
          push_trib_cell(s, t, 1'b0);
        wait_queues();
      end
    for (int s = 1; s < 4; s++)
      check_slice_counters(s);
  endtask

  // Each tributary of the slice gets a cell only when its lane has taken all
  // but CHASE_BYTES of its stream, so its reads wait at the write pointer and
  // take a word in the cycle after the fill shows it. The cells carry the
  // gaps of the plan, and every zero byte is compared at the lane. A
  // recentre waits for CHASE_STARVED, so that every whole word written before
  // it has been read, and comes right after a gap of another tributary.
  localparam int CHASE_BYTES     = 112;
  localparam int CHASE_STARVED   = 80;
  localparam int CHASE_STEPS     = 24;
  localparam int RECENTRE        = -1;
  localparam int RECENTRE_SPACED = -2;
  localparam int CHASE_PLAN [CHASE_STEPS] = '{0, 0, 1, 0, 2, RECENTRE, 3, 0, 4, 0, 5, 0, 6, 0, 7, 0,
                                              8, 0, 1, RECENTRE_SPACED, 1, 2, 2, 0};
  localparam int BACKLOG_TRIB    = 4;

  // The tributary whose gap is pending when this one recentres. Its number
  // differs in one bit, so that a flush that takes one for the other shows.
  function automatic int chase_partner(input int trib);
    return (trib < 8) ? trib ^ 2 : trib ^ 8;
  endfunction

  task automatic chase_gaps(input int slice);
    int     step    [10];
    int     absent  [10];
    bit     renewed [10];
    longint ahead;
    longint written;
    int     action;
    int     partner;
    int     gap;
    int     sid;
    bit     busy;

    burst_hold = 1;
    for (int t = 0; t < 10; t++) begin
      pace_on[slice][t] = 1'b0;
      step[t]    = 0;
      absent[t]  = 0;
      renewed[t] = 1'b0;
    end

    // Plans, each tributary at its own place in the common one
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int t = 0; t < 10; t++) begin
        // The stale words of a recentre are modelled, so its stream stays checked
        if (renewed[t])
          sid_unchecked[sh_sid[slice][t]] = 1'b0;
        written = longint'(pace_n[slice][t] - absent[t]) * PAYLOAD_BYTES;
        ahead   = written + tk_stale[slice][t] - tk_bytes[slice][t];
        action  = (step[t] < CHASE_STEPS) ? CHASE_PLAN[(step[t] + 3 * t) % CHASE_STEPS] : 0;
        if (step[t] < CHASE_STEPS)
          busy = 1'b1;
        if (action >= 0 && ahead < CHASE_BYTES) begin
          skip_trib_cells(slice, t, action);
          push_trib_cell(slice, t, 1'b0);
          step[t]++;
        end else if (action < 0 && ahead < CHASE_STARVED) begin
          // The partner's gap leaves a lead word and a four-word cell where
          // it can, and the spaced form puts one more cell before the recentre.
          partner = chase_partner(t);
          gap = ((longint'(pace_n[slice][partner] - absent[partner]) * PAYLOAD_BYTES) % 16 == 8) ? 2 : 1;
          skip_trib_cells(slice, partner, gap);
          push_trib_cell(slice, partner, 1'b0);
          if (action == RECENTRE_SPACED)
            push_trib_cell(slice, partner, 1'b0);

          // The lane reads half the region of stale words where the cells
          // written so far end, then the residue and the new cell.
          sid = sh_sid[slice][t];
          tk_stale_at[slice][t] = written / 16 * 16;
          tk_stale[slice][t]    = 32 * sh_size[slice][t];
          for (int k = 0; k <= GAP_FILL_LIMIT; k++)
            mark[sid][pace_n[slice][t] + k] = MARK_ABSENT;
          skip_trib_cells(slice, t, GAP_FILL_LIMIT + 1);
          absent[t] += GAP_FILL_LIMIT + 1;
          push_trib_cell(slice, t, 1'b0);
          renewed[t] = 1'b1;
          step[t]++;
        end
      end
    end
    while (queue_count(slice) != 0)
      @(negedge clk);
    for (int t = 0; t < 10; t++)
      if (renewed[t])
        sid_unchecked[sh_sid[slice][t]] = 1'b0;

    // Backlog: a gap of 8 on one tributary, then gaps of one cell between
    // cells of the others, whose reads take the banks as the cells land.
    // The gaps wait in up to six entries of the tributary.
    skip_trib_cells(slice, BACKLOG_TRIB, GAP_FILL_LIMIT);
    push_trib_cell(slice, BACKLOG_TRIB, 1'b0);
    for (int k = 0; k < 8; k++) begin
      skip_trib_cells(slice, BACKLOG_TRIB, 1);
      push_trib_cell(slice, BACKLOG_TRIB, 1'b0);
      push_trib_cell(slice, (k < BACKLOG_TRIB) ? k : k + 1, 1'b0);
    end

    // Back to half a region, one cell of each tributary in turn, and the
    // paced rate until the lane has compared the backlog
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int t = 0; t < 10; t++) begin
        ahead = longint'(pace_n[slice][t] - absent[t]) * PAYLOAD_BYTES + tk_stale[slice][t] - tk_bytes[slice][t];
        if (ahead < 32 * sh_size[slice][t]) begin
          push_trib_cell(slice, t, 1'b0);
          busy = 1'b1;
        end
      end
    end
    for (int t = 0; t < 10; t++)
      pace(slice, t, real'(cyc) + pace_interval[slice][t] * real'(1 - pace_n[slice][t]));
    written = longint'(pace_n[slice][BACKLOG_TRIB] - absent[BACKLOG_TRIB]) * PAYLOAD_BYTES;
    wait (tk_bytes[slice][BACKLOG_TRIB] >= written);
  endtask

  task automatic run_equal_rates();
    longint data_cycle;
    watchdog_cycles = 50000;
    for (int t = 0; t < 10; t++)
      add_trib(0, t, slot_range(8 * t + 1, 8, 1), RATE_ODU2, 24);

    // Slices 1 to 3 in blocks, in blocks of another order, and interleaved
    for (int t = 0; t < 10; t++)
      add_trib(1, t, slot_range(8 * t + 1, 8, 1), (t % 3 == 0) ? RATE_ODU2E : RATE_ODU2, 25);
    for (int k = 0; k < 10; k++)
      add_trib(2, (7 * k + 6) % 10, slot_range(8 * k + 1, 8, 1), RATE_ODU2, 25);
    for (int t = 0; t < 10; t++)
      add_trib(3, t, slot_range(t + 1, 8, 10), (t % 4 == 1) ? RATE_ODU2E : RATE_ODU2, 25);

    for (int s = 0; s < 4; s++)
      configure_slice(s, 1'b0);

    // Cells lost on slice 0 while its banks are busiest, so that the zero
    // words and lead words of the gaps compete with reads and cell writes
    for (int t = 0; t < 10; t++) begin
      inject(0, t, 18 + 2 * t, INJECT_LOST);
      if (t % 3 == 1)
        for (int n = 31 + t; n < 33 + t; n++)
          inject(0, t, n, INJECT_LOST);
    end
    for (int n = 36; n < 39; n++)
      inject(0, 2, n, INJECT_LOST);

    // The gap patterns wait in the regions before the first frame, and the
    // first two cells of slice 0 go ahead of the second APPLY, after which
    // the lanes carry data from the first frame.
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        write_flow(s, t, 1'b1);
    gap_patterns();
    for (int t = 0; t < 10; t++)
      repeat (2)
        push_trib_cell(0, t, 1'b0);
    wait_queues();

    data_cycle     = cyc + 800;
    burst_hold     = 40;
    fixed_priority = 1'b1;
    pace_all(data_cycle);
    for (int s = 0; s < 4; s++)
      apply_again(s);
    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);

    // The stream of slice 1 tributary 8 ends after an even count of cells,
    // so its last data word takes exactly the last bytes of the FIFO and
    // every data word after it is an underrun.
    wait_until(data_cycle + 1200);
    pace_on[1][8] = 1'b0;
    if (pace_n[1][8] % 2 != 0)
      push_trib_cell(1, 8, 1'b0);
    sid_end[sh_sid[1][8]] = pace_n[1][8];

    wait_frame(3);
    expect_bound_reached(0);
    if (exp_underruns[1] == 0)
      fail("the ended stream gave no underruns");
    chase_gaps(0);
    finish_traffic_run();
  endtask

  // ----------------------------------------------------------------------------
  // core_reset: core reset alone in traffic, a cell and an access right after
  // ----------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] value;
    bit          error;
    longint      release_cycle;
    int          old_flow;
    watchdog_cycles = 60000;

    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 64);
    add_trib(0, 1, slot_range(9, 8, 1), RATE_ODU2E, 64);
    add_trib(2, 0, slot_range(33, 16, 1), 14200 * 1024, 96);
    configure_slice(0, 1'b1);
    configure_slice(2, 1'b1);
    old_flow = sh_flow[0][0];
    start_frames(LINE_NOMINAL);
    wait_frame(2);
    pace(0, 0, real'(cyc + 10));
    pace(0, 1, real'(cyc + 20));
    pace(2, 0, real'(cyc + 30));
    wait_frame(3);
    wait_cycles(300);

    // Reset in mid-frame with cells arriving
    rst_n             = 1'b0;
    mirror_off        = 1'b1;
    fw_hold           = 1'b1;
    line_on           = 1'b0;
    lane_ignore_until = cyc + 12;
    wait_cycles(12);
    lane_reset();
    wait_cycles(50);
    apb_expect(REG_STATUS, 32'd1);
    apb_expect_error(1'b0, REG_CELLS_IN);
    apb_expect_error(1'b1, slice_reg(0, SLICE_TS_MAP));
    apb_expect_error(1'b0, slice_reg(2, SLICE_TRIB_STAT));
    apb_expect_error(1'b1, REG_FLOW_WRITE);
    wait_cycles(20);

    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        pace_on[s][t] = 1'b0;
    for (int index = 0; index < 5; index++)
      queue_head[index] = queue_tail[index];
    wait_cycles(4);

    // Release, with cells in every cycle from three before it and an APB
    // access in the first cycle after it. The cell driver releases the reset,
    // so that the cells keep their places. Cells sampled at edges 0 to 3 after
    // the release are ignored and all from edge 4 on are counted.
    reset_bench_state();
    mirror_off        = 1'b1;
    release_cycle     = cyc + 5;
    core_release_at   = release_cycle;
    release_cells_at  = release_cycle - 3;
    release_cell_flow = old_flow;
    mirror_on_at      = release_cycle + 4;
    wait_until(release_cycle);
    apb_access(1'b0, slice_reg(0, SLICE_TS_MAP), 32'd0, value, error);
    if (error ? (value !== 32'd0) : (value !== 32'hFFFF_FFFF))
      fail($sformatf("first access after the core reset: pslverr %0d, TS_MAP0 0x%08h", error, value));
    if (error)
      $display("NOTE core_reset: the first access after the release got pslverr");
    else
      $display("NOTE core_reset: the first access after the release read the reset value");
    wait_until(release_cycle + 8);
    raw_cells(0, old_flow, 3, 1'b0);
    wait_queues();
    wait_core_ready();

    // Everything is back at its reset value
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_FRAME_PERIOD, FRAME_PERIOD_RESET);
    apb_expect(REG_CADENCE, CADENCE_RESET);
    apb_expect(REG_WINDOW, WINDOW_RESET);
    check_timing_counters();
    apb_write(REG_FLOW_SELECT, old_flow);
    apb_read(REG_FLOW_READ_CFG, value);
    if (value[31:30] !== 2'b00 || value[8:0] !== 9'(old_flow))
      fail($sformatf("flow %0d after the core reset reads 0x%08h", old_flow, value));
    apb_expect(slice_reg(0, SLICE_TS_MAP), 32'hFFFF_FFFF);
    apb_expect(slice_reg(0, SLICE_TRIB_CFG), 32'd0);
    apb_expect(slice_reg(0, SLICE_TRIB_CM + 4), 32'd0);
    apb_expect(slice_reg(0, SLICE_TRIB_STAT), 32'd0);
    apb_expect(slice_reg(2, SLICE_TRIB_STAT), 32'd0);
    apb_expect(slice_reg(0, SLICE_APPLY), 32'd0);
    check_ingest_counters();
    for (int s = 0; s < 4; s++) begin
      check_slice_counters(s);
      check_lane_counters(s);
    end

    // Configure again and carry traffic
    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 64);
    add_trib(2, 3, slot_range(33, 16, 1), 14200 * 1024, 96);
    configure_slice(0, 1'b1);
    configure_slice(2, 1'b1);
    start_frames(LINE_NOMINAL);
    wait_frame(1);
    pace(0, 0, real'(cyc + 10));
    pace(2, 3, real'(cyc + 10));
    wait_frame(3);
    stop_traffic();
    check_fill(0, 0);
    check_fill(2, 3);
    check_every_counter();

    both_resets();
  endtask

  // Both pins from one source: low together for their minimum pulses in
  // traffic, then an access in the first APB cycle after the release. The
  // core must come out of reset only after the APB domain's reset has acted.
  task automatic both_resets();
    logic [31:0] value;
    bit          error;
    int          flow;

    flow = sh_flow[2][3];
    pace(0, 0, real'(cyc + 10));
    pace(2, 3, real'(cyc + 10));
    wait_cycles(400);

    @(negedge apb_clk);
    rst_n             = 1'b0;
    mirror_off        = 1'b1;
    fw_hold           = 1'b1;
    line_on           = 1'b0;
    lane_ignore_until = cyc + 12;
    fork
      begin
        repeat (3)
          @(negedge clk);
        rst_n = 1'b1;
      end
      apb_reset_pulse();
    join
    apb_access(1'b0, slice_reg(2, SLICE_TRIB_CFG + 4 * 3), 32'd0, value, error);
    if (!error || value !== 32'd0)
      fail($sformatf("first access after both resets: pslverr %0d, TRIB_CFG3 0x%08h", error, value));

    lane_reset();
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        pace_on[s][t] = 1'b0;
    for (int index = 0; index < 5; index++)
      queue_head[index] = queue_tail[index];
    reset_bench_state();
    mirror_off = 1'b1;
    wait_core_ready();
    mirror_off = 1'b0;

    // Both domains are back at their reset values
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_FRAME_PERIOD, FRAME_PERIOD_RESET);
    apb_expect(slice_reg(0, SLICE_TS_MAP), 32'hFFFF_FFFF);
    apb_expect(slice_reg(2, SLICE_TRIB_CFG + 4 * 3), 32'd0);
    apb_expect(slice_reg(2, SLICE_TRIB_STAT + 4 * 3), 32'd0);
    apb_write(REG_FLOW_SELECT, flow);
    apb_read(REG_FLOW_READ_CFG, value);
    if (value[31:30] !== 2'b00)
      fail($sformatf("flow %0d after both resets reads 0x%08h", flow, value));
    check_ingest_counters();
    for (int s = 0; s < 4; s++)
      check_slice_counters(s);
    check_timing_counters();

    // Traffic again
    add_trib(2, 3, slot_range(33, 16, 1), 14200 * 1024, 96);
    configure_slice(2, 1'b1);
    start_frames(LINE_NOMINAL);
    wait_frame(1);
    pace(2, 3, real'(cyc + 10));
    wait_frame(2);
    stop_traffic();
    check_fill(2, 3);
    check_every_counter();
  endtask

  // ----------------------------------------------------------------------------
  // flow_config: configuration writes against cells of the same flow
  // ----------------------------------------------------------------------------

  task automatic run_flow_config();
    int          flow;
    int          idle_flow [4];
    longint      cells0;
    longint      cells1;
    longint      started;
    longint      took;
    logic [31:0] value;
    watchdog_cycles = 40000;

    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 128);
    add_trib(1, 0, slot_range(1, 8, 1), RATE_ODU2, 128);
    configure_slice(0, 1'b0);
    configure_slice(1, 1'b0);
    flow = 77;
    write_raw_flow(flow, 0, 0, 1'b1);
    start_frames(LINE_NOMINAL);
    wait_frame(1);

    // Back-to-back cells of one flow while its entry is moved to slice 1
    queue_unknown[0] = 1'b1;
    queue_unknown[1] = 1'b1;
    raw_cells(0, flow, 70, 1'b0);
    wait_cycles(20);
    write_raw_flow(flow, 1, 0, 1'b1);
    if (queues_empty())
      fail("cells of the flow ended before its configuration write completed");
    wait_queues();
    read_counter(slice_reg(0, SLICE_CELLS), cells0);
    read_counter(slice_reg(1, SLICE_CELLS), cells1);
    $display("NOTE flow_config: %0d cells before the move, %0d after", cells0, cells1);
    if (cells0 < 9 || cells1 < 1 || cells0 + cells1 != 70)
      fail($sformatf("cells split %0d and %0d across the move of the flow", cells0, cells1));
    mr_written[0][0] = PAYLOAD_BYTES * cells0;
    mr_written[1][0] = PAYLOAD_BYTES * cells1;
    exp_cells[0]     = cells0;
    exp_cells[1]     = cells1;
    check_fill(0, 0);
    check_fill(1, 0);

    // Later cells all follow the new entry
    raw_cells(1, flow, 5, 1'b0);
    wait_queues();
    exp_cells[1]     += 5;
    mr_written[1][0] += 5 * PAYLOAD_BYTES;
    queue_unknown[0]  = 1'b0;
    queue_unknown[1]  = 1'b0;
    check_fill(1, 0);
    apb_write(REG_FLOW_SELECT, flow);
    apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b1, 15'd0, 4'd0, 2'd1, 9'(flow)});
    apb_expect(REG_FLOW_READ_STATE, raw_seq[flow]);
    apb_expect(REG_FLOW_READ_RATE, 32'h0A_0000 + ((raw_seq[flow] - 1) & 127));
    check_ingest_counters();
    check_slice_counters(0);
    check_slice_counters(1);

    // Sustained cells on every slice while entries are written
    for (int s = 0; s < 4; s++) begin
      idle_flow[s] = 130 + 100 * s;
      write_raw_flow(idle_flow[s], s, 9, 1'b1);
    end
    for (int k = 0; k < 300; k++)
      for (int s = 0; s < 4; s++)
        raw_cells(s, idle_flow[s], 1, 1'b0);
    wait_cycles(200);
    started = cyc;
    write_raw_flow(200, 2, 3, 1'b1);
    write_raw_flow(idle_flow[2], 2, 8, 1'b1);
    took = cyc - started;
    if (queues_empty())
      fail("configuration writes waited for the end of the sustained cells");
    $display("NOTE flow_config: two flow writes under sustained cells took %0d cycles", took);
    if (took > 600)
      fail($sformatf("two flow writes under sustained cells took %0d cycles", took));
    wait_queues();
    apb_write(REG_FLOW_SELECT, 200);
    apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b0, 15'd0, 4'd3, 2'd2, 9'd200});
    apb_write(REG_FLOW_SELECT, idle_flow[2]);
    apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b1, 15'd0, 4'd8, 2'd2, 9'(idle_flow[2])});
    check_ingest_counters();

    measure_write_grant();
    held_write_backs();
    held_grant_wait(idle_flow);
    check_every_counter();
  endtask

  // Bus cycles without a cell, in the queue that feeds the bus directly
  task automatic idle_cells(input int count);
    cell_request_t request;
    request      = '0;
    request.kind = CELL_LOST;
    for (int index = 0; index < count; index++)
      queue_push(4, request);
  endtask

  task automatic expect_flow(input int flow, input bit valid, input bit primed, input int slice,
                             input int trib);
    apb_write(REG_FLOW_SELECT, flow);
    apb_expect(REG_FLOW_READ_CFG, {valid, primed, 15'd0, 4'(trib), 2'(slice), 9'(flow)});
    if (primed) begin
      apb_expect(REG_FLOW_READ_STATE, raw_seq[flow]);
      apb_expect(REG_FLOW_READ_RATE, 32'h0A_0000 + ((raw_seq[flow] - 1) & 127));
    end
  endtask

  // A flow write to another entry of the same table macro displaces a
  // write-back of a flow whose cells come in every cycle, so newer
  // write-backs of that flow follow while the old one is held. A held value
  // that drained late would restore an old expected sequence, and the next
  // cell of the flow would count a false gap. The second flow write comes
  // while cells still run. The idle cycles before the cells sweep where the
  // first write lands, over the first cells of the flow, its middle and its
  // last cells, after which cells of another flow keep the write port busy.
  localparam int FLOW_HELD  = 261;
  localparam int FLOW_AFTER = 318;
  localparam int FLOW_ONE   = 291;
  localparam int FLOW_TWO   = 382;

  // Flows of the held write-back cases: HELD_FLOWS flows from HELD_FIRST that
  // each get one cell, the flow whose write waits, and a flow that no write
  // makes valid. The first write of the S4 case is granted about held_lead
  // cycles after its cells start.
  localparam int HELD_FLOWS     = 24;
  localparam int HELD_FIRST     = 440;
  localparam int HELD_RUN       = 160;
  localparam int WAITING_FLOW   = 470;
  localparam int UNCONFIGURED   = 8;

  int held_lead = 29;

  // Cycles from the APB setup of a flow write to its grant, counted at the
  // fabric: cells of PROBE_FLOW every other cycle to an inactive tributary of
  // slice 0 while a write moves the flow to slice 1. The inactive drops of
  // the two slices show the first cell that took the new entry.
  localparam int PROBE_FLOW = 480;

  longint write_grant_lead;

  task automatic measure_write_grant();
    longint drops_before [2];
    longint drops_after  [2];
    longint posted;
    int     moved;
    write_raw_flow(PROBE_FLOW, 0, 12, 1'b1);
    wait_queues();
    read_counter(slice_reg(0, SLICE_DROP_INACTIVE), drops_before[0]);
    read_counter(slice_reg(1, SLICE_DROP_INACTIVE), drops_before[1]);
    probe_slice = -1;
    probe_trib  = PROBE_FLOW;
    probe_count = 0;
    probe_on    = 1'b1;
    for (int k = 0; k < PROBE_SIZE; k++) begin
      raw_cells(4, PROBE_FLOW, 1, 1'b0);
      idle_cells(1);
    end
    wait_cycles(4);
    write_raw_flow(PROBE_FLOW, 1, 12, 1'b1);
    posted = apb_setup_cycle;
    wait_queues();
    probe_on = 1'b0;
    read_counter(slice_reg(0, SLICE_DROP_INACTIVE), drops_after[0]);
    read_counter(slice_reg(1, SLICE_DROP_INACTIVE), drops_after[1]);
    moved = int'(drops_after[1] - drops_before[1]);
    if (probe_count != PROBE_SIZE || drops_after[0] - drops_before[0] + moved != PROBE_SIZE ||
        moved == 0 || moved == PROBE_SIZE)
      fail($sformatf("write probe: %0d and %0d of %0d cells at slices 0 and 1",
                     drops_after[0] - drops_before[0], moved, probe_count));
    exp_drop_inactive[0] = drops_after[0];
    exp_drop_inactive[1] = drops_after[1];
    write_grant_lead = probe_sent[PROBE_SIZE - moved] - posted;
    $display("NOTE flow_config: the first cell after a flow write's grant leaves the fabric %0d cycles after its APB setup",
             write_grant_lead);
  endtask

  task automatic held_write_backs();
    int     delay       [11] = '{37, 36, 35, 34, 33, 31, 0, 0, 0, 0, 0};
    int     held_cells  [11] = '{240, 240, 240, 240, 240, 240, 240, 37, 38, 39, 41};
    int     after_cells [11] = '{40, 40, 40, 40, 40, 40, 40, 200, 200, 200, 200};
    int     pause       [11] = '{1, 2, 3, 4, 5, 6, 8, 1, 2, 3, 4};
    // Where the first write must land, counted in cells of the held flow from
    // its first one: its first cells, its middle, around its last cell
    int     land_first  [11] = '{1, 1, 1, 1, 1, 1, 8, 33, 34, 35, 37};
    int     land_last   [11] = '{8, 8, 8, 8, 8, 8, 232, 41, 42, 43, 45};
    longint grant_at;
    longint burst_start;
    longint first_done;
    longint second_done;
    int     slice_one;
    int     trib_one;
    int     slice_two;
    int     trib_two;
    bit     valid_two;

    write_raw_flow(FLOW_HELD, 3, 9, 1'b1);
    write_raw_flow(FLOW_AFTER, 3, 9, 1'b1);
    queue_unknown[3] = 1'b1;
    for (int round = 0; round < 11; round++) begin
      // The write's setup comes at the next falling apb_clk edge. Each round
      // starts one cycle after such an edge, so the write keeps its place
      // among the held flow's cells whatever came before.
      @(negedge apb_clk);
      wait_cycles(1);
      burst_start = cyc + delay[round] + 1;
      idle_cells(delay[round]);
      raw_cells(4, FLOW_HELD, held_cells[round], 1'b0);
      raw_cells(4, FLOW_AFTER, after_cells[round], 1'b0);
      idle_cells(pause[round]);
      raw_cells(4, FLOW_HELD, 3, 1'b0);
      idle_cells(12);
      raw_cells(4, FLOW_HELD, 1, 1'b0);
      idle_cells(12);
      raw_cells(4, FLOW_AFTER, 1, 1'b0);

      slice_one = round % 4;
      trib_one  = (3 * round + 1) % 10;
      slice_two = (round + 1) % 4;
      trib_two  = (7 * round + 2) % 10;
      valid_two = round[0];
      write_raw_flow(FLOW_ONE, slice_one, trib_one, 1'b1);
      first_done = cyc;
      // The write must be granted while the held flow's cells run
      grant_at = apb_setup_cycle + write_grant_lead - burst_start;
      $display("NOTE flow_config: round %0d: the first flow write took the cells from cell %0d of the held flow's %0d",
               round, grant_at, held_cells[round]);
      if (grant_at < land_first[round] || grant_at > land_last[round])
        fail($sformatf("round %0d: the first flow write met cell %0d of the held flow's %0d, planned %0d to %0d",
                       round, grant_at, held_cells[round], land_first[round], land_last[round]));
      if (first_done <= burst_start || queues_empty())
        fail($sformatf("flow write done %0d cycles after the held flow's cells began, %0d cells left",
                       first_done - burst_start, queue_count(4)));
      wait_cycles(40);
      write_raw_flow(FLOW_TWO, slice_two, trib_two, valid_two);
      second_done = cyc;
      $display("NOTE flow_config: flow writes done %0d and %0d cycles after the cells began",
               first_done - burst_start, second_done - burst_start);
      wait_queues();

      expect_counter("SEQ_GAPS", REG_SEQ_GAPS, exp_seq_gaps);
      expect_flow(FLOW_ONE, 1'b1, 1'b0, slice_one, trib_one);
      expect_flow(FLOW_TWO, valid_two, 1'b0, slice_two, trib_two);
      expect_flow(FLOW_HELD, 1'b1, 1'b1, 3, 9);
      expect_flow(FLOW_AFTER, 1'b1, 1'b1, 3, 9);
    end

    // A rewritten flow stays unprimed while the first cell of another
    // rewritten flow primes that one, so its own first cell is not checked
    // against the old sequence.
    write_raw_flow(FLOW_AFTER, 3, 9, 1'b1);
    write_raw_flow(FLOW_HELD, 3, 9, 1'b1);
    raw_cells(4, FLOW_HELD, 20, 1'b0);
    wait_queues();
    expect_flow(FLOW_AFTER, 1'b1, 1'b0, 3, 9);
    raw_cells(4, FLOW_HELD, 6, 1'b0);
    raw_seq[FLOW_AFTER] = (raw_seq[FLOW_AFTER] + 5) & 127;
    raw_cells(4, FLOW_AFTER, 1, 1'b0);
    raw_cells(4, FLOW_HELD, 3, 1'b0);
    wait_queues();
    expect_counter("SEQ_GAPS", REG_SEQ_GAPS, exp_seq_gaps);
    expect_flow(FLOW_AFTER, 1'b1, 1'b1, 3, 9);

    // Reads of an entry granted in the free cycle right after a cell of
    // another flow, so the check stage in the cycle before the read holds
    // that cell's entry: FLOW_TWO, left invalid by the last round, behind
    // cells of the valid FLOW_AFTER, then FLOW_AFTER behind cells of flow
    // UNCONFIGURED, which no write has made valid.
    for (int k = 0; k < 400; k++) begin
      raw_cells(4, FLOW_AFTER, 1, 1'b0);
      idle_cells(1);
    end
    expect_flow(FLOW_TWO, 1'b0, 1'b0, 3, 2);
    expect_flow(FLOW_TWO, 1'b0, 1'b0, 3, 2);
    if (queues_empty())
      fail("the cells ended before the reads of FLOW_TWO");
    wait_queues();
    for (int k = 0; k < 400; k++) begin
      raw_cells(4, UNCONFIGURED, 1, 1'b0);
      idle_cells(1);
    end
    apb_write(REG_FLOW_SELECT, FLOW_AFTER);
    apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b1, 15'd0, 4'd9, 2'd3, 9'(FLOW_AFTER)});
    apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b1, 15'd0, 4'd9, 2'd3, 9'(FLOW_AFTER)});
    if (queues_empty())
      fail("the cells ended before the reads of FLOW_AFTER");
    wait_queues();
    expect_counter("NO_FLOW_DROPS", REG_NO_FLOW_DROPS, exp_no_flow);
    settle_inactive_slice(3);
  endtask

  // A configuration write waits while the holding register is occupied, and
  // during an unbroken run of kept cells of other flows that lasts until the
  // run breaks (design review S4). The first write lands in a run of cells of
  // HELD_FLOWS flows that each come once, so the write-back it displaces is
  // never cancelled, and cells of the four idle flows keep the run going. The
  // second write, to a flow of slice 2, comes while the first one's displaced
  // write-back is held, waits for the end of the run and must still carry its
  // own fields; cells of that flow follow it.
  task automatic held_grant_wait(input int idle_flow [4]);
    longint run_start;
    longint first_done;
    longint second_done;
    longint grant_at;
    int     pre;
    for (int k = 0; k < HELD_FLOWS; k++)
      write_raw_flow(HELD_FIRST + k, k % 4, 10 + k % 6, 1'b1);
    wait_queues();

    // The first write is granted about held_lead cycles after it is posted,
    // in the middle of the cells that come once.
    pre       = held_lead - HELD_FLOWS / 2;
    run_start = cyc + 1;
    for (int k = 0; k < pre; k++)
      raw_cells(4, idle_flow[k % 4], 1, 1'b0);
    for (int k = 0; k < HELD_FLOWS; k++)
      raw_cells(4, HELD_FIRST + k, 1, 1'b0);
    for (int k = 0; k < HELD_RUN; k++)
      raw_cells(4, idle_flow[k % 4], 1, 1'b0);
    write_raw_flow(FLOW_ONE, 1, 7, 1'b1);
    first_done = cyc;
    grant_at   = apb_setup_cycle + write_grant_lead - run_start;
    if (grant_at < pre || grant_at >= pre + HELD_FLOWS)
      fail($sformatf("the first flow write met cell %0d of the run, not one of cells %0d to %0d that come once",
                     grant_at, pre, pre + HELD_FLOWS - 1));
    write_raw_flow(WAITING_FLOW, 2, 3, 1'b1);
    second_done = cyc;
    $display("NOTE flow_config: flow writes in a run of kept cells done %0d and %0d cycles after it began, %0d cells left",
             first_done - run_start, second_done - run_start, queue_count(4));
    if (!queues_empty())
      fail($sformatf("the second flow write did not wait for the end of the run (done %0d cycles after it began)",
                     second_done - run_start));
    raw_cells(4, WAITING_FLOW, 4, 1'b0);
    wait_queues();
    expect_flow(WAITING_FLOW, 1'b1, 1'b1, 2, 3);
    expect_flow(FLOW_ONE, 1'b1, 1'b0, 1, 7);
    check_ingest_counters();
    for (int s = 0; s < 4; s++)
      check_slice_counters(s);
  endtask

  // ----------------------------------------------------------------------------
  // frame_pulse: missing, early, late, doubled and stray pulses, resync, drift
  // ----------------------------------------------------------------------------

  // A line 20 ppm slow, and one 200 ppm fast (1167.458 cycles a frame)
  localparam longint LINE_SLOW = 64'd76527355;
  localparam longint LINE_FAST = 64'd76510519;

  task automatic move_next_pulse(input int offset);
    longint pulse;
    pulse     = line_pulse_at(0);
    line_skip = pulse;
    line_add_pulse(pulse + offset);
  endtask

  task automatic run_frame_pulse();
    longint anchor;
    longint window_edge;
    longint missing_before;
    longint stray_before;
    watchdog_cycles = 70000;

    add_trib(3, 0, slot_range(1, 8, 1), 0, 24);
    add_trib(3, 9, slot_range(73, 8, 1), 0, 24);
    configure_slice(3, 1'b0);
    apb_expect(REG_TIMING_STATUS, 32'd0);
    start_frames(LINE_SLOW);

    wait_frame(3);
    line_skip = line_pulse_at(0);
    wait_frame(5);
    move_next_pulse(-5);
    wait_frame(7);
    move_next_pulse(4);
    wait_frame(9);
    line_add_pulse(line_pulse_at(0) + 1);
    wait_frame(11);
    line_add_pulse(line_pulse_at(0) + 300);

    // Narrow window: six early is stray and the frame freewheels
    wait_frame(13);
    apb_write(REG_WINDOW, 32'd4);
    fw_window = 4;
    move_next_pulse(-6);
    wait_frame(15);
    move_next_pulse(3);
    wait_frame(17);
    apb_write(REG_WINDOW, 32'hFFFF_FFE8);
    fw_window = 8;

    // The slow line runs alone, then three strays in one frame resynchronize
    // and the line follows the new phase.
    wait_frame(19);
    anchor = cyc;
    line_add_pulse(anchor + 200);
    line_add_pulse(anchor + 400);
    line_add_pulse(anchor + 600);
    line_start(anchor + 600 + 1168, LINE_SLOW);
    for (int s = 0; s < 4; s++)
      exp_slips[s] = 1;
    wait_frame(22);

    if (exp_missing < 2 || exp_stray < 6 || exp_resyncs != 1)
      fail("bench pulse events not as planned");
    check_timing_counters();

    // A pulse in the last cycle of the late window is accepted after the
    // flywheel start, and the line follows its phase. One a cycle later is
    // stray and the frame counts as missing.
    wait_frame(23);
    missing_before = exp_missing;
    stray_before   = exp_stray;
    window_edge = (fw_expected + 256 * fw_window) / 256;
    line_add_pulse(window_edge);
    line_next = window_edge * 65536 + line_period;
    wait_frame(25);
    window_edge = (fw_expected + 256 * fw_window) / 256 + 1;
    line_skip = line_pulse_at(0);
    line_add_pulse(window_edge);
    wait_frame(27);
    expect_equal("missing pulses at the window edges", exp_missing - missing_before, 1);
    expect_equal("stray pulses at the window edges", exp_stray - stray_before, 1);
    check_timing_counters();

    // A whole-cycle period with a window of one: a pulse one cycle after the
    // flywheel start is still accepted.
    apb_write(REG_FRAME_PERIOD, 32'd1168 * 256);
    fw_period = 1168 * 256;
    apb_write(REG_WINDOW, 32'd1);
    fw_window = 1;
    line_period = 64'd1168 * 65536;
    wait_frame(29);
    line_skip = line_pulse_at(0);
    line_add_pulse(fw_expected / 256 + 1);
    wait_frame(31);
    expect_equal("missing pulses with a window of one", exp_missing - missing_before, 1);
    check_timing_counters();
    apb_write(REG_WINDOW, WINDOW_RESET);
    fw_window = WINDOW_RESET;
    apb_write(REG_FRAME_PERIOD, FRAME_PERIOD_RESET);
    fw_period = FRAME_PERIOD_RESET;

    // A fast line for 7 frames. A flywheel that the pulses did not correct
    // would fall more than a cycle behind, and the latency checked on every
    // frame would no longer be 8. No pulse moves the other counters, which
    // are read meanwhile.
    line_period = LINE_FAST;
    check_ingest_counters();
    for (int s = 0; s < 4; s++) begin
      check_slice_counters(s);
      check_lane_counters(s);
    end
    wait_frame(38);
    check_timing_counters();
  endtask

  // ----------------------------------------------------------------------------
  // apb_reset: APB reset alone in traffic, an access right after it
  // ----------------------------------------------------------------------------

  // The release is left to the bus process, so that an access posted right
  // after this returns starts in the first cycle out of reset.
  task automatic apb_reset_pulse();
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (3)
      @(negedge apb_clk);
    @(posedge apb_clk);
    apb_release = 1'b1;
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [11:0] target;
    logic [11:0] other;
    int          access_cycles;
    watchdog_cycles = 40000;

    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 64);
    add_trib(0, 1, slot_range(9, 16, 1), 14000 * 1024, 96);
    add_trib(1, 0, slot_range(1, 8, 1), RATE_ODU2E, 64);
    configure_slice(0, 1'b1);
    configure_slice(1, 1'b1);
    start_frames(LINE_NOMINAL);
    wait_frame(1);
    pace(0, 0, real'(cyc + 10));
    pace(0, 1, real'(cyc + 10));
    pace(1, 0, real'(cyc + 10));
    pace_until = cyc + 2000;

    // Length of an ordinary access to a core register
    target = slice_reg(3, SLICE_TRIB_CM + 4 * 9);
    other  = slice_reg(3, SLICE_TRIB_CM + 4 * 8);
    apb_write(target, 32'h0000_0111);
    access_cycles = apb_answer_cycles;
    if (access_cycles < 3)
      fail("core register access too short to cut");

    // Reset shortly before the answer: the core has done the write
    apb_post(1'b1, target, 32'h0000_1234, access_cycles - 2);
    apb_reset_pulse();
    apb_expect(target, 32'h0000_1234);

    // Reset early in a write: either value, and the next accesses work
    apb_post(1'b1, target, 32'h0000_2345, 1);
    apb_reset_pulse();
    apb_write(other, 32'h0000_0555);
    apb_read(target, value);
    if (value != 32'h0000_1234 && value != 32'h0000_2345)
      fail($sformatf("write cut by the APB reset left 0x%08h", value));
    apb_expect(other, 32'h0000_0555);

    // Reset while idle, then an APB-domain read
    wait_cycles(100);
    apb_reset_pulse();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'd0);

    // Configuration and flows are intact
    for (int word = 0; word < 3; word++)
      apb_expect(slice_reg(0, SLICE_TS_MAP + 4 * word), ts_map_word(0, word));
    apb_expect(slice_reg(0, SLICE_TRIB_CFG), trib_cfg_word(0, 0));
    apb_expect(slice_reg(0, SLICE_TRIB_CFG + 4), trib_cfg_word(0, 1));
    apb_expect(slice_reg(0, SLICE_TRIB_CM + 4), sh_cm[0][1]);
    apb_expect(slice_reg(1, SLICE_TRIB_CM), sh_cm[1][0]);
    apb_write(REG_FLOW_SELECT, 32'hFFFF_FE00 | sh_flow[0][1]);
    apb_expect(REG_FLOW_SELECT, sh_flow[0][1]);
    apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b1, 15'd0, 4'd1, 2'd0, 9'(sh_flow[0][1])});

    // Reserved bits and unmapped addresses
    apb_write(slice_reg(3, SLICE_TRIB_CFG + 4 * 9), 32'hFFFF_FFFF);
    apb_expect(slice_reg(3, SLICE_TRIB_CFG + 4 * 9), 32'h807F_FFFF);
    apb_write(slice_reg(3, SLICE_TRIB_CFG + 4 * 9), 32'd0);
    apb_write(target, 32'hFFFF_FFFF);
    apb_expect(target, 32'h0000_3FFF);
    apb_write(slice_reg(3, SLICE_TS_MAP + 4 * 9), 32'h1234_5678);
    apb_expect(slice_reg(3, SLICE_TS_MAP + 4 * 9), 32'h1234_5678);
    apb_write(slice_reg(3, SLICE_TS_MAP + 4 * 9), 32'hFFFF_FFFF);
    apb_write(REG_CADENCE, 32'hFFFF_F487);
    apb_expect(REG_CADENCE, CADENCE_RESET);
    apb_write(REG_FRAME_PERIOD, 32'hFFF4_8FB1);
    apb_expect(REG_FRAME_PERIOD, FRAME_PERIOD_RESET);
    apb_expect(slice_reg(3, SLICE_APPLY), 32'd0);

    // Writes to read-only registers are ignored without an error, and an
    // address off a word boundary is unmapped.
    apb_write(REG_ID, 32'd0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'd0);
    apb_write(REG_TIMING_STATUS, 32'd0);
    apb_expect(REG_TIMING_STATUS, 32'd1);
    apb_write(slice_reg(3, SLICE_TRIB_STAT + 4 * 9), 32'hFFFF_FFFF);
    apb_expect(slice_reg(3, SLICE_TRIB_STAT + 4 * 9), 32'd0);
    apb_expect(REG_FLOW_WRITE, 32'd0);
    apb_expect_error(1'b0, 12'h101);
    apb_expect_error(1'b1, 12'h412);
    apb_expect_error(1'b0, 12'h017);
    apb_expect_error(1'b1, 12'h008);
    apb_expect_error(1'b0, 12'h00C);
    apb_expect_error(1'b0, 12'h02C);
    apb_expect_error(1'b1, 12'h0FC);
    apb_expect_error(1'b0, 12'h114);
    apb_expect_error(1'b0, 12'h11C);
    apb_expect_error(1'b1, 12'h144);
    apb_expect_error(1'b0, 12'h300);
    apb_expect_error(1'b0, slice_reg(0, 'h028));
    apb_expect_error(1'b1, slice_reg(1, 'h03C));
    apb_expect_error(1'b0, slice_reg(2, 'h068));
    apb_expect_error(1'b0, slice_reg(3, 'h0E8));
    apb_expect_error(1'b1, slice_reg(3, 'h124));
    apb_expect_error(1'b0, 12'hC00);
    apb_expect_error(1'b0, 12'hFFC);

    stop_traffic();
    check_fill(0, 0);
    check_fill(0, 1);
    check_fill(1, 0);
    check_every_counter();
  endtask

  // ----------------------------------------------------------------------------
  // reconfig: APPLY in traffic, at two multiframe boundaries, every entry of
  // the flow table
  // ----------------------------------------------------------------------------

  // Every entry of the flow table is written and then used by a cell with a
  // bad header, a first cell and a cell after a gap of one. The flows go to
  // tributaries 10 to 15, which every slice drops as inactive. A flow whose
  // valid or primed bit misbehaves moves SEQ_GAPS or NO_FLOW_DROPS by one.
  // Flow 0 goes last, so that cells of other flows come between its write
  // and its first cell.
  localparam int PASS_RATE = 24'h4C_0000;

  function automatic int pass_flow(input int index);
    return (index + 1) % 512;
  endfunction

  function automatic int pass_seq(input int flow);
    return 1 + (flow * 5) % 120;
  endfunction

  task automatic flow_table_pass();
    for (int index = 0; index < 512; index++) begin
      int flow;
      flow = pass_flow(index);
      write_raw_flow(flow, flow % 4, 10 + (flow / 4) % 6, 1'b1);
    end

    // The bad header of a flow comes ahead of the cells of the flow before
    // it. Idle cycles between the first cell and the next keep the second
    // off the bypass, so that it sees the primed bit itself.
    for (int index = 0; index <= 512; index++) begin
      int flow;
      while (queue_count(4) > QUEUE_SIZE - 16)
        @(negedge clk);
      if (index < 512) begin
        flow = pass_flow(index);
        push_raw_cell(4, flow, pass_seq(flow), PASS_RATE, 1'b0, 1'b1);
      end
      if (index > 0) begin
        flow = pass_flow(index - 1);
        push_raw_cell(4, flow, pass_seq(flow), PASS_RATE + flow, 1'b0, 1'b0);
        idle_cells(6);
        push_raw_cell(4, flow, pass_seq(flow) + 2, PASS_RATE + 512 + flow, 1'b0, 1'b0);
      end
    end
    wait_queues();

    // Entries as the last cell of each flow left them
    for (int flow = 0; flow < 512; flow += 170) begin
      apb_write(REG_FLOW_SELECT, flow);
      apb_expect(REG_FLOW_READ_CFG, {1'b1, 1'b1, 15'd0, 4'(10 + (flow / 4) % 6), 2'(flow % 4), 9'(flow)});
      apb_expect(REG_FLOW_READ_STATE, pass_seq(flow) + 3);
      apb_expect(REG_FLOW_READ_RATE, PASS_RATE + 512 + flow);
    end
    check_ingest_counters();
  endtask

  // Idle tributaries, without cells and with Cm 0, take every slot that the
  // run leaves free, so that its first multiframe shows the MSI of all 80
  // slots of every slice. Their ports are the complement, as in the
  // workload, which shows the MSI of its first slots only. They take the
  // stream numbers after tributaries 5 and 6, which join later.
  task automatic add_idle_tribs();
    int first_late;
    first_late = next_sid;
    next_sid   = first_late + 2;
    port_flip  = 1'b1;
    add_trib(0, 2, slot_range(17, 16, 1), 0, 4);
    add_trib(0, 3, slot_range(33, 16, 1), 0, 4);
    for (int t = 7; t < 10; t++)
      add_trib(0, t, slot_range(8 * t - 7, 8, 1), 0, 4);
    for (int t = 1; t < 10; t++) begin
      add_trib(1, t, slot_range((t < 6) ? 8 * t - 7 : 8 * t + 1, 8, 1), 0, 4);
      add_trib(2, t, slot_range((t < 5) ? 8 * t - 7 : 8 * t + 1, 8, 1), 0, 4);
    end
    for (int t = 2; t < 7; t++)
      add_trib(3, t, slot_range(8 * t + 1, 8, 1), 0, 1);
    add_trib(3, 7, slot_range(57, 24, 1), 0, 1);
    port_flip = 1'b0;
    next_sid  = first_late;
  endtask

  task automatic expect_pending(input int slice);
    logic [31:0] value;
    apb_read(slice_reg(slice, SLICE_APPLY), value);
    if (value != 32'd1)
      fail($sformatf("APPLY of slice %0d reads %0d before the boundary", slice, value));
  endtask

  // Gaps of one cell on tributaries 0 and 5, two cycles apart, sent so that
  // their zero words are still being written when the apply resets
  // tributaries 1 and 6. The writer's boundary comes APPLY_LEAD cycles before
  // the lanes start the multiframe, and a cell is written FEED_DELAY cycles
  // after the bench queues it, so the boundary falls among the six cells.
  // The lanes compare the zero bytes later in the multiframe.
  //
  // The lead of the boundary before the lanes' multiframe start, at the
  // fabric, is measured at the first APPLY with cells of the leaving
  // tributary 4 sent every two cycles across the expected boundary: those
  // written before it count as cells, those after it as inactive drops. The
  // gap cells of the second APPLY are placed with the measured lead, and a
  // cell of the leaving tributary 1 goes right before and right after them.
  // The first must be written and the second dropped, or the boundary did not
  // fall among the gap cells and the run fails.
  localparam int APPLY_LEAD  = 24;
  localparam int FEED_DELAY  = 8;
  localparam int LEAD_PROBES = 6;

  longint apply_lead;

  task automatic probe_start(input int slice, input int trib);
    probe_slice = slice;
    probe_trib  = trib;
    probe_count = 0;
    probe_on    = 1'b1;
  endtask

  // After the APPLY has completed: the probe cells that the slice dropped as
  // inactive, moved from the cells to the inactive drops in the mirror
  task automatic probe_settle(input int slice, output int written);
    longint inactive;
    longint dropped;
    probe_on = 1'b0;
    read_counter(slice_reg(slice, SLICE_DROP_INACTIVE), inactive);
    dropped = inactive - exp_drop_inactive[slice];
    if (dropped < 0 || dropped > probe_count)
      fail($sformatf("slice %0d dropped %0d inactive cells around the APPLY, %0d probe cells sent",
                     slice, dropped, probe_count));
    exp_cells[slice]         -= dropped;
    exp_drop_inactive[slice] += dropped;
    written = probe_count - int'(dropped);
  endtask

  task automatic measure_apply_lead(input longint lane_start);
    longint first;
    int     written;
    first = lane_start - APPLY_LEAD - FEED_DELAY - LEAD_PROBES + 1;
    probe_start(0, 4);
    for (int k = 0; k < LEAD_PROBES; k++) begin
      wait_until(first + 2 * k);
      push_trib_cell(0, 4, 1'b0);
    end
    wait_cycles(8);
    if (probe_count != LEAD_PROBES)
      fail("probe cells of the first APPLY not all sent");
    probe_on = 1'b0;
  endtask

  task automatic settle_apply_lead(input longint lane_start);
    int written;
    probe_count = LEAD_PROBES;
    probe_settle(0, written);
    if (written == 0 || written == LEAD_PROBES)
      fail($sformatf("APPLY boundary not within the probe cells: %0d of %0d written, sent at %0d to %0d, lanes' multiframe at %0d",
                     written, LEAD_PROBES, probe_sent[0], probe_sent[LEAD_PROBES - 1], lane_start));
    apply_lead = lane_start - probe_sent[written];
    $display("NOTE reconfig: the APPLY boundary is %0d cycles before the lanes' multiframe at the fabric (%0d of %0d probe cells written)",
             apply_lead, written, LEAD_PROBES);
  endtask

  task automatic gaps_across_apply(input longint lane_start);
    wait_until(lane_start - apply_lead - 8);
    probe_start(0, 1);
    push_trib_cell(0, 1, 1'b0);
    for (int k = 0; k < 3; k++) begin
      skip_trib_cells(0, 0, 1);
      push_trib_cell(0, 0, 1'b0);
      skip_trib_cells(0, 5, 1);
      push_trib_cell(0, 5, 1'b0);
    end
    push_trib_cell(0, 1, 1'b0);
  endtask

  task automatic settle_gaps_across_apply();
    int written;
    if (probe_count != 2)
      fail("cells of tributary 1 around the gap cells not both sent");
    probe_settle(0, written);
    if (written != 1)
      fail($sformatf("APPLY boundary not among the gap cells: %0d of the cells of tributary 1 before and after them written",
                     written));
    $display("NOTE reconfig: the APPLY boundary fell among the gap cells");
  endtask

  // Cm that the writer works out at a multiframe start from the rate of the
  // last cell, the fill and the region size (interface specification,
  // section 5.5): the nominal Cm plus a quarter of the fill's distance from
  // half the region, within -64 to 63, when a cell has been written.
  function automatic int cm_from_fill(input int rate, input int fill, input int size);
    int rate_high;
    int nominal;
    int quarter;
    int total;
    rate_high = (rate >> 9) & 32'h7FFF;
    nominal   = (rate_high >> 1) + (rate_high & 1);
    quarter   = fill - 2 * size;
    quarter   = (quarter >= 0) ? quarter / 4 : -((-quarter + 3) / 4);
    quarter   = (quarter < -64) ? -64 : (quarter > 63) ? 63 : quarter;
    total     = nominal + quarter;
    return (total < 0) ? 0 : (total > GROUPS) ? GROUPS : total;
  endfunction

  // A tributary whose lane carries no data yet keeps its fill still at the
  // multiframe start if no cell comes near it, so the Cm that its JC bytes
  // announce in the next multiframe is known exactly.
  task automatic expect_cm_from_fill(input int slice, input int trib, input longint lane_start);
    int fill;
    if (prefetch_words < 0)
      fail("bench works out a Cm before it knows the prefetch depth");
    fill = int'(mr_written[slice][trib] / 16) - prefetch_words;
    wait_until(lane_start + 1);
    exact_cm[slice][trib] = cm_from_fill(sh_rate[slice][trib], fill, sh_size[slice][trib]);
    $display("NOTE reconfig: slice %0d tributary %0d fill %0d words at the multiframe start, Cm %0d expected",
             slice, trib, fill, exact_cm[slice][trib]);
  endtask

  task automatic run_reconfig();
    longint mf1;
    longint mf2;
    watchdog_cycles = 230000;

    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 24);
    add_trib(0, 1, slot_range(9, 8, 1), RATE_ODU2E, 24);
    add_trib(0, 4, slot_range(73, 8, 1), RATE_ODU2, 24);
    add_trib(2, 0, slot_range(33, 8, 1), RATE_ODU2, 24);

    // Fills far from half the region at the first Cm update, so that the
    // correction and Cm itself reach their limits
    add_trib(1, 0, slot_range(41, 8, 1), RATE_ODU2, 200);
    add_trib(3, 0, slot_range(1, 8, 1), RATE_ODU2, 150);
    add_trib(3, 1, slot_range(9, 8, 1), 15190 * 1024, 100);
    add_idle_tribs();
    for (int s = 0; s < 4; s++)
      configure_slice(s, 1'b0);

    // Fill bytes for errors, seen at the lane early in the first data
    inject(2, 0, 3, INJECT_BAD_PAYLOAD);
    inject(2, 0, 6, INJECT_LOST);
    inject(2, 0, 9, INJECT_BAD_HEADER);
    inject(2, 0, 12, INJECT_LOST);
    inject(2, 0, 13, INJECT_LOST);

    start_frames(LINE_NOMINAL);
    mf1 = multiframe_cycle(1);
    mf2 = multiframe_cycle(2);
    pace_all(mf1);
    pace(1, 0, real'(mf1) - 700.0 * 16.0 / trib_bytes_per_cycle(1, 0));
    pace(3, 0, real'(mf1) - 30.0 * 16.0 / trib_bytes_per_cycle(3, 0));
    pace(3, 1, real'(mf1) - 300.0 * 16.0 / trib_bytes_per_cycle(3, 1));

    // The first multiframe carries no data, and the first cells come late in
    // it, which leaves time for the flow table before the tributaries' flows.
    flow_table_pass();
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        if (sh_enable[s][t] && sh_rate[s][t] != 0)
          write_flow(s, t, 1'b1);

    // Tributary 4 leaves, tributary 5 takes its slots with another port
    wait_frame(50);
    remove_trib(0, 4);
    add_trib(0, 5, slot_range(73, 8, 1), RATE_ODU2, 24);
    program_slice(0);
    apb_write(slice_reg(0, SLICE_APPLY), 32'd1);
    apply_armed[0] = 1'b1;
    expect_pending(0);
    wait_frame(78);
    pace_on[0][4] = 1'b0;
    wait_until(mf1 - 300);
    pace_on[0][0] = 1'b0;
    pace_on[2][0] = 1'b0;
    wait_cycles(16);
    check_fill(0, 0);
    check_fill(2, 0);
    measure_apply_lead(mf1);
    expect_cm_from_fill(0, 0, mf1);
    exact_cm[2][0] = cm_from_fill(sh_rate[2][0], int'(mr_written[2][0] / 16) - prefetch_words, sh_size[2][0]);
    pace_on[0][0] = 1'b1;
    pace_on[2][0] = 1'b1;
    wait_frame(FRAMES_PER_MF + 2);
    wait_apply(0);
    settle_apply_lead(mf1);
    write_flow(0, 5, 1'b1);
    pace(0, 5, half_fill_start(0, 5, mf2));
    for (int k = 0; k < 3; k++)
      push_trib_cell(0, 4, 1'b0);

    // Tributary 1 leaves in traffic, tributary 6 takes its slots
    wait_frame(FRAMES_PER_MF + 40);
    check_trib_stat(0, 0);
    check_trib_stat(0, 4);
    remove_trib(0, 1);
    add_trib(0, 6, slot_range(9, 8, 1), RATE_ODU2, 24);
    program_slice(0);
    apb_write(slice_reg(0, SLICE_APPLY), 32'd1);
    apply_armed[0] = 1'b1;
    expect_pending(0);
    wait_until(mf2 - LATENCY - 150);
    pace_on[0][1] = 1'b0;
    gaps_across_apply(mf2);
    wait_frame(2 * FRAMES_PER_MF + 1);
    wait_apply(0);
    settle_gaps_across_apply();
    write_flow(0, 6, 1'b1);
    for (int k = 0; k < 2; k++)
      push_trib_cell(0, 1, 1'b0);
    check_trib_stat(0, 1);
    check_trib_stat(0, 5);

    wait_frame(2 * FRAMES_PER_MF + 2);
    if (exact_cm_seen != 2)
      fail($sformatf("%0d of 2 Cm values from the fill compared", exact_cm_seen));
    finish_traffic_run();
  endtask

  // ----------------------------------------------------------------------------
  // MAINT accesses
  // ----------------------------------------------------------------------------

  task automatic ais_push(input int slice, input bit value, input longint from, input longint to);
    if (ais_tail[slice] - ais_head[slice] >= AIS_QUEUE)
      fail("bench MAINT write queue full");
    ais_value[slice][ais_tail[slice] % AIS_QUEUE] = value;
    ais_from[slice][ais_tail[slice] % AIS_QUEUE]  = from;
    ais_to[slice][ais_tail[slice] % AIS_QUEUE]    = to;
    ais_tail[slice]++;
    ais_written[slice] = value;
  endtask

  // The write is queued before it is posted, because a frame can start at
  // the lanes while it is in flight.
  localparam longint AIS_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic maint_write(input int slice, input logic [31:0] data);
    int index;
    index = ais_tail[slice] % AIS_QUEUE;
    ais_push(slice, data[MAINT_FORCE_AIS], cyc, AIS_OPEN);
    apb_write(slice_reg(slice, SLICE_MAINT), data);
    ais_to[slice][index] = cyc;
  endtask

  // AIS_ACTIVE changes right after tim_fs at the slice, LATENCY - 3 cycles
  // ahead of the lanes, so a read is compared once the lanes have shown
  // every frame that started before it completed. With a frame start during
  // the read, AIS_ACTIVE may also hold the state from before it.
  task automatic maint_expect(input int slice, input logic [31:0] want);
    logic [31:0] value;
    longint      frames;
    bit          was_on;
    while (cyc - ais_pin_start < LATENCY + 2)
      @(negedge clk);
    frames = fw_frames;
    was_on = ais_on[slice];
    apb_read(slice_reg(slice, SLICE_MAINT), value);
    wait_cycles(LATENCY + 2);
    if (value !== want &&
        !(fw_frames != frames && value === {want[31:9], was_on, want[7:0]}))
      fail($sformatf("MAINT of slice %0d reads 0x%08h, expected 0x%08h", slice, value, want));
    if (fw_frames == frames && value[MAINT_AIS_ACTIVE] !== ais_on[slice])
      fail($sformatf("AIS_ACTIVE of slice %0d reads %0d while its lane shows %0d",
                     slice, value[MAINT_AIS_ACTIVE], ais_on[slice]));
  endtask

  task automatic maint_expect_all(input logic [31:0] want [4]);
    for (int s = 0; s < 4; s++)
      maint_expect(s, want[s]);
  endtask

  // An unmapped word must answer pslverr, and a write of ones to it must
  // reach no register.
  task automatic expect_unmapped(input int slice, input int word);
    logic [31:0] data;
    bit          error;
    apb_access(1'b1, slice_reg(slice, 4 * word), 32'hFFFF_FFFF, data, error);
    if (!error)
      fail($sformatf("write to word 0x%02h of slice %0d completed without pslverr", word, slice));
    apb_access(1'b0, slice_reg(slice, 4 * word), 32'd0, data, error);
    if (!error || data !== 32'd0)
      fail($sformatf("read of word 0x%02h of slice %0d: pslverr %0d, data 0x%08h",
                     word, slice, error, data));
  endtask

  task automatic maint_decode();
    logic [31:0] data;
    bit          error;
    for (int word = 'h49; word < SLICE_WORDS; word++)
      expect_unmapped(0, word);
    for (int s = 1; s < 4; s++) begin
      expect_unmapped(s, 'h49);
      expect_unmapped(s, 'h4C);
      expect_unmapped(s, 'h50);
      expect_unmapped(s, 'h7F);
    end
    apb_access(1'b1, slice_reg(2, SLICE_MAINT) + 12'd1, 32'hFFFF_FFFF, data, error);
    if (!error)
      fail("write to MAINT off its word boundary completed without pslverr");
  endtask

  // ----------------------------------------------------------------------------
  // MAINT write against a frame start
  // ----------------------------------------------------------------------------

  // The bench cannot see cfg_req, so it places the request from the APB
  // clock. The write's setup phase starts at an apb_clk falling edge, the
  // request is raised at the third rising edge after it, and the slice sees
  // it in cfg_req XFER_CYCLES cycles after the core cycle that holds that
  // edge (two synchronizer stages, capture, send, station). A pulse driven in
  // cycle p gives tim_fs at the slice pins in cycle p + 3. Edges within 20 ps
  // of a clk rising edge are avoided, because their order is a race.
  localparam int XFER_CYCLES    = 5;
  localparam int PULSE_TO_SLICE = 3;

  // The time goes through a real variable, because one simulator takes the
  // cast of $realtime in an expression as a cast of $time.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_ps();
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic longint apb_ps();
    return longint'(apb_period_ns * 1000.0);
  endfunction

  function automatic longint cycle_at(input longint time_ps);
    return (time_ps - clk_ps() / 2) / clk_ps() + 1;
  endfunction

  function automatic bit near_clock_edge(input longint time_ps);
    longint phase;
    phase = (time_ps - clk_ps() / 2) % clk_ps();
    return phase < 20 || phase > clk_ps() - 20;
  endfunction

  // The request is at the slice lead cycles before the next frame's tim_fs
  // (0: in the same cycle). The line is moved so that the frame starts at the
  // pulse, which must be accepted early or on time.
  task automatic maint_write_at_frame(input int slice, input bit value, input int lead,
                                      output longint pulse);
    longint first_ps;
    longint setup_ps;
    longint raised_ps;
    longint request;
    longint earliest;
    longint latest;
    bit     found;
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      wait_cycles(200);
      earliest = (fw_expected - 256 * fw_window + 255) / 256;
      latest   = (fw_expected + 255) / 256;
      @(negedge apb_clk);
      first_ps = now_ps();
      for (int j = 2; j < 150 && !found; j++) begin
        setup_ps  = first_ps + j * apb_ps();
        raised_ps = setup_ps + apb_ps() / 2 + 2 * apb_ps();
        request   = cycle_at(raised_ps) + XFER_CYCLES;
        pulse     = request + lead - PULSE_TO_SLICE;
        found     = !near_clock_edge(setup_ps) && !near_clock_edge(raised_ps) &&
                    pulse >= earliest && pulse <= latest;
      end
      if (!found)
        wait_frame(fw_frames + 1);
    end
    if (!found)
      fail("no APB edge places the MAINT write at a frame start");

    line_next = pulse * 65536;
    while (now_ps() < setup_ps - apb_ps())
      @(negedge apb_clk);
    #1;
    ais_push(slice, value, request, request);
    apb_write(slice_reg(slice, SLICE_MAINT), {31'd0, value});
    if (apb_setup_cycle != cycle_at(setup_ps))
      fail("MAINT write not set up at its planned APB edge");
  endtask

  // One write at a frame start, then the frame it meets and the next one
  task automatic ais_meet(input int slice, input bit value, input int lead);
    longint pulse;
    bit     first;
    maint_write_at_frame(slice, value, lead, pulse);
    wait_until(pulse + LATENCY + 1);
    if (ln_fs_cycle[slice] != pulse + LATENCY)
      fail($sformatf("frame moved for the MAINT write starts at the lane in %0d, planned %0d",
                     ln_fs_cycle[slice], pulse + LATENCY));
    first = ais_on[slice];
    expect_equal($sformatf("AIS on lane %0d in the frame whose tim_fs meets a write of %0d, %0d cycles after it",
                           slice, value, lead),
                 first, (lead > 0) ? value : !value);
    wait_frame(fw_frames + 1);
    wait_cycles(LATENCY + 1);
    expect_equal($sformatf("AIS on lane %0d in the frame after", slice), ais_on[slice], value);
    $display("NOTE ais: request %0d cycle(s) before tim_fs, FORCE_AIS = %0d: the frame it meets is %s",
             lead, value, first ? "AIS" : "normal");
  endtask

  // ----------------------------------------------------------------------------
  // ais: ODU4-AIS on the lanes in traffic
  // ----------------------------------------------------------------------------

  task automatic ais_mid_frame(input longint frame);
    wait_frame(frame + 1);
    wait_cycles(300);
  endtask

  task automatic expect_ais_frames(input int lane, input longint first, input longint last,
                                   input longint count);
    expect_equal($sformatf("lane %0d first AIS frame", lane), ais_first_frame[lane], first);
    expect_equal($sformatf("lane %0d last AIS frame", lane), ais_last_frame[lane], last);
    expect_equal($sformatf("lane %0d AIS frames", lane), ais_frames[lane], count);
  endtask

  task automatic run_ais();
    longint      data_cycle;
    logic [31:0] zeros [4];
    watchdog_cycles = 60000;
    zeros = '{32'd0, 32'd0, 32'd0, 32'd0};

    // Each lane's JC frames (OMFI one below a tributary's highest slot) lie
    // outside its planned AIS frames, so the Cm of every tributary is seen.
    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 24);
    add_trib(0, 1, slot_range(9, 8, 1), RATE_ODU2E, 24);
    add_trib(0, 2, slot_range(17, 16, 1), 14500 * 1024 + 300, 48);
    for (int t = 0; t < 4; t++)
      add_trib(1, t, slot_range(8 * t + 1, 8, 1), (t % 2 == 1) ? RATE_ODU2E : RATE_ODU2, 24);
    add_trib(2, 0, slot_range(41, 8, 1), RATE_ODU2, 24);
    add_trib(2, 1, slot_range(49, 16, 1), 14000 * 1024 + 700, 48);
    add_trib(3, 0, slot_range(1, 24, 1), 15000 * 1024 + 100, 72);
    add_trib(3, 1, slot_range(65, 8, 1), RATE_ODU2E, 24);
    for (int s = 0; s < 4; s++)
      configure_slice(s, 1'b0);
    write_all_flows();
    maint_expect_all(zeros);

    // Data from the first frame on every lane, as in the workload
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        if (sh_enable[s][t])
          repeat (2)
            push_trib_cell(s, t, 1'b0);
    wait_queues();
    data_cycle = cyc + 800;
    burst_hold = 12;
    pace_all(data_cycle);
    for (int s = 0; s < 4; s++)
      apply_again(s);
    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);

    // Lane 1 in AIS for frames 3 to 6, so that frame 7 carries the JC of
    // tributary 0 and the MSI of TS6. Reserved bits are written as ones.
    ais_mid_frame(2);
    maint_write(1, 32'hFFFF_FFFF);
    maint_expect(1, 32'h0000_0001);
    apb_expect(slice_reg(1, SLICE_APPLY), 32'd0);
    ais_mid_frame(3);
    maint_expect_all('{32'd0, 32'h0000_0101, 32'd0, 32'd0});
    ais_mid_frame(6);
    maint_write(1, 32'hFFFF_FEFE);
    maint_expect(1, 32'h0000_0100);
    ais_mid_frame(7);
    maint_expect(1, 32'd0);
    expect_ais_frames(1, 3, 6, 4);
    $display("NOTE ais: lane 1 sent frames 3 to 6 as AIS, frame 7 with its JC and MSI");

    // Set and cleared between two frame starts: no AIS frame
    ais_mid_frame(8);
    maint_write(2, 32'd1);
    maint_expect(2, 32'h0000_0001);
    maint_write(2, 32'd0);
    ais_mid_frame(9);
    maint_expect(2, 32'd0);
    expect_equal("lane 2 AIS frames after a set and clear within one frame", ais_frames[2], 0);

    // APPLY alone leaves MAINT, and APPLY then MAINT back to back each act
    // on their own. The applies stay pending, since no multiframe boundary
    // comes before the end of the run.
    apb_write(slice_reg(2, SLICE_APPLY), 32'd1);
    maint_expect(2, 32'd0);
    ais_mid_frame(10);
    apb_write(slice_reg(3, SLICE_APPLY), 32'd1);
    maint_write(3, 32'd1);
    apb_expect(slice_reg(3, SLICE_APPLY), 32'd1);
    maint_expect(3, 32'h0000_0001);
    ais_mid_frame(12);
    maint_expect(3, 32'h0000_0101);
    maint_write(3, 32'd0);
    ais_mid_frame(13);
    expect_ais_frames(3, 11, 12, 2);
    expect_equal("lane 2 AIS frames after APPLY", ais_frames[2], 0);

    // Address decode of the slices' ranges
    maint_decode();
    maint_expect_all(zeros);

    // Writes that meet a frame start on lane 0, one cycle early or in the
    // same cycle as tim_fs
    ais_meet(0, 1'b1, 1);
    ais_meet(0, 1'b0, 0);
    ais_meet(0, 1'b1, 0);
    ais_meet(0, 1'b0, 1);
    if (ais_free[0] != 0)
      fail("a MAINT write at a frame start was left to the lane to decide");

    // All four lanes for one frame
    wait_cycles(300);
    for (int s = 0; s < 4; s++)
      maint_write(s, 32'd1);
    wait_frame(fw_frames + 1);
    wait_cycles(300);
    for (int s = 0; s < 4; s++)
      maint_write(s, 32'd0);
    wait_frame(fw_frames + 2);
    for (int lane = 0; lane < 4; lane++)
      expect_equal($sformatf("lane %0d last AIS frame", lane), ais_last_frame[lane],
                   ais_frame_index[lane] - 1);
    maint_expect_all(zeros);

    finish_traffic_run();
    for (int lane = 0; lane < 4; lane++)
      $display("NOTE ais: lane %0d sent %0d AIS frames, %0d AIS words compared", lane,
               ais_frames[lane], ais_words[lane]);
  endtask

  // ----------------------------------------------------------------------------
  // ais_reset: AIS from the first frame, under both resets and a resync
  // ----------------------------------------------------------------------------

  task automatic ais_core_reset();
    logic [31:0] value;
    bit          error;
    longint      release_cycle;
    rst_n             = 1'b0;
    mirror_off        = 1'b1;
    fw_hold           = 1'b1;
    line_on           = 1'b0;
    lane_ignore_until = cyc + 12;
    wait_cycles(12);
    lane_reset();
    ais_reset_lanes();
    wait_cycles(50);
    apb_expect(REG_STATUS, 32'd1);
    apb_expect_error(1'b0, slice_reg(0, SLICE_MAINT));
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        pace_on[s][t] = 1'b0;
    for (int index = 0; index < 5; index++)
      queue_head[index] = queue_tail[index];
    wait_cycles(4);

    // A write of FORCE_AIS = 1 in the first cycle after the release
    reset_bench_state();
    mirror_off      = 1'b1;
    release_cycle   = cyc + 5;
    core_release_at = release_cycle;
    mirror_on_at    = release_cycle + 4;
    wait_until(release_cycle);
    apb_access(1'b1, slice_reg(3, SLICE_MAINT), 32'd1, value, error);
    if (error) begin
      $display("NOTE ais_reset: the MAINT write in the first cycle after the core reset got pslverr");
    end else begin
      ais_push(3, 1'b1, apb_setup_cycle, cyc);
      $display("NOTE ais_reset: the MAINT write in the first cycle after the core reset completed");
    end
    wait_core_ready();
    maint_expect_all('{32'd0, 32'd0, 32'd0, {31'd0, ais_written[3]}});
  endtask

  // Three stray pulses in the frame: the third resynchronizes
  task automatic ais_resync();
    longint anchor;
    anchor = cyc;
    line_add_pulse(anchor + 200);
    line_add_pulse(anchor + 400);
    line_add_pulse(anchor + 600);
    line_start(anchor + 600 + 1168, LINE_NOMINAL);
    for (int s = 0; s < 4; s++)
      exp_slips[s]++;
    wait_until(anchor + 600 + LATENCY + 2);
    if (exp_resyncs != 1)
      fail("bench resynchronization not as planned");
  endtask

  task automatic run_ais_reset();
    longint data_cycle;
    longint lane3_frames;
    watchdog_cycles = 60000;

    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 24);
    add_trib(1, 0, slot_range(9, 8, 1), RATE_ODU2E, 24);
    add_trib(2, 0, slot_range(41, 8, 1), RATE_ODU2, 24);
    for (int s = 0; s < 3; s++)
      configure_slice(s, 1'b0);
    write_all_flows();
    for (int s = 0; s < 3; s++)
      repeat (2)
        push_trib_cell(s, 0, 1'b0);
    wait_queues();
    data_cycle = cyc + 2500;
    burst_hold = 12;
    pace_all(data_cycle);
    apply_again(0);
    apply_again(1);

    // Before the first frame pulse: APPLY and MAINT back to back on slice 2,
    // MAINT alone on the idle slice 3. AIS_ACTIVE stays 0 while no frame runs.
    apb_write(slice_reg(2, SLICE_APPLY), 32'd1);
    maint_write(2, 32'd1);
    wait_apply(2);
    apply_twice[2] = 1'b1;
    for (int t = 0; t < 10; t++)
      mr_known[2][t] = 1'b0;
    maint_write(3, 32'd1);
    maint_expect_all('{32'd0, 32'd0, 32'h0000_0001, 32'h0000_0001});
    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);
    ais_mid_frame(1);
    maint_expect_all('{32'd0, 32'd0, 32'h0000_0101, 32'h0000_0101});
    maint_write(2, 32'd0);
    ais_mid_frame(2);
    expect_ais_frames(2, 0, 1, 2);
    expect_equal("lane 3 first AIS frame", ais_first_frame[3], 0);

    // APB reset alone while lane 1 is in AIS: AIS goes on, and a read in the
    // first cycle after the reset sees it
    ais_mid_frame(3);
    maint_write(1, 32'd1);
    ais_mid_frame(4);
    apb_reset_pulse();
    maint_expect(1, 32'h0000_0101);
    maint_expect_all('{32'd0, 32'h0000_0101, 32'd0, 32'h0000_0101});
    ais_mid_frame(5);
    maint_write(1, 32'd0);
    ais_mid_frame(6);
    expect_ais_frames(1, 4, 5, 2);
    lane3_frames = ais_frames[3];
    if (lane3_frames < 7)
      fail($sformatf("lane 3 sent %0d AIS frames before the core reset", lane3_frames));

    // Core reset while lanes 0 and 3 are in AIS
    maint_write(0, 32'd1);
    ais_mid_frame(7);
    maint_expect(0, 32'h0000_0101);
    ais_core_reset();

    // After the reset every lane is normal until MAINT is written again
    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 128);
    configure_slice(0, 1'b1);
    start_frames(LINE_NOMINAL);
    wait_frame(1);
    pace(0, 0, real'(cyc + 10));
    ais_mid_frame(1);
    for (int lane = 0; lane < 3; lane++)
      expect_equal($sformatf("lane %0d AIS frames after the core reset", lane), ais_frames[lane], 0);
    maint_write(0, 32'd1);
    if (!ais_written[3])
      maint_write(3, 32'd1);

    // Across a resynchronization: the cut frame and the new frame 0 are AIS
    ais_mid_frame(2);
    ais_resync();
    if (!ais_on[0] || !ais_on[3] || ln_mfas[0] != 0)
      fail("lanes 0 and 3 not in AIS in the frame after the resynchronization");
    maint_expect(0, 32'h0000_0101);
    maint_write(0, 32'd0);
    wait_frame(fw_frames + 1);
    wait_cycles(300);
    maint_write(3, 32'd0);
    wait_frame(fw_frames + 1);
    wait_cycles(LATENCY + 1);
    if (ais_on[0] || ais_on[3])
      fail("AIS still on after FORCE_AIS was cleared across the resynchronization");
    maint_expect_all('{32'd0, 32'd0, 32'd0, 32'd0});
    $display("NOTE ais_reset: lane 0 sent %0d AIS frames across the resynchronization", ais_frames[0]);

    stop_traffic();
    check_every_counter();
  endtask

  // ----------------------------------------------------------------------------
  // chase_all: the reads at the write pointer of equal_rates on every slice
  // ----------------------------------------------------------------------------

  // The plan of chase_gaps without its backlog. Behind the backlog's cells
  // the refill of a tributary outside it came too late on other slices, and
  // its lane underran.
  task automatic chase_plan(input int slice);
    int     step    [10];
    int     absent  [10];
    bit     renewed [10];
    longint ahead;
    longint written;
    int     action;
    int     partner;
    int     gap;
    int     sid;
    bit     busy;

    burst_hold = 1;
    for (int t = 0; t < 10; t++) begin
      pace_on[slice][t] = 1'b0;
      step[t]    = 0;
      absent[t]  = 0;
      renewed[t] = 1'b0;
    end

    // Plans, each tributary at its own place in the common one
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int t = 0; t < 10; t++) begin
        // The stale words of a recentre are modelled, so its stream stays checked
        if (renewed[t])
          sid_unchecked[sh_sid[slice][t]] = 1'b0;
        written = longint'(pace_n[slice][t] - absent[t]) * PAYLOAD_BYTES;
        ahead   = written + tk_stale[slice][t] - tk_bytes[slice][t];
        action  = (step[t] < CHASE_STEPS) ? CHASE_PLAN[(step[t] + 3 * t) % CHASE_STEPS] : 0;
        if (step[t] < CHASE_STEPS)
          busy = 1'b1;
        if (action >= 0 && ahead < CHASE_BYTES) begin
          skip_trib_cells(slice, t, action);
          push_trib_cell(slice, t, 1'b0);
          step[t]++;
        end else if (action < 0 && ahead < CHASE_STARVED) begin
          // The partner's gap leaves a lead word and a four-word cell where
          // it can, and the spaced form puts one more cell before the recentre.
          partner = chase_partner(t);
          gap = ((longint'(pace_n[slice][partner] - absent[partner]) * PAYLOAD_BYTES) % 16 == 8) ? 2 : 1;
          skip_trib_cells(slice, partner, gap);
          push_trib_cell(slice, partner, 1'b0);
          if (action == RECENTRE_SPACED)
            push_trib_cell(slice, partner, 1'b0);

          // The lane reads half the region of stale words where the cells
          // written so far end, then the residue and the new cell.
          sid = sh_sid[slice][t];
          tk_stale_at[slice][t] = written / 16 * 16;
          tk_stale[slice][t]    = 32 * sh_size[slice][t];
          for (int k = 0; k <= GAP_FILL_LIMIT; k++)
            mark[sid][pace_n[slice][t] + k] = MARK_ABSENT;
          skip_trib_cells(slice, t, GAP_FILL_LIMIT + 1);
          absent[t] += GAP_FILL_LIMIT + 1;
          push_trib_cell(slice, t, 1'b0);
          renewed[t] = 1'b1;
          step[t]++;
        end
      end
    end
    while (queue_count(slice) != 0)
      @(negedge clk);
    for (int t = 0; t < 10; t++)
      if (renewed[t])
        sid_unchecked[sh_sid[slice][t]] = 1'b0;

    // Back to half a region, one cell of each tributary in turn
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int t = 0; t < 10; t++) begin
        ahead = longint'(pace_n[slice][t] - absent[t]) * PAYLOAD_BYTES + tk_stale[slice][t] - tk_bytes[slice][t];
        if (ahead < 32 * sh_size[slice][t]) begin
          push_trib_cell(slice, t, 1'b0);
          busy = 1'b1;
        end
      end
    end
    for (int t = 0; t < 10; t++)
      pace(slice, t, real'(cyc) + pace_interval[slice][t] * real'(1 - pace_n[slice][t]));
  endtask

  // Tributaries 3 and 7 share the first two scatter windows with tributaries
  // 1 and 5, so that each place before a window's ninth slot belongs to the
  // ninth slot's owner or to the tributary two below it.
  task automatic run_chase_all();
    longint data_cycle;
    int     first_slot;
    watchdog_cycles = 80000;

    for (int s = 0; s < 4; s++) begin
      add_trib(s, 3, slot_range(1, 4, 1) | slot_range(9, 4, 1), RATE_ODU2, 24);
      add_trib(s, 1, slot_range(5, 4, 1) | slot_range(13, 4, 1), RATE_ODU2, 24);
      add_trib(s, 7, slot_range(21, 8, 1), RATE_ODU2, 24);
      add_trib(s, 5, slot_range(17, 4, 1) | slot_range(29, 4, 1), RATE_ODU2, 24);
      first_slot = 33;
      for (int t = 0; t < 10; t += 2) begin
        add_trib(s, t, slot_range(first_slot, 8, 1), RATE_ODU2, 24);
        first_slot += 8;
      end
      add_trib(s, 9, slot_range(first_slot, 8, 1), RATE_ODU2, 24);
      configure_slice(s, 1'b1);
    end

    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 10; t++)
        repeat (2)
          push_trib_cell(s, t, 1'b0);
    wait_queues();

    data_cycle     = cyc + 800;
    burst_hold     = 40;
    fixed_priority = 1'b1;
    pace_all(data_cycle);
    for (int s = 0; s < 4; s++)
      apply_again(s);
    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);

    wait_frame(3);
    fixed_priority = 1'b0;
    for (int s = 0; s < 4; s++)
      chase_plan(s);

    wait_frame(fw_frames + 1);
    finish_traffic_run();
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------

  // Each run is its own process, which keeps the simulator's code for each
  // one small.
  event run_start;

  initial begin
    bench_init();
    power_on();
    case (test_name)
      "workload", "bursts", "errors", "equal_rates", "core_reset", "flow_config",
      "frame_pulse", "apb_reset", "reconfig", "ais", "ais_reset": ;
      "chase_all": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    -> run_start;
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bursts") begin
      run_bursts();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "errors") begin
      run_errors();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "equal_rates") begin
      run_equal_rates();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "flow_config") begin
      run_flow_config();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "frame_pulse") begin
      run_frame_pulse();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reconfig") begin
      run_reconfig();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ais") begin
      run_ais();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ais_reset") begin
      run_ais_reset();
      finish_pass();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "chase_all") begin
      run_chase_all();
      finish_pass();
    end
  end

endmodule
