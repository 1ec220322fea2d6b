module cme_host_if (
  input  logic          host_clk,
  input  logic          host_rst_n,
  input  logic          core_in_host_rst_n,
  input  logic          test_enable,

  output logic          m_axis_call_tvalid,
  input  logic          m_axis_call_tready,
  output logic [127:0]  m_axis_call_tdata,
  output logic          m_axis_call_tlast,

  input  logic          s_axis_ret_tvalid,
  output logic          s_axis_ret_tready,
  input  logic [127:0]  s_axis_ret_tdata,

  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          host_in_core_rst_n,
  output logic          host_link_up,

  input  logic          outbound_valid,
  input  logic [127:0]  outbound_data,
  input  logic          outbound_last,
  output logic          outbound_ready,

  output logic          return_valid,
  output logic [104:0]  return_entry,
  input  logic          return_pop
);

  logic         owed;
  logic [1:0]   hold_count;
  logic         call_hold;
  logic         call_rst_n;
  logic         call_in_reset;
  logic         fifo_valid;
  logic [128:0] fifo_data;
  logic         call_load;
  logic         call_valid;
  logic         call_clk;
  logic         call_last;
  logic         return_rst_n;
  logic         return_ready;

  // deferred reset of the call end
  // a core reset resets the host end of the outbound queue only between packets, so that a packet
  // already offered is finished with normal handshakes. Once due, the reset lasts at least four
  // cycles, so that the core sees the flag even when the reset comes late. A core reset still
  // asserted when a host reset ends is owed from that edge, so the flag never drops in between.
  assign call_hold = owed && !call_valid;
  assign call_rst_n = host_rst_n && !call_hold;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      owed <= !core_in_host_rst_n;
      hold_count <= '0;
    end else begin
      if (!core_in_host_rst_n) begin
        owed <= 1'b1;
      end else if (call_hold && (hold_count == 2'd3)) begin
        owed <= 1'b0;
      end
      if (call_hold && (hold_count != 2'd3)) begin
        hold_count <= hold_count + 2'd1;
      end else if (!call_hold) begin
        hold_count <= '0;
      end
    end
  end

  // far flag of the host link
  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      call_in_reset <= 1'b1;
    end else begin
      call_in_reset <= call_hold;
    end
  end

  cme_link_reset u_host_link (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .far_rst_n    (host_in_core_rst_n),
    .far_in_reset (call_in_reset),
    .link_up      (host_link_up)
  );

  // outbound queue, read by whole packets
  // the drain samples outbound_ready three cycles before its beat arrives, so four entries must be free.
  // the host starts a packet only once it is complete, so the queue holds the rest of one 9-beat
  // packet, the whole next one and both pointer round trips: 32 entries keep the stream at full rate.
  cme_async_fifo #(
    .WIDTH  (129),
    .DEPTH  (32),
    .PACKET (1'b1),
    .ROOM   (4)
  ) u_outbound (
    .test_enable  (test_enable),
    .wr_clk       (core_clk),
    .wr_rst_n     (host_link_up),
    .wr_push      (outbound_valid),
    .wr_data      ({outbound_last, outbound_data}),
    .wr_ready     (outbound_ready),
    .rd_clk       (host_clk),
    .rd_rst_n     (call_rst_n),
    .rd_pop       (call_load),
    .rd_valid     (fifo_valid),
    .rd_data      (fifo_data)
  );

  // call stream register
  // while a reset is owed only the rest of the packet in the register is loaded: a register that holds
  // a beat other than the last one means that the queue head continues the same packet.
  // the synchronized core reset asserts at once, so no packet starts at the first edge after a core reset
  assign call_load = fifo_valid && (!call_valid || m_axis_call_tready)
                     && ((!owed && core_in_host_rst_n) || (call_valid && !call_last));

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      call_valid <= 1'b0;
    end else begin
      call_valid <= call_load || (call_valid && !m_axis_call_tready);
    end
  end

  cme_clock_gate u_call_gate (
    .clk         (host_clk),
    .enable      (call_load),
    .test_enable (test_enable),
    .gated_clk   (call_clk)
  );

  always_ff @(posedge call_clk) begin
    {call_last, m_axis_call_tdata} <= fifo_data;
  end

  // the last flag has no reset, so it is held low while no beat is offered
  assign m_axis_call_tvalid = call_valid && host_rst_n;
  assign m_axis_call_tlast = m_axis_call_tvalid && call_last;

  // return queue, reset at once by a host or core reset
  assign return_rst_n = host_rst_n && core_in_host_rst_n;

  cme_async_fifo #(
    .WIDTH  (105),
    .DEPTH  (8),
    .PACKET (1'b0),
    .ROOM   (1)
  ) u_return (
    .test_enable  (test_enable),
    .wr_clk       (host_clk),
    .wr_rst_n     (return_rst_n),
    .wr_push      (s_axis_ret_tvalid && s_axis_ret_tready),
    .wr_data      ({s_axis_ret_tdata[127:96], s_axis_ret_tdata[72:0]}),
    .wr_ready     (return_ready),
    .rd_clk       (core_clk),
    .rd_rst_n     (host_link_up),
    .rd_pop       (return_pop && return_valid),
    .rd_valid     (return_valid),
    .rd_data      (return_entry)
  );

  assign s_axis_ret_tready = return_ready && return_rst_n;

  // AXI4-Stream rule at the call port
  call_held: assert property (@(posedge host_clk) disable iff (!host_rst_n)
    m_axis_call_tvalid && !m_axis_call_tready |=> m_axis_call_tvalid && $stable(m_axis_call_tdata)
    && $stable(m_axis_call_tlast));

endmodule
