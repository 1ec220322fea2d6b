`timescale 1ns/1ps

module tb_scoreboard (
  input logic         core_rst_n,
  input logic         host_clk,
  input logic         host_rst_n,
  input logic         dut_clk,
  input logic         dut_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,

  input logic [3:0]   cs_valid,
  input logic [3:0]   cs_ready,
  input logic [63:0]  cs_data [4],
  input logic [15:0]  cs_header [4],
  input logic [3:0]   cs_last,

  input logic [3:0]   rp_valid,
  input logic [3:0]   rp_ready,
  input logic [63:0]  rp_data [4],
  input logic [15:0]  rp_header [4],
  input logic [3:0]   rp_error,

  input logic         call_tvalid,
  input logic         call_tready,
  input logic [127:0] call_tdata,
  input logic         call_tlast,
  input logic         ret_tvalid,
  input logic         ret_tready,
  input logic [127:0] ret_tdata,

  input logic         psel,
  input logic         penable,
  input logic         pwrite,
  input logic [11:0]  paddr,
  input logic [31:0]  pwdata,
  input logic [3:0]   pstrb,
  input logic [31:0]  prdata,
  input logic         pready,
  input logic         pslverr,

  input logic         stop_req,
  input logic         stop_ack,
  input logic [15:0]  scan_out
);

  import tb_pkg::*;

  // margins for values that cross into another clock domain
  localparam realtime COUNT_SETTLE = 100.0;
  localparam realtime STATUS_SETTLE = 60.0;
  localparam realtime CONFIG_SETTLE = 200.0;
  localparam realtime RETURN_IN_FLIGHT = 40.0;
  localparam realtime FLUSH_TIME = 600.0;
  localparam realtime RESULT_LATENCY = 150.0;
  localparam int RESULT_PATIENCE = 20;
  localparam int READY_PATIENCE = 100;
  localparam int RETURN_READY_PATIENCE = 600;
  localparam int APB_RESET_GRACE = 3;
  localparam int STATUS_REFILL_EDGES = 6;
  localparam int EXTRA_STOP_EDGES = 8;
  localparam realtime STOP_CLEAR_LIMIT = 2000.0;

  int errors = 0;
  int checks = 0;
  bit trace = 1'b0;

  initial
    trace = $test$plusargs("trace");

  // limits on the engine's behaviour that a test may lift
  bit allow_long_stop = 1'b0;

  // calls
  int call_count = 0;
  int call_site [MAX_CALLS];
  int call_thread [MAX_CALLS];
  int call_sequence [MAX_CALLS];
  int call_function [MAX_CALLS];
  int call_words [MAX_CALLS];
  logic [63:0] call_data [MAX_CALLS][16];
  bit call_blocking [MAX_CALLS];
  bit call_result [MAX_CALLS];
  bit call_slot [MAX_CALLS];
  int call_state [MAX_CALLS];
  bit call_maybe_silent [MAX_CALLS];
  bit call_maybe_error [MAX_CALLS];
  int call_tag [MAX_CALLS];
  bit call_has_result [MAX_CALLS];
  logic [63:0] call_result_data [MAX_CALLS];
  bit call_result_error [MAX_CALLS];
  bit call_alternate_error [MAX_CALLS];
  realtime call_result_time [MAX_CALLS];
  realtime call_answer_time [MAX_CALLS];
  longint call_accept_edge [MAX_CALLS];

  int sent_log [$];
  int pending [THREADS][$];
  int outstanding [THREADS][$];
  int next_sequence [THREADS];
  int results [SITES][$];
  int tag_owner [TAGS];
  int blocking_waiting [$];
  int unsigned epoch = 0;
  bit epoch_known = 1'b0;
  int unsigned epoch_spread = 0;

  // call-site ingress
  int beats_seen [SITES];
  logic [63:0] beat_words [SITES][16];

  // outbound packet in progress
  bit in_packet = 1'b0;
  int packet_call = -1;
  int packet_beat = 0;
  int packet_beats = 0;
  bit orphan_valid = 1'b0;
  logic [127:0] orphan_tdata = '0;
  int orphan_call = -1;
  bit call_prev_valid = 1'b0;
  bit call_prev_ready = 1'b0;
  logic [127:0] call_prev_data = '0;
  bit call_prev_last = 1'b0;

  // return ports
  bit rp_prev_valid [SITES];
  bit rp_prev_ready [SITES];
  logic [63:0] rp_prev_data [SITES];
  logic [15:0] rp_prev_header [SITES];
  bit rp_prev_error [SITES];
  bit rp_held_known [SITES];
  logic [63:0] rp_held_data [SITES];
  logic [15:0] rp_held_header [SITES];
  int result_wait_edges [SITES];
  int results_presented [SITES];

  // clock stop
  longint dut_edges = 0;
  realtime last_dut_edge_time = 0.0;
  bit rise_pending = 1'b0;
  longint last_fall_edge = -100;
  longint rise_from_edge = 0;
  bit extra_required = 1'b0;
  bit extra_armed = 1'b0;
  longint extra_armed_edge = 0;
  int extra_permits = 0;
  int open_permits = 0;
  longint permit_window_edge = 0;
  realtime stop_change_time = 0.0;
  realtime stop_clear_ready_since = 0.0;
  bit stop_clear_ready = 1'b0;
  int stop_rises = 0;
  int stop_latency_max = 0;
  int stop_latency_count = 0;
  int extra_stops = 0;
  bit stop_in_reset = 1'b0;
  // stop_req has no defined value before the first reset, so its checks start when that reset ends
  bit first_release_seen = 1'b0;

  // resets
  realtime dut_reset_time = 0.0;
  longint dut_edges_at_dut_reset = -100;
  realtime core_reset_time = 0.0;
  realtime host_reset_time = -1.0e9;
  realtime apb_reset_release_time = 0.0;
  longint dut_edges_at_release = 0;
  bit ready_seen [SITES];
  bit ready_watch = 1'b1;
  longint host_edges = 0;
  longint host_edges_at_release = 0;
  bit return_ready_seen = 1'b0;
  bit return_ready_watch = 1'b1;
  int apb_edges_since_release = 0;
  longint apb_release_edge = -100;
  int apb_wait_states = 0;
  bit dut_reset_since_edge = 1'b0;
  bit host_reset_since_edge = 1'b0;

  // registers
  logic [31:0] config_value = CONFIG_RESET;
  int config_history_value [$];
  realtime config_history_time [$];
  logic [31:0] attr_blocking = '0;
  logic [31:0] attr_result = '0;
  logic [31:0] copy_blocking = '0;
  logic [31:0] copy_result = '0;
  logic [31:0] copy_unsettled = '0;
  realtime attr_write_time = -1.0e9;
  bit attr_write_changed = 1'b0;
  longint dut_edges_at_apb_release = 0;
  longint dut_edges_at_attr_write = 0;
  realtime attr_tenth_edge_time = -1.0e9;
  bit attr_settle_blocked = 1'b0;
  int unsigned count_value [COUNTERS];
  bit count_unsure [COUNTERS];
  realtime count_event_time [COUNTERS];
  int register_reads = 0;

  // throughput windows
  bit measure_outbound = 1'b0;
  longint window_host_cycles = 0;
  longint window_beats = 0;
  bit measure_results = 1'b0;
  longint window_dut_cycles = 0;
  longint window_results [SITES];

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // initial state, as after all four resets together

  initial begin
    for (int t = 0; t < THREADS; t++)
      next_sequence[t] = 0;
    for (int k = 0; k < TAGS; k++)
      tag_owner[k] = -1;
    for (int s = 0; s < SITES; s++) begin
      beats_seen[s] = 0;
      rp_prev_valid[s] = 1'b0;
      rp_held_known[s] = 1'b0;
      rp_prev_ready[s] = 1'b0;
      result_wait_edges[s] = 0;
      results_presented[s] = 0;
      ready_seen[s] = 1'b0;
      window_results[s] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      count_value[i] = 0;
      count_unsure[i] = 1'b0;
      count_event_time[i] = -1.0e9;
    end
    config_history_value.push_back(int'(CONFIG_RESET));
    config_history_time.push_back(0.0);
  end

  // model queries for the tests

  function automatic int queued_calls();
    int total = 0;
    for (int t = 0; t < THREADS; t++)
      total += pending[t].size();
    return total;
  endfunction

  function automatic int outstanding_calls();
    int total = 0;
    for (int t = 0; t < THREADS; t++)
      total += outstanding[t].size();
    return total;
  endfunction

  function automatic int waiting_results();
    int total = 0;
    for (int s = 0; s < SITES; s++)
      total += results[s].size();
    return total;
  endfunction

  function automatic bit unresolved(int id);
    return call_state[id] == CALL_QUEUED && (call_maybe_silent[id] || call_maybe_error[id]);
  endfunction

  // calls that a reset may have removed are left out
  function automatic bit idle();
    for (int t = 0; t < THREADS; t++)
      for (int i = 0; i < pending[t].size(); i++)
        if (!unresolved(pending[t][i]))
          return 1'b0;
    for (int s = 0; s < SITES; s++)
      for (int i = 0; i < results[s].size(); i++)
        if (!(call_state[results[s][i]] == CALL_QUEUED && call_maybe_silent[results[s][i]]))
          return 1'b0;
    return outstanding_calls() == 0 && !in_packet && !stop_req && !orphan_valid;
  endfunction

  // after a quiet spell, calls that a reset may have removed were removed
  function automatic void drop_unresolved();
    int id;
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < pending[t].size(); i++) begin
        id = pending[t][i];
        if (call_maybe_error[id] && call_slot[id])
          fail($sformatf("call %0d lost at a host reset never got its error result", id));

        // a call that a host reset left unsent was lost in the outbound queue, with its sequence number
        if (call_maybe_error[id] && !call_maybe_silent[id])
          next_sequence[t] = (next_sequence[t] + 1) % 256;
        call_state[id] = CALL_LOST;
        remove_result(id);
      end
      pending[t].delete();
    end
  endfunction

  function automatic string idle_report();
    string text;
    text = $sformatf("queued %0d, outstanding %0d, results %0d, packet %0d, stop_req %0d",
                     queued_calls(), outstanding_calls(), waiting_results(), in_packet, stop_req);
    for (int t = 0; t < THREADS; t++)
      if (pending[t].size() > 0)
        text = {text, $sformatf("; thread %0d waits with call %0d", t, pending[t][0])};
    for (int t = 0; t < THREADS; t++)
      if (outstanding[t].size() > 0)
        text = {text, $sformatf("; thread %0d has call %0d outstanding", t, outstanding[t][0])};
    for (int s = 0; s < SITES; s++)
      if (results[s].size() > 0)
        text = {text, $sformatf("; rp%0d waits for call %0d", s, results[s][0])};
    return text;
  endfunction

  function automatic logic [31:0] effective_blocking();
    return copy_blocking;
  endfunction

  function automatic void count_event(int index);
    count_value[index] = count_value[index] + 1;
    count_event_time[index] = $realtime;
  endfunction

  // counters with no event for a while hold exactly what the model counted
  function automatic void trust_counters();
    for (int i = 0; i < COUNTERS; i++)
      if ($realtime - count_event_time[i] > COUNT_SETTLE)
        count_unsure[i] = 1'b0;
  endfunction

  function automatic void counters_unsure();
    for (int i = 0; i < COUNTERS; i++)
      count_unsure[i] = 1'b1;
  endfunction

  // outstanding limit, taking the larger value for a while after a change
  function automatic int config_limit();
    int limit;
    limit = int'(config_value[7:0]);
    for (int i = 0; i < config_history_value.size(); i++)
      if (i + 1 < config_history_time.size() && $realtime - config_history_time[i + 1] < CONFIG_SETTLE)
        if (config_history_value[i] > limit)
          limit = config_history_value[i];
    return limit;
  endfunction

  function automatic void config_changed(logic [31:0] value);
    config_value = value;
    config_history_value.push_back(int'(value[7:0]));
    config_history_time.push_back($realtime);
    while (config_history_value.size() > 8) begin
      void'(config_history_value.pop_front());
      void'(config_history_time.pop_front());
    end
  endfunction

  // the call-site copy of the attributes becomes the register value
  function automatic void settle_attributes();
    copy_blocking = attr_blocking;
    copy_result = attr_result;
    copy_unsettled = '0;
    attr_settle_blocked = 1'b0;
  endfunction

  function automatic void start_outbound_window();
    measure_outbound = 1'b1;
    window_host_cycles = 0;
    window_beats = 0;
  endfunction

  function automatic void start_result_window();
    measure_results = 1'b1;
    window_dut_cycles = 0;
    for (int s = 0; s < SITES; s++)
      window_results[s] = 0;
  endfunction

  // call bookkeeping

  function automatic void remove_pending(int id);
    int thread = call_thread[id];
    for (int i = 0; i < pending[thread].size(); i++)
      if (pending[thread][i] == id) begin
        pending[thread].delete(i);
        break;
      end
  endfunction

  function automatic void remove_result(int id);
    int site = call_site[id];
    for (int i = 0; i < results[site].size(); i++)
      if (results[site][i] == id) begin
        results[site].delete(i);
        break;
      end
  endfunction

  function automatic void give_flush_result(int id, realtime when);
    call_state[id] = CALL_LOST;
    if (call_slot[id]) begin
      call_has_result[id] = 1'b1;
      call_result_data[id] = '0;
      call_result_error[id] = 1'b1;
      call_alternate_error[id] = 1'b0;
      call_result_time[id] = when;
    end
  endfunction

  // a call that the flush answered while it still waited to be sent, with its sequence number
  function automatic void flush_unsent(int victim);
    int thread = call_thread[victim];
    give_flush_result(victim, $realtime);
    call_sequence[victim] = next_sequence[thread];
    next_sequence[thread] = (next_sequence[thread] + 1) % 256;
  endfunction

  // a call lost in the outbound queue at a host reset, with every earlier call of its thread
  function automatic void lose_in_outbound(int id);
    int thread = call_thread[id];
    int victim;
    forever begin
      if (pending[thread].size() == 0) begin
        fail($sformatf("call %0d of thread %0d answered by the flush but not queued", id, thread));
        return;
      end
      victim = pending[thread][0];
      if (!call_maybe_error[victim]) begin
        fail($sformatf("call %0d of thread %0d lost by the host reset behind call %0d that was kept",
                       id, thread, victim));
        return;
      end
      void'(pending[thread].pop_front());
      flush_unsent(victim);
      if (victim == id)
        return;
    end
  endfunction

  function automatic void accept_call(int site, logic [15:0] header, bit stop_sampled);
    int id;
    int thread = int'(header[15:9]);
    int func = int'(header[8:4]);
    int words = int'(header[3:0]);
    int total = beats_seen[site];
    bit well_formed;
    well_formed = thread < THREADS && ((words == 0) ? total == 1 : total == words);

    if (!well_formed) begin
      count_event(COUNT_CALLS_DROPPED);
      return;
    end
    if (call_count >= MAX_CALLS) begin
      fail("bench call table full");
      return;
    end
    if (copy_unsettled[func])
      fail($sformatf("bench fault: site %0d offered function %0d while its attributes were changing", site, func));

    id = call_count;
    call_count++;
    if (trace)
      $display("%0.3f accept call %0d site %0d thread %0d function %0d words %0d stop_req %0d", $realtime, id, site,
               thread, func, words, stop_sampled);
    call_site[id] = site;
    call_thread[id] = thread;
    call_function[id] = func;
    call_words[id] = words;
    for (int i = 0; i < 16; i++)
      call_data[id][i] = (i < words) ? beat_words[site][i] : 64'd0;
    call_blocking[id] = copy_blocking[func];
    call_result[id] = copy_blocking[func] | copy_result[func];
    call_slot[id] = call_result[id];
    call_state[id] = CALL_QUEUED;
    call_maybe_silent[id] = 1'b0;
    call_maybe_error[id] = 1'b0;
    call_tag[id] = -1;
    call_has_result[id] = 1'b0;
    call_alternate_error[id] = 1'b0;
    call_accept_edge[id] = dut_edges;
    pending[thread].push_back(id);
    if (call_result[id])
      results[site].push_back(id);

    // clock stop
    if (call_blocking[id]) begin
      blocking_waiting.push_back(id);
      if (stop_sampled)
        extra_required = 1'b1;
      else if (rise_pending)
        extra_permits++;
      else begin
        rise_pending = 1'b1;
        rise_from_edge = dut_edges;
      end
    end
  endfunction

  // call-site ports and return ports, at each dut_clk edge

  always @(posedge dut_clk) begin
    bit in_reset;
    bit stop_sampled;
    int definite;
    int id;
    bit resolved;

    dut_edges++;
    last_dut_edge_time = $realtime;
    if (dut_edges == dut_edges_at_attr_write + 10)
      attr_tenth_edge_time = $realtime;
    in_reset = !dut_rst_n || !core_rst_n;
    stop_sampled = stop_req;
    if (measure_results)
      window_dut_cycles++;

    for (int s = 0; s < SITES; s++) begin
      // no transfer while the logic behind the port is in reset
      if (in_reset) begin
        check(!cs_ready[s], $sformatf("cs%0d_ready high during reset", s));
        check(!rp_valid[s], $sformatf("rp%0d_valid high during reset", s));
      end

      // a presented result stays until taken
      if (rp_prev_valid[s] && !rp_prev_ready[s] && !in_reset && !dut_reset_since_edge) begin
        check(rp_valid[s] && rp_data[s] == rp_prev_data[s] && rp_header[s] == rp_prev_header[s]
              && rp_error[s] == rp_prev_error[s],
              $sformatf("rp%0d changed before its transfer", s));
      end

      // Between results the port keeps the last one it presented. The interface leaves rpN_data and rpN_header
      // free while rpN_valid is low, but the head register loads only with a result, so any other change
      // there is a spurious load.
      if (in_reset || dut_reset_since_edge) begin
        rp_held_known[s] = 1'b0;
      end else if (rp_valid[s]) begin
        rp_held_known[s] = 1'b1;
        rp_held_data[s] = rp_data[s];
        rp_held_header[s] = rp_header[s];
      end else if (rp_held_known[s]) begin
        check(rp_data[s] === rp_held_data[s] && rp_header[s] === rp_held_header[s],
              $sformatf("rp%0d data %h header %h changed while idle, last result %h header %h", s, rp_data[s],
                        rp_header[s], rp_held_data[s], rp_held_header[s]));
      end else begin
        rp_held_known[s] = 1'b1;
        rp_held_data[s] = rp_data[s];
        rp_held_header[s] = rp_header[s];
      end

      // results, in acceptance order per site
      if (rp_valid[s] && !in_reset) begin
        resolved = 1'b0;
        while (!resolved) begin
          if (results[s].size() == 0) begin
            fail($sformatf("rp%0d presents a result with no result call waiting (header %h data %h)",
                           s, rp_header[s], rp_data[s]));
            break;
          end
          id = results[s][0];
          if (call_has_result[id]) begin
            resolved = 1'b1;
          end else if (call_state[id] == CALL_QUEUED && call_maybe_silent[id]) begin
            call_state[id] = CALL_LOST;
            remove_pending(id);
            void'(results[s].pop_front());
          end else if (call_state[id] == CALL_QUEUED && call_maybe_error[id]) begin
            lose_in_outbound(id);
            resolved = 1'b1;
          end else begin
            fail($sformatf("rp%0d presents call %0d (thread %0d) before its return was taken",
                           s, id, call_thread[id]));
            break;
          end
        end
        if (resolved) begin
          checks++;
          if (rp_header[s] != {call_thread[id][6:0], call_function[id][4:0], 4'b0000})
            fail($sformatf("rp%0d header %h, expected thread %0d function %0d", s, rp_header[s],
                           call_thread[id], call_function[id]));
          else if (!(rp_data[s] == call_result_data[id] && rp_error[s] == call_result_error[id])
                   && !(call_alternate_error[id] && rp_data[s] == 64'd0 && rp_error[s]))
            fail($sformatf("rp%0d result %h error %0d for call %0d, expected %h error %0d", s,
                           rp_data[s], rp_error[s], id, call_result_data[id], call_result_error[id]));
          if (rp_ready[s]) begin
            void'(results[s].pop_front());
            call_has_result[id] = 1'b0;
            results_presented[s]++;
            if (measure_results)
              window_results[s]++;
          end
        end
      end

      // a result that has arrived is presented
      if (!in_reset && !rp_valid[s] && results[s].size() > 0 && call_has_result[results[s][0]]
          && $realtime - call_result_time[results[s][0]] > RESULT_LATENCY) begin
        result_wait_edges[s]++;
        if (result_wait_edges[s] == RESULT_PATIENCE)
          fail($sformatf("rp%0d does not present the result of call %0d", s, results[s][0]));
      end else begin
        result_wait_edges[s] = 0;
      end

      // no free return slot, no beat taken
      definite = 0;
      for (int i = 0; i < results[s].size(); i++)
        if (!call_maybe_silent[results[s][i]])
          definite++;
      if (definite >= SLOTS)
        check(!cs_ready[s], $sformatf("cs%0d_ready high with %0d result calls holding slots", s, definite));

      // ready returns after a reset
      if (cs_ready[s])
        ready_seen[s] = 1'b1;
      if (ready_watch && !in_reset && !ready_seen[s] && dut_edges == dut_edges_at_release + READY_PATIENCE)
        fail($sformatf("cs%0d_ready still low %0d edges after reset", s, READY_PATIENCE));

      // beats
      if (cs_valid[s] && cs_ready[s] && !in_reset) begin
        if (beats_seen[s] < 16)
          beat_words[s][beats_seen[s]] = cs_data[s];
        beats_seen[s]++;
        if (cs_last[s]) begin
          accept_call(s, cs_header[s], stop_sampled);
          beats_seen[s] = 0;
        end
      end

      rp_prev_valid[s] = rp_valid[s];
      rp_prev_ready[s] = rp_ready[s];
      rp_prev_data[s] = rp_data[s];
      rp_prev_header[s] = rp_header[s];
      rp_prev_error[s] = rp_error[s];
    end
    dut_reset_since_edge = 1'b0;

    // stop request timing and its reset release
    if ((!dut_rst_n && $realtime - dut_reset_time > 10.0) || (!core_rst_n && $realtime - core_reset_time > 10.0))
      check(!stop_sampled, "stop_req high during dut or core reset");
    if (rise_pending && !stop_sampled && dut_edges > rise_from_edge + rise_limit()) begin
      fail($sformatf("stop_req not raised at the right edge for the blocking call accepted at edge %0d",
                     rise_from_edge));
      rise_pending = 1'b0;
    end
    if (extra_armed && !stop_sampled && dut_edges > extra_armed_edge + EXTRA_STOP_EDGES) begin
      fail("no second stop request for a blocking call accepted while stop_req was high");
      extra_armed = 1'b0;
    end
  end

  // rpN_error and m_axis_call_tlast are 0 whenever their valid is 0. A reset drops the valid between edges,
  // so both are also sampled 20 ps after every change.
  bit reset_asserted = 1'b0;

  always @(negedge core_rst_n or negedge host_rst_n or negedge dut_rst_n or negedge apb_rst_n)
    reset_asserted = 1'b1;

  always @(rp_valid or rp_error) begin
    #0.02;
    if (reset_asserted)
      for (int s = 0; s < SITES; s++)
        if (rp_valid[s] === 1'b0)
          check(rp_error[s] === 1'b0, $sformatf("rp%0d_error is %b while rp%0d_valid is 0", s, rp_error[s], s));
  end

  always @(call_tvalid or call_tlast) begin
    #0.02;
    if (reset_asserted && call_tvalid === 1'b0)
      check(call_tlast === 1'b0, $sformatf("m_axis_call_tlast is %b while m_axis_call_tvalid is 0", call_tlast));
  end

  // stop_req edges

  // edges from acceptance to the one after which stop_req is up: one more, or three while a clear is on its way
  function automatic int rise_limit();
    return (last_fall_edge >= rise_from_edge - 3) ? 4 : 2;
  endfunction

  function automatic bit blocking_resolved();
    foreach (blocking_waiting[i]) begin
      int id = blocking_waiting[i];
      if (call_state[id] == CALL_QUEUED && !call_maybe_error[id] && !call_maybe_silent[id])
        return 1'b0;
      if (call_state[id] == CALL_SENT)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_stop_clear();
    bit ready_to_clear;
    ready_to_clear = stop_req && stop_ack && blocking_resolved();
    if (ready_to_clear && !stop_clear_ready)
      stop_clear_ready_since = $realtime;
    stop_clear_ready = ready_to_clear;
    if (ready_to_clear && !allow_long_stop && $realtime - stop_clear_ready_since > STOP_CLEAR_LIMIT) begin
      fail("stop_req stays high although every blocking call has its result");
      stop_clear_ready_since = $realtime;
    end
  endfunction

  always @(posedge stop_req iff first_release_seen) begin
    int latency;
    if (trace)
      $display("%0.3f stop_req rises at edge %0d, pending %0d from %0d, armed %0d permits %0d", $realtime, dut_edges,
               rise_pending, rise_from_edge, extra_armed, open_permits);
    stop_rises++;
    count_event(COUNT_STOPS);
    stop_change_time = $realtime;
    checks++;
    if (!dut_rst_n || !core_rst_n)
      fail("stop_req rose during a dut or core reset");
    else if (rise_pending && dut_edges > rise_from_edge) begin
      latency = int'(dut_edges - rise_from_edge);
      rise_pending = 1'b0;
      stop_latency_count++;
      if (latency > stop_latency_max)
        stop_latency_max = latency;
    end else if (extra_armed) begin
      extra_armed = 1'b0;
      extra_stops++;
    end else if (open_permits > 0 && dut_edges <= permit_window_edge) begin
      open_permits--;
    end else if (rise_pending) begin
      fail("stop_req rose at the edge that accepted the blocking call, one edge early");
      rise_pending = 1'b0;
    end else
      fail("stop_req rose with no blocking call to cover");
  end

  always @(negedge stop_req iff first_release_seen) begin
    last_fall_edge = dut_edges;
    if (trace)
      $display("%0.3f stop_req falls, stop_ack %0d, required %0d permits %0d", $realtime, stop_ack, extra_required,
               extra_permits);
    stop_change_time = $realtime;
    if (dut_rst_n && core_rst_n && !stop_in_reset) begin
      checks++;
      if (!stop_ack)
        fail("stop_req fell before stop_ack rose");
      if (!blocking_resolved())
        fail("stop_req fell while a blocking call still waits for its result");
      // a blocking call accepted at the edge where the request rose is covered by this stop and may get
      // a short one of its own
      if (rise_pending) begin
        extra_permits++;
        rise_pending = 1'b0;
      end
      extra_armed = extra_required;
      extra_armed_edge = dut_edges;
      open_permits = extra_permits;
      permit_window_edge = dut_edges + EXTRA_STOP_EDGES;
      extra_permits = 0;
      extra_required = 1'b0;
      blocking_waiting.delete();
    end
  end

  function automatic void reset_stop_model();
    rise_pending = 1'b0;
    extra_required = 1'b0;
    extra_armed = 1'b0;
    extra_permits = 0;
    open_permits = 0;
    blocking_waiting.delete();
  endfunction

  // outbound stream, at each host_clk edge

  function automatic void header_beat(logic [127:0] beat);
    int thread = int'(beat[6:0]);
    int func = int'(beat[11:7]);
    int words = int'(beat[15:12]);
    int site = int'(beat[17:16]);
    int sequence_number = int'(beat[25:18]);
    int tag = int'(beat[33:26]);
    int skip;
    int id;
    int leading;

    check(beat[63:36] == '0 && beat[127:96] == '0, $sformatf("header beat %h has bits set in its zero fields", beat));
    packet_call = -1;
    packet_beat = 1;
    packet_beats = packet_beats_of(words);
    if (thread >= THREADS) begin
      fail($sformatf("header with thread %0d", thread));
      return;
    end

    check_epoch(beat[95:64]);

    // resolve calls that a reset may have removed
    forever begin
      if (pending[thread].size() == 0)
        break;
      id = pending[thread][0];
      if (call_maybe_error[id]) begin
        skip = (sequence_number - next_sequence[thread] + 256) % 256;
        leading = 0;
        while (leading < pending[thread].size() && call_maybe_error[pending[thread][leading]])
          leading++;
        if (skip > 0 && skip <= leading) begin
          for (int i = 0; i < skip; i++)
            flush_unsent(pending[thread].pop_front());
          continue;
        end
      end
      if (call_maybe_silent[id] && (call_function[id] != func || call_words[id] != words || call_site[id] != site)) begin
        call_state[id] = CALL_LOST;
        void'(pending[thread].pop_front());
        remove_result(id);
        continue;
      end
      break;
    end

    if (pending[thread].size() == 0) begin
      fail($sformatf("call of thread %0d function %0d site %0d sent, none queued", thread, func, site));
      return;
    end
    id = pending[thread][0];
    checks++;
    if (call_function[id] != func || call_words[id] != words || call_site[id] != site)
      fail($sformatf("thread %0d sent function %0d words %0d site %0d, expected call %0d: function %0d words %0d site %0d",
                     thread, func, words, site, id, call_function[id], call_words[id], call_site[id]));
    if (sequence_number != next_sequence[thread])
      fail($sformatf("thread %0d sequence number %0d, expected %0d", thread, sequence_number, next_sequence[thread]));
    if (beat[34] != call_blocking[id] || beat[35] != call_result[id])
      fail($sformatf("call %0d sent with blocking %0d result %0d, accepted with %0d %0d", id, beat[34], beat[35],
                     call_blocking[id], call_result[id]));
    if (tag_owner[tag] >= 0)
      fail($sformatf("tag %0d sent again while call %0d holds it", tag, tag_owner[tag]));
    if (outstanding[thread].size() >= config_limit())
      fail($sformatf("thread %0d sent with %0d calls outstanding, limit %0d", thread, outstanding[thread].size(),
                     config_limit()));

    if (trace)
      $display("%0.3f send call %0d thread %0d tag %0d sequence %0d epoch %0d", $realtime, id, thread, tag, sequence_number,
               beat[95:64]);
    void'(pending[thread].pop_front());
    for (int i = 0; i < pending[thread].size(); i++)
      call_maybe_error[pending[thread][i]] = 1'b0;
    call_state[id] = CALL_SENT;
    call_maybe_silent[id] = 1'b0;
    call_maybe_error[id] = 1'b0;
    call_tag[id] = tag;
    tag_owner[tag] = id;
    outstanding[thread].push_back(id);
    call_sequence[id] = sequence_number;
    next_sequence[thread] = (sequence_number + 1) % 256;
    packet_call = id;
    sent_log.push_back(id);
    count_event(COUNT_CALLS_SENT);
  endfunction

  // a wrong epoch is reported once, and the header's value is followed from then on
  function automatic void check_epoch(int unsigned seen);
    checks++;
    if (epoch_known && seen - epoch > epoch_spread) begin
      if (epoch_spread == 0)
        fail($sformatf("header epoch %0d, expected %0d", seen, epoch));
      else
        fail($sformatf("header epoch %0d, expected %0d to %0d", seen, epoch, epoch + epoch_spread));
    end
    epoch = seen;
    epoch_known = 1'b1;
    epoch_spread = 0;
  endfunction

  function automatic int packet_beats_of(int words);
    return (words + 1) / 2 + 1;
  endfunction

  function automatic void data_beat(logic [127:0] beat);
    int id = packet_call;
    int low = 2 * (packet_beat - 1);
    logic [63:0] expected_low;
    logic [63:0] expected_high;
    if (id >= 0) begin
      expected_low = (low < call_words[id]) ? call_data[id][low] : 64'd0;
      expected_high = (low + 1 < call_words[id]) ? call_data[id][low + 1] : 64'd0;
      check(beat[63:0] == expected_low && beat[127:64] == expected_high,
            $sformatf("call %0d data beat %0d is %h, expected %h%h", id, packet_beat, beat, expected_high, expected_low));
    end
    packet_beat++;
  endfunction

  function automatic void return_beat(logic [127:0] beat);
    int tag = int'(beat[71:64]);
    int id;
    int thread;
    bit sequence_failed;
    if (trace)
      $display("%0.3f return tag %0d epoch %0d error %0d", $realtime, tag, beat[127:96], beat[72]);
    if (beat[127:96] != epoch || tag_owner[tag] < 0) begin
      count_event(COUNT_RETURNS_DROPPED);
      return;
    end
    id = tag_owner[tag];
    tag_owner[tag] = -1;
    count_event(COUNT_RETURNS_TAKEN);
    thread = call_thread[id];
    // answers are checked by place: the k-th answer of a thread must carry its k-th call's sequence number
    sequence_failed = outstanding[thread].size() == 0
                      || call_sequence[id] != (next_sequence[thread] - outstanding[thread].size() + 256) % 256;
    if (sequence_failed)
      count_event(COUNT_SEQUENCE_ERRORS);
    for (int i = 0; i < outstanding[thread].size(); i++)
      if (outstanding[thread][i] == id) begin
        outstanding[thread].delete(i);
        break;
      end
    call_state[id] = CALL_ANSWERED;
    call_answer_time[id] = $realtime;
    if (call_slot[id]) begin
      call_has_result[id] = 1'b1;
      call_result_data[id] = beat[63:0];
      call_result_error[id] = beat[72] | sequence_failed;
      call_result_time[id] = $realtime;
    end
  endfunction

  always @(posedge host_clk) begin
    host_edges++;
    if (measure_outbound)
      window_host_cycles++;

    if (!host_rst_n) begin
      check(!call_tvalid, "m_axis_call_tvalid high during host reset");
      check(!ret_tready, "s_axis_ret_tready high during host reset");
    end
    if (!core_rst_n)
      check(!ret_tready, "s_axis_ret_tready high during core reset");

    // a beat offered stays until taken
    if (call_prev_valid && !call_prev_ready && host_rst_n && !host_reset_since_edge)
      check(call_tvalid && call_tdata == call_prev_data && call_tlast == call_prev_last,
            "m_axis_call beat changed before its transfer");
    // a packet is offered whole
    if (in_packet && host_rst_n && !host_reset_since_edge)
      check(call_tvalid, "m_axis_call_tvalid fell inside a packet");

    // during a core reset only the packet offered when it began may be on the stream
    if (!core_rst_n && host_rst_n && call_tvalid && !in_packet)
      check(orphan_valid && call_tdata == orphan_tdata, "a packet offered during core reset");

    if (host_rst_n && call_tvalid && call_tready) begin
      if (measure_outbound)
        window_beats++;
      if (!in_packet) begin
        if (orphan_valid && call_tdata == orphan_tdata) begin
          orphan_valid = 1'b0;
          packet_call = orphan_call;
          packet_beat = 1;
          packet_beats = packet_beats_of(int'(call_tdata[15:12]));
        end else begin
          if (orphan_valid)
            fail("the packet offered at the core reset was not completed");
          orphan_valid = 1'b0;
          if (!core_rst_n)
            fail("a packet started during core reset");
          header_beat(call_tdata);
        end
        in_packet = 1'b1;
      end else begin
        data_beat(call_tdata);
      end
      check(call_tlast == (packet_beat == packet_beats),
            $sformatf("tlast %0d on beat %0d of a %0d-beat packet", call_tlast, packet_beat, packet_beats));
      if (packet_beat >= packet_beats || call_tlast)
        in_packet = 1'b0;
    end

    if (host_rst_n && core_rst_n && ret_tvalid && ret_tready)
      return_beat(ret_tdata);

    // s_axis_ret_tready returns after a reset
    if (ret_tready)
      return_ready_seen = 1'b1;
    if (return_ready_watch && host_rst_n && core_rst_n && !return_ready_seen
        && host_edges == host_edges_at_release + RETURN_READY_PATIENCE)
      fail("s_axis_ret_tready still low after reset");

    check_stop_clear();

    call_prev_valid = call_tvalid;
    call_prev_ready = call_tready;
    call_prev_data = call_tdata;
    call_prev_last = call_tlast;
    host_reset_since_edge = 1'b0;
  end

  // APB, at each apb_clk edge

  function automatic bit address_listed(logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ATTR_BLOCKING, ADDR_ATTR_RESULT: return 1'b1;
      ADDR_CALLS_DROPPED, ADDR_RETURNS_DROPPED, ADDR_SEQUENCE_ERRORS: return 1'b1;
      ADDR_CALLS_SENT, ADDR_RETURNS_TAKEN, ADDR_STOPS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] merged = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8 * b +: 8] = value[8 * b +: 8];
    return merged;
  endfunction

  function automatic bit counter_settled(int index);
    if (count_unsure[index] || $realtime - count_event_time[index] < COUNT_SETTLE)
      return 1'b0;
    if (index == COUNT_CALLS_SENT && (queued_calls() > 0 || in_packet))
      return 1'b0;
    if (index == COUNT_CALLS_DROPPED && $realtime - dut_reset_time < COUNT_SETTLE)
      return 1'b0;
    return 1'b1;
  endfunction

  // STATUS bit 3 and stop_ack

  // Edges are numbered from the start of the run, and the last change of stop_ack keeps the number of
  // edges that came before it. The log holds the first setup edge and value of each STATUS read.
  localparam int EDGE_RING = 64;
  localparam realtime ACK_HISTORY = 400.0;
  longint apb_edges = 0;
  realtime apb_edge_time [EDGE_RING];
  bit setup_open = 1'b0;
  longint setup_first_edge = 0;
  bit ack_level_before = 1'b0;
  realtime ack_change_time [$];
  bit ack_change_level [$];
  longint last_ack_change_edge = 0;
  int status_ack_checks = 0;
  longint status_setup_log [$];
  logic [31:0] status_value_log [$];

  always @(stop_ack) begin
    if (!$isunknown(stop_ack)) begin
      ack_change_time.push_back($realtime);
      ack_change_level.push_back(stop_ack);
      last_ack_change_edge = apb_edges;
      while (ack_change_time.size() > 1 && $realtime - ack_change_time[1] > ACK_HISTORY) begin
        ack_level_before = ack_change_level.pop_front();
        void'(ack_change_time.pop_front());
      end
    end
  end

  function automatic realtime apb_edge_at(longint index);
    if (index < 1 || index <= apb_edges - EDGE_RING)
      return -1.0e9;
    return apb_edge_time[index % EDGE_RING];
  endfunction

  // the levels that stop_ack held at some moment from low to high, both included
  function automatic logic [1:0] ack_levels(realtime low, realtime high);
    logic [1:0] levels;
    bit level;
    level = ack_level_before;
    levels = '0;
    foreach (ack_change_time[i]) begin
      if (ack_change_time[i] < low)
        level = ack_change_level[i];
      else if (ack_change_time[i] <= high)
        levels[ack_change_level[i]] = 1'b1;
    end
    levels[level] = 1'b1;
    return levels;
  endfunction

  // A read shows stop_ack as the synchronizer's second stage held it when the read data was taken: the
  // level at the edge two before, or three before when the first stage missed the change. The data may be
  // taken at any edge from the first setup edge to the one before the access phase completes.
  function automatic void check_ack_bit(bit seen, bit waited);
    realtime low;
    realtime high;
    logic [1:0] levels;
    low = apb_edge_at(setup_first_edge - 3);
    high = apb_edge_at(apb_edges - 3);
    levels = ack_levels(low, high);

    // after an APB reset the synchronizer starts from 0 and refills
    if (setup_first_edge <= apb_release_edge + STATUS_REFILL_EDGES)
      levels[0] = 1'b1;
    status_ack_checks++;
    checks++;
    if (!levels[seen])
      fail($sformatf("STATUS bit 3 read %0d, but stop_ack was %0d from %0.3f to %0.3f ns (setup at apb edge %0d)",
                     seen, !seen, low, high, setup_first_edge));

    // a read whose setup phase fell in the reset takes the reset value
    if (waited && seen)
      fail("STATUS bit 3 read 1 in the read set up before the end of an APB reset, expected its reset value 0");
  endfunction

  // The revision byte is 02 unless +revision=NN names another.
  logic [31:0] id_expected;
  initial begin
    logic [7:0] revision;
    id_expected = ID_VALUE;
    if ($value$plusargs("revision=%h", revision))
      id_expected[7:0] = revision;
  end

  function automatic void read_check(logic [11:0] address, logic [31:0] value, bit waited);
    logic [31:0] expected;
    logic [31:0] mask;
    int index;
    bit held;
    held = 1'b0;
    mask = '1;
    expected = '0;
    case (address)
      ADDR_ID: expected = id_expected;
      ADDR_CONFIG: expected = config_value;
      ADDR_ATTR_BLOCKING: expected = attr_blocking;
      ADDR_ATTR_RESULT: expected = attr_result;
      ADDR_STATUS: begin
        // bit 0: attribute copy pending, restarted by a dut reset too
        if (attr_write_changed && dut_edges == dut_edges_at_attr_write && $realtime - attr_write_time > 30.0
            && $realtime - apb_reset_release_time > 300.0)
          expected[0] = 1'b1;
        else if (!(dut_edges >= dut_edges_at_attr_write + 40 && $realtime - attr_tenth_edge_time > 100.0
                   && $realtime - apb_reset_release_time > 300.0 && dut_edges >= dut_edges_at_dut_reset + 40))
          mask[0] = 1'b0;
        if (copy_needs_clock()) begin
          expected[0] = 1'b1;
          mask[0] = 1'b1;
          held = 1'b1;
        end
        // bit 1: stop_req
        expected[1] = stop_req;
        if ($realtime - stop_change_time < STATUS_SETTLE || setup_first_edge <= apb_release_edge + STATUS_REFILL_EDGES)
          mask[1] = 1'b0;
        // bit 2: host-reset flush
        if ($realtime - host_reset_time < 2.0 * FLUSH_TIME)
          mask[2] = 1'b0;
        // bit 3: stop_ack
        mask[3] = 1'b0;
        check_ack_bit(value[3], waited);
        status_setup_log.push_back(setup_first_edge);
        status_value_log.push_back(value);
        if (status_setup_log.size() > 256) begin
          void'(status_setup_log.pop_front());
          void'(status_value_log.pop_front());
        end
      end
      default: begin
        index = (int'(address) - int'(ADDR_CALLS_DROPPED)) / 4;
        expected = count_value[index];
        if (!counter_settled(index))
          mask = '0;
      end
    endcase
    checks++;
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %03h read %h, expected %h (mask %h)", address, value, expected, mask));

    // A finished attribute copy settles the call-site copy. A copy reported finished while it cannot be has
    // already failed above, and the calls after it are judged by what the engine reported.
    if (address == ADDR_STATUS && !value[0] && $realtime - attr_write_time > 25.0
        && (!attr_settle_blocked || ($realtime - apb_reset_release_time > 300.0
                                     && dut_edges > dut_edges_at_apb_release + 40)))
      settle_attributes();
    else if (address == ADDR_STATUS && !value[0] && held)
      settle_attributes();
  endfunction

  // The copy that follows an APB reset, and the one that follows a dut reset, needs dut_clk edges after the
  // reset, so STATUS bit 0 reads 1 while none has come. The APB end learns of a dut reset through a
  // synchronizer, hence the margin.
  function automatic bit copy_needs_clock();
    if (dut_edges == dut_edges_at_apb_release)
      return 1'b1;
    return dut_edges == dut_edges_at_dut_reset && apb_edge_at(setup_first_edge) - dut_reset_time > 40.0;
  endfunction

  function automatic void write_apply(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    int index;
    case (address)
      ADDR_CONFIG: config_changed({24'd0, strobe[0] ? value[7:0] : config_value[7:0]});
      ADDR_ATTR_BLOCKING, ADDR_ATTR_RESULT: begin
        if (address == ADDR_ATTR_BLOCKING)
          attr_blocking = merge_bytes(attr_blocking, value, strobe);
        else
          attr_result = merge_bytes(attr_result, value, strobe);
        attr_write_changed = ((copy_blocking ^ attr_blocking) | (copy_result ^ attr_result)) != 0;
        copy_unsettled = copy_unsettled | (copy_blocking ^ attr_blocking) | (copy_result ^ attr_result);
        attr_write_time = $realtime;
        dut_edges_at_attr_write = dut_edges;
        attr_tenth_edge_time = 1.0e9;
      end
      default: begin
        index = (int'(address) - int'(ADDR_CALLS_DROPPED)) / 4;
        count_value[index] = 0;
        count_unsure[index] = $realtime - count_event_time[index] < COUNT_SETTLE
                              || (index == COUNT_CALLS_SENT && (queued_calls() > 0 || in_packet));
      end
    endcase
  endfunction

  always @(posedge apb_clk) begin
    bit writable;
    bit waited;
    apb_edges++;
    apb_edge_time[apb_edges % EDGE_RING] = $realtime;
    if (psel && !penable) begin
      if (!setup_open)
        setup_first_edge = apb_edges;
      setup_open = 1'b1;
    end else begin
      setup_open = 1'b0;
    end
    waited = apb_wait_states > 0;
    if (!apb_rst_n) begin
      check(!pready, "apb_pready high during apb reset");
      apb_edges_since_release = 0;
    end else begin
      apb_edges_since_release++;
      // only a transfer set up before the reset ended may take a wait state, and only one
      if (apb_edges_since_release > APB_RESET_GRACE)
        check(pready, "apb_pready low outside reset");
      if (psel && penable && !pready) begin
        apb_wait_states++;
        check(apb_wait_states <= 1, "an APB transfer took more than one wait state after a reset");
      end else begin
        apb_wait_states = 0;
      end
      if (psel && penable && pready) begin
        if (trace)
          $display("%0.3f apb %s %03h data %h strobe %h error %0d", $realtime, pwrite ? "write" : "read", paddr,
                   pwrite ? pwdata : prdata, pstrb, pslverr);
        register_reads += pwrite ? 0 : 1;
        writable = address_listed(paddr) && paddr != ADDR_ID && paddr != ADDR_STATUS;
        check(pslverr == (pwrite ? !writable : !address_listed(paddr)),
              $sformatf("pslverr %0d for a %s of %03h", pslverr, pwrite ? "write" : "read", paddr));
        if (!pwrite && address_listed(paddr))
          read_check(paddr, prdata, waited);
        if (pwrite && writable)
          write_apply(paddr, pwdata, pstrb);
      end
    end
  end

  // resets

  always @(negedge dut_rst_n) begin
    if (trace)
      $display("%0.3f dut reset", $realtime);
    dut_reset_time = $realtime;
    dut_edges_at_dut_reset = dut_edges;
    dut_reset_since_edge = 1'b1;
    for (int s = 0; s < SITES; s++) begin
      beats_seen[s] = 0;
      for (int i = 0; i < results[s].size(); i++)
        call_slot[results[s][i]] = 1'b0;
      for (int i = 0; i < results[s].size(); i++)
        call_has_result[results[s][i]] = 1'b0;
      results[s].delete();
    end
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < pending[t].size(); i++) begin
        call_maybe_silent[pending[t][i]] = 1'b1;
        call_slot[pending[t][i]] = 1'b0;
      end
      for (int i = 0; i < outstanding[t].size(); i++)
        call_slot[outstanding[t][i]] = 1'b0;
    end
    reset_stop_model();
    counters_unsure();
    stop_in_reset = 1'b1;
    #0.05;
    for (int s = 0; s < SITES; s++) begin
      check(!cs_ready[s], $sformatf("cs%0d_ready did not fall at dut reset", s));
      check(!rp_valid[s], $sformatf("rp%0d_valid did not fall at dut reset", s));
    end
    #10.0;
    check(!stop_req, "stop_req not released by the dut reset");
  end

  always @(negedge core_rst_n) begin
    int id;
    if (trace)
      $display("%0.3f core reset", $realtime);
    core_reset_time = $realtime;
    dut_reset_since_edge = 1'b1;

    // a packet offered but not started may still be completed
    if (!in_packet && call_tvalid && host_rst_n) begin
      orphan_valid = 1'b1;
      orphan_tdata = call_tdata;
      header_beat(call_tdata);
      orphan_call = packet_call;
    end

    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < pending[t].size(); i++)
        call_state[pending[t][i]] = CALL_LOST;
      for (int i = 0; i < outstanding[t].size(); i++)
        call_state[outstanding[t][i]] = CALL_LOST;
      pending[t].delete();
      outstanding[t].delete();
      next_sequence[t] = 0;
    end
    for (int k = 0; k < TAGS; k++)
      tag_owner[k] = -1;
    for (int s = 0; s < SITES; s++) begin
      for (int i = 0; i < results[s].size(); i++)
        call_has_result[results[s][i]] = 1'b0;
      results[s].delete();
      beats_seen[s] = 0;
    end
    reset_stop_model();
    counters_unsure();
    stop_in_reset = 1'b1;
    #0.05;
    for (int s = 0; s < SITES; s++) begin
      check(!cs_ready[s], $sformatf("cs%0d_ready did not fall at core reset", s));
      check(!rp_valid[s], $sformatf("rp%0d_valid did not fall at core reset", s));
    end
    check(!ret_tready, "s_axis_ret_tready did not fall at core reset");
    #10.0;
    check(!stop_req, "stop_req not released by the core reset");
  end

  // The epoch register has no reset, so its value is taken from the first header after power-on. It
  // counts the end of every core reset, and every host reset that does not fall inside a core reset, also
  // across a reset of all four domains.
  realtime core_fall_time = -1.0e9;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  always @(posedge core_rst_n)
    epoch = epoch + 1;

  // A host reset asserted at the same instant as a core reset may count or not, since their order
  // within one time step is the simulator's. The next header decides.
  always @(negedge host_rst_n) begin
    realtime fall;
    fall = $realtime;
    #0.001;
    if (core_rst_n)
      epoch = epoch + 1;
    else if (core_fall_time == fall)
      epoch_spread++;
  end

  always @(negedge host_rst_n) begin
    if (trace)
      $display("%0.3f host reset", $realtime);
    host_reset_time = $realtime;
    host_reset_since_edge = 1'b1;
    in_packet = 1'b0;
    orphan_valid = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < outstanding[t].size(); i++) begin
        give_flush_result(outstanding[t][i], $realtime + FLUSH_TIME);
        tag_owner[call_tag[outstanding[t][i]]] = -1;
      end
      outstanding[t].delete();
      for (int i = 0; i < pending[t].size(); i++)
        call_maybe_error[pending[t][i]] = 1'b1;
    end
    for (int s = 0; s < SITES; s++)
      for (int i = 0; i < results[s].size(); i++)
        if (call_state[results[s][i]] == CALL_ANSWERED
            && $realtime - call_answer_time[results[s][i]] < RETURN_IN_FLIGHT)
          call_alternate_error[results[s][i]] = 1'b1;
    counters_unsure();
    #0.05;
    check(!call_tvalid, "m_axis_call_tvalid did not fall at host reset");
    check(!ret_tready, "s_axis_ret_tready did not fall at host reset");
  end

  always @(negedge apb_rst_n) begin
    if (trace)
      $display("%0.3f apb reset", $realtime);
    config_changed(CONFIG_RESET);
    attr_blocking = '0;
    attr_result = '0;
    copy_unsettled = copy_unsettled | copy_blocking | copy_result;
    attr_settle_blocked = 1'b1;
    for (int i = 0; i < COUNTERS; i++)
      count_value[i] = 0;
    counters_unsure();
    #0.05;
    check(!pready, "apb_pready did not fall at apb reset");
  end

  always @(posedge apb_rst_n) begin
    apb_reset_release_time = $realtime;
    apb_release_edge = apb_edges;
    dut_edges_at_apb_release = dut_edges;
  end

  // release points for the liveness checks
  always @(posedge dut_rst_n or posedge core_rst_n) begin
    if (dut_rst_n && core_rst_n) begin
      first_release_seen = 1'b1;
      dut_edges_at_release = dut_edges;
      for (int s = 0; s < SITES; s++)
        ready_seen[s] = 1'b0;
      stop_in_reset = 1'b0;
      check(!stop_req, "stop_req high at the end of a dut or core reset");
    end
  end

  always @(posedge host_rst_n or posedge core_rst_n) begin
    if (host_rst_n && core_rst_n) begin
      host_edges_at_release = host_edges;
      return_ready_seen = 1'b0;
    end
  end

  // end of a run

  function automatic void final_checks();
    int id;
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < pending[t].size(); i++) begin
        id = pending[t][i];
        if (!call_maybe_silent[id] && !call_maybe_error[id])
          fail($sformatf("call %0d of thread %0d site %0d was never sent", id, t, call_site[id]));
      end
      for (int i = 0; i < outstanding[t].size(); i++)
        fail($sformatf("call %0d of thread %0d was never answered", outstanding[t][i], t));
    end
    for (int s = 0; s < SITES; s++)
      for (int i = 0; i < results[s].size(); i++) begin
        id = results[s][i];
        if (!(call_state[id] == CALL_QUEUED && call_maybe_silent[id]))
          fail($sformatf("result of call %0d never taken from rp%0d", id, s));
      end
    check(!stop_req, "stop_req high at the end of the run");
  endfunction

endmodule
