// ----------------------------------------------------------------------------
// emux.sv : ODU4 egress remultiplexer top level
// ----------------------------------------------------------------------------

module emux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         fab_valid,
  input  logic [511:0] fab_data,
  input  logic         frame_pulse,

  output logic [127:0] odu0_data,
  output logic [127:0] odu1_data,
  output logic [127:0] odu2_data,
  output logic [127:0] odu3_data,
  output logic         odu0_valid,
  output logic         odu1_valid,
  output logic         odu2_valid,
  output logic         odu3_valid,
  output logic         odu0_fs,
  output logic         odu1_fs,
  output logic         odu2_fs,
  output logic         odu3_fs,
  output logic         odu0_mfs,
  output logic         odu1_mfs,
  output logic         odu2_mfs,
  output logic         odu3_mfs,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic       core_reset;
  logic       core_reset_pending;
  logic       ingest_rst_n;
  logic [3:0] slice_rst_n;
  logic       apb_reset;
  logic       apb_core_in_reset;

  emux_rstgen u_rstgen (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .core_reset         (core_reset),
    .ingest_rst_n       (ingest_rst_n),
    .slice_rst_n        (slice_rst_n),
    .core_reset_pending (core_reset_pending),
    .apb_reset          (apb_reset),
    .apb_core_in_reset  (apb_core_in_reset)
  );

  // ----------------------------------------------------------------------------
  // APB slave and configuration transfer
  // ----------------------------------------------------------------------------

  logic             xfer_start;
  logic             xfer_write;
  logic [11:0]      xfer_addr;
  logic [31:0]      xfer_wdata;
  logic             xfer_done;
  logic             xfer_error;
  logic [31:0]      xfer_rdata;
  logic [5:0]       bus_req;
  logic             bus_we;
  logic [6:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic [5:0]       bus_ack;
  logic [5:0][31:0] bus_rdata;

  emux_apb u_apb (
    .apb_clk       (apb_clk),
    .apb_reset     (apb_reset),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_in_reset (apb_core_in_reset),
    .xfer_start    (xfer_start),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_done     (xfer_done),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata)
  );

  emux_cfgx u_cfgx (
    .apb_clk            (apb_clk),
    .apb_reset          (apb_reset),
    .apb_core_in_reset  (apb_core_in_reset),
    .xfer_start         (xfer_start),
    .xfer_write         (xfer_write),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_done          (xfer_done),
    .xfer_error         (xfer_error),
    .xfer_rdata         (xfer_rdata),
    .clk                (clk),
    .core_reset         (core_reset),
    .core_reset_pending (core_reset_pending),
    .scan_en            (scan_en),
    .cfg_req            (bus_req),
    .cfg_we             (bus_we),
    .cfg_addr           (bus_addr),
    .cfg_wdata          (bus_wdata),
    .cfg_ack            (bus_ack),
    .cfg_rdata          (bus_rdata)
  );

  // ----------------------------------------------------------------------------
  // Frame timing
  // ----------------------------------------------------------------------------

  logic       timing_word;
  logic       timing_fs;
  logic       timing_mfs;
  logic [1:0] timing_row;
  logic [7:0] timing_col;
  logic [7:0] timing_mfas;
  logic [6:0] timing_omfi;

  emux_timing u_timing (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .frame_pulse (frame_pulse),
    .cfg_req     (bus_req[0]),
    .cfg_we      (bus_we),
    .cfg_addr    (bus_addr[5:0]),
    .cfg_wdata   (bus_wdata),
    .cfg_ack     (bus_ack[0]),
    .cfg_rdata   (bus_rdata[0]),
    .tim_word    (timing_word),
    .tim_fs      (timing_fs),
    .tim_mfs     (timing_mfs),
    .tim_row     (timing_row),
    .tim_col     (timing_col),
    .tim_mfas    (timing_mfas),
    .tim_omfi    (timing_omfi)
  );

  // ----------------------------------------------------------------------------
  // Ingest
  // ----------------------------------------------------------------------------

  logic         ingest_cfg_req;
  logic         ingest_cfg_we;
  logic [6:0]   ingest_cfg_addr;
  logic [31:0]  ingest_cfg_wdata;
  logic         ingest_cfg_ack;
  logic [31:0]  ingest_cfg_rdata;
  logic         feed0_valid;
  logic         feed0_ready;
  logic         feed0_last;
  logic [255:0] feed0_data;
  logic         feed1_valid;
  logic         feed1_ready;
  logic         feed1_last;
  logic [255:0] feed1_data;
  logic         feed2_valid;
  logic         feed2_ready;
  logic         feed2_last;
  logic [255:0] feed2_data;
  logic         feed3_valid;
  logic         feed3_ready;
  logic         feed3_last;
  logic [255:0] feed3_data;

  emux_cfg_station u_station_ingest (
    .clk       (clk),
    .bus_req   (bus_req[1]),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack[1]),
    .bus_rdata (bus_rdata[1]),
    .cfg_req   (ingest_cfg_req),
    .cfg_we    (ingest_cfg_we),
    .cfg_addr  (ingest_cfg_addr),
    .cfg_wdata (ingest_cfg_wdata),
    .cfg_ack   (ingest_cfg_ack),
    .cfg_rdata (ingest_cfg_rdata)
  );

  emux_ingest u_ingest (
    .clk         (clk),
    .rst_n       (ingest_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .fab_valid   (fab_valid),
    .fab_data    (fab_data),
    .feed0_valid (feed0_valid),
    .feed0_ready (feed0_ready),
    .feed0_last  (feed0_last),
    .feed0_data  (feed0_data),
    .feed1_valid (feed1_valid),
    .feed1_ready (feed1_ready),
    .feed1_last  (feed1_last),
    .feed1_data  (feed1_data),
    .feed2_valid (feed2_valid),
    .feed2_ready (feed2_ready),
    .feed2_last  (feed2_last),
    .feed2_data  (feed2_data),
    .feed3_valid (feed3_valid),
    .feed3_ready (feed3_ready),
    .feed3_last  (feed3_last),
    .feed3_data  (feed3_data),
    .cfg_req     (ingest_cfg_req),
    .cfg_we      (ingest_cfg_we),
    .cfg_addr    (ingest_cfg_addr),
    .cfg_wdata   (ingest_cfg_wdata),
    .cfg_ack     (ingest_cfg_ack),
    .cfg_rdata   (ingest_cfg_rdata)
  );

  // ----------------------------------------------------------------------------
  // Slice 0
  // ----------------------------------------------------------------------------

  logic         slice0_tim_word;
  logic         slice0_tim_fs;
  logic         slice0_tim_mfs;
  logic [1:0]   slice0_tim_row;
  logic [7:0]   slice0_tim_col;
  logic [7:0]   slice0_tim_mfas;
  logic [6:0]   slice0_tim_omfi;
  logic         slice0_cfg_req;
  logic         slice0_cfg_we;
  logic [6:0]   slice0_cfg_addr;
  logic [31:0]  slice0_cfg_wdata;
  logic         slice0_cfg_ack;
  logic [31:0]  slice0_cfg_rdata;
  logic [127:0] slice0_out_data;
  logic         slice0_out_valid;
  logic         slice0_out_fs;
  logic         slice0_out_mfs;
  logic [127:0] lane0_data;
  logic         lane0_valid;
  logic         lane0_fs;
  logic         lane0_mfs;

  emux_station u_station0 (
    .clk         (clk),
    .timing_word (timing_word),
    .timing_fs   (timing_fs),
    .timing_mfs  (timing_mfs),
    .timing_row  (timing_row),
    .timing_col  (timing_col),
    .timing_mfas (timing_mfas),
    .timing_omfi (timing_omfi),
    .tim_word    (slice0_tim_word),
    .tim_fs      (slice0_tim_fs),
    .tim_mfs     (slice0_tim_mfs),
    .tim_row     (slice0_tim_row),
    .tim_col     (slice0_tim_col),
    .tim_mfas    (slice0_tim_mfas),
    .tim_omfi    (slice0_tim_omfi),
    .bus_req     (bus_req[2]),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[2]),
    .bus_rdata   (bus_rdata[2]),
    .cfg_req     (slice0_cfg_req),
    .cfg_we      (slice0_cfg_we),
    .cfg_addr    (slice0_cfg_addr),
    .cfg_wdata   (slice0_cfg_wdata),
    .cfg_ack     (slice0_cfg_ack),
    .cfg_rdata   (slice0_cfg_rdata),
    .out_data    (slice0_out_data),
    .out_valid   (slice0_out_valid),
    .out_fs      (slice0_out_fs),
    .out_mfs     (slice0_out_mfs),
    .lane_data   (lane0_data),
    .lane_valid  (lane0_valid),
    .lane_fs     (lane0_fs),
    .lane_mfs    (lane0_mfs)
  );

  emux_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .feed_valid (feed0_valid),
    .feed_last  (feed0_last),
    .feed_data  (feed0_data),
    .feed_ready (feed0_ready),
    .tim_word   (slice0_tim_word),
    .tim_fs     (slice0_tim_fs),
    .tim_mfs    (slice0_tim_mfs),
    .tim_row    (slice0_tim_row),
    .tim_col    (slice0_tim_col),
    .tim_mfas   (slice0_tim_mfas),
    .tim_omfi   (slice0_tim_omfi),
    .cfg_req    (slice0_cfg_req),
    .cfg_we     (slice0_cfg_we),
    .cfg_addr   (slice0_cfg_addr),
    .cfg_wdata  (slice0_cfg_wdata),
    .cfg_ack    (slice0_cfg_ack),
    .cfg_rdata  (slice0_cfg_rdata),
    .out_data   (slice0_out_data),
    .out_valid  (slice0_out_valid),
    .out_fs     (slice0_out_fs),
    .out_mfs    (slice0_out_mfs)
  );

  emux_retime u_retime0 (
    .clk        (clk),
    .lane_data  (lane0_data),
    .lane_valid (lane0_valid),
    .lane_fs    (lane0_fs),
    .lane_mfs   (lane0_mfs),
    .odu_data   (odu0_data),
    .odu_valid  (odu0_valid),
    .odu_fs     (odu0_fs),
    .odu_mfs    (odu0_mfs)
  );

  // ----------------------------------------------------------------------------
  // Slice 1
  // ----------------------------------------------------------------------------

  logic         slice1_tim_word;
  logic         slice1_tim_fs;
  logic         slice1_tim_mfs;
  logic [1:0]   slice1_tim_row;
  logic [7:0]   slice1_tim_col;
  logic [7:0]   slice1_tim_mfas;
  logic [6:0]   slice1_tim_omfi;
  logic         slice1_cfg_req;
  logic         slice1_cfg_we;
  logic [6:0]   slice1_cfg_addr;
  logic [31:0]  slice1_cfg_wdata;
  logic         slice1_cfg_ack;
  logic [31:0]  slice1_cfg_rdata;
  logic [127:0] slice1_out_data;
  logic         slice1_out_valid;
  logic         slice1_out_fs;
  logic         slice1_out_mfs;
  logic [127:0] lane1_data;
  logic         lane1_valid;
  logic         lane1_fs;
  logic         lane1_mfs;

  emux_station u_station1 (
    .clk         (clk),
    .timing_word (timing_word),
    .timing_fs   (timing_fs),
    .timing_mfs  (timing_mfs),
    .timing_row  (timing_row),
    .timing_col  (timing_col),
    .timing_mfas (timing_mfas),
    .timing_omfi (timing_omfi),
    .tim_word    (slice1_tim_word),
    .tim_fs      (slice1_tim_fs),
    .tim_mfs     (slice1_tim_mfs),
    .tim_row     (slice1_tim_row),
    .tim_col     (slice1_tim_col),
    .tim_mfas    (slice1_tim_mfas),
    .tim_omfi    (slice1_tim_omfi),
    .bus_req     (bus_req[3]),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[3]),
    .bus_rdata   (bus_rdata[3]),
    .cfg_req     (slice1_cfg_req),
    .cfg_we      (slice1_cfg_we),
    .cfg_addr    (slice1_cfg_addr),
    .cfg_wdata   (slice1_cfg_wdata),
    .cfg_ack     (slice1_cfg_ack),
    .cfg_rdata   (slice1_cfg_rdata),
    .out_data    (slice1_out_data),
    .out_valid   (slice1_out_valid),
    .out_fs      (slice1_out_fs),
    .out_mfs     (slice1_out_mfs),
    .lane_data   (lane1_data),
    .lane_valid  (lane1_valid),
    .lane_fs     (lane1_fs),
    .lane_mfs    (lane1_mfs)
  );

  emux_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .feed_valid (feed1_valid),
    .feed_last  (feed1_last),
    .feed_data  (feed1_data),
    .feed_ready (feed1_ready),
    .tim_word   (slice1_tim_word),
    .tim_fs     (slice1_tim_fs),
    .tim_mfs    (slice1_tim_mfs),
    .tim_row    (slice1_tim_row),
    .tim_col    (slice1_tim_col),
    .tim_mfas   (slice1_tim_mfas),
    .tim_omfi   (slice1_tim_omfi),
    .cfg_req    (slice1_cfg_req),
    .cfg_we     (slice1_cfg_we),
    .cfg_addr   (slice1_cfg_addr),
    .cfg_wdata  (slice1_cfg_wdata),
    .cfg_ack    (slice1_cfg_ack),
    .cfg_rdata  (slice1_cfg_rdata),
    .out_data   (slice1_out_data),
    .out_valid  (slice1_out_valid),
    .out_fs     (slice1_out_fs),
    .out_mfs    (slice1_out_mfs)
  );

  emux_retime u_retime1 (
    .clk        (clk),
    .lane_data  (lane1_data),
    .lane_valid (lane1_valid),
    .lane_fs    (lane1_fs),
    .lane_mfs   (lane1_mfs),
    .odu_data   (odu1_data),
    .odu_valid  (odu1_valid),
    .odu_fs     (odu1_fs),
    .odu_mfs    (odu1_mfs)
  );

  // ----------------------------------------------------------------------------
  // Slice 2
  // ----------------------------------------------------------------------------

  logic         slice2_tim_word;
  logic         slice2_tim_fs;
  logic         slice2_tim_mfs;
  logic [1:0]   slice2_tim_row;
  logic [7:0]   slice2_tim_col;
  logic [7:0]   slice2_tim_mfas;
  logic [6:0]   slice2_tim_omfi;
  logic         slice2_cfg_req;
  logic         slice2_cfg_we;
  logic [6:0]   slice2_cfg_addr;
  logic [31:0]  slice2_cfg_wdata;
  logic         slice2_cfg_ack;
  logic [31:0]  slice2_cfg_rdata;
  logic [127:0] slice2_out_data;
  logic         slice2_out_valid;
  logic         slice2_out_fs;
  logic         slice2_out_mfs;
  logic [127:0] lane2_data;
  logic         lane2_valid;
  logic         lane2_fs;
  logic         lane2_mfs;

  emux_station u_station2 (
    .clk         (clk),
    .timing_word (timing_word),
    .timing_fs   (timing_fs),
    .timing_mfs  (timing_mfs),
    .timing_row  (timing_row),
    .timing_col  (timing_col),
    .timing_mfas (timing_mfas),
    .timing_omfi (timing_omfi),
    .tim_word    (slice2_tim_word),
    .tim_fs      (slice2_tim_fs),
    .tim_mfs     (slice2_tim_mfs),
    .tim_row     (slice2_tim_row),
    .tim_col     (slice2_tim_col),
    .tim_mfas    (slice2_tim_mfas),
    .tim_omfi    (slice2_tim_omfi),
    .bus_req     (bus_req[4]),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[4]),
    .bus_rdata   (bus_rdata[4]),
    .cfg_req     (slice2_cfg_req),
    .cfg_we      (slice2_cfg_we),
    .cfg_addr    (slice2_cfg_addr),
    .cfg_wdata   (slice2_cfg_wdata),
    .cfg_ack     (slice2_cfg_ack),
    .cfg_rdata   (slice2_cfg_rdata),
    .out_data    (slice2_out_data),
    .out_valid   (slice2_out_valid),
    .out_fs      (slice2_out_fs),
    .out_mfs     (slice2_out_mfs),
    .lane_data   (lane2_data),
    .lane_valid  (lane2_valid),
    .lane_fs     (lane2_fs),
    .lane_mfs    (lane2_mfs)
  );

  emux_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .feed_valid (feed2_valid),
    .feed_last  (feed2_last),
    .feed_data  (feed2_data),
    .feed_ready (feed2_ready),
    .tim_word   (slice2_tim_word),
    .tim_fs     (slice2_tim_fs),
    .tim_mfs    (slice2_tim_mfs),
    .tim_row    (slice2_tim_row),
    .tim_col    (slice2_tim_col),
    .tim_mfas   (slice2_tim_mfas),
    .tim_omfi   (slice2_tim_omfi),
    .cfg_req    (slice2_cfg_req),
    .cfg_we     (slice2_cfg_we),
    .cfg_addr   (slice2_cfg_addr),
    .cfg_wdata  (slice2_cfg_wdata),
    .cfg_ack    (slice2_cfg_ack),
    .cfg_rdata  (slice2_cfg_rdata),
    .out_data   (slice2_out_data),
    .out_valid  (slice2_out_valid),
    .out_fs     (slice2_out_fs),
    .out_mfs    (slice2_out_mfs)
  );

  emux_retime u_retime2 (
    .clk        (clk),
    .lane_data  (lane2_data),
    .lane_valid (lane2_valid),
    .lane_fs    (lane2_fs),
    .lane_mfs   (lane2_mfs),
    .odu_data   (odu2_data),
    .odu_valid  (odu2_valid),
    .odu_fs     (odu2_fs),
    .odu_mfs    (odu2_mfs)
  );

  // ----------------------------------------------------------------------------
  // Slice 3
  // ----------------------------------------------------------------------------

  logic         slice3_tim_word;
  logic         slice3_tim_fs;
  logic         slice3_tim_mfs;
  logic [1:0]   slice3_tim_row;
  logic [7:0]   slice3_tim_col;
  logic [7:0]   slice3_tim_mfas;
  logic [6:0]   slice3_tim_omfi;
  logic         slice3_cfg_req;
  logic         slice3_cfg_we;
  logic [6:0]   slice3_cfg_addr;
  logic [31:0]  slice3_cfg_wdata;
  logic         slice3_cfg_ack;
  logic [31:0]  slice3_cfg_rdata;
  logic [127:0] slice3_out_data;
  logic         slice3_out_valid;
  logic         slice3_out_fs;
  logic         slice3_out_mfs;
  logic [127:0] lane3_data;
  logic         lane3_valid;
  logic         lane3_fs;
  logic         lane3_mfs;

  emux_station u_station3 (
    .clk         (clk),
    .timing_word (timing_word),
    .timing_fs   (timing_fs),
    .timing_mfs  (timing_mfs),
    .timing_row  (timing_row),
    .timing_col  (timing_col),
    .timing_mfas (timing_mfas),
    .timing_omfi (timing_omfi),
    .tim_word    (slice3_tim_word),
    .tim_fs      (slice3_tim_fs),
    .tim_mfs     (slice3_tim_mfs),
    .tim_row     (slice3_tim_row),
    .tim_col     (slice3_tim_col),
    .tim_mfas    (slice3_tim_mfas),
    .tim_omfi    (slice3_tim_omfi),
    .bus_req     (bus_req[5]),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[5]),
    .bus_rdata   (bus_rdata[5]),
    .cfg_req     (slice3_cfg_req),
    .cfg_we      (slice3_cfg_we),
    .cfg_addr    (slice3_cfg_addr),
    .cfg_wdata   (slice3_cfg_wdata),
    .cfg_ack     (slice3_cfg_ack),
    .cfg_rdata   (slice3_cfg_rdata),
    .out_data    (slice3_out_data),
    .out_valid   (slice3_out_valid),
    .out_fs      (slice3_out_fs),
    .out_mfs     (slice3_out_mfs),
    .lane_data   (lane3_data),
    .lane_valid  (lane3_valid),
    .lane_fs     (lane3_fs),
    .lane_mfs    (lane3_mfs)
  );

  emux_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .feed_valid (feed3_valid),
    .feed_last  (feed3_last),
    .feed_data  (feed3_data),
    .feed_ready (feed3_ready),
    .tim_word   (slice3_tim_word),
    .tim_fs     (slice3_tim_fs),
    .tim_mfs    (slice3_tim_mfs),
    .tim_row    (slice3_tim_row),
    .tim_col    (slice3_tim_col),
    .tim_mfas   (slice3_tim_mfas),
    .tim_omfi   (slice3_tim_omfi),
    .cfg_req    (slice3_cfg_req),
    .cfg_we     (slice3_cfg_we),
    .cfg_addr   (slice3_cfg_addr),
    .cfg_wdata  (slice3_cfg_wdata),
    .cfg_ack    (slice3_cfg_ack),
    .cfg_rdata  (slice3_cfg_rdata),
    .out_data   (slice3_out_data),
    .out_valid  (slice3_out_valid),
    .out_fs     (slice3_out_fs),
    .out_mfs    (slice3_out_mfs)
  );

  emux_retime u_retime3 (
    .clk        (clk),
    .lane_data  (lane3_data),
    .lane_valid (lane3_valid),
    .lane_fs    (lane3_fs),
    .lane_mfs   (lane3_mfs),
    .odu_data   (odu3_data),
    .odu_valid  (odu3_valid),
    .odu_fs     (odu3_fs),
    .odu_mfs    (odu3_mfs)
  );

  // ----------------------------------------------------------------------------
  // Top scan chains
  // ----------------------------------------------------------------------------

  // Chains 20 to 22 belong to the top's own registers and are stitched after
  // synthesis, so they are tied off here.
  assign scan_out[22:20] = 3'd0;

endmodule
