B-stepping testbench: wrap to 1, STATUS.DEAD_SUBSCRIPTION and the B reference vectors

--- a/tb/erg_tb.sv
+++ b/tb/erg_tb.sv
@@ -208,7 +208,7 @@
   endfunction
 
   function automatic logic [31:0] following(logic [31:0] seq);
-    return seq + 1;
+    return (seq == 32'hffff_ffff) ? 32'd1 : seq + 1;
   endfunction
 
   // message format
@@ -312,6 +312,8 @@
   bit          status_framing = 1'b0;
   bit          status_core_reset = 1'b0;
   bit          status_core_reset_known = 1'b0;
+  bit          status_dead = 1'b0;
+  bit          status_dead_known = 1'b1;
   bit          lost_record_clear = 1'b0;
   int          lost_reported = 0;
   int          lost_cut = 0;
@@ -396,6 +398,8 @@
     end
     if (!session_enabled(session)) begin
       if (need == 0) count_drops++;
+      if (copy && need == 0) status_dead = 1'b1;
+      if (copy && need != 0) status_dead_known = 1'b0;
       return;
     end
     message.event_id = event_id;
@@ -1122,6 +1126,8 @@
     core_resets++;
     status_core_reset = 1'b1;
     status_framing = 1'b0;
+    status_dead = 1'b0;
+    status_dead_known = 1'b1;
     count_events = 0;
     count_messages = 0;
     count_drops = 0;
@@ -1183,6 +1189,7 @@
   logic [151:0] model_tables [0:4096];
   logic [767:0] model_events [0:4096];
   logic [783:0] model_messages [0:24576];
+  logic [783:0] model_steps [0:4096];
 
   // the tasks sit in a class because Verilator would otherwise inline every call and the build would take many minutes
   class procedures;
@@ -1552,7 +1559,18 @@
       reg_expect(ADDR_FRAMING_COUNT, count_framing);
       reg_read32(ADDR_STATUS, status);
       if (status[31:4] != 0) fail($sformatf("STATUS reads %08h, reserved bits set", status));
-      if (status[3]) fail("STATUS.DEAD_SUBSCRIPTION reads one in A0");
+      if (status_dead_known && status[3] != status_dead) begin
+        fail($sformatf("STATUS.DEAD_SUBSCRIPTION is %b, expected %b", status[3], status_dead));
+      end
+      status_dead = status[3];
+      status_dead_known = 1'b1;
+
+      // clear the flag while the block is idle, so that the next check sees it set again
+      if (status_dead && (in_queue.size() == 0 || in_pause) && outstanding() == 0) begin
+        reg_write32(ADDR_STATUS, 32'h8);
+        status_dead = 1'b0;
+        reg_expect(ADDR_STATUS, 32'h0, 32'h8);
+      end
       if (status[2] != status_framing) fail($sformatf("STATUS.FRAMING is %b, expected %b", status[2], status_framing));
       if (status_core_reset_known && status[0] != status_core_reset) begin
         fail($sformatf("STATUS.CORE_RESET is %b, expected %b", status[0], status_core_reset));
@@ -2642,10 +2660,66 @@
       table_write(TABLE_SEQUENCE, wrap_session, {96'h0, 32'hffff_fffe});
       for (int i = 0; i < 3; i++) push_event(wrap_session, f_none, s[6], f_entry0, 3'(i));
       quiesce();
-      if (next_seq[wrap_session] != 32'd1) fail($sformatf("bench: wrap session at %08h after the wrap events", next_seq[wrap_session]));
+      if (next_seq[wrap_session] != 32'd2) fail($sformatf("bench: wrap session at %08h after the wrap events", next_seq[wrap_session]));
       table_check(TABLE_SEQUENCE, wrap_session);
       check_counters();
 
+      // wrap in every bank, with two and then six messages to one session through the bypass
+      for (int b = 0; b < 4; b++) begin
+        int session = fresh_session(b);
+        int firm = fresh_firm();
+        load_session(session, 1'b1, 32'hffff_fffe);
+        load_firm(firm, make_subscription(1'b1, session, 1'b1, session));
+        close_windows();
+        push_event(session, f_none, session, f_none, b);
+        push_event(session, firm, session, firm, b + 1);
+        quiesce();
+        if (next_seq[session] != 32'd7) fail($sformatf("bench: session 0x%03h at %08h after the wrap events", session, next_seq[session]));
+        table_check(TABLE_SEQUENCE, session);
+      end
+      check_counters();
+
+      // dead subscription flag from each drop-copy entry, with the disabled session on each bank
+      begin
+        int dead_bank [4];
+        int dead_firm [4][2];
+        for (int b = 0; b < 4; b++) begin
+          dead_bank[b] = fresh_session(b);
+          load_session(dead_bank[b], 1'b0);
+          dead_firm[b][0] = fresh_firm();
+          load_firm(dead_firm[b][0], make_subscription(1'b1, dead_bank[b], 1'b1, s[(b + 1) % 4]));
+          dead_firm[b][1] = fresh_firm();
+          load_firm(dead_firm[b][1], make_subscription(1'b1, s[(b + 2) % 4], 1'b1, dead_bank[b]));
+        end
+        close_windows();
+        reg_expect(ADDR_STATUS, 32'h0, 32'h8);
+        for (int b = 0; b < 4; b++) begin
+          push_event(dead_bank[b], f_both, s[b + 4], f_none, b);
+          push_event(s[b + 8], f_entry0, dead_bank[b], f_both, b);
+        end
+        quiesce();
+        reg_expect(ADDR_STATUS, 32'h0, 32'h8);
+        for (int side = 0; side < 2; side++) begin
+          for (int entry = 0; entry < 2; entry++) begin
+            for (int b = 0; b < 4; b++) begin
+              int firms [2] = '{f_both, f_both};
+              firms[side] = dead_firm[b][entry];
+              push_event(s[b], firms[0], s[b + 4], firms[1], entry);
+              quiesce();
+              reg_expect(ADDR_STATUS, 32'h8, 32'h8);
+              reg_write32(ADDR_STATUS, 32'h7);
+              status_core_reset = 1'b0;
+              status_framing = 1'b0;
+              reg_expect(ADDR_STATUS, 32'h8, 32'h8);
+              reg_write32(ADDR_STATUS, 32'h8);
+              status_dead = 1'b0;
+              reg_expect(ADDR_STATUS, 32'h0, 32'h8);
+            end
+          end
+        end
+        check_counters();
+      end
+
       // mixed stream
       for (int i = 0; i < 600; i++) begin
         random_event(15, 15, 8);
@@ -2989,6 +3063,36 @@
         end
       end
 
+      // all-ones sequence writes, read back, then meeting traffic of the session
+      for (int b = 0; b < 4; b++) begin
+        int hot_session = bank_sessions[b][1];
+        int busy_firm = fresh_firm();
+        load_firm(busy_firm, make_subscription(1'b1, hot_session, 1'b1, bank_sessions[(b + 1) % 4][2]));
+        table_write(TABLE_SEQUENCE, hot_session, {96'h0, 32'hffff_ffff});
+        close_windows();
+        table_check(TABLE_SEQUENCE, hot_session);
+        push_event(hot_session, busy_firm, hot_session, busy_firm, $urandom_range(7));
+        quiesce();
+        if (next_seq[hot_session] != 32'd4) fail($sformatf("bench: session 0x%03h at %08h after the wrap", hot_session, next_seq[hot_session]));
+        table_check(TABLE_SEQUENCE, hot_session);
+        set_index(TABLE_SEQUENCE, hot_session);
+        stage({96'h0, 32'hffff_ffff}, 1);
+        fork
+          begin
+            for (int i = 0; i < 60; i++) begin
+              push_event(hot_session, busy_firm, bank_sessions[(b + 2) % 4][0], pool_firms[1], $urandom_range(7));
+              throttle(9);
+            end
+          end
+          begin
+            wait_cycles(100 + $urandom_range(100));
+            table_commit(TABLE_SEQUENCE, hot_session, {96'h0, 32'hffff_ffff});
+          end
+        join
+        quiesce();
+        table_check(TABLE_SEQUENCE, hot_session);
+      end
+
       // a subscription entry moving between two sessions while its firm trades
       begin
         int firm = pool_firms[0];
@@ -3070,6 +3174,62 @@
       check_counters();
     endtask
 
+    // The block takes reg_req at a clk_reg edge and performs the write a fixed number of clk_core
+    // edges later, so the drop is placed by clk_core edges counted from that clk_reg edge. The flag
+    // must then read zero for drops up to one offset and one for every later drop.
+    task dead_flag_race(int copy_firm, int quiet_firm);
+      int          outcome [int];
+      int          lowest = 1000;
+      int          highest = -1000;
+      int          first_set = 1000;
+      logic [31:0] value;
+      ready_percent = 100;
+      gap_percent = 0;
+      for (int offset = 0; offset <= 32; offset++) begin
+        longint request_edge;
+        longint start_edge;
+        int     relative;
+        fork
+          reg_write32(ADDR_STATUS, 32'h8);
+          begin
+            @(posedge clk_reg);
+            start_edge = cycle;
+            fork
+              begin
+                repeat (offset) @(posedge clk_core);
+                push_event(pool_sessions[0], copy_firm, pool_sessions[1], quiet_firm, offset % 8);
+              end
+              begin
+                @(posedge clk_reg);
+                request_edge = cycle;
+              end
+            join
+          end
+        join
+        quiesce();
+        reg_read32(ADDR_STATUS, value);
+        relative = offset - int'(request_edge - start_edge);
+        outcome[relative] = value[3];
+        if (relative < lowest) lowest = relative;
+        if (relative > highest) highest = relative;
+        if (value[3]) begin
+          if (relative < first_set) first_set = relative;
+          reg_write32(ADDR_STATUS, 32'h8);
+        end
+      end
+      status_dead = 1'b0;
+      status_dead_known = 1'b1;
+      foreach (outcome[relative]) begin
+        if (relative >= first_set && !outcome[relative]) begin
+          fail($sformatf("STATUS.DEAD_SUBSCRIPTION lost a drop %0d clk_core edges after the request, kept from %0d edges on", relative, first_set));
+        end
+      end
+      if (outcome[lowest] || !outcome[highest]) begin
+        fail($sformatf("bench: drops from %0d to %0d edges after the request do not straddle the clear", lowest, highest));
+      end
+      $display("core_reset: a drop %0d or more clk_core edges after the request of the clear leaves STATUS.DEAD_SUBSCRIPTION set", first_set);
+    endtask
+
     task test_core_reset();
       logic [127:0] template_word;
       int           staged_session;
@@ -3233,6 +3393,22 @@
       push_event(10'(staged_session), pool_firms[0], 10'(0), pool_firms[1], 2);
       quiesce();
 
+      // dead subscription flag through a core reset and against its own clear
+      begin
+        int copy_firm = fresh_firm();
+        int quiet_firm = fresh_firm();
+        load_firm(copy_firm, make_subscription(1'b1, dead_sessions[0], 1'b0, 0));
+        load_firm(quiet_firm, make_subscription(1'b0, 0, 1'b0, 0));
+        close_windows();
+        push_event(pool_sessions[0], copy_firm, pool_sessions[1], quiet_firm, 1);
+        quiesce();
+        reg_expect(ADDR_STATUS, 32'h8, 32'h8);
+        core_reset();
+        reg_expect(ADDR_STATUS, 32'h0, 32'h8);
+        check_lost();
+        dead_flag_race(copy_firm, quiet_firm);
+      end
+
       // clearing the record while it is clear changes nothing
       reg_write32(ADDR_COMMAND, 32'h1);
       reg_expect(ADDR_LOST_COUNT, 32'h0);
@@ -3541,39 +3717,26 @@
     endtask
 
     task test_model();
-      int table_count;
-      int event_count;
-      int message_count;
-      model_tables[0] = '0;
-      model_events[0] = '0;
+      int          step_count;
+      int          message_count;
+      logic [31:0] value;
+      logic [127:0] word;
+      model_steps[0] = '0;
       model_messages[0] = '0;
-      $readmemh("tests/cases/model_tables.hex", model_tables);
-      $readmemh("tests/cases/model_events.hex", model_events);
-      $readmemh("tests/cases/model_messages.hex", model_messages);
-      table_count = int'(model_tables[0]);
-      event_count = int'(model_events[0]);
+      $readmemh("tests/cases/b0_steps.hex", model_steps);
+      $readmemh("tests/cases/b0_messages.hex", model_messages);
+      step_count = int'(model_steps[0]);
       message_count = int'(model_messages[0]);
-      if (event_count == 0 || message_count == 0) begin
-        fail("no reference-model vectors in tests/cases");
+      if (step_count == 0 || message_count == 0) begin
+        fail("no B reference-model vectors in tests/cases");
         return;
       end
-      if (table_count > 4096 || event_count > 4096 || message_count > 24576) begin
-        fail($sformatf("reference-model vectors out of range: %0d table entries, %0d events, %0d messages",
-                       table_count, event_count, message_count));
+      if (step_count > 4096 || message_count > 24576) begin
+        fail($sformatf("B reference-model vectors out of range: %0d steps, %0d messages", step_count, message_count));
         return;
       end
-      $display("model: %0d table entries, %0d events, %0d messages", table_count, event_count, message_count);
+      $display("model: %0d B steps, %0d messages", step_count, message_count);
 
-      for (int i = 1; i <= table_count; i++) begin
-        int table_number = int'(model_tables[i][151:144]);
-        int index = int'(model_tables[i][137:128]);
-        if (table_number > 3) begin
-          fail($sformatf("model table entry %0d names table %0d", i, table_number));
-          continue;
-        end
-        table_write(table_number, index, model_tables[i][127:0]);
-      end
-      close_windows();
       for (int i = 1; i <= message_count; i++) begin
         model_pend[model_messages[i][777:768]].push_back(model_messages[i][767:0]);
         model_pend_total++;
@@ -3581,11 +3744,50 @@
       model_compare = 1'b1;
       ready_percent = 80;
       gap_percent = 10;
-      for (int i = 1; i <= event_count; i++) begin
-        push_beat(model_events[i][255:0], 1'b0);
-        push_beat(model_events[i][511:256], 1'b0);
-        push_beat(model_events[i][767:512], 1'b1);
-        throttle(9);
+
+      // every step other than an event waits for the traffic before it
+      for (int i = 1; i <= step_count; i++) begin
+        logic [767:0] payload = model_steps[i][767:0];
+        int           code = int'(model_steps[i][783:768]);
+        if (code != 2) quiesce();
+        case (code)
+          1: begin
+            table_write(int'(payload[151:144]), int'(payload[137:128]), payload[127:0]);
+            close_windows();
+          end
+          2: begin
+            push_beat(payload[255:0], 1'b0);
+            push_beat(payload[511:256], 1'b0);
+            push_beat(payload[767:512], 1'b1);
+            throttle(9);
+          end
+          3: begin
+            reg_read32(ADDR_STATUS, value);
+            if (value[3] !== payload[0]) begin
+              fail($sformatf("model step %0d: STATUS.DEAD_SUBSCRIPTION is %b, the reference model gives %b", i, value[3], payload[0]));
+            end
+            if (status_dead_known && status_dead !== payload[0]) fail($sformatf("bench: model step %0d disagrees with the bench on the flag", i));
+          end
+          4: begin
+            reg_write32(ADDR_STATUS, payload[31:0]);
+            if (payload[0]) status_core_reset = 1'b0;
+            if (payload[2]) status_framing = 1'b0;
+            if (payload[3]) status_dead = 1'b0;
+          end
+          5: begin
+            in_pause = 1'b1;
+            core_reset();
+            check_lost();
+            in_pause = 1'b0;
+          end
+          6: begin
+            table_read(TABLE_SEQUENCE, int'(payload[137:128]), word);
+            if (word[31:0] !== payload[31:0]) begin
+              fail($sformatf("model step %0d: sequence entry 0x%03h reads %08h, the reference model gives %08h", i, payload[137:128], word[31:0], payload[31:0]));
+            end
+          end
+          default: fail($sformatf("model step %0d has the unknown code %0d", i, code));
+        endcase
       end
       quiesce();
       if (model_pend_total != 0) fail($sformatf("%0d messages listed by the reference model never left the block", model_pend_total));
