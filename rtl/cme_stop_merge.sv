module cme_stop_merge (
  input  logic set_toggle,
  input  logic clear_toggle,
  input  logic enable,
  output logic stop_req
);

  logic request;

  // kit cells keep the pin to two gates that synthesis cannot restructure, so that a single moving
  // input never produces a glitch at stop_req
  XOR2x1_ASAP7_75t_R u_request (
    .A (set_toggle),
    .B (clear_toggle),
    .Y (request)
  );

  AND2x2_ASAP7_75t_R u_enable (
    .A (request),
    .B (enable),
    .Y (stop_req)
  );

endmodule
