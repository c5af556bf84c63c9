// ----------------------------------------------------------------------------
// fifo_refill_tb.sv : ten tributaries refilling after dry FIFOs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fifo_refill_tb;

  localparam int TRIBS = 10;

  fifo_harness h ();

  int most_losers = 4;
  bit spread = 1'b0;

  // Eight slots each, TS 8t+1 to 8t+8, or with spread TS s+1 on tributary
  // s mod 10, regions of 100 words and Cm from low_cm for tributary 0 to
  // high_cm for tributary 9
  task automatic configure(input int low_cm, input int high_cm);
    h.reset_all();
    for (int s = 0; s < 80; s++)
      h.owner[s] = spread ? s % TRIBS : s / 8;
    h.map_slots();
    for (int t = 0; t < TRIBS; t++)
      h.enable_trib(t, 25 * t, 25, low_cm + (high_cm - low_cm) * t / (TRIBS - 1));
    h.apply();
    while (h.dut.trib_enable !== 10'h3ff)
      @(negedge h.clk);
    h.count_slots();
    h.check_on = 1'b1;
    h.start_pulses();
  endtask

  task automatic stop_all();
    for (int t = 0; t < TRIBS; t++)
      h.feed_stop(t);
  endtask

  task automatic resume_all();
    for (int t = 0; t < TRIBS; t++)
      h.feed_at(t, 8, 1.0);
  endtask

  task automatic second_multiframe();
    h.wait_script();
    while (h.dut.cm_cur[0] == '0)
      @(negedge h.clk);
  endtask

  // Each FIFO filled to half before the second multiframe, then fed at its rate
  task automatic start(input int low_cm, input int high_cm);
    configure(low_cm, high_cm);
    for (int k = 0; k < 14; k++)
      for (int t = 0; t < TRIBS; t++)
        h.queue_cell(t, 1'b0);
    second_multiframe();
    resume_all();
    $display("NOTE fifo_refill_tb: ten tributaries fed at their rates from cycle %0d", h.cyc);
  endtask

  // Every FIFO drains to an offset that puts the next word of all ten in one
  // bank: an even count of 2 k cells ends at word 7 k, and k = t mod 4 gives
  // bank (7 k + t) mod 4 = 0. Each refill of two cells keeps them together.
  task automatic start_one_bank(input int nominal);
    configure(nominal, nominal);
    for (int k = 0; k < 14; k++)
      for (int t = 0; t < TRIBS; t++)
        if (k < 8 + 2 * (t % 4))
          h.queue_cell(t, 1'b0);
    second_multiframe();
    $display("NOTE fifo_refill_tb: ten tributaries drain from cycle %0d", h.cyc);
  endtask

  task automatic refill_one_bank();
    h.idle($urandom_range(400, 200));
    for (int k = 0; k < 2; k++)
      for (int t = 0; t < TRIBS; t++)
        h.queue_cell(t, 1'b0);
    h.wait_script();
  endtask

  // An outage that runs every FIFO dry, then a few tributaries with cells
  // lost in the fabric, and 4 to 13 cells of each back in turn at the burst
  // bound, the lost ones first
  task automatic outage_with_gaps();
    int outage;
    int losers;
    int lose_count [TRIBS];
    int send_count [TRIBS];
    outage = $urandom_range(5000, 2000);
    losers = $urandom_range(most_losers, 1);
    for (int t = 0; t < TRIBS; t++)
      lose_count[t] = 0;
    for (int k = 0; k < losers; k++)
      lose_count[$urandom_range(TRIBS - 1, 0)] = $urandom_range(8, 1);
    stop_all();
    h.idle(outage);
    $display("NOTE fifo_refill_tb: outage of %0d cycles, cells back from cycle %0d", outage, h.cyc);
    for (int t = 0; t < TRIBS; t++)
      send_count[t] = lose_count[t] + $urandom_range(13, 4);
    for (int k = 0; k < 21; k++)
      for (int t = 0; t < TRIBS; t++)
        if (k < send_count[t])
          h.queue_cell(t, k < lose_count[t]);
    h.wait_script();
    resume_all();
  endtask

  // FIFOs run low without gaps, then 60 cells at link rate, 20 idle cycles
  // and 49 cells at the bound
  task automatic outage_low();
    stop_all();
    h.idle(1200);
    $display("NOTE fifo_refill_tb: cells back from cycle %0d", h.cyc);
    for (int k = 0; k < 60; k++)
      h.queue_cell(k % TRIBS, 1'b0);
    h.wait_script();
    h.idle(20);
    for (int k = 0; k < 49; k++)
      h.queue_cell((k + 3) % TRIBS, 1'b0);
    h.wait_script();
    resume_all();
  endtask

  initial begin
    string form;
    int    rounds;
    int    seed;
    if (!$value$plusargs("form=%s", form))
      form = "gaps";
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 40;
    if (!$value$plusargs("seed=%d", seed))
      seed = 5;
    void'($urandom(seed));
    void'($value$plusargs("losers=%d", most_losers));
    spread = !$test$plusargs("contiguous");

    case (form)
      "gaps": start(12000, 15200);
      "low":  start(14000, 14000);
      "bank": start_one_bank(15000);
      default:
        $fatal(1, "fifo_refill_tb: unknown form %s", form);
    endcase

    for (int r = 0; r < rounds; r++) begin
      case (form)
        "gaps": begin
          h.idle(3000);
          outage_with_gaps();
        end
        "low": begin
          h.idle(3000);
          outage_low();
        end
        default:
          refill_one_bank();
      endcase
    end
    h.idle(3000);

    $display("NOTE fifo_refill_tb: %0d rounds, longest ring stall %0d cycles", rounds, h.longest_stall);
    h.verdict($sformatf("fifo_refill_tb %s", form), 0);
    $finish;
  end

endmodule
