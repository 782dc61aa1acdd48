module front_harness #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       rtr_valid,
  output logic                       rtr_ready,
  input  logic [127:0]               rtr_data,

  input  logic                       clear_valid,
  input  logic [7:0]                 clear_addr,
  input  logic                       init_done,
  input  logic [3:0]                 expert_shift,
  input  logic [1:0]                 armed,
  input  logic                       map_wr_valid,
  input  logic [5:0]                 map_wr_word,
  input  logic [31:0]                map_wr_data,
  input  logic [5:0]                 map_rd_word,
  output logic [31:0]                map_rd_data,
  input  logic                       ofs_rd_req,
  input  logic                       ofs_rd_parity,
  input  logic [7:0]                 ofs_rd_addr,
  output logic                       ofs_rd_ack,
  output logic [31:0]                ofs_rd_data,

  output logic                       count_start,
  output logic                       count_parity,
  output logic                       tok_valid,
  output logic [10:0]                tok_index,
  output logic                       tok_parity,
  output logic                       tok_last,
  output logic [1:0][11:0]           batch_tokens,
  output logic                       err_index,
  output logic                       latency_valid,
  output logic [15:0]                latency_cycles,
  output logic                       count_active,
  output logic                       scan_active,
  output logic                       assign_active,
  output logic                       next_parity,
  output logic [1:0]                 in_flight,

  output logic [1:0]                 desc_valid,
  output logic [1:0][10:0]           desc_token,
  output logic [1:0]                 desc_last,
  output logic [1:0][7:0][31:0]      desc_dest,
  input  logic [1:0]                 desc_pop,
  output logic                       layout_valid,
  output logic [63:0]                layout_hdr,
  output logic [511:0]               layout_data,
  input  logic                       layout_pop,

  input  logic                       release_done,
  input  logic                       release_parity
);

  logic                            assign_done;
  logic                            logical_valid;
  logic [10:0]                     logical_token;
  logic [1:0]                      logical_phase;
  logic                            logical_end;
  logic [NUM_LANES-1:0][7:0]       logical_expert;
  logic                            physical_valid;
  logic [10:0]                     physical_token;
  logic [1:0]                      physical_phase;
  logic                            physical_end;
  logic [NUM_LANES-1:0][7:0]       physical_expert;
  logic                            index_read_valid;
  logic [10:0]                     index_read_token;
  logic                            index_row_valid;
  logic [63:0]                     index_row;
  logic                            scan_read_valid;
  logic [7:0]                      scan_read_slot;
  logic [NUM_LANES-1:0][15:0]      lane_count;
  logic [NUM_LANES-1:0]            scan_write_valid;
  logic [NUM_LANES-1:0][7:0]       scan_write_slot;
  logic [NUM_LANES-1:0][15:0]      scan_write_cursor;
  logic                            scan_done;
  logic                            scan_parity;
  logic                            layout_read_valid;
  logic                            layout_read_parity;
  logic [7:0]                      layout_read_addr;
  logic [31:0]                     layout_read_data;
  logic                            assign_valid;
  logic [NUM_LANES-1:0][7:0]       assign_slot;
  logic [NUM_LANES-1:0][15:0]      lane_cursor_row;

  router_in #(.NUM_LANES(NUM_LANES)) u_router_in (.*);

  expert_map #(.NUM_LANES(NUM_LANES)) u_expert_map (.*);

  index_buffer #(.NUM_LANES(NUM_LANES)) u_index_buffer (.*);

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    index_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .clear_valid       (clear_valid),
      .clear_addr        (clear_addr),
      .count_valid       (physical_valid),
      .count_slot        (physical_expert[k]),
      .scan_read_valid   (scan_read_valid),
      .scan_read_slot    (scan_read_slot),
      .scan_count        (lane_count[k]),
      .scan_write_valid  (scan_write_valid[k]),
      .scan_write_slot   (scan_write_slot[k]),
      .scan_write_cursor (scan_write_cursor[k]),
      .assign_valid      (assign_valid),
      .assign_slot       (assign_slot[k]),
      .cursor_row        (lane_cursor_row[k])
    );
  end

  slot_scan #(.NUM_LANES(NUM_LANES)) u_slot_scan (.*);

  layout_tx u_layout_tx (.*);

  assign_pass #(.NUM_LANES(NUM_LANES)) u_assign_pass (.*);

endmodule
