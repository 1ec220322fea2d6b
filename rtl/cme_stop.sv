module cme_stop (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic dut_in_core_rst_n,

  input  logic dut_clk,
  input  logic dut_rst_n,

  input  logic dut_in_reset,
  input  logic stop_set,
  input  logic ingress_valid,
  input  logic blocking_waiting,
  input  logic stop_ack,

  output logic dut_link_up,
  output logic dut_link_run,
  output logic stop_clear,
  output logic stop_req
);

  logic set_seen;
  logic ack_seen;
  logic ack_wait;
  logic empty_before;
  logic request_up;
  logic clear_now;

  // dut link state in core, and its view in dut
  cme_link_reset u_dut_link (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .far_rst_n    (dut_in_core_rst_n),
    .far_in_reset (dut_in_reset),
    .link_up      (dut_link_up)
  );

  cme_sync #(
    .WIDTH (1)
  ) u_link_sync (
    .clk      (dut_clk),
    .rst_n    (dut_rst_n),
    .data_in  (dut_link_up),
    .data_out (dut_link_run)
  );

  // request and acknowledge in core
  cme_sync #(
    .WIDTH (1)
  ) u_set_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (stop_set),
    .data_out (set_seen)
  );

  // stop_ack rises only after dut_clk has stopped, so no dut flop could sample it
  cme_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (stop_ack),
    .data_out (ack_seen)
  );

  // clear once the stopped design has nothing left in flight
  // the input queue must stay empty for two cycles so that a header written at the last dut edge,
  // whose pointer is still in the synchronizer when the acknowledge arrives, is seen first.
  assign request_up = set_seen ^ stop_clear;
  assign clear_now = request_up && ack_seen && !ack_wait && empty_before && !ingress_valid && !blocking_waiting;

  // the clear toggle and the acknowledge wait are reset with the link, so that the clear end of the
  // crossing restarts together with the set toggle after a dut reset alone. The acknowledge wait starts
  // at 1, because stop_ack may still be high from a stop that the reset released.
  always_ff @(posedge core_clk) begin
    if (!dut_link_up) begin
      stop_clear <= 1'b0;
      ack_wait <= 1'b1;
      empty_before <= 1'b0;
    end else begin
      if (clear_now) begin
        stop_clear <= set_seen;
      end
      ack_wait <= clear_now || (ack_wait && ack_seen);
      empty_before <= !ingress_valid;
    end
  end

  // stop_req pin
  cme_stop_merge u_merge (
    .set_toggle   (stop_set),
    .clear_toggle (stop_clear),
    .enable       (dut_rst_n && dut_link_up),
    .stop_req     (stop_req)
  );

  // both toggles are equal whenever the pin is enabled
  toggles_equal_at_run: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $rose(dut_link_up) |-> !set_seen && !stop_clear);

endmodule
