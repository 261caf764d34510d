// Simulation model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // Transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
