module cme_tracker #(
  parameter int THREADS     = 64,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            test_enable,
  input  logic            dut_link_up,
  input  logic            host_link_up,
  input  logic            flush_busy,
  input  logic [7:0]      config_outstanding_limit,

  input  logic [3:0][6:0] lane_thread,
  output logic [3:0]      lane_room,

  input  logic            reserve_valid,
  input  logic [6:0]      reserve_thread,
  input  logic [4:0]      reserve_function,
  input  logic [3:0]      reserve_words,
  input  logic [1:0]      reserve_site,
  input  logic [6:0]      reserve_staging_slot,
  input  logic            reserve_blocking,
  input  logic            reserve_result,
  input  logic [4:0]      reserve_return_slot,
  input  logic            reserve_has_slot,

  input  logic            drain_room,
  output logic            release_valid,
  output logic [6:0]      release_thread,
  output logic [4:0]      release_function,
  output logic [3:0]      release_words,
  output logic [1:0]      release_site,
  output logic [7:0]      release_sequence,
  output logic [7:0]      release_tag,
  output logic            release_blocking,
  output logic            release_result,
  output logic [6:0]      release_staging_slot,

  input  logic            context_read_valid,
  input  logic [7:0]      context_read_tag,
  output logic [21:0]     context_read_data,

  input  logic [6:0]      sequence_thread,
  output logic [7:0]      sequence_expected,

  input  logic [7:0]      check_tag,
  output logic            check_busy,
  output logic            check_has_slot,

  input  logic            return_commit,
  input  logic [6:0]      return_commit_thread,
  input  logic [7:0]      return_commit_tag
);

  localparam int HEAD_WIDTH  = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int GROUPS      = (THREADS + 7) / 8;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int PADDED      = GROUPS * 8;
  localparam int RUN         = (QUEUE_DEPTH < 4) ? QUEUE_DEPTH : 4;
  localparam int THREAD_BITS = $clog2(THREADS);

  // release needs this many free tags in each macro, because three grants can be in flight
  // between the registered check and the context write
  localparam logic [7:0] TAG_MARGIN = 8'd5;

  typedef struct packed {
    logic [4:0] function_code;
    logic [3:0] words;
    logic [1:0] site;
    logic [6:0] staging_slot;
    logic       result;
    logic [4:0] return_slot;
  } descriptor_t;

  descriptor_t reserve_descriptor;

  assign reserve_descriptor.function_code = reserve_function;
  assign reserve_descriptor.words         = reserve_words;
  assign reserve_descriptor.site          = reserve_site;
  assign reserve_descriptor.staging_slot  = reserve_staging_slot;
  assign reserve_descriptor.result        = reserve_result;
  assign reserve_descriptor.return_slot   = reserve_return_slot;

  // thread queues
  descriptor_t            entry_data     [THREADS][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_ready    [THREADS];
  logic [QUEUE_DEPTH-1:0] entry_blocking [THREADS];
  logic [QUEUE_DEPTH-1:0] entry_has_slot [THREADS];
  logic [HEAD_WIDTH-1:0]  head           [THREADS];
  logic [HEAD_WIDTH-1:0]  tail           [THREADS];
  logic [COUNT_WIDTH-1:0] count          [THREADS];
  logic [7:0]             outstanding    [THREADS];
  logic [7:0]             next_sequence  [THREADS];

  logic [THREADS-1:0]     reserve_hit;
  logic [THREADS-1:0]     commit_hit;
  logic [THREADS-1:0]     ready_mark_hit;
  logic [THREADS-1:0]     sequence_hit;
  logic [THREADS-1:0]     lane_hit [4];

  // arbiter pipeline
  logic [THREADS-1:0]     eligible_one_q;
  logic [THREADS-1:0]     eligible_two_q;
  logic [THREADS-1:0]     eligible_three_q;
  logic [THREADS-1:0]     urgent_q;

  logic [GROUPS-1:0]      group_valid_q;
  logic [GROUPS-1:0]      group_urgent_q;
  logic [7:0]             candidate_q       [GROUPS];
  logic [2:0]             candidate_index_q [GROUPS];
  logic [2:0]             group_last_q      [GROUPS];
  logic [GROUP_WIDTH-1:0] top_last_q;

  logic                   release_enable_q;
  logic [GROUPS-1:0]      top_request;
  logic [GROUPS-1:0]      win;
  logic [GROUP_WIDTH-1:0] win_index;

  logic                   grant_valid_q;
  logic [THREADS-1:0]     grant_q;
  logic [6:0]             grant_thread_q;

  // release pipeline
  descriptor_t            released_descriptor;
  logic                   released_blocking;
  logic                   released_has_slot;
  logic [7:0]             released_sequence;

  logic                   release_q_valid;
  logic [6:0]             release_q_thread;
  descriptor_t            release_q_descriptor;
  logic                   release_q_blocking;
  logic                   release_q_has_slot;
  logic [7:0]             release_q_sequence;

  logic                   ready_mark_valid_q;
  logic [6:0]             ready_mark_thread_q;
  logic [HEAD_WIDTH-1:0]  ready_mark_index_q;
  logic [HEAD_WIDTH-1:0]  reserve_tail;

  // tags
  logic [127:0]           tag_free       [2];
  logic [7:0]             tag_free_count [2];
  logic [255:0]           tag_has_slot;
  logic [6:0]             low_index_q    [2];
  logic [6:0]             high_index_q   [2];
  logic [1:0]             low_found_q;
  logic [1:0]             high_found_q;
  logic [1:0]             taken_q;
  logic [6:0]             taken_index_q  [2];
  logic                   prefer_q;
  logic [1:0]             usable_low;
  logic [1:0]             usable_high;
  logic [6:0]             pick_index     [2];
  logic                   write_macro;
  logic [6:0]             write_index;
  logic [1:0]             context_write_hit;
  logic [1:0]             context_read_hit;
  logic [127:0]           tag_taken  [2];
  logic [255:0]           tag_freed;
  logic [255:0]           tag_released;
  logic [63:0]            context_word;
  logic [63:0]            context_data   [2];
  logic                   read_macro_q;

  // thread decoders
  cme_decode #(.WIDTH(7), .OUTPUTS(THREADS)) u_reserve_decode (
    .enable (reserve_valid),
    .index  (reserve_thread),
    .onehot (reserve_hit)
  );

  cme_decode #(.WIDTH(7), .OUTPUTS(THREADS)) u_commit_decode (
    .enable (return_commit),
    .index  (return_commit_thread),
    .onehot (commit_hit)
  );

  cme_decode #(.WIDTH(7), .OUTPUTS(THREADS)) u_ready_decode (
    .enable (ready_mark_valid_q),
    .index  (ready_mark_thread_q),
    .onehot (ready_mark_hit)
  );

  cme_decode #(.WIDTH(7), .OUTPUTS(THREADS)) u_sequence_decode (
    .enable (1'b1),
    .index  (sequence_thread),
    .onehot (sequence_hit)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_decode
    cme_decode #(.WIDTH(7), .OUTPUTS(THREADS)) u_lane_decode (
      .enable (1'b1),
      .index  (lane_thread[lane]),
      .onehot (lane_hit[lane])
    );
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      tail[t] = head[t] + HEAD_WIDTH'(count[t]);
    end
  end

  always_comb begin
    reserve_tail = '0;
    for (int t = 0; t < THREADS; t++) begin
      reserve_tail = reserve_tail | ({HEAD_WIDTH{reserve_hit[t]}} & tail[t]);
    end
  end

  // a word call turns ready one cycle after its entry is written, by which time all its
  // bank writes have completed (each waits at most one cycle behind a drain read)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_mark_valid_q <= 1'b0;
    end else begin
      ready_mark_valid_q <= reserve_valid && (reserve_words != 4'd0);
    end
    ready_mark_thread_q <= reserve_thread;
    ready_mark_index_q  <= reserve_tail;
  end

  // queue room seen by the packer lanes, including the reservation and the release in flight
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic full;
      logic almost_full;
      logic releasing;
      logic reserving;
      full        = 1'b0;
      almost_full = 1'b0;
      releasing   = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        full        = full | (lane_hit[lane][t] && (count[t] == COUNT_WIDTH'(QUEUE_DEPTH)));
        almost_full = almost_full | (lane_hit[lane][t] && (count[t] == COUNT_WIDTH'(QUEUE_DEPTH - 1)));
        releasing   = releasing | (lane_hit[lane][t] && grant_q[t]);
      end
      reserving = reserve_valid && (reserve_thread == lane_thread[lane]);
      if (releasing) begin
        lane_room[lane] = !reserving || !full;
      end else begin
        lane_room[lane] = !full && !(reserving && almost_full);
      end
    end
  end

  // per-thread state and eligibility
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                   release_hit;
    logic [QUEUE_DEPTH-1:0] ready_next;
    logic [QUEUE_DEPTH-1:0] blocking_next;
    logic [QUEUE_DEPTH-1:0] has_slot_next;
    logic [QUEUE_DEPTH-1:0] ready_view;
    logic [RUN-1:0]         run;
    logic [8:0]             margin;
    logic [4:1]             room;
    logic [4:1]             credit;

    assign release_hit = grant_q[t];

    always_comb begin
      ready_next    = entry_ready[t];
      blocking_next = entry_blocking[t];
      has_slot_next = entry_has_slot[t];
      if (release_hit) begin
        ready_next[head[t]]    = 1'b0;
        blocking_next[head[t]] = 1'b0;
      end
      if (reserve_hit[t]) begin
        ready_next[tail[t]]    = (reserve_words == 4'd0);
        blocking_next[tail[t]] = reserve_blocking;
        has_slot_next[tail[t]] = reserve_has_slot;
      end
      if (ready_mark_hit[t]) begin
        ready_next[ready_mark_index_q] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        head[t]           <= '0;
        count[t]          <= '0;
        entry_ready[t]    <= '0;
        entry_blocking[t] <= '0;
        outstanding[t]    <= '0;
        next_sequence[t]  <= '0;
      end else begin
        head[t]           <= head[t] + HEAD_WIDTH'(release_hit);
        count[t]          <= count[t] + COUNT_WIDTH'(reserve_hit[t]) - COUNT_WIDTH'(release_hit);
        entry_ready[t]    <= ready_next;
        entry_blocking[t] <= blocking_next;
        outstanding[t]    <= outstanding[t] + 8'(release_hit) - 8'(commit_hit[t]);
        next_sequence[t]  <= next_sequence[t] + 8'(release_hit);
      end
    end

    // a dut reset takes the return slot from every queued call
    always_ff @(posedge clk) begin
      entry_has_slot[t] <= has_slot_next & {QUEUE_DEPTH{dut_link_up}};
    end

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      descriptor_t stored;

      assign entry_write = reserve_hit[t] && (tail[t] == HEAD_WIDTH'(k));

      cme_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= reserve_descriptor;
      end

      assign entry_data[t][k] = stored;
    end

    // a 0-word reservation counts as ready in the cycle it is written
    always_comb begin
      ready_view = entry_ready[t];
      if (reserve_hit[t] && (reserve_words == 4'd0)) begin
        ready_view[tail[t]] = 1'b1;
      end
    end

    always_comb begin
      logic chain;
      chain = 1'b1;
      for (int j = 0; j < RUN; j++) begin
        chain  = chain && ready_view[head[t] + HEAD_WIDTH'(j)];
        run[j] = chain;
      end
    end

    assign margin = {1'b0, config_outstanding_limit} - {1'b0, outstanding[t]};

    always_comb begin
      for (int k = 1; k <= 4; k++) begin
        room[k] = !margin[8] && (margin[7:0] >= 8'(k));
        if (k <= RUN) begin
          credit[k] = run[k-1] & room[k];
        end else begin
          credit[k] = 1'b0;
        end
      end
    end

    // eligibility counts one call fewer for the grant now being committed
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        eligible_one_q[t]   <= 1'b0;
        eligible_two_q[t]   <= 1'b0;
        eligible_three_q[t] <= 1'b0;
        urgent_q[t]         <= 1'b0;
      end else begin
        eligible_one_q[t]   <= release_hit ? credit[2] : credit[1];
        eligible_two_q[t]   <= release_hit ? credit[3] : credit[2];
        eligible_three_q[t] <= release_hit ? credit[4] : credit[3];
        urgent_q[t]         <= (entry_blocking[t] != '0) || (reserve_hit[t] && reserve_blocking);
      end
    end
  end

  // group stage
  // Each group picks its candidate twice, once as if the top stage does not take the group
  // in this cycle and once as if it does. The second pick counts the current candidate as
  // granted, so a thread granted now is picked again next cycle only if it has a further call.
  logic [PADDED-1:0] level_one;
  logic [PADDED-1:0] level_two;
  logic [PADDED-1:0] level_three;
  logic [PADDED-1:0] urgent_view;
  logic [PADDED-1:0] committing;

  assign level_one   = PADDED'(eligible_one_q);
  assign level_two   = PADDED'(eligible_two_q);
  assign level_three = PADDED'(eligible_three_q);
  assign urgent_view = PADDED'(urgent_q);
  assign committing  = PADDED'(grant_q);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] urgent;
    logic [7:0] taken;
    logic [7:0] stay_request;
    logic [7:0] move_request;
    logic [7:0] stay_urgent;
    logic [7:0] move_urgent;
    logic [7:0] stay_class;
    logic [7:0] move_class;
    logic [7:0] stay_grant;
    logic [7:0] move_grant;
    logic [2:0] stay_index;
    logic [2:0] move_index;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        first[i]  = committing[8*g+i] ? level_two[8*g+i]   : level_one[8*g+i];
        second[i] = committing[8*g+i] ? level_three[8*g+i] : level_two[8*g+i];
      end
    end

    assign urgent       = urgent_view[8*g +: 8];
    assign taken        = candidate_q[g];
    assign stay_request = first;
    assign move_request = (first & ~taken) | (second & taken);
    assign stay_urgent  = stay_request & urgent;
    assign move_urgent  = move_request & urgent;
    assign stay_class   = (stay_urgent != 8'd0) ? stay_urgent : stay_request;
    assign move_class   = (move_urgent != 8'd0) ? move_urgent : move_request;

    cme_round_robin #(.WIDTH(8)) u_stay (
      .request     (stay_class),
      .last        (group_last_q[g]),
      .grant       (stay_grant),
      .grant_index (stay_index)
    );

    cme_round_robin #(.WIDTH(8)) u_move (
      .request     (move_class),
      .last        (candidate_index_q[g]),
      .grant       (move_grant),
      .grant_index (move_index)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        group_valid_q[g]     <= 1'b0;
        group_urgent_q[g]    <= 1'b0;
        candidate_q[g]       <= '0;
        candidate_index_q[g] <= '0;
        group_last_q[g]      <= '0;
      end else begin
        if (win[g]) begin
          group_valid_q[g]     <= move_request != 8'd0;
          group_urgent_q[g]    <= move_urgent != 8'd0;
          candidate_q[g]       <= move_grant;
          candidate_index_q[g] <= move_index;
          group_last_q[g]      <= candidate_index_q[g];
        end else begin
          group_valid_q[g]     <= stay_request != 8'd0;
          group_urgent_q[g]    <= stay_urgent != 8'd0;
          candidate_q[g]       <= stay_grant;
          candidate_index_q[g] <= stay_index;
        end
      end
    end
  end

  // top stage, urgent groups first
  logic [GROUPS-1:0] urgent_request;

  assign urgent_request = group_valid_q & group_urgent_q;

  always_comb begin
    if (!release_enable_q) begin
      top_request = '0;
    end else if (urgent_request != '0) begin
      top_request = urgent_request;
    end else begin
      top_request = group_valid_q;
    end
  end

  cme_round_robin #(.WIDTH(GROUPS)) u_top (
    .request     (top_request),
    .last        (top_last_q),
    .grant       (win),
    .grant_index (win_index)
  );

  // the room checks are registered, the margins cover the grants behind them
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_enable_q <= 1'b0;
      grant_valid_q    <= 1'b0;
      grant_q          <= '0;
      grant_thread_q   <= '0;
      top_last_q       <= '0;
    end else begin
      release_enable_q <= host_link_up && !flush_busy && drain_room
                          && (tag_free_count[0] >= TAG_MARGIN) && (tag_free_count[1] >= TAG_MARGIN);
      grant_valid_q    <= top_request != '0;
      for (int t = 0; t < THREADS; t++) begin
        grant_q[t] <= win[t / 8] && candidate_q[t / 8][t % 8];
      end
      grant_thread_q   <= 7'({win_index, candidate_index_q[win_index]});
      if (top_request != '0) begin
        top_last_q <= win_index;
      end
    end
  end

  // head descriptor of the granted thread
  always_comb begin
    released_descriptor = '0;
    released_blocking   = 1'b0;
    released_has_slot   = 1'b0;
    released_sequence   = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        logic select;
        select = grant_q[t] && (head[t] == HEAD_WIDTH'(k));
        released_descriptor = released_descriptor | ({$bits(descriptor_t){select}} & entry_data[t][k]);
        released_blocking   = released_blocking | (select & entry_blocking[t][k]);
        released_has_slot   = released_has_slot | (select & entry_has_slot[t][k]);
      end
      released_sequence = released_sequence | ({8{grant_q[t]}} & next_sequence[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_q_valid <= 1'b0;
    end else begin
      release_q_valid <= grant_valid_q;
    end
    release_q_thread     <= grant_thread_q;
    release_q_descriptor <= released_descriptor;
    release_q_blocking   <= released_blocking;
    release_q_has_slot   <= released_has_slot;
    release_q_sequence   <= released_sequence;
  end

  // free-tag candidates, lowest and highest of each macro
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [127:0] reversed;
    logic         low_found;
    logic         high_found;
    logic [6:0]   low_index;
    logic [6:0]   high_reversed;

    always_comb begin
      for (int i = 0; i < 128; i++) begin
        reversed[i] = tag_free[m][127-i];
      end
    end

    cme_find_first #(.WIDTH(128)) u_low (
      .bits  (tag_free[m]),
      .found (low_found),
      .index (low_index)
    );

    cme_find_first #(.WIDTH(128)) u_high (
      .bits  (reversed),
      .found (high_found),
      .index (high_reversed)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        low_found_q[m]  <= 1'b0;
        high_found_q[m] <= 1'b0;
      end else begin
        low_found_q[m]  <= low_found;
        high_found_q[m] <= high_found && (~high_reversed != low_index);
      end
      low_index_q[m]  <= low_index;
      high_index_q[m] <= ~high_reversed;
    end

    // the candidates lag the free set by a cycle, so the tag taken last cycle is skipped
    assign usable_low[m]  = low_found_q[m] && !(taken_q[m] && (taken_index_q[m] == low_index_q[m]));
    assign usable_high[m] = high_found_q[m] && !(taken_q[m] && (taken_index_q[m] == high_index_q[m]));
    assign pick_index[m]  = usable_low[m] ? low_index_q[m] : high_index_q[m];

    assign context_write_hit[m] = release_q_valid && (write_macro == 1'(m));
    assign context_read_hit[m]  = context_read_valid && (context_read_tag[7] == 1'(m));

    cme_sram_context u_context (
      .clk          (clk),
      .test_enable  (test_enable),
      .chip_enable  (context_read_hit[m] || context_write_hit[m]),
      .write_enable (context_write_hit[m]),
      .addr         (context_write_hit[m] ? write_index : context_read_tag[6:0]),
      .write_data   (context_word),
      .read_data    (context_data[m])
    );

    cme_decode #(.WIDTH(7), .OUTPUTS(128)) u_taken_decode (
      .enable (context_write_hit[m]),
      .index  (write_index),
      .onehot (tag_taken[m])
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        tag_free[m]       <= '1;
        tag_free_count[m] <= 8'd128;
        taken_q[m]        <= 1'b0;
      end else begin
        tag_free[m]       <= (tag_free[m] & ~tag_taken[m]) | tag_freed[128*m +: 128];
        tag_free_count[m] <= tag_free_count[m] - 8'(context_write_hit[m])
                             + 8'(return_commit && (return_commit_tag[7] == 1'(m)));
        taken_q[m]        <= context_write_hit[m];
      end
      taken_index_q[m] <= write_index;
    end
  end

  // new tag from the macro that the scatter is not reading
  assign write_macro = context_read_valid ? !context_read_tag[7] : prefer_q;
  assign write_index = pick_index[write_macro];

  assign context_word = {42'd0, release_q_thread, release_q_descriptor.site, release_q_sequence,
                         release_q_descriptor.return_slot};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prefer_q <= 1'b0;
    end else begin
      prefer_q <= tag_free_count[1] > tag_free_count[0];
    end
    read_macro_q <= context_read_tag[7];
  end

  cme_decode #(.WIDTH(8), .OUTPUTS(256)) u_freed_decode (
    .enable (return_commit),
    .index  (return_commit_tag),
    .onehot (tag_freed)
  );

  cme_decode #(.WIDTH(8), .OUTPUTS(256)) u_released_decode (
    .enable (release_q_valid),
    .index  (release_tag),
    .onehot (tag_released)
  );

  // a dut reset takes the return slot from every outstanding call
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      tag_has_slot[i] <= (tag_released[i] ? release_q_has_slot : tag_has_slot[i]) && dut_link_up;
    end
  end

  assign context_read_data = read_macro_q ? context_data[1][21:0] : context_data[0][21:0];

  // drain queue entry
  assign release_valid        = release_q_valid;
  assign release_thread       = release_q_thread;
  assign release_function     = release_q_descriptor.function_code;
  assign release_words        = release_q_descriptor.words;
  assign release_site         = release_q_descriptor.site;
  assign release_sequence     = release_q_sequence;
  assign release_tag          = {write_macro, write_index};
  assign release_blocking     = release_q_blocking;
  assign release_result       = release_q_descriptor.result;
  assign release_staging_slot = release_q_descriptor.staging_slot;

  // scatter look-ups
  always_comb begin
    logic [7:0] sequence_sum;
    logic [7:0] outstanding_sum;
    sequence_sum    = '0;
    outstanding_sum = '0;
    for (int t = 0; t < THREADS; t++) begin
      sequence_sum    = sequence_sum | ({8{sequence_hit[t]}} & next_sequence[t]);
      outstanding_sum = outstanding_sum | ({8{sequence_hit[t]}} & outstanding[t]);
    end
    sequence_expected = sequence_sum - outstanding_sum;
  end

  assign check_busy     = !tag_free[check_tag[7]][check_tag[6:0]];
  assign check_has_slot = tag_has_slot[check_tag];

  // assertions
  logic [THREAD_BITS-1:0] granted;
  logic [THREAD_BITS-1:0] reserved;
  logic [THREAD_BITS-1:0] answered;

  assign granted  = grant_thread_q[THREAD_BITS-1:0];
  assign reserved = reserve_thread[THREAD_BITS-1:0];
  assign answered = return_commit_thread[THREAD_BITS-1:0];

  property released_head_is_ready;
    @(posedge clk) disable iff (!core_rst_n)
      grant_valid_q |-> (count[granted] != '0) && entry_ready[granted][head[granted]];
  endproperty
  assert property (released_head_is_ready);

  property reservation_fits;
    @(posedge clk) disable iff (!core_rst_n)
      reserve_valid |-> (count[reserved] - COUNT_WIDTH'(grant_q[reserved])) < COUNT_WIDTH'(QUEUE_DEPTH);
  endproperty
  assert property (reservation_fits);

  property single_grant;
    @(posedge clk) disable iff (!core_rst_n)
      $onehot0(grant_q) && (grant_valid_q == (grant_q != '0));
  endproperty
  assert property (single_grant);

  property limit_respected;
    @(posedge clk) disable iff (!core_rst_n)
      grant_valid_q && (config_outstanding_limit == $past(config_outstanding_limit, 4))
      |-> outstanding[granted] < config_outstanding_limit;
  endproperty
  assert property (limit_respected);

  property tag_taken_once;
    @(posedge clk) disable iff (!core_rst_n)
      release_q_valid |-> (usable_low[write_macro] || usable_high[write_macro])
                          && tag_free[write_macro][write_index];
  endproperty
  assert property (tag_taken_once);

  property context_port_shared;
    @(posedge clk) disable iff (!core_rst_n)
      (context_read_hit & context_write_hit) == 2'b00;
  endproperty
  assert property (context_port_shared);

  property walk_sees_no_release;
    @(posedge clk) disable iff (!core_rst_n)
      flush_busy && $past(flush_busy) && $past(flush_busy, 2) |-> !release_q_valid;
  endproperty
  assert property (walk_sees_no_release);

  property commit_frees_busy_tag;
    @(posedge clk) disable iff (!core_rst_n)
      return_commit |-> !tag_free[return_commit_tag[7]][return_commit_tag[6:0]]
                        && (outstanding[answered] != 8'd0);
  endproperty
  assert property (commit_frees_busy_tag);

endmodule
