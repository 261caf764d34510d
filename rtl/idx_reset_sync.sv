// Reset synchronizer: asynchronous assertion, release on the third edge
module idx_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_clear_n,
  output logic rst_next_n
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

  // In scan test the reset follows the pin. The bypass is built from two kept terms so
  // that, with test_mode at 0, the pin's term is the constant 1 and the pin reaches no
  // user of the reset: a multiplexer alone was mapped with a redundant third term that
  // passes the pin in functional mode.
  (* keep *) logic retimed_term_n;
  (* keep *) logic pin_term_n;
  assign retimed_term_n = retimed_n | test_mode;
  assign pin_term_n = rst_pin_n | !test_mode;
  assign rst_sync_n = retimed_term_n & pin_term_n;

  // Asynchronous clear for the registers that drive output ports. It is taken from the
  // retimed term alone, a flop output that cannot glitch and is held high in test mode, so
  // no reset pin reaches an output port in either mode.
  assign rst_clear_n = retimed_term_n;

  // The retimed flop's next value, for a register that must match an OR of retimed resets
  assign rst_next_n = meta_n[1];

endmodule
