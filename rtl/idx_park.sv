// Park receivers, park buffer, free list and fetch queue.
// Each lane has a one-message receiver that shifts in the four park beats. While the last beat
// arrives, the fetch unit may take the message's burst fields straight into its address
// stage, when nothing is queued and an ID is free; that message then goes from the full
// receiver to resolve's table. Any other full receiver, lowest lane first, is written into a
// free entry of the 64x256 park SRAM and queued for a fetch. The lane gets its credit back in
// the cycle after its receiver empties. A refetch bit for each sequence number tells whether
// the query has been re-injected since it was admitted, and the entry is queued by that bit as
// a refetch or a first fetch. The fetch side takes refetches ahead of first fetches, each class
// in order of arrival, and frees each entry as it reads it.
module idx_park (
  input  logic              clk,
  input  logic              rst_n,
  // Raw core reset pin, read only by the assertions, which must stay quiet until the
  // synchronized reset has reached the flops
  input  logic              rst_pin_n,
  input  logic              scan_en,

  input  logic [3:0]        park_valid,
  input  logic [3:0]        park_last,
  input  logic [3:0][63:0]  park_data,
  output logic [3:0]        park_credit,

  output logic              direct_offer,
  output logic [1:0]        direct_offer_lane,
  output logic [63:0]       direct_offer_word,
  input  logic              direct_take,
  output logic              direct_copy,
  output logic [255:0]      direct_entry,

  output logic              queue_valid,
  output logic              queue_any,
  output logic [5:0]        queue_entry,
  input  logic              fetch_read_request,
  output logic              fetch_read_grant,

  output logic [255:0]      entry_data,

  input  logic              free_valid,
  input  logic [5:0]        free_entry,

  input  logic              refetch_mark,
  input  logic [8:0]        refetch_mark_seq,
  input  logic              handout_valid,
  input  logic [8:0]        handout_seq
);

  // Receivers
  logic [3:0]             receiver_full;
  logic [3:0][1:0]        receiver_beat;
  logic [255:0]           receiver_buffer [4];
  logic [3:0]             oldest_select;
  logic [3:0]             write_select;
  logic                   write_request;
  logic                   sram_write;
  logic [255:0]           write_entry;
  logic [3:0]             receiver_leave;
  logic [3:0]             direct_leave;

  for (genvar lane = 0; lane < 4; lane++) begin : g_receiver
    logic         receiver_clk;
    logic [255:0] message;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receiver_full[lane] <= 1'b0;
        receiver_beat[lane] <= 2'd0;
      end else begin
        if (park_valid[lane]) begin
          receiver_beat[lane] <= receiver_beat[lane] + 2'd1;
        end
        if (park_valid[lane] && park_last[lane]) begin
          receiver_full[lane] <= 1'b1;
          receiver_beat[lane] <= 2'd0;
        end else if (receiver_leave[lane]) begin
          receiver_full[lane] <= 1'b0;
        end
      end
    end

    idx_clock_gate u_receiver_gate (
      .clk       (clk),
      .enable    (park_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (receiver_clk)
    );

    // Beat 0 ends in the top word
    always_ff @(posedge receiver_clk) begin
      message <= {message[191:0], park_data[lane]};
    end

    // Entry layout: the four beats with the lane number in the low bits of beat 3, which the
    // lane sends as zero.
    assign receiver_buffer[lane] = {message[255:2], 2'(lane)};

    receiver_no_overwrite : assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
      !(park_valid[lane] && receiver_full[lane]));

    receiver_four_beats : assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
      park_valid[lane] |-> (park_last[lane] == (receiver_beat[lane] == 2'd3)));
  end

  // Direct offer: the lowest lane whose beat 2 (the burst fields) came in the last cycle and
  // now sits in the low word of its receiver, while its last beat is on the bus. The lane is
  // chosen from registers alone, so only the last beat's valid reaches the take.
  logic [3:0]   beat_two_seen;
  logic [1:0]   direct_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_two_seen <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        beat_two_seen[lane] <= park_valid[lane] && receiver_beat[lane] == 2'd2;
      end
    end
  end

  always_comb begin
    direct_offer_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (beat_two_seen[lane]) begin
        direct_offer_lane = 2'(lane);
      end
    end
  end

  assign direct_offer = (|beat_two_seen) && park_valid[direct_offer_lane];
  assign direct_offer_word = receiver_buffer[direct_offer_lane][63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_copy <= 1'b0;
    end else begin
      direct_copy <= direct_take;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_take) begin
      direct_lane <= direct_offer_lane;
    end
  end

  assign direct_leave = direct_copy ? (4'b0001 << direct_lane) : 4'b0000;

  direct_receiver_full : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    direct_copy |-> receiver_full[direct_lane]);

  // Lowest full lane is written, but not while a direct message is copied, so that both
  // share one receiver multiplexer.
  logic [3:0] write_candidates;
  logic [1:0] write_lane;
  logic [1:0] entry_lane;

  assign write_candidates = direct_copy ? 4'b0000 : receiver_full;

  always_comb begin
    oldest_select = 4'b0000;
    write_lane = 2'd0;
    if (write_candidates[0]) begin
      oldest_select = 4'b0001;
      write_lane = 2'd0;
    end else if (write_candidates[1]) begin
      oldest_select = 4'b0010;
      write_lane = 2'd1;
    end else if (write_candidates[2]) begin
      oldest_select = 4'b0100;
      write_lane = 2'd2;
    end else if (write_candidates[3]) begin
      oldest_select = 4'b1000;
      write_lane = 2'd3;
    end
  end

  assign entry_lane = direct_copy ? direct_lane : write_lane;
  assign write_entry = receiver_buffer[entry_lane];
  assign direct_entry = write_entry;

  // An SRAM write needs an entry picked ahead (see the free list)
  logic allocate_valid;

  assign write_request = |write_candidates;
  assign sram_write = write_request && allocate_valid;
  assign write_select = sram_write ? oldest_select : 4'b0000;
  assign receiver_leave = write_select | direct_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_credit <= 4'b0000;
    end else begin
      park_credit <= receiver_leave;
    end
  end

  // Free list. The next entry to write is picked a cycle ahead among the free entries other
  // than the current pick, which is also kept one-hot, so the pick waits neither on this
  // cycle's write or free nor on a decode. An entry freed in this cycle is seen from the next
  // one on.
  logic [63:0] free_map;
  logic [63:0] free_others;
  logic [63:0] allocate_onehot;
  logic [63:0] first_other_onehot;
  logic [5:0]  allocate_entry;
  logic [5:0]  first_other;
  logic        other_any;

  assign free_others = free_map & ~allocate_onehot;
  assign other_any = |free_others;

  // Lowest free entry in two levels of eight, one-hot first, then encoded
  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] lower;
    lower = 8'd0;
    for (int i = 1; i < 8; i++) begin
      lower[i] = lower[i - 1] | bits[i - 1];
    end
    return bits & ~lower;
  endfunction

  logic [7:0] group_any;
  logic [7:0] group_pick;

  for (genvar group = 0; group < 8; group++) begin : g_free_group
    logic [7:0] group_first;

    assign group_any[group] = |free_others[8 * group +: 8];
    assign group_first = lowest_of_eight(free_others[8 * group +: 8]);
    assign first_other_onehot[8 * group +: 8] = group_pick[group] ? group_first : 8'd0;
  end

  assign group_pick = lowest_of_eight(group_any);

  always_comb begin
    first_other = 6'd0;
    for (int entry = 0; entry < 64; entry++) begin
      if (first_other_onehot[entry]) begin
        first_other = first_other | 6'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sram_write || !allocate_valid) begin
      allocate_entry <= first_other;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      allocate_onehot <= 64'd0;
      allocate_valid <= 1'b0;
    end else begin
      if (sram_write) begin
        free_map[allocate_entry] <= 1'b0;
      end
      if (free_valid) begin
        free_map[free_entry] <= 1'b1;
      end
      if (sram_write || !allocate_valid) begin
        allocate_onehot <= first_other_onehot;
        allocate_valid <= other_any;
      end
    end
  end

  free_list_pick_free : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    allocate_valid |-> (free_map[allocate_entry] && allocate_onehot == (64'd1 << allocate_entry)));

  free_list_no_double_free : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    free_valid |-> !free_map[free_entry]);

  free_list_distinct : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    (sram_write && free_valid) |-> (free_entry != allocate_entry));

  // Refetch bits, three slots to a row as the sequence numbers run. Resolve marks a query a
  // cycle after its re-injection starts, and query-in clears the number in the cycle after it
  // hands it out, both from registers. The two never name the same number, because a number
  // that is being re-injected is in flight and cannot be handed out.
  logic [127:0][2:0] refetch_bits;

  function automatic logic slot_bit(input logic [2:0] row_bits, input logic [1:0] slot);
    case (slot)
      2'd0:    return row_bits[0];
      2'd1:    return row_bits[1];
      default: return row_bits[2];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refetch_bits <= '0;
    end else begin
      for (int row = 0; row < 128; row++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (handout_valid && handout_seq == {7'(row), 2'(slot)}) begin
            refetch_bits[row][slot] <= 1'b0;
          end else if (refetch_mark && refetch_mark_seq == {7'(row), 2'(slot)}) begin
            refetch_bits[row][slot] <= 1'b1;
          end
        end
      end
    end
  end

  refetch_mark_apart : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    (refetch_mark && handout_valid) |-> (refetch_mark_seq != handout_seq));

  refetch_slot_valid : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    !(refetch_mark && refetch_mark_seq[1:0] == 2'd3) && !(handout_valid && handout_seq[1:0] == 2'd3));

  // Class of the entry being written: park entry bits 127:120 and 68 hold its sequence number
  logic [8:0] write_seq;
  logic       write_refetch;
  logic       push_refetch;
  logic       push_first;

  assign write_seq = {write_entry[68], write_entry[127:120]};
  assign write_refetch = slot_bit(refetch_bits[write_seq[8:2]], write_seq[1:0]);
  assign push_refetch = sram_write && write_refetch;
  assign push_first = sram_write && !write_refetch;

  // A query parks again at least a lane pass after its re-injection, so its mark is in.
  refetch_mark_before_park : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    sram_write |-> !(refetch_mark && refetch_mark_seq == write_seq));

  // Fetch queues: a FIFO of entry numbers for each class. The choice between the two heads is
  // registered, so it lags the queues by a cycle: an entry written is offered a cycle later,
  // and no entry is offered in the cycle after a grant, when the registered choice may still
  // name the granted entry. The choice is made again in every cycle, so a refetch queued
  // while a first fetch is offered displaces it from the next cycle on unless it is granted
  // first. queue_any may stay high a cycle after both queues empty, which only delays the
  // direct path, and keeps the grant out of its input.
  logic [5:0]  refetch_order [64];
  logic [5:0]  refetch_head;
  logic [5:0]  refetch_tail;
  logic [6:0]  refetch_count;
  logic [5:0]  first_order [64];
  logic [5:0]  first_head;
  logic [5:0]  first_tail;
  logic [6:0]  first_count;
  logic        refetch_any;
  logic        first_any;
  logic [5:0]  queue_choice;
  logic        choice_refetch;
  logic        queue_choice_valid;
  logic        queue_granted;
  logic        pop_refetch;
  logic        pop_first;

  assign refetch_any = refetch_count != 7'd0;
  assign first_any = first_count != 7'd0;
  assign pop_refetch = fetch_read_grant && choice_refetch;
  assign pop_first = fetch_read_grant && !choice_refetch;

  // Both queues take the entry number at their tails and only the class's tail moves, so the
  // refetch bit reaches no write enable. The place past a tail is never a queued one, since a
  // queue that holds all 64 entries leaves no free entry to write.
  always_ff @(posedge clk) begin
    if (sram_write) begin
      refetch_order[refetch_tail] <= allocate_entry;
      first_order[first_tail] <= allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    queue_choice <= refetch_any ? refetch_order[refetch_head] : first_order[first_head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refetch_head <= 6'd0;
      refetch_tail <= 6'd0;
      refetch_count <= 7'd0;
      first_head <= 6'd0;
      first_tail <= 6'd0;
      first_count <= 7'd0;
      queue_any <= 1'b0;
      queue_choice_valid <= 1'b0;
      choice_refetch <= 1'b0;
      queue_granted <= 1'b0;
    end else begin
      if (push_refetch) begin
        refetch_tail <= refetch_tail + 6'd1;
      end
      if (pop_refetch) begin
        refetch_head <= refetch_head + 6'd1;
      end
      if (push_refetch && !pop_refetch) begin
        refetch_count <= refetch_count + 7'd1;
      end else if (pop_refetch && !push_refetch) begin
        refetch_count <= refetch_count - 7'd1;
      end

      if (push_first) begin
        first_tail <= first_tail + 6'd1;
      end
      if (pop_first) begin
        first_head <= first_head + 6'd1;
      end
      if (push_first && !pop_first) begin
        first_count <= first_count + 7'd1;
      end else if (pop_first && !push_first) begin
        first_count <= first_count - 7'd1;
      end

      queue_any <= refetch_any || first_any || sram_write;
      queue_choice_valid <= refetch_any || first_any;
      choice_refetch <= refetch_any;
      queue_granted <= fetch_read_grant;
    end
  end

  assign queue_valid = queue_choice_valid && !queue_granted;
  assign queue_entry = queue_choice;

  // Assertion helper: whether an entry number sits between a queue's head and tail
  function automatic logic queued_in(input logic [5:0] order [64], input logic [5:0] head,
                                     input logic [6:0] count, input logic [5:0] entry);
    for (int place = 0; place < 64; place++) begin
      if (7'(place) < count && order[6'(head + 6'(place))] == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The assertions take these as signals, since the simulator cannot sample an array argument.
  // They drive nothing else, so synthesis removes them.
  logic written_in_refetch;
  logic written_in_first;
  logic choice_in_refetch;
  logic choice_in_first;

  assign written_in_refetch = queued_in(refetch_order, refetch_head, refetch_count, allocate_entry);
  assign written_in_first = queued_in(first_order, first_head, first_count, allocate_entry);
  assign choice_in_refetch = queued_in(refetch_order, refetch_head, refetch_count, queue_choice);
  assign choice_in_first = queued_in(first_order, first_head, first_count, queue_choice);

  // Every entry is queued once, in one class, since an entry written is in neither queue.
  fetch_queue_entry_once : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    sram_write |-> (!written_in_refetch && !written_in_first));

  fetch_queue_one_class : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    !(pop_refetch && choice_in_first) && !(pop_first && choice_in_refetch));

  // The entries held are exactly the queued ones and the one read in the last cycle.
  fetch_queue_holds_written : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    32'(refetch_count) + 32'(first_count) + 32'(queue_granted) == 32'(64 - $countones(free_map)));

  fetch_queue_count_limit : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    refetch_count <= 7'd64 && first_count <= 7'd64 && 8'(refetch_count) + 8'(first_count) <= 8'd64);

  fetch_queue_no_overflow : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    !(push_refetch && refetch_count == 7'd64 && !pop_refetch) &&
    !(push_first && first_count == 7'd64 && !pop_first));

  fetch_queue_no_underflow : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    !(pop_refetch && !refetch_any) && !(pop_first && !first_any));

  fetch_queue_choice_written : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    fetch_read_grant |-> !free_map[queue_choice]);

  // No first fetch is offered over a refetch that was queued before the last cycle.
  fetch_queue_refetch_first : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    (queue_valid && !choice_refetch) |-> $past(!refetch_any));

  // The direct path is taken only with both queues empty, so it never passes a queued entry.
  direct_only_when_empty : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    direct_take |-> (direct_offer && !queue_any && !queue_valid &&
                     refetch_count == 7'd0 && first_count == 7'd0));

  // Port arbitration: receiver writes first, then fetch reads
  assign fetch_read_grant = fetch_read_request && queue_valid && !sram_write;

  logic         sram_enable;
  logic [5:0]   sram_address;

  assign sram_enable = sram_write || fetch_read_grant;
  assign sram_address = sram_write ? allocate_entry : queue_entry;

  idx_sram_64x256 u_buffer (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_address),
    .wd_in   (write_entry),
    .rd_out  (entry_data)
  );

endmodule
