`timescale 1ns/100fs

module power_idle_tb;

  localparam real RESET_NS = 60.0;
  localparam real SETTLE_NS = 240.0;
  localparam real WINDOW_NS = 2500.0;

  // clocks
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic dut_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;

  always begin
    #0.4166 core_clk = 1'b1;
    #0.4167 core_clk = 1'b0;
  end
  always #0.5 host_clk = ~host_clk;
  always #1.0 dut_clk = ~dut_clk;
  always #5.0 apb_clk = ~apb_clk;

  // resets and test controls
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic dut_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // call sites, idle
  logic cs0_valid = 1'b0, cs1_valid = 1'b0, cs2_valid = 1'b0, cs3_valid = 1'b0;
  logic cs0_last = 1'b0, cs1_last = 1'b0, cs2_last = 1'b0, cs3_last = 1'b0;
  logic [63:0] cs0_data = '0, cs1_data = '0, cs2_data = '0, cs3_data = '0;
  logic [15:0] cs0_header = '0, cs1_header = '0, cs2_header = '0, cs3_header = '0;
  wire cs0_ready, cs1_ready, cs2_ready, cs3_ready;

  // return ports, consumers ready
  logic rp0_ready = 1'b1, rp1_ready = 1'b1, rp2_ready = 1'b1, rp3_ready = 1'b1;
  wire rp0_valid, rp1_valid, rp2_valid, rp3_valid;
  wire rp0_error, rp1_error, rp2_error, rp3_error;
  wire [63:0] rp0_data, rp1_data, rp2_data, rp3_data;
  wire [15:0] rp0_header, rp1_header, rp2_header, rp3_header;

  // host streams, idle
  logic m_axis_call_tready = 1'b1;
  wire m_axis_call_tvalid;
  wire m_axis_call_tlast;
  wire [127:0] m_axis_call_tdata;
  logic s_axis_ret_tvalid = 1'b0;
  logic s_axis_ret_tlast = 1'b0;
  logic [127:0] s_axis_ret_tdata = '0;
  wire s_axis_ret_tready;

  // register port, idle
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [2:0] apb_pprot = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic stop_ack = 1'b0;
  wire stop_req;

  cme_engine dut (.*);

  // traffic watch
  int outputs_seen = 0;
  bit measuring = 1'b0;
  always @(posedge core_clk) begin
    if (measuring && (rp0_valid === 1'b1 || rp1_valid === 1'b1 || rp2_valid === 1'b1 || rp3_valid === 1'b1
                      || m_axis_call_tvalid === 1'b1 || stop_req === 1'b1)) begin
      outputs_seen++;
    end
  end

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    dut_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(SETTLE_NS);
    if ($isunknown({cs0_ready, cs1_ready, cs2_ready, cs3_ready, rp0_valid, rp1_valid, rp2_valid, rp3_valid,
                    m_axis_call_tvalid, s_axis_ret_tready, apb_pready, stop_req})) begin
      $fatal(1, "IDLE RUN FAIL: control outputs unknown %0t after reset", $time);
    end
    $dumpfile("idle.vcd");
    $dumpvars(0, dut);
    measuring = 1'b1;
    $display("idle window from %0t", $time);
    #(WINDOW_NS);
    measuring = 1'b0;
    $display("idle window to %0t, %0d cycles with an output valid", $time, outputs_seen);
    if (outputs_seen != 0) begin
      $fatal(1, "IDLE RUN FAIL: the design was not idle");
    end
    $display("IDLE RUN PASS");
    $finish;
  end

endmodule
