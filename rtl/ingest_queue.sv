// ----------------------------------------------------------------------------
// ingest_queue.sv : cell queue and feed link of one slice
// ----------------------------------------------------------------------------

module ingest_queue #(
  parameter int QUEUE_CELLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [483:0] push_cell,
  output logic         drop,

  output logic         feed_valid,
  input  logic         feed_ready,
  output logic         feed_last,
  output logic [255:0] feed_data
);

  localparam int POINTER_BITS = (QUEUE_CELLS > 1) ? $clog2(QUEUE_CELLS) : 1;
  localparam int COUNT_BITS   = $clog2(QUEUE_CELLS + 1);

  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(QUEUE_CELLS - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT   = COUNT_BITS'(QUEUE_CELLS);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  logic take;
  logic link_free;
  logic queued;
  logic load;
  logic direct;
  logic pop;
  logic enqueue_request;
  logic room;
  logic enqueue;
  logic advance;

  logic link_valid;
  logic link_last;

  assign take            = link_valid & feed_ready;
  assign link_free       = ~link_valid | (take & link_last);
  assign queued          = count != '0;
  assign load            = link_free & (queued | push);
  assign pop             = link_free & queued;
  assign direct          = link_free & ~queued;
  assign enqueue_request = push & ~direct;
  assign room            = (count != FULL_COUNT) | pop;
  assign enqueue         = enqueue_request & room;
  assign advance         = take & ~link_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      drop          <= 1'b0;
    end else begin
      if (enqueue)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      if (enqueue && !pop)
        count <= count + 1'b1;
      else if (pop && !enqueue)
        count <= count - 1'b1;
      drop <= enqueue_request & ~room;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell storage
  // ---------------------------------------------------------------------------

  logic [483:0] cell_store [QUEUE_CELLS];

  for (genvar slot = 0; slot < QUEUE_CELLS; slot++) begin : g_slot
    logic         store_clk;
    logic [483:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_pointer == POINTER_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= push_cell;
    end

    assign cell_store[slot] = stored;
  end

  // ---------------------------------------------------------------------------
  // Link: beat 0 then beat 1 with the sideband
  // ---------------------------------------------------------------------------

  logic [483:0] next_cell;
  logic [227:0] second_beat;
  logic         link_clk;
  logic         second_clk;

  assign next_cell = queued ? cell_store[read_pointer] : push_cell;

  logic link_valid_next;
  logic link_last_next;

  always_comb begin
    link_valid_next = link_valid;
    link_last_next  = link_last;
    if (load) begin
      link_valid_next = 1'b1;
      link_last_next  = 1'b0;
    end else if (advance) begin
      link_last_next  = 1'b1;
    end else if (take) begin
      link_valid_next = 1'b0;
      link_last_next  = 1'b0;
    end
  end

  // The port copies drive only the pins, the link copies the queue logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
      feed_valid <= 1'b0;
      feed_last  <= 1'b0;
    end else begin
      link_valid <= link_valid_next;
      link_last  <= link_last_next;
      feed_valid <= link_valid_next;
      feed_last  <= link_last_next;
    end
  end

  clock_gate u_gate_link (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Beat 0 is shown while the link is idle or ends a cell, so the beat
  // register needs only the registered link state as its select.
  always_ff @(posedge link_clk) begin
    if (link_valid && !link_last)
      feed_data <= {28'd0, second_beat};
    else
      feed_data <= next_cell[255:0];
  end

  always_ff @(posedge second_clk) begin
    second_beat <= next_cell[483:256];
  end

endmodule
