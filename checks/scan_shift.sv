`timescale 1ns/1ps

// Scan shift from an unknown state. Each chain's output must stay unknown for
// exactly its length in clock edges, then give back the pattern shifted in,
// inverted when the chain holds an odd number of inversions. Lengths and
// polarities come as plusargs (+lengthK=N +invertK=0|1).
module scan_shift_check #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 16;
  localparam int HALF_PERIOD = 5;

  int length [CHAINS];
  bit invert [CHAINS];
  bit [PATTERN-1:0] pattern [CHAINS];
  int arrival [CHAINS];
  int matched [CHAINS];
  int longest;
  int failures;

  // a 16-bit maximal LFSR, seeded per chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int index = 0; index < PATTERN; index++) begin
        pattern[chain][index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  initial begin
    clk = 1'b0;
    scan_in = '0;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: no polarity for chain %0d", chain);
      end
      invert[chain] = value[0];
      arrival[chain] = -1;
      matched[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // edge 0 is the unknown start
    for (int edge_count = 0; edge_count <= longest + PATTERN; edge_count++) begin
      if (edge_count > 0) begin
        #HALF_PERIOD clk = 1'b1;
        #(HALF_PERIOD - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        if (arrival[chain] < 0 && out !== 1'bx) begin
          arrival[chain] = edge_count;
        end
        if (edge_count >= length[chain] && edge_count < length[chain] + PATTERN) begin
          if (out === (pattern[chain][edge_count - length[chain]] ^ invert[chain])) begin
            matched[chain]++;
          end
        end
      end
      #1 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_count < PATTERN) ? pattern[chain][edge_count] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = (arrival[chain] == length[chain]) && (matched[chain] == PATTERN);
      $display("chain %0d: %0d flops, first known bit after %0d edges, %0d of %0d bits %s: %s",
               chain, length[chain], arrival[chain], matched[chain], PATTERN,
               invert[chain] ? "inverted" : "as shifted in", pass ? "PASS" : "FAIL");
      if (!pass) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan shift: FAIL (%0d of %0d chains)", failures, CHAINS);
    end else begin
      $display("scan shift: PASS");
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
