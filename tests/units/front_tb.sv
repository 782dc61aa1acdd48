module front_tb;

  parameter int NUM_LANES = 8;
  localparam int SLOTS_PER_LANE = 8 / NUM_LANES;
  localparam int MAX_BATCHES = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  logic                  rtr_valid = 1'b0;
  logic                  rtr_ready;
  logic [127:0]          rtr_data = '0;
  logic                  clear_valid = 1'b0;
  logic [7:0]            clear_addr = '0;
  logic                  init_done = 1'b0;
  logic [3:0]            expert_shift = 4'd8;
  logic [1:0]            armed = 2'b00;
  logic                  map_wr_valid = 1'b0;
  logic [5:0]            map_wr_word = '0;
  logic [31:0]           map_wr_data = '0;
  logic [5:0]            map_rd_word = '0;
  logic [31:0]           map_rd_data;
  logic                  ofs_rd_req = 1'b0;
  logic                  ofs_rd_parity = 1'b0;
  logic [7:0]            ofs_rd_addr = '0;
  logic                  ofs_rd_ack;
  logic [31:0]           ofs_rd_data;
  logic                  count_start;
  logic                  count_parity;
  logic                  tok_valid;
  logic [10:0]           tok_index;
  logic                  tok_parity;
  logic                  tok_last;
  logic [1:0][11:0]      batch_tokens;
  logic                  err_index;
  logic                  latency_valid;
  logic [15:0]           latency_cycles;
  logic                  count_active;
  logic                  scan_active;
  logic                  assign_active;
  logic                  next_parity;
  logic [1:0]            in_flight;
  logic [1:0]            desc_valid;
  logic [1:0][10:0]      desc_token;
  logic [1:0]            desc_last;
  logic [1:0][7:0][31:0] desc_dest;
  logic [1:0]            desc_pop = 2'b00;
  logic                  layout_valid;
  logic [63:0]           layout_hdr;
  logic [511:0]          layout_data;
  logic                  layout_pop = 1'b0;
  logic                  release_done = 1'b0;
  logic                  release_parity = 1'b0;

  front_harness #(.NUM_LANES(NUM_LANES)) dut (.*);

  // reference state
  int map_table [256];
  int batch_count;
  int batch_size [MAX_BATCHES];
  int batch_gap [MAX_BATCHES];
  bit batch_set_last [MAX_BATCHES];
  int batch_shift [MAX_BATCHES];
  int batch_bad_index [MAX_BATCHES];
  int logical [MAX_BATCHES][2048][8];
  int expect_row [MAX_BATCHES][2048][8];
  int expect_total [MAX_BATCHES][256];
  int expect_offset [MAX_BATCHES][256];

  int errors = 0;
  longint cycle = 0;
  longint end_cycle [MAX_BATCHES];
  longint first_desc_cycle [MAX_BATCHES];
  int latency_seen [MAX_BATCHES];
  int desc_seen [MAX_BATCHES];
  int layout_seen [MAX_BATCHES];
  bit layout_complete [MAX_BATCHES];
  int index_errors = 0;
  int max_latency = 0;
  int pop_chance = 100;

  always @(posedge clk) cycle <= cycle + 1;

  bit trace;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace) begin
      if (dut.physical_valid) $display("%0d physical token %0d end %b slot0 %0d", cycle, dut.physical_token, dut.physical_end, dut.physical_expert[0]);
      if (tok_valid) $display("%0d token %0d last %b", cycle, tok_index, tok_last);
      if (dut.u_slot_scan.count_valid && dut.u_slot_scan.count_slot < 10) $display("%0d scan slot %0d pair sums %p", cycle, dut.u_slot_scan.count_slot, dut.u_slot_scan.pair_sum);
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic void compute_expect(input int b);
    int count [8][256];
    int cursor [8][256];
    int running;
    int shift;
    shift = batch_shift[b];
    for (int l = 0; l < 8; l++) for (int p = 0; p < 256; p++) count[l][p] = 0;
    for (int t = 0; t < batch_size[b]; t++)
      for (int k = 0; k < 8; k++) count[k % NUM_LANES][map_table[logical[b][t][k]]]++;
    running = 0;
    for (int p = 0; p < 256; p++) begin
      int total;
      int prefix;
      if ((p & ((1 << shift) - 1)) == 0) running = 0;
      total = 0;
      for (int l = 0; l < NUM_LANES; l++) total += count[l][p];
      expect_total[b][p] = total;
      expect_offset[b][p] = running;
      prefix = running;
      for (int l = 0; l < NUM_LANES; l++) begin
        cursor[l][p] = prefix;
        prefix += count[l][p];
      end
      running += total;
    end
    for (int t = 0; t < batch_size[b]; t++)
      for (int k = 0; k < 8; k++) begin
        int p;
        p = map_table[logical[b][t][k]];
        expect_row[b][t][k] = cursor[k % NUM_LANES][p];
        cursor[k % NUM_LANES][p]++;
      end
  endfunction

  // batch of parity q in flight: index into the batch list
  int parity_batch [2] = '{-1, -1};
  int driven_batch = -1;
  int layout_batch = 0;
  int released = 0;

  // router stream
  task automatic drive_batch(input int b);
    for (int t = 0; t < batch_size[b]; t++) begin
      logic [127:0] beat;
      beat = '0;
      for (int k = 0; k < 8; k++) beat[8 * k +: 8] = 8'(logical[b][t][k]);
      beat[74:64] = (t == batch_bad_index[b]) ? 11'(t + 1) : 11'(t);
      beat[127] = batch_set_last[b] && (t == batch_size[b] - 1);
      @(negedge clk);
      rtr_valid = 1'b1;
      rtr_data = beat;
      @(posedge clk);
      while (!rtr_ready) @(posedge clk);
      if (t == batch_size[b] - 1) end_cycle[b] = cycle;
      if (t != batch_size[b] - 1 || b == batch_count - 1) begin
        for (int g = 0; g < batch_gap[b]; g++) begin
          @(negedge clk);
          rtr_valid = 1'b0;
          rtr_data = {$urandom, $urandom, $urandom, $urandom};
          @(posedge clk);
        end
      end
    end
    // the source may hold valid across the batch end
    if (b == batch_count - 1) begin
      @(negedge clk);
      rtr_valid = 1'b0;
    end
  endtask

  // software side: arm, and release after the batch has been sent
  task automatic arm_batch(input int b);
    int q;
    q = b % 2;
    while (in_flight[q] || armed[q]) @(posedge clk);
    if (batch_shift[b] != int'(expert_shift)) begin
      while (armed != 2'b00 || in_flight != 2'b00) @(posedge clk);
      @(negedge clk);
      expert_shift = 4'(batch_shift[b]);
    end
    @(negedge clk);
    armed[q] = 1'b1;
    parity_batch[q] = b;
  endtask

  // descriptor and layout consumers
  always @(negedge clk) begin
    desc_pop = 2'b00;
    layout_pop = 1'b0;
    for (int q = 0; q < 2; q++) begin
      if (desc_valid[q] && ($urandom % 100) < pop_chance) desc_pop[q] = 1'b1;
    end
    if (layout_valid && ($urandom % 100) < pop_chance) layout_pop = 1'b1;
  end

  always @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (desc_valid[q]) begin
        int b;
        b = parity_batch[q];
        if (b < 0) begin
          fail("descriptor of a parity that is not armed");
        end else begin
          if (desc_seen[b] == 0 && first_desc_cycle[b] == 0) first_desc_cycle[b] = cycle;
          if (desc_pop[q]) begin
            int t;
            t = desc_seen[b];
            if (int'(desc_token[q]) != t) fail($sformatf("batch %0d token %0d, expected %0d", b, desc_token[q], t));
            if (desc_last[q] != (t == batch_size[b] - 1)) fail($sformatf("batch %0d token %0d last flag", b, t));
            for (int k = 0; k < 8; k++) begin
              int p;
              logic [31:0] want;
              p = map_table[logical[b][t][k]];
              want = {8'(p >> batch_shift[b]), 8'(p), 16'(expect_row[b][t][k])};
              if (desc_dest[q][k] !== want)
                fail($sformatf("batch %0d token %0d slot %0d dest %08h, expected %08h", b, t, k, desc_dest[q][k], want));
            end
            desc_seen[b]++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (layout_valid && layout_pop) begin
      int b;
      int first;
      int entries;
      int shift;
      logic [63:0] want_hdr;
      b = layout_batch;
      shift = batch_shift[b];
      first = layout_seen[b];
      entries = (shift >= 4) ? 16 : (1 << shift);
      want_hdr = '0;
      want_hdr[63:62] = 2'b10;
      want_hdr[60] = 1'(b % 2);
      want_hdr[59:52] = 8'(first >> shift);
      want_hdr[51:44] = 8'(first);
      want_hdr[43:39] = 5'(entries);
      want_hdr[38] = ((first + entries) % (1 << shift)) == 0;
      want_hdr[37] = (first + entries) == 256;
      if (layout_hdr !== want_hdr) fail($sformatf("batch %0d layout at %0d header %016h, expected %016h", b, first, layout_hdr, want_hdr));
      for (int i = 0; i < 16; i++) begin
        logic [31:0] want;
        want = (i < entries) ? {16'(expect_offset[b][first + i]), 16'(expect_total[b][first + i])} : 32'd0;
        if (layout_data[32 * i +: 32] !== want)
          fail($sformatf("batch %0d layout entry %0d %08h, expected %08h", b, first + i, layout_data[32 * i +: 32], want));
      end
      layout_seen[b] += entries;
      if (layout_seen[b] == 256) begin
        layout_complete[b] = 1'b1;
        layout_batch++;
      end
    end
  end

  // release emulation
  always @(posedge clk) begin
    release_done <= 1'b0;
    for (int q = 0; q < 2; q++) begin
      int b;
      b = parity_batch[q];
      if (b >= 0 && !release_done && desc_seen[b] == batch_size[b] && layout_complete[b] && armed[q]) begin
        release_done <= 1'b1;
        release_parity <= 1'(q);
        armed[q] <= 1'b0;
        released <= released + 1;
      end
    end
  end

  // latency and index checks
  int latency_batch = 0;

  always @(posedge clk) begin
    if (err_index) index_errors++;
    if (latency_valid) begin
      int b;
      int measured;
      b = latency_batch;
      measured = int'(first_desc_cycle[b] - end_cycle[b]) - 1;
      latency_seen[b] = int'(latency_cycles);
      if (int'(latency_cycles) != measured) fail($sformatf("batch %0d latency %0d, measured %0d", b, latency_cycles, measured));
      if (latency_cycles > 16'd280) fail($sformatf("batch %0d latency %0d above 280", b, latency_cycles));
      if (int'(latency_cycles) > max_latency) max_latency = int'(latency_cycles);
      latency_batch++;
    end
    if (tok_valid && tok_last) begin
      int b;
      b = parity_batch[tok_parity];
      if (int'(tok_index) != batch_size[b] - 1) fail($sformatf("batch %0d ended at token %0d", b, tok_index));
    end
  end

  // offset table through the register port
  task automatic check_offset_table(input int b);
    for (int p = 0; p < 256; p++) begin
      logic [31:0] want;
      @(negedge clk);
      ofs_rd_req = 1'b1;
      ofs_rd_parity = 1'(b % 2);
      ofs_rd_addr = 8'(p);
      @(posedge clk);
      while (!ofs_rd_ack) @(posedge clk);
      want = {16'(expect_offset[b][p]), 16'(expect_total[b][p])};
      if (ofs_rd_data !== want) fail($sformatf("batch %0d offset table %0d %08h, expected %08h", b, p, ofs_rd_data, want));
      @(negedge clk);
      ofs_rd_req = 1'b0;
    end
  endtask

  task automatic write_map_word(input int w);
    @(negedge clk);
    map_wr_valid = 1'b1;
    map_wr_word = 6'(w);
    map_wr_data = {8'(map_table[4 * w + 3]), 8'(map_table[4 * w + 2]), 8'(map_table[4 * w + 1]), 8'(map_table[4 * w])};
    @(negedge clk);
    map_wr_valid = 1'b0;
  endtask

  task automatic check_map();
    for (int w = 0; w < 64; w++) begin
      @(negedge clk);
      map_rd_word = 6'(w);
      @(negedge clk);
      @(negedge clk);
      if (map_rd_data !== {8'(map_table[4 * w + 3]), 8'(map_table[4 * w + 2]), 8'(map_table[4 * w + 1]), 8'(map_table[4 * w])})
        fail($sformatf("map word %0d reads %08h", w, map_rd_data));
    end
  endtask

  task automatic shuffle_map();
    for (int i = 255; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom % (i + 1);
      swap = map_table[i];
      map_table[i] = map_table[j];
      map_table[j] = swap;
    end
    for (int w = 0; w < 64; w++) write_map_word(w);
  endtask

  function automatic void add_batch(input int size, input int gap, input bit set_last, input int shift);
    batch_size[batch_count] = size;
    batch_gap[batch_count] = gap;
    batch_set_last[batch_count] = set_last;
    batch_shift[batch_count] = shift;
    batch_bad_index[batch_count] = -1;
    batch_count++;
  endfunction

  function automatic void random_experts(input int b, input int range);
    for (int t = 0; t < batch_size[b]; t++)
      for (int k = 0; k < 8; k++) logical[b][t][k] = $urandom % range;
  endfunction

  string test_name;
  int seed;

  initial begin
    repeat (400000) @(posedge clk);
    $display("ERROR watchdog: armed %b in flight %b count %b scan %b assign %b desc %0d %0d released %0d",
             armed, in_flight, count_active, scan_active, assign_active, desc_seen[0], desc_seen[1], released);
    $error("FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "gaps";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int p = 0; p < 256; p++) map_table[p] = p;
    for (int b = 0; b < MAX_BATCHES; b++) begin
      first_desc_cycle[b] = 0;
      desc_seen[b] = 0;
      layout_seen[b] = 0;
      layout_complete[b] = 1'b0;
      latency_seen[b] = -1;
    end

    // reset and clear pass
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      clear_valid = 1'b1;
      clear_addr = 8'(a);
    end
    @(negedge clk);
    clear_valid = 1'b0;
    init_done = 1'b1;

    case (test_name)
      "gaps": begin
        // every lane sees 5 9 5, 5 9 9 5, 4 5 4 5, 5 9 4 5 and 4 9 9 5 with gaps of 0 to 3 cycles
        automatic int sequences [5][4] = '{'{5, 9, 5, -1}, '{5, 9, 9, 5}, '{4, 5, 4, 5}, '{5, 9, 4, 5}, '{4, 9, 9, 5}};
        for (int g = 0; g < 4; g++) begin
          int t;
          add_batch(0, g, 1'b1, 8);
          t = 0;
          for (int s = 0; s < 5; s++) begin
            for (int i = 0; i < 4; i++) begin
              if (sequences[s][i] >= 0) begin
                for (int k = 0; k < 8; k++) logical[g][t][k] = (k < NUM_LANES) ? sequences[s][i] : sequences[s][(i + k) % 3];
                t++;
              end
            end
          end
          // the last token goes to experts 0 and 1, the table word that the scan reads first
          for (int k = 0; k < 8; k++) logical[g][t][k] = k % 2;
          t++;
          batch_size[g] = t;
        end
      end
      "full": begin
        shuffle_map();
        check_map();
        add_batch(2048, 0, 1'b0, 4);
        random_experts(0, 256);
        batch_bad_index[0] = 1000;
        add_batch(300, 0, 1'b1, 4);
        random_experts(1, 16);
      end
      "shift": begin
        add_batch(200, 0, 1'b1, 0);
        random_experts(0, 256);
        add_batch(64, 1, 1'b1, 0);
        random_experts(1, 8);
        add_batch(500, 0, 1'b1, 8);
        random_experts(2, 256);
        add_batch(1, 0, 1'b1, 8);
        random_experts(3, 256);
      end
      "random": begin
        pop_chance = 30;
        shuffle_map();
        for (int b = 0; b < 6; b++) begin
          automatic int shifts [5] = '{0, 2, 4, 5, 8};
          bit set_last;
          set_last = ($urandom % 4) != 0;
          add_batch(set_last ? 1 + ($urandom % 700) : 2048, $urandom % 3, set_last, shifts[$urandom % 5]);
          random_experts(b, 1 + ($urandom % 256));
        end
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $finish;
      end
    endcase

    for (int b = 0; b < batch_count; b++) compute_expect(b);

    fork
      begin
        for (int b = 0; b < batch_count; b++) begin
          arm_batch(b);
        end
      end
      begin
        for (int b = 0; b < batch_count; b++) begin
          while (parity_batch[b % 2] != b) @(posedge clk);
          drive_batch(b);
        end
      end
    join

    fork
      begin
        while (released < batch_count) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("timeout");
      end
    join_any
    disable fork;

    // tables of the last two batches are still readable
    for (int b = (batch_count >= 2 ? batch_count - 2 : 0); b < batch_count; b++) check_offset_table(b);

    for (int b = 0; b < batch_count; b++) begin
      if (latency_seen[b] < 0) fail($sformatf("batch %0d has no latency figure", b));
    end
    if (index_errors != ((test_name == "full") ? 1 : 0)) fail($sformatf("%0d index errors", index_errors));
    if (batch_tokens[(batch_count - 1) % 2] != 12'(batch_size[batch_count - 1])) fail("batch size");

    $display("%s lanes %0d: %0d batches, maximum latency %0d, %0d errors", test_name, NUM_LANES, batch_count, max_latency, errors);
    if (errors != 0) $error("FAIL");
    else $display("PASS");
    $finish;
  end

endmodule
