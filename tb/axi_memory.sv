`timescale 1ns/1ps
module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arid,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [3:0]   axi_rid,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awid,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  output logic [3:0]   axi_bid
);
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;

  typedef struct {
    int batch;
    int token;
    int beat;
    int beats;
    address_t address;
    longint ready;
  } read_burst_t;

  typedef struct {
    int batch;
    int token;
    int slot;
    int beat;
    int beats;
    int good_beats;
    bit last_of_row;
    bit started;
    bit address_accepted;
    longint ready;
  } write_burst_t;

  prng random;
  bit ar_waiting = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  logic [55:0] ar_held = '0;
  logic [55:0] aw_held = '0;
  logic [512:0] w_held = '0;

  // next read the block must issue
  int read_batch = 0;
  int read_token = 0;
  int read_beat = 0;
  read_burst_t reads[$];
  int read_index = 0;

  // next write burst, as a beat of the head of expected_writes
  int write_beat = 0;
  bit address_taken_early = 0;
  logic [47:0] early_address = '0;
  logic [7:0] early_length = '0;
  write_burst_t writes[$];
  int write_index = 0;
  write_burst_t responses[$];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 11 + 2);
  end


  function automatic void clear();
    read_batch = 0;
    read_token = 0;
    read_beat = 0;
    reads.delete();
    read_index = 0;
    write_beat = 0;
    address_taken_early = 0;
    writes.delete();
    write_index = 0;
    responses.delete();
  endfunction

  // read address channel

  function automatic void take_read();
    edm_batch batch;
    address_t address;
    int beats;
    if (axi_arsize !== 3'd6 || axi_arburst !== 2'd1 || axi_arid !== 4'd0)
      fail($sformatf("AR size %0d burst %0d id %0d", axi_arsize, axi_arburst, axi_arid));
    if (axi_araddr[5:0] !== 6'd0)
      fail($sformatf("AR address %012h is not 64-byte aligned", axi_araddr));
    if (crosses_4k(axi_araddr, int'(axi_arlen) + 1))
      fail($sformatf("AR at %012h of %0d beats crosses 4 KB", axi_araddr, int'(axi_arlen) + 1));
    if (int'(axi_arlen) > 63)
      fail($sformatf("AR of %0d beats", int'(axi_arlen) + 1));
    if (read_batch >= batches.size()) begin
      fail($sformatf("AR at %012h with no token row left to read", axi_araddr));
      return;
    end
    batch = batches[read_batch];
    address = batch.source_address(read_token, read_beat);
    beats = burst_beats(address, batch.row_beats - read_beat);
    if (axi_araddr !== address || int'(axi_arlen) != beats - 1)
      fail($sformatf("AR %012h len %0d, expected %012h len %0d (batch %0d token %0d beat %0d)",
                     axi_araddr, axi_arlen, address, beats - 1, read_batch, read_token, read_beat));
    if (batch.accept_cycle[read_token] < 0 || batch.accept_cycle[read_token] >= cycle)
      fail($sformatf("AR for batch %0d token %0d before its router beat was accepted", read_batch, read_token));
    // the data is that of the address on the pins, so a wrong address also shows in the data flits
    reads.push_back('{read_batch, read_token, read_beat, beats, axi_araddr,
                      cycle + random.range(read_latency_min, read_latency_max)});
    read_beat += beats;
    if (read_beat == batch.row_beats) begin
      read_beat = 0;
      read_token++;
      if (read_token == batch.tokens) begin
        read_token = 0;
        read_batch++;
      end
    end
  endfunction

  // read data channel

  function automatic void read_done();
    read_burst_t head;
    edm_batch batch;
    head = reads[0];
    batch = batches[head.batch];
    read_index++;
    if (read_index == head.beats) begin
      void'(reads.pop_front());
      read_index = 0;
      if (head.beat + head.beats == batch.row_beats) batch.read_done_cycle[head.token] = cycle;
    end
  endfunction

  function automatic void drive_read();
    read_burst_t head;
    edm_batch batch;
    int beat;
    if (reads.size() == 0 || reads[0].ready > cycle || random.percent(r_stall_percent)) begin
      axi_rvalid <= 0;
      return;
    end
    head = reads[0];
    batch = batches[head.batch];
    beat = head.beat + read_index;
    axi_rvalid <= 1;
    axi_rdata <= source_beat(head.address + 48'(read_index) * 48'd64);
    axi_rlast <= read_index == head.beats - 1;
    axi_rresp <= 2'd0;
    axi_rid <= 4'd0;
    if (batch.read_error_beat[head.token] == beat) begin
      case (batch.read_error_kind[head.token])
        1: axi_rresp <= 2'd2;
        2: axi_rresp <= 2'd3;
        default: axi_rid <= 4'd1;
      endcase
      batch.poison[head.token] = 1;
      expected_error[ERROR_READ] = 1;
    end
  endfunction

  // write address channel

  function automatic void take_write();
    write_row_t row;
    edm_batch batch;
    address_t address;
    int beats;
    int waiting;
    if (axi_awsize !== 3'd6 || axi_awburst !== 2'd1 || axi_awid !== 4'd1)
      fail($sformatf("AW size %0d burst %0d id %0d", axi_awsize, axi_awburst, axi_awid));
    if (axi_awaddr[5:0] !== 6'd0)
      fail($sformatf("AW address %012h is not 64-byte aligned", axi_awaddr));
    if (crosses_4k(axi_awaddr, int'(axi_awlen) + 1))
      fail($sformatf("AW at %012h of %0d beats crosses 4 KB", axi_awaddr, int'(axi_awlen) + 1));
    if (int'(axi_awlen) > 63)
      fail($sformatf("AW of %0d beats", int'(axi_awlen) + 1));
    if (expected_writes.size() == 0) begin
      fail($sformatf("AW at %012h with no result row to write", axi_awaddr));
      return;
    end
    row = expected_writes[0];
    batch = batches[row.batch];
    address = batch.result_address(row.token, row.slot, write_beat);
    beats = burst_beats(address, batch.row_beats - write_beat);
    if (axi_awaddr !== address || int'(axi_awlen) != beats - 1)
      fail($sformatf("AW %012h len %0d, expected %012h len %0d (batch %0d token %0d slot %0d beat %0d)",
                     axi_awaddr, axi_awlen, address, beats - 1, row.batch, row.token, row.slot, write_beat));
    writes.push_back('{row.batch, row.token, row.slot, write_beat, beats, row.good_beats,
                       write_beat + beats == batch.row_beats, 0, 1, 0});
    waiting = 0;
    foreach (writes[i]) if (!writes[i].started) waiting++;
    if (waiting > 16) fail($sformatf("AW ahead of W by %0d bursts", waiting));
    write_beat += beats;
    if (write_beat == batch.row_beats) begin
      write_beat = 0;
      void'(expected_writes.pop_front());
    end
  endfunction

  // write data channel

  function automatic void take_data();
    write_burst_t head;
    edm_batch batch;
    int beat;
    beat_t expected;
    if (writes.size() == 0) begin
      if (axi_awvalid !== 1'b1 || address_taken_early) begin
        fail("W beat with no write address issued");
        return;
      end
      take_write();
      if (writes.size() > 0) writes[$].address_accepted = 0;
      address_taken_early = 1;
      early_address = axi_awaddr;
      early_length = axi_awlen;
      if (writes.size() == 0) return;
    end
    writes[0].started = 1;
    head = writes[0];
    batch = batches[head.batch];
    beat = head.beat + write_index;
    expected = beat < head.good_beats ? result_beat(head.batch, batch.parity, head.token, head.slot, beat) : '0;
    if (axi_wdata !== expected)
      fail($sformatf("W data of batch %0d token %0d slot %0d beat %0d: %h..., expected %h...",
                     head.batch, head.token, head.slot, beat, axi_wdata[63:0], expected[63:0]));
    if (axi_wstrb !== '1) fail($sformatf("W strobes %h", axi_wstrb));
    if (axi_wlast !== (write_index == head.beats - 1))
      fail($sformatf("W last %b on beat %0d of a %0d-beat burst", axi_wlast, write_index, head.beats));
    beats_written++;
    if (first_write_cycle < 0) first_write_cycle = cycle;
    last_write_cycle = cycle;
    write_index++;
    if (write_index == head.beats) begin
      head.ready = cycle + random.range(write_latency_min, write_latency_max);
      responses.push_back(head);
      void'(writes.pop_front());
      write_index = 0;
    end
  endfunction

  // write response channel

  function automatic void response_done();
    write_burst_t head;
    edm_batch batch;
    int row;
    head = responses.pop_front();
    batch = batches[head.batch];
    row = head.token * SLOTS + head.slot;
    if (axi_bresp != 2'd0 || axi_bid != 4'd1) begin
      expected_error[ERROR_WRITE] = 1;
      record_first_error(0, axi_bresp, batch.parity, head.token, head.slot);
      mark_batch_error(batch, head.token);
    end
    if (head.last_of_row) begin
      batch.row_done_cycle[row] = cycle;
      batch.rows_done[head.token]++;
      if (batch.rows_done[head.token] == SLOTS) batch.token_done_cycle[head.token] = cycle;
    end
  endfunction

  function automatic void drive_response();
    write_burst_t head;
    edm_batch batch;
    if (responses.size() == 0) begin
      axi_bvalid <= 0;
      return;
    end
    if (responses[0].ready > cycle || !responses[0].address_accepted || random.percent(b_stall_percent)) begin
      axi_bvalid <= 0;
      return;
    end
    head = responses[0];
    batch = batches[head.batch];
    axi_bvalid <= 1;
    axi_bresp <= 2'd0;
    axi_bid <= 4'd1;
    if (head.last_of_row)
      case (batch.write_error_kind[head.token * SLOTS + head.slot])
        1: axi_bresp <= 2'd2;
        2: axi_bresp <= 2'd3;
        3: axi_bid <= 4'd0;
        default: ;
      endcase
  endfunction

  always @(posedge clk) begin
    memory_idle = reads.size() == 0 && writes.size() == 0 && responses.size() == 0;
    if (!rst_n) begin
      clear();
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      axi_arready <= 1;
      axi_awready <= 1;
      axi_wready <= 1;
      axi_rvalid <= 0;
      axi_rdata <= '0;
      axi_rresp <= '0;
      axi_rlast <= 0;
      axi_rid <= '0;
      axi_bvalid <= 0;
      axi_bresp <= '0;
      axi_bid <= '0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready) take_read();
      if (axi_rvalid && axi_rready === 1'b1) read_done();
      if (axi_awvalid === 1'b1 && axi_awready) begin
        if (!address_taken_early) take_write();
        else if (axi_awaddr !== early_address || axi_awlen !== early_length)
          fail($sformatf("AW %012h len %0d changed from %012h len %0d while its data was taken",
                         axi_awaddr, axi_awlen, early_address, early_length));
        address_taken_early = 0;
        foreach (writes[i]) writes[i].address_accepted = 1;
        foreach (responses[i]) responses[i].address_accepted = 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready) take_data();
      if (axi_bvalid && axi_bready === 1'b1) response_done();

      if (ar_waiting && (axi_arvalid !== 1'b1 || {axi_araddr, axi_arlen} !== ar_held))
        fail("AR changed or fell before its handshake");
      if (aw_waiting && (axi_awvalid !== 1'b1 || {axi_awaddr, axi_awlen} !== aw_held))
        fail("AW changed or fell before its handshake");
      if (w_waiting && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wlast} !== w_held))
        fail("W changed or fell before its handshake");
      ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
      ar_held = {axi_araddr, axi_arlen};
      aw_waiting = axi_awvalid === 1'b1 && !axi_awready;
      aw_held = {axi_awaddr, axi_awlen};
      w_waiting = axi_wvalid === 1'b1 && !axi_wready;
      w_held = {axi_wdata, axi_wlast};

      if (axi_rvalid && axi_rready !== 1'b1) fail("axi_rready is low while a read beat waits");
      if (axi_bvalid && axi_bready !== 1'b1) fail("axi_bready is low while a write response waits");

      if (!(axi_rvalid && axi_rready !== 1'b1)) drive_read();
      if (!(axi_bvalid && axi_bready !== 1'b1)) drive_response();
      axi_arready <= !ar_hold && !random.percent(ar_stall_percent);
      axi_awready <= !random.percent(aw_stall_percent);
      axi_wready <= !random.percent(w_stall_percent);
    end
  end

endmodule
