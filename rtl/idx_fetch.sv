// AXI4 read master for the full-key fetches, one burst on each of the eight IDs.
// A parked entry is read from the park buffer, its burst address formed over two cycles and
// loaded into the AR register together with a free ID; the ID table keeps the park entry and
// the key of each ID. Returned beats are registered, looked up in the table and passed on
// to resolve. The AR register and the ID table see only the reset of both domains: a core
// reset alone marks the outstanding IDs orphaned, and their beats are taken and dropped.
module idx_fetch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                both_rst_n,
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

  input  logic                queue_valid,
  input  logic [5:0]          queue_entry,
  output logic                fetch_read_request,
  input  logic                fetch_read_grant,
  // Each reader takes only its own fields of the entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        entry_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                beat_valid,
  output logic [2:0]          beat_id,
  output logic [5:0]          beat_entry,
  output logic [127:0]        beat_key,
  output logic [127:0]        beat_data,
  output logic                beat_error,
  output logic                beat_last,
  input  logic                release_valid,
  input  logic [2:0]          release_id,

  output logic                ev_fetch,
  output logic                ev_dropped
);

  // ID table state
  logic [7:0]         id_busy;
  logic [7:0]         id_done;
  logic [7:0]         id_orphan;
  logic [7:0][5:0]    id_entry;
  logic [7:0][127:0]  id_key;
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
  logic [5:0]    operand_entry;
  logic [43:0]   operand_base;
  logic [31:0]   operand_offset;
  logic [3:0]    operand_length;
  logic [127:0]  operand_key;
  logic          ar_load;

  assign fetch_read_request = queue_valid && free_any && !read_pending && !operand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      read_pending <= fetch_read_grant;
      if (read_pending) begin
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

  // Park entry: key in 255:128, lo 101:98, hi 97:94, full-key address 93:70, lane 1:0
  always_ff @(posedge clk) begin
    if (read_pending) begin
      operand_entry <= read_entry;
      operand_key <= entry_data[255:128];
      operand_base <= fullkey_base[entry_data[1:0]];
      operand_offset <= {entry_data[93:70], entry_data[101:98], 4'b0000};
      operand_length <= entry_data[97:94] - entry_data[101:98] - 4'd1;
    end
  end

  // AR register
  logic          ar_valid;

  assign ar_load = operand_valid && !ar_valid;

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      ar_valid <= 1'b0;
      fetch_arid <= 3'd0;
      fetch_arlen <= 4'd0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
      fetch_arid <= free_id;
      fetch_arlen <= operand_length;
    end else if (fetch_arvalid && fetch_arready) begin
      ar_valid <= 1'b0;
    end
  end

  id_free_at_load : assert property (@(posedge clk) disable iff (!both_rst_n)
    ar_load |-> free_any);

  always_ff @(posedge clk) begin
    if (ar_load) begin
      fetch_araddr <= operand_base + {12'd0, operand_offset};
    end
  end

  // The request stays presented through a core reset; only a reset of both domains takes
  // it back.
  assign fetch_arvalid = ar_valid && (rst_pin_n || rst_reg_pin_n);

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      ev_fetch <= 1'b0;
    end else begin
      ev_fetch <= fetch_arvalid && fetch_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      id_entry[free_id] <= operand_entry;
      id_key[free_id] <= operand_key;
    end
  end

  // Response input register
  logic          response_valid;
  logic [2:0]    response_id;
  logic [127:0]  response_data;
  logic          response_error;
  logic          response_last;

  assign fetch_rready = rst_pin_n && rst_n;

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fetch_rvalid && fetch_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_rvalid && fetch_rready) begin
      response_id <= fetch_rid;
      response_data <= fetch_rdata;
      response_error <= fetch_rresp != 2'b00;
      response_last <= fetch_rlast;
    end
  end

  response_on_busy_id : assert property (@(posedge clk) disable iff (!both_rst_n)
    response_valid |-> (id_busy[response_id] && !id_done[response_id]));

  // ID table update
  logic          orphan_beat;
  logic [7:0]    busy_next;
  logic [7:0]    done_next;
  logic [7:0]    orphan_next;

  assign orphan_beat = response_valid && id_orphan[response_id];

  always_comb begin
    busy_next = id_busy;
    done_next = id_done;
    orphan_next = id_orphan;
    if (ar_load) begin
      busy_next[free_id] = 1'b1;
      done_next[free_id] = 1'b0;
      orphan_next[free_id] = 1'b0;
    end
    if (response_valid && response_last) begin
      if (id_orphan[response_id]) begin
        busy_next[response_id] = 1'b0;
        orphan_next[response_id] = 1'b0;
      end else begin
        done_next[response_id] = 1'b1;
      end
    end
    if (release_valid) begin
      busy_next[release_id] = 1'b0;
      done_next[release_id] = 1'b0;
    end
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

  release_of_done_id : assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> id_done[release_id]);

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      ev_dropped <= 1'b0;
    end else begin
      ev_dropped <= orphan_beat && response_last;
    end
  end

  // Beats to resolve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= response_valid && !id_orphan[response_id];
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      beat_id <= response_id;
      beat_entry <= id_entry[response_id];
      beat_key <= id_key[response_id];
      beat_data <= response_data;
      beat_error <= response_error;
      beat_last <= response_last;
    end
  end

endmodule
