module lazulite_edm #(
  parameter int NUM_LANES = 8,
  parameter int LINK_TX_DEPTH = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          scan_en,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  input  logic          rtr_valid,
  output logic          rtr_ready,
  input  logic [127:0]  rtr_data,

  output logic          rel_valid,
  input  logic          rel_ready,
  output logic [31:0]   rel_data,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [47:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arid,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [511:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic [3:0]    axi_rid,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [47:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awid,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  input  logic [3:0]    axi_bid,

  output logic          link_tx_valid,
  output logic [63:0]   link_tx_hdr,
  output logic [511:0]  link_tx_data,
  input  logic          link_tx_credit,
  input  logic          link_rx_valid,
  input  logic [63:0]   link_rx_hdr,
  input  logic [511:0]  link_rx_data,
  output logic          link_rx_credit,

  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [11:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic          cfg_err,
  output logic [31:0]   cfg_rdata
);

  // slot phases of a token
  localparam int SLOTS_PER_LANE = (8 + NUM_LANES - 1) / NUM_LANES;
  localparam logic [1:0] LAST_PHASE = 2'(SLOTS_PER_LANE - 1);
  localparam int LAST_PHASE_LANES = 8 - NUM_LANES * (SLOTS_PER_LANE - 1);

  // resets
  logic rst;
  logic cfg_rst;
  logic core_reset_released;
  logic cfg_reset_released;

  // handshake pin flops
  logic rtr_ready_flop;
  logic rel_valid_flop;
  logic axi_arvalid_flop;
  logic axi_rready_flop;
  logic axi_awvalid_flop;
  logic axi_wvalid_flop;
  logic axi_bready_flop;
  logic link_tx_valid_flop;
  logic link_rx_credit_flop;
  logic cfg_ack_flop;
  logic cfg_err_flop;

  // register port crossing
  logic        xreq_flop;
  logic        xreq;
  logic        xwe;
  logic [11:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic        xerr;
  logic [31:0] xrdata;

  // configuration and control
  logic             clear_valid;
  logic [7:0]       clear_addr;
  logic             init_done;
  logic [8:0]       row_beats;
  logic [3:0]       expert_shift;
  logic [1:0]       armed;
  logic [1:0][41:0] src_base;
  logic [1:0][41:0] result_base;
  logic             map_wr_valid;
  logic [5:0]       map_wr_word;
  logic [31:0]      map_wr_data;
  logic [5:0]       map_rd_word;
  logic [31:0]      map_rd_data;
  logic             ofs_rd_req;
  logic             ofs_rd_parity;
  logic [7:0]       ofs_rd_addr;
  logic             ofs_rd_ack;
  logic [31:0]      ofs_rd_data;

  // dispatch front
  logic                          count_start;
  logic                          count_parity;
  logic                          count_active;
  logic                          scan_active;
  logic                          assign_active;
  logic                          next_parity;
  logic [1:0]                    in_flight;
  logic [1:0]                    parity_free;
  logic                          tok_valid;
  logic [10:0]                   tok_index;
  logic                          tok_parity;
  logic                          tok_last;
  logic [1:0][11:0]              batch_tokens;
  logic                          err_index;
  logic                          latency_valid;
  logic [15:0]                   latency_cycles;
  logic [1:0]                    desc_valid;
  logic [1:0][10:0]              desc_token;
  logic [1:0]                    desc_last;
  logic [1:0][7:0][31:0]         desc_dest;
  logic [1:0]                    desc_pop;
  logic                          layout_valid;
  logic [63:0]                   layout_hdr;
  logic [511:0]                  layout_data;
  logic                          layout_pop;

  logic                          assign_done;
  logic                          logical_valid;
  logic [10:0]                   logical_token;
  logic [1:0]                    logical_phase;
  logic                          logical_end;
  logic [NUM_LANES-1:0][7:0]     logical_expert;
  logic                          physical_valid;
  logic [10:0]                   physical_token;
  logic [1:0]                    physical_phase;
  logic                          physical_end;
  logic [NUM_LANES-1:0][7:0]     physical_expert;
  logic                          index_read_valid;
  logic [10:0]                   index_read_token;
  logic                          index_row_valid;
  logic [63:0]                   index_row;
  logic                          scan_read_valid;
  logic [7:0]                    scan_read_slot;
  logic [NUM_LANES-1:0][15:0]    lane_count;
  logic [NUM_LANES-1:0]          scan_write_valid;
  logic [NUM_LANES-1:0][7:0]     scan_write_slot;
  logic [NUM_LANES-1:0][15:0]    scan_write_cursor;
  logic                          scan_done;
  logic                          scan_parity;
  logic                          layout_read_valid;
  logic                          layout_read_parity;
  logic [7:0]                    layout_read_addr;
  logic [31:0]                   layout_read_data;
  logic                          assign_valid;
  // read only where a lane sits out the last phase (3, 5, 6 and 7 lanes)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                    assign_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_LANES-1:0][7:0]     assign_slot;
  logic [NUM_LANES-1:0][15:0]    lane_cursor_row;

  // transmit side
  logic         tx_batch_start;
  logic         tx_batch_parity;
  logic         tx_batch_end;
  logic         flit_sent;
  logic         err_read;
  logic         err_credit;
  logic         fill_valid;
  logic [1:0]   fill_bank;
  logic [7:0]   fill_beat;
  logic [511:0] fill_data;
  logic         fill_last;
  logic         fill_parity;
  logic [10:0]  fill_token;
  logic         fill_poison;
  logic         row_valid;
  logic         row_parity;
  logic [10:0]  row_token;
  logic         row_poison;
  logic         read_enable;
  logic [7:0]   read_beat;
  logic [511:0] read_data;
  logic         row_release;

  // return side
  logic         release_done;
  logic         release_parity;
  logic         token_released;
  logic         beat_written;
  logic         err_write;
  logic         err_broken;
  logic         err_duplicate;
  logic         err_drop;
  logic         first_error_valid;
  logic [17:0]  first_error;
  logic [511:0] flit_data;
  logic         ring_write_valid;
  logic [8:0]   ring_write_index;
  logic         record_push;
  logic [25:0]  row_record;
  logic         record_pop;
  logic         ring_free_valid;
  logic [8:0]   ring_free_beats;
  logic         ring_read_valid;
  logic [8:0]   ring_read_index;
  logic         ring_read_taken;
  logic [511:0] ring_read_data;
  logic         check_valid;
  logic         check_parity;
  logic [10:0]  check_token;
  logic [2:0]   check_slot;
  logic         check_done;
  logic         check_duplicate;
  logic         row_complete;
  logic [1:0]   batch_error;

  // reset synchronizers
  sync_bit #(.STAGES(3)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_released)
  );

  sync_bit #(.STAGES(2)) u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_released)
  );

  assign rst = !core_reset_released;
  assign cfg_rst = !cfg_reset_released;

  // handshake outputs are held low by the pin reset itself while the synchronizer runs
  assign rtr_ready = rtr_ready_flop & rst_n;
  assign rel_valid = rel_valid_flop & rst_n;
  assign axi_arvalid = axi_arvalid_flop & rst_n;
  assign axi_rready = axi_rready_flop & rst_n;
  assign axi_awvalid = axi_awvalid_flop & rst_n;
  assign axi_wvalid = axi_wvalid_flop & rst_n;
  assign axi_bready = axi_bready_flop & rst_n;
  assign link_tx_valid = link_tx_valid_flop & rst_n;
  assign link_rx_credit = link_rx_credit_flop & rst_n;

  // The register port's own synchronizer takes two cfg_clk edges, in which the port
  // could still start a request. The pin reset therefore holds its acknowledge, error
  // and request to the core low at once.
  assign cfg_ack = cfg_ack_flop & cfg_rst_n;
  assign cfg_err = cfg_err_flop & cfg_rst_n;
  assign xreq = xreq_flop & cfg_rst_n;

  assign scan_out = '0;

  // register port
  cfg_port u_cfg_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (cfg_rst),
    .rst_n     (rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack_flop),
    .cfg_err   (cfg_err_flop),
    .cfg_rdata (cfg_rdata),
    .xreq      (xreq_flop),
    .xwe       (xwe),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xerr      (xerr),
    .xrdata    (xrdata)
  );

  regs #(
    .NUM_LANES     (NUM_LANES),
    .LINK_TX_DEPTH (LINK_TX_DEPTH)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .xreq              (xreq),
    .xwe               (xwe),
    .xaddr             (xaddr),
    .xwdata            (xwdata),
    .xack              (xack),
    .xerr              (xerr),
    .xrdata            (xrdata),
    .clear_valid       (clear_valid),
    .clear_addr        (clear_addr),
    .init_done         (init_done),
    .row_beats         (row_beats),
    .expert_shift      (expert_shift),
    .armed             (armed),
    .src_base          (src_base),
    .result_base       (result_base),
    .map_wr_valid      (map_wr_valid),
    .map_wr_word       (map_wr_word),
    .map_wr_data       (map_wr_data),
    .map_rd_word       (map_rd_word),
    .map_rd_data       (map_rd_data),
    .ofs_rd_req        (ofs_rd_req),
    .ofs_rd_parity     (ofs_rd_parity),
    .ofs_rd_addr       (ofs_rd_addr),
    .ofs_rd_ack        (ofs_rd_ack),
    .ofs_rd_data       (ofs_rd_data),
    .tok_valid         (tok_valid),
    .batch_tokens      (batch_tokens),
    .err_index         (err_index),
    .latency_valid     (latency_valid),
    .latency_cycles    (latency_cycles),
    .count_active      (count_active),
    .scan_active       (scan_active),
    .assign_active     (assign_active),
    .next_parity       (next_parity),
    .in_flight         (in_flight),
    .flit_sent         (flit_sent),
    .err_read          (err_read),
    .err_credit        (err_credit),
    .parity_free       (parity_free),
    .token_released    (token_released),
    .beat_written      (beat_written),
    .err_write         (err_write),
    .err_broken        (err_broken),
    .err_duplicate     (err_duplicate),
    .err_drop          (err_drop),
    .first_error_valid (first_error_valid),
    .first_error       (first_error)
  );

  // dispatch front
  router_in #(
    .NUM_LANES (NUM_LANES)
  ) u_router_in (
    .clk             (clk),
    .rst             (rst),
    .rtr_valid       (rtr_valid),
    .rtr_ready       (rtr_ready_flop),
    .rtr_data        (rtr_data),
    .init_done       (init_done),
    .armed           (armed),
    .assign_done     (assign_done),
    .release_done    (release_done),
    .release_parity  (release_parity),
    .tx_batch_end    (tx_batch_end),
    .tx_batch_parity (tx_batch_parity),
    .count_start     (count_start),
    .count_parity    (count_parity),
    .count_active    (count_active),
    .next_parity     (next_parity),
    .in_flight       (in_flight),
    .parity_free     (parity_free),
    .tok_valid       (tok_valid),
    .tok_index       (tok_index),
    .tok_parity      (tok_parity),
    .tok_last        (tok_last),
    .batch_tokens    (batch_tokens),
    .err_index       (err_index),
    .logical_valid   (logical_valid),
    .logical_token   (logical_token),
    .logical_phase   (logical_phase),
    .logical_end     (logical_end),
    .logical_expert  (logical_expert)
  );

  expert_map #(
    .NUM_LANES (NUM_LANES)
  ) u_expert_map (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_data     (map_wr_data),
    .map_rd_word     (map_rd_word),
    .map_rd_data     (map_rd_data),
    .logical_valid   (logical_valid),
    .logical_token   (logical_token),
    .logical_phase   (logical_phase),
    .logical_end     (logical_end),
    .logical_expert  (logical_expert),
    .physical_valid  (physical_valid),
    .physical_token  (physical_token),
    .physical_phase  (physical_phase),
    .physical_end    (physical_end),
    .physical_expert (physical_expert)
  );

  for (genvar k = 0; k < NUM_LANES; k++) begin : u_lane
    logic lane_count_valid;
    logic lane_assign_valid;

    // the lanes past the last slot sit out the last phase
    if (k < LAST_PHASE_LANES) begin : g_every_phase
      assign lane_count_valid = physical_valid;
      assign lane_assign_valid = assign_valid;
    end else begin : g_early_phases
      assign lane_count_valid = physical_valid & (physical_phase != LAST_PHASE);
      assign lane_assign_valid = assign_valid & (assign_phase != LAST_PHASE);
    end

    index_lane u_index_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .clear_valid       (clear_valid),
      .clear_addr        (clear_addr),
      .count_valid       (lane_count_valid),
      .count_slot        (physical_expert[k]),
      .scan_read_valid   (scan_read_valid),
      .scan_read_slot    (scan_read_slot),
      .scan_count        (lane_count[k]),
      .scan_write_valid  (scan_write_valid[k]),
      .scan_write_slot   (scan_write_slot[k]),
      .scan_write_cursor (scan_write_cursor[k]),
      .assign_valid      (lane_assign_valid),
      .assign_slot       (assign_slot[k]),
      .cursor_row        (lane_cursor_row[k])
    );
  end

  index_buffer #(
    .NUM_LANES (NUM_LANES)
  ) u_index_buffer (
    .clk              (clk),
    .rst              (rst),
    .physical_valid   (physical_valid),
    .physical_token   (physical_token),
    .physical_phase   (physical_phase),
    .physical_expert  (physical_expert),
    .index_read_valid (index_read_valid),
    .index_read_token (index_read_token),
    .index_row_valid  (index_row_valid),
    .index_row        (index_row)
  );

  slot_scan #(
    .NUM_LANES (NUM_LANES)
  ) u_slot_scan (
    .clk                (clk),
    .rst                (rst),
    .physical_valid     (physical_valid),
    .physical_end       (physical_end),
    .count_parity       (count_parity),
    .expert_shift       (expert_shift),
    .scan_read_valid    (scan_read_valid),
    .scan_read_slot     (scan_read_slot),
    .lane_count         (lane_count),
    .scan_write_valid   (scan_write_valid),
    .scan_write_slot    (scan_write_slot),
    .scan_write_cursor  (scan_write_cursor),
    .scan_active        (scan_active),
    .scan_done          (scan_done),
    .scan_parity        (scan_parity),
    .layout_read_valid  (layout_read_valid),
    .layout_read_parity (layout_read_parity),
    .layout_read_addr   (layout_read_addr),
    .layout_read_data   (layout_read_data),
    .ofs_rd_req         (ofs_rd_req),
    .ofs_rd_parity      (ofs_rd_parity),
    .ofs_rd_addr        (ofs_rd_addr),
    .ofs_rd_ack         (ofs_rd_ack),
    .ofs_rd_data        (ofs_rd_data)
  );

  layout_tx u_layout_tx (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .scan_done          (scan_done),
    .scan_parity        (scan_parity),
    .expert_shift       (expert_shift),
    .layout_read_valid  (layout_read_valid),
    .layout_read_parity (layout_read_parity),
    .layout_read_addr   (layout_read_addr),
    .layout_read_data   (layout_read_data),
    .layout_valid       (layout_valid),
    .layout_hdr         (layout_hdr),
    .layout_data        (layout_data),
    .layout_pop         (layout_pop)
  );

  assign_pass #(
    .NUM_LANES (NUM_LANES)
  ) u_assign (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .scan_done        (scan_done),
    .scan_parity      (scan_parity),
    .batch_tokens     (batch_tokens),
    .expert_shift     (expert_shift),
    .tok_valid        (tok_valid),
    .tok_last         (tok_last),
    .index_read_valid (index_read_valid),
    .index_read_token (index_read_token),
    .index_row_valid  (index_row_valid),
    .index_row        (index_row),
    .assign_valid     (assign_valid),
    .assign_phase     (assign_phase),
    .assign_slot      (assign_slot),
    .lane_cursor_row  (lane_cursor_row),
    .desc_valid       (desc_valid),
    .desc_token       (desc_token),
    .desc_last        (desc_last),
    .desc_dest        (desc_dest),
    .desc_pop         (desc_pop),
    .assign_active    (assign_active),
    .assign_done      (assign_done),
    .latency_valid    (latency_valid),
    .latency_cycles   (latency_cycles)
  );

  // transmit side
  row_fetch u_row_fetch (
    .clk         (clk),
    .rst         (rst),
    .init_done   (init_done),
    .row_beats   (row_beats),
    .src_base    (src_base),
    .tok_valid   (tok_valid),
    .tok_index   (tok_index),
    .tok_parity  (tok_parity),
    .tok_last    (tok_last),
    .axi_arvalid (axi_arvalid_flop),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready_flop),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .fill_valid  (fill_valid),
    .fill_bank   (fill_bank),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .fill_last   (fill_last),
    .fill_parity (fill_parity),
    .fill_token  (fill_token),
    .fill_poison (fill_poison),
    .row_release (row_release),
    .err_read    (err_read)
  );

  row_staging u_row_staging (
    .clk         (clk),
    .rst         (rst),
    .fill_valid  (fill_valid),
    .fill_bank   (fill_bank),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .fill_last   (fill_last),
    .fill_parity (fill_parity),
    .fill_token  (fill_token),
    .fill_poison (fill_poison),
    .row_valid   (row_valid),
    .row_parity  (row_parity),
    .row_token   (row_token),
    .row_poison  (row_poison),
    .read_enable (read_enable),
    .read_beat   (read_beat),
    .read_data   (read_data),
    .row_release (row_release)
  );

  link_tx #(
    .LINK_TX_DEPTH (LINK_TX_DEPTH)
  ) u_link_tx (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .row_beats       (row_beats),
    .desc_valid      (desc_valid),
    .desc_token      (desc_token),
    .desc_last       (desc_last),
    .desc_dest       (desc_dest),
    .desc_pop        (desc_pop),
    .layout_valid    (layout_valid),
    .layout_hdr      (layout_hdr),
    .layout_data     (layout_data),
    .layout_pop      (layout_pop),
    .tx_batch_start  (tx_batch_start),
    .tx_batch_parity (tx_batch_parity),
    .tx_batch_end    (tx_batch_end),
    .flit_sent       (flit_sent),
    .err_credit      (err_credit),
    .row_valid       (row_valid),
    .row_parity      (row_parity),
    .row_token       (row_token),
    .row_poison      (row_poison),
    .read_enable     (read_enable),
    .read_beat       (read_beat),
    .read_data       (read_data),
    .row_release     (row_release),
    .link_tx_valid   (link_tx_valid_flop),
    .link_tx_hdr     (link_tx_hdr),
    .link_tx_data    (link_tx_data),
    .link_tx_credit  (link_tx_credit)
  );

  // return side
  link_rx u_link_rx (
    .clk              (clk),
    .rst              (rst),
    .link_rx_valid    (link_rx_valid),
    .link_rx_hdr      (link_rx_hdr),
    .link_rx_data     (link_rx_data),
    .link_rx_credit   (link_rx_credit_flop),
    .init_done        (init_done),
    .row_beats        (row_beats),
    .batch_tokens     (batch_tokens),
    .tx_batch_start   (tx_batch_start),
    .tx_batch_parity  (tx_batch_parity),
    .release_done     (release_done),
    .release_parity   (release_parity),
    .flit_data        (flit_data),
    .ring_write_valid (ring_write_valid),
    .ring_write_index (ring_write_index),
    .record_push      (record_push),
    .row_record       (row_record),
    .record_pop       (record_pop),
    .ring_free_valid  (ring_free_valid),
    .ring_free_beats  (ring_free_beats),
    .err_drop         (err_drop),
    .err_broken       (err_broken)
  );

  return_buffer u_return_buffer (
    .clk              (clk),
    .rst              (rst),
    .flit_data        (flit_data),
    .ring_write_valid (ring_write_valid),
    .ring_write_index (ring_write_index),
    .ring_read_valid  (ring_read_valid),
    .ring_read_index  (ring_read_index),
    .ring_read_taken  (ring_read_taken),
    .ring_read_data   (ring_read_data)
  );

  writeback u_writeback (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .row_beats         (row_beats),
    .result_base       (result_base),
    .count_start       (count_start),
    .count_parity      (count_parity),
    .record_push       (record_push),
    .row_record        (row_record),
    .record_pop        (record_pop),
    .ring_free_valid   (ring_free_valid),
    .ring_free_beats   (ring_free_beats),
    .ring_read_valid   (ring_read_valid),
    .ring_read_index   (ring_read_index),
    .ring_read_taken   (ring_read_taken),
    .ring_read_data    (ring_read_data),
    .check_valid       (check_valid),
    .check_parity      (check_parity),
    .check_token       (check_token),
    .check_slot        (check_slot),
    .check_done        (check_done),
    .check_duplicate   (check_duplicate),
    .row_complete      (row_complete),
    .batch_error       (batch_error),
    .axi_awvalid       (axi_awvalid_flop),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awid          (axi_awid),
    .axi_wvalid        (axi_wvalid_flop),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready_flop),
    .axi_bresp         (axi_bresp),
    .axi_bid           (axi_bid),
    .beat_written      (beat_written),
    .err_write         (err_write),
    .err_duplicate     (err_duplicate),
    .first_error_valid (first_error_valid),
    .first_error       (first_error)
  );

  scoreboard u_scoreboard (
    .clk             (clk),
    .rst             (rst),
    .clear_valid     (clear_valid),
    .clear_addr      (clear_addr),
    .init_done       (init_done),
    .batch_tokens    (batch_tokens),
    .tx_batch_start  (tx_batch_start),
    .tx_batch_parity (tx_batch_parity),
    .check_valid     (check_valid),
    .check_parity    (check_parity),
    .check_token     (check_token),
    .check_slot      (check_slot),
    .check_done      (check_done),
    .check_duplicate (check_duplicate),
    .row_complete    (row_complete),
    .batch_error     (batch_error),
    .rel_valid       (rel_valid_flop),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data),
    .release_done    (release_done),
    .release_parity  (release_parity),
    .token_released  (token_released)
  );

endmodule
