`timescale 1ns/1ps

module reset_check_tb;

  localparam int CONTROLS = 18;

  // clocks
  realtime core_half = 0.47055;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic dut_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(core_half) core_clk = !core_clk;
  always #0.5 host_clk = !host_clk;
  always #1.0 dut_clk = !dut_clk;
  always #5.0 apb_clk = !apb_clk;

  // inputs, unknown until the resets are applied
  logic core_rst_n;
  logic host_rst_n;
  logic dut_rst_n;
  logic apb_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [3:0] cs_valid;
  logic [63:0] cs_data;
  logic [15:0] cs_header;
  logic [3:0] cs_last;
  logic [3:0] rp_ready;
  logic m_axis_call_tready;
  logic s_axis_ret_tvalid;
  logic [127:0] s_axis_ret_tdata;
  logic s_axis_ret_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic stop_ack;

  // outputs
  wire [3:0] cs_ready;
  wire [3:0] rp_valid;
  wire [3:0] rp_error;
  wire [63:0] rp_data [4];
  wire [15:0] rp_header [4];
  wire m_axis_call_tvalid;
  wire m_axis_call_tlast;
  wire [127:0] m_axis_call_tdata;
  wire s_axis_ret_tready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire stop_req;
  wire [15:0] scan_out;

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
    .cs0_data           (cs_data),
    .cs0_header         (cs_header),
    .cs0_last           (cs_last[0]),
    .cs1_valid          (cs_valid[1]),
    .cs1_ready          (cs_ready[1]),
    .cs1_data           (cs_data),
    .cs1_header         (cs_header),
    .cs1_last           (cs_last[1]),
    .cs2_valid          (cs_valid[2]),
    .cs2_ready          (cs_ready[2]),
    .cs2_data           (cs_data),
    .cs2_header         (cs_header),
    .cs2_last           (cs_last[2]),
    .cs3_valid          (cs_valid[3]),
    .cs3_ready          (cs_ready[3]),
    .cs3_data           (cs_data),
    .cs3_header         (cs_header),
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

  // control outputs
  wire [CONTROLS-1:0] controls = {
    cs_ready, rp_valid, rp_error,
    m_axis_call_tvalid, m_axis_call_tlast, s_axis_ret_tready,
    apb_pready, apb_pslverr, stop_req
  };

  // the outputs that the raw resets force low
  localparam logic [CONTROLS-1:0] FORCED_IN_RESET = {
    4'hf, 4'hf, 4'h0,
    1'b1, 1'b0, 1'b1,
    1'b1, 1'b0, 1'b0
  };

  // payload flags, counted apart with their valid low
  localparam logic [CONTROLS-1:0] QUALIFIED = {
    4'h0, 4'h0, 4'hf,
    1'b0, 1'b1, 1'b0,
    1'b0, 1'b0, 1'b0
  };

  wire [CONTROLS-1:0] qualifiers = {
    4'h0, 4'h0, rp_valid,
    1'b0, m_axis_call_tvalid, 1'b0,
    1'b0, 1'b0, 1'b0
  };

  function automatic string control_name(int bit_index);
    string names [CONTROLS] = '{
      "cs3_ready", "cs2_ready", "cs1_ready", "cs0_ready",
      "rp3_valid", "rp2_valid", "rp1_valid", "rp0_valid",
      "rp3_error", "rp2_error", "rp1_error", "rp0_error",
      "m_axis_call_tvalid", "m_axis_call_tlast", "s_axis_ret_tready",
      "apb_pready", "apb_pslverr", "stop_req"
    };
    return names[CONTROLS - 1 - bit_index];
  endfunction

  // checking
  realtime reset_ns = 20.0;
  realtime check_ns = 2000.0;
  realtime released_at;
  bit in_reset_phase = 1'b0;
  bit after_reset_phase = 1'b0;
  int samples = 0;
  int failures = 0;
  int unknown_samples [CONTROLS];
  int idle_unknown_samples [CONTROLS];
  int qualified_samples [CONTROLS];
  realtime first_unknown [CONTROLS];

  task automatic sample(logic [CONTROLS-1:0] mask, string phase);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!mask[i]) begin
        continue;
      end
      if (QUALIFIED[i] && qualifiers[i] !== 1'b1) begin
        if ($isunknown(controls[i])) begin
          idle_unknown_samples[i]++;
        end
      end
      if (QUALIFIED[i] && qualifiers[i] === 1'b1) begin
        qualified_samples[i]++;
      end
      if ($isunknown(controls[i])) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("%0.3f ns  %s is %b %s", $realtime, control_name(i), controls[i], phase);
        end
        unknown_samples[i]++;
        failures++;
      end
    end
  endtask

  // every edge of every clock
  always @(core_clk or host_clk or dut_clk or apb_clk) begin
    if (in_reset_phase) begin
      sample(FORCED_IN_RESET, "in reset");
    end
    if (after_reset_phase) begin
      sample('1, $sformatf("%0.1f ns after release", $realtime - released_at));
    end
  end

  // one result call, so that last and error are seen with their valid
  bit call_sent = 1'b0;
  bit result_taken = 1'b0;
  logic [7:0] call_tag;
  logic [31:0] call_epoch;

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    @(posedge apb_clk);
    #0.2;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    apb_pstrb = 4'hf;
    @(posedge apb_clk);
    #0.2;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    #0.2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic offer_call();
    @(posedge dut_clk);
    #0.2;
    cs_valid[0] = 1'b1;
    cs_last[0] = 1'b1;
    cs_header = 16'h0000;
    do @(posedge dut_clk); while (cs_ready[0] !== 1'b1);
    #0.2;
    cs_valid[0] = 1'b0;
    cs_last[0] = 1'b0;
  endtask

  task automatic answer_call();
    wait (call_sent);
    repeat (4) @(posedge host_clk);
    #0.2;
    s_axis_ret_tvalid = 1'b1;
    s_axis_ret_tdata = {call_epoch, 23'd0, 1'b0, call_tag, 64'h0123_4567_89ab_cdef};
    do @(posedge host_clk); while (s_axis_ret_tready !== 1'b1);
    #0.2;
    s_axis_ret_tvalid = 1'b0;
  endtask

  always @(posedge host_clk) begin
    if (after_reset_phase && m_axis_call_tvalid === 1'b1 && m_axis_call_tready === 1'b1 && !call_sent) begin
      call_tag <= m_axis_call_tdata[33:26];
      call_epoch <= m_axis_call_tdata[95:64];
      call_sent <= 1'b1;
    end
  end

  always @(posedge dut_clk) begin
    if (after_reset_phase && rp_valid[0] === 1'b1 && rp_ready[0] === 1'b1) begin
      result_taken <= 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("check_ns=%f", check_ns));
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
      idle_unknown_samples[i] = 0;
      qualified_samples[i] = 0;
    end

    #2.13;

    // all four resets together, the rest idle
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    dut_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cs_valid = '0;
    cs_data = '0;
    cs_header = '0;
    cs_last = '0;
    rp_ready = '0;
    m_axis_call_tready = 1'b0;
    s_axis_ret_tvalid = 1'b0;
    s_axis_ret_tdata = '0;
    s_axis_ret_tlast = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    stop_ack = 1'b0;

    // forced outputs, from 50 ps after assertion
    #0.05;
    in_reset_phase = 1'b1;
    #(reset_ns - 0.05);
    in_reset_phase = 1'b0;

    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    dut_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released_at = $realtime;
    after_reset_phase = 1'b1;

    // idle for the first half, then the call
    fork
      begin
        #(check_ns / 2);
        rp_ready = 4'hf;
        m_axis_call_tready = 1'b1;
        apb_write(12'h014, 32'h0000_0001);
        repeat (50) @(posedge dut_clk);
        fork
          offer_call();
          answer_call();
        join
      end
    join_none
    #(check_ns);
    disable fork;
    after_reset_phase = 1'b0;

    // report
    $display("reset held %0.1f ns, outputs checked for %0.1f ns after release, %0d samples of %0d outputs",
             reset_ns, check_ns, samples, CONTROLS);
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown_samples[i] != 0) begin
        $display("  %s unknown in %0d samples, first at %0.3f ns", control_name(i), unknown_samples[i],
                 first_unknown[i]);
      end else if (QUALIFIED[i]) begin
        $display("  %s known in %0d samples with its valid high, unknown in %0d samples with it low",
                 control_name(i), qualified_samples[i], idle_unknown_samples[i]);
      end else begin
        $display("  %s known, ends at %b", control_name(i), controls[i]);
      end
    end
    $display("call sent %0d, result taken %0d", call_sent, result_taken);

    // the flags must have been seen with their valid high
    if (!call_sent || !result_taken) begin
      failures++;
      $display("the call did not complete, so last and error were not seen with their valid");
    end
    if (failures != 0 || samples == 0) begin
      $error("RESET CHECK FAIL: %0d failures", failures);
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
