module cme_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter bit PACKET = 1'b0,
  parameter int ROOM = 1
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [ADDR:0]    wr_ptr;
  logic [ADDR:0]    wr_ptr_next;
  logic [ADDR:0]    rd_gray_seen;
  logic [ADDR:0]    rd_ptr_seen;
  logic [ADDR:0]    used;
  logic [ADDR:0]    used_next;
  logic [ADDR:0]    publish_gray;
  logic [ADDR:0]    publish_seen;
  logic [ADDR:0]    rd_ptr;
  logic [ADDR:0]    rd_ptr_next;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_gray_next;
  logic [ADDR:0]    read_mark_next;
  logic             packet_open_next;
  logic [WIDTH-1:0] entries [DEPTH];

  // write pointer and room
  // wr_ready asks for ROOM free entries, so that a writer with ROOM - 1 beats already on their way
  // when it samples wr_ready never overruns the queue.
  assign wr_ptr_next = wr_ptr + (ADDR + 1)'(wr_push);

  for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_read_binary
    assign rd_ptr_seen[bit_index] = ^rd_gray_seen[ADDR:bit_index];
  end

  assign used = wr_ptr - rd_ptr_seen;
  assign used_next = wr_ptr_next - rd_ptr_seen;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_ready <= 32'(used_next) <= DEPTH - ROOM;
    end
  end

  cme_sync #(
    .WIDTH (ADDR + 1)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_seen)
  );

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    cme_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && (wr_ptr[ADDR-1:0] == ADDR'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entries[entry] = value;
  end

  // published pointer
  if (PACKET) begin : g_packet_write
    logic [ADDR:0] packet_count;
    logic [ADDR:0] packet_count_next;

    // in packet mode the read side is told only how many packets are complete, so that a packet is
    // never started before its last beat is written and the count still moves one Gray step at a time.
    assign packet_count_next = packet_count + (ADDR + 1)'(wr_push && wr_data[WIDTH-1]);

    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n) begin
        packet_count <= '0;
        publish_gray <= '0;
      end else begin
        packet_count <= packet_count_next;
        publish_gray <= packet_count_next ^ (packet_count_next >> 1);
      end
    end
  end else begin : g_stream_write
    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n) begin
        publish_gray <= '0;
      end else begin
        publish_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
    end
  end

  cme_sync #(
    .WIDTH (ADDR + 1)
  ) u_publish_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (publish_gray),
    .data_out (publish_seen)
  );

  // read pointer
  assign rd_ptr_next = rd_ptr + (ADDR + 1)'(rd_pop);
  assign rd_gray_next = rd_ptr_next ^ (rd_ptr_next >> 1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_gray_next;
      rd_valid <= packet_open_next || (read_mark_next != publish_seen);
    end
  end

  // a started packet stays readable without the published count: all its beats were written before
  // it was counted, and a reset of the write end alone does not clear the storage.
  if (PACKET) begin : g_packet_read
    logic [ADDR:0] packet_read;
    logic [ADDR:0] packet_read_next;
    logic          rd_in_packet;

    assign packet_read_next = packet_read + (ADDR + 1)'(rd_pop && rd_data[WIDTH-1]);
    assign read_mark_next = packet_read_next ^ (packet_read_next >> 1);
    assign packet_open_next = rd_pop ? !rd_data[WIDTH-1] : rd_in_packet;

    always_ff @(posedge rd_clk) begin
      if (!rd_rst_n) begin
        packet_read <= '0;
        rd_in_packet <= 1'b0;
      end else begin
        packet_read <= packet_read_next;
        rd_in_packet <= packet_open_next;
      end
    end
  end else begin : g_stream_read
    assign read_mark_next = rd_gray_next;
    assign packet_open_next = 1'b0;
  end

  // head entry, read across the clock boundary
  assign rd_data = entries[rd_ptr[ADDR-1:0]];

  // assertions
  push_with_room: assert property (@(posedge wr_clk) disable iff (!wr_rst_n) wr_push |-> 32'(used) < DEPTH);

  pop_when_valid: assert property (@(posedge rd_clk) disable iff (!rd_rst_n) rd_pop |-> rd_valid);

  head_held: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    rd_valid && !rd_pop |=> rd_valid && $stable(rd_data));

  // a reset that ends while wr_clk is stopped clears publish_gray at the first edge after the restart and
  // releases wr_rst_n at the second, so a step is checked only when the edge before it was out of reset.
  publish_one_step: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    $past(wr_rst_n) |-> $countones(publish_gray ^ $past(publish_gray)) <= 1);

  read_one_step: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
