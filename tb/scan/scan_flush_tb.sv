`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int REPORTED = 5;

  // shift mode
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  cme_engine dut (
    .core_clk           (1'b0),
    .core_rst_n         (1'b1),
    .host_clk           (1'b0),
    .host_rst_n         (1'b1),
    .dut_clk            (1'b0),
    .dut_rst_n          (1'b1),
    .apb_clk            (1'b0),
    .apb_rst_n          (1'b1),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cs0_valid          (1'b0),
    .cs0_ready          (cs_ready[0]),
    .cs0_data           (64'd0),
    .cs0_header         (16'd0),
    .cs0_last           (1'b0),
    .cs1_valid          (1'b0),
    .cs1_ready          (cs_ready[1]),
    .cs1_data           (64'd0),
    .cs1_header         (16'd0),
    .cs1_last           (1'b0),
    .cs2_valid          (1'b0),
    .cs2_ready          (cs_ready[2]),
    .cs2_data           (64'd0),
    .cs2_header         (16'd0),
    .cs2_last           (1'b0),
    .cs3_valid          (1'b0),
    .cs3_ready          (cs_ready[3]),
    .cs3_data           (64'd0),
    .cs3_header         (16'd0),
    .cs3_last           (1'b0),
    .rp0_valid          (rp_valid[0]),
    .rp0_ready          (1'b0),
    .rp0_data           (rp_data[0]),
    .rp0_header         (rp_header[0]),
    .rp0_error          (rp_error[0]),
    .rp1_valid          (rp_valid[1]),
    .rp1_ready          (1'b0),
    .rp1_data           (rp_data[1]),
    .rp1_header         (rp_header[1]),
    .rp1_error          (rp_error[1]),
    .rp2_valid          (rp_valid[2]),
    .rp2_ready          (1'b0),
    .rp2_data           (rp_data[2]),
    .rp2_header         (rp_header[2]),
    .rp2_error          (rp_error[2]),
    .rp3_valid          (rp_valid[3]),
    .rp3_ready          (1'b0),
    .rp3_data           (rp_data[3]),
    .rp3_header         (rp_header[3]),
    .rp3_error          (rp_error[3]),
    .m_axis_call_tvalid (m_axis_call_tvalid),
    .m_axis_call_tready (1'b0),
    .m_axis_call_tdata  (m_axis_call_tdata),
    .m_axis_call_tlast  (m_axis_call_tlast),
    .s_axis_ret_tvalid  (1'b0),
    .s_axis_ret_tready  (s_axis_ret_tready),
    .s_axis_ret_tdata   (128'd0),
    .s_axis_ret_tlast   (1'b0),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_pstrb          (4'd0),
    .apb_pprot          (3'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .stop_req           (stop_req),
    .stop_ack           (1'b0)
  );

  // chain table from the tracer
  int flops [CHAINS];
  int latency [CHAINS];
  bit parity [CHAINS];
  int longest = 0;

  task automatic read_table(string path);
    int file;
    int index;
    int count;
    int cycles;
    int inverted;
    bit listed [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FLUSH FAIL: no chain table at %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      listed[i] = 1'b0;
    end
    while ($fscanf(file, "%d %d %d %d", index, count, cycles, inverted) == 4) begin
      if (index < 0 || index >= CHAINS || listed[index]) begin
        $fatal(1, "SCAN FLUSH FAIL: chain %0d listed twice or out of range in %s", index, path);
      end
      listed[index] = 1'b1;
      flops[index] = count;
      latency[index] = cycles;
      parity[index] = inverted[0];
      if (cycles > longest) begin
        longest = cycles;
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!listed[i]) begin
        $fatal(1, "SCAN FLUSH FAIL: chain %0d missing from %s", i, path);
      end
    end
  endtask

  // pattern, the same for every simulator
  bit pattern [CHAINS][$];
  longint unsigned random_state;

  function automatic bit next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40];
  endfunction

  task automatic build_pattern(int chain, int length, longint unsigned seed);
    pattern[chain] = {};
    repeat (8) pattern[chain].push_back(1'b0);
    repeat (8) pattern[chain].push_back(1'b1);
    for (int gap = 1; gap <= 8; gap++) begin
      pattern[chain].push_back(1'b1);
      repeat (gap) pattern[chain].push_back(1'b0);
    end
    for (int gap = 1; gap <= 8; gap++) begin
      pattern[chain].push_back(1'b0);
      repeat (gap) pattern[chain].push_back(1'b1);
    end
    random_state = seed * 64'h9e37_79b9_7f4a_7c15 + chain + 1;
    while (pattern[chain].size() < length) begin
      pattern[chain].push_back(next_random());
    end
  endtask

  // shifting and checking
  int checked [CHAINS];
  int wrong [CHAINS];
  string table_path;
  longint unsigned seed = 1;
  int length;
  int cycles;
  int position;
  logic expected;
  int failures = 0;
  int total = 0;

  initial begin

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "SCAN FLUSH FAIL: +chains=FILE names no chain table");
    end
    void'($value$plusargs("seed=%d", seed));
    read_table(table_path);
    length = longest + MARGIN;
    cycles = length + longest;
    for (int i = 0; i < CHAINS; i++) begin
      build_pattern(i, length, seed);
      checked[i] = 0;
      wrong[i] = 0;
    end

    // scan_clk rises 3 ns into each cycle and falls at 8 ns, scan_in changes and scan_out is sampled at 0
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        position = cycle - latency[i];
        if (position >= 0 && position < length) begin
          expected = pattern[i][position] ^ parity[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (wrong[i] < REPORTED) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected bit %0d of the pattern, %b", i, cycle,
                       scan_out[i], position, expected);
            end
            wrong[i]++;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = cycle < length ? pattern[i][cycle] : 1'b0;
      end
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #2;
    end

    // report
    $display("%0d bits a chain shifted in over %0d cycles of 10 ns, seed %0d", length, cycles + 1, seed);
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, latency %0d, %s, %0d bits checked, %0d wrong", i, flops[i], latency[i],
               parity[i] ? "inverting" : "not inverting", checked[i], wrong[i]);
      failures += wrong[i];
      total += checked[i];
      if (checked[i] != length) begin
        failures++;
      end
    end
    if (failures != 0 || total == 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d bits wrong", failures, total);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
