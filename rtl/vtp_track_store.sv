module vtp_track_store (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  // one 32-bit slice of the record per macro
  for (genvar i = 0; i < 4; i++) begin : g_slice
    vtp_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .p0_en     (wr_en),
      .p0_we     (1'b1),
      .p0_wmask  (4'hf),
      .p0_addr   (wr_addr),
      .p0_wdata  (wr_data[32*i +: 32]),
      .p0_rdata  (),
      .p1_en     (rd_en),
      .p1_addr   (rd_addr),
      .p1_rdata  (rd_data[32*i +: 32])
    );
  end

endmodule
