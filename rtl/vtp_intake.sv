module vtp_intake (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          trk_valid,
  input  logic          trk_sof,
  input  logic          trk_eof,
  input  logic [7:0]    trk_tag,
  input  logic [95:0]   trk_data,

  input  logic          active_set,
  input  logic [175:0]  cuts0,
  input  logic [175:0]  cuts1,
  input  logic          acc_valid,

  output logic          ts_wr_en,
  output logic [7:0]    ts_wr_addr,
  output logic [127:0]  ts_wr_data,

  output logic          end_valid,
  output logic [7:0]    end_tag,
  output logic [5:0]    end_words,
  output logic          end_malformed,
  output logic          end_truncated,
  output logic          end_set,
  output logic [10:0]   end_age,

  output logic          sof_valid,
  output logic          sof_set,

  output logic          table_valid,
  output logic [159:0]  rank_slot,
  output logic [5:0]    kept
);

  localparam int MAX_WORDS = 48;
  localparam int LIST_SIZE = 32;

  // Stage s of the word sampled at edge n loads at edge n + s. The quotient
  // is ready 17 edges after the divider takes |qop| at stage 1, and the
  // table loads at stage 39 to be seen at E + 40.
  localparam int TAG = 4;
  localparam int MOMENTUM = 18;
  localparam int SLOPE = MOMENTUM - 2;
  localparam int LIST = MOMENTUM + 3;
  localparam int RADIUS = LIST - 5;
  localparam int TABLE = 39;
  localparam int ORDER = TABLE - 1;

  // input registers
  logic        trk_valid_q;
  logic        trk_sof_q;
  logic        trk_eof_q;
  logic [7:0]  trk_tag_q;
  logic [95:0] trk_data_q;
  logic        active_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid_q <= 1'b0;
    end else begin
      trk_valid_q <= trk_valid;
    end
  end

  always_ff @(posedge clk) begin
    trk_sof_q <= trk_sof;
    trk_eof_q <= trk_eof;
  end

  logic input_clk;

  vtp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (trk_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    trk_tag_q <= trk_tag;
    trk_data_q <= trk_data;
    active_set_q <= active_set;
  end

  // track word fields
  logic signed [15:0] word_x;
  logic signed [15:0] word_y;
  logic signed [11:0] word_tx;
  logic signed [11:0] word_ty;
  logic signed [15:0] word_qop;
  logic [7:0]         word_w;
  logic [7:0]         word_quality;
  logic [7:0]         word_chi2;

  assign word_x = trk_data_q[15:0];
  assign word_y = trk_data_q[31:16];
  assign word_tx = trk_data_q[43:32];
  assign word_ty = trk_data_q[55:44];
  assign word_qop = trk_data_q[71:56];
  assign word_w = trk_data_q[79:72];
  assign word_quality = trk_data_q[87:80];
  assign word_chi2 = trk_data_q[95:88];

  // event framing
  logic       event_open_q;
  logic [5:0] words_q;
  logic [7:0] event_tag_q;
  logic       event_set_q;

  logic       opens;
  logic       taken;
  logic       malformed;
  logic       closes;
  logic [5:0] base_words;
  logic       processed;
  logic       word_set;

  assign opens = trk_valid_q & trk_sof_q;
  assign taken = trk_valid_q & (trk_sof_q | event_open_q);
  assign malformed = opens & event_open_q;
  assign closes = taken & trk_eof_q;
  assign base_words = trk_sof_q ? 6'd0 : words_q;
  assign processed = taken & (base_words < 6'(MAX_WORDS));
  assign word_set = trk_sof_q ? active_set_q : event_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open_q <= 1'b0;
      words_q <= '0;
    end else if (taken) begin
      event_open_q <= ~trk_eof_q;
      words_q <= (base_words == 6'd63) ? base_words : base_words + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      event_tag_q <= trk_tag_q;
      event_set_q <= active_set_q;
    end
  end

  // quality and chi-square cuts of the word's own set
  logic [7:0] qual_mask;
  logic [7:0] chi2_max;
  logic       quality_ok;

  assign qual_mask = word_set ? cuts1[23:16] : cuts0[23:16];
  assign chi2_max = word_set ? cuts1[31:24] : cuts0[31:24];
  assign quality_ok = ((word_quality & qual_mask) == qual_mask) && (word_chi2 <= chi2_max);

  // pipeline control
  logic [LIST-1:1] word_q;
  logic [LIST-1:1] first_q;
  logic [LIST-1:1] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      word_q <= {word_q[LIST-2:1], processed};
      first_q <= {first_q[LIST-2:1], opens};
      last_q <= {last_q[LIST-2:1], closes};
    end
  end

  // stage s loads only when a word enters it
  logic [LIST-1:1] stage_load;
  logic            stage_clk [1:LIST-1];

  assign stage_load = {word_q[LIST-2:1], processed};

  for (genvar s = 1; s < LIST; s++) begin : g_stage
    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // end report
  logic [10:0] idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= '0;
    end else if (taken) begin
      idle_q <= '0;
    end else if (idle_q != 11'h7ff) begin
      idle_q <= idle_q + 11'd1;
    end
  end

  // A word with trk_sof and trk_eof that ends an open event ends two events
  // at one edge, and both ends cannot be reported three edges later. A
  // malformed end is therefore reported as learnt at the edge before the new
  // trk_sof, with its age counted to that edge, so that the report edge less
  // three less end_age is still the edge of its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= last_q[1] | malformed;
    end
  end

  logic end_clk;

  vtp_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (last_q[1] | malformed),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_tag <= event_tag_q;
    end_words <= words_q;
    end_malformed <= malformed;
    end_truncated <= words_q > 6'(MAX_WORDS);
    end_set <= event_set_q;
    end_age <= malformed ? idle_q : 11'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_valid <= 1'b0;
    end else begin
      sof_valid <= opens;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      sof_set <= active_set_q;
    end
  end

  // momentum from 4194304 / |qop|
  logic [15:0] magnitude;
  logic [15:0] quotient;

  assign magnitude = word_qop[15] ? 16'(-word_qop) : 16'(word_qop);

  vtp_divider #(
    .NUM_W (23),
    .DEN_W (16),
    .QUO_W (16)
  ) u_divider (
    .clk (clk),
    .num (23'd4194304),
    .den (magnitude),
    .quo (quotient)
  );

  // Fields carried to the record. Each stage keeps its registers in its own
  // generate block, because a register array written on several gated
  // clocks is not mapped to flops by synthesis.
  logic signed [15:0] x_q [1:LIST-1];
  logic signed [15:0] y_q [1:LIST-1];
  logic signed [11:0] tx_q [1:LIST-1];
  logic signed [11:0] ty_q [1:LIST-1];
  logic [7:0]         w_q [1:RADIUS+1];
  logic               quality_ok_q [1:RADIUS+3];
  logic               set_q [1:RADIUS+3];
  logic [15:0]        magnitude_q;

  always_ff @(posedge stage_clk[1]) begin
    magnitude_q <= magnitude;
  end

  for (genvar s = 1; s < LIST; s++) begin : g_position
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [11:0] tx;
    logic signed [11:0] ty;

    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        x <= word_x;
        y <= word_y;
        tx <= word_tx;
        ty <= word_ty;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        x <= x_q[s-1];
        y <= y_q[s-1];
        tx <= tx_q[s-1];
        ty <= ty_q[s-1];
      end
    end

    assign x_q[s] = x;
    assign y_q[s] = y;
    assign tx_q[s] = tx;
    assign ty_q[s] = ty;
  end

  for (genvar s = 1; s <= RADIUS + 1; s++) begin : g_weight
    logic [7:0] w;

    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        w <= word_w;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        w <= w_q[s-1];
      end
    end

    assign w_q[s] = w;
  end

  for (genvar s = 1; s <= RADIUS + 3; s++) begin : g_quality
    logic ok;
    logic in_set;

    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        ok <= quality_ok;
        in_set <= word_set;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        ok <= quality_ok_q[s-1];
        in_set <= set_q[s-1];
      end
    end

    assign quality_ok_q[s] = ok;
    assign set_q[s] = in_set;
  end

  // pion energy step (609 * aq) >> 22, at most 4
  logic [25:0] step_product;
  logic [2:0]  step_q [2:MOMENTUM];

  assign step_product = magnitude_q * 10'd609;

  for (genvar s = 2; s <= MOMENTUM; s++) begin : g_step
    logic [2:0] step;

    if (s == 2) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        step <= step_product[24:22];
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        step <= step_q[s-1];
      end
    end

    assign step_q[s] = step;
  end

  // Squares are taken from the two halves of each value, v = h * 2^k + l,
  // as v^2 = {h^2, l^2} + h * l * 2^(k+1), so a square costs three half-width
  // products and the four terms of a sum of squares meet in one adder.
  logic signed [5:0]  tx_high;
  logic signed [5:0]  ty_high;
  logic signed [6:0]  tx_low;
  logic signed [6:0]  ty_low;
  logic signed [11:0] tx_high_square;
  logic signed [11:0] ty_high_square;
  logic signed [13:0] tx_low_square;
  logic signed [13:0] ty_low_square;
  logic signed [12:0] tx_cross;
  logic signed [12:0] ty_cross;
  logic [10:0]        tx_high_square_q;
  logic [10:0]        ty_high_square_q;
  logic [11:0]        tx_low_square_q;
  logic [11:0]        ty_low_square_q;
  logic signed [11:0] tx_cross_q;
  logic signed [11:0] ty_cross_q;
  logic signed [24:0] tx_cross_term;
  logic signed [24:0] ty_cross_term;
  logic signed [24:0] slope_sum;
  logic [15:0]        slope_q;

  // slope squares t2 = tx^2 + ty^2
  assign tx_high = tx_q[SLOPE-1][11:6];
  assign ty_high = ty_q[SLOPE-1][11:6];
  assign tx_low = $signed({1'b0, tx_q[SLOPE-1][5:0]});
  assign ty_low = $signed({1'b0, ty_q[SLOPE-1][5:0]});
  assign tx_high_square = tx_high * tx_high;
  assign ty_high_square = ty_high * ty_high;
  assign tx_low_square = tx_low * tx_low;
  assign ty_low_square = ty_low * ty_low;
  assign tx_cross = tx_high * tx_low;
  assign ty_cross = ty_high * ty_low;
  assign tx_cross_term = 25'(tx_cross_q) <<< 7;
  assign ty_cross_term = 25'(ty_cross_q) <<< 7;
  assign slope_sum = $signed({2'b0, tx_high_square_q, tx_low_square_q})
                   + $signed({2'b0, ty_high_square_q, ty_low_square_q})
                   + tx_cross_term + ty_cross_term;

  always_ff @(posedge stage_clk[SLOPE]) begin
    tx_high_square_q <= tx_high_square[10:0];
    ty_high_square_q <= ty_high_square[10:0];
    tx_low_square_q <= tx_low_square[11:0];
    ty_low_square_q <= ty_low_square[11:0];
    tx_cross_q <= tx_cross[11:0];
    ty_cross_q <= ty_cross[11:0];
  end

  always_ff @(posedge stage_clk[SLOPE+1]) begin
    slope_q <= slope_sum[23:8];
  end

  // pz, px, py and e
  logic [15:0]        momentum_q;
  logic [23:0]        drop_high_q;
  logic [15:0]        drop_low_q;
  logic [23:0]        drop_high;
  logic [23:0]        drop_low;
  logic [24:0]        pz_sum;
  logic [15:0]        energy_q [MOMENTUM+1:LIST-1];
  logic [15:0]        pz_q [MOMENTUM+1:LIST-1];
  logic signed [20:0] px_high;
  logic signed [20:0] px_low;
  logic signed [20:0] py_high;
  logic signed [20:0] py_low;
  logic signed [20:0] px_high_q;
  logic signed [20:0] px_low_q;
  logic signed [20:0] py_high_q;
  logic signed [20:0] py_low_q;
  logic signed [27:0] px_product;
  logic signed [27:0] py_product;

  // pz = p - (p * (t2 >> 8)) >> 17, taken as (512 p + 511 - (p * (t2 >> 8)) >> 8) >> 9
  assign drop_high = quotient * slope_q[15:8];
  assign drop_low = quotient * slope_q[7:0];
  assign pz_sum = {momentum_q, 9'h1ff} - 25'(drop_high_q) - 25'(drop_low_q);
  assign px_high = $signed({1'b0, pz_q[LIST-2][15:8]}) * tx_q[LIST-2];
  assign px_low = $signed({1'b0, pz_q[LIST-2][7:0]}) * tx_q[LIST-2];
  assign py_high = $signed({1'b0, pz_q[LIST-2][15:8]}) * ty_q[LIST-2];
  assign py_low = $signed({1'b0, pz_q[LIST-2][7:0]}) * ty_q[LIST-2];
  assign px_product = (28'(px_high_q) <<< 8) + 28'(px_low_q);
  assign py_product = (28'(py_high_q) <<< 8) + 28'(py_low_q);

  always_ff @(posedge stage_clk[MOMENTUM]) begin
    momentum_q <= quotient;
    drop_high_q <= drop_high;
    drop_low_q <= drop_low[23:8];
  end

  for (genvar s = MOMENTUM + 1; s < LIST; s++) begin : g_momentum
    logic [15:0] energy;
    logic [15:0] pz;

    if (s == MOMENTUM + 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        pz <= pz_sum[24:9];
        // e needs no clamp, because the step is zero below aq = 6888 and p is at most 608 above it
        energy <= momentum_q + 16'(step_q[MOMENTUM]);
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        energy <= energy_q[s-1];
        pz <= pz_q[s-1];
      end
    end

    assign energy_q[s] = energy;
    assign pz_q[s] = pz;
  end

  always_ff @(posedge stage_clk[LIST-1]) begin
    px_high_q <= px_high;
    px_low_q <= px_low;
    py_high_q <= py_high;
    py_low_q <= py_low;
  end

  // significance squared
  logic signed [7:0]  x_high;
  logic signed [7:0]  y_high;
  logic signed [8:0]  x_low;
  logic signed [8:0]  y_low;
  logic signed [15:0] x_high_square;
  logic signed [15:0] y_high_square;
  logic signed [17:0] x_low_square;
  logic signed [17:0] y_low_square;
  logic signed [16:0] x_cross;
  logic signed [16:0] y_cross;
  logic [14:0]        x_high_square_q;
  logic [14:0]        y_high_square_q;
  logic [15:0]        x_low_square_q;
  logic [15:0]        y_low_square_q;
  logic signed [16:0] x_cross_q;
  logic signed [16:0] y_cross_q;
  logic signed [32:0] x_cross_term;
  logic signed [32:0] y_cross_term;
  logic signed [32:0] radius_sum;
  logic [31:0]        radius_q;
  logic [23:0]        weighted_high_q;
  logic [7:0]         weighted_low_q;
  logic [23:0]        weighted_low;
  logic [23:0]        weighted_q;
  logic [15:0]        sig_min;
  logic [15:0]        s2;
  logic [15:0]        s2_q;
  logic [7:0]         sig_q;
  logic               detached_q;

  assign x_high = x_q[RADIUS-1][15:8];
  assign y_high = y_q[RADIUS-1][15:8];
  assign x_low = $signed({1'b0, x_q[RADIUS-1][7:0]});
  assign y_low = $signed({1'b0, y_q[RADIUS-1][7:0]});
  assign x_high_square = x_high * x_high;
  assign y_high_square = y_high * y_high;
  assign x_low_square = x_low * x_low;
  assign y_low_square = y_low * y_low;
  assign x_cross = x_high * x_low;
  assign y_cross = y_high * y_low;
  assign x_cross_term = 33'(x_cross_q) <<< 9;
  assign y_cross_term = 33'(y_cross_q) <<< 9;
  assign radius_sum = $signed({2'b0, x_high_square_q, x_low_square_q})
                    + $signed({2'b0, y_high_square_q, y_low_square_q})
                    + x_cross_term + y_cross_term;
  assign weighted_low = radius_q[15:0] * w_q[RADIUS+1];
  assign sig_min = set_q[RADIUS+3] ? cuts1[15:0] : cuts0[15:0];
  assign s2 = (weighted_q[23:16] != 8'd0) ? 16'hffff : weighted_q[15:0];

  always_ff @(posedge stage_clk[RADIUS]) begin
    x_high_square_q <= x_high_square[14:0];
    y_high_square_q <= y_high_square[14:0];
    x_low_square_q <= x_low_square[15:0];
    y_low_square_q <= y_low_square[15:0];
    x_cross_q <= x_cross;
    y_cross_q <= y_cross;
  end

  always_ff @(posedge stage_clk[RADIUS+1]) begin
    radius_q <= radius_sum[31:0];
  end

  always_ff @(posedge stage_clk[RADIUS+2]) begin
    weighted_high_q <= radius_q[31:16] * w_q[RADIUS+1];
    weighted_low_q <= weighted_low[23:16];
  end

  always_ff @(posedge stage_clk[RADIUS+3]) begin
    weighted_q <= weighted_high_q + 24'(weighted_low_q);
  end

  always_ff @(posedge stage_clk[RADIUS+4]) begin
    s2_q <= s2;
    sig_q <= (s2[15:12] != 4'd0) ? 8'hff : s2[11:4];
    detached_q <= quality_ok_q[RADIUS+3] && (s2 >= sig_min);
  end

  // Each word is tagged with the acceptance parity at stage TAG, the edge
  // at which acc_valid comes for an event that ends on that word. An event's
  // own words thus carry the parity from before its acceptance, and every
  // later word the parity after it.
  logic       parity_q;
  logic [2:0] next_region_q;
  logic       tag_q [TAG:LIST-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      next_region_q <= '0;
    end else if (acc_valid) begin
      parity_q <= ~parity_q;
      next_region_q <= next_region_q + 3'd1;
    end
  end

  for (genvar s = TAG; s < LIST; s++) begin : g_tag
    logic tag;

    if (s == TAG) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        tag <= parity_q;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        tag <= tag_q[s-1];
      end
    end

    assign tag_q[s] = tag;
  end

  // A second acceptance while a word tagged before the first still waits
  // for its write would send that word to the wrong region.
  logic stale_tag;

  always_comb begin
    stale_tag = 1'b0;
    for (int s = TAG; s < LIST; s++) begin
      stale_tag = stale_tag | (word_q[s] & (tag_q[s] != parity_q));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !acc_valid || $past(end_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(acc_valid && stale_tag));

  // top-32 list by s2
  logic [15:0]          list_s2_q [LIST_SIZE];
  logic [4:0]           list_slot_q [LIST_SIZE];
  logic [5:0]           list_count_q;
  logic [LIST_SIZE-1:0] entry_at_least_q;
  logic                 previous_at_least_q;
  logic [LIST_SIZE-1:0] previous_above_q;
  logic [LIST_SIZE-1:0] at_least;
  logic [5:0]           list_base;
  logic [LIST_SIZE-1:0] above;
  logic [LIST_SIZE-1:0] at_position;
  logic [4:0]           new_slot;
  logic                 candidate;
  logic                 insert;

  // The compares are made a stage early, against the list before the
  // previous word's insertion and against that word itself, and are then
  // moved to where that insertion put each entry.
  always_ff @(posedge stage_clk[LIST-1]) begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      entry_at_least_q[i] <= list_s2_q[i] >= s2;
    end
    previous_at_least_q <= s2_q >= s2;
  end

  always_ff @(posedge clk) begin
    previous_above_q <= candidate ? above : '1;
  end

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      if (previous_above_q[i]) begin
        at_least[i] = entry_at_least_q[i];
      end else if (i == 0 || previous_above_q[i-1]) begin
        at_least[i] = previous_at_least_q;
      end else begin
        at_least[i] = entry_at_least_q[i-1];
      end
    end
  end

  always_comb begin
    list_base = first_q[LIST-1] ? 6'd0 : list_count_q;
    for (int i = 0; i < LIST_SIZE; i++) begin
      above[i] = (6'(i) < list_base) && at_least[i];
    end
    at_position[0] = ~above[0];
    for (int i = 1; i < LIST_SIZE; i++) begin
      at_position[i] = ~above[i] & above[i-1];
    end
    new_slot = list_base[5] ? list_slot_q[LIST_SIZE-1] : list_base[4:0];
    candidate = word_q[LIST-1] & detached_q;
    insert = candidate & ~above[LIST_SIZE-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count_q <= '0;
    end else if (word_q[LIST-1]) begin
      list_count_q <= (insert && !list_base[5]) ? list_base + 6'd1 : list_base;
    end
  end

  // A candidate that does not make the list sees every entry above it, so
  // each entry can load on its own compare and never waits for insert.
  for (genvar i = 0; i < LIST_SIZE; i++) begin : g_list
    logic        load;
    logic        entry_clk;
    logic [15:0] s2;
    logic [4:0]  slot;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == 0) begin : g_head
      assign load = candidate & at_position[0];

      always_ff @(posedge entry_clk) begin
        s2 <= s2_q;
        slot <= new_slot;
      end
    end else begin : g_rest
      assign load = candidate & (at_position[i] | ~above[i]);

      always_ff @(posedge entry_clk) begin
        if (at_position[i]) begin
          s2 <= s2_q;
          slot <= new_slot;
        end else begin
          s2 <= list_s2_q[i-1];
          slot <= list_slot_q[i-1];
        end
      end
    end

    assign list_s2_q[i] = s2;
    assign list_slot_q[i] = slot;
  end

  // record write
  logic [2:0] region;

  assign region = (tag_q[LIST-1] == parity_q) ? next_region_q : next_region_q - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_wr_en <= 1'b0;
    end else begin
      ts_wr_en <= insert;
    end
  end

  logic candidate_clk;

  vtp_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    ts_wr_addr <= {region, new_slot};
  end

  // the write data is placed under its track-store macro, so each slice has a gate of its own
  logic [127:0] record_word;

  assign record_word = {sig_q, energy_q[LIST-1], pz_q[LIST-1], py_product[27:12], px_product[27:12],
                        ty_q[LIST-1], tx_q[LIST-1], y_q[LIST-1], x_q[LIST-1]};

  for (genvar i = 0; i < 4; i++) begin : g_write
    logic slice_clk;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      ts_wr_data[32*i +: 32] <= record_word[32*i +: 32];
    end
  end

  // The list holds an event's ranks only until the next event's first word,
  // so its insertions are replayed on a slot-only copy that reaches each
  // event's end at the edge before the table is due.
  logic [ORDER-1:LIST]  op_insert_q;
  logic [ORDER-1:LIST]  op_first_q;
  logic [ORDER-1:LIST]  op_last_q;
  logic [LIST_SIZE-1:0] op_at_q;
  logic [4:0]           op_position;
  logic [4:0]           op_position_q [LIST+1:ORDER-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_insert_q <= '0;
      op_first_q <= '0;
      op_last_q <= '0;
    end else begin
      op_insert_q <= {op_insert_q[ORDER-2:LIST], insert};
      op_first_q <= {op_first_q[ORDER-2:LIST], first_q[LIST-1]};
      op_last_q <= {op_last_q[ORDER-2:LIST], last_q[LIST-1]};
    end
  end

  // the one-hot position is encoded a stage later, off the list's own path
  always_comb begin
    op_position = '0;
    for (int i = 0; i < LIST_SIZE; i++) begin
      op_position = op_position | (op_at_q[i] ? 5'(i) : 5'd0);
    end
  end

  always_ff @(posedge candidate_clk) begin
    op_at_q <= at_position;
  end

  always_ff @(posedge clk) begin
    if (op_insert_q[LIST]) begin
      op_position_q[LIST+1] <= op_position;
    end
    for (int s = LIST + 2; s < ORDER; s++) begin
      if (op_insert_q[s-1]) begin
        op_position_q[s] <= op_position_q[s-1];
      end
    end
  end

  // rank order copy
  logic [4:0] order_slot_q [LIST_SIZE];
  logic [5:0] order_count_q;
  logic       order_last_q;
  logic [5:0] order_base;
  logic [4:0] order_new_slot;
  logic [4:0] order_position;

  assign order_base = op_first_q[ORDER-1] ? 6'd0 : order_count_q;
  assign order_new_slot = order_base[5] ? order_slot_q[LIST_SIZE-1] : order_base[4:0];
  assign order_position = op_position_q[ORDER-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count_q <= '0;
      order_last_q <= 1'b0;
    end else begin
      order_count_q <= (op_insert_q[ORDER-1] && !order_base[5]) ? order_base + 6'd1 : order_base;
      order_last_q <= op_last_q[ORDER-1];
    end
  end

  always_ff @(posedge clk) begin
    if (op_insert_q[ORDER-1]) begin
      if (order_position == 5'd0) begin
        order_slot_q[0] <= order_new_slot;
      end
      for (int i = 1; i < LIST_SIZE; i++) begin
        if (5'(i) == order_position) begin
          order_slot_q[i] <= order_new_slot;
        end else if (5'(i) > order_position) begin
          order_slot_q[i] <= order_slot_q[i-1];
        end
      end
    end
  end

  // rank table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      kept <= '0;
    end else begin
      table_valid <= order_last_q;
      if (order_last_q) begin
        kept <= order_count_q;
      end
    end
  end

  logic table_clk;

  vtp_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (order_last_q),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      rank_slot[5*r +: 5] <= order_slot_q[r];
    end
  end

endmodule
