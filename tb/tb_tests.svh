class tb_tests;

  // every register access passes here, one at a time
  task apb_access(bit write, logic [11:0] address, logic [31:0] write_data, logic [3:0] strobe,
                  output logic [31:0] read_data);
    int target;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
    target = u_apb.completed + 1;
    u_apb.push({write, address, write_data, strobe});
    while (u_apb.completed < target)
      @(posedge apb_clk);

    // let the scoreboard take the access at this edge first
    #1.0;
    read_data = u_apb.last_read_data;
    apb_busy = 1'b0;
  endtask

  task apb_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    apb_access(1'b1, address, value, strobe, unused);
  endtask

  task apb_read(logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, 4'h0, value);
  endtask

  task apb_burst();
    int target;
    logic [11:0] addresses [7];
    addresses = '{ADDR_ID, ADDR_CONFIG, 12'h00C, ADDR_ATTR_BLOCKING, ADDR_STATUS, ADDR_ATTR_RESULT, 12'h006};
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
    u_apb.back_to_back = 1'b1;
    target = u_apb.completed + 2 * $size(addresses) + 2;
    foreach (addresses[i])
      u_apb.push({1'b0, addresses[i], 32'd0, 4'h0});
    u_apb.push({1'b1, ADDR_CONFIG, 32'h0000_0007, 4'h1});
    u_apb.push({1'b1, ADDR_ID, 32'h0000_0000, 4'hF});
    foreach (addresses[i])
      u_apb.push({1'b0, addresses[i], 32'd0, 4'h0});
    while (u_apb.completed < target)
      @(posedge apb_clk);
    #1.0;
    u_apb.back_to_back = 1'b0;
    apb_busy = 1'b0;
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  task read_registers();
    logic [31:0] value;
    apb_read(ADDR_ID, value);
    apb_read(ADDR_CONFIG, value);
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_ATTR_BLOCKING, value);
    apb_read(ADDR_ATTR_RESULT, value);
    for (int i = 0; i < COUNTERS; i++)
      apb_read(counter_address(i), value);
  endtask

  task clear_counters();
    for (int i = 0; i < COUNTERS; i++)
      apb_write(counter_address(i), next_random(random_state), 4'(1 + draw(15)));
  endtask

  // the call-site copy of the attributes only changes while no call of a changed function is offered
  task set_attributes(logic [31:0] blocking, logic [31:0] result);
    logic [31:0] changed;
    realtime start;
    changed = (blocking ^ u_score.attr_blocking) | (result ^ u_score.attr_result) | u_score.copy_unsettled;
    freeze(changed);
    start = $realtime;
    while (header_offered(changed)) begin
      #1.0;
      if ($realtime - start > 4000.0) begin
        u_score.fail("a call of a changing function was never accepted");
        break;
      end
    end
    if (blocking != u_score.attr_blocking)
      apb_write(ADDR_ATTR_BLOCKING, blocking);
    if (result != u_score.attr_result)
      apb_write(ADDR_ATTR_RESULT, result);
    wait_attributes();
    freeze('0);
  endtask

  task wait_attributes();
    logic [31:0] value;
    realtime start;
    start = $realtime;
    while (u_score.copy_unsettled != '0) begin
      apb_read(ADDR_STATUS, value);
      if ($realtime - start > 6000.0) begin
        u_score.fail("STATUS bit 0 never fell after an attribute write");
        break;
      end
    end
  endtask

  task wait_sites(realtime limit = 4000.0);
    realtime start;
    start = $realtime;
    while (sites_busy()) begin
      #2.0;
      if ($realtime - start > limit) begin
        u_score.fail("a call site could not finish its calls");
        break;
      end
    end
  endtask

  task wait_idle(realtime limit = 20000.0);
    realtime start;
    start = $realtime;
    while (!(u_score.idle() && !sites_busy() && u_host.waiting_answers() == 0)) begin
      #5.0;
      if ($realtime - start > limit) begin
        u_score.fail({"the engine did not drain: ", u_score.idle_report()});
        break;
      end
    end
  endtask

  task wait_quiet(realtime limit = 20000.0);
    traffic_off();
    wait_sites(limit);
    wait_idle(limit);
    #150.0;
    if (u_score.idle())
      u_score.drop_unresolved();
  endtask

  task wait_condition_stop_ack(realtime limit);
    realtime start;
    start = $realtime;
    while (!stop_ack && $realtime - start < limit)
      #1.0;
  endtask

  // a reset pulse away from the host and apb edges, with an access at every port just after it
  task pulse_reset(int domain, realtime length);
    logic [31:0] value;
    int target;
    target = reset_applied + 1;
    reset_domain = domain;
    reset_hold = length;
    reset_requested = target;
    while (reset_applied < target)
      #1.0;
    if (domain == DOMAIN_APB)
      apb_read(ADDR_ID, value);
  endtask

  // all four resets together
  task bring_up();
    for (int s = 0; s < SITES; s++) begin
      site_settings[s] = '0;
      site_settings[s].thread_high = 7'(THREADS - 1);
      site_settings[s].max_words = 4'd15;
      site_settings[s].function_mask = '1;
      return_ready_percent[s] = 8'd100;
    end
    reseed_all();
    #30.0;
    pulse_reset(DOMAIN_ALL, 0.0);
    #60.0;
    u_score.trust_counters();
    read_registers();
  endtask

  task wait_until_sent(int thread, int count, realtime limit = 3000.0);
    realtime start;
    start = $realtime;
    while (u_score.outstanding[thread].size() < count) begin
      #2.0;
      if ($realtime - start > limit) begin
        u_score.fail($sformatf("no call of thread %0d was sent", thread));
        break;
      end
    end
  endtask

  task wait_answers_queued(int thread, int count, realtime limit = 3000.0);
    realtime start;
    start = $realtime;
    while (u_host.answer_beat[thread].size() < count) begin
      #2.0;
      if ($realtime - start > limit) begin
        u_score.fail($sformatf("the host did not receive %0d calls of thread %0d", count, thread));
        break;
      end
    end
  endtask

  task wait_condition_sent(int count, realtime limit = 2000.0);
    realtime start;
    start = $realtime;
    while (u_score.sent_log.size() < count) begin
      #1.0;
      if ($realtime - start > limit) begin
        u_score.fail("no call was sent after CONFIG was raised");
        break;
      end
    end
  endtask

  task wait_packet_started(realtime limit = 2000.0);
    realtime start;
    start = $realtime;
    while (!u_score.in_packet && $realtime - start < limit)
      #1.0;
  endtask

  task wait_stop(realtime limit = 3000.0);
    wait_condition_stop_ack(limit);
    u_score.check(stop_ack, "no clock stop came");
  endtask

  task wait_calls_done(realtime limit = 4000.0);
    wait_sites(limit);
    wait_idle(limit);
  endtask

  // clear the counters while quiet, run traffic, and read them back exactly
  task counter_round();
    clear_counters();
    traffic(4'hF, 0, THREADS - 1, 6, 30, 20, 10);
    #400.0;
    wait_quiet();
    read_registers();
  endtask

  task throughput_window(string name, int cycles);
    int figure;
    u_score.start_outbound_window();
    repeat (cycles) @(posedge host_clk);
    u_score.measure_outbound = 1'b0;
    figure = per_kilo(u_score.window_beats, u_score.window_host_cycles);
    $display("FIGURE %s %0d", name, figure);
    u_score.check(figure >= 1000, $sformatf("%s is %0d, below one beat per host_clk cycle", name, figure));
  endtask

  // an apb reset, with the functions whose call-site copy it clears kept off the sites
  task apb_reset_pulse();
    logic [31:0] cleared;
    realtime start;
    cleared = u_score.copy_blocking | u_score.copy_result | u_score.copy_unsettled;
    freeze(cleared);
    start = $realtime;
    while (header_offered(cleared) && $realtime - start < 4000.0)
      #1.0;
    pulse_reset(DOMAIN_APB, reset_length());
    wait_attributes();
    freeze('0);
  endtask

  task test_workload();
    set_attributes(32'h0000_0000, 32'h00F0_00F0);
    host_latency(8, 40);
    consumers(90);
    traffic(4'hF, 0, THREADS - 1, 15, 35, 0, 0);
    #400.0;
    throughput_window("outbound_beats_per_kcycle", 2000);

    // blocking calls and back-pressure on both sides
    set_attributes(32'h0000_0004, 32'h00F0_00F4);
    u_host.tready_percent = 70;
    consumers(60);
    traffic(4'hF, 0, THREADS - 1, 15, 35, 10, 10);
    #1500.0;
    wait_quiet();
    read_registers();
  endtask

  task test_stop();
    logic [31:0] value;
    int thread;
    set_attributes(32'h0000_0006, 32'h0000_0008);
    host_latency(5, 60);

    // one blocking call at a time
    for (int i = 0; i < 12; i++) begin
      push_call(i % 4, make_call(draw(THREADS), 1 + i % 2, draw(4)));
      wait_calls_done();
    end

    // a long stop, with an attribute write that cannot reach the call sites
    thread = 23;
    u_host.hold_thread[thread] = 1'b1;
    push_call(1, make_call(thread, 2, 2));
    wait_stop();
    #100.0;
    apb_read(ADDR_STATUS, value);
    u_score.check(value[1], "STATUS bit 1 low during a clock stop");
    freeze(32'h0000_0100);
    apb_write(ADDR_ATTR_RESULT, 32'h0000_0108);
    #50.0;
    apb_read(ADDR_STATUS, value);
    u_score.check(value[0], "STATUS bit 0 low while dut_clk is stopped");
    #300.0;
    apb_read(ADDR_STATUS, value);
    u_score.check(value[0], "STATUS bit 0 low while dut_clk is stopped");
    u_host.hold_thread[thread] = 1'b0;
    wait_attributes();
    freeze('0);
    push_call(3, make_call(7, 8, 1));
    wait_calls_done();

    // late stop: a blocking call accepted while stop_req is already high needs a second stop
    u_clock.late_edges = 4;
    for (int i = 0; i < 6; i++) begin
      hold_sites(1'b1);
      push_call(i % 4, make_call(draw(THREADS), 1, 1));
      push_call((i + 1) % 4, make_call(draw(THREADS), 2, 5));
      if (i >= 3)
        push_call((i + 2) % 4, make_call(draw(THREADS), 3, 3));
      hold_sites(1'b0);
      wait_calls_done();
    end
    u_clock.late_edges = 0;

    // the acknowledge from the falling edge on, with blocking calls at the last two edges before the stop
    for (int i = 0; i <= 12; i++) begin
      u_clock.ack_delay = 0.1 * i;
      hold_sites(1'b1);
      push_call(i % 4, make_call(draw(THREADS), 1, 0));
      push_call(i % 4, make_call(draw(THREADS), 2, i % 2));
      if (i % 3 == 0)
        push_call((i + 1) % 4, make_call(draw(THREADS), 1, 0));
      hold_sites(1'b0);
      wait_calls_done();
    end
    u_clock.ack_delay = 0.3;

    // a thread holding a blocking call is served first, once every thread becomes eligible at one CONFIG write
    for (int round = 0; round < 2; round++) begin
      int urgent;
      int mark;
      urgent = (round == 0) ? 13 : 26;
      apb_write(ADDR_CONFIG, 32'h0000_0000);
      #100.0;
      for (int t = 0; t < THREADS; t++)
        if (t != urgent)
          push_call(t % 4, make_call(t, 0, 0));
      wait_sites();
      push_call(urgent % 4, make_call(urgent, 1, 0));
      wait_stop();
      #50.0;
      mark = u_score.sent_log.size();
      apb_write(ADDR_CONFIG, 32'h0000_0008);
      wait_condition_sent(mark + 1);
      if (u_score.sent_log.size() > mark)
        u_score.check(u_score.call_thread[u_score.sent_log[mark]] == urgent,
                      $sformatf("thread %0d sent first, ahead of thread %0d that holds a blocking call",
                                u_score.call_thread[u_score.sent_log[mark]], urgent));
      wait_calls_done();
    end

    // mixed traffic with frequent stops, acknowledged from the falling edge to 0.6 ns after it
    traffic(4'hF, 0, THREADS - 1, 8, 30, 20, 10, 32'h0000_FFFF);
    consumers(80);
    u_clock.ack_delay = 0.0;
    u_clock.ack_spread_steps = 60;
    #2000.0;
    wait_quiet();
    u_clock.ack_delay = 0.3;
    u_clock.ack_spread_steps = 0;
    read_registers();
    $display("FIGURE stop_latency_cycles %0d", u_score.stop_latency_max);
    u_score.check(u_score.stop_latency_max <= 3 && u_score.stop_latency_count >= 12,
                  $sformatf("%0d stop latencies measured, longest %0d dut_clk cycles",
                            u_score.stop_latency_count, u_score.stop_latency_max));
    u_score.check(u_score.extra_stops >= 3, $sformatf("only %0d second stops", u_score.extra_stops));
  endtask

  task test_errors();
    logic [31:0] value;
    logic [127:0] beat;
    logic [11:0] unlisted [9];
    int thread;
    int id;
    unlisted = '{12'h00C, 12'h018, 12'h01C, 12'h038, 12'h0FC, 12'h800, 12'hFFC, 12'h005, 12'h006};
    set_attributes(32'h0000_0004, 32'h0000_0018);
    host_latency(5, 40);

    // malformed calls, each followed by a good one on its site
    push_call(0, make_call(10, 3, 3, 2));
    push_call(0, make_call(10, 3, 1));
    push_call(1, make_call(11, 4, 3, 4));
    push_call(1, make_call(11, 4, 0));
    push_call(2, make_call(12, 3, 0, 2));
    push_call(2, make_call(12, 3, 2));
    push_call(3, make_call(13, 0, 15, 17));
    push_call(3, make_call(13, 0, 15));
    push_call(0, make_call(14, 4, 15, 20));
    push_call(1, make_call(32, 3, 1));
    push_call(1, make_call(64, 3, 1));
    push_call(2, make_call(127, 0, 0));

    // dropped blocking calls raise no stop request
    push_call(3, make_call(40, 2, 1));
    push_call(0, make_call(15, 2, 4, 3));
    push_call(1, make_call(16, 2, 0, 3));
    push_call(0, make_call(14, 3, 2));
    wait_quiet();
    read_registers();
    u_score.check(u_score.count_value[COUNT_CALLS_DROPPED] == 11 && u_score.stop_rises == 0,
                  "the directed malformed calls were not all dropped");

    // 72 calls on every site with a thread out of range, so that each site's drop count passes every bit
    // of its counter and wraps it
    for (int i = 0; i < 72; i++)
      for (int s = 0; s < SITES; s++)
        push_call(s, make_call(THREADS + draw(128 - THREADS), i % 5, 0));
    wait_quiet();
    read_registers();
    u_score.check(u_score.count_value[COUNT_CALLS_DROPPED] == 11 + 72 * SITES,
                  $sformatf("CALLS_DROPPED model at %0d after the bulk drops", u_score.count_value[COUNT_CALLS_DROPPED]));

    // random malformed calls and host errors
    u_host.error_percent = 30;
    traffic(4'hF, 0, THREADS - 1, 15, 40, 10, 10, '1, 25);
    #1500.0;
    wait_quiet();
    u_host.error_percent = 0;
    read_registers();

    // unknown tags
    for (int i = 0; i < 3; i++) begin
      beat = '0;
      beat[63:0] = next_random(random_state);
      beat[71:64] = (i == 0) ? 8'd0 : (i == 1) ? 8'd77 : 8'd255;
      beat[127:96] = u_score.epoch;
      u_host.push_raw(beat);
    end
    wait_quiet();
    read_registers();

    // old and future epochs with a tag that is outstanding
    thread = 30;
    u_host.hold_thread[thread] = 1'b1;
    push_call(2, make_call(thread, 3, 2));
    wait_until_sent(thread, 1);
    id = u_score.outstanding[thread][0];
    beat = '0;
    beat[63:0] = next_random(random_state);
    beat[71:64] = 8'(u_score.call_tag[id]);
    beat[127:96] = u_score.epoch - 32'd1;
    u_host.push_raw(beat);
    beat[127:96] = u_score.epoch + 32'd1;
    u_host.push_raw(beat);
    #100.0;
    u_host.hold_thread[thread] = 1'b0;
    wait_quiet();
    read_registers();

    // two answers of one thread swapped, the later call blocking
    thread = 31;
    u_host.hold_thread[thread] = 1'b1;
    push_call(0, make_call(thread, 3, 1));
    push_call(0, make_call(thread, 2, 2));
    wait_answers_queued(thread, 2);
    u_host.swap_first(thread);
    u_host.hold_thread[thread] = 1'b0;
    wait_quiet();
    read_registers();
    u_score.check(u_score.count_value[COUNT_SEQUENCE_ERRORS] >= 1, "no sequence error from swapped answers");

    // swapped answers of two plain calls
    thread = 29;
    u_host.hold_thread[thread] = 1'b1;
    push_call(1, make_call(thread, 4, 0));
    push_call(2, make_call(thread, 4, 3));
    push_call(3, make_call(thread, 3, 0));
    wait_answers_queued(thread, 3);
    u_host.swap_first(thread);
    u_host.hold_thread[thread] = 1'b0;
    wait_quiet();
    read_registers();

    // register errors
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], value);
      apb_write(unlisted[i], 32'(next_random(random_state)));
    end
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_CONFIG, 32'h0000_0300, 4'b0010);
    apb_write(ADDR_CONFIG, 32'h0000_0005, 4'b0001);
    apb_write(ADDR_ATTR_RESULT, 32'hA5C3_0018, 4'b1000);
    apb_write(ADDR_ATTR_BLOCKING, 32'h0000_0000, 4'b0100);
    read_registers();
    wait_attributes();
    set_attributes(32'h0000_0004, 32'h0000_0018);
    apb_write(ADDR_CONFIG, 32'h0000_0008);

    // transfers back to back, psel high from one to the next
    apb_burst();
    counter_round();
  endtask

  task test_same_edge();
    int first;
    int hits;
    int blocking_site;
    int thread;
    set_attributes(32'h0000_0002, 32'h0000_004C);
    host_latency(3, 30);

    // four short calls at one edge, one of them blocking
    hits = 0;
    for (int round = 0; round < 16; round++) begin
      hold_sites(1'b1);
      blocking_site = round % 4;
      for (int s = 0; s < SITES; s++)
        push_call(s, make_call(draw(THREADS), (s == blocking_site) ? 1 : 2 + draw(3), (round >= 12) ? 2 : 1));
      first = u_score.call_count;
      hold_sites(1'b0);
      wait_calls_done();
      if (same_edge(first, 4))
        hits++;
    end
    u_score.check(hits >= 8, $sformatf("only %0d of 16 groups were accepted at one edge", hits));

    // one thread's 1-word and 0-word calls at one edge
    hits = 0;
    for (int round = 0; round < 8; round++) begin
      thread = 16 + round;
      hold_sites(1'b1);
      push_call(0, make_call(thread, 2, (round % 2 == 0) ? 1 : 0));
      push_call(1, make_call(thread, 3, (round % 2 == 0) ? 0 : 1));
      push_call(2, make_call(thread, 4, round % 3));
      push_call(3, make_call(thread, (round >= 6) ? 1 : 2, 0));
      first = u_score.call_count;
      hold_sites(1'b0);
      wait_calls_done();
      if (same_edge(first, 4))
        hits++;
    end
    u_score.check(hits >= 4, $sformatf("only %0d of 8 one-thread groups were accepted at one edge", hits));

    // attribute rewrite while calls of that function wait
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    thread = 20;
    u_host.hold_thread[thread] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      push_call(0, make_call(thread, 6, 1));
      push_call(0, make_call(thread, 7, i));
    end
    push_call(1, make_call(21, 6, 2));
    push_call(1, make_call(21, 7, 1));
    wait_sites();
    set_attributes(32'h0000_0082, 32'h0000_000C);
    push_call(2, make_call(22, 6, 1));
    push_call(2, make_call(22, 7, 1));
    push_call(3, make_call(thread, 6, 0));
    wait_sites();
    #200.0;
    u_host.hold_thread[thread] = 1'b0;
    wait_quiet();
    apb_write(ADDR_CONFIG, 32'h0000_0008);
    set_attributes(32'h0000_0002, 32'h0000_004C);

    // every return slot of one site taken while its port holds ready low
    return_hold[1] = 1'b1;
    for (int i = 0; i < SLOTS + 8; i++)
      push_call(1, make_call(i % THREADS, 2 + i % 2, i % 3));
    #600.0;
    u_score.check(u_score.results[1].size() == SLOTS && site[1].driver.busy,
                  $sformatf("rp1 held: %0d result calls accepted, expected %0d", u_score.results[1].size(), SLOTS));
    return_hold[1] = 1'b0;
    wait_quiet();

    // every staging slot of one site held by a waiting call, while the next site keeps sending
    for (int s = 0; s < SITES; s++) begin
      apb_write(ADDR_CONFIG, 32'h0000_0000);
      #100.0;
      for (int i = 0; i < SLOTS; i++)
        push_call(s, make_call(i % 16, 5, 2 + i % 3));
      wait_sites();
      for (int i = 0; i < 48; i++)
        push_call((s + 1) % 4, make_call(16 + i % 16, 5, 0));
      wait_sites(1500.0);
      u_score.check(!sites_busy(), $sformatf("site %0d stalled while site %0d holds 32 calls with words", (s + 1) % 4, s));
      apb_write(ADDR_CONFIG, 32'h0000_0008);
      wait_quiet();
    end

    // mixed short calls on all sites
    traffic(4'hF, 0, 15, 2, 0, 0, 0, 32'h0000_00FF);
    #1000.0;
    wait_quiet();
    read_registers();
  endtask

  // Site s has no free staging slot, so only the 0-word call of the pair can be queued at once. It must
  // still leave second.
  task test_lane_order();
    int first;
    int hits;
    hits = 0;
    for (int s = 0; s < SITES - 1; s++) begin
      apb_write(ADDR_CONFIG, 32'h0000_0000);
      #100.0;
      for (int i = 0; i < SLOTS; i++)
        push_call(s, make_call(i % 16, 5, 2 + i % 3));
      wait_sites();

      hold_sites(1'b1);
      push_call(s, make_call(24 + s, 4, 1));
      push_call(s + 1, make_call(24 + s, 0, 0));
      first = u_score.call_count;
      hold_sites(1'b0);
      #60.0;
      if (same_edge(first, 2))
        hits++;
      apb_write(ADDR_CONFIG, 32'h0000_0008);
      wait_quiet();
    end
    u_score.check(hits == SITES - 1, $sformatf("only %0d of %0d call pairs were accepted at one edge", hits,
                                               SITES - 1));
  endtask

  task test_zero_word();
    set_attributes(32'h0000_0000, 32'h0000_0000);
    host_latency(2, 10);
    traffic(4'hF, 0, THREADS - 1, 0, 0, 0, 0);
    #300.0;
    throughput_window("zero_word_beats_per_kcycle", 2000);

    // 0-word result calls on every site
    set_attributes(32'h0000_0000, 32'hFFFF_FFFF);
    #800.0;
    wait_quiet();
    read_registers();
  endtask

  task test_shared_buffer();
    int rate [2];
    int figure;
    set_attributes(32'h0000_0000, 32'hFFFF_FFFF);
    host_latency(1, 2);
    consumers(100);
    traffic(4'h3, 0, THREADS - 1, 0, 0, 0, 0);
    #400.0;
    u_score.start_result_window();
    repeat (1000) @(posedge dut_clk);
    u_score.measure_results = 1'b0;
    rate[0] = per_kilo(u_score.window_results[0], u_score.window_dut_cycles);
    rate[1] = per_kilo(u_score.window_results[1], u_score.window_dut_cycles);
    figure = (rate[0] < rate[1]) ? rate[0] : rate[1];
    $display("FIGURE shared_buffer_results_per_kcycle %0d", figure);
    u_score.check(figure >= 990, $sformatf("return ports 0 and 1 deliver %0d and %0d results per 1000 dut_clk cycles",
                                           rate[0], rate[1]));

    // the other two sites with back-pressure at their return ports
    consumers(50);
    traffic(4'hC, 0, THREADS - 1, 3, 20, 0, 0);
    #800.0;
    wait_quiet();
    read_registers();
  endtask

  task test_one_thread();
    int figure;
    int slowest;
    int slowest_thread;
    logic [31:0] value;
    logic [127:0] beat;
    apb_write(ADDR_CONFIG, 32'h0000_00FF);
    #100.0;
    host_latency(2, 6);
    traffic(4'hF, 5, 5, 0, 0, 0, 0);
    #400.0;
    throughput_window("one_thread_beats_per_kcycle", 2000);

    // the same rate from every other thread alone
    slowest = 1000;
    slowest_thread = 5;
    for (int t = 0; t < THREADS; t++) begin
      if (t == 5)
        continue;
      traffic(4'hF, t, t, 0, 0, 0, 0);
      #150.0;
      u_score.start_outbound_window();
      repeat (250) @(posedge host_clk);
      u_score.measure_outbound = 1'b0;
      figure = per_kilo(u_score.window_beats, u_score.window_host_cycles);
      if (figure < slowest) begin
        slowest = figure;
        slowest_thread = t;
      end
    end

    // and with calls arriving from two sites, about as fast as they leave, so that queues run nearly empty
    for (int t = 0; t < THREADS; t++) begin
      traffic(4'h3 << (t % 3), t, t, 0, 0, 0, 0);
      #120.0;
    end
    $display("slowest single thread %0d, %0d beats per 1000 host_clk cycles", slowest_thread, slowest);
    u_score.check(slowest >= 1000, $sformatf("thread %0d alone sends %0d beats per 1000 host_clk cycles",
                                             slowest_thread, slowest));
    wait_quiet();

    // a full queue in every thread: one call outstanding, four waiting and a fifth stalled in the input queue,
    // and every answer arrives while later calls of its thread wait
    set_attributes(32'h0000_0000, 32'h0000_01F8);
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    host_latency(2, 6);
    for (int t = 0; t < THREADS; t++) begin
      u_host.hold_thread[t] = 1'b1;
      for (int i = 0; i < 6; i++)
        push_call((t + i) % 4, make_call(t, 3 + i, i % 3));
      wait_until_sent(t, 1);
      wait_sites();
      #40.0;
      u_score.check(u_score.pending[t].size() == 5, $sformatf("thread %0d: %0d calls wait behind the limit of 1",
                                                             t, u_score.pending[t].size()));
      u_host.hold_thread[t] = 1'b0;
      wait_calls_done();
    end
    apb_read(ADDR_SEQUENCE_ERRORS, value);
    u_score.check(value == 0, $sformatf("SEQUENCE_ERRORS reads %0d after answers in order", value));

    // every answer held, with eight calls of every thread offered: at least 246 calls go out
    apb_write(ADDR_CONFIG, 32'h0000_0008);
    #100.0;
    for (int t = 0; t < THREADS; t++)
      u_host.hold_thread[t] = 1'b1;
    for (int i = 0; i < 8 * THREADS; i++)
      push_call(i % 4, make_call((i / 4) % THREADS, i % 3, i % 3));
    wait_sites();
    #300.0;
    $display("%0d calls outstanding with every answer held", u_score.outstanding_calls());
    u_score.check(u_score.outstanding_calls() >= 246,
                  $sformatf("only %0d calls outstanding with every answer held", u_score.outstanding_calls()));

    // a return with an old epoch for every outstanding tag is dropped, and the tag stays taken
    for (int t = 0; t < THREADS; t++)
      for (int i = 0; i < u_score.outstanding[t].size(); i++) begin
        beat = {next_random(random_state), next_random(random_state)};
        beat[71:64] = 8'(u_score.call_tag[u_score.outstanding[t][i]]);
        beat[72] = 1'b0;
        beat[95:73] = '0;
        beat[127:96] = u_score.epoch - 32'd1;
        u_host.push_raw(beat);
      end
    #400.0;
    for (int t = 0; t < THREADS; t++)
      u_host.hold_thread[t] = 1'b0;
    wait_calls_done();

    // outstanding limits per thread
    apb_write(ADDR_CONFIG, 32'h0000_0002);
    host_latency(20, 60);
    traffic(4'hF, 5, 8, 3, 20, 0, 0);
    #800.0;
    apb_write(ADDR_CONFIG, 32'h0000_0000);
    #600.0;
    apb_write(ADDR_CONFIG, 32'h0000_0008);
    #400.0;
    wait_quiet();
    read_registers();
  endtask

  // shared set-up of the reset tests: both halves of the functions alike, so that the generations match
  task reset_traffic();
    set_attributes(32'h0002_0002, 32'h006C_006C);
    use_generations(1'b1);
    host_latency(10, 60);
    consumers(85);
    traffic(4'hF, 0, THREADS - 1, 6, 30, 0, 10);
  endtask

  // a reset while dut_clk is stopped, with the clock generator slow to drop stop_ack and to restart, so that
  // no dut_clk edge falls inside the reset; calls wait in the input queue from the last edges before the stop
  task reset_in_slow_stop(int domain);
    int thread;
    thread = 8 + draw(8);
    u_clock.release_delay = 60.0;
    u_clock.restart_delay = 30.0;
    hold_sites(1'b1);
    push_call(0, make_call(thread, 1, 0));
    push_call(1, make_call(thread, 2, 1));
    push_call(2, make_call(thread + 8, 3, 0));
    push_call(3, make_call(thread + 8, 2, 0));
    push_call(1, make_call(thread + 16, 5, 0));
    push_call(2, make_call(thread + 16, 6, 0));
    hold_sites(1'b0);
    wait_stop();
    #(3.0 + draw(10));
    pulse_reset(domain, reset_length());
    #200.0;
    u_clock.release_delay = 0.4;
    u_clock.restart_delay = 1.3;
    wait_quiet();
  endtask

  // a result that arrived for a later slot, with an earlier slot still waiting, must not fill the new ring's slot
  task reset_with_filled_slot(int domain);
    int first;
    first = u_score.call_count;
    u_host.hold_thread[24] = 1'b1;
    push_call(2, make_call(24, 2, 1));
    push_call(2, make_call(26, 3, 0));
    push_call(2, make_call(21, 5, 2));
    wait_sites();
    wait_until_sent(26, 1);
    while (u_score.outstanding[26].size() > 0 || u_score.outstanding[21].size() > 0 || u_score.pending[21].size() > 0)
      #2.0;
    #60.0;
    u_score.check(u_score.results[2].size() == 3 && u_score.call_has_result[first + 1],
                  "the later results of site 2 did not arrive behind the held one");
    pulse_reset(domain, reset_length());
    u_host.hold_thread[23] = 1'b1;
    push_call(2, make_call(25, 6, 0));
    push_call(2, make_call(23, 3, 1));
    push_call(2, make_call(22, 2, 0));
    #400.0;
    u_host.hold_thread[23] = 1'b0;
    u_host.hold_thread[24] = 1'b0;
    wait_quiet();
  endtask

  // A reset while one site alone is inside a 15-word call leaves that packer lane to be abandoned by itself.
  task reset_inside_call(int domain);
    for (int s = 0; s < SITES; s++) begin
      push_call(s, make_call(8 * s + draw(8), 0, 15));
      while (u_score.beats_seen[s] < 2)
        #1.0;
      pulse_reset(domain, reset_length());
      wait_quiet();
      for (int site = 0; site < SITES; site++)
        push_call(site, make_call(8 * site + draw(8), 0, 3));
      wait_quiet();
    end
  endtask

  task test_reset_dut();
    reset_traffic();
    for (int i = 0; i < 3; i++) begin
      #(300.0 + draw(300));
      pulse_reset(DOMAIN_DUT, reset_length());
    end

    // in mid-stop
    wait_stop();
    #(5.0 + draw(20));
    pulse_reset(DOMAIN_DUT, reset_length());
    #400.0;
    wait_quiet();

    // an answer outstanding across the reset
    u_host.hold_thread[24] = 1'b1;
    push_call(2, make_call(24, 2, 2));
    wait_until_sent(24, 1);
    pulse_reset(DOMAIN_DUT, reset_length());
    push_call(2, make_call(25, 3, 1));
    push_call(2, make_call(25, 2, 0));
    #300.0;
    u_host.hold_thread[24] = 1'b0;
    wait_quiet();

    // with no dut_clk edge inside the reset, and with a filled slot behind an empty one
    for (int i = 0; i < 3; i++)
      reset_in_slow_stop(DOMAIN_DUT);
    reset_with_filled_slot(DOMAIN_DUT);
    reset_inside_call(DOMAIN_DUT);
    reset_behind_stalled_header();
    reset_in_held_ack(DOMAIN_DUT);
    counter_round();
  endtask

  task test_reset_core();
    reset_traffic();
    for (int i = 0; i < 2; i++) begin
      #(300.0 + draw(300));
      pulse_reset(DOMAIN_CORE, reset_length());
    end

    // while dut_clk is stopped
    wait_stop();
    #(5.0 + draw(20));
    pulse_reset(DOMAIN_CORE, reset_length());
    #400.0;
    wait_quiet();

    // a packet half sent, with tready low across the reset
    u_host.tready_budget = 3;
    push_call(0, make_call(12, 4, 15));
    wait_packet_started();
    push_call(1, make_call(13, 4, 3));
    push_call(1, make_call(14, 2, 1));
    #60.0;
    u_score.check(u_score.in_packet, "no packet in progress before the core reset");
    pulse_reset(DOMAIN_CORE, reset_length());
    #50.0;
    u_host.tready_budget = -1;
    wait_quiet();

    // two core resets before an old answer arrives
    u_host.hold_thread[27] = 1'b1;
    push_call(3, make_call(27, 3, 1));
    wait_until_sent(27, 1);
    $display("old call of thread 27 has tag %0d", u_score.call_tag[u_score.outstanding[27][0]]);
    pulse_reset(DOMAIN_CORE, reset_length());
    #100.0;
    pulse_reset(DOMAIN_CORE, reset_length());
    #100.0;
    push_call(3, make_call(27, 3, 1));
    wait_until_sent(27, 1);
    $display("new call of thread 27 has tag %0d", u_score.call_tag[u_score.outstanding[27][0]]);
    u_host.hold_thread[27] = 1'b0;
    wait_quiet();

    // stop_ack still high and the set toggle unreset after the core reset, and a filled slot behind an empty one
    for (int i = 0; i < 3; i++)
      reset_in_slow_stop(DOMAIN_CORE);
    reset_with_filled_slot(DOMAIN_CORE);
    reset_in_held_ack(DOMAIN_CORE);
    counter_round();
  endtask

  task test_reset_host();
    reset_traffic();
    for (int i = 0; i < 2; i++) begin
      #(300.0 + draw(300));
      pulse_reset(DOMAIN_HOST, reset_length());
    end

    // in mid-stop
    wait_stop();
    #(5.0 + draw(20));
    pulse_reset(DOMAIN_HOST, reset_length());
    #400.0;
    wait_quiet();

    // a blocking call lost with the host: the flush answers it and the stop ends
    u_host.hold_thread[28] = 1'b1;
    push_call(1, make_call(28, 1, 2));
    wait_until_sent(28, 1);
    wait_stop();
    #50.0;
    pulse_reset(DOMAIN_HOST, reset_length());
    #300.0;
    u_host.hold_thread[28] = 1'b0;
    wait_quiet();

    // a blocking call still in the outbound queue
    u_host.tready_hold = 1'b1;
    push_call(2, make_call(29, 1, 4));
    push_call(3, make_call(30, 3, 1));
    wait_stop();
    #50.0;
    pulse_reset(DOMAIN_HOST, reset_length());
    wait_quiet();

    // more calls than the outbound queue holds, so that released calls wait in the drain at the host reset;
    // the queue holds at most five of these packets, so any further call lost was released into the drain
    for (int round = 0; round < 2; round++) begin
      int first;
      int lost;
      first = u_score.call_count;
      u_host.tready_hold = 1'b1;
      for (int i = 0; i < 16; i++)
        push_call(i % 4, make_call(2 * i + round, (i % 3 == 0) ? 3 : 4, 15 - i % 4));
      wait_sites();
      #150.0;
      pulse_reset(DOMAIN_HOST, reset_length());
      wait_quiet();
      lost = 0;
      for (int id = first; id < u_score.call_count; id++)
        if (u_score.call_state[id] == CALL_LOST)
          lost++;
      $display("%0d of 16 calls lost at the host reset", lost);
      u_score.check(lost > 5, $sformatf("only %0d calls lost, none of them from the drain", lost));
    end

    // host and apb together
    counter_round();
    shared_reset(DOMAIN_HOST_APB);
    traffic(4'hF, 0, THREADS - 1, 6, 30, 0, 10);
    #300.0;

    // every set of three domains from quiet, then all four: the epoch counts on through each
    for (int domain = DOMAIN_ALL_BUT_DUT; domain <= DOMAIN_ALL_BUT_APB; domain++) begin
      wait_quiet();
      shared_reset(domain);
      traffic(4'hF, 0, THREADS - 1, 6, 30, 0, 10);
      #200.0;
    end
    shared_reset(DOMAIN_ALL);
    traffic(4'hF, 0, THREADS - 1, 6, 30, 0, 10);
    #300.0;
    wait_quiet();
    counter_round();
  endtask

  // a reset of several domains that includes the apb one, with the attributes written again after it
  task shared_reset(int domain);
    logic [31:0] blocking;
    logic [31:0] result;
    logic [31:0] cleared;
    blocking = u_score.attr_blocking;
    result = u_score.attr_result;
    cleared = u_score.copy_blocking | u_score.copy_result | u_score.copy_unsettled;
    traffic_off();
    freeze(cleared);
    wait_sites();
    pulse_reset(domain, reset_length());
    wait_attributes();
    freeze('0);
    #100.0;
    u_score.trust_counters();
    set_attributes(blocking, result);
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  task test_reset_apb();
    apb_write(ADDR_CONFIG, 32'h0000_0005);
    reset_traffic();
    #400.0;

    // in mid-traffic, with a transfer cut by the reset
    fork
      begin
        logic [31:0] value;
        wait (!apb_rst_n);
        #3.0;
        apb_read(ADDR_CONFIG, value);
      end
    join_none
    apb_reset_pulse();
    read_registers();
    #600.0;

    // in mid-stop
    set_attributes(32'h0002_0002, 32'h006C_006C);
    wait_stop();
    apb_reset_pulse();
    read_registers();
    #300.0;

    // in a stop held by an unanswered call, with STATUS read from the release on
    apb_reset_in_held_stop(0);
    apb_reset_in_held_stop(1);

    // in quiet, the counters read zero
    wait_quiet();
    pulse_reset(DOMAIN_APB, reset_length());
    wait_attributes();
    u_score.trust_counters();
    read_registers();
    counter_round();
  endtask

  task test_random();
    int choice;
    int bit_index;
    logic [31:0] blocking;
    logic [31:0] result;
    reset_traffic();
    for (int segment = 0; segment < 14; segment++) begin
      traffic(4'(1 + draw(15)), draw(16), 16 + draw(16), draw(16), draw(60), draw(30), draw(30), '1, draw(8));
      host_latency(1 + draw(10), 12 + draw(80));
      u_host.tready_percent = 60 + draw(41);
      u_host.error_percent = draw(15);
      consumers(50 + draw(51));
      choice = draw(100);
      if (choice < 25) begin
        bit_index = draw(16);
        blocking = (draw(3) == 0) ? '0 : (32'h0001_0001 << bit_index);
        result = 32'(next_random(random_state));
        result = result & 32'h0000_FFFF;
        result = result | (result << 16);
        set_attributes(blocking, result);
      end else if (choice < 40) begin
        apb_write(ADDR_CONFIG, 32'(1 + draw(12)));
      end
      #(150.0 + draw(250));
      choice = draw(100);
      if (choice < 12)
        pulse_reset(DOMAIN_DUT, reset_length());
      else if (choice < 24)
        pulse_reset(DOMAIN_CORE, reset_length());
      else if (choice < 36)
        pulse_reset(DOMAIN_HOST, reset_length());
      else if (choice < 44)
        apb_reset_pulse();
      #(150.0 + draw(250));
    end
    u_host.error_percent = 0;
    wait_quiet();
    counter_round();
  endtask

  // The core clears a short extra stop as soon as the acknowledge is seen, unless the input queue was
  // busy in the cycle before. With dut_clk stopped high at once, the acknowledge can arrive in the core
  // cycle between the entries of the last two edges, and the later entry holds a blocking call.
  task stop_ack_in_input_gap();
    set_attributes(32'h0000_0006, 32'h0000_0008);
    host_latency(5, 30);
    u_clock.stop_high = 1'b1;
    for (int i = 0; i < 24; i++) begin
      u_clock.ack_delay = 0.05 * (i % 16);
      hold_sites(1'b1);
      push_call(0, make_call(draw(THREADS), 1, 0));
      push_call(0, make_call(draw(THREADS), 2, 0));
      for (int k = 0; k < 12; k++)
        push_call(1, make_call(draw(THREADS), 3 + draw(4), 0));
      hold_sites(1'b0);

      // a blocking call at one of the first edges after the restart
      wait (stop_req);
      wait (!stop_req);
      @(posedge dut_clk);
      repeat (i % 3)
        @(posedge dut_clk);
      #0.5;
      push_call(2, make_call(draw(THREADS), 1 + draw(2), 0));
      wait_calls_done();
    end
    u_clock.stop_high = 1'b0;
    u_clock.ack_delay = 0.3;
    read_registers();
  endtask

  // Dropped returns with tags of the other macro keep the scatter reading that macro, so every new tag
  // comes from this one until it runs out. Its low and high free-tag candidates then walk towards each
  // other, and every tag of the macro is a candidate once.
  task fill_context_macro(int macro);
    logic [127:0] beat;
    int free_left;
    set_attributes(32'h0000_0000, 32'h0000_0006);
    apb_write(ADDR_CONFIG, 32'h0000_0008);
    #100.0;
    for (int t = 0; t < THREADS; t++)
      u_host.hold_thread[t] = 1'b1;
    for (int i = 0; i < 600; i++) begin
      beat = {next_random(random_state), next_random(random_state)};
      beat[71:64] = 8'(128 * (1 - macro) + draw(128));
      beat[127:96] = u_score.epoch + 32'd1000;
      u_host.push_raw(beat);
    end
    for (int i = 0; i < 5 * THREADS; i++)
      push_call(i % 4, make_call((i / 4) % THREADS, i % 3, 0));
    #400.0;
    free_left = 0;
    for (int k = 128 * macro; k < 128 * macro + 128; k++)
      if (u_score.tag_owner[k] < 0)
        free_left++;
    $display("context macro %0d filled alone: %0d calls outstanding, %0d of its tags free", macro,
             u_score.outstanding_calls(), free_left);
    u_score.check(free_left <= 5, $sformatf("context macro %0d still has %0d free tags", macro, free_left));
    for (int t = 0; t < THREADS; t++)
      u_host.hold_thread[t] = 1'b0;
    wait_calls_done();
  endtask

  // a word call and 0-word calls of thread 29 in one input entry, at every place in its queue
  task one_thread_mixed_entry();
    apb_write(ADDR_CONFIG, 32'h0000_00FF);
    #100.0;
    host_latency(2, 6);
    for (int round = 0; round < 16; round++) begin
      hold_sites(1'b1);
      for (int k = 0; k <= round % 4; k++)
        push_call(k, make_call(29, 3, 0));
      hold_sites(1'b0);
      #(4.0 * (round % 3));
      hold_sites(1'b1);
      push_call(0, make_call(29, 4, 1 + round % 3));
      push_call(1, make_call(29, 5, 0));
      push_call(2, make_call(29, 6, 0));
      if (round % 2 == 1)
        push_call(3, make_call(29, 7, 0));
      hold_sites(1'b0);
      wait_calls_done();
    end
    apb_write(ADDR_CONFIG, 32'h0000_0008);
    read_registers();
  endtask

  // register accesses whose setup phase lasts two apb_clk cycles
  task apb_long_setup();
    logic [31:0] value;
    u_apb.setup_cycles = 2;
    read_registers();
    apb_write(ADDR_CONFIG, 32'h0000_0006);
    apb_read(ADDR_CONFIG, value);
    apb_read(12'h00C, value);
    apb_write(ADDR_STATUS, 32'h0000_0001);
    apb_write(ADDR_CONFIG, 32'h0000_0008);
    u_apb.setup_cycles = 1;
  endtask

  // calls and answers with every domain on scan_clk, at 40 % and 60 % high phase
  task test_mode_traffic();
    int target;
    int first;
    traffic_off();
    wait_quiet();
    scan_high = 0.4 * SCAN_PERIOD;
    target = scan_applied + 1;
    scan_requested = target;
    while (scan_applied < target)
      #1.0;
    #(4 * SCAN_PERIOD);
    u_score.trust_counters();
    read_registers();
    set_attributes(32'h0000_0000, 32'h0F0F_0F0F);
    host_latency(1, 8);
    consumers(80);
    for (int phase = 0; phase < 2; phase++) begin
      first = u_score.call_count;
      traffic(4'hF, 0, THREADS - 1, 6, 30, 20, 10);
      #1500.0;
      wait_quiet(40000.0);
      read_registers();
      $display("test mode, scan_clk high %0.1f ns of %0.1f ns: %0d calls", scan_high, SCAN_PERIOD,
               u_score.call_count - first);
      u_score.check(u_score.call_count - first >= 50,
                    $sformatf("only %0d calls in test mode", u_score.call_count - first));
      scan_high = 0.6 * SCAN_PERIOD;
    end
  endtask

  // long calls on every site: the sites bring more beats than one per host_clk cycle
  task long_call_throughput();
    set_attributes(32'h0000_0000, 32'h0000_0000);
    host_latency(2, 10);
    traffic(4'hF, 0, THREADS - 1, 15, 100, 0, 0);
    #300.0;
    u_score.start_outbound_window();
    repeat (1000) @(posedge host_clk);
    u_score.measure_outbound = 1'b0;
    $display("calls of 3 to 15 words: %0d beats per 1000 host_clk cycles",
             per_kilo(u_score.window_beats, u_score.window_host_cycles));
    u_score.check(per_kilo(u_score.window_beats, u_score.window_host_cycles) >= 1000,
                  "calls of 3 to 15 words send less than one beat per host_clk cycle");
    wait_quiet();
  endtask

  // Waiting calls hold the first 24 staging slots of site 3 and the first 20 of site 0. Site 0's next
  // calls then pass through slots of the rows that site 3 still holds, and site 3's next calls must take
  // slots above its own.
  task staging_slots_held();
    set_attributes(32'h0000_0000, 32'h0000_0000);
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    for (int t = 16; t < 27; t++) begin
      u_host.hold_thread[t] = 1'b1;
      push_call((t < 22) ? 3 : 0, make_call(t, 1, 0));
      for (int k = 0; k < 4; k++)
        push_call((t < 22) ? 3 : 0, make_call(t, 2 + k, 2));
    end
    wait_sites();
    #100.0;
    for (int i = 0; i < 8; i++)
      push_call(0, make_call(i, 3, 1 + i % 3));
    wait_sites();
    for (int i = 0; i < 8; i++)
      push_call(3, make_call(8 + i, 4, 1 + i % 3));
    wait_sites();
    #100.0;
    for (int t = 16; t < 27; t++)
      u_host.hold_thread[t] = 1'b0;
    wait_calls_done();
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  // three threads at a time up to a limit of 63, which sets every bit of a thread's count below 64
  task limit_63_groups();
    host_latency(2, 6);
    apb_write(ADDR_CONFIG, 32'h0000_003F);
    #100.0;
    for (int first = 0; first < THREADS; first += 3) begin
      int last_thread;
      last_thread = (first + 2 < THREADS) ? first + 2 : THREADS - 1;
      for (int t = first; t <= last_thread; t++)
        u_host.hold_thread[t] = 1'b1;
      for (int i = 0; i < 66; i++)
        for (int t = first; t <= last_thread; t++)
          push_call((i + t) % 4, make_call(t, i % 3, 0));

      // the calls over the limit may stall the sites, which the interface allows, so wait on the counts
      for (int cycle = 0; cycle < 2000; cycle++) begin
        int full;
        full = 0;
        for (int t = first; t <= last_thread; t++)
          full += (u_score.outstanding[t].size() >= 63);
        if (full == last_thread - first + 1)
          break;
        #2.0;
      end
      #150.0;
      for (int t = first; t <= last_thread; t++) begin
        u_score.check(u_score.outstanding[t].size() == 63,
                      $sformatf("thread %0d has %0d calls outstanding at a limit of 63", t, u_score.outstanding[t].size()));
        u_host.hold_thread[t] = 1'b0;
      end
      wait_calls_done();
    end
  endtask

  // once every tag has been used, a return for each of them while none is outstanding must be dropped
  task return_every_tag();
    logic [127:0] beat;
    wait_quiet();
    for (int tag = 0; tag < TAGS; tag++) begin
      beat = {next_random(random_state), next_random(random_state)};
      beat[71:64] = 8'(tag);
      beat[72] = 1'b0;
      beat[95:73] = '0;
      beat[127:96] = u_score.epoch;
      u_host.push_raw(beat);
    end
    wait_quiet();
    read_registers();
  endtask

  // two and then three calls of one thread at one edge, for every thread alone
  task one_thread_groups();
    for (int t = 0; t < THREADS; t++)
      for (int count = 2; count <= 3; count++) begin
        hold_sites(1'b1);
        for (int k = 0; k < count; k++)
          push_call(k, make_call(t, 2 + k, (t + k) % 2));
        hold_sites(1'b0);
        wait_calls_done();
      end
  endtask

  // Threads 0 to 7 each hold one call sent and four waiting, with their answers held. Calls with words
  // of threads 16 to 31 on every site must still all be taken and sent, since only a call of a full thread
  // stops the input queue.
  task traffic_beside_full_threads();
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    for (int t = 0; t < 8; t++)
      fill_thread_queue(t, t % SITES);
    for (int i = 0; i < 64; i++)
      push_call(i % SITES, make_call(16 + i % 16, 5, 4 + i % 12));
    wait_sites(3000.0);
    u_score.check(!sites_busy(), "calls of free threads were held up while threads 0 to 7 wait at their limit");
    for (int t = 0; t < 8; t++)
      u_host.hold_thread[t] = 1'b0;
    wait_quiet();
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  // With CONFIG at 1 and the thread's answers held, one call of the thread is sent and four wait, so that
  // its next header stalls in the engine until an answer comes.
  task fill_thread_queue(int thread, int site);
    u_host.hold_thread[thread] = 1'b1;
    for (int i = 0; i < 5; i++)
      push_call(site, make_call(thread, 0, i % 2));
    wait_until_sent(thread, 1);
    wait_sites();
    #40.0;
    u_score.check(u_score.pending[thread].size() == 4,
                  $sformatf("thread %0d: %0d calls wait behind the limit of 1", thread, u_score.pending[thread].size()));
  endtask

  // A dut reset while site 0 is inside a 15-word call whose first beat came with a header of site 2 that
  // stalls behind its thread. The open call can only be abandoned after that header has gone, once the
  // answer is let through, well after the link is up again.
  task reset_behind_stalled_header();
    int thread;
    realtime start;
    traffic_off();
    wait_quiet();
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    thread = 16 + draw(8);
    fill_thread_queue(thread, 3);
    hold_sites(1'b1);
    push_call(0, make_call(draw(8), 0, 15));
    push_call(2, make_call(thread, 0, 0));
    hold_sites(1'b0);
    while (u_score.beats_seen[0] < 3)
      #1.0;
    pulse_reset(DOMAIN_DUT, reset_length());
    #300.0;

    // the waiting calls go out one by one, and the stalled one, which may be lost, after them
    u_host.hold_thread[thread] = 1'b0;
    start = $realtime;
    while ((u_score.pending[thread].size() > 1 || u_score.outstanding[thread].size() > 0)
           && $realtime - start < 3000.0)
      #2.0;
    #300.0;
    wait_quiet();
    for (int site = 0; site < SITES; site++)
      push_call(site, make_call(8 * site + draw(8), 0, 3));
    wait_quiet();
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  // For each site, a blocking call that stalls behind its thread's full queue while dut_clk is stopped for
  // it. The stop must last until the answers are let through and its result is ready.
  task stop_with_stalled_blocking_call();
    int thread;
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    for (int site = 0; site < SITES; site++) begin
      thread = 8 * site + draw(8);
      fill_thread_queue(thread, (site + 1) % SITES);
      push_call(site, make_call(thread, 1, site % 2));
      wait_stop();
      #200.0;
      u_score.check(stop_req, $sformatf("stop_req fell while the blocking call of site %0d waited behind thread %0d",
                                        site, thread));
      u_host.hold_thread[thread] = 1'b0;
      wait_calls_done();
    end
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  // STATUS bit 3

  task wait_halted(realtime limit = 3000.0);
    realtime start;
    start = $realtime;
    while (!u_clock.halted && $realtime - start < limit)
      #1.0;
    u_score.check(u_clock.halted, "dut_clk did not stop for the blocking call");
  endtask

  // Eight STATUS reads back to back, set up at every other apb_clk edge from the second after the start.
  // The clock generator lets its held acknowledge rise, or fall, offset ns after edge change_after.
  task status_train(bit rising, int change_after, realtime offset);
    int target;
    longint change_edge;
    longint distance;
    bit level;
    bit before_bound;
    bit after_bound;
    string seen;
    string message;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
    @(posedge apb_clk);
    #1.0;
    u_score.status_setup_log.delete();
    u_score.status_value_log.delete();
    u_apb.back_to_back = 1'b1;
    target = u_apb.completed + 8;
    repeat (8)
      u_apb.push({1'b0, ADDR_STATUS, 32'd0, 4'h0});
    repeat (change_after)
      @(posedge apb_clk);
    #(offset);
    if (rising)
      u_clock.ack_hold = 1'b0;
    else
      u_clock.release_hold = 1'b0;
    while (u_apb.completed < target)
      @(posedge apb_clk);
    #1.0;
    u_apb.back_to_back = 1'b0;
    apb_busy = 1'b0;
    u_score.check(stop_ack == rising, "stop_ack did not follow the clock generator's release");

    // each read by the apb_clk edge, counted from the change, at which its setup phase was sampled
    change_edge = u_score.last_ack_change_edge;
    before_bound = 1'b0;
    after_bound = 1'b0;
    seen = "";
    foreach (u_score.status_setup_log[i]) begin
      distance = u_score.status_setup_log[i] - change_edge;
      level = u_score.status_value_log[i][3];
      seen = {seen, $sformatf(" %0d:%0d", distance, level)};
      message = $sformatf("STATUS bit 3 read %0d with its setup phase at apb_clk edge %0d after stop_ack %s",
                          level, distance, rising ? "rose" : "fell");
      if (distance <= 2) begin
        before_bound |= distance >= 1;
        u_score.check(level != rising, message);
      end else if (distance >= 4) begin
        after_bound = 1'b1;
        u_score.check(level == rising, message);
      end
    end
    u_score.check(before_bound && after_bound, "the STATUS reads missed one side of the bound");
    $display("stop_ack %s %0.1f ns after an apb_clk edge; STATUS bit 3 by setup edge after the change:%s",
             rising ? "rose" : "fell", rising ? offset : offset + u_clock.release_delay, seen);
  endtask

  // stops whose acknowledge rises and falls at chosen points of the apb_clk cycle, read across each change
  task status_ack_bound(int rounds);
    realtime start;
    set_attributes(32'h0000_0002, 32'h0000_0000);
    host_latency(4, 8);
    for (int round = 0; round < rounds; round++) begin
      u_clock.ack_hold = 1'b1;
      u_clock.release_hold = 1'b1;
      push_call(round % SITES, make_call(draw(THREADS), 1, round % 3));
      wait_halted();
      #100.0;
      status_train(1'b1, 3 + round % 2, 0.5 + 2.9 * (round % 4));
      start = $realtime;
      while (stop_req && $realtime - start < 1000.0)
        #1.0;
      u_score.check(!stop_req, "stop_req stayed high after stop_ack rose");
      status_train(1'b0, 4 - round % 2, 9.2 - 2.9 * (round % 4));
      wait_calls_done();
    end
  endtask

  // A clock generator that stops dut_clk and holds stop_ack low. STATUS must show the request without the
  // acknowledge all along, and the call must complete once the acknowledge comes.
  task status_ack_withheld(realtime hold);
    logic [31:0] value;
    int id;
    int reads;
    realtime start;
    set_attributes(32'h0000_0002, 32'h0000_0000);
    host_latency(4, 8);
    id = u_score.call_count;
    u_clock.ack_hold = 1'b1;
    push_call(1, make_call(draw(THREADS), 1, 2));
    wait_halted();
    start = $realtime;
    #60.0;
    reads = 0;
    while ($realtime - start < hold) begin
      apb_read(ADDR_STATUS, value);
      reads++;
      u_score.check(value[1] && !value[3],
                    $sformatf("STATUS read %h while dut_clk is stopped and stop_ack is held low", value));
      #(10.0 * draw(6));
    end
    u_score.check(stop_req && !stop_ack && u_score.call_count == id + 1 && u_score.call_state[id] == CALL_ANSWERED,
                  "the blocking call was not answered while stop_ack was held low");
    $display("stop_ack held low for %0.0f ns with dut_clk stopped: %0d STATUS reads with bit 1 high and bit 3 low",
             $realtime - start, reads);
    u_clock.ack_hold = 1'b0;
    wait_calls_done();
    #60.0;
    apb_read(ADDR_STATUS, value);
    u_score.check(value[3:1] == 3'b000, $sformatf("STATUS read %h after the stop", value));
  endtask

  // An APB reset while dut_clk is stopped and stop_ack is high, with STATUS read back to back from the
  // release. With lag 0 the first read is set up before the reset has ended.
  task apb_reset_in_held_stop(int lag);
    int thread;
    int target;
    longint distance;
    string seen;
    traffic_off();
    wait_quiet();
    set_attributes(32'h0000_0002, 32'h0000_0000);
    thread = 20 + lag;
    u_host.hold_thread[thread] = 1'b1;
    push_call(0, make_call(thread, 1, 1));
    wait_stop();
    #100.0;

    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
    target = reset_applied + 1;
    reset_domain = DOMAIN_APB;
    reset_hold = reset_length();
    reset_requested = target;
    wait (reset_applied == target);
    repeat (lag)
      @(posedge apb_clk);
    u_score.status_setup_log.delete();
    u_score.status_value_log.delete();
    u_apb.back_to_back = 1'b1;
    target = u_apb.completed + 8;
    repeat (8)
      u_apb.push({1'b0, ADDR_STATUS, 32'd0, 4'h0});
    while (u_apb.completed < target)
      @(posedge apb_clk);
    #1.0;
    u_apb.back_to_back = 1'b0;
    apb_busy = 1'b0;
    seen = "";
    foreach (u_score.status_setup_log[i]) begin
      distance = u_score.status_setup_log[i] - u_score.apb_release_edge;
      seen = {seen, $sformatf(" %0d:%0d%0d", distance, u_score.status_value_log[i][1], u_score.status_value_log[i][3])};
    end
    $display("APB reset in a stop; STATUS bits 1 and 3 by setup edge after apb_rst_n rose:%s", seen);
    u_score.check(stop_req && stop_ack && u_score.status_value_log[7][3:1] == 3'b101,
                  "STATUS did not show the stop again after the APB reset");

    u_host.hold_thread[thread] = 1'b0;
    wait_calls_done();
    wait_attributes();
  endtask

  // A dut or core reset inside a stop, with the clock generator keeping stop_ack high after the request
  // falls. STATUS must read bit 1 low and bit 3 high until the acknowledge falls.
  task reset_in_held_ack(int domain);
    logic [31:0] value;
    int thread;
    traffic_off();
    wait_quiet();
    if (!u_score.attr_blocking[1])
      set_attributes(u_score.attr_blocking | 32'h0000_0002, u_score.attr_result);
    thread = 24 + draw(8);
    u_host.hold_thread[thread] = 1'b1;
    u_clock.release_hold = 1'b1;
    push_call(2, make_call(thread, 1, 0));
    wait_stop();
    pulse_reset(domain, reset_length());
    #60.0;
    apb_read(ADDR_STATUS, value);
    u_score.check(!value[1] && value[3] && stop_ack,
                  $sformatf("STATUS read %h after a reset inside a stop whose acknowledge is held high", value));
    $display("%s reset inside a stop with stop_ack held high: STATUS %h", domain == DOMAIN_DUT ? "dut" : "core", value);
    u_clock.release_hold = 1'b0;
    u_host.hold_thread[thread] = 1'b0;
    wait_quiet();
    apb_read(ADDR_STATUS, value);
  endtask

  // Steps of a reset sequence, applied in order by the bench module, each after its delay in ns.
  function void reset_step(realtime delay, int domain, logic level);
    step_delay.push_back(delay);
    step_domain.push_back(domain);
    step_level.push_back(level);
  endfunction

  task run_reset_sequence();
    int target;
    target = sequence_applied + 1;
    sequence_requested = target;
    while (sequence_applied < target)
      #1.0;
  endtask

  // A dut reset while a 0-word header of site 0 stalls behind its full thread, with the first word of a
  // 2-word call of another site behind it in the same input entry. The reset cuts that call, so the site's
  // next call must be sent with its own words.
  task reset_behind_stalled_lane();
    int thread;
    traffic_off();
    wait_quiet();
    apb_write(ADDR_CONFIG, 32'h0000_0001);
    #100.0;
    for (int site = 1; site < SITES; site++) begin
      thread = draw(8);
      fill_thread_queue(thread, site);
      hold_sites(1'b1);
      push_call(0, make_call(thread, 4, 0));
      push_call(site, make_call(8 + draw(8), 4, 2));
      hold_sites(1'b0);
      wait_sites();
      #20.0;
      pulse_reset(DOMAIN_DUT, reset_length());
      push_call(site, make_call(16 + draw(8), 0, 2));
      #100.0;
      u_host.hold_thread[thread] = 1'b0;

      // the calls behind the limit and the stalled header had left the input queue, so every one is sent,
      // one answer apart, and the quiet check must not fall between two of them
      begin
        realtime start = $realtime;
        while (u_score.pending[thread].size() > 0) begin
          #5.0;
          if ($realtime - start > 3000.0) begin
            u_score.fail($sformatf("thread %0d: %0d calls taken before the dut reset were not sent", thread,
                                   u_score.pending[thread].size()));
            break;
          end
        end
      end
      wait_quiet();
    end
    apb_write(ADDR_CONFIG, 32'h0000_0008);
  endtask

  // An APB or dut reset inside a stop, after ATTR_BLOCKING = 0x0F and ATTR_RESULT = 0xFF have reached the
  // call sites. The copy that follows the reset needs dut_clk, so STATUS bit 0 must read 1 until the clock
  // runs again, and calls taken once it reads 0 use the zero table, or the value written during the stop.
  // Calls are offered at the first edges after the restart only when the engine has already reported the
  // copy done. One more copy beforehand changes the state in which the handshake toggles meet the reset.
  task attribute_copy_in_stop(int domain, bit extra_copy, bit write_in_stop);
    logic [31:0] value;
    int thread;
    string report;
    traffic_off();
    wait_quiet();
    if (extra_copy)
      set_attributes(u_score.attr_blocking, u_score.attr_result ^ 32'h0000_0100);
    set_attributes(32'h0000_000F, u_score.attr_result);
    set_attributes(32'h0000_000F, 32'h0000_00FF);
    thread = 24 + draw(8);
    u_host.hold_thread[thread] = 1'b1;
    u_clock.release_hold = domain == DOMAIN_DUT;
    push_call(0, make_call(thread, 0, 1));
    wait_stop();
    #20.0;
    pulse_reset(domain, 40.0);
    #58.0;
    apb_read(ADDR_STATUS, value);
    report = (domain == DOMAIN_DUT) ? "dut reset inside a stop" : "APB reset inside a stop";
    if (extra_copy)
      report = {report, " after one more copy"};
    report = {report, $sformatf(": STATUS %h", value)};
    if (write_in_stop) begin
      apb_write(ADDR_ATTR_BLOCKING, 32'h0000_0001);
      #30.0;
      apb_read(ADDR_STATUS, value);
      report = {report, $sformatf(", after ATTR_BLOCKING = 0x01 %h", value)};
    end
    $display("%s", report);
    if (u_score.copy_unsettled == '0)
      for (int s = 0; s < SITES; s++)
        push_call(s, make_call(8 * s + draw(8), s, s % 2));
    u_host.hold_thread[thread] = 1'b0;
    u_clock.release_hold = 1'b0;
    wait_attributes();
    for (int s = 0; s < SITES; s++)
      push_call(s, make_call(8 * s + draw(8), (s + 1) % 4, 1));
    wait_quiet();
  endtask

  // all four domains reset one after another (apb, core, dut, host), held together for 100 ns and released
  // at one instant
  task full_reset_in_order();
    traffic_off();
    wait_sites();
    reset_step(0.0, DOMAIN_APB, 1'b0);
    reset_step(1.0 + 0.01 * draw(200), DOMAIN_CORE, 1'b0);
    reset_step(1.0 + 0.01 * draw(200), DOMAIN_DUT, 1'b0);
    reset_step(1.0 + 0.01 * draw(200), DOMAIN_HOST, 1'b0);
    reset_step(100.0, DOMAIN_ALL, 1'b1);
    run_reset_sequence();
    wait_attributes();
    #100.0;
    u_score.trust_counters();
  endtask

  // Result calls on every site whose answers the host holds across a reset of all four domains. The calls
  // after it reuse the tags, so the held answers must be dropped by their epoch, and each new call gets
  // its own result.
  task answers_across_full_reset();
    int thread [SITES];
    traffic_off();
    wait_quiet();
    full_reset_in_order();
    set_attributes(32'h0000_0000, 32'hFFFF_FFFF);
    for (int s = 0; s < SITES; s++) begin
      thread[s] = 8 * s + draw(8);
      u_host.hold_thread[thread[s]] = 1'b1;
      push_call(s, make_call(thread[s], s, 1));
    end
    for (int s = 0; s < SITES; s++)
      wait_answers_queued(thread[s], 1);
    $display("held calls before the reset: tags %0d %0d %0d %0d, epoch %0d",
             u_score.call_tag[u_score.outstanding[thread[0]][0]], u_score.call_tag[u_score.outstanding[thread[1]][0]],
             u_score.call_tag[u_score.outstanding[thread[2]][0]], u_score.call_tag[u_score.outstanding[thread[3]][0]],
             u_score.epoch);
    full_reset_in_order();
    set_attributes(32'h0000_0000, 32'hFFFF_FFFF);
    for (int s = 0; s < SITES; s++)
      push_call(s, make_call(thread[s], 4 + s, 1));
    for (int s = 0; s < SITES; s++)
      wait_answers_queued(thread[s], 2);
    $display("new calls after the reset: tags %0d %0d %0d %0d, epoch %0d",
             u_score.call_tag[u_score.outstanding[thread[0]][0]], u_score.call_tag[u_score.outstanding[thread[1]][0]],
             u_score.call_tag[u_score.outstanding[thread[2]][0]], u_score.call_tag[u_score.outstanding[thread[3]][0]],
             u_score.epoch);
    for (int s = 0; s < SITES; s++)
      u_host.hold_thread[thread[s]] = 1'b0;
    wait_quiet();
    read_registers();
  endtask

  // A result whose host error bit is set waits at a return port held not ready when a dut or core reset
  // comes, so rpN_valid falls between edges and rpN_error must fall with it.
  task error_result_at_reset(int domain);
    int site;
    realtime start;
    traffic_off();
    wait_quiet();
    set_attributes(u_score.attr_blocking & ~32'h0000_0008, u_score.attr_result | 32'h0000_0008);
    site = draw(SITES);
    u_host.error_percent = 100;
    return_hold[site] = 1'b1;
    push_call(site, make_call(draw(THREADS), 3, 1));
    start = $realtime;
    while (!rp_valid[site] && $realtime - start < 2000.0)
      #1.0;
    u_host.error_percent = 0;
    u_score.check(rp_valid[site] && rp_error[site], $sformatf("no result with its error bit at rp%0d", site));
    #(10.0 + draw(10));
    pulse_reset(domain, reset_length());
    wait_quiet();
  endtask

  // A one-beat packet offered with tready low when the host reset comes, so tvalid falls between edges
  // and tlast must fall with it.
  task one_beat_packet_at_host_reset();
    realtime start;
    traffic_off();
    wait_quiet();
    u_host.tready_hold = 1'b1;
    push_call(draw(SITES), make_call(draw(THREADS), 4, 0));
    start = $realtime;
    while (!m_axis_call_tvalid && $realtime - start < 2000.0)
      #1.0;
    u_score.check(m_axis_call_tvalid && m_axis_call_tlast, "no one-beat packet offered");
    #(10.0 + draw(10));
    pulse_reset(DOMAIN_HOST, reset_length());
    wait_quiet();
  endtask

  // A reset of all four domains with dut_clk idle from before it until 0.2 to 2 us after its release, as at
  // a power-on where dut_clk starts late. Drops and a stop come first, so that the dut ends of the counts do
  // not rest at 0. Every counter must read 0 before any call, before and after dut_clk starts.
  task counters_after_late_dut_clock();
    logic [31:0] value;
    traffic_off();
    wait_quiet();
    set_attributes(32'h0000_0002, 32'h0000_0000);
    for (int s = 0; s < SITES; s++)
      for (int i = 0; i <= s; i++)
        push_call(s, make_call(THREADS + draw(128 - THREADS), 0, 0));
    push_call(1, make_call(draw(THREADS), 1, 0));
    wait_quiet();
    u_clock.idle = 1'b1;
    wait (u_clock.parked);
    reset_step(0.0, DOMAIN_ALL, 1'b0);
    reset_step(30.0, DOMAIN_ALL, 1'b1);
    run_reset_sequence();
    #(200.0 + draw(1800));
    u_score.trust_counters();
    for (int i = 0; i < COUNTERS; i++)
      apb_read(counter_address(i), value);
    u_clock.idle = 1'b0;
    #200.0;
    u_score.trust_counters();
    for (int i = 0; i < COUNTERS; i++)
      apb_read(counter_address(i), value);
    wait_attributes();
  endtask

  // A host reset inside a core reset, released 0 to 12 ns before the core reset. The host link must stay
  // down until the host end has reset, which only the RTL's own assertions see.
  task host_reset_inside_core_reset();
    realtime lag;
    traffic_off();
    wait_quiet();
    for (int i = 0; i < 10; i++) begin
      lag = (i == 0) ? 0.786 : 0.001 * draw(12001);
      reset_step(0.0, DOMAIN_CORE, 1'b0);
      reset_step(20.0 + 0.001 * draw(20001), DOMAIN_HOST, 1'b0);
      reset_step(20.0 + 0.001 * draw(20001), DOMAIN_HOST, 1'b1);
      reset_step(lag, DOMAIN_CORE, 1'b1);
      run_reset_sequence();
      push_call(i % SITES, make_call(draw(THREADS), 4, 1));
      wait_calls_done();
    end
    wait_quiet();
  endtask

  task test_status();
    status_ack_bound(2);
    status_ack_withheld(1000.0);
    apb_reset_in_held_stop(0);
  endtask

  task run(string name);
    bring_up();
    case (name)
      "workload": test_workload();
      "stop": test_stop();
      "reset_dut": test_reset_dut();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_apb": test_reset_apb();
      "errors": test_errors();
      "same_edge": test_same_edge();
      "zero_word": test_zero_word();
      "shared_buffer": test_shared_buffer();
      "one_thread": test_one_thread();
      "random": test_random();
      "status": test_status();
      default: u_score.fail({"unknown test ", name});
    endcase

    // cases against faults of the RTL
    case (name)
      "reset_dut": begin
        reset_behind_stalled_lane();
        error_result_at_reset(DOMAIN_DUT);
        attribute_copy_in_stop(DOMAIN_DUT, 1'b0, 1'b0);
        attribute_copy_in_stop(DOMAIN_DUT, 1'b1, 1'b1);
      end
      "reset_core": begin
        error_result_at_reset(DOMAIN_CORE);
        host_reset_inside_core_reset();
      end
      "reset_host": begin
        one_beat_packet_at_host_reset();
        answers_across_full_reset();
      end
      "reset_apb": begin
        counters_after_late_dut_clock();
        for (int round = 0; round < 4; round++)
          attribute_copy_in_stop(DOMAIN_APB, round % 2, round / 2);
      end
      default: ;
    endcase

    // directed cases behind some runs, since the sign-off allows twelve runs
    case (name)
      "stop": begin
        stop_ack_in_input_gap();
        stop_with_stalled_blocking_call();
        status_ack_bound(4);
        status_ack_withheld(2000.0);
      end
      "errors": apb_long_setup();
      "one_thread": begin
        one_thread_mixed_entry();
        fill_context_macro(0);
        fill_context_macro(1);
        return_every_tag();
        limit_63_groups();
      end
      "zero_word": long_call_throughput();
      "same_edge": begin
        staging_slots_held();
        test_lane_order();
        one_thread_groups();
        traffic_beside_full_threads();
      end
      "reset_apb": test_mode_traffic();
      default: ;
    endcase
  endtask

endclass
