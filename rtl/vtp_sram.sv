module vtp_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        csb0;
  logic        csb1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;
  logic        read1_q;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  // scan shift must never write a memory
  assign csb0 = ~p0_en | test_mode;
  assign csb1 = ~p1_en | test_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // read data arrives after the falling edge, so capture it beside the macro
  always_ff @(posedge clk) begin
    read0_q <= p0_en & ~p0_we & ~test_mode;
    read1_q <= p1_en & ~test_mode;
  end

  // read capture, each port on its own gate
  logic read0_clk;
  logic read1_clk;

  vtp_clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (read0_q),
    .test_enable (scan_en),
    .gated_clk   (read0_clk)
  );

  vtp_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read1_q),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read0_clk) begin
    dout0_q <= dout0;
  end

  always_ff @(posedge read1_clk) begin
    dout1_q <= dout1;
  end

  assign p0_rdata = dout0_q;
  assign p1_rdata = dout1_q;

endmodule
