module busy_scenario (
  input logic        clk,
  input logic        rst_n,
  input logic        kin_start,
  input logic [4:0]  kin_pairs,
  input logic [3:0]  kin_triplets,
  input logic [3:0]  kin_quads,
  input logic [2:0]  kin_region,
  input logic        kin_grant,
  input logic        evt_valid,
  input logic        evt_accepted,
  input logic        evt_lost,
  input logic [2:0]  evt_region,
  input logic [10:0] evt_age
);

  // one reset, then one accepted event of region 0 with no kept candidate,
  // whose decision is due 129 edges after it is reported
  logic [7:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 8'd1;
    end
  end

  // one solver step per clk phase (the script moves clk_past onto the solver step)
  logic step_clk;
  logic clk_past;

  always_ff @(posedge step_clk) begin
    clk_past <= clk;
  end

  always_comb begin
    assume (clk != clk_past);
    assume (rst_n == (cycle != '0));
    assume (kin_start == (cycle == 8'd2));
    assume (kin_pairs == '0 && kin_triplets == '0 && kin_quads == '0 && kin_region == '0);
    assume (!kin_grant);
    assume (evt_valid == (cycle == 8'd3));
    assume (evt_accepted && !evt_lost && evt_region == '0 && evt_age == 11'd1400);
  end

endmodule

bind busy_pair busy_scenario u_scenario (
  .clk          (clk),
  .rst_n        (rst_n),
  .kin_start    (kin_start),
  .kin_pairs    (kin_pairs),
  .kin_triplets (kin_triplets),
  .kin_quads    (kin_quads),
  .kin_region   (kin_region),
  .kin_grant    (kin_grant),
  .evt_valid    (evt_valid),
  .evt_accepted (evt_accepted),
  .evt_lost     (evt_lost),
  .evt_region   (evt_region),
  .evt_age      (evt_age)
);
