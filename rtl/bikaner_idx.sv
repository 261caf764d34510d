// Bikaner-IDX top level: four lanes, the query and result ports, the full-key path and the
// configuration slave
module bikaner_idx (
  input  logic          clk,
  input  logic          clk_reg,
  // The raw pins also switch the units' assertions off, which lint counts as synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic          rst_n,
  input  logic          rst_reg_n,
  /* verilator lint_on SYNCASYNCNET */

  // Query port
  input  logic          query_valid,
  output logic          query_ready,
  input  logic [127:0]  query_key,
  input  logic [15:0]   query_tag,

  // Result port
  output logic          result_valid,
  input  logic          result_ready,
  output logic [63:0]   result_data,

  // Fetch port
  output logic          fetch_arvalid,
  input  logic          fetch_arready,
  output logic [43:0]   fetch_araddr,
  output logic [3:0]    fetch_arlen,
  output logic [2:0]    fetch_arid,
  input  logic          fetch_rvalid,
  output logic          fetch_rready,
  input  logic [127:0]  fetch_rdata,
  input  logic [2:0]    fetch_rid,
  input  logic [1:0]    fetch_rresp,
  input  logic          fetch_rlast,

  // Configuration port
  input  logic          cfg_awvalid,
  output logic          cfg_awready,
  input  logic [15:0]   cfg_awaddr,
  input  logic          cfg_wvalid,
  output logic          cfg_wready,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_wstrb,
  output logic          cfg_bvalid,
  input  logic          cfg_bready,
  output logic [1:0]    cfg_bresp,
  input  logic          cfg_arvalid,
  output logic          cfg_arready,
  input  logic [15:0]   cfg_araddr,
  output logic          cfg_rvalid,
  input  logic          cfg_rready,
  output logic [31:0]   cfg_rdata,
  output logic [1:0]    cfg_rresp,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  // Chain 8 is stitched through the register-domain flops in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // Resets
  logic core_rst_n;
  logic reg_rst_core_n;
  logic reg_rst_n;
  logic both_rst_n;
  logic core_clear_n;
  logic core_next_n;
  logic reg_core_next_n;
  logic reg_clear_n;

  idx_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n),
    .rst_clear_n (core_clear_n),
    .rst_next_n  (core_next_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  idx_reset_sync u_reg_core_reset_sync (
    .clk         (clk),
    .rst_pin_n   (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_core_n),
    .rst_clear_n (),
    .rst_next_n  (reg_core_next_n)
  );

  idx_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_pin_n   (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_n),
    .rst_clear_n (reg_clear_n),
    .rst_next_n  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Both synchronized resets are on clk, so their OR is low exactly while both are.
  assign both_rst_n = core_rst_n | reg_rst_core_n;

  // Clear of the fetch request. The OR above can glitch low when one reset rises at the edge
  // where the other falls, so it must not clear a register asynchronously. This flop takes
  // the OR of what the two retimed flops take, so it is low exactly while both retimed
  // resets are, and as a flop output it cannot glitch.
  logic both_retimed_n;
  (* keep *) logic both_clear_n;

  always_ff @(posedge clk) begin
    both_retimed_n <= core_next_n | reg_core_next_n;
  end

  assign both_clear_n = both_retimed_n | test_mode;

  // Lane buses
  logic [3:0]          entry_valid;
  logic [127:0]        entry_key;
  logic [15:0]         entry_tag;
  logic [8:0]          entry_seq;
  logic [3:0]          entry_credit;
  logic [3:0]          reinj_valid;
  logic                reinj_write;
  logic                reinj_last;
  logic [63:0]         reinj_data;
  logic [3:0]          reinj_credit;
  logic [3:0]          node_write_done;
  logic [3:0]          leaf_valid;
  logic [3:0][8:0]     leaf_seq;
  logic [3:0][15:0]    leaf_tag;
  logic [3:0][1:0]     leaf_status;
  logic [3:0][19:0]    leaf_number;
  logic [3:0]          leaf_restarted;
  logic [3:0]          leaf_credit;
  logic [3:0]          park_valid;
  logic [3:0]          park_last;
  logic [3:0][63:0]    park_data;
  logic [3:0]          park_credit;
  logic [3:0]          restart;

  // Scan chains run through the lanes in order
  logic [4:0][7:0]     scan_link;

  assign scan_link[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_link[4];
  assign scan_out[8] = 1'b0;

  idx_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1]),
    .entry_valid     (entry_valid[0]),
    .entry_key       (entry_key),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_credit    (entry_credit[0]),
    .reinj_valid     (reinj_valid[0]),
    .reinj_write     (reinj_write),
    .reinj_last      (reinj_last),
    .reinj_data      (reinj_data),
    .reinj_credit    (reinj_credit[0]),
    .node_write_done (node_write_done[0]),
    .leaf_valid      (leaf_valid[0]),
    .leaf_seq        (leaf_seq[0]),
    .leaf_tag        (leaf_tag[0]),
    .leaf_status     (leaf_status[0]),
    .leaf_number     (leaf_number[0]),
    .leaf_restarted  (leaf_restarted[0]),
    .leaf_credit     (leaf_credit[0]),
    .park_valid      (park_valid[0]),
    .park_last       (park_last[0]),
    .park_data       (park_data[0]),
    .park_credit     (park_credit[0]),
    .restart         (restart[0])
  );

  idx_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2]),
    .entry_valid     (entry_valid[1]),
    .entry_key       (entry_key),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_credit    (entry_credit[1]),
    .reinj_valid     (reinj_valid[1]),
    .reinj_write     (reinj_write),
    .reinj_last      (reinj_last),
    .reinj_data      (reinj_data),
    .reinj_credit    (reinj_credit[1]),
    .node_write_done (node_write_done[1]),
    .leaf_valid      (leaf_valid[1]),
    .leaf_seq        (leaf_seq[1]),
    .leaf_tag        (leaf_tag[1]),
    .leaf_status     (leaf_status[1]),
    .leaf_number     (leaf_number[1]),
    .leaf_restarted  (leaf_restarted[1]),
    .leaf_credit     (leaf_credit[1]),
    .park_valid      (park_valid[1]),
    .park_last       (park_last[1]),
    .park_data       (park_data[1]),
    .park_credit     (park_credit[1]),
    .restart         (restart[1])
  );

  idx_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3]),
    .entry_valid     (entry_valid[2]),
    .entry_key       (entry_key),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_credit    (entry_credit[2]),
    .reinj_valid     (reinj_valid[2]),
    .reinj_write     (reinj_write),
    .reinj_last      (reinj_last),
    .reinj_data      (reinj_data),
    .reinj_credit    (reinj_credit[2]),
    .node_write_done (node_write_done[2]),
    .leaf_valid      (leaf_valid[2]),
    .leaf_seq        (leaf_seq[2]),
    .leaf_tag        (leaf_tag[2]),
    .leaf_status     (leaf_status[2]),
    .leaf_number     (leaf_number[2]),
    .leaf_restarted  (leaf_restarted[2]),
    .leaf_credit     (leaf_credit[2]),
    .park_valid      (park_valid[2]),
    .park_last       (park_last[2]),
    .park_data       (park_data[2]),
    .park_credit     (park_credit[2]),
    .restart         (restart[2])
  );

  idx_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4]),
    .entry_valid     (entry_valid[3]),
    .entry_key       (entry_key),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_credit    (entry_credit[3]),
    .reinj_valid     (reinj_valid[3]),
    .reinj_write     (reinj_write),
    .reinj_last      (reinj_last),
    .reinj_data      (reinj_data),
    .reinj_credit    (reinj_credit[3]),
    .node_write_done (node_write_done[3]),
    .leaf_valid      (leaf_valid[3]),
    .leaf_seq        (leaf_seq[3]),
    .leaf_tag        (leaf_tag[3]),
    .leaf_status     (leaf_status[3]),
    .leaf_number     (leaf_number[3]),
    .leaf_restarted  (leaf_restarted[3]),
    .leaf_credit     (leaf_credit[3]),
    .park_valid      (park_valid[3]),
    .park_last       (park_last[3]),
    .park_data       (park_data[3]),
    .park_credit     (park_credit[3]),
    .restart         (restart[3])
  );

  // Front units
  logic                seq_release;
  logic [1:0]          reserve_release;
  logic                idle;
  logic [3:0]          commit_hold;
  logic                ev_lookup;
  logic [3:0][43:0]    leaf_base;
  logic [3:0][4:0]     leaf_shift;
  logic [3:0][43:0]    fullkey_base;
  logic                nw_valid;
  logic [1:0]          nw_lane;
  logic [7:0]          nw_node;
  logic [383:0]        nw_line;
  logic                nw_done;
  logic                fin_valid;
  logic                fin_ready;
  logic [1:0]          fin_lane;
  logic [8:0]          fin_seq;
  logic [15:0]         fin_tag;
  logic [1:0]          fin_status;
  logic [19:0]         fin_leaf;
  logic                fin_restarted;
  logic                ev_fetch;
  logic                ev_fetch_error;
  logic                ev_dropped;

  idx_query_in u_query_in (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_clear_n    (core_clear_n),
    .rst_n           (rst_n),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .query_key       (query_key),
    .query_tag       (query_tag),
    .entry_valid     (entry_valid),
    .entry_key       (entry_key),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_credit    (entry_credit),
    .seq_release     (seq_release),
    .reserve_release (reserve_release),
    .idle            (idle)
  );

  idx_reorder u_reorder (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_clear_n    (core_clear_n),
    .rst_n           (rst_n),
    .leaf_valid      (leaf_valid),
    .leaf_seq        (leaf_seq),
    .leaf_tag        (leaf_tag),
    .leaf_status     (leaf_status),
    .leaf_number     (leaf_number),
    .leaf_restarted  (leaf_restarted),
    .leaf_credit     (leaf_credit),
    .restart         (restart),
    .fin_valid       (fin_valid),
    .fin_ready       (fin_ready),
    .fin_lane        (fin_lane),
    .fin_seq         (fin_seq),
    .fin_tag         (fin_tag),
    .fin_status      (fin_status),
    .fin_leaf        (fin_leaf),
    .fin_restarted   (fin_restarted),
    .leaf_base       (leaf_base),
    .leaf_shift      (leaf_shift),
    .commit_hold     (commit_hold),
    .seq_release     (seq_release),
    .reserve_release (reserve_release),
    .ev_lookup       (ev_lookup),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data)
  );

  idx_cfg u_cfg (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .core_rst_n      (core_rst_n),
    .reg_rst_core_n  (reg_rst_core_n),
    .reg_rst_n       (reg_rst_n),
    .reg_clear_n     (reg_clear_n),
    .scan_en         (scan_en),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .leaf_base       (leaf_base),
    .leaf_shift      (leaf_shift),
    .fullkey_base    (fullkey_base),
    .nw_valid        (nw_valid),
    .nw_lane         (nw_lane),
    .nw_node         (nw_node),
    .nw_line         (nw_line),
    .nw_done         (nw_done),
    .commit_hold     (commit_hold),
    .idle            (idle),
    .ev_lookup       (ev_lookup),
    .ev_fetch        (ev_fetch),
    .ev_fetch_error  (ev_fetch_error),
    .ev_dropped      (ev_dropped),
    .restart         (restart)
  );

  // Full-key path
  logic                direct_offer;
  logic [1:0]          direct_offer_lane;
  logic [63:0]         direct_offer_word;
  logic                direct_take;
  logic                direct_copy;
  logic [255:0]        direct_entry;
  logic                queue_valid;
  logic                queue_any;
  logic [5:0]          queue_entry;
  logic                fetch_read_request;
  logic                fetch_read_grant;
  logic [255:0]        entry_data;
  logic                free_valid;
  logic [5:0]          free_entry;
  logic                table_load;
  logic [2:0]          table_load_id;
  logic [255:0]        table_load_entry;
  logic                beat_valid;
  logic [2:0]          beat_id;
  logic [127:0]        beat_data;
  logic                beat_error;
  logic                beat_last;
  logic [7:0]          release_mask;
  logic                refetch_mark;
  logic [8:0]          refetch_mark_seq;

  idx_park u_park (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rst_pin_n            (rst_n),
    .scan_en              (scan_en),
    .park_valid           (park_valid),
    .park_last            (park_last),
    .park_data            (park_data),
    .park_credit          (park_credit),
    .direct_offer         (direct_offer),
    .direct_offer_lane    (direct_offer_lane),
    .direct_offer_word    (direct_offer_word),
    .direct_take          (direct_take),
    .direct_copy          (direct_copy),
    .direct_entry         (direct_entry),
    .queue_valid          (queue_valid),
    .queue_any            (queue_any),
    .queue_entry          (queue_entry),
    .fetch_read_request   (fetch_read_request),
    .fetch_read_grant     (fetch_read_grant),
    .entry_data           (entry_data),
    .free_valid           (free_valid),
    .free_entry           (free_entry),
    .refetch_mark         (refetch_mark),
    .refetch_mark_seq     (refetch_mark_seq),
    .handout_valid        (|entry_valid),
    .handout_seq          (entry_seq)
  );

  idx_fetch u_fetch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .both_rst_n         (both_rst_n),
    .clear_n            (core_clear_n),
    .both_clear_n       (both_clear_n),
    .rst_pin_n          (rst_n),
    .rst_reg_pin_n      (rst_reg_n),
    .fullkey_base       (fullkey_base),
    .fetch_arvalid      (fetch_arvalid),
    .fetch_arready      (fetch_arready),
    .fetch_araddr       (fetch_araddr),
    .fetch_arlen        (fetch_arlen),
    .fetch_arid         (fetch_arid),
    .fetch_rvalid       (fetch_rvalid),
    .fetch_rready       (fetch_rready),
    .fetch_rdata        (fetch_rdata),
    .fetch_rid          (fetch_rid),
    .fetch_rresp        (fetch_rresp),
    .fetch_rlast        (fetch_rlast),
    .direct_offer       (direct_offer),
    .direct_offer_lane  (direct_offer_lane),
    .direct_offer_word  (direct_offer_word),
    .direct_take        (direct_take),
    .direct_copy        (direct_copy),
    .direct_entry       (direct_entry),
    .queue_valid        (queue_valid),
    .queue_any          (queue_any),
    .queue_entry        (queue_entry),
    .fetch_read_request (fetch_read_request),
    .fetch_read_grant   (fetch_read_grant),
    .entry_data         (entry_data),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .table_load         (table_load),
    .table_load_id      (table_load_id),
    .table_load_entry   (table_load_entry),
    .beat_valid         (beat_valid),
    .beat_id            (beat_id),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .beat_last          (beat_last),
    .release_mask       (release_mask),
    .ev_fetch           (ev_fetch),
    .ev_dropped         (ev_dropped)
  );

  idx_resolve u_resolve (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rst_pin_n            (rst_n),
    .scan_en              (scan_en),
    .table_load           (table_load),
    .table_load_id        (table_load_id),
    .table_load_entry     (table_load_entry),
    .beat_valid           (beat_valid),
    .beat_id              (beat_id),
    .beat_data            (beat_data),
    .beat_error           (beat_error),
    .beat_last            (beat_last),
    .release_mask         (release_mask),
    .fin_valid            (fin_valid),
    .fin_ready            (fin_ready),
    .fin_lane             (fin_lane),
    .fin_seq              (fin_seq),
    .fin_tag              (fin_tag),
    .fin_status           (fin_status),
    .fin_leaf             (fin_leaf),
    .fin_restarted        (fin_restarted),
    .reinj_valid          (reinj_valid),
    .reinj_write          (reinj_write),
    .reinj_last           (reinj_last),
    .reinj_data           (reinj_data),
    .reinj_credit         (reinj_credit),
    .node_write_done      (node_write_done),
    .nw_valid             (nw_valid),
    .nw_lane              (nw_lane),
    .nw_node              (nw_node),
    .nw_line              (nw_line),
    .nw_done              (nw_done),
    .refetch_mark         (refetch_mark),
    .refetch_mark_seq     (refetch_mark_seq),
    .ev_fetch_error       (ev_fetch_error)
  );

endmodule
