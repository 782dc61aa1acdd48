`timescale 1ns / 1ps

module transmit_tb;

  parameter int LINK_TX_DEPTH = 64;

  localparam int MAX_BATCHES = 8;
  localparam int MAX_TOKENS = 2048;
  localparam int SCAN_DELAY = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // run settings
  int          row_beats_setting;
  int          batches;
  int          tokens [MAX_BATCHES];
  int          layout_flits [MAX_BATCHES];
  int          credit_mode;
  int          error_rate;
  int          stall;
  int          min_rate;
  int          seed;
  logic [41:0] base [2];

  // block inputs driven by the testbench
  logic                  init_done;
  logic [8:0]            row_beats;
  logic [1:0][41:0]      src_base;
  logic                  tok_valid;
  logic [10:0]           tok_index;
  logic                  tok_parity;
  logic                  tok_last;
  logic                  axi_arready;
  logic                  axi_rvalid;
  logic [511:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic [3:0]            axi_rid;
  logic [1:0]            desc_valid;
  logic [1:0][10:0]      desc_token;
  logic [1:0]            desc_last;
  logic [1:0][7:0][31:0] desc_dest;
  logic                  layout_valid;
  logic [63:0]           layout_hdr;
  logic [511:0]          layout_data;
  logic                  link_tx_credit;

  // block outputs
  logic         axi_arvalid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rready;
  logic [1:0]   desc_pop;
  logic         layout_pop;
  logic         tx_batch_start;
  logic         tx_batch_parity;
  logic         flit_sent;
  logic         err_read;
  logic         link_tx_valid;
  logic [63:0]  link_tx_hdr;
  logic [511:0] link_tx_data;

  // transmit group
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
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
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
    .scan_en         (1'b0),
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
    .flit_sent       (flit_sent),
    .row_valid       (row_valid),
    .row_parity      (row_parity),
    .row_token       (row_token),
    .row_poison      (row_poison),
    .read_enable     (read_enable),
    .read_beat       (read_beat),
    .read_data       (read_data),
    .row_release     (row_release),
    .link_tx_valid   (link_tx_valid),
    .link_tx_hdr     (link_tx_hdr),
    .link_tx_data    (link_tx_data),
    .link_tx_credit  (link_tx_credit)
  );

  // memory contents and injected read errors
  function automatic logic [511:0] beat_pattern(input logic [41:0] address);
    logic [511:0] data;
    for (int i = 0; i < 8; i++) begin
      data[64*i +: 64] = {address, 19'(i * 7919 + 1), 3'(i)};
    end
    return data;
  endfunction

  function automatic int beat_error(input logic [41:0] address);
    int unsigned hash;
    hash = address[31:0] * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    if (error_rate == 0 || hash % 1000 >= error_rate) begin
      return 0;
    end
    return 1 + hash[20];
  endfunction

  function automatic logic [41:0] row_address(input int batch, input int token);
    return base[batch % 2] + 42'(token * row_beats_setting);
  endfunction

  // expected bursts and flits
  typedef struct {
    logic [41:0] address;
    int          beats;
  } burst_t;

  typedef struct {
    logic [63:0]  hdr;
    logic [511:0] data;
    int           batch;
    int           data_flit;
  } flit_t;

  burst_t      expected_bursts [$];
  flit_t       expected_flits [$];
  logic [31:0] dest [MAX_BATCHES][MAX_TOKENS][8];
  logic [63:0] layout_hdr_table [MAX_BATCHES][20];
  logic [511:0] layout_data_table [MAX_BATCHES][20];
  int          expected_errors;

  task automatic build_expectation();
    expected_errors = 0;
    for (int b = 0; b < batches; b++) begin
      for (int t = 0; t < tokens[b]; t++) begin
        logic [41:0] address;
        int          remaining;
        address = row_address(b, t);
        remaining = row_beats_setting;
        while (remaining > 0) begin
          burst_t burst;
          burst.address = address;
          burst.beats = 64 - int'(address[5:0]);
          if (remaining < burst.beats) begin
            burst.beats = remaining;
          end
          expected_bursts.push_back(burst);
          address = address + 42'(burst.beats);
          remaining = remaining - burst.beats;
        end
      end
    end

    for (int b = 0; b < batches; b++) begin
      for (int j = 0; j < layout_flits[b]; j++) begin
        flit_t flit;
        flit.hdr = '0;
        flit.hdr[63:62] = 2'b10;
        flit.hdr[60] = 1'(b % 2);
        flit.hdr[59:52] = 8'(j);
        flit.hdr[51:44] = 8'(16 * j);
        flit.hdr[43:39] = 5'd16;
        flit.hdr[38] = 1'b1;
        flit.hdr[37] = j == layout_flits[b] - 1;
        for (int w = 0; w < 16; w++) begin
          flit.data[32*w +: 32] = $urandom;
        end
        flit.batch = b;
        flit.data_flit = 0;
        layout_hdr_table[b][j] = flit.hdr;
        layout_data_table[b][j] = flit.data;
        expected_flits.push_back(flit);
      end
      for (int t = 0; t < tokens[b]; t++) begin
        logic poison;
        poison = 1'b0;
        for (int i = 0; i < row_beats_setting; i++) begin
          if (beat_error(row_address(b, t) + 42'(i)) != 0) begin
            poison = 1'b1;
            expected_errors++;
          end
        end
        for (int k = 0; k < 8; k++) begin
          dest[b][t][k] = $urandom;
          for (int i = 0; i < row_beats_setting; i++) begin
            flit_t flit;
            flit.hdr = {2'b01, poison, 1'(b % 2), dest[b][t][k], 11'(t), 3'(k), 8'(i),
                        i == row_beats_setting - 1, 5'd0};
            flit.data = beat_pattern(row_address(b, t) + 42'(i));
            flit.batch = b;
            flit.data_flit = 1;
            expected_flits.push_back(flit);
          end
        end
      end
    end
  endtask

  int cycle;
  int failures;
  int batch_sent [MAX_BATCHES];
  int batch_announced [MAX_BATCHES];
  int announced_cycle [MAX_BATCHES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // token announcements; batch b waits for batch b - 2 to leave the link
  int announce_batch;
  int announce_token;

  always @(posedge clk) begin
    if (rst || !init_done) begin
      announce_batch = 0;
      announce_token = 0;
      tok_valid <= 1'b0;
      tok_index <= '0;
      tok_parity <= 1'b0;
      tok_last <= 1'b0;
    end else if (announce_batch < batches && (announce_batch < 2 || batch_sent[announce_batch - 2] != 0) &&
                 !(stall != 0 && $urandom % 4 == 0)) begin
      tok_valid <= 1'b1;
      tok_index <= 11'(announce_token);
      tok_parity <= 1'(announce_batch % 2);
      tok_last <= announce_token == tokens[announce_batch] - 1;
      announce_token++;
      if (announce_token == tokens[announce_batch]) begin
        batch_announced[announce_batch] = 1;
        announced_cycle[announce_batch] = cycle;
        announce_token = 0;
        announce_batch++;
      end
    end else begin
      tok_valid <= 1'b0;
      tok_last <= 1'b0;
    end
  end

  // descriptor queues, four entries a parity, head registered
  typedef struct {
    int batch;
    int token;
  } descriptor_t;

  descriptor_t queue [2][$];
  int          assign_batch;
  int          assign_token;

  always @(posedge clk) begin
    if (rst) begin
      assign_batch = 0;
      assign_token = 0;
      queue[0].delete();
      queue[1].delete();
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (desc_pop[q]) begin
          if (queue[q].size() == 0) begin
            fail("descriptor pop from an empty queue");
          end else begin
            void'(queue[q].pop_front());
          end
        end
      end
      if (assign_batch < batches && batch_announced[assign_batch] != 0 &&
          cycle >= announced_cycle[assign_batch] + SCAN_DELAY &&
          queue[assign_batch % 2].size() < 4 && !(stall != 0 && $urandom % 3 == 0)) begin
        descriptor_t entry;
        entry.batch = assign_batch;
        entry.token = assign_token;
        queue[assign_batch % 2].push_back(entry);
        assign_token++;
        if (assign_token == tokens[assign_batch]) begin
          assign_token = 0;
          assign_batch++;
        end
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (queue[q].size() != 0) begin
        desc_valid[q] <= 1'b1;
        desc_token[q] <= 11'(queue[q][0].token);
        desc_last[q] <= queue[q][0].token == tokens[queue[q][0].batch] - 1;
        for (int k = 0; k < 8; k++) begin
          desc_dest[q][k] <= dest[queue[q][0].batch][queue[q][0].token][k];
        end
      end else begin
        desc_valid[q] <= 1'b0;
        desc_token[q] <= 'x;
        desc_last[q] <= 1'bx;
        desc_dest[q] <= 'x;
      end
    end
  end

  // layout flits, batches in count order
  int layout_batch;
  int layout_index;

  always @(posedge clk) begin
    if (rst) begin
      layout_batch = 0;
      layout_index = 0;
      layout_valid <= 1'b0;
    end else begin
      if (layout_pop) begin
        if (!layout_valid) begin
          fail("layout pop without a layout flit");
        end
        layout_index++;
        if (layout_index == layout_flits[layout_batch]) begin
          layout_index = 0;
          layout_batch++;
        end
      end
      if (layout_batch < batches && batch_announced[layout_batch] != 0 &&
          cycle >= announced_cycle[layout_batch] + SCAN_DELAY &&
          !(stall != 0 && $urandom % 3 == 0)) begin
        layout_valid <= 1'b1;
        layout_hdr <= layout_hdr_table[layout_batch][layout_index];
        layout_data <= layout_data_table[layout_batch][layout_index];
      end else begin
        layout_valid <= 1'b0;
        layout_hdr <= 'x;
        layout_data <= 'x;
      end
    end
  end

  // axi read subordinate
  typedef struct {
    logic [41:0] address;
    int          beats;
    int          ready_cycle;
  } pending_t;

  pending_t pending [$];
  int       r_beat;
  int       requested_beats;
  int       error_beats;
  int       read_errors_seen;

  always @(posedge clk) begin
    if (rst) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      r_beat = 0;
      requested_beats = 0;
      error_beats = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        pending_t entry;
        if (axi_araddr[5:0] != 0 || axi_arsize != 3'd6 || axi_arburst != 2'd1 || axi_arid != 4'd0) begin
          fail($sformatf("bad read request attributes at 0x%012h", axi_araddr));
        end
        if (axi_arlen > 8'd63 || int'(axi_araddr[11:6]) + int'(axi_arlen) > 63) begin
          fail($sformatf("burst at 0x%012h len %0d crosses 4 KB", axi_araddr, axi_arlen));
        end
        if (expected_bursts.size() == 0) begin
          fail("unexpected read burst");
        end else begin
          burst_t burst;
          burst = expected_bursts.pop_front();
          if (burst.address != axi_araddr[47:6] || burst.beats != int'(axi_arlen) + 1) begin
            fail($sformatf("burst 0x%012h len %0d, expected 0x%012h len %0d", axi_araddr, axi_arlen,
                           {burst.address, 6'd0}, burst.beats - 1));
          end
        end
        entry.address = axi_araddr[47:6];
        entry.beats = int'(axi_arlen) + 1;
        entry.ready_cycle = cycle + 12 + (stall != 0 ? $urandom % 30 : 0);
        pending.push_back(entry);
        requested_beats += entry.beats;
      end
      axi_arready <= stall != 0 ? $urandom % 3 != 0 : 1'b1;

      if (axi_rvalid && axi_rready) begin
        r_beat++;
        if (r_beat == pending[0].beats) begin
          r_beat = 0;
          void'(pending.pop_front());
        end
      end
      if (axi_rvalid && !axi_rready) begin
        fail("read data not taken");
      end
      if (pending.size() != 0 && pending[0].ready_cycle <= cycle && !(stall != 0 && $urandom % 4 == 0)) begin
        logic [41:0] address;
        int          error;
        address = pending[0].address + 42'(r_beat);
        error = beat_error(address);
        axi_rvalid <= 1'b1;
        axi_rdata <= beat_pattern(address);
        axi_rresp <= error == 1 ? 2'd2 : 2'd0;
        axi_rid <= error == 2 ? 4'd3 : 4'd0;
        axi_rlast <= r_beat == pending[0].beats - 1;
        if (error != 0) begin
          error_beats++;
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rdata <= 'x;
        axi_rresp <= 'x;
        axi_rid <= 'x;
        axi_rlast <= 1'bx;
      end
    end
    if (!rst && err_read) begin
      read_errors_seen++;
    end
  end

  // link controller: buffers, credits, order and headers
  int occupancy;
  int received;
  int sent_pulses;
  int data_flits;
  int first_data_cycle;
  int last_data_cycle;
  int flits_in_window;
  int window_start_count;
  int rows_sent_beats;
  int starts_seen;
  int layout_seen [MAX_BATCHES];

  always @(posedge clk) begin
    if (rst) begin
      occupancy = 0;
      link_tx_credit <= 1'b0;
    end else begin
      if (flit_sent) begin
        sent_pulses++;
      end
      if (tx_batch_start) begin
        if (starts_seen >= batches || tx_batch_parity != 1'(starts_seen % 2)) begin
          fail("batch start pulse out of order");
        end else if (layout_seen[starts_seen] != 0) begin
          fail("batch start pulse after its first layout flit");
        end
        starts_seen++;
      end
      if (link_tx_valid) begin
        flit_t flit;
        occupancy++;
        if (occupancy > LINK_TX_DEPTH) begin
          fail("flit sent without a credit");
        end
        if (expected_flits.size() == 0) begin
          fail("unexpected flit");
        end else begin
          flit = expected_flits.pop_front();
          if (link_tx_hdr !== flit.hdr) begin
            fail($sformatf("flit %0d header %016h, expected %016h", received, link_tx_hdr, flit.hdr));
          end
          if (link_tx_data !== flit.data) begin
            fail($sformatf("flit %0d data differs, header %016h", received, link_tx_hdr));
          end
          if (flit.data_flit == 0) begin
            layout_seen[flit.batch] = 1;
          end
          if (flit.data_flit != 0) begin
            if (data_flits == 0) begin
              first_data_cycle = cycle;
              window_start_count = received;
            end
            data_flits++;
            last_data_cycle = cycle;
            flits_in_window = received - window_start_count + 1;
            if (flit.hdr[5] && flit.hdr[16:14] == 3'd7) begin
              rows_sent_beats += row_beats_setting;
            end
          end
          if (expected_flits.size() == 0 || expected_flits[0].batch != flit.batch) begin
            batch_sent[flit.batch] = 1;
          end
        end
        received++;
      end
      // outstanding reads never exceed the staging room
      if (requested_beats - rows_sent_beats > 4 * row_beats_setting) begin
        fail($sformatf("%0d beats requested ahead of the link", requested_beats - rows_sent_beats));
      end
      if (occupancy > 0 && credit_drain()) begin
        occupancy--;
        link_tx_credit <= 1'b1;
      end else begin
        link_tx_credit <= 1'b0;
      end
    end
  end

  function automatic logic credit_drain();
    case (credit_mode)
      0: return 1'b1;
      1: return $urandom % 2 == 0;
      default: return cycle % 700 >= 500;
    endcase
  endfunction

  // run
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("row_beats=%d", row_beats_setting)) row_beats_setting = 17;
    if (!$value$plusargs("batches=%d", batches)) batches = 4;
    if (!$value$plusargs("credit_mode=%d", credit_mode)) credit_mode = 0;
    if (!$value$plusargs("error_rate=%d", error_rate)) error_rate = 0;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 0;
    begin
      int token_setting;
      if (!$value$plusargs("tokens=%d", token_setting)) token_setting = 0;
      for (int b = 0; b < batches; b++) begin
        tokens[b] = token_setting != 0 ? token_setting : 1 + $urandom % 12;
        layout_flits[b] = 1 + $urandom % 4;
      end
    end
    // sources 0 to 63 beats below a 4 KB boundary
    for (int q = 0; q < 2; q++) begin
      base[q] = {$urandom, 10'd0} - 42'($urandom % 64) + 42'(q * 64 * 500);
    end

    build_expectation();
    $display("row_beats %0d batches %0d bursts %0d flits %0d errors %0d", row_beats_setting, batches,
             expected_bursts.size(), expected_flits.size(), expected_errors);

    init_done = 1'b0;
    row_beats = 9'(row_beats_setting);
    src_base[0] = base[0];
    src_base[1] = base[1];
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);
    if (axi_rready !== 1'b0 || axi_arvalid !== 1'b0 || link_tx_valid !== 1'b0) begin
      fail("handshake output high before the clear pass ended");
    end
    init_done <= 1'b1;

    fork
      wait (expected_flits.size() == 0);
      repeat (2000000) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);

    if (expected_flits.size() != 0) begin
      fail($sformatf("timeout with %0d flits missing", expected_flits.size()));
    end
    if (expected_bursts.size() != 0 || pending.size() != 0) begin
      fail("read bursts left over");
    end
    if (sent_pulses != received) begin
      fail($sformatf("%0d flit pulses for %0d flits", sent_pulses, received));
    end
    if (read_errors_seen != error_beats || error_beats != expected_errors) begin
      fail($sformatf("%0d read error pulses for %0d error beats", read_errors_seen, error_beats));
    end
    if (starts_seen != batches) begin
      fail($sformatf("%0d batch start pulses", starts_seen));
    end
    if (data_flits != 0) begin
      int rate;
      rate = flits_in_window * 1000 / (last_data_cycle - first_data_cycle + 1);
      $display("tx_beats_per_kcycle %0d (%0d flits in %0d cycles)", rate, flits_in_window,
               last_data_cycle - first_data_cycle + 1);
      if (rate < min_rate) begin
        fail($sformatf("throughput %0d below %0d", rate, min_rate));
      end
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAILED with %0d errors", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
