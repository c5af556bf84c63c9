// ----------------------------------------------------------------------------
// ingest_steer.sv : steering of checked cells to slice queues
// ----------------------------------------------------------------------------

module ingest_steer #(
  parameter int QUEUE_CELLS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push_valid,
  input  logic [1:0]         push_slice,
  input  logic [3:0]         push_trib,
  input  logic [6:0]         push_seq,
  input  logic [23:0]        push_rate,
  input  logic               push_fill,
  input  logic [447:0]       payload,

  output logic [3:0]         feed_valid,
  input  logic [3:0]         feed_ready,
  output logic [3:0]         feed_last,
  output logic [3:0][255:0]  feed_data,
  output logic [3:0]         ev_queue_drop
);

  // Queue word: payload, then the beat 1 sideband in link order
  logic [483:0] push_cell;

  assign push_cell = {push_fill, push_rate, push_seq, push_trib, payload};

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    ingest_queue #(
      .QUEUE_CELLS (QUEUE_CELLS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push_valid && push_slice == slice),
      .push_cell  (push_cell),
      .drop       (ev_queue_drop[slice]),
      .feed_valid (feed_valid[slice]),
      .feed_ready (feed_ready[slice]),
      .feed_last  (feed_last[slice]),
      .feed_data  (feed_data[slice])
    );
  end

endmodule
