module vtp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_q;

  // The flow maps this module onto sky130_fd_sc_hd__sdlclkp_4, which has
  // the same latch and gate. The latch is transparent while clk is low, so
  // the enable needs to settle before the rising edge only.
  always_latch begin
    if (!clk) begin
      open_q = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_q;

endmodule
