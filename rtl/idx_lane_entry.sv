// Lane entry and slot admission.
// New queries land in the entry register at the lane boundary. They go straight into the pass
// loop when the entry queue is empty and the P0 slot is free, and wait in the eight-deep queue
// otherwise. The re-injection receiver holds one four-beat message, whose last beat carries only
// the top sequence bit. The free P0 slot goes to a node write first (held off here by
// write_pending), then the re-injection, then the queue, and a re-injection whose node-write
// count is stale restarts from the root.
module idx_lane_entry
  import idx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Query broadcast
  input  logic                        entry_valid,
  input  logic [KEY_BITS-1:0]         entry_key,
  input  logic [15:0]                 entry_tag,
  input  logic [8:0]                  entry_seq,
  output logic                        entry_credit,

  // Re-injection bus
  input  logic                        reinj_valid,
  input  logic                        reinj_write,
  input  logic                        reinj_last,
  input  logic [63:0]                 reinj_data,
  output logic                        reinj_credit,
  output logic                        restart,

  // Loop and node write state
  input  logic                        loop_continue,
  input  query_t                      loop_query,
  input  logic                        write_pending,
  input  logic [WRITE_COUNT_BITS-1:0] write_count_next,

  // P0 query
  output logic                        admit_valid,
  output logic                        admit_root,
  output query_t                      admit_query
);

  localparam int ENTRY_BITS = KEY_BITS + 16 + 9;
  localparam int POINTER_BITS = $clog2(ENTRY_DEPTH);

  // Entry register
  logic                  entry_valid_q;
  logic [ENTRY_BITS-1:0] entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid;
    end
  end

  // The valid input gates the register's clock, so that it needs no fanout tree to 152 enables.
  logic entry_gated_clk;

  idx_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    entry_q <= {entry_key, entry_tag, entry_seq};
  end

  // Re-injection receiver
  logic         reinj_full;
  logic         reinj_ready;
  logic [191:0] reinj_message;
  logic         reinj_seq_top;
  logic         reinj_gated_clk;
  logic         reinj_beat;
  logic         reinj_arrive;

  assign reinj_beat = reinj_valid && !reinj_write;
  assign reinj_arrive = reinj_beat && reinj_last;

  // beats 0 to 2
  idx_clock_gate u_reinj_gate (
    .clk       (clk),
    .enable    (reinj_beat && !reinj_last),
    .scan_en   (scan_en),
    .gated_clk (reinj_gated_clk)
  );

  always_ff @(posedge reinj_gated_clk) begin
    reinj_message <= {reinj_message[127:0], reinj_data};
  end

  // beat 3
  always_ff @(posedge clk) begin
    if (reinj_arrive) begin
      reinj_seq_top <= reinj_data[0];
    end
  end

  // Message fields
  logic [KEY_BITS-1:0]         reinj_key;
  logic [8:0]                  reinj_seq;
  logic [15:0]                 reinj_tag;
  logic                        reinj_third_pass;
  logic [7:0]                  reinj_node;
  logic [3:0]                  reinj_fence_j;
  logic [7:0]                  reinj_fence_f;
  logic                        reinj_restarted;
  logic [WRITE_COUNT_BITS-1:0] reinj_write_count;

  assign reinj_key = reinj_message[191:64];
  assign reinj_seq[8] = reinj_seq_top;
  assign {reinj_seq[7:0], reinj_tag, reinj_third_pass, reinj_node, reinj_fence_j, reinj_fence_f,
          reinj_restarted, reinj_write_count} = reinj_message[63:0];

  // Entry queue state
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic                    queue_empty;

  assign queue_empty = (queue_count == '0);

  // Slot admission
  logic slot_free;
  logic take_reinj;
  logic take_queue;
  logic take_bypass;
  logic queue_push;
  logic stale;

  assign slot_free = !loop_continue && !write_pending;
  assign take_reinj = slot_free && reinj_ready;
  assign take_queue = slot_free && !reinj_ready && !queue_empty;
  assign take_bypass = slot_free && !reinj_ready && queue_empty && entry_valid_q;
  assign queue_push = entry_valid_q && !take_bypass;

  // Stale check, registered off the SRAM address path against the count as it will be after
  // this edge. The count came in with beat 2 and is already held while beat 3 arrives, so the
  // check made in that cycle lets the message take the slot in the next one, and it is made
  // again in every cycle that the message waits.
  always_ff @(posedge clk) begin
    stale <= (reinj_write_count != write_count_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinj_full <= 1'b0;
      reinj_ready <= 1'b0;
    end else begin
      if (reinj_arrive) begin
        reinj_full <= 1'b1;
      end else if (take_reinj) begin
        reinj_full <= 1'b0;
      end
      reinj_ready <= reinj_arrive || (reinj_full && !take_reinj);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (queue_push && !take_queue) begin
        queue_count <= queue_count + 1'b1;
      end else if (take_queue && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Entry queue storage, one clock gate per place
  logic [ENTRY_BITS-1:0] queue_storage [ENTRY_DEPTH];

  for (genvar place = 0; place < ENTRY_DEPTH; place++) begin : g_queue
    logic                  place_gated_clk;
    logic                  place_load;
    logic [ENTRY_BITS-1:0] place_query;

    assign place_load = queue_push && (write_pointer == POINTER_BITS'(place));

    idx_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (place_load),
      .scan_en   (scan_en),
      .gated_clk (place_gated_clk)
    );

    always_ff @(posedge place_gated_clk) begin
      place_query <= entry_q;
    end

    assign queue_storage[place] = place_query;
  end

  logic [ENTRY_BITS-1:0] queue_head;

  assign queue_head = queue_storage[read_pointer];

  // P0 query select
  logic [ENTRY_BITS-1:0] new_query;

  assign new_query = queue_empty ? entry_q : queue_head;

  always_comb begin
    admit_valid = loop_continue || take_reinj || take_queue || take_bypass;
    admit_root = 1'b0;
    admit_query = loop_query;
    if (!loop_continue) begin
      if (reinj_ready) begin
        admit_query.key = reinj_key;
        admit_query.tag = reinj_tag;
        admit_query.seq = reinj_seq;
        if (stale) begin
          admit_root = 1'b1;
          admit_query.pass = 2'd1;
          admit_query.node = '0;
          admit_query.fence_j = '0;
          admit_query.fence_f = '0;
          admit_query.restarted = 1'b1;
        end else begin
          admit_query.pass = reinj_third_pass ? 2'd3 : 2'd2;
          admit_query.node = reinj_node;
          admit_query.fence_j = reinj_fence_j;
          admit_query.fence_f = reinj_fence_f;
          admit_query.restarted = reinj_restarted;
        end
      end else begin
        admit_root = 1'b1;
        {admit_query.key, admit_query.tag, admit_query.seq} = new_query;
        admit_query.pass = 2'd1;
        admit_query.node = '0;
        admit_query.fence_j = '0;
        admit_query.fence_f = '0;
        admit_query.restarted = 1'b0;
      end
    end
  end

  // Credits and restart pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_credit <= 1'b0;
      reinj_credit <= 1'b0;
      restart <= 1'b0;
    end else begin
      entry_credit <= take_queue || take_bypass;
      reinj_credit <= take_reinj;
      restart <= take_reinj && stale && !reinj_restarted;
    end
  end

endmodule
