diff --git a/rtl/lazulite_edm.sv b/rtl/lazulite_edm.sv
index db71d00..3f78ba6 100644
--- a/rtl/lazulite_edm.sv
+++ b/rtl/lazulite_edm.sv
@@ -186,6 +186,7 @@ module lazulite_edm #(
   logic         tx_batch_parity;
   logic         flit_sent;
   logic         err_read;
+  logic         err_credit;
   logic         fill_valid;
   logic [1:0]   fill_bank;
   logic [7:0]   fill_beat;
@@ -328,6 +329,7 @@ module lazulite_edm #(
     .in_flight         (in_flight),
     .flit_sent         (flit_sent),
     .err_read          (err_read),
+    .err_credit        (err_credit),
     .release_done      (release_done),
     .release_parity    (release_parity),
     .token_released    (token_released),
@@ -596,6 +598,7 @@ module lazulite_edm #(
     .tx_batch_start  (tx_batch_start),
     .tx_batch_parity (tx_batch_parity),
     .flit_sent       (flit_sent),
+    .err_credit      (err_credit),
     .row_valid       (row_valid),
     .row_parity      (row_parity),
     .row_token       (row_token),
diff --git a/rtl/link_tx.sv b/rtl/link_tx.sv
index 3fc2ab7..4346732 100644
--- a/rtl/link_tx.sv
+++ b/rtl/link_tx.sv
@@ -24,6 +24,7 @@ module link_tx #(
   output logic                  tx_batch_start,
   output logic                  tx_batch_parity,
   output logic                  flit_sent,
+  output logic                  err_credit,
 
   input  logic                  row_valid,
   input  logic                  row_parity,
@@ -55,6 +56,8 @@ module link_tx #(
 
   // credits
   logic       credit_return;
+  logic       excess_credit;
+  logic       credit_accepted;
   logic [7:0] credits;
   logic [7:0] credits_next;
   logic       credit_ok;
@@ -202,7 +205,17 @@ module link_tx #(
     end
   end
 
-  assign credits_next = credits - {7'd0, issue} + {7'd0, credit_return};
+  // a credit that would raise a full count is dropped and reported; one that meets a
+  // flit taking a credit in the same cycle leaves the count as it is
+  assign excess_credit = credit_return && !issue && credits == DEPTH;
+  assign credit_accepted = credit_return && !excess_credit;
+  assign credits_next = credits - {7'd0, issue} + {7'd0, credit_accepted};
+
+  // The report is registered once, because the error flags lie across the macro field.
+  // It needs no reset: credit_return is held low in reset, so it is low long before the end.
+  always_ff @(posedge clk) begin
+    err_credit <= excess_credit;
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/regs.sv b/rtl/regs.sv
index d886d39..955bd36 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -45,6 +45,7 @@ module regs #(
 
   input  logic             flit_sent,
   input  logic             err_read,
+  input  logic             err_credit,
 
   input  logic             release_done,
   input  logic             release_parity,
@@ -58,7 +59,7 @@ module regs #(
   input  logic [17:0]      first_error
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4C5A_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h4C5A_0101;
 
   localparam logic [4:0] ID              = 5'd0;
   localparam logic [4:0] CONFIGURATION   = 5'd1;
@@ -111,8 +112,9 @@ module regs #(
   logic        answer;
   logic [31:0] response;
 
-  logic [5:0]  error_flags;
-  logic [5:0]  error_events;
+  logic [6:0]  error_flags;
+  logic [6:0]  error_events;
+  logic [6:0]  error_clear;
   logic        first_error_held;
   logic [17:0] first_error_fields;
   logic [15:0] drop_count;
@@ -199,7 +201,7 @@ module regs #(
           end
           ERROR: begin
             refused = 1'b0;
-            read_value = {26'd0, error_flags};
+            read_value = {25'd0, error_flags};
           end
           FIRST_ERROR: begin
             refused = 1'b0;
@@ -402,15 +404,17 @@ module regs #(
   end
 
   // sticky errors
-  assign error_events = {err_duplicate, err_broken, err_drop, err_write, err_read, err_index};
+  assign error_events = {err_credit, err_duplicate, err_broken, err_drop, err_write, err_read, err_index};
+
+  // the clear is a mask rather than a branch, so that an event before the first register
+  // access sets its bit in the gates too, while the captured address is still unknown
+  assign error_clear = register_write && index == ERROR ? access_data[6:0] : 7'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       error_flags <= '0;
-    end else if (register_write && index == ERROR) begin
-      error_flags <= (error_flags & ~access_data[5:0]) | error_events;
     end else begin
-      error_flags <= error_flags | error_events;
+      error_flags <= (error_flags & ~error_clear) | error_events;
     end
   end
 
