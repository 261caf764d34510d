// Self-checking top-level testbench of bikaner_idx
`timescale 1ns/1ps

module bikaner_idx_tb;

  localparam int MAX_QUERIES = 40960;
  localparam int COLD_QUERIES = 4000;
  localparam int MAX_NODES = 1280;
  localparam int MAX_REGS = 1024;
  localparam logic [43:0] MASK44 = {44{1'b1}};
  localparam int SEPARATORS = 12;
  localparam logic [31:0] CONFIG_VALUE = {25'd0, 3'd3, 4'(SEPARATORS)};

  // register map
  localparam logic [15:0] CONFIG = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] LOOKUP_COUNT = 16'h0010;
  localparam logic [15:0] FETCH_COUNT = 16'h0014;
  localparam logic [15:0] FETCH_ERROR_COUNT = 16'h0018;
  localparam logic [15:0] DROPPED_COUNT = 16'h001C;
  localparam logic [15:0] RESTART_COUNT = 16'h0020;
  localparam logic [15:0] LANE_REGS = 16'h0100;
  localparam logic [15:0] NODE_WORD = 16'h0200;
  localparam logic [15:0] NODE_COMMIT = 16'h0230;

  // clocks and resets
  real  period_ns;
  longint cycle = 0;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  // The reset pins start high and power_up lowers them at time 0. A pin that starts low never
  // falls, so a four-state simulator never clears the synchronizers and the handshake outputs
  // stay unknown past edge 1.
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // west
  logic         query_valid = 1'b0;
  logic         query_ready;
  logic [127:0] query_key = '0;
  logic [15:0]  query_tag = '0;

  // east
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;

  // fetch
  logic         fetch_arvalid;
  logic         fetch_arready;
  logic [43:0]  fetch_araddr;
  logic [3:0]   fetch_arlen;
  logic [2:0]   fetch_arid;
  logic         fetch_rvalid;
  logic         fetch_rready;
  logic [127:0] fetch_rdata;
  logic [2:0]   fetch_rid;
  logic [1:0]   fetch_rresp;
  logic         fetch_rlast;

  // configuration
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [15:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  bikaner_idx dut (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_key     (query_key),
    .query_tag     (query_tag),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .fetch_arvalid (fetch_arvalid),
    .fetch_arready (fetch_arready),
    .fetch_araddr  (fetch_araddr),
    .fetch_arlen   (fetch_arlen),
    .fetch_arid    (fetch_arid),
    .fetch_rvalid  (fetch_rvalid),
    .fetch_rready  (fetch_rready),
    .fetch_rdata   (fetch_rdata),
    .fetch_rid     (fetch_rid),
    .fetch_rresp   (fetch_rresp),
    .fetch_rlast   (fetch_rlast),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Random stimulus. Each generator (fetch memory, west driver, east ready pattern) keeps a
  // state of its own, started from +seed and its stream number, because simulators differ in
  // whether $urandom has a state for each process. Without +seed the seed comes from the
  // simulator's own.
  int          random_seed;
  int unsigned memory_random_start;
  int unsigned west_random;
  int unsigned east_random;

  function automatic int unsigned random_start(input int seed, input int stream);
    int unsigned state;
    state = 32'(seed) * 32'h9E3779B9 + 32'(stream) * 32'h7F4A7C15 + 32'h2545F491;
    state ^= state >> 16;
    state *= 32'h85EBCA6B;
    state ^= state >> 13;
    state *= 32'hC2B2AE35;
    state ^= state >> 16;
    return state == 0 ? 32'd1 : state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned n);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % n;
  endfunction

  // DRAM model and port checkers
  logic checks_on = 1'b0;
  logic core_in_reset;
  int   round_trip = 100;
  int   arready_percent = 85;
  logic arready_block = 1'b0;
  int   rvalid_percent = 95;
  int   error_percent = 0;
  logic fetch_hold = 1'b0;
  logic fetch_release = 1'b0;
  logic fetch_release_oldest = 1'b0;
  logic fetch_release_error = 1'b0;
  int   memory_bursts;
  int   memory_beats;
  int   memory_outstanding;
  logic [1:0]  watch_lane = 2'd0;
  logic [23:0] watch_fka = 24'd0;
  int   watch_outstanding;
  int   memory_error_bursts [4];
  int   memory_orphan_bursts;
  int   memory_orphan_done;
  int   memory_violations;
  int   cfg_writes_seen;
  int   cfg_reads_seen;
  int   cfg_violations;

  fetch_memory memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .checks_on       (checks_on),
    .core_in_reset   (core_in_reset),
    .arvalid         (fetch_arvalid),
    .arready         (fetch_arready),
    .araddr          (fetch_araddr),
    .arlen           (fetch_arlen),
    .arid            (fetch_arid),
    .rvalid          (fetch_rvalid),
    .rready          (fetch_rready),
    .rdata           (fetch_rdata),
    .rid             (fetch_rid),
    .rresp           (fetch_rresp),
    .rlast           (fetch_rlast),
    .round_trip      (round_trip),
    .arready_percent (arready_percent),
    .arready_block   (arready_block),
    .rvalid_percent  (rvalid_percent),
    .error_percent   (error_percent),
    .hold            (fetch_hold),
    .release_held    (fetch_release),
    .release_oldest  (fetch_release_oldest),
    .release_error   (fetch_release_error),
    .watch_lane      (watch_lane),
    .watch_fka       (watch_fka),
    .seed            (memory_random_start),
    .watch_outstanding (watch_outstanding),
    .bursts          (memory_bursts),
    .beats           (memory_beats),
    .outstanding     (memory_outstanding),
    .error_bursts    (memory_error_bursts),
    .orphan_bursts   (memory_orphan_bursts),
    .orphan_done     (memory_orphan_done),
    .violations      (memory_violations)
  );

  cfg_monitor cfg_check (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .checks_on  (checks_on),
    .awvalid    (cfg_awvalid),
    .awready    (cfg_awready),
    .wvalid     (cfg_wvalid),
    .wready     (cfg_wready),
    .bvalid     (cfg_bvalid),
    .bready     (cfg_bready),
    .bresp      (cfg_bresp),
    .arvalid    (cfg_arvalid),
    .arready    (cfg_arready),
    .rvalid     (cfg_rvalid),
    .rready     (cfg_rready),
    .rdata      (cfg_rdata),
    .rresp      (cfg_rresp),
    .writes     (cfg_writes_seen),
    .reads      (cfg_reads_seen),
    .violations (cfg_violations)
  );

  // ---------------------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------------------

  string test;
  string case_dir;

  logic [287:0] query_lines [0:MAX_QUERIES-1];
  logic [399:0] node_lines [0:MAX_NODES-1];
  logic [399:0] update_lines [0:MAX_NODES-1];
  logic [47:0]  reg_lines [0:MAX_REGS-1];
  int query_total;
  int node_total;
  int update_total;
  int reg_total;

  logic [7:0]   q_nfetch [MAX_QUERIES];
  logic [127:0] q_key [MAX_QUERIES];
  logic [15:0]  q_tag [MAX_QUERIES];
  logic [63:0]  q_expect [MAX_QUERIES];
  logic [63:0]  q_alt [MAX_QUERIES];
  logic [63:0]  q_result [MAX_QUERIES];
  longint       q_presented [MAX_QUERIES];
  longint       q_taken [MAX_QUERIES];
  longint       q_answered [MAX_QUERIES];

  // leaf base and shift that the case's expectations were formed with
  logic [43:0] case_leaf_base [4];
  logic [4:0]  case_leaf_shift [4];
  logic [43:0] case_fullkey_base [4];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    logic [31:0] lo [4];
    logic [11:0] hi [4];
    logic [31:0] fullkey_lo [4];
    logic [11:0] fullkey_hi [4];

    case_dir = {"tests/cases/", test, "/"};
    if (!file_exists({case_dir, "queries.hex"}) || !file_exists({case_dir, "nodes.hex"})) begin
      $display("BENCH FAIL case folder %s is missing or incomplete", case_dir);
      $finish;
    end

    for (int i = 0; i < MAX_QUERIES; i++)
      query_lines[i] = '0;
    for (int i = 0; i < MAX_NODES; i++) begin
      node_lines[i] = {8'hFF, 392'd0};
      update_lines[i] = {8'hFF, 392'd0};
    end
    for (int i = 0; i < MAX_REGS; i++)
      reg_lines[i] = {16'hFFFF, 32'd0};

    $readmemh({case_dir, "queries.hex"}, query_lines);
    $readmemh({case_dir, "nodes.hex"}, node_lines);
    if (file_exists({case_dir, "regs.hex"}))
      $readmemh({case_dir, "regs.hex"}, reg_lines);
    if (file_exists({case_dir, "update_nodes.hex"}))
      $readmemh({case_dir, "update_nodes.hex"}, update_lines);

    query_total = 0;
    while (query_total < MAX_QUERIES && query_lines[query_total][287:280] == 8'h01) begin
      {q_nfetch[query_total], q_key[query_total], q_tag[query_total], q_expect[query_total],
       q_alt[query_total]} = query_lines[query_total][279:0];
      query_total++;
    end
    if (query_total == MAX_QUERIES) begin
      $display("BENCH FAIL %squeries.hex fills all %0d query lines, so its end was not seen",
               case_dir, MAX_QUERIES);
      $finish;
    end
    node_total = 0;
    while (node_total < MAX_NODES && node_lines[node_total][399:392] !== 8'hFF)
      node_total++;
    update_total = 0;
    while (update_total < MAX_NODES && update_lines[update_total][399:392] !== 8'hFF)
      update_total++;
    reg_total = 0;
    while (reg_total < MAX_REGS && reg_lines[reg_total][47:32] !== 16'hFFFF)
      reg_total++;

    for (int l = 0; l < 4; l++) begin
      lo[l] = 32'd0;
      hi[l] = 12'd0;
      fullkey_lo[l] = 32'd0;
      fullkey_hi[l] = 12'd0;
      case_leaf_shift[l] = 5'd0;
    end
    for (int i = 0; i < reg_total; i++)
      for (int l = 0; l < 4; l++) begin
        if (reg_lines[i][47:32] == LANE_REGS + 16'(32 * l))
          lo[l] = reg_lines[i][31:0];
        if (reg_lines[i][47:32] == LANE_REGS + 16'(32 * l + 4))
          hi[l] = reg_lines[i][11:0];
        if (reg_lines[i][47:32] == LANE_REGS + 16'(32 * l + 8))
          case_leaf_shift[l] = reg_lines[i][4:0];
        if (reg_lines[i][47:32] == LANE_REGS + 16'(32 * l + 12))
          fullkey_lo[l] = reg_lines[i][31:0];
        if (reg_lines[i][47:32] == LANE_REGS + 16'(32 * l + 16))
          fullkey_hi[l] = reg_lines[i][11:0];
      end
    for (int l = 0; l < 4; l++) begin
      case_leaf_base[l] = {hi[l], lo[l]};
      case_fullkey_base[l] = {fullkey_hi[l], fullkey_lo[l]};
    end

    $display("case %s: %0d queries, %0d nodes, %0d update nodes, %0d register writes",
             test, query_total, node_total, update_total, reg_total);
    if (query_total == 0) begin
      $display("BENCH FAIL case %s holds no query", test);
      $finish;
    end
  endtask

  function automatic logic [1:0] lane_of(input logic [127:0] key);
    return {^(key & {32{4'hA}}), ^(key & {32{4'h5}})};
  endfunction

  // ---------------------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------------------

  int    failures = 0;
  string first_failure = "";

  task automatic fail(input string what);
    failures++;
    if (first_failure == "")
      first_failure = what;
    $error("%s (cycle %0d)", what, cycle);
    if (failures == 100)
      finish_run();
  endtask

  // ---------------------------------------------------------------------------------------
  // Clocks, cycle count and the bench's view of the synchronized resets
  // ---------------------------------------------------------------------------------------

  logic [2:0] core_sync = 3'b000;
  int core_edges_since_release = 0;
  int core_edges_in_reset = 0;
  int release_edges;
  int low_edges;
  int core_reset_count = 0;
  int reg_reset_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    core_sync <= {core_sync[1:0], rst_n};
    if (!rst_n) begin
      core_edges_since_release <= 0;
      if (core_edges_in_reset < 1000)
        core_edges_in_reset <= core_edges_in_reset + 1;
    end else begin
      core_edges_in_reset <= 0;
      if (core_edges_since_release < 1000)
        core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  // In test mode the synchronized resets follow their pins, so the domains come out of reset
  // at the first edge after a pin rises instead of the third.
  assign release_edges = test_mode ? 1 : 3;
  assign core_in_reset = !rst_n || (!test_mode && !core_sync[2]);

  // The handshake registers see the release one edge after the logic does, at edge R+3. In
  // test mode their clear follows the pin, so they may rise just after edge R.
  assign low_edges = test_mode ? 1 : 4;

  longint core_release_cycle = -1;

  always @(negedge core_in_reset)
    core_release_cycle = cycle;

  // Boundary handshakes may still be high at edge 1, the first edge after rst_n falls, and
  // must be low from the next edge on until they are released.
  always @(posedge clk) begin
    if ((!rst_n && core_edges_in_reset > 0) || (rst_n && core_edges_since_release < low_edges)) begin
      if (query_ready !== 1'b0 || result_valid !== 1'b0 || fetch_rready !== 1'b0)
        fail($sformatf("query_ready %b, result_valid %b, fetch_rready %b during the core reset",
                       query_ready, result_valid, fetch_rready));
    end else if (checks_on && rst_n && $isunknown({query_ready, result_valid})) begin
      fail("query_ready or result_valid unknown");
    end
  end

  always @(posedge clk) begin
    if (!rst_n && core_edges_in_reset == 0) begin
      #0.01;
      if (query_ready !== 1'b0 || result_valid !== 1'b0 || fetch_rready !== 1'b0)
        fail($sformatf("query_ready %b, result_valid %b, fetch_rready %b right after edge 1 of the core reset",
                       query_ready, result_valid, fetch_rready));
    end
  end

  // ---------------------------------------------------------------------------------------
  // Register shadow: leaf bases and shifts in effect, by cycle, for checking leaf addresses
  // ---------------------------------------------------------------------------------------

  typedef struct {
    longint      since;
    logic [43:0] base;
    logic [4:0]  shift;
  } leaf_state_t;

  leaf_state_t leaf_history [4][$];
  logic [31:0] staging [12];
  logic [31:0] shadow_lo [4];
  logic [11:0] shadow_hi [4];
  logic [4:0]  shadow_shift [4];

  task automatic note_leaf_state(input int lane);
    leaf_state_t s;
    s.since = cycle;
    s.base = {shadow_hi[lane], shadow_lo[lane]};
    s.shift = shadow_shift[lane];
    leaf_history[lane].push_back(s);
  endtask

  task automatic shadow_reset();
    for (int k = 0; k < 12; k++)
      staging[k] = 32'd0;
    for (int l = 0; l < 4; l++) begin
      shadow_lo[l] = 32'd0;
      shadow_hi[l] = 12'd0;
      shadow_shift[l] = 5'd0;
      note_leaf_state(l);
    end
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] strb);
    logic [31:0] r = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        r[8*b +: 8] = data[8*b +: 8];
    return r;
  endfunction

  task automatic shadow_write(input logic [15:0] addr, input logic [31:0] data,
                              input logic [3:0] strb);
    logic [31:0] merged;
    if (addr >= NODE_WORD && addr < NODE_WORD + 16'h30)
      staging[(addr - NODE_WORD) >> 2] = merge_bytes(staging[(addr - NODE_WORD) >> 2], data, strb);
    for (int l = 0; l < 4; l++) begin
      if ({addr[15:2], 2'b00} == LANE_REGS + 16'(32 * l)) begin
        shadow_lo[l] = merge_bytes(shadow_lo[l], data, strb);
        note_leaf_state(l);
      end
      if ({addr[15:2], 2'b00} == LANE_REGS + 16'(32 * l + 4)) begin
        merged = merge_bytes({20'd0, shadow_hi[l]}, data, strb);
        shadow_hi[l] = merged[11:0];
        note_leaf_state(l);
      end
      if ({addr[15:2], 2'b00} == LANE_REGS + 16'(32 * l + 8)) begin
        merged = merge_bytes({27'd0, shadow_shift[l]}, data, strb);
        shadow_shift[l] = merged[4:0];
        note_leaf_state(l);
      end
    end
  endtask

  longint reg_fall_cycle = -1;
  longint reg_rise_cycle = -1;

  always @(posedge rst_reg_n)
    reg_rise_cycle = cycle;

  always @(negedge rst_reg_n) begin
    reg_fall_cycle = cycle;
    reg_reset_count++;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    shadow_reset();
  end

  // ---------------------------------------------------------------------------------------
  // Configuration master
  // ---------------------------------------------------------------------------------------

  longint last_write_taken_cycle = -1;
  longint last_read_taken_cycle = -1;
  longint commit_taken_cycle = -1;
  logic [31:0] last_commit = '0;

  // Tasks drive a little after the edge: the simulator may resume them ahead of the
  // edge-triggered blocks that sample the same signals.
  task automatic settle();
    #(period_ns * 0.1);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp, output bit done);
    int epoch = reg_reset_count;
    int waited = 0;
    done = 1'b0;
    resp = 2'b11;
    if (!rst_reg_n)
      return;
    settle();
    cfg_awaddr <= addr;
    cfg_wdata <= data;
    cfg_wstrb <= strb;
    cfg_awvalid <= 1'b1;
    cfg_wvalid <= 1'b1;
    forever begin
      @(posedge clk_reg);
      if (epoch != reg_reset_count)
        return;
      if (cfg_awready && cfg_wready)
        break;
      if (++waited > 4000) begin
        fail($sformatf("configuration write to %h never taken", addr));
        cfg_awvalid <= 1'b0;
        cfg_wvalid <= 1'b0;
        return;
      end
    end
    last_write_taken_cycle = cycle;
    if ({addr[15:2], 2'b00} == NODE_COMMIT)
      commit_taken_cycle = cycle;
    settle();
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    shadow_write(addr, data, strb);
    waited = 0;
    forever begin
      if (cfg_bvalid && cfg_bready && waited > 0)
        break;
      @(posedge clk_reg);
      waited++;
      if (epoch != reg_reset_count)
        return;
      if (cfg_bvalid && cfg_bready)
        break;
      if (waited > 5000) begin
        fail($sformatf("configuration write to %h never answered", addr));
        return;
      end
    end
    resp = cfg_bresp;
    done = 1'b1;
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit done);
    int epoch = reg_reset_count;
    int waited = 0;
    done = 1'b0;
    data = '0;
    resp = 2'b11;
    if (!rst_reg_n)
      return;
    settle();
    cfg_araddr <= addr;
    cfg_arvalid <= 1'b1;
    forever begin
      @(posedge clk_reg);
      if (epoch != reg_reset_count)
        return;
      if (cfg_arready)
        break;
      if (++waited > 4000) begin
        fail($sformatf("configuration read of %h never taken", addr));
        cfg_arvalid <= 1'b0;
        return;
      end
    end
    last_read_taken_cycle = cycle;
    settle();
    cfg_arvalid <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (epoch != reg_reset_count)
        return;
      if (cfg_rvalid && cfg_rready)
        break;
      if (++waited > 4000) begin
        fail($sformatf("configuration read of %h never answered", addr));
        return;
      end
    end
    data = cfg_rdata;
    resp = cfg_rresp;
    done = 1'b1;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    cfg_write(addr, data, 4'hF, resp, done);
    if (done && resp != 2'b00)
      fail($sformatf("write of %h to %h answered %0d, expected OKAY", data, addr, resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    cfg_read(addr, data, resp, done);
    if (!done)
      fail($sformatf("read of %s (%h) did not complete", what, addr));
    else if (resp != 2'b00 || data !== expected)
      fail($sformatf("%s (%h) read %h resp %0d, expected %h OKAY", what, addr, data, resp,
                     expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    cfg_read(addr, data, resp, done);
    if (!done || resp != 2'b00)
      fail($sformatf("read of %h failed (resp %0d)", addr, resp));
  endtask

  task automatic load_registers();
    for (int i = 0; i < reg_total; i++)
      write_ok(reg_lines[i][47:32], reg_lines[i][31:0]);
  endtask

  // Stage one node line and commit it. done is low when a register reset ended the commit.
  // Staging words keep their value, so a word that already holds the line's bits is not
  // written again, which shortens the initial load.
  task automatic stage_node(input logic [399:0] entry, output bit done);
    logic [1:0] resp;
    done = 1'b1;
    for (int k = 0; k < 12; k++) begin
      if (staging[k] === entry[32*k +: 32])
        continue;
      cfg_write(NODE_WORD + 16'(4 * k), entry[32*k +: 32], 4'hF, resp, done);
      if (!done)
        return;
      if (resp != 2'b00)
        fail($sformatf("NODE_WORD%0d write answered %0d", k, resp));
    end
  endtask

  task automatic commit_staged(input logic [399:0] entry, output bit done,
                               output longint answered);
    logic [1:0] resp;
    answered = -1;
    cfg_write(NODE_COMMIT, {22'd0, entry[393:392], entry[391:384]}, 4'hF, resp, done);
    if (!done)
      return;
    last_commit = {22'd0, entry[393:392], entry[391:384]};
    if (resp != 2'b00)
      fail($sformatf("NODE_COMMIT write answered %0d", resp));
    answered = cycle;
  endtask

  task automatic commit_node(input logic [399:0] entry, output bit done,
                             output longint answered);
    answered = -1;
    stage_node(entry, done);
    if (!done)
      return;
    commit_staged(entry, done, answered);
  endtask

  task automatic load_nodes();
    bit done;
    longint answered;
    for (int i = 0; i < node_total; i++) begin
      commit_node(node_lines[i], done, answered);
      if (!done)
        fail($sformatf("initial commit of lane %0d node %0d did not complete",
                       node_lines[i][393:392], node_lines[i][391:384]));
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // West driver
  // ---------------------------------------------------------------------------------------

  int  next_query = 0;
  int  presented_query = -1;
  int  accepted_total = 0;
  bit  inject_on = 1'b0;
  int  inject_percent = 100;
  bit  inject_wrap = 1'b0;
  bit  inject_nofetch_only = 1'b0;
  int  inject_limit = MAX_QUERIES;
  longint first_accept_cycle = -1;

  int     inject_list [$];
  int     board_query [$];
  longint board_cycle [$];
  int     dropped_total = 0;

  // sequence numbers run 0 to 383 in order of admission from each core reset on
  localparam int SEQUENCE_NUMBERS = 384;
  longint admit_cycles [$];
  longint last_accept_cycle = -1;
  int     admitted_since_reset = 0;
  int     wraps_full = 0;

  always @(posedge clk) begin : west
    if (query_valid && query_ready === 1'b1) begin
      q_taken[presented_query] = cycle;
      if (admitted_since_reset % SEQUENCE_NUMBERS == 0 && admitted_since_reset != 0 &&
          board_query.size() > 2 * SEQUENCE_NUMBERS / 3)
        wraps_full++;
      admitted_since_reset++;
      admit_cycles.push_back(cycle);
      last_accept_cycle = cycle;
      board_query.push_back(presented_query);
      board_cycle.push_back(cycle);
      accepted_total++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      presented_query = -1;
    end
    if (presented_query < 0 && inject_list.size() != 0) begin
      presented_query = inject_list.pop_front();
      q_presented[presented_query] = cycle;
      query_valid <= 1'b1;
      query_key <= q_key[presented_query];
      query_tag <= q_tag[presented_query];
    end else if (presented_query < 0) begin
      if (inject_wrap && next_query >= query_total)
        next_query = 0;
      if (inject_nofetch_only)
        while (next_query < query_total && q_nfetch[next_query] != 0)
          next_query++;
      if (inject_on && next_query < query_total && next_query < inject_limit &&
          random_below(west_random, 100) < inject_percent) begin
        presented_query = next_query;
        next_query++;
        query_valid <= 1'b1;
        query_key <= q_key[presented_query];
        query_tag <= q_tag[presented_query];
      end else begin
        query_valid <= 1'b0;
      end
    end
  end

  // Queries in flight at edge 1 of a core reset are dropped without a result. The drop waits
  // until the west and east blocks have seen that edge, because a query taken there is dropped
  // too while a result taken there has left.
  always @(posedge clk) begin
    if (!rst_n && core_edges_in_reset == 0) begin
      #0.01;
      core_reset_count++;
      admitted_since_reset = 0;
      dropped_total += board_query.size();
      board_query.delete();
      board_cycle.delete();
    end
  end

  // ---------------------------------------------------------------------------------------
  // East monitor and scoreboard
  // ---------------------------------------------------------------------------------------

  int  ready_percent = 100;
  bit  ready_block = 1'b0;

  int     results_total = 0;
  longint result_cycles [$];
  int     latencies [$];
  longint accept_cycles [$];
  int     latency_max = 0;
  int     error_results [4];
  int     alt_results = 0;
  int     old_results = 0;
  int     unchecked_addresses = 0;
  int     nfetch_sum = 0;
  bit     errors_allowed = 1'b0;
  bit     trace_results = 1'b0;
  longint update_start_cycle = -1;
  longint update_done_cycle = -1;
  bit     version_either = 1'b0;
  int     telling_old = 0;
  int     telling_new = 0;
  bit     result_held = 1'b0;
  logic [63:0] held_result;
  longint last_result_cycle = 0;
  int     in_flight_max = 0;

  // Where a run knows that every result of a lane leaves after a register change, it sets
  // fixed_from for that lane and the result must carry exactly that base and shift.
  longint      fixed_from [4] = '{-1, -1, -1, -1};
  logic [43:0] fixed_base [4];
  logic [4:0]  fixed_shift [4];
  int          fixed_checked = 0;

  function automatic logic [43:0] leaf_address_in(input int lane, input logic [43:0] expected,
                                                  input leaf_state_t s, output bit known);
    logic [43:0] leaf;
    known = 1'b1;
    if (s.base == case_leaf_base[lane] && s.shift == case_leaf_shift[lane])
      return expected;
    if (case_leaf_shift[lane] > 5'd24) begin
      known = 1'b0;
      return expected;
    end
    leaf = ((expected - case_leaf_base[lane]) & MASK44) >> case_leaf_shift[lane];
    return (s.base + (leaf << s.shift)) & MASK44;
  endfunction

  // Does data match the expectation under any leaf base and shift in effect while the query was
  // in flight?
  function automatic bit result_fits(input logic [63:0] data, input logic [63:0] expected,
                                 input longint accepted, input longint delivered,
                                 output bit address_unknown);
    int lane;
    int first;
    bit known;
    address_unknown = 1'b0;
    if (data[63:44] !== expected[63:44])
      return 1'b0;
    if (expected[63:62] != 2'd0)
      return data[43:0] === expected[43:0];
    lane = int'(expected[61:60]);
    first = 0;
    for (int i = 0; i < leaf_history[lane].size(); i++)
      if (leaf_history[lane][i].since <= accepted)
        first = i;
    for (int i = first; i < leaf_history[lane].size(); i++) begin
      if (i > first && leaf_history[lane][i].since > delivered)
        break;
      if (data[43:0] === leaf_address_in(lane, expected[43:0], leaf_history[lane][i], known)) begin
        if (!known)
          address_unknown = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_result(input logic [63:0] data, input int q, input longint accepted);
    bit old_ok;
    bit new_ok;
    bit unknown;
    logic [63:0] error_result;
    old_ok = version_either || (update_done_cycle < 0) || (accepted <= update_done_cycle);
    new_ok = version_either || ((update_start_cycle >= 0) && (cycle >= update_start_cycle));
    error_result = {2'd2, q_expect[q][61:44], 44'd0};
    if (old_ok && result_fits(data, q_expect[q], accepted, cycle, unknown)) begin
      old_results++;
      if (q_expect[q] != q_alt[q])
        telling_old++;
    end else if (new_ok && result_fits(data, q_alt[q], accepted, cycle, unknown)) begin
      alt_results++;
      if (q_expect[q] != q_alt[q])
        telling_new++;
    end else if (errors_allowed && q_nfetch[q] != 0 && data === error_result) begin
      error_results[data[61:60]]++;
    end else begin
      fail($sformatf("result %0d for query %0d (tag %h, accepted at cycle %0d) is %h, expected %h%s",
                     results_total, q, q_tag[q], accepted, data,
                     old_ok ? q_expect[q] : q_alt[q],
                     (old_ok && new_ok && q_expect[q] != q_alt[q]) ?
                       $sformatf(" or %h", q_alt[q]) : ""));
      foreach (board_query[i])
        if (q_expect[board_query[i]] === data)
          $display("  it is the expected result of query %0d, %0d places later",
                   board_query[i], i + 1);
    end
    if (unknown)
      unchecked_addresses++;
    check_fixed_address(data, q);
  endtask

  task automatic check_fixed_address(input logic [63:0] data, input int q);
    int lane;
    leaf_state_t s;
    logic [43:0] expected;
    bit known;
    lane = int'(q_expect[q][61:60]);
    if (fixed_from[lane] < 0 || cycle <= fixed_from[lane] || q_expect[q][63:62] != 2'd0)
      return;
    s.since = fixed_from[lane];
    s.base = fixed_base[lane];
    s.shift = fixed_shift[lane];
    expected = leaf_address_in(lane, q_expect[q][43:0], s, known);
    fixed_checked++;
    if (data[43:0] !== expected)
      fail($sformatf("query %0d (lane %0d) left after the register change with leaf address %h, expected %h from base %h shift %0d",
                     q, lane, data[43:0], expected, s.base, s.shift));
  endtask

  always @(posedge clk) begin : east
    int q;
    longint accepted;
    int latency;

    if (result_held && rst_n && core_edges_since_release >= release_edges &&
        (result_valid !== 1'b1 || result_data !== held_result))
      fail("result withdrawn or changed before result_ready");
    if (checks_on && rst_n && result_valid === 1'b1 && $isunknown(result_data))
      fail("result_data unknown while result_valid is high");

    if (result_valid === 1'b1 && result_ready) begin
      if (board_query.size() == 0) begin
        fail($sformatf("result %h with no query outstanding", result_data));
      end else begin
        q = board_query.pop_front();
        accepted = board_cycle.pop_front();
        latency = int'(cycle - accepted);
        check_result(result_data, q, accepted);
        q_result[q] = result_data;
        q_answered[q] = cycle;
        if (trace_results)
          $display("trace result %0d query %0d nfetch %0d taken %0d latency %0d data %h", results_total,
                   q, q_nfetch[q], accepted, latency, result_data);
        latencies.push_back(latency);
        accept_cycles.push_back(accepted);
        if (latency > latency_max)
          latency_max = latency;
        nfetch_sum += int'(q_nfetch[q]);
      end
      results_total++;
      result_cycles.push_back(cycle);
      last_result_cycle = cycle;
    end
    result_held = (result_valid === 1'b1) && !result_ready;
    held_result = result_data;
    if (board_query.size() > in_flight_max)
      in_flight_max = board_query.size();

    result_ready <= !ready_block && (random_below(east_random, 100) < ready_percent);
  end

  // ---------------------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------------------

  longint watchdog_cycles = 150000;
  longint quiet_since = 0;

  // A run ends at the watchdog, or when queries wait 4,000 cycles with no result while the
  // east port is open; that is longer than three 150-cycle fetches with a restart.
  always @(posedge clk) begin
    if (board_query.size() == 0 || ready_block || !rst_n || result_valid === 1'b1 && result_ready)
      quiet_since = cycle;
    if (cycle - quiet_since > 4000) begin
      fail($sformatf("%0d queries waiting and no result for 4000 cycles", board_query.size()));
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // fetch IDs in use over the steady part of a run
  longint busy_sum = 0;
  longint busy_cycles = 0;

  always @(posedge clk) begin
    if (inject_on && results_total > query_total / 10 &&
        results_total < query_total - query_total / 10) begin
      busy_sum += longint'(memory_outstanding);
      busy_cycles++;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Assert rst_n between edges, hold it for some cycles and release it between edges.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int reg_cycles);
    @(posedge clk_reg);
    #(period_ns * 0.3);
    rst_reg_n = 1'b0;
    repeat (reg_cycles) @(posedge clk_reg);
    #(period_ns * 0.3);
    rst_reg_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    shadow_reset();
    repeat (8) @(posedge clk_reg);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (6) @(posedge clk_reg);
    checks_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------------------

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((presented_query >= 0 || board_query.size() != 0 || inject_list.size() != 0 ||
            (inject_on && next_query < query_total && next_query < inject_limit)) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d queries still without a result after %0d cycles (last result at cycle %0d)",
                     board_query.size(), limit, last_result_cycle));
  endtask

  task automatic run_all_queries(input int limit);
    next_query = 0;
    inject_limit = query_total;
    inject_on = 1'b1;
    wait_drained(limit);
    inject_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------
  // Figures and the end of a run
  // ---------------------------------------------------------------------------------------

  bit  check_fetch_count = 1'b1;
  bit  check_counters = 1'b1;
  int  restarts_read = 0;

  function automatic real steady_rate(output longint from_cycle, output longint to_cycle,
                                      input int first_results = 0);
    int n = result_cycles.size();
    int a;
    int b;
    if (first_results > 0 && first_results < n)
      n = first_results;
    a = n / 10;
    b = n - n / 10 - 1;
    from_cycle = 0;
    to_cycle = 0;
    if (n < 20)
      return 0.0;
    from_cycle = result_cycles[a];
    to_cycle = result_cycles[b];
    return 1000.0 * real'(b - a) / real'(to_cycle - from_cycle);
  endfunction

  // west handshakes between the 10% and the 90% admission
  function automatic real admitted_rate();
    int n = admit_cycles.size();
    int a = n / 10;
    int b = n - n / 10 - 1;
    if (n < 20)
      return 0.0;
    return 1000.0 * real'(b - a) / real'(admit_cycles[b] - admit_cycles[a]);
  endfunction

  function automatic int percentile(input int p);
    int sorted [$];
    int index;
    sorted = latencies;
    sorted.sort();
    if (sorted.size() == 0)
      return 0;
    index = (sorted.size() * p + 99) / 100 - 1;
    if (index < 0)
      index = 0;
    return sorted[index];
  endfunction

  task automatic final_checks();
    logic [31:0] value;
    int error_sum = 0;
    int memory_error_sum = 0;

    // nothing more may come out
    repeat (200) @(posedge clk);
    if (board_query.size() != 0)
      fail($sformatf("%0d accepted queries never got a result", board_query.size()));

    read_expect(CONFIG, CONFIG_VALUE, "CONFIG");
    read_value(STATUS, value);
    if (value[2:0] != 3'b100)
      fail($sformatf("STATUS %h at the end, expected idle, no commit, out of reset", value));
    if (value[7:4] != 4'd0)
      fail($sformatf("STATUS %h at the end: commits held with no query in flight", value));
    read_value(RESTART_COUNT, value);
    restarts_read = int'(value);

    for (int l = 0; l < 4; l++) begin
      error_sum += error_results[l];
      memory_error_sum += memory_error_bursts[l];
      if (errors_allowed && error_results[l] != memory_error_bursts[l])
        fail($sformatf("lane %0d: %0d fetch-error results for %0d bursts answered with an error",
                       l, error_results[l], memory_error_bursts[l]));
    end
    if (check_counters) begin
      read_expect(LOOKUP_COUNT, 32'(results_total), "LOOKUP_COUNT");
      read_expect(FETCH_COUNT, 32'(memory_bursts), "FETCH_COUNT");
      read_expect(FETCH_ERROR_COUNT, 32'(error_sum), "FETCH_ERROR_COUNT");
      read_expect(DROPPED_COUNT, 32'(memory_orphan_done), "DROPPED_COUNT");
    end
    if (memory_orphan_done != memory_orphan_bursts)
      fail($sformatf("%0d orphaned bursts issued, %0d of them answered",
                     memory_orphan_bursts, memory_orphan_done));
    if (check_fetch_count && restarts_read != 0)
      fail($sformatf("RESTART_COUNT %0d in a run with no commit during traffic", restarts_read));
    if (check_fetch_count && memory_bursts != nfetch_sum)
      fail($sformatf("%0d fetch bursts for results whose model needs %0d", memory_bursts,
                     nfetch_sum));
    if (memory_outstanding != 0)
      fail($sformatf("%0d fetch bursts still outstanding at the end", memory_outstanding));
  endtask

  task automatic finish_run();
    int total;
    total = failures + memory_violations + cfg_violations;
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d accepted, %0d results, %0d dropped by core resets, %0d fetch bursts (%0d orphaned)",
             test, accepted_total, results_total, dropped_total, memory_bursts, memory_orphan_bursts);
    $display("run %s: %0d old-tree and %0d new-tree results, %0d fetch errors, %0d leaf addresses not checkable",
             test, old_results, alt_results, error_results[0] + error_results[1] +
             error_results[2] + error_results[3], unchecked_addresses);
    if (total != 0) begin
      if (first_failure == "")
        first_failure = "protocol violation on a port (see the messages above)";
      $display("BENCH FAIL %0d failures, %0d fetch-port and %0d configuration-port violations; first: %s",
               failures, memory_violations, cfg_violations, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------

  task automatic run_workload();
    longint from_cycle;
    longint to_cycle;
    longint cold_from_cycle;
    longint cold_to_cycle;
    real rate;
    real cold_rate;
    logic [31:0] data;
    round_trip = 100;
    arready_percent = 100;
    rvalid_percent = 100;
    next_query = 0;
    inject_limit = query_total;
    inject_on = 1'b1;
    repeat (500) @(posedge clk);
    read_value(STATUS, data);
    if (data[2] !== 1'b0 || data[0] !== 1'b0)
      fail($sformatf("STATUS %h with queries in flight, expected not idle and out of reset", data));
    wait_drained(100000);
    inject_on = 1'b0;
    cold_rate = steady_rate(cold_from_cycle, cold_to_cycle, COLD_QUERIES);
    rate = steady_rate(from_cycle, to_cycle);
    final_checks();
    $display("FIGURE lookups_per_kcycle %0.1f", rate);
    $display("FIGURE cold_lookups_per_kcycle %0.1f", cold_rate);
    $display("FIGURE admitted_per_kcycle %0.1f", admitted_rate());
    $display("FIGURE fullkey_visits_per_kvisit %0.2f",
             1000.0 * real'(memory_bursts) / real'(3 * results_total + 3 * restarts_read));
    $display("FIGURE loaded_latency_p99_cycles %0d", percentile(99));
    $display("FIGURE loaded_latency_max_cycles %0d", latency_max);
    $display("FIGURE loaded_latency_median_cycles %0d", percentile(50));
    $display("FIGURE fetch_ids_busy_mean %0.2f", real'(busy_sum) / real'(busy_cycles > 0 ? busy_cycles : 1));
    $display("FIGURE in_flight_max %0d", in_flight_max);
    $display("FIGURE steady_from_ns %0.1f", real'(from_cycle) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", real'(to_cycle) * period_ns);
  endtask

  task automatic run_latency();
    round_trip = 100;
    rvalid_percent = 100;
    run_all_queries(20000);
    final_checks();
    foreach (latencies[i])
      if (latencies[i] > 26)
        fail($sformatf("latency %0d cycles on result %0d, over 26", latencies[i], i));
    if (latencies.size() != 0 && latencies[0] != 24)
      fail($sformatf("first query of an idle engine took %0d cycles, expected 24", latencies[0]));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Uniformly hashed traffic with no fetch. The case holds HASHED_KEYS keys for each lane, in
  // lane order, and the lane of every query is drawn from the seed, so each seed gives its own
  // stream. This is a measurement and asserts no latency bound.
  localparam int HASHED_QUERIES = 3000;
  localparam int HASHED_KEYS = 1024;

  task automatic run_hashed_latency();
    int unsigned draw_random;
    int next_key [4];
    int lane;
    int over = 0;
    int n;
    real admitted;

    draw_random = random_start(random_seed, 4);
    ready_percent = 100;
    ready_block = 1'b0;
    if (query_total != 4 * HASHED_KEYS)
      fail($sformatf("hashed latency: %0d queries in the case, expected %0d", query_total,
                     4 * HASHED_KEYS));
    for (int l = 0; l < 4; l++) begin
      next_key[l] = l * HASHED_KEYS;
      for (int i = l * HASHED_KEYS; i < (l + 1) * HASHED_KEYS && i < query_total; i++)
        if (lane_of(q_key[i]) != 2'(l) || q_nfetch[i] != 8'd0)
          fail($sformatf("hashed latency: query %0d is not a lane %0d query without a fetch", i, l));
    end

    settle();
    for (int k = 0; k < HASHED_QUERIES && failures == 0; k++) begin
      lane = int'(random_below(draw_random, 4));
      if (next_key[lane] == (lane + 1) * HASHED_KEYS)
        fail($sformatf("hashed latency: lane %0d ran out of keys", lane));
      else
        inject_list.push_back(next_key[lane]++);
    end
    wait_drained(40000);
    final_checks();

    n = latencies.size();
    if (n != HASHED_QUERIES)
      fail($sformatf("hashed latency: %0d results, expected %0d", n, HASHED_QUERIES));
    foreach (latencies[i])
      if (latencies[i] > 26)
        over++;
    admitted = n > 1 ? 1000.0 * real'(n - 1) / real'(accept_cycles[n - 1] - accept_cycles[0]) : 0.0;
    $display("FIGURE hashed_admitted_per_kcycle %0.1f", admitted);
    $display("FIGURE hashed_latency_median_cycles %0d", percentile(50));
    $display("FIGURE hashed_latency_p99_cycles %0d", percentile(99));
    $display("FIGURE hashed_latency_max_cycles %0d", latency_max);
    $display("FIGURE hashed_results_over_26 %0d", over);
  endtask


  // ---------------------------------------------------------------------------------------
  // Register map checks
  // ---------------------------------------------------------------------------------------

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    logic [15:0] offset;
    if (addr >= LANE_REGS && addr < LANE_REGS + 16'h80) begin
      offset = (addr - LANE_REGS) & 16'h1F;
      case (offset)
        16'h00, 16'h0C: return 32'hFFFF_FFFF;
        16'h04, 16'h10: return 32'h0000_0FFF;
        16'h08: return 32'h0000_001F;
        default: return 32'd0;
      endcase
    end
    if (addr >= NODE_WORD && addr < NODE_WORD + 16'h30)
      return 32'hFFFF_FFFF;
    return 32'd0;
  endfunction

  task automatic expect_slverr(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    cfg_read(addr, data, resp, done);
    if (!done || resp != 2'b10 || data != 32'd0)
      fail($sformatf("read of unmapped %h gave %h resp %0d, expected zero with SLVERR", addr, data,
                     resp));
    cfg_write(addr, 32'hFFFF_FFFF, 4'hF, resp, done);
    if (!done || resp != 2'b10)
      fail($sformatf("write to unmapped %h answered %0d, expected SLVERR", addr, resp));
  endtask

  task automatic register_checks();
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;

    read_expect(CONFIG, CONFIG_VALUE, "CONFIG");
    read_expect(CONFIG | 16'h3, CONFIG_VALUE, "CONFIG at byte address 3");
    read_value(STATUS, data);
    if (data[2:0] != 3'b100 || data[7:4] != 4'd0)
      fail($sformatf("STATUS %h before traffic, expected idle", data));

    // what regs.hex wrote reads back, within each field
    for (int i = 0; i < reg_total; i++)
      read_expect(reg_lines[i][47:32], reg_lines[i][31:0] & field_mask(reg_lines[i][47:32]),
                  $sformatf("register %h", reg_lines[i][47:32]));

    // unused bits read as zero
    write_ok(LANE_REGS + 16'h64, 32'hFFFF_FFFF);
    read_expect(LANE_REGS + 16'h64, 32'h0000_0FFF, "LEAF_BASE_HI[3] after all ones");
    write_ok(LANE_REGS + 16'h68, 32'hFFFF_FFFF);
    read_expect(LANE_REGS + 16'h68, 32'h0000_001F, "LEAF_SHIFT[3] after all ones");

    // byte strobes
    write_ok(NODE_WORD + 16'd20, 32'h1122_3344);
    cfg_write(NODE_WORD + 16'd20, 32'hA5A5_A5A5, 4'b0010, write_resp, write_done);
    read_expect(NODE_WORD + 16'd20, 32'h1122_A544, "NODE_WORD5 after a one-byte write");
    cfg_write(NODE_WORD + 16'd20, 32'h5A5A_5A5A, 4'b1001, write_resp, write_done);
    read_expect(NODE_WORD + 16'd20, 32'h5A22_A55A, "NODE_WORD5 after a two-byte write");

    // unmapped addresses
    expect_slverr(16'h0008);
    expect_slverr(16'h0024);
    expect_slverr(16'h0114);
    expect_slverr(16'h0180);
    expect_slverr(16'h0234);
    expect_slverr(16'hFFFC);
    read_expect(CONFIG, CONFIG_VALUE, "CONFIG after writes to unmapped addresses");

    // a read taken in the cycle of a write to the same register returns the old value
    write_ok(NODE_WORD + 16'd24, 32'h0BAD_F00D);
    old_value = 32'h0BAD_F00D;
    fork
      cfg_write(NODE_WORD + 16'd24, 32'h600D_CAFE, 4'hF, write_resp, write_done);
      cfg_read(NODE_WORD + 16'd24, data, read_resp, read_done);
    join
    if (last_read_taken_cycle <= last_write_taken_cycle) begin
      if (data !== old_value)
        fail($sformatf("read taken with or before the write returned %h, expected the old %h",
                       data, old_value));
    end else if (data !== 32'h600D_CAFE) begin
      fail($sformatf("read taken after the write returned %h, expected %h", data, 32'h600D_CAFE));
    end
    $display("read and write of one register: read taken at cycle %0d, write at %0d",
             last_read_taken_cycle, last_write_taken_cycle);

    // NODE_COMMIT reads back the last commit; read-only registers ignore writes (the final
    // checks compare LOOKUP_COUNT with the bench's own count)
    read_expect(NODE_COMMIT, last_commit, "NODE_COMMIT after the initial load");
    cfg_write(CONFIG, 32'hFFFF_FFFF, 4'hF, write_resp, write_done);
    cfg_write(LOOKUP_COUNT, 32'h0BAD_0BAD, 4'hF, write_resp, write_done);
    read_expect(CONFIG, CONFIG_VALUE, "CONFIG after a write to it");
    read_expect(LOOKUP_COUNT, 32'(results_total), "LOOKUP_COUNT after a write to it");

    // every staging bit both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 12; k++)
        write_ok(NODE_WORD + 16'(4 * k), (pass == 0 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3) ^ 32'(k));
      for (int k = 0; k < 12; k++)
        read_expect(NODE_WORD + 16'(4 * k), (pass == 0 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3) ^ 32'(k),
                    $sformatf("NODE_WORD%0d", k));
    end

    // address bits 1:0 are ignored on writes too
    write_ok(NODE_WORD + 16'd28 + 16'd3, 32'hC0DE_0007);
    read_expect(NODE_WORD + 16'd28, 32'hC0DE_0007, "NODE_WORD7 written at byte address 3");

    held_responses();

    // back to the case's registers
    load_registers();
  endtask

  // With a response held back by its ready, a second transfer of the same kind must wait.
  task automatic held_responses();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit taken;

    settle();
    cfg_bready <= 1'b0;
    fork
      cfg_write(NODE_WORD + 16'd32, 32'h0000_0008, 4'hF, resp, done);
      begin
        while (cfg_awvalid !== 1'b1 || !(cfg_awready && cfg_wready))
          @(posedge clk_reg);
        repeat (2) @(posedge clk_reg);
        settle();
        cfg_awaddr <= NODE_WORD + 16'd36;
        cfg_wdata <= 32'h0000_0009;
        cfg_wstrb <= 4'hF;
        cfg_awvalid <= 1'b1;
        cfg_wvalid <= 1'b1;
        taken = 1'b0;
        repeat (8) begin
          @(posedge clk_reg);
          if (cfg_awready || cfg_wready)
            taken = 1'b1;
        end
        if (taken)
          fail("a second write was taken while the first one's response was held");
        settle();
        cfg_bready <= 1'b1;
        while (!(cfg_awready && cfg_wready))
          @(posedge clk_reg);
        settle();
        cfg_awvalid <= 1'b0;
        cfg_wvalid <= 1'b0;
        shadow_write(NODE_WORD + 16'd36, 32'h0000_0009, 4'hF);
        while (!cfg_bvalid)
          @(posedge clk_reg);
        @(posedge clk_reg);
      end
    join
    read_expect(NODE_WORD + 16'd32, 32'h0000_0008, "NODE_WORD8 after a held response");
    read_expect(NODE_WORD + 16'd36, 32'h0000_0009, "NODE_WORD9 written behind a held response");

    settle();
    cfg_rready <= 1'b0;
    fork
      cfg_read(NODE_WORD + 16'd32, data, resp, done);
      begin
        while (!cfg_rvalid)
          @(posedge clk_reg);
        settle();
        cfg_araddr <= NODE_WORD + 16'd36;
        cfg_arvalid <= 1'b1;
        taken = 1'b0;
        repeat (8) begin
          @(posedge clk_reg);
          if (cfg_arready)
            taken = 1'b1;
        end
        if (taken)
          fail("a second read address was taken while the first read's data was held");
        settle();
        cfg_rready <= 1'b1;
        while (!cfg_arready)
          @(posedge clk_reg);
        settle();
        cfg_arvalid <= 1'b0;
        while (!cfg_rvalid)
          @(posedge clk_reg);
        if (cfg_rdata !== 32'h0000_0009)
          fail($sformatf("second read behind a held response returned %h", cfg_rdata));
        @(posedge clk_reg);
      end
    join
    if (data !== 32'h0000_0008)
      fail($sformatf("read with its data held returned %h", data));
  endtask

  // ---------------------------------------------------------------------------------------
  // Traffic control
  // ---------------------------------------------------------------------------------------

  task automatic start_traffic(input bit wrap);
    next_query = 0;
    inject_limit = MAX_QUERIES;
    inject_wrap = wrap;
    inject_on = 1'b1;
  endtask

  task automatic stop_traffic(input int limit);
    inject_on = 1'b0;
    inject_wrap = 1'b0;
    wait_drained(limit);
  endtask

  // Present only queries that need no fetch, and wait until every query taken before has
  // finished, so that no fetch is in flight while the registers are being reset.
  task automatic quiet_fetches();
    int taken_before;
    int waited = 0;
    inject_nofetch_only = 1'b1;
    taken_before = accepted_total + (presented_query >= 0 ? 1 : 0);
    while (results_total + dropped_total < taken_before && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    while (memory_outstanding != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail("queries with fetches did not finish before the register reset");
  endtask

  // reset pulses placed right after an edge at which a transfer is pending
  task automatic core_reset_pending_query(input int cycles);
    int tries = 0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.3);
      if (query_valid && query_ready)
        break;
      if (++tries > 5000) begin
        fail("no query transfer pending to cut with the core reset");
        break;
      end
    end
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    while (core_in_reset)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  logic [399:0] cut_line;

  task automatic begin_update();
    bit done;
    longint answered;
    if (update_total > 0) begin
      update_start_cycle = cycle;
      for (int i = 0; i + 1 < update_total; i++) begin
        commit_node(update_lines[i], done, answered);
        if (!done)
          fail($sformatf("update commit %0d did not complete", i));
      end
      cut_line = update_lines[update_total - 1];
    end else begin
      cut_line = node_lines[0];
    end
  endtask

  task automatic update_finished(input longint answered);
    if (update_total > 0 && update_done_cycle < 0)
      update_done_cycle = answered;
  endtask

  // ---------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------

  task automatic run_directed();
    int bursts_before;
    int nfetch_before;
    register_checks();
    run_all_queries(50000);
    if (memory_bursts != nfetch_sum)
      fail($sformatf("%0d fetch bursts for %0d full-key visits in the model", memory_bursts,
                     nfetch_sum));
    $display("directed: %0d results, %0d bursts", results_total, memory_bursts);

    // again, with error responses on a quarter of the bursts
    check_fetch_count = 1'b0;
    bursts_before = memory_bursts;
    nfetch_before = nfetch_sum;
    errors_allowed = 1'b1;
    error_percent = 25;
    run_all_queries(50000);
    error_percent = 0;
    if (memory_bursts - bursts_before > nfetch_sum - nfetch_before)
      fail($sformatf("%0d bursts with error responses on, more than the model's %0d",
                     memory_bursts - bursts_before, nfetch_sum - nfetch_before));
    final_checks();
    $display("FIGURE fetch_error_results %0d", error_results[0] + error_results[1] +
             error_results[2] + error_results[3]);
  endtask

  task automatic run_flood();
    longint from_cycle;
    longint to_cycle;
    real rate;

    // the DRAM stalls at first, so that parked queries fill the park buffer
    arready_block = 1'b1;
    next_query = 0;
    inject_limit = query_total;
    inject_on = 1'b1;
    repeat (600) @(posedge clk);
    $display("flood: %0d queries taken while the fetch port stalled", accepted_total);
    arready_block = 1'b0;
    wait_drained(100000);
    inject_on = 1'b0;
    rate = steady_rate(from_cycle, to_cycle);
    final_checks();
    $display("FIGURE flood_lookups_per_kcycle %0.1f", rate);
    $display("FIGURE flood_fetch_bursts %0d", memory_bursts);
  endtask

  int commit_held_seen = 0;
  int status_polls = 0;
  int status_poll_gap = 10;
  bit poll_status = 1'b0;

  task automatic status_poller();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    while (poll_status) begin
      cfg_read(STATUS, data, resp, done);
      status_polls++;
      if (done && data[7:4] != 4'd0)
        commit_held_seen++;
      repeat (status_poll_gap) @(posedge clk);
    end
  endtask

  // the initial line of the node that an update entry replaces
  function automatic logic [399:0] initial_line(input logic [399:0] entry);
    for (int i = 0; i < node_total; i++)
      if (node_lines[i][399:384] == entry[399:384])
        return node_lines[i];
    return '0;
  endfunction

  task automatic run_update();
    bit done;
    longint answered;
    int waited = 0;
    int commits = 0;
    int parked_at_commit;
    int parked_after;
    logic [31:0] restarts;
    logic [399:0] old_line;

    if (update_total == 0) begin
      fail("the update case holds no update_nodes.hex");
      return;
    end
    check_fetch_count = 1'b0;
    old_line = initial_line(update_lines[0]);
    watch_lane = old_line[393:392];
    watch_fka = old_line[47:24];
    start_traffic(1'b1);

    // the insert, committed while bursts on the node's old record are outstanding
    stage_node(update_lines[0], done);
    while (watch_outstanding == 0 && waited < 30000) begin
      @(posedge clk);
      waited++;
    end
    parked_at_commit = watch_outstanding;
    if (parked_at_commit == 0)
      fail("no burst on the updated node's record was outstanding when the commit was due");
    update_start_cycle = cycle;
    commit_staged(update_lines[0], done, answered);
    if (!done)
      fail("update commit did not complete");
    update_done_cycle = answered;
    parked_after = watch_outstanding;
    $display("update: commit taken with %0d bursts outstanding on the old record, answered at cycle %0d with %0d still outstanding",
             parked_at_commit, answered, parked_after);

    // a burst still outstanding on the old record after the response belongs to a stale read
    repeat (400) @(posedge clk);
    read_value(RESTART_COUNT, restarts);
    if (parked_after > 0 && restarts == 0)
      fail($sformatf("%0d bursts on the replaced node's old record returned after its commit, and no query restarted",
                     parked_after));

    // a steady stream of commits to one lane
    poll_status = 1'b1;
    fork
      status_poller();
    join_none
    repeat (2) begin
      for (int i = 1; i < update_total; i++) begin
        commit_node(update_lines[i], done, answered);
        if (!done)
          fail($sformatf("stream commit %0d did not complete", i));
        commits++;
      end
    end
    poll_status = 1'b0;
    repeat (2000) @(posedge clk);
    stop_traffic(100000);
    final_checks();
    $display("FIGURE restarts %0d", restarts_read);
    $display("FIGURE commit_held_seen %0d", commit_held_seen);
    $display("update: %0d commits in the stream, STATUS read %0d times", commits, status_polls);
  endtask

  task automatic run_core_reset();
    bit done;
    bit saw_new;
    longint answered;
    int waited = 0;
    logic [31:0] data;
    logic [1:0] resp;
    int results_before;

    check_fetch_count = 1'b0;
    start_traffic(1'b1);

    // eight bursts outstanding, then the reset cuts a pending query transfer
    while (memory_outstanding < 8 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (memory_outstanding < 8)
      fail($sformatf("only %0d fetch bursts outstanding before the core reset", memory_outstanding));
    $display("core reset 1 at cycle %0d with %0d bursts outstanding", cycle, memory_outstanding);
    fork
      core_reset_pending_query(16);
      begin
        repeat (6) @(posedge clk);
        read_value(STATUS, data);
        if (data[0] !== 1'b1)
          fail($sformatf("STATUS %h during the core reset, bit 0 low", data));
      end
    join
    wait_core_running();
    results_before = results_total;
    // The engine must resume. The first result after the release is the first query taken
    // after it, which may need several serial fetches behind every park queued meanwhile,
    // with all eight IDs orphaned at the release: 2,255 cycles were seen once.
    // The specification sets no bound on that, so the check is for a lost query or a stuck
    // engine, with a bound far above what was seen.
    waited = 0;
    while (results_total == results_before && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (results_total == results_before)
      fail("no result in 20000 cycles after the core reset");
    $display("FIGURE core_reset_first_result_cycles %0d", waited);
    repeat (600) @(posedge clk);

    // a read address held by fetch_arready low across a core reset
    arready_block = 1'b1;
    waited = 0;
    while (fetch_arvalid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (fetch_arvalid !== 1'b1)
      fail("no fetch request to hold across the core reset");
    repeat (4) @(posedge clk);
    $display("core reset 2 at cycle %0d with a read address waiting", cycle);
    core_reset(10);
    repeat (30) @(posedge clk);
    arready_block = 1'b0;
    wait_core_running();
    repeat (400) @(posedge clk);

    // a node commit cut after its third staging write
    begin_update();
    for (int k = 0; k < 3; k++)
      write_ok(NODE_WORD + 16'(4 * k), cut_line[32*k +: 32]);
    $display("core reset 3 at cycle %0d after three staging writes", cycle);
    fork
      core_reset(200);
      begin
        for (int k = 3; k < 12; k++)
          write_ok(NODE_WORD + 16'(4 * k), cut_line[32*k +: 32]);
        fork
          cfg_write(NODE_COMMIT, {22'd0, cut_line[393:392], cut_line[391:384]}, 4'hF, resp, done);
          begin
            while (commit_taken_cycle < 0 || commit_taken_cycle < last_write_taken_cycle)
              @(posedge clk);
            repeat (4) @(posedge clk);
            if (core_in_reset) begin
              read_value(STATUS, data);
              if (data[1:0] !== 2'b11)
                fail($sformatf("STATUS %h with a commit held by the core reset", data));
            end else begin
              fail("the commit was taken after the core reset ended; the reset is too short");
            end
          end
        join
        answered = cycle;
        if (!done || resp != 2'b00)
          fail("commit cut by the core reset did not complete with OKAY");
        else if (answered <= core_release_cycle || core_in_reset)
          fail($sformatf("commit answered at cycle %0d, before the core reset ended", answered));
        update_finished(answered);
      end
    join

    // resets a few cycles after a commit is taken
    for (int k = 1; k <= 16; k += 5) begin
      wait_core_running();
      repeat (100) @(posedge clk);
      commit_taken_cycle = -1;
      fork
        begin
          commit_node(cut_line, done, answered);
          if (!done)
            fail("commit with a core reset after it did not complete");
          else if (answered <= core_release_cycle)
            fail($sformatf("commit answered at cycle %0d, before the core reset ended", answered));
        end
        begin
          while (commit_taken_cycle < 0)
            @(posedge clk);
          repeat (k) @(posedge clk);
          $display("core reset %0d cycles after a commit, at cycle %0d", k, cycle);
          core_reset(8);
        end
      join
    end

    wait_core_running();
    repeat (1000) @(posedge clk);
    stop_traffic(100000);
    if (update_total > 0) begin
      telling_queries("after the core resets", saw_new);
      if (!saw_new)
        fail("the node committed across the core reset is still old");
    end
    final_checks();
    $display("FIGURE dropped_bursts %0d", memory_orphan_done);
    $display("FIGURE dropped_queries %0d", dropped_total);
    both_reset_with_request();
  endtask

  // A reset of both domains while a fetch request waits for fetch_arready. The request is
  // taken back just after the first clk edge at which both resets take effect, which the fetch
  // memory checks at the next edge (after power-up). Both pins fall together between edges and
  // stay low for eight clk_reg cycles; queries taken after the release must still complete.
  task automatic both_reset_with_request();
    int waited = 0;
    int sent = 0;
    arready_block = 1'b1;
    for (int i = 0; i < query_total && sent < 4; i++)
      if (q_nfetch[i] != 0) begin
        inject_list.push_back(i);
        sent++;
      end
    while (fetch_arvalid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (fetch_arvalid !== 1'b1) begin
      fail("no fetch request to hold across a reset of both domains");
      return;
    end
    repeat (3) @(posedge clk);
    if (fetch_arvalid !== 1'b1)
      fail("fetch request withdrawn before fetch_arready");
    $display("reset of both domains at cycle %0d with a read address waiting", cycle);
    @(posedge clk_reg);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_reg);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    inject_list.delete();
    wait_core_running();
    repeat (20) @(posedge clk);
    load_registers();
    arready_block = 1'b0;
    wait_drained(20000);
    repeat (200) @(posedge clk);
    if (memory_outstanding != 0)
      fail($sformatf("%0d fetch bursts outstanding after the reset of both domains", memory_outstanding));
  endtask

  // Send only the queries whose result tells the old node from the new one, and check that
  // they all saw the same version.
  task automatic telling_queries(input string when, output bit saw_new);
    telling_old = 0;
    telling_new = 0;
    for (int i = 0; i < query_total; i++)
      if (q_expect[i] != q_alt[i])
        inject_list.push_back(i);
    wait_drained(50000);
    if (telling_old != 0 && telling_new != 0)
      fail($sformatf("%s: %0d queries saw the old node and %0d the new one", when, telling_old,
                     telling_new));
    saw_new = telling_new != 0;
    $display("%s: %0d queries saw the old node, %0d the new one", when, telling_old, telling_new);
  endtask

  task automatic run_reg_reset();
    bit done;
    bit saw_new;
    bit fetch_safe;
    longint answered;
    logic [31:0] data;
    logic [1:0] resp;
    logic [399:0] new_line;
    logic [399:0] old_line;
    int results_at_reset;
    int results_during;

    check_fetch_count = 1'b0;
    check_counters = 1'b0;
    fetch_safe = 1'b1;
    for (int i = 0; i < reg_total; i++)
      for (int l = 0; l < 4; l++)
        if ((reg_lines[i][47:32] == LANE_REGS + 16'(32 * l + 12) ||
             reg_lines[i][47:32] == LANE_REGS + 16'(32 * l + 16)) && reg_lines[i][31:0] != 32'd0)
          fetch_safe = 1'b0;
    start_traffic(1'b1);
    repeat (1500) @(posedge clk);

    // A register reset while a write waits, lookups going on. Queries with fetches are drained
    // first, because in-order return can hold every result for a few hundred cycles behind one.
    quiet_fetches();
    results_at_reset = results_total;
    fork
      cfg_write(NODE_WORD, 32'h1234_5678, 4'hF, resp, done);
      begin
        while (cfg_awvalid !== 1'b1)
          @(posedge clk);
        $display("register reset 1 at cycle %0d with a write waiting", cycle);
        reg_reset(12);
      end
    join
    if (done)
      fail("a write cut by the register reset was answered");
    results_during = results_total - results_at_reset;
    cfg_read(CONFIG, data, resp, done);
    if (!done || data !== CONFIG_VALUE || resp !== 2'b00)
      fail($sformatf("first read after the register reset gave %h resp %0d", data, resp));
    read_expect(LANE_REGS, 32'd0, "LEAF_BASE_LO[0] after the register reset");
    read_expect(NODE_WORD, 32'd0, "NODE_WORD0 after the register reset");
    read_value(LOOKUP_COUNT, data);
    if (data > 32'(results_total - results_at_reset))
      fail($sformatf("LOOKUP_COUNT %0d after the register reset, only %0d results since", data,
                     results_total - results_at_reset));
    load_registers();
    if (results_during == 0)
      fail("no result during the register reset");
    inject_nofetch_only = 1'b0;
    repeat (1000) @(posedge clk);

    if (update_total > 0) begin
      new_line = update_lines[0];
      old_line = initial_line(new_line);
    end else begin
      new_line = node_lines[0];
      old_line = node_lines[0];
    end

    // a commit cut after its third staging write never reaches the node
    stop_traffic(50000);
    for (int k = 0; k < 3; k++)
      write_ok(NODE_WORD + 16'(4 * k), new_line[32*k +: 32]);
    $display("register reset 2 at cycle %0d after three staging writes", cycle);
    reg_reset(6);
    load_registers();
    telling_queries("after the register reset that cut the staging", saw_new);
    if (saw_new)
      fail("the node changed although its commit was never written");

    // resets a few cycles after a commit is taken: the node is wholly old or wholly new
    version_either = 1'b1;
    for (int k = 0; k <= 12; k += 3) begin
      read_value(STATUS, data);
      if (data[2] !== 1'b1)
        fail($sformatf("STATUS %h with no query in flight, expected idle", data));
      commit_node(old_line, done, answered);
      if (!done)
        fail("restoring the old node did not complete");
      start_traffic(1'b1);
      if (!fetch_safe)
        quiet_fetches();
      repeat (200) @(posedge clk);
      stage_node(new_line, done);
      commit_taken_cycle = -1;
      fork
        commit_staged(new_line, done, answered);
        begin
          while (commit_taken_cycle < 0)
            @(posedge clk);
          repeat (k) @(posedge clk);
          $display("register reset %0d cycles after a commit, at cycle %0d", k, cycle);
          reg_reset(6);
        end
      join
      load_registers();
      inject_nofetch_only = 1'b0;
      repeat (300) @(posedge clk);
      stop_traffic(50000);
      telling_queries($sformatf("register reset %0d cycles after the commit", k), saw_new);
    end
    version_either = 1'b0;

    // the host commits again; from its response on only the new node may be seen
    update_start_cycle = cycle;
    commit_node(new_line, done, answered);
    if (!done)
      fail("the final commit did not complete");
    update_done_cycle = answered;
    start_traffic(1'b1);
    repeat (1500) @(posedge clk);
    stop_traffic(100000);
    telling_queries("after the final commit", saw_new);
    if (update_total > 0 && !saw_new)
      fail("the node is still old after its commit was answered");
    final_checks();
  endtask

  task automatic run_backpressure();
    int accepted_then;
    ready_block = 1'b1;
    next_query = 0;
    inject_limit = query_total;
    inject_on = 1'b1;
    repeat (1500) @(posedge clk);
    accepted_then = accepted_total;
    repeat (500) @(posedge clk);
    if (accepted_total != accepted_then)
      fail($sformatf("%0d queries taken in 500 cycles with the east port blocked and %0d in flight",
                     accepted_total - accepted_then, accepted_then));
    // the sequence numbers, the west input register and the east output register
    if (accepted_total - results_total > SEQUENCE_NUMBERS + 2)
      fail($sformatf("%0d queries in flight, more than the %0d sequence numbers allow",
                     accepted_total - results_total, SEQUENCE_NUMBERS));
    $display("FIGURE backpressure_in_flight %0d", accepted_total - results_total);
    ready_block = 1'b0;
    ready_percent = 30;
    repeat (3000) @(posedge clk);
    ready_percent = 100;
    wait_drained(100000);
    inject_on = 1'b0;
    final_checks();
  endtask

  task automatic run_slow_fetch();
    longint from_cycle;
    longint to_cycle;
    real rate;
    real beats_per_burst;
    real bursts_per_lookup;
    round_trip = 150;
    arready_percent = 100;
    rvalid_percent = 100;
    run_all_queries(100000);
    rate = steady_rate(from_cycle, to_cycle);
    final_checks();
    beats_per_burst = real'(memory_beats) / real'(memory_bursts > 0 ? memory_bursts : 1);
    bursts_per_lookup = real'(memory_bursts) / real'(results_total);
    $display("FIGURE lookups_per_kcycle_rt150 %0.1f", rate);
    $display("FIGURE admitted_per_kcycle_rt150 %0.1f", admitted_rate());
    $display("FIGURE loaded_latency_p99_cycles_rt150 %0d", percentile(99));
    $display("FIGURE loaded_latency_max_cycles_rt150 %0d", latency_max);
    $display("FIGURE loaded_latency_median_cycles_rt150 %0d", percentile(50));
    $display("FIGURE in_flight_max_rt150 %0d", in_flight_max);
    $display("FIGURE fetch_ids_busy_mean_rt150 %0.2f",
             real'(busy_sum) / real'(busy_cycles > 0 ? busy_cycles : 1));
    if (bursts_per_lookup > 0.0)
      $display("FIGURE fetch_id_bound_per_kcycle_rt150 %0.1f",
               8000.0 / ((150.0 + beats_per_burst) * bursts_per_lookup));
  endtask

  task automatic run_seven();
    int in_a_row = 0;
    while (in_a_row < query_total && lane_of(q_key[in_a_row]) == 2'd0)
      in_a_row++;
    if (in_a_row < 7)
      fail($sformatf("the seven case starts with %0d queries to lane 0", in_a_row));
    run_all_queries(20000);
    final_checks();
    for (int i = 0; i < 8 && i < latencies.size(); i++)
      $display("seven: query %0d taken at cycle %0d, result after %0d cycles", i,
               accept_cycles[i], latencies[i]);
    // slot model: six slots of 18 cycles, so query 6 waits 12 cycles and those after it
    // leave in order behind it
    for (int i = 0; i < 12 && i < latencies.size(); i++)
      if ((i < 7 || lane_of(q_key[i]) != 2'd0) && latencies[i] != (i < 6 ? 24 : 36))
        fail($sformatf("query %0d of the seven took %0d cycles, expected %0d", i, latencies[i],
                       i < 6 ? 24 : 36));
    if (latencies.size() > 6)
      $display("FIGURE seven_latency_cycles %0d", latencies[6]);
    $display("FIGURE seven_latency_max_cycles %0d", latency_max);
  endtask

  // ---------------------------------------------------------------------------------------
  // Protocol model cases on lane 0
  // ---------------------------------------------------------------------------------------

  localparam logic [3:0] ROLE_PROBE = 4'h1;
  localparam logic [3:0] ROLE_BYPASS = 4'h2;
  localparam logic [3:0] ROLE_PARK_PAIR = 4'h3;
  localparam logic [3:0] ROLE_FILL = 4'h4;
  localparam logic [3:0] ROLE_THIRD_PASS = 4'h5;
  localparam logic [3:0] ROLE_FIRST_PASS = 4'h6;
  localparam logic [3:0] ROLE_SECOND_PASS = 4'h7;

  // last beat of a held burst, once it is released
  bit     watch_release = 1'b0;
  longint released_last_beat = -1;

  always @(posedge clk) begin
    if (watch_release && fetch_rvalid && fetch_rready === 1'b1 && fetch_rlast) begin
      released_last_beat = cycle;
      watch_release = 1'b0;
    end
  end

  logic [399:0] version_line [2];
  int  version = 0;

  function automatic void role_queries(input logic [3:0] role, output int found [$]);
    found.delete();
    for (int i = 0; i < query_total; i++)
      if (q_tag[i][15:12] == role)
        found.push_back(i);
  endfunction

  function automatic logic [63:0] version_result(input int q, input int which);
    return which == 0 ? q_expect[q] : q_alt[q];
  endfunction

  task automatic read_restarts(output int restarts);
    logic [31:0] data;
    read_value(RESTART_COUNT, data);
    restarts = int'(data);
  endtask

  task automatic release_fetches(input bit with_error, input bit keep_hold);
    settle();
    fetch_hold <= keep_hold;
    fetch_release_error <= with_error;
    fetch_release <= 1'b1;
    watch_release = 1'b1;
    @(posedge clk);
    settle();
    fetch_release <= 1'b0;
    fetch_release_error <= 1'b0;
  endtask

  // Present q with its bursts held, and wait until one is outstanding.
  task automatic park_held(input int q);
    int waited = 0;
    settle();
    fetch_hold <= 1'b1;
    inject_list.push_back(q);
    while (memory_outstanding == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (memory_outstanding != 1)
      fail($sformatf("query %0d: %0d bursts outstanding, expected its one held burst", q, memory_outstanding));
  endtask

  task automatic commit_version(input int which, output longint taken, output longint answered);
    bit done;
    stage_node(version_line[which], done);
    commit_taken_cycle = -1;
    commit_staged(version_line[which], done, answered);
    taken = commit_taken_cycle;
    if (!done)
      fail("protocol commit did not complete");
    version = which;
  endtask

  // One parked query against one commit to its lane. Its burst is released d cycles after the
  // commit is taken. The result must come from the line before or after the commit, a restart
  // must give the line after, and a burst that ends after the commit's response must restart.
  int stale_restarts [4];
  int stale_kept [4];

  task automatic stale_trial(input int q, input int pass, input int d, input bit with_error,
                             output bit restarted);
    logic [63:0] old_data;
    logic [63:0] new_data;
    logic [63:0] error_result;
    logic [63:0] data;
    longint taken;
    longint answered;
    int restarts_before;
    int restarts_after;
    int held_before;
    int bursts_before;
    int bursts_expected;
    int next_version;
    longint released;
    bit done;

    next_version = 1 - version;
    old_data = version_result(q, version);
    new_data = version_result(q, next_version);
    error_result = {2'd2, q_expect[q][61:44], 44'd0};
    read_restarts(restarts_before);
    bursts_before = memory_bursts;
    held_before = commit_held_seen;
    poll_status = 1'b1;
    fork
      status_poller();
    join_none

    park_held(q);
    stage_node(version_line[next_version], done);
    released_last_beat = -1;
    commit_taken_cycle = -1;
    fork
      begin
        commit_staged(version_line[next_version], done, answered);
        taken = commit_taken_cycle;
        version = next_version;
      end
      begin
        repeat (d) @(posedge clk);
        released = cycle;
        release_fetches(with_error, 1'b0);
      end
    join
    wait_drained(5000);
    poll_status = 1'b0;
    repeat (30) @(posedge clk);
    read_restarts(restarts_after);
    data = q_result[q];
    restarted = restarts_after != restarts_before;

    // a restart walks again from the root, so it adds the query's own fetches once more
    bursts_expected = with_error ? 1 : restarted ? 1 + int'(q_nfetch[q]) : int'(q_nfetch[q]);
    if (memory_bursts - bursts_before != bursts_expected)
      fail($sformatf("pass %0d trial, release %0d: %0d bursts, expected %0d", pass, d,
                     memory_bursts - bursts_before, bursts_expected));
    if (restarts_after - restarts_before > 1)
      fail($sformatf("pass %0d trial: %0d restarts for one query", pass, restarts_after - restarts_before));
    if (with_error) begin
      if (data !== error_result)
        fail($sformatf("pass %0d trial with an error beat, release %0d: result %h, expected fetch error %h",
                       pass, d, data, error_result));
      if (restarted)
        fail($sformatf("pass %0d trial with an error beat, release %0d: the query restarted", pass, d));
      if (commit_held_seen != held_before)
        fail($sformatf("pass %0d trial with an error beat: a commit hold was seen", pass));
    end else begin
      if (data !== old_data && data !== new_data)
        fail($sformatf("pass %0d trial, release %0d: result %h is neither %h (before the commit) nor %h (after)",
                       pass, d, data, old_data, new_data));
      if (released_last_beat > answered && !restarted)
        fail($sformatf("pass %0d trial: burst ended at cycle %0d after the commit's response at %0d, and no restart",
                       pass, released_last_beat, answered));
      if (restarted && data !== new_data)
        fail($sformatf("pass %0d trial, release %0d: restarted query gave %h, expected the new line's %h",
                       pass, d, data, new_data));
      if (restarted && commit_held_seen == held_before)
        fail($sformatf("pass %0d trial, release %0d: restart without a commit hold in STATUS", pass, d));
      if (pass == 3 && old_data !== new_data && !restarted && data !== old_data)
        fail($sformatf("third pass finished without a restart on the new line (release %0d)", d));
    end
    if (restarted)
      stale_restarts[pass]++;
    else
      stale_kept[pass]++;
    $display("protocol: pass %0d, released %0d cycles from the commit's address%s: last beat at %0d, response at %0d, %s, %s",
             pass, int'(released - taken), with_error ? " with an error beat" : "", released_last_beat, answered,
             restarted ? "restarted" : "not restarted",
             data === error_result ? "fetch error" : data === new_data ? "new line" : "old line");
  endtask

  task automatic run_protocol();
    int probes [$];
    int bypass [$];
    int pair [$];
    int fill [$];
    int third [$];
    int first [$];
    int second [$];
    bit restarted;
    bit done;
    longint taken;
    longint answered;
    longint released;
    int base_latency;
    int worst;
    int latency;
    int refused;
    int restarts;
    int bursts_before;
    logic [31:0] data;

    role_queries(ROLE_PROBE, probes);
    role_queries(ROLE_BYPASS, bypass);
    role_queries(ROLE_PARK_PAIR, pair);
    role_queries(ROLE_FILL, fill);
    role_queries(ROLE_THIRD_PASS, third);
    role_queries(ROLE_FIRST_PASS, first);
    role_queries(ROLE_SECOND_PASS, second);
    if (update_total == 0 || bypass.size() < 9 || pair.size() != 2 || fill.size() < 100 ||
        third.size() == 0 || first.size() == 0 || second.size() == 0) begin
      fail("the protocol case lacks a phase's queries or its update line");
      return;
    end
    version_line[1] = update_lines[0];
    version_line[0] = initial_line(update_lines[0]);
    for (int p = 0; p < 4; p++) begin
      stale_restarts[p] = 0;
      stale_kept[p] = 0;
    end

    // probes of the child fence and of lo
    foreach (probes[i])
      inject_list.push_back(probes[i]);
    wait_drained(80000);
    if (memory_bursts != nfetch_sum)
      fail($sformatf("probes: %0d fetch bursts for %0d full-key visits in the model", memory_bursts, nfetch_sum));
    round_trip = 30;
    arready_percent = 100;
    rvalid_percent = 100;

    // entry_bypass_credit: more than eight queries through the empty entry queue
    foreach (bypass[i]) begin
      inject_list.push_back(bypass[i]);
      repeat (20) @(posedge clk);
    end
    wait_drained(2000);
    foreach (bypass[i]) begin
      if (q_taken[bypass[i]] != q_presented[bypass[i]] + 1)
        fail($sformatf("bypass query %0d waited %0d cycles for query_ready", i,
                       q_taken[bypass[i]] - q_presented[bypass[i]] - 1));
      if (q_answered[bypass[i]] - q_taken[bypass[i]] != 24)
        fail($sformatf("bypass query %0d took %0d cycles, expected 24", i,
                       q_answered[bypass[i]] - q_taken[bypass[i]]));
    end

    // park_sender_busy: the second of two parks on consecutive cycles repeats its pass once
    inject_list.push_back(pair[0]);
    inject_list.push_back(pair[1]);
    wait_drained(2000);
    if (q_taken[pair[1]] != q_taken[pair[0]] + 1)
      fail("park pair not taken on consecutive cycles");
    latency = int'((q_answered[pair[1]] - q_taken[pair[1]]) - (q_answered[pair[0]] - q_taken[pair[0]]));
    $display("protocol: park pair latencies %0d and %0d cycles", q_answered[pair[0]] - q_taken[pair[0]],
             q_answered[pair[1]] - q_taken[pair[1]]);
    if (latency != 6 && latency != 12)
      fail($sformatf("second query of the park pair took %0d cycles more than the first, expected one or two passes",
                     latency));

    // node_write_in_full_loop: a commit's response with lane 0 idle, then with its loop full
    base_latency = 0;
    repeat (3) begin
      commit_version(version, taken, answered);
      if (int'(answered - taken) > base_latency)
        base_latency = int'(answered - taken);
      repeat (20) @(posedge clk);
    end
    foreach (fill[i])
      inject_list.push_back(fill[i]);
    refused = 0;
    fork
      begin
        while (inject_list.size() != 0) begin
          @(posedge clk);
          if (query_valid && query_ready !== 1'b1)
            refused++;
        end
      end
      begin
        repeat (40) @(posedge clk);
        repeat (4) begin
          commit_version(version, taken, answered);
          latency = int'(answered - taken);
          $display("protocol: commit into the full lane 0 loop answered after %0d cycles (idle %0d)",
                   latency, base_latency);
          if (latency > base_latency + 14)
            fail($sformatf("commit into a full loop answered after %0d cycles, more than 12 over the idle %0d",
                           latency, base_latency));
        end
      end
    join
    wait_drained(5000);
    if (refused == 0)
      fail("the fill stream never met a full entry queue");

    // six queries fill the idle loop while the write is on its way
    // Count from the clk_reg edge ahead of the commit's address and push after a settle.
    // Counting from the take raced with the take and with the west driver, and a simulator
    // that lost the race started a cycle late, past the only offset that met a full loop.
    worst = 0;
    for (int k = 0; k < 16; k++) begin
      commit_taken_cycle = -1;
      @(posedge clk_reg);
      settle();
      fork
        commit_version(version, taken, answered);
        begin
          repeat (k) @(posedge clk);
          settle();
          for (int i = 0; i < 6; i++)
            inject_list.push_back(fill[(6 * k + i) % fill.size()]);
        end
      join
      wait_drained(2000);
      latency = int'(answered - taken);
      if (latency > worst)
        worst = latency;
      if (latency > base_latency + 14)
        fail($sformatf("commit with six queries entering the loop answered after %0d cycles, more than 12 over the idle %0d",
                       latency, base_latency));
    end
    $display("protocol: commit with six queries entering the loop answered after at most %0d cycles (idle %0d)",
             worst, base_latency);
    if (worst < base_latency + 8)
      fail($sformatf("no commit met a full loop: at most %0d cycles against %0d idle", worst, base_latency));

    // stale passes against commits to lane 0
    check_fetch_count = 1'b0;
    status_poll_gap = 0;
    version_either = 1'b1;
    for (int d = 0; d <= 30; d++)
      stale_trial(third[0], 3, d, 1'b0, restarted);
    for (int d = 0; d <= 30; d += 3)
      stale_trial(first[0], 1, d, 1'b0, restarted);
    for (int d = 0; d <= 30; d += 3)
      stale_trial(second[0], 2, d, 1'b0, restarted);
    for (int p = 1; p <= 3; p++)
      if (stale_restarts[p] == 0 || stale_kept[p] == 0)
        fail($sformatf("pass %0d trials: %0d restarts and %0d without, expected both", p, stale_restarts[p],
                       stale_kept[p]));

    // error_and_stale: an error beat wins over a stale count
    errors_allowed = 1'b1;
    for (int d = 0; d <= 30; d += 10)
      stale_trial(third[0], 3, d, 1'b1, restarted);

    // commit_hold_release: restart a query, keep its second burst, commit twice more
    read_restarts(restarts);
    bursts_before = memory_bursts;
    park_held(first[0]);
    commit_version(1 - version, taken, answered);
    release_fetches(1'b0, 1'b1);
    repeat (200) @(posedge clk);
    read_value(STATUS, data);
    if (data[4] !== 1'b1 || memory_outstanding != 1)
      fail($sformatf("restarted query with its burst held: STATUS %h, %0d bursts outstanding", data,
                     memory_outstanding));
    fork
      commit_version(1 - version, taken, answered);
      begin
        repeat (300) @(posedge clk);
        if (commit_taken_cycle < 0)
          fail("second commit not yet taken after 300 cycles");
        read_value(STATUS, data);
        if (data[1] !== 1'b1 || data[4] !== 1'b1)
          fail($sformatf("second commit with a restarted query outstanding: STATUS %h, expected busy and held", data));
        released = cycle;
        release_fetches(1'b0, 1'b0);
      end
    join
    wait_drained(5000);
    read_value(RESTART_COUNT, data);
    if (int'(data) != restarts + 1)
      fail($sformatf("commit hold case: %0d restarts, expected one", int'(data) - restarts));
    if (memory_bursts - bursts_before != 1 + int'(q_nfetch[first[0]]))
      fail($sformatf("commit hold case: %0d bursts, expected %0d", memory_bursts - bursts_before,
                     1 + int'(q_nfetch[first[0]])));
    if (answered <= released)
      fail($sformatf("second commit answered at cycle %0d, before the restarted query's burst at %0d",
                     answered, released));
    if (answered > q_answered[first[0]] + 200)
      fail($sformatf("second commit answered at cycle %0d, long after the restarted result at %0d", answered,
                     q_answered[first[0]]));
    if (q_result[first[0]] !== version_result(first[0], 1 - version))
      fail($sformatf("restarted query gave %h, expected the line of the first commit", q_result[first[0]]));
    $display("protocol: held commit answered at cycle %0d, burst released at %0d, result at %0d", answered,
             released, q_answered[first[0]]);

    final_checks();
    $display("FIGURE protocol_restarts %0d", restarts_read);
    $display("FIGURE full_loop_commit_cycles %0d", base_latency);
  endtask

  // ---------------------------------------------------------------------------------------
  // Sequence window
  // ---------------------------------------------------------------------------------------

  localparam logic [3:0] ROLE_HEAD = 4'hD;

  // Hold the head's burst and send the queries behind it until the west port has been closed
  // for 300 cycles with only that burst outstanding, so every other result waits in the buffer.
  task automatic fill_behind(input int head, input int last);
    int waited = 0;
    park_held(head);
    settle();
    fetch_hold <= 1'b0;
    next_query = head + 1;
    inject_limit = last + 1;
    inject_on = 1'b1;
    while (waited < 20000 && !(cycle - last_accept_cycle > 300 && memory_outstanding == 1)) begin
      @(posedge clk);
      waited++;
    end
    $display("window: %0d queries in flight behind query %0d, %0d bursts outstanding", board_query.size(),
             head, memory_outstanding);
    if (board_query.size() < SEQUENCE_NUMBERS - 4)
      fail($sformatf("%0d queries in flight behind a held head, expected at least %0d of the %0d sequence numbers",
                     board_query.size(), SEQUENCE_NUMBERS - 4, SEQUENCE_NUMBERS));
  endtask

  task automatic run_window();
    int heads [$];
    int lane = 1;
    int results_before;
    int checked_before;
    int checked_lane;
    logic [43:0] base = 44'h5A5_1234_5000;
    logic [4:0]  shift = 5'd7;

    role_queries(ROLE_HEAD, heads);
    if (heads.size() != 2 || heads[0] != 0) begin
      fail("the window case needs two head queries, the first at entry 0");
      return;
    end
    check_counters = 1'b0;
    round_trip = 100;
    ready_percent = 50;

    // lane 1's leaf registers change while every result waits behind the head
    fill_behind(heads[0], heads[1] - 1);
    results_before = results_total;
    write_ok(LANE_REGS + 16'(32 * lane), base[31:0]);
    write_ok(LANE_REGS + 16'(32 * lane + 4), {20'd0, base[43:32]});
    write_ok(LANE_REGS + 16'(32 * lane + 8), {27'd0, shift});
    repeat (20) @(posedge clk);
    if (results_total != results_before)
      fail($sformatf("%0d results left while the head's burst was held", results_total - results_before));
    fixed_from[lane] = cycle;
    fixed_base[lane] = base;
    fixed_shift[lane] = shift;
    checked_before = fixed_checked;
    release_fetches(1'b0, 1'b0);
    wait_drained(50000);
    inject_on = 1'b0;
    fixed_from[lane] = -1;
    checked_lane = fixed_checked - checked_before;
    $display("window: %0d lane %0d results after the register change, %0d wraps with more than two-thirds in flight",
             checked_lane, lane, wraps_full);
    if (checked_lane < 50)
      fail($sformatf("only %0d lane %0d results were checked against the changed registers", checked_lane, lane));
    if (wraps_full < 2)
      fail($sformatf("the sequence numbers wrapped %0d times with more than %0d in flight, expected at least twice",
                     wraps_full, 2 * SEQUENCE_NUMBERS / 3));

    // a register reset while every result waits behind the head; the registers stay at zero
    fill_behind(heads[1], query_total - 1);
    results_before = results_total;
    reg_reset(6);
    repeat (20) @(posedge clk);
    if (results_total != results_before)
      fail($sformatf("%0d results left while the head's burst was held", results_total - results_before));
    for (int l = 0; l < 4; l++) begin
      fixed_from[l] = cycle;
      fixed_base[l] = 44'd0;
      fixed_shift[l] = 5'd0;
    end
    checked_before = fixed_checked;
    release_fetches(1'b0, 1'b0);
    wait_drained(50000);
    inject_on = 1'b0;
    $display("window: %0d results after the register reset", fixed_checked - checked_before);
    if (fixed_checked - checked_before < 300)
      fail($sformatf("only %0d results were checked against the reset registers", fixed_checked - checked_before));
    read_expect(LOOKUP_COUNT, 32'(results_total - results_before), "LOOKUP_COUNT after the register reset");
    final_checks();
    $display("FIGURE window_in_flight_max %0d", in_flight_max);
    $display("FIGURE window_wraps_full %0d", wraps_full);
  endtask

  // ---------------------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------------------

  // clk edges after the rise of rst_n until query_ready and fetch_rready are both high
  task automatic core_opening(output int edges);
    edges = 0;
    while (edges < 8) begin
      @(posedge clk);
      settle();
      edges++;
      if (query_ready === 1'b1 && fetch_rready === 1'b1)
        break;
    end
  endtask

  // clk_reg edges after the rise of rst_reg_n until cfg_arready is high
  task automatic register_opening(output int edges);
    edges = 0;
    while (edges < 8) begin
      @(posedge clk_reg);
      settle();
      edges++;
      if (cfg_arready === 1'b1)
        break;
    end
  endtask

  task automatic run_test_mode();
    int edges;
    int after_fall;
    int after_rise;
    int first_edges;
    int results_before;
    int bursts_before;
    int orphans_before;
    logic [31:0] data;

    // lookups from power-up
    run_all_queries(50000);
    read_expect(LOOKUP_COUNT, 32'(results_total), "LOOKUP_COUNT after the first pass");
    read_expect(FETCH_COUNT, 32'(memory_bursts), "FETCH_COUNT after the first pass");

    // Core reset with queries in flight. Queries that need a fetch are left out from here on,
    // because the register resets below clear the full-key bases.
    inject_nofetch_only = 1'b1;
    start_traffic(1'b1);
    repeat (300) @(posedge clk);
    $display("test mode: core reset at cycle %0d with %0d queries in flight", cycle,
             board_query.size());
    core_reset(6);
    core_opening(edges);
    $display("test mode: core side open %0d edges after rst_n rose", edges);
    if (edges > 2)
      fail($sformatf("core side not open until %0d clk edges after rst_n rose in test mode", edges));
    results_before = results_total;
    repeat (300) @(posedge clk);
    if (results_total == results_before)
      fail("no result in 300 cycles after the core reset");

    // Register reset with results leaving every cycle. Every result delivered from the first
    // edge after the rise must be counted, and none delivered before the fall.
    repeat (300) @(posedge clk);
    reg_reset(6);
    repeat (300) @(posedge clk);
    stop_traffic(50000);
    after_fall = 0;
    after_rise = 0;
    first_edges = 0;
    foreach (result_cycles[i]) begin
      if (result_cycles[i] > reg_fall_cycle)
        after_fall++;
      if (result_cycles[i] > reg_rise_cycle)
        after_rise++;
      if (result_cycles[i] > reg_rise_cycle && result_cycles[i] <= reg_rise_cycle + 2)
        first_edges++;
    end
    read_value(LOOKUP_COUNT, data);
    $display("test mode: LOOKUP_COUNT %0d after the register reset, %0d results since rst_reg_n rose, %0d since it fell",
             data, after_rise, after_fall);
    if (data < 32'(after_rise) || data > 32'(after_fall))
      fail($sformatf("LOOKUP_COUNT %0d after a register reset in test mode, expected %0d to %0d",
                     data, after_rise, after_fall));
    if (first_edges == 0)
      fail("no result in the two cycles after rst_reg_n rose, so the counter's release went unseen");
    load_registers();

    // register reset on an idle engine, then a pass counted from zero
    reg_reset(4);
    register_opening(edges);
    $display("test mode: register side open %0d edges after rst_reg_n rose", edges);
    if (edges > 2)
      fail($sformatf("cfg_arready not high until %0d clk_reg edges after rst_reg_n rose in test mode",
                     edges));
    read_expect(LOOKUP_COUNT, 32'd0, "LOOKUP_COUNT after a register reset");
    read_expect(FETCH_COUNT, 32'd0, "FETCH_COUNT after a register reset");
    read_expect(FETCH_ERROR_COUNT, 32'd0, "FETCH_ERROR_COUNT after a register reset");
    read_expect(DROPPED_COUNT, 32'd0, "DROPPED_COUNT after a register reset");
    read_expect(RESTART_COUNT, 32'd0, "RESTART_COUNT after a register reset");
    load_registers();
    results_before = results_total;
    bursts_before = memory_bursts;
    orphans_before = memory_orphan_done;
    inject_nofetch_only = 1'b0;
    run_all_queries(50000);

    check_counters = 1'b0;
    final_checks();
    read_expect(LOOKUP_COUNT, 32'(results_total - results_before), "LOOKUP_COUNT after the last pass");
    read_expect(FETCH_COUNT, 32'(memory_bursts - bursts_before), "FETCH_COUNT after the last pass");
    read_expect(FETCH_ERROR_COUNT, 32'd0, "FETCH_ERROR_COUNT after the last pass");
    read_expect(DROPPED_COUNT, 32'(memory_orphan_done - orphans_before), "DROPPED_COUNT after the last pass");
  endtask

  // ---------------------------------------------------------------------------------------
  // Grant order and a full park buffer
  // ---------------------------------------------------------------------------------------

  // Lane of a full-key address, from the 4 GiB window above each lane's FULLKEY_BASE
  function automatic int fetch_lane(input logic [43:0] address);
    for (int l = 0; l < 4; l++)
      if (((address - case_fullkey_base[l]) & MASK44) >> 32 == 44'd0)
        return l;
    return -1;
  endfunction

  bit     watch_requests = 1'b0;
  int     request_lanes [$];
  longint request_cycles [$];
  int     request_ids [$];
  longint release_oldest_at = -1;

  always @(posedge clk) begin
    if (watch_requests && fetch_arvalid === 1'b1 && fetch_arready) begin
      request_lanes.push_back(fetch_lane(fetch_araddr));
      request_cycles.push_back(cycle);
      request_ids.push_back(int'(fetch_arid));
    end
    fetch_release_oldest <= cycle == release_oldest_at;
  end

  // queries of the case with exactly one fetch, by lane
  function automatic void one_fetch_queries(output int by_lane [4][$]);
    for (int l = 0; l < 4; l++)
      by_lane[l].delete();
    for (int i = 0; i < query_total; i++)
      if (q_nfetch[i] == 8'd1)
        by_lane[lane_of(q_key[i])].push_back(i);
  endfunction

  // Present q so that it is taken at the edge counted as taken_at
  task automatic present_at(input int q, input longint taken_at);
    while (cycle < taken_at - 2)
      @(posedge clk);
    settle();
    inject_list.push_back(q);
    while (cycle < taken_at)
      @(posedge clk);
    settle();
    if (q_taken[q] != taken_at)
      fail($sformatf("grant order: query %0d taken at cycle %0d, planned for %0d", q, q_taken[q], taken_at));
  endtask

  // Eight held bursts from lanes 2 and 3 take every ID. Two queries of lanes 0 and 1 that park
  // at their first pass are taken two cycles apart, so their parks reach the top two cycles
  // apart (the lanes are idle and their passes take the same cycles). The memory releases the
  // oldest held burst `offset` cycles after the first query is taken, which frees one ID. The
  // first park is in the fetch queue when the second arrives, so by the grant rule (refetches
  // first, first fetches in park order, the direct path only with the queue empty) its burst
  // must be requested first, wherever the ID comes free.
  localparam int GRANT_FIRST_OFFSET = -16;
  localparam int GRANT_LAST_OFFSET = 8;
  localparam int REFETCH_TRIALS = 4;

  int grant_cases = 0;
  int grant_gaps [$];

  task automatic grant_trial(input int offset, input int trial, ref int by_lane [4][$]);
    int first_lane;
    int first;
    int second;
    int seen [$];
    int waited;
    longint taken_at;
    longint first_request;

    settle();
    fetch_hold <= 1'b1;
    for (int k = 0; k < 8; k++)
      inject_list.push_back(by_lane[2 + k % 2][(8 * trial + k) % by_lane[2 + k % 2].size()]);
    waited = 0;
    while (memory_outstanding < 8 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (memory_outstanding != 8)
      fail($sformatf("grant order: %0d bursts held, expected 8", memory_outstanding));

    // lane 0 first in even trials, lane 1 in odd ones
    first_lane = trial % 2;
    first = by_lane[first_lane][trial % by_lane[first_lane].size()];
    second = by_lane[1 - first_lane][trial % by_lane[1 - first_lane].size()];
    request_lanes.delete();
    request_cycles.delete();
    watch_requests = 1'b1;
    taken_at = cycle + 40;
    release_oldest_at = taken_at + offset;
    present_at(first, taken_at);
    present_at(second, taken_at + 2);

    // one ID is free, so one of the two bursts goes out and the other waits
    waited = 0;
    while (request_lanes.size() == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    first_request = request_cycles.size() != 0 ? request_cycles[0] : -1;
    release_oldest_at = -1;
    release_fetches(1'b0, 1'b0);
    wait_drained(4000);
    watch_requests = 1'b0;

    foreach (request_lanes[i])
      if (request_lanes[i] == 0 || request_lanes[i] == 1)
        seen.push_back(request_lanes[i]);
    if (seen.size() != 2 || seen[0] != first_lane || seen[1] != 1 - first_lane)
      fail($sformatf("grant order, held burst released %0d cycles from the first query's handshake: requests from lanes %p, expected lane %0d then lane %0d",
                     offset, seen, first_lane, 1 - first_lane));
    else
      grant_gaps.push_back(int'(request_cycles[request_lanes.size() - 1] - first_request));
    if (trace_results)
      $display("trace grant offset %0d lanes %p at %p", offset, request_lanes, request_cycles);
    grant_cases++;
    repeat (20) @(posedge clk);
  endtask

  // The oldest held burst belongs to a lane 2 or 3 query that fetches again in a later pass.
  // A lane 0 query parks meanwhile and takes its ID once it is released, and a lane 1 query
  // parks before the first one comes back for its next fetch. When the next ID comes free
  // both wait, and the refetch must go first although the lane 1 park is older.
  task automatic refetch_trial(input int trial, ref int by_lane [4][$], ref int refetching [$]);
    int head;
    int behind;
    int older;
    int seen [$];
    int expected [$];
    int waited;

    head = refetching[trial % refetching.size()];
    behind = by_lane[0][(trial + 7) % by_lane[0].size()];
    older = by_lane[1][(trial + 7) % by_lane[1].size()];
    settle();
    fetch_hold <= 1'b1;
    inject_list.push_back(head);
    waited = 0;
    while (memory_outstanding < 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < 7; k++)
      inject_list.push_back(by_lane[2 + k % 2][(7 * trial + k + 3) % by_lane[2 + k % 2].size()]);
    while (memory_outstanding < 8 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (memory_outstanding != 8)
      fail($sformatf("refetch order: %0d bursts held, expected 8", memory_outstanding));

    request_lanes.delete();
    request_cycles.delete();
    watch_requests = 1'b1;
    inject_list.push_back(behind);
    repeat (60) @(posedge clk);
    settle();
    release_oldest_at = cycle + 1;
    inject_list.push_back(older);
    repeat (300) @(posedge clk);
    settle();
    release_oldest_at = cycle + 1;
    waited = 0;
    while (request_lanes.size() < 2 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    release_oldest_at = -1;
    release_fetches(1'b0, 1'b0);
    wait_drained(4000);
    watch_requests = 1'b0;

    expected = '{0, lane_of(q_key[head]), 1};
    for (int i = 0; i < request_lanes.size() && i < 3; i++)
      seen.push_back(request_lanes[i]);
    if (seen != expected)
      fail($sformatf("refetch order: requests from lanes %p, expected %p (refetch of query %0d ahead of the older first fetch)",
                     seen, expected, head));
    if (trace_results)
      $display("trace refetch head %0d lanes %p at %p", head, request_lanes, request_cycles);
    grant_cases++;
    repeat (20) @(posedge clk);
  endtask

  task automatic run_grant_order();
    int by_lane [4][$];
    int refetching [$];
    int trial = 0;

    arready_percent = 100;
    rvalid_percent = 100;
    round_trip = 20;
    one_fetch_queries(by_lane);
    for (int l = 0; l < 4; l++)
      if (by_lane[l].size() == 0)
        fail($sformatf("grant order: no lane %0d query with one fetch in the case", l));
    for (int i = 0; i < query_total; i++)
      if (q_nfetch[i] > 8'd1 && lane_of(q_key[i]) >= 2)
        refetching.push_back(i);
    if (refetching.size() == 0)
      fail("grant order: no lane 2 or 3 query with more than one fetch in the case");
    if (failures == 0) begin
      for (int offset = GRANT_FIRST_OFFSET; offset <= GRANT_LAST_OFFSET; offset++)
        grant_trial(offset, trial++, by_lane);
      for (int k = 0; k < REFETCH_TRIALS; k++)
        refetch_trial(k, by_lane, refetching);
    end
    final_checks();
    $display("FIGURE grant_order_cases %0d", grant_cases);
  endtask

  // A refetch that becomes ready while a first fetch is held by fetch_arready must still go
  // ahead of every first fetch that is not yet presented. Query A fetches in its first two
  // passes and queries E and B once. With fetch_arready low, A's first fetch is presented on
  // ID 0 and E and B park behind it. One cycle of fetch_arready takes it, E's fetch is then
  // presented on ID 1, and A comes back and parks for its refetch while E waits. Once
  // fetch_arready stays high the refetch must go on ID 0 before B. The bursts taken after the
  // pulse take 80 cycles, so no ID comes free before B's request.
  typedef struct packed {
    int lane_a;
    int lane_e;
    int lane_b;
    int gap_e;
    int gap_b;
    int gap_pulse;
    int first_trip;
    int second_pulse;
    int held_for;
    int after_return;
    bit refetch_first;
  } held_trial_t;

  localparam int HELD_TRIALS = 8;
  localparam held_trial_t HELD_PLAN [HELD_TRIALS] = '{
    '{0, 1, 2, 20, 30, 60, 4, 0, 200, 0, 1'b1},
    '{1, 2, 3, 5, 10, 40, 4, 0, 120, 0, 1'b1},
    '{2, 3, 0, 40, 3, 100, 4, 0, 90, 0, 1'b1},
    '{3, 0, 1, 20, 30, 60, 4, 0, 300, 0, 1'b1},
    // fetch_arready high for good 30 or 24 cycles after the last beat of A's first burst, shortly
    // after A parks again
    '{1, 0, 3, 10, 20, 30, 4, 0, 0, 30, 1'b1},
    '{2, 1, 0, 10, 20, 30, 20, 0, 0, 24, 1'b1},
    // fetch_arready high for good two cycles after the pulse, before A is back
    '{3, 0, 1, 20, 30, 60, 20, 0, 2, 0, 1'b0},
    // a second pulse takes E, and the refetch becomes ready while B is presented
    '{0, 3, 1, 20, 30, 60, 20, 6, 200, 0, 1'b0}
  };

  longint id0_last_beat = -1;

  always @(posedge clk)
    if (fetch_rvalid && fetch_rready === 1'b1 && fetch_rlast && fetch_rid == 3'd0)
      id0_last_beat <= cycle;

  int held_cases = 0;

  // fetch_arready high for the cycle ending at the edge this returns after
  task automatic pulse_arready();
    settle();
    arready_block = 1'b0;
    @(posedge clk);
    settle();
    arready_block = 1'b1;
    @(posedge clk);
    settle();
  endtask

  task automatic expect_presented(input string what, input int lane, input int id);
    settle();
    if (fetch_arvalid !== 1'b1 || fetch_lane(fetch_araddr) != lane || int'(fetch_arid) != id)
      fail($sformatf("held refetch: %s not presented (fetch_arvalid %b, lane %0d, ID %0d; expected lane %0d on ID %0d)",
                     what, fetch_arvalid, fetch_lane(fetch_araddr), fetch_arid, lane, id));
  endtask

  task automatic held_trial(input int trial, input held_trial_t plan, ref int twice [4][$],
                            ref int once [4][$]);
    int a;
    int e;
    int b;
    int waited;
    int expected_lanes [$];
    int expected_ids [$];
    longint taken_at;

    a = twice[plan.lane_a][trial % twice[plan.lane_a].size()];
    e = once[plan.lane_e][(trial + 3) % once[plan.lane_e].size()];
    b = once[plan.lane_b][(trial + 5) % once[plan.lane_b].size()];
    settle();
    arready_block = 1'b1;
    round_trip = plan.first_trip;
    request_lanes.delete();
    request_cycles.delete();
    request_ids.delete();
    watch_requests = 1'b1;

    // A's first fetch presented, E and B parked behind it
    taken_at = cycle + 20;
    present_at(a, taken_at);
    present_at(e, taken_at + plan.gap_e);
    present_at(b, taken_at + plan.gap_e + plan.gap_b);
    repeat (plan.gap_pulse) @(posedge clk);
    expect_presented("A's first fetch", plan.lane_a, 0);
    pulse_arready();
    round_trip = 80;

    if (plan.second_pulse > 0) begin
      repeat (plan.second_pulse) @(posedge clk);
      expect_presented("E's fetch after the first pulse", plan.lane_e, 1);
      pulse_arready();
      repeat (plan.held_for - plan.second_pulse) @(posedge clk);
      expect_presented("B's fetch after the second pulse", plan.lane_b, 2);
    end else if (plan.after_return > 0) begin
      id0_last_beat = -1;
      waited = 0;
      while (id0_last_beat < 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (id0_last_beat < 0)
        fail("held refetch: A's first burst never ended");
      while (cycle < id0_last_beat + plan.after_return)
        @(posedge clk);
      expect_presented("E's fetch after the pulse", plan.lane_e, 1);
    end else begin
      repeat (plan.held_for) @(posedge clk);
      if (plan.refetch_first)
        expect_presented("E's fetch after the pulse", plan.lane_e, 1);
    end
    settle();
    arready_block = 1'b0;

    waited = 0;
    while (request_lanes.size() < 4 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_drained(4000);
    watch_requests = 1'b0;

    // E first, then a waiting refetch on the lowest free ID ahead of B
    if (plan.refetch_first) begin
      expected_lanes = '{plan.lane_a, plan.lane_e, plan.lane_a, plan.lane_b};
      expected_ids = '{0, 1, 0, 2};
    end else begin
      expected_lanes = '{plan.lane_a, plan.lane_e, plan.lane_b, plan.lane_a};
      expected_ids = '{0, 1, 2, 0};
    end
    if (request_lanes != expected_lanes || request_ids != expected_ids)
      fail($sformatf("held refetch, trial %0d: requests from lanes %p on IDs %p, expected lanes %p on IDs %p",
                     trial, request_lanes, request_ids, expected_lanes, expected_ids));
    if (trace_results)
      $display("trace held refetch %0d lanes %p IDs %p at %p", trial, request_lanes, request_ids,
               request_cycles);
    held_cases++;
    repeat (20) @(posedge clk);
  endtask

  task automatic run_held_refetch();
    int once [4][$];
    int twice [4][$];

    arready_percent = 100;
    rvalid_percent = 100;
    one_fetch_queries(once);
    for (int l = 0; l < 4; l++)
      twice[l].delete();
    for (int i = 0; i < query_total; i++)
      if (q_nfetch[i] == 8'd2)
        twice[lane_of(q_key[i])].push_back(i);
    for (int l = 0; l < 4; l++) begin
      if (once[l].size() == 0)
        fail($sformatf("held refetch: no lane %0d query with one fetch in the case", l));
      if (twice[l].size() == 0)
        fail($sformatf("held refetch: no lane %0d query with two fetches in the case", l));
    end
    if (failures == 0)
      for (int k = 0; k < HELD_TRIALS; k++)
        held_trial(k, HELD_PLAN[k], twice, once);
    arready_block = 1'b0;
    final_checks();
    $display("FIGURE held_refetch_cases %0d", held_cases);
  endtask

  // A refetch queued at a core reset. Query A fetches in its first two passes. With every burst
  // held, A's first fetch and seven one-fetch queries take the eight IDs, and a one-fetch query
  // parks behind them. Releasing A's burst gives its ID to that park, so A parks again for its
  // refetch with no ID free, and a younger query parks for its first fetch. The reset comes 300
  // cycles after the release, the wait after which the refetch order trials see the refetch
  // granted ahead of that first fetch. It orphans the eight bursts and drops every query, and
  // must empty both fetch queues: once the orphans are answered, no fetch may be requested
  // before a query is taken, and every burst after the reset must belong to a query taken
  // after it.
  localparam int REFETCH_RESET_TRIALS = 2;
  int refetch_reset_cases = 0;

  task automatic refetch_reset_trial(input int trial, ref int once [4][$], ref int twice [4][$]);
    int lane_a;
    int a;
    int waited;
    int bursts_before;
    int nfetch_before;
    int results_before;

    results_before = results_total;
    lane_a = 2 + trial % 2;
    a = twice[lane_a][trial % twice[lane_a].size()];
    settle();
    fetch_hold <= 1'b1;
    inject_list.push_back(a);
    waited = 0;
    while (memory_outstanding < 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < 7; k++)
      inject_list.push_back(once[2 + k % 2][(7 * trial + k + 3) % once[2 + k % 2].size()]);
    while (memory_outstanding < 8 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (memory_outstanding != 8)
      fail($sformatf("refetch at a core reset: %0d bursts held, expected 8", memory_outstanding));

    request_lanes.delete();
    watch_requests = 1'b1;
    inject_list.push_back(once[0][(trial + 11) % once[0].size()]);
    repeat (60) @(posedge clk);
    settle();
    release_oldest_at = cycle + 1;
    inject_list.push_back(once[1][(trial + 11) % once[1].size()]);
    repeat (300) @(posedge clk);
    release_oldest_at = -1;
    if (memory_outstanding != 8 || request_lanes.size() != 1 || request_lanes[0] != 0)
      fail($sformatf("refetch at a core reset: %0d bursts held and requests from lanes %p before the reset, expected 8 and lane 0",
                     memory_outstanding, request_lanes));
    if (results_total != results_before)
      fail("refetch at a core reset: a result came while every burst was held");
    core_reset(8);
    wait_core_running();

    // the orphans' responses free every ID, and nothing is queued
    bursts_before = memory_bursts;
    nfetch_before = nfetch_sum;
    results_before = results_total;
    request_lanes.delete();
    release_fetches(1'b0, 1'b0);
    repeat (300) @(posedge clk);
    if (request_lanes.size() != 0)
      fail($sformatf("refetch at a core reset: %0d fetch requests after the reset with no query taken (lanes %p)",
                     request_lanes.size(), request_lanes));
    if (results_total != results_before)
      fail("refetch at a core reset: a result after the reset with no query taken");
    watch_requests = 1'b0;

    // the same queries again complete, with their own bursts only
    inject_list.push_back(a);
    inject_list.push_back(once[0][(trial + 11) % once[0].size()]);
    inject_list.push_back(once[1][(trial + 11) % once[1].size()]);
    wait_drained(4000);
    if (memory_bursts - bursts_before != nfetch_sum - nfetch_before)
      fail($sformatf("refetch at a core reset: %0d fetch bursts after the reset for results whose model needs %0d",
                     memory_bursts - bursts_before, nfetch_sum - nfetch_before));
    refetch_reset_cases++;
    repeat (20) @(posedge clk);
  endtask

  // Eight held bursts take every ID and a core reset orphans them, so no fetch can start.
  // Every query of the case parks at the root, and the park reservations admit 64, which all
  // wait in the park buffer. query_ready comes from a register, so one more query may be taken
  // in the cycle of the last admission and wait at the west input. The port must then stay
  // closed with no request on the fetch port, and once the memory answers the orphaned bursts
  // every query must complete. Two trials with a refetch queued at a core reset follow.
  int park_full_taken = 0;
  int park_full_stalled = 0;

  task automatic run_park_full();
    int by_lane [4][$];
    int twice [4][$];
    int taken_before;
    int results_before;
    int waited;

    check_fetch_count = 1'b0;
    arready_percent = 100;
    rvalid_percent = 100;
    round_trip = 20;
    one_fetch_queries(by_lane);

    settle();
    fetch_hold <= 1'b1;
    for (int k = 0; k < 8; k++)
      inject_list.push_back(by_lane[k % 4][k / 4]);
    waited = 0;
    while (memory_outstanding < 8 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (memory_outstanding != 8)
      fail($sformatf("park buffer fill: %0d bursts held, expected 8", memory_outstanding));
    repeat (60) @(posedge clk);
    core_reset(4);
    wait_core_running();

    taken_before = accepted_total;
    results_before = results_total;
    request_lanes.delete();
    watch_requests = 1'b1;
    next_query = 0;
    inject_limit = query_total;
    inject_on = 1'b1;
    repeat (600) @(posedge clk);
    park_full_taken = accepted_total - taken_before;
    waited = 0;
    while (query_valid && query_ready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    park_full_stalled = waited;
    if (park_full_taken < 64 || park_full_taken > 65)
      fail($sformatf("park buffer fill: %0d queries taken with every ID orphaned, expected 64 and at most one more waiting at the west input",
                     park_full_taken));
    if (waited < 400)
      fail($sformatf("park buffer fill: query_ready rose after %0d cycles with the park buffer full",
                     waited));
    if (request_lanes.size() != 0)
      fail($sformatf("park buffer fill: %0d fetch requests with every ID orphaned", request_lanes.size()));
    if (results_total != results_before)
      fail("park buffer fill: results came while every query waited for a fetch");
    watch_requests = 1'b0;

    // the orphans' responses free the IDs, and the buffer drains
    release_fetches(1'b0, 1'b0);
    wait_drained(20000);
    inject_on = 1'b0;
    if (accepted_total - taken_before != query_total)
      fail($sformatf("park buffer fill: %0d of %0d queries taken after the release",
                     accepted_total - taken_before, query_total));
    final_checks();
    if (memory_bursts - memory_orphan_bursts != nfetch_sum)
      fail($sformatf("%0d fetch bursts besides the orphans for results whose model needs %0d",
                     memory_bursts - memory_orphan_bursts, nfetch_sum));
    for (int l = 0; l < 4; l++)
      twice[l].delete();
    for (int i = 0; i < query_total; i++)
      if (q_nfetch[i] == 8'd2)
        twice[lane_of(q_key[i])].push_back(i);
    if (twice[2].size() == 0 || twice[3].size() == 0)
      fail("refetch at a core reset: no lane 2 or 3 query with two fetches in the case");
    if (failures == 0)
      for (int k = 0; k < REFETCH_RESET_TRIALS; k++)
        refetch_reset_trial(k, by_lane, twice);
    final_checks();
    $display("FIGURE refetch_reset_cases %0d", refetch_reset_cases);
    $display("FIGURE park_full_taken %0d", park_full_taken);
    $display("FIGURE park_full_stall_cycles %0d", park_full_stalled);
  endtask

  // ---------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------

  task automatic run_named(input string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "directed": run_directed();
      "flood": run_flood();
      "update": run_update();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "backpressure": run_backpressure();
      "slow_fetch": run_slow_fetch();
      "seven": run_seven();
      "protocol": run_protocol();
      "test_mode": run_test_mode();
      "window": run_window();
      "grant_order": run_grant_order();
      "park_full": run_park_full();
      "held_refetch": run_held_refetch();
      "hashed_latency": run_hashed_latency();
      default: begin
        $display("BENCH FAIL unknown run %s", name);
        $finish;
      end
    endcase
  endtask

  // A second run in the same simulation (+then=RUN) takes its queries from its own case, which
  // must hold the same trees and registers, because nothing is loaded again.
  logic [399:0] first_nodes [0:MAX_NODES-1];
  logic [47:0]  first_regs [0:MAX_REGS-1];

  task automatic follow_with(input string name);
    int nodes_before = node_total;
    int regs_before = reg_total;
    first_nodes = node_lines;
    first_regs = reg_lines;
    test = name;
    load_case();
    if (node_total != nodes_before || reg_total != regs_before)
      fail($sformatf("run %s follows in the same simulation but its case has other trees or registers", name));
    for (int i = 0; i < node_total; i++)
      if (node_lines[i] !== first_nodes[i])
        fail($sformatf("run %s follows in the same simulation but node entry %0d differs", name, i));
    for (int i = 0; i < reg_total; i++)
      if (reg_lines[i] !== first_regs[i])
        fail($sformatf("run %s follows in the same simulation but register entry %0d differs", name, i));
    latencies.delete();
    accept_cycles.delete();
    latency_max = 0;
    next_query = 0;
    repeat (20) @(posedge clk);
  endtask

  initial begin : main
    string then_list;
    string then_test;
    int comma;
    for (int l = 0; l < 4; l++)
      error_results[l] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    test_mode = test == "test_mode";
    if (!$value$plusargs("seed=%d", random_seed))
      random_seed = int'($urandom);
    memory_random_start = random_start(random_seed, 1);
    west_random = random_start(random_seed, 2);
    east_random = random_start(random_seed, 3);
    $display("seed %0d", random_seed);
    load_case();
    trace_results = $test$plusargs("trace");
    power_up();
    load_registers();
    load_nodes();
    repeat (20) @(posedge clk);
    run_named(test);
    if ($value$plusargs("then=%s", then_list))
      while (then_list.len() != 0) begin
        comma = 0;
        while (comma < then_list.len() && then_list[comma] != ",")
          comma++;
        then_test = then_list.substr(0, comma - 1);
        then_list = comma < then_list.len() ? then_list.substr(comma + 1, then_list.len() - 1) : "";
        follow_with(then_test);
        run_named(then_test);
      end
    finish_run();
  end

endmodule
