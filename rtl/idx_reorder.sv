// Result collection and in-order return on the east port.
// Each lane's results land in a four-entry queue, and final results from the resolve unit in a
// two-entry queue. The leaf address of a queue head is formed in the cycle in which it leaves.
// Every cycle each bank (sequence number bit 0) may take one queue head into the reorder buffer,
// while the queue head that holds the next sequence number to leave goes straight to the east
// port. The buffer is read one cycle ahead of the head pointer, and a queue head that the next
// read would want stays in its queue for the bypass instead of being written, so one result a
// cycle can leave from either path.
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

  // a result as it arrives
  typedef struct packed {
    logic [7:0]  seq;
    logic [15:0] tag;
    logic [1:0]  status;
    logic [1:0]  lane;
    logic        restarted;
    logic [19:0] number;
  } leaf_t;

  localparam int SOURCES = 5;
  localparam int FINAL = 4;

  leaf_t [SOURCES-1:0]       head;
  logic  [SOURCES-1:0]       head_valid;
  logic  [SOURCES-1:0][63:0] head_result;
  logic  [SOURCES-1:0]       take;

  // Result queues, four entries for each lane and two for the resolve unit. Entries move
  // toward slot 0, the head, and filled is a thermometer code of the occupancy.

  leaf_t [SOURCES-1:0] arriving;
  logic  [SOURCES-1:0] arrive;
  logic                final_ready_q;

  for (genvar l = 0; l < 4; l++) begin : g_arrive
    assign arrive[l] = leaf_valid[l];
    assign arriving[l].seq = leaf_seq[l];
    assign arriving[l].tag = leaf_tag[l];
    assign arriving[l].status = leaf_status[l];
    assign arriving[l].lane = 2'(l);
    assign arriving[l].restarted = leaf_restarted[l];
    assign arriving[l].number = leaf_number[l];
  end

  assign fin_ready = final_ready_q;
  assign arrive[FINAL] = fin_valid & final_ready_q;
  assign arriving[FINAL].seq = fin_seq;
  assign arriving[FINAL].tag = fin_tag;
  assign arriving[FINAL].status = fin_status;
  assign arriving[FINAL].lane = fin_lane;
  assign arriving[FINAL].restarted = fin_restarted;
  assign arriving[FINAL].number = fin_leaf;

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    localparam int DEPTH = (s == FINAL) ? 2 : idx_pkg::RESULT_CREDITS;

    leaf_t [DEPTH-1:0] queue;
    leaf_t [DEPTH-1:0] queue_next;
    logic  [DEPTH-1:0] filled;
    logic  [DEPTH-1:0] filled_next;
    logic  [DEPTH-1:0] at_count;
    logic  [DEPTH-1:0] at_last;
    logic  [4:0]       shift;
    logic  [43:0]      base;
    logic  [43:0]      address;

    assign at_count = ~filled & {filled[DEPTH-2:0], 1'b1};
    assign at_last = filled & ~{1'b0, filled[DEPTH-1:1]};

    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        if (take[s]) begin
          if (arrive[s] & at_last[k]) begin
            queue_next[k] = arriving[s];
          end else begin
            queue_next[k] = (k == DEPTH - 1) ? queue[k] : queue[(k + 1) % DEPTH];
          end
        end else if (arrive[s] & at_count[k]) begin
          queue_next[k] = arriving[s];
        end else begin
          queue_next[k] = queue[k];
        end
      end
      case ({take[s], arrive[s]})
        2'b01:   filled_next = {filled[DEPTH-2:0], 1'b1};
        2'b10:   filled_next = {1'b0, filled[DEPTH-1:1]};
        default: filled_next = filled;
      endcase
    end

    always_ff @(posedge clk) begin
      queue <= queue_next;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        filled <= '0;
      end else begin
        filled <= filled_next;
      end
    end

    // a result sent without a credit
    always_ff @(posedge clk) begin
      if (core_rst_n && rst_n) begin
        assert (!(arrive[s] & filled[DEPTH-1] & !take[s]));
      end
    end

    assign head[s] = queue[0];
    assign head_valid[s] = filled[0];

    // leaf address at the head, from the lane registers of this cycle
    if (s == FINAL) begin : g_final_lane
      assign shift = leaf_shift[queue[0].lane];
      assign base = leaf_base[queue[0].lane];
    end else begin : g_own_lane
      assign shift = leaf_shift[s];
      assign base = leaf_base[s];
    end

    assign address = base + (44'(queue[0].number) << shift);
    assign head_result[s] = {queue[0].status, queue[0].lane, queue[0].tag,
                             (queue[0].status == idx_pkg::STATUS_FOUND) ? address : 44'd0};

    // The resolve unit sees a registered ready, so the queue keeps room for the result that
    // may arrive in the cycle after it fills.
    if (s == FINAL) begin : g_final_ready
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          final_ready_q <= 1'b0;
        end else begin
          final_ready_q <= !filled_next[DEPTH-1];
        end
      end
    end else begin : g_credit
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          leaf_credit[s] <= 1'b0;
        end else begin
          leaf_credit[s] <= take[s];
        end
      end
    end
  end

  // Head of the return order. The banks hold the even and the odd sequence numbers, so the
  // valid bits of head_seq and head_seq + 1 lie at word head_seq_plus1[7:1] of the even bank
  // and word head_seq[7:1] of the odd bank, one lookup in each.

  logic [7:0]         head_seq;
  logic [7:0]         head_seq_plus1;
  logic [7:0]         head_seq_next;
  logic [127:0]       written_even;
  logic [127:0]       written_odd;
  logic               written_head;
  logic               written_after;
  logic               read_ok;
  logic [1:0][63:0]   bank_rdata;
  logic [SOURCES-1:0] bypass_hit;
  logic [SOURCES-1:0] next_hit;
  logic               push_ok;
  logic               push;
  logic [63:0]        push_data;
  logic               lookup;

  for (genvar s = 0; s < SOURCES; s++) begin : g_hit
    assign bypass_hit[s] = head_valid[s] & (head[s].seq == head_seq);
    assign next_hit[s] = head_valid[s] & (head[s].seq == head_seq_plus1);
  end

  assign push = push_ok & (read_ok | (|bypass_hit));
  assign head_seq_next = push ? head_seq_plus1 : head_seq;

  assign written_head = head_seq[0] ? written_odd[head_seq[7:1]] : written_even[head_seq[7:1]];
  assign written_after = head_seq[0] ? written_even[head_seq_plus1[7:1]] : written_odd[head_seq[7:1]];
  assign lookup = push ? written_after : written_head;

  // At most one source holds the head, so the push data is an AND-OR of all of them.
  always_comb begin
    push_data = '0;
    if (read_ok) begin
      push_data = bank_rdata[head_seq[0]];
    end
    for (int s = 0; s < SOURCES; s++) begin
      push_data = push_data | ({64{bypass_hit[s]}} & head_result[s]);
    end
  end

  // Writes into the two banks. A queue head that holds the sequence number of the next read
  // stays for the bypass, so a word is never written and read at one edge.

  logic [1:0][SOURCES-1:0] candidate;
  logic [1:0][SOURCES-1:0] grant;
  logic [1:0]              bank_wen;
  logic [1:0][6:0]         bank_waddr;
  logic [1:0][63:0]        bank_wdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SOURCES; s++) begin : g_candidate
      assign candidate[b][s] = head_valid[s] & (head[s].seq[0] == 1'(b)) & !bypass_hit[s]
                             & !(push & next_hit[s]);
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
      bank_waddr[b] = '0;
      bank_wdata[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        bank_waddr[b] = bank_waddr[b] | ({7{grant[b][s]}} & head[s].seq[7:1]);
        bank_wdata[b] = bank_wdata[b] | ({64{grant[b][s]}} & head_result[s]);
      end
    end

    assign bank_wen[b] = |candidate[b];

    idx_sram_128x64 u_bank (
      .clk       (clk),
      .wen_in    (bank_wen[b]),
      .waddr_in  (bank_waddr[b]),
      .wdata_in  (bank_wdata[b]),
      .ren_in    (lookup & (head_seq_next[0] == 1'(b))),
      .raddr_in  (head_seq_next[7:1]),
      .rdata_out (bank_rdata[b])
    );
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

  // a sequence number written twice
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (!(bank_wen[0] & written_even[bank_waddr[0]]));
      assert (!(bank_wen[1] & written_odd[bank_waddr[1]]));
    end
  end

  // one valid bit per sequence number
  for (genvar a = 0; a < 128; a++) begin : g_written
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        written_even[a] <= 1'b0;
        written_odd[a] <= 1'b0;
      end else begin
        if (bank_wen[0] & (bank_waddr[0] == 7'(a))) begin
          written_even[a] <= 1'b1;
        end else if (push & read_ok & (head_seq == {7'(a), 1'b0})) begin
          written_even[a] <= 1'b0;
        end
        if (bank_wen[1] & (bank_waddr[1] == 7'(a))) begin
          written_odd[a] <= 1'b1;
        end else if (push & read_ok & (head_seq == {7'(a), 1'b1})) begin
          written_odd[a] <= 1'b0;
        end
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

  // The port's valid falls with the pin; the buffer takes the ungated handshake, so the
  // raw pin reaches no register. A result taken at the first edge after the pin falls was
  // in flight when the reset came, and the reset drops it; its lookup event is masked below.
  assign result_valid = out_valid & rst_n;
  assign result_data = out_data;
  assign handshake = out_valid & result_ready;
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
  logic       lookup_done;

  always_comb begin
    taken = '0;
    for (int s = 0; s < SOURCES; s++) begin
      taken = taken + 3'(take[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_release <= 1'b0;
      lookup_done <= 1'b0;
      reserve_release <= '0;
    end else begin
      seq_release <= handshake;
      lookup_done <= handshake;
      reserve_release <= taken[1:0];
    end
  end

  // A result counts only if the core reset had not begun when it left: one taken at the
  // first edge after the pin fell meets the synchronized reset in the next cycle.
  assign ev_lookup = lookup_done & core_rst_n;

  // Commit hold. A restarted query of lane L is counted from its restart until its result
  // leaves a queue head, into the buffer or to the east port. The leaving results are
  // registered first, which lets the hold fall one cycle late and keeps the counter off the
  // bypass path.

  logic [3:0] left_lane;
  logic [3:0] left_final;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      left_lane <= '0;
      left_final <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        left_lane[l] <= take[l] & head[l].restarted;
        left_final[l] <= take[FINAL] & head[FINAL].restarted & (head[FINAL].lane == 2'(l));
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_hold
    logic [8:0] pending;
    logic [8:0] pending_next;

    assign pending_next = pending + 9'(restart[l]) - 9'(left_lane[l]) - 9'(left_final[l]);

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
