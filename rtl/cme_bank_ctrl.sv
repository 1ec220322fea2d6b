module cme_bank_ctrl (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_enable,
  input  logic             host_link_up,
  input  logic             flush_busy,
  input  logic [31:0]      epoch,

  input  logic [7:0]       bank_write_valid,
  input  logic [7:0][7:0]  bank_write_row,
  input  logic [7:0][63:0] bank_write_data,
  output logic [3:0]       pair_busy,

  input  logic             release_valid,
  input  logic [6:0]       release_thread,
  input  logic [4:0]       release_function,
  input  logic [3:0]       release_words,
  input  logic [1:0]       release_site,
  input  logic [7:0]       release_sequence,
  input  logic [7:0]       release_tag,
  input  logic             release_blocking,
  input  logic             release_result,
  input  logic [6:0]       release_staging_slot,
  output logic             drain_room,

  output logic             slot_release_valid,
  output logic [6:0]       slot_release,

  input  logic             outbound_ready,
  output logic             outbound_valid,
  output logic [127:0]     outbound_data,
  output logic             outbound_last,
  output logic             event_call_sent
);

  // low 36 bits are the header beat fields in their outbound order
  typedef struct packed {
    logic [6:0] staging_slot;
    logic       result;
    logic       blocking;
    logic [7:0] tag;
    logic [7:0] sequence_number;
    logic [1:0] site;
    logic [3:0] words;
    logic [4:0] function_code;
    logic [6:0] thread;
  } call_t;

  localparam int DEPTH = 8;

  // the tracker has up to four releases in flight behind its registered room check
  localparam logic [3:0] ROOM_LIMIT = 4'd4;

  call_t       pushed;
  call_t       queue [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;
  call_t       head;
  logic        head_valid;
  logic        discard;
  logic [3:0]  beat_q;
  logic [2:0]  data_index;
  logic [2:0]  last_index;
  logic        issue;
  logic        issue_header;
  logic        issue_data;
  logic        data_last;
  logic        pop;

  // read stage, driving the banks
  logic        read_valid_q;
  logic [1:0]  read_pair_q;
  logic [7:0]  read_row_q;
  logic        first_valid_q;
  logic        first_header_q;
  logic        first_last_q;
  logic        first_odd_q;
  logic [35:0] first_fields_q;

  // data stage, bank outputs valid
  logic        second_valid_q;
  logic        second_header_q;
  logic        second_last_q;
  logic        second_odd_q;
  logic [1:0]  second_pair_q;
  logic [35:0] second_fields_q;

  logic [63:0] bank_data [8];

  // drain queue
  assign pushed.staging_slot    = release_staging_slot;
  assign pushed.result          = release_result;
  assign pushed.blocking        = release_blocking;
  assign pushed.tag             = release_tag;
  assign pushed.sequence_number = release_sequence;
  assign pushed.site            = release_site;
  assign pushed.words           = release_words;
  assign pushed.function_code   = release_function;
  assign pushed.thread          = release_thread;

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic  entry_clk;
    call_t stored;

    cme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (release_valid && (write_ptr_q == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pushed;
    end

    assign queue[e] = stored;
  end

  assign head       = queue[read_ptr_q];
  assign head_valid = count_q != 4'd0;
  assign drain_room = count_q <= ROOM_LIMIT;

  // drain sequencer, a header beat and then ceil(n/2) data beats
  // A host reset empties the queue one call per cycle and frees its slot. The flush answers
  // these calls, because their tags are already taken.
  assign discard      = !host_link_up || flush_busy;
  assign data_index   = 3'(beat_q - 4'd1);
  assign last_index   = 3'((head.words - 4'd1) >> 1);
  assign issue        = head_valid && !discard && outbound_ready;
  assign issue_header = issue && (beat_q == 4'd0);
  assign issue_data   = issue && (beat_q != 4'd0);
  assign data_last    = data_index == last_index;
  assign pop          = (head_valid && discard) || (issue_header && (head.words == 4'd0)) || (issue_data && data_last);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr_q        <= '0;
      read_ptr_q         <= '0;
      count_q            <= '0;
      beat_q             <= '0;
      slot_release_valid <= 1'b0;
    end else begin
      write_ptr_q        <= write_ptr_q + 3'(release_valid);
      read_ptr_q         <= read_ptr_q + 3'(pop);
      count_q            <= count_q + 4'(release_valid) - 4'(pop);
      if (pop) begin
        beat_q <= '0;
      end else if (issue) begin
        beat_q <= beat_q + 4'd1;
      end
      slot_release_valid <= pop && (head.words != 4'd0);
    end
    slot_release <= head.staging_slot;
  end

  // beat pipeline
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid_q   <= 1'b0;
      first_valid_q  <= 1'b0;
      second_valid_q <= 1'b0;
      outbound_valid <= 1'b0;
      event_call_sent <= 1'b0;
    end else begin
      read_valid_q    <= issue_data;
      first_valid_q   <= issue;
      second_valid_q  <= first_valid_q;
      outbound_valid  <= second_valid_q;
      event_call_sent <= second_valid_q && second_header_q;
    end
    read_pair_q     <= data_index[1:0] + head.staging_slot[1:0];
    read_row_q      <= {head.staging_slot, data_index[2]};
    first_header_q  <= issue_header;
    first_last_q    <= pop;
    first_odd_q     <= data_last && head.words[0];
    first_fields_q  <= head[35:0];
    second_header_q <= first_header_q;
    second_last_q   <= first_last_q;
    second_odd_q    <= first_odd_q;
    second_pair_q   <= read_pair_q;
    second_fields_q <= first_fields_q;
  end

  always_ff @(posedge clk) begin
    outbound_last <= second_last_q;
    if (second_header_q) begin
      outbound_data <= {32'd0, epoch, 28'd0, second_fields_q};
    end else begin
      outbound_data <= {second_odd_q ? 64'd0 : bank_data[2*second_pair_q+1], bank_data[2*second_pair_q]};
    end
  end

  // staging banks, the drain has priority on a pair
  assign pair_busy = {4{read_valid_q}} & (4'b0001 << read_pair_q);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic read_hit;

    assign read_hit = pair_busy[b/2];

    cme_sram_bank u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .chip_enable  (read_hit || bank_write_valid[b]),
      .write_enable (!read_hit),
      .addr         (read_hit ? read_row_q : bank_write_row[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_data[b])
    );

    property queued_beat_not_read;
      @(posedge clk) disable iff (!core_rst_n)
        read_hit |-> !(bank_write_valid[b] && (bank_write_row[b] == read_row_q));
    endproperty
    assert property (queued_beat_not_read);
  end

  // assertions
  property pair_rests_after_read;
    @(posedge clk) disable iff (!core_rst_n)
      read_valid_q |=> !read_valid_q || (read_pair_q != $past(read_pair_q));
  endproperty
  assert property (pair_rests_after_read);

  property queue_never_overflows;
    @(posedge clk) disable iff (!core_rst_n)
      release_valid |-> count_q < 4'(DEPTH);
  endproperty
  assert property (queue_never_overflows);

endmodule
