`timescale 1ns/1ps
package lazulite_software_pkg;
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;

  class lazulite_software;

    virtual lazulite_bench_if bus;
    string test;
    int seed;
    real period_ns;
    int minimum_reset_cycles;
    prng random;

    // software view of the configuration
    logic [7:0] shadow_map[EXPERTS];
    int shadow_shift;
    int shadow_row_beats;
    int latency_max = -1;
    int latency_checks;

    function new(virtual lazulite_bench_if bus, string test, int seed, real period_ns);
      this.bus = bus;
      this.test = test;
      this.seed = seed;
      this.period_ns = period_ns;
      random = new(seed);
    endfunction

    // resets

    // both resets at once last 64 clk cycles, or 8 cfg_clk cycles where that is longer
    function int both_reset_cycles();
      int cycles;
      cycles = $rtoi($ceil(8.0 * cfg_period_ns / period_ns));
      return cycles > minimum_reset_cycles ? cycles : minimum_reset_cycles;
    endfunction

    task assert_core_reset();
      @(posedge bus.clk);
      bus.rst_n <= 0;
      core_reset_fall.push_back($realtime);
      @(negedge bus.clk);
      reset_expectations();
      router_flush();
    endtask

    task release_core_reset();
      @(posedge bus.clk);
      bus.rst_n <= 1;
      core_reset_rise.push_back($realtime);
      reset_release_cycle = cycle + 1;
    endtask

    task core_reset(int cycles);
      assert_core_reset();
      repeat (cycles - 1) @(posedge bus.clk);
      release_core_reset();
    endtask

    task register_reset(int cfg_cycles);
      @(posedge bus.cfg_clk);
      bus.cfg_rst_n <= 0;
      repeat (cfg_cycles) @(posedge bus.cfg_clk);
      bus.cfg_rst_n <= 1;
    endtask

    // register access

    task register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error, output bit completed);
      register_request request;
      request = new;
      request.write = write;
      request.address = address;
      request.data = data;
      register_requests.push_back(request);
      while (!request.done) @(posedge bus.cfg_clk);
      read_data = request.read_data;
      error = request.error;
      completed = request.completed;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit completed;
      register_access(1, address, data, unused, error, completed);
      if (!completed) fail($sformatf("write of %03h did not complete", address));
      else if (error) fail($sformatf("write of %08h to %03h refused", data, address));
    endtask

    task reg_write_refused(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit completed;
      register_access(1, address, data, unused, error, completed);
      if (completed && !error) fail($sformatf("write of %08h to %03h was not refused", data, address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      bit completed;
      register_access(0, address, 0, data, error, completed);
      if (!completed) fail($sformatf("read of %03h did not complete", address));
      else if (error) fail($sformatf("read of %03h refused", address));
    endtask

    task reg_read_refused(logic [11:0] address);
      logic [31:0] data;
      bit error;
      bit completed;
      register_access(0, address, 0, data, error, completed);
      if (completed && !error) fail($sformatf("read of %03h was not refused", address));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
    endtask

    function void reset_shadow();
      for (int p = 0; p < EXPERTS; p++) shadow_map[p] = 8'(p);
      shadow_shift = 8;
      shadow_row_beats = 256;
    endfunction

    task bring_up();
      logic [31:0] data;
      reset_shadow();
      while (cycle <= reset_release_cycle + CLEAR_CYCLES + 8) @(posedge bus.clk);
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_read(REG_CONFIGURATION, data);
      if (data !== {16'd0, 8'(LINK_TX_DEPTH), 4'd0, 4'(lanes)})
        fail($sformatf("CONFIGURATION reads %08h at %0d lanes", data, lanes));
    endtask

    task configure(int shift, int row_beats);
      reg_write(REG_EXPERT_SHIFT, 32'(shift));
      reg_write(REG_ROW_BEATS, 32'(row_beats));
      shadow_shift = shift;
      shadow_row_beats = row_beats;
    endtask

    task write_map();
      for (int word = 0; word < EXPERTS / 4; word++)
        reg_write(REG_EXPERT_MAP + 12'(4 * word),
                  {shadow_map[4*word+3], shadow_map[4*word+2], shadow_map[4*word+1], shadow_map[4*word]});
    endtask

    function void random_map();
      for (int p = 0; p < EXPERTS; p++) shadow_map[p] = 8'(p);
      for (int p = EXPERTS - 1; p > 0; p--) begin
        int other;
        logic [7:0] swap;
        other = random.range(0, p);
        swap = shadow_map[p];
        shadow_map[p] = shadow_map[other];
        shadow_map[other] = swap;
      end
    endfunction

    // batches

    function edm_batch make_batch(int tokens);
      edm_batch batch;
      batch = new(tokens);
      for (int t = 0; t < tokens; t++) batch.logical[t] = random.next();
      batch.src_base = {random.next()} & 48'hFFFF_FFFF_FFC0;
      batch.result_base = {random.next()} & 48'hFFFF_FFFF_FFC0;
      return batch;
    endfunction

    function void schedule(edm_batch batch);
      batch.number = batches.size();
      batch.parity = batch.number[0];
      batches.push_back(batch);
      router_push(batch);
    endfunction

    task wait_parity_free(bit parity, int limit);
      logic [31:0] data;
      longint start;
      start = cycle;
      forever begin
        reg_read(REG_ARM, data);
        if (data[parity] === 1'b0) break;
        if (cycle - start > limit) begin
          fail($sformatf("ARM bit %0d still set after %0d cycles", parity, limit));
          break;
        end
      end
    endtask

    // the batch before on the parity must be released and sent in full once its arm bit reads clear
    function void check_parity_freed(bit parity, int number);
      edm_batch older;
      if (number < 0) return;
      older = batches[number];
      if (older.released < older.tokens)
        fail($sformatf("ARM bit %0d read clear while batch %0d was not released", parity, number));
      else if (older.last_flit_cycle < 0)
        fail($sformatf("ARM bit %0d read clear while batch %0d still had flits to send (%0d of %0d rows fetched)",
                       parity, number, rows_fetched(older), older.tokens));
    endfunction

    function int rows_fetched(edm_batch batch);
      int rows;
      rows = 0;
      for (int t = 0; t < batch.tokens; t++) if (batch.read_done_cycle[t] >= 0) rows++;
      return rows;
    endfunction

    // loads the parity's bases and the configuration snapshot; arm() then sets the arm bit
    task load(edm_batch batch);
      wait_parity_free(batch.parity, 200000);
      check_parity_freed(batch.parity, batch.number - 2);
      reg_write(base_register(batch.parity, 0, 0), {batch.src_base[31:6], 6'd0});
      reg_write(base_register(batch.parity, 0, 1), {16'd0, batch.src_base[47:32]});
      reg_write(base_register(batch.parity, 1, 0), {batch.result_base[31:6], 6'd0});
      reg_write(base_register(batch.parity, 1, 1), {16'd0, batch.result_base[47:32]});
      batch.lanes = lanes;
      batch.expert_map = shadow_map;
      batch.expert_shift = shadow_shift;
      batch.row_beats = shadow_row_beats;
      batch.compute();
    endtask

    task arm(edm_batch batch);
      load(batch);
      batch.arm_cycle = cycle;
      reg_write(REG_ARM, 32'(1) << batch.parity);
    endtask

    task wait_released(edm_batch batch, int limit);
      longint start;
      start = cycle;
      while (batch.released < batch.tokens) begin
        @(posedge bus.clk);
        if (cycle - start > limit) begin
          fail($sformatf("batch %0d: %0d of %0d tokens released after %0d cycles (%0d flits sent, %0d beats written)",
                         batch.number, batch.released, batch.tokens, limit, flits_sent, beats_written));
          finish_run();
        end
      end
    endtask

    task wait_quiet();
      longint start;
      start = cycle;
      repeat (2) @(posedge bus.clk);
      while (!(all_released() && all_sent() && link_idle && memory_idle && expected_writes.size() == 0 &&
               router_queue.size() == 0 && link_extra.size() == 0 && link_again.size() == 0 && link_flood == 0)) begin
        @(posedge bus.clk);
        if (cycle - start > 200000) begin
          fail("the block did not go quiet");
          finish_run();
        end
      end
      repeat (64) @(posedge bus.clk);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    // register checks against the model

    task check_counters();
      reg_expect(REG_TOKENS_COUNTED, 32'(tokens_counted), "TOKENS_COUNTED");
      reg_expect(REG_FLITS_SENT, 32'(flits_sent), "FLITS_SENT");
      reg_expect(REG_BEATS_WRITTEN, 32'(beats_written), "BEATS_WRITTEN");
      reg_expect(REG_TOKENS_RELEASED, 32'(tokens_released), "TOKENS_RELEASED");
    endtask

    task check_errors();
      logic [31:0] first;
      logic [31:0] data;
      reg_expect(REG_ERROR, 32'(expected_error), "ERROR");
      reg_expect(REG_DROP_COUNT, expected_drops > 65535 ? 32'd65535 : 32'(expected_drops), "DROP_COUNT");
      first = '0;
      if (first_error_valid) begin
        first[31] = 1;
        first[30] = first_error_broken;
        first[29:28] = first_error_response;
        first[27] = first_error_parity;
        first[26:16] = 11'(first_error_token);
        first[15:13] = 3'(first_error_slot);
      end
      reg_read(REG_FIRST_ERROR, data);
      // a broken row has no response code of its own
      if (first_error_valid && first_error_broken) data[29:28] = 2'd0;
      if (data !== first) fail($sformatf("FIRST_ERROR reads %08h, expected %08h", data, first));
    endtask

    task check_status_idle();
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (data !== (32'h1 | (32'(batches.size() % 2) << 4)))
        fail($sformatf("STATUS reads %08h when idle after %0d batches", data, batches.size()));
    endtask

    task check_offset_table(edm_batch batch);
      logic [31:0] data;
      for (int p = 0; p < EXPERTS; p++) begin
        reg_read(REG_OFFSET_TABLE + 12'(batch.parity) * 12'h400 + 12'(4 * p), data);
        if (data !== batch.offset_entry(p))
          fail($sformatf("OFFSET_TABLE_%0d[%0d] reads %08h, expected %08h (batch %0d)",
                         batch.parity, p, data, batch.offset_entry(p), batch.number));
      end
    endtask

    task check_batch_size(edm_batch batch);
      logic [31:0] data;
      reg_read(REG_BATCH_SIZE, data);
      if ((batch.parity ? data[27:16] : data[11:0]) !== 12'(batch.tokens))
        fail($sformatf("BATCH_SIZE reads %08h after batch %0d of %0d tokens", data, batch.number, batch.tokens));
    endtask

    // the latency register holds the last batch's figure, so it is read while the next batch is still counting
    task check_latency(edm_batch batch);
      logic [31:0] data;
      int value;
      edm_batch next;
      while (batch.first_data_cycle < 0) @(posedge bus.clk);
      reg_read(REG_LATENCY, data);
      next = batch.number + 1 < batches.size() ? batches[batch.number + 1] : null;
      if (next != null)
        if (next.last_accept_cycle >= 0) return;
      value = data[15:0];
      latency_checks++;
      if (data[31] !== 1'b1 || data[30:16] !== '0) fail($sformatf("LATENCY reads %08h after batch %0d", data, batch.number));
      if (value > LATENCY_BOUND) fail($sformatf("batch %0d latency %0d cycles, above %0d", batch.number, value, LATENCY_BOUND));
      if (value < EXPERTS) fail($sformatf("batch %0d latency %0d cycles, shorter than the scan", batch.number, value));
      if (value > batch.first_data_cycle - batch.last_accept_cycle)
        fail($sformatf("batch %0d latency %0d cycles, but its first data flit left %0d cycles after the last beat",
                       batch.number, value, batch.first_data_cycle - batch.last_accept_cycle));
      if (value > latency_max) latency_max = value;
    endtask

    // STATUS sampled while a batch runs; a bit is judged only when the whole access lies inside a phase
    task watch_status(edm_batch batch);
      typedef struct {
        longint from;
        longint to;
        logic [31:0] value;
      } sample_t;
      sample_t samples[$];
      int judged[3];
      int late_token;
      int entry_delay;
      late_token = batch.tokens - 6;

      // below 8 lanes the last token's slots take one cycle per phase to enter the lanes, and every
      // phase after the first moves the scan and the assign pass two cycles later
      entry_delay = 2 * ((SLOTS + lanes - 1) / lanes - 1);
      while (batch.token_sent_cycle[late_token] < 0) begin
        register_request request;
        request = new;
        request.address = REG_STATUS;
        register_requests.push_back(request);
        while (!request.done) @(posedge bus.cfg_clk);
        samples.push_back('{request.request_cycle, request.acknowledge_cycle, request.read_data});
      end
      judged = '{0, 0, 0};
      foreach (samples[i]) begin
        longint from;
        longint to;
        logic [31:0] value;
        longint last;
        from = samples[i].from;
        to = samples[i].to;
        value = samples[i].value;
        last = batch.last_accept_cycle;
        if (from > batch.first_accept_cycle + 2 && to < last - 1) begin
          judged[0]++;
          if (value[1] !== 1'b1 || value[2] !== 1'b0) fail($sformatf("STATUS %08h during the count pass", value));
        end
        if (from > last + 12 + entry_delay && to < last + 256) begin
          judged[1]++;
          if (value[1] !== 1'b0 || value[2] !== 1'b1) fail($sformatf("STATUS %08h during the scan", value));
        end
        if (from > last + 290 + entry_delay && to < batch.token_sent_cycle[late_token]) begin
          judged[2]++;
          if (value[2] !== 1'b0 || value[3] !== 1'b1) fail($sformatf("STATUS %08h during the assign pass", value));
        end
        if (from > batch.first_accept_cycle + 1 && value[5 + batch.parity] !== 1'b1)
          fail($sformatf("STATUS %08h while batch %0d of parity %0d is in flight", value, batch.number, batch.parity));
      end
      if (judged[0] == 0 || judged[1] == 0 || judged[2] == 0)
        fail($sformatf("STATUS samples in the count, scan and assign passes: %0d, %0d, %0d", judged[0], judged[1], judged[2]));
    endtask

    task quiet_checks();
      wait_quiet();
      check_counters();
      check_errors();
      check_status_idle();
    endtask

    task finish_run();
      if (latency_checks > 0) $display("FIGURE first_address_latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0 && register_accesses > 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failures in %s", failures, test);
      $finish;
    endtask

    function void set_traffic(int stall);
      rtr_gap_percent = stall;
      ar_stall_percent = stall;
      r_stall_percent = stall;
      aw_stall_percent = stall;
      w_stall_percent = stall;
      b_stall_percent = stall;
      tx_drain_stall_percent = stall;
      rx_gap_percent = stall;
      rel_stall_percent = stall;
      read_latency_min = 8;
      read_latency_max = stall > 0 ? 60 : 8;
      write_latency_min = 4;
      write_latency_max = stall > 0 ? 40 : 4;
    endfunction

    // sustained traffic at full rate: throughput figures, the return ring at one beat a cycle, the latency
    // register against the first data flit, and the activity for power
    task test_workload();
      edm_batch batch;
      bring_up();
      random_map();
      write_map();
      configure(4, 16);
      batch = make_batch(256);
      schedule(batch);
      arm(batch);
      check_latency(batch);
      if (latency_checks == 0) fail("LATENCY was not checked");
      wait_released(batch, 200000);
      quiet_checks();
      check_batch_size(batch);
      $display("FIGURE count_tokens_per_kcycle %0d",
               1000 * batch.tokens / (batch.last_accept_cycle - batch.first_accept_cycle + 1));
      $display("FIGURE tx_beats_per_kcycle %0d",
               1000 * data_flits_sent / (last_data_flit_cycle - first_data_flit_cycle + 1));
      $display("FIGURE rx_beats_per_kcycle %0d",
               1000 * beats_written / (last_write_cycle - first_write_cycle + 1));
    endtask

    // late arming, rtr_valid held high across batch ends, a short batch behind a long one in the
    // router path and its latency, and layout flits waiting while the link sends the older batch
    task test_back_to_back();
      edm_batch long_batch;
      edm_batch short_batch;
      edm_batch late_batch;
      edm_batch tail_batch;
      bring_up();
      random_map();
      write_map();
      configure(5, 32);
      long_batch = make_batch(40);
      short_batch = make_batch(2);
      late_batch = make_batch(3);
      tail_batch = make_batch(24);
      schedule(long_batch);
      schedule(short_batch);
      schedule(late_batch);
      schedule(tail_batch);
      arm(long_batch);
      arm(short_batch);
      check_latency(long_batch);
      check_latency(short_batch);
      wait_released(long_batch, 100000);

      // the late batch's beats wait at the router port until its parity is armed
      wait_cycles(600);
      arm(late_batch);
      arm(tail_batch);
      check_latency(late_batch);
      check_latency(tail_batch);
      wait_released(tail_batch, 100000);
      quiet_checks();
    endtask

    // random stalls on every port, transmit credits held at zero (layout flits wait behind the older
    // batch's data), rel_ready low for long stretches, then a held read address channel and slow read data
    task test_backpressure();
      edm_batch batch[3];
      edm_batch split;
      edm_batch slow;
      bring_up();
      configure(6, 8);
      set_traffic(30);
      for (int i = 0; i < 3; i++) begin
        batch[i] = make_batch(i == 1 ? 40 : 24);
        schedule(batch[i]);
      end
      fork
        begin
          arm(batch[0]);
          arm(batch[1]);
          arm(batch[2]);
        end
        for (int stretch = 0; stretch < 8; stretch++) begin
          wait_cycles(random.range(300, 1500));
          case (stretch % 3)
            0: tx_hold = 1;
            1: rel_hold = 1;
            default: rx_hold = 1;
          endcase
          wait_cycles(random.range(800, 2500));
          tx_hold = 0;
          rel_hold = 0;
          rx_hold = 0;
        end
      join
      wait_released(batch[2], 200000);
      wait_quiet();

      // the read address channel held while rows that split at 4 KB queue behind it; 40-beat rows from
      // 32 beats into a page take bursts of 32, 8, 40, 16 and 24 beats
      set_traffic(0);
      configure(6, 40);
      split = make_batch(8);
      split.src_base = 48'h0000_4321_0800;
      schedule(split);
      ar_hold = 1;
      arm(split);
      while (split.accepted < split.tokens) @(posedge bus.clk);
      wait_cycles(40);
      ar_hold = 0;
      wait_released(split, 50000);

      // one-beat rows with read data slower than the link, so that the transmitter waits on every staging bank
      configure(6, 1);
      r_stall_percent = 90;
      slow = make_batch(16);
      schedule(slow);
      arm(slow);
      wait_released(slow, 50000);
      quiet_checks();
    endtask

    // batch sizes 1 and 2,048, lane counts of 2,048, rows of 1 and 256 beats, expert_shift 0 and 8, 4 KB,
    // 16 GB and 2^48 boundaries
    task test_sizes();
      edm_batch lead;
      edm_batch full;
      edm_batch single;
      edm_batch wide;
      edm_batch wrapped;
      edm_batch odd;
      bring_up();

      // the 2,048th beat ends the batch without last, and the next beat opens the following batch; a
      // one-token batch goes first so that the long batch runs on parity 1. Slots 4 to 7 of every token go
      // to one expert, so that their lane counts reach 2,048.
      configure(0, 1);
      lead = make_batch(1);
      full = make_batch(MAX_TOKENS);
      full.last_flag = 0;
      for (int t = 0; t < full.tokens; t++) full.logical[t][63:32] = {4{8'd77}};
      single = make_batch(1);
      schedule(lead);
      schedule(full);
      schedule(single);
      arm(lead);
      arm(full);
      arm(single);
      wait_released(single, 300000);
      wait_quiet();
      check_offset_table(full);
      check_offset_table(single);
      check_batch_size(full);
      check_batch_size(single);

      // the wide row's results cross the 16 GB line, where the address carry reaches the upper bits
      configure(8, 256);
      wide = make_batch(1);
      wide.src_base = 48'h0000_1234_5FC0;
      wide.result_base = 48'h0003_FFFF_F040;
      wrapped = make_batch(2);
      wrapped.src_base = 48'hFFFF_FFFF_E040;
      wrapped.result_base = 48'hFFFF_FFFC_0FC0;
      schedule(wide);
      schedule(wrapped);
      arm(wide);
      arm(wrapped);
      wait_released(wrapped, 100000);
      wait_quiet();

      configure(3, 200);
      odd = make_batch(3);
      odd.src_base = 48'h8000_0000_0FC0;
      schedule(odd);
      arm(odd);
      wait_released(odd, 100000);
      quiet_checks();
      check_offset_table(odd);
    endtask

    // one expert in consecutive tokens of one lane with gaps of 0 to 3 tokens (the lane pipeline model's
    // cases 5, 9, 5 and 5, 9, 9, 5 among them), lanes sharing an expert in one token, and logical experts
    // remapped onto one
    function edm_batch pattern_batch(int tokens);
      edm_batch batch;
      int patterns[SLOTS][$];
      batch = make_batch(tokens);
      patterns[0] = '{5, 9, 5};
      patterns[1] = '{5, 9, 9, 5};
      patterns[2] = '{5};
      patterns[3] = '{5, 1, 2, 3};
      patterns[4] = '{5, 9, 5, 5, 9, 9, 5};
      patterns[5] = '{9, 5};
      patterns[6] = '{5, 200, 9, 200};
      patterns[7] = '{5, 9, 5};
      for (int t = 0; t < tokens; t++)
        for (int k = 0; k < SLOTS; k++)
          batch.logical[t][8*k +: 8] = 8'(patterns[k][t % patterns[k].size()]);
      return batch;
    endfunction

    task test_collisions();
      edm_batch patterned;
      edm_batch spaced;
      edm_batch remapped;
      edm_batch crowded;
      edm_batch single_expert;
      int hot[5];
      bring_up();
      configure(3, 2);
      patterned = pattern_batch(48);
      schedule(patterned);
      arm(patterned);
      wait_released(patterned, 100000);
      wait_quiet();
      check_offset_table(patterned);

      // one expert in every slot at router gaps of six and three idle cycles, then of 0 to 7, so that
      // an update meets the one two tokens before it only in the write history of its lane
      spaced = make_batch(40);
      for (int t = 0; t < spaced.tokens; t++) begin
        spaced.logical[t] = {8{8'd21}};
        router_gaps.push_back(t < 20 ? (t % 2 ? 3 : 6) : t % 8);
      end
      schedule(spaced);
      arm(spaced);
      wait_released(spaced, 100000);
      wait_quiet();
      check_offset_table(spaced);

      // several logical experts on one physical expert
      for (int p = 0; p < EXPERTS; p++) shadow_map[p] = 8'((p * 37 + 11) % EXPERTS);
      shadow_map[9] = shadow_map[5];
      shadow_map[200] = shadow_map[5];
      shadow_map[133] = 8'd77;
      shadow_map[137] = 8'd77;
      write_map();
      configure(8, 1);
      remapped = pattern_batch(40);
      crowded = make_batch(64);
      hot = '{5, 9, 133, 137, 200};
      for (int t = 0; t < crowded.tokens; t++)
        for (int k = 0; k < SLOTS; k++) crowded.logical[t][8*k +: 8] = 8'(hot[random.range(0, 4)]);
      single_expert = make_batch(32);
      for (int t = 0; t < single_expert.tokens; t++) single_expert.logical[t] = {8{8'd133}};
      schedule(remapped);
      schedule(crowded);
      schedule(single_expert);
      arm(remapped);
      arm(crowded);
      arm(single_expert);
      wait_released(single_expert, 100000);
      quiet_checks();
      check_offset_table(crowded);
      check_offset_table(single_expert);
    endtask

    // read errors (poison), write errors (first error kept, error bit on release), malformed results,
    // duplicates before and after the first copy's write response, one out-of-order beat breaking a row,
    // and a duplicate after release
    task test_errors();
      edm_batch reads_batch;
      edm_batch writes_batch;
      edm_batch queued_batch;
      edm_batch results_batch;
      edm_batch late_batch;
      int row;
      bring_up();
      configure(6, 4);

      // read errors poison the row; a wrong index is taken at its position
      reads_batch = make_batch(16);
      reads_batch.read_error_beat[2] = 1;
      reads_batch.read_error_kind[2] = 1;
      reads_batch.read_error_beat[5] = 0;
      reads_batch.read_error_kind[5] = 2;
      reads_batch.read_error_beat[9] = 3;
      reads_batch.read_error_kind[9] = 3;
      reads_batch.index_field[7] = 11'h155;
      expected_error[ERROR_INDEX] = 1;
      schedule(reads_batch);
      arm(reads_batch);

      // its parity is counting but not yet dispatched, so the flit is dropped
      link_send_flit(result_header(0, 0, 0, 0), '0);
      wait_released(reads_batch, 50000);
      quiet_checks();
      reg_write(REG_ERROR, 32'h3F);
      expected_error = '0;
      check_errors();

      // write errors: the first one is kept and the batch's later releases carry the error bit
      writes_batch = make_batch(12);
      writes_batch.write_error_kind[3 * SLOTS + 2] = 1;
      writes_batch.write_error_kind[6 * SLOTS + 0] = 2;
      writes_batch.write_error_kind[8 * SLOTS + 7] = 3;
      schedule(writes_batch);
      arm(writes_batch);
      wait_released(writes_batch, 50000);
      quiet_checks();
      reg_write(REG_FIRST_ERROR, 32'h0);
      first_error_valid = 0;
      reg_write(REG_ERROR, 32'h3F);
      expected_error = '0;
      check_errors();

      // rows of three beats behind a slow response channel fill the write response queue; some cross
      // 4 KB and take two bursts, and a late row answers with an error
      configure(6, 3);
      write_latency_min = 500;
      write_latency_max = 600;
      queued_batch = make_batch(24);
      queued_batch.write_error_kind[20 * SLOTS + 5] = 2;
      schedule(queued_batch);
      arm(queued_batch);
      wait_released(queued_batch, 50000);
      quiet_checks();
      reg_write(REG_FIRST_ERROR, 32'h0);
      first_error_valid = 0;
      reg_write(REG_ERROR, 32'h3F);
      expected_error = '0;
      check_errors();
      configure(6, 4);

      // slow write responses, so the first duplicate lands before its original's response
      write_latency_min = 200;
      write_latency_max = 300;
      results_batch = make_batch(16);
      link_duplicate_next = 1;
      schedule(results_batch);
      arm(results_batch);
      while (link_duplicate_next > 0) @(posedge bus.clk);
      link_breaks.push_back('{2, BREAK_SKIP});
      link_breaks.push_back('{1, BREAK_NEW_ROW});
      link_breaks.push_back('{3, BREAK_REPEAT});
      link_breaks.push_back('{1, BREAK_OTHER_TOKEN});
      link_breaks.push_back('{2, BREAK_OTHER_SLOT});
      link_breaks.push_back('{3, BREAK_OTHER_PARITY});
      link_send_flit({2'b01, 1'b0, 1'b0, 32'h0, 11'd0, 3'd0, 8'd0, 6'd0}, '0);
      link_send_flit({2'b10, 1'b0, 1'b0, 32'h0, 11'd0, 3'd0, 8'd0, 6'd0}, '0);
      link_send_flit({2'b00, 1'b0, 1'b0, 32'h0, 11'd0, 3'd0, 8'd0, 6'd0}, '0);
      link_send_flit(result_header(1, 0, 0, 0), '0);
      link_send_flit(result_header(0, 16, 0, 0), '0);
      link_send_flit(result_header(0, 15, 6, 2), '0);

      // a duplicate after the original's write response, and one of a broken row
      row = -1;
      while (row < 0) begin
        @(posedge bus.clk);
        for (int i = 0; i < results_batch.tokens * SLOTS; i++)
          if (results_batch.row_done_cycle[i] >= 0 && results_batch.row_good_beats[i] == 4 && row < 0) row = i;
      end
      link_send_row_again(results_batch.number, row / SLOTS, row % SLOTS);
      row = -1;
      while (row < 0) begin
        @(posedge bus.clk);
        for (int i = 0; i < results_batch.tokens * SLOTS; i++)
          if (results_batch.row_accepted[i] && results_batch.row_good_beats[i] < 4 && row < 0) row = i;
      end
      link_send_row_again(results_batch.number, row / SLOTS, row % SLOTS);
      wait_released(results_batch, 50000);
      quiet_checks();
      write_latency_min = 4;
      write_latency_max = 4;

      // ERROR clears bit by bit, FIRST_ERROR and DROP_COUNT on any write
      reg_write(REG_ERROR, 32'(1 << ERROR_DROP));
      expected_error[ERROR_DROP] = 0;
      reg_expect(REG_ERROR, 32'(expected_error), "ERROR");
      reg_write(REG_ERROR, 32'h3F);
      expected_error = '0;
      reg_write(REG_FIRST_ERROR, 32'hFFFF_FFFF);
      first_error_valid = 0;
      reg_write(REG_DROP_COUNT, 32'h1);
      expected_drops = 0;
      check_errors();

      // a duplicate of a released token while its batch is in flight, then a row of a batch no longer in flight
      late_batch = make_batch(8);
      schedule(late_batch);
      link_hold_batch = late_batch.number;
      link_hold_token = 7;
      arm(late_batch);
      while (late_batch.released < 7) @(posedge bus.clk);
      link_send_row_again(late_batch.number, 2, 5);
      wait_cycles(200);
      link_hold_batch = -1;
      wait_released(late_batch, 50000);
      wait_cycles(100);
      link_send_row_again(late_batch.number, 0, 0);
      quiet_checks();

      // DROP_COUNT saturates
      link_flood = 65536 - expected_drops + 8;
      quiet_checks();
      reg_write(REG_DROP_COUNT, 32'h0);
      expected_drops = 0;
      check_errors();

      excess_credits_at_rest();
      excess_credits_mid_traffic();
    endtask

    task wait_transmitter_still(int still_cycles, int limit);
      longint start;
      start = cycle;
      while (cycle - last_flit_cycle < still_cycles || tx_outstanding > 0) begin
        @(posedge bus.clk);
        if (cycle - start > limit) begin
          fail($sformatf("the transmitter did not stop within %0d cycles (%0d flits held)", limit, tx_outstanding));
          break;
        end
      end
    endtask

    // with the credits held back the block fills the link and stops with the count at zero
    task expect_link_full();
      longint start;
      start = cycle;
      while (tx_outstanding < LINK_TX_DEPTH && cycle - start < 5000) @(posedge bus.clk);
      wait_cycles(200);
      if (tx_outstanding != LINK_TX_DEPTH || tx_credits != 0)
        fail($sformatf("the block stopped with %0d flits at the link and %0d transmit credits, expected %0d and 0",
                       tx_outstanding, tx_credits, LINK_TX_DEPTH));
    endtask

    // Credits with no flit behind them while the count is at the depth. FIRST_ERROR and DROP_COUNT first get
    // values that the excess credits must leave alone, and bit 6 must clear on a write of 1 only.
    task excess_credits_at_rest();
      edm_batch marked;
      edm_batch held;
      int excess_seen;
      configure(6, 4);
      marked = make_batch(6);
      marked.write_error_kind[2 * SLOTS + 5] = 2;
      schedule(marked);
      arm(marked);
      link_send_flit(64'h0, '0);
      wait_released(marked, 50000);
      quiet_checks();
      if (expected_error[ERROR_EXCESS_CREDIT] !== 1'b0 || excess_credits != 0)
        fail("an ordinary credit was taken as excess");

      excess_seen = excess_credits;
      wait_transmitter_still(16, 1000);
      link_unbacked_credits = 1;
      wait_cycles(20);
      if (excess_credits != excess_seen + 1) fail("the credit returned at rest was not counted as excess");
      check_errors();
      check_counters();
      reg_write(REG_ERROR, 32'(expected_error) & 32'h3F);
      expected_error[5:0] = '0;
      check_errors();
      reg_write(REG_ERROR, 32'h40);
      expected_error[ERROR_EXCESS_CREDIT] = 0;
      check_errors();

      // three at once, then the count must still allow exactly the depth
      excess_seen = excess_credits;
      link_unbacked_credits = 3;
      wait_cycles(20);
      if (excess_credits != excess_seen + 3) fail("the credits returned at rest were not all counted as excess");
      tx_hold = 1;
      held = make_batch(4);
      schedule(held);
      arm(held);
      expect_link_full();
      tx_hold = 0;
      wait_released(held, 50000);
      quiet_checks();
      reg_write(REG_ERROR, 32'h40);
      expected_error[ERROR_EXCESS_CREDIT] = 0;
      check_errors();
    endtask

    // The transmitter runs dry inside a batch while its results trickle in and are written. Credits then
    // come in every cycle from rest through the restart, so the later ones meet takes, and must leave the
    // count at the depth when they stop.
    task excess_credits_mid_traffic();
      edm_batch batch;
      int excess_seen;
      int met_seen;
      longint start;
      configure(6, 4);
      rx_gap_percent = 90;
      batch = make_batch(24);
      schedule(batch);
      arm(batch);
      while (batch.token_sent_cycle[5] < 0) @(posedge bus.clk);
      ar_hold = 1;
      wait_transmitter_still(100, 20000);
      if (batch.token_sent_cycle[batch.tokens - 1] >= 0 || batch.released == batch.tokens)
        fail("the batch was not in flight when the transmitter stopped");

      excess_seen = excess_credits;
      met_seen = credits_meeting_takes;
      tx_hold = 1;
      link_unbacked_stream = 1;
      wait_cycles(20);
      ar_hold = 0;
      start = cycle;
      while (cycle - last_flit_cycle > 1 || credits_meeting_takes < met_seen + 8) begin
        @(posedge bus.clk);
        if (cycle - start > 2000) begin
          fail("no flit met a credit returned in the same cycle");
          break;
        end
      end
      link_unbacked_stream = 0;
      if (excess_credits < excess_seen + 20) fail($sformatf("%0d excess credits at rest", excess_credits - excess_seen));
      if (batch.released == batch.tokens) fail("the batch was released before the credits stopped");
      expect_link_full();
      check_errors();
      tx_hold = 0;
      rx_gap_percent = 0;
      wait_released(batch, 100000);
      quiet_checks();
      reg_write(REG_ERROR, 32'h40);
      expected_error[ERROR_EXCESS_CREDIT] = 0;
      check_errors();
    endtask

    // every register, the write rules, counters and offset tables
    task test_registers();
      logic [31:0] data;
      logic [11:0] address;
      edm_batch first;
      edm_batch second;
      edm_batch third;
      edm_batch watched;
      edm_batch older;
      logic [11:0] read_only[11];
      logic [11:0] unlisted[13];
      bring_up();

      // reset values
      reg_expect(REG_STATUS, 32'h1, "STATUS");
      reg_expect(REG_ARM, 32'h0, "ARM");
      reg_expect(REG_ROW_BEATS, 32'd256, "ROW_BEATS");
      reg_expect(REG_EXPERT_SHIFT, 32'd8, "EXPERT_SHIFT");
      reg_expect(REG_LATENCY, 32'h0, "LATENCY");
      reg_expect(REG_BATCH_SIZE, 32'h0, "BATCH_SIZE");
      check_errors();
      check_counters();
      for (int i = 0; i < 8; i++) reg_expect(REG_SRC_BASE_LO + 12'(4 * i), 32'h0, "base");
      for (int word = 0; word < EXPERTS / 4; word++)
        reg_expect(REG_EXPERT_MAP + 12'(4 * word), {8'(4*word+3), 8'(4*word+2), 8'(4*word+1), 8'(4*word)}, "EXPERT_MAP");

      // read-only registers refuse writes and keep their values
      read_only = '{REG_ID, REG_CONFIGURATION, REG_STATUS, REG_LATENCY, REG_BATCH_SIZE, REG_TOKENS_COUNTED,
                    REG_FLITS_SENT, REG_BEATS_WRITTEN, REG_TOKENS_RELEASED, REG_OFFSET_TABLE + 12'h044,
                    REG_OFFSET_TABLE + 12'h720};
      foreach (read_only[i]) reg_write_refused(read_only[i], 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_STATUS, 32'h1, "STATUS");
      reg_expect(REG_LATENCY, 32'h0, "LATENCY");
      check_counters();

      // unlisted and misaligned addresses
      unlisted = '{12'h02C, 12'h060, 12'h100, 12'h3FC, 12'h500, 12'h7FC, 12'h001, 12'h002, 12'h003,
                   12'h00E, 12'h401, 12'h802, 12'hC03};
      foreach (unlisted[i]) begin
        reg_read_refused(unlisted[i]);
        reg_write_refused(unlisted[i], 32'h0000_0010);
      end
      reg_expect(REG_ROW_BEATS, 32'd256, "ROW_BEATS");
      reg_expect(REG_ARM, 32'h0, "ARM");

      // field widths
      for (int i = 0; i < 8; i++) begin
        address = REG_SRC_BASE_LO + 12'(4 * i);
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, i % 2 ? 32'h0000_FFFF : 32'hFFFF_FFC0, "base");
        data = random.next();
        reg_write(address, data);
        reg_expect(address, i % 2 ? {16'h0, data[15:0]} : {data[31:6], 6'h0}, "base");
      end
      reg_write(REG_ROW_BEATS, 32'd1);
      reg_expect(REG_ROW_BEATS, 32'd1, "ROW_BEATS");
      reg_write(REG_ROW_BEATS, 32'h0001_0010);
      reg_expect(REG_ROW_BEATS, 32'd16, "ROW_BEATS");
      reg_write_refused(REG_ROW_BEATS, 32'd0);
      reg_write_refused(REG_ROW_BEATS, 32'd257);
      reg_write_refused(REG_ROW_BEATS, 32'h1FF);
      reg_expect(REG_ROW_BEATS, 32'd16, "ROW_BEATS");
      for (int shift = 0; shift <= 8; shift++) begin
        reg_write(REG_EXPERT_SHIFT, 32'(shift));
        reg_expect(REG_EXPERT_SHIFT, 32'(shift), "EXPERT_SHIFT");
      end
      reg_write_refused(REG_EXPERT_SHIFT, 32'd9);
      reg_write_refused(REG_EXPERT_SHIFT, 32'd15);
      reg_expect(REG_EXPERT_SHIFT, 32'd8, "EXPERT_SHIFT");
      reg_write(REG_EXPERT_SHIFT, 32'h13);
      reg_expect(REG_EXPERT_SHIFT, 32'd3, "EXPERT_SHIFT");

      // a core clock at half the register clock; the handshake alone keeps each answer with its access
      bus.clk_half_ns = 5.0;
      for (int i = 0; i < 4; i++) begin
        reg_expect(REG_ID, ID_VALUE, "ID");
        reg_write(REG_ROW_BEATS, 32'(20 + i));
        reg_expect(REG_ROW_BEATS, 32'(20 + i), "ROW_BEATS");
        reg_expect(REG_EXPERT_SHIFT, 32'd3, "EXPERT_SHIFT");
      end
      bus.clk_half_ns = period_ns / 2.0;
      reg_write(REG_ERROR, 32'h0);
      reg_write(REG_FIRST_ERROR, 32'hFFFF_FFFF);
      reg_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_ARM, 32'h0);
      check_errors();
      reg_expect(REG_ARM, 32'h0, "ARM");
      random_map();
      write_map();
      for (int word = 0; word < EXPERTS / 4; word++)
        reg_expect(REG_EXPERT_MAP + 12'(4 * word),
                   {shadow_map[4*word+3], shadow_map[4*word+2], shadow_map[4*word+1], shadow_map[4*word]}, "EXPERT_MAP");

      // write rules while parity 0 is in flight and its release is held back
      configure(2, 3);
      rel_hold = 1;
      first = make_batch(20);
      schedule(first);
      arm(first);
      while (first.token_done_cycle[first.tokens - 1] < 0) @(posedge bus.clk);
      reg_expect(REG_ARM, 32'h1, "ARM");
      reg_expect(REG_STATUS, 32'h31, "STATUS");
      reg_write_refused(REG_ARM, 32'h1);
      reg_write(REG_ARM, 32'h0);
      reg_expect(REG_ARM, 32'h1, "ARM");
      for (int i = 0; i < 4; i++) reg_write_refused(REG_SRC_BASE_LO + 12'(4 * i), 32'h0000_1000);
      reg_write_refused(REG_ROW_BEATS, 32'd8);
      reg_write_refused(REG_EXPERT_SHIFT, 32'd4);
      reg_write_refused(REG_EXPERT_MAP + 12'h014, 32'h0102_0304);
      reg_expect(REG_ROW_BEATS, 32'd3, "ROW_BEATS");
      reg_expect(REG_EXPERT_SHIFT, 32'd2, "EXPERT_SHIFT");
      reg_expect(REG_EXPERT_MAP + 12'h014,
                 {shadow_map[23], shadow_map[22], shadow_map[21], shadow_map[20]}, "EXPERT_MAP");
      check_latency(first);
      second = make_batch(30);
      schedule(second);
      arm(second);
      reg_expect(REG_ARM, 32'h3, "ARM");
      for (int i = 4; i < 8; i++) reg_write_refused(REG_SRC_BASE_LO + 12'(4 * i), 32'h0000_1000);
      rel_hold = 0;
      wait_released(second, 50000);
      quiet_checks();
      reg_expect(REG_ARM, 32'h0, "ARM");
      reg_expect(REG_BATCH_SIZE, {4'h0, 12'(second.tokens), 4'h0, 12'(first.tokens)}, "BATCH_SIZE");
      check_offset_table(first);
      check_offset_table(second);

      // STATUS through the passes of a long batch
      configure(5, 4);
      rtr_gap_percent = 50;
      watched = make_batch(300);
      schedule(watched);
      arm(watched);
      watch_status(watched);
      rtr_gap_percent = 0;
      wait_released(watched, 50000);
      quiet_checks();

      // an offset table read during its own scan returns the old or the new entry
      third = make_batch(25);
      third.index_field[4] = 11'd3;
      schedule(third);
      arm(third);
      older = batches[third.number - 2];
      while (third.first_data_cycle < 0) begin
        int p;
        p = random.range(0, EXPERTS - 1);
        reg_read(REG_OFFSET_TABLE + 12'(third.parity) * 12'h400 + 12'(4 * p), data);
        if (data !== older.offset_entry(p) && data !== third.offset_entry(p))
          fail($sformatf("OFFSET_TABLE_%0d[%0d] reads %08h during the scan, neither %08h nor %08h",
                         third.parity, p, data, older.offset_entry(p), third.offset_entry(p)));
      end
      wait_released(third, 50000);
      expected_error[ERROR_INDEX] = 1;
      quiet_checks();
      check_offset_table(third);
      reg_write(REG_ERROR, 32'h3E);
      reg_expect(REG_ERROR, 32'h1, "ERROR");
      reg_write(REG_ERROR, 32'h1);
      expected_error = '0;
      check_errors();
    endtask

    // the next batch waits at the router port through the reset, and every port is tried in the first cycle after it
    task reset_mid_traffic(int cycles);
      edm_batch after;
      logic [31:0] value;
      bit error;
      bit completed;
      assert_core_reset();
      after = make_batch(24);
      schedule(after);
      repeat (cycles - 1) @(posedge bus.clk);
      rel_hold = 0;
      release_core_reset();
      register_access(0, REG_TOKENS_COUNTED, 0, value, error, completed);
      if (completed && !error && value !== 32'h0) fail($sformatf("TOKENS_COUNTED %08h after rst_n", value));
      bring_up();
      reg_expect(REG_ROW_BEATS, 32'd256, "ROW_BEATS");
      reg_expect(REG_EXPERT_SHIFT, 32'd8, "EXPERT_SHIFT");
      reg_expect(REG_ARM, 32'h0, "ARM");
      reg_expect(REG_LATENCY, 32'h0, "LATENCY");
      reg_expect(REG_STATUS, 32'h1, "STATUS");
      check_counters();
      check_errors();
      configure(2, 8);
      arm(after);
      wait_released(after, 50000);
      quiet_checks();
    endtask

    // rst_n in each cfg_clk cycle of a register transfer (the read data must survive or be refused),
    // in mid-traffic with the handshakes forced low, receive credits starting from none after it, and
    // the first access after it
    task test_core_reset();
      edm_batch batch;
      edm_batch other;
      logic [31:0] value;
      bit error;
      bit completed;
      bring_up();

      for (int offset = 0; offset < 8; offset++)
        for (int write = 0; write < 2; write++) begin
          reg_write(REG_ROW_BEATS, 32'd16);
          fork
            register_access(write, REG_ROW_BEATS, 32'd32, value, error, completed);
            begin
              repeat (offset) @(posedge bus.cfg_clk);
              @(posedge bus.clk);
              core_reset(minimum_reset_cycles);
            end
          join
          if (!write && completed && !error && value !== 32'd16)
            fail($sformatf("read cut by rst_n in cycle %0d returned %08h without cfg_err", offset, value));
          register_access(0, REG_ROW_BEATS, 0, value, error, completed);
          if (completed && !error && value !== 32'd256)
            fail($sformatf("first read after rst_n returned ROW_BEATS %08h", value));
          reg_expect(REG_ROW_BEATS, 32'd256, "ROW_BEATS after rst_n");
        end
      bring_up();

      // while the release walk reads a word of parity 0 with no rows in it, the rows of that batch held
      // back, and after the last row check went to parity 1; the reset must leave no row counted
      configure(5, 8);
      batch = make_batch(8);
      other = make_batch(8);
      schedule(batch);
      schedule(other);
      link_hold_batch = batch.number;
      link_hold_token = -1;
      arm(batch);
      arm(other);
      for (int row = 0; row < other.tokens * SLOTS; row++)
        while (other.row_done_cycle[row] < 0) @(posedge bus.clk);
      wait_cycles(100);
      reset_mid_traffic(minimum_reset_cycles);

      // mid-traffic at the minimum length: in a count pass, then with every port busy
      configure(5, 8);
      rtr_gap_percent = 60;
      batch = make_batch(64);
      schedule(batch);
      arm(batch);
      while (batch.accepted < 20) @(posedge bus.clk);
      rtr_gap_percent = 0;
      reset_mid_traffic(minimum_reset_cycles);
      batch = make_batch(64);
      schedule(batch);
      arm(batch);
      while (batch.released < 3) @(posedge bus.clk);
      reset_mid_traffic(minimum_reset_cycles);

      // a longer reset while results arrive and releases wait
      batch = make_batch(48);
      schedule(batch);
      arm(batch);
      while (beats_written < 600) @(posedge bus.clk);
      rel_hold = 1;
      wait_cycles(100);
      reset_mid_traffic(300);
    endtask

    // cfg_rst_n alone in each cycle of a transfer while traffic runs; the core must not notice
    task test_cfg_reset();
      edm_batch batch;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] known;
      bit error;
      bit completed;
      bring_up();
      configure(5, 16);
      batch = make_batch(48);
      schedule(batch);
      arm(batch);
      known = 32'h0000_5A5A;
      reg_write(base_register(1, 1, 1), known);
      old_value = 32'h1234_5640;
      reg_write(base_register(1, 0, 0), old_value);
      while (batch.first_data_cycle < 0) @(posedge bus.clk);

      for (int offset = 0; offset < 8; offset++)
        for (int write = 0; write < 2; write++) begin
          new_value = {random.next()} & 32'hFFFF_FFC0;
          fork
            register_access(write, base_register(1, 0, 0), new_value, value, error, completed);
            begin
              repeat (offset) @(posedge bus.cfg_clk);
              register_reset(8);
              register_access(0, base_register(1, 1, 1), 0, value, error, completed);
              if (!completed || error || value !== known)
                fail($sformatf("first read after cfg_rst_n: %08h, err %b, expected %08h", value, error, known));
            end
          join
          reg_read(base_register(1, 0, 0), value);
          if (value !== old_value && !(write && value === new_value))
            fail($sformatf("SRC_BASE_LO_1 reads %08h after a %s cut by cfg_rst_n (old %08h, new %08h)",
                           value, write ? "write" : "read", old_value, new_value));
          old_value = value;
        end
      wait_released(batch, 100000);
      quiet_checks();
      reg_expect(REG_ROW_BEATS, 32'd16, "ROW_BEATS");
    endtask

    // cfg_rst_n falls on a falling edge of cfg_clk, half a cycle ahead of a rising edge, and is held for
    // eight cycles. The request rises raise_ns after the fall and falls one cycle before the release.
    task register_reset_with_request(bit write, logic [11:0] address, logic [31:0] data, real raise_ns);
      register_request request;
      real fall;
      @(posedge bus.cfg_clk);
      fall = $realtime + 1.5 * cfg_period_ns;
      request = new;
      request.write = write;
      request.address = address;
      request.data = data;
      request.raise_time = fall + raise_ns;
      request.drop_time = fall + 7.0 * cfg_period_ns;
      register_requests.push_back(request);
      @(posedge bus.cfg_clk);
      @(negedge bus.cfg_clk);
      bus.cfg_rst_n <= 0;
      repeat (8) @(negedge bus.cfg_clk);
      bus.cfg_rst_n <= 1;
      while (!request.done) @(posedge bus.cfg_clk);
      if (request.completed)
        fail($sformatf("cfg_ack with cfg_err %b for the %s of %03h raised %.1f ns into cfg_rst_n",
                       request.error, write ? "write" : "read", address, raise_ns));
    endtask

    // cfg_rst_n falls while an answer is on the pins and cfg_req is still high
    task register_reset_during_answer(logic [11:0] address);
      register_request request;
      request = new;
      request.address = address;
      request.linger = 16;
      register_requests.push_back(request);
      while (request.acknowledge_cycle == 0 && !request.done) @(posedge bus.cfg_clk);
      @(negedge bus.cfg_clk);
      bus.cfg_rst_n <= 0;
      repeat (8) @(negedge bus.cfg_clk);
      bus.cfg_rst_n <= 1;
      while (!request.done) @(posedge bus.cfg_clk);
    endtask

    // Requests raised inside cfg_rst_n, from half a nanosecond to three cycles after its fall, must have no
    // effect and get no answer, and a retry after the reset must be served. cfg_ack and cfg_err are held
    // to zero at every cfg_clk edge inside the reset, answers cut by it included.
    task test_cfg_reset_request();
      real raises[10];
      edm_batch batch;
      bring_up();
      cfg_reset_strict = 1;
      raises = '{0.5, 1.0, 1.5, 2.0, 3.0, 4.0, 6.0, 9.0, 12.0, 15.0};

      register_reset_during_answer(REG_ID);
      register_reset_during_answer(REG_ID + 12'h2);
      reg_expect(REG_ROW_BEATS, 32'd256, "ROW_BEATS");

      foreach (raises[i]) begin
        register_reset_with_request(1, REG_ROW_BEATS, 32'(20 + i), raises[i]);
        reg_expect(REG_ROW_BEATS, 32'd256, $sformatf("ROW_BEATS after a write raised %.1f ns into cfg_rst_n", raises[i]));
        reg_write(REG_ROW_BEATS, 32'd256);
      end

      // a stray arm would start the waiting batch before software sets its bit
      configure(6, 2);
      foreach (raises[i]) begin
        batch = make_batch(2);
        schedule(batch);
        load(batch);
        register_reset_with_request(1, REG_ARM, 32'(1) << batch.parity, raises[i]);
        reg_expect(REG_ARM, 32'h0, $sformatf("ARM after a write raised %.1f ns into cfg_rst_n", raises[i]));
        batch.arm_cycle = cycle;
        reg_write(REG_ARM, 32'(1) << batch.parity);
        wait_released(batch, 20000);
      end
      quiet_checks();
    endtask

    // Batch 0 gets all 192 of its results right after its first layout flit while its transmit credits
    // come back 400 cycles after their flits. Its parity is reloaded as soon as the arm bit reads clear,
    // and its remaining rows must still be read from its own source base.
    task test_early_source();
      edm_batch first;
      edm_batch second;
      edm_batch third;
      bring_up();
      configure(8, 4);
      link_early_results = 1;
      tx_credit_latency = 400;
      first = make_batch(24);
      first.src_base = 48'hF515_F5C7_B940;
      second = make_batch(2);
      third = make_batch(4);
      third.src_base = 48'hFFFF_FFF9_7F80;
      schedule(first);
      schedule(second);
      schedule(third);
      arm(first);
      arm(second);
      arm(third);
      wait_released(third, 100000);
      quiet_checks();
    endtask

    // as above with parity 0 alone; the row length, shift and map change as soon as ARM reads zero
    task test_early_row_beats();
      edm_batch first;
      edm_batch second;
      bring_up();
      configure(5, 4);
      link_early_results = 1;
      tx_credit_latency = 400;
      first = make_batch(24);
      schedule(first);
      arm(first);
      wait_parity_free(first.parity, 200000);
      check_parity_freed(first.parity, first.number);
      reg_write(REG_ROW_BEATS, 32'd5);
      reg_write(REG_EXPERT_SHIFT, 32'd3);
      shadow_row_beats = 5;
      shadow_shift = 3;
      random_map();
      write_map();
      second = make_batch(4);
      schedule(second);
      arm(second);
      wait_released(second, 100000);
      quiet_checks();
    endtask

    // With expert_shift 0 a layout is 256 one-entry flits. Batch 0's results follow its first layout flit,
    // and batch 2 is armed as soon as parity 0 reads clear, so its scan must wait for batch 0's layout.
    task test_early_layout();
      edm_batch first;
      edm_batch second;
      edm_batch third;
      bring_up();
      configure(0, 2);
      link_early_results = 1;
      first = make_batch(1);
      second = make_batch(1);
      third = make_batch(random.range(1, 4));
      schedule(first);
      schedule(second);
      schedule(third);
      arm(first);
      arm(second);
      arm(third);
      wait_released(third, 50000);
      quiet_checks();
      check_offset_table(second);
      check_offset_table(third);
    endtask

    // The sign-off takes twelve runs at most, so the early-result cases follow the back-to-back
    // batches in one run, and the requests inside cfg_rst_n follow the register-port resets. Each
    // case starts from the default registers and the identity map.
    task restore_defaults();
      reset_shadow();
      write_map();
      configure(shadow_shift, shadow_row_beats);
      link_early_results = 0;
      tx_credit_latency = 2;
    endtask

    task test_back_to_back_and_early_results();
      test_back_to_back();
      restore_defaults();
      test_early_source();
      restore_defaults();
      test_early_layout();
      restore_defaults();
      test_early_row_beats();
    endtask

    task test_cfg_reset_and_requests();
      test_cfg_reset();
      restore_defaults();
      test_cfg_reset_request();
    endtask

    // both resets together at their minimum length, mid-traffic, after a start from random state
    task test_both_resets();
      edm_batch batch;
      edm_batch after;
      logic [31:0] value;
      bit error;
      bit completed;
      bring_up();
      configure(4, 8);
      batch = make_batch(40);
      schedule(batch);
      arm(batch);
      while (batch.released < 3) @(posedge bus.clk);

      @(posedge bus.clk);
      bus.rst_n <= 0;
      bus.cfg_rst_n <= 0;
      core_reset_fall.push_back($realtime);
      @(negedge bus.clk);
      reset_expectations();
      router_flush();
      after = make_batch(16);
      schedule(after);
      repeat (both_reset_cycles()) @(posedge bus.clk);
      bus.rst_n <= 1;
      bus.cfg_rst_n <= 1;
      core_reset_rise.push_back($realtime);
      reset_release_cycle = cycle + 1;
      register_access(0, REG_ID, 0, value, error, completed);
      if (completed && !error && value !== ID_VALUE) fail($sformatf("first read after both resets: ID %08h", value));

      bring_up();
      reg_expect(REG_ROW_BEATS, 32'd256, "ROW_BEATS");
      reg_expect(REG_ARM, 32'h0, "ARM");
      check_counters();
      check_errors();
      configure(4, 8);
      arm(after);
      wait_released(after, 50000);
      quiet_checks();
    endtask

    // random sizes, maps, shifts and row lengths, with stalls and noise in the ignored header bits
    task test_random();
      int row_choices[6];
      edm_batch last_batch;
      bring_up();
      random_ignored_bits = 1;
      row_choices = '{1, 2, 3, 4, 8, 16};
      for (int group = 0; group < 4; group++) begin
        edm_batch group_batches[$];
        int count;
        set_traffic(random.range(0, 3) * 10);
        if (random.percent(50)) begin
          random_map();
          write_map();
        end
        configure(random.range(0, 8), row_choices[random.range(0, 5)]);
        count = random.range(1, 3);
        for (int i = 0; i < count; i++) begin
          edm_batch batch;
          batch = make_batch(random.range(1, 40));
          if (random.percent(20)) begin
            batch.index_field[random.range(0, batch.tokens - 1)] = 11'(random.next());
            expected_error[ERROR_INDEX] = 1;
          end
          schedule(batch);
          group_batches.push_back(batch);
        end
        foreach (group_batches[i]) begin
          if (random.percent(30)) wait_cycles(random.range(10, 800));
          arm(group_batches[i]);
        end
        last_batch = group_batches[$];
        wait_released(last_batch, 200000);
        wait_quiet();
      end
      quiet_checks();
      check_offset_table(last_batch);
    endtask

    task run();
    int reset_cycles;
    cfg_period_ns = 2.0 * bus.cfg_half_ns;
    minimum_reset_cycles = $rtoi($ceil(4.0 * cfg_period_ns / period_ns));
    if (minimum_reset_cycles < 64) minimum_reset_cycles = 64;
    set_traffic(0);
    reset_expectations();

    // both resets from time 0
    core_reset_fall.push_back(0.0);
    reset_release_cycle = 0;
    reset_cycles = test == "both_resets" ? both_reset_cycles() : 80;
    repeat (reset_cycles) @(posedge bus.clk);
    bus.rst_n <= 1;
    bus.cfg_rst_n <= 1;
    core_reset_rise.push_back($realtime);
    reset_release_cycle = cycle + 1;

    case (test)
      "workload": test_workload();
      "back_to_back": test_back_to_back_and_early_results();
      "backpressure": test_backpressure();
      "sizes": test_sizes();
      "collisions": test_collisions();
      "errors": test_errors();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset_and_requests();
      "both_resets": test_both_resets();
      "random": test_random();
      "cfg_reset_request": test_cfg_reset_request();
      "early_source": test_early_source();
      "early_row_beats": test_early_row_beats();
      "early_layout": test_early_layout();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
    endtask

  endclass

endpackage
