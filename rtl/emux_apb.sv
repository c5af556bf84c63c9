// ----------------------------------------------------------------------------
// emux_apb.sv : APB slave with ID and STATUS
// ----------------------------------------------------------------------------

module emux_apb (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_in_reset,
  output logic        xfer_start,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h454D5558;

  logic access_busy;
  logic remote_wait;
  logic access_start;
  logic local_access;
  logic remote_done;

  assign access_start = apb_psel & !access_busy & !apb_pready;
  assign local_access = (apb_paddr[11:3] == 9'd0) & (apb_paddr[1:0] == 2'd0);
  assign remote_done  = remote_wait & xfer_done;

  // ----------------------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------------------

  logic request_clk;

  clock_gate u_gate_request (
    .clk         (apb_clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    xfer_addr  <= apb_paddr;
    xfer_write <= apb_pwrite;
    xfer_wdata <= apb_pwdata;
  end

  // ----------------------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------------------

  // An access starts at the setup phase, or in its access phase when the
  // setup phase fell into the last cycles of the synchronized APB reset.
  // ID and STATUS answer in the first access cycle, every other address waits
  // for the transfer to the core domain. A ready access also ends when the
  // master has dropped psel.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      access_busy <= 1'b0;
      remote_wait <= 1'b0;
      xfer_start  <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      xfer_start <= 1'b0;
      if (apb_pready & (apb_penable | !apb_psel)) begin
        access_busy <= 1'b0;
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end else if (access_start) begin
        access_busy <= 1'b1;
        if (local_access) begin
          apb_pready <= 1'b1;
        end else begin
          remote_wait <= 1'b1;
          xfer_start  <= 1'b1;
        end
      end else if (remote_done) begin
        remote_wait <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= xfer_error;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic prdata_clk;

  clock_gate u_gate_prdata (
    .clk         (apb_clk),
    .enable      ((access_start & local_access) | remote_done),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (remote_wait)
      apb_prdata <= (xfer_write | xfer_error) ? 32'd0 : xfer_rdata;
    else if (apb_pwrite)
      apb_prdata <= 32'd0;
    else if (apb_paddr[2])
      apb_prdata <= {31'd0, core_in_reset};
    else
      apb_prdata <= ID_VALUE;
  end

endmodule
