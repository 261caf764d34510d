// Behavioural model of the fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
  input              wclk,
  input              wen_in,
  input      [6:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  input              rclk,
  input              ren_in,
  input      [6:0]   raddr_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is defined only after a read cycle. A read of the word that the write port
  // takes at the same edge returns unknown data, because the macro gives no ordering
  // between its ports and this design clocks both from one clock.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
