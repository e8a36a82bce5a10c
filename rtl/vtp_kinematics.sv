module vtp_kinematics (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           kin_start,
  input  logic [2:0]     kin_region,
  input  logic           kin_set,
  input  logic [5:0]     kin_kept,
  input  logic [4:0]     kin_pairs,
  input  logic [3:0]     kin_triplets,
  input  logic [3:0]     kin_quads,

  input  logic [175:96]  cuts0,
  input  logic [175:96]  cuts1,

  output logic           kin_req,
  output logic           kin_we,
  output logic [7:0]     kin_addr,
  output logic [15:0]    kin_wmask,
  output logic [127:0]   kin_wdata,
  input  logic           kin_grant,
  input  logic [127:0]   p0_rdata,

  output logic           kres_valid,
  output logic [2:0]     kres_region,
  output logic [31:0]    kres_mask,
  output logic [5:0]     kres_passed,
  output logic [2:0]     kres_trig,
  output logic [5:0]     kres_kept,
  output logic [4:0]     kres_pairs,
  output logic [3:0]     kres_triplets,
  output logic [3:0]     kres_quads
);

  logic               busy;
  logic               event_set;
  logic [175:96]      cuts;
  logic [15:0]        pz_min;
  logic [15:0]        m2_lo;
  logic [15:0]        m2_hi;
  logic [15:0]        dir_max;
  logic [15:0]        mcorr_max;

  logic [4:0]         read_slot;
  logic               read_more;
  logic [4:0]         next_slot;
  logic               next_more;
  logic [4:0]         start_slot;
  logic               start_more;

  logic               want_read;
  logic               read_grant;
  logic               write_grant;
  logic               read_wait1;
  logic               read_wait2;
  logic [4:0]         wait_slot;

  logic               record_full;
  logic [4:0]         record_slot;
  logic signed [11:0] xv;
  logic signed [11:0] yv;
  logic signed [15:0] zv;
  logic signed [13:0] pxv;
  logic signed [13:0] pyv;
  logic [13:0]        pzv;
  logic [13:0]        ev;
  logic [13:0]        pxv_abs;
  logic [13:0]        pyv_abs;
  logic [15:0]        zv_unsigned;

  logic [2:0]         phase;
  logic               issue;
  logic               slot_current;
  logic               slot_previous;

  logic [4:0]         queue_slot [2];
  logic [15:0]        queue_m2 [2];
  logic               queue_head;
  logic [1:0]         queue_count;
  logic               queue_push;
  logic               queue_tail;

  logic [2:0]         phase_next;
  logic               set_next;
  logic [175:96]      cuts_next;
  logic [15:0]        dir_max_next;
  logic [15:0]        mcorr_max_next;
  logic signed [16:0] operand_x [2];
  logic [15:0]        operand_y [2];
  logic signed [16:0] early_x [2];
  logic [15:0]        early_y [2];
  logic [15:0]        late_y [2];
  logic [23:0]        partial_low [2];
  logic [23:0]        partial_high [2];
  logic [15:0]        partial_sign [2];
  logic signed [32:0] product_sum [2];
  logic signed [32:0] product [2];

  logic signed [29:0] m2_partial;
  logic signed [29:0] m2_signed;
  logic [15:0]        m2;
  logic signed [32:0] margin_next;
  logic signed [32:0] mcorr_margin;
  logic [31:0]        mcorr_square;
  logic [28:0]        term_a;
  logic [28:0]        term_b;
  logic [29:0]        term_q;
  logic [29:0]        term_ab;
  logic [46:0]        mcorr_rhs;
  logic [32:0]        dir_rhs;
  logic [45:0]        mcorr_lhs;
  logic               z_ok;
  logic               pz_ok;
  logic               window_ok;
  logic               dir_ok;
  logic               mcorr_ok;
  logic [4:0]         pass_slot;
  logic               pass;

  logic signed [29:0] difference;
  logic [28:0]        difference_negated;
  logic [28:0]        difference_abs;
  logic [29:0]        q_from_a;
  logic [29:0]        q_from_b;

  // cut set of the event
  assign cuts      = event_set ? cuts1 : cuts0;
  assign pz_min    = cuts[111:96];
  assign m2_lo     = cuts[127:112];
  assign m2_hi     = cuts[143:128];
  assign dir_max   = cuts[159:144];
  assign mcorr_max = cuts[175:160];

  // event registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      event_set         <= 1'b0;
      kres_region   <= '0;
      kres_kept     <= '0;
      kres_pairs    <= '0;
      kres_triplets <= '0;
      kres_quads    <= '0;
      kres_valid    <= 1'b0;
    end else begin
      kres_valid <= 1'b0;
      if (kin_start) begin
        busy          <= 1'b1;
        event_set         <= kin_set;
        kres_region   <= kin_region;
        kres_kept     <= kin_kept;
        kres_pairs    <= kin_pairs;
        kres_triplets <= kin_triplets;
        kres_quads    <= kin_quads;
      end else if (busy && !read_more && !record_full && !read_wait1 && !read_wait2
                   && !slot_current && !slot_previous && queue_count == 2'd0) begin
        busy       <= 1'b0;
        kres_valid <= 1'b1;
      end
    end
  end

  // kept slots in order: pairs, triplets, four-body
  always_comb begin
    start_more = 1'b1;
    start_slot = 5'd0;
    if (kin_pairs == 5'd0) begin
      if (kin_triplets != 4'd0) begin
        start_slot = 5'd16;
      end else if (kin_quads != 4'd0) begin
        start_slot = 5'd24;
      end else begin
        start_more = 1'b0;
      end
    end
  end

  always_comb begin
    next_more = 1'b1;
    next_slot = read_slot + 5'd1;
    if (read_slot[4:3] == 2'b11) begin
      if ({1'b0, read_slot[2:0]} + 4'd1 >= kres_quads) begin
        next_more = 1'b0;
      end
    end else if (read_slot[4]) begin
      if ({1'b0, read_slot[2:0]} + 4'd1 >= kres_triplets) begin
        next_slot = 5'd24;
        next_more = kres_quads != 4'd0;
      end
    end else begin
      if ({1'b0, read_slot[3:0]} + 5'd1 >= kres_pairs) begin
        if (kres_triplets != 4'd0) begin
          next_slot = 5'd16;
        end else begin
          next_slot = 5'd24;
          next_more = kres_quads != 4'd0;
        end
      end
    end
  end

  // port 0 requests, record reads ahead of write-back
  assign want_read   = read_more && !record_full && !read_wait1 && !read_wait2
                       && !(slot_current && phase < 3'd3);
  assign kin_req     = want_read || queue_count != 2'd0;
  assign kin_we      = !want_read;
  assign kin_addr    = {kres_region, want_read ? read_slot : queue_slot[queue_head]};
  assign kin_wmask   = 16'h0600;
  assign kin_wdata   = {40'd0, queue_m2[queue_head], 72'd0};
  assign read_grant  = kin_grant && want_read;
  assign write_grant = kin_grant && !want_read && queue_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot   <= '0;
      read_more   <= 1'b0;
      read_wait1  <= 1'b0;
      read_wait2  <= 1'b0;
      wait_slot   <= '0;
      record_full <= 1'b0;
    end else begin
      read_wait1 <= read_grant;
      read_wait2 <= read_wait1;
      if (kin_start) begin
        read_slot <= start_slot;
        read_more <= start_more;
      end else if (read_grant) begin
        read_slot <= next_slot;
        read_more <= next_more;
        wait_slot <= read_slot;
      end
      if (read_wait2) begin
        record_full <= 1'b1;
      end else if (issue) begin
        record_full <= 1'b0;
      end
    end
  end

  // record buffer, held by the issued candidate until its sixth cycle
  logic record_clk;

  vtp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (read_wait2),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_slot <= wait_slot;
    xv          <= p0_rdata[11:0];
    yv          <= p0_rdata[23:12];
    zv          <= p0_rdata[39:24];
    pxv         <= p0_rdata[85:72];
    pyv         <= p0_rdata[99:86];
    pzv         <= p0_rdata[113:100];
    ev          <= p0_rdata[127:114];
    pxv_abs     <= p0_rdata[85] ? 14'(-p0_rdata[85:72]) : p0_rdata[85:72];
    pyv_abs     <= p0_rdata[99] ? 14'(-p0_rdata[99:86]) : p0_rdata[99:86];
  end

  // a positive zv is below 2^15, and any other fails the cut anyway
  assign zv_unsigned = {1'b0, zv[14:0]};

  // eight-cycle issue slots
  assign issue = phase == 3'd7 && record_full && queue_count != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      slot_current  <= 1'b0;
      slot_previous <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        slot_current  <= issue;
        slot_previous <= slot_current;
      end
    end
  end

  // multiplier operands, registered one cycle ahead
  // The first candidate's squared cut can be loaded in the kin_start cycle,
  // so the operands take the set of the incoming event there.
  assign phase_next     = phase + 3'd1;
  assign set_next       = kin_start ? kin_set : event_set;
  assign cuts_next      = set_next ? cuts1 : cuts0;
  assign dir_max_next   = cuts_next[159:144];
  assign mcorr_max_next = cuts_next[175:160];

  always_comb begin
    early_y[0] = 16'd0;
    early_y[1] = 16'd0;
    case (phase_next)
      3'd0: begin
        early_x[0] = 17'(ev);
        early_y[0] = 16'(ev);
        early_x[1] = 17'(pxv_abs);
        early_y[1] = 16'(pxv_abs);
      end
      3'd1: begin
        early_x[0] = 17'(pyv_abs);
        early_y[0] = 16'(pyv_abs);
        early_x[1] = 17'(pzv);
        early_y[1] = 16'(pzv);
      end
      3'd2: begin
        early_x[0] = 17'(pxv);
        early_y[0] = zv_unsigned;
        early_x[1] = 17'(xv);
        early_y[1] = 16'(pzv);
      end
      3'd3: begin
        early_x[0] = 17'(pyv);
        early_y[0] = zv_unsigned;
        early_x[1] = 17'(yv);
        early_y[1] = 16'(pzv);
      end
      3'd4: begin
        early_x[0] = 17'(zv_unsigned);
        early_y[0] = 16'(pzv);
        early_x[1] = 17'(mcorr_max_next);
        early_y[1] = mcorr_max_next;
      end
      3'd5: begin
        early_x[0] = 17'(zv_unsigned);
        early_x[1] = 17'(zv_unsigned);
      end
      3'd6: begin
        early_x[0] = 17'(dir_max_next);
        early_x[1] = 17'(dir_max_next);
      end
      default: begin
        early_x[0] = 17'(mcorr_max_next);
        early_x[1] = 17'(mcorr_max_next);
      end
    endcase
  end

  // The second factors of phases 5 to 7 are written only in the cycle
  // before, so they are taken from the arithmetic ahead of their registers.
  // The early operand is zero in those phases and joins them in the last gate.
  always_comb begin
    case (phase_next)
      3'd5: begin
        late_y[0] = margin_next[15:0];
        late_y[1] = margin_next[31:16];
      end
      3'd6: begin
        late_y[0] = product_sum[0][15:0];
        late_y[1] = 16'(product_sum[0][28:16]);
      end
      3'd7: begin
        late_y[0] = term_q[15:0];
        late_y[1] = 16'(term_q[29:16]);
      end
      default: begin
        late_y[0] = 16'd0;
        late_y[1] = 16'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_x[0] <= early_x[0];
    operand_y[0] <= early_y[0] | late_y[0];
    operand_x[1] <= early_x[1];
    operand_y[1] <= early_y[1] | late_y[1];
  end

  // two-stage 17 x 16 multipliers: partial products, then their sum
  for (genvar m = 0; m < 2; m++) begin : g_mult
    always_ff @(posedge clk) begin
      partial_low[m]  <= operand_x[m][15:0] * operand_y[m][7:0];
      partial_high[m] <= operand_x[m][15:0] * operand_y[m][15:8];
      partial_sign[m] <= operand_x[m][16] ? operand_y[m] : 16'd0;
    end

    assign product_sum[m] = $signed(33'(partial_low[m]) + {1'b0, partial_high[m], 8'd0}
                                    - {1'b0, partial_sign[m], 16'd0});

    always_ff @(posedge clk) begin
      product[m] <= product_sum[m];
    end
  end

  // mass and distance arithmetic
  assign m2 = m2_signed[29] ? 16'd0 : (|m2_signed[28:16] ? 16'hffff : m2_signed[15:0]);

  assign difference         = 30'(product[0] - product[1]);
  assign difference_negated = 29'(product[1] - product[0]);
  assign difference_abs     = difference[29] ? difference_negated : difference[28:0];

  assign q_from_a = 30'(term_a) + 30'(term_b[28:1]);
  assign q_from_b = 30'(term_b) + 30'(term_a[28:1]);
  assign term_q   = term_a >= term_b ? q_from_a : q_from_b;

  assign margin_next = $signed({1'b0, mcorr_square}) - $signed({17'd0, m2});

  // each register is written in one phase, on that phase's gate, and read within the next eight cycles
  logic phase_clk [8];

  for (genvar k = 0; k < 8; k++) begin : g_phase
    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[k])
    );
  end

  always_ff @(posedge phase_clk[2]) begin
    m2_partial <= difference;
    mcorr_ok   <= !mcorr_margin[32] && {mcorr_lhs, 1'b0} <= mcorr_rhs;
  end

  always_ff @(posedge phase_clk[3]) begin
    m2_signed <= m2_partial - 30'(product[0]) - 30'(product[1]);
  end

  always_ff @(posedge phase_clk[4]) begin
    mcorr_margin <= margin_next;
    window_ok    <= m2 >= m2_lo && m2 <= m2_hi;
    term_a       <= difference_abs;
    z_ok         <= zv > 16'sd0;
    pz_ok        <= 16'(pzv) >= pz_min;
    pass_slot    <= record_slot;
  end

  always_ff @(posedge phase_clk[5]) begin
    term_b <= difference_abs;
  end

  always_ff @(posedge phase_clk[6]) begin
    term_ab      <= 30'(term_a) + 30'(term_b);
    mcorr_square <= product[1][31:0];
  end

  always_ff @(posedge phase_clk[7]) begin
    mcorr_rhs <= 47'(product[0][31:0]) + {product[1][30:0], 16'd0};
  end

  always_ff @(posedge phase_clk[0]) begin
    dir_rhs <= 33'((45'(product[0][31:0]) + {product[1][28:0], 16'd0}) >> 12);
  end

  always_ff @(posedge phase_clk[1]) begin
    mcorr_lhs <= 46'(product[0][31:0]) + {product[1][29:0], 16'd0};
    dir_ok    <= 33'(term_ab) <= dir_rhs;
  end

  assign pass = z_ok && pz_ok && window_ok && dir_ok && mcorr_ok;

  // write-back queue of m2
  assign queue_push = phase == 3'd4 && slot_current;
  assign queue_tail = queue_head ^ (queue_count == 2'd1);

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        queue_clk;
    logic [4:0]  slot;
    logic [15:0] value;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      slot  <= record_slot;
      value <= m2;
    end

    assign queue_slot[i] = slot;
    assign queue_m2[i]   = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (write_grant) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(write_grant);
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kres_mask   <= '0;
      kres_passed <= '0;
      kres_trig   <= '0;
    end else if (kin_start) begin
      kres_mask   <= '0;
      kres_passed <= '0;
      kres_trig   <= '0;
    end else if (phase == 3'd3 && slot_previous) begin
      kres_mask[pass_slot] <= pass;
      kres_passed          <= kres_passed + 6'(pass);
      if (pass) begin
        if (pass_slot[4:3] == 2'b11) begin
          kres_trig[2] <= 1'b1;
        end else if (pass_slot[4]) begin
          kres_trig[1] <= 1'b1;
        end else begin
          kres_trig[0] <= 1'b1;
        end
      end
    end
  end

  start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(kin_start && busy));
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && queue_count == 2'd2));

endmodule
