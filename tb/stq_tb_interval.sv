class stq_tb_interval;

  int id;                               // model sequence number
  int number;                           // ring number in the design
  int requests;
  bit closed;
  bit has_verdict;
  bit pass;
  bit swept;
  int swept_cycle;
  bit freed;                            // its number has been seen reused, so its entries are gone
  int close_cycle;
  int verdict_cycle;

  // STATUS.IN_USE
  int counted_earliest;                 // first edge at which it may be counted
  int counted_from;                     // first edge at which it is surely counted

  // BANK LINES, OWN BYTES ONLY
  bit [127:0] line_data [bit [27:0]];
  bit [15:0]  line_mask [bit [27:0]];
  bit         line_done [bit [27:0]];
  int         lines_left;

  // LINES THAT MAY HAVE PARKED, OWN BYTES ONLY
  bit [127:0] undecided_data [bit [27:0]];
  bit [15:0]  undecided_mask [bit [27:0]];
  int         undecided_state [bit [27:0]];  // 0 undecided, 1 bank line, 2 parked

  // PARKED STORES IN ARRIVAL ORDER, UNDECIDED ONES INCLUDED
  stq_tb_pkg::store_t parked[$];
  int parked_next;
  bit parking_started;                  // first parked store written

  // WRITES AND RESPONSES
  bit written;                          // every write issued
  int writes_issued;
  int writes_acked;
  int last_response_cycle;              // -1 until retired after its last write response
  int drain_start_cycle;
  int first_write_cycle;
  int last_write_cycle;

  function new(int id, int number);
    this.id = id;
    this.number = number;
    requests = 0;
    closed = 0;
    has_verdict = 0;
    pass = 0;
    swept = 0;
    swept_cycle = -1;
    freed = 0;
    close_cycle = -1;
    verdict_cycle = -1;
    counted_earliest = -1;
    counted_from = -1;
    lines_left = 0;
    parked_next = 0;
    parking_started = 0;
    written = 0;
    writes_issued = 0;
    writes_acked = 0;
    last_response_cycle = -1;
    drain_start_cycle = -1;
    first_write_cycle = -1;
    last_write_cycle = -1;
  endfunction

  function int writes_total();
    return line_mask.num() + parked.size();
  endfunction

endclass
