module stuck_scenario #(
  parameter int LANES = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_mode,
  input logic                   end_valid,
  input logic                   end_malformed,
  input logic                   queue_full,
  input logic [LANES-1:0][33:0] tail
);

  // one reset, one event, and every lane offering the same pair
  logic [9:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 10'd1;
    end
  end

  always_comb begin
    assume (rst_n == (cycle != '0));
    assume (!test_mode);
    assume (end_valid == (cycle == 10'd5));
    assume (!end_malformed && !queue_full);
    for (int lane = 0; lane < LANES; lane++) begin
      assume (tail[lane] == {1'b0, 19'h40001, 14'd0});
    end
  end

endmodule

bind becard_vtp stuck_scenario #(.LANES(LANES)) u_scenario (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .end_valid     (end_valid),
  .end_malformed (end_malformed),
  .queue_full    (queue_full),
  .tail          (tail)
);
