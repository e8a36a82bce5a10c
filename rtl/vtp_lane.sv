module vtp_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  bus_kind,
  input  logic [4:0]  bus_rank,
  input  logic        bus_track_ok,
  input  logic        bus_pass_start,
  input  logic        bus_parity,
  input  logic [2:0]  bus_lane,
  input  logic [55:0] bus_track,
  input  logic [7:0]  bus_sig,

  input  logic [55:0] late_track,
  input  logic [2:0]  late_kind,
  input  logic [2:0]  late_lane,
  input  logic        late_parity,
  input  logic [7:0]  tap_sig,
  input  logic [4:0]  tap_rank,
  input  logic        tap_parity,

  input  logic [1:0]  phase,
  input  logic [15:0] d2_max,
  input  logic [15:0] z_min,
  input  logic [15:0] z_max,

  input  logic        load_next,
  input  logic [2:0]  load_lane,
  input  logic [3:0]  load_slot,
  input  logic        load_valid,
  input  logic [39:0] cand_pos,
  input  logic [14:0] cand_ranks,
  input  logic [9:0]  cand_score,

  input  logic        list_flush,
  input  logic        drain,
  input  logic [1:0]  drain_pair,
  output logic [33:0] tail,

  output logic [11:0] pos_x,
  output logic [11:0] pos_y,
  output logic [15:0] pos_z
);

  localparam logic [2:0] PAIR_TEST    = 3'd1;
  localparam logic [2:0] GROW_TEST    = 3'd2;
  localparam logic [2:0] REGEN_FIRST  = 3'd3;
  localparam logic [2:0] REGEN_SECOND = 3'd4;
  localparam int RECIP_STAGES = 4;
  localparam int LIST = 16;
  localparam int GROW_LIST = 8;

  function automatic logic [13:0] sat14(input logic [16:0] a);
    if (!a[16] && a[15:13] != 3'b000) begin
      return 14'h1fff;
    end
    if (a[16] && a[15:13] != 3'b111) begin
      return 14'h2000;
    end
    return a[13:0];
  endfunction

  function automatic logic [11:0] sat12(input logic [17:0] a);
    if (!a[17] && a[16:11] != 6'b000000) begin
      return 12'h7ff;
    end
    if (a[17] && a[16:11] != 6'b111111) begin
      return 12'h800;
    end
    return a[11:0];
  endfunction

  // square of the signed low width bits of value, summed from single-bit rows: the square of the bits below
  // the sign, and under the sign their complement shifted by width plus one at width; exact below 2^(2 width - 2)
  function automatic logic [23:0] square(input logic [12:0] value, input int width);
    logic [23:0] sum;
    logic        sign;
    sum  = '0;
    sign = value[width-1];
    for (int i = 0; i < width - 1; i++) begin
      sum = sum + (value[i] ? 24'(1) << (2 * i) : 24'd0);
      for (int j = i + 1; j < width - 1; j++) begin
        sum = sum + (value[i] && value[j] ? 24'(1) << (i + j + 1) : 24'd0);
      end
      sum = sum + (sign && !value[i] ? 24'(1) << (i + width) : 24'd0);
    end
    return sum + (sign ? 24'(1) << width : 24'd0);
  endfunction

  // item decode
  logic mine;
  logic pair_load;
  logic grow_swap;
  logic pair_clear;
  logic next_load;

  assign mine       = bus_lane == 3'(INDEX);
  assign pair_load  = (bus_kind == PAIR_TEST || bus_kind == REGEN_FIRST) && mine;
  assign grow_swap  = bus_kind == GROW_TEST && bus_pass_start;
  assign pair_clear = bus_kind == PAIR_TEST && bus_pass_start;
  assign next_load  = load_next && load_lane == 3'(INDEX);

  // next anchor
  logic [11:0] next_x;
  logic [11:0] next_y;
  logic [15:0] next_z;
  logic [14:0] next_ranks;
  logic [9:0]  next_score;
  logic [3:0]  next_slot;
  logic        next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= load_valid;
    end
  end

  logic next_clk;

  vtp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_x     <= cand_pos[11:0];
    next_y     <= cand_pos[23:12];
    next_z     <= cand_pos[39:24];
    next_ranks <= cand_ranks;
    next_score <= cand_score;
    next_slot  <= load_slot;
  end

  // anchor
  logic [15:0] anchor_x;
  logic [15:0] anchor_y;
  logic [11:0] anchor_tx;
  logic [11:0] anchor_ty;
  logic [15:0] anchor_z;
  logic [4:0]  anchor_top;
  logic        anchor_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
    end else if (pair_load) begin
      anchor_valid <= 1'b1;
    end else if (grow_swap) begin
      anchor_valid <= next_valid;
    end else if (pair_clear) begin
      anchor_valid <= 1'b0;
    end
  end

  // anchor_z changes only with a growth anchor, so it has a gate of its own
  logic anchor_clk;
  logic anchor_z_clk;

  vtp_clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (pair_load | grow_swap),
    .test_enable (scan_en),
    .gated_clk   (anchor_clk)
  );

  vtp_clock_gate u_anchor_z_gate (
    .clk         (clk),
    .enable      (grow_swap & ~pair_load),
    .test_enable (scan_en),
    .gated_clk   (anchor_z_clk)
  );

  always_ff @(posedge anchor_clk) begin
    if (pair_load) begin
      anchor_x   <= bus_track[15:0];
      anchor_y   <= bus_track[31:16];
      anchor_tx  <= bus_track[43:32];
      anchor_ty  <= bus_track[55:44];
      anchor_top <= bus_rank;
    end else begin
      anchor_x   <= {{4{next_x[11]}}, next_x};
      anchor_y   <= {{4{next_y[11]}}, next_y};
      anchor_tx  <= '0;
      anchor_ty  <= '0;
      anchor_top <= phase[1] ? next_ranks[14:10] : next_ranks[9:5];
    end
  end

  always_ff @(posedge anchor_z_clk) begin
    anchor_z <= next_z;
  end

  // anchors by pass parity
  logic [55:0] hist_track [2];
  logic [9:0]  hist_score [2];
  logic [14:0] hist_ranks [2];
  logic [3:0]  hist_slot  [2];

  // one gate for each parity's track and one for its score, ranks and slot,
  // with the registers in the generate block of their parity
  for (genvar p = 0; p < 2; p++) begin : g_hist
    logic        track_clk;
    logic        key_clk;
    logic [55:0] track;
    logic [9:0]  score;
    logic [14:0] ranks;
    logic [3:0]  slot;

    vtp_clock_gate u_track_gate (
      .clk         (clk),
      .enable      (pair_load && bus_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    vtp_clock_gate u_key_gate (
      .clk         (clk),
      .enable      ((pair_load || grow_swap) && bus_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge track_clk) begin
      track <= bus_track;
    end

    always_ff @(posedge key_clk) begin
      score <= pair_load ? {2'b00, bus_sig} : next_score;
      ranks <= pair_load ? {10'd0, bus_rank} : next_ranks;
      slot  <= pair_load ? 4'd0 : next_slot;
    end

    assign hist_track[p] = track;
    assign hist_score[p] = score;
    assign hist_ranks[p] = ranks;
    assign hist_slot[p]  = slot;
  end

  // L0: lane input
  logic [55:0] l0_track;
  logic [4:0]  l0_rank;
  logic        l0_test;
  logic        l0_grow;
  logic        l0_regen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l0_test  <= 1'b0;
      l0_grow  <= 1'b0;
      l0_regen <= 1'b0;
    end else begin
      l0_test  <= (bus_kind == PAIR_TEST || bus_kind == GROW_TEST) && bus_track_ok;
      l0_grow  <= bus_kind == GROW_TEST;
      l0_regen <= bus_kind == REGEN_SECOND && mine;
    end
  end

  logic l0_clk;

  vtp_clock_gate u_l0_gate (
    .clk         (clk),
    .enable      (bus_kind != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_track <= bus_track;
    l0_rank  <= bus_rank;
  end

  // L1: differences
  // a regenerated pair holds T as its anchor and A at L0, so the operands swap to keep dx = T.x - A.x
  logic [55:0] minuend;
  logic [55:0] subtrahend;
  logic [16:0] diff_x;
  logic [16:0] diff_y;
  logic [13:0] l1_dx;
  logic [13:0] l1_dy;
  logic [12:0] l1_dtx;
  logic [12:0] l1_dty;
  logic [15:0] l1_z;
  logic        l1_test;
  logic        l1_grow;

  assign minuend    = l0_regen ? {anchor_ty, anchor_tx, anchor_y, anchor_x} : l0_track;
  assign subtrahend = l0_regen ? l0_track : {anchor_ty, anchor_tx, anchor_y, anchor_x};
  assign diff_x     = {minuend[15], minuend[15:0]} - {subtrahend[15], subtrahend[15:0]};
  assign diff_y     = {minuend[31], minuend[31:16]} - {subtrahend[31], subtrahend[31:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_test <= 1'b0;
      l1_grow <= 1'b0;
    end else begin
      l1_test <= l0_test && anchor_valid && l0_rank > anchor_top;
      l1_grow <= l0_grow;
    end
  end

  always_ff @(posedge clk) begin
    l1_dx  <= sat14(diff_x);
    l1_dy  <= sat14(diff_y);
    l1_dtx <= {minuend[43], minuend[43:32]} - {subtrahend[43], subtrahend[43:32]};
    l1_dty <= {minuend[55], minuend[55:44]} - {subtrahend[55], subtrahend[55:44]};
    l1_z   <= anchor_z;
  end

  // L2: partial products and squares
  logic signed [21:0] prod_xl;
  logic signed [19:0] prod_xh;
  logic signed [21:0] prod_yl;
  logic signed [19:0] prod_yh;
  logic [23:0]        sq_tx;
  logic [23:0]        sq_ty;
  logic               l2_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_test <= 1'b0;
    end else begin
      l2_test <= l1_test && !l1_grow;
    end
  end

  always_ff @(posedge clk) begin
    prod_xl <= $signed(l1_dx) * $signed({1'b0, l1_dtx[6:0]});
    prod_xh <= $signed(l1_dx) * $signed(l1_dtx[12:7]);
    prod_yl <= $signed(l1_dy) * $signed({1'b0, l1_dty[6:0]});
    prod_yh <= $signed(l1_dy) * $signed(l1_dty[12:7]);
    sq_tx   <= square(l1_dtx, 13);
    sq_ty   <= square(l1_dty, 13);
  end

  // L3: s = -num and den
  logic signed [26:0] l3_s;
  logic [24:0]        l3_den;
  logic               l3_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_test <= 1'b0;
    end else begin
      l3_test <= l2_test;
    end
  end

  always_ff @(posedge clk) begin
    l3_s   <= (27'(prod_xh) <<< 7) + 27'(prod_xl) + (27'(prod_yh) <<< 7) + 27'(prod_yl);
    l3_den <= 25'(sq_tx) + 25'(sq_ty);
  end

  // reciprocal
  // no lane carries its differences across the reciprocal; they are formed again from the stream's shared delayed copy
  logic [14:0] quo;
  logic        recip_neg  [RECIP_STAGES];
  logic        recip_test [RECIP_STAGES];

  vtp_recip u_recip (
    .clk (clk),
    .num (l3_s),
    .den (l3_den),
    .quo (quo)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RECIP_STAGES; i++) begin
        recip_test[i] <= 1'b0;
      end
    end else begin
      recip_test[0] <= l3_test && l3_den != '0;
      for (int i = 1; i < RECIP_STAGES; i++) begin
        recip_test[i] <= recip_test[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    recip_neg[0] <= !l3_s[26] && l3_s != '0;
    for (int i = 1; i < RECIP_STAGES; i++) begin
      recip_neg[i] <= recip_neg[i-1];
    end
  end

  // delayed copy and taps
  logic [55:0] late_q;
  logic        late_regen;
  logic        late_parity_q;
  logic [7:0]  tap_sig_q;
  logic [4:0]  tap_rank_q;
  logic        tap_parity_q;

  always_ff @(posedge clk) begin
    late_q        <= late_track;
    late_regen    <= late_kind == REGEN_SECOND && late_lane == 3'(INDEX);
    late_parity_q <= late_parity;
    tap_sig_q     <= tap_sig;
    tap_rank_q    <= tap_rank;
    tap_parity_q  <= tap_parity;
  end

  // XQ: extrapolation operands
  // a growth test joins here with its anchor's z
  logic        late_neg;
  logic [55:0] late_anchor;
  logic [16:0] late_dx;
  logic [16:0] late_dy;
  logic [11:0] late_qx;
  logic [11:0] late_qy;
  logic [13:0] late_sx;
  logic [13:0] late_sy;
  logic [12:0] late_vx;
  logic [12:0] late_vy;
  logic [12:0] xq_ax;
  logic [12:0] xq_ay;
  logic [15:0] xq_b;
  logic [15:0] xq_ux;
  logic [15:0] xq_uy;
  logic        xq_neg;
  logic        xq_test;

  // a regenerated pair extrapolates from A itself: A.x plus A.tx times z
  assign late_neg    = recip_neg[RECIP_STAGES-1];
  assign late_anchor = hist_track[late_parity_q];
  assign late_dx     = {late_q[15], late_q[15:0]} - (late_regen ? 17'd0 : {late_anchor[15], late_anchor[15:0]});
  assign late_dy     = {late_q[31], late_q[31:16]} - (late_regen ? 17'd0 : {late_anchor[31], late_anchor[31:16]});
  assign late_sx     = sat14(late_dx);
  assign late_sy     = sat14(late_dy);
  assign late_qx     = late_regen ? 12'd0 : late_anchor[43:32];
  assign late_qy     = late_regen ? 12'd0 : late_anchor[55:44];
  assign late_vx     = late_neg ? {late_qx[11], late_qx} - {late_q[43], late_q[43:32]}
                                : {late_q[43], late_q[43:32]} - {late_qx[11], late_qx};
  assign late_vy     = late_neg ? {late_qy[11], late_qy} - {late_q[55], late_q[55:44]}
                                : {late_q[55], late_q[55:44]} - {late_qy[11], late_qy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xq_test <= 1'b0;
    end else begin
      xq_test <= l1_grow ? l1_test : recip_test[RECIP_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (l1_grow) begin
      xq_ax <= l1_dtx;
      xq_ay <= l1_dty;
      xq_b  <= l1_z;
      xq_ux <= {{2{l1_dx[13]}}, l1_dx};
      xq_uy <= {{2{l1_dy[13]}}, l1_dy};
    end else begin
      xq_ax <= late_vx;
      xq_ay <= late_vy;
      xq_b  <= {1'b0, quo};
      xq_ux <= late_regen ? late_dx[15:0] : {{2{late_sx[13]}}, late_sx};
      xq_uy <= late_regen ? late_dy[15:0] : {{2{late_sy[13]}}, late_sy};
    end
    xq_neg <= late_neg;
  end

  // X0: slope times z, split on z
  logic signed [21:0] ext_xl;
  logic signed [20:0] ext_xh;
  logic signed [21:0] ext_yl;
  logic signed [20:0] ext_yh;
  logic [15:0]        x0_z;
  logic [15:0]        x0_ux;
  logic [15:0]        x0_uy;
  logic               x0_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_test <= 1'b0;
    end else begin
      x0_test <= xq_test;
    end
  end

  always_ff @(posedge clk) begin
    ext_xl <= $signed(xq_ax) * $signed({1'b0, xq_b[7:0]});
    ext_xh <= $signed(xq_ax) * $signed(xq_b[15:8]);
    ext_yl <= $signed(xq_ay) * $signed({1'b0, xq_b[7:0]});
    ext_yh <= $signed(xq_ay) * $signed(xq_b[15:8]);
    x0_z   <= xq_neg ? -{1'b0, xq_b[14:0]} : {1'b0, xq_b[14:0]};
    x0_ux  <= xq_ux;
    x0_uy  <= xq_uy;
  end

  // X1: products and the z window
  logic signed [28:0] ext_x;
  logic signed [28:0] ext_y;
  logic [16:0]        x1_ext_x;
  logic [16:0]        x1_ext_y;
  logic [15:0]        x1_ux;
  logic [15:0]        x1_uy;
  logic               x1_z_ok;
  logic               x1_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_test <= 1'b0;
    end else begin
      x1_test <= x0_test;
    end
  end

  assign ext_x = (29'(ext_xh) <<< 8) + 29'(ext_xl);
  assign ext_y = (29'(ext_yh) <<< 8) + 29'(ext_yl);

  always_ff @(posedge clk) begin
    x1_ext_x <= ext_x[28:12];
    x1_ext_y <= ext_y[28:12];
    x1_z_ok  <= $signed(x0_z) >= $signed(z_min) && $signed(x0_z) <= $signed(z_max);
    x1_ux    <= x0_ux;
    x1_uy    <= x0_uy;
  end

  // X2: extrapolated offset, or the vertex position of a regenerated pair
  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic [11:0] x2_ex;
  logic [11:0] x2_ey;
  logic        x2_live;

  assign sum_x = {{2{x1_ux[15]}}, x1_ux} + {x1_ext_x[16], x1_ext_x};
  assign sum_y = {{2{x1_uy[15]}}, x1_uy} + {x1_ext_y[16], x1_ext_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_live <= 1'b0;
    end else begin
      x2_live <= x1_test && (phase[0] || x1_z_ok);
    end
  end

  always_ff @(posedge clk) begin
    x2_ex <= sat12(sum_x);
    x2_ey <= sat12(sum_y);
  end

  assign pos_x = x2_ex;
  assign pos_y = x2_ey;
  assign pos_z = x0_z;

  // X3: squares
  // an offset of 256 or more puts d2 above any 16-bit cut, so 9-bit squares are enough
  logic        small_x;
  logic        small_y;
  logic [15:0] x3_sqx;
  logic [15:0] x3_sqy;
  logic        x3_live;

  assign small_x = x2_ex[11:8] == 4'h0 || (x2_ex[11:8] == 4'hf && x2_ex[7:0] != 8'h00);
  assign small_y = x2_ey[11:8] == 4'h0 || (x2_ey[11:8] == 4'hf && x2_ey[7:0] != 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x3_live <= 1'b0;
    end else begin
      x3_live <= x2_live && small_x && small_y;
    end
  end

  always_ff @(posedge clk) begin
    x3_sqx <= 16'(square({4'd0, x2_ex[8:0]}, 9));
    x3_sqy <= 16'(square({4'd0, x2_ey[8:0]}, 9));
  end

  // X4: distance cut and list key
  logic [16:0] d2;
  logic [9:0]  anchor_score;
  logic [14:0] anchor_ranks;
  logic [10:0] score_sum;
  logic [9:0]  score;
  logic [4:0]  rank1;
  logic [4:0]  rank2;
  logic [4:0]  rank3;
  logic [33:0] x4_entry;
  logic        x4_valid;

  assign d2           = {1'b0, x3_sqx} + {1'b0, x3_sqy};
  assign anchor_score = hist_score[tap_parity_q];
  assign anchor_ranks = hist_ranks[tap_parity_q];
  assign score_sum    = {1'b0, anchor_score} + {3'b000, tap_sig_q};
  assign score        = score_sum[10] ? 10'h3ff : score_sum[9:0];
  assign rank1        = phase[0] ? anchor_ranks[9:5] : tap_rank_q;
  assign rank2        = phase[1] ? anchor_ranks[14:10] : (phase[0] ? tap_rank_q : 5'd0);
  assign rank3        = phase[1] ? tap_rank_q : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x4_valid <= 1'b0;
    end else begin
      x4_valid <= x3_live && d2 <= {1'b0, d2_max};
    end
  end

  // the key orders by score, then by ranks smallest first, so ranks are stored inverted
  always_ff @(posedge clk) begin
    x4_entry <= {score, ~anchor_ranks[4:0], ~rank1, ~rank2, ~rank3, hist_slot[tap_parity_q]};
  end

  // sorted list
  // an all-zero entry is empty; every candidate key is above it because rank0 is below 31
  // entries 8 to 15 serve pairs only, so they keep the score below 512 and the first two ranks, which order pairs
  // without ties, and read the rest of the key as zero
  logic [33:0] entry [LIST];
  logic        above [LIST];
  logic        shift;
  logic [33:0] incoming;

  // a flush or a drain pushes empties in at the head and the worst entry out at the tail
  assign shift    = list_flush || (drain && drain_pair == 2'(INDEX / 2));
  assign incoming = shift ? '0 : x4_entry;

  for (genvar i = 0; i < LIST; i++) begin : g_entry
    logic        move;
    logic        move_clk;
    logic [33:0] source;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (move),
      .test_enable (scan_en),
      .gated_clk   (move_clk)
    );

    if (i == 0) begin : g_head
      assign source = incoming;
    end else begin : g_rest
      assign source = (shift || above[i-1]) ? entry[i-1] : incoming;
    end

    if (i < GROW_LIST) begin : g_upper
      logic [33:0] value;

      assign above[i] = x4_entry[33:4] > value[33:4];
      assign move     = shift || (x4_valid && above[i]);
      assign entry[i] = value;

      always_ff @(posedge move_clk) begin
        value <= source;
      end
    end else begin : g_lower
      logic [18:0] key;

      assign above[i] = x4_entry[32:14] > key;
      assign move     = !phase[0] && (shift || (x4_valid && above[i]));
      assign entry[i] = {1'b0, key, 14'd0};

      always_ff @(posedge move_clk) begin
        key <= source[32:14];
      end
    end
  end

  assign tail = phase[0] ? entry[GROW_LIST-1] : entry[LIST-1];

endmodule
