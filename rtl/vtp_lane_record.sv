module vtp_lane_record (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [2:0]    bus_kind,
  input  logic [4:0]    bus_rank,
  input  logic [127:56] bus_data,

  input  logic          parent_load,
  input  logic [54:0]   parent_low,
  input  logic [127:60] parent_high,

  input  logic [11:0]   pos_x,
  input  logic [11:0]   pos_y,
  input  logic [15:0]   pos_z,

  output logic [127:0]  record
);

  localparam logic [2:0] REGEN_FIRST  = 3'd3;
  localparam logic [2:0] REGEN_SECOND = 3'd4;
  localparam logic [2:0] GROW_REC     = 3'd5;

  function automatic logic [13:0] sat14(input logic [14:0] a);
    if (a[14] != a[13]) begin
      return {a[14], {13{~a[14]}}};
    end
    return a[13:0];
  endfunction

  // first operand
  // T of a pair (streamed first), or the parent vertex with its momentum scaled by four
  logic [15:0] first_px;
  logic [15:0] first_py;
  logic [15:0] first_pz;
  logic [15:0] first_e;
  logic [9:0]  first_score;
  logic [14:0] first_ranks;
  logic [1:0]  first_bodies;
  logic [39:0] first_pos;

  // the body count and position come only with a parent, so they have a gate of their own
  logic first_load;
  logic first_clk;
  logic parent_clk;

  assign first_load = bus_kind == REGEN_FIRST;

  vtp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load | parent_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  vtp_clock_gate u_parent_gate (
    .clk         (clk),
    .enable      (parent_load & ~first_load),
    .test_enable (scan_en),
    .gated_clk   (parent_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_load) begin
      first_px     <= bus_data[71:56];
      first_py     <= bus_data[87:72];
      first_pz     <= bus_data[103:88];
      first_e      <= bus_data[119:104];
      first_score  <= {2'b00, bus_data[127:120]};
      first_ranks  <= {10'd0, bus_rank};
    end else begin
      first_px     <= {parent_high[85:72], 2'b00};
      first_py     <= {parent_high[99:86], 2'b00};
      first_pz     <= {parent_high[113:100], 2'b00};
      first_e      <= {parent_high[127:114], 2'b00};
      first_score  <= parent_high[71:62];
      first_ranks  <= parent_low[54:40];
    end
  end

  always_ff @(posedge parent_clk) begin
    first_bodies <= parent_high[61:60];
    first_pos    <= parent_low[39:0];
  end

  // second operand
  logic [15:0] track_px;
  logic [15:0] track_py;
  logic [15:0] track_pz;
  logic [15:0] track_e;
  logic [7:0]  track_sig;
  logic [4:0]  track_rank;
  logic        pair_item;
  logic        grow_item;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_item <= 1'b0;
      grow_item <= 1'b0;
    end else begin
      pair_item <= bus_kind == REGEN_SECOND;
      grow_item <= bus_kind == GROW_REC;
    end
  end

  logic track_clk;

  vtp_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (bus_kind == REGEN_SECOND || bus_kind == GROW_REC),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    track_px   <= bus_data[71:56];
    track_py   <= bus_data[87:72];
    track_pz   <= bus_data[103:88];
    track_e    <= bus_data[119:104];
    track_sig  <= bus_data[127:120];
    track_rank <= bus_rank;
  end

  // sums, ranks and body count
  logic [16:0] sum_px;
  logic [16:0] sum_py;
  logic [16:0] sum_pz;
  logic [16:0] sum_e;
  logic [10:0] sum_score;
  logic [13:0] pzv;
  logic [13:0] ev;
  logic [9:0]  score;
  logic [19:0] ranks;
  logic [1:0]  bodies;

  assign sum_px    = {first_px[15], first_px} + {track_px[15], track_px};
  assign sum_py    = {first_py[15], first_py} + {track_py[15], track_py};
  assign sum_pz    = {1'b0, first_pz} + {1'b0, track_pz};
  assign sum_e     = {1'b0, first_e} + {1'b0, track_e};
  assign sum_score = {1'b0, first_score} + {3'b000, track_sig};
  assign pzv       = sum_pz[16] ? 14'h3fff : sum_pz[15:2];
  assign ev        = sum_e[16] ? 14'h3fff : sum_e[15:2];
  assign score     = sum_score[10] ? 10'h3ff : sum_score[9:0];

  always_comb begin
    if (pair_item) begin
      ranks  = {10'd0, first_ranks[4:0], track_rank};
      bodies = 2'd0;
    end else if (first_bodies == 2'd0) begin
      ranks  = {5'd0, track_rank, first_ranks[9:0]};
      bodies = 2'd1;
    end else begin
      ranks  = {track_rank, first_ranks};
      bodies = 2'd2;
    end
  end

  // z leaves the lane two stages ahead of the extrapolated position
  logic [15:0] pos_z_q [2];

  always_ff @(posedge clk) begin
    pos_z_q[0] <= pos_z;
    pos_z_q[1] <= pos_z_q[0];
  end

  // record
  // a pair writes bytes 15:5 after its tracks and bytes 4:0 after the lane's extrapolation
  logic record_clk;

  vtp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (pair_item | grow_item),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record[127:40] <= {ev, pzv, sat14(sum_py[16:2]), sat14(sum_px[16:2]), score, bodies, ranks};
  end

  always_ff @(posedge clk) begin
    if (grow_item) begin
      record[39:0] <= first_pos;
    end else begin
      record[39:0] <= {pos_z_q[1], pos_y, pos_x};
    end
  end

endmodule
