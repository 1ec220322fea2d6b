`timescale 1ns/1ps

module cme_engine_tb;

  import tb_pkg::*;

  localparam int DOMAIN_DUT = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_HOST = 2;
  localparam int DOMAIN_APB = 3;
  localparam int DOMAIN_ALL = 4;
  localparam int DOMAIN_HOST_APB = 5;
  localparam int DOMAIN_ALL_BUT_DUT = 6;
  localparam int DOMAIN_ALL_BUT_CORE = 7;
  localparam int DOMAIN_ALL_BUT_HOST = 8;
  localparam int DOMAIN_ALL_BUT_APB = 9;

  // clocks and resets
  realtime core_period = 0.9411;
  logic core_free = 1'b0;
  logic host_free = 1'b0;
  logic apb_free = 1'b0;
  logic dut_free;
  logic scan_clk = 1'b0;
  logic core_clk;
  logic host_clk;
  logic apb_clk;
  logic dut_clk;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic dut_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // call sites and return ports
  logic [3:0] cs_valid;
  logic [3:0] cs_ready;
  logic [63:0] cs_data [4];
  logic [15:0] cs_header [4];
  logic [3:0] cs_last;
  logic [3:0] rp_valid;
  logic [3:0] rp_ready;
  logic [63:0] rp_data [4];
  logic [15:0] rp_header [4];
  logic [3:0] rp_error;
  site_settings_t site_settings [4];
  logic [7:0] return_ready_percent [4];
  logic [3:0] return_hold = '0;

  // host streams
  logic m_axis_call_tvalid;
  logic m_axis_call_tready;
  logic [127:0] m_axis_call_tdata;
  logic m_axis_call_tlast;
  logic s_axis_ret_tvalid;
  logic s_axis_ret_tready;
  logic [127:0] s_axis_ret_tdata;
  logic s_axis_ret_tlast;

  // apb
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // clock stop and scan
  logic stop_req;
  logic stop_ack;
  localparam realtime SCAN_PERIOD = 10.0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  string test_name;
  int seed = 1;
  longint unsigned random_state = 1;
  bit apb_busy = 1'b0;

  // clock generators

  initial begin
    #0.11;
    forever begin
      core_free = 1'b1;
      #(core_period / 2.0);
      core_free = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      host_free = 1'b1;
      #0.5;
      host_free = 1'b0;
      #0.5;
    end
  end

  initial begin
    #3.1;
    forever begin
      apb_free = 1'b1;
      #5.0;
      apb_free = 1'b0;
      #5.0;
    end
  end

  tb_stop_clock u_clock (
    .stop_req (stop_req),
    .dut_clk  (dut_free),
    .stop_ack (stop_ack)
  );

  // scan_clk runs only in test mode, with a high phase of 4 to 6 ns
  realtime scan_high = 5.0;
  bit scan_running = 1'b0;

  initial begin
    forever begin
      wait (scan_running);
      scan_clk = 1'b1;
      #(scan_high);
      scan_clk = 1'b0;
      #(SCAN_PERIOD - scan_high);
    end
  end

  // in test mode every domain runs on scan_clk, and so does the bench
  assign core_clk = test_mode ? scan_clk : core_free;
  assign host_clk = test_mode ? scan_clk : host_free;
  assign apb_clk = test_mode ? scan_clk : apb_free;
  assign dut_clk = test_mode ? scan_clk : dut_free;

  // bench parts

  for (genvar s = 0; s < SITES; s++) begin : site
    tb_call_site #(
      .SITE (s)
    ) driver (
      .dut_clk   (dut_clk),
      .dut_rst_n (dut_rst_n),
      .valid     (cs_valid[s]),
      .data      (cs_data[s]),
      .header    (cs_header[s]),
      .last      (cs_last[s]),
      .ready     (cs_ready[s]),
      .settings  (site_settings[s])
    );

    tb_return_consumer #(
      .SITE (s)
    ) consumer (
      .dut_clk       (dut_clk),
      .valid         (rp_valid[s]),
      .ready         (rp_ready[s]),
      .ready_percent (return_ready_percent[s]),
      .hold          (return_hold[s])
    );
  end

  tb_host_model u_host (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .call_tvalid (m_axis_call_tvalid),
    .call_tready (m_axis_call_tready),
    .call_tdata  (m_axis_call_tdata),
    .call_tlast  (m_axis_call_tlast),
    .ret_tvalid  (s_axis_ret_tvalid),
    .ret_tready  (s_axis_ret_tready),
    .ret_tdata   (s_axis_ret_tdata),
    .ret_tlast   (s_axis_ret_tlast)
  );

  tb_apb_master u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .pprot     (apb_pprot),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  cme_engine dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .host_clk           (host_clk),
    .host_rst_n         (host_rst_n),
    .dut_clk            (dut_clk),
    .dut_rst_n          (dut_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cs0_valid          (cs_valid[0]),
    .cs0_ready          (cs_ready[0]),
    .cs0_data           (cs_data[0]),
    .cs0_header         (cs_header[0]),
    .cs0_last           (cs_last[0]),
    .cs1_valid          (cs_valid[1]),
    .cs1_ready          (cs_ready[1]),
    .cs1_data           (cs_data[1]),
    .cs1_header         (cs_header[1]),
    .cs1_last           (cs_last[1]),
    .cs2_valid          (cs_valid[2]),
    .cs2_ready          (cs_ready[2]),
    .cs2_data           (cs_data[2]),
    .cs2_header         (cs_header[2]),
    .cs2_last           (cs_last[2]),
    .cs3_valid          (cs_valid[3]),
    .cs3_ready          (cs_ready[3]),
    .cs3_data           (cs_data[3]),
    .cs3_header         (cs_header[3]),
    .cs3_last           (cs_last[3]),
    .rp0_valid          (rp_valid[0]),
    .rp0_ready          (rp_ready[0]),
    .rp0_data           (rp_data[0]),
    .rp0_header         (rp_header[0]),
    .rp0_error          (rp_error[0]),
    .rp1_valid          (rp_valid[1]),
    .rp1_ready          (rp_ready[1]),
    .rp1_data           (rp_data[1]),
    .rp1_header         (rp_header[1]),
    .rp1_error          (rp_error[1]),
    .rp2_valid          (rp_valid[2]),
    .rp2_ready          (rp_ready[2]),
    .rp2_data           (rp_data[2]),
    .rp2_header         (rp_header[2]),
    .rp2_error          (rp_error[2]),
    .rp3_valid          (rp_valid[3]),
    .rp3_ready          (rp_ready[3]),
    .rp3_data           (rp_data[3]),
    .rp3_header         (rp_header[3]),
    .rp3_error          (rp_error[3]),
    .m_axis_call_tvalid (m_axis_call_tvalid),
    .m_axis_call_tready (m_axis_call_tready),
    .m_axis_call_tdata  (m_axis_call_tdata),
    .m_axis_call_tlast  (m_axis_call_tlast),
    .s_axis_ret_tvalid  (s_axis_ret_tvalid),
    .s_axis_ret_tready  (s_axis_ret_tready),
    .s_axis_ret_tdata   (s_axis_ret_tdata),
    .s_axis_ret_tlast   (s_axis_ret_tlast),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .stop_req           (stop_req),
    .stop_ack           (stop_ack)
  );

  tb_scoreboard u_score (
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .dut_clk     (dut_clk),
    .dut_rst_n   (dut_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .cs_valid    (cs_valid),
    .cs_ready    (cs_ready),
    .cs_data     (cs_data),
    .cs_header   (cs_header),
    .cs_last     (cs_last),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .rp_data     (rp_data),
    .rp_header   (rp_header),
    .rp_error    (rp_error),
    .call_tvalid (m_axis_call_tvalid),
    .call_tready (m_axis_call_tready),
    .call_tdata  (m_axis_call_tdata),
    .call_tlast  (m_axis_call_tlast),
    .ret_tvalid  (s_axis_ret_tvalid),
    .ret_tready  (s_axis_ret_tready),
    .ret_tdata   (s_axis_ret_tdata),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .stop_req    (stop_req),
    .stop_ack    (stop_ack),
    .scan_out    (scan_out)
  );

  // utilities

  function automatic int draw(int range);
    if (range <= 1)
      return 0;
    return int'(next_random(random_state) % longint'(range));
  endfunction

  function automatic call_t make_call(int thread, int func, int words, int beats = -1);
    call_t call;
    call.thread = 7'(thread);
    call.func = 5'(func);
    call.words = 4'(words);
    if (beats < 0)
      call.beats = (words == 0) ? 5'd1 : 5'(words);
    else
      call.beats = 5'(beats);
    for (int i = 0; i < 20; i++)
      call.data[i] = next_random(random_state);
    return call;
  endfunction

  function automatic void push_call(int s, call_t call);
    case (s)
      0: site[0].driver.directed.push_back(call);
      1: site[1].driver.directed.push_back(call);
      2: site[2].driver.directed.push_back(call);
      default: site[3].driver.directed.push_back(call);
    endcase
  endfunction

  function automatic bit sites_busy();
    return site[0].driver.busy || site[0].driver.directed.size() > 0
        || site[1].driver.busy || site[1].driver.directed.size() > 0
        || site[2].driver.busy || site[2].driver.directed.size() > 0
        || site[3].driver.busy || site[3].driver.directed.size() > 0;
  endfunction

  function automatic bit header_offered(logic [31:0] functions);
    return (site[0].driver.presenting_header && functions[site[0].driver.header_function])
        || (site[1].driver.presenting_header && functions[site[1].driver.header_function])
        || (site[2].driver.presenting_header && functions[site[2].driver.header_function])
        || (site[3].driver.presenting_header && functions[site[3].driver.header_function]);
  endfunction

  function automatic void reseed_all();
    random_state = seed_state(seed, 1);
    site[0].driver.reseed(seed);
    site[1].driver.reseed(seed);
    site[2].driver.reseed(seed);
    site[3].driver.reseed(seed);
    site[0].consumer.reseed(seed);
    site[1].consumer.reseed(seed);
    site[2].consumer.reseed(seed);
    site[3].consumer.reseed(seed);
    u_host.reseed(seed);
    u_apb.reseed(seed);
  endfunction

  // random traffic on the sites in the mask
  function automatic void traffic(logic [3:0] sites, int thread_low, int thread_high, int max_words,
                                  int long_percent, int idle_percent, int gap_percent,
                                  logic [31:0] functions = '1, int bad_percent = 0);
    for (int s = 0; s < SITES; s++) begin
      site_settings[s].enable = sites[s];
      site_settings[s].thread_low = 7'(thread_low);
      site_settings[s].thread_high = 7'(thread_high);
      site_settings[s].max_words = 4'(max_words);
      site_settings[s].long_percent = 8'(long_percent);
      site_settings[s].idle_percent = 8'(idle_percent);
      site_settings[s].gap_percent = 8'(gap_percent);
      site_settings[s].function_mask = functions;
      site_settings[s].bad_percent = 8'(bad_percent);
    end
  endfunction

  function automatic void traffic_off();
    for (int s = 0; s < SITES; s++)
      site_settings[s].enable = 1'b0;
  endfunction

  function automatic void hold_sites(bit hold);
    for (int s = 0; s < SITES; s++)
      site_settings[s].hold = hold;
  endfunction

  function automatic void freeze(logic [31:0] functions);
    for (int s = 0; s < SITES; s++)
      site_settings[s].frozen_mask = functions;
  endfunction

  function automatic void use_generations(bit enable);
    for (int s = 0; s < SITES; s++)
      site_settings[s].use_generation = enable;
  endfunction

  function automatic void next_generation();
    for (int s = 0; s < SITES; s++)
      site_settings[s].generation = site_settings[s].generation + 8'd1;
  endfunction

  function automatic void consumers(int ready_percent);
    for (int s = 0; s < SITES; s++)
      return_ready_percent[s] = 8'(ready_percent);
  endfunction

  function automatic void host_latency(int low, int high);
    u_host.latency_min = low;
    u_host.latency_max = high;
  endfunction

  // resets of a domain set, as bits {apb, host, core, dut}
  function automatic logic [3:0] domain_mask(int domain);
    case (domain)
      DOMAIN_DUT: return 4'b0001;
      DOMAIN_CORE: return 4'b0010;
      DOMAIN_HOST: return 4'b0100;
      DOMAIN_APB: return 4'b1000;
      DOMAIN_HOST_APB: return 4'b1100;
      DOMAIN_ALL_BUT_DUT: return 4'b1110;
      DOMAIN_ALL_BUT_CORE: return 4'b1101;
      DOMAIN_ALL_BUT_HOST: return 4'b1011;
      DOMAIN_ALL_BUT_APB: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic void set_reset(int domain, logic level);
    logic [3:0] mask;
    mask = domain_mask(domain);
    if (mask[0])
      dut_rst_n = level;
    if (mask[1])
      core_rst_n = level;
    if (mask[2])
      host_rst_n = level;
    if (mask[3])
      apb_rst_n = level;
  endfunction

  // all four resets together, before the first clock edge
  initial begin
    #0.05;
    set_reset(DOMAIN_ALL, 1'b0);
  end

  // reset pulses asked for by the tests, applied here between host and apb edges, because the design
  // only follows inputs that a module process drives
  int reset_requested = 0;
  int reset_applied = 0;
  int reset_domain = DOMAIN_ALL;
  realtime reset_hold = 25.0;

  always @(negedge host_clk) begin
    logic [127:0] probe;
    logic [3:0] mask;
    if (reset_requested != reset_applied) begin
      #(0.13 + 0.001 * draw(110));
      mask = domain_mask(reset_domain);
      // the resets at time zero are already asserted and take no hold here
      if (reset_hold > 0.0) begin
        // Three domains with the core and the host among them: the host reset comes 5 ns ahead, so that its
        // flush has started and counted the epoch before the core reset holds the flush.
        if (mask != 4'b1111 && mask[2:1] == 2'b11) begin
          host_rst_n = 1'b0;
          #5.0;
        end
        set_reset(reset_domain, 1'b0);
        if (mask[1:0] != 2'b00)
          next_generation();
        #(reset_hold);
      end

      // a return that must be dropped, offered from the first cycle after the reset
      if (reset_hold > 0.0) begin
        probe = {next_random(random_state), next_random(random_state)};
        probe[127:96] = u_score.epoch + 32'd1000;
        u_host.push_raw(probe);
      end
      u_host.tready_hold = 1'b0;
      return_hold = '0;
      set_reset(reset_domain, 1'b1);
      reset_applied = reset_requested;
    end
  end

  // Reset sequences whose steps come a set time apart, for orders of assertion and release that one
  // pulse does not give. Each step waits its delay and then drives a domain's resets to a level.
  realtime step_delay [$];
  int step_domain [$];
  logic step_level [$];
  int sequence_requested = 0;
  int sequence_applied = 0;

  always @(negedge host_clk) begin
    realtime delay;
    int domain;
    logic level;
    logic [3:0] mask;
    bit flipped;
    if (sequence_requested != sequence_applied) begin
      #0.13;
      flipped = 1'b0;
      while (step_delay.size() > 0) begin
        delay = step_delay.pop_front();
        domain = step_domain.pop_front();
        level = step_level.pop_front();
        if (delay > 0.0)
          #(delay);
        set_reset(domain, level);
        mask = domain_mask(domain);
        if (!level && mask[1:0] != 2'b00 && !flipped) begin
          next_generation();
          flipped = 1'b1;
        end
      end
      sequence_applied = sequence_requested;
    end
  end

  // Test mode is entered inside a reset of all four domains, with scan_clk still. The resets then need
  // scan_clk edges, since every flop resets synchronously, and are released in a low phase of scan_clk,
  // because test mode bypasses the reset synchronizers.
  int scan_requested = 0;
  int scan_applied = 0;

  initial begin
    forever begin
      wait (scan_requested != scan_applied);
      @(negedge host_clk);
      #0.13;
      set_reset(DOMAIN_ALL, 1'b0);
      next_generation();
      #5.0;
      test_mode = 1'b1;
      #5.0;
      scan_running = 1'b1;
      repeat (4)
        @(negedge scan_clk);
      #1.0;
      u_host.tready_hold = 1'b0;
      return_hold = '0;
      set_reset(DOMAIN_ALL, 1'b1);
      scan_applied = scan_requested;
    end
  end

  function automatic realtime reset_length();
    return 25.0 + 1.0 * draw(16);
  endfunction

  task automatic finish_run();
    u_score.final_checks();
    $display("checks %0d, errors %0d, calls %0d, results %0d, stops %0d, register reads %0d",
             u_score.checks, u_score.errors, u_score.call_count,
             u_score.results_presented[0] + u_score.results_presented[1]
             + u_score.results_presented[2] + u_score.results_presented[3],
             u_score.stop_rises, u_score.register_reads);
    $display("STATUS bit 3 checks %0d", u_score.status_ack_checks);
    if (u_score.errors == 0 && u_score.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int per_kilo(longint count, longint cycles);
    if (cycles == 0)
      return 0;
    return int'((count * 1000) / cycles);
  endfunction

  function automatic bit same_edge(int first, int count);
    if (u_score.call_count != first + count)
      return 1'b0;
    for (int i = 1; i < count; i++)
      if (u_score.call_accept_edge[first + i] != u_score.call_accept_edge[first])
        return 1'b0;
    return 1'b1;
  endfunction

  // tests

  `include "tb_tests.svh"

  tb_tests tests = new;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 0.9411;
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period);
    tests.run(test_name);
    finish_run();
  end

  // watchdog
  initial begin
    #60000.0;
    u_score.fail("watchdog: the run did not finish in 60 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
