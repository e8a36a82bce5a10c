module busy_pair (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          kin_start,
  input  logic [2:0]    kin_region,
  input  logic          kin_set,
  input  logic [5:0]    kin_kept,
  input  logic [4:0]    kin_pairs,
  input  logic [3:0]    kin_triplets,
  input  logic [3:0]    kin_quads,
  input  logic [175:96] cuts0,
  input  logic [175:96] cuts1,
  input  logic          kin_grant,
  input  logic [127:0]  p0_rdata,

  input  logic          evt_valid,
  input  logic          evt_accepted,
  input  logic          evt_overrun,
  input  logic          evt_malformed,
  input  logic          evt_lost,
  input  logic [7:0]    evt_tag,
  input  logic [5:0]    evt_words,
  input  logic          evt_truncated,
  input  logic          evt_set,
  input  logic [2:0]    evt_region,
  input  logic [10:0]   evt_age,
  input  logic [15:0]   event_count,
  input  logic [10:0]   end_age,
  input  logic [87:40]  fmt_rdata
);

  // scan shift is not modelled in the RTL, so the clock gates follow their enables
  logic scan_en;

  assign scan_en = 1'b0;

  // each unit's outputs, the design's in [0] and the mutant's in [1]
  logic         kin_req [2];
  logic         kin_we [2];
  logic [7:0]   kin_addr [2];
  logic [15:0]  kin_wmask [2];
  logic [127:0] kin_wdata [2];
  logic         kres_valid [2];
  logic [2:0]   kres_region [2];
  logic [31:0]  kres_mask [2];
  logic [5:0]   kres_passed [2];
  logic [2:0]   kres_trig [2];
  logic [5:0]   kres_kept [2];
  logic [4:0]   kres_pairs [2];
  logic [3:0]   kres_triplets [2];
  logic [3:0]   kres_quads [2];
  logic         queue_full [2];
  logic         fmt_rd [2];
  logic [7:0]   fmt_addr [2];
  logic         dec_valid [2];
  logic         dec_first [2];
  logic [63:0]  dec_data [2];
  logic         dec_sent [2];
  logic         dec_sent_set [2];

  // the mutation is made on u_mutant by the proof script
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    vtp_kinematics u_kinematics (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .kin_start     (kin_start),
      .kin_region    (kin_region),
      .kin_set       (kin_set),
      .kin_kept      (kin_kept),
      .kin_pairs     (kin_pairs),
      .kin_triplets  (kin_triplets),
      .kin_quads     (kin_quads),
      .cuts0         (cuts0),
      .cuts1         (cuts1),
      .kin_req       (kin_req[copy]),
      .kin_we        (kin_we[copy]),
      .kin_addr      (kin_addr[copy]),
      .kin_wmask     (kin_wmask[copy]),
      .kin_wdata     (kin_wdata[copy]),
      .kin_grant     (kin_grant),
      .p0_rdata      (p0_rdata),
      .kres_valid    (kres_valid[copy]),
      .kres_region   (kres_region[copy]),
      .kres_mask     (kres_mask[copy]),
      .kres_passed   (kres_passed[copy]),
      .kres_trig     (kres_trig[copy]),
      .kres_kept     (kres_kept[copy]),
      .kres_pairs    (kres_pairs[copy]),
      .kres_triplets (kres_triplets[copy]),
      .kres_quads    (kres_quads[copy])
    );

    vtp_formatter u_formatter (
      .clk           (clk),
      .rst_n         (rst_n),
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
      .queue_full    (queue_full[copy]),
      .kres_valid    (kres_valid[copy]),
      .kres_region   (kres_region[copy]),
      .kres_mask     (kres_mask[copy]),
      .kres_passed   (kres_passed[copy]),
      .kres_trig     (kres_trig[copy]),
      .kres_kept     (kres_kept[copy]),
      .kres_pairs    (kres_pairs[copy]),
      .kres_triplets (kres_triplets[copy]),
      .kres_quads    (kres_quads[copy]),
      .fmt_rd        (fmt_rd[copy]),
      .fmt_addr      (fmt_addr[copy]),
      .fmt_rdata     (fmt_rdata),
      .dec_valid     (dec_valid[copy]),
      .dec_first     (dec_first[copy]),
      .dec_data      (dec_data[copy]),
      .dec_sent      (dec_sent[copy]),
      .dec_sent_set  (dec_sent_set[copy])
    );
  end

  // The design's fixed schedule hands every accepted event's results to the
  // formatter before its decision is due, which the proof takes as given,
  // with the design copy's own assertions (the proof script makes them
  // assumptions).
  always_comb begin
    if (g_copy[0].u_formatter.match1_valid
        && g_copy[0].u_formatter.entry_outcome[g_copy[0].u_formatter.match1_index][0]) begin
      assume (g_copy[0].u_formatter.take_results);
    end
  end

  // The script cuts pass and m2 to free inputs in both copies once it has
  // checked that neither depends on busy or kres_valid, so they are alike in
  // both copies and the multipliers behind them leave the model.
  always_comb begin
    assume (g_copy[0].u_kinematics.pass == g_copy[1].u_kinematics.pass);
    assume (g_copy[0].u_kinematics.m2 == g_copy[1].u_kinematics.m2);
  end

  // Lemmas, without which the induction does not close. Every register left
  // in the two copies is alike but for busy and kres_valid, and the
  // formatter's bank 0. The mutant's busy differs only after a reset that
  // the design's busy took and the mutant's did not, and the design's
  // kinematics is then idle with an even region. The extra result that follows goes to bank 0
  // while the design's bank 0 is not ready, and the design's bank 0 can only
  // become ready through a result that both copies take alike.
  `define KIN(name) (g_copy[0].u_kinematics.name == g_copy[1].u_kinematics.name)
  `define FMT(name) (g_copy[0].u_formatter.name == g_copy[1].u_formatter.name)

  logic kin_alike;
  logic fmt_alike;
  logic bank0_alike;
  logic busy_ok;
  logic result_ok;
  logic bank0_ok;
  logic design_idle;
  logic design_ready;
  logic bank0_taken;
  logic queue_ok;

  assign kin_alike   = `KIN(event_set) && `KIN(kres_region) && `KIN(kres_kept) && `KIN(kres_pairs) &&
                    `KIN(kres_triplets) && `KIN(kres_quads) && `KIN(read_slot) && `KIN(read_more) &&
                    `KIN(read_wait1) && `KIN(read_wait2) && `KIN(wait_slot) && `KIN(record_full) &&
                    `KIN(record_slot) && `KIN(phase) && `KIN(slot_current) && `KIN(slot_previous) &&
                    `KIN(pass_slot) && `KIN(g_queue[0].slot) && `KIN(g_queue[0].value) &&
                    `KIN(g_queue[1].slot) && `KIN(g_queue[1].value) && `KIN(g_queue[0].u_gate.open_q) &&
                    `KIN(g_queue[1].u_gate.open_q) && `KIN(queue_head) && `KIN(queue_count) &&
                    `KIN(kres_mask) && `KIN(kres_passed) && `KIN(kres_trig) && `KIN(u_record_gate.open_q) &&
                    `KIN(g_phase[0].u_gate.open_q) && `KIN(g_phase[1].u_gate.open_q) &&
                    `KIN(g_phase[2].u_gate.open_q) && `KIN(g_phase[3].u_gate.open_q) &&
                    `KIN(g_phase[4].u_gate.open_q) && `KIN(g_phase[5].u_gate.open_q) &&
                    `KIN(g_phase[6].u_gate.open_q) && `KIN(g_phase[7].u_gate.open_q);
  assign fmt_alike   = `FMT(timer) && `FMT(write_index) && `FMT(lost_pending) && `FMT(entry_valid) &&
                    `FMT(entry_recent) && `FMT(match1_valid) && `FMT(match1_index) && `FMT(match2_valid) &&
                    `FMT(match2_index) && `FMT(match2_results) && `FMT(match3_valid) &&
                    `FMT(match3_index) && `FMT(match3_results) && `FMT(results_ready[1]) &&
                    `FMT(results_region[1]) && `FMT(candidate_mask) && `FMT(read1_valid) &&
                    `FMT(read1_slot) && `FMT(read2_valid) && `FMT(read2_slot) && `FMT(candidate_region) &&
                    `FMT(candidate_tag) && `FMT(candidate_event) && `FMT(u_candidate_gate.open_q) &&
                    `FMT(dec_valid) && `FMT(dec_first) && `FMT(dec_data) && `FMT(g_bank[1].mask) &&
                    `FMT(g_bank[1].passed) && `FMT(g_bank[1].trig) && `FMT(g_bank[1].kept) &&
                    `FMT(g_bank[1].pairs) && `FMT(g_bank[1].triplets) && `FMT(g_bank[1].quads) &&
                    `FMT(g_bank[1].u_gate.open_q) && `FMT(g_entry[0].due) && `FMT(g_entry[0].tag) &&
                    `FMT(g_entry[0].outcome) && `FMT(g_entry[0].truncated) && `FMT(g_entry[0].in_set) &&
                    `FMT(g_entry[0].lost_before) && `FMT(g_entry[0].words) &&
                    `FMT(g_entry[0].event_number) && `FMT(g_entry[0].region) &&
                    `FMT(g_entry[0].u_gate.open_q) && `FMT(g_entry[1].due) && `FMT(g_entry[1].tag) &&
                    `FMT(g_entry[1].outcome) && `FMT(g_entry[1].truncated) && `FMT(g_entry[1].in_set) &&
                    `FMT(g_entry[1].lost_before) && `FMT(g_entry[1].words) &&
                    `FMT(g_entry[1].event_number) && `FMT(g_entry[1].region) &&
                    `FMT(g_entry[1].u_gate.open_q) && `FMT(g_entry[2].due) && `FMT(g_entry[2].tag) &&
                    `FMT(g_entry[2].outcome) && `FMT(g_entry[2].truncated) && `FMT(g_entry[2].in_set) &&
                    `FMT(g_entry[2].lost_before) && `FMT(g_entry[2].words) &&
                    `FMT(g_entry[2].event_number) && `FMT(g_entry[2].region) &&
                    `FMT(g_entry[2].u_gate.open_q) && `FMT(g_entry[3].due) && `FMT(g_entry[3].tag) &&
                    `FMT(g_entry[3].outcome) && `FMT(g_entry[3].truncated) && `FMT(g_entry[3].in_set) &&
                    `FMT(g_entry[3].lost_before) && `FMT(g_entry[3].words) &&
                    `FMT(g_entry[3].event_number) && `FMT(g_entry[3].region) &&
                    `FMT(g_entry[3].u_gate.open_q) && `FMT(g_entry[4].due) && `FMT(g_entry[4].tag) &&
                    `FMT(g_entry[4].outcome) && `FMT(g_entry[4].truncated) && `FMT(g_entry[4].in_set) &&
                    `FMT(g_entry[4].lost_before) && `FMT(g_entry[4].words) &&
                    `FMT(g_entry[4].event_number) && `FMT(g_entry[4].region) &&
                    `FMT(g_entry[4].u_gate.open_q) && `FMT(g_entry[5].due) && `FMT(g_entry[5].tag) &&
                    `FMT(g_entry[5].outcome) && `FMT(g_entry[5].truncated) && `FMT(g_entry[5].in_set) &&
                    `FMT(g_entry[5].lost_before) && `FMT(g_entry[5].words) &&
                    `FMT(g_entry[5].event_number) && `FMT(g_entry[5].region) &&
                    `FMT(g_entry[5].u_gate.open_q) && `FMT(g_entry[6].due) && `FMT(g_entry[6].tag) &&
                    `FMT(g_entry[6].outcome) && `FMT(g_entry[6].truncated) && `FMT(g_entry[6].in_set) &&
                    `FMT(g_entry[6].lost_before) && `FMT(g_entry[6].words) &&
                    `FMT(g_entry[6].event_number) && `FMT(g_entry[6].region) &&
                    `FMT(g_entry[6].u_gate.open_q) && `FMT(g_entry[7].due) && `FMT(g_entry[7].tag) &&
                    `FMT(g_entry[7].outcome) && `FMT(g_entry[7].truncated) && `FMT(g_entry[7].in_set) &&
                    `FMT(g_entry[7].lost_before) && `FMT(g_entry[7].words) &&
                    `FMT(g_entry[7].event_number) && `FMT(g_entry[7].region) &&
                    `FMT(g_entry[7].u_gate.open_q);
  assign bank0_alike = `FMT(g_bank[0].mask) && `FMT(g_bank[0].passed) && `FMT(g_bank[0].trig) &&
                    `FMT(g_bank[0].kept) && `FMT(g_bank[0].pairs) && `FMT(g_bank[0].triplets) &&
                    `FMT(g_bank[0].quads) && `FMT(results_region[0]) && `FMT(g_bank[0].u_gate.open_q);

  assign design_ready = g_copy[0].u_formatter.results_ready[0];
  assign design_idle  = !g_copy[0].u_kinematics.read_more && !g_copy[0].u_kinematics.record_full
                        && !g_copy[0].u_kinematics.read_wait1 && !g_copy[0].u_kinematics.read_wait2
                        && !g_copy[0].u_kinematics.slot_current && !g_copy[0].u_kinematics.slot_previous
                        && g_copy[0].u_kinematics.queue_count == 2'd0 && !kres_valid[0]
                        && !kres_region[0][0] && !design_ready;
  assign busy_ok      = `KIN(busy) || (g_copy[1].u_kinematics.busy && design_idle);
  assign result_ok    = (kres_valid[0] == kres_valid[1]
                         || (kres_valid[1] && !kres_region[0][0] && !design_ready
                             && !g_copy[0].u_kinematics.busy))
                        && !(kres_valid[0] && g_copy[0].u_kinematics.busy)
                        && !(kres_valid[1] && g_copy[1].u_kinematics.busy);
  assign bank0_taken  = (g_copy[0].u_formatter.match2_results
                         && !g_copy[0].u_formatter.entry_region[g_copy[0].u_formatter.match2_index][0])
                        || (g_copy[0].u_formatter.match3_results
                            && !g_copy[0].u_formatter.entry_region[g_copy[0].u_formatter.match3_index][0]);
  assign queue_ok     = (!g_copy[0].u_formatter.match1_valid
                         || g_copy[0].u_formatter.entry_due[g_copy[0].u_formatter.match1_index]
                            == 11'(g_copy[0].u_formatter.timer - 11'd1))
                        && (!g_copy[0].u_formatter.match2_valid
                            || g_copy[0].u_formatter.entry_due[g_copy[0].u_formatter.match2_index]
                               == 11'(g_copy[0].u_formatter.timer - 11'd2))
                        && (!g_copy[0].u_formatter.match3_valid
                            || g_copy[0].u_formatter.entry_due[g_copy[0].u_formatter.match3_index]
                               == 11'(g_copy[0].u_formatter.timer - 11'd3))
                        && (g_copy[0].u_formatter.match2_valid || !g_copy[0].u_formatter.match2_results)
                        && (g_copy[0].u_formatter.match3_valid || !g_copy[0].u_formatter.match3_results)
                        && (!g_copy[0].u_formatter.match1_valid
                         || g_copy[0].u_formatter.entry_valid[g_copy[0].u_formatter.match1_index])
                        && (!g_copy[0].u_formatter.match2_valid
                            || g_copy[0].u_formatter.entry_valid[g_copy[0].u_formatter.match2_index])
                        && (!g_copy[0].u_formatter.match3_valid
                            || g_copy[0].u_formatter.entry_valid[g_copy[0].u_formatter.match3_index])
                        && !(g_copy[0].u_formatter.match1_valid && g_copy[0].u_formatter.match2_valid
                             && g_copy[0].u_formatter.match1_index == g_copy[0].u_formatter.match2_index)
                        && !(g_copy[0].u_formatter.match1_valid && g_copy[0].u_formatter.match3_valid
                             && g_copy[0].u_formatter.match1_index == g_copy[0].u_formatter.match3_index)
                        && !(g_copy[0].u_formatter.match2_valid && g_copy[0].u_formatter.match3_valid
                             && g_copy[0].u_formatter.match2_index == g_copy[0].u_formatter.match3_index);
  assign bank0_ok     = design_ready ? g_copy[1].u_formatter.results_ready[0] && bank0_alike
                                     : (`FMT(g_bank[0].u_gate.open_q) || !kres_valid[0]) && !bank0_taken;

  `undef KIN
  `undef FMT

  // every output that leaves the two units is the same
  logic same;

  always_comb begin
    same = kin_req[0] == kin_req[1]
           && kin_we[0] == kin_we[1]
           && kin_addr[0] == kin_addr[1]
           && kin_wmask[0] == kin_wmask[1]
           && kin_wdata[0] == kin_wdata[1]
           && queue_full[0] == queue_full[1]
           && fmt_rd[0] == fmt_rd[1]
           && fmt_addr[0] == fmt_addr[1]
           && dec_valid[0] == dec_valid[1]
           && dec_first[0] == dec_first[1]
           && dec_data[0] == dec_data[1]
           && dec_sent[0] == dec_sent[1]
           && dec_sent_set[0] == dec_sent_set[1];
  end

  // the refutation tasks keep only the first
  always_comb begin
    outputs_alike : assert (same);
    lemmas : assert (kin_alike && fmt_alike && busy_ok && result_ok && bank0_ok && queue_ok);
  end

  // the mutant's extra result after a reset between two clk edges is reachable
  always_comb begin
    cover (kres_valid[1] && !kres_valid[0]);
  end

endmodule
