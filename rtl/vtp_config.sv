module vtp_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          update_req,
  output logic          update_ack,
  input  logic [175:0]  ring_cuts,

  input  logic          sof_valid,
  input  logic          sof_set,
  input  logic          dec_sent,
  input  logic          dec_sent_set,
  input  logic          evt_valid,
  input  logic          evt_lost,
  input  logic          evt_set,

  output logic          active_set,
  output logic [175:0]  cuts0,
  output logic [175:0]  cuts1,
  output logic          core_ready
);

  // ring map reset values, bit 175 down to bit 0
  localparam logic [175:0] CUTS_RESET = {
    16'd250,    // mcorr_max
    16'd164,    // dir_max
    16'd21025,  // m2_hi
    16'd10000,  // m2_lo
    16'd250,    // pz_min
    16'd3600,   // grow_max
    16'd30000,  // z_max
    16'd200,    // z_min
    16'd2500,   // doca_max
    8'd48,      // chi2_max
    8'h01,      // qual_mask
    16'd16      // sig_min
  };

  logic         request;
  logic [4:0]   settle_count;
  logic         loaded;
  logic [1:0]   age;
  logic         take;
  logic         commit;
  logic [175:0] hold;
  logic [3:0]   in_flight0;
  logic [3:0]   in_flight1;
  logic         inactive_idle;

  // events in flight on each set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight0 <= '0;
      in_flight1 <= '0;
    end else begin
      in_flight0 <= in_flight0 + 4'(sof_valid && !sof_set)
                  - 4'(dec_sent && !dec_sent_set)
                  - 4'(evt_valid && evt_lost && !evt_set);
      in_flight1 <= in_flight1 + 4'(sof_valid && sof_set)
                  - 4'(dec_sent && dec_sent_set)
                  - 4'(evt_valid && evt_lost && evt_set);
    end
  end

  assign inactive_idle = active_set ? in_flight0 == 4'd0 : in_flight1 == 4'd0;

  // update handshake
  vtp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_req),
    .q     (request)
  );

  // both acknowledges stay low for 32 edges after a reset, so the ring sees them drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      core_ready   <= 1'b0;
    end else if (!core_ready) begin
      settle_count <= settle_count + 5'd1;
      core_ready   <= settle_count == 5'd31;
    end
  end

  // commit only if the request is still seen three edges after the load, so that
  // a ring reset which clears the ring during the load is never committed
  assign take   = core_ready && request && !loaded && !update_ack;
  assign commit = loaded && request && age == 2'd2 && inactive_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded     <= 1'b0;
      age        <= '0;
      update_ack <= 1'b0;
      active_set <= 1'b0;
    end else begin
      if (take) begin
        loaded <= 1'b1;
        age    <= '0;
      end else if (loaded && !request) begin
        loaded <= 1'b0;
      end else if (commit) begin
        loaded     <= 1'b0;
        update_ack <= 1'b1;
        active_set <= !active_set;
      end else if (loaded && age != 2'd2) begin
        age <= age + 2'd1;
      end else if (update_ack && !request) begin
        update_ack <= 1'b0;
      end
    end
  end

  logic hold_clk;

  vtp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= ring_cuts;
  end

  // cut sets, each on its own gate, open in reset so that a simulation that
  // starts in reset loads the defaults
  logic cuts0_clk;
  logic cuts1_clk;

  vtp_clock_gate u_cuts0_gate (
    .clk         (clk),
    .enable      ((commit & active_set) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cuts0_clk)
  );

  vtp_clock_gate u_cuts1_gate (
    .clk         (clk),
    .enable      ((commit & ~active_set) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cuts1_clk)
  );

  always_ff @(posedge cuts0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cuts0 <= CUTS_RESET;
    end else begin
      cuts0 <= hold;
    end
  end

  always_ff @(posedge cuts1_clk or negedge rst_n) begin
    if (!rst_n) begin
      cuts1 <= CUTS_RESET;
    end else begin
      cuts1 <= hold;
    end
  end

  count_range0 : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_flight0 == 4'd15 && sof_valid && !sof_set));
  count_range1 : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_flight1 == 4'd15 && sof_valid && sof_set));

endmodule
