`timescale 1ns/1ps

module tb_host_model (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         call_tvalid,
  output logic         call_tready,
  input  logic [127:0] call_tdata,
  input  logic         call_tlast,
  output logic         ret_tvalid,
  input  logic         ret_tready,
  output logic [127:0] ret_tdata,
  output logic         ret_tlast
);

  import tb_pkg::*;

  // outbound acceptance
  int tready_percent = 100;
  bit tready_hold = 1'b0;

  // beats still taken before tready stays low (negative: no limit)
  int tready_budget = -1;

  // answers: latency in host cycles from the last beat of a packet
  int latency_min = 4;
  int latency_max = 20;
  int error_percent = 0;
  int answer_percent = 100;
  bit hold_all = 1'b0;
  bit hold_thread[THREADS];

  // answers to calls sent before a host reset are still given, with their old epoch
  bit late_answers = 1'b1;

  int packets = 0;
  int answers = 0;

  logic [127:0] answer_beat[THREADS][$];
  longint answer_cycle[THREADS][$];
  logic [127:0] raw_beat[$];

  longint unsigned random_state = 1;
  longint cycle = 0;
  int beat_in_packet = 0;
  logic [127:0] packet_header = '0;
  int next_thread = 0;

  function automatic int draw(int range);
    if (range <= 1)
      return 0;
    return int'(next_random(random_state) % longint'(range));
  endfunction

  function automatic void reseed(int seed);
    random_state = seed_state(seed, 301);
  endfunction

  function automatic int waiting_answers();
    int total;
    total = raw_beat.size();
    for (int t = 0; t < THREADS; t++)
      total += answer_beat[t].size();
    return total;
  endfunction

  function automatic void swap_first(int thread);
    logic [127:0] beat;
    longint when;
    if (answer_beat[thread].size() < 2)
      return;
    beat = answer_beat[thread][0];
    answer_beat[thread][0] = answer_beat[thread][1];
    answer_beat[thread][1] = beat;
    when = answer_cycle[thread][0];
    answer_cycle[thread][0] = answer_cycle[thread][1];
    answer_cycle[thread][1] = when;
  endfunction

  function automatic void push_raw(logic [127:0] beat);
    raw_beat.push_back(beat);
  endfunction

  function automatic void forget_answers();
    for (int t = 0; t < THREADS; t++) begin
      answer_beat[t].delete();
      answer_cycle[t].delete();
    end
  endfunction

  function automatic void queue_answer(logic [127:0] call_header_beat);
    logic [127:0] beat;
    int thread;
    int latency;
    thread = int'(call_header_beat[6:0]);
    if (thread >= THREADS)
      return;
    beat = '0;
    beat[63:0] = next_random(random_state);
    beat[71:64] = call_header_beat[33:26];
    beat[72] = draw(100) < error_percent;
    beat[127:96] = call_header_beat[95:64];
    latency = latency_min + draw(latency_max - latency_min + 1);
    answer_beat[thread].push_back(beat);
    answer_cycle[thread].push_back(cycle + longint'(latency));
  endfunction

  // one answer per call, in order within a thread, threads taken round robin
  function automatic bit pick_answer(output logic [127:0] beat);
    int thread;
    if (raw_beat.size() > 0) begin
      beat = raw_beat.pop_front();
      return 1'b1;
    end
    if (hold_all || draw(100) >= answer_percent)
      return 1'b0;
    for (int i = 0; i < THREADS; i++) begin
      thread = (next_thread + i) % THREADS;
      if (!hold_thread[thread] && answer_beat[thread].size() > 0 && answer_cycle[thread][0] <= cycle) begin
        beat = answer_beat[thread].pop_front();
        void'(answer_cycle[thread].pop_front());
        next_thread = (thread + 1 + draw(3)) % THREADS;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    call_tready = 1'b1;
    ret_tvalid = 1'b0;
    ret_tdata = '0;
    ret_tlast = 1'b1;
    foreach (hold_thread[t])
      hold_thread[t] = 1'b0;
  end

  always @(negedge host_rst_n) begin
    beat_in_packet = 0;
    if (!late_answers)
      forget_answers();
  end

  always @(posedge host_clk) begin
    logic [127:0] beat;
    cycle = cycle + 1;

    // outbound packets
    if (host_rst_n && call_tvalid && call_tready) begin
      if (tready_budget > 0)
        tready_budget = tready_budget - 1;
      if (beat_in_packet == 0)
        packet_header = call_tdata;
      beat_in_packet = beat_in_packet + 1;
      if (call_tlast) begin
        packets = packets + 1;
        queue_answer(packet_header);
        beat_in_packet = 0;
      end
    end
    call_tready <= #DRIVE_DELAY !tready_hold && tready_budget != 0 && draw(100) < tready_percent;

    // return beats
    if (ret_tvalid && ret_tready && host_rst_n)
      answers = answers + 1;
    if (!ret_tvalid || (ret_tready && host_rst_n)) begin
      if (pick_answer(beat)) begin
        ret_tvalid <= #DRIVE_DELAY 1'b1;
        ret_tdata <= #DRIVE_DELAY beat;
        ret_tlast <= #DRIVE_DELAY beat[0];
      end else begin
        ret_tvalid <= #DRIVE_DELAY 1'b0;
        ret_tdata <= #DRIVE_DELAY {next_random(random_state), next_random(random_state)};
        ret_tlast <= #DRIVE_DELAY 1'b0;
      end
    end
  end

endmodule
