module vtp_formatter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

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
  output logic          queue_full,

  input  logic          kres_valid,
  input  logic [2:0]    kres_region,
  input  logic [31:0]   kres_mask,
  input  logic [5:0]    kres_passed,
  input  logic [2:0]    kres_trig,
  input  logic [5:0]    kres_kept,
  input  logic [4:0]    kres_pairs,
  input  logic [3:0]    kres_triplets,
  input  logic [3:0]    kres_quads,

  output logic          fmt_rd,
  output logic [7:0]    fmt_addr,
  input  logic [87:40]  fmt_rdata,

  output logic          dec_valid,
  output logic          dec_first,
  output logic [63:0]   dec_data,
  output logic          dec_sent,
  output logic          dec_sent_set
);

  // the entry is matched three edges before its decision word leaves at E + 1536,
  // and evt_valid is seen evt_age + 4 edges after E
  localparam logic [10:0] MATCH_DELAY = 11'd1529;

  logic [10:0] timer;
  logic        alloc;
  logic [2:0]  write_index;
  logic        lost_pending;
  logic [2:0]  next_index;
  logic [10:0] oldest_elapsed;
  logic [10:0] next_elapsed;
  logic [11:0] end_window;
  logic        oldest_full;
  logic        next_full;
  logic [1:0]  sweep_age;

  logic [7:0]  entry_valid;
  logic [7:0]  entry_recent;
  logic [10:0] entry_due [8];
  logic [7:0]  entry_tag [8];
  logic [2:0]  entry_outcome [8];
  logic        entry_truncated [8];
  logic        entry_set [8];
  logic        entry_lost_before [8];
  logic [5:0]  entry_words [8];
  logic [15:0] entry_event [8];
  logic [2:0]  entry_region [8];

  logic [7:0]  match;
  logic [2:0]  match_index;
  logic        match1_valid;
  logic [2:0]  match1_index;
  logic        match2_valid;
  logic [2:0]  match2_index;
  logic        match2_results;
  logic        match3_valid;
  logic [2:0]  match3_index;
  logic        match3_results;
  logic        take_results;
  logic        results_ready [2];
  logic [2:0]  results_region [2];
  logic [31:0] results_mask [2];
  logic [5:0]  results_passed [2];
  logic [2:0]  results_trig [2];
  logic [5:0]  results_kept [2];
  logic [4:0]  results_pairs [2];
  logic [3:0]  results_triplets [2];
  logic [3:0]  results_quads [2];
  logic        take_bank;
  logic        word_bank;

  logic [31:0] candidate_mask;
  logic [2:0]  candidate_region;
  logic [7:0]  candidate_tag;
  logic [3:0]  candidate_event;
  logic [4:0]  candidate_slot;
  logic        read_issue;
  logic        read1_valid;
  logic [4:0]  read1_slot;
  logic        read2_valid;
  logic [4:0]  read2_slot;
  logic        consume;
  logic [3:0]  candidate_index;

  logic [63:0] decision_word;
  logic [63:0] candidate_word;

  // The queue is full for an event ending at E when the eighth latest event
  // before it still occupies the queue at E. For a malformed event E lies
  // end_age edges before the report, so that event may have left already, and
  // its leave time is kept in the entry until the slot is reused.
  // Both candidates for that event are evaluated, so that an allocation seen at
  // the same edge only selects between them.
  assign alloc          = evt_valid && !evt_lost;
  assign next_index     = write_index + 3'd1;
  assign end_window     = 12'(end_age) + 12'd6;
  assign oldest_elapsed = timer - entry_due[write_index];
  assign next_elapsed   = timer - entry_due[next_index];
  assign oldest_full    = entry_valid[write_index]
                          || (entry_recent[write_index] && 12'(oldest_elapsed) < end_window);
  assign next_full      = entry_valid[next_index]
                          || (entry_recent[next_index] && 12'(next_elapsed) < end_window);
  assign queue_full     = alloc ? next_full : oldest_full;
  assign sweep_age      = 2'((timer - entry_due[timer[2:0]]) >> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer        <= '0;
      write_index  <= '0;
      lost_pending <= 1'b0;
    end else begin
      timer <= timer + 11'd1;
      if (alloc) begin
        write_index  <= write_index + 3'd1;
        lost_pending <= 1'b0;
      end else if (evt_valid) begin
        lost_pending <= 1'b1;
      end
    end
  end

  // decision queue; a sent entry stays recent until 1536 edges after its match,
  // which one shared compare checks for each slot in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_recent <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (alloc && write_index == 3'(i)) begin
          entry_valid[i]  <= 1'b1;
          entry_recent[i] <= 1'b0;
        end else if (match3_valid && match3_index == 3'(i)) begin
          entry_valid[i]  <= 1'b0;
          entry_recent[i] <= 1'b1;
        end else if (timer[2:0] == 3'(i) && sweep_age == 2'b11) begin
          entry_recent[i] <= 1'b0;
        end
      end
    end
  end

  // each entry and bank keeps its registers in its own generate block, on its own gate
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [10:0] due;
    logic [7:0]  tag;
    logic [2:0]  outcome;
    logic        truncated;
    logic        in_set;
    logic        lost_before;
    logic [5:0]  words;
    logic [15:0] event_number;
    logic [2:0]  region;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      due          <= timer + MATCH_DELAY - evt_age;
      tag          <= evt_tag;
      outcome      <= {evt_malformed, evt_overrun, evt_accepted};
      truncated    <= evt_truncated;
      in_set       <= evt_set;
      lost_before  <= lost_pending;
      words        <= evt_words;
      event_number <= event_count;
      region       <= evt_region;
    end

    assign entry_due[i]         = due;
    assign entry_tag[i]         = tag;
    assign entry_outcome[i]     = outcome;
    assign entry_truncated[i]   = truncated;
    assign entry_set[i]         = in_set;
    assign entry_lost_before[i] = lost_before;
    assign entry_words[i]       = words;
    assign entry_event[i]       = event_number;
    assign entry_region[i]      = region;
  end

  // due entry, three edges ahead
  always_comb begin
    match_index = '0;
    for (int i = 0; i < 8; i++) begin
      match[i] = entry_valid[i] && entry_due[i] == timer;
      if (match[i]) begin
        match_index = 3'(i);
      end
    end
  end

  // results are used only if they are the event's own, so late ones give zero counts
  assign take_bank = entry_region[match1_index][0];
  assign take_results = match1_valid && entry_outcome[match1_index][0] && results_ready[take_bank]
                        && results_region[take_bank] == entry_region[match1_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match1_valid   <= 1'b0;
      match1_index   <= '0;
      match2_valid   <= 1'b0;
      match2_index   <= '0;
      match2_results <= 1'b0;
      match3_valid   <= 1'b0;
      match3_index   <= '0;
      match3_results <= 1'b0;
      results_ready[0]  <= 1'b0;
      results_ready[1]  <= 1'b0;
      results_region[0] <= 3'd0;
      results_region[1] <= 3'd0;
    end else begin
      match1_valid   <= |match;
      match1_index   <= match_index;
      match2_valid   <= match1_valid;
      match2_index   <= match1_index;
      match2_results <= take_results;
      match3_valid   <= match2_valid;
      match3_index   <= match2_index;
      match3_results <= match2_results;
      if (kres_valid) begin
        results_ready[kres_region[0]]  <= 1'b1;
        results_region[kres_region[0]] <= kres_region;
      end
    end
  end

  // The next accepted event can finish its kinematics before this one's
  // decision leaves, so results are kept in two banks by region parity.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_clk;
    logic [31:0] mask;
    logic [5:0]  passed;
    logic [2:0]  trig;
    logic [5:0]  kept;
    logic [4:0]  pairs;
    logic [3:0]  triplets;
    logic [3:0]  quads;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (kres_valid && kres_region[0] == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      mask     <= kres_mask;
      passed   <= kres_passed;
      trig     <= kres_trig;
      kept     <= kres_kept;
      pairs    <= kres_pairs;
      triplets <= kres_triplets;
      quads    <= kres_quads;
    end

    assign results_mask[b]     = mask;
    assign results_passed[b]   = passed;
    assign results_trig[b]     = trig;
    assign results_kept[b]     = kept;
    assign results_pairs[b]    = pairs;
    assign results_triplets[b] = triplets;
    assign results_quads[b]    = quads;
  end

  // candidate words, read two edges ahead through port 1
  always_comb begin
    candidate_slot = '0;
    for (int i = 31; i >= 0; i--) begin
      if (candidate_mask[i]) begin
        candidate_slot = 5'(i);
      end
    end
  end

  // port 1 keeps its read data until the next read, so a read is held back while
  // a decision word would leave the record in the port unsent
  assign consume    = read2_valid && !match3_valid;
  assign read_issue = |candidate_mask
                      && (!match2_valid || (!read1_valid && (!read2_valid || consume)));
  assign fmt_rd     = read_issue;
  assign fmt_addr   = {candidate_region, candidate_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_mask <= '0;
      read1_valid    <= 1'b0;
      read1_slot     <= '0;
      read2_valid    <= 1'b0;
      read2_slot     <= '0;
    end else begin
      if (take_results) begin
        candidate_mask <= results_mask[take_bank];
      end else if (read_issue) begin
        candidate_mask[candidate_slot] <= 1'b0;
      end
      read1_valid <= read_issue;
      read1_slot  <= candidate_slot;
      if (read1_valid) begin
        read2_valid <= 1'b1;
        read2_slot  <= read1_slot;
      end else if (consume) begin
        read2_valid <= 1'b0;
      end
    end
  end

  logic candidate_clk;

  vtp_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (take_results),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_region <= entry_region[match1_index];
    candidate_tag    <= entry_tag[match1_index];
    candidate_event  <= entry_event[match1_index][3:0];
  end

  // output words
  assign candidate_index = read2_slot[4:3] == 2'b11 ? {1'b0, read2_slot[2:0]} : read2_slot[3:0];

  assign word_bank = entry_region[match3_index][0];

  assign decision_word = {
    entry_event[match3_index],
    match3_results ? results_trig[word_bank] : 3'd0,
    match3_results ? results_passed[word_bank] : 6'd0,
    match3_results ? results_quads[word_bank] : 4'd0,
    match3_results ? results_triplets[word_bank] : 4'd0,
    match3_results ? results_pairs[word_bank] : 5'd0,
    match3_results ? results_kept[word_bank] : 6'd0,
    entry_words[match3_index],
    entry_lost_before[match3_index],
    entry_set[match3_index],
    entry_truncated[match3_index],
    entry_outcome[match3_index],
    entry_tag[match3_index]
  };

  assign candidate_word = {
    candidate_event,
    fmt_rdata[87:72],
    fmt_rdata[71:62],
    fmt_rdata[59:40],
    candidate_index,
    fmt_rdata[61:60],
    candidate_tag
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_data  <= '0;
    end else begin
      dec_valid <= match3_valid || read2_valid;
      dec_first <= match3_valid;
      if (match3_valid) begin
        dec_data <= decision_word;
      end else if (read2_valid) begin
        dec_data <= candidate_word;
      end else begin
        dec_data <= '0;
      end
    end
  end

  assign dec_sent     = dec_first;
  assign dec_sent_set = dec_data[12];

  read_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    !(read1_valid && read2_valid && !consume));
  queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc && entry_valid[write_index]));
  age_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc && evt_age > 11'd1400));
  one_stream : assert property (@(posedge clk) disable iff (!rst_n)
    !(take_results && (|candidate_mask || read1_valid || read2_valid)));

endmodule
