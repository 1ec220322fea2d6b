module cme_find_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // binary tree, lower half wins at every node
  logic [WIDTH-1:0]  node_found [LEVELS+1];
  logic [LEVELS-1:0] node_index [LEVELS+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int node = 0; node < WIDTH; node++) begin
        node_found[level][node] = 1'b0;
        node_index[level][node] = '0;
      end
    end

    for (int node = 0; node < WIDTH; node++) begin
      node_found[0][node] = bits[node];
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] | node_found[level-1][2*node+1];
        if (node_found[level-1][2*node]) begin
          node_index[level][node] = node_index[level-1][2*node];
        end else begin
          node_index[level][node] = node_index[level-1][2*node+1];
          node_index[level][node][level-1] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[LEVELS][0];
  assign index = node_index[LEVELS][0];

endmodule
