// ----------------------------------------------------------------------------
// emux_station.sv : pipeline stations beside one slice
// ----------------------------------------------------------------------------

module emux_station (
  input  logic         clk,

  input  logic         timing_word,
  input  logic         timing_fs,
  input  logic         timing_mfs,
  input  logic [1:0]   timing_row,
  input  logic [7:0]   timing_col,
  input  logic [7:0]   timing_mfas,
  input  logic [6:0]   timing_omfi,
  output logic         tim_word,
  output logic         tim_fs,
  output logic         tim_mfs,
  output logic [1:0]   tim_row,
  output logic [7:0]   tim_col,
  output logic [7:0]   tim_mfas,
  output logic [6:0]   tim_omfi,

  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [6:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         cfg_req,
  output logic         cfg_we,
  output logic [6:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,

  input  logic [127:0] out_data,
  input  logic         out_valid,
  input  logic         out_fs,
  input  logic         out_mfs,
  output logic [127:0] lane_data,
  output logic         lane_valid,
  output logic         lane_fs,
  output logic         lane_mfs
);

  // Plain registers only, because the far slices sit up to 250 um from the
  // top logic and the north pins. The four stations hold equal copies of the
  // timing and configuration bus, which synthesis must keep apart.

  // Timing broadcast
  always_ff @(posedge clk) begin
    tim_word <= timing_word;
    tim_fs   <= timing_fs;
    tim_mfs  <= timing_mfs;
    tim_row  <= timing_row;
    tim_col  <= timing_col;
    tim_mfas <= timing_mfas;
    tim_omfi <= timing_omfi;
  end

  // Configuration bus
  emux_cfg_station u_cfg (
    .clk       (clk),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // Slice output
  always_ff @(posedge clk) begin
    lane_data  <= out_data;
    lane_valid <= out_valid;
    lane_fs    <= out_fs;
    lane_mfs   <= out_mfs;
  end

endmodule
