// ----------------------------------------------------------------------------
// cfg_cut_tb.sv : core resets that cut configuration accesses
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cfg_cut_tb;

  // Registers of slice 0 and the APB domain
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CUT    = 12'h48C;
  localparam logic [11:0] REG_AFTER  = 12'h490;
  localparam logic [31:0] ID_VALUE   = 32'h454D5558;
  localparam logic [31:0] CUT_WDATA  = 32'h0000_1ABC;

  // A cut access lasts at most an ordinary access (7 apb_clk cycles) and
  // the abort once STATUS[0] is seen. The bound leaves a wide margin.
  localparam int READY_BOUND = 40;

  // STATUS[0] rises within 3 apb_clk cycles of the internal reset, which
  // follows rst_n by 3 clk cycles. An answer without pslverr that comes more
  // than 6 apb_clk cycles after rst_n fell was given after STATUS[0] rose.
  localparam int CLEAN_BOUND = 6;

  localparam int POLL_BOUND = 20;

  bit trace = 1'b0;

  real apb_period_ns = 10.0;

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  longint cyc = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cyc = cyc + 1;

  initial begin
    #(3.7);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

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
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [22:0]  scan_in     = '0;
  logic [22:0]  scan_out;
  logic [127:0] odu0_data, odu1_data, odu2_data, odu3_data;
  logic         odu0_valid, odu1_valid, odu2_valid, odu3_valid;
  logic         odu0_fs, odu1_fs, odu2_fs, odu3_fs;
  logic         odu0_mfs, odu1_mfs, odu2_mfs, odu3_mfs;

  emux dut (.*);

  // ----------------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------------

  // Kinds of failure, each counted and the first few printed
  typedef enum int {
    LANDED,
    HUNG,
    LATE_ANSWER,
    READ_DATA,
    FIRST_ACCESS,
    STATUS_HELD,
    ACCESS_ERROR,
    KINDS
  } failure_t;

  int failures = 0;
  int failure_count [KINDS];

  function automatic void fail(input failure_t kind, input string message);
    failures++;
    failure_count[kind]++;
    if (failure_count[kind] <= 5)
      $error("CUT FAIL %s (apb_clk %0.3f ns, cycle %0d)", message, apb_period_ns, cyc);
  endfunction

  // ----------------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------------

  // Signals change at the falling edge. The answer is taken at the falling
  // edge after apb_pready rose, and the bus is released one cycle later,
  // after the rising edge that completes the access.
  realtime setup_time;
  realtime ready_time;
  event    setup_event;

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit hung);
    int cycles;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    setup_time  = $realtime;
    -> setup_event;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles      = 1;
    hung        = 1'b0;
    while (apb_pready !== 1'b1 && !hung) begin
      @(negedge apb_clk);
      cycles++;
      hung = cycles > READY_BOUND;
    end
    ready_time = $realtime;
    rdata      = apb_prdata;
    error      = apb_pslverr;
    if (hung) begin
      fail(HUNG, $sformatf("apb_pready low for %0d apb_clk cycles on 0x%03h", cycles, address));
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_reset_pulse();
      return;
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Frees a port that hangs, as software would
  task automatic apb_reset_pulse();
    apb_rst_n = 1'b0;
    repeat (4)
      @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (6)
      @(negedge apb_clk);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          hung;
    apb_access(1'b1, address, data, rdata, error, hung);
    if (!hung && error)
      fail(ACCESS_ERROR, $sformatf("write to 0x%03h got pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] rdata;
    bit          error;
    bit          hung;
    apb_access(1'b0, address, 32'd0, rdata, error, hung);
    if (!hung && error)
      fail(ACCESS_ERROR, $sformatf("read of 0x%03h got pslverr", address));
    else if (!hung && rdata !== want)
      fail(READ_DATA, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, rdata, want));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    bit          error;
    bit          hung;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, 32'd0, status, error, hung);
      polls++;
    end while (status[0] !== 1'b0 && polls < POLL_BOUND);
    if (status !== 32'd0)
      fail(STATUS_HELD, $sformatf("STATUS reads 0x%08h after %0d polls", status, polls));
  endtask

  // Both pins low together, as at power-up
  task automatic power_up();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    repeat (100)
      @(negedge clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60)
      @(negedge clk);
    wait_core_ready();
    apb_expect(REG_ID, ID_VALUE);
  endtask

  // ----------------------------------------------------------------------------
  // One cut
  // ----------------------------------------------------------------------------

  // Counts per sweep
  int cuts;
  int cut_errors;
  int cut_clean;
  int hangs;
  int first_errors;
  int first_clean;

  // The reset falls at the start-th falling clk edge after psel rises and
  // stays low for length cycles. The next access starts at the first falling
  // apb_clk edge after rst_n rises, or right after the cut access if that
  // is still running.
  task automatic cut(input bit write, input int start, input int length);
    logic [31:0] previous;
    logic [31:0] rdata;
    logic [31:0] after_data;
    logic [31:0] value;
    bit          error;
    bit          hung;
    bit          after_error;
    bit          after_hung;
    realtime     fall_time;

    previous = 32'h0000_0100 + 32'(cuts % 256);
    if (!write)
      apb_write(REG_CUT, previous);
    cuts++;

    fork
      apb_access(write, REG_CUT, CUT_WDATA, rdata, error, hung);
      begin
        @(setup_event);
        repeat (start)
          @(negedge clk);
        rst_n     = 1'b0;
        fall_time = $realtime;
        repeat (length)
          @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // Outcome of the cut access
    if (!hung) begin
      if (error) begin
        cut_errors++;
        if (!write && rdata !== 32'd0)
          fail(READ_DATA, $sformatf("failed cut read returned 0x%08h", rdata));
      end else begin
        cut_clean++;
        if (ready_time > fall_time + CLEAN_BOUND * apb_period_ns)
          fail(LATE_ANSWER, $sformatf("cut %s at %0d for %0d answered without pslverr %0.1f ns after rst_n fell",
                         write ? "write" : "read", start, length, ready_time - fall_time));
        if (!write && rdata !== previous)
          fail(READ_DATA, $sformatf("cut read without pslverr returned 0x%08h, expected 0x%08h", rdata, previous));
      end
    end else begin
      hangs++;
    end

    if (trace)
      $display("TRACE %s start %0d length %0d: %s, pready %0.1f ns after rst_n fell",
               write ? "write" : "read", start, length,
               hung ? "hung" : (error ? "pslverr 1" : "pslverr 0"), ready_time - fall_time);

    // Access in the first cycle after the reset ends
    apb_access(1'b1, REG_AFTER, CUT_WDATA + 32'h10, after_data, after_error, after_hung);
    if (!after_hung) begin
      if (after_error)
        first_errors++;
      else
        first_clean++;
    end

    // Back at reset values, apart from a first write that completed
    wait_core_ready();
    apb_access(1'b0, REG_CUT, 32'd0, value, error, hung);
    if (!hung && (error || value !== 32'd0))
      fail(LANDED, $sformatf("cut %s at %0d for %0d: TRIB_CM3 reads 0x%08h (pslverr %0d) after the reset",
                     write ? "write" : "read", start, length, value, error));
    apb_access(1'b0, REG_AFTER, 32'd0, value, error, hung);
    if (!hung && !after_hung) begin
      if (error)
        fail(ACCESS_ERROR, "TRIB_CM4 read got pslverr");
      else if (!after_error && value !== CUT_WDATA + 32'h10)
        fail(FIRST_ACCESS, $sformatf("first write after the reset completed but TRIB_CM4 reads 0x%08h", value));
      else if (after_error && value !== 32'd0)
        fail(FIRST_ACCESS, $sformatf("first write after the reset failed but TRIB_CM4 reads 0x%08h", value));
    end

    // Leave TRIB_CM4 at its reset value for the next cut
    if (!after_error)
      apb_write(REG_AFTER, 32'd0);
  endtask

  // ----------------------------------------------------------------------------
  // Sweeps
  // ----------------------------------------------------------------------------

  // Starts run from 3 clk cycles after the setup phase to past the end of
  // an ordinary access, so that every phase of the transfer is cut.
  task automatic sweep(input real period_ns, input int last_start);
    int counted [KINDS];
    apb_period_ns = period_ns;
    power_up();
    cuts         = 0;
    cut_errors   = 0;
    cut_clean    = 0;
    hangs        = 0;
    first_errors = 0;
    first_clean  = 0;
    counted      = failure_count;
    for (int start = 3; start <= last_start; start++) begin
      for (int length = 3; length <= 17; length++) begin
        cut(1'b1, start, length);
        cut(1'b0, start, length);
      end
    end
    $display("CUT apb_clk %6.3f ns: starts 3 to %0d, lengths 3 to 17, %0d cuts: pslverr 1 %0d, pslverr 0 %0d, hung %0d; first access pslverr 1 %0d, pslverr 0 %0d",
             period_ns, last_start, cuts, cut_errors, cut_clean, hangs, first_errors, first_clean);
    $display("CUT apb_clk %6.3f ns: failures: landed %0d, hung %0d, late answer %0d, read data %0d, first access %0d, status held %0d, access error %0d",
             period_ns, failure_count[LANDED] - counted[LANDED], failure_count[HUNG] - counted[HUNG],
             failure_count[LATE_ANSWER] - counted[LATE_ANSWER], failure_count[READ_DATA] - counted[READ_DATA],
             failure_count[FIRST_ACCESS] - counted[FIRST_ACCESS], failure_count[STATUS_HELD] - counted[STATUS_HELD],
             failure_count[ACCESS_ERROR] - counted[ACCESS_ERROR]);
  endtask

  // Two resets of 3 cycles, the second gap cycles after the first ends, and
  // a write that starts in the first cycle after the first. The second can
  // start while the APB domain still acknowledges the first. Whatever the
  // write's outcome, the second reset leaves TRIB_CM4 at its reset value.
  task automatic twice(input real period_ns, input int last_gap);
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          hung;
    realtime     fall_time;
    int          counted [KINDS];
    int          write_errors;
    apb_period_ns = period_ns;
    power_up();
    counted      = failure_count;
    write_errors = 0;
    for (int gap = 1; gap <= last_gap; gap++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3)
        @(negedge clk);
      rst_n = 1'b1;
      fork
        begin
          apb_access(1'b1, REG_AFTER, CUT_WDATA + 32'(gap), rdata, error, hung);
          if (!hung && error)
            write_errors++;
        end
        begin
          repeat (gap)
            @(negedge clk);
          rst_n     = 1'b0;
          fall_time = $realtime;
          repeat (3)
            @(negedge clk);
          rst_n = 1'b1;
        end
      join

      // STATUS[0] can take 3 apb_clk cycles to show the second reset
      while ($realtime < fall_time + 4.0 * apb_period_ns + 4.0)
        @(negedge apb_clk);
      wait_core_ready();
      apb_access(1'b0, REG_AFTER, 32'd0, value, error, hung);
      if (!hung && (error || value !== 32'd0))
        fail(LANDED, $sformatf("second reset %0d cycles after the first: TRIB_CM4 reads 0x%08h (pslverr %0d)",
                               gap, value, error));
    end
    $display("CUT apb_clk %6.3f ns: two resets, gaps 1 to %0d: first write pslverr 1 %0d, pslverr 0 %0d; failures: landed %0d, hung %0d, status held %0d",
             period_ns, last_gap, write_errors, last_gap - write_errors - (failure_count[HUNG] - counted[HUNG]),
             failure_count[LANDED] - counted[LANDED], failure_count[HUNG] - counted[HUNG],
             failure_count[STATUS_HELD] - counted[STATUS_HELD]);
  endtask

  // Length of an ordinary access to a slice register
  task automatic measure(input real period_ns);
    logic [31:0] rdata;
    bit          error;
    bit          hung;
    apb_period_ns = period_ns;
    power_up();
    apb_access(1'b1, REG_CUT, CUT_WDATA, rdata, error, hung);
    $display("CUT apb_clk %6.3f ns: ordinary write %0.1f ns from setup to apb_pready",
             period_ns, ready_time - setup_time);
  endtask

  initial begin
    string only;
    for (int kind = 0; kind < KINDS; kind++)
      failure_count[kind] = 0;
    only = "";
    void'($value$plusargs("only=%s", only));
    trace = $test$plusargs("trace");
    measure(10.0);
    measure(14.084);
    measure(25.0);
    if (only == "" || only == "100")
      sweep(10.0, 80);
    if (only == "" || only == "71")
      sweep(14.084, 110);
    if (only == "" || only == "40")
      sweep(25.0, 190);
    if (only == "" || only == "twice") begin
      twice(10.0, 80);
      twice(14.084, 110);
      twice(25.0, 190);
    end
    if (failures == 0)
      $display("CUT PASS");
    else
      $error("CUT FAIL %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000);
    $error("CUT FAIL watchdog");
    $finish;
  end

endmodule
