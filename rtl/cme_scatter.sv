module cme_scatter (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             dut_link_up,
  input  logic             host_link_up,
  input  logic             host_in_core_rst_n,

  input  logic             return_valid,
  input  logic [104:0]     return_entry,
  output logic             return_pop,

  output logic             context_read_valid,
  output logic [7:0]       context_read_tag,
  input  logic [21:0]      context_read_data,

  output logic [6:0]       sequence_thread,
  input  logic [7:0]       sequence_expected,

  output logic [7:0]       check_tag,
  input  logic             check_busy,
  input  logic             check_has_slot,

  output logic             return_commit,
  output logic [6:0]       return_commit_thread,
  output logic [7:0]       return_commit_tag,

  input  logic             entry_blocking,
  input  logic             blocking_pop_valid,
  input  logic [1:0]       blocking_pop_site,
  input  logic [5:0]       blocking_pop_slot,

  output logic [1:0]       return_buffer_write,
  output logic [1:0][5:0]  return_buffer_addr,
  output logic [1:0][63:0] return_buffer_data,
  output logic [3:0][5:0]  commit_gray,
  output logic [127:0]     slot_error,
  output logic             blocking_waiting,
  output logic             flush_busy,
  output logic [31:0]      epoch,

  output logic             event_return_dropped,
  output logic             event_sequence_error,
  output logic             event_return_taken
);

  // host-reset flush, one settling cycle and then one tag per cycle into the return pipeline
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_SETTLE,
    FLUSH_WALK
  } flush_state_t;

  flush_state_t flush_state_q;
  logic         host_reset_q;
  logic         host_reset_edge;
  logic [7:0]   flush_tag_q;
  logic         host_link_q;
  logic         flush_start;
  logic         inject;
  logic         transfer;
  logic         reset_done_q;

  // return pipeline, one stage a cycle
  logic        first_valid_q;
  logic        first_flush_q;
  logic [7:0]  first_tag_q;
  logic [63:0] first_result_q;
  logic        first_error_q;
  logic [31:0] first_epoch_q;

  logic        second_valid_q;
  logic        second_flush_q;
  logic        second_epoch_ok_q;
  logic [7:0]  second_tag_q;
  logic [63:0] second_result_q;
  logic        second_error_q;

  logic        third_valid_q;
  logic        third_flush_q;
  logic        third_epoch_ok_q;
  logic [7:0]  third_tag_q;
  logic [63:0] third_result_q;
  logic        third_error_q;
  logic [6:0]  third_thread_q;
  logic [1:0]  third_site_q;
  logic [7:0]  third_sequence_q;
  logic [4:0]  third_slot_q;

  logic        fourth_valid_q;
  logic        fourth_flush_q;
  logic        fourth_epoch_ok_q;
  logic [7:0]  fourth_tag_q;
  logic [63:0] fourth_result_q;
  logic        fourth_error_q;
  logic [6:0]  fourth_thread_q;
  logic [1:0]  fourth_site_q;
  logic [7:0]  fourth_sequence_q;
  logic [4:0]  fourth_slot_q;
  logic [7:0]  fourth_expected_q;
  logic        fourth_early_hit_q;

  logic        tag_ok;
  logic        accept;
  logic        late_hit;
  logic [7:0]  expected;
  logic        sequence_ok;

  logic        commit_write_q;
  logic [1:0]  commit_site_q;
  logic [4:0]  commit_slot_q;
  logic        commit_error_q;
  logic [63:0] commit_data_q;

  // commit pointers, held in reset while the dut link is down
  logic        link_rst_n;
  logic [31:0] filled_q      [4];
  logic [31:0] error_q       [4];
  logic [5:0]  commit_ptr_q  [4];
  logic [3:0]  pending_q;
  logic [5:0]  target_q      [4];
  logic [3:0]  pending_next;

  // A host reset that comes while the link is already down, or during a walk, starts the walk again, so
  // that the epoch moves at every host reset.
  assign host_reset_edge = host_reset_q && !host_in_core_rst_n;
  assign flush_start = (host_link_q && !host_link_up && (flush_state_q == FLUSH_IDLE))
                       || (host_reset_edge && (flush_busy || !host_link_q));
  assign inject      = flush_state_q == FLUSH_WALK;
  assign transfer    = return_pop && return_valid;

  // flush_busy is a flop of its own, not a decode of the state, because it crosses to the APB
  // domain and the SETTLE to WALK step moves both state bits.
  // Releases stop one cycle after the host link falls and the last one writes its context
  // two cycles later, so the walk starts three cycles after the fall.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      host_link_q   <= 1'b0;
      host_reset_q  <= 1'b0;
      flush_state_q <= FLUSH_IDLE;
      flush_busy    <= 1'b0;
      flush_tag_q   <= '0;
      return_pop    <= 1'b0;
    end else begin
      host_link_q  <= host_link_up;
      host_reset_q <= host_in_core_rst_n;
      return_pop   <= host_link_up && !flush_busy;
      if (flush_start) begin
        flush_state_q <= FLUSH_SETTLE;
        flush_busy    <= 1'b1;
        flush_tag_q   <= '0;
      end else case (flush_state_q)
        FLUSH_IDLE: begin
        end
        FLUSH_SETTLE: begin
          flush_state_q <= FLUSH_WALK;
        end
        default: begin
          flush_tag_q <= flush_tag_q + 8'd1;
          if (flush_tag_q == 8'd255) begin
            flush_state_q <= FLUSH_IDLE;
            flush_busy    <= 1'b0;
          end
        end
      endcase
    end
  end

  // epoch, stepped at the end of every core reset and at every host-reset flush
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_done_q <= 1'b0;
    end else begin
      reset_done_q <= 1'b1;
    end
  end

  cme_epoch u_epoch (
    .clk   (clk),
    .step  ((core_rst_n && !reset_done_q) || flush_start),
    .epoch (epoch)
  );

  // stage 1: context read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_valid_q <= 1'b0;
    end else begin
      first_valid_q <= transfer || inject;
    end
    first_flush_q  <= inject;
    first_tag_q    <= inject ? flush_tag_q : return_entry[71:64];
    first_result_q <= return_entry[63:0];
    first_error_q  <= return_entry[72];
    first_epoch_q  <= return_entry[104:73];
  end

  assign context_read_valid = first_valid_q;
  assign context_read_tag   = first_tag_q;

  // stage 2: context data from the macro
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= first_valid_q;
    end
    second_flush_q    <= first_flush_q;
    second_epoch_ok_q <= first_epoch_q == epoch;
    second_tag_q      <= first_tag_q;
    second_result_q   <= first_result_q;
    second_error_q    <= first_error_q;
  end

  // stage 3: thread sequence look-up
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      third_valid_q <= 1'b0;
    end else begin
      third_valid_q <= second_valid_q;
    end
    third_flush_q    <= second_flush_q;
    third_epoch_ok_q <= second_epoch_ok_q;
    third_tag_q      <= second_tag_q;
    third_result_q   <= second_result_q;
    third_error_q    <= second_error_q;
    third_thread_q   <= context_read_data[21:15];
    third_site_q     <= context_read_data[14:13];
    third_sequence_q <= context_read_data[12:5];
    third_slot_q     <= context_read_data[4:0];
  end

  assign sequence_thread = third_thread_q;

  // The expected sequence is read while the two older returns of the same thread may still
  // be committing. The one committing now is counted here, the next one in stage 4.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fourth_valid_q <= 1'b0;
    end else begin
      fourth_valid_q <= third_valid_q;
    end
    fourth_flush_q     <= third_flush_q;
    fourth_epoch_ok_q  <= third_epoch_ok_q;
    fourth_tag_q       <= third_tag_q;
    fourth_result_q    <= third_result_q;
    fourth_error_q     <= third_error_q;
    fourth_thread_q    <= third_thread_q;
    fourth_site_q      <= third_site_q;
    fourth_sequence_q  <= third_sequence_q;
    fourth_slot_q      <= third_slot_q;
    fourth_expected_q  <= sequence_expected;
    fourth_early_hit_q <= return_commit && (return_commit_thread == third_thread_q);
  end

  // stage 4: checks
  // A tag freed by the commit in this cycle is no longer outstanding.
  assign check_tag   = fourth_tag_q;
  assign tag_ok      = check_busy && !(return_commit && (return_commit_tag == fourth_tag_q));
  assign accept      = fourth_valid_q && tag_ok && (fourth_flush_q || fourth_epoch_ok_q);
  assign late_hit    = return_commit && (return_commit_thread == fourth_thread_q);
  assign expected    = fourth_expected_q + 8'(fourth_early_hit_q) + 8'(late_hit);
  assign sequence_ok = fourth_sequence_q == expected;

  // stage 5: commit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      return_commit        <= 1'b0;
      commit_write_q       <= 1'b0;
      event_return_dropped <= 1'b0;
      event_sequence_error <= 1'b0;
      event_return_taken   <= 1'b0;
    end else begin
      return_commit        <= accept;
      commit_write_q       <= accept && check_has_slot;
      event_return_dropped <= fourth_valid_q && !fourth_flush_q && !accept;
      event_sequence_error <= accept && !fourth_flush_q && !sequence_ok;
      event_return_taken   <= accept && !fourth_flush_q;
    end
    return_commit_thread <= fourth_thread_q;
    return_commit_tag    <= fourth_tag_q;
    commit_site_q        <= fourth_site_q;
    commit_slot_q        <= fourth_slot_q;
    commit_error_q       <= fourth_flush_q || fourth_error_q || !sequence_ok;
    commit_data_q        <= fourth_flush_q ? 64'd0 : fourth_result_q;
  end

  // both buffers take one address and data register, only one is written a cycle
  assign return_buffer_write   = {2{commit_write_q}} & {commit_slot_q[0], !commit_slot_q[0]};
  assign return_buffer_addr[0] = {commit_site_q, commit_slot_q[4:1]};
  assign return_buffer_addr[1] = {commit_site_q, commit_slot_q[4:1]};
  assign return_buffer_data[0] = commit_data_q;
  assign return_buffer_data[1] = commit_data_q;

  // filled slots and commit pointers
  assign link_rst_n = core_rst_n && dut_link_up;

  for (genvar s = 0; s < 4; s++) begin : g_site
    logic        fill;
    logic        advance;
    logic [31:0] filled_slot;
    logic [31:0] advanced_slot;

    assign fill    = commit_write_q && (commit_site_q == 2'(s));
    assign advance = filled_q[s][commit_ptr_q[s][4:0]];

    cme_decode #(.WIDTH(5), .OUTPUTS(32)) u_fill_decode (
      .enable (fill),
      .index  (commit_slot_q),
      .onehot (filled_slot)
    );

    cme_decode #(.WIDTH(5), .OUTPUTS(32)) u_advance_decode (
      .enable (advance),
      .index  (commit_ptr_q[s][4:0]),
      .onehot (advanced_slot)
    );

    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        filled_q[s]     <= '0;
        error_q[s]      <= '0;
        commit_ptr_q[s] <= '0;
        commit_gray[s]  <= '0;
      end else begin
        filled_q[s] <= (filled_q[s] & ~advanced_slot) | filled_slot;
        for (int k = 0; k < 32; k++) begin
          if (filled_slot[k]) begin
            error_q[s][k] <= commit_error_q;
          end
        end
        commit_ptr_q[s] <= commit_ptr_q[s] + 6'(advance);
        commit_gray[s]  <= commit_ptr_q[s] ^ (commit_ptr_q[s] >> 1);
      end
    end

    // a blocking call waits until the commit pointer passes its slot
    assign pending_next[s] = (blocking_pop_valid && (blocking_pop_site == 2'(s)))
                             || (pending_q[s] && (commit_ptr_q[s] != target_q[s]));

    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        pending_q[s] <= 1'b0;
      end else begin
        pending_q[s] <= pending_next[s];
      end
      if (blocking_pop_valid && (blocking_pop_site == 2'(s))) begin
        target_q[s] <= blocking_pop_slot + 6'd1;
      end
    end

    assign slot_error[32*s +: 32] = error_q[s];
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      blocking_waiting <= 1'b0;
    end else begin
      blocking_waiting <= entry_blocking || (pending_next != 4'd0);
    end
  end

  // assertions
  property no_return_during_flush;
    @(posedge clk) disable iff (!core_rst_n)
      inject |-> !transfer;
  endproperty
  assert property (no_return_during_flush);

  property no_pop_during_flush;
    @(posedge clk) disable iff (!core_rst_n)
      inject |-> !return_pop;
  endproperty
  assert property (no_pop_during_flush);

  for (genvar s = 0; s < 4; s++) begin : g_site_check
    property slot_filled_once;
      @(posedge clk) disable iff (!link_rst_n)
        commit_write_q && (commit_site_q == 2'(s)) |-> !filled_q[s][commit_slot_q];
    endproperty
    assert property (slot_filled_once);
  end

endmodule
