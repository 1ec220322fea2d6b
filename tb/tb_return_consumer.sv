`timescale 1ns/1ps

module tb_return_consumer #(
  parameter int SITE = 0
) (
  input  logic       dut_clk,
  input  logic       valid,
  output logic       ready,
  input  logic [7:0] ready_percent,
  input  logic       hold
);

  import tb_pkg::*;

  int results_taken = 0;
  longint unsigned random_state = 1;

  function automatic void reseed(int seed);
    random_state = seed_state(seed, 201 + SITE);
  endfunction

  initial
    ready = 1'b1;

  always @(posedge dut_clk) begin
    if (valid && ready)
      results_taken <= results_taken + 1;
    ready <= #DRIVE_DELAY !hold && int'(next_random(random_state) % 100) < int'(ready_percent);
  end

endmodule
