// AR master for the full-key fetches, one burst on each of the eight IDs.
// The operand stage takes a parked query's burst fields either straight from a park receiver
// while its last beat arrives, when nothing is queued and the stage is free, or from the park
// buffer, read in turn. The burst address is formed from the operands into the AR register,
// and the whole entry is handed to resolve's table under the ID that the burst takes.
// Returned beats are registered at the port and passed on to resolve with their ID. The AR
// register and the ID table see only the reset of both domains: a core reset alone marks
// the outstanding IDs orphaned, and their beats are taken and dropped.
module idx_fetch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                both_rst_n,
  input  logic                clear_n,
  input  logic                both_clear_n,
  input  logic                rst_pin_n,
  input  logic                rst_reg_pin_n,

  input  logic [3:0][43:0]    fullkey_base,

  output logic                fetch_arvalid,
  input  logic                fetch_arready,
  output logic [43:0]         fetch_araddr,
  output logic [3:0]          fetch_arlen,
  output logic [2:0]          fetch_arid,
  input  logic                fetch_rvalid,
  output logic                fetch_rready,
  input  logic [127:0]        fetch_rdata,
  input  logic [2:0]          fetch_rid,
  input  logic [1:0]          fetch_rresp,
  input  logic                fetch_rlast,

  input  logic                direct_offer,
  input  logic [1:0]          direct_offer_lane,
  // Only the burst fields of beat 2 are taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         direct_offer_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                direct_take,
  input  logic                direct_copy,
  input  logic [255:0]        direct_entry,

  input  logic                queue_valid,
  input  logic                queue_any,
  input  logic [5:0]          queue_entry,
  output logic                fetch_read_request,
  input  logic                fetch_read_grant,
  input  logic [255:0]        entry_data,
  output logic                free_valid,
  output logic [5:0]          free_entry,

  output logic                table_load,
  output logic [2:0]          table_load_id,
  output logic [255:0]        table_load_entry,

  output logic                beat_valid,
  output logic [2:0]          beat_id,
  output logic [127:0]        beat_data,
  output logic                beat_error,
  output logic                beat_last,
  input  logic [7:0]          release_mask,

  output logic                ev_fetch,
  output logic                ev_dropped
);

  // ID table state
  logic [7:0]         id_busy;
  logic [7:0]         id_done;
  logic [7:0]         id_orphan;
  logic [2:0]         free_id;
  logic               free_any;

  always_comb begin
    free_id = 3'd0;
    free_any = 1'b0;
    for (int id = 7; id >= 0; id--) begin
      if (!id_busy[id]) begin
        free_id = 3'(id);
        free_any = 1'b1;
      end
    end
  end

  // Entry read and address operands
  logic          read_pending;
  logic          operand_valid;
  logic [5:0]    read_entry;
  logic [2:0]    operand_id;
  logic [43:0]   operand_base;
  logic [31:0]   operand_offset;
  logic [3:0]    operand_length;
  logic          ar_valid;
  logic          ar_load;

  // A request is taken into the operand stage only while the AR register is empty. One held
  // there by fetch_arready low then keeps the next in the park buffer, where a refetch that
  // becomes ready meanwhile still goes ahead of it, and its ID is chosen when it moves up.
  assign fetch_read_request = queue_valid && free_any && !read_pending && !operand_valid &&
                              !ar_valid;

  // Direct path: only with nothing queued, so no queued entry is passed
  assign direct_take = direct_offer && free_any && !queue_any && !queue_valid && !read_pending &&
                       !operand_valid && !ar_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      read_pending <= fetch_read_grant;
      if (read_pending || direct_take) begin
        operand_valid <= 1'b1;
      end else if (ar_load) begin
        operand_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read_grant) begin
      read_entry <= queue_entry;
    end
  end

  // The entry is in resolve's table from here on, so its park buffer place is free.
  assign free_valid = read_pending;
  assign free_entry = read_entry;

  // Park entry: key in 255:128, lo 101:98, hi 97:94, full-key address 93:70, lane 1:0. In
  // beat 2 alone: lo 37:34, hi 33:30, full-key address 29:6.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      operand_id <= free_id;
      operand_base <= fullkey_base[entry_data[1:0]];
      operand_offset <= {entry_data[93:70], entry_data[101:98], 4'b0000};
      operand_length <= entry_data[97:94] - entry_data[101:98] - 4'd1;
    end else if (direct_take) begin
      operand_id <= free_id;
      operand_base <= fullkey_base[direct_offer_lane];
      operand_offset <= {direct_offer_word[29:6], direct_offer_word[37:34], 4'b0000};
      operand_length <= direct_offer_word[33:30] - direct_offer_word[37:34] - 4'd1;
    end
  end

  // Entries to resolve's table. A direct message is copied in the cycle after its operands,
  // when its receiver is full; a park buffer read cannot be pending then, because the direct
  // path was taken with nothing queued.
  assign table_load = read_pending || direct_copy;
  assign table_load_id = direct_copy ? operand_id : free_id;
  assign table_load_entry = direct_copy ? direct_entry : entry_data;

  // AR register
  assign ar_load = operand_valid && !ar_valid;

  // The valid also clears asynchronously, in the cycle in which both domains are in reset,
  // from both_clear_n and not from both_rst_n, which can glitch as one reset rises while
  // the other falls.
  always_ff @(posedge clk or negedge both_clear_n) begin
    if (!both_clear_n) begin
      ar_valid <= 1'b0;
    end else if (!both_rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_valid && fetch_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      fetch_arid <= 3'd0;
      fetch_arlen <= 4'd0;
    end else if (ar_load) begin
      fetch_arid <= operand_id;
      fetch_arlen <= operand_length;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      fetch_araddr <= operand_base + {12'd0, operand_offset};
    end
  end

  // No other request takes an ID between the operand load and the AR load, so the ID chosen
  // for the operands is still free.
  id_free_at_load : assert property (@(posedge clk)
    disable iff (both_rst_n !== 1'b1 || (rst_pin_n !== 1'b1 && rst_reg_pin_n !== 1'b1))
    ar_load |-> !id_busy[operand_id]);

  table_loads_apart : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    !(read_pending && direct_copy));

  // The request stays presented through a core reset, and only a reset of both domains
  // takes it back. One taken at the first edge after the second pin falls is lost with the
  // ID table at the next edge.
  assign fetch_arvalid = ar_valid;

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      ev_fetch <= 1'b0;
    end else begin
      ev_fetch <= ar_valid && fetch_arready;
    end
  end

  // Response input register
  logic          response_valid;
  logic [2:0]    response_id;
  logic [127:0]  response_data;
  logic          response_error;
  logic          response_last;

  // The ready is low from the cycle in which the core domain enters reset until the cycle
  // after it leaves. A beat taken at the first edge after the pin falls is in the input
  // register while the synchronized reset is low. It still updates the ID table, so its
  // ID is orphaned, or freed by a last beat, but it is not passed to resolve.
  logic          ready_q;
  logic          response_taken;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rst_n;
    end
  end

  assign fetch_rready = ready_q;

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fetch_rvalid && ready_q;
    end
  end

  assign response_taken = response_valid;

  // Qualified by response_valid, so loaded every cycle
  always_ff @(posedge clk) begin
    response_id <= fetch_rid;
    response_data <= fetch_rdata;
    response_error <= fetch_rresp != 2'b00;
    response_last <= fetch_rlast;
  end

  response_on_busy_id : assert property (@(posedge clk)
    disable iff (both_rst_n !== 1'b1 || (rst_pin_n !== 1'b1 && rst_reg_pin_n !== 1'b1))
    response_valid |-> (id_busy[response_id] && !id_done[response_id]));

  // ID table update
  logic          orphan_beat;
  logic [7:0]    busy_next;
  logic [7:0]    done_next;
  logic [7:0]    orphan_next;

  assign orphan_beat = response_taken && id_orphan[response_id];

  always_comb begin
    busy_next = id_busy;
    done_next = id_done;
    orphan_next = id_orphan;
    if (ar_load) begin
      busy_next[operand_id] = 1'b1;
      done_next[operand_id] = 1'b0;
      orphan_next[operand_id] = 1'b0;
    end
    if (response_taken && response_last) begin
      if (id_orphan[response_id]) begin
        busy_next[response_id] = 1'b0;
        orphan_next[response_id] = 1'b0;
      end else begin
        done_next[response_id] = 1'b1;
      end
    end
    busy_next = busy_next & ~release_mask;
    done_next = done_next & ~release_mask;
    // Core reset alone: a completed ID is lost with resolve and is free again, and every
    // other busy ID, also one still held in the AR register, waits for its response.
    if (!rst_n) begin
      orphan_next = orphan_next | (busy_next & ~done_next);
      busy_next = busy_next & ~done_next;
      done_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      id_busy <= 8'd0;
      id_done <= 8'd0;
      id_orphan <= 8'd0;
    end else begin
      id_busy <= busy_next;
      id_done <= done_next;
      id_orphan <= orphan_next;
    end
  end

  // Resolve releases an ID only after its last beat has set the done bit.
  release_of_done_id : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    (release_mask & ~id_done) == 8'd0);

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      ev_dropped <= 1'b0;
    end else begin
      ev_dropped <= orphan_beat && response_last;
    end
  end

  // Beats to resolve
  assign beat_valid = response_taken && rst_n && !id_orphan[response_id];
  assign beat_id = response_id;
  assign beat_data = response_data;
  assign beat_error = response_error;
  assign beat_last = response_last;

endmodule
