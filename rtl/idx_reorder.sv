// Result collection and in-order return on the east port.
// Each lane's results land in a four-entry queue, and final results from the resolve unit in a
// small queue of their own. Every cycle the head of each bank (sequence number bit 0) may take
// one queue head into the reorder buffer, while the queue head that holds the next sequence
// number to leave goes straight to the east port. The reorder buffer is read one cycle ahead
// of the head pointer, and a copy of the last word written to each bank covers the cycle in
// which a word is written and read at once, so one result a cycle can leave from any source.
module idx_reorder (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              rst_n,

  // lane results
  input  logic [3:0]        leaf_valid,
  input  logic [3:0][7:0]   leaf_seq,
  input  logic [3:0][15:0]  leaf_tag,
  input  logic [3:0][1:0]   leaf_status,
  input  logic [3:0][19:0]  leaf_number,
  input  logic [3:0]        leaf_restarted,
  output logic [3:0]        leaf_credit,
  input  logic [3:0]        restart,

  // final results of resolved third passes and fetch errors
  input  logic              fin_valid,
  output logic              fin_ready,
  input  logic [1:0]        fin_lane,
  input  logic [7:0]        fin_seq,
  input  logic [15:0]       fin_tag,
  input  logic [1:0]        fin_status,
  input  logic [19:0]       fin_leaf,
  input  logic              fin_restarted,

  // lane registers
  input  logic [3:0][43:0]  leaf_base,
  input  logic [3:0][4:0]   leaf_shift,

  output logic [3:0]        commit_hold,
  output logic              seq_release,
  output logic [1:0]        reserve_release,
  output logic              ev_lookup,

  // east port
  output logic              result_valid,
  input  logic              result_ready,
  output logic [63:0]       result_data
);

  // A queued result. For a lane queue, value is the shifted leaf number, and the base is
  // added at the queue head. For the final-result queue, value is the whole leaf address.
  typedef struct packed {
    logic [7:0]  seq;
    logic [15:0] tag;
    logic [1:0]  status;
    logic [1:0]  lane;
    logic        restarted;
    logic [43:0] value;
  } entry_t;

  localparam int SOURCES = 5;
  localparam int FINAL = 4;

  entry_t [SOURCES-1:0]       head;
  logic   [SOURCES-1:0]       head_valid;
  logic   [SOURCES-1:0][63:0] head_result;
  logic   [SOURCES-1:0]       take;

  // Lane result queues

  for (genvar l = 0; l < 4; l++) begin : g_lane
    entry_t [3:0] queue;
    entry_t [3:0] queue_next;
    logic   [3:0] filled;
    logic   [3:0] at_count;
    logic   [3:0] at_last;
    entry_t       arriving;
    logic  [43:0] address;

    assign arriving.seq = leaf_seq[l];
    assign arriving.tag = leaf_tag[l];
    assign arriving.status = leaf_status[l];
    assign arriving.lane = 2'(l);
    assign arriving.restarted = leaf_restarted[l];
    assign arriving.value = (leaf_status[l] == idx_pkg::STATUS_FOUND) ? (44'(leaf_number[l]) << leaf_shift[l]) : '0;

    // filled is a thermometer code of the occupancy
    assign at_count = ~filled & {filled[2:0], 1'b1};
    assign at_last = filled & ~{1'b0, filled[3:1]};

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        if (take[l]) begin
          if (leaf_valid[l] & at_last[k]) begin
            queue_next[k] = arriving;
          end else begin
            queue_next[k] = (k == 3) ? queue[3] : queue[(k + 1) % 4];
          end
        end else if (leaf_valid[l] & at_count[k]) begin
          queue_next[k] = arriving;
        end else begin
          queue_next[k] = queue[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      queue <= queue_next;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        filled <= '0;
      end else begin
        case ({take[l], leaf_valid[l]})
          2'b01:   filled <= {filled[2:0], 1'b1};
          2'b10:   filled <= {1'b0, filled[3:1]};
          default: filled <= filled;
        endcase
      end
    end

    assign head[l] = queue[0];
    assign head_valid[l] = filled[0];

    // leaf address at the queue head
    assign address = leaf_base[l] + queue[0].value;
    assign head_result[l] = {queue[0].status, 2'(l), queue[0].tag,
                             (queue[0].status == idx_pkg::STATUS_FOUND) ? address : 44'd0};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        leaf_credit[l] <= 1'b0;
      end else begin
        leaf_credit[l] <= take[l];
      end
    end
  end

  // Final results. A staging register takes the result from the resolve unit, and the
  // leaf address is formed on the way into a two-entry queue, because this path is not on
  // the fixed-latency route and the adder would not fit behind the queue head.

  logic        final_ready_q;
  logic        final_take;
  logic        stage_valid;
  logic        stage_move;
  logic        stage_valid_next;
  logic [1:0]  stage_lane;
  logic [7:0]  stage_seq;
  logic [15:0] stage_tag;
  logic [1:0]  stage_status;
  logic [19:0] stage_leaf;
  logic        stage_restarted;
  entry_t      stage_entry;
  logic [43:0] stage_address;
  entry_t      final_queue [2];
  logic [1:0]  final_filled;
  logic [1:0]  final_filled_next;

  assign fin_ready = final_ready_q;
  assign final_take = fin_valid & final_ready_q;

  assign stage_move = stage_valid & (!final_filled[1] | take[FINAL]);
  assign stage_valid_next = final_take | (stage_valid & !stage_move);

  always_comb begin
    case ({take[FINAL], stage_move})
      2'b01:   final_filled_next = {final_filled[0], 1'b1};
      2'b10:   final_filled_next = {1'b0, final_filled[1]};
      default: final_filled_next = final_filled;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      final_ready_q <= 1'b0;
      stage_valid <= 1'b0;
      final_filled <= '0;
    end else begin
      final_ready_q <= !(stage_valid_next & final_filled_next[1]);
      stage_valid <= stage_valid_next;
      final_filled <= final_filled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (final_take) begin
      stage_lane <= fin_lane;
      stage_seq <= fin_seq;
      stage_tag <= fin_tag;
      stage_status <= fin_status;
      stage_leaf <= fin_leaf;
      stage_restarted <= fin_restarted;
    end
  end

  assign stage_address = leaf_base[stage_lane] + (44'(stage_leaf) << leaf_shift[stage_lane]);
  assign stage_entry.seq = stage_seq;
  assign stage_entry.tag = stage_tag;
  assign stage_entry.status = stage_status;
  assign stage_entry.lane = stage_lane;
  assign stage_entry.restarted = stage_restarted;
  assign stage_entry.value = (stage_status == idx_pkg::STATUS_FOUND) ? stage_address : '0;

  always_ff @(posedge clk) begin
    if (take[FINAL]) begin
      final_queue[0] <= (stage_move & !final_filled[1]) ? stage_entry : final_queue[1];
    end else if (stage_move & !final_filled[0]) begin
      final_queue[0] <= stage_entry;
    end
    if (stage_move & (take[FINAL] ? final_filled[1] : final_filled[0])) begin
      final_queue[1] <= stage_entry;
    end
  end

  assign head[FINAL] = final_queue[0];
  assign head_valid[FINAL] = final_filled[0];
  assign head_result[FINAL] = {final_queue[0].status, final_queue[0].lane, final_queue[0].tag,
                               final_queue[0].value};

  // Head of the return order

  logic [7:0]         head_seq;
  logic [7:0]         head_seq_plus1;
  logic [7:0]         head_seq_next;
  logic [255:0]       written;
  logic               read_ok;
  logic [1:0]         last_hit;
  logic [1:0][63:0]   last_data;
  logic [1:0][63:0]   bank_rdata;
  logic [SOURCES-1:0] bypass_hit;
  logic               push_ok;
  logic               push;
  logic               push_from_buffer;
  logic [63:0]        push_data;
  logic               lookup;

  for (genvar s = 0; s < SOURCES; s++) begin : g_hit
    assign bypass_hit[s] = head_valid[s] & (head[s].seq == head_seq);
  end

  assign push_from_buffer = read_ok | (|last_hit);
  assign push = push_ok & (push_from_buffer | (|bypass_hit));
  assign head_seq_next = push ? head_seq_plus1 : head_seq;
  assign lookup = push ? written[head_seq_plus1] : written[head_seq];

  // At most one source holds the head, so the push data is an AND-OR of all of them.
  always_comb begin
    push_data = '0;
    if (read_ok) begin
      push_data = bank_rdata[head_seq[0]];
    end
    for (int b = 0; b < 2; b++) begin
      push_data = push_data | ({64{last_hit[b]}} & last_data[b]);
    end
    for (int s = 0; s < SOURCES; s++) begin
      push_data = push_data | ({64{bypass_hit[s]}} & head_result[s]);
    end
  end

  // Writes into the two banks. A queue head that holds the head sequence number waits for
  // the east port instead, so a word is never written and pushed in one cycle.

  logic [1:0][SOURCES-1:0] candidate;
  logic [1:0][SOURCES-1:0] grant;
  logic [1:0]              bank_wen;
  logic [1:0][7:0]         bank_wseq;
  logic [1:0][63:0]        bank_wdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SOURCES; s++) begin : g_candidate
      assign candidate[b][s] = head_valid[s] & (head[s].seq[0] == 1'(b)) & !bypass_hit[s];
    end

    // fixed priority, final results first
    always_comb begin
      grant[b] = '0;
      if (candidate[b][FINAL]) begin
        grant[b][FINAL] = 1'b1;
      end else begin
        for (int s = FINAL - 1; s >= 0; s--) begin
          if (candidate[b][s]) begin
            grant[b] = '0;
            grant[b][s] = 1'b1;
          end
        end
      end
    end

    always_comb begin
      bank_wseq[b] = '0;
      bank_wdata[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        bank_wseq[b] = bank_wseq[b] | ({8{grant[b][s]}} & head[s].seq);
        bank_wdata[b] = bank_wdata[b] | ({64{grant[b][s]}} & head_result[s]);
      end
    end

    assign bank_wen[b] = |candidate[b];

    idx_sram_128x64 u_bank (
      .clk       (clk),
      .wen_in    (bank_wen[b]),
      .waddr_in  (bank_wseq[b][7:1]),
      .wdata_in  (bank_wdata[b]),
      .ren_in    (lookup & (head_seq_next[0] == 1'(b))),
      .raddr_in  (head_seq_next[7:1]),
      .rdata_out (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (bank_wen[b]) begin
        last_data[b] <= bank_wdata[b];
      end
    end

    // Only a word written while the head moves onto it can be needed from the copy.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        last_hit[b] <= 1'b0;
      end else begin
        last_hit[b] <= bank_wen[b] & push & (bank_wseq[b] == head_seq_plus1);
      end
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_take
    assign take[s] = (push_ok & bypass_hit[s]) | grant[0][s] | grant[1][s];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_seq <= '0;
      head_seq_plus1 <= 8'd1;
      read_ok <= 1'b0;
    end else begin
      if (push) begin
        head_seq <= head_seq_plus1;
        head_seq_plus1 <= head_seq_plus1 + 8'd1;
      end
      read_ok <= lookup;
    end
  end

  // one valid bit per sequence number
  for (genvar i = 0; i < 256; i++) begin : g_written
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        written[i] <= 1'b0;
      end else if (bank_wen[i % 2] & (bank_wseq[i % 2][7:1] == 7'(i / 2))) begin
        written[i] <= 1'b1;
      end else if (push & push_from_buffer & (head_seq == 8'(i))) begin
        written[i] <= 1'b0;
      end
    end
  end

  // East skid buffer

  logic        out_valid;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        handshake;
  logic        out_load;

  assign result_valid = out_valid & rst_n;
  assign result_data = out_data;
  assign handshake = result_valid & result_ready;
  assign out_load = !out_valid | handshake;
  assign push_ok = !skid_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
    end
  end

  // Releases and events

  logic [2:0] taken;

  always_comb begin
    taken = '0;
    for (int s = 0; s < SOURCES; s++) begin
      taken = taken + 3'(take[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_release <= 1'b0;
      ev_lookup <= 1'b0;
      reserve_release <= '0;
    end else begin
      seq_release <= handshake;
      ev_lookup <= handshake;
      reserve_release <= taken[1:0];
    end
  end

  // Commit hold. A restarted query of lane L is counted from its restart until its result
  // leaves a queue head, into the buffer or to the east port.
  for (genvar l = 0; l < 4; l++) begin : g_hold
    logic [8:0] pending;
    logic [8:0] pending_next;
    logic       from_lane;
    logic       from_final;

    assign from_lane = take[l] & head[l].restarted;
    assign from_final = take[FINAL] & head[FINAL].restarted & (head[FINAL].lane == 2'(l));
    assign pending_next = pending + 9'(restart[l]) - 9'(from_lane) - 9'(from_final);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pending <= '0;
        commit_hold[l] <= 1'b0;
      end else begin
        pending <= pending_next;
        commit_hold[l] <= (pending_next != 9'd0);
      end
    end
  end

endmodule
