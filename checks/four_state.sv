`timescale 1ns/1ps

// Control outputs of the top after reset, on a netlist started from X. Both
// resets are held for RESET_CYCLES cycles of clk and released together, with
// every port idle. From the fourth reset cycle on, each valid and ready output
// is sampled at every falling edge of clk and must be 0 or 1.
// +x_reset releases rst_n to X instead of 1, which must fail.
module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 48;
  localparam int FIRST_CHECK = 4;
  localparam int OUTPUTS = 9;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  wire         query_ready;
  wire         result_valid;
  wire [63:0]  result_data;
  wire         fetch_arvalid;
  wire [43:0]  fetch_araddr;
  wire [3:0]   fetch_arlen;
  wire [2:0]   fetch_arid;
  wire         fetch_rready;
  wire         cfg_awready;
  wire         cfg_wready;
  wire         cfg_bvalid;
  wire [1:0]   cfg_bresp;
  wire         cfg_arready;
  wire         cfg_rvalid;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire [8:0]   scan_out;

  bikaner_idx dut (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .query_valid   (1'b0),
    .query_ready   (query_ready),
    .query_key     (128'd0),
    .query_tag     (16'd0),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .result_data   (result_data),
    .fetch_arvalid (fetch_arvalid),
    .fetch_arready (1'b1),
    .fetch_araddr  (fetch_araddr),
    .fetch_arlen   (fetch_arlen),
    .fetch_arid    (fetch_arid),
    .fetch_rvalid  (1'b0),
    .fetch_rready  (fetch_rready),
    .fetch_rdata   (128'd0),
    .fetch_rid     (3'd0),
    .fetch_rresp   (2'd0),
    .fetch_rlast   (1'b0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (16'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (1'b1),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (16'd0),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (1'b1),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // clk_reg is clk divided by two, rising edges together
  always #0.5 clk = ~clk;
  always @(posedge clk) clk_reg <= ~clk_reg;

  wire [OUTPUTS-1:0] control = {query_ready, result_valid, fetch_arvalid, fetch_rready, cfg_awready,
                                cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid};
  string names [OUTPUTS] = '{"query_ready", "result_valid", "fetch_arvalid", "fetch_rready", "cfg_awready",
                             "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples;
  int failures;

  initial begin
    samples = 0;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = $test$plusargs("x_reset") ? 1'bx : 1'b1;
        rst_reg_n = 1'b1;
      end
      if (cycle >= FIRST_CHECK) begin
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if ($isunknown(control[OUTPUTS-1-index])) begin
            unknown[index]++;
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle - RESET_CYCLES;
            end
          end
        end
      end
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("%s: known in all %0d cycles: PASS", names[index], samples);
      end else begin
        $display("%s: unknown in %0d of %0d cycles, first at cycle %0d from the release: FAIL",
                 names[index], unknown[index], samples, first_unknown[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("four-state: FAIL (%0d of %0d control outputs)", failures, OUTPUTS);
    end else begin
      $display("four-state: PASS");
    end
    $finish;
  end

endmodule
