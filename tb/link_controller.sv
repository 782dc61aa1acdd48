`timescale 1ns/1ps
module link_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_tx_valid,
  input  logic [63:0]  link_tx_hdr,
  input  logic [511:0] link_tx_data,
  output logic         link_tx_credit,
  output logic         link_rx_valid,
  output logic [63:0]  link_rx_hdr,
  output logic [511:0] link_rx_data,
  input  logic         link_rx_credit
);
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;

  prng random;

  // transmit side
  int tx_batch = 0;
  int tx_flit = 0;
  longint held_flits[$];

  // credits driven on the last five edges, [4] the oldest, and those with no flit behind them
  logic [4:0] credits_driven = '0;
  logic [4:0] unbacked_driven = '0;
  int prepaid_flits = 0;

  // receive side
  row_ref_t pool[$];
  result_flit_t job[$];
  int rx_credits = 0;
  bit early[int];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 13 + 3);
  end


  function automatic void clear();
    tx_batch = 0;
    tx_flit = 0;
    held_flits.delete();
    credits_driven = '0;
    unbacked_driven = '0;
    prepaid_flits = 0;
    tx_credits = LINK_TX_DEPTH;
    tx_outstanding = 0;
    link_unbacked_credits = 0;
    link_unbacked_stream = 0;
    pool.delete();
    job.delete();
    rx_credits = 0;
    early.delete();
    link_breaks.delete();
    link_extra.delete();
    link_again.delete();
    link_duplicate_next = 0;
    link_flood = 0;
    link_hold_batch = -1;
    link_hold_token = -1;
  endfunction

  // transmit checks

  // The count is rebuilt four cycles late. A flit seen at this edge was taken as it entered the three
  // output stages, in the cycle that counted the credit driven five edges ago (one more for the pin flop).
  function automatic void count_transmit_credits(bit take);
    bit excess;
    if (take && tx_credits == 0) fail("flit taken with the transmit credit count at zero");
    tx_credits = tx_credits_next(tx_credits, take, credits_driven[4], excess);
    if (excess) begin
      excess_credits++;
      expected_error[ERROR_EXCESS_CREDIT] = 1;
    end else if (unbacked_driven[4]) begin
      // the block counted it, so it pays for the next flit
      prepaid_flits++;
      if (take) credits_meeting_takes++;
    end
  endfunction

  // The parity's next batch may start counting only once this batch's last flit has been issued, which
  // is three cycles before it is on the pins.
  function automatic void check_next_of_parity(edm_batch batch);
    edm_batch next;
    if (batch.number + 2 >= batches.size()) return;
    next = batches[batch.number + 2];
    if (next.first_accept_cycle >= 0 && next.first_accept_cycle <= cycle - 3)
      fail($sformatf("batch %0d took its first beat %0d cycles before the last flit of batch %0d, of the same parity",
                     next.number, cycle - next.first_accept_cycle, batch.number));
  endfunction

  function automatic void take_flit();
    edm_batch batch;
    logic [63:0] header;
    beat_t data;
    bit check_data;
    int layout;
    flits_sent++;
    last_flit_cycle = cycle;
    if (prepaid_flits > 0) begin
      prepaid_flits--;
    end else begin
      if (held_flits.size() >= LINK_TX_DEPTH) fail("flit sent with no transmit credit");
      held_flits.push_back(cycle);
    end
    if (tx_batch >= batches.size()) begin
      fail($sformatf("flit %s sent with no batch left to dispatch", hex64(link_tx_hdr)));
      return;
    end
    batch = batches[tx_batch];
    layout = batch.layout_flits();
    check_data = 1;
    if (tx_flit < layout) begin
      if (tx_flit == 0) begin
        batch.dispatched = 1;
        if (batch.last_accept_cycle < 0 || cycle <= batch.last_accept_cycle + 256)
          fail($sformatf("layout of batch %0d sent before its scan could end", batch.number));

        // every result of the batch may come back from here on, in any row order
        if (link_early_results) begin
          early[tx_batch] = 1;
          for (int t = 0; t < batch.tokens; t++)
            for (int k = 0; k < SLOTS; k++) pool.push_back('{tx_batch, t, k});
        end
      end
      header = batch.layout_header(tx_flit);
      data = batch.layout_data(tx_flit);
    end else begin
      int flit;
      int token;
      int slot;
      int beat;
      flit = tx_flit - layout;
      token = flit / (SLOTS * batch.row_beats);
      slot = (flit / batch.row_beats) % SLOTS;
      beat = flit % batch.row_beats;
      if (batch.read_done_cycle[token] < 0 || batch.read_done_cycle[token] >= cycle)
        fail($sformatf("batch %0d token %0d sent before its row was read", batch.number, token));
      header = batch.data_header(token, slot, beat);
      data = source_beat(batch.source_address(token, beat));
      check_data = !batch.poison[token];
      data_flits_sent++;
      if (first_data_flit_cycle < 0) first_data_flit_cycle = cycle;
      last_data_flit_cycle = cycle;
      if (batch.first_data_cycle < 0) batch.first_data_cycle = cycle;
      if (slot == 0 && beat == 0) batch.token_sent_cycle[token] = cycle;
      if (beat == batch.row_beats - 1 && !early.exists(tx_batch)) pool.push_back('{tx_batch, token, slot});
    end
    if (link_tx_hdr !== header)
      fail($sformatf("batch %0d flit %0d header %s, expected %s", tx_batch, tx_flit, hex64(link_tx_hdr), hex64(header)));
    else if (check_data && link_tx_data !== data) begin
      string differences;
      differences = "";
      if (header[63:62] == KIND_LAYOUT)
        for (int i = 0; i < 16; i++)
          if (link_tx_data[32*i +: 32] !== data[32*i +: 32])
            differences = {differences, $sformatf(" expert %0d %08h/%08h", int'(header[51:44]) + i,
                                                  link_tx_data[32*i +: 32], data[32*i +: 32])};
      fail($sformatf("batch %0d flit %0d header %s data %h..., expected %h...%s", tx_batch, tx_flit,
                     hex64(header), link_tx_data[63:0], data[63:0], differences));
    end
    tx_flit++;
    if (tx_flit == layout + batch.data_flits()) begin
      batch.last_flit_cycle = cycle;
      check_next_of_parity(batch);
      tx_flit = 0;
      tx_batch++;
    end
  endfunction

  // result rows

  function automatic result_flit_t make_flit(row_ref_t row, int beat, outcome_t outcome);
    result_flit_t flit;
    edm_batch batch;
    batch = batches[row.batch];
    flit.header = result_header(batch.parity, row.token, row.slot, beat);
    if (random_ignored_bits) begin
      logic [63:0] noise;
      noise = random.next();
      flit.header[61] = noise[61];
      flit.header[59:28] = noise[59:28];
      flit.header[5:0] = noise[5:0];
    end
    flit.data = result_beat(row.batch, batch.parity, row.token, row.slot, beat);
    flit.outcome = outcome;
    flit.row = row;
    flit.good_beats = beat;
    return flit;
  endfunction

  // the block drops a row it has already taken, or whose token it has released
  function automatic outcome_t row_outcome(row_ref_t row);
    edm_batch batch;
    batch = batches[row.batch];
    if (batch.released == batch.tokens) begin
      if (parity_in_flight(batch.parity)) fail("bench fault: a stale result row would land in a newer batch");
      return OUTCOME_DROP_FLIT;
    end
    if (batch.row_accepted[row.token * SLOTS + row.slot] || batch.released > row.token) return OUTCOME_DUPLICATE_ROW;
    return OUTCOME_ACCEPT_ROW;
  endfunction

  function automatic void queue_row(row_ref_t row);
    edm_batch batch;
    outcome_t outcome;
    break_t cut;
    batch = batches[row.batch];
    outcome = row_outcome(row);
    cut.at = 0;
    if (outcome == OUTCOME_ACCEPT_ROW && link_breaks.size() > 0) cut = link_breaks.pop_front();
    if (cut.mode == BREAK_SKIP && cut.at > batch.row_beats - 2) cut.at = 0;
    if (cut.mode == BREAK_REPEAT && (cut.at < 2 || cut.at > batch.row_beats - 1)) cut.at = 0;
    if (cut.mode == BREAK_NEW_ROW && cut.at > batch.row_beats - 1) cut.at = 0;
    if (cut.at > 0) begin
      for (int beat = 0; beat < cut.at; beat++) job.push_back(make_flit(row, beat, OUTCOME_NONE));
      case (cut.mode)
        BREAK_SKIP:
          for (int beat = cut.at + 1; beat < batch.row_beats; beat++)
            job.push_back(make_flit(row, beat, beat == cut.at + 1 ? OUTCOME_BREAK_DROP : OUTCOME_DROP_FLIT));
        BREAK_REPEAT: begin
          job.push_back(make_flit(row, cut.at - 1, OUTCOME_BREAK_DROP));
          for (int beat = cut.at; beat < batch.row_beats; beat++) job.push_back(make_flit(row, beat, OUTCOME_DROP_FLIT));
        end
        // the next beat number, but of another row
        BREAK_OTHER_TOKEN, BREAK_OTHER_SLOT, BREAK_OTHER_PARITY: begin
          result_flit_t flit;
          flit = make_flit(row, cut.at, OUTCOME_BREAK_DROP);
          case (cut.mode)
            BREAK_OTHER_TOKEN: flit.header[27:17] = 11'(row.token ^ 1);
            BREAK_OTHER_SLOT: flit.header[16:14] = 3'(row.slot ^ 1);
            default: flit.header[60] = ~flit.header[60];
          endcase
          job.push_back(flit);
        end
        default: begin
          row_ref_t next;
          result_flit_t flit;
          next = pool.pop_front();
          flit = make_flit(next, 0, OUTCOME_BREAK_NEW_ROW);
          flit.good_beats = cut.at;
          flit.row = row;
          job.push_back(flit);
          for (int beat = 1; beat < batches[next.batch].row_beats; beat++)
            job.push_back(make_flit(next, beat, beat == batches[next.batch].row_beats - 1 ? OUTCOME_ACCEPT_ROW : OUTCOME_NONE));
          return;
        end
      endcase
      for (int i = 0; i < job.size(); i++)
        if (job[i].outcome == OUTCOME_BREAK_DROP) job[i].good_beats = cut.at;
      return;
    end
    for (int beat = 0; beat < batch.row_beats; beat++)
      job.push_back(make_flit(row, beat, outcome == OUTCOME_DROP_FLIT ? OUTCOME_DROP_FLIT :
                                         beat == batch.row_beats - 1 ? outcome : OUTCOME_NONE));
  endfunction

  function automatic void accept_row(row_ref_t row, int good_beats);
    edm_batch batch;
    batch = batches[row.batch];
    batch.row_accepted[row.token * SLOTS + row.slot] = 1;
    batch.row_good_beats[row.token * SLOTS + row.slot] = good_beats;
    expected_writes.push_back('{row.batch, row.token, row.slot, good_beats});
  endfunction

  function automatic void account(result_flit_t flit);
    edm_batch batch;
    batch = batches[flit.row.batch];
    case (flit.outcome)
      OUTCOME_ACCEPT_ROW: accept_row(flit.row, batch.row_beats);
      OUTCOME_DUPLICATE_ROW: begin
        expected_drops++;
        expected_error[ERROR_DUPLICATE] = 1;
      end
      OUTCOME_DROP_FLIT: begin
        expected_drops++;
        expected_error[ERROR_DROP] = 1;
      end
      OUTCOME_BREAK_DROP, OUTCOME_BREAK_NEW_ROW: begin
        accept_row(flit.row, flit.good_beats);
        expected_error[ERROR_BROKEN] = 1;
        record_first_error(1, 2'd0, batch.parity, flit.row.token, flit.row.slot);
        mark_batch_error(batch, flit.row.token);
        if (flit.outcome == OUTCOME_BREAK_DROP) begin
          expected_drops++;
          expected_error[ERROR_DROP] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit held(row_ref_t row);
    return row.batch == link_hold_batch && (link_hold_token < 0 || row.token == link_hold_token);
  endfunction

  function automatic void next_job();
    int choices[$];
    if (link_extra.size() > 0) begin
      job.push_back(link_extra.pop_front());
      return;
    end
    if (link_flood > 0) begin
      link_flood--;
      link_send_flit(64'h0, '0);
      job.push_back(link_extra.pop_front());
      return;
    end
    if (link_again.size() > 0) begin
      queue_row(link_again.pop_front());
      return;
    end
    foreach (pool[i]) if (!held(pool[i])) choices.push_back(i);
    if (choices.size() == 0) return;
    if (link_breaks.size() > 0 && link_breaks[0].mode == BREAK_NEW_ROW && choices.size() < 2) return;
    begin
      int pick;
      row_ref_t row;
      pick = choices[random.range(0, choices.size() - 1)];
      row = pool[pick];
      pool.delete(pick);
      queue_row(row);
      if (link_duplicate_next > 0) begin
        link_duplicate_next--;
        link_again.push_front(row);
      end
    end
  endfunction

  always @(posedge clk) begin
    link_idle = pool.size() == 0 && job.size() == 0 && link_extra.size() == 0 && link_again.size() == 0 && link_flood == 0;
    if (!rst_n) begin
      clear();
      link_tx_credit <= 0;
      link_rx_valid <= 0;
      link_rx_hdr <= '0;
      link_rx_data <= '0;
    end else begin
      if (link_tx_valid !== 1'b0 && link_tx_valid !== 1'b1) fail("link_tx_valid is unknown");
      count_transmit_credits(link_tx_valid === 1'b1);
      if (link_tx_valid === 1'b1) take_flit();

      credits_driven = credits_driven << 1;
      unbacked_driven = unbacked_driven << 1;
      if (!tx_hold && held_flits.size() > 0 && held_flits[0] + tx_credit_latency <= cycle &&
          !random.percent(tx_drain_stall_percent)) begin
        void'(held_flits.pop_front());
        link_tx_credit <= 1;
        credits_driven[0] = 1;
      end else if (link_unbacked_stream || (link_unbacked_credits > 0 && held_flits.size() == 0)) begin
        if (!link_unbacked_stream) link_unbacked_credits--;
        link_tx_credit <= 1;
        credits_driven[0] = 1;
        unbacked_driven[0] = 1;
      end else begin
        link_tx_credit <= 0;
      end
      tx_outstanding = held_flits.size();

      if (link_rx_credit === 1'b1) begin
        rx_credits++;
        if (rx_credits > RX_CREDIT_LIMIT) fail($sformatf("%0d receive credits outstanding", rx_credits));
      end

      if (job.size() == 0 && !rx_hold) next_job();
      if (job.size() > 0 && rx_credits > 0 && !rx_hold && !random.percent(rx_gap_percent)) begin
        result_flit_t flit;
        flit = job.pop_front();
        rx_credits--;
        account(flit);
        link_rx_valid <= 1;
        link_rx_hdr <= flit.header;
        link_rx_data <= flit.data;
      end else begin
        link_rx_valid <= 0;
      end
    end
  end

endmodule
