`timescale 1ns/1ps

module tb_stop_clock (
  input  logic stop_req,
  output logic dut_clk,
  output logic stop_ack
);

  realtime half_period = 1.0;
  realtime start_delay = 0.77;
  realtime ack_delay = 0.3;
  realtime release_delay = 0.4;
  realtime restart_delay = 1.3;

  // rising edges still given after stop_req rises (0: stop at once)
  int late_edges = 0;

  // stop with dut_clk held high after the edge that raised stop_req, and acknowledge from that edge
  bit stop_high = 1'b0;

  // the acknowledge waits while ack_hold is set, and its fall while release_hold is set
  bit ack_hold = 1'b0;
  bit release_hold = 1'b0;

  // dut_clk stays low while idle is set, as a clock that has not started; parked shows it has stopped
  bit idle = 1'b0;
  bit parked = 1'b0;

  // a random part of the acknowledge delay, in steps of 10 ps
  int ack_spread_steps = 0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  int rising_edges = 0;
  int stops = 0;
  bit halted = 0;
  realtime last_rise_time = 0.0;

  int edges_left = 0;

  // stop_req follows the set toggle of the rising edge within this time
  localparam realtime HIGH_STOP_LOOK = 0.05;

  initial begin
    dut_clk = 1'b0;
    #(start_delay);
    forever begin
      if (idle) begin
        parked = 1'b1;
        wait (!idle);
        parked = 1'b0;
      end
      if (stop_req && edges_left == 0) begin
        halted = 1'b1;
        wait (!stop_req && !stop_ack);
        halted = 1'b0;
        #(restart_delay);
      end else begin
        if (stop_req)
          edges_left = edges_left - 1;
        else
          edges_left = late_edges;
        dut_clk = 1'b1;
        rising_edges = rising_edges + 1;
        last_rise_time = $realtime;
        #(HIGH_STOP_LOOK);
        if (stop_high && stop_req && edges_left == 0) begin
          halted = 1'b1;
          wait (!stop_req && !stop_ack);
          halted = 1'b0;
          #(restart_delay);
          dut_clk = 1'b0;
          #(half_period);
        end else begin
          #(half_period - HIGH_STOP_LOOK);
          dut_clk = 1'b0;
          #(half_period);
        end
      end
    end
  end

  // acknowledge only once no further rising edge can come
  initial begin
    realtime delay;
    int spread;
    stop_ack = 1'b0;
    forever begin
      wait (stop_req);
      if (stop_high) begin
        wait (halted || !stop_req);
      end else if (late_edges == 0) begin
        if (dut_clk)
          @(negedge dut_clk);
      end else begin
        wait (halted || !stop_req);
      end
      delay = ack_delay;
      if (ack_spread_steps > 0) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        spread = int'(random_state % 64'(ack_spread_steps + 1));
        delay = delay + 0.01 * spread;
      end
      #(delay);
      wait (!ack_hold || !stop_req);

      // a reset may have withdrawn the request meanwhile
      if (stop_req) begin
        stop_ack = 1'b1;
        stops = stops + 1;
        wait (!stop_req);
        wait (!release_hold);
        #(release_delay);
        stop_ack = 1'b0;
      end
    end
  end

endmodule
