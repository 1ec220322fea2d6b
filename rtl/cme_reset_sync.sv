module cme_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic capture;
  logic settle;
  logic functional;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      capture <= 1'b0;
      settle <= 1'b0;
    end else begin
      capture <= 1'b1;
      settle <= capture;
    end
  end

  // the tester drives every reset directly
  // the bypass is built from kit cells, so that synthesis cannot merge the raw reset into a gate
  // whose function test_mode alone does not cut in functional mode.
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (raw_rst_n),
    .B1 (functional),
    .B2 (settle),
    .Y  (sync_rst_n)
  );

endmodule
