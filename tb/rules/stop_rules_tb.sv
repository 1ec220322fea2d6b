`timescale 1ns/1ps

// The testbench of the sign-off may not reach inside the design, so the rules of the stop_req merge are
// checked here, around the same testbench and its runs.
module stop_rules_tb;

  cme_engine_tb bench ();

  // merge gate and the views of each side
  wire dut_clk = bench.dut.u_ingress.dut_clk;
  wire core_clk = bench.dut.u_stop.core_clk;
  wire set_toggle = bench.dut.u_stop.u_merge.set_toggle;
  wire clear_toggle = bench.dut.u_stop.u_merge.clear_toggle;
  wire enable = bench.dut.u_stop.u_merge.enable;
  wire stop_req = bench.dut.u_stop.u_merge.stop_req;
  wire clear_seen = bench.dut.u_ingress.clear_seen;
  wire set_seen = bench.dut.u_stop.set_seen;
  wire dut_reset_n = bench.dut.u_stop.dut_rst_n;
  wire link_up = bench.dut.u_stop.dut_link_up;

  int checks = 0;
  int errors = 0;

  function automatic void rule(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("STOP RULE %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // set side, sampled before each dut_clk edge
  logic set_before = 1'b0;
  logic clear_seen_before = 1'b0;
  logic clear_before = 1'b0;
  logic dut_reset_n_before = 1'b0;

  always @(posedge dut_clk) begin
    if (set_toggle !== set_before && dut_reset_n_before) begin
      rule(set_before === clear_seen_before, "the set toggle moved while the dut side saw a request up");
      rule(clear_seen_before === clear_before, "the set toggle moved before the dut side had seen the last clear");
    end
    set_before = set_toggle;
    clear_seen_before = clear_seen;
    clear_before = clear_toggle;
    dut_reset_n_before = dut_reset_n;
  end

  // clear side, sampled before each core_clk edge
  logic clear_core_before = 1'b0;
  logic set_seen_before = 1'b0;
  logic set_core_before = 1'b0;
  logic link_up_before = 1'b0;

  always @(posedge core_clk) begin
    if (clear_toggle !== clear_core_before && link_up_before) begin
      rule(set_seen_before !== clear_core_before, "the clear toggle moved while the core saw no request");
      rule(set_seen_before === set_core_before, "the clear toggle moved before the core had seen the last set");
    end
    clear_core_before = clear_toggle;
    set_seen_before = set_seen;
    set_core_before = set_toggle;
    link_up_before = link_up;
  end

  // the two inputs of the exclusive-OR never move within one core_clk period of each other while enabled
  realtime set_moved = -1.0e9;
  realtime clear_moved = -1.0e9;
  realtime enable_moved = -1.0e9;

  always @(set_toggle) begin
    set_moved = $realtime;
    if (enable === 1'b1)
      rule($realtime - clear_moved >= bench.core_period,
           $sformatf("the set toggle moved %0.3f ns after the clear toggle", $realtime - clear_moved));
  end

  always @(clear_toggle) begin
    clear_moved = $realtime;
    if (enable === 1'b1)
      rule($realtime - set_moved >= bench.core_period,
           $sformatf("the clear toggle moved %0.3f ns after the set toggle", $realtime - set_moved));
  end

  // the enable rises only with both toggles equal, so stop_req never rises through it
  always @(enable) begin
    enable_moved = $realtime;
    if (enable === 1'b1)
      rule(set_toggle === clear_toggle, "the stop enable rose with the toggles unequal");
  end

  // stop_req rises only with a set toggle, and falls with a clear toggle or the enable
  always @(stop_req) begin
    realtime moved;
    moved = $realtime;
    #0.001;
    if (stop_req === 1'b1)
      rule(set_moved == moved && enable_moved != moved, "stop_req rose other than through the set toggle");
    else if (stop_req === 1'b0 && bench.u_score.first_release_seen)
      rule(clear_moved == moved || (enable_moved == moved && !enable),
           "stop_req fell other than through the clear toggle or the enable");
  end

  final begin
    $display("STOP RULES %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0)
      $display("STOP RULES PASS");
    else
      $display("STOP RULES FAIL");
  end

endmodule
