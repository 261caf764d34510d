// AXI4-Lite rules on the configuration port, as seen from the master
`timescale 1ns/1ps

module cfg_monitor (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        checks_on,

  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,

  output int          writes,
  output int          reads,
  output int          violations
);

  int  writes_open;
  int  reads_open;
  int  edges_since_release;
  int  edges_in_reset;
  bit  b_waiting;
  bit  r_waiting;
  bit  r_due;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  initial begin
    writes = 0;
    reads = 0;
    violations = 0;
    writes_open = 0;
    reads_open = 0;
    edges_since_release = 0;
    edges_in_reset = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    r_due = 1'b0;
  end

  task automatic violation(input string what);
    violations++;
    $error("configuration port: %s (time %0t)", what, $time);
  endtask

  // readies and valids fall just after the first clk_reg edge after the pin falls
  bit pin_was_low = 1'b0;

  // Until the first edge the output registers hold their power-up state, so a valid seen
  // there answers no transfer and is not judged.
  bit powered_up = 1'b0;

  always @(posedge clk_reg) begin
    pin_was_low <= !rst_reg_n;
    if (!rst_reg_n && !pin_was_low) begin
      #0.01;
      if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
        violation($sformatf("handshake outputs %b not low right after edge 1 of the register reset",
                            {awready, wready, arready, bvalid, rvalid}));
    end
  end

  always @(posedge clk_reg) begin
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit held_low;

    // A transfer may still be taken at edge 1 and then gets no response, so that edge is
    // checked like any other. From edge 2 the outputs stay low up to edge R+3 after the pin
    // rises or, in test mode, up to edge R.
    held_low = rst_reg_n ? edges_since_release <= (test_mode ? 0 : 3) : edges_in_reset > 0;
    if (!rst_reg_n) begin
      edges_since_release = 0;
      edges_in_reset++;
    end else begin
      edges_in_reset = 0;
      if (edges_since_release < 100)
        edges_since_release++;
    end
    if (held_low) begin
      if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
        violation($sformatf("handshake outputs %b high during the register reset",
                            {awready, wready, arready, bvalid, rvalid}));
      writes_open = 0;
      reads_open = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      r_due = 1'b0;
    end else begin
      if (checks_on && $isunknown({awready, wready, arready, bvalid, rvalid}))
        violation("handshake output unknown");

      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      ar_taken = arvalid && arready;

      // writes: address and data taken together, one response each
      if (aw_taken != w_taken)
        violation("write address and write data taken in different cycles");
      if (b_waiting && (bvalid !== 1'b1 || bresp !== held_bresp))
        violation("write response withdrawn or changed before cfg_bready");
      if (bvalid && writes_open == 0 && powered_up)
        violation("write response with no write taken");
      if (bvalid && bready && (powered_up || writes_open != 0)) begin
        writes_open--;
        writes++;
      end
      if (aw_taken && w_taken) begin
        if (writes_open != 0)
          violation("second write taken before the first write's response was accepted");
        writes_open++;
      end
      b_waiting = bvalid && !bready;
      held_bresp = bresp;

      // reads: answered in the next cycle, one at a time
      if (r_due && rvalid !== 1'b1)
        violation("read not answered in the cycle after its address was taken");
      if (r_waiting && (rvalid !== 1'b1 || rdata !== held_rdata || rresp !== held_rresp))
        violation("read data withdrawn or changed before cfg_rready");
      if (rvalid && reads_open == 0 && powered_up)
        violation("read data with no read address taken");
      if (rvalid && rready && (powered_up || reads_open != 0)) begin
        reads_open--;
        reads++;
      end
      if (ar_taken) begin
        if (reads_open != 0)
          violation("read address taken while a read response was pending");
        reads_open++;
      end
      r_due = ar_taken;
      r_waiting = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;
    end
    powered_up = 1'b1;
  end

endmodule
