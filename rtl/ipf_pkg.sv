// Shared sizes and record types of the Bigfork-IPF prefetcher.
package ipf_pkg;

  localparam int LINE_BITS = 42;
  localparam int ADDR_BITS = 48;
  localparam int TAG_BITS = 5;
  localparam int TAGS = 32;
  localparam int QUEUE_ENTRIES = 32;
  localparam int CANDIDATES = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int ROW_BITS = 8;
  localparam int RECORD_MACROS = 4;
  localparam int RECORD_ROW_BITS = 7;
  localparam int CLEAR_CYCLES = 256;

  typedef logic [LINE_BITS-1:0] line_t;

  // table location of a target
  typedef struct packed {
    logic [1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [1:0] way;
  } location_t;

  // one prefetch candidate, as carried from L3 through the queue to the L2
  typedef struct packed {
    logic valid;
    line_t line;
    logic from_table;      // 1 table target, 0 sequential line
    logic [2:0] distance;  // sequential distance less one
    location_t location;   // table targets only
    logic useful;          // useful bit as read at lookup
  } candidate_t;

  // configuration registers, as seen by the units
  typedef struct packed {
    logic table_enable;
    logic sequential_enable;
    logic training_enable;
    logic adaptive_enable;
    logic [1:0] threshold;
    logic [5:0] seq_limit;
  } config_t;

  // useful-bit request from the tracker to the training queue
  typedef struct packed {
    logic valid;
    location_t location;
    line_t target;
  } useful_request_t;

endpackage
