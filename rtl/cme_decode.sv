module cme_decode #(
  parameter int WIDTH   = 7,
  parameter int OUTPUTS = 1 << WIDTH
) (
  input  logic               enable,
  input  logic [WIDTH-1:0]   index,
  output logic [OUTPUTS-1:0] onehot
);

  localparam int LOW_WIDTH  = (WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // two predecoded halves, one AND per output
  logic [(1 << LOW_WIDTH)-1:0]  low;
  logic [(1 << HIGH_WIDTH)-1:0] high;

  always_comb begin
    for (int i = 0; i < (1 << LOW_WIDTH); i++) begin
      low[i] = index[LOW_WIDTH-1:0] == LOW_WIDTH'(i);
    end
    for (int i = 0; i < (1 << HIGH_WIDTH); i++) begin
      high[i] = enable && (index[WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(i));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      onehot[o] = high[o >> LOW_WIDTH] && low[o % (1 << LOW_WIDTH)];
    end
  end

endmodule
