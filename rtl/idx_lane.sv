// Lane partition: one node visit a cycle in a six-stage pass loop.
// P0 picks the query for the SRAM slot (loop, node write, re-injection, entry queue), P1 reads
// the node line, P2 rebuilds the separators, P3 compares them with the key, P4 selects the
// child and P5 decides the exit. A query loops three times and leaves as a result, or parks
// for a full-key fetch and comes back as a re-injection.
module idx_lane
  import idx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // Query broadcast
  input  logic                     entry_valid,
  input  logic [KEY_BITS-1:0]      entry_key,
  input  logic [15:0]              entry_tag,
  input  logic [8:0]               entry_seq,
  output logic                     entry_credit,

  // Re-injection bus
  input  logic                     reinj_valid,
  input  logic                     reinj_write,
  input  logic                     reinj_last,
  input  logic [63:0]              reinj_data,
  output logic                     reinj_credit,
  output logic                     node_write_done,

  // Result bus
  output logic                     leaf_valid,
  output logic [8:0]               leaf_seq,
  output logic [15:0]              leaf_tag,
  output logic [1:0]               leaf_status,
  output logic [CHILD_BASE_BITS-1:0] leaf_number,
  output logic                     leaf_restarted,
  input  logic                     leaf_credit,

  // Park bus
  output logic                     park_valid,
  output logic                     park_last,
  output logic [63:0]              park_data,
  input  logic                     park_credit,

  output logic                     restart
);

  // Scan chain ends
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  // P0 admission
  logic                        loop_continue;
  query_t                      loop_query;
  logic                        write_pending;
  logic [WRITE_COUNT_BITS-1:0] write_count_next;
  logic                        admit_valid;
  logic                        admit_root;
  query_t                      admit_query;

  idx_lane_entry u_entry (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_key     (entry_key),
    .entry_tag     (entry_tag),
    .entry_seq     (entry_seq),
    .entry_credit  (entry_credit),
    .reinj_valid   (reinj_valid),
    .reinj_write   (reinj_write),
    .reinj_last    (reinj_last),
    .reinj_data    (reinj_data),
    .reinj_credit  (reinj_credit),
    .restart       (restart),
    .loop_continue (loop_continue),
    .loop_query    (loop_query),
    .write_pending (write_pending),
    .write_count_next (write_count_next),
    .admit_valid   (admit_valid),
    .admit_root    (admit_root),
    .admit_query   (admit_query)
  );

  // P0 pins and P1 read
  logic                 node_valid;
  header_t              node_header;
  logic [23:0]          node_stored [SEPARATORS];
  logic [KEY_BYTES-1:0] node_covered [SEPARATORS];
  query_t               node_query;

  idx_node_read u_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reinj_valid     (reinj_valid),
    .reinj_write     (reinj_write),
    .reinj_last      (reinj_last),
    .reinj_data      (reinj_data),
    .node_write_done (node_write_done),
    .write_pending   (write_pending),
    .write_count_next (write_count_next),
    .loop_continue   (loop_continue),
    .admit_valid     (admit_valid),
    .admit_root      (admit_root),
    .admit_query     (admit_query),
    .node_valid      (node_valid),
    .node_header     (node_header),
    .node_stored     (node_stored),
    .node_covered    (node_covered),
    .node_query      (node_query)
  );

  // P2 rebuild
  logic                 decode_valid;
  header_t              decode_header;
  logic [KEY_BITS-1:0]  decode_value [SEPARATORS];
  logic [KEY_BYTES-1:0] decode_known [SEPARATORS];
  query_t               decode_query;

  idx_node_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .node_valid    (node_valid),
    .node_header   (node_header),
    .node_stored   (node_stored),
    .node_covered  (node_covered),
    .node_query    (node_query),
    .decode_valid  (decode_valid),
    .decode_header (decode_header),
    .decode_value  (decode_value),
    .decode_known  (decode_known),
    .decode_query  (decode_query)
  );

  // P3 compares
  logic                  compare_valid;
  header_t               compare_header;
  logic [SEPARATORS-1:0] compare_below;
  logic [SEPARATORS-1:0] compare_above;
  logic [3:0]            compare_fence_j [SEPARATORS];
  logic [7:0]            compare_fence_f [SEPARATORS];
  query_t                compare_query;

  idx_compare u_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .decode_valid    (decode_valid),
    .decode_header   (decode_header),
    .decode_value    (decode_value),
    .decode_known    (decode_known),
    .decode_query    (decode_query),
    .compare_valid   (compare_valid),
    .compare_header  (compare_header),
    .compare_below   (compare_below),
    .compare_above   (compare_above),
    .compare_fence_j (compare_fence_j),
    .compare_fence_f (compare_fence_f),
    .compare_query   (compare_query)
  );

  // P4 child select, P5 exit decision
  logic                            result_allowed;
  logic                            park_allowed;
  logic                            take_result;
  logic                            take_park;
  logic                            loop_valid;
  exit_t                           loop_exit;
  logic [3:0]                      loop_lo;
  logic [3:0]                      loop_hi;
  logic [CHILD_BASE_BITS-1:0]      loop_child_base;
  logic [FULLKEY_ADDRESS_BITS-1:0] loop_fullkey_address;
  logic [CHILD_BASE_BITS-1:0]      loop_leaf_number;
  logic [1:0]                      loop_status;

  idx_child_select u_select (
    .clk                  (clk),
    .rst_n                (rst_n),
    .compare_valid        (compare_valid),
    .compare_header       (compare_header),
    .compare_below        (compare_below),
    .compare_above        (compare_above),
    .compare_fence_j      (compare_fence_j),
    .compare_fence_f      (compare_fence_f),
    .compare_query        (compare_query),
    .result_allowed       (result_allowed),
    .park_allowed         (park_allowed),
    .take_result          (take_result),
    .take_park            (take_park),
    .loop_valid           (loop_valid),
    .loop_exit            (loop_exit),
    .loop_continue        (loop_continue),
    .loop_query           (loop_query),
    .loop_lo              (loop_lo),
    .loop_hi              (loop_hi),
    .loop_child_base      (loop_child_base),
    .loop_fullkey_address (loop_fullkey_address),
    .loop_leaf_number     (loop_leaf_number),
    .loop_status          (loop_status)
  );

  // Result register and park sender
  idx_lane_exit u_exit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .loop_valid           (loop_valid),
    .loop_exit            (loop_exit),
    .loop_query           (loop_query),
    .loop_lo              (loop_lo),
    .loop_hi              (loop_hi),
    .loop_child_base      (loop_child_base),
    .loop_fullkey_address (loop_fullkey_address),
    .loop_leaf_number     (loop_leaf_number),
    .loop_status          (loop_status),
    .take_result          (take_result),
    .take_park            (take_park),
    .result_allowed       (result_allowed),
    .park_allowed         (park_allowed),
    .leaf_valid           (leaf_valid),
    .leaf_seq             (leaf_seq),
    .leaf_tag             (leaf_tag),
    .leaf_status          (leaf_status),
    .leaf_number          (leaf_number),
    .leaf_restarted       (leaf_restarted),
    .leaf_credit          (leaf_credit),
    .park_valid           (park_valid),
    .park_last            (park_last),
    .park_data            (park_data),
    .park_credit          (park_credit)
  );

endmodule
