module cme_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
      settle <= '0;
    end else begin
      capture <= data_in;
      settle <= capture;
    end
  end

  assign data_out = settle;

endmodule
