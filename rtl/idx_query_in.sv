// West query port: skid buffer, lane hash, admission and the query broadcast to the lanes.
// A query taken at the port waits in the input register until its lane has an entry credit
// and a sequence number and a park reservation are free, and then goes out on the broadcast
// register with its sequence number. The skid register takes the one query that can arrive
// while the input register is blocked, so query_ready comes straight from a flop.
module idx_query_in (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_clear_n,
  input  logic         rst_n,

  // west port
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [127:0] query_key,
  input  logic [15:0]  query_tag,

  // broadcast to the lanes
  output logic [3:0]   entry_valid,
  output logic [127:0] entry_key,
  output logic [15:0]  entry_tag,
  output logic [8:0]   entry_seq,
  input  logic [3:0]   entry_credit,

  // releases from the reorder buffer
  input  logic         seq_release,
  input  logic [1:0]   reserve_release,

  output logic         idle
);

  localparam int unsigned ENTRY_CREDITS = 8;
  localparam int unsigned SEQUENCES     = 384;
  localparam int unsigned RESERVATIONS  = 64;

  logic         ready_q;
  logic         take;

  logic         input_valid;
  logic [127:0] input_key;
  logic [15:0]  input_tag;
  logic         skid_valid;
  logic [127:0] skid_key;
  logic [15:0]  skid_tag;

  logic [1:0]   lane;
  logic         admit;
  logic         input_free;
  logic         input_valid_next;
  logic         skid_valid_next;

  logic [3:0]   credit_count [4];
  logic [3:0]   credit_left;
  logic [8:0]   seq_count;
  logic         seq_left;
  logic         seq_left_next;
  logic [8:0]   seq_number;
  logic [6:0]   reserve_count;
  logic         reserve_left;
  logic         reserve_left_next;

  // Port handshake. A query taken at the first edge after rst_n falls is dropped by the
  // synchronized reset at the next edge, before it leaves the skid registers.
  assign query_ready = ready_q;
  assign take = query_valid & ready_q;

  // lane hash
  assign lane[0] = ^(input_key & {64{2'b01}});
  assign lane[1] = ^(input_key & {64{2'b10}});

  // admission
  assign admit = input_valid & credit_left[lane] & seq_left & reserve_left;

  // Skid buffer. The port closes when the skid register fills behind a query that waits for
  // its lane's credit, and while no sequence number or no park reservation is free.
  assign input_free = !input_valid | admit;
  assign input_valid_next = input_free ? (skid_valid | take) : input_valid;
  assign skid_valid_next = skid_valid ? !input_free : (take & !input_free);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid  <= skid_valid_next;
    end
  end

  // The ready also clears asynchronously, in the cycle in which the domain enters reset
  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      ready_q <= 1'b0;
    end else if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next & seq_left_next & reserve_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      if (skid_valid) begin
        input_key <= skid_key;
        input_tag <= skid_tag;
      end else begin
        input_key <= query_key;
        input_tag <= query_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_key <= query_key;
      skid_tag <= query_tag;
    end
  end

  // Entry credits per lane. Each count has a registered non-zero flag, so the admission
  // path only selects a flag by lane. The next flag is chosen between two precomputed compares.
  for (genvar l = 0; l < 4; l++) begin : g_credit
    logic       take_credit;
    logic [3:0] returned;

    assign take_credit = admit & (lane == 2'(l));
    assign returned = credit_count[l] + 4'(entry_credit[l]);

    // a credit returned that was never taken
    always_ff @(posedge clk) begin
      if (core_rst_n && rst_n) begin
        assert (returned <= 4'(ENTRY_CREDITS));
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit_count[l] <= 4'(ENTRY_CREDITS);
        credit_left[l]  <= 1'b1;
      end else begin
        credit_count[l] <= returned - 4'(take_credit);
        credit_left[l]  <= take_credit ? (returned != 4'd1) : (returned != 4'd0);
      end
    end
  end

  // Sequence numbers run {row, slot} with slot 0 to 2, three to a reorder buffer row
  logic [8:0] seq_released;
  logic [8:0] seq_following;

  assign seq_following = (seq_number[1:0] == 2'd2) ? {seq_number[8:2] + 7'd1, 2'd0}
                                                   : {seq_number[8:2], seq_number[1:0] + 2'd1};

  assign seq_released = seq_count - 9'(seq_release);
  assign seq_left_next = admit ? (seq_released != 9'(SEQUENCES - 1)) : (seq_released != 9'(SEQUENCES));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_count <= '0;
      seq_left  <= 1'b1;
      seq_number <= '0;
    end else begin
      seq_count <= seq_released + 9'(admit);
      seq_left  <= seq_left_next;
      if (admit) begin
        seq_number <= seq_following;
      end
    end
  end

  // park reservations
  logic [6:0] reserve_released;

  assign reserve_released = reserve_count - 7'(reserve_release);
  assign reserve_left_next = admit ? (reserve_released != 7'(RESERVATIONS - 1))
                                   : (reserve_released != 7'(RESERVATIONS));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserve_count <= '0;
      reserve_left  <= 1'b1;
    end else begin
      reserve_count <= reserve_released + 7'(admit);
      reserve_left  <= reserve_left_next;
    end
  end

  // Broadcast register. The data follows the input register whenever it holds a query, so
  // the wide load enable comes from a flop and not from the admission decision.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        entry_valid[l] <= admit & (lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      entry_key <= input_key;
      entry_tag <= input_tag;
      entry_seq <= seq_number;
    end
  end

  // Idle counts the queries held in the port registers as in flight.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !admit & (seq_released == 9'd0) & !input_valid_next & !skid_valid_next;
    end
  end

endmodule
