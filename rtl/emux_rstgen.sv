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

  // The flag is held for STATUS_HOLD cycles after the core reset ends. A core
  // reset of the minimum length is shorter than one apb_clk period, and the APB
  // side must see every core reset to abandon a transfer that it cut.
  localparam logic [3:0] STATUS_HOLD = 4'd10;

  logic [3:0] status_hold_count;
  logic       core_reset_status;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_hold_count <= STATUS_HOLD;
      core_reset_status <= 1'b1;
    end else begin
      if (status_hold_count != 4'd0)
        status_hold_count <= status_hold_count - 4'd1;
      core_reset_status <= (status_hold_count != 4'd0);
    end
  end

  sync_bit u_sync_status (
    .clk (apb_clk),
    .d   (core_reset_status),
    .q   (apb_core_in_reset)
  );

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

endmodule
