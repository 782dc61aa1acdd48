module register_port_tb;

  localparam int CLK_HALF = 370;
  localparam int CFG_HALF = 2500;
  localparam int CFG_PERIOD = 2 * CFG_HALF;

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CONFIGURATION   = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] ARM             = 12'h00C;
  localparam logic [11:0] ROW_BEATS       = 12'h010;
  localparam logic [11:0] EXPERT_SHIFT    = 12'h014;
  localparam logic [11:0] ERROR           = 12'h018;
  localparam logic [11:0] FIRST_ERROR     = 12'h01C;
  localparam logic [11:0] DROP_COUNT      = 12'h020;
  localparam logic [11:0] LATENCY         = 12'h024;
  localparam logic [11:0] BATCH_SIZE      = 12'h028;
  localparam logic [11:0] TOKENS_COUNTED  = 12'h030;
  localparam logic [11:0] FLITS_SENT      = 12'h034;
  localparam logic [11:0] BEATS_WRITTEN   = 12'h038;
  localparam logic [11:0] TOKENS_RELEASED = 12'h03C;
  localparam logic [11:0] SRC_BASE_LO_0   = 12'h040;
  localparam logic [11:0] EXPERT_MAP      = 12'h400;
  localparam logic [11:0] OFFSET_TABLE_0  = 12'h800;
  localparam logic [11:0] OFFSET_TABLE_1  = 12'hC00;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst;
  logic cfg_rst;
  logic core_reset_sync;
  logic cfg_reset_sync;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;

  logic        xreq;
  logic        xwe;
  logic [11:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic        xerr;
  logic [31:0] xrdata;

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
  logic [5:0]       map_read_word;
  logic             ofs_rd_req;
  logic             ofs_rd_parity;
  logic [7:0]       ofs_rd_addr;
  logic             ofs_rd_ack;
  logic [31:0]      ofs_rd_data;

  logic             tok_valid = 1'b0;
  logic [1:0][11:0] batch_tokens = '0;
  logic             err_index = 1'b0;
  logic             latency_valid = 1'b0;
  logic [15:0]      latency_cycles = '0;
  logic             count_active = 1'b0;
  logic             scan_active = 1'b0;
  logic             assign_active = 1'b0;
  logic             next_parity = 1'b0;
  logic [1:0]       in_flight = '0;
  logic             flit_sent = 1'b0;
  logic             err_read = 1'b0;
  logic             release_done = 1'b0;
  logic             release_parity = 1'b0;
  logic             token_released = 1'b0;
  logic             beat_written = 1'b0;
  logic             err_write = 1'b0;
  logic             err_broken = 1'b0;
  logic             err_duplicate = 1'b0;
  logic             err_drop = 1'b0;
  logic             first_error_valid = 1'b0;
  logic [17:0]      first_error = '0;

  int checks = 0;
  int failures = 0;
  int offset_delay = 3;
  bit host_active = 1'b0;
  bit reset_seen = 1'b0;

  // clocks, with a random phase between them
  initial begin
    int seed;
    int phase;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    phase = $urandom_range(CFG_PERIOD - 1);
    #(phase);
    forever begin
      #(CFG_HALF) cfg_clk = ~cfg_clk;
    end
  end

  always #(CLK_HALF) clk = ~clk;

  // reset synchronizers as in the top
  sync_bit #(.STAGES(3)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  sync_bit #(.STAGES(2)) u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_sync)
  );

  assign rst = !core_reset_sync;
  assign cfg_rst = !cfg_reset_sync;

  cfg_port u_cfg_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (cfg_rst),
    .rst_n     (rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_err   (cfg_err),
    .cfg_rdata (cfg_rdata),
    .xreq      (xreq),
    .xwe       (xwe),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xerr      (xerr),
    .xrdata    (xrdata)
  );

  regs #(
    .NUM_LANES     (8),
    .LINK_TX_DEPTH (64)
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
    .release_done      (release_done),
    .release_parity    (release_parity),
    .token_released    (token_released),
    .beat_written      (beat_written),
    .err_write         (err_write),
    .err_broken        (err_broken),
    .err_duplicate     (err_duplicate),
    .err_drop          (err_drop),
    .first_error_valid (first_error_valid),
    .first_error       (first_error)
  );

  // expert map model, identity after reset, read data one cycle after the word
  logic [31:0] map_words [64];

  function automatic logic [31:0] identity_word(int word);
    return {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int word = 0; word < 64; word++) begin
        map_words[word] <= identity_word(word);
      end
    end else if (map_wr_valid) begin
      map_words[map_wr_word] <= map_wr_data;
    end
    map_read_word <= map_rd_word;
    map_rd_data <= map_words[map_read_word];
  end

  // offset table model with a settable answer delay
  function automatic logic [31:0] offset_word(logic parity, logic [7:0] slot);
    return {7'h5A, parity, slot, 8'h3C, ~slot};
  endfunction

  int offset_wait;
  bit offset_pending;

  always_ff @(posedge clk) begin
    ofs_rd_ack <= 1'b0;
    if (rst) begin
      offset_pending <= 1'b0;
    end else if (offset_pending) begin
      if (offset_wait == 0) begin
        ofs_rd_ack <= 1'b1;
        ofs_rd_data <= offset_word(ofs_rd_parity, ofs_rd_addr);
        offset_pending <= 1'b0;
      end else begin
        offset_wait <= offset_wait - 1;
      end
    end else if (ofs_rd_req && !ofs_rd_ack) begin
      offset_pending <= 1'b1;
      offset_wait <= offset_delay;
    end
  end

  // the core must never start an access that the host did not make
  always @(posedge clk) begin
    if (reset_seen && !rst && u_regs.state == u_regs.EXECUTE && !host_active) begin
      $error("core executed an access with no host request open");
      failures++;
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // clear pass after every core reset
  int clear_cycles = 0;
  logic [7:0] clear_expected = '0;

  always @(posedge clk) begin
    if (!reset_seen) begin
      clear_cycles <= 0;
    end else if (rst) begin
      clear_cycles <= 0;
      clear_expected <= '0;
    end else if (clear_valid) begin
      if (clear_addr != clear_expected) begin
        $error("clear_addr %0d, expected %0d", clear_addr, clear_expected);
        failures++;
      end
      if (init_done) begin
        $error("init_done during the clear pass");
        failures++;
      end
      clear_expected <= clear_expected + 8'd1;
      clear_cycles <= clear_cycles + 1;
    end else if (!init_done) begin
      $error("clear pass ended without init_done");
      failures++;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // four-phase access; gives up when the port is reset under it
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] read_data, output bit aborted);
    int waited;
    host_active = 1'b1;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (!cfg_ack && !aborted) begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        aborted = 1'b1;
      end
      if (waited > 400) begin
        $error("no acknowledge for address %h", address);
        failures++;
        $finish;
      end
    end
    if (!aborted) begin
      error = cfg_err;
      read_data = cfg_rdata;
    end
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 400) begin
        $error("acknowledge stuck for address %h", address);
        failures++;
        $finish;
      end
    end
    // an access whose request may still reach the core stays open until the core is quiet
    if (aborted) begin
      clk_cycles(16);
    end
    host_active = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic refused);
    logic error;
    logic [31:0] read_data;
    bit aborted;
    access(1'b1, address, data, error, read_data, aborted);
    check(error === refused, $sformatf("write %h to %h: err %b, expected %b", data, address, error, refused));
    check(read_data === 32'd0, $sformatf("write to %h returned data %h", address, read_data));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic error;
    logic [31:0] read_data;
    bit aborted;
    access(1'b0, address, 32'd0, error, read_data, aborted);
    check(error === 1'b0, $sformatf("read of %h refused", address));
    check(read_data === expected, $sformatf("read of %h: %h, expected %h", address, read_data, expected));
  endtask

  task automatic read_refused(input logic [11:0] address);
    logic error;
    logic [31:0] read_data;
    bit aborted;
    access(1'b0, address, 32'd0, error, read_data, aborted);
    check(error === 1'b1, $sformatf("read of %h not refused", address));
    check(read_data === 32'd0, $sformatf("refused read of %h returned %h", address, read_data));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    clk_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_init;
    while (!init_done || rst) begin
      @(posedge clk);
    end
  endtask

  task automatic check_reset_values;
    read_expect(ARM, 32'd0);
    read_expect(ROW_BEATS, 32'd256);
    read_expect(EXPERT_SHIFT, 32'd8);
    read_expect(SRC_BASE_LO_0, 32'd0);
    read_expect(EXPERT_MAP + 12'h004, identity_word(1));
  endtask

  // register map and write rules
  task automatic test_registers;
    read_expect(ID, 32'h4C5A_0100);
    read_expect(CONFIGURATION, 32'h0000_4008);
    read_expect(STATUS, 32'h0000_0001);
    check_reset_values();
    read_expect(ERROR, 32'd0);
    read_expect(FIRST_ERROR, 32'd0);
    read_expect(DROP_COUNT, 32'd0);
    read_expect(LATENCY, 32'd0);
    read_expect(BATCH_SIZE, 32'd0);

    count_active = 1'b1;
    assign_active = 1'b1;
    in_flight = 2'b10;
    read_expect(STATUS, 32'h0000_004B);
    count_active = 1'b0;
    scan_active = 1'b1;
    assign_active = 1'b0;
    next_parity = 1'b1;
    in_flight = 2'b01;
    read_expect(STATUS, 32'h0000_0035);
    scan_active = 1'b0;
    next_parity = 1'b0;
    in_flight = 2'b00;

    for (int address = 0; address < 'h060; address += 4) begin
      if (address == 'h02C) begin
        read_refused(12'(address));
        write_expect(12'(address), 32'd0, 1'b1);
      end
      read_refused(12'(address + 1));
      read_refused(12'(address + 2));
      write_expect(12'(address + 3), 32'd1, 1'b1);
    end
    read_refused(12'h060);
    read_refused(12'h3FC);
    read_refused(12'h500);
    read_refused(12'h7FC);
    write_expect(12'h200, 32'd1, 1'b1);

    write_expect(ID, 32'd0, 1'b1);
    write_expect(CONFIGURATION, 32'd0, 1'b1);
    write_expect(STATUS, 32'hFFFF_FFFF, 1'b1);
    write_expect(LATENCY, 32'd0, 1'b1);
    write_expect(BATCH_SIZE, 32'd0, 1'b1);
    write_expect(TOKENS_COUNTED, 32'd0, 1'b1);
    write_expect(FLITS_SENT, 32'd0, 1'b1);
    write_expect(BEATS_WRITTEN, 32'd0, 1'b1);
    write_expect(TOKENS_RELEASED, 32'd0, 1'b1);
    write_expect(OFFSET_TABLE_0, 32'd0, 1'b1);
    write_expect(OFFSET_TABLE_1 + 12'h3FC, 32'd0, 1'b1);

    // value rules
    write_expect(ROW_BEATS, 32'd0, 1'b1);
    write_expect(ROW_BEATS, 32'd257, 1'b1);
    write_expect(ROW_BEATS, 32'd511, 1'b1);
    read_expect(ROW_BEATS, 32'd256);
    write_expect(ROW_BEATS, 32'd1, 1'b0);
    read_expect(ROW_BEATS, 32'd1);
    check(row_beats == 9'd1, "row_beats output");
    write_expect(ROW_BEATS, 32'hFFFF_FE10, 1'b0);
    read_expect(ROW_BEATS, 32'd16);
    write_expect(ROW_BEATS, 32'd256, 1'b0);
    read_expect(ROW_BEATS, 32'd256);
    write_expect(EXPERT_SHIFT, 32'd9, 1'b1);
    write_expect(EXPERT_SHIFT, 32'd15, 1'b1);
    read_expect(EXPERT_SHIFT, 32'd8);
    write_expect(EXPERT_SHIFT, 32'd0, 1'b0);
    read_expect(EXPERT_SHIFT, 32'd0);
    check(expert_shift == 4'd0, "expert_shift output");
    write_expect(EXPERT_SHIFT, 32'hFFFF_FFF3, 1'b0);
    read_expect(EXPERT_SHIFT, 32'd3);

    // bases
    for (int parity = 0; parity < 2; parity++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [11:0] low;
        low = 12'('h040 + 16 * parity + 8 * kind);
        write_expect(low, 32'hDEAD_BEEF ^ 32'(parity * 3 + kind), 1'b0);
        write_expect(low + 12'd4, 32'h1234_5678 + 32'(parity * 2 + kind), 1'b0);
        read_expect(low, (32'hDEAD_BEEF ^ 32'(parity * 3 + kind)) & 32'hFFFF_FFC0);
        read_expect(low + 12'd4, (32'h1234_5678 + 32'(parity * 2 + kind)) & 32'h0000_FFFF);
      end
    end
    check(src_base[0] == {16'h5678, 26'(32'hDEAD_BEEF >> 6)}, "src_base[0] output");
    check(result_base[1] == {16'h567B, 26'((32'hDEAD_BEEF ^ 32'd4) >> 6)}, "result_base[1] output");

    // arm rules
    write_expect(ARM, 32'h1, 1'b0);
    read_expect(ARM, 32'h1);
    check(armed == 2'b01, "armed output");
    write_expect(ARM, 32'h1, 1'b1);
    write_expect(ARM, 32'h3, 1'b1);
    read_expect(ARM, 32'h1);
    write_expect(ARM, 32'h0, 1'b0);
    read_expect(ARM, 32'h1);
    write_expect(SRC_BASE_LO_0, 32'hFFFF_FFC0, 1'b1);
    write_expect(SRC_BASE_LO_0 + 12'h004, 32'h0, 1'b1);
    write_expect(SRC_BASE_LO_0 + 12'h008, 32'h0, 1'b1);
    write_expect(SRC_BASE_LO_0 + 12'h00C, 32'h0, 1'b1);
    read_expect(SRC_BASE_LO_0, (32'hDEAD_BEEF) & 32'hFFFF_FFC0);
    write_expect(SRC_BASE_LO_0 + 12'h010, 32'h0000_0040, 1'b0);
    read_expect(SRC_BASE_LO_0 + 12'h010, 32'h0000_0040);
    write_expect(ROW_BEATS, 32'd8, 1'b1);
    write_expect(EXPERT_SHIFT, 32'd4, 1'b1);
    write_expect(EXPERT_MAP, 32'h0, 1'b1);
    read_expect(ROW_BEATS, 32'd256);
    read_expect(EXPERT_SHIFT, 32'd3);
    read_expect(EXPERT_MAP, identity_word(0));
    write_expect(ARM, 32'h2, 1'b0);
    read_expect(ARM, 32'h3);
    write_expect(SRC_BASE_LO_0 + 12'h010, 32'h0, 1'b1);
    release_parity = 1'b0;
    pulse(release_done, 1);
    read_expect(ARM, 32'h2);
    write_expect(SRC_BASE_LO_0, 32'h0000_0080, 1'b0);
    write_expect(ROW_BEATS, 32'd8, 1'b1);
    release_parity = 1'b1;
    pulse(release_done, 1);
    read_expect(ARM, 32'h0);
    write_expect(ROW_BEATS, 32'd8, 1'b0);
    read_expect(ROW_BEATS, 32'd8);

    // expert map
    write_expect(EXPERT_MAP + 12'h0FC, 32'hA1B2_C3D4, 1'b0);
    read_expect(EXPERT_MAP + 12'h0FC, 32'hA1B2_C3D4);
    read_expect(EXPERT_MAP + 12'h0F8, identity_word(62));
    read_refused(EXPERT_MAP + 12'h0FD);

    // offset tables, fast and slow answers
    read_expect(OFFSET_TABLE_0 + 12'h01C, offset_word(1'b0, 8'd7));
    read_expect(OFFSET_TABLE_1 + 12'h3FC, offset_word(1'b1, 8'd255));
    offset_delay = 200;
    read_expect(OFFSET_TABLE_1 + 12'h010, offset_word(1'b1, 8'd4));
    offset_delay = 0;
    read_expect(OFFSET_TABLE_0, offset_word(1'b0, 8'd0));
    offset_delay = 3;
  endtask

  // status and event registers
  task automatic test_events;
    pulse(err_index, 1);
    pulse(err_drop, 2);
    read_expect(ERROR, 32'h0000_0009);
    pulse(err_read, 1);
    pulse(err_write, 1);
    pulse(err_broken, 1);
    pulse(err_duplicate, 1);
    read_expect(ERROR, 32'h0000_003F);
    write_expect(ERROR, 32'hFFFF_FFD5, 1'b0);
    read_expect(ERROR, 32'h0000_002A);
    write_expect(ERROR, 32'h0000_003F, 1'b0);
    read_expect(ERROR, 32'h0000_0000);

    read_expect(DROP_COUNT, 32'd3);
    @(negedge clk);
    err_drop = 1'b1;
    err_duplicate = 1'b1;
    @(negedge clk);
    err_drop = 1'b0;
    err_duplicate = 1'b0;
    read_expect(DROP_COUNT, 32'd5);
    write_expect(DROP_COUNT, 32'd77, 1'b0);
    read_expect(DROP_COUNT, 32'd0);
    @(negedge clk);
    err_drop = 1'b1;
    err_duplicate = 1'b1;
    repeat (32770) @(negedge clk);
    err_drop = 1'b0;
    err_duplicate = 1'b0;
    read_expect(DROP_COUNT, 32'h0000_FFFF);
    pulse(err_drop, 1);
    read_expect(DROP_COUNT, 32'h0000_FFFF);
    write_expect(DROP_COUNT, 32'd0, 1'b0);
    read_expect(DROP_COUNT, 32'd0);

    first_error = 18'h2A5C3;
    pulse(first_error_valid, 1);
    first_error = 18'h15A3C;
    pulse(first_error_valid, 1);
    read_expect(FIRST_ERROR, {1'b1, 18'h2A5C3, 13'd0});
    write_expect(FIRST_ERROR, 32'd0, 1'b0);
    read_expect(FIRST_ERROR, 32'd0);
    pulse(first_error_valid, 1);
    read_expect(FIRST_ERROR, {1'b1, 18'h15A3C, 13'd0});
    write_expect(FIRST_ERROR, 32'hFFFF_FFFF, 1'b0);
    read_expect(FIRST_ERROR, 32'd0);

    latency_cycles = 16'd273;
    pulse(latency_valid, 1);
    latency_cycles = 16'd999;
    read_expect(LATENCY, 32'h8000_0111);

    batch_tokens[0] = 12'd2048;
    batch_tokens[1] = 12'd17;
    read_expect(BATCH_SIZE, 32'h0011_0800);

    read_expect(TOKENS_COUNTED, 32'd0);
    pulse(tok_valid, 5);
    pulse(flit_sent, 6);
    pulse(beat_written, 7);
    pulse(token_released, 8);
    @(negedge clk);
    tok_valid = 1'b1;
    repeat (100) @(negedge clk);
    tok_valid = 1'b0;
    read_expect(TOKENS_COUNTED, 32'd105);
    read_expect(FLITS_SENT, 32'd6);
    read_expect(BEATS_WRITTEN, 32'd7);
    read_expect(TOKENS_RELEASED, 32'd8);
  endtask

  // core reset started in each cfg_clk cycle of a transfer
  int refused_in_reset = 0;
  int completed_in_reset = 0;

  task automatic test_core_reset;
    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < 12; delay++) begin
        logic error;
        logic [31:0] read_data;
        bit aborted;
        wait_init();
        fork
          access(1'(write), write != 0 ? ROW_BEATS : ID, 32'd7, error, read_data, aborted);
          begin
            @(posedge cfg_req);
            #(delay * CFG_PERIOD + $urandom_range(CFG_PERIOD - 1));
            core_reset(64);
          end
        join
        if (error) begin
          refused_in_reset++;
        end else begin
          completed_in_reset++;
        end
        if (write == 0 && !error) begin
          check(read_data == 32'h4C5A_0100, $sformatf("read in core reset, delay %0d: %h", delay, read_data));
        end
        if (error) begin
          check(read_data == 32'd0, "refused access returned data");
        end

        // the first access after the reset either meets the port still in reset or works
        access(1'b0, ID, 32'd0, error, read_data, aborted);
        check(error || read_data == 32'h4C5A_0100, $sformatf("first read after core reset: %h", read_data));
        wait_init();
        check_reset_values();
      end
    end

    // accesses during a long core reset are refused
    fork
      core_reset(400);
      begin
        logic error;
        logic [31:0] read_data;
        bit aborted;
        clk_cycles(30);
        access(1'b1, ROW_BEATS, 32'd9, error, read_data, aborted);
        check(error, "write during core reset not refused");
        access(1'b0, ID, 32'd0, error, read_data, aborted);
        check(error && read_data == 32'd0, "read during core reset not refused");
      end
    join
    wait_init();
    check_reset_values();
    $display("core reset during a transfer: %0d refused, %0d completed", refused_in_reset, completed_in_reset);
    check(refused_in_reset > 0 && completed_in_reset > 0, "core reset test missed one of its outcomes");
  endtask

  // register-port reset started in each cfg_clk cycle of a transfer
  task automatic test_cfg_reset;
    for (int slow = 0; slow < 2; slow++) begin
      offset_delay = slow ? 300 : 3;
      for (int delay = 0; delay < 12; delay++) begin
        logic error;
        logic [31:0] read_data;
        logic [31:0] beats;
        bit aborted;
        fork
          begin
            if (slow) begin
              access(1'b0, OFFSET_TABLE_1 + 12'h008, 32'd0, error, read_data, aborted);
            end else begin
              access(1'b1, ROW_BEATS, 32'(delay + 1), error, read_data, aborted);
            end
          end
          begin
            @(posedge cfg_req);
            #(delay * CFG_PERIOD + $urandom_range(CFG_PERIOD - 1));
            cfg_rst_n = 1'b0;
            cfg_cycles(8);
            @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
          end
        join
        if (!aborted && slow) begin
          check(!error && read_data == offset_word(1'b1, 8'd2), "offset read across register-port reset");
        end
        if (!aborted && !slow) begin
          check(!error, "write across register-port reset refused");
        end
        host_active = 1'b1;
        read_expect(ID, 32'h4C5A_0100);
        read_expect(EXPERT_SHIFT, 32'd8);
        if (!slow) begin
          access(1'b0, ROW_BEATS, 32'd0, error, beats, aborted);
          check(!error && (beats == 32'(delay + 1) || beats == 32'd256 || beats == 32'(delay)),
                $sformatf("ROW_BEATS after register-port reset: %0d", beats));
        end
        host_active = 1'b0;
      end
    end
    offset_delay = 3;
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_cycles(64);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge rst);
    clk_cycles(2);
    check(clear_valid && !init_done, "clear pass did not start");
    wait_init();
    check(clear_cycles == 256, $sformatf("clear pass took %0d cycles", clear_cycles));

    test_registers();
    $display("%0t done test_registers checks %0d failures %0d", $time, checks, failures);
    test_events();
    $display("%0t done test_events checks %0d failures %0d", $time, checks, failures);
    test_core_reset();
    $display("%0t done test_core_reset checks %0d failures %0d", $time, checks, failures);
    write_expect(ROW_BEATS, 32'd256, 1'b0);
    test_cfg_reset();
    $display("%0t done test_cfg_reset checks %0d failures %0d", $time, checks, failures);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
