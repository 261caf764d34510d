// Full-key resolve and the re-injection bus.
// Each fetch ID keeps its parked query in a table loaded by the fetch unit. Every returned
// beat is compared with the query's key, and per ID we count the separators at most the key
// and keep the fence of the last of them. A re-injection starts on the bus in the cycle its
// last beat is registered when the bus and the lane's receiver are free, because only the
// third beat needs the count; any other completed ID is taken in turn into a hold register
// and from there re-injected or, after the third pass or a fetch error, sent to the reorder
// buffer. The ID is released as the last beat of its message is formed. The bus also
// carries node writes from the configuration unit. Every re-injection marks its sequence
// number for the park buffer, whose next fetch of that query is then a refetch.
module idx_resolve (
  input  logic                clk,
  input  logic                rst_n,
  // Raw core reset pin, read only by the assertions, which must stay quiet until the
  // synchronized reset has reached the flops
  input  logic                rst_pin_n,
  input  logic                scan_en,

  input  logic                table_load,
  input  logic [2:0]          table_load_id,
  // Only the fields that the re-injection and the result need are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        table_load_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                beat_valid,
  input  logic [2:0]          beat_id,
  input  logic [127:0]        beat_data,
  input  logic                beat_error,
  input  logic                beat_last,
  output logic [7:0]          release_mask,

  output logic                fin_valid,
  input  logic                fin_ready,
  output logic [1:0]          fin_lane,
  output logic [8:0]          fin_seq,
  output logic [15:0]         fin_tag,
  output logic [1:0]          fin_status,
  output logic [19:0]         fin_leaf,
  output logic                fin_restarted,

  output logic [3:0]          reinj_valid,
  output logic                reinj_write,
  output logic                reinj_last,
  output logic [63:0]         reinj_data,
  input  logic [3:0]          reinj_credit,
  input  logic [3:0]          node_write_done,

  input  logic                nw_valid,
  input  logic [1:0]          nw_lane,
  input  logic [7:0]          nw_node,
  input  logic [383:0]        nw_line,
  output logic                nw_done,

  output logic                refetch_mark,
  output logic [8:0]          refetch_mark_seq,

  output logic                ev_fetch_error
);

  // Query table, one row per fetch ID
  typedef struct packed {
    logic [127:0] key;
    logic [8:0]   seq;
    logic [15:0]  tag;
    logic [1:0]   pass;
    logic [3:0]   lo;
    logic         restarted;
    logic [19:0]  child_base;
    logic [3:0]   fence_byte;
    logic [7:0]   fence_value;
    logic [17:0]  write_count;
    logic [1:0]   lane;
  } parked_t;

  parked_t row [8];

  // Park entry: key 255:128, seq[7:0] 127:120, tag 119:104, pass 103:102, lo 101:98,
  // restarted 69, seq[8] 68, child base 63:44, fence 43:32, write count 31:14, lane 1:0
  parked_t loaded;

  assign loaded = '{key: table_load_entry[255:128],
                    seq: {table_load_entry[68], table_load_entry[127:120]},
                    tag: table_load_entry[119:104],
                    pass: table_load_entry[103:102],
                    lo: table_load_entry[101:98],
                    restarted: table_load_entry[69],
                    child_base: table_load_entry[63:44],
                    fence_byte: table_load_entry[43:40],
                    fence_value: table_load_entry[39:32],
                    write_count: table_load_entry[31:14],
                    lane: table_load_entry[1:0]};

  for (genvar id = 0; id < 8; id++) begin : g_row
    logic    row_clk;
    parked_t stored;

    idx_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (table_load && table_load_id == 3'(id)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= loaded;
    end

    assign row[id] = stored;
  end

  // Node-write counts of the lanes, as the lanes report their writes done
  logic [3:0][17:0] lane_write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (node_write_done[lane]) begin
          lane_write_count[lane] <= lane_write_count[lane] + 18'd1;
        end
      end
    end
  end

  // A third pass ends here, so its count is checked here, registered per ID. A parked count
  // never runs ahead of the lane's count here, because a lane reports a write before any
  // read that sees it can park, so a write reported in this cycle makes every row of its
  // lane stale after the edge. A row is loaded at least three cycles before its first beat.
  logic [7:0] id_stale;

  always_ff @(posedge clk) begin
    for (int id = 0; id < 8; id++) begin
      id_stale[id] <= node_write_done[row[id].lane] ||
                      lane_write_count[row[id].lane] != row[id].write_count;
    end
  end

  // Node write state, used by the decision and the bus
  typedef enum logic [1:0] {
    NW_IDLE,
    NW_SEND,
    NW_WAIT,
    NW_CLOSE
  } node_write_state_t;

  node_write_state_t node_write_state;
  logic [3:0]        write_in_flight;

  // While a node write to its lane is on its way a third pass waits, and if the count has
  // moved it is re-injected and the lane restarts it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_in_flight
    assign write_in_flight[lane] = nw_lane == 2'(lane) &&
                                   (node_write_state == NW_SEND || node_write_state == NW_WAIT);
  end

  // Byte compare of the registered beat against its query's key. Each reader of the table
  // takes only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  parked_t       beat_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          compare_valid;
  logic [2:0]    compare_id;
  logic [127:0]  compare_data;
  logic          compare_last;
  logic          compare_started;
  logic [15:0]   byte_equal;
  logic [15:0]   byte_below;
  logic          fast_start;

  assign beat_row = row[beat_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= beat_valid;
    end
  end

  // Qualified by compare_valid, so loaded every cycle
  always_ff @(posedge clk) begin
    compare_id <= beat_id;
    compare_data <= beat_data;
    compare_last <= beat_last;
    compare_started <= fast_start;
    for (int b = 0; b < 16; b++) begin
      byte_equal[b] <= beat_data[127 - 8 * b -: 8] == beat_row.key[127 - 8 * b -: 8];
      byte_below[b] <= beat_data[127 - 8 * b -: 8] < beat_row.key[127 - 8 * b -: 8];
    end
  end

  // Separator at most the key, first differing byte
  logic          at_most_key;
  logic [3:0]    differ_byte;
  logic [7:0]    differ_value;

  always_comb begin
    differ_byte = 4'd15;
    at_most_key = 1'b1;
    for (int b = 15; b >= 0; b--) begin
      if (!byte_equal[b]) begin
        differ_byte = 4'(b);
        at_most_key = byte_below[b];
      end
    end
    differ_value = compare_data[127 - 8 * differ_byte -: 8];
  end

  // Per-ID accumulation. Errors are gathered a stage earlier than the counts, so that the
  // last beat's start decision sees every earlier beat's status.
  logic [7:0]        id_done;
  logic [7:0][3:0]   id_count;
  logic [7:0]        id_error;
  logic [7:0][3:0]   id_fence_byte;
  logic [7:0][7:0]   id_fence_value;
  logic [7:0]        completed;
  logic [7:0]        pick;
  logic              take;
  logic              take_done;
  logic              take_compare;
  logic [7:0]        done_pick;

  assign completed = (compare_valid && compare_last && !compare_started) ?
                     (8'd1 << compare_id) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_done <= 8'd0;
      id_count <= '0;
      id_error <= 8'd0;
    end else begin
      for (int id = 0; id < 8; id++) begin
        if (release_mask[id]) begin
          id_count[id] <= 4'd0;
          id_error[id] <= 1'b0;
        end else begin
          if (compare_valid && at_most_key && compare_id == 3'(id)) begin
            id_count[id] <= id_count[id] + 4'd1;
          end
          if (beat_valid && beat_error && beat_id == 3'(id)) begin
            id_error[id] <= 1'b1;
          end
        end
      end
      id_done <= (id_done & ~(take_done ? done_pick : 8'd0)) | (take_compare ? 8'd0 : completed);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && at_most_key) begin
      id_fence_byte[compare_id] <= differ_byte;
      id_fence_value[compare_id] <= differ_value;
    end
  end

  beat_on_open_id : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    compare_valid |-> !id_done[compare_id]);

  // Take a completed ID in turn: the lowest one above the last taken, else the lowest. With
  // none waiting, an ID whose last beat is in the compare stage is taken at once. The waiting
  // ones are picked from registers alone, one-hot, and the two sources meet at the end.
  logic [7:0]    turn_mask;
  logic [7:0]    done_ahead;
  logic [7:0]    pick_from;
  logic [2:0]    take_id;
  logic          hold_valid;
  logic [2:0]    hold_id;
  logic          hold_leave;

  assign done_ahead = id_done & turn_mask;
  assign pick_from = (|done_ahead) ? done_ahead : id_done;

  always_comb begin
    logic [7:0] lower;
    lower = 8'd0;
    for (int id = 1; id < 8; id++) begin
      lower[id] = lower[id - 1] | pick_from[id - 1];
    end
    done_pick = pick_from & ~lower;
  end

  assign take_done = !hold_valid && (|id_done);
  assign take_compare = !hold_valid && !(|id_done) && (|completed);
  assign take = take_done || take_compare;
  assign pick = take_done ? done_pick : completed;

  always_comb begin
    take_id = compare_id;
    if (take_done) begin
      take_id = 3'd0;
      for (int id = 0; id < 8; id++) begin
        if (done_pick[id]) begin
          take_id = take_id | 3'(id);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= 8'hff;
      hold_valid <= 1'b0;
    end else begin
      if (take) begin
        turn_mask <= ~(pick | (pick - 8'd1));
        hold_valid <= 1'b1;
      end else if (hold_leave) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // The error is complete once the last beat has left the response register, so it is taken
  // with the ID, as are the lane and pass that the decision needs.
  logic          hold_error;
  logic          hold_third;
  logic [1:0]    hold_lane;
  logic          take_error;
  logic          take_third;
  logic [1:0]    take_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  parked_t       compare_row;
  /* verilator lint_on UNUSEDSIGNAL */

  assign compare_row = row[compare_id];

  always_comb begin
    take_error = id_error[compare_id];
    take_third = compare_row.pass == 2'd3;
    take_lane = compare_row.lane;
    if (take_done) begin
      take_error = 1'b0;
      take_third = 1'b0;
      take_lane = 2'd0;
      for (int id = 0; id < 8; id++) begin
        take_error = take_error | (done_pick[id] & id_error[id]);
        take_third = take_third | (done_pick[id] & row[id].pass == 2'd3);
        take_lane = take_lane | ({2{done_pick[id]}} & row[id].lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_id <= take_id;
      hold_error <= take_error;
      hold_third <= take_third;
      hold_lane <= take_lane;
    end
  end

  // Decision on the held ID, whose counts are complete
  /* verilator lint_off UNUSEDSIGNAL */
  parked_t       hold_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          hold_final;
  logic          hold_wait;
  logic [3:0]    hold_child;
  logic [19:0]   hold_leaf;

  assign hold_row = row[hold_id];
  assign hold_final = hold_error || (hold_third && !id_stale[hold_id]);
  assign hold_wait = !hold_error && hold_third && write_in_flight[hold_lane];
  assign hold_child = hold_row.lo + id_count[hold_id];
  assign hold_leaf = hold_row.child_base + {16'd0, hold_child};

  parked_pass_valid : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    hold_valid |-> (hold_row.pass != 2'd0 && hold_lane == hold_row.lane &&
                    hold_error == id_error[hold_id]));

  // Final result to the reorder buffer
  logic          fin_load;

  assign fin_load = hold_valid && hold_final && !hold_wait && (!fin_valid || fin_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      ev_fetch_error <= 1'b0;
    end else begin
      ev_fetch_error <= fin_valid && fin_ready && fin_status == 2'd2;
      if (fin_load) begin
        fin_valid <= 1'b1;
      end else if (fin_ready) begin
        fin_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fin_load) begin
      fin_lane <= hold_lane;
      fin_seq <= hold_row.seq;
      fin_tag <= hold_row.tag;
      fin_status <= hold_error ? 2'd2 : 2'd0;
      fin_leaf <= hold_error ? 20'd0 : hold_leaf;
      fin_restarted <= hold_row.restarted;
    end
  end

  // Re-injection credits, one per lane
  logic [3:0]    credit;
  logic          slow_start;
  logic          reinject_start;
  logic [2:0]    start_id;
  logic [1:0]    start_lane;
  logic          node_write_start;
  logic          bus_busy;
  logic          bus_write;
  logic [2:0]    bus_beat;
  logic [1:0]    bus_lane;
  logic [2:0]    bus_id;
  logic          bus_final_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'b1111;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (reinj_credit[lane]) begin
          credit[lane] <= 1'b1;
        end else if (reinject_start && start_lane == 2'(lane)) begin
          credit[lane] <= 1'b0;
        end
      end
    end
  end

  credit_no_overflow : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1)
    (reinj_credit & credit) == 4'b0000);

  // A node write goes ahead of a re-injection; both wait for an idle bus. The held ID starts
  // from the hold register; with the hold register empty, a re-injection whose last beat is
  // in the response register starts at once.
  logic          beat_error_all;
  logic          beat_reinject;

  assign beat_error_all = id_error[beat_id] || beat_error;
  assign beat_reinject = !beat_error_all &&
                         (beat_row.pass != 2'd3 ||
                          (id_stale[beat_id] && !write_in_flight[beat_row.lane]));

  assign node_write_start = !bus_busy && nw_valid && node_write_state == NW_IDLE;
  assign slow_start = hold_valid && !hold_final && !hold_wait && !bus_busy && !node_write_start &&
                      credit[hold_lane];
  assign fast_start = beat_valid && beat_last && beat_reinject && !hold_valid && !bus_busy &&
                      !node_write_start && credit[beat_row.lane];
  assign reinject_start = slow_start || fast_start;
  assign start_id = hold_valid ? hold_id : beat_id;
  assign start_lane = hold_valid ? hold_lane : beat_row.lane;
  assign hold_leave = fin_load || slow_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_write_state <= NW_IDLE;
      nw_done <= 1'b0;
    end else begin
      nw_done <= 1'b0;
      case (node_write_state)
        NW_IDLE: begin
          if (node_write_start) begin
            node_write_state <= NW_SEND;
          end
        end
        NW_SEND: begin
          if (bus_final_beat) begin
            node_write_state <= NW_WAIT;
          end
        end
        NW_WAIT: begin
          if (node_write_done[nw_lane]) begin
            nw_done <= 1'b1;
            node_write_state <= NW_CLOSE;
          end
        end
        default: begin
          // The request stays up until the configuration unit has seen the done pulse.
          if (!nw_valid) begin
            node_write_state <= NW_IDLE;
          end
        end
      endcase
    end
  end

  // Bus sequencer. Beat 0 is formed in the start cycle, and bus_beat counts the beat formed
  // in each later cycle. A node write has seven beats and a re-injection four.
  assign bus_final_beat = bus_busy && (bus_write ? bus_beat == 3'd6 : bus_beat == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_busy <= 1'b0;
      bus_write <= 1'b0;
      bus_beat <= 3'd0;
      bus_lane <= 2'd0;
    end else begin
      if (node_write_start) begin
        bus_busy <= 1'b1;
        bus_write <= 1'b1;
        bus_beat <= 3'd1;
        bus_lane <= nw_lane;
      end else if (reinject_start) begin
        bus_busy <= 1'b1;
        bus_write <= 1'b0;
        bus_beat <= 3'd1;
        bus_lane <= start_lane;
      end else if (bus_final_beat) begin
        bus_busy <= 1'b0;
      end else if (bus_busy) begin
        bus_beat <= bus_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reinject_start) begin
      bus_id <= start_id;
    end
  end

  // The ID is free again once its message no longer needs the table
  always_comb begin
    release_mask = 8'd0;
    if (fin_load) begin
      release_mask[hold_id] = 1'b1;
    end
    if (bus_final_beat && !bus_write) begin
      release_mask[bus_id] = 1'b1;
    end
  end

  // Third beat of a re-injection, from the counts complete since the last beat's compare
  /* verilator lint_off UNUSEDSIGNAL */
  parked_t       bus_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]    bus_count;
  logic [3:0]    bus_child;
  logic [7:0]    next_node;
  logic [3:0]    next_fence_byte;
  logic [7:0]    next_fence_value;
  logic [63:0]   reinject_info;

  assign bus_row = row[bus_id];

  // Refetch mark, in the cycle after the start, from the bus registers
  assign refetch_mark = bus_busy && !bus_write && bus_beat == 3'd1;
  assign refetch_mark_seq = bus_row.seq;

  assign bus_count = id_count[bus_id];
  assign bus_child = bus_row.lo + bus_count;
  assign next_node = bus_row.child_base[7:0] + {4'd0, bus_child};
  assign next_fence_byte = (bus_count == 4'd0) ? bus_row.fence_byte : id_fence_byte[bus_id];
  assign next_fence_value = (bus_count == 4'd0) ? bus_row.fence_value : id_fence_value[bus_id];

  assign reinject_info = {bus_row.seq[7:0], bus_row.tag, bus_row.pass == 2'd2, next_node,
                          next_fence_byte, next_fence_value, bus_row.restarted,
                          bus_row.write_count};

  // Bus output registers
  logic [63:0]   bus_data;

  always_comb begin
    if (node_write_start) begin
      bus_data = {56'd0, nw_node};
    end else if (reinject_start) begin
      bus_data = hold_valid ? hold_row.key[127:64] : beat_row.key[127:64];
    end else if (bus_write) begin
      case (bus_beat)
        3'd1: bus_data = nw_line[63:0];
        3'd2: bus_data = nw_line[127:64];
        3'd3: bus_data = nw_line[191:128];
        3'd4: bus_data = nw_line[255:192];
        3'd5: bus_data = nw_line[319:256];
        default: bus_data = nw_line[383:320];
      endcase
    end else if (bus_beat == 3'd1) begin
      bus_data = bus_row.key[63:0];
    end else if (bus_beat == 3'd2) begin
      bus_data = reinject_info;
    end else begin
      bus_data = {63'd0, bus_row.seq[8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinj_valid <= 4'b0000;
      reinj_write <= 1'b0;
      reinj_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        reinj_valid[lane] <= (node_write_start && nw_lane == 2'(lane)) ||
                             (reinject_start && start_lane == 2'(lane)) ||
                             (bus_busy && bus_lane == 2'(lane));
      end
      reinj_write <= node_write_start || (bus_busy && bus_write);
      reinj_last <= bus_final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (node_write_start || reinject_start || bus_busy) begin
      reinj_data <= bus_data;
    end
  end

endmodule
