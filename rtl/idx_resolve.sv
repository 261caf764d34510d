// Full-key resolve and the re-injection bus.
// Every returned beat is compared with the query's key, and per fetch ID we count the
// separators at most the key and keep the fence of the last of them. A completed ID is
// taken in turn, its park entry read back and freed, and the query either re-injected into
// its lane for the next pass or, after the third pass or a fetch error, sent to the reorder
// buffer. The re-injection bus also carries node writes from the configuration unit.
module idx_resolve (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic [2:0]          beat_id,
  input  logic [5:0]          beat_entry,
  input  logic [127:0]        beat_key,
  input  logic [127:0]        beat_data,
  input  logic                beat_error,
  input  logic                beat_last,
  output logic                release_valid,
  output logic [2:0]          release_id,

  output logic                resolve_read_request,
  output logic [5:0]          resolve_read_entry,
  input  logic                resolve_read_grant,
  // Each reader takes only its own fields of the entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        entry_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                free_valid,
  output logic [5:0]          free_entry,

  output logic                fin_valid,
  input  logic                fin_ready,
  output logic [1:0]          fin_lane,
  output logic [7:0]          fin_seq,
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

  output logic                ev_fetch_error
);

  // Byte compare
  logic          compare_valid;
  logic [2:0]    compare_id;
  logic [5:0]    compare_entry;
  logic [127:0]  compare_data;
  logic          compare_error;
  logic          compare_last;
  logic [15:0]   byte_equal;
  logic [15:0]   byte_below;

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
    compare_entry <= beat_entry;
    compare_data <= beat_data;
    compare_error <= beat_error;
    compare_last <= beat_last;
    for (int b = 0; b < 16; b++) begin
      byte_equal[b] <= beat_data[127 - 8 * b -: 8] == beat_key[127 - 8 * b -: 8];
      byte_below[b] <= beat_data[127 - 8 * b -: 8] < beat_key[127 - 8 * b -: 8];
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

  // Per-ID accumulation
  logic [7:0]        id_done;
  logic [7:0][3:0]   id_count;
  logic [7:0]        id_error;
  logic [7:0][3:0]   id_fence_byte;
  logic [7:0][7:0]   id_fence_value;
  logic [7:0][5:0]   id_entry;
  logic              take;
  logic [2:0]        take_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_done <= 8'd0;
      id_count <= '0;
      id_error <= 8'd0;
    end else begin
      if (compare_valid) begin
        if (at_most_key) begin
          id_count[compare_id] <= id_count[compare_id] + 4'd1;
        end
        if (compare_error) begin
          id_error[compare_id] <= 1'b1;
        end
        if (compare_last) begin
          id_done[compare_id] <= 1'b1;
        end
      end
      if (take) begin
        id_done[take_id] <= 1'b0;
        id_count[take_id] <= 4'd0;
        id_error[take_id] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && at_most_key) begin
      id_fence_byte[compare_id] <= differ_byte;
      id_fence_value[compare_id] <= differ_value;
    end
    if (compare_valid && compare_last) begin
      id_entry[compare_id] <= compare_entry;
    end
  end

  beat_on_open_id : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    compare_valid |-> !id_done[compare_id]);

  // Take a completed ID in turn: the lowest one above the last taken, else the lowest
  logic [7:0]    turn_mask;
  logic [7:0]    done_ahead;
  logic [7:0]    pick_candidates;
  logic [7:0]    pick;
  logic          hold_valid;

  assign done_ahead = id_done & turn_mask;
  assign pick_candidates = (|done_ahead) ? done_ahead : id_done;
  assign pick = pick_candidates & (~pick_candidates + 8'd1);
  assign take = !hold_valid && (|id_done);

  // The fetch ID is free again as soon as its counts are taken
  assign release_valid = take;
  assign release_id = take_id;

  always_comb begin
    take_id = 3'd0;
    for (int id = 0; id < 8; id++) begin
      if (pick[id]) begin
        take_id = 3'(id);
      end
    end
  end

  // Completion held for its entry read
  logic [5:0]    hold_entry;
  logic [3:0]    hold_count;
  logic          hold_error;
  logic [3:0]    hold_fence_byte;
  logic [7:0]    hold_fence_value;
  logic          read_pending;
  logic          message_valid;
  logic          message_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= 8'hff;
      hold_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= resolve_read_grant;
      if (take) begin
        turn_mask <= ~(pick | (pick - 8'd1));
        hold_valid <= 1'b1;
      end else if (resolve_read_grant) begin
        hold_valid <= 1'b0;
      end
    end
  end

  logic [5:0]    pick_entry;
  logic [3:0]    pick_count;
  logic          pick_error;
  logic [3:0]    pick_fence_byte;
  logic [7:0]    pick_fence_value;

  always_comb begin
    pick_entry = '0;
    pick_count = '0;
    pick_error = 1'b0;
    pick_fence_byte = '0;
    pick_fence_value = '0;
    for (int id = 0; id < 8; id++) begin
      pick_entry = pick_entry | ({6{pick[id]}} & id_entry[id]);
      pick_count = pick_count | ({4{pick[id]}} & id_count[id]);
      pick_error = pick_error | (pick[id] & id_error[id]);
      pick_fence_byte = pick_fence_byte | ({4{pick[id]}} & id_fence_byte[id]);
      pick_fence_value = pick_fence_value | ({8{pick[id]}} & id_fence_value[id]);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_entry <= pick_entry;
      hold_count <= pick_count;
      hold_error <= pick_error;
      hold_fence_byte <= pick_fence_byte;
      hold_fence_value <= pick_fence_value;
    end
  end

  // The entry is read only when the message register is free, because the read data is
  // valid for one cycle.
  assign resolve_read_request = hold_valid && !read_pending && !message_valid;
  assign resolve_read_entry = hold_entry;

  assign free_valid = read_pending;
  assign free_entry = hold_entry;

  // Message register
  logic [1:0]    message_lane;
  logic [127:0]  message_key;
  logic [7:0]    message_seq;
  logic [15:0]   message_tag;
  logic [1:0]    message_pass;
  logic [3:0]    message_lo;
  logic          message_restarted;
  logic [19:0]   message_child_base;
  logic [3:0]    message_park_fence_byte;
  logic [7:0]    message_park_fence_value;
  logic [17:0]   message_write_count;
  logic [3:0]    message_count;
  logic          message_error;
  logic [3:0]    message_fence_byte;
  logic [7:0]    message_fence_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      if (read_pending) begin
        message_valid <= 1'b1;
      end else if (message_done) begin
        message_valid <= 1'b0;
      end
    end
  end

  // Park entry: key 255:128, seq 127:120, tag 119:104, pass 103:102, lo 101:98,
  // restarted 69, child base 63:44, fence 43:32, write count 31:14, lane 1:0
  logic message_clk;

  idx_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_lane <= entry_data[1:0];
    message_key <= entry_data[255:128];
    message_seq <= entry_data[127:120];
    message_tag <= entry_data[119:104];
    message_pass <= entry_data[103:102];
    message_lo <= entry_data[101:98];
    message_restarted <= entry_data[69];
    message_child_base <= entry_data[63:44];
    message_park_fence_byte <= entry_data[43:40];
    message_park_fence_value <= entry_data[39:32];
    message_write_count <= entry_data[31:14];
    message_count <= hold_count;
    message_error <= hold_error;
    message_fence_byte <= hold_fence_byte;
    message_fence_value <= hold_fence_value;
  end

  // Node write state, used by the decision and the bus
  typedef enum logic [1:0] {
    NW_IDLE,
    NW_SEND,
    NW_WAIT,
    NW_CLOSE
  } node_write_state_t;

  node_write_state_t node_write_state;

  // Node-write counts of the lanes, as the lanes report their writes done. A third pass
  // ends here, so its count is checked here: while a node write to its lane is on its way
  // the query waits, and if the count has moved it is re-injected and the lane restarts it.
  logic [3:0][17:0] lane_write_count;
  logic [3:0]       write_in_flight;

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

  for (genvar lane = 0; lane < 4; lane++) begin : g_in_flight
    assign write_in_flight[lane] = nw_lane == 2'(lane) &&
                                   (node_write_state == NW_SEND || node_write_state == NW_WAIT);
  end

  // Decision
  logic          message_stale;
  logic          message_wait;
  logic [3:0]    child;
  logic [19:0]   leaf;
  logic [7:0]    next_node;
  logic [3:0]    next_fence_byte;
  logic [7:0]    next_fence_value;
  logic          message_final;
  logic [63:0]   reinject_info;

  assign child = message_lo + message_count;
  assign leaf = message_child_base + {16'd0, child};
  assign next_node = message_child_base[7:0] + {4'd0, child};
  assign next_fence_byte = (message_count == 4'd0) ? message_park_fence_byte : message_fence_byte;
  assign next_fence_value = (message_count == 4'd0) ? message_park_fence_value : message_fence_value;
  assign message_stale = lane_write_count[message_lane] != message_write_count;
  assign message_wait = !message_error && message_pass == 2'd3 && write_in_flight[message_lane];
  assign message_final = message_error || (message_pass == 2'd3 && !message_stale);

  assign reinject_info = {message_seq, message_tag, message_pass == 2'd2, next_node,
                          next_fence_byte, next_fence_value, message_restarted,
                          message_write_count};

  parked_pass_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    message_valid |-> message_pass != 2'd0);

  // Final result to the reorder buffer
  logic          fin_load;

  assign fin_load = message_valid && message_final && !message_wait && (!fin_valid || fin_ready);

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
      fin_lane <= message_lane;
      fin_seq <= message_seq;
      fin_tag <= message_tag;
      fin_status <= message_error ? 2'd2 : 2'd0;
      fin_leaf <= message_error ? 20'd0 : leaf;
      fin_restarted <= message_restarted;
    end
  end

  // Re-injection credits, one per lane
  logic [3:0]    credit;
  logic          reinject_start;
  logic          node_write_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'b1111;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (reinj_credit[lane]) begin
          credit[lane] <= 1'b1;
        end else if (reinject_start && message_lane == 2'(lane)) begin
          credit[lane] <= 1'b0;
        end
      end
    end
  end

  credit_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (reinj_credit & credit) == 4'b0000);

  // Node write handshake
  logic              bus_busy;
  logic              bus_write;
  logic [2:0]        bus_beat;
  logic [1:0]        bus_lane;
  logic              bus_final_beat;

  // A node write goes ahead of a re-injection; both wait for an idle bus.
  assign node_write_start = !bus_busy && nw_valid && node_write_state == NW_IDLE;
  assign reinject_start = !bus_busy && !node_write_start && message_valid && !message_final &&
                          !message_wait &&
                          credit[message_lane];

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

  // Bus sequencer
  assign bus_final_beat = bus_busy && (bus_write ? bus_beat == 3'd6 : bus_beat == 3'd2);
  assign message_done = fin_load || (bus_final_beat && !bus_write);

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
        bus_beat <= 3'd0;
        bus_lane <= nw_lane;
      end else if (reinject_start) begin
        bus_busy <= 1'b1;
        bus_write <= 1'b0;
        bus_beat <= 3'd0;
        bus_lane <= message_lane;
      end else if (bus_final_beat) begin
        bus_busy <= 1'b0;
      end else if (bus_busy) begin
        bus_beat <= bus_beat + 3'd1;
      end
    end
  end

  // Bus output registers
  logic [63:0]   bus_data;

  always_comb begin
    if (bus_write) begin
      case (bus_beat)
        3'd0: bus_data = {56'd0, nw_node};
        3'd1: bus_data = nw_line[63:0];
        3'd2: bus_data = nw_line[127:64];
        3'd3: bus_data = nw_line[191:128];
        3'd4: bus_data = nw_line[255:192];
        3'd5: bus_data = nw_line[319:256];
        default: bus_data = nw_line[383:320];
      endcase
    end else begin
      case (bus_beat)
        3'd0: bus_data = message_key[127:64];
        3'd1: bus_data = message_key[63:0];
        default: bus_data = reinject_info;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinj_valid <= 4'b0000;
      reinj_write <= 1'b0;
      reinj_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        reinj_valid[lane] <= bus_busy && bus_lane == 2'(lane);
      end
      reinj_write <= bus_busy && bus_write;
      reinj_last <= bus_final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_busy) begin
      reinj_data <= bus_data;
    end
  end

endmodule
