`timescale 1ns/1ps
module router_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rtr_valid,
  input  logic         rtr_ready,
  output logic [127:0] rtr_data
);
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;

  prng random;
  longint last_accept = -1;
  longint ending_accept = -1;
  int gap_left = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 7 + 1);
  end


  function automatic void accept_checks(edm_batch batch, int token);
    if (token == 0) begin
      batch.first_accept_cycle = cycle;
      if (batch.arm_cycle < 0 || batch.arm_cycle >= cycle)
        fail($sformatf("batch %0d took its first beat before its parity was armed", batch.number));
      if (batch.number >= 2)
        if (batches[batch.number - 2].released_cycle < 0 || batches[batch.number - 2].released_cycle >= cycle)
          fail($sformatf("batch %0d took its first beat while batch %0d of the same parity was in flight",
                         batch.number, batch.number - 2));

      // the scan of the previous batch alone takes 256 cycles before its assign pass can end
      if (batch.number >= 1)
        if (cycle <= batches[batch.number - 1].last_accept_cycle + 256)
          fail($sformatf("batch %0d took its first beat %0d cycles after the previous batch's last beat",
                         batch.number, cycle - batches[batch.number - 1].last_accept_cycle));
      if (cycle <= reset_release_cycle + CLEAR_CYCLES)
        fail("a router beat was accepted during the clear pass");
    end
    if (last_accept >= 0 && cycle - last_accept < (SLOTS + lanes - 1) / lanes)
      fail($sformatf("router beats accepted %0d cycles apart at %0d lanes", cycle - last_accept, lanes));
    batch.accept_cycle[token] = cycle;
    batch.accepted++;
    tokens_counted++;
    last_accept = cycle;
    if (token == batch.tokens - 1) begin
      batch.last_accept_cycle = cycle;
      ending_accept = cycle;
    end
  endfunction

  // rtr_ready may be high only while the next batch to count may start or is counting
  function automatic void ready_checks();
    int next;
    edm_batch batch;
    next = 0;
    while (next < batches.size() && batches[next].last_accept_cycle >= 0) next++;
    if (next == batches.size()) begin
      fail("rtr_ready is high with no batch armed");
      return;
    end
    batch = batches[next];
    if (batch.arm_cycle < 0) fail($sformatf("rtr_ready is high before batch %0d is armed", batch.number));
    if (next >= 2)
      if (batches[next - 2].released_cycle < 0)
        fail($sformatf("rtr_ready is high while batch %0d of the same parity is in flight", next - 2));
    if (next >= 1)
      if (cycle <= batches[next - 1].last_accept_cycle + 256)
        fail($sformatf("rtr_ready is high %0d cycles after the beat that ended batch %0d",
                       cycle - batches[next - 1].last_accept_cycle, next - 1));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      last_accept = -1;
      ending_accept = -1;
      gap_left = 0;
    end
    if (rst_n && ending_accept >= 0 && cycle == ending_accept + 1 && rtr_ready === 1'b1)
      fail("rtr_ready is high in the cycle after the beat that ended a batch");
    else if (rst_n && rtr_ready === 1'b1)
      ready_checks();

    if (rst_n && rtr_valid && rtr_ready === 1'b1) begin
      beat_ref_t head;
      head = router_queue.pop_front();
      accept_checks(batches[head.batch], head.token);
      if (router_gaps.size() > 0) gap_left = router_gaps.pop_front();
    end

    if (rtr_valid && rtr_ready !== 1'b1 && router_queue.size() > 0) begin
      rtr_data <= batches[router_queue[0].batch].router_beat(router_queue[0].token);
    end else if (gap_left > 0) begin
      gap_left--;
      rtr_valid <= 0;
      rtr_data <= '0;
    end else if (router_queue.size() > 0 && !random.percent(rtr_gap_percent)) begin
      rtr_valid <= 1;
      rtr_data <= batches[router_queue[0].batch].router_beat(router_queue[0].token);
    end else begin
      rtr_valid <= 0;
      rtr_data <= '0;
    end
  end

endmodule
