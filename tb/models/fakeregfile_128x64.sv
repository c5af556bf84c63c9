// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : two-port register file simulation model
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Contents unknown at power-up
  initial begin
    for (int i = 0; i < 128; i++)
      mem[i] = 'x;
  end

  // Masked write
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 128; i++)
          mem[i] <= 'x;
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++)
        mem[i] <= 'x;
    end
  end

  // Registered read
  // Both clocks are the same net in the design, so a write sampled at this
  // edge to the address being read makes the read data unknown.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in))
        rdata_out <= 'x;
      else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in)))
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
