module cme_packer (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_enable,
  input  logic             dut_link_up,

  input  logic             ingress_valid,
  input  logic [363:0]     ingress_entry,
  output logic             ingress_pop,

  output logic [3:0][6:0]  lane_thread,
  input  logic [3:0]       lane_room,

  output logic             reserve_valid,
  output logic [6:0]       reserve_thread,
  output logic [4:0]       reserve_function,
  output logic [3:0]       reserve_words,
  output logic [1:0]       reserve_site,
  output logic [6:0]       reserve_staging_slot,
  output logic             reserve_blocking,
  output logic             reserve_result,
  output logic [4:0]       reserve_return_slot,
  output logic             reserve_has_slot,

  output logic [7:0]       bank_write_valid,
  output logic [7:0][7:0]  bank_write_row,
  output logic [7:0][63:0] bank_write_data,
  input  logic [3:0]       pair_busy,

  input  logic             slot_release_valid,
  input  logic [6:0]       slot_release,

  output logic             entry_blocking,
  output logic             blocking_pop_valid,
  output logic [1:0]       blocking_pop_site,
  output logic [5:0]       blocking_pop_slot
);

  typedef struct packed {
    logic [5:0]  slot_pointer;
    logic        drop;
    logic        result;
    logic        blocking;
    logic        last;
    logic [15:0] header;
    logic [63:0] data;
  } lane_t;

  // entry register
  lane_t      lane_in   [4];
  logic [3:0] lane_valid_in;
  lane_t      lane_q    [4];
  logic [3:0] pending_q;
  logic       stale_q;
  logic       abandon_q;
  logic       load;
  logic       entry_clk;

  // call in progress at each site
  logic [3:0] in_call_q;
  logic [6:0] call_slot_q  [4];
  logic [3:0] word_index_q [4];

  // staging slots
  logic [127:0] slot_free_q;
  logic [4:0]   candidate_index_q [4];
  logic [3:0]   candidate_found_q;
  logic [3:0]   alloc_taken_q;
  logic [3:0]   alloc_valid;
  logic [6:0]   alloc_slot [4];
  logic [3:0]   alloc_take;

  // lane decisions
  logic [3:0] last;
  logic [3:0] drop;
  logic [3:0] has_word;
  logic [3:0] needs_slot;
  logic [3:0] reserves;
  logic [6:0] slot_of [4];
  logic [3:0] word_of [4];
  logic [2:0] bank_of [4];
  logic [7:0] row_of  [4];
  logic [7:0] bank_free;
  logic [3:0] lane_ok;
  logic [3:0] clash;
  logic [3:0] take;
  logic [3:0] remaining;

  logic       packer_free_valid;
  logic [6:0] packer_free_slot;
  logic       abandon_now;
  logic [1:0] abandon_site;

  logic [7:0] bank_load;

  logic [127:0] slot_drained;
  logic [127:0] slot_abandoned;
  logic [31:0]  slot_allocated [4];

  logic [6:0] header_thread;
  logic [4:0] header_function;
  logic [3:0] header_words;
  logic [1:0] header_site;
  logic [6:0] header_staging_slot;
  logic       header_blocking;
  logic       header_result;
  logic [5:0] header_slot_pointer;

  for (genvar l = 0; l < 4; l++) begin : g_lane_in
    assign lane_in[l]       = ingress_entry[91*l+1 +: 90];
    assign lane_valid_in[l] = ingress_entry[91*l];
    assign lane_thread[l]   = lane_q[l].header[15:9];
  end

  // take an entry once every lane of the current one is consumed
  assign remaining = pending_q & ~take;
  assign load      = ingress_valid && !ingress_pop && !abandon_q && (remaining == 4'd0);

  cme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    lane_q <= lane_in;
  end

  // A dut reset ends every call whose header has not arrived. Lanes already in the entry
  // register are still consumed, without return slots, and the open calls are then
  // abandoned one site per cycle before the next entry is taken. A lane left pending behind a
  // stalled header may open a call of its own, so the abandon waits for every such lane.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_q   <= '0;
      stale_q     <= 1'b0;
      abandon_q   <= 1'b0;
      ingress_pop <= 1'b0;
    end else begin
      pending_q   <= load ? lane_valid_in : remaining;
      stale_q     <= (stale_q && !load) || !dut_link_up;
      abandon_q   <= !dut_link_up || (abandon_q && ((in_call_q != 4'd0) || (pending_q != 4'd0)));
      ingress_pop <= load;
    end
  end

  // Each site takes its slots from its own quarter (slot mod 4 = site). Sites that stream in
  // step then write their words to different bank pairs, and every site can open a call in
  // the same cycle.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [31:0] quarter_free;
    logic        found;
    logic [4:0]  index;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        quarter_free[i] = slot_free_q[4*i+q];
      end
    end

    cme_find_first #(.WIDTH(32)) u_find (
      .bits  (quarter_free),
      .found (found),
      .index (index)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        candidate_found_q[q] <= 1'b0;
        alloc_taken_q[q]     <= 1'b0;
      end else begin
        candidate_found_q[q] <= found;
        alloc_taken_q[q]     <= alloc_take[q];
      end
      candidate_index_q[q] <= index;
    end

    cme_decode #(.WIDTH(5), .OUTPUTS(32)) u_alloc_decode (
      .enable (alloc_take[q]),
      .index  (candidate_index_q[q]),
      .onehot (slot_allocated[q])
    );

    // the candidate is a cycle behind the free set, so a quarter used last cycle rests
    assign alloc_valid[q] = candidate_found_q[q] && !alloc_taken_q[q];
    assign alloc_slot[q]  = {candidate_index_q[q], 2'(q)};
  end

  // lane order: a lane goes only when every earlier pending lane goes in the same cycle
  assign bank_free = ~bank_write_valid | ~{pair_busy[3], pair_busy[3], pair_busy[2], pair_busy[2],
                                           pair_busy[1], pair_busy[1], pair_busy[0], pair_busy[0]};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      last[l]       = lane_q[l].last;
      drop[l]       = lane_q[l].drop;
      has_word[l]   = !drop[l] && (!last[l] || (lane_q[l].header[3:0] != 4'd0));
      needs_slot[l] = has_word[l] && !in_call_q[l];
      reserves[l]   = last[l] && !drop[l];
      slot_of[l]    = in_call_q[l] ? call_slot_q[l] : alloc_slot[l];
      word_of[l]    = word_index_q[l];
      bank_of[l]    = {word_of[l][2:1] + slot_of[l][1:0], word_of[l][0]};
      row_of[l]     = {slot_of[l], word_of[l][3]};
      lane_ok[l]    = (!has_word[l] || bank_free[bank_of[l]])
                      && (!needs_slot[l] || alloc_valid[l])
                      && (!reserves[l] || lane_room[l]);
    end

    for (int l = 0; l < 4; l++) begin
      clash[l] = 1'b0;
      for (int j = 0; j < l; j++) begin
        clash[l] = clash[l] | (pending_q[j] && ((has_word[j] && has_word[l] && (bank_of[j] == bank_of[l]))
                                                || (last[j] && last[l])));
      end
    end

  end

  always_comb begin
    logic earlier_done;
    earlier_done = 1'b1;
    for (int l = 0; l < 4; l++) begin
      logic go;
      go           = earlier_done && pending_q[l] && lane_ok[l] && !clash[l];
      take[l]      = go;
      earlier_done = earlier_done && (!pending_q[l] || go);
    end
  end

  assign alloc_take = take & needs_slot;

  // slot freed by a dropped header or by an abandoned call
  assign abandon_now  = abandon_q && (pending_q == 4'd0) && (in_call_q != 4'd0);
  assign abandon_site = in_call_q[0] ? 2'd0 : in_call_q[1] ? 2'd1 : in_call_q[2] ? 2'd2 : 2'd3;

  always_comb begin
    packer_free_valid = abandon_now;
    packer_free_slot  = call_slot_q[abandon_site];
    for (int l = 0; l < 4; l++) begin
      if (take[l] && last[l] && drop[l] && in_call_q[l]) begin
        packer_free_valid = 1'b1;
        packer_free_slot  = call_slot_q[l];
      end
    end
  end

  cme_decode #(.WIDTH(7), .OUTPUTS(128)) u_drained_decode (
    .enable (slot_release_valid),
    .index  (slot_release),
    .onehot (slot_drained)
  );

  cme_decode #(.WIDTH(7), .OUTPUTS(128)) u_abandoned_decode (
    .enable (packer_free_valid),
    .index  (packer_free_slot),
    .onehot (slot_abandoned)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_free_q <= '1;
    end else begin
      for (int s = 0; s < 128; s++) begin
        slot_free_q[s] <= (slot_free_q[s] && !slot_allocated[s % 4][s / 4]) || slot_drained[s] || slot_abandoned[s];
      end
    end
  end

  // site state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_call_q <= '0;
      for (int l = 0; l < 4; l++) begin
        word_index_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (take[l] && last[l]) begin
          in_call_q[l]    <= 1'b0;
          word_index_q[l] <= '0;
        end else if (take[l] && !drop[l]) begin
          in_call_q[l]    <= 1'b1;
          word_index_q[l] <= word_of[l] + 4'd1;
        end else if (abandon_now && (abandon_site == 2'(l))) begin
          in_call_q[l]    <= 1'b0;
          word_index_q[l] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (needs_slot[l] && take[l]) begin
        call_slot_q[l] <= alloc_slot[l];
      end
    end
  end

  // bank write registers
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0]  row;
    logic [63:0] data;
    logic        bank_clk;
    logic [7:0]  row_q;
    logic [63:0] data_q;

    always_comb begin
      bank_load[b] = 1'b0;
      row          = '0;
      data         = '0;
      for (int l = 0; l < 4; l++) begin
        logic select;
        select       = take[l] && has_word[l] && (bank_of[l] == 3'(b));
        bank_load[b] = bank_load[b] | select;
        row          = row | ({8{select}} & row_of[l]);
        data         = data | ({64{select}} & lane_q[l].data);
      end
    end

    cme_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_load[b]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      row_q  <= row;
      data_q <= data;
    end

    assign bank_write_row[b]  = row_q;
    assign bank_write_data[b] = data_q;

    // the drain has the pair in this cycle, so the word waits one cycle
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bank_write_valid[b] <= 1'b0;
      end else begin
        bank_write_valid[b] <= bank_load[b] || (bank_write_valid[b] && pair_busy[b/2]);
      end
    end
  end

  // descriptor reservation
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserve_valid      <= 1'b0;
      blocking_pop_valid <= 1'b0;
    end else begin
      reserve_valid      <= (take & reserves) != 4'd0;
      blocking_pop_valid <= ((take & reserves) != 4'd0) && header_blocking && !stale_q;
    end
  end

  always_comb begin
    header_thread       = '0;
    header_function     = '0;
    header_words        = '0;
    header_site         = '0;
    header_staging_slot = '0;
    header_blocking     = 1'b0;
    header_result       = 1'b0;
    header_slot_pointer = '0;
    for (int l = 0; l < 4; l++) begin
      logic select;
      select              = take[l] && last[l];
      header_thread       = header_thread | ({7{select}} & lane_q[l].header[15:9]);
      header_function     = header_function | ({5{select}} & lane_q[l].header[8:4]);
      header_words        = header_words | ({4{select}} & lane_q[l].header[3:0]);
      header_site         = header_site | ({2{select}} & 2'(l));
      header_staging_slot = header_staging_slot | ({7{select}} & slot_of[l]);
      header_blocking     = header_blocking | (select & lane_q[l].blocking);
      header_result       = header_result | (select & lane_q[l].result);
      header_slot_pointer = header_slot_pointer | ({6{select}} & lane_q[l].slot_pointer);
    end
  end

  always_ff @(posedge clk) begin
    reserve_thread       <= header_thread;
    reserve_function     <= header_function;
    reserve_words        <= header_words;
    reserve_site         <= header_site;
    reserve_staging_slot <= header_staging_slot;
    reserve_blocking     <= header_blocking;
    reserve_result       <= header_result;
    reserve_return_slot  <= header_slot_pointer[4:0];
    reserve_has_slot     <= header_result && !stale_q;
    blocking_pop_site    <= header_site;
    blocking_pop_slot    <= header_slot_pointer;
  end

  // a blocking header still in the entry register counts as waiting for its result
  always_comb begin
    entry_blocking = 1'b0;
    for (int l = 0; l < 4; l++) begin
      entry_blocking = entry_blocking | (pending_q[l] && reserves[l] && lane_q[l].blocking);
    end
    entry_blocking = entry_blocking && !stale_q;
  end

  // assertions
  property one_header_per_cycle;
    @(posedge clk) disable iff (!core_rst_n)
      $onehot0(take & last);
  endproperty
  assert property (one_header_per_cycle);

  for (genvar l = 0; l < 4; l++) begin : g_lane_check
    property header_closes_call;
      @(posedge clk) disable iff (!core_rst_n)
        take[l] && reserves[l] |->
          ((lane_q[l].header[3:0] == 4'd0) ? !in_call_q[l] : (word_index_q[l] == lane_q[l].header[3:0] - 4'd1));
    endproperty
    assert property (header_closes_call);
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    property write_waits_one_cycle;
      @(posedge clk) disable iff (!core_rst_n)
        bank_write_valid[b] && pair_busy[b/2] |=> !pair_busy[b/2];
    endproperty
    assert property (write_waits_one_cycle);
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter_check
    property slot_taken_free;
      @(posedge clk) disable iff (!core_rst_n)
        alloc_take[q] |-> slot_free_q[alloc_slot[q]];
    endproperty
    assert property (slot_taken_free);
  end

  property drained_slot_busy;
    @(posedge clk) disable iff (!core_rst_n)
      slot_release_valid |-> !slot_free_q[slot_release];
  endproperty
  assert property (drained_slot_busy);

  property abandoned_slot_busy;
    @(posedge clk) disable iff (!core_rst_n)
      packer_free_valid |-> !slot_free_q[packer_free_slot]
                            && !(slot_release_valid && (slot_release == packer_free_slot));
  endproperty
  assert property (abandoned_slot_busy);

endmodule
