// Three-state separator compares (P3).
// Each rebuilt separator is compared with the key from byte 0 on. The first byte that is not
// both known and equal decides: unknown leaves the separator undecided, a smaller byte marks it
// below and a larger one above, and a separator known and equal in all sixteen bytes is below.
// The same byte gives the fence that a child behind this separator inherits (j, f).
module idx_compare
  import idx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 decode_valid,
  input  header_t              decode_header,
  input  logic [KEY_BITS-1:0]  decode_value [SEPARATORS],
  input  logic [KEY_BYTES-1:0] decode_known [SEPARATORS],
  input  query_t               decode_query,

  output logic                  compare_valid,
  output header_t               compare_header,
  output logic [SEPARATORS-1:0] compare_below,
  output logic [SEPARATORS-1:0] compare_above,
  output logic [3:0]            compare_fence_j [SEPARATORS],
  output logic [7:0]            compare_fence_f [SEPARATORS],
  output query_t                compare_query
);

  logic [SEPARATORS-1:0] below;
  logic [SEPARATORS-1:0] above;
  logic [3:0]            fence_j [SEPARATORS];
  logic [7:0]            fence_f [SEPARATORS];

  for (genvar i = 0; i < SEPARATORS; i++) begin : g_separator
    // Per byte, indexed from byte 0
    logic [KEY_BYTES-1:0] settled;
    logic [KEY_BYTES-1:0] greater;
    logic [KEY_BYTES-1:0] known;
    logic [7:0]           value_byte [KEY_BYTES];

    always_comb begin
      for (int b = 0; b < KEY_BYTES; b++) begin
        value_byte[b] = decode_value[i][KEY_BITS-1-8*b -: 8];
        known[b] = decode_known[i][KEY_BYTES-1-b];
        settled[b] = known[b] && (value_byte[b] == decode_query.key[KEY_BITS-1-8*b -: 8]);
        greater[b] = value_byte[b] > decode_query.key[KEY_BITS-1-8*b -: 8];
      end
    end

    // Tree over bytes, four levels for sixteen. A span is settled when all its bytes are, and
    // otherwise takes unknown, greater, position and byte from its first unsettled byte. A span
    // that is settled throughout carries its last byte, so a separator equal to the key gets
    // the fence (15, byte 15).
    logic undecided;
    logic larger;

    always_comb begin
      logic [KEY_BYTES-1:0] span_settled;
      logic [KEY_BYTES-1:0] span_unknown;
      logic [KEY_BYTES-1:0] span_greater;
      logic [3:0]           span_position [KEY_BYTES];
      logic [7:0]           span_byte [KEY_BYTES];
      span_settled = settled;
      span_unknown = ~known;
      span_greater = known & greater;
      for (int b = 0; b < KEY_BYTES; b++) begin
        span_position[b] = 4'd0;
        span_byte[b] = value_byte[b];
      end
      for (int width = 1; width < KEY_BYTES; width = width * 2) begin
        for (int j = 0; j < KEY_BYTES / (2 * width); j++) begin
          span_unknown[j] = span_unknown[2*j] || (span_settled[2*j] && span_unknown[2*j+1]);
          span_greater[j] = span_greater[2*j] || (span_settled[2*j] && span_greater[2*j+1]);
          if (span_settled[2*j]) begin
            span_position[j] = span_position[2*j+1] | 4'(width);
            span_byte[j] = span_byte[2*j+1];
          end else begin
            span_position[j] = span_position[2*j];
            span_byte[j] = span_byte[2*j];
          end
          span_settled[j] = span_settled[2*j] && span_settled[2*j+1];
        end
      end
      undecided = span_unknown[0];
      larger = span_greater[0];
      fence_j[i] = span_position[0];
      fence_f[i] = span_byte[0];
    end

    assign above[i] = larger;
    assign below[i] = !undecided && !larger;
  end

  // P3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_header <= decode_header;
    compare_query <= decode_query;
    compare_below <= below;
    compare_above <= above;
    compare_fence_j <= fence_j;
    compare_fence_f <= fence_f;
  end

endmodule
