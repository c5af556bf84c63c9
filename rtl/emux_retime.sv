// ----------------------------------------------------------------------------
// emux_retime.sv : lane output registers at the pins
// ----------------------------------------------------------------------------

module emux_retime (
  input  logic         clk,
  input  logic [127:0] lane_data,
  input  logic         lane_valid,
  input  logic         lane_fs,
  input  logic         lane_mfs,
  output logic [127:0] odu_data,
  output logic         odu_valid,
  output logic         odu_fs,
  output logic         odu_mfs
);

  always_ff @(posedge clk) begin
    odu_data  <= lane_data;
    odu_valid <= lane_valid;
    odu_fs    <= lane_fs;
    odu_mfs   <= lane_mfs;
  end

endmodule
