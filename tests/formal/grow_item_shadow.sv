module grow_item_shadow #(
  parameter int LANES = 4
) (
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

  input  logic [127:0]  record,
  input  logic          cand_en,
  input  logic          cand_we,
  input  logic [15:0]   cand_wmask,

  input  logic [1:0]    phase,
  input  logic [LANES-1:0][33:0] tail,

  input  logic          pending,
  input  logic          running,
  input  logic [9:0]    since,
  input  logic [9:0]    step,
  input  logic [4:0]    pair_count,
  input  logic [3:0]    trip_count,
  input  logic [3:0]    quad_count,
  input  logic [15:0]   filled,
  input  logic [7:0][33:0] upper_entry
);

  // second record unit, its grow_item reset removed by the proof script
  logic [127:0] mutant_record;

  vtp_lane_record u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bus_kind    (bus_kind),
    .bus_rank    (bus_rank),
    .bus_data    (bus_data),
    .parent_load (parent_load),
    .parent_low  (parent_low),
    .parent_high (parent_high),
    .pos_x       (pos_x),
    .pos_y       (pos_y),
    .pos_z       (pos_z),
    .record      (mutant_record)
  );

  // the lanes are cut from the proof; in the pair phase their tail is a
  // lower list entry, which holds only the key (lane_tail.sv proves it)
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!phase[0]) begin
        assume (tail[lane][33] == 1'b0 && tail[lane][13:0] == '0);
      end
    end
  end

  // One solver step is one clk phase. With a free clk the induction meets
  // paths that stall between edges, and inputs and resets still change in
  // every phase. The script moves clk_past onto the solver's own step.
  logic step_clk;
  logic clk_past;

  always_ff @(posedge step_clk) begin
    clk_past <= clk;
  end

  // scan_en only opens the clock gates for the flow's scan chains, which the RTL does not hold
  always_comb begin
    assume (clk != clk_past);
    assume (!scan_en);
  end

  // every byte that the lanes write through candidate-store port 0 is the same in both units
  logic [15:0] byte_differs;
  logic        writes_match;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_differs[b] = mutant_record[8*b +: 8] != record[8*b +: 8];
    end
    writes_match = !(cand_en && cand_we && (byte_differs & cand_wmask) != '0);
  end

  // schedule steps, as vtp_sched derives them
  localparam int PAIR_PASSES = (32 + LANES - 1) / LANES;
  localparam int TRIP_PASSES = (16 + LANES - 1) / LANES;
  localparam int QUAD_PASSES = (8 + LANES - 1) / LANES;
  localparam int LANE_PAIRS  = (LANES + 1) / 2;
  localparam int PAIR_MERGE  = 32 * PAIR_PASSES + 18;
  localparam int PAIR_REGEN  = PAIR_MERGE + 16 * LANE_PAIRS + 1;
  localparam int TRIP_STREAM = PAIR_REGEN + 30 + 17 + 1 + LANES - 1;
  localparam int TRIP_MERGE  = TRIP_STREAM + 32 * TRIP_PASSES + 12;
  localparam int TRIP_REGEN  = TRIP_MERGE + 8 * LANE_PAIRS + 1;
  localparam int QUAD_STREAM = TRIP_REGEN + 14 + 5 + 1 + LANES - 1;
  localparam int QUAD_MERGE  = QUAD_STREAM + 32 * QUAD_PASSES + 12;
  localparam int QUAD_REGEN  = QUAD_MERGE + 8 * LANE_PAIRS + 1;
  localparam int FINISH      = QUAD_REGEN + 14 + 5 + 1;
  localparam int LAUNCH_AT   = 44;

  // Lemmas on the schedule and the ranking list, without which the proof
  // does not close. In each phase the filled list entries form one block.
  // The flush empties the list, merges keep the block at the head, and each
  // regeneration step pair pops one entry, so entry 15 (pairs) or entry 7
  // (growth) is filled exactly when that step's write is enabled.
  function automatic logic [15:0] block(input int popped, input int count, input int size);
    int kept;
    kept = count < size - popped ? count : size - popped;
    return 16'(((32'd1 << kept) - 1) << popped);
  endfunction

  function automatic logic prefix(input logic [15:0] bits);
    return (bits & (bits + 16'd1)) == '0;
  endfunction

  logic schedule_ok;
  int   at;

  always_comb begin
    at = int'(step);
    schedule_ok = 1'b1;
    if (pending && (running || since == '0 || int'(since) > LAUNCH_AT)) begin
      schedule_ok = 1'b0;
    end
    if (running && (int'(since) != at + LAUNCH_AT + 1 || at > FINISH)) begin
      schedule_ok = 1'b0;
    end
    if (running && phase != (at <= PAIR_REGEN + 32 ? 2'b00 : (at <= TRIP_REGEN + 16 ? 2'b01 : 2'b11))) begin
      schedule_ok = 1'b0;
    end
    if (running && at >= 1) begin
      if (at <= 17) begin
        schedule_ok = schedule_ok && (filled & 16'((32'd1 << (at - 1)) - 1)) == '0;
      end else if (at <= PAIR_MERGE + 1) begin
        schedule_ok = schedule_ok && filled == '0;
      end else if (at <= PAIR_REGEN) begin
        schedule_ok = schedule_ok && prefix(filled);
      end else if (at <= PAIR_REGEN + 32) begin
        schedule_ok = schedule_ok && filled == block((at - PAIR_REGEN) / 2, int'(pair_count), 16);
      end else if (at <= TRIP_REGEN) begin
        schedule_ok = schedule_ok && filled[15:8] == '0 && prefix({8'd0, filled[7:0]});
      end else if (at <= TRIP_REGEN + 16) begin
        schedule_ok = schedule_ok && filled == block((at - TRIP_REGEN) / 2, int'(trip_count), 8);
      end else if (at <= QUAD_REGEN) begin
        schedule_ok = schedule_ok && filled[15:8] == '0 && prefix({8'd0, filled[7:0]});
      end else if (at <= QUAD_REGEN + 16) begin
        schedule_ok = schedule_ok && filled == block((at - QUAD_REGEN) / 2, int'(quad_count), 8);
      end
      if (at >= 17 && at <= PAIR_REGEN + 32) begin
        for (int i = 0; i < 8; i++) begin
          if (upper_entry[i][33] || upper_entry[i][13:4] != '0) begin
            schedule_ok = 1'b0;
          end
        end
      end
    end
  end

  // the refutation task keeps only the first
  always_comb begin
    writes_alike : assert (writes_match);
    lemmas : assert (schedule_ok);
  end

endmodule

bind becard_vtp grow_item_shadow #(.LANES(LANES)) u_shadow (
  .clk         (clk),
  .rst_n       (core_rst_n),
  .scan_en     (scan_en),
  .bus_kind    (bus_kind),
  .bus_rank    (bus_rank),
  .bus_data    (bus_data[127:56]),
  .parent_load (parent_load),
  .parent_low  (p0_rdata[54:0]),
  .parent_high (p0_rdata[127:60]),
  .pos_x       (pos_x[0]),
  .pos_y       (pos_y[0]),
  .pos_z       (pos_z[0]),
  .record      (record),
  .cand_en     (cand_en),
  .cand_we     (cand_we),
  .cand_wmask  (cand_wmask),
  .phase       (phase),
  .tail        (tail),
  .pending     (u_sched.pending),
  .running     (u_sched.running),
  .since       (u_sched.since),
  .step        (u_sched.step),
  .pair_count  (u_sched.pair_count),
  .trip_count  (u_sched.trip_count),
  .quad_count  (u_sched.quad_count),
  .filled      (u_rank.filled),
  .upper_entry ({u_rank.g_entry[7].g_upper.value, u_rank.g_entry[6].g_upper.value,
                 u_rank.g_entry[5].g_upper.value, u_rank.g_entry[4].g_upper.value,
                 u_rank.g_entry[3].g_upper.value, u_rank.g_entry[2].g_upper.value,
                 u_rank.g_entry[1].g_upper.value, u_rank.g_entry[0].g_upper.value})
);
