module cme_link_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic far_rst_n,
  input  logic far_in_reset,
  output logic link_up
);

  logic far_reset_seen;
  logic release_wait;

  // the flag synchronizer has no reset: it must keep sampling the far end while the core itself is
  // in reset, or a far end that leaves reset quickly could be missed.
  cme_sync #(
    .WIDTH (1)
  ) u_flag_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (far_in_reset),
    .data_out (far_reset_seen)
  );

  // wait for the far end to be reset, then released
  // during a reset of either end the state follows the far flag, so the last cycle of the reset
  // decides: a far end already in reset (flag 1) needs only its release, while a far end whose clock
  // has not yet run (flag 0) must first be seen entering reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !far_rst_n) begin
      release_wait <= far_reset_seen;
      link_up <= 1'b0;
    end else begin
      release_wait <= release_wait || far_reset_seen;
      link_up <= link_up || (release_wait && !far_reset_seen);
    end
  end

  // a far reset always reaches the core through far_rst_n before the flag rises
  run_without_far_reset: assert property (@(posedge clk) disable iff (!core_rst_n || !far_rst_n)
    link_up |-> !far_reset_seen);

endmodule
