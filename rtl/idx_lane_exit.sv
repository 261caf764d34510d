// Result register and park sender.
// A query that the loop register marks as a result is taken into the result register, which
// drives the lane's leaf outputs for one cycle. A query marked to park is copied into the
// four-beat park sender and leaves on the park bus on four consecutive cycles. Both are granted
// in P5 against credits counted here, so neither can be refused once the decision is made.
module idx_lane_exit
  import idx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Loop register
  input  logic                            loop_valid,
  input  exit_t                           loop_exit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  query_t                          loop_query,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                      loop_lo,
  input  logic [3:0]                      loop_hi,
  input  logic [CHILD_BASE_BITS-1:0]      loop_child_base,
  input  logic [FULLKEY_ADDRESS_BITS-1:0] loop_fullkey_address,
  input  logic [CHILD_BASE_BITS-1:0]      loop_leaf_number,
  input  logic [1:0]                      loop_status,

  // Grants made in P5
  input  logic                            take_result,
  input  logic                            take_park,
  output logic                            result_allowed,
  output logic                            park_allowed,

  // Result bus
  output logic                            leaf_valid,
  output logic [8:0]                      leaf_seq,
  output logic [15:0]                     leaf_tag,
  output logic [1:0]                      leaf_status,
  output logic [CHILD_BASE_BITS-1:0]      leaf_number,
  output logic                            leaf_restarted,
  input  logic                            leaf_credit,

  // Park bus
  output logic                            park_valid,
  output logic                            park_last,
  output logic [63:0]                     park_data,
  input  logic                            park_credit
);

  // Result credits
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  logic [CREDIT_BITS-1:0] result_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else if (take_result && !leaf_credit) begin
      result_credits <= result_credits - 1'b1;
    end else if (leaf_credit && !take_result) begin
      result_credits <= result_credits + 1'b1;
    end
  end

  assign result_allowed = (result_credits != '0);

  // Result register
  logic load_result;

  assign load_result = loop_valid && (loop_exit == EXIT_RESULT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= load_result;
    end
  end

  always_ff @(posedge clk) begin
    if (load_result) begin
      leaf_seq <= loop_query.seq;
      leaf_tag <= loop_query.tag;
      leaf_status <= loop_status;
      leaf_number <= loop_leaf_number;
      leaf_restarted <= loop_query.restarted;
    end
  end

  // Park credit and sender state
  logic       park_credit_held;
  logic       park_busy;
  logic [1:0] park_beat;
  logic       load_park;
  logic       next_beat;

  assign load_park = loop_valid && (loop_exit == EXIT_PARK);
  assign next_beat = park_valid && !park_last;
  assign park_allowed = park_credit_held && !park_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_credit_held <= 1'b1;
      park_busy <= 1'b0;
      park_valid <= 1'b0;
      park_last <= 1'b0;
      park_beat <= '0;
    end else begin
      if (take_park) begin
        park_credit_held <= 1'b0;
      end else if (park_credit) begin
        park_credit_held <= 1'b1;
      end
      if (take_park) begin
        park_busy <= 1'b1;
      end else if (next_beat && park_beat == 2'd2) begin
        park_busy <= 1'b0;
      end
      if (load_park) begin
        park_valid <= 1'b1;
        park_last <= 1'b0;
        park_beat <= 2'd0;
      end else if (next_beat) begin
        park_last <= (park_beat == 2'd2);
        park_beat <= park_beat + 1'b1;
      end else begin
        park_valid <= 1'b0;
        park_last <= 1'b0;
      end
    end
  end

  // Park message, sent from the top word down
  logic [63:0]  park_words [4];
  logic [191:0] park_waiting;
  logic         park_gated_clk;

  assign park_words[0] = loop_query.key[127:64];
  assign park_words[1] = loop_query.key[63:0];
  assign park_words[2] = {loop_query.seq[7:0], loop_query.tag, loop_query.pass, loop_lo, loop_hi,
                          loop_fullkey_address, loop_query.restarted, loop_query.seq[8], 4'd0};
  assign park_words[3] = {loop_child_base, loop_query.fence_j, loop_query.fence_f,
                          loop_query.write_count, 14'd0};

  idx_clock_gate u_park_gate (
    .clk       (clk),
    .enable    (load_park || next_beat),
    .scan_en   (scan_en),
    .gated_clk (park_gated_clk)
  );

  always_ff @(posedge park_gated_clk) begin
    if (load_park) begin
      park_data <= park_words[0];
      park_waiting <= {park_words[1], park_words[2], park_words[3]};
    end else begin
      park_data <= park_waiting[191:128];
      park_waiting <= {park_waiting[127:0], 64'd0};
    end
  end

endmodule
