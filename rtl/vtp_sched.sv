module vtp_sched #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         end_valid,
  input  logic [7:0]   end_tag,
  input  logic [5:0]   end_words,
  input  logic         end_malformed,
  input  logic         end_truncated,
  input  logic         end_set,
  input  logic [10:0]  end_age,
  input  logic         queue_full,

  output logic         evt_valid,
  output logic         evt_accepted,
  output logic         evt_overrun,
  output logic         evt_malformed,
  output logic         evt_lost,
  output logic [7:0]   evt_tag,
  output logic [5:0]   evt_words,
  output logic         evt_truncated,
  output logic         evt_set,
  output logic [2:0]   evt_region,
  output logic [10:0]  evt_age,

  input  logic         table_valid,
  input  logic [159:0] rank_slot,
  input  logic [5:0]   kept,
  input  logic [95:32] cuts0,
  input  logic [95:32] cuts1,

  output logic         kin_start,
  output logic [2:0]   kin_region,
  output logic         kin_set,
  output logic [5:0]   kin_kept,
  output logic [4:0]   kin_pairs,
  output logic [3:0]   kin_triplets,
  output logic [3:0]   kin_quads,

  output logic         track_rd_en,
  output logic [7:0]   track_rd_addr,

  output logic [2:0]   issue_kind,
  output logic [4:0]   issue_rank,
  output logic         issue_track_ok,
  output logic         issue_pass_start,
  output logic         issue_parity,
  output logic [2:0]   issue_lane,

  output logic [1:0]   phase,
  output logic [15:0]  d2_max,
  output logic [15:0]  z_min,
  output logic [15:0]  z_max,

  output logic         load_next,
  output logic [2:0]   load_lane,
  output logic [3:0]   load_slot,
  output logic         load_valid,
  output logic         parent_load,

  output logic         list_flush,
  output logic         drain,
  output logic [1:0]   drain_pair,

  output logic         rank_pop,
  input  logic [33:0]  rank_worst,
  input  logic [4:0]   rank_count,

  output logic         cand_en,
  output logic         cand_we,
  output logic [7:0]   cand_addr,
  output logic [15:0]  cand_wmask
);

  localparam int PAIR_PASSES = (32 + LANES - 1) / LANES;
  localparam int TRIP_PASSES = (16 + LANES - 1) / LANES;
  localparam int QUAD_PASSES = (8 + LANES - 1) / LANES;
  localparam int S = 32 * (PAIR_PASSES + TRIP_PASSES + QUAD_PASSES) + 6 * 28 + 18 * LANES + 70;
  localparam int LANE_PAIRS = (LANES + 1) / 2;

  // steps from a read to its result; they follow the pipelines of vtp_lane and vtp_lane_record
  localparam int PAIR_LIST  = 18;
  localparam int GROW_LIST  = 12;
  localparam int PAIR_UPPER = 6;
  localparam int PAIR_LOWER = 17;
  localparam int GROW_WRITE = 5;

  // timeline, in steps after E + 48
  localparam int PAIR_MERGE  = 32 * PAIR_PASSES + PAIR_LIST;
  localparam int PAIR_REGEN  = PAIR_MERGE + 16 * LANE_PAIRS + 1;
  localparam int TRIP_LOAD   = PAIR_REGEN + 30 + PAIR_LOWER + 1;
  localparam int TRIP_STREAM = TRIP_LOAD + LANES - 1;
  localparam int TRIP_MERGE  = TRIP_STREAM + 32 * TRIP_PASSES + GROW_LIST;
  localparam int TRIP_REGEN  = TRIP_MERGE + 8 * LANE_PAIRS + 1;
  localparam int QUAD_LOAD   = TRIP_REGEN + 14 + GROW_WRITE + 1;
  localparam int QUAD_STREAM = QUAD_LOAD + LANES - 1;
  localparam int QUAD_MERGE  = QUAD_STREAM + 32 * QUAD_PASSES + GROW_LIST;
  localparam int QUAD_REGEN  = QUAD_MERGE + 8 * LANE_PAIRS + 1;
  localparam int FINISH      = QUAD_REGEN + 14 + GROW_WRITE + 1;

  // launch, in edges after E + 3
  localparam int TABLE_AT  = 37;
  localparam int LAUNCH_AT = 44;

  localparam logic [2:0] PAIR_TEST    = 3'd1;
  localparam logic [2:0] GROW_TEST    = 3'd2;
  localparam logic [2:0] REGEN_FIRST  = 3'd3;
  localparam logic [2:0] REGEN_SECOND = 3'd4;
  localparam logic [2:0] GROW_REC     = 3'd5;
  localparam logic [2:0] NO_LANE      = 3'd7;

  localparam logic [1:0] PAIRS    = 2'b00;
  localparam logic [1:0] TRIPLETS = 2'b01;
  localparam logic [1:0] QUADS    = 2'b11;

  localparam logic [15:0] MASK_UPPER = 16'hffe0;
  localparam logic [15:0] MASK_LOWER = 16'h001f;
  localparam logic [15:0] MASK_ALL   = 16'hffff;

  function automatic logic in_window(input logic [9:0] value, input int start, input int length);
    return 32'(value) >= start && 32'(value) < start + length;
  endfunction

  // event outcome
  // region is that of the last accepted event, and of the running one
  logic [9:0] since;
  logic [2:0] region;
  logic       accept;
  logic       lost;
  logic       pending;
  logic       running;
  logic [9:0] step;

  // a malformed end learnt 1,400 or more cycles late can no longer leave on time
  assign lost = queue_full || (end_malformed && end_age >= 11'd1400);
  assign accept = end_valid && !lost && !end_malformed && since >= 10'(S);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since         <= 10'(S);
      region        <= 3'd7;
      evt_valid     <= 1'b0;
      evt_accepted  <= 1'b0;
      evt_overrun   <= 1'b0;
      evt_malformed <= 1'b0;
      evt_lost      <= 1'b0;
    end else begin
      evt_valid     <= end_valid;
      evt_lost      <= end_valid && lost;
      evt_malformed <= end_valid && !lost && end_malformed;
      evt_accepted  <= accept;
      evt_overrun   <= end_valid && !lost && !end_malformed && since < 10'(S);
      if (accept) begin
        since  <= 10'd1;
        region <= region + 3'd1;
      end else if (since < 10'(S)) begin
        since <= since + 10'd1;
      end
    end
  end

  logic report_clk;

  vtp_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    evt_tag       <= end_tag;
    evt_words     <= end_words;
    evt_truncated <= end_truncated;
    evt_set       <= end_set;
    evt_age       <= end_age;
    evt_region    <= region + 3'd1;
  end

  // accepted event
  logic         event_set;
  logic [159:0] slot_table;
  logic [5:0]   track_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      step    <= '0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (pending && since == 10'(LAUNCH_AT)) begin
        pending <= 1'b0;
      end
      if (pending && since == 10'(LAUNCH_AT)) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running && step == 10'(FINISH)) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      event_set <= end_set;
    end
  end

  logic table_clk;

  vtp_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (pending && since == 10'(TABLE_AT) && table_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    slot_table  <= rank_slot;
    track_count <= kept;
  end

  // cuts of the event's set
  logic [15:0] doca_max;
  logic [15:0] grow_max;

  assign doca_max = event_set ? cuts1[47:32] : cuts0[47:32];
  assign grow_max = event_set ? cuts1[95:80] : cuts0[95:80];

  always_ff @(posedge clk) begin
    z_min  <= event_set ? cuts1[63:48] : cuts0[63:48];
    z_max  <= event_set ? cuts1[79:64] : cuts0[79:64];
    d2_max <= phase[0] ? grow_max : doca_max;
  end

  // timeline windows
  logic pair_stream;
  logic trip_stream;
  logic quad_stream;
  logic trip_load;
  logic quad_load;
  logic pair_regen;
  logic trip_regen;
  logic quad_regen;
  logic pair_upper;
  logic pair_lower;
  logic trip_write;
  logic quad_write;
  logic pair_drain;
  logic trip_drain;
  logic quad_drain;

  assign pair_stream = running && in_window(step, 0, 32 * PAIR_PASSES);
  assign trip_stream = running && in_window(step, TRIP_STREAM, 32 * TRIP_PASSES);
  assign quad_stream = running && in_window(step, QUAD_STREAM, 32 * QUAD_PASSES);
  assign trip_load   = running && in_window(step, TRIP_LOAD, LANES);
  assign quad_load   = running && in_window(step, QUAD_LOAD, LANES);
  assign pair_regen  = running && in_window(step, PAIR_REGEN, 32);
  assign trip_regen  = running && in_window(step, TRIP_REGEN, 16);
  assign quad_regen  = running && in_window(step, QUAD_REGEN, 16);
  assign pair_upper  = running && in_window(step, PAIR_REGEN + PAIR_UPPER, 32);
  assign pair_lower  = running && in_window(step, PAIR_REGEN + PAIR_LOWER, 32);
  assign trip_write  = running && in_window(step, TRIP_REGEN + GROW_WRITE, 16);
  assign quad_write  = running && in_window(step, QUAD_REGEN + GROW_WRITE, 16);
  assign pair_drain  = running && in_window(step, PAIR_MERGE - 1, 16 * LANE_PAIRS);
  assign trip_drain  = running && in_window(step, TRIP_MERGE - 1, 8 * LANE_PAIRS);
  assign quad_drain  = running && in_window(step, QUAD_MERGE - 1, 8 * LANE_PAIRS);

  // offsets inside the windows
  logic [9:0] pair_regen_at;
  logic [9:0] trip_regen_at;
  logic [9:0] quad_regen_at;
  logic [9:0] upper_at;
  logic [9:0] lower_at;
  logic [9:0] trip_write_at;
  logic [9:0] quad_write_at;
  logic [9:0] trip_load_at;
  logic [9:0] quad_load_at;
  logic [9:0] pair_drain_at;
  logic [9:0] trip_drain_at;
  logic [9:0] quad_drain_at;

  assign pair_regen_at = step - 10'(PAIR_REGEN);
  assign trip_regen_at = step - 10'(TRIP_REGEN);
  assign quad_regen_at = step - 10'(QUAD_REGEN);
  assign upper_at      = step - 10'(PAIR_REGEN + PAIR_UPPER);
  assign lower_at      = step - 10'(PAIR_REGEN + PAIR_LOWER);
  assign trip_write_at = step - 10'(TRIP_REGEN + GROW_WRITE);
  assign quad_write_at = step - 10'(QUAD_REGEN + GROW_WRITE);
  assign trip_load_at  = step - 10'(TRIP_LOAD);
  assign quad_load_at  = step - 10'(QUAD_LOAD);
  assign pair_drain_at = step - 10'(PAIR_MERGE - 1);
  assign trip_drain_at = step - 10'(TRIP_MERGE - 1);
  assign quad_drain_at = step - 10'(QUAD_MERGE - 1);

  // stream position
  logic [4:0] item;
  logic [3:0] pass;
  logic [5:0] base;
  logic       streaming;

  assign streaming = pair_stream || trip_stream || quad_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item <= '0;
      pass <= '0;
      base <= '0;
    end else if (streaming) begin
      item <= item + 5'd1;
      if (item == 5'd31) begin
        pass <= pass + 4'd1;
        base <= base + 6'(LANES);
      end
    end else begin
      item <= '0;
      pass <= '0;
      base <= '0;
    end
  end

  // kept counts
  logic [4:0] pair_count;
  logic [3:0] trip_count;
  logic [3:0] quad_count;

  always_ff @(posedge clk) begin
    if (running && step == 10'(PAIR_REGEN)) begin
      pair_count <= rank_count;
    end
    if (running && step == 10'(TRIP_REGEN)) begin
      trip_count <= rank_count[3:0];
    end
    if (running && step == 10'(QUAD_REGEN)) begin
      quad_count <= rank_count[3:0];
    end
  end

  // ranking list tail
  // kept candidates leave worst first, so record k goes to the slot counted from the end
  logic       best_valid;
  logic [4:0] best_rank [4];
  logic [3:0] best_parent;

  assign best_valid   = rank_worst[33:4] != '0;
  assign best_rank[0] = ~rank_worst[23:19];
  assign best_rank[1] = ~rank_worst[18:14];
  assign best_rank[2] = ~rank_worst[13:9];
  assign best_rank[3] = ~rank_worst[8:4];
  assign best_parent  = rank_worst[3:0];

  // grown vertex reads
  logic grow_regen;
  logic parent_read;

  assign grow_regen  = (trip_regen && !trip_regen_at[0]) || (quad_regen && !quad_regen_at[0]);
  assign parent_read = grow_regen && best_valid;

  // track reads and stream items
  logic       in_track;
  logic [2:0] next_kind;
  logic [4:0] next_rank;
  logic       next_track_ok;
  logic [2:0] next_lane;
  logic [5:0] item_offset;

  assign in_track    = {1'b0, item} < track_count;
  assign item_offset = {1'b0, item} - base;

  always_comb begin
    next_kind     = 3'd0;
    next_rank     = item;
    next_track_ok = in_track;
    next_lane     = NO_LANE;
    if (pair_stream) begin
      next_kind = PAIR_TEST;
      if ({1'b0, item} >= base && item_offset < 6'(LANES) && in_track) begin
        next_lane = item_offset[2:0];
      end
    end else if (trip_stream || quad_stream) begin
      next_kind = GROW_TEST;
    end else if (pair_regen && best_valid) begin
      next_kind     = pair_regen_at[0] ? REGEN_SECOND : REGEN_FIRST;
      next_rank     = pair_regen_at[0] ? best_rank[0] : best_rank[1];
      next_track_ok = 1'b1;
      next_lane     = 3'd0;
    end else if (parent_read) begin
      next_kind     = GROW_REC;
      next_rank     = trip_regen ? best_rank[2] : best_rank[3];
      next_track_ok = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_rd_en   <= 1'b0;
      issue_kind <= '0;
    end else begin
      track_rd_en   <= next_kind != 3'd0 && next_track_ok;
      issue_kind <= next_kind;
    end
  end

  always_ff @(posedge clk) begin
    track_rd_addr       <= {region, slot_table[5 * next_rank +: 5]};
    issue_rank       <= next_rank;
    issue_track_ok   <= next_track_ok;
    issue_pass_start <= item == 5'd0;
    issue_parity     <= pass[0];
    issue_lane       <= next_lane;
  end

  // growth anchors
  // pass 0 is read before the stream starts, every later pass during the pass before it
  logic       anchor_read;
  logic [2:0] anchor_lane;
  logic [5:0] anchor_slot;
  logic       anchor_ok;
  logic [5:0] lane_offset;

  assign lane_offset = {1'b0, item} - 6'd8;

  always_comb begin
    anchor_read = 1'b0;
    anchor_lane = '0;
    anchor_slot = '0;
    if (trip_load) begin
      anchor_read = 1'b1;
      anchor_lane = trip_load_at[2:0];
      anchor_slot = {3'd0, trip_load_at[2:0]};
    end else if (quad_load) begin
      anchor_read = 1'b1;
      anchor_lane = quad_load_at[2:0];
      anchor_slot = {3'd0, quad_load_at[2:0]};
    end else if ((trip_stream && 32'(pass) < TRIP_PASSES - 1) || (quad_stream && 32'(pass) < QUAD_PASSES - 1)) begin
      anchor_read = item >= 5'd8 && lane_offset < 6'(LANES);
      anchor_lane = lane_offset[2:0];
      anchor_slot = base + 6'(LANES) + lane_offset;
    end
    anchor_ok = anchor_read && (quad_load || quad_stream ? anchor_slot < {2'b00, trip_count} : anchor_slot < {1'b0, pair_count});
  end

  // candidate store port 0
  logic [3:0]  upper_index;
  logic [3:0]  lower_index;
  logic [2:0]  trip_index;
  logic [2:0]  quad_index;
  logic        next_cand_en;
  logic        next_cand_we;
  logic [4:0]  next_cand_slot;
  logic [15:0] next_cand_mask;

  assign upper_index = ~upper_at[4:1];
  assign lower_index = ~lower_at[4:1];
  assign trip_index  = ~trip_write_at[3:1];
  assign quad_index  = ~quad_write_at[3:1];

  always_comb begin
    next_cand_en   = 1'b0;
    next_cand_we   = 1'b0;
    next_cand_slot = '0;
    next_cand_mask = MASK_ALL;
    if (anchor_ok) begin
      next_cand_en   = 1'b1;
      next_cand_slot = (quad_load || quad_stream) ? {2'b10, anchor_slot[2:0]} : anchor_slot[4:0];
    end else if (parent_read) begin
      next_cand_en   = 1'b1;
      next_cand_slot = {quad_regen, best_parent};
    end else if (pair_upper && !upper_at[0]) begin
      next_cand_en   = {1'b0, upper_index} < pair_count;
      next_cand_we   = 1'b1;
      next_cand_slot = {1'b0, upper_index};
      next_cand_mask = MASK_UPPER;
    end else if (pair_lower && !lower_at[0]) begin
      next_cand_en   = {1'b0, lower_index} < pair_count;
      next_cand_we   = 1'b1;
      next_cand_slot = {1'b0, lower_index};
      next_cand_mask = MASK_LOWER;
    end else if (trip_write && !trip_write_at[0]) begin
      next_cand_en   = {1'b0, trip_index} < trip_count;
      next_cand_we   = 1'b1;
      next_cand_slot = {2'b10, trip_index};
    end else if (quad_write && !quad_write_at[0]) begin
      next_cand_en   = {1'b0, quad_index} < quad_count;
      next_cand_we   = 1'b1;
      next_cand_slot = {2'b11, quad_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_en <= 1'b0;
    end else begin
      cand_en <= next_cand_en;
    end
  end

  always_ff @(posedge clk) begin
    cand_we    <= next_cand_we;
    cand_addr  <= {region, next_cand_slot};
    cand_wmask <= next_cand_mask;
  end

  // strobes for the read data, three edges after the read step
  logic [1:0] load_next_q;
  logic [2:0] load_lane_q  [2];
  logic [3:0] load_slot_q  [2];
  logic [1:0] load_valid_q;
  logic [1:0] parent_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_next_q     <= '0;
      load_next       <= 1'b0;
      parent_load_q <= '0;
      parent_load   <= 1'b0;
    end else begin
      load_next_q     <= {load_next_q[0], anchor_read};
      load_next       <= load_next_q[1];
      parent_load_q <= {parent_load_q[0], parent_read};
      parent_load   <= parent_load_q[1];
    end
  end

  always_ff @(posedge clk) begin
    load_lane_q[0] <= anchor_lane;
    load_slot_q[0] <= anchor_slot[3:0];
    load_valid_q   <= {load_valid_q[0], anchor_ok};
    load_lane_q[1] <= load_lane_q[0];
    load_slot_q[1] <= load_slot_q[0];
    load_lane      <= load_lane_q[1];
    load_slot      <= load_slot_q[1];
    load_valid     <= load_valid_q[1];
  end

  // lane and ranking controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PAIRS;
      list_flush <= 1'b0;
      drain      <= 1'b0;
      rank_pop   <= 1'b0;
    end else begin
      if (pending && since == 10'(LAUNCH_AT)) begin
        phase <= PAIRS;
      end else if (running && step == 10'(PAIR_REGEN + 32)) begin
        phase <= TRIPLETS;
      end else if (running && step == 10'(TRIP_REGEN + 16)) begin
        phase <= QUADS;
      end
      list_flush <= running && in_window(step, 0, 16);
      drain      <= pair_drain || trip_drain || quad_drain;
      rank_pop   <= (running && in_window(step, 0, 16)) || (pair_regen && !pair_regen_at[0]) || grow_regen;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_drain) begin
      drain_pair <= pair_drain_at[5:4];
    end else if (trip_drain) begin
      drain_pair <= trip_drain_at[4:3];
    end else begin
      drain_pair <= quad_drain_at[4:3];
    end
  end

  // hand-over to the kinematics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kin_start <= 1'b0;
    end else begin
      kin_start <= running && step == 10'(FINISH);
    end
  end

  // the event's own registers hold until the next accept, which comes after the kinematics has taken them
  assign kin_region   = region;
  assign kin_set      = event_set;
  assign kin_kept     = track_count;
  assign kin_pairs    = pair_count;
  assign kin_triplets = trip_count;
  assign kin_quads    = quad_count;

  // S covers the whole timeline
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (running || pending)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pending && since == 10'(TABLE_AT) && !table_valid));

endmodule
