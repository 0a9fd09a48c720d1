`timescale 1ns/1ps
package stq_rate_pkg;

  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int LINES = BANKS * SETS;  // lines of one interval
  localparam int WARMUP = 2;
  localparam int MEASURED = 24;
  localparam int INTERVALS = WARMUP + MEASURED;
  localparam int SLOTS = INTERVALS * LINES;  // one for each line of each interval
  localparam int RECENT = 48;           // store addresses that a load may read
  localparam int LATENCY = 8;
  localparam int RATE_GOAL_PERMILLE = 999;
  localparam real DRAIN_GOAL = 2.0;

  // loads of an interval, in the mix's share of its requests
  function automatic int interval_loads(int stores, int mix);
    return (2 * stores * (100 - mix) + mix) / (2 * mix);
  endfunction

  typedef struct packed {
    logic        store;
    logic [31:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic        close;
  } request_t;

  // Splitmix64, so that each seed gives the same stream whatever the simulator does with $urandom
  class stq_rate_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      longint unsigned value;
      state += 64'h9E37_79B9_7F4A_7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function int unsigned below(int unsigned limit);
      return int'(next() % 64'(limit));
    endfunction
  endclass

  // ADDRESS HASH
  function automatic logic [7:0] fold(logic [19:0] tag);
    return tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};
  endfunction

  // bank and set of a line, as one number
  function automatic int place(logic [27:0] line);
    logic [7:0] index;
    index = line[7:0] ^ fold(line[27:8]);
    return int'(index);
  endfunction

  function automatic logic [31:0] make_addr(int bank, int set, logic [19:0] tag, int word);
    logic [7:0] index;
    index = {6'(set), 2'(bank)} ^ fold(tag);
    return {tag, index, 2'(word), 2'b00};
  endfunction

endpackage
