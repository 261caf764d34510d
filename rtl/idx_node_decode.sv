// Separator rebuild (P2).
// Each separator is rebuilt as a 128-bit value and a 16-bit known-byte mask. Byte b of
// separator i comes from the last separator k <= i with position p_k <= b: its stored byte
// when b <= p_k + 2, unknown above that. With no such separator it comes from the fence. We
// take that "last k" as a parallel prefix over the fence and the separators, so the rebuild is
// four multiplexer levels deep whatever SEPARATORS is, instead of a chain of eleven.
module idx_node_decode
  import idx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 node_valid,
  input  header_t              node_header,
  input  logic [23:0]          node_stored [SEPARATORS],
  input  logic [KEY_BYTES-1:0] node_covered [SEPARATORS],
  input  query_t               node_query,

  output logic                 decode_valid,
  output header_t              decode_header,
  output logic [KEY_BITS-1:0]  decode_value [SEPARATORS],
  output logic [KEY_BYTES-1:0] decode_known [SEPARATORS],
  output query_t               decode_query
);

  // Element 0 is the fence, element k+1 separator k
  localparam int ELEMENTS = SEPARATORS + 1;
  localparam int LEVELS = $clog2(ELEMENTS);

  // Byte b of a 128-bit key sits in bits 127-8b:120-8b
  function automatic logic [7:0] key_byte(input logic [KEY_BITS-1:0] key, input int b);
    return key[KEY_BITS-1-8*b -: 8];
  endfunction

  // Prefix state per level and element: which bytes are covered (p <= b), known, and value.
  // Each level reads only the level below, so the loop that lint sees is within the arrays.
  /* verilator lint_off UNOPTFLAT */
  logic [KEY_BYTES-1:0] covered [LEVELS+1][ELEMENTS];
  logic [KEY_BYTES-1:0] known   [LEVELS+1][ELEMENTS];
  logic [KEY_BITS-1:0]  value   [LEVELS+1][ELEMENTS];
  /* verilator lint_on UNOPTFLAT */

  // Fence element
  always_comb begin
    covered[0][0] = '1;
    for (int b = 0; b < KEY_BYTES; b++) begin
      known[0][0][KEY_BYTES-1-b] = (4'(b) <= node_query.fence_j);
      if (4'(b) == node_query.fence_j) begin
        value[0][0][KEY_BITS-1-8*b -: 8] = node_query.fence_f;
      end else begin
        value[0][0][KEY_BITS-1-8*b -: 8] = key_byte(node_query.key, b);
      end
    end
  end

  // Separator elements: the three stored bytes placed at p, p+1 and p+2. The position comes
  // as its coverage mask, so p == b is covered at b and not at b-1.
  for (genvar k = 0; k < SEPARATORS; k++) begin : g_place
    logic [7:0]           stored [3];
    logic [KEY_BYTES-1:0] starts;

    assign stored[0] = node_stored[k][23:16];
    assign stored[1] = node_stored[k][15:8];
    assign stored[2] = node_stored[k][7:0];
    assign starts = node_covered[k] & ~{1'b0, node_covered[k][KEY_BYTES-1:1]};

    always_comb begin
      covered[0][k+1] = node_covered[k];
      for (int b = 0; b < KEY_BYTES; b++) begin
        known[0][k+1][KEY_BYTES-1-b] = 1'b0;
        value[0][k+1][KEY_BITS-1-8*b -: 8] = 8'd0;
        for (int d = 0; d < 3; d++) begin
          if (b >= d && starts[KEY_BYTES-1-b+d]) begin
            known[0][k+1][KEY_BYTES-1-b] = 1'b1;
            value[0][k+1][KEY_BITS-1-8*b -: 8] = stored[d];
          end
        end
      end
    end
  end

  // Sklansky prefix: at level l an element with bit l set takes the later of itself and the
  // last element of the half block below it.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      if (((e >> l) & 1) == 1) begin : g_combine
        localparam int PARTNER = ((e >> l) << l) - 1;
        assign covered[l+1][e] = covered[l][e] | covered[l][PARTNER];
        for (genvar b = 0; b < KEY_BYTES; b++) begin : g_byte
          assign known[l+1][e][b] = covered[l][e][b] ? known[l][e][b] : known[l][PARTNER][b];
          assign value[l+1][e][8*b +: 8] = covered[l][e][b] ? value[l][e][8*b +: 8]
                                                           : value[l][PARTNER][8*b +: 8];
        end
      end else begin : g_pass
        assign covered[l+1][e] = covered[l][e];
        assign known[l+1][e] = known[l][e];
        assign value[l+1][e] = value[l][e];
      end
    end
  end

  // P2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_header <= node_header;
    decode_query <= node_query;
    for (int i = 0; i < SEPARATORS; i++) begin
      decode_value[i] <= value[LEVELS][i+1];
      decode_known[i] <= known[LEVELS][i+1];
    end
  end

endmodule
