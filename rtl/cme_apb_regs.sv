module cme_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_dut_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        stop_req,
  input  logic        stop_ack,
  input  logic        flush_busy,

  input  logic        dut_clk,
  input  logic        dut_apb_rst_n,
  input  logic        por_dut_rst_n,
  output logic [31:0] attr_blocking,
  output logic [31:0] attr_result,
  input  logic [3:0]  event_call_dropped,
  input  logic        event_stop,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        por_rst_n,
  output logic [7:0]  config_outstanding_limit,
  input  logic        event_return_dropped,
  input  logic        event_sequence_error,
  input  logic        event_call_sent,
  input  logic        event_return_taken
);

  localparam logic [23:0] BLOCK_ID = 24'h434D_45;
  localparam logic [7:0]  REVISION = 8'h02;

  logic [7:0]       revision;
  logic [9:0]       word;
  logic             write;
  logic             captured_q;
  logic             select_id;
  logic             select_config;
  logic             select_status;
  logic             select_blocking;
  logic             select_result;
  logic             select_calls_dropped;
  logic             select_returns_dropped;
  logic             select_sequence_errors;
  logic             select_calls_sent;
  logic             select_returns_taken;
  logic             select_stops;
  logic             mapped;
  logic             read_only;
  logic [31:0]      read_value;
  logic [31:0]      byte_mask;
  logic [7:0]       config_value;
  logic             config_toggle;
  logic             config_resend;
  logic [31:0]      blocking_value;
  logic [31:0]      result_value;
  logic             attr_far_ready;
  logic             attr_rst_n;
  logic             attr_dirty;
  logic             attr_request;
  logic             attr_ack_seen;
  logic             attr_start;
  logic [63:0]      attr_transfer;
  logic             stop_seen;
  logic             stop_ack_seen;
  logic             flush_seen;
  logic [1:0]       settle_count;
  logic             settled;
  logic             dut_counts_ready;
  logic [1:0]       dut_settle_count;
  logic             dut_settled;
  logic [3:0][5:0]  dropped_delta;
  logic [5:0]       stop_delta;
  logic [5:0]       return_dropped_delta;
  logic [5:0]       sequence_error_delta;
  logic [5:0]       call_sent_delta;
  logic [5:0]       return_taken_delta;
  logic [31:0]      calls_dropped;
  logic [31:0]      returns_dropped;
  logic [31:0]      sequence_errors;
  logic [31:0]      calls_sent;
  logic [31:0]      returns_taken;
  logic [31:0]      stops;

  // revision byte
  // Each bit comes from a tie cell of its own, kept through synthesis, so that a metal-only change can
  // set the revision of a later part.
  for (genvar b = 0; b < 8; b++) begin : g_revision
    cme_tie #(
      .VALUE(REVISION[b])
    ) u_tie (
      .value(revision[b])
    );
  end

  // address decode
  assign word = apb_paddr[11:2];
  assign write = apb_psel && apb_penable && apb_pwrite && captured_q && mapped;

  assign select_id = word == 10'h000;
  assign select_config = word == 10'h001;
  assign select_status = word == 10'h002;
  assign select_blocking = word == 10'h004;
  assign select_result = word == 10'h005;
  assign select_calls_dropped = word == 10'h008;
  assign select_returns_dropped = word == 10'h009;
  assign select_sequence_errors = word == 10'h00A;
  assign select_calls_sent = word == 10'h00B;
  assign select_returns_taken = word == 10'h00C;
  assign select_stops = word == 10'h00D;

  // only the listed byte addresses are mapped
  assign mapped = (apb_paddr[1:0] == 2'b00) && (select_id || select_config || select_status || select_blocking || select_result
                  || select_calls_dropped || select_returns_dropped || select_sequence_errors
                  || select_calls_sent || select_returns_taken || select_stops);
  assign read_only = select_id || select_status;

  // read data and error, registered in the setup phase
  // A setup phase that falls in the reset is not captured, so its access phase waits one cycle and
  // captures then. pready must not complete a transfer whose read data the reset has cleared.
  always_comb begin
    read_value = '0;
    case (1'b1)
      select_id:              read_value = {BLOCK_ID, revision};
      select_config:          read_value = {24'd0, config_value};
      select_status:          read_value = {28'd0, stop_ack_seen, flush_seen, stop_seen, attr_dirty || (attr_request != attr_ack_seen)};
      select_blocking:        read_value = blocking_value;
      select_result:          read_value = result_value;
      select_calls_dropped:   read_value = calls_dropped;
      select_returns_dropped: read_value = returns_dropped;
      select_sequence_errors: read_value = sequence_errors;
      select_calls_sent:      read_value = calls_sent;
      select_returns_taken:   read_value = returns_taken;
      select_stops:           read_value = stops;
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      captured_q <= 1'b0;
    end else if (apb_psel && !captured_q) begin
      apb_prdata <= read_value;
      apb_pslverr <= !mapped || (apb_pwrite && read_only);
      captured_q <= 1'b1;
    end else if (!apb_psel || apb_penable) begin
      captured_q <= 1'b0;
    end
  end

  assign apb_pready = apb_rst_n && (captured_q || !apb_penable);

  // configuration registers
  assign byte_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      config_value <= 8'd8;
      blocking_value <= '0;
      result_value <= '0;
    end else if (write) begin
      if (select_config && apb_pstrb[0]) begin
        config_value <= apb_pwdata[7:0];
      end
      if (select_blocking) begin
        blocking_value <= (apb_pwdata & byte_mask) | (blocking_value & ~byte_mask);
      end
      if (select_result) begin
        result_value <= (apb_pwdata & byte_mask) | (result_value & ~byte_mask);
      end
    end
  end

  // CONFIG to core, data held under a toggle
  // the toggle is sent once more after every APB reset, so that the core copy follows the reset value.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      config_toggle <= 1'b0;
      config_resend <= 1'b1;
    end else begin
      config_toggle <= config_toggle ^ ((write && select_config) || config_resend);
      config_resend <= 1'b0;
    end
  end

  logic config_toggle_seen;
  logic config_toggle_last;

  cme_sync #(
    .WIDTH (1)
  ) u_config_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (config_toggle),
    .data_out (config_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_toggle_last <= 1'b0;
    end else begin
      config_toggle_last <= config_toggle_seen;
    end
  end

  // the copy keeps its value through a core reset alone; the toggle check after that reset reloads it
  // at most once with the value that APB already holds.
  always_ff @(posedge core_clk) begin
    if (!por_rst_n) begin
      config_outstanding_limit <= 8'd8;
    end else if (config_toggle_seen != config_toggle_last) begin
      config_outstanding_limit <= config_value;
    end
  end

  config_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (config_toggle_seen != config_toggle_last) |-> $stable(config_value));

  // attribute table to dut, toggle handshake
  // a copy starts whenever the table was written since the last one, and once after a reset of either
  // end. The transfer register holds the value until the dut has answered.
  // The dut end resets only on dut_clk edges, so the apb end stays in reset until it has seen the dut
  // end's reset released. An acknowledge held over a stopped clock is never taken as an answer.
  cme_sync #(
    .WIDTH (1)
  ) u_attr_far_sync (
    .clk      (apb_clk),
    .rst_n    (apb_dut_rst_n),
    .data_in  (dut_apb_rst_n),
    .data_out (attr_far_ready)
  );

  assign attr_rst_n = apb_dut_rst_n && attr_far_ready;
  assign attr_start = attr_dirty && (attr_request == attr_ack_seen);

  always_ff @(posedge apb_clk) begin
    if (!attr_rst_n) begin
      attr_dirty <= 1'b1;
      attr_request <= 1'b0;
    end else begin
      attr_dirty <= (write && (select_blocking || select_result)) || (attr_dirty && !attr_start);
      attr_request <= attr_request ^ attr_start;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (attr_start) begin
      attr_transfer <= {blocking_value, result_value | blocking_value};
    end
  end

  logic attr_request_seen;
  logic attr_ack;

  cme_sync #(
    .WIDTH (1)
  ) u_attr_request_sync (
    .clk      (dut_clk),
    .rst_n    (dut_apb_rst_n),
    .data_in  (attr_request),
    .data_out (attr_request_seen)
  );

  always_ff @(posedge dut_clk) begin
    if (!dut_apb_rst_n) begin
      attr_ack <= 1'b0;
    end else begin
      attr_ack <= attr_request_seen;
    end
  end

  always_ff @(posedge dut_clk) begin
    if (!por_dut_rst_n) begin
      attr_blocking <= '0;
      attr_result <= '0;
    end else if (attr_request_seen != attr_ack) begin
      {attr_blocking, attr_result} <= attr_transfer;
    end
  end

  cme_sync #(
    .WIDTH (1)
  ) u_attr_ack_sync (
    .clk      (apb_clk),
    .rst_n    (attr_rst_n),
    .data_in  (attr_ack),
    .data_out (attr_ack_seen)
  );

  attr_held: assert property (@(posedge dut_clk) disable iff (!dut_apb_rst_n)
    (attr_request_seen != attr_ack) |-> $stable(attr_transfer));

  // status inputs
  cme_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  ({flush_busy, stop_req}),
    .data_out ({flush_seen, stop_seen})
  );

  // the clock generator's acknowledge for STATUS bit 3 (revision 0x02)
  // A two-flop synchronizer with the same synchronous APB reset as the status synchronizer above. The bit
  // follows stop_ack within three apb_clk cycles: the first edge after a change may miss it, the second
  // captures it at the latest, and the third moves it to the settle stage, where the next read samples it.
  // It was added after the RTL freeze as a metal-only change, so the layout builds it from spare cells:
  // two spare flip-flops, and NAND, NOR, inverter and AND-OR-invert spares for the reset gating and the
  // read term.
  cme_sync #(
    .WIDTH (1)
  ) u_stop_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (stop_ack),
    .data_out (stop_ack_seen)
  );

  // event counts
  // every APB reset waits three cycles for the count synchronizers to refill before it counts again.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // the dut-side counts reset only on dut_clk edges, so their deltas wait for that reset to be seen
  // the flag synchronizer keeps sampling through an APB reset, which then settles in three cycles here too
  cme_sync #(
    .WIDTH (1)
  ) u_dut_counts_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .data_in  (por_dut_rst_n),
    .data_out (dut_counts_ready)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !dut_counts_ready) begin
      dut_settle_count <= '0;
    end else if (!dut_settled) begin
      dut_settle_count <= dut_settle_count + 2'd1;
    end
  end

  assign dut_settled = dut_settle_count == 2'd3;

  for (genvar site = 0; site < 4; site++) begin : g_dropped
    cme_event_gray u_count (
      .src_clk     (dut_clk),
      .src_rst_n   (por_dut_rst_n),
      .event_pulse (event_call_dropped[site]),
      .dst_clk     (apb_clk),
      .dst_rst_n   (apb_rst_n),
      .settled     (dut_settled),
      .delta       (dropped_delta[site])
    );
  end

  cme_event_gray u_stops (
    .src_clk     (dut_clk),
    .src_rst_n   (por_dut_rst_n),
    .event_pulse (event_stop),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_rst_n),
    .settled     (dut_settled),
    .delta       (stop_delta)
  );

  cme_event_gray u_returns_dropped (
    .src_clk     (core_clk),
    .src_rst_n   (por_rst_n),
    .event_pulse (event_return_dropped),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_rst_n),
    .settled     (settled),
    .delta       (return_dropped_delta)
  );

  cme_event_gray u_sequence_errors (
    .src_clk     (core_clk),
    .src_rst_n   (por_rst_n),
    .event_pulse (event_sequence_error),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_rst_n),
    .settled     (settled),
    .delta       (sequence_error_delta)
  );

  cme_event_gray u_calls_sent (
    .src_clk     (core_clk),
    .src_rst_n   (por_rst_n),
    .event_pulse (event_call_sent),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_rst_n),
    .settled     (settled),
    .delta       (call_sent_delta)
  );

  cme_event_gray u_returns_taken (
    .src_clk     (core_clk),
    .src_rst_n   (por_rst_n),
    .event_pulse (event_return_taken),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_rst_n),
    .settled     (settled),
    .delta       (return_taken_delta)
  );

  // counters, a write clears and the events of that cycle count after the clear
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      calls_dropped <= '0;
      returns_dropped <= '0;
      sequence_errors <= '0;
      calls_sent <= '0;
      returns_taken <= '0;
      stops <= '0;
    end else begin
      calls_dropped <= ((write && select_calls_dropped) ? 32'd0 : calls_dropped)
                       + 32'(dropped_delta[0]) + 32'(dropped_delta[1])
                       + 32'(dropped_delta[2]) + 32'(dropped_delta[3]);
      returns_dropped <= ((write && select_returns_dropped) ? 32'd0 : returns_dropped) + 32'(return_dropped_delta);
      sequence_errors <= ((write && select_sequence_errors) ? 32'd0 : sequence_errors) + 32'(sequence_error_delta);
      calls_sent <= ((write && select_calls_sent) ? 32'd0 : calls_sent) + 32'(call_sent_delta);
      returns_taken <= ((write && select_returns_taken) ? 32'd0 : returns_taken) + 32'(return_taken_delta);
      stops <= ((write && select_stops) ? 32'd0 : stops) + 32'(stop_delta);
    end
  end

endmodule
