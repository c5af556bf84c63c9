// ----------------------------------------------------------------------------
// slice_regs.sv : slice configuration, apply and counters
// ----------------------------------------------------------------------------

module slice_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  input  logic             mf_start,
  input  logic             frame_started,
  output logic             restart_request,

  output logic [319:0]     ts_map,
  output logic [9:0]       trib_enable,
  output logic [9:0][7:0]  trib_base,
  output logic [9:0][8:0]  trib_size,
  output logic [9:0][6:0]  trib_port,
  output logic [9:0][7:0]  next_base,
  output logic [9:0][13:0] next_cm,
  output logic [9:0]       activate,
  output logic [9:0]       deactivate,

  input  logic [9:0][13:0] cm_cur,
  input  logic [9:0][10:0] fill_words,

  input  logic             count_drop_inactive,
  input  logic             count_drop_full,
  input  logic [3:0]       count_gap_cells,
  input  logic             count_recentre,
  input  logic [3:0]       count_underruns,
  input  logic             count_slip,
  input  logic             count_cells,

  output logic             force_ais,
  input  logic             ais_active
);

  localparam int TRIBS = 10;

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [6:0]  address;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request       <= cfg_req;
      request_write <= cfg_req & cfg_we;
    end
  end

  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address <= cfg_addr;
    wdata   <= cfg_wdata;
  end

  logic        write;
  logic [3:0]  word_index;
  logic [2:0]  word_group;

  assign write      = request_write;
  assign word_group = address[6:4];
  assign word_index = address[3:0];

  logic [TRIBS-1:0] write_map;
  logic [TRIBS-1:0] write_trib;
  logic [TRIBS-1:0] write_cm;
  logic             write_apply;

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      write_map[t]  = write && word_group == 3'd0 && word_index == 4'(t);
      write_trib[t] = write && word_group == 3'd1 && word_index == 4'(t);
      write_cm[t]   = write && word_group == 3'd2 && word_index == 4'(t);
    end
    write_apply = write && address == 7'h40 && wdata[0];
  end

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  logic [TRIBS-1:0][31:0] shadow_map;
  logic [TRIBS-1:0][7:0]  shadow_base;
  logic [TRIBS-1:0][7:0]  shadow_size;
  logic [TRIBS-1:0][6:0]  shadow_port;
  logic [TRIBS-1:0]       shadow_enable;
  logic [TRIBS-1:0][13:0] shadow_cm;

  for (genvar t = 0; t < TRIBS; t++) begin : g_shadow
    logic        map_clk;
    logic        trib_clk;
    logic        cm_clk;
    logic [31:0] map_q;
    logic [23:0] trib_q;
    logic [13:0] cm_q;

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (write_map[t] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    clock_gate u_trib_gate (
      .clk         (clk),
      .enable      (write_trib[t] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (trib_clk)
    );

    clock_gate u_cm_gate (
      .clk         (clk),
      .enable      (write_cm[t] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cm_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n)
        map_q <= '1;
      else
        map_q <= wdata;
    end

    always_ff @(posedge trib_clk) begin
      if (!rst_n)
        trib_q <= '0;
      else
        trib_q <= {wdata[31], wdata[22:0]};
    end

    always_ff @(posedge cm_clk) begin
      if (!rst_n)
        cm_q <= '0;
      else
        cm_q <= wdata[13:0];
    end

    assign shadow_map[t]    = map_q;
    assign shadow_base[t]   = trib_q[7:0];
    assign shadow_size[t]   = trib_q[15:8];
    assign shadow_port[t]   = trib_q[22:16];
    assign shadow_enable[t] = trib_q[23];
    assign shadow_cm[t]     = cm_q;
  end

  // ---------------------------------------------------------------------------
  // Apply
  // ---------------------------------------------------------------------------

  logic pending;
  logic apply_now;

  assign apply_now       = mf_start & pending;
  assign restart_request = pending & ~frame_started & ~mf_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (write_apply)
      pending <= 1'b1;
    else if (apply_now)
      pending <= 1'b0;
  end

  logic [TRIBS-1:0][7:0] active_size;
  logic                  active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      ts_map      <= '1;
      trib_enable <= '0;
      trib_base   <= '0;
      active_size <= '0;
      trib_port   <= '0;
    end else begin
      ts_map      <= shadow_map;
      trib_enable <= shadow_enable;
      trib_base   <= shadow_base;
      active_size <= shadow_size;
      trib_port   <= shadow_port;
    end
  end

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      trib_size[t]  = (active_size[t] == 8'd0) ? 9'd256 : {1'b0, active_size[t]};
      activate[t]   = apply_now &  shadow_enable[t] & ~trib_enable[t];
      deactivate[t] = apply_now & ~shadow_enable[t] &  trib_enable[t];
    end
  end

  assign next_base = shadow_base;
  assign next_cm   = shadow_cm;

  // ---------------------------------------------------------------------------
  // Maintenance signal
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      force_ais <= 1'b0;
    else if (write && address == 7'h48)
      force_ais <= wdata[0];
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] drop_inactive;
  logic [31:0] drop_full;
  logic [31:0] gap_cells;
  logic [31:0] recentres;
  logic [31:0] underruns;
  logic [31:0] slips;
  logic [31:0] cells;

  logic       add_drop_inactive;
  logic       add_drop_full;
  logic [3:0] add_gap_cells;
  logic       add_recentre;
  logic [3:0] add_underruns;
  logic       add_slip;
  logic       add_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_drop_inactive <= 1'b0;
      add_drop_full     <= 1'b0;
      add_gap_cells     <= '0;
      add_recentre      <= 1'b0;
      add_underruns     <= '0;
      add_slip          <= 1'b0;
      add_cells         <= 1'b0;
    end else begin
      add_drop_inactive <= count_drop_inactive;
      add_drop_full     <= count_drop_full;
      add_gap_cells     <= count_gap_cells;
      add_recentre      <= count_recentre;
      add_underruns     <= count_underruns;
      add_slip          <= count_slip;
      add_cells         <= count_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_inactive <= '0;
      drop_full     <= '0;
      gap_cells     <= '0;
      recentres     <= '0;
      underruns     <= '0;
      slips         <= '0;
      cells         <= '0;
    end else begin
      drop_inactive <= drop_inactive + 32'(add_drop_inactive);
      drop_full     <= drop_full     + 32'(add_drop_full);
      gap_cells     <= gap_cells     + 32'(add_gap_cells);
      recentres     <= recentres     + 32'(add_recentre);
      underruns     <= underruns     + 32'(add_underruns);
      slips         <= slips         + 32'(add_slip);
      cells         <= cells         + 32'(add_cells);
    end
  end

  // ---------------------------------------------------------------------------
  // Read back
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word_group)
      3'd0: if (word_index < 4'd10)
              read_data = shadow_map[word_index];
      3'd1: if (word_index < 4'd10)
              read_data = {shadow_enable[word_index], 8'd0, shadow_port[word_index],
                           shadow_size[word_index], shadow_base[word_index]};
      3'd2: if (word_index < 4'd10)
              read_data = {18'd0, shadow_cm[word_index]};
      3'd3: if (word_index < 4'd10)
              read_data = {trib_enable[word_index], 4'd0, fill_words[word_index],
                           2'd0, cm_cur[word_index]};
      3'd4:
        case (word_index)
          4'h0:    read_data = {31'd0, pending};
          4'h1:    read_data = drop_inactive;
          4'h2:    read_data = drop_full;
          4'h3:    read_data = gap_cells;
          4'h4:    read_data = recentres;
          4'h5:    read_data = underruns;
          4'h6:    read_data = slips;
          4'h7:    read_data = cells;
          4'h8:    read_data = {23'd0, ais_active, 7'd0, force_ais};
          default: read_data = '0;
        endcase
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else if (request)
      cfg_rdata <= request_write ? 32'd0 : read_data;
  end

endmodule
