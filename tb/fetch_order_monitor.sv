// Fetch grant order: requests on the fetch port leave in the order in which the parks arrived
`timescale 1ns/1ps

module fetch_order_monitor (
  input  logic                clk,
  input  logic                checks_on,
  input  logic                core_in_reset,

  input  logic [3:0]          park_valid,
  input  logic [3:0]          park_last,
  input  logic [3:0][63:0]    park_data,
  input  logic [3:0][43:0]    fullkey_base,

  input  logic                arvalid,
  input  logic                arready,
  input  logic [43:0]         araddr,
  input  logic [3:0]          arlen,
  input  logic [2:0]          arid,
  input  int                  outstanding,

  output int                  parks,
  output int                  requests,
  output int                  same_cycle_parks,
  output int                  parks_behind_queued,
  output int                  violations
);

  typedef struct {
    logic [1:0]  lane;
    logic [8:0]  seq;
    logic [3:0]  lo;
    logic [3:0]  hi;
    logic [23:0] fka;
    logic [43:0] address;
    longint      cycle;
    longint      written;
  } park_t;

  // parks whose request has not gone out, in order of arrival
  park_t waiting [$];

  int          beat [4];
  logic [63:0] beat2 [4];
  longint      cycle;
  bit          excuse_valid;
  logic [43:0] excuse_address;
  bit          trace;

  initial begin
    parks = 0;
    requests = 0;
    same_cycle_parks = 0;
    parks_behind_queued = 0;
    violations = 0;
    cycle = 0;
    excuse_valid = 1'b0;
    trace = $test$plusargs("order_trace");
    for (int l = 0; l < 4; l++)
      beat[l] = 0;
  end

  function automatic logic [43:0] request_address(input logic [1:0] lane, input logic [23:0] fka,
                                                  input logic [3:0] lo);
    return fullkey_base[lane] + {12'd0, fka, 8'd0} + {36'd0, lo, 4'd0};
  endfunction

  function automatic bit requested_by(input park_t p);
    if (arlen != 4'(p.hi - p.lo - 4'd1))
      return 1'b0;
    return araddr == p.address || araddr == request_address(p.lane, p.fka, p.lo);
  endfunction

  // A park is written into the buffer at the earliest in the cycle after its last beat, one
  // write a cycle, lowest lane first. It counts as queued from the cycle after its write.
  function automatic int unwritten_lane();
    int lane = 4;
    for (int k = 0; k < waiting.size(); k++)
      if (waiting[k].written < 0 && waiting[k].cycle < cycle && waiting[k].lane < lane)
        lane = waiting[k].lane;
    return lane;
  endfunction

  function automatic bit any_queued();
    for (int k = 0; k < waiting.size(); k++)
      if (waiting[k].written >= 0 && waiting[k].written < cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic violation(input string what);
    violations++;
    $error("fetch order: %s (cycle %0d)", what, cycle);
  endtask

  always @(posedge clk) begin : watch
    int arrived;
    int found;
    int lane;
    park_t p;

    cycle++;

    // A core reset drops every park. A request presented across it stays until taken, so
    // its handshake is let through once.
    if (core_in_reset) begin
      waiting.delete();
      for (int l = 0; l < 4; l++)
        beat[l] = 0;
      if (arvalid === 1'b1 && arready !== 1'b1 && !excuse_valid) begin
        excuse_valid = 1'b1;
        excuse_address = araddr;
      end
    end

    // request leaving
    if (arvalid === 1'b1 && arready === 1'b1) begin
      if (excuse_valid && araddr == excuse_address) begin
        excuse_valid = 1'b0;
      end else if (!core_in_reset) begin
        requests++;
        if (trace)
          $display("order %0d: request 0x%011h length %0d ID %0d, %0d parks waiting", cycle, araddr,
                   arlen, arid, waiting.size());
        found = -1;
        for (int k = 0; k < waiting.size(); k++)
          if (requested_by(waiting[k])) begin
            found = k;
            break;
          end
        if (found < 0) begin
          if (checks_on)
            violation($sformatf("request 0x%011h length %0d on ID %0d matches no waiting park",
                                araddr, arlen, arid));
        end else begin
          // no park that was queued when this one arrived may still be waiting
          for (int k = 0; k < waiting.size(); k++)
            if (k != found && waiting[k].written >= 0 && waiting[k].written < waiting[found].cycle &&
                checks_on) begin
              violation($sformatf("request for lane %0d seq %0d (last beat at cycle %0d) passes lane %0d seq %0d (queued since cycle %0d)",
                                  waiting[found].lane, waiting[found].seq, waiting[found].cycle,
                                  waiting[k].lane, waiting[k].seq, waiting[k].written + 1));
              break;
            end
          waiting.delete(found);
        end
      end
    end

    // park buffer write
    lane = unwritten_lane();
    for (int k = 0; k < waiting.size(); k++)
      if (waiting[k].written < 0 && waiting[k].lane == lane) begin
        waiting[k].written = cycle;
        break;
      end

    // park beats, lowest lane first within a cycle
    arrived = 0;
    if (!core_in_reset)
      for (int l = 0; l < 4; l++)
        if (park_valid[l] === 1'b1) begin
          if (beat[l] == 2)
            beat2[l] = park_data[l];
          if (park_last[l] === 1'b1) begin
            if (beat[l] != 3 && checks_on)
              violation($sformatf("lane %0d park of %0d beats", l, beat[l] + 1));
            p.lane = 2'(l);
            p.seq = {beat2[l][4], beat2[l][63:56]};
            p.lo = beat2[l][37:34];
            p.hi = beat2[l][33:30];
            p.fka = beat2[l][29:6];
            p.address = request_address(p.lane, p.fka, p.lo);
            p.cycle = cycle;
            p.written = -1;
            if (any_queued() && outstanding < 8)
              parks_behind_queued++;
            waiting.push_back(p);
            if (trace)
              $display("order %0d: lane %0d park seq %0d lo %0d hi %0d fka 0x%06h, %0d bursts out",
                       cycle, l, p.seq, p.lo, p.hi, p.fka, outstanding);
            parks++;
            arrived++;
            beat[l] = 0;
          end else begin
            beat[l]++;
          end
        end
    if (arrived > 1)
      same_cycle_parks++;
  end

endmodule
