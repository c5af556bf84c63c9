// ----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioural single-port 256x128 SRAM
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Contents and read data start unknown in a four-state simulator
  logic [127:0] memory [256];

  // A write leaves the read port undefined, so a design that uses it shows X
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
