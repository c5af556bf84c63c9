// ----------------------------------------------------------------------------
// slice_stage.sv : staging buffer freed in 8-byte chunks
// ----------------------------------------------------------------------------

module slice_stage #(
  parameter int STAGE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         flush,
  input  logic         write,
  input  logic [127:0] write_data,
  output logic         room,

  input  logic         take,
  input  logic         take_half,
  output logic [127:0] read_data,
  output logic         available,
  output logic         head_aligned,
  output logic         restarting
);

  localparam int CHUNKS     = 10 * STAGE_GROUPS;
  localparam int WINDOWS    = 5 * STAGE_GROUPS;
  localparam int LAST_GROUP = 15199;

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  logic [CHUNKS-1:0][63:0] chunk;
  logic [WINDOWS-1:0]      write_window;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic         window_clk;
    logic [127:0] window_q;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (write & write_window[w]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk)
      window_q <= write_data;

    assign chunk[2*w]   = window_q[63:0];
    assign chunk[2*w+1] = window_q[127:64];
  end

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  // The read side advances even when the writer is late, so the occupancy
  // can go negative and the late windows land behind the head unread.
  // Stream positions stay tied to the frame that way.
  logic [CHUNKS-1:0] read_chunk;
  logic signed [7:0] occupancy;
  logic [1:0]        take_chunks;
  logic [13:0]       head_group;
  logic [3:0]        head_chunk;

  assign take_chunks  = take ? (take_half ? 2'd1 : 2'd2) : 2'd0;
  assign room         = occupancy <= $signed(8'(CHUNKS - 2));
  assign available    = occupancy >= (take_half ? 8'sd1 : 8'sd2);
  assign head_aligned = (head_group == '0) && (head_chunk == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_window <= WINDOWS'(1);
      read_chunk   <= CHUNKS'(1);
      occupancy    <= '0;
      head_group   <= '0;
      head_chunk   <= '0;
    end else begin
      if (write)
        write_window <= {write_window[WINDOWS-2:0], write_window[WINDOWS-1]};
      if (take_chunks == 2'd2)
        read_chunk <= {read_chunk[CHUNKS-3:0], read_chunk[CHUNKS-1:CHUNKS-2]};
      else if (take_chunks == 2'd1)
        read_chunk <= {read_chunk[CHUNKS-2:0], read_chunk[CHUNKS-1]};
      occupancy <= occupancy + (write ? 8'sd2 : 8'sd0) - $signed({6'd0, take_chunks});
      if (take) begin
        if (head_chunk + {2'd0, take_chunks} >= 4'd10) begin
          head_chunk <= head_chunk + {2'd0, take_chunks} - 4'd10;
          head_group <= (head_group == 14'(LAST_GROUP)) ? '0 : head_group + 14'd1;
        end else begin
          head_chunk <= head_chunk + {2'd0, take_chunks};
        end
      end
    end
  end

  // Words taken before the writer has caught up after a flush carry zeros
  // without counting a slip, because the flush itself was counted.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      restarting <= 1'b1;
    else if (occupancy > 8'sd0)
      restarting <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [63:0] low;
    logic [63:0] high;
    low  = '0;
    high = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      low  = low  | ({64{read_chunk[c]}} & chunk[c]);
      high = high | ({64{read_chunk[(c + CHUNKS - 1) % CHUNKS]}} & chunk[c]);
    end
    read_data = {high, low};
  end

endmodule
