// DRAM model on the fetch port: AXI4 read slave with its own checks on the master
`timescale 1ns/1ps

module fetch_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         checks_on,
  input  logic         core_in_reset,

  input  logic         arvalid,
  output logic         arready,
  input  logic [43:0]  araddr,
  input  logic [3:0]   arlen,
  input  logic [2:0]   arid,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [2:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           round_trip,
  input  int           arready_percent,
  input  logic         arready_block,
  input  int           rvalid_percent,
  input  int           error_percent,
  input  logic         hold,
  input  logic         release_held,
  input  logic         release_oldest,
  input  logic         release_error,
  input  logic [1:0]   watch_lane,
  input  logic [23:0]  watch_fka,
  input  int unsigned  seed,

  output int           bursts,
  output int           beats,
  output int           outstanding,
  output int           watch_outstanding,
  output int           error_bursts [4],
  output int           orphan_bursts,
  output int           orphan_done,
  output int           violations
);

  localparam int SEPARATORS = 12;

  // full separators by {lane, fka, index}
  logic [127:0] records [logic [39:0]];
  logic [43:0]  case_base [4];

  // outstanding bursts, one table row per ID; a second request on a busy ID queues behind it
  typedef struct {
    logic [1:0]  lane;
    logic [23:0] fka;
    logic [7:0]  first;
    int          length;
    int          sent;
    longint      due;
    longint      taken;
    int          error_beat;
    bit          orphan;
    bit          known;
    bit          held;
  } burst_t;

  burst_t pending [8][$];

  longint cycle;
  bit     beat_shown;
  int     beat_id;
  bit     ar_waiting;
  bit     ar_orphan;
  int     both_reset_edges;
  int     core_low_edges;
  logic [43:0] held_addr;
  logic [3:0]  held_len;
  logic [2:0]  held_id;

  // Own random state, started from the bench's seed for this generator. Simulators differ in
  // whether $urandom has a state for each process, so it is not used.
  int unsigned random_state;
  bit          random_seeded = 1'b0;

  function automatic int unsigned random_below(input int unsigned n);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % n;
  endfunction

  // load the case
  initial begin : load
    string test;
    string path;
    int fd;
    logic [167:0] fullkey_lines [0:32767];
    logic [47:0]  reg_lines [0:1023];
    logic [31:0]  base_lo [4];
    logic [11:0]  base_hi [4];

    for (int l = 0; l < 4; l++) begin
      base_lo[l] = 32'd0;
      base_hi[l] = 12'd0;
      error_bursts[l] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    path = {"tests/cases/", test, "/regs.hex"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      for (int i = 0; i < 1024; i++)
        reg_lines[i] = {16'hFFFF, 32'd0};
      $readmemh(path, reg_lines);
      for (int i = 0; i < 1024; i++) begin
        if (reg_lines[i][47:32] === 16'hFFFF)
          break;
        for (int l = 0; l < 4; l++) begin
          if (reg_lines[i][47:32] == 16'h010C + 16'(32 * l))
            base_lo[l] = reg_lines[i][31:0];
          if (reg_lines[i][47:32] == 16'h0110 + 16'(32 * l))
            base_hi[l] = reg_lines[i][11:0];
        end
      end
    end
    for (int l = 0; l < 4; l++)
      case_base[l] = {base_hi[l], base_lo[l]};

    path = {"tests/cases/", test, "/fullkeys.hex"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      for (int i = 0; i < 32768; i++)
        fullkey_lines[i] = {8'hFF, 160'd0};
      $readmemh(path, fullkey_lines);
      for (int i = 0; i < 32768; i++) begin
        if (fullkey_lines[i][167:160] === 8'hFF)
          break;
        records[{fullkey_lines[i][167:160], fullkey_lines[i][159:136], fullkey_lines[i][135:128]}] =
          fullkey_lines[i][127:0];
      end
    end
    $display("fetch memory: %0d full separators from %s", records.num(), path);
  end

  // Map an address back to a record. The configured base comes first; the other candidates
  // cover a register reset, which zeroes the bases until the host writes them again.
  function automatic bit find_record(input logic [43:0] address, output logic [1:0] lane,
                                     output logic [23:0] fka, output logic [7:0] index);
    logic [43:0] candidate [4];
    logic [43:0] offset;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 4; l++) begin
        candidate[0] = case_base[l];
        candidate[1] = {12'd0, case_base[l][31:0]};
        candidate[2] = {case_base[l][43:32], 32'd0};
        candidate[3] = 44'd0;
        offset = address - candidate[c];
        if (offset[43:32] == 12'd0 && offset[3:0] == 4'd0) begin
          if (records.exists({6'd0, 2'(l), offset[31:8], 4'd0, offset[7:4]})) begin
            lane = 2'(l);
            fka = offset[31:8];
            index = {4'd0, offset[7:4]};
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int busy_count();
    int n = 0;
    for (int i = 0; i < 8; i++)
      n += pending[i].size();
    return n;
  endfunction

  // bursts outstanding on one record, for placing a commit while queries are parked on it
  function automatic int watch_count();
    int n = 0;
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < pending[i].size(); k++)
        if (pending[i][k].known && pending[i][k].lane == watch_lane && pending[i][k].fka == watch_fka)
          n++;
    return n;
  endfunction

  task automatic violation(input string what);
    violations++;
    $error("fetch port: %s (cycle %0d)", what, cycle);
  endtask

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    bursts = 0;
    beats = 0;
    outstanding = 0;
    watch_outstanding = 0;
    orphan_bursts = 0;
    orphan_done = 0;
    violations = 0;
    cycle = 0;
    beat_shown = 1'b0;
    beat_id = 0;
    ar_waiting = 1'b0;
    ar_orphan = 1'b0;
    both_reset_edges = 0;
    core_low_edges = 0;
  end

  always @(posedge clk) begin : slave
    burst_t b;
    logic [1:0] lane;
    logic [23:0] fka;
    logic [7:0] index;
    bit both_resets;
    int candidates [$];
    int pick;

    cycle++;
    both_resets = !rst_n && !rst_reg_n;
    if (!random_seeded) begin
      random_state = seed;
      random_seeded = 1'b1;
    end

    // read-address checks: a presented request stays, unchanged, until taken
    if (checks_on && ar_waiting && !both_resets) begin
      if (arvalid !== 1'b1)
        violation("fetch_arvalid withdrawn before fetch_arready");
      else if (araddr !== held_addr || arlen !== held_len || arid !== held_id)
        violation($sformatf("request changed while waiting: %h/%0d/%0d became %h/%0d/%0d",
                            held_addr, held_len, held_id, araddr, arlen, arid));
    end
    // AXI4 wants ARVALID low while the master is in reset. The request register is cleared
    // just after the first edge at which both pins are low, so it must be low from the second
    // edge on. At power-up the synchronizer flops start unknown and are cleared only by that
    // first edge in simulation, so there the check starts at the third edge.
    if (both_resets)
      both_reset_edges++;
    else
      both_reset_edges = 0;
    if (both_reset_edges > (checks_on ? 1 : 2) && arvalid !== 1'b0)
      violation("fetch_arvalid not low during a reset of both domains");
    if (checks_on && arvalid === 1'b1 && $isunknown({araddr, arlen, arid}))
      violation("fetch request with unknown address, length or ID");
    if (checks_on && !both_resets && $isunknown({arvalid, rready}))
      violation("fetch_arvalid or fetch_rready unknown");
    if (checks_on && !rst_n && core_low_edges > 0 && rready === 1'b1)
      violation("fetch_rready high after edge 1 of the core reset");
    if (!rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (core_in_reset && arvalid === 1'b1)
      ar_orphan = 1'b1;

    // read address handshake
    if (arvalid === 1'b1 && arready && !both_resets) begin
      b.length = int'(arlen) + 1;
      b.sent = 0;
      b.due = hold ? longint'(1) << 40 : cycle + longint'(round_trip);
      b.held = hold;
      b.taken = cycle;
      b.orphan = ar_orphan || core_in_reset;
      b.error_beat = -1;
      b.known = find_record(araddr, lane, fka, index);
      b.lane = lane;
      b.fka = fka;
      b.first = index;
      if (b.orphan)
        orphan_bursts++;
      if (!b.known) begin
        b.lane = 2'd0;
        b.fka = 24'd0;
        b.first = 8'd0;
        violation($sformatf("fetch_araddr %h maps to no full separator of the case", araddr));
      end else begin
        if (int'(index) + b.length > SEPARATORS)
          violation($sformatf("burst at %h of %0d beats runs past separator %0d", araddr,
                              b.length, SEPARATORS - 1));
        for (int k = 0; k < b.length; k++)
          if (!records.exists({6'd0, lane, fka, index + 8'(k)}))
            violation($sformatf("burst at %h, beat %0d has no full separator in the case",
                                araddr, k));
      end
      if (int'(araddr[11:0]) + 16 * b.length > 4096)
        violation($sformatf("burst at %h of %0d beats crosses a 4 KiB boundary", araddr, b.length));
      if (pending[arid].size() != 0)
        violation($sformatf("fetch_arid %0d reused while its burst is outstanding", arid));
      if (error_percent > 0 && random_below(100) < error_percent) begin
        b.error_beat = int'(random_below(b.length));
        if (!b.orphan)
          error_bursts[b.lane]++;
      end
      pending[arid].push_back(b);
      bursts++;
      ar_waiting = 1'b0;
      ar_orphan = 1'b0;
    end else if (arvalid === 1'b1) begin
      ar_waiting = 1'b1;
      held_addr = araddr;
      held_len = arlen;
      held_id = arid;
    end else begin
      ar_waiting = 1'b0;
      ar_orphan = 1'b0;
    end

    // read data handshake
    if (rvalid && rready === 1'b1) begin
      beats++;
      pending[beat_id][0].sent++;
      if (pending[beat_id][0].sent == pending[beat_id][0].length) begin
        if (pending[beat_id][0].orphan)
          orphan_done++;
        void'(pending[beat_id].pop_front());
      end
      beat_shown = 1'b0;
    end

    // A core reset orphans every burst outstanding. It comes after the data handshake because
    // a beat taken at edge 1 is delivered, so a last beat there frees its ID.
    if (core_in_reset) begin
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < pending[i].size(); k++)
          if (!pending[i][k].orphan) begin
            pending[i][k].orphan = 1'b1;
            orphan_bursts++;
          end
    end

    // held bursts become due at once, with an error on their first beat if asked
    if (release_held) begin
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < pending[i].size(); k++)
          if (pending[i][k].held) begin
            pending[i][k].held = 1'b0;
            pending[i][k].due = cycle;
            if (release_error && pending[i][k].error_beat < 0) begin
              pending[i][k].error_beat = 0;
              if (!pending[i][k].orphan)
                error_bursts[pending[i][k].lane]++;
            end
          end
    end

    // the held burst taken first becomes due alone
    if (release_oldest) begin
      int oldest = -1;
      for (int i = 0; i < 8; i++)
        if (pending[i].size() != 0 && pending[i][0].held &&
            (oldest < 0 || pending[i][0].taken < pending[oldest][0].taken))
          oldest = i;
      if (oldest >= 0) begin
        pending[oldest][0].held = 1'b0;
        pending[oldest][0].due = cycle;
      end
    end

    // next beat: any ID whose head burst is due, chosen at random so that IDs interleave
    if (!beat_shown) begin
      candidates.delete();
      for (int i = 0; i < 8; i++)
        if (pending[i].size() != 0 && pending[i][0].due <= cycle + 1)
          candidates.push_back(i);
      if (candidates.size() != 0 && random_below(100) < rvalid_percent) begin
        pick = candidates[random_below(candidates.size())];
        b = pending[pick][0];
        beat_id = pick;
        beat_shown = 1'b1;
        rid <= 3'(pick);
        rlast <= (b.sent == b.length - 1);
        rresp <= (b.sent == b.error_beat) ? 2'b10 : 2'b00;
        if (b.known && records.exists({6'd0, b.lane, b.fka, b.first + 8'(b.sent)}))
          rdata <= records[{6'd0, b.lane, b.fka, b.first + 8'(b.sent)}];
        else
          rdata <= {4{32'hDEADBEEF}};
      end
    end
    rvalid <= beat_shown;

    outstanding = busy_count();
    watch_outstanding = watch_count();
    arready <= !arready_block && !(!rst_n && !rst_reg_n) && (random_below(100) < arready_percent);
  end

endmodule
