module row_fetch (
  input  logic             clk,
  input  logic             rst,

  input  logic             init_done,
  input  logic [8:0]       row_beats,
  input  logic [1:0][41:0] src_base,

  input  logic             tok_valid,
  input  logic [10:0]      tok_index,
  input  logic             tok_parity,
  input  logic             tok_last,

  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [47:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic [3:0]       axi_arid,

  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [511:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       axi_rid,

  output logic             fill_valid,
  output logic [1:0]       fill_bank,
  output logic [7:0]       fill_beat,
  output logic [511:0]     fill_data,
  output logic             fill_last,
  output logic             fill_parity,
  output logic [10:0]      fill_token,
  output logic             fill_poison,

  input  logic             row_release,

  output logic             err_read
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] BURST   = 2'd2;
  localparam logic [1:0] PAGE    = 2'd3;

  // token announcements, one count per parity
  logic [1:0][11:0] announced;
  logic [1:0]       ended;

  // fetch cursor
  logic        fetch_parity;
  logic [11:0] fetch_token;
  logic [18:0] fetch_offset;

  // row and burst engine
  logic [1:0]  state;
  logic        row_parity;
  logic [18:0] row_offset;
  logic [35:0] burst_page;
  logic [18:0] page_low_following;
  logic [17:0] page_high_following;
  logic [5:0]  burst_low;
  logic [8:0]  remaining;
  logic [6:0]  room;
  logic        fits;

  // staging banks
  logic [2:0]  banks_free;
  logic [1:0]  alloc_bank;
  logic [3:0]  info_parity;
  logic [10:0] info_token [4];

  // request held for the pin flops
  logic        next_valid;
  logic [41:0] next_address;
  logic [7:0]  next_len;
  logic        pin_free;

  // read data path
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [1:0]   beat_resp;
  logic [3:0]   beat_id;
  logic         beat_error;
  logic [7:0]   last_beat;
  logic [7:0]   response_beat;
  logic [1:0]   response_bank;
  logic         response_poison;
  logic         response_last;

  logic batch_done;
  logic batch_switch;
  logic row_start;
  logic burst_issue;

  assign batch_done = ended[fetch_parity] && fetch_token == announced[fetch_parity];
  assign batch_switch = state == IDLE && init_done && batch_done;
  assign row_start = state == IDLE && init_done && fetch_token != announced[fetch_parity] && banks_free != 3'd0;

  // announcements
  always_ff @(posedge clk) begin
    if (rst) begin
      announced <= '0;
      ended <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (batch_switch && fetch_parity == q[0]) begin
          announced[q] <= '0;
          ended[q] <= 1'b0;
        end
        if (tok_valid && tok_parity == q[0]) begin
          announced[q] <= {1'b0, tok_index} + 12'd1;
          ended[q] <= tok_last;
        end
      end
    end
  end

  // fetch cursor, batches in count order
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_parity <= 1'b0;
      fetch_token <= '0;
      fetch_offset <= '0;
    end else if (batch_switch) begin
      fetch_parity <= !fetch_parity;
      fetch_token <= '0;
      fetch_offset <= '0;
    end else if (row_start) begin
      fetch_token <= fetch_token + 12'd1;
      fetch_offset <= fetch_offset + {10'd0, row_beats};
    end
  end

  // bank accounting
  always_ff @(posedge clk) begin
    if (rst) begin
      banks_free <= 3'd4;
      alloc_bank <= '0;
    end else begin
      banks_free <= banks_free - {2'd0, row_start} + {2'd0, row_release};
      if (row_start) begin
        alloc_bank <= alloc_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      info_parity[alloc_bank] <= fetch_parity;
      info_token[alloc_bank] <= fetch_token[10:0];
    end
  end

  // burst engine
  assign room = 7'd64 - {1'b0, burst_low};
  assign fits = remaining <= {2'd0, room};
  assign burst_issue = state == BURST && !next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (row_start) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          state <= PAGE;
        end
        PAGE: begin
          state <= BURST;
        end
        default: begin
          if (burst_issue && fits) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_parity <= fetch_parity;
      row_offset <= fetch_offset;
    end
  end

  // next page a cycle ahead, in halves: PAGE gives the first burst that cycle, and
  // later bursts issue at most every other cycle
  always_ff @(posedge clk) begin
    page_low_following <= {1'b0, burst_page[17:0]} + 19'd1;
    page_high_following <= burst_page[35:18] + 18'd1;
  end

  // bursts after the first start on a page boundary
  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      {burst_page, burst_low} <= src_base[row_parity] + {23'd0, row_offset};
      remaining <= row_beats;
    end else if (burst_issue && !fits) begin
      burst_page <= {page_low_following[18] ? page_high_following : burst_page[35:18], page_low_following[17:0]};
      burst_low <= '0;
      remaining <= remaining - {2'd0, room};
    end
  end

  always_ff @(posedge clk) begin
    if (burst_issue) begin
      next_address <= {burst_page, burst_low};
      if (fits) begin
        next_len <= remaining[7:0] - 8'd1;
      end else begin
        next_len <= {1'b0, room} - 8'd1;
      end
    end
  end

  // ar pin flops
  // arvalid may not fall before the handshake, so arready drives the load enable of
  // these flops directly instead of through a capture flop.
  assign pin_free = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      axi_arvalid <= 1'b0;
    end else begin
      if (next_valid) begin
        next_valid <= !pin_free;
      end else begin
        next_valid <= burst_issue;
      end
      if (pin_free) begin
        axi_arvalid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_free && next_valid) begin
      axi_araddr[47:6] <= next_address;
      axi_arlen <= next_len;
    end
  end

  assign axi_araddr[5:0] = '0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;
  assign axi_arid = 4'd0;

  // r pin flops
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= init_done;
      beat_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
    beat_id <= axi_rid;
  end

  // beat and row tracking, mid-die stage
  assign beat_error = beat_resp != 2'd0 || beat_id != 4'd0;

  always_ff @(posedge clk) begin
    last_beat <= row_beats[7:0] - 8'd1;
  end

  assign response_last = response_beat == last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_beat <= '0;
      response_bank <= '0;
      response_poison <= 1'b0;
      fill_valid <= 1'b0;
      err_read <= 1'b0;
    end else begin
      fill_valid <= beat_valid;
      err_read <= beat_valid && beat_error;
      if (beat_valid) begin
        if (response_last) begin
          response_beat <= '0;
          response_bank <= response_bank + 2'd1;
          response_poison <= 1'b0;
        end else begin
          response_beat <= response_beat + 8'd1;
          response_poison <= response_poison || beat_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= beat_data;
    fill_bank <= response_bank;
    fill_beat <= response_beat;
    fill_last <= response_last;
    fill_poison <= response_poison || beat_error;
    fill_parity <= info_parity[response_bank];
    fill_token <= info_token[response_bank];
  end

endmodule
