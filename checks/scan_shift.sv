`timescale 1ns/1ps

// Scan shift from a random start. Every chain takes a random pattern of its
// longest chain's length plus MARGIN bits at once, and its output must give the
// pattern back from exactly its traced length on, inverted when the chain holds
// an odd number of inversions. Lengths and polarities come as plusargs
// (+lengthK=N +invertK=0|1), +pattern_seed=N draws another pattern.
module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 64
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int HALF_PERIOD = 5;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  bit shifted_out [CHAINS][$];
  int longest;
  int edges;
  int failures;
  int unsigned seed;

  // The first edge at which the chain's output repeats MARGIN pattern bits
  // with the given inversion, or -1
  function automatic int measured_length(int chain, bit inverted);
    for (int start = 0; start + MARGIN <= edges + 1; start++) begin
      bit same;
      same = 1'b1;
      for (int index = 0; index < MARGIN && same; index++) begin
        same = shifted_out[chain][start + index] == (pattern[chain][index] ^ inverted);
      end
      if (same) begin
        return start;
      end
    end
    return -1;
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;
    longest = 0;
    failures = 0;
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 32'h1d872b41;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: no polarity for chain %0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    edges = longest + MARGIN;

    // a 32-bit xorshift, one stream per chain, the same in every simulator
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = seed ^ (32'h9e3779b9 * (chain + 1));
      for (int index = 0; index < edges; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[31]);
      end
    end

    // Bit k goes in before edge k + 1. The output after edge e is sampled
    // just before the falling edge.
    #HALF_PERIOD;
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      if (edge_count > 0) begin
        clk = 1'b1;
        #(HALF_PERIOD - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain].push_back(scan_out[chain]);
      end
      #1 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_count < edges) ? pattern[chain][edge_count] : 1'b0;
      end
      #(HALF_PERIOD - 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int matched;
      int measured;
      int measured_inverted;
      bit pass;
      string found;
      string polarity;
      compared = 0;
      matched = 0;
      for (int edge_count = length[chain]; edge_count <= edges; edge_count++) begin
        compared++;
        if (shifted_out[chain][edge_count] == (pattern[chain][edge_count - length[chain]] ^ invert[chain])) begin
          matched++;
        end
      end
      measured = measured_length(chain, invert[chain]);
      measured_inverted = measured_length(chain, !invert[chain]);
      pass = (measured == length[chain]) && (matched == compared) && (compared >= MARGIN);
      if (measured >= 0) begin
        found = $sformatf("%0d measured", measured);
      end else if (measured_inverted >= 0) begin
        found = $sformatf("%0d measured with the opposite inversion", measured_inverted);
      end else begin
        found = "pattern not found";
      end
      polarity = invert[chain] ? "inverted" : "as shifted in";
      $display("chain %0d: %0d flops traced, %s, %0d of %0d bits %s: %s", chain, length[chain], found,
               matched, compared, polarity, pass ? "PASS" : "FAIL");
      if (!pass) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan shift: FAIL (%0d of %0d chains)", failures, CHAINS);
    end else begin
      $display("scan shift: PASS (%0d chains, %0d edges)", CHAINS, edges);
    end
    $finish;
  end

endmodule

// A lane alone: shift with scan_en high and the reset released
module scan_shift_lane_tb;
  wire       clk;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shift_check #(.CHAINS(8)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  idx_lane dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
endmodule

// The top with its lanes: both clocks together, test_mode and scan_en high
module scan_shift_top_tb;
  wire       clk;
  wire [8:0] scan_in;
  wire [8:0] scan_out;

  scan_shift_check #(.CHAINS(9)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bikaner_idx dut (
    .clk       (clk),
    .clk_reg   (clk),
    .rst_n     (1'b1),
    .rst_reg_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
endmodule
