// ----------------------------------------------------------------------------
// fifo_full_tb.sv : one wide tributary at high Cm
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fifo_full_tb;

  fifo_harness h ();

  // Slots 1 to n on tributary t, a region of 64 units at base 0, filled to
  // half before the second multiframe, when Cm leaves 0
  task automatic start(input int t, input int slot_count, input int nominal);
    h.reset_all();
    for (int s = 0; s < slot_count; s++)
      h.owner[s] = t;
    h.map_slots();
    h.enable_trib(t, 0, 64, nominal);
    h.apply();
    while (h.dut.trib_enable[t] !== 1'b1)
      @(negedge h.clk);
    h.count_slots();
    h.check_on = 1'b1;
    h.start_pulses();
    for (int k = 0; k < 36; k++)
      h.queue_cell(t, 1'b0);
    h.wait_script();
    while (h.dut.cm_cur[t] == '0)
      @(negedge h.clk);
    h.feed_at(t, slot_count, 1.0);
    $display("NOTE fifo_full_tb: %0d slots at Cm %0d fed at their rate from cycle %0d",
             slot_count, nominal, h.cyc);
  endtask

  initial begin
    string form;
    int    trib;
    int    nominal;
    int    cycles;
    int    slips_allowed;
    real   factor;
    if (!$value$plusargs("form=%s", form))
      form = "full";
    if (!$value$plusargs("trib=%d", trib))
      trib = 3;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = (form == "refill") ? 10000 : 20000;
    if (!$value$plusargs("cm=%d", nominal))
      nominal = (form == "refill") ? 14000 : (form == "resync") ? 13600 : 15200;
    if (!$value$plusargs("factor=%f", factor))
      factor = 1.02;
    slips_allowed = 0;

    case (form)
      // Every slot on one tributary
      "full": begin
        start(trib, 80, nominal);
        h.idle(cycles);
      end

      // 72 slots whose FIFO runs empty and then refills at 1.02 times the rate
      "refill": begin
        start(trib, 72, nominal);
        h.idle(5000);
        h.feed_stop(trib);
        h.idle(2000);
        $display("NOTE fifo_full_tb: FIFO empty with %0d underruns, refill from cycle %0d",
                 h.dut.u_regs.underruns, h.cyc);
        h.feed_at(trib, 72, factor);
        h.idle(cycles);
      end

      // 72 slots through a resynchronization, which may cost one slip
      "resync": begin
        start(trib, 72, nominal);
        h.idle(3000);
        h.shift_pulses(500);
        while (h.restarts == 0)
          @(negedge h.clk);
        $display("NOTE fifo_full_tb: resynchronized at cycle %0d", h.cyc);
        h.idle(cycles);
        slips_allowed = 1;
      end

      // Every slot on one tributary, a recentre while it reads in every
      // cycle, then a pause that empties the FIFO and a refill
      "recentre": begin
        start(trib, 80, nominal);
        h.idle(3000);
        for (int k = 0; k < 10; k++)
          h.queue_cell(trib, 1'b1);
        h.jump_allowed[trib] = 1'b1;
        h.wait_script();
        h.idle(3000);
        h.feed_stop(trib);
        h.idle(1500);
        h.feed_at(trib, 80, 1.0);
        h.idle(cycles);
      end

      default:
        $fatal(1, "fifo_full_tb: unknown form %s", form);
    endcase

    h.verdict($sformatf("fifo_full_tb %s", form), slips_allowed);
    $finish;
  end

endmodule
