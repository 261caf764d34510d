// Simulation model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // A write replaces the word. An unknown address or write enable gives
  // unknown read data and writes nothing.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
