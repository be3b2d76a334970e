// Shared state between the smoke bench and its partition models
package tile_test_pkg;

  localparam int SLOTS = 64;

  typedef struct packed {
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic         sel;
    logic         write;
    logic [127:0] wdata;
  } request_t;

  typedef struct packed {
    logic [31:0]  issued;
    logic [31:0]  answered;
    logic [127:0] data;
  } answer_t;

  typedef struct packed {
    logic [127:0] data;
    logic [9:0]   row;
    logic [9:0]   col;
    logic [1:0]   pos;
    logic         close;
    logic [1:0]   kind;
  } beat_t;

  typedef struct packed {
    logic [9:0] row;
    logic [3:0] mask;
  } record_t;

  // Plain arrays with counts: requesters 0 to 3 are the lanes, 4 the sweep.
  request_t request_slot[5][SLOTS];
  int       request_head[5];
  int       request_tail[5];
  answer_t  answer_slot[5][SLOTS];
  int       answer_total[5];
  beat_t    beat_slot[5][SLOTS];
  int       beat_head[5];
  int       beat_tail[5];
  record_t  record_slot[SLOTS];
  int       record_total;
  int       cycle;

  function automatic void put_request(input int r, input request_t one);
    request_slot[r][request_tail[r] % SLOTS] = one;
    request_tail[r]++;
  endfunction

  function automatic int request_count(input int r);
    return request_tail[r] - request_head[r];
  endfunction

  function automatic request_t take_request(input int r);
    request_t one;
    one = request_slot[r][request_head[r] % SLOTS];
    request_head[r]++;
    return one;
  endfunction

  function automatic void put_answer(input int r, input answer_t one);
    answer_slot[r][answer_total[r] % SLOTS] = one;
    answer_total[r]++;
  endfunction

  function automatic int answer_count(input int r);
    return answer_total[r];
  endfunction

  function automatic answer_t first_answer(input int r);
    return answer_slot[r][0];
  endfunction

  function automatic void clear_answers(input int r);
    answer_total[r] = 0;
  endfunction

  function automatic void put_beat(input int r, input beat_t one);
    beat_slot[r][beat_tail[r] % SLOTS] = one;
    beat_tail[r]++;
  endfunction

  function automatic int beat_count(input int r);
    return beat_tail[r] - beat_head[r];
  endfunction

  function automatic beat_t take_beat(input int r);
    beat_t one;
    one = beat_slot[r][beat_head[r] % SLOTS];
    beat_head[r]++;
    return one;
  endfunction

  function automatic void put_record(input record_t one);
    record_slot[record_total % SLOTS] = one;
    record_total++;
  endfunction

endpackage
