module cme_event_gray (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic       event_pulse,

  input  logic       dst_clk,
  input  logic       dst_rst_n,
  input  logic       settled,
  output logic [5:0] delta
);

  logic [5:0] count;
  logic [5:0] count_next;
  logic [5:0] gray;
  logic [5:0] gray_seen;
  logic [5:0] count_seen;
  logic [5:0] count_last;

  // event count in the source domain, one step per source cycle
  assign count_next = count + 6'(event_pulse);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

  // sampled every destination cycle
  cme_sync #(
    .WIDTH (6)
  ) u_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .data_in  (gray),
    .data_out (gray_seen)
  );

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_binary
    assign count_seen[bit_index] = ^gray_seen[5:bit_index];
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      count_last <= '0;
    end else begin
      count_last <= count_seen;
    end
  end

  assign delta = settled ? (count_seen - count_last) : 6'd0;

  // a reset that ends while src_clk is stopped clears the count only at the first edge after the restart
  gray_one_step: assert property (@(posedge src_clk) disable iff (!src_rst_n)
    $past(src_rst_n) |-> $countones(gray ^ $past(gray)) <= 1);

endmodule
