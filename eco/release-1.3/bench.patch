--- a/model/lazulite_model_pkg.sv
+++ b/model/lazulite_model_pkg.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] REG_EXPERT_MAP     = 12'h400;
   localparam logic [11:0] REG_OFFSET_TABLE   = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C5A_0101;
 
   // error register bits
   localparam int ERROR_INDEX = 0;
@@ -41,6 +41,7 @@
   localparam int ERROR_DROP = 3;
   localparam int ERROR_BROKEN = 4;
   localparam int ERROR_DUPLICATE = 5;
+  localparam int ERROR_EXCESS_CREDIT = 6;
 
   // flit kinds
   localparam logic [1:0] KIND_DATA = 2'b01;
@@ -51,6 +52,13 @@
     return REG_SRC_BASE_LO + 12'(parity) * 12'h10 + 12'(result) * 12'h8 + 12'(high) * 12'h4;
   endfunction
 
+  // transmit credit count over one cycle; a credit that would lift it above the depth is ignored and
+  // reported as excess, while a credit in the cycle of a take is not
+  function automatic int tx_credits_next(int count, bit take, bit credit, output bit excess);
+    excess = credit && !take && count >= LINK_TX_DEPTH;
+    return count - int'(take) + int'(credit && !excess);
+  endfunction
+
   // deterministic data
 
   function automatic beat_t mix_beat(logic [63:0] key);
--- a/tb/lazulite_bench_pkg.sv
+++ b/tb/lazulite_bench_pkg.sv
@@ -40,7 +40,7 @@
   register_request register_requests[$];
 
   // sticky state expected in the registers
-  logic [5:0] expected_error = '0;
+  logic [6:0] expected_error = '0;
   int expected_drops = 0;
   bit first_error_valid = 0;
   bit first_error_broken = 0;
@@ -59,6 +59,14 @@
   longint last_data_flit_cycle = 0;
   longint first_write_cycle = 0;
   longint last_write_cycle = 0;
+  longint last_flit_cycle = 0;
+
+  // the block's transmit credit count as rebuilt from the pins, the flits the link controller holds, and
+  // the credits it returned with no flit behind them that the count ignored or that met a take
+  int tx_credits = LINK_TX_DEPTH;
+  int tx_outstanding = 0;
+  int excess_credits = 0;
+  int credits_meeting_takes = 0;
 
   // router beats waiting to be offered, in order
   typedef struct {
@@ -115,6 +123,8 @@
   int link_flood = 0;
   int link_hold_batch = -1;
   int link_hold_token = -1;
+  int link_unbacked_credits = 0;
+  bit link_unbacked_stream = 0;
   bit link_idle = 0;
   bit memory_idle = 0;
   int register_accesses = 0;
@@ -224,6 +234,9 @@
     last_data_flit_cycle = -1;
     first_write_cycle = -1;
     last_write_cycle = -1;
+    last_flit_cycle = -1;
+    excess_credits = 0;
+    credits_meeting_takes = 0;
   endfunction
 
   function automatic void record_first_error(bit broken, logic [1:0] response, bit parity, int token, int slot);
--- a/tb/lazulite_software.sv
+++ b/tb/lazulite_software.sv
@@ -796,6 +796,128 @@
       reg_write(REG_DROP_COUNT, 32'h0);
       expected_drops = 0;
       check_errors();
+
+      excess_credits_at_rest();
+      excess_credits_mid_traffic();
+    endtask
+
+    task wait_transmitter_still(int still_cycles, int limit);
+      longint start;
+      start = cycle;
+      while (cycle - last_flit_cycle < still_cycles || tx_outstanding > 0) begin
+        @(posedge bus.clk);
+        if (cycle - start > limit) begin
+          fail($sformatf("the transmitter did not stop within %0d cycles (%0d flits held)", limit, tx_outstanding));
+          break;
+        end
+      end
+    endtask
+
+    // with the credits held back the block fills the link and stops with the count at zero
+    task expect_link_full();
+      longint start;
+      start = cycle;
+      while (tx_outstanding < LINK_TX_DEPTH && cycle - start < 5000) @(posedge bus.clk);
+      wait_cycles(200);
+      if (tx_outstanding != LINK_TX_DEPTH || tx_credits != 0)
+        fail($sformatf("the block stopped with %0d flits at the link and %0d transmit credits, expected %0d and 0",
+                       tx_outstanding, tx_credits, LINK_TX_DEPTH));
+    endtask
+
+    // Credits with no flit behind them while the count is at the depth. FIRST_ERROR and DROP_COUNT first get
+    // values that the excess credits must leave alone, and bit 6 must clear on a write of 1 only.
+    task excess_credits_at_rest();
+      edm_batch marked;
+      edm_batch held;
+      int excess_seen;
+      configure(6, 4);
+      marked = make_batch(6);
+      marked.write_error_kind[2 * SLOTS + 5] = 2;
+      schedule(marked);
+      arm(marked);
+      link_send_flit(64'h0, '0);
+      wait_released(marked, 50000);
+      quiet_checks();
+      if (expected_error[ERROR_EXCESS_CREDIT] !== 1'b0 || excess_credits != 0)
+        fail("an ordinary credit was taken as excess");
+
+      excess_seen = excess_credits;
+      wait_transmitter_still(16, 1000);
+      link_unbacked_credits = 1;
+      wait_cycles(20);
+      if (excess_credits != excess_seen + 1) fail("the credit returned at rest was not counted as excess");
+      check_errors();
+      check_counters();
+      reg_write(REG_ERROR, 32'(expected_error) & 32'h3F);
+      expected_error[5:0] = '0;
+      check_errors();
+      reg_write(REG_ERROR, 32'h40);
+      expected_error[ERROR_EXCESS_CREDIT] = 0;
+      check_errors();
+
+      // three at once, then the count must still allow exactly the depth
+      excess_seen = excess_credits;
+      link_unbacked_credits = 3;
+      wait_cycles(20);
+      if (excess_credits != excess_seen + 3) fail("the credits returned at rest were not all counted as excess");
+      tx_hold = 1;
+      held = make_batch(4);
+      schedule(held);
+      arm(held);
+      expect_link_full();
+      tx_hold = 0;
+      wait_released(held, 50000);
+      quiet_checks();
+      reg_write(REG_ERROR, 32'h40);
+      expected_error[ERROR_EXCESS_CREDIT] = 0;
+      check_errors();
+    endtask
+
+    // The transmitter runs dry inside a batch while its results trickle in and are written. Credits then
+    // come in every cycle from rest through the restart, so the later ones meet takes, and must leave the
+    // count at the depth when they stop.
+    task excess_credits_mid_traffic();
+      edm_batch batch;
+      int excess_seen;
+      int met_seen;
+      longint start;
+      configure(6, 4);
+      rx_gap_percent = 90;
+      batch = make_batch(24);
+      schedule(batch);
+      arm(batch);
+      while (batch.token_sent_cycle[5] < 0) @(posedge bus.clk);
+      ar_hold = 1;
+      wait_transmitter_still(100, 20000);
+      if (batch.token_sent_cycle[batch.tokens - 1] >= 0 || batch.released == batch.tokens)
+        fail("the batch was not in flight when the transmitter stopped");
+
+      excess_seen = excess_credits;
+      met_seen = credits_meeting_takes;
+      tx_hold = 1;
+      link_unbacked_stream = 1;
+      wait_cycles(20);
+      ar_hold = 0;
+      start = cycle;
+      while (cycle - last_flit_cycle > 1 || credits_meeting_takes < met_seen + 8) begin
+        @(posedge bus.clk);
+        if (cycle - start > 2000) begin
+          fail("no flit met a credit returned in the same cycle");
+          break;
+        end
+      end
+      link_unbacked_stream = 0;
+      if (excess_credits < excess_seen + 20) fail($sformatf("%0d excess credits at rest", excess_credits - excess_seen));
+      if (batch.released == batch.tokens) fail("the batch was released before the credits stopped");
+      expect_link_full();
+      check_errors();
+      tx_hold = 0;
+      rx_gap_percent = 0;
+      wait_released(batch, 100000);
+      quiet_checks();
+      reg_write(REG_ERROR, 32'h40);
+      expected_error[ERROR_EXCESS_CREDIT] = 0;
+      check_errors();
     endtask
 
     // every register, the write rules, counters and offset tables
--- a/tb/link_controller.sv
+++ b/tb/link_controller.sv
@@ -21,6 +21,11 @@
   int tx_flit = 0;
   longint held_flits[$];
 
+  // credits driven on the last five edges, [4] the oldest, and those with no flit behind them
+  logic [4:0] credits_driven = '0;
+  logic [4:0] unbacked_driven = '0;
+  int prepaid_flits = 0;
+
   // receive side
   row_ref_t pool[$];
   result_flit_t job[$];
@@ -38,6 +43,13 @@
     tx_batch = 0;
     tx_flit = 0;
     held_flits.delete();
+    credits_driven = '0;
+    unbacked_driven = '0;
+    prepaid_flits = 0;
+    tx_credits = LINK_TX_DEPTH;
+    tx_outstanding = 0;
+    link_unbacked_credits = 0;
+    link_unbacked_stream = 0;
     pool.delete();
     job.delete();
     rx_credits = 0;
@@ -52,6 +64,22 @@
 
   // transmit checks
 
+  // The count is rebuilt four cycles late. A flit seen at this edge was taken as it entered the three
+  // output stages, in the cycle that counted the credit driven five edges ago (one more for the pin flop).
+  function automatic void count_transmit_credits(bit take);
+    bit excess;
+    if (take && tx_credits == 0) fail("flit taken with the transmit credit count at zero");
+    tx_credits = tx_credits_next(tx_credits, take, credits_driven[4], excess);
+    if (excess) begin
+      excess_credits++;
+      expected_error[ERROR_EXCESS_CREDIT] = 1;
+    end else if (unbacked_driven[4]) begin
+      // the block counted it, so it pays for the next flit
+      prepaid_flits++;
+      if (take) credits_meeting_takes++;
+    end
+  endfunction
+
   function automatic void take_flit();
     edm_batch batch;
     logic [63:0] header;
@@ -59,8 +87,13 @@
     bit check_data;
     int layout;
     flits_sent++;
-    if (held_flits.size() >= LINK_TX_DEPTH) fail("flit sent with no transmit credit");
-    held_flits.push_back(cycle);
+    last_flit_cycle = cycle;
+    if (prepaid_flits > 0) begin
+      prepaid_flits--;
+    end else begin
+      if (held_flits.size() >= LINK_TX_DEPTH) fail("flit sent with no transmit credit");
+      held_flits.push_back(cycle);
+    end
     if (tx_batch >= batches.size()) begin
       fail($sformatf("flit %s sent with no batch left to dispatch", hex64(link_tx_hdr)));
       return;
@@ -285,16 +318,26 @@
       link_rx_hdr <= '0;
       link_rx_data <= '0;
     end else begin
+      if (link_tx_valid !== 1'b0 && link_tx_valid !== 1'b1) fail("link_tx_valid is unknown");
+      count_transmit_credits(link_tx_valid === 1'b1);
       if (link_tx_valid === 1'b1) take_flit();
-      else if (link_tx_valid !== 1'b0) fail("link_tx_valid is unknown");
 
+      credits_driven = credits_driven << 1;
+      unbacked_driven = unbacked_driven << 1;
       if (!tx_hold && held_flits.size() > 0 && held_flits[0] + tx_credit_latency <= cycle &&
           !random.percent(tx_drain_stall_percent)) begin
         void'(held_flits.pop_front());
         link_tx_credit <= 1;
+        credits_driven[0] = 1;
+      end else if (link_unbacked_stream || (link_unbacked_credits > 0 && held_flits.size() == 0)) begin
+        if (!link_unbacked_stream) link_unbacked_credits--;
+        link_tx_credit <= 1;
+        credits_driven[0] = 1;
+        unbacked_driven[0] = 1;
       end else begin
         link_tx_credit <= 0;
       end
+      tx_outstanding = held_flits.size();
 
       if (link_rx_credit === 1'b1) begin
         rx_credits++;
