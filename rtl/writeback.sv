module writeback (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // configuration and batch state
  input  logic                  init_done,
  input  logic [8:0]            row_beats,
  input  logic [1:0][41:0]      result_base,
  input  logic                  count_start,
  input  logic                  count_parity,

  // row records from link_rx
  input  logic                  record_push,
  input  logic [25:0]           row_record,
  output logic                  record_pop,
  output logic                  ring_free_valid,
  output logic [8:0]            ring_free_beats,

  // ring reads
  output logic                  ring_read_valid,
  output logic [8:0]            ring_read_index,
  input  logic                  ring_read_taken,
  input  logic [511:0]          ring_read_data,

  // scoreboard
  output logic                  check_valid,
  output logic                  check_parity,
  output logic [10:0]           check_token,
  output logic [2:0]            check_slot,
  input  logic                  check_done,
  input  logic                  check_duplicate,
  output logic                  row_complete,
  output logic [1:0]            batch_error,

  // axi write channels
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [47:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic [3:0]            axi_awid,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [511:0]          axi_wdata,
  output logic [63:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [1:0]            axi_bresp,
  input  logic [3:0]            axi_bid,

  // events and errors
  output logic                  beat_written,
  output logic                  err_write,
  output logic                  err_duplicate,
  output logic                  first_error_valid,
  output logic [17:0]           first_error
);

  localparam int RECORD_DEPTH = 64;
  localparam int BURST_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 32;
  localparam int BEAT_DEPTH = 4;

  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_awid = 4'd1;
  assign axi_wstrb = '1;

  // batch epochs, toggled at each count start; a record left from the previous batch of its parity is stale
  logic [1:0] epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
    end else if (count_start) begin
      epoch[count_parity] <= !epoch[count_parity];
    end
  end

  // record queue, its input is registered because the push comes from the east band
  logic        record_arrived;
  logic [25:0] record_held;
  logic        record_take;
  logic [25:0] queue_record;
  logic        queue_empty;

  // fill level unused: the credit rule bounds the queue
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  queue_count;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      record_arrived <= 1'b0;
    end else begin
      record_arrived <= record_push;
    end
  end

  always_ff @(posedge clk) begin
    record_held <= row_record;
  end

  return_fifo #(
    .WIDTH (26),
    .DEPTH (RECORD_DEPTH)
  ) u_record_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (record_arrived),
    .push_data (record_held),
    .pop       (head_load),
    .pop_data  (queue_record),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // queue head, registered ahead of the record stage
  logic        head_valid;
  logic [25:0] head_record;
  logic        head_load;

  assign head_load = (!head_valid || record_take) && !queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (record_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_record <= queue_record;
    end
  end

  // record stage: epoch and scoreboard checks, address
  logic        record_valid;
  logic        record_resolved;
  logic        record_skip;
  logic        record_broken;
  logic [8:0]  record_beats;
  logic        record_stale;
  logic        handover;
  logic        row_valid;

  // the check answer from the scoreboard is registered before it moves the row stage
  assign record_stale = (head_record[25] != epoch[head_record[24]]);
  assign handover = record_valid && record_resolved && !row_valid;
  assign record_take = (!record_valid || handover) && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_resolved <= 1'b0;
      check_valid <= 1'b0;
      record_pop <= 1'b0;
    end else begin
      record_pop <= head_load;
      check_valid <= record_take && !record_stale;
      if (record_take) begin
        record_valid <= 1'b1;
        record_resolved <= record_stale;
      end else if (handover) begin
        record_valid <= 1'b0;
      end else if (check_done) begin
        record_resolved <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      check_parity <= head_record[24];
      check_token <= head_record[23:13];
      check_slot <= head_record[12:10];
      record_beats <= head_record[9:1];
      record_broken <= head_record[0];
      record_skip <= record_stale;
    end else if (check_done) begin
      record_skip <= check_duplicate;
    end
  end

  // row address in beats, five stages from the take that finish before the check answers;
  // the wide sums are split in carry-select halves to keep each stage short
  logic [18:0] product_low;
  logic [17:0] product_high;
  logic [41:0] row_base;
  logic [9:0]  offset_low;
  logic [8:0]  offset_high;
  logic [8:0]  offset_high_carry;
  logic [22:0] row_offset;
  logic [12:0] start_low;
  logic [10:0] base_middle;
  logic [10:0] offset_middle;
  logic [11:0] start_middle;
  logic [18:0] base_high;
  logic [18:0] base_high_carry;
  logic [41:0] row_start;

  always_ff @(posedge clk) begin
    if (record_take) begin
      product_low <= {head_record[23:13], head_record[12:10]} * row_beats[4:0];
      product_high <= {head_record[23:13], head_record[12:10]} * row_beats[8:5];
      row_base <= result_base[head_record[24]];
    end
  end

  assign offset_low = {1'b0, product_low[13:5]} + {1'b0, product_high[8:0]};
  assign offset_high = {4'd0, product_low[18:14]} + product_high[17:9];
  assign offset_high_carry = offset_high + 9'd1;

  always_ff @(posedge clk) begin
    row_offset <= {offset_low[9] ? offset_high_carry : offset_high, offset_low[8:0], product_low[4:0]};
    start_low <= {1'b0, row_base[11:0]} + {1'b0, row_offset[11:0]};
    base_middle <= row_base[22:12];
    offset_middle <= row_offset[22:12];
    base_high <= row_base[41:23];
    base_high_carry <= row_base[41:23] + 19'd1;
    start_middle <= {1'b0, base_middle} + {1'b0, offset_middle} + 12'(start_low[12]);
    row_start <= {start_middle[11] ? base_high_carry : base_high, start_middle[10:0], start_low[11:0]};
  end

  // row stage: bursts split at 4 KB, remaining and room held less one
  logic        row_skip;
  logic        row_first;
  logic [41:0] row_address;
  logic [35:0] row_next_page;
  logic        row_page_ready;
  logic [7:0]  row_remaining;
  logic [5:0]  row_room;
  logic [8:0]  row_present;
  logic [2:0]  row_bursts;
  // only the page count of the last beat is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  row_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        row_parity;
  logic [10:0] row_token;
  logic [2:0]  row_slot;
  logic        split;
  logic [5:0]  burst_length;
  logic        issue_burst;
  logic        issue_skip;
  logic [4:0]  burst_count;
  logic [5:0]  response_count;
  logic [4:0]  bursts_ahead;
  logic        staged_valid;
  logic        staged_moves;
  logic        write_last_taken;

  assign row_end = {3'b000, row_start[5:0]} + row_beats - 9'd1;
  assign split = (row_remaining > {2'b00, row_room});
  assign burst_length = split ? row_room : row_remaining[5:0];
  assign issue_burst = row_valid && !row_skip && row_page_ready && !staged_valid && (burst_count < 5'(BURST_DEPTH)) && (bursts_ahead < 5'd16);
  assign issue_skip = row_valid && row_skip && (burst_count < 5'(BURST_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (handover) begin
      row_valid <= 1'b1;
    end else if (issue_skip || (issue_burst && !split)) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      row_skip <= record_skip;
      row_first <= 1'b1;
      row_address <= row_start;
      row_remaining <= 8'(row_beats - 9'd1);
      row_room <= ~row_start[5:0];
      row_present <= record_beats;
      row_bursts <= row_end[8:6] + 3'd1;
      row_parity <= check_parity;
      row_token <= check_token;
      row_slot <= check_slot;
    end else if (issue_burst) begin
      row_first <= 1'b0;
      row_address <= {row_next_page, 6'd0};
      row_remaining <= row_remaining - {2'b00, row_room} - 8'd1;
      row_room <= 6'd63;
    end
  end

  // next page a cycle ahead; a row issues at most one burst every other cycle
  logic [18:0] page_low;
  logic [17:0] page_high;

  always_ff @(posedge clk) begin
    page_low <= {1'b0, row_address[23:6]} + 19'd1;
    page_high <= row_address[41:24] + 18'd1;
  end

  assign row_next_page = {page_low[18] ? page_high : row_address[41:24], page_low[17:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_page_ready <= 1'b0;
    end else begin
      row_page_ready <= !(handover || issue_burst);
    end
  end

  // write address channel, a staging register keeps awready off the row logic
  logic [41:0] staged_address;
  logic [5:0]  staged_length;

  assign staged_moves = staged_valid && (!axi_awvalid || axi_awready);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (issue_burst) begin
      staged_valid <= 1'b1;
    end else if (staged_moves) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_burst) begin
      staged_address <= row_address;
      staged_length <= burst_length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else if (!axi_awvalid || axi_awready) begin
      axi_awvalid <= staged_valid;
      axi_awaddr <= {staged_address, 6'd0};
      axi_awlen <= {2'b00, staged_length};
    end
  end

  // write data of a burst waits until its address is on the pins, never for awready
  logic       address_shown;
  logic       last_taken;
  logic [4:0] addresses_open;
  logic       burst_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_shown <= 1'b0;
      last_taken <= 1'b0;
      addresses_open <= '0;
      bursts_ahead <= '0;
    end else begin
      address_shown <= staged_moves;
      last_taken <= write_last_taken;
      addresses_open <= addresses_open + 5'(address_shown) - 5'(burst_load);
      bursts_ahead <= bursts_ahead + 5'(issue_burst) - 5'(last_taken);
    end
  end

  // bursts in address order for the write data channel, skipped rows in between
  logic        burst_pop;
  logic [34:0] burst_head;
  logic        burst_empty;
  logic        head_skip;
  logic        head_first;
  logic [5:0]  head_length;
  logic [8:0]  head_present;
  logic [17:0] head_response;

  return_fifo #(
    .WIDTH (35),
    .DEPTH (BURST_DEPTH)
  ) u_burst_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (issue_burst || issue_skip),
    .push_data ({issue_skip, row_first, burst_length, row_present, row_parity, row_token, row_slot, row_bursts}),
    .pop       (burst_refill),
    .pop_data  (burst_head),
    .empty     (burst_empty),
    .count     (burst_count)
  );

  logic        burst_ready;
  logic [34:0] burst_next;
  logic        burst_refill;

  assign burst_refill = (!burst_ready || burst_pop) && !burst_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_ready <= 1'b0;
    end else if (burst_refill) begin
      burst_ready <= 1'b1;
    end else if (burst_pop) begin
      burst_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_refill) begin
      burst_next <= burst_head;
    end
  end

  assign {head_skip, head_first, head_length, head_present, head_response} = burst_next;

  // write beats: ring data for the beats present, zeros for the rest
  logic       beat_active;
  logic [5:0] beats_left;
  logic [8:0] ring_left;
  logic [8:0] ring_head;
  logic       beat_room;
  logic       beat_present;
  logic       beat_go;
  logic       burst_end;
  logic       skip_go;
  logic       pipe_valid_1;
  logic       pipe_valid_2;
  logic       pipe_zero_1;
  logic       pipe_zero_2;
  logic       pipe_last_1;
  logic       pipe_last_2;
  logic       beat_take;
  logic [2:0] beat_credits;
  logic [2:0] beat_credits_next;
  logic       beat_empty;
  logic [512:0] beat_head;

  // fill level unused: the credits below cover the queue
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] beat_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // queue entries not yet claimed by a ring read, kept as a count with a registered
  // room flag; the flag is formed without the count's adder, because wready reaches it
  // through the pop
  assign beat_credits_next = beat_credits - 3'(beat_go) + 3'(beat_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_credits <= 3'(BEAT_DEPTH);
      beat_room <= 1'b1;
    end else begin
      beat_credits <= beat_credits_next;
      beat_room <= beat_take || (beat_credits != 3'(beat_go));
    end
  end

  assign beat_present = (ring_left != 9'd0);
  assign ring_read_valid = beat_active && beat_room && beat_present;
  assign ring_read_index = ring_head;
  assign beat_go = beat_active && beat_room && (!beat_present || ring_read_taken);
  assign burst_end = beat_go && (beats_left == 6'd0);
  assign burst_load = (!beat_active || burst_end) && burst_ready && !head_skip && (addresses_open != 5'd0) && (!head_first || (response_count < 6'(RESPONSE_DEPTH - 1)));
  assign skip_go = !beat_active && burst_ready && head_skip;
  assign burst_pop = burst_load || skip_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_active <= 1'b0;
      ring_head <= '0;
    end else begin
      if (burst_load) begin
        beat_active <= 1'b1;
      end else if (burst_end) begin
        beat_active <= 1'b0;
      end
      if (skip_go) begin
        ring_head <= ring_head + head_present;
      end else if (beat_go && beat_present) begin
        ring_head <= ring_head + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      beats_left <= head_length;
    end else if (beat_go) begin
      beats_left <= beats_left - 6'd1;
    end
    if (burst_load && head_first) begin
      ring_left <= head_present;
    end else if (beat_go && beat_present) begin
      ring_left <= ring_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_free_valid <= 1'b0;
    end else begin
      ring_free_valid <= skip_go || (beat_go && beat_present);
    end
  end

  always_ff @(posedge clk) begin
    ring_free_beats <= skip_go ? head_present : 9'd1;
  end

  // ring read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid_1 <= 1'b0;
      pipe_valid_2 <= 1'b0;
    end else begin
      pipe_valid_1 <= beat_go;
      pipe_valid_2 <= pipe_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    pipe_zero_1 <= !beat_present;
    pipe_zero_2 <= pipe_zero_1;
    pipe_last_1 <= burst_end;
    pipe_last_2 <= pipe_last_1;
  end

  // every beat passes the queue, so the pin register loads from queue entries
  // selected by registered pointers alone
  logic [511:0] beat_data;

  assign beat_data = pipe_zero_2 ? 512'd0 : ring_read_data;

  return_fifo #(
    .WIDTH (513),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (pipe_valid_2),
    .push_data ({pipe_last_2, beat_data}),
    .pop       (beat_take),
    .pop_data  (beat_head),
    .empty     (beat_empty),
    .count     (beat_count)
  );

  // write data channel: wready reaches only the pin load, the queue pointers and
  // the enable of the data clock gate
  logic pin_load;
  logic pin_clk;

  assign pin_load = !axi_wvalid || axi_wready;
  assign beat_take = pin_load && !beat_empty;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (pin_load) begin
      axi_wvalid <= !beat_empty;
      axi_wlast <= !beat_empty && beat_head[512];
    end
  end

  always_ff @(posedge pin_clk) begin
    axi_wdata <= beat_head[511:0];
  end

  assign write_last_taken = axi_wvalid && axi_wready && axi_wlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_written <= 1'b0;
    end else begin
      beat_written <= axi_wvalid && axi_wready;
    end
  end

  // write responses in burst order, one entry a row from its first burst on
  logic        response_take;
  logic [17:0] response_head;
  logic        response_empty;
  logic        response_parity;
  logic [10:0] response_token;
  logic [2:0]  response_slot;
  logic [2:0]  response_bursts;
  logic [2:0]  responses_seen;
  logic        response_last;
  logic        response_error;

  // responses are captured at the pins, where each is taken because bready is held high
  logic       response_arrived;
  logic [1:0] response_code;
  logic [3:0] response_identifier;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_arrived <= 1'b0;
    end else begin
      response_arrived <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= axi_bresp;
    response_identifier <= axi_bid;
  end

  // queue head held in flops ahead of the response logic
  logic        response_ready;
  logic [17:0] response_next;
  logic        response_refill;
  logic        response_pop;

  assign response_take = response_arrived && response_ready;
  assign response_last = (responses_seen + 3'd1 == response_bursts);
  assign response_pop = response_take && response_last;
  assign response_refill = (!response_ready || response_pop) && !response_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready <= 1'b0;
    end else if (response_refill) begin
      response_ready <= 1'b1;
    end else if (response_pop) begin
      response_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_refill) begin
      response_next <= response_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      responses_seen <= '0;
    end else if (response_take) begin
      responses_seen <= response_last ? 3'd0 : responses_seen + 3'd1;
    end
  end

  // the push is registered off the beat logic; the room check above keeps one entry for it
  logic        response_push;
  logic [17:0] response_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_push <= 1'b0;
    end else begin
      response_push <= burst_load && head_first;
    end
  end

  always_ff @(posedge clk) begin
    response_entry <= head_response;
  end

  return_fifo #(
    .WIDTH (18),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (response_push),
    .push_data (response_entry),
    .pop       (response_refill),
    .pop_data  (response_head),
    .empty     (response_empty),
    .count     (response_count)
  );

  assign {response_parity, response_token, response_slot, response_bursts} = response_next;
  assign response_error = (response_code != 2'd0) || (response_identifier != 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= init_done;
    end
  end

  // errors and batch marks
  logic write_error;
  logic broken_accepted;
  logic duplicate_found;

  assign write_error = response_take && response_error;
  assign broken_accepted = record_valid && check_done && !check_duplicate && record_broken;
  assign duplicate_found = (record_take && record_stale) || (record_valid && check_done && check_duplicate);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_complete <= 1'b0;
      err_write <= 1'b0;
      err_duplicate <= 1'b0;
      first_error_valid <= 1'b0;
      batch_error <= '0;
    end else begin
      row_complete <= response_take && response_last;
      err_write <= write_error;
      err_duplicate <= duplicate_found;
      first_error_valid <= write_error || broken_accepted;
      for (int q = 0; q < 2; q++) begin
        if ((write_error && (response_parity == 1'(q))) || (broken_accepted && (check_parity == 1'(q)))) begin
          batch_error[q] <= 1'b1;
        end else if (count_start && (count_parity == 1'(q))) begin
          batch_error[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_error) begin
      first_error <= {1'b0, response_code, response_parity, response_token, response_slot};
    end else begin
      first_error <= {1'b1, 2'b00, check_parity, check_token, check_slot};
    end
  end

endmodule
