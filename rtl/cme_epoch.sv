module cme_epoch (
  input  logic        clk,
  input  logic        step,
  output logic [31:0] epoch
);

  // no reset: a reset of all four domains must not bring back the epoch of the calls before it, so the
  // count starts from its power-on value and only ever steps
  always_ff @(posedge clk) begin
    if (step) begin
      epoch <= epoch + 32'd1;
    end
  end

endmodule
