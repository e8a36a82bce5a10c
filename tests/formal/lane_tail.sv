module lane_tail_check (
  input logic [1:0]  phase,
  input logic [33:0] tail
);

  // in the pair phase the tail is a lower list entry, the key alone
  always_comb begin
    if (!phase[0]) begin
      assert (tail[33] == 1'b0 && tail[13:0] == '0);
    end
  end

endmodule

bind vtp_lane lane_tail_check u_tail_check (
  .phase (phase),
  .tail  (tail)
);
