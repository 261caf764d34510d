// Node SRAMs, node writes and the read register (P0 pins, P1).
// The P0 address goes straight to the pins of the three SRAM slices, which capture it at the
// end of P0. A node write waits in its seven-beat buffer until the loop leaves P0 free, then
// writes all three slices in one cycle and counts in the node-write count. P1 takes the line
// into the node register, turns each separator's position into a mask of the bytes at or after
// it (the rebuild's selects, decoded here because P1 has the time), and, for a query that starts
// at the root, derives the root fence.
module idx_node_read
  import idx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Node write beats on the re-injection bus
  input  logic                        reinj_valid,
  input  logic                        reinj_write,
  input  logic                        reinj_last,
  input  logic [63:0]                 reinj_data,
  output logic                        node_write_done,
  output logic                        write_pending,
  output logic [WRITE_COUNT_BITS-1:0] write_count_next,

  // P0 query
  input  logic                        loop_continue,
  input  logic                        admit_valid,
  input  logic                        admit_root,
  input  query_t                      admit_query,

  // Node register
  output logic                        node_valid,
  output header_t                     node_header,
  output logic [23:0]                 node_stored [SEPARATORS],
  output logic [KEY_BYTES-1:0]        node_covered [SEPARATORS],
  output query_t                      node_query
);

  localparam int WRITE_BEATS = 1 + LINE_BITS / 64;

  // Node write receiver
  logic [63:0] write_message [WRITE_BEATS];
  logic        write_gated_clk;
  logic        write_beat;
  logic        take_write;
  logic [WRITE_COUNT_BITS-1:0] write_count;

  assign write_beat = reinj_valid && reinj_write;

  idx_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_beat),
    .scan_en   (scan_en),
    .gated_clk (write_gated_clk)
  );

  // The first beat ends in the last place.
  always_ff @(posedge write_gated_clk) begin
    write_message[0] <= reinj_data;
    for (int beat = 1; beat < WRITE_BEATS; beat++) begin
      write_message[beat] <= write_message[beat-1];
    end
  end

  logic [NODE_INDEX_BITS-1:0] write_node;
  logic [LINE_BITS-1:0]       write_line;

  assign write_node = write_message[WRITE_BEATS-1][NODE_INDEX_BITS-1:0];

  for (genvar word = 0; word < WRITE_BEATS - 1; word++) begin : g_write_line
    assign write_line[64*word +: 64] = write_message[WRITE_BEATS-2-word];
  end

  assign take_write = write_pending && !loop_continue;
  assign write_count_next = write_count + WRITE_COUNT_BITS'(take_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_count <= '0;
      node_write_done <= 1'b0;
    end else begin
      if (write_beat && reinj_last) begin
        write_pending <= 1'b1;
      end else if (take_write) begin
        write_pending <= 1'b0;
      end
      write_count <= write_count_next;
      node_write_done <= take_write;
    end
  end

  // SRAM pins
  logic                       sram_enable;
  logic [NODE_INDEX_BITS-1:0] sram_address;
  // Bits above the last separator are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_BITS-1:0]       sram_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable = admit_valid || take_write;
  assign sram_address = take_write ? write_node : admit_query.node;

  for (genvar slice = 0; slice < LINE_BITS / SLICE_BITS; slice++) begin : g_slice
    idx_sram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (sram_enable),
      .we_in   (take_write),
      .addr_in (sram_address),
      .wd_in   (write_line[SLICE_BITS*slice +: SLICE_BITS]),
      .rd_out  (sram_read[SLICE_BITS*slice +: SLICE_BITS])
    );
  end

  // P1 query register
  logic   read_valid;
  logic   read_root;
  query_t read_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_root <= admit_root;
    read_query <= admit_query;
    read_query.write_count <= write_count;
  end

  // Root fence: the key's first non-zero byte, fence byte zero
  logic [3:0] root_fence_j;

  always_comb begin
    root_fence_j = 4'd15;
    for (int b = KEY_BYTES - 1; b >= 0; b--) begin
      if (read_query.key[KEY_BITS-1-8*b -: 8] != 8'd0) begin
        root_fence_j = 4'(b);
      end
    end
  end

  // Node register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= read_valid;
    end
  end

  // Byte b (bit 15-b) is covered when the separator's position is at most b.
  logic [KEY_BYTES-1:0] covered [SEPARATORS];

  always_comb begin
    for (int k = 0; k < SEPARATORS; k++) begin
      for (int b = 0; b < KEY_BYTES; b++) begin
        covered[k][KEY_BYTES-1-b] = (sram_read[HEADER_BITS + SEPARATOR_BITS*k +: 4] <= 4'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    node_header <= sram_read[HEADER_BITS-1:0];
    for (int k = 0; k < SEPARATORS; k++) begin
      node_stored[k] <= sram_read[HEADER_BITS + SEPARATOR_BITS*k + 4 +: 24];
      node_covered[k] <= covered[k];
    end
    node_query <= read_query;
    if (read_root) begin
      node_query.fence_j <= root_fence_j;
      node_query.fence_f <= 8'd0;
    end
  end

endmodule
