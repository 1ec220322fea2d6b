module cme_ingress #(
  parameter int THREADS = 64
) (
  input  logic              dut_clk,
  input  logic              dut_rst_n,
  input  logic              test_enable,

  input  logic [3:0]        cs_valid,
  input  logic [3:0][63:0]  cs_data,
  input  logic [3:0][15:0]  cs_header,
  input  logic [3:0]        cs_last,
  output logic [3:0]        cs_ready,

  input  logic [31:0]       attr_blocking,
  input  logic [31:0]       attr_result,
  input  logic              dut_link_run,
  input  logic [3:0][5:0]   return_read_ptr,

  input  logic              stop_clear,
  output logic              stop_set,
  output logic              dut_in_reset,

  output logic [3:0]        record_write,
  output logic [3:0][4:0]   record_slot,
  output logic [3:0][11:0]  record_data,

  output logic [3:0]        event_call_dropped,
  output logic              event_stop,

  input  logic              core_clk,
  input  logic              dut_link_up,
  input  logic              ingress_pop,
  output logic              ingress_valid,
  output logic [363:0]      ingress_entry
);

  localparam int LANE = 91;

  logic [3:0]          site_ready;
  logic                fifo_ready;
  logic [3:0]          accept;
  logic [3:0]          header_drop;
  logic [3:0]          blocking_header;
  logic [4*LANE-1:0]   fifo_entry;
  logic                blocking_accepted;
  logic                clear_seen;
  logic                request_up;
  logic                raise;
  logic                rearm;

  // ready falls with the reset at once, ahead of the registered terms
  assign cs_ready = site_ready & {4{fifo_ready}} & {4{dut_rst_n}};
  assign accept = cs_valid & cs_ready;

  // call sites
  for (genvar site = 0; site < 4; site++) begin : g_site
    logic [6:0] thread;
    logic [4:0] function_id;
    logic [3:0] word_count;
    logic [3:0] beats_before;
    logic       count_ok;
    logic       thread_ok;
    logic       data_drop;
    logic       drop;
    logic       blocking;
    logic       result;
    logic       take_slot;
    logic [5:0] alloc_ptr;
    logic [5:0] alloc_next;
    logic [5:0] occupancy_next;

    assign thread = cs_header[site][15:9];
    assign function_id = cs_header[site][8:4];
    assign word_count = cs_header[site][3:0];

    // word count and thread checks
    assign count_ok = (word_count == 4'd0) ? (beats_before == 4'd0) : (beats_before == word_count - 4'd1);
    assign thread_ok = 32'(thread) < THREADS;
    assign header_drop[site] = !count_ok || !thread_ok;
    assign data_drop = beats_before == 4'd15;
    assign drop = cs_last[site] ? header_drop[site] : data_drop;

    // attributes
    assign blocking = attr_blocking[function_id];
    assign result = attr_result[function_id];
    assign blocking_header[site] = accept[site] && cs_last[site] && !header_drop[site] && blocking;

    // return slot
    assign take_slot = accept[site] && cs_last[site] && !header_drop[site] && result;
    assign alloc_next = alloc_ptr + 6'(take_slot);
    assign occupancy_next = alloc_next - return_read_ptr[site];

    always_ff @(posedge dut_clk) begin
      if (!dut_rst_n) begin
        beats_before <= '0;
        alloc_ptr <= '0;
        site_ready[site] <= 1'b0;
      end else begin
        if (accept[site]) begin
          if (cs_last[site]) begin
            beats_before <= '0;
          end else if (!data_drop) begin
            beats_before <= beats_before + 4'd1;
          end
        end
        alloc_ptr <= alloc_next;
        site_ready[site] <= dut_link_run && (occupancy_next != 6'd32);
      end
    end

    // thread and function beside the slot
    always_ff @(posedge dut_clk) begin
      if (!dut_rst_n) begin
        record_write[site] <= 1'b0;
        event_call_dropped[site] <= 1'b0;
      end else begin
        record_write[site] <= take_slot;
        event_call_dropped[site] <= accept[site] && cs_last[site] && header_drop[site];
      end
    end

    always_ff @(posedge dut_clk) begin
      record_slot[site] <= alloc_ptr[4:0];
      record_data[site] <= {thread, function_id};
    end

    assign fifo_entry[LANE*site +: LANE] = {alloc_ptr, drop, result, blocking, cs_last[site],
                                            cs_header[site], cs_data[site], accept[site]};

    ring_bound: assert property (@(posedge dut_clk) disable iff (!dut_rst_n)
      6'(alloc_ptr - return_read_ptr[site]) <= 6'd32);
  end

  // one entry for every edge at which a site takes a beat
  cme_async_fifo #(
    .WIDTH  (4 * LANE),
    .DEPTH  (8),
    .PACKET (1'b0),
    .ROOM   (1)
  ) u_fifo (
    .test_enable  (test_enable),
    .wr_clk       (dut_clk),
    .wr_rst_n     (dut_rst_n),
    .wr_push      (|accept),
    .wr_data      (fifo_entry),
    .wr_ready     (fifo_ready),
    .rd_clk       (core_clk),
    .rd_rst_n     (dut_link_up),
    .rd_pop       (ingress_pop),
    .rd_valid     (ingress_valid),
    .rd_data      (ingress_entry)
  );

  // far flag of the dut link
  always_ff @(posedge dut_clk) begin
    if (!dut_rst_n) begin
      dut_in_reset <= 1'b1;
    end else begin
      dut_in_reset <= 1'b0;
    end
  end

  // stop set toggle
  cme_sync #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk      (dut_clk),
    .rst_n    (dut_rst_n),
    .data_in  (stop_clear),
    .data_out (clear_seen)
  );

  // a blocking header that finds a request already up is remembered and raises a new request once
  // the clear has been seen, because the core may clear the first request before this call is popped.
  assign request_up = stop_set ^ clear_seen;
  assign raise = (blocking_accepted || rearm) && !request_up;

  always_ff @(posedge dut_clk) begin
    if (!dut_rst_n) begin
      blocking_accepted <= 1'b0;
      rearm <= 1'b0;
      stop_set <= 1'b0;
      event_stop <= 1'b0;
    end else begin
      blocking_accepted <= |blocking_header;
      rearm <= (blocking_accepted || rearm) && request_up;
      if (raise) begin
        stop_set <= !stop_set;
      end
      event_stop <= raise;
    end
  end

endmodule
