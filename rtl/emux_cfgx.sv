// ----------------------------------------------------------------------------
// emux_cfgx.sv : configuration transfer from APB to core
// ----------------------------------------------------------------------------

module emux_cfgx (
  input  logic             apb_clk,
  input  logic             apb_reset,
  input  logic             apb_core_in_reset,
  input  logic             xfer_start,
  input  logic             xfer_write,
  input  logic [11:0]      xfer_addr,
  input  logic [31:0]      xfer_wdata,
  output logic             xfer_done,
  output logic             xfer_error,
  output logic [31:0]      xfer_rdata,
  input  logic             clk,
  input  logic             core_reset,
  input  logic             core_reset_pending,
  input  logic             scan_en,
  output logic [5:0]       cfg_req,
  output logic             cfg_we,
  output logic [6:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [5:0]       cfg_ack,
  input  logic [5:0][31:0] cfg_rdata
);

  // Target order on cfg_req, cfg_ack and cfg_rdata
  localparam int unsigned TARGET_TIMING = 0;
  localparam int unsigned TARGET_INGEST = 1;
  localparam int unsigned TARGET_SLICE0 = 2;

  // ----------------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------------

  function automatic logic address_mapped(input logic [11:0] address);
    logic [5:0] top_word;
    logic [6:0] slice_word;
    top_word   = address[7:2];
    slice_word = address[8:2];
    case (address[11:8])
      4'h0:
        address_mapped = (top_word >= 6'h04) & (top_word <= 6'h0A);
      4'h1:
        address_mapped = (top_word <= 6'h04) | ((top_word >= 6'h08) & (top_word <= 6'h10));
      4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB:
        address_mapped = ((slice_word[6:4] <= 3'd3) & (slice_word[3:0] <= 4'd9)) |
                         (slice_word[6:3] == 4'b1000) | (slice_word == 7'h48);
      default:
        address_mapped = 1'b0;
    endcase
    if (address[1:0] != 2'd0)
      address_mapped = 1'b0;
  endfunction

  function automatic logic [5:0] address_target(input logic [11:0] address);
    address_target = 6'd0;
    case (address[11:9])
      3'd0:    address_target[address[8] ? TARGET_INGEST : TARGET_TIMING] = 1'b1;
      3'd2:    address_target[TARGET_SLICE0]     = 1'b1;
      3'd3:    address_target[TARGET_SLICE0 + 1] = 1'b1;
      3'd4:    address_target[TARGET_SLICE0 + 2] = 1'b1;
      3'd5:    address_target[TARGET_SLICE0 + 3] = 1'b1;
      default: address_target = 6'd0;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // APB side
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT,
    LINK_REQUEST
  } link_state_t;

  link_state_t link_state;
  logic        core_request;
  logic        core_busy;
  logic        core_ack;
  logic        busy_sync;
  logic        ack_sync;
  logic [31:0] core_rdata;
  logic        rdata_clk;

  sync_bit u_sync_busy (
    .clk (apb_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  sync_bit u_sync_ack (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // A new request waits until the core is idle. After an APB reset alone the
  // core may still be finishing the transfer that the reset cut.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      link_state   <= LINK_IDLE;
      core_request <= 1'b0;
      xfer_done    <= 1'b0;
      xfer_error   <= 1'b0;
    end else begin
      xfer_done <= 1'b0;
      case (link_state)
        LINK_IDLE: begin
          if (xfer_start) begin
            if (!address_mapped(xfer_addr) | apb_core_in_reset) begin
              xfer_done  <= 1'b1;
              xfer_error <= 1'b1;
            end else begin
              link_state <= LINK_WAIT;
            end
          end
        end
        LINK_WAIT: begin
          if (apb_core_in_reset) begin
            link_state <= LINK_IDLE;
            xfer_done  <= 1'b1;
            xfer_error <= 1'b1;
          end else if (!busy_sync & !ack_sync) begin
            link_state   <= LINK_REQUEST;
            core_request <= 1'b1;
          end
        end
        LINK_REQUEST: begin
          if (apb_core_in_reset | ack_sync) begin
            link_state   <= LINK_IDLE;
            core_request <= 1'b0;
            xfer_done    <= 1'b1;
            xfer_error   <= apb_core_in_reset;
          end
        end
        default: begin
          link_state <= LINK_IDLE;
        end
      endcase
    end
  end

  // Read data is held by the core until the next transfer
  clock_gate u_gate_apb_rdata (
    .clk         (apb_clk),
    .enable      ((link_state == LINK_REQUEST) & ack_sync),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    xfer_rdata <= core_rdata;

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SEND,
    CORE_WAIT,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        armed;
  logic        capture;
  logic        capture_clk;
  logic [5:0]  target;
  logic [5:0]  target_ack;
  logic [31:0] target_rdata;
  logic        core_rdata_clk;

  sync_bit u_sync_request (
    .clk (clk),
    .d   (core_request),
    .q   (request_sync)
  );

  // After a core reset a request is taken only once the APB side has
  // acknowledged the reset and the request line has then been seen low. A
  // request raised before the APB side saw the reset must not run, and the
  // request and the acknowledge cross on separate synchronizers, which can
  // resolve a cycle apart.
  assign capture = (core_state == CORE_IDLE) & request_sync & armed;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The APB side holds address and data from before the request rises
  always_ff @(posedge capture_clk) begin
    target    <= address_target(xfer_addr);
    cfg_we    <= xfer_write;
    cfg_addr  <= (xfer_addr[11:8] <= 4'h1) ? {1'b0, xfer_addr[7:2]} : xfer_addr[8:2];
    cfg_wdata <= xfer_wdata;
  end

  assign target_ack = cfg_ack & target;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      armed      <= 1'b0;
      cfg_req    <= 6'd0;
      core_busy  <= 1'b0;
      core_ack   <= 1'b0;
    end else begin
      cfg_req <= 6'd0;
      if (!request_sync & !core_reset_pending)
        armed <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_SEND;
            core_busy  <= 1'b1;
          end
        end
        CORE_SEND: begin
          core_state <= CORE_WAIT;
          cfg_req    <= target;
        end
        CORE_WAIT: begin
          if (target_ack != 6'd0) begin
            core_state <= CORE_DONE;
            core_ack   <= 1'b1;
          end
        end
        CORE_DONE: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            core_busy  <= 1'b0;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data of the answering target
  always_comb begin
    target_rdata = 32'd0;
    for (int index = 0; index < 6; index++)
      target_rdata |= cfg_rdata[index] & {32{target[index]}};
  end

  clock_gate u_gate_core_rdata (
    .clk         (clk),
    .enable      ((core_state == CORE_WAIT) & (target_ack != 6'd0)),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk)
    core_rdata <= cfg_we ? 32'd0 : target_rdata;

endmodule
