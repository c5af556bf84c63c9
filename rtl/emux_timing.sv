// ----------------------------------------------------------------------------
// emux_timing.sv : frame flywheel, word cadence and counters
// ----------------------------------------------------------------------------

module emux_timing (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        frame_pulse,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        tim_word,
  output logic        tim_fs,
  output logic        tim_mfs,
  output logic [1:0]  tim_row,
  output logic [7:0]  tim_col,
  output logic [7:0]  tim_mfas,
  output logic [6:0]  tim_omfi
);

  localparam logic [19:0] PERIOD_RESET  = 20'd298929;
  localparam logic [11:0] CADENCE_RESET = 12'd1159;
  localparam logic [4:0]  WINDOW_RESET  = 5'd8;

  localparam logic [11:0] FRAME_WORDS = 12'd956;
  localparam logic [1:0]  LAST_ROW    = 2'd3;
  localparam logic [7:0]  LAST_COL    = 8'd238;
  localparam logic [6:0]  LAST_OMFI   = 7'd79;

  localparam logic [5:0] ADDR_FRAME_PERIOD   = 6'h04;
  localparam logic [5:0] ADDR_CADENCE        = 6'h05;
  localparam logic [5:0] ADDR_WINDOW         = 6'h06;
  localparam logic [5:0] ADDR_TIMING_STATUS  = 6'h07;
  localparam logic [5:0] ADDR_PULSES_MISSING = 6'h08;
  localparam logic [5:0] ADDR_PULSES_STRAY   = 6'h09;
  localparam logic [5:0] ADDR_RESYNCS        = 6'h0A;

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  logic [19:0] frame_period;
  logic [11:0] cadence;
  logic [4:0]  window;
  logic        config_write;
  logic        config_clk;

  assign config_write = cfg_req & cfg_we & (cfg_addr == ADDR_FRAME_PERIOD |
                                            cfg_addr == ADDR_CADENCE      |
                                            cfg_addr == ADDR_WINDOW);

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (core_reset | config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      frame_period <= PERIOD_RESET;
      cadence      <= CADENCE_RESET;
      window       <= WINDOW_RESET;
    end else begin
      if (cfg_addr == ADDR_FRAME_PERIOD)
        frame_period <= cfg_wdata[19:0];
      if (cfg_addr == ADDR_CADENCE)
        cadence <= cfg_wdata[11:0];
      if (cfg_addr == ADDR_WINDOW)
        window <= cfg_wdata[4:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Pulse capture
  // ----------------------------------------------------------------------------

  logic pulse_q;

  always_ff @(posedge clk)
    pulse_q <= frame_pulse;

  // ----------------------------------------------------------------------------
  // Flywheel reload values
  // ----------------------------------------------------------------------------

  // The expected frame start E is kept as a count of whole cycles to ceil(E)
  // and the lag ceil(E) - E in 1/256 cycle. Both reloads are precomputed
  // because the next use is a frame period away.
  logic [7:0]  lag;
  logic [12:0] pulse_reload;
  logic [7:0]  pulse_lag;
  logic [19:0] free_span;
  logic [12:0] free_reload;
  logic [7:0]  free_lag;

  logic        pulse_reload_zero;
  logic        pulse_reload_early;
  logic        free_reload_zero;
  logic        free_reload_early;

  always_ff @(posedge clk) begin
    pulse_reload <= {1'b0, frame_period[19:8]} - {12'd0, frame_period[7:0] == 8'd0};
    pulse_lag    <= 8'd0 - frame_period[7:0];
    free_span    <= frame_period - {12'd0, lag};
    free_reload  <= {1'b0, free_span[19:8]} - {12'd0, free_span[7:0] == 8'd0};
    free_lag     <= 8'd0 - free_span[7:0];
  end

  always_ff @(posedge clk) begin
    pulse_reload_zero  <= (pulse_reload == 13'd0);
    pulse_reload_early <= (pulse_reload <= {8'd0, window});
    free_reload_zero   <= (free_reload == 13'd0);
    free_reload_early  <= (free_reload <= {8'd0, window});
  end

  // ----------------------------------------------------------------------------
  // Pulse decisions
  // ----------------------------------------------------------------------------

  logic        started;
  logic [12:0] until_expected;
  logic        expected_now;
  logic        early_now;
  logic        late_open;
  logic [4:0]  late_left;
  logic [1:0]  stray_run;
  logic        in_early_window;
  logic        at_expected;
  logic        first_pulse;
  logic        accept_start;
  logic        accept_late;
  logic        stray;
  logic        resync;
  logic        freewheel;
  logic        frame_start;
  logic        count_restart;
  logic        reanchor;
  logic [4:0]  late_length;
  logic        missing;

  // The window flags are registered a cycle ahead so that the decision after
  // pulse capture stays a few gates deep.
  assign in_early_window = started & early_now;
  assign at_expected     = started & expected_now;

  assign first_pulse  = pulse_q & !started;
  assign accept_start = pulse_q & in_early_window;
  assign accept_late  = pulse_q & late_open & !in_early_window;
  assign stray        = pulse_q & started & !in_early_window & !late_open;
  assign resync       = stray & (stray_run == 2'd2);
  assign freewheel    = at_expected & !pulse_q;

  assign frame_start   = first_pulse | accept_start | resync | freewheel;
  assign count_restart = first_pulse | resync;
  assign reanchor      = first_pulse | accept_start | accept_late | resync;

  // Late part of the window after a flywheel start, up to floor(E) + WINDOW
  assign late_length = (window > {4'd0, lag != 8'd0}) ? window - {4'd0, lag != 8'd0} : 5'd0;

  assign missing = (freewheel & late_length == 5'd0) |
                   (late_open & !pulse_q & late_left == 5'd1);

  // ----------------------------------------------------------------------------
  // Flywheel state
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      started        <= 1'b0;
      until_expected <= 13'd0;
      expected_now   <= 1'b1;
      early_now      <= 1'b1;
      lag            <= 8'd0;
      late_open      <= 1'b0;
      late_left      <= 5'd0;
      stray_run      <= 2'd0;
    end else begin
      if (first_pulse)
        started <= 1'b1;

      if (reanchor) begin
        until_expected <= pulse_reload;
        lag            <= pulse_lag;
      end else if (freewheel) begin
        until_expected <= free_reload;
        lag            <= free_lag;
      end else if (until_expected != 13'd0) begin
        until_expected <= until_expected - 13'd1;
      end

      // Next-cycle flags of until_expected at zero and within WINDOW
      if (reanchor) begin
        expected_now <= pulse_reload_zero;
        early_now    <= pulse_reload_early;
      end else if (freewheel) begin
        expected_now <= free_reload_zero;
        early_now    <= free_reload_early;
      end else begin
        expected_now <= (until_expected <= 13'd1);
        early_now    <= (until_expected <= {8'd0, window} + 13'd1);
      end

      if (reanchor) begin
        late_open <= 1'b0;
      end else if (freewheel) begin
        late_open <= (late_length != 5'd0);
        late_left <= late_length;
      end else if (late_open) begin
        late_open <= (late_left != 5'd1);
        late_left <= late_left - 5'd1;
      end

      if (reanchor)
        stray_run <= 2'd0;
      else if (stray)
        stray_run <= stray_run + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame counters
  // ----------------------------------------------------------------------------

  logic [7:0] mfas;
  logic [6:0] omfi;
  logic [7:0] mfas_next;
  logic [6:0] omfi_next;

  always_comb begin
    mfas_next = mfas;
    omfi_next = omfi;
    if (count_restart) begin
      mfas_next = 8'd0;
      omfi_next = 7'd0;
    end else if (frame_start) begin
      mfas_next = mfas + 8'd1;
      omfi_next = (omfi == LAST_OMFI) ? 7'd0 : omfi + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mfas <= 8'd0;
      omfi <= 7'd0;
    end else begin
      mfas <= mfas_next;
      omfi <= omfi_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Word cadence
  // ----------------------------------------------------------------------------

  logic [11:0] cadence_excess;
  logic [11:0] frame_excess;
  logic        frame_active;
  logic [11:0] word_phase;
  logic [1:0]  next_row;
  logic [7:0]  next_col;
  logic        word_due;
  logic        last_word;
  logic        word_strobe;

  always_ff @(posedge clk)
    cadence_excess <= (cadence > FRAME_WORDS) ? cadence - FRAME_WORDS : 12'd0;

  assign word_due    = frame_active & (word_phase >= frame_excess);
  assign last_word   = (next_row == LAST_ROW) & (next_col == LAST_COL);
  assign word_strobe = frame_start | word_due;

  // Word 0 goes out in the first cycle of a frame, and the phase then starts
  // from zero so that all 956 words fall within CADENCE cycles. A new CADENCE
  // takes effect at the next frame start.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_active <= 1'b0;
      frame_excess <= 12'd0;
      word_phase   <= 12'd0;
      next_row     <= 2'd0;
      next_col     <= 8'd0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_excess <= cadence_excess;
      word_phase   <= 12'd0;
      next_row     <= 2'd0;
      next_col     <= 8'd1;
    end else if (word_due) begin
      word_phase <= word_phase - frame_excess;
      if (last_word)
        frame_active <= 1'b0;
      if (next_col == LAST_COL) begin
        next_col <= 8'd0;
        next_row <= next_row + 2'd1;
      end else begin
        next_col <= next_col + 8'd1;
      end
    end else if (frame_active) begin
      word_phase <= word_phase + FRAME_WORDS;
    end
  end

  // ----------------------------------------------------------------------------
  // Timing outputs
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tim_word <= 1'b0;
      tim_fs   <= 1'b0;
      tim_mfs  <= 1'b0;
    end else begin
      tim_word <= word_strobe;
      tim_fs   <= frame_start;
      tim_mfs  <= frame_start & (omfi_next == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    tim_row  <= frame_start ? 2'd0 : next_row;
    tim_col  <= frame_start ? 8'd0 : next_col;
    tim_mfas <= mfas_next;
    tim_omfi <= omfi_next;
  end

  // ----------------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------------

  // Events are registered first so that the 32-bit increments start from a flop.
  logic        missing_event;
  logic        stray_event;
  logic        resync_event;
  logic [31:0] pulses_missing;
  logic [31:0] pulses_stray;
  logic [31:0] resyncs;
  logic        missing_clk;
  logic        stray_clk;
  logic        resync_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      missing_event <= 1'b0;
      stray_event   <= 1'b0;
      resync_event  <= 1'b0;
    end else begin
      missing_event <= missing;
      stray_event   <= stray;
      resync_event  <= resync;
    end
  end

  clock_gate u_gate_missing (
    .clk         (clk),
    .enable      (core_reset | missing_event),
    .test_enable (scan_en),
    .gated_clk   (missing_clk)
  );

  clock_gate u_gate_stray (
    .clk         (clk),
    .enable      (core_reset | stray_event),
    .test_enable (scan_en),
    .gated_clk   (stray_clk)
  );

  clock_gate u_gate_resync (
    .clk         (clk),
    .enable      (core_reset | resync_event),
    .test_enable (scan_en),
    .gated_clk   (resync_clk)
  );

  always_ff @(posedge missing_clk) begin
    if (core_reset)
      pulses_missing <= 32'd0;
    else
      pulses_missing <= pulses_missing + 32'd1;
  end

  always_ff @(posedge stray_clk) begin
    if (core_reset)
      pulses_stray <= 32'd0;
    else
      pulses_stray <= pulses_stray + 32'd1;
  end

  always_ff @(posedge resync_clk) begin
    if (core_reset)
      resyncs <= 32'd0;
    else
      resyncs <= resyncs + 32'd1;
  end

  // ----------------------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------------------

  logic read_clk;

  always_ff @(posedge clk) begin
    if (core_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_req;
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (cfg_req & !cfg_we),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (cfg_addr)
      ADDR_FRAME_PERIOD:   cfg_rdata <= {12'd0, frame_period};
      ADDR_CADENCE:        cfg_rdata <= {20'd0, cadence};
      ADDR_WINDOW:         cfg_rdata <= {27'd0, window};
      ADDR_TIMING_STATUS:  cfg_rdata <= {31'd0, started};
      ADDR_PULSES_MISSING: cfg_rdata <= pulses_missing;
      ADDR_PULSES_STRAY:   cfg_rdata <= pulses_stray;
      ADDR_RESYNCS:        cfg_rdata <= resyncs;
      default:             cfg_rdata <= 32'd0;
    endcase
  end

endmodule
