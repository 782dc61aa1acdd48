module slot_scan #(
  parameter int NUM_LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            physical_valid,
  input  logic                            physical_end,
  input  logic                            count_parity,
  input  logic [3:0]                      expert_shift,

  output logic                            scan_read_valid,
  output logic [7:0]                      scan_read_slot,
  input  logic [NUM_LANES-1:0][15:0]      lane_count,

  output logic [NUM_LANES-1:0]            scan_write_valid,
  output logic [NUM_LANES-1:0][7:0]       scan_write_slot,
  output logic [NUM_LANES-1:0][15:0]      scan_write_cursor,

  output logic                            scan_active,
  output logic                            scan_done,
  output logic                            scan_parity,

  input  logic                            layout_read_valid,
  input  logic                            layout_read_parity,
  input  logic [7:0]                      layout_read_addr,
  output logic [31:0]                     layout_read_data,

  input  logic                            ofs_rd_req,
  input  logic                            ofs_rd_parity,
  input  logic [7:0]                      ofs_rd_addr,
  output logic                            ofs_rd_ack,
  output logic [31:0]                     ofs_rd_data
);

  localparam int QUADS = (NUM_LANES + 3) / 4;

  // the first read comes four cycles after the last count operation enters
  // the lanes, the cycle after that operation's table write
  logic [2:0] start_delay;
  logic       read_last;
  logic       table_write;
  logic [7:0] table_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= 3'd0;
      scan_read_valid <= 1'b0;
      scan_read_slot <= 8'd0;
      scan_active <= 1'b0;
      scan_parity <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], physical_valid & physical_end};

      if (physical_valid && physical_end) begin
        scan_active <= 1'b1;
        scan_parity <= count_parity;
      end else if (table_write && table_slot == 8'hff) begin
        scan_active <= 1'b0;
      end

      if (start_delay[2]) begin
        scan_read_valid <= 1'b1;
      end else if (read_last) begin
        scan_read_valid <= 1'b0;
      end

      if (scan_read_valid) begin
        scan_read_slot <= scan_read_slot + 8'd1;
      end
    end
  end

  assign read_last = scan_read_valid & (scan_read_slot == 8'hff);

  // lane counts from stage D, added in pairs as they are registered
  localparam int PAIRS = NUM_LANES / 2;

  logic                            lane_valid;
  logic [7:0]                      lane_slot;
  logic                            count_valid;
  logic [7:0]                      count_slot;
  logic [PAIRS-1:0][15:0]          pair_first;
  logic [PAIRS-1:0][15:0]          pair_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      lane_valid <= scan_read_valid;
      count_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot <= scan_read_slot;
    count_slot <= lane_slot;
    for (int j = 0; j < PAIRS; j++) begin
      pair_first[j] <= lane_count[2 * j];
      pair_sum[j] <= lane_count[2 * j] + lane_count[2 * j + 1];
    end
  end

  // quad sums and prefixes within each quad of lanes
  logic                            quad_valid;
  logic [7:0]                      quad_slot;
  logic                            quad_rank_start;
  logic [QUADS-1:0][15:0]          quad_sum;
  logic [NUM_LANES-1:0][15:0]      quad_prefix;
  logic [7:0]                      rank_mask;

  assign rank_mask = 8'((9'd1 << expert_shift) - 9'd1);
  assign quad_rank_start = (quad_slot & rank_mask) == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_slot <= count_slot;
  end

  if (NUM_LANES == 2) begin : g_pair
    always_ff @(posedge clk) begin
      quad_prefix[0] <= 16'd0;
      quad_prefix[1] <= pair_first[0];
      quad_sum[0] <= pair_sum[0];
    end
  end else begin : g_quads
    for (genvar m = 0; m < NUM_LANES / 4; m++) begin : g_quad
      always_ff @(posedge clk) begin
        quad_prefix[4 * m] <= 16'd0;
        quad_prefix[4 * m + 1] <= pair_first[2 * m];
        quad_prefix[4 * m + 2] <= pair_sum[2 * m];
        quad_prefix[4 * m + 3] <= pair_sum[2 * m] + pair_first[2 * m + 1];
        quad_sum[m] <= pair_sum[2 * m] + pair_sum[2 * m + 1];
      end
    end

    // last quad of one to three lanes
    localparam int LAST_QUAD = NUM_LANES / 4;

    if (NUM_LANES % 4 == 2) begin : g_short_pair
      always_ff @(posedge clk) begin
        quad_prefix[4 * LAST_QUAD] <= 16'd0;
        quad_prefix[4 * LAST_QUAD + 1] <= pair_first[2 * LAST_QUAD];
        quad_sum[LAST_QUAD] <= pair_sum[2 * LAST_QUAD];
      end
    end else if (NUM_LANES % 2 == 1) begin : g_odd_lane
      // the odd last lane has no partner, and its count is registered alone
      // in the pair stage
      logic [15:0] odd_count;

      always_ff @(posedge clk) begin
        odd_count <= lane_count[NUM_LANES - 1];
      end

      if (NUM_LANES % 4 == 1) begin : g_single
        always_ff @(posedge clk) begin
          quad_prefix[4 * LAST_QUAD] <= 16'd0;
          quad_sum[LAST_QUAD] <= odd_count;
        end
      end else begin : g_triple
        always_ff @(posedge clk) begin
          quad_prefix[4 * LAST_QUAD] <= 16'd0;
          quad_prefix[4 * LAST_QUAD + 1] <= pair_first[2 * LAST_QUAD];
          quad_prefix[4 * LAST_QUAD + 2] <= pair_sum[2 * LAST_QUAD];
          quad_sum[LAST_QUAD] <= pair_sum[2 * LAST_QUAD] + odd_count;
        end
      end
    end
  end

  // slot total and lane prefixes across the quads
  logic                            prefix_valid;
  logic [7:0]                      prefix_slot;
  logic [15:0]                     total;
  logic [NUM_LANES-1:0][15:0]      lane_prefix;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefix_slot <= quad_slot;
    total <= (QUADS > 1) ? quad_sum[0] + quad_sum[QUADS - 1] : quad_sum[0];
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_prefix[k] <= quad_prefix[k];
      if (k >= 4) begin
        lane_prefix[k] <= quad_sum[0] + quad_prefix[k];
      end
    end
  end

  // rank offset and lane cursors; the offset is cleared a cycle ahead, when the slot
  // behind starts a rank, so that no select lies before the adders, and each lane has
  // its own copy of the write valid and slot beside its table
  logic [15:0]                     offset;
  logic [31:0]                     table_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      scan_write_valid <= '0;
      offset <= 16'd0;
    end else begin
      table_write <= prefix_valid;
      scan_write_valid <= {NUM_LANES{prefix_valid}};
      if (!prefix_valid || quad_rank_start) begin
        offset <= 16'd0;
      end else begin
        offset <= offset + total;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_slot <= prefix_slot;
    scan_write_slot <= {NUM_LANES{prefix_slot}};
    table_word <= {offset, total};
    for (int k = 0; k < NUM_LANES; k++) begin
      scan_write_cursor[k] <= offset + lane_prefix[k];
    end
  end

  // pulsed two cycles ahead of the last write, so that the first cursor read
  // of the assign pass follows that write by one cycle
  assign scan_done = quad_valid & (quad_slot == 8'hff);

  // offset tables: scan write, then layout read, then register read
  logic [1:0]       register_grant;
  logic             register_busy;
  logic             register_pending;
  logic             register_parity;
  logic             layout_parity;
  logic [1:0][31:0] table_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_pending <= 1'b0;
      ofs_rd_ack <= 1'b0;
    end else begin
      register_pending <= 1'b0;
      for (int q = 0; q < 2; q++) begin
        if (register_grant[q]) begin
          register_pending <= 1'b1;
        end
      end
      ofs_rd_ack <= register_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (ofs_rd_req) begin
      register_parity <= ofs_rd_parity;
    end
    if (layout_read_valid) begin
      layout_parity <= layout_read_parity;
    end
    if (register_pending) begin
      ofs_rd_data <= table_data[register_parity];
    end
  end

  assign register_busy = register_pending | ofs_rd_ack;
  assign layout_read_data = table_data[layout_parity];

  for (genvar q = 0; q < 2; q++) begin : g_table
    logic       scan_write;
    logic       layout_read;
    logic       enable;
    logic [7:0] address;

    assign scan_write = table_write & (scan_parity == 1'(q));
    assign layout_read = layout_read_valid & (layout_read_parity == 1'(q));
    assign register_grant[q] = ofs_rd_req & ~register_busy & (ofs_rd_parity == 1'(q)) & ~scan_write & ~layout_read;
    assign enable = scan_write | layout_read | register_grant[q];

    always_comb begin
      if (scan_write) begin
        address = table_slot;
      end else if (layout_read) begin
        address = layout_read_addr;
      end else begin
        address = ofs_rd_addr;
      end
    end

    sram_256x32 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (scan_write),
      .address    (address),
      .write_data (table_word),
      .read_data  (table_data[q])
    );

    // the layout of a parity is sent before its next scan can start
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(scan_write && layout_read));
      end
    end
  end

endmodule
