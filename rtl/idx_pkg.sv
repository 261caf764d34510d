// Shared sizes, codes and the query record of Bikaner-IDX
package idx_pkg;

  // Node geometry
  localparam int SEPARATORS = 12;
  localparam int KEY_BYTES = 16;
  localparam int KEY_BITS = 128;
  localparam int SEPARATOR_BITS = 28;
  localparam int HEADER_BITS = 48;
  localparam int LINE_BITS = 384;
  localparam int SLICE_BITS = 128;
  localparam int NODE_INDEX_BITS = 8;
  localparam int CHILD_BASE_BITS = 20;
  localparam int FULLKEY_ADDRESS_BITS = 24;
  localparam logic [3:0] COUNT_EMPTY = 4'd15;

  // Lane flow control
  localparam int WRITE_COUNT_BITS = 18;
  localparam int ENTRY_DEPTH = 8;
  localparam int RESULT_CREDITS = 8;
  localparam int SCAN_CHAINS = 8;

  // Result status
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] STATUS_FOUND = 2'd0;
  localparam logic [1:0] STATUS_EMPTY_TREE = 2'd1;
  localparam logic [1:0] STATUS_FETCH_ERROR = 2'd2;
  /* verilator lint_on UNUSEDPARAM */

  // Exit of a pass
  typedef enum logic [1:0] {
    EXIT_LOOP = 2'd0,
    EXIT_RESULT = 2'd1,
    EXIT_PARK = 2'd2
  } exit_t;

  // What travels with a query around the pass loop
  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [15:0] tag;
    logic [8:0] seq;
    logic [1:0] pass;
    logic [NODE_INDEX_BITS-1:0] node;
    logic [3:0] fence_j;
    logic [7:0] fence_f;
    logic restarted;
    logic [WRITE_COUNT_BITS-1:0] write_count;
  } query_t;

  // Node header
  typedef struct packed {
    logic [FULLKEY_ADDRESS_BITS-1:0] fullkey_address;
    logic [CHILD_BASE_BITS-1:0] child_base;
    logic [3:0] count;
  } header_t;

endpackage
