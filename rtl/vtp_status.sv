module vtp_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         evt_valid,
  input  logic         evt_accepted,
  input  logic         evt_overrun,
  input  logic         evt_malformed,
  input  logic         evt_lost,
  output logic [15:0]  event_count,

  input  logic         core_ready,
  input  logic         capture_req,
  output logic         capture_ack,
  output logic [79:0]  counter_snapshot
);

  logic [15:0] accepted_count;
  logic [15:0] overrun_count;
  logic [15:0] malformed_count;
  logic [15:0] lost_count;

  logic        request;
  logic        snapshot_taken;
  logic        take;

  // event counters, on a gate that is also open in reset
  logic count_clk;

  vtp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (evt_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count     <= '0;
      accepted_count  <= '0;
      overrun_count   <= '0;
      malformed_count <= '0;
      lost_count      <= '0;
    end else begin
      event_count     <= event_count + 16'd1;
      accepted_count  <= accepted_count + 16'(evt_accepted);
      overrun_count   <= overrun_count + 16'(evt_overrun);
      malformed_count <= malformed_count + 16'(evt_malformed);
      lost_count      <= lost_count + 16'(evt_lost);
    end
  end

  // capture handshake
  vtp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_req),
    .q     (request)
  );

  // core_ready holds the acknowledge low for 32 edges after a reset
  assign take = core_ready && request && !snapshot_taken && !capture_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_taken <= 1'b0;
      capture_ack    <= 1'b0;
    end else begin
      if (take) begin
        snapshot_taken <= 1'b1;
      end else if (snapshot_taken) begin
        snapshot_taken <= 1'b0;
        capture_ack    <= request;
      end else if (!request) begin
        capture_ack <= 1'b0;
      end
    end
  end

  logic snapshot_clk;

  vtp_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    counter_snapshot <= {lost_count, malformed_count, overrun_count, accepted_count, event_count};
  end

endmodule
