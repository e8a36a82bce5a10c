module vtp_cand_store (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         lane_en,
  input  logic         lane_we,
  input  logic [7:0]   lane_addr,
  input  logic [15:0]  lane_wmask,
  input  logic [127:0] lane_wdata,

  input  logic         kin_req,
  input  logic         kin_we,
  input  logic [7:0]   kin_addr,
  input  logic [15:0]  kin_wmask,
  input  logic [127:0] kin_wdata,
  output logic         kin_grant,

  output logic [127:0] p0_rdata,

  input  logic         fmt_rd,
  input  logic [7:0]   fmt_addr,
  output logic [127:0] fmt_rdata
);

  logic         port_en;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [15:0]  port_wmask;
  logic [127:0] port_wdata;

  // the lanes own port 0 whenever they drive it
  assign kin_grant = kin_req & ~lane_en;

  assign port_en    = lane_en | kin_req;
  assign port_we    = lane_en ? lane_we : kin_we;
  assign port_addr  = lane_en ? lane_addr : kin_addr;
  assign port_wmask = lane_en ? lane_wmask : kin_wmask;
  assign port_wdata = lane_en ? lane_wdata : kin_wdata;

  for (genvar i = 0; i < 4; i++) begin : g_slice
    vtp_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .p0_en     (port_en),
      .p0_we     (port_we),
      .p0_wmask  (port_wmask[4*i +: 4]),
      .p0_addr   (port_addr),
      .p0_wdata  (port_wdata[32*i +: 32]),
      .p0_rdata  (p0_rdata[32*i +: 32]),
      .p1_en     (fmt_rd),
      .p1_addr   (fmt_addr),
      .p1_rdata  (fmt_rdata[32*i +: 32])
    );
  end

endmodule
