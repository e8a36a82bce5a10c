module vtp_ring (
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_update,
  input  logic          ring_capture,
  output logic          ring_out,
  output logic          ring_busy,

  output logic          update_req,
  input  logic          update_ack,
  output logic [175:0]  ring_cuts,

  output logic          capture_req,
  input  logic          capture_ack,
  input  logic [79:0]   counter_snapshot,
  input  logic          core_ready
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

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    UPDATE,
    UPDATE_DONE,
    CAPTURE,
    CAPTURE_CHECK,
    CAPTURE_DONE
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [255:0] ring;
  logic [79:0]  capture_hold;
  logic [1:0]   age;
  logic         update_seen;
  logic         capture_seen;
  logic         ready_seen;
  logic         shift;
  logic         commit;

  assign ring_out  = ring[0];
  assign ring_cuts = ring[175:0];

  vtp_sync u_update_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (update_ack),
    .q     (update_seen)
  );

  vtp_sync u_capture_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (capture_ack),
    .q     (capture_seen)
  );

  vtp_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  assign shift  = !ring_busy && ring_shift;
  assign commit = state == CAPTURE_CHECK && capture_seen && age == 2'd2;

  // controls and handshakes
  always_comb begin
    state_next = state;
    case (state)
      // the synchronisers hold reset values for two edges after the release
      SETTLE: begin
        if (age == 2'd2 && !update_seen && !capture_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (!ring_busy && !ring_shift && ring_update) begin
          state_next = UPDATE;
        end else if (!ring_busy && !ring_shift && ring_capture) begin
          state_next = CAPTURE;
        end
      end
      UPDATE: begin
        if (update_seen) begin
          state_next = UPDATE_DONE;
        end
      end
      UPDATE_DONE: begin
        if (!update_seen) begin
          state_next = IDLE;
        end
      end
      CAPTURE: begin
        if (capture_seen) begin
          state_next = CAPTURE_CHECK;
        end
      end
      // a snapshot is kept only if the acknowledge is still seen three edges after the load
      CAPTURE_CHECK: begin
        if (!capture_seen) begin
          state_next = CAPTURE;
        end else if (commit) begin
          state_next = CAPTURE_DONE;
        end
      end
      default: begin
        if (!capture_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SETTLE;
      age         <= '0;
      ring_busy   <= 1'b1;
      update_req  <= 1'b0;
      capture_req <= 1'b0;
    end else begin
      state     <= state_next;
      ring_busy <= state_next != IDLE || !ready_seen;
      if (state == SETTLE || state == CAPTURE_CHECK) begin
        age <= age + 2'(age != 2'd2);
      end else begin
        age <= '0;
      end
      if (state_next == UPDATE) begin
        update_req <= 1'b1;
      end else if (state_next == UPDATE_DONE) begin
        update_req <= 1'b0;
      end
      if (state_next == CAPTURE) begin
        capture_req <= 1'b1;
      end else if (state_next == CAPTURE_DONE) begin
        capture_req <= 1'b0;
      end
    end
  end

  logic hold_clk;

  vtp_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (state == CAPTURE && capture_seen),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    capture_hold <= counter_snapshot;
  end

  // Ring register: the cuts load only by shifting, the status field also by
  // a capture. Both gates also open in reset, because a simulation that
  // starts in reset sees no reset edge and the ring would keep its start value.
  logic cuts_clk;
  logic status_clk;

  vtp_clock_gate u_cuts_gate (
    .clk         (ring_clk),
    .enable      (shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cuts_clk)
  );

  vtp_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (shift | commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge cuts_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring[175:0] <= CUTS_RESET;
    end else begin
      ring[175:0] <= ring[176:1];
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring[255:176] <= 80'd0;
    end else if (shift) begin
      ring[255:176] <= {ring_in, ring[255:177]};
    end else begin
      ring[255:176] <= capture_hold;
    end
  end

endmodule
