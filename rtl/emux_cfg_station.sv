// ----------------------------------------------------------------------------
// emux_cfg_station.sv : configuration bus station for one partition
// ----------------------------------------------------------------------------

module emux_cfg_station (
  input  logic        clk,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [6:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // Toward the partition
  always_ff @(posedge clk) begin
    cfg_req   <= bus_req;
    cfg_we    <= bus_we;
    cfg_addr  <= bus_addr;
    cfg_wdata <= bus_wdata;
  end

  // Back from the partition
  always_ff @(posedge clk) begin
    bus_ack   <= cfg_ack;
    bus_rdata <= cfg_rdata;
  end

endmodule
