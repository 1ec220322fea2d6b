module cme_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] grant_index
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // first request after the last grant, wrapping
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = INDEX_WIDTH'(i) > last;
    end
  end

  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = candidates[i] && !seen;
      seen     = seen || candidates[i];
    end
  end

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_WIDTH'(i);
      end
    end
  end

endmodule
