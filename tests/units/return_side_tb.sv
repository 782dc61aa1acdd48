`timescale 1ns / 1ps

module return_side_tb;

  localparam int MAX_BATCHES = 8;
  localparam int MAX_TOKENS = 2048;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // run settings
  string test;
  int    seed;
  int    row_beats_setting;
  int    batches;
  int    tokens_setting;
  int    gap_rate;
  int    aw_stall_rate;
  int    w_stall_rate;
  int    rel_stall_rate;
  int    response_latency;
  int    response_jitter;
  int    error_rate;
  int    duplicate_rate;
  int    broken_rate;
  int    reverse;
  int    freeze_cycles;
  int    min_rate;
  int    credit_limit;
  int    min_collisions;
  int    reset_at;
  int    hold_release = 0;
  int    timeout;

  // unit inputs driven by the testbench
  logic                  clear_valid;
  logic [7:0]            clear_addr;
  logic                  init_done;
  logic [8:0]            row_beats;
  logic [1:0][41:0]      result_base;
  logic [1:0][11:0]      batch_tokens;
  logic                  count_start;
  logic                  count_parity;
  logic                  tx_batch_start;
  logic                  tx_batch_parity;
  logic                  link_rx_valid;
  logic [63:0]           link_rx_hdr;
  logic [511:0]          link_rx_data;
  logic                  rel_ready;
  logic                  axi_awready;
  logic                  axi_wready;
  logic                  axi_bvalid;
  logic [1:0]            axi_bresp;
  logic [3:0]            axi_bid;

  // unit outputs
  logic                  link_rx_credit;
  logic                  rel_valid;
  logic [31:0]           rel_data;
  logic                  release_done;
  logic                  release_parity;
  logic                  token_released;
  logic                  beat_written;
  logic                  err_write;
  logic                  err_broken;
  logic                  err_duplicate;
  logic                  err_drop;
  logic                  first_error_valid;
  logic [17:0]           first_error;
  logic                  axi_awvalid;
  logic [47:0]           axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic [3:0]            axi_awid;
  logic                  axi_wvalid;
  logic [511:0]          axi_wdata;
  logic [63:0]           axi_wstrb;
  logic                  axi_wlast;
  logic                  axi_bready;

  // return-side wires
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

  link_rx u_link_rx (.*);
  return_buffer u_return_buffer (.*);
  writeback u_writeback (.*);
  scoreboard u_scoreboard (.*);

  // cycle count and failures
  longint cycle = 0;
  int     failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  // expected content
  function automatic logic [511:0] beat_pattern(int b, int t, int s, int beat);
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = {4'(b), 11'(t), 3'(s), 8'(beat), 4'(i), 2'b01};
    end
    return value;
  endfunction

  function automatic logic [41:0] batch_base(int b);
    return (42'(b + 1) << 30) + 42'(5 + 13 * b);
  endfunction

  function automatic logic [63:0] result_header(int parity, int t, int s, int beat);
    logic [63:0] header = '0;
    header[63:62] = 2'b11;
    header[60] = 1'(parity);
    header[27:17] = 11'(t);
    header[16:14] = 3'(s);
    header[13:6] = 8'(beat);
    header[5] = (beat == row_beats_setting - 1);
    return header;
  endfunction

  // batch bookkeeping
  int tokens [MAX_BATCHES];
  int started [MAX_BATCHES];
  int released [MAX_BATCHES];
  int error_seen [MAX_BATCHES];
  int present [MAX_BATCHES][MAX_TOKENS][8];
  int completed [MAX_BATCHES][MAX_TOKENS][8];
  int row_error [MAX_BATCHES][MAX_TOKENS][8];
  int parity_batch [2];

  // link controller model
  typedef struct {
    logic [63:0]  header;
    logic [511:0] data;
    int           batch;
  } flit_t;

  flit_t  link_queue [$];
  int     queued [MAX_BATCHES];
  int     credits = 0;
  int     credits_max = 0;
  longint flits_sent = 0;

  always @(posedge clk) begin
    int held;
    held = credits + (link_rx_credit ? 1 : 0);
    if (rst) begin
      held = 0;
    end
    if (held > credits_max) begin
      credits_max = held;
    end
    if (held > credit_limit) begin
      fail($sformatf("%0d credits outstanding", held));
    end
    if (!rst && link_queue.size() > 0 && held > 0 && $urandom_range(99) >= gap_rate) begin
      flit_t flit;
      flit = link_queue.pop_front();
      queued[flit.batch]--;
      link_rx_valid <= 1'b1;
      link_rx_hdr <= flit.header;
      link_rx_data <= flit.data;
      held--;
      flits_sent++;
    end else begin
      link_rx_valid <= 1'b0;
    end
    credits = held;
  end

  task automatic push_flit(int b, logic [63:0] header, logic [511:0] data);
    flit_t flit;
    flit.header = header;
    flit.data = data;
    flit.batch = b;
    link_queue.push_back(flit);
    queued[b]++;
  endtask

  // beats first to last of one row, the first copy of a row sets what memory must hold
  task automatic push_row(int b, int t, int s, int first, int last);
    for (int beat = first; beat <= last; beat++) begin
      push_flit(b, result_header(b % 2, t, s, beat), beat_pattern(b, t, s, beat));
    end
  endtask

  task automatic expect_row(int b, int t, int s, int beats);
    if (present[b][t][s] == 0) begin
      present[b][t][s] = beats;
    end
  endtask

  // memory model
  typedef struct {
    longint address;
    int     beats;
  } burst_t;

  typedef struct {
    longint due;
    longint address;
    int     beats;
    logic [1:0] response;
    logic [3:0] identifier;
  } response_t;

  logic [511:0] memory [longint];
  int           writes [longint];
  typedef struct {
    logic [511:0] data;
    logic         last;
  } beat_t;

  burst_t       address_queue [$];
  beat_t        data_queue [$];
  int           early_beats = 0;
  response_t    response_queue [$];
  int           beat_in_burst = 0;
  longint       beats_total = 0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  int           error_plan [longint];
  int           write_errors_sent = 0;

  function automatic void locate(longint beat_address, output int b, output int t, output int s, output int beat);
    longint offset;
    b = int'(beat_address >> 30) - 1;
    offset = beat_address - longint'(batch_base(b));
    beat = int'(offset % row_beats_setting);
    t = int'(offset / row_beats_setting) / 8;
    s = int'(offset / row_beats_setting) % 8;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      // write address
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        burst.address = longint'(axi_awaddr) >> 6;
        burst.beats = int'(axi_awlen) + 1;
        if (axi_awaddr[5:0] != 0 || axi_awsize != 3'd6 || axi_awburst != 2'd1 || axi_awid != 4'd1) begin
          fail("bad write address attributes");
        end
        if (burst.beats > 64 || (burst.address % 64) + burst.beats > 64) begin
          fail($sformatf("burst of %0d beats at beat %0h crosses 4 KB", burst.beats, burst.address));
        end
        address_queue.push_back(burst);
      end

      // write data, which may be taken before its address
      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.last = axi_wlast;
        if (axi_wstrb != '1) begin
          fail("partial strobe");
        end
        if (address_queue.size() == 0) begin
          early_beats++;
        end
        data_queue.push_back(beat);
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beats_total++;
      end
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        burst_t burst;
        beat_t beat;
        longint beat_address;
        burst = address_queue[0];
        beat = data_queue.pop_front();
        beat_address = burst.address + beat_in_burst;
        memory[beat_address] = beat.data;
        writes[beat_address] = writes.exists(beat_address) ? writes[beat_address] + 1 : 1;
        beat_in_burst++;
        if (beat.last != (beat_in_burst == burst.beats)) begin
          fail("wlast misplaced");
        end
        if (beat_in_burst == burst.beats) begin
          response_t response;
          int b, t, s, row_beat;
          locate(burst.address, b, t, s, row_beat);
          response.due = cycle + response_latency + $urandom_range(response_jitter);
          response.address = burst.address;
          response.beats = burst.beats;
          response.response = 2'd0;
          response.identifier = 4'd1;
          if (error_plan.exists(longint'(b) * 65536 + t * 8 + s) || (error_rate > 0 && $urandom_range(999) < error_rate)) begin
            if ($urandom_range(1) == 0) begin
              response.response = 2'd2;
            end else begin
              response.identifier = 4'd0;
            end
            row_error[b][t][s] = 1;
          end
          response_queue.push_back(response);
          address_queue.pop_front();
          beat_in_burst = 0;
        end
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        response_t response;
        response = response_queue.pop_front();
        for (int i = 0; i < response.beats; i++) begin
          int b, t, s, beat;
          locate(response.address + i, b, t, s, beat);
          completed[b][t][s]++;
        end
        if (response.response != 0 || response.identifier != 1) begin
          int b, t, s, beat;
          locate(response.address, b, t, s, beat);
          error_seen[b] = 1;
          write_errors_sent++;
        end
      end
      if (response_queue.size() > 0 && response_queue[0].due <= cycle && !(axi_bvalid && !axi_bready)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= response_queue[0].response;
        axi_bid <= response_queue[0].identifier;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      axi_awready <= (cycle >= freeze_cycles) && ($urandom_range(99) >= aw_stall_rate);
      axi_wready <= (cycle >= freeze_cycles) && ($urandom_range(99) >= w_stall_rate);
    end
  end

  // release stream
  int          release_batch = 0;
  int          batch_offset = 0;
  int          release_token = 0;
  logic        rel_waiting = 1'b0;
  logic [31:0] rel_held;
  int          tokens_released = 0;
  int          releases_done = 0;

  always @(posedge clk) begin
    if (rst) begin
      rel_ready <= 1'b0;
      rel_waiting <= 1'b0;
    end else begin
      if (rel_waiting && !(rel_valid && rel_data == rel_held)) begin
        fail("release withdrawn or changed before it was taken");
      end
      rel_waiting <= rel_valid && !rel_ready;
      rel_held <= rel_data;
      if (rel_valid && rel_ready) begin
        int t, b;
        t = int'(rel_data[10:0]);
        b = int'(rel_data[31:16]) + batch_offset;
        if (b != release_batch || t != release_token || rel_data[11] != 1'(b % 2)) begin
          fail($sformatf("released batch %0d token %0d parity %0d, expected batch %0d token %0d", b - batch_offset, t, rel_data[11], release_batch - batch_offset, release_token));
        end else begin
          int has_error;
          has_error = 0;
          for (int s = 0; s < 8; s++) begin
            if (completed[b][t][s] != row_beats_setting) begin
              fail($sformatf("batch %0d token %0d released with slot %0d at %0d of %0d beats", b, t, s, completed[b][t][s], row_beats_setting));
            end
            if (row_error[b][t][s] || present[b][t][s] < row_beats_setting) begin
              has_error = 1;
            end
          end
          if (rel_data[13] != (t == tokens[b] - 1)) begin
            fail("last bit wrong");
          end
          if (rel_data[15:14] != 2'b00) begin
            fail("reserved bits set");
          end
          if (has_error && !rel_data[12]) begin
            fail($sformatf("batch %0d token %0d lacks its error bit", b, t));
          end
          if (rel_data[12] && !error_seen[b]) begin
            fail($sformatf("batch %0d token %0d has an error bit without an error", b, t));
          end
          release_token++;
          if (t == tokens[b] - 1) begin
            released[b] = 1;
            release_batch++;
            release_token = 0;
          end
        end
      end
      rel_ready <= !hold_release && ($urandom_range(99) >= rel_stall_rate);
    end
  end

  // event counts
  int drops = 0;
  int duplicates = 0;
  int brokens = 0;
  int write_error_events = 0;
  int first_errors = 0;
  logic [17:0] first_error_seen;
  int beats_counted = 0;
  int tokens_counted = 0;
  int collisions = 0;
  int beats_used_max = 0;
  int records_max = 0;

  always @(posedge clk) begin
    if (!rst) begin
      drops += int'(err_drop);
      duplicates += int'(err_duplicate);
      brokens += int'(err_broken);
      write_error_events += int'(err_write);
      beats_counted += int'(beat_written);
      tokens_counted += int'(token_released);
      releases_done += int'(release_done);
      if (err_broken) begin
        error_seen[parity_batch[u_link_rx.row_record[24]]] = 1;
      end
      if (first_error_valid) begin
        if (first_errors == 0) begin
          first_error_seen = first_error;
        end
        first_errors++;
      end
      if (u_return_buffer.ring_read_valid && u_return_buffer.collision) begin
        collisions++;
      end
      if (int'(u_link_rx.beats_used) + int'(u_link_rx.granted) > 512) begin
        fail("ring beats and credits above 512");
      end
      if (int'(u_link_rx.records_held) + int'(u_link_rx.granted) > 64) begin
        fail("records and credits above 64");
      end
      if (int'(u_link_rx.beats_used) + int'(u_link_rx.granted) > beats_used_max) begin
        beats_used_max = int'(u_link_rx.beats_used) + int'(u_link_rx.granted);
      end
      if (int'(u_link_rx.records_held) + int'(u_link_rx.granted) > records_max) begin
        records_max = int'(u_link_rx.records_held) + int'(u_link_rx.granted);
      end
      if (u_writeback.u_record_queue.count > 64) begin
        fail("record queue overflow");
      end
      if (!init_done && link_rx_credit) begin
        fail("credit granted before the clear pass ended");
      end
    end
  end

  // batch control
  task automatic start_batch(int b, int count);
    int q;
    q = b % 2;
    tokens[b] = count;
    parity_batch[q] = b;
    @(negedge clk);
    count_start = 1'b1;
    count_parity = 1'(q);
    result_base[q] = batch_base(b);
    @(negedge clk);
    count_start = 1'b0;
    repeat (3) @(negedge clk);
    batch_tokens[q] = 12'(count);
    repeat (5) @(negedge clk);
    tx_batch_start = 1'b1;
    tx_batch_parity = 1'(q);
    @(negedge clk);
    tx_batch_start = 1'b0;
    started[b] = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_released(int b);
    while (!released[b]) begin
      @(posedge clk);
    end
    // release_done follows the word clear
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_drained(int b);
    while (queued[b] > 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_completed(int b, int t, int s);
    while (completed[b][t][s] < row_beats_setting) begin
      @(posedge clk);
    end
  endtask

  // rows of a batch in random order, with duplicates and broken rows
  typedef struct {
    int b;
    int t;
    int s;
  } row_t;

  task automatic push_batch_rows(int b, ref row_t rows [$]);
    row_t order [$];
    for (int t = 0; t < tokens[b]; t++) begin
      for (int s = 0; s < 8; s++) begin
        row_t row;
        row.b = b;
        row.t = t;
        row.s = s;
        order.push_back(row);
      end
    end
    // local shuffle keeps tokens roughly in order
    for (int i = 0; i < order.size(); i++) begin
      int j;
      row_t swap;
      j = i + $urandom_range(15);
      if (j < order.size()) begin
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    foreach (order[i]) begin
      rows.push_back(order[i]);
    end
  endtask

  task automatic send_rows(ref row_t rows [$]);
    foreach (rows[i]) begin
      row_t row;
      row = rows[i];
      if (broken_rate > 0 && row_beats_setting > 1 && $urandom_range(999) < broken_rate && i + 1 < rows.size()) begin
        int cut;
        cut = $urandom_range(row_beats_setting - 1, 1);
        expect_row(row.b, row.t, row.s, cut);
        push_row(row.b, row.t, row.s, 0, cut - 1);
      end else begin
        expect_row(row.b, row.t, row.s, row_beats_setting);
        push_row(row.b, row.t, row.s, 0, row_beats_setting - 1);
      end
      if (duplicate_rate > 0 && $urandom_range(999) < duplicate_rate) begin
        push_row(row.b, row.t, row.s, 0, row_beats_setting - 1);
      end
    end
  endtask

  // memory content after the run
  task automatic check_memory(int b);
    for (int t = 0; t < tokens[b]; t++) begin
      for (int s = 0; s < 8; s++) begin
        for (int beat = 0; beat < row_beats_setting; beat++) begin
          longint address;
          logic [511:0] expected;
          address = longint'(batch_base(b)) + longint'((t * 8 + s) * row_beats_setting + beat);
          expected = (beat < present[b][t][s]) ? beat_pattern(b, t, s, beat) : 512'd0;
          if (!writes.exists(address) || writes[address] != 1) begin
            row_fail(b, t, s, beat, "written other than once");
          end else if (memory[address] !== expected) begin
            row_fail(b, t, s, beat, "wrong data");
          end
        end
      end
    end
  endtask

  function automatic void row_fail(int b, int t, int s, int beat, string what);
    fail($sformatf("batch %0d token %0d slot %0d beat %0d %s", b, t, s, beat, what));
  endfunction

  // scenarios
  task automatic run_stream(int first);
    row_t rows [$];
    start_batch(first, tokens_setting);
    if (batches > 1) begin
      start_batch(first + 1, (tokens_setting + 1) / 2);
    end
    if (reverse && batches > 1) begin
      push_batch_rows(first + 1, rows);
      push_batch_rows(first, rows);
    end else begin
      push_batch_rows(first, rows);
      if (batches > 1) begin
        push_batch_rows(first + 1, rows);
      end
    end
    send_rows(rows);
    for (int b = first + 2; b < first + batches; b++) begin
      wait_released(b - 2);
      wait_drained(b - 2);
      start_batch(b, (b % 3 == 0) ? tokens_setting : tokens_setting / 3 + 1);
      rows.delete();
      push_batch_rows(b, rows);
      send_rows(rows);
    end
    for (int b = first; b < first + batches; b++) begin
      wait_released(b);
    end
  endtask

  // core reset in mid-traffic, the link and memory partners are reset with it
  task automatic run_reset();
    row_t rows [$];
    start_batch(0, tokens_setting);
    start_batch(1, tokens_setting);
    push_batch_rows(0, rows);
    push_batch_rows(1, rows);
    send_rows(rows);
    wait_cycles(reset_at);
    @(negedge clk);
    rst = 1'b1;
    init_done = 1'b0;
    link_queue.delete();
    credits = 0;
    address_queue.delete();
    data_queue.delete();
    response_queue.delete();
    beat_in_burst = 0;
    @(negedge clk);
    if (rel_valid || axi_awvalid || axi_wvalid || axi_bready || link_rx_credit) begin
      fail("a handshake output is high in reset");
    end
    repeat (10) @(negedge clk);
    for (int b = 0; b < MAX_BATCHES; b++) begin
      started[b] = 0;
      released[b] = 0;
      queued[b] = 0;
    end
    release_batch = 4;
    release_token = 0;
    batch_offset = 4;
    beats_total = 0;
    beats_counted = 0;
    tokens_counted = 0;
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      clear_valid = 1'b1;
      clear_addr = 8'(i);
      @(negedge clk);
    end
    clear_valid = 1'b0;
    @(negedge clk);
    init_done = 1'b1;
    run_stream(4);
  endtask

  task automatic run_duplicate();
    int dropped;
    int drops_before;
    start_batch(0, 6);

    // second copy while the first awaits its write response
    expect_row(0, 0, 0, row_beats_setting);
    push_row(0, 0, 0, 0, row_beats_setting - 1);
    push_row(0, 0, 0, 0, row_beats_setting - 1);
    while (duplicates < 1) begin
      @(posedge clk);
    end
    if (completed[0][0][0] != 0) begin
      fail("the first copy completed before the duplicate was seen");
    end

    // a copy after the first has completed
    wait_completed(0, 0, 0);
    push_row(0, 0, 0, 0, row_beats_setting - 1);
    for (int s = 1; s < 8; s++) begin
      expect_row(0, 0, s, row_beats_setting);
      push_row(0, 0, s, 0, row_beats_setting - 1);
    end
    while (release_token < 1) begin
      @(posedge clk);
    end
    if (duplicates != 2) begin
      fail($sformatf("%0d duplicates after the second copy", duplicates));
    end

    // results of released tokens of a batch in flight, one in a word still held and one in a cleared word
    push_row(0, 0, 5, 0, row_beats_setting - 1);
    wait_drained(0);
    wait_cycles(60);
    if (duplicates != 3) begin
      fail($sformatf("%0d duplicates after the released token", duplicates));
    end
    for (int t = 1; t < 4; t++) begin
      for (int s = 0; s < 8; s++) begin
        expect_row(0, t, s, row_beats_setting);
        push_row(0, t, s, 0, row_beats_setting - 1);
      end
    end
    while (release_token < 4) begin
      @(posedge clk);
    end
    wait_cycles(10);
    push_row(0, 2, 6, 0, row_beats_setting - 1);
    wait_drained(0);
    wait_cycles(60);
    if (duplicates != 4) begin
      fail($sformatf("%0d duplicates after the cleared word", duplicates));
    end

    // a result of a released batch
    for (int t = 4; t < 6; t++) begin
      for (int s = 0; s < 8; s++) begin
        expect_row(0, t, s, row_beats_setting);
        push_row(0, t, s, 0, row_beats_setting - 1);
      end
    end
    wait_released(0);
    drops_before = drops;
    push_row(0, 1, 0, 0, row_beats_setting - 1);
    wait_drained(0);
    wait_cycles(60);
    dropped = drops - drops_before;
    if (dropped != row_beats_setting || duplicates != 4) begin
      fail($sformatf("released batch: %0d flits dropped, %0d duplicates", dropped, duplicates));
    end
  endtask

  task automatic run_broken();
    logic [63:0] header;
    start_batch(0, 2);

    // token 0 slot 0 stops after six beats
    expect_row(0, 0, 0, 6);
    push_row(0, 0, 0, 0, 5);
    expect_row(0, 0, 1, row_beats_setting);
    push_row(0, 0, 1, 0, row_beats_setting - 1);
    wait_drained(0);
    wait_cycles(40);
    if (brokens != 1 || first_errors < 1 || first_error_seen != {1'b1, 2'b00, 1'b0, 11'd0, 3'd0}) begin
      fail($sformatf("broken row: %0d broken, first error %h", brokens, first_error_seen));
    end

    // the full copy is a duplicate now
    push_row(0, 0, 0, 0, row_beats_setting - 1);

    // flits that are dropped with no row open
    header = result_header(0, 1, 0, 0);
    header[63:62] = 2'b01;
    push_flit(0, header, '0);
    push_flit(0, result_header(1, 0, 0, 0), '0);
    push_flit(0, result_header(0, 2, 0, 0), '0);
    push_flit(0, result_header(0, 1, 0, 3), '0);
    wait_drained(0);
    wait_cycles(40);
    if (drops != 4 || duplicates != 1 || brokens != 1) begin
      fail($sformatf("bad flits: %0d dropped, %0d duplicates, %0d broken", drops, duplicates, brokens));
    end

    // a beat out of order breaks the open row and is dropped
    expect_row(0, 0, 2, 4);
    push_row(0, 0, 2, 0, 3);
    push_row(0, 0, 2, 5, 5);
    for (int s = 3; s < 8; s++) begin
      expect_row(0, 0, s, row_beats_setting);
      push_row(0, 0, s, 0, row_beats_setting - 1);
    end
    for (int s = 0; s < 8; s++) begin
      expect_row(0, 1, s, row_beats_setting);
      push_row(0, 1, s, 0, row_beats_setting - 1);
    end

    // a partial copy left open when the batch is released is closed as broken and dropped
    hold_release = 1;
    push_row(0, 1, 3, 0, 2);
    wait_drained(0);
    wait_cycles(60);
    if (drops != 5 || brokens != 2) begin
      fail($sformatf("out of order: %0d dropped, %0d broken", drops, brokens));
    end
    hold_release = 0;
    wait_released(0);
    wait_cycles(40);
    if (drops != 5 || brokens != 3 || duplicates != 2) begin
      fail($sformatf("open at release: %0d dropped, %0d broken, %0d duplicates", drops, brokens, duplicates));
    end
  endtask

  task automatic run_response();
    start_batch(0, 3);
    error_plan[longint'(0) * 65536 + 1 * 8 + 2] = 1;
    error_plan[longint'(0) * 65536 + 2 * 8 + 4] = 1;
    for (int s = 0; s < 8; s++) begin
      expect_row(0, 0, s, row_beats_setting);
      push_row(0, 0, s, 0, row_beats_setting - 1);
    end
    while (release_token < 1) begin
      @(posedge clk);
    end
    for (int t = 1; t < 3; t++) begin
      for (int s = 0; s < 8; s++) begin
        expect_row(0, t, s, row_beats_setting);
        push_row(0, t, s, 0, row_beats_setting - 1);
      end
    end
    start_batch(1, 2);
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 8; s++) begin
        expect_row(1, t, s, row_beats_setting);
        push_row(1, t, s, 0, row_beats_setting - 1);
      end
    end
    wait_released(0);
    wait_released(1);
    if (write_error_events != write_errors_sent || first_errors < 1 || first_error_seen[17] || first_error_seen[14:0] != {1'b0, 11'd1, 3'd2}) begin
      fail($sformatf("%0d write errors for %0d sent, first error %h", write_error_events, write_errors_sent, first_error_seen));
    end

    // the next batch of parity 0 starts clean
    wait_drained(0);
    start_batch(2, 1);
    for (int s = 0; s < 8; s++) begin
      expect_row(2, 0, s, row_beats_setting);
      push_row(2, 0, s, 0, row_beats_setting - 1);
    end
    wait_released(2);
  endtask

  // duplicates of a released batch still queued when the next batch of its parity starts
  task automatic run_stale();
    start_batch(0, 1);
    start_batch(1, 12);
    for (int s = 0; s < 8; s++) begin
      expect_row(0, 0, s, row_beats_setting);
      push_row(0, 0, s, 0, row_beats_setting - 1);
    end
    for (int t = 0; t < 9; t++) begin
      for (int s = 0; s < 8; s++) begin
        expect_row(1, t, s, row_beats_setting);
        push_row(1, t, s, 0, row_beats_setting - 1);
      end
    end
    for (int s = 0; s < 8; s++) begin
      push_row(0, 0, s, 0, row_beats_setting - 1);
    end
    wait_released(0);
    wait_drained(0);
    if (duplicates >= 8) begin
      fail("the duplicates were checked before the batch was released");
    end
    start_batch(2, 1);
    for (int s = 0; s < 8; s++) begin
      expect_row(2, 0, s, row_beats_setting);
      push_row(2, 0, s, 0, row_beats_setting - 1);
    end
    for (int t = 9; t < 12; t++) begin
      for (int s = 0; s < 8; s++) begin
        expect_row(1, t, s, row_beats_setting);
        push_row(1, t, s, 0, row_beats_setting - 1);
      end
    end
    wait_released(1);
    wait_released(2);
    if (duplicates != 8) begin
      fail($sformatf("%0d duplicates, expected 8", duplicates));
    end
  endtask

  task automatic run_credits();
    // no credit during the clear pass, then exactly the bound with no traffic
    wait_cycles(200);
    if (credits_max != credit_limit) begin
      fail($sformatf("%0d credits granted with no traffic, expected %0d", credits_max, credit_limit));
    end
    run_stream(0);
    $display("ring bound reached %0d, record bound reached %0d", beats_used_max, records_max);
    if (freeze_cycles > 0 && row_beats_setting == 1 && records_max != 64) begin
      fail("record bound not reached");
    end
    if (freeze_cycles > 0 && row_beats_setting >= 64 && beats_used_max != 512) begin
      fail("ring bound not reached");
    end
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "stream";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("row_beats=%d", row_beats_setting)) row_beats_setting = 16;
    if (!$value$plusargs("batches=%d", batches)) batches = 2;
    if (!$value$plusargs("tokens=%d", tokens_setting)) tokens_setting = 16;
    if (!$value$plusargs("gap=%d", gap_rate)) gap_rate = 0;
    if (!$value$plusargs("aw_stall=%d", aw_stall_rate)) aw_stall_rate = 0;
    if (!$value$plusargs("w_stall=%d", w_stall_rate)) w_stall_rate = 0;
    if (!$value$plusargs("rel_stall=%d", rel_stall_rate)) rel_stall_rate = 0;
    if (!$value$plusargs("latency=%d", response_latency)) response_latency = 20;
    if (!$value$plusargs("jitter=%d", response_jitter)) response_jitter = 0;
    if (!$value$plusargs("errors=%d", error_rate)) error_rate = 0;
    if (!$value$plusargs("duplicates=%d", duplicate_rate)) duplicate_rate = 0;
    if (!$value$plusargs("broken=%d", broken_rate)) broken_rate = 0;
    if (!$value$plusargs("reverse=%d", reverse)) reverse = 0;
    if (!$value$plusargs("freeze=%d", freeze_cycles)) freeze_cycles = 0;
    if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 0;
    if (!$value$plusargs("credit_limit=%d", credit_limit)) credit_limit = 64;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 400000;
    if (!$value$plusargs("min_collisions=%d", min_collisions)) min_collisions = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 1000;
    void'($urandom(seed));

    clear_valid = 1'b0;
    clear_addr = '0;
    init_done = 1'b0;
    row_beats = 9'(row_beats_setting);
    result_base = '0;
    batch_tokens = '0;
    count_start = 1'b0;
    count_parity = 1'b0;
    tx_batch_start = 1'b0;
    tx_batch_parity = 1'b0;
    link_rx_valid = 1'b0;
    link_rx_hdr = '0;
    link_rx_data = '0;

    // reset and the clear pass
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      clear_valid = 1'b1;
      clear_addr = 8'(i);
      @(negedge clk);
    end
    clear_valid = 1'b0;
    @(negedge clk);
    init_done = 1'b1;

    case (test)
      "stream": run_stream(0);
      "reset": run_reset();
      "duplicate": run_duplicate();
      "broken": run_broken();
      "response": run_response();
      "credits": run_credits();
      "stale": run_stale();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin
    #1;
    repeat (timeout) @(posedge clk);
    fail($sformatf("timeout, released up to batch %0d token %0d", release_batch, release_token));
    finish_run();
  end

  task automatic finish_run();
    for (int b = 0; b < MAX_BATCHES; b++) begin
      if (started[b]) begin
        if (!released[b]) begin
          fail($sformatf("batch %0d not released", b));
        end
        check_memory(b);
      end
    end
    if (beats_counted != beats_total) begin
      fail($sformatf("%0d beats counted, %0d written", beats_counted, beats_total));
    end
    if (collisions < min_collisions) begin
      fail($sformatf("%0d ring bank collisions, expected %0d or more", collisions, min_collisions));
    end
    if (tokens_counted != tokens_released_total()) begin
      fail("released tokens miscounted");
    end
    if (min_rate > 0) begin
      longint rate;
      rate = beats_total * 1000 / (last_beat_cycle - first_beat_cycle + 1);
      $display("result beats a kcycle: %0d", rate);
      if (rate < min_rate) begin
        fail($sformatf("%0d beats a kcycle, below %0d", rate, min_rate));
      end
    end
    $display("%0d flits, %0d beats written, %0d dropped, %0d duplicates, %0d broken, %0d write errors, %0d collisions, %0d credits at most, %0d beats ahead of their address",
             flits_sent, beats_total, drops, duplicates, brokens, write_error_events, collisions, credits_max, early_beats);
    if (failures == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s: %0d errors", test, failures);
    end
    $finish;
  endtask

  function automatic int tokens_released_total();
    int total;
    total = 0;
    for (int b = 0; b < MAX_BATCHES; b++) begin
      if (released[b]) begin
        total += tokens[b];
      end
    end
    return total;
  endfunction

endmodule
