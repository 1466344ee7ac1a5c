B stepping: sequence wrap to 1 and STATUS.DEAD_SUBSCRIPTION

--- a/rtl/erg_ctrl.sv
+++ b/rtl/erg_ctrl.sv
@@ -86,6 +86,7 @@
   logic              status_core_reset;
   logic              status_lost_overwrite;
   logic              status_framing;
+  logic              status_dead_subscription;
   logic              event_increment;
   logic              framing_increment;
   logic [2:0]        message_increment;
@@ -240,9 +241,8 @@
     end
   end
 
-  // dead-subscription hooks
-  // these drive nothing in this revision and are kept for the B-stepping sticky bit, which is built
-  // from the spare cluster beside this register
+  // dead subscription
+  // the set and clear stay kept, because B0 builds the flag from spare cells on these two nets
   (* keep *) logic dead_subscription_event;
   (* keep *) logic status_clear_dead_subscription;
 
@@ -256,6 +256,15 @@
 
   assign status_clear_dead_subscription = status_write & access_wdata[3];
 
+  // no enable, because the spare flop that holds this bit sits on an ungated clk_core leaf
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_dead_subscription <= 1'b0;
+    end else begin
+      status_dead_subscription <= dead_subscription_event | (status_dead_subscription & ~status_clear_dead_subscription);
+    end
+  end
+
   // counter increments
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -308,7 +317,7 @@
   always_comb begin
     case (access_addr)
       ID_ADDR:            read_word = ID_VALUE;
-      STATUS_ADDR:        read_word = {29'd0, status_framing, status_lost_overwrite, status_core_reset};
+      STATUS_ADDR:        read_word = {28'd0, status_dead_subscription, status_framing, status_lost_overwrite, status_core_reset};
       TABLE_INDEX_ADDR:   read_word = {14'd0, table_select, 6'd0, table_entry};
       TABLE_DATA0_ADDR:   read_word = staging[0];
       TABLE_DATA1_ADDR:   read_word = staging[1];
--- a/rtl/erg_seq_bank.sv
+++ b/rtl/erg_seq_bank.sv
@@ -308,6 +308,7 @@
   logic [5:0][30:0]   span;
   logic [31:0]        carry;
   (* keep *) logic    seq_carry31;
+  logic               seq_wrap;
   logic [31:0]        incremented;
   logic [31:0]        unchanged;
   logic               session_enabled;
@@ -347,7 +348,11 @@
 
   assign seq_carry31 = span[4][30] & span[4][14];
   assign carry       = {seq_carry31, span[5][29:0], 1'b1};
-  assign incremented = selected ^ carry;
+
+  // an all-ones word wraps to 1, since 0 is reserved for a session reset, and the wrap acts ahead
+  // of the enable select so that a sequence write of all ones is stored as written
+  assign seq_wrap    = seq_carry31 & selected[31];
+  assign incremented = (selected ^ carry) | {31'd0, seq_wrap};
 
   // template byte 14 bit 0
   assign session_enabled = template_rdata[112];
