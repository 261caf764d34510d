// Result collection and in-order return on the east port.
// Results land in a queue for each lane and one for the resolve unit, and each cycle up to two
// queue heads are written into the reorder buffer, where a row of the two banks packs three
// 40-bit results under the register file's bit mask. Reads run up to two numbers ahead of the
// head of the return order into two staging registers, the head's result leaves from there or
// straight from its queue (the bypass), and its leaf address is formed on the way into the east
// output register.
module idx_reorder (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              core_clear_n,
  input  logic              rst_n,

  // lane results
  input  logic [3:0]        leaf_valid,
  input  logic [3:0][8:0]   leaf_seq,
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
  input  logic [8:0]        fin_seq,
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
    logic [8:0]  seq;
    logic [15:0] tag;
    logic [1:0]  status;
    logic [1:0]  lane;
    logic        restarted;
    logic [19:0] number;
  } leaf_t;

  // a result as the buffer keeps it
  typedef struct packed {
    logic [1:0]  status;
    logic [1:0]  lane;
    logic [15:0] tag;
    logic [19:0] number;
  } stored_t;

  localparam int SOURCES = 5;
  localparam int FINAL = 4;

  leaf_t [SOURCES-1:0]       head;
  logic  [SOURCES-1:0]       head_valid;
  stored_t [SOURCES-1:0]     head_result;
  logic  [SOURCES-1:0]       take;

  // Result queues, eight entries for each lane and two for the resolve unit. Entries move
  // toward entry 0, the head, and filled is a thermometer code of the occupancy.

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

    assign head_result[s] = '{status: queue[0].status, lane: queue[0].lane, tag: queue[0].tag,
                              number: queue[0].number};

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

  // Return order. A sequence number is {row, slot}, with slots 0 to 2. The head is the next
  // number to leave, and reads of the buffer run ahead of it from the fetch pointer. A read
  // takes two cycles, one in the register file and one in the staging registers, so the
  // leaf address always starts from a register.

  function automatic logic [8:0] seq_after(input logic [8:0] seq);
    if (seq[1:0] == 2'd2) begin
      return {seq[8:2] + 7'd1, 2'd0};
    end
    return {seq[8:2], seq[1:0] + 2'd1};
  endfunction

  function automatic logic slot_bit(input logic [2:0] row_bits, input logic [1:0] slot);
    case (slot)
      2'd0:    return row_bits[0];
      2'd1:    return row_bits[1];
      default: return row_bits[2];
    endcase
  endfunction

  logic [8:0]         head_seq;
  logic [8:0]         head_plus1;
  logic [8:0]         head_plus2;
  logic [8:0]         fetch_seq;
  logic [8:0]         fetch_plus1;
  logic [8:0]         fetch_plus2;
  logic [8:0]         fetch_plus3;
  logic [127:0][2:0]  written;
  logic [1:0]         set_valid;
  logic [1:0][8:0]    set_seq;
  logic               clear_valid;
  logic [8:0]         clear_seq;
  logic               written_fetch;
  logic               written_fetch1;
  logic               advance_one;
  logic               advance_two;
  logic               fetch_at_head;
  logic               skip;
  logic               skipped;
  logic [8:0]         read_seq;
  logic               read;
  logic               room;
  logic               in_flight;
  logic [1:0]         in_flight_slot;
  logic [1:0][63:0]   bank_rdata;
  stored_t            read_result;
  stored_t [1:0]      stage;
  logic [1:0]         staged;
  logic [1:0]         held;
  logic               front_ok;
  logic               head_ahead;
  logic [SOURCES-1:0] bypass_hit;
  logic [SOURCES-1:0] near_hit;
  logic [SOURCES-1:0] row_at_fetch;
  logic [SOURCES-1:0] row_at_fetch1;
  logic               push_ok;
  logic               push;
  logic               pop;
  stored_t            leaving;

  assign fetch_plus2 = seq_after(fetch_plus1);
  assign fetch_plus3 = seq_after(fetch_plus2);

  // A write sets its valid bit a cycle later from set_valid, and a read clears it a cycle
  // later. Valid bits are looked up only at the fetch pointer, so the late clear is never
  // seen.
  function automatic logic written_at(input logic [8:0] seq, input logic [127:0][2:0] bits,
                                      input logic [1:0] pending, input logic [1:0][8:0] at);
    return slot_bit(bits[seq[8:2]], seq[1:0]) | (pending[0] & (at[0] == seq))
         | (pending[1] & (at[1] == seq));
  endfunction

  // A head that is not in the buffer can only come through the bypass, so the reads may go
  // on past it from the next number.
  assign fetch_at_head = fetch_seq == head_seq;
  assign skip = fetch_at_head & !written_fetch;
  assign read_seq = skip ? fetch_plus1 : fetch_seq;

  // Leaving. The front of the staging registers is the head unless the reads skipped it.
  assign held = 2'(staged[0]) + 2'(staged[1]) + 2'(in_flight);
  assign front_ok = staged[0] & !skipped;
  assign push = push_ok & (front_ok | (|bypass_hit));
  assign pop = push_ok & front_ok;
  assign room = (held < 2'd2) | pop;
  assign read = (skip ? written_fetch1 : written_fetch) & room;

  for (genvar s = 0; s < SOURCES; s++) begin : g_hit
    assign bypass_hit[s] = head_valid[s] & (head[s].seq == head_seq);
    assign near_hit[s] = head_valid[s]
                       & ((head[s].seq == head_plus1) | (head[s].seq == head_plus2));
    assign row_at_fetch[s] = head[s].seq[8:2] == fetch_seq[8:2];
    assign row_at_fetch1[s] = head[s].seq[8:2] == fetch_plus1[8:2];
  end

  // At most one source holds the head, so the leaving result is an AND-OR of all of them.
  always_comb begin
    leaving = front_ok ? stage[0] : '0;
    for (int s = 0; s < SOURCES; s++) begin
      leaving = leaving | ({40{bypass_hit[s]}} & head_result[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_seq <= '0;
      head_plus1 <= 9'd1;
      head_plus2 <= 9'd2;
      fetch_seq <= '0;
      fetch_plus1 <= 9'd1;
      skipped <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (push) begin
        head_seq <= head_plus1;
        head_plus1 <= head_plus2;
        head_plus2 <= seq_after(head_plus2);
      end
      if (advance_two) begin
        fetch_seq <= fetch_plus2;
        fetch_plus1 <= fetch_plus3;
      end else if (advance_one) begin
        fetch_seq <= fetch_plus1;
        fetch_plus1 <= fetch_plus2;
      end
      if (skipped) begin
        skipped <= !push;
      end else begin
        skipped <= read & skip & !push;
      end
      in_flight <= read;
    end
  end

  assign advance_two = read & skip;
  assign advance_one = !advance_two & (read | (fetch_at_head & push));

  always_ff @(posedge clk) begin
    if (read) begin
      in_flight_slot <= read_seq[1:0];
    end
  end

  // the slot of the row that arrives from the register file
  always_comb begin
    case (in_flight_slot)
      2'd0:    read_result = bank_rdata[0][39:0];
      2'd1:    read_result = {bank_rdata[0][63:40], bank_rdata[1][63:48]};
      default: read_result = bank_rdata[1][39:0];
    endcase
  end

  // Staging registers, two entries moving toward entry 0
  logic [1:0] staged_next;

  always_comb begin
    case ({pop, in_flight})
      2'b01:   staged_next = {staged[0], 1'b1};
      2'b10:   staged_next = {1'b0, staged[1]};
      default: staged_next = staged;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      staged <= '0;
    end else begin
      staged <= staged_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage[0] <= (in_flight & !staged[1]) ? read_result : stage[1];
    end else if (in_flight & !staged[0]) begin
      stage[0] <= read_result;
    end
    if (in_flight & (pop ? staged[1] : staged[0])) begin
      stage[1] <= read_result;
    end
  end

  staging_no_overflow : assert property (@(posedge clk)
    disable iff (core_rst_n !== 1'b1 || rst_n !== 1'b1)
    !(in_flight & staged[1] & !pop));

  // Writes into the two banks. A slot-0 result takes bank 0, a slot-2 result bank 1 and a
  // slot-1 result both. The head's holder stays for the bypass, and so do the holders of
  // the two numbers after it while the head leaves or waits in the staging registers,
  // because a result written now would come back from the buffer too late for them. No head
  // is written into the row being read, because the register file leaves a read of the word
  // written at the same edge undefined.

  // FINAL first, then lanes 0 to 3
  function automatic logic [SOURCES-1:0] first_of(input logic [SOURCES-1:0] request);
    logic [SOURCES-1:0] pick;
    pick = '0;
    if (request[FINAL]) begin
      pick[FINAL] = 1'b1;
    end else begin
      for (int s = FINAL - 1; s >= 0; s--) begin
        if (request[s]) begin
          pick = '0;
          pick[s] = 1'b1;
        end
      end
    end
    return pick;
  endfunction

  logic [SOURCES-1:0]      row_read;
  logic [SOURCES-1:0]      candidate;
  logic [SOURCES-1:0]      in_slot0;
  logic [SOURCES-1:0]      in_slot1;
  logic [SOURCES-1:0]      in_slot2;
  logic [SOURCES-1:0]      first;
  logic                    first_both;
  logic [1:0][SOURCES-1:0] grant;
  logic [1:0]              bank_wen;
  logic [1:0][8:0]         bank_wseq;
  logic [1:0][63:0]        bank_wdata;
  logic [1:0][63:0]        bank_wmask;

  assign head_ahead = push | ((held != 2'd0) & !skipped);

  for (genvar s = 0; s < SOURCES; s++) begin : g_candidate
    assign row_read[s] = read & (skip ? row_at_fetch1[s] : row_at_fetch[s]);
    assign candidate[s] = head_valid[s] & !bypass_hit[s] & !(head_ahead & near_hit[s])
                        & !row_read[s];
    assign in_slot0[s] = head[s].seq[1:0] == 2'd0;
    assign in_slot1[s] = head[s].seq[1:0] == 2'd1;
    assign in_slot2[s] = head[s].seq[1:0] == 2'd2;
  end

  // The first candidate is written. Unless it needs both banks, the first one whose slot lies
  // in the other bank goes with it.
  assign first = first_of(candidate);
  assign first_both = |(first & in_slot1);
  assign grant[0] = first_both ? first : first_of(candidate & in_slot0);
  assign grant[1] = first_both ? first : first_of(candidate & in_slot2);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    stored_t writing;

    always_comb begin
      bank_wseq[b] = '0;
      writing = '0;
      for (int s = 0; s < SOURCES; s++) begin
        bank_wseq[b] = bank_wseq[b] | ({9{grant[b][s]}} & head[s].seq);
        writing = writing | ({40{grant[b][s]}} & head_result[s]);
      end
    end

    assign bank_wen[b] = |grant[b];

    // Bank 0 holds slot 0 in bits 39:0 and the top of slot 1 in 63:40, bank 1 slot 2 in
    // bits 39:0 and the rest of slot 1 in 63:48. Bits 47:40 of bank 1 stay masked off.
    if (b == 0) begin : g_low
      assign bank_wdata[b] = {writing[39:16], writing};
      assign bank_wmask[b] = first_both ? {{24{1'b1}}, 40'd0} : {24'd0, {40{1'b1}}};
    end else begin : g_high
      assign bank_wdata[b] = {writing[15:0], 8'd0, writing};
      assign bank_wmask[b] = first_both ? {{16{1'b1}}, 48'd0} : {24'd0, {40{1'b1}}};
    end

    idx_sram_128x64 u_bank (
      .clk       (clk),
      .wen_in    (bank_wen[b]),
      .waddr_in  (bank_wseq[b][8:2]),
      .wdata_in  (bank_wdata[b]),
      .wmask_in  (bank_wmask[b]),
      .ren_in    (read),
      .raddr_in  (read_seq[8:2]),
      .rdata_out (bank_rdata[b])
    );
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_take
    assign take[s] = (push_ok & bypass_hit[s]) | grant[0][s] | grant[1][s];
  end

  // Valid bits at the fetch pointer and the number after it, looked up a cycle ahead for the
  // four places that the pointer can reach, so the write arbitration starts from registers
  logic [3:0]      found_ahead;
  logic [3:0][8:0] seq_ahead;
  logic [1:0]      written_ahead;

  assign seq_ahead = {fetch_plus3, fetch_plus2, fetch_plus1, fetch_seq};

  for (genvar k = 0; k < 4; k++) begin : g_ahead
    assign found_ahead[k] = written_at(seq_ahead[k], written, set_valid, set_seq)
                          | (bank_wen[0] & (bank_wseq[0] == seq_ahead[k]))
                          | (bank_wen[1] & (bank_wseq[1] == seq_ahead[k]));
  end

  always_comb begin
    if (advance_two) begin
      written_ahead = found_ahead[3:2];
    end else if (advance_one) begin
      written_ahead = found_ahead[2:1];
    end else begin
      written_ahead = found_ahead[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      written_fetch <= 1'b0;
      written_fetch1 <= 1'b0;
    end else begin
      written_fetch <= written_ahead[0];
      written_fetch1 <= written_ahead[1];
    end
  end

  // a sequence number written twice, and a write into the row being read
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_wen[b] & written_at(bank_wseq[b], written, set_valid, set_seq)));
        assert (!(bank_wen[b] & read & (bank_wseq[b][8:2] == read_seq[8:2])));
      end
    end
  end

  // Valid bits, one per sequence number, set a cycle after the write and cleared a cycle
  // after the read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      set_valid <= '0;
      clear_valid <= 1'b0;
    end else begin
      set_valid <= bank_wen;
      clear_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    set_seq <= bank_wseq;
    clear_seq <= read_seq;
  end

  for (genvar a = 0; a < 128; a++) begin : g_written
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          written[a][slot] <= 1'b0;
        end else begin
          if ((set_valid[0] & (set_seq[0] == {7'(a), 2'(slot)}))
              | (set_valid[1] & (set_seq[1] == {7'(a), 2'(slot)}))) begin
            written[a][slot] <= 1'b1;
          end else if (clear_valid & (clear_seq == {7'(a), 2'(slot)})) begin
            written[a][slot] <= 1'b0;
          end
        end
      end
    end
  end

  // Leaf address of the leaving result, from its lane's registers of this cycle

  logic [4:0]  leave_shift;
  logic [43:0] leave_base;
  logic [43:0] leave_address;
  logic [63:0] push_data;

  assign leave_shift = leaf_shift[leaving.lane];
  assign leave_base = leaf_base[leaving.lane];
  assign leave_address = leave_base + (44'(leaving.number) << leave_shift);
  assign push_data = {leaving.status, leaving.lane, leaving.tag,
                      (leaving.status == idx_pkg::STATUS_FOUND) ? leave_address : 44'd0};

  // East skid buffer

  logic        out_valid;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        handshake;
  logic        out_load;

  // A result taken at the first edge after rst_n falls has left, and it is counted
  assign result_valid = out_valid;
  assign result_data = out_data;
  assign handshake = out_valid & result_ready;
  assign out_load = !out_valid | handshake;
  assign push_ok = !skid_valid;

  // The valid also clears asynchronously, in the cycle in which the domain enters reset
  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      out_valid <= 1'b0;
    end else if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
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
      reserve_release <= '0;
    end else begin
      seq_release <= handshake;
      reserve_release <= taken[1:0];
    end
  end

  // No reset: a result taken at the first edge after the pin falls has left the port, also in
  // test mode, where the synchronized reset is already low at that edge, so it must count.
  always_ff @(posedge clk) begin
    lookup_done <= handshake;
  end

  assign ev_lookup = lookup_done;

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
