// Child select (P4) and exit decision (P5).
// P4 finds lo (one past the last separator below the key) and hi (the first separator above
// it at lo or later), whether the run between them is undecided, and the fence of child lo.
// P5 forms the next node and leaf number and decides where the query goes: on to its next
// pass, out as a result, out to park, or round the same pass again when the result or park
// credit is missing. The decision is held in the loop register, which feeds P0 and the exit
// stage.
module idx_child_select
  import idx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        compare_valid,
  input  header_t                     compare_header,
  input  logic [SEPARATORS-1:0]       compare_below,
  input  logic [SEPARATORS-1:0]       compare_above,
  input  logic [3:0]                  compare_fence_j [SEPARATORS],
  input  logic [7:0]                  compare_fence_f [SEPARATORS],
  input  query_t                      compare_query,

  // Credits from the exit stage
  input  logic                        result_allowed,
  input  logic                        park_allowed,
  output logic                        take_result,
  output logic                        take_park,

  // Loop register
  output logic                        loop_valid,
  output exit_t                       loop_exit,
  output logic                        loop_continue,
  output query_t                      loop_query,
  output logic [3:0]                  loop_lo,
  output logic [3:0]                  loop_hi,
  output logic [CHILD_BASE_BITS-1:0]  loop_child_base,
  output logic [FULLKEY_ADDRESS_BITS-1:0] loop_fullkey_address,
  output logic [CHILD_BASE_BITS-1:0]  loop_leaf_number,
  output logic [1:0]                  loop_status
);

  // Valid separators
  logic                  empty;
  logic [3:0]            count;
  logic [SEPARATORS-1:0] in_range;
  logic [SEPARATORS-1:0] below;
  logic [SEPARATORS-1:0] above;

  assign empty = (compare_header.count == COUNT_EMPTY);
  assign count = (compare_header.count > 4'(SEPARATORS)) ? 4'(SEPARATORS) : compare_header.count;

  always_comb begin
    for (int i = 0; i < SEPARATORS; i++) begin
      in_range[i] = (4'(i) < count);
    end
  end

  assign below = compare_below & in_range;
  assign above = compare_above & in_range;

  // Last separator below (one-hot) and the separators at lo or later
  logic [SEPARATORS-1:0] last_below;
  logic [SEPARATORS-1:0] from_lo;

  always_comb begin
    for (int i = 0; i < SEPARATORS; i++) begin
      last_below[i] = below[i];
      from_lo[i] = !below[i];
      for (int k = i + 1; k < SEPARATORS; k++) begin
        last_below[i] = last_below[i] && !below[k];
        from_lo[i] = from_lo[i] && !below[k];
      end
    end
  end

  // lo, hi and the fence of child lo
  logic [SEPARATORS-1:0] first_above;
  logic [3:0]            lo;
  logic [3:0]            hi;
  logic [3:0]            fence_j;
  logic [7:0]            fence_f;

  always_comb begin
    for (int i = 0; i < SEPARATORS; i++) begin
      first_above[i] = above[i] && from_lo[i];
      for (int k = 0; k < i; k++) begin
        first_above[i] = first_above[i] && !(above[k] && from_lo[k]);
      end
    end
  end

  always_comb begin
    lo = 4'd0;
    hi = (first_above == '0) ? count : 4'd0;
    fence_j = (below == '0) ? compare_query.fence_j : 4'd0;
    fence_f = (below == '0) ? compare_query.fence_f : 8'd0;
    for (int i = 0; i < SEPARATORS; i++) begin
      lo = lo | (4'(i + 1) & {4{last_below[i]}});
      hi = hi | (4'(i) & {4{first_above[i]}});
      fence_j = fence_j | (compare_fence_j[i] & {4{last_below[i]}});
      fence_f = fence_f | (compare_fence_f[i] & {8{last_below[i]}});
    end
  end

  // P4 register
  logic       select_valid;
  logic       select_empty;
  logic       select_undecided;
  logic [3:0] select_lo;
  logic [3:0] select_hi;
  logic [3:0] select_fence_j;
  logic [7:0] select_fence_f;
  logic [CHILD_BASE_BITS-1:0]      select_child_base;
  logic [FULLKEY_ADDRESS_BITS-1:0] select_fullkey_address;
  query_t     select_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_empty <= empty;
    select_undecided <= (lo != hi);
    select_lo <= lo;
    select_hi <= hi;
    select_fence_j <= fence_j;
    select_fence_f <= fence_f;
    select_child_base <= compare_header.child_base;
    select_fullkey_address <= compare_header.fullkey_address;
    select_query <= compare_query;
  end

  // P5 next node, leaf number and exit
  logic                       want_result;
  logic                       want_park;
  logic                       next_pass;
  logic [NODE_INDEX_BITS-1:0] next_node;
  logic [CHILD_BASE_BITS-1:0] leaf_number;

  assign next_node = select_child_base[NODE_INDEX_BITS-1:0] + NODE_INDEX_BITS'(select_lo);
  assign leaf_number = select_child_base + CHILD_BASE_BITS'(select_lo);

  assign want_result = select_empty || (!select_undecided && select_query.pass == 2'd3);
  assign want_park = !select_empty && select_undecided;
  assign next_pass = !select_empty && !select_undecided && select_query.pass != 2'd3;
  assign take_result = select_valid && want_result && result_allowed;
  assign take_park = select_valid && want_park && park_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      loop_exit <= EXIT_LOOP;
      loop_continue <= 1'b0;
    end else begin
      loop_valid <= select_valid;
      if (take_result) begin
        loop_exit <= EXIT_RESULT;
      end else if (take_park) begin
        loop_exit <= EXIT_PARK;
      end else begin
        loop_exit <= EXIT_LOOP;
      end
      loop_continue <= select_valid && !take_result && !take_park;
    end
  end

  // A query that goes round again keeps its node, fence and pass.
  always_ff @(posedge clk) begin
    loop_query <= select_query;
    if (next_pass) begin
      loop_query.pass <= select_query.pass + 2'd1;
      loop_query.node <= next_node;
    end
    if (next_pass || take_park) begin
      loop_query.fence_j <= select_fence_j;
      loop_query.fence_f <= select_fence_f;
    end
    loop_lo <= select_lo;
    loop_hi <= select_hi;
    loop_child_base <= select_child_base;
    loop_fullkey_address <= select_fullkey_address;
    loop_leaf_number <= select_empty ? '0 : leaf_number;
    loop_status <= select_empty ? STATUS_EMPTY_TREE : STATUS_FOUND;
  end

endmodule
