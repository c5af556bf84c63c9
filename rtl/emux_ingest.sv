// ----------------------------------------------------------------------------
// emux_ingest.sv : ingest partition, cell check and steering
// ----------------------------------------------------------------------------

module emux_ingest #(
  parameter int QUEUE_CELLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         fab_valid,
  input  logic [511:0] fab_data,

  output logic         feed0_valid,
  input  logic         feed0_ready,
  output logic         feed0_last,
  output logic [255:0] feed0_data,
  output logic         feed1_valid,
  input  logic         feed1_ready,
  output logic         feed1_last,
  output logic [255:0] feed1_data,
  output logic         feed2_valid,
  input  logic         feed2_ready,
  output logic         feed2_last,
  output logic [255:0] feed2_data,
  output logic         feed3_valid,
  input  logic         feed3_ready,
  output logic         feed3_last,
  output logic [255:0] feed3_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input register and checks
  // ---------------------------------------------------------------------------

  logic         cell_valid;
  logic [511:0] cell_data;
  logic [6:0]   cell_seq;
  logic [23:0]  cell_rate;
  logic [447:0] payload;
  logic         hdr_ok;
  logic         pay_ok;

  ingest_rx u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .fab_valid  (fab_valid),
    .fab_data   (fab_data),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_seq   (cell_seq),
    .cell_rate  (cell_rate)
  );

  ingest_crc u_crc (
    .clk       (clk),
    .cell_data (cell_data),
    .payload   (payload),
    .hdr_ok    (hdr_ok),
    .pay_ok    (pay_ok)
  );

  // ---------------------------------------------------------------------------
  // Flow table
  // ---------------------------------------------------------------------------

  logic [3:0]       table_ren;
  logic [6:0]       table_raddr;
  logic [3:0][63:0] table_rdata;
  logic [3:0]       table_wen;
  logic [6:0]       table_waddr;
  logic [63:0]      table_wdata;
  logic [63:0]      table_wmask;

  sram_2p_128x64 u_table0 (
    .clk   (clk),
    .ren   (table_ren[0]),
    .raddr (table_raddr),
    .rdata (table_rdata[0]),
    .wen   (table_wen[0]),
    .waddr (table_waddr),
    .wdata (table_wdata),
    .wmask (table_wmask)
  );

  sram_2p_128x64 u_table1 (
    .clk   (clk),
    .ren   (table_ren[1]),
    .raddr (table_raddr),
    .rdata (table_rdata[1]),
    .wen   (table_wen[1]),
    .waddr (table_waddr),
    .wdata (table_wdata),
    .wmask (table_wmask)
  );

  sram_2p_128x64 u_table2 (
    .clk   (clk),
    .ren   (table_ren[2]),
    .raddr (table_raddr),
    .rdata (table_rdata[2]),
    .wen   (table_wen[2]),
    .waddr (table_waddr),
    .wdata (table_wdata),
    .wmask (table_wmask)
  );

  sram_2p_128x64 u_table3 (
    .clk   (clk),
    .ren   (table_ren[3]),
    .raddr (table_raddr),
    .rdata (table_rdata[3]),
    .wen   (table_wen[3]),
    .waddr (table_waddr),
    .wdata (table_wdata),
    .wmask (table_wmask)
  );

  // ---------------------------------------------------------------------------
  // Lookup and configuration
  // ---------------------------------------------------------------------------

  logic        wr_req;
  logic [8:0]  wr_flow;
  logic [1:0]  wr_slice;
  logic [3:0]  wr_trib;
  logic        wr_valid;
  logic        wr_grant;
  logic        rd_req;
  logic [8:0]  rd_flow;
  logic        rd_grant;
  logic        rd_done;
  logic        rd_valid;
  logic        rd_primed;
  logic [1:0]  rd_slice;
  logic [3:0]  rd_trib;
  logic [6:0]  rd_expseq;
  logic [23:0] rd_rate;
  logic        push_valid;
  logic [1:0]  push_slice;
  logic [3:0]  push_trib;
  logic [6:0]  push_seq;
  logic [23:0] push_rate;
  logic        push_fill;
  logic        ev_cell;
  logic        ev_hdr_err;
  logic        ev_no_flow;
  logic        ev_pay_err;
  logic        ev_seq_gap;
  logic [3:0]  ev_queue_drop;

  ingest_lookup u_lookup (
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_valid   (fab_valid),
    .fab_flow    (fab_data[8:0]),
    .cell_valid  (cell_valid),
    .cell_seq    (cell_seq),
    .cell_rate   (cell_rate),
    .hdr_ok      (hdr_ok),
    .pay_ok      (pay_ok),
    .wr_req      (wr_req),
    .wr_flow     (wr_flow),
    .wr_slice    (wr_slice),
    .wr_trib     (wr_trib),
    .wr_valid    (wr_valid),
    .wr_grant    (wr_grant),
    .rd_req      (rd_req),
    .rd_flow     (rd_flow),
    .rd_grant    (rd_grant),
    .rd_done     (rd_done),
    .rd_valid    (rd_valid),
    .rd_primed   (rd_primed),
    .rd_slice    (rd_slice),
    .rd_trib     (rd_trib),
    .rd_expseq   (rd_expseq),
    .rd_rate     (rd_rate),
    .push_valid  (push_valid),
    .push_slice  (push_slice),
    .push_trib   (push_trib),
    .push_seq    (push_seq),
    .push_rate   (push_rate),
    .push_fill   (push_fill),
    .ev_cell     (ev_cell),
    .ev_hdr_err  (ev_hdr_err),
    .ev_no_flow  (ev_no_flow),
    .ev_pay_err  (ev_pay_err),
    .ev_seq_gap  (ev_seq_gap),
    .table_ren   (table_ren),
    .table_raddr (table_raddr),
    .table_rdata (table_rdata),
    .table_wen   (table_wen),
    .table_waddr (table_waddr),
    .table_wdata (table_wdata),
    .table_wmask (table_wmask)
  );

  ingest_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .wr_req        (wr_req),
    .wr_flow       (wr_flow),
    .wr_slice      (wr_slice),
    .wr_trib       (wr_trib),
    .wr_valid      (wr_valid),
    .wr_grant      (wr_grant),
    .rd_req        (rd_req),
    .rd_flow       (rd_flow),
    .rd_grant      (rd_grant),
    .rd_done       (rd_done),
    .rd_valid      (rd_valid),
    .rd_primed     (rd_primed),
    .rd_slice      (rd_slice),
    .rd_trib       (rd_trib),
    .rd_expseq     (rd_expseq),
    .rd_rate       (rd_rate),
    .ev_cell       (ev_cell),
    .ev_hdr_err    (ev_hdr_err),
    .ev_no_flow    (ev_no_flow),
    .ev_pay_err    (ev_pay_err),
    .ev_seq_gap    (ev_seq_gap),
    .ev_queue_drop (ev_queue_drop)
  );

  // ---------------------------------------------------------------------------
  // Slice queues and feed links
  // ---------------------------------------------------------------------------

  logic [3:0]        feed_valid;
  logic [3:0]        feed_ready;
  logic [3:0]        feed_last;
  logic [3:0][255:0] feed_data;

  ingest_steer #(
    .QUEUE_CELLS (QUEUE_CELLS)
  ) u_steer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_slice    (push_slice),
    .push_trib     (push_trib),
    .push_seq      (push_seq),
    .push_rate     (push_rate),
    .push_fill     (push_fill),
    .payload       (payload),
    .feed_valid    (feed_valid),
    .feed_ready    (feed_ready),
    .feed_last     (feed_last),
    .feed_data     (feed_data),
    .ev_queue_drop (ev_queue_drop)
  );

  assign feed_ready  = {feed3_ready, feed2_ready, feed1_ready, feed0_ready};
  assign feed0_valid = feed_valid[0];
  assign feed0_last  = feed_last[0];
  assign feed0_data  = feed_data[0];
  assign feed1_valid = feed_valid[1];
  assign feed1_last  = feed_last[1];
  assign feed1_data  = feed_data[1];
  assign feed2_valid = feed_valid[2];
  assign feed2_last  = feed_last[2];
  assign feed2_data  = feed_data[2];
  assign feed3_valid = feed_valid[3];
  assign feed3_last  = feed_last[3];
  assign feed3_data  = feed_data[3];

endmodule
