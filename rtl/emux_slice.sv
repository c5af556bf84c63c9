// ----------------------------------------------------------------------------
// emux_slice.sv : ODU4 slice with GMP justification
// ----------------------------------------------------------------------------

module emux_slice #(
  parameter int STAGE_GROUPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         feed_valid,
  input  logic         feed_last,
  input  logic [255:0] feed_data,
  output logic         feed_ready,

  input  logic         tim_word,
  input  logic         tim_fs,
  input  logic         tim_mfs,
  input  logic [1:0]   tim_row,
  input  logic [7:0]   tim_col,
  input  logic [7:0]   tim_mfas,
  input  logic [6:0]   tim_omfi,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_fs,
  output logic         out_mfs
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [319:0]     ts_map;
  logic [9:0]       trib_enable;
  logic [9:0][7:0]  trib_base;
  logic [9:0][8:0]  trib_size;
  logic [9:0][6:0]  trib_port;
  logic [9:0][7:0]  next_base;
  logic [9:0][13:0] next_cm;
  logic [9:0]       activate;
  logic [9:0]       deactivate;
  logic             restart_request;

  logic             mf_start;
  logic             frame_started;
  logic [9:0][13:0] cm_cur;
  logic [9:0][13:0] cm_next;
  logic [9:0][10:0] fill_words;

  logic             count_drop_inactive;
  logic             count_drop_full;
  logic [3:0]       count_gap_cells;
  logic             count_recentre;
  logic [3:0]       count_underruns;
  logic             count_slip;
  logic             count_cells;

  logic             force_ais;
  logic             ais_active;

  slice_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .mf_start            (mf_start),
    .frame_started       (frame_started),
    .restart_request     (restart_request),
    .ts_map              (ts_map),
    .trib_enable         (trib_enable),
    .trib_base           (trib_base),
    .trib_size           (trib_size),
    .trib_port           (trib_port),
    .next_base           (next_base),
    .next_cm             (next_cm),
    .activate            (activate),
    .deactivate          (deactivate),
    .cm_cur              (cm_cur),
    .fill_words          (fill_words),
    .count_drop_inactive (count_drop_inactive),
    .count_drop_full     (count_drop_full),
    .count_gap_cells     (count_gap_cells),
    .count_recentre      (count_recentre),
    .count_underruns     (count_underruns),
    .count_slip          (count_slip),
    .count_cells         (count_cells),
    .force_ais           (force_ais),
    .ais_active          (ais_active)
  );

  // ---------------------------------------------------------------------------
  // Feed and FIFO
  // ---------------------------------------------------------------------------

  logic             wr_valid;
  logic [3:0]       wr_trib;
  logic [2:0]       wr_count;
  logic [3:0][127:0] wr_word;
  logic             wr_recentre;
  logic             wr_lead;
  logic [63:0]      wr_lead_data;
  logic             wr_accept;
  logic             cell_check;
  logic [3:0]       cell_lookup;
  logic [4:0]       cell_skip;
  logic             cell_lead;
  logic [9:0][10:0] used_words;
  logic [9:0]       gap_full;
  logic             lead_busy;
  logic [9:0][23:0] rate;
  logic [9:0]       written;

  slice_feed u_feed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .feed_valid          (feed_valid),
    .feed_last           (feed_last),
    .feed_data           (feed_data),
    .feed_ready          (feed_ready),
    .trib_enable         (trib_enable),
    .trib_size           (trib_size),
    .activate            (activate),
    .deactivate          (deactivate),
    .next_cm             (next_cm),
    .used_words          (used_words),
    .gap_full            (gap_full),
    .lead_busy           (lead_busy),
    .wr_valid            (wr_valid),
    .wr_trib             (wr_trib),
    .wr_count            (wr_count),
    .wr_word             (wr_word),
    .wr_recentre         (wr_recentre),
    .wr_lead             (wr_lead),
    .wr_lead_data        (wr_lead_data),
    .wr_accept           (wr_accept),
    .cell_check          (cell_check),
    .cell_lookup         (cell_lookup),
    .cell_skip           (cell_skip),
    .cell_lead           (cell_lead),
    .rate                (rate),
    .written             (written),
    .count_drop_inactive (count_drop_inactive),
    .count_drop_full     (count_drop_full),
    .count_gap_cells     (count_gap_cells),
    .count_recentre      (count_recentre),
    .count_cells         (count_cells)
  );

  logic [9:0]        read_request;
  logic [9:0]        read_return;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  slice_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .trib_base    (trib_base),
    .trib_size    (trib_size),
    .next_base    (next_base),
    .activate     (activate),
    .deactivate   (deactivate),
    .wr_valid     (wr_valid),
    .wr_trib      (wr_trib),
    .wr_count     (wr_count),
    .wr_word      (wr_word),
    .wr_recentre  (wr_recentre),
    .wr_lead      (wr_lead),
    .wr_lead_data (wr_lead_data),
    .wr_accept    (wr_accept),
    .cell_check   (cell_check),
    .cell_lookup  (cell_lookup),
    .cell_skip    (cell_skip),
    .cell_lead    (cell_lead),
    .read_request (read_request),
    .read_return  (read_return),
    .fill_words   (fill_words),
    .used_words   (used_words),
    .gap_full     (gap_full),
    .lead_busy    (lead_busy),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  sram_sp_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_sp_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_sp_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Justification path
  // ---------------------------------------------------------------------------

  logic              issue;
  logic              window_valid;
  logic [9:0][4:0]   consume;
  logic [9:0]        consume_ready;
  logic [9:0][127:0] head_bytes;
  logic [9:0][2:0]   held_words;
  logic [9:0][3:0]   head_phase;
  logic [9:0]        group_data;
  logic              load_group;
  logic [9:0][6:0]   group_bytes;
  logic [9:0][6:0]   high_slot;
  logic              writer_produced;
  logic [127:0]      window_data;
  logic              stage_room;
  logic              flush_request;
  logic              restart;

  assign restart = flush_request | restart_request;

  slice_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .trib_enable   (trib_enable),
    .activate      (activate),
    .deactivate    (deactivate),
    .read_request  (read_request),
    .read_return   (read_return),
    .bank_rdata    (bank_rdata),
    .issue         (issue),
    .consume       (consume),
    .consume_ready (consume_ready),
    .head_bytes    (head_bytes),
    .held_words    (held_words),
    .head_phase    (head_phase)
  );

  slice_gmp u_gmp (
    .clk             (clk),
    .rst_n           (rst_n),
    .trib_enable     (trib_enable),
    .trib_size       (trib_size),
    .activate        (activate),
    .deactivate      (deactivate),
    .mf_start        (mf_start),
    .load_group      (load_group),
    .group_bytes     (group_bytes),
    .window_bytes    (consume),
    .window_valid    (window_valid),
    .fill_words      (fill_words),
    .held_words      (held_words),
    .read_return     (read_return),
    .head_phase      (head_phase),
    .rate            (rate),
    .written         (written),
    .group_data      (group_data),
    .count_underruns (count_underruns),
    .cm_cur          (cm_cur),
    .cm_next         (cm_next)
  );

  slice_scatter u_scatter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_map          (ts_map),
    .trib_enable     (trib_enable),
    .head_bytes      (head_bytes),
    .consume_ready   (consume_ready),
    .consume         (consume),
    .group_data      (group_data),
    .stage_room      (stage_room),
    .restart         (restart),
    .issue           (issue),
    .window_valid    (window_valid),
    .window_data     (window_data),
    .load_group      (load_group),
    .mf_start        (mf_start),
    .group_bytes     (group_bytes),
    .high_slot       (high_slot),
    .writer_produced (writer_produced)
  );

  // ---------------------------------------------------------------------------
  // Staging and output
  // ---------------------------------------------------------------------------

  logic         take;
  logic         take_half;
  logic [127:0] read_data;
  logic         available;
  logic         head_aligned;
  logic         restarting;

  slice_stage #(
    .STAGE_GROUPS (STAGE_GROUPS)
  ) u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (restart),
    .write        (issue),
    .write_data   (window_data),
    .room         (stage_room),
    .take         (take),
    .take_half    (take_half),
    .read_data    (read_data),
    .available    (available),
    .head_aligned (head_aligned),
    .restarting   (restarting)
  );

  slice_out u_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .tim_word        (tim_word),
    .tim_fs          (tim_fs),
    .tim_mfs         (tim_mfs),
    .tim_row         (tim_row),
    .tim_col         (tim_col),
    .tim_mfas        (tim_mfas),
    .tim_omfi        (tim_omfi),
    .ts_map          (ts_map),
    .trib_enable     (trib_enable),
    .trib_port       (trib_port),
    .high_slot       (high_slot),
    .cm_next         (cm_next),
    .take            (take),
    .take_half       (take_half),
    .read_data       (read_data),
    .available       (available),
    .head_aligned    (head_aligned),
    .restarting      (restarting),
    .writer_produced (writer_produced),
    .flush_request   (flush_request),
    .frame_started   (frame_started),
    .count_slip      (count_slip),
    .force_ais       (force_ais),
    .ais_active      (ais_active),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_fs          (out_fs),
    .out_mfs         (out_mfs)
  );

endmodule
