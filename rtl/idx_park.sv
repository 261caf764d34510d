// Park receivers, park buffer, free list and fetch queue.
// Each lane has a one-message receiver that collects the four park beats and is then written
// into a free entry of the 64x256 park SRAM, lowest lane first; the lane gets its credit back
// in the cycle after the write. Written entries join a FIFO of entries that wait for a fetch
// ID. The single SRAM port serves receiver writes first, then resolve reads, then fetch reads.
module idx_park (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        park_valid,
  input  logic [3:0]        park_last,
  input  logic [3:0][63:0]  park_data,
  output logic [3:0]        park_credit,

  output logic              queue_valid,
  output logic [5:0]        queue_entry,
  input  logic              fetch_read_request,
  output logic              fetch_read_grant,

  input  logic              resolve_read_request,
  input  logic [5:0]        resolve_read_entry,
  output logic              resolve_read_grant,

  output logic [255:0]      entry_data,

  input  logic              free_valid,
  input  logic [5:0]        free_entry
);

  // Receivers
  logic [3:0]             receiver_full;
  logic [3:0][1:0]        receiver_beat;
  logic [3:0][3:0][63:0]  receiver_buffer;
  logic [3:0]             write_select;
  logic                   write_request;

  for (genvar lane = 0; lane < 4; lane++) begin : g_receiver
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receiver_full[lane] <= 1'b0;
        receiver_beat[lane] <= 2'd0;
      end else begin
        if (park_valid[lane]) begin
          receiver_beat[lane] <= receiver_beat[lane] + 2'd1;
        end
        if (park_valid[lane] && park_last[lane]) begin
          receiver_full[lane] <= 1'b1;
          receiver_beat[lane] <= 2'd0;
        end else if (write_select[lane]) begin
          receiver_full[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park_valid[lane]) begin
        receiver_buffer[lane][3 - receiver_beat[lane]] <= park_data[lane];
      end
    end

    receiver_no_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
      !(park_valid[lane] && receiver_full[lane]));

    receiver_four_beats : assert property (@(posedge clk) disable iff (!rst_n)
      park_valid[lane] |-> (park_last[lane] == (receiver_beat[lane] == 2'd3)));
  end

  // Lowest full lane writes
  always_comb begin
    write_select = 4'b0000;
    if (receiver_full[0]) begin
      write_select = 4'b0001;
    end else if (receiver_full[1]) begin
      write_select = 4'b0010;
    end else if (receiver_full[2]) begin
      write_select = 4'b0100;
    end else if (receiver_full[3]) begin
      write_select = 4'b1000;
    end
  end

  assign write_request = |receiver_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_credit <= 4'b0000;
    end else begin
      park_credit <= write_select;
    end
  end

  // Free list
  logic [63:0] free_map;
  logic [5:0]  allocate_entry;
  logic        allocate_any;

  always_comb begin
    allocate_entry = 6'd0;
    allocate_any = 1'b0;
    for (int entry = 63; entry >= 0; entry--) begin
      if (free_map[entry]) begin
        allocate_entry = 6'(entry);
        allocate_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (write_request && allocate_entry == 6'(entry)) begin
          free_map[entry] <= 1'b0;
        end else if (free_valid && free_entry == 6'(entry)) begin
          free_map[entry] <= 1'b1;
        end
      end
    end
  end

  free_list_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    write_request |-> allocate_any);

  free_list_no_double_free : assert property (@(posedge clk) disable iff (!rst_n)
    free_valid |-> !free_map[free_entry]);

  // Fetch queue
  logic [63:0][5:0] queue_storage;
  logic [6:0]       queue_write_pointer;
  logic [6:0]       queue_read_pointer;

  always_ff @(posedge clk) begin
    if (write_request) begin
      queue_storage[queue_write_pointer[5:0]] <= allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 7'd0;
      queue_read_pointer <= 7'd0;
    end else begin
      if (write_request) begin
        queue_write_pointer <= queue_write_pointer + 7'd1;
      end
      if (fetch_read_grant) begin
        queue_read_pointer <= queue_read_pointer + 7'd1;
      end
    end
  end

  assign queue_valid = queue_write_pointer != queue_read_pointer;
  assign queue_entry = queue_storage[queue_read_pointer[5:0]];

  fetch_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    write_request |-> (queue_write_pointer - queue_read_pointer) != 7'd64);

  // Port arbitration
  assign resolve_read_grant = resolve_read_request && !write_request;
  assign fetch_read_grant = fetch_read_request && queue_valid && !write_request && !resolve_read_request;

  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;

  assign sram_enable = write_request || resolve_read_request || fetch_read_grant;

  always_comb begin
    if (write_request) begin
      sram_address = allocate_entry;
    end else if (resolve_read_request) begin
      sram_address = resolve_read_entry;
    end else begin
      sram_address = queue_entry;
    end
  end

  // Entry layout: the four beats with the lane number in the low bits of beat 3, which the
  // lane sends as zero.
  always_comb begin
    sram_write_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (write_select[lane]) begin
        sram_write_data = {receiver_buffer[lane][3], receiver_buffer[lane][2],
                           receiver_buffer[lane][1], receiver_buffer[lane][0][63:2],
                           2'(lane)};
      end
    end
  end

  idx_sram_64x256 u_buffer (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (write_request),
    .addr_in (sram_address),
    .wd_in   (sram_write_data),
    .rd_out  (entry_data)
  );

endmodule
