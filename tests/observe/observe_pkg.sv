package observe_pkg;

  // traffic that the benches drive in each cycle
  typedef enum logic [1:0] {
    IDLE,
    FUNCTION,
    BIST,
    TEST
  } traffic_t;

  // xorshift64, so that every simulator draws the same stimulus from one seed
  function automatic logic [63:0] next_random(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // the compaction places the input at position p on bit p mod width
  function automatic logic [63:0] at(int position, int width, logic value);
    return 64'(value) << (position % width);
  endfunction

endpackage
