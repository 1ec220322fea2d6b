`timescale 1ns/1ps

module tb_call_site
  import tb_pkg::*;
#(
  parameter int SITE = 0
) (
  input  logic        dut_clk,
  input  logic        dut_rst_n,
  output logic        valid,
  output logic [63:0] data,
  output logic [15:0] header,
  output logic        last,
  input  logic        ready,
  input  site_settings_t settings
);

  // directed calls are offered first, and only while the hold is clear
  call_t directed[$];

  int calls_done = 0;
  int beats_done = 0;
  bit presenting_header = 1'b0;
  int header_function = 0;

  longint unsigned random_state = 1;
  call_t current;
  bit busy = 1'b0;
  bit current_directed = 1'b0;
  int current_generation = 0;
  int beat = 0;
  int beats_taken = 0;

  function automatic int draw(int range);
    if (range <= 1)
      return 0;
    return int'(next_random(random_state) % longint'(range));
  endfunction

  function automatic void reseed(int seed);
    random_state = seed_state(seed, 101 + SITE);
  endfunction

  function automatic int pick_function(logic [31:0] allowed);
    int candidates[$];
    for (int f = 0; f < 32; f++)
      if (allowed[f])
        candidates.push_back(f);
    if (candidates.size() == 0)
      return -1;
    return candidates[draw(candidates.size())];
  endfunction

  function automatic logic [31:0] generation_mask();
    if (!settings.use_generation)
      return '1;
    return settings.generation[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  endfunction

  function automatic call_t random_call();
    call_t call;
    int kind;
    int low = int'(settings.thread_low);
    int high = int'(settings.thread_high);
    int longest = int'(settings.max_words);
    call.thread = 7'(low + draw(high - low + 1));
    if (draw(100) < int'(settings.long_percent) && longest >= 3)
      call.words = 4'(3 + draw(longest - 2));
    else
      call.words = 4'(draw((longest < 2 ? longest : 2) + 1));
    call.func = 5'(pick_function(settings.function_mask & generation_mask()));
    call.beats = (call.words == 0) ? 5'd1 : 5'(call.words);
    for (int i = 0; i < 20; i++)
      call.data[i] = next_random(random_state);

    // malformed calls
    if (draw(100) < int'(settings.bad_percent)) begin
      kind = draw(4);
      case (kind)
        0: call.beats = 5'(call.beats + 1 + draw(2));
        1: begin
          if (call.words < 2)
            call.words = 4'(2 + draw(13));
          call.beats = 5'(1 + draw(int'(call.words) - 1));
        end
        2: call.beats = 5'(16 + draw(5));
        default: call.thread = 7'(THREADS + draw(128 - THREADS));
      endcase
    end
    return call;
  endfunction

  function automatic void start_call();
    busy = 1'b0;
    if (settings.hold)
      return;
    if (directed.size() > 0) begin
      current = directed.pop_front();
      current_directed = 1'b1;
      busy = 1'b1;
    end else if (settings.enable && draw(100) >= int'(settings.idle_percent)) begin
      current = random_call();
      current_directed = 1'b0;
      busy = (settings.function_mask & generation_mask()) != 0;
    end
    current_generation = int'(settings.generation);
    beat = 0;
    beats_taken = 0;
  endfunction

  // choose the next beat to offer; returns 0 for an idle cycle
  function automatic bit offer_beat();
    int free_function;
    if (!busy)
      return 1'b0;
    if (beat > 0 && draw(100) < int'(settings.gap_percent))
      return 1'b0;
    if (beat == int'(current.beats) - 1) begin
      if (settings.frozen_mask[current.func] || (!current_directed && !settings.function_mask[current.func])) begin
        if (current_directed)
          return 1'b0;
        free_function = pick_function(settings.function_mask & generation_mask() & ~settings.frozen_mask);
        if (free_function < 0)
          return 1'b0;
        current.func = 5'(free_function);
      end
    end
    return 1'b1;
  endfunction

  logic next_valid = 1'b0;
  logic [63:0] next_data = '0;
  logic [15:0] next_header = '0;
  logic next_last = 1'b0;

  function automatic void drive_beat(bit active);
    logic [63:0] noise_data;
    logic [15:0] noise_header;
    noise_data = next_random(random_state);
    noise_header = 16'(next_random(random_state));
    presenting_header = 1'b0;
    if (!active) begin
      next_valid = 1'b0;
      next_data = noise_data;
      next_header = noise_header;
      next_last = noise_header[0];
    end else begin
      next_valid = 1'b1;
      next_data = current.data[beat];
      if (beat == int'(current.beats) - 1) begin
        next_header = {current.thread, current.func, current.words};
        next_last = 1'b1;
        presenting_header = 1'b1;
        header_function = int'(current.func);
      end else begin
        next_header = noise_header;
        next_last = 1'b0;
      end
    end
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    header = '0;
    last = 1'b0;
  end

  always @(posedge dut_clk or negedge dut_rst_n) begin
    if (!dut_rst_n) begin
      // beats taken before the reset are lost with their call
      if (busy && (beats_taken > 0 || !current_directed))
        busy = 1'b0;
      if (!busy)
        start_call();
      drive_beat(busy);
    end else if (valid && !ready) begin
      // hold the offered beat
    end else begin
      if (valid && ready) begin
        beats_done = beats_done + 1;
        beats_taken = beats_taken + 1;
        if (last) begin
          calls_done = calls_done + 1;
          busy = 1'b0;
        end else begin
          beat = beat + 1;
        end
      end
      if (busy && beats_taken == 0 && !current_directed && current_generation != int'(settings.generation))
        busy = 1'b0;
      if (!busy)
        start_call();
      drive_beat(offer_beat());
    end
    valid <= #DRIVE_DELAY next_valid;
    data <= #DRIVE_DELAY next_data;
    header <= #DRIVE_DELAY next_header;
    last <= #DRIVE_DELAY next_last;
  end

endmodule
