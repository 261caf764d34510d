// Reset synchronizer: asynchronous assertion, release on the third edge
module idx_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] meta_n;
  logic retimed_n;

  // Two-flop synchronizer, cleared by the pin
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta_n <= 2'b00;
    end else begin
      meta_n <= {meta_n[0], 1'b1};
    end
  end

  // Plain retiming flop, so that every user sees a synchronous reset
  always_ff @(posedge clk) begin
    retimed_n <= meta_n[1];
  end

  // In scan test the reset follows the pin
  assign rst_sync_n = test_mode ? rst_pin_n : retimed_n;

endmodule
