// ----------------------------------------------------------------------------
// reset_status_tb.sv : core reset status seen in the APB domain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_status_tb;

  // STATUS[0] must show a core reset within 3 apb_clk cycles and stay up
  // until the core takes configuration requests again.
  localparam int SHOW_CYCLES = 3;
  localparam int GAPS        = 80;

  real apb_period_ns = 25.0;

  logic       clk       = 1'b0;
  logic       apb_clk   = 1'b0;
  logic       rst_n     = 1'b0;
  logic       apb_rst_n = 1'b0;
  logic       core_reset;
  logic       ingest_rst_n;
  logic [3:0] slice_rst_n;
  logic       core_reset_pending;
  logic       apb_reset;
  logic       apb_core_in_reset;

  always #0.5 clk = ~clk;

  initial begin
    #(3.7);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  emux_rstgen dut (.*);

  int failures = 0;

  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Every apb_clk edge from SHOW_CYCLES cycles after the internal reset rises
  // until the handshake has ended must see the status.
  task automatic watch(input string name, input int gap);
    realtime start;
    realtime shown_by;
    wait (core_reset === 1'b1);
    start    = $realtime;
    shown_by = start + SHOW_CYCLES * apb_period_ns;
    while ((core_reset_pending !== 1'b0) || (core_reset !== 1'b0)) begin
      @(posedge apb_clk);
      #0.01;
      if (($realtime > shown_by) && (core_reset_pending === 1'b1) && (apb_core_in_reset !== 1'b1)) begin
        failures++;
        if (failures <= 6)
          $display("STATUS %s gap %0d: status low at %0.1f ns, %0.2f apb_clk cycles after the reset, handshake not ended",
                   name, gap, $realtime, ($realtime - start) / apb_period_ns);
        break;
      end
    end
  endtask

  task automatic sweep(input real period_ns);
    apb_period_ns = period_ns;
    repeat (10) @(negedge apb_clk);

    // one reset alone
    reset_pulse();
    watch("single", 0);
    wait ((core_reset_pending === 1'b0) && (apb_core_in_reset === 1'b0));

    // a second reset 0 to GAPS - 1 cycles after the first one's status fell
    for (int gap = 0; gap < GAPS; gap++) begin
      reset_pulse();
      wait (core_reset === 1'b1);
      wait (dut.core_reset_status === 1'b1);
      wait (dut.core_reset_status === 1'b0);
      repeat (gap) @(negedge clk);
      fork
        reset_pulse();
        watch("second", gap);
      join
      wait ((core_reset_pending === 1'b0) && (apb_core_in_reset === 1'b0));
      repeat (5) @(negedge apb_clk);
    end
    $display("STATUS apb_clk %0.3f ns: %0d resets, %0d failures so far", period_ns, GAPS + 1, failures);
  endtask

  initial begin
    repeat (10) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (10) @(negedge apb_clk);
    rst_n = 1'b1;
    #3000;
    sweep(10.0);
    sweep(14.084);
    sweep(25.0);
    if (failures != 0)
      $error("STATUS FAIL %0d failures", failures);
    else
      $display("STATUS PASS");
    $finish;
  end

endmodule
