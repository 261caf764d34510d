// Configuration slave, lane registers, node staging and commit, status counters.
// The AXI4-Lite side runs on clk_reg. A node commit is a level request from the clk_reg side
// that the core side answers with a level acknowledge: the core side copies the staging words
// in one cycle, sends the line to the resolve unit, and acknowledges when the lane has written
// it, and only then does the write response go out. Both clocks are synchronous (clk_reg is clk
// divided by two with aligned edges), so each side samples the other's flops directly.
module idx_cfg (
  input  logic              clk,
  input  logic              clk_reg,
  input  logic              core_rst_n,
  input  logic              reg_rst_core_n,
  input  logic              reg_rst_n,
  input  logic              reg_clear_n,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic              cfg_awvalid,
  output logic              cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              cfg_wvalid,
  output logic              cfg_wready,
  input  logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_wstrb,
  output logic              cfg_bvalid,
  input  logic              cfg_bready,
  output logic [1:0]        cfg_bresp,
  input  logic              cfg_arvalid,
  output logic              cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              cfg_rvalid,
  input  logic              cfg_rready,
  output logic [31:0]       cfg_rdata,
  output logic [1:0]        cfg_rresp,

  // lane registers
  output logic [3:0][43:0]  leaf_base,
  output logic [3:0][4:0]   leaf_shift,
  output logic [3:0][43:0]  fullkey_base,

  // node write to the resolve unit
  output logic              nw_valid,
  output logic [1:0]        nw_lane,
  output logic [7:0]        nw_node,
  output logic [383:0]      nw_line,
  input  logic              nw_done,

  // status
  input  logic [3:0]        commit_hold,
  input  logic              idle,
  input  logic              ev_lookup,
  input  logic              ev_fetch,
  input  logic              ev_fetch_error,
  input  logic              ev_dropped,
  input  logic [3:0]        restart
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses (byte offset / 4)
  localparam logic [13:0] ADDR_CONFIG = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h001;
  localparam logic [13:0] ADDR_LOOKUP_COUNT = 14'h004;
  localparam logic [13:0] ADDR_FETCH_COUNT = 14'h005;
  localparam logic [13:0] ADDR_FETCH_ERROR_COUNT = 14'h006;
  localparam logic [13:0] ADDR_DROPPED_COUNT = 14'h007;
  localparam logic [13:0] ADDR_RESTART_COUNT = 14'h008;
  localparam logic [13:0] ADDR_LANE = 14'h040;
  localparam logic [13:0] ADDR_NODE_WORD = 14'h080;
  localparam logic [13:0] ADDR_NODE_COMMIT = 14'h08C;

  // registers within a lane's 32-byte block
  localparam logic [2:0] LANE_LEAF_BASE_LO = 3'd0;
  localparam logic [2:0] LANE_LEAF_BASE_HI = 3'd1;
  localparam logic [2:0] LANE_LEAF_SHIFT = 3'd2;
  localparam logic [2:0] LANE_FULLKEY_BASE_LO = 3'd3;
  localparam logic [2:0] LANE_FULLKEY_BASE_HI = 3'd4;

  logic [3:0][31:0] leaf_base_lo;
  logic [3:0][11:0] leaf_base_hi;
  logic [3:0][31:0] fullkey_base_lo;
  logic [3:0][11:0] fullkey_base_hi;
  logic [11:0][31:0] node_word;
  logic [9:0]       node_commit;

  logic             commit_req;
  logic             commit_done;

  // Write channel

  logic        write_ready_q;
  logic        write_take;
  logic [13:0] write_addr;
  logic [31:0] write_mask;
  logic        write_mapped;
  logic        write_commit;
  logic [3:0]  write_lane;
  logic [11:0] write_word;
  logic        bvalid_q;
  logic        response_take;

  // The readies and bvalid come straight from their registers. A transfer taken at the
  // first edge after rst_reg_n falls is undone by the synchronized reset at the next edge, and
  // a commit that it starts is not copied (reg_rst_core_n below).
  assign cfg_awready = write_ready_q;
  assign cfg_wready = write_ready_q;
  assign cfg_bvalid = bvalid_q;
  assign write_take = cfg_awvalid & cfg_wvalid & write_ready_q;
  assign response_take = bvalid_q & cfg_bready;

  assign write_addr = cfg_awaddr[15:2];
  assign write_mask = {{8{cfg_wstrb[3]}}, {8{cfg_wstrb[2]}}, {8{cfg_wstrb[1]}}, {8{cfg_wstrb[0]}}};
  assign write_commit = write_take & (write_addr == ADDR_NODE_COMMIT);

  for (genvar l = 0; l < 4; l++) begin : g_write_lane
    assign write_lane[l] = write_take & (write_addr[13:3] == (ADDR_LANE[13:3] + 11'(l)))
                         & (write_addr[2:0] <= LANE_FULLKEY_BASE_HI);
  end

  for (genvar k = 0; k < 12; k++) begin : g_write_word
    assign write_word[k] = write_take & (write_addr == ADDR_NODE_WORD + 14'(k));
  end

  always_comb begin
    write_mapped = 1'b0;
    if (write_addr <= ADDR_STATUS) begin
      write_mapped = 1'b1;
    end
    if ((write_addr >= ADDR_LOOKUP_COUNT) & (write_addr <= ADDR_RESTART_COUNT)) begin
      write_mapped = 1'b1;
    end
    if ((write_addr[13:5] == ADDR_LANE[13:5]) & (write_addr[2:0] <= LANE_FULLKEY_BASE_HI)) begin
      write_mapped = 1'b1;
    end
    if ((write_addr >= ADDR_NODE_WORD) & (write_addr <= ADDR_NODE_COMMIT)) begin
      write_mapped = 1'b1;
    end
  end

  // A write is taken only with no response and no commit outstanding, and only after both
  // channels have presented, so the two readies rise together for one cycle.
  // The port registers are also cleared asynchronously, so they fall in the cycle in which
  // the domain enters reset. The synchronous clear stays for scan capture, where the
  // asynchronous one is held off.
  always_ff @(posedge clk_reg or negedge reg_clear_n) begin
    if (!reg_clear_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else if (!reg_rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= !write_ready_q & cfg_awvalid & cfg_wvalid & !bvalid_q & !commit_req & !commit_done;
      if (write_take) begin
        if (!write_commit) begin
          bvalid_q <= 1'b1;
        end
      end else if (commit_req & commit_done) begin
        bvalid_q <= 1'b1;
      end else if (response_take) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      cfg_bresp <= RESP_OKAY;
      commit_req <= 1'b0;
    end else begin
      if (write_take) begin
        if (write_commit) begin
          commit_req <= 1'b1;
        end else begin
          cfg_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        end
      end else if (commit_req & commit_done) begin
        commit_req <= 1'b0;
        cfg_bresp <= RESP_OKAY;
      end
    end
  end

  // Lane registers, one clock gate per lane. The gates open during reset so that the
  // registers clear.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lane_clk;
    logic [31:0] leaf_lo;
    logic [11:0] leaf_hi;
    logic [4:0]  shift;
    logic [31:0] fullkey_lo;
    logic [11:0] fullkey_hi;

    idx_clock_gate u_gate (
      .clk       (clk_reg),
      .enable    (write_lane[l] | !reg_rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!reg_rst_n) begin
        leaf_lo <= '0;
        leaf_hi <= '0;
        shift <= '0;
        fullkey_lo <= '0;
        fullkey_hi <= '0;
      end else begin
        case (write_addr[2:0])
          LANE_LEAF_BASE_LO: begin
            leaf_lo <= (leaf_lo & ~write_mask) | (cfg_wdata & write_mask);
          end
          LANE_LEAF_BASE_HI: begin
            leaf_hi <= (leaf_hi & ~write_mask[11:0]) | (cfg_wdata[11:0] & write_mask[11:0]);
          end
          LANE_LEAF_SHIFT: begin
            shift <= (shift & ~write_mask[4:0]) | (cfg_wdata[4:0] & write_mask[4:0]);
          end
          LANE_FULLKEY_BASE_LO: begin
            fullkey_lo <= (fullkey_lo & ~write_mask) | (cfg_wdata & write_mask);
          end
          LANE_FULLKEY_BASE_HI: begin
            fullkey_hi <= (fullkey_hi & ~write_mask[11:0]) | (cfg_wdata[11:0] & write_mask[11:0]);
          end
          default: begin
          end
        endcase
      end
    end

    assign leaf_base_lo[l] = leaf_lo;
    assign leaf_base_hi[l] = leaf_hi;
    assign leaf_shift[l] = shift;
    assign fullkey_base_lo[l] = fullkey_lo;
    assign fullkey_base_hi[l] = fullkey_hi;
    assign leaf_base[l] = {leaf_hi, leaf_lo};
    assign fullkey_base[l] = {fullkey_hi, fullkey_lo};
  end

  // Node staging words, one clock gate per word
  for (genvar k = 0; k < 12; k++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    idx_clock_gate u_gate (
      .clk       (clk_reg),
      .enable    (write_word[k] | !reg_rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!reg_rst_n) begin
        word <= '0;
      end else begin
        word <= (word & ~write_mask) | (cfg_wdata & write_mask);
      end
    end

    assign node_word[k] = word;
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      node_commit <= '0;
    end else if (write_commit) begin
      node_commit <= (node_commit & ~write_mask[9:0]) | (cfg_wdata[9:0] & write_mask[9:0]);
    end
  end

  // Core side of the commit. The copy register has no reset: a core reset clears nw_valid
  // and the acknowledge, and the request still standing on the clk_reg side starts the copy
  // again after the release.

  logic copy;
  logic copy_clk;

  // The copy waits for the register domain to be out of reset, so that a commit request
  // taken at the first clk_reg edge after rst_reg_n falls never reaches a node.
  assign copy = commit_req & !commit_done & !nw_valid & !commit_hold[node_commit[9:8]] & reg_rst_core_n;

  idx_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    nw_line <= node_word;
    nw_lane <= node_commit[9:8];
    nw_node <= node_commit[7:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      nw_valid <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      if (copy) begin
        nw_valid <= 1'b1;
      end else if (nw_done) begin
        nw_valid <= 1'b0;
      end
      if (nw_valid & nw_done) begin
        commit_done <= 1'b1;
      end else if (!commit_req) begin
        commit_done <= 1'b0;
      end
    end
  end

  // Status counters on clk. They are cleared only by the register reset, so they count on
  // through a core reset alone.

  logic [31:0] lookup_count;
  logic [31:0] fetch_count;
  logic [31:0] fetch_error_count;
  logic [31:0] dropped_count;
  logic [31:0] restart_count;
  logic [2:0]  restarts;

  assign restarts = 3'(restart[0]) + 3'(restart[1]) + 3'(restart[2]) + 3'(restart[3]);

  always_ff @(posedge clk) begin
    if (!reg_rst_core_n) begin
      lookup_count <= '0;
      fetch_count <= '0;
      fetch_error_count <= '0;
      dropped_count <= '0;
      restart_count <= '0;
    end else begin
      lookup_count <= lookup_count + 32'(ev_lookup);
      fetch_count <= fetch_count + 32'(ev_fetch);
      fetch_error_count <= fetch_error_count + 32'(ev_fetch_error);
      dropped_count <= dropped_count + 32'(ev_dropped);
      restart_count <= restart_count + 32'(restarts);
    end
  end

  // Read channel

  logic        arready_q;
  logic        rvalid_q;
  logic        rvalid_next;
  logic        read_take;
  logic [13:0] read_addr;
  logic [31:0] read_data;
  logic        read_mapped;

  assign cfg_arready = arready_q;
  assign cfg_rvalid = rvalid_q;
  assign read_take = cfg_arvalid & arready_q;
  assign read_addr = cfg_araddr[15:2];
  assign rvalid_next = read_take | (rvalid_q & !cfg_rready);

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    if (read_addr[13:5] == ADDR_LANE[13:5]) begin
      case (read_addr[2:0])
        LANE_LEAF_BASE_LO:    read_data = leaf_base_lo[read_addr[4:3]];
        LANE_LEAF_BASE_HI:    read_data = 32'(leaf_base_hi[read_addr[4:3]]);
        LANE_LEAF_SHIFT:      read_data = 32'(leaf_shift[read_addr[4:3]]);
        LANE_FULLKEY_BASE_LO: read_data = fullkey_base_lo[read_addr[4:3]];
        LANE_FULLKEY_BASE_HI: read_data = 32'(fullkey_base_hi[read_addr[4:3]]);
        default:              read_mapped = 1'b0;
      endcase
    end else if ((read_addr >= ADDR_NODE_WORD) & (read_addr < ADDR_NODE_COMMIT)) begin
      for (int k = 0; k < 12; k++) begin
        if (read_addr[3:0] == 4'(k)) begin
          read_data = node_word[k];
        end
      end
    end else begin
      case (read_addr)
        ADDR_CONFIG:            read_data = {25'd0, 3'd3, 4'(idx_pkg::SEPARATORS)};
        ADDR_STATUS:            read_data = {24'd0, commit_hold, 1'b0, idle, commit_req, !core_rst_n};
        ADDR_LOOKUP_COUNT:      read_data = lookup_count;
        ADDR_FETCH_COUNT:       read_data = fetch_count;
        ADDR_FETCH_ERROR_COUNT: read_data = fetch_error_count;
        ADDR_DROPPED_COUNT:     read_data = dropped_count;
        ADDR_RESTART_COUNT:     read_data = restart_count;
        ADDR_NODE_COMMIT:       read_data = 32'(node_commit);
        default:                read_mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk_reg or negedge reg_clear_n) begin
    if (!reg_clear_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if (!reg_rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      cfg_rresp <= RESP_OKAY;
    end else if (read_take) begin
      cfg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_take) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
