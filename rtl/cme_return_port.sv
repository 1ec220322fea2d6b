module cme_return_port (
  input  logic              dut_clk,
  input  logic              dut_rst_n,
  input  logic              test_enable,

  input  logic              core_clk,
  input  logic [1:0]        return_buffer_write,
  input  logic [1:0][5:0]   return_buffer_addr,
  input  logic [1:0][63:0]  return_buffer_data,
  input  logic [3:0][5:0]   commit_gray,
  input  logic [127:0]      slot_error,

  input  logic [3:0]        record_write,
  input  logic [3:0][4:0]   record_slot,
  input  logic [3:0][11:0]  record_data,

  output logic [3:0]        rp_valid,
  input  logic [3:0]        rp_ready,
  output logic [3:0][63:0]  rp_data,
  output logic [3:0][15:0]  rp_header,
  output logic [3:0]        rp_error,

  output logic [3:0][5:0]   return_read_ptr
);

  logic [11:0]      records [4][32];
  logic [3:0][5:0]  fetch_ptr;
  logic [3:0]       fetch_request;
  logic [3:0]       head_valid;
  logic [3:0]       pop;
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_addr;
  logic [1:0][63:0] read_data;
  logic [1:0][3:0]  grant;
  logic [1:0][1:0]  grant_site;
  logic [1:0][1:0]  last_site;
  logic [1:0]       inflight_valid;
  logic [1:0][1:0]  inflight_site;
  logic [1:0][4:0]  inflight_slot;

  // return buffers, slot k of every site in buffer k mod 2
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [3:0] request;

    for (genvar site = 0; site < 4; site++) begin : g_request
      assign request[site] = fetch_request[site] && (fetch_ptr[site][0] == 1'(buffer));
    end

    cme_round_robin #(
      .WIDTH (4)
    ) u_arbiter (
      .request     (request),
      .last        (last_site[buffer]),
      .grant       (grant[buffer]),
      .grant_index (grant_site[buffer])
    );

    assign read_enable[buffer] = |request;
    assign read_addr[buffer] = {grant_site[buffer], fetch_ptr[grant_site[buffer]][4:1]};

    cme_sram_return u_buffer (
      .test_enable  (test_enable),
      .write_clk    (core_clk),
      .write_enable (return_buffer_write[buffer]),
      .write_addr   (return_buffer_addr[buffer]),
      .write_data   (return_buffer_data[buffer]),
      .read_clk     (dut_clk),
      .read_enable  (read_enable[buffer]),
      .read_addr    (read_addr[buffer]),
      .read_data    (read_data[buffer])
    );

    always_ff @(posedge dut_clk) begin
      if (!dut_rst_n) begin
        last_site[buffer] <= '0;
        inflight_valid[buffer] <= 1'b0;
      end else begin
        if (read_enable[buffer]) begin
          last_site[buffer] <= grant_site[buffer];
        end
        inflight_valid[buffer] <= read_enable[buffer];
      end
    end

    always_ff @(posedge dut_clk) begin
      inflight_site[buffer] <= grant_site[buffer];
      inflight_slot[buffer] <= fetch_ptr[grant_site[buffer]][4:0];
    end

  end

  // return ports
  for (genvar site = 0; site < 4; site++) begin : g_site
    logic [5:0]  commit_seen;
    logic [5:0]  commit_ptr;
    logic [5:0]  read_ptr;
    logic [5:0]  occupancy;
    logic [1:0]  arrive;
    logic        incoming;
    logic [4:0]  incoming_slot;
    logic [76:0] incoming_value;
    logic        head_free;
    logic        head_load;
    logic        second_valid;
    logic        second_load;
    logic        head_clk;
    logic        second_clk;
    logic [76:0] head_value;
    logic [76:0] second_value;

    // slot records, written one cycle after acceptance
    for (genvar slot = 0; slot < 32; slot++) begin : g_record
      logic        record_clk;
      logic [11:0] value;

      cme_clock_gate u_gate (
        .clk         (dut_clk),
        .enable      (record_write[site] && (record_slot[site] == 5'(slot))),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        value <= record_data[site];
      end

      assign records[site][slot] = value;
    end

    // commit pointer from core
    cme_sync #(
      .WIDTH (6)
    ) u_commit_sync (
      .clk      (dut_clk),
      .rst_n    (dut_rst_n),
      .data_in  (commit_gray[site]),
      .data_out (commit_seen)
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_gray
      assign commit_ptr[bit_index] = ^commit_seen[5:bit_index];
    end

    // fetch while the prefetch pair has room
    assign pop[site] = head_valid[site] && rp_ready[site];
    assign occupancy = fetch_ptr[site] - read_ptr;
    assign fetch_request[site] = (fetch_ptr[site] != commit_ptr) && ((occupancy != 6'd2) || pop[site]);

    always_ff @(posedge dut_clk) begin
      if (!dut_rst_n) begin
        fetch_ptr[site] <= '0;
        read_ptr <= '0;
      end else begin
        if (grant[0][site] || grant[1][site]) begin
          fetch_ptr[site] <= fetch_ptr[site] + 6'd1;
        end
        if (pop[site]) begin
          read_ptr <= read_ptr + 6'd1;
        end
      end
    end

    assign return_read_ptr[site] = read_ptr;

    // two-entry prefetch, the head drives the port
    assign arrive[0] = inflight_valid[0] && (inflight_site[0] == 2'(site));
    assign arrive[1] = inflight_valid[1] && (inflight_site[1] == 2'(site));
    assign incoming = |arrive;
    assign incoming_slot = arrive[1] ? inflight_slot[1] : inflight_slot[0];

    // the error flag and the slot record are read once the commit pointer has passed the slot; both
    // stay unchanged until the slot is taken again, which needs this read to finish first.
    assign incoming_value = {slot_error[32*site + incoming_slot],
                             records[site][incoming_slot],
                             arrive[1] ? read_data[1] : read_data[0]};

    error_held: assert property (@(posedge dut_clk) disable iff (!dut_rst_n)
      incoming |-> ((slot_error ^ $past(slot_error)) & (128'd1 << (32*site + incoming_slot))) == '0);

    assign head_free = !head_valid[site] || pop[site];
    assign head_load = head_free && (second_valid || incoming);
    assign second_load = incoming && (second_valid || !head_free);

    always_ff @(posedge dut_clk) begin
      if (!dut_rst_n) begin
        head_valid[site] <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        if (head_free) begin
          head_valid[site] <= second_valid || incoming;
          second_valid <= second_valid && incoming;
        end else begin
          second_valid <= second_valid || incoming;
        end
      end
    end

    cme_clock_gate u_head_gate (
      .clk         (dut_clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    cme_clock_gate u_second_gate (
      .clk         (dut_clk),
      .enable      (second_load),
      .test_enable (test_enable),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge head_clk) begin
      head_value <= second_valid ? second_value : incoming_value;
    end

    always_ff @(posedge second_clk) begin
      second_value <= incoming_value;
    end

    assign rp_valid[site] = head_valid[site] && dut_rst_n;
    assign rp_error[site] = rp_valid[site] && head_value[76];
    assign rp_header[site] = {head_value[75:64], 4'b0000};
    assign rp_data[site] = head_value[63:0];

    prefetch_room: assert property (@(posedge dut_clk) disable iff (!dut_rst_n)
      !(second_valid && !head_free && incoming));

    one_arrival: assert property (@(posedge dut_clk) disable iff (!dut_rst_n)
      !(arrive[0] && arrive[1]));

    commit_bound: assert property (@(posedge dut_clk) disable iff (!dut_rst_n)
      6'(commit_ptr - read_ptr) <= 6'd32);
  end

endmodule
