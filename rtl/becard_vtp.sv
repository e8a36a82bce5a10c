module becard_vtp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_valid,
  input  logic         trk_sof,
  input  logic         trk_eof,
  input  logic [7:0]   trk_tag,
  input  logic [95:0]  trk_data,

  output logic         dec_valid,
  output logic         dec_first,
  output logic [63:0]  dec_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_out,
  output logic         ring_busy,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  vtp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vtp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // configuration
  logic         active_set;
  logic [175:0] cuts0;
  logic [175:0] cuts1;
  logic         core_ready;
  logic         update_req;
  logic         update_ack;
  logic [175:0] ring_cuts;
  logic         capture_req;
  logic         capture_ack;
  logic [79:0]  counter_snapshot;
  logic [15:0]  event_count;

  // intake to scheduler
  logic         ts_wr_en;
  logic [7:0]   ts_wr_addr;
  logic [127:0] ts_wr_data;
  logic         end_valid;
  logic [7:0]   end_tag;
  logic [5:0]   end_words;
  logic         end_malformed;
  logic         end_truncated;
  logic         end_set;
  logic [10:0]  end_age;
  logic         sof_valid;
  logic         sof_set;
  logic         table_valid;
  logic [159:0] rank_slot;
  logic [5:0]   kept;

  // event outcome
  logic         queue_full;
  logic         evt_valid;
  logic         evt_accepted;
  logic         evt_overrun;
  logic         evt_malformed;
  logic         evt_lost;
  logic [7:0]   evt_tag;
  logic [5:0]   evt_words;
  logic         evt_truncated;
  logic         evt_set;
  logic [2:0]   evt_region;
  logic [10:0]  evt_age;

  // engine
  logic         track_rd_en;
  logic [7:0]   track_rd_addr;
  logic [127:0] track_rd_data;
  logic [2:0]   issue_kind;
  logic [4:0]   issue_rank;
  logic         issue_track_ok;
  logic         issue_pass_start;
  logic         issue_parity;
  logic [2:0]   issue_lane;
  logic [1:0]   phase;
  logic [15:0]  d2_max;
  logic [15:0]  z_min;
  logic [15:0]  z_max;
  logic         load_next;
  logic [2:0]   load_lane;
  logic [3:0]   load_slot;
  logic         load_valid;
  logic         parent_load;
  logic         list_flush;
  logic         drain;
  logic [1:0]   drain_pair;
  logic         rank_pop;
  logic [33:0]  rank_worst;
  logic [4:0]   rank_count;
  logic         cand_en;
  logic         cand_we;
  logic [7:0]   cand_addr;
  logic [15:0]  cand_wmask;
  logic [127:0] record;
  logic [127:0] p0_rdata;

  logic [127:0] bus_data;
  logic [2:0]   bus_kind;
  logic [4:0]   bus_rank;
  logic         bus_track_ok;
  logic         bus_pass_start;
  logic         bus_parity;
  logic [2:0]   bus_lane;
  logic [55:0]  late_track;
  logic [2:0]   late_kind;
  logic [2:0]   late_lane;
  logic         late_parity;
  logic [7:0]   tap_sig;
  logic [4:0]   tap_rank;
  logic         tap_parity;

  logic [LANES-1:0][33:0] tail;
  logic [11:0]  pos_x [LANES];
  logic [11:0]  pos_y [LANES];
  logic [15:0]  pos_z [LANES];

  // kinematics and output
  logic         kin_start;
  logic [2:0]   kin_region;
  logic         kin_set;
  logic [5:0]   kin_kept;
  logic [4:0]   kin_pairs;
  logic [3:0]   kin_triplets;
  logic [3:0]   kin_quads;
  logic         kin_req;
  logic         kin_we;
  logic [7:0]   kin_addr;
  logic [15:0]  kin_wmask;
  logic [127:0] kin_wdata;
  logic         kin_grant;
  logic         kres_valid;
  logic [2:0]   kres_region;
  logic [31:0]  kres_mask;
  logic [5:0]   kres_passed;
  logic [2:0]   kres_trig;
  logic [5:0]   kres_kept;
  logic [4:0]   kres_pairs;
  logic [3:0]   kres_triplets;
  logic [3:0]   kres_quads;
  logic         fmt_rd;
  logic [7:0]   fmt_addr;
  logic [127:0] fmt_rdata;
  logic         dec_sent;
  logic         dec_sent_set;

  vtp_intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trk_valid     (trk_valid),
    .trk_sof       (trk_sof),
    .trk_eof       (trk_eof),
    .trk_tag       (trk_tag),
    .trk_data      (trk_data),
    .active_set    (active_set),
    .cuts0         (cuts0),
    .cuts1         (cuts1),
    .acc_valid     (evt_valid & evt_accepted),
    .ts_wr_en      (ts_wr_en),
    .ts_wr_addr    (ts_wr_addr),
    .ts_wr_data    (ts_wr_data),
    .end_valid     (end_valid),
    .end_tag       (end_tag),
    .end_words     (end_words),
    .end_malformed (end_malformed),
    .end_truncated (end_truncated),
    .end_set       (end_set),
    .end_age       (end_age),
    .sof_valid     (sof_valid),
    .sof_set       (sof_set),
    .table_valid   (table_valid),
    .rank_slot     (rank_slot),
    .kept          (kept)
  );

  vtp_track_store u_track_store (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (ts_wr_en),
    .wr_addr   (ts_wr_addr),
    .wr_data   (ts_wr_data),
    .rd_en     (track_rd_en),
    .rd_addr   (track_rd_addr),
    .rd_data   (track_rd_data)
  );

  vtp_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .end_valid        (end_valid),
    .end_tag          (end_tag),
    .end_words        (end_words),
    .end_malformed    (end_malformed),
    .end_truncated    (end_truncated),
    .end_set          (end_set),
    .end_age          (end_age),
    .queue_full       (queue_full),
    .evt_valid        (evt_valid),
    .evt_accepted     (evt_accepted),
    .evt_overrun      (evt_overrun),
    .evt_malformed    (evt_malformed),
    .evt_lost         (evt_lost),
    .evt_tag          (evt_tag),
    .evt_words        (evt_words),
    .evt_truncated    (evt_truncated),
    .evt_set          (evt_set),
    .evt_region       (evt_region),
    .evt_age          (evt_age),
    .table_valid      (table_valid),
    .rank_slot        (rank_slot),
    .kept             (kept),
    .cuts0            (cuts0[95:32]),
    .cuts1            (cuts1[95:32]),
    .kin_start        (kin_start),
    .kin_region       (kin_region),
    .kin_set          (kin_set),
    .kin_kept         (kin_kept),
    .kin_pairs        (kin_pairs),
    .kin_triplets     (kin_triplets),
    .kin_quads        (kin_quads),
    .track_rd_en      (track_rd_en),
    .track_rd_addr    (track_rd_addr),
    .issue_kind       (issue_kind),
    .issue_rank       (issue_rank),
    .issue_track_ok   (issue_track_ok),
    .issue_pass_start (issue_pass_start),
    .issue_parity     (issue_parity),
    .issue_lane       (issue_lane),
    .phase            (phase),
    .d2_max           (d2_max),
    .z_min            (z_min),
    .z_max            (z_max),
    .load_next        (load_next),
    .load_lane        (load_lane),
    .load_slot        (load_slot),
    .load_valid       (load_valid),
    .parent_load      (parent_load),
    .list_flush       (list_flush),
    .drain            (drain),
    .drain_pair       (drain_pair),
    .rank_pop         (rank_pop),
    .rank_worst       (rank_worst),
    .rank_count       (rank_count),
    .cand_en          (cand_en),
    .cand_we          (cand_we),
    .cand_addr        (cand_addr),
    .cand_wmask       (cand_wmask)
  );

  vtp_stream u_stream (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .grow             (phase[0]),
    .track_data       (track_rd_data),
    .issue_kind       (issue_kind),
    .issue_rank       (issue_rank),
    .issue_track_ok   (issue_track_ok),
    .issue_pass_start (issue_pass_start),
    .issue_parity     (issue_parity),
    .issue_lane       (issue_lane),
    .bus_data         (bus_data),
    .bus_kind         (bus_kind),
    .bus_rank         (bus_rank),
    .bus_track_ok     (bus_track_ok),
    .bus_pass_start   (bus_pass_start),
    .bus_parity       (bus_parity),
    .bus_lane         (bus_lane),
    .late_track       (late_track),
    .late_kind        (late_kind),
    .late_lane        (late_lane),
    .late_parity      (late_parity),
    .tap_sig          (tap_sig),
    .tap_rank         (tap_rank),
    .tap_parity       (tap_parity)
  );

  // vertex lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vtp_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .bus_kind       (bus_kind),
      .bus_rank       (bus_rank),
      .bus_track_ok   (bus_track_ok),
      .bus_pass_start (bus_pass_start),
      .bus_parity     (bus_parity),
      .bus_lane       (bus_lane),
      .bus_track      (bus_data[55:0]),
      .bus_sig        (bus_data[127:120]),
      .late_track     (late_track),
      .late_kind      (late_kind),
      .late_lane      (late_lane),
      .late_parity    (late_parity),
      .tap_sig        (tap_sig),
      .tap_rank       (tap_rank),
      .tap_parity     (tap_parity),
      .phase          (phase),
      .d2_max         (d2_max),
      .z_min          (z_min),
      .z_max          (z_max),
      .load_next      (load_next),
      .load_lane      (load_lane),
      .load_slot      (load_slot),
      .load_valid     (load_valid),
      .cand_pos       (p0_rdata[39:0]),
      .cand_ranks     (p0_rdata[54:40]),
      .cand_score     (p0_rdata[71:62]),
      .list_flush     (list_flush),
      .drain          (drain),
      .drain_pair     (drain_pair),
      .tail           (tail[lane]),
      .pos_x          (pos_x[lane]),
      .pos_y          (pos_y[lane]),
      .pos_z          (pos_z[lane])
    );
  end

  vtp_lane_record u_record (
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
    .record      (record)
  );

  vtp_rank #(
    .LANES (LANES)
  ) u_rank (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .grow       (phase[0]),
    .tail       (tail),
    .drain      (drain),
    .drain_pair (drain_pair),
    .pop        (rank_pop),
    .worst      (rank_worst),
    .count      (rank_count)
  );

  vtp_cand_store u_cand_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_en    (cand_en),
    .lane_we    (cand_we),
    .lane_addr  (cand_addr),
    .lane_wmask (cand_wmask),
    .lane_wdata (record),
    .kin_req    (kin_req),
    .kin_we     (kin_we),
    .kin_addr   (kin_addr),
    .kin_wmask  (kin_wmask),
    .kin_wdata  (kin_wdata),
    .kin_grant  (kin_grant),
    .p0_rdata   (p0_rdata),
    .fmt_rd     (fmt_rd),
    .fmt_addr   (fmt_addr),
    .fmt_rdata  (fmt_rdata)
  );

  vtp_kinematics u_kinematics (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .kin_start     (kin_start),
    .kin_region    (kin_region),
    .kin_set       (kin_set),
    .kin_kept      (kin_kept),
    .kin_pairs     (kin_pairs),
    .kin_triplets  (kin_triplets),
    .kin_quads     (kin_quads),
    .cuts0         (cuts0[175:96]),
    .cuts1         (cuts1[175:96]),
    .kin_req       (kin_req),
    .kin_we        (kin_we),
    .kin_addr      (kin_addr),
    .kin_wmask     (kin_wmask),
    .kin_wdata     (kin_wdata),
    .kin_grant     (kin_grant),
    .p0_rdata      (p0_rdata),
    .kres_valid    (kres_valid),
    .kres_region   (kres_region),
    .kres_mask     (kres_mask),
    .kres_passed   (kres_passed),
    .kres_trig     (kres_trig),
    .kres_kept     (kres_kept),
    .kres_pairs    (kres_pairs),
    .kres_triplets (kres_triplets),
    .kres_quads    (kres_quads)
  );

  vtp_formatter u_formatter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .evt_valid     (evt_valid),
    .evt_accepted  (evt_accepted),
    .evt_overrun   (evt_overrun),
    .evt_malformed (evt_malformed),
    .evt_lost      (evt_lost),
    .evt_tag       (evt_tag),
    .evt_words     (evt_words),
    .evt_truncated (evt_truncated),
    .evt_set       (evt_set),
    .evt_region    (evt_region),
    .evt_age       (evt_age),
    .event_count   (event_count),
    .end_age       (end_age),
    .queue_full    (queue_full),
    .kres_valid    (kres_valid),
    .kres_region   (kres_region),
    .kres_mask     (kres_mask),
    .kres_passed   (kres_passed),
    .kres_trig     (kres_trig),
    .kres_kept     (kres_kept),
    .kres_pairs    (kres_pairs),
    .kres_triplets (kres_triplets),
    .kres_quads    (kres_quads),
    .fmt_rd        (fmt_rd),
    .fmt_addr      (fmt_addr),
    .fmt_rdata     (fmt_rdata[87:40]),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .dec_data      (dec_data),
    .dec_sent      (dec_sent),
    .dec_sent_set  (dec_sent_set)
  );

  vtp_config u_config (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .update_req   (update_req),
    .update_ack   (update_ack),
    .ring_cuts    (ring_cuts),
    .sof_valid    (sof_valid),
    .sof_set      (sof_set),
    .dec_sent     (dec_sent),
    .dec_sent_set (dec_sent_set),
    .evt_valid    (evt_valid),
    .evt_lost     (evt_lost),
    .evt_set      (evt_set),
    .active_set   (active_set),
    .cuts0        (cuts0),
    .cuts1        (cuts1),
    .core_ready   (core_ready)
  );

  vtp_status u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .evt_valid        (evt_valid),
    .evt_accepted     (evt_accepted),
    .evt_overrun      (evt_overrun),
    .evt_malformed    (evt_malformed),
    .evt_lost         (evt_lost),
    .event_count      (event_count),
    .core_ready       (core_ready),
    .capture_req      (capture_req),
    .capture_ack      (capture_ack),
    .counter_snapshot (counter_snapshot)
  );

  vtp_ring u_ring (
    .ring_clk         (ring_clk),
    .rst_n            (ring_core_rst_n),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_capture     (ring_capture),
    .ring_out         (ring_out),
    .ring_busy        (ring_busy),
    .update_req       (update_req),
    .update_ack       (update_ack),
    .ring_cuts        (ring_cuts),
    .capture_req      (capture_req),
    .capture_ack      (capture_ack),
    .counter_snapshot (counter_snapshot),
    .core_ready       (core_ready)
  );

  // the flow stitches the chains onto these ports
  assign scan_out = '0;

endmodule
