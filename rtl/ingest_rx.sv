// ----------------------------------------------------------------------------
// ingest_rx.sv : fabric cell input register
// ----------------------------------------------------------------------------

module ingest_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_valid,
  input  logic [511:0] fab_data,
  output logic         cell_valid,
  output logic [511:0] cell_data,
  output logic [6:0]   cell_seq,
  output logic [23:0]  cell_rate
);

  // Cells are ignored while the partition is in reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_valid <= 1'b0;
    else
      cell_valid <= fab_valid;
  end

  always_ff @(posedge clk) begin
    cell_data <= fab_data;
  end

  // Header fields
  assign cell_seq  = cell_data[15:9];
  assign cell_rate = cell_data[39:16];

endmodule
