// ----------------------------------------------------------------------------
// ingest_regs.sv : ingest configuration registers and counters
// ----------------------------------------------------------------------------

module ingest_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        wr_req,
  output logic [8:0]  wr_flow,
  output logic [1:0]  wr_slice,
  output logic [3:0]  wr_trib,
  output logic        wr_valid,
  input  logic        wr_grant,

  output logic        rd_req,
  output logic [8:0]  rd_flow,
  input  logic        rd_grant,
  input  logic        rd_done,
  input  logic        rd_valid,
  input  logic        rd_primed,
  input  logic [1:0]  rd_slice,
  input  logic [3:0]  rd_trib,
  input  logic [6:0]  rd_expseq,
  input  logic [23:0] rd_rate,

  input  logic        ev_cell,
  input  logic        ev_hdr_err,
  input  logic        ev_no_flow,
  input  logic        ev_pay_err,
  input  logic        ev_seq_gap,
  input  logic [3:0]  ev_queue_drop
);

  // ---------------------------------------------------------------------------
  // Register map (word addresses)
  // ---------------------------------------------------------------------------

  localparam logic [6:0] FLOW_WRITE       = 7'h00;
  localparam logic [6:0] FLOW_SELECT      = 7'h01;
  localparam logic [6:0] FLOW_READ_CFG    = 7'h02;
  localparam logic [6:0] FLOW_READ_STATE  = 7'h03;
  localparam logic [6:0] FLOW_READ_RATE   = 7'h04;
  localparam logic [6:0] CELLS_IN         = 7'h08;
  localparam logic [6:0] HDR_CRC_ERRS     = 7'h09;
  localparam logic [6:0] NO_FLOW_DROPS    = 7'h0A;
  localparam logic [6:0] PAYLOAD_CRC_ERRS = 7'h0B;
  localparam logic [6:0] SEQ_GAPS         = 7'h0C;
  localparam logic [6:0] QUEUE_DROPS0     = 7'h0D;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [6:0]  request_addr;
  logic        request_wdata_valid;
  logic [14:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  always_ff @(posedge clk) begin
    request_write       <= cfg_we;
    request_addr        <= cfg_addr;
    request_wdata_valid <= cfg_wdata[31];
    request_wdata       <= cfg_wdata[14:0];
  end

  logic table_write;
  logic table_read;
  logic select_write;

  assign table_write  = request & request_write & (request_addr == FLOW_WRITE);
  assign select_write = request & request_write & (request_addr == FLOW_SELECT);
  assign table_read   = request & ~request_write
                      & (request_addr == FLOW_READ_CFG
                       | request_addr == FLOW_READ_STATE
                       | request_addr == FLOW_READ_RATE);

  // ---------------------------------------------------------------------------
  // Flow table requests
  // ---------------------------------------------------------------------------

  logic [6:0] read_addr;
  logic [8:0] flow_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req      <= 1'b0;
      rd_req      <= 1'b0;
      flow_select <= '0;
    end else begin
      if (table_write)
        wr_req <= 1'b1;
      else if (wr_grant)
        wr_req <= 1'b0;
      if (table_read)
        rd_req <= 1'b1;
      else if (rd_grant)
        rd_req <= 1'b0;
      if (select_write)
        flow_select <= request_wdata[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      wr_flow  <= request_wdata[8:0];
      wr_slice <= request_wdata[10:9];
      wr_trib  <= request_wdata[14:11];
      wr_valid <= request_wdata_valid;
    end
    if (table_read)
      read_addr <= request_addr;
  end

  assign rd_flow = flow_select;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0]       cells_in;
  logic [31:0]       hdr_crc_errs;
  logic [31:0]       no_flow_drops;
  logic [31:0]       payload_crc_errs;
  logic [31:0]       seq_gaps;
  logic [3:0][31:0]  queue_drops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_in         <= '0;
      hdr_crc_errs     <= '0;
      no_flow_drops    <= '0;
      payload_crc_errs <= '0;
      seq_gaps         <= '0;
      queue_drops      <= '0;
    end else begin
      cells_in         <= cells_in + 32'(ev_cell);
      hdr_crc_errs     <= hdr_crc_errs + 32'(ev_hdr_err);
      no_flow_drops    <= no_flow_drops + 32'(ev_no_flow);
      payload_crc_errs <= payload_crc_errs + 32'(ev_pay_err);
      seq_gaps         <= seq_gaps + 32'(ev_seq_gap);
      for (int slice = 0; slice < 4; slice++)
        queue_drops[slice] <= queue_drops[slice] + 32'(ev_queue_drop[slice]);
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  logic        answer_now;
  logic [31:0] register_value;
  logic [31:0] table_value;
  logic        answer;
  logic [31:0] answer_data;

  always_comb begin
    case (request_addr)
      FLOW_SELECT:      register_value = {23'd0, flow_select};
      CELLS_IN:         register_value = cells_in;
      HDR_CRC_ERRS:     register_value = hdr_crc_errs;
      NO_FLOW_DROPS:    register_value = no_flow_drops;
      PAYLOAD_CRC_ERRS: register_value = payload_crc_errs;
      SEQ_GAPS:         register_value = seq_gaps;
      QUEUE_DROPS0:     register_value = queue_drops[0];
      QUEUE_DROPS0 + 1: register_value = queue_drops[1];
      QUEUE_DROPS0 + 2: register_value = queue_drops[2];
      QUEUE_DROPS0 + 3: register_value = queue_drops[3];
      default:          register_value = '0;
    endcase
  end

  always_comb begin
    case (read_addr)
      FLOW_READ_CFG:   table_value = {rd_valid, rd_primed, 15'd0, rd_trib, rd_slice, flow_select};
      FLOW_READ_STATE: table_value = {25'd0, rd_expseq};
      default:         table_value = {8'd0, rd_rate};
    endcase
  end

  // Writes other than FLOW_WRITE and reads other than the table answer at once
  assign answer_now = request & ~table_write & ~table_read;

  // Read data is zero outside the acknowledge cycle
  always_comb begin
    answer      = 1'b0;
    answer_data = '0;
    if (answer_now) begin
      answer = 1'b1;
      if (!request_write)
        answer_data = register_value;
    end else if (wr_req && wr_grant) begin
      answer = 1'b1;
    end else if (rd_done) begin
      answer      = 1'b1;
      answer_data = table_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= answer;
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= answer_data;
  end

endmodule
