// ----------------------------------------------------------------------------
// emux_rstgen.sv : reset synchronizers and partition resets
// ----------------------------------------------------------------------------

module emux_rstgen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  output logic       core_reset,
  output logic       ingest_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       core_reset_pending,
  output logic       apb_reset,
  output logic       apb_core_in_reset
);

  // ----------------------------------------------------------------------------
  // Core domain
  // ----------------------------------------------------------------------------

  logic core_rst_n_sync;

  sync_bit u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // APB reset seen in the core domain
  logic       apb_rst_n_core;
  logic [5:0] apb_settle_count;

  sync_bit u_sync_apb_core (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_core)
  );

  // A core reset in progress ends only APB_SETTLE cycles after the APB reset
  // is seen released, so that the APB domain's transfer registers have been
  // reset and their request seen low by the core first. Both pins can then
  // come from one source. The count has no reset. It is loaded by the APB
  // reset, which must overlap the core reset at power-up.
  localparam logic [5:0] APB_SETTLE = 6'd48;

  always_ff @(posedge clk) begin
    if (!apb_rst_n_core)
      apb_settle_count <= APB_SETTLE;
    else if (apb_settle_count != 6'd0)
      apb_settle_count <= apb_settle_count - 6'd1;
  end

  always_ff @(posedge clk)
    core_reset <= !core_rst_n_sync | (core_reset & (!apb_rst_n_core | (apb_settle_count != 6'd0)));

  // One register per partition, so each reset net has its own driver and all
  // partitions leave reset in the same cycle
  always_ff @(posedge clk) begin
    ingest_rst_n <= !core_reset;
    slice_rst_n  <= {4{!core_reset}};
  end

  // ----------------------------------------------------------------------------
  // Core reset status for the APB domain
  // ----------------------------------------------------------------------------

  // Four-phase handshake with the APB domain: the status rises with a core
  // reset, falls once the APB side has acknowledged it, and the handshake ends
  // when the acknowledge has fallen too. Every core reset is seen there
  // whatever the apb_clk rate, and until the end the configuration transfer
  // takes no request, because a request raised before the APB side saw the
  // reset would otherwise run in the freshly reset core. A reset that comes
  // before the end joins the handshake under way. The reset sets both
  // registers, so the handshake also starts from an unknown state.
  logic core_reset_status;
  logic status_ack;
  logic status_ack_core;

  sync_bit u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // The status also stays up for STATUS_MIN cycles after the reset, by which
  // time the acknowledge of an apb_clk of 40 MHz or more has come back. After
  // an APB reset that ran while the core was not yet reset, the acknowledge is
  // unknown until it has seen the status, and the count keeps the status from
  // taking that unknown value.
  localparam logic [6:0] STATUS_MIN = 7'd127;

  logic [6:0] status_count;

  always_ff @(posedge clk) begin
    if (core_reset)
      status_count <= STATUS_MIN;
    else if (status_count != 7'd0)
      status_count <= status_count - 7'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      core_reset_status <= 1'b1;
    else if (status_ack_core & (status_count == 7'd0))
      core_reset_status <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      core_reset_pending <= 1'b1;
    else if (!core_reset_status & !status_ack_core)
      core_reset_pending <= 1'b0;
  end

  logic apb_status_seen;
  logic apb_core_reset_seen;

  sync_bit u_sync_status (
    .clk (apb_clk),
    .d   (core_reset_status),
    .q   (apb_status_seen)
  );

  // STATUS[0] also shows the pending flag, which lasts until the handshake
  // has ended
  sync_bit u_sync_core_reset (
    .clk (apb_clk),
    .d   (core_reset_pending),
    .q   (apb_core_reset_seen)
  );

  assign apb_core_in_reset = apb_status_seen | apb_core_reset_seen;

  // ----------------------------------------------------------------------------
  // APB domain
  // ----------------------------------------------------------------------------

  logic apb_rst_n_sync;

  sync_bit u_sync_apb (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_sync)
  );

  always_ff @(posedge apb_clk)
    apb_reset <= !apb_rst_n_sync;

  // Raised in the cycle in which the transfer logic sees the status and
  // drops the request of a transfer that the reset cut
  always_ff @(posedge apb_clk)
    status_ack <= apb_status_seen & !apb_reset;

endmodule
