`timescale 1ns/1ps

package tb_pkg;

  localparam int THREADS = 32;
  localparam int SITES = 4;
  localparam int TAGS = 256;
  localparam int SLOTS = 32;
  localparam int MAX_CALLS = 32768;

  // inputs change this long after the edge that launches them, since the design's clocks pass muxes
  localparam real DRIVE_DELAY = 0.2;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ATTR_BLOCKING = 12'h010;
  localparam logic [11:0] ADDR_ATTR_RESULT = 12'h014;
  localparam logic [11:0] ADDR_CALLS_DROPPED = 12'h020;
  localparam logic [11:0] ADDR_RETURNS_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_SEQUENCE_ERRORS = 12'h028;
  localparam logic [11:0] ADDR_CALLS_SENT = 12'h02C;
  localparam logic [11:0] ADDR_RETURNS_TAKEN = 12'h030;
  localparam logic [11:0] ADDR_STOPS = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h434D4502;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0008;

  // counter indices, in address order from CALLS_DROPPED
  localparam int COUNT_CALLS_DROPPED = 0;
  localparam int COUNT_RETURNS_DROPPED = 1;
  localparam int COUNT_SEQUENCE_ERRORS = 2;
  localparam int COUNT_CALLS_SENT = 3;
  localparam int COUNT_RETURNS_TAKEN = 4;
  localparam int COUNT_STOPS = 5;
  localparam int COUNTERS = 6;

  // call states in the scoreboard
  localparam int CALL_QUEUED = 0;
  localparam int CALL_SENT = 1;
  localparam int CALL_ANSWERED = 2;
  localparam int CALL_LOST = 3;
  localparam int CALL_DROPPED = 4;

  // a call as the call-site driver offers it
  typedef struct packed {
    logic [6:0] thread;
    logic [4:0] func;
    logic [3:0] words;
    logic [4:0] beats;
    logic [19:0][63:0] data;
  } call_t;

  // knobs of one call-site driver
  typedef struct packed {
    logic enable;
    logic hold;
    logic use_generation;
    logic [7:0] generation;
    logic [7:0] idle_percent;
    logic [7:0] gap_percent;
    logic [7:0] long_percent;
    logic [7:0] bad_percent;
    logic [6:0] thread_low;
    logic [6:0] thread_high;
    logic [3:0] max_words;
    logic [31:0] function_mask;
    logic [31:0] frozen_mask;
  } site_settings_t;

  // one register access for the apb master
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } apb_command_t;

  function automatic logic [15:0] call_header(int thread, int func, int words);
    return {thread[6:0], func[4:0], words[3:0]};
  endfunction

  function automatic int packet_beats(int words);
    return (words + 1) / 2 + 1;
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDR_CALLS_DROPPED + 12'(4 * index);
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  function automatic longint unsigned next_random(ref longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic longint unsigned seed_state(int seed, int salt);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(salt);
    if (state == 0)
      state = 1;
    repeat (4)
      void'(next_random(state));
    return state;
  endfunction

endpackage
