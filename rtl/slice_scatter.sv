// ----------------------------------------------------------------------------
// slice_scatter.sv : writer windows and tributary byte scatter
// ----------------------------------------------------------------------------

module slice_scatter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [319:0]         ts_map,
  input  logic [9:0]           trib_enable,

  input  logic [9:0][127:0]    head_bytes,
  input  logic [9:0]           consume_ready,
  output logic [9:0][4:0]      consume,
  input  logic [9:0]           group_data,
  input  logic                 stage_room,
  input  logic                 restart,

  output logic                 issue,
  output logic                 window_valid,
  output logic [127:0]         window_data,
  output logic                 load_group,
  output logic                 mf_start,
  output logic [9:0][6:0]      group_bytes,
  output logic [9:0][6:0]      high_slot,
  output logic                 writer_produced
);

  localparam int TRIBS      = 10;
  localparam int POSITIONS  = 16;
  localparam int LAST_GROUP = 15199;

  // ---------------------------------------------------------------------------
  // Writer position
  // ---------------------------------------------------------------------------

  logic        plan_valid;
  logic        plan_last;
  logic [13:0] next_group;
  logic [2:0]  next_window;
  logic        load;

  // The window that closes a multiframe is not followed at once, so the
  // apply and the Cm update can act before the next window is planned.
  assign issue        = plan_valid & stage_room & (&consume_ready) & ~restart;
  assign window_valid = plan_valid;
  assign load       = ~mf_start & ~restart & (~plan_valid | (issue & ~plan_last));
  assign load_group = load & (next_window == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid      <= 1'b0;
      plan_last       <= 1'b0;
      next_group      <= '0;
      next_window     <= '0;
      mf_start        <= 1'b0;
      writer_produced <= 1'b0;
    end else begin
      mf_start <= restart | (issue & plan_last);
      if (issue)
        writer_produced <= 1'b1;

      if (restart) begin
        plan_valid  <= 1'b0;
        next_group  <= '0;
        next_window <= '0;
      end else if (load) begin
        plan_valid <= 1'b1;
        plan_last  <= (next_group == 14'(LAST_GROUP)) && (next_window == 3'd4);
        if (next_window == 3'd4) begin
          next_window <= '0;
          next_group  <= (next_group == 14'(LAST_GROUP)) ? '0 : next_group + 14'd1;
        end else begin
          next_window <= next_window + 3'd1;
        end
      end else if (issue) begin
        plan_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window plan
  // ---------------------------------------------------------------------------

  logic [63:0] window_map;

  always_comb begin
    case (next_window)
      3'd0:    window_map = ts_map[63:0];
      3'd1:    window_map = ts_map[127:64];
      3'd2:    window_map = ts_map[191:128];
      3'd3:    window_map = ts_map[255:192];
      default: window_map = ts_map[319:256];
    endcase
  end

  logic [POSITIONS-1:0][3:0]       owner;
  logic [POSITIONS-1:0]            owned;
  logic [POSITIONS-1:0][TRIBS-1:0] new_own;
  logic [POSITIONS-1:0][15:0]      new_offset;
  logic [TRIBS-1:0][4:0]           new_count;
  logic [TRIBS-1:0][3:0]           new_last;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      owner[p] = window_map[4*p +: 4];
      owned[p] = (owner[p] < 4'd10) && trib_enable[owner[p]];
      for (int t = 0; t < TRIBS; t++)
        new_own[p][t] = owned[p] && (owner[p] == 4'(t));
    end

    for (int p = 0; p < POSITIONS; p++) begin
      logic [3:0] earlier;
      earlier = '0;
      for (int q = 0; q < p; q++)
        earlier = earlier + 4'(owner[q] == owner[p]);
      new_offset[p] = owned[p] ? (16'd1 << earlier) : 16'd0;
    end

    for (int t = 0; t < TRIBS; t++) begin
      new_count[t] = '0;
      new_last[t]  = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        new_count[t] = new_count[t] + 5'(new_own[p][t]);
        if (new_own[p][t])
          new_last[t] = 4'(p);
      end
    end
  end

  logic [POSITIONS-1:0][TRIBS-1:0] plan_own;
  logic [POSITIONS-1:0][15:0]      plan_offset;
  logic [TRIBS-1:0][4:0]           plan_count;

  logic plan_clk;

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_own    <= new_own;
    plan_offset <= new_offset;
    plan_count  <= new_count;
  end

  // ---------------------------------------------------------------------------
  // Slot count and highest slot per group
  // ---------------------------------------------------------------------------

  logic [TRIBS-1:0][6:0] count_sum;
  logic [TRIBS-1:0][6:0] high_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_sum   <= '0;
      high_sum    <= '0;
      group_bytes <= '0;
      high_slot   <= '0;
    end else if (load) begin
      for (int t = 0; t < TRIBS; t++) begin
        logic [6:0] count;
        logic [6:0] high;
        count = ((next_window == 3'd0) ? 7'd0 : count_sum[t]) + {2'd0, new_count[t]};
        high  = (new_count[t] != '0) ? {next_window, new_last[t]} + 7'd1
              : (next_window == 3'd0) ? 7'd0 : high_sum[t];
        count_sum[t] <= count;
        high_sum[t]  <= high;
        if (next_window == 3'd4) begin
          group_bytes[t] <= count;
          high_slot[t]   <= high;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scatter
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < TRIBS; t++)
      consume[t] = group_data[t] ? plan_count[t] : 5'd0;
  end

  always_comb begin
    window_data = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      logic [7:0] value;
      value = '0;
      for (int t = 0; t < TRIBS; t++)
        for (int o = 0; o <= p; o++)
          value = value | ({8{plan_own[p][t] & group_data[t] & plan_offset[p][o]}}
                           & head_bytes[t][8*o +: 8]);
      window_data[8*p +: 8] = value;
    end
  end

endmodule
