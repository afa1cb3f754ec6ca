--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -58,6 +58,10 @@
   wait_credit();
 endtask
 
+task automatic enable_writes();
+  reg_write(REG_CONTROL, 16'h0001);
+endtask
+
 task automatic wait_blocks_sent(input task_entry entry, input int blocks);
   int limit = link_cycle + 40000;
   while (entry.blocks_sent < blocks && link_cycle < limit)
@@ -155,6 +159,7 @@
   task_entry first;
   task_entry second;
   link_start();
+  enable_writes();
   measure_writes = 1;
   command(1, 1, 32'h0000_1000, 16, first);
   command(1, 2, 32'h0000_2000, 16, second);
@@ -225,7 +230,7 @@
 task automatic clear_status_bits(input int bits);
   int value;
   reg_read(REG_STATUS, value);
-  for (int b = 0; b < 7; b++)
+  for (int b = 0; b < 8; b++)
     if (bits[b]) begin
       reg_write(REG_STATUS, 1 << b);
       reg_read(REG_STATUS, value);
@@ -242,6 +247,7 @@
   logic [15:0] body [$];
   int value;
   link_start();
+  enable_writes();
 
   // flow-control reply on an idle lane, at several phases
   measure_fc = 1;
@@ -587,6 +593,7 @@
   data_record record;
   int value;
   link_start();
+  enable_writes();
   data_paused = 1;
   command(1, 0, 32'd1000, 4, entries[0]);
   wait_state(entries[0], TASK_ACTIVE, 5000);
@@ -662,6 +669,7 @@
   int counts [10] = '{3, 1, 2, 7, 6, 5, 4, 9, 2, 3};
   int release_order [9] = '{2, 7, 0, 3, 6, 1, 4, 8, 9};
   link_start();
+  enable_writes();
   foreach (tag_held[t])
     tag_held[t] = 1;
 
@@ -773,6 +781,7 @@
   first_program_busy_ns[0] = 250000.0;
   program_busy_ns[1] = 3000.0;
   link_start();
+  enable_writes();
   command(1, 1, 32'h0000_A000, 64, entry);
   wait_finished(entry, 80000);
   program_busy_ns[1] = 900.0;
@@ -797,6 +806,7 @@
   task_entry third;
   task_entry skipped [4];
   link_start();
+  enable_writes();
   data_paused = 1;
   command(1, 1, 32'd100, 8, first);
   wait_state(first, TASK_ACTIVE, 5000);
@@ -859,6 +869,7 @@
   busy_start_cycles = 4;
   die_delay_ns = 4.0;
   link_start();
+  enable_writes();
   command(1, 1, 32'd600, 8, write_entry);
   command(2, 2, 32'd601, 6, read_entry);
   wait_finished(write_entry, 40000);
@@ -884,6 +895,7 @@
   int eop;
   int value;
   link_start();
+  enable_writes();
   command(1, 1, 32'h0000_6000, 16, write_entry);
   command(2, 2, 32'h0000_6100, 8, read_entry);
   command(1, 4, 32'h0000_6100, 2, queued);
@@ -991,7 +1003,7 @@
   int fcr_cycle;
   link_start();
   reg_write(REG_SCRATCH, 16'h1234);
-  reg_write(REG_CONTROL, 16'h0001);
+  enable_writes();
   command(1, 1, 32'h0000_7000, 16, write_entry);
   command(2, 2, 32'h0000_7000, 4, queued);
   wait_blocks_sent(write_entry, 5);
@@ -1027,8 +1039,8 @@
     if (credit_limit != (new_count & 255))
       bench_fail($sformatf("FCG(%0d) after a core reset, %0d packets accepted", credit_limit, new_count & 255));
   end
-  reg_check(REG_CONTROL, 16'h0001);
-  reg_read(REG_STATUS, value);
+  check_write_protected(9, 32'h0000_7000, "after a core reset");
+  enable_writes();
   command(1, 10, 32'h0000_7000, 4, entry);
   wait_finished(entry, 20000);
   command(2, 11, 32'h0000_7000, 6, entry);
@@ -1094,6 +1106,7 @@
            $sformatf("accepted in link cycle %0d without a write task", probe.accepted_cycle) : "still refused");
 
   // a new write task reserves again
+  enable_writes();
   command(1, 13, 32'h0000_7101, 1, entry);
   wait_state(entry, TASK_ACTIVE, 5000);
   ready_cycle = link_cycle;
@@ -1118,6 +1131,7 @@
   int eop;
   int value;
   link_start();
+  enable_writes();
   command(1, 1, 32'h0000_8000, 16, write_entry);
   command(2, 2, 32'h0000_8100, 8, read_entry);
   wait_blocks_sent(write_entry, 5);
@@ -1171,6 +1185,111 @@
                          fa_wp_n, fb_wp_n, model.control[0]));
 endtask
 
+// writes disabled: wp_n low, a write CMD rejected with value 4, STATUS bit 7 set by it and cleared only by a 1
+task automatic check_write_protected(input int tag, input longint unsigned address, input string when);
+  task_entry entry;
+  int value;
+  reg_check(REG_CONTROL, 16'h0000);
+  if (fa_wp_n !== 0 || fb_wp_n !== 0)
+    bench_fail($sformatf("%s: wp_n A %b B %b with writes disabled", when, fa_wp_n, fb_wp_n));
+  reg_read(REG_STATUS, value);
+  if (value[7])
+    bench_fail($sformatf("%s: STATUS 0x%04x before any write command", when, value));
+
+  command(1, tag, address, 1, entry);
+  wait_answer(entry);
+  if (entry.code_seen != RSP_REJECTED || entry.value_seen != 4)
+    bench_fail($sformatf("%s: write command answered code %0d value %0d, not REJECTED with value 4", when,
+                         entry.code_seen, entry.value_seen));
+  if (fa_wp_n !== 0 || fb_wp_n !== 0)
+    bench_fail($sformatf("%s: wp_n A %b B %b after a rejected write command", when, fa_wp_n, fb_wp_n));
+  reg_read(REG_STATUS, value);
+  if (!value[7])
+    bench_fail($sformatf("%s: STATUS 0x%04x after a write command was rejected as write protected", when, value));
+
+  reg_write(REG_STATUS, 16'h007F);
+  reg_read(REG_STATUS, value);
+  if (!value[7])
+    bench_fail($sformatf("%s: STATUS 0x%04x after a write of 0x007F, bit 7 cleared by a 0", when, value));
+  reg_write(REG_STATUS, 16'h0080);
+  reg_read(REG_STATUS, value);
+  if (value[7])
+    bench_fail($sformatf("%s: STATUS 0x%04x after bit 7 was written as 1", when, value));
+endtask
+
+// a rejection and a clearing STATUS write in one cycle. while a read packet holds the response register, the host
+// queues a command rejected for its range, a register read, a write command, a RESET write of 0 (which resets
+// nothing) and a STATUS write of 0x0080. when the read answer is loaded as the range answer leaves, the STATUS write
+// acts three cycles later, behind the RESET write, and a rejection that leaves after the read answer waited for it to
+// leave, which takes two cycles at least. it was loaded in the cycle of the clear or later, so bit 7 must read 1.
+// the card may send the rejection first, and such a round is not judged
+task automatic run_status_collision();
+  task_entry stream;
+  int value;
+  int rounds = 0;
+  int judged = 0;
+  command(2, 20, 32'h0000_9400, 40, stream);
+  wait_answer(stream);
+  while (rounds < 8) begin
+    task_entry range_entry;
+    task_entry rejected;
+    register_request read_request;
+    register_request clearing;
+    word_list words;
+    int packet_sop;
+    bit queued_in_packet;
+    int limit = link_cycle + 6000;
+    while (!(receiving && receive_type == TYPE_DATA && link_cycle - receive_sop_cycle < 60) && link_cycle < limit)
+      @(posedge rx_clk);
+    if (link_cycle >= limit) begin
+      bench_fail($sformatf("no read packet to start round %0d of the STATUS clear against a rejection", rounds));
+      break;
+    end
+    packet_sop = receive_sop_cycle;
+    command(2, 21, 32'h0000_9500, 0, range_entry);
+    read_request = model.register_access(0, REG_SCRATCH, 0);
+    register_packet(words, 2, REG_SCRATCH, 0);
+    send_words(words, read_request);
+    command(1, 22, 32'h0000_9500, 1, rejected);
+    reg_write(REG_RESET, 16'h0000);
+    clearing = model.register_access(1, REG_STATUS, 16'h0080);
+    words.delete();
+    register_packet(words, 1, REG_STATUS, 16'h0080);
+    send_words(words, clearing);
+
+    // the STATUS write must be in the card well before the read packet ends
+    limit = link_cycle + 2000;
+    while (!clearing.arrived && link_cycle < limit)
+      @(posedge rx_clk);
+    queued_in_packet = receiving && receive_sop_cycle == packet_sop && link_cycle - packet_sop < 150;
+    wait_answer(range_entry);
+    wait_answer(rejected);
+    limit = link_cycle + 20000;
+    while (!(read_request.answered && clearing.answered) && link_cycle < limit)
+      @(posedge rx_clk);
+    if (!clearing.answered)
+      bench_fail($sformatf("round %0d: no answer to the STATUS write", rounds));
+
+    reg_read(REG_STATUS, value);
+    if (queued_in_packet && read_request.answer_number < rejected.answer_number) begin
+      judged++;
+      if (!value[7])
+        bench_fail($sformatf("round %0d: STATUS 0x%04x, bit 7 lost to a clearing write no later than the rejection",
+                             rounds, value));
+    end
+    reg_write(REG_STATUS, 16'h0080);
+    reg_read(REG_STATUS, value);
+    if (value[7])
+      bench_fail($sformatf("round %0d: STATUS 0x%04x after bit 7 was written as 1", rounds, value));
+    rounds++;
+  end
+  wait_finished(stream, 40000);
+  $display("STATUS clear against a rejection: %0d rounds, %0d with the read answer ahead of the rejection", rounds,
+           judged);
+  if (judged == 0)
+    bench_fail("no round of the STATUS clear against a rejection had the read answer ahead of the rejection");
+endtask
+
 // rst_n, register reset values, write protect and test mode levels
 task automatic run_power();
   task_entry entry;
@@ -1195,7 +1314,7 @@
   if (credit_limit != 0)
     bench_fail($sformatf("FCG(%0d) after rst_n", credit_limit));
 
-  reg_check(REG_CONTROL, 16'h0001);
+  reg_check(REG_CONTROL, 16'h0000);
   reg_check(REG_STATUS, 16'h0000);
   reg_check(REG_CRC_ERRORS, 16'h0000);
   reg_check(REG_BAD_PACKETS, 16'h0000);
@@ -1213,7 +1332,7 @@
   reg_check(8'h0a, 16'h0000);
   for (int address = REG_CRC_ERRORS; address <= REG_DROPPED; address++)
     reg_write(address, 16'hFFFF);
-  reg_write(REG_STATUS, 16'h007F);
+  reg_write(REG_STATUS, 16'h00FF);
   reg_write(REG_SCRATCH, 16'h5AA5);
   reg_check(REG_STATUS, 16'h0000);
   reg_check(REG_CRC_ERRORS, 16'h0000);
@@ -1224,6 +1343,12 @@
   reg_check(REG_SCRATCH, 16'h5AA5);
 
   // write protect
+  check_write_protected(5, 32'h0000_9000, "after rst_n");
+  run_status_collision();
+  enable_writes();
+  wait_cycles(100);
+  if (fa_wp_n !== 1 || fb_wp_n !== 1)
+    bench_fail($sformatf("wp_n A %b B %b with writes enabled", fa_wp_n, fb_wp_n));
   reg_write(REG_CONTROL, 0);
   wait_cycles(100);
   if (fa_wp_n !== 0 || fb_wp_n !== 0)
@@ -1274,6 +1399,7 @@
   link_start();
   if (credit_limit != 0)
     bench_fail($sformatf("FCG(%0d) after rst_n", credit_limit));
+  enable_writes();
   command(1, 3, 32'h0000_9100, 8, entry);
   wait_finished(entry, 30000);
   command(2, 4, 32'h0000_9100, 8, entry);
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -86,6 +86,7 @@
   bit answered = 0;
   bit refusable = 0;
   bit refused = 0;
+  int answer_number = 0;
 endclass
 
 class task_entry extends host_request;
@@ -98,6 +99,8 @@
   int state = 0;
   int answer_code = 0;
   int answer_value = 0;
+  int code_seen = 0;
+  int value_seen = 0;
   int next_index = 0;
   int blocks_sent = 0;
   bit reset_may_end = 0;
@@ -168,7 +171,7 @@
   endfunction
 
   function void reset_core();
-    control = 16'h0001;
+    control = 16'h0000;
     scratch = 0;
     status_required = 0;
     status_allowed = 0;
@@ -466,6 +469,7 @@
         request = register_requests.pop_front();
         request.answered = 1;
         request.answer = value;
+        request.answer_number = responses;
         if (code != (request.write ? RSP_REG_WRITTEN : RSP_REG_DATA) || tag != request.address)
           fail($sformatf("register response code %0d address 0x%02x, expected code %0d address 0x%02x",
                          code, tag, request.write ? RSP_REG_WRITTEN : RSP_REG_DATA, request.address));
@@ -494,9 +498,18 @@
           return null;
         end
         entry.answered = 1;
+        entry.answer_number = responses;
+        entry.code_seen = code;
+        entry.value_seen = value;
         if (code != entry.answer_code || value != entry.answer_value)
           fail($sformatf("command tag %0d answered code %0d value %0d, expected code %0d value %0d", tag, code, value,
                          entry.answer_code, entry.answer_value));
+        // a clearing write still on its way may have acted before or after this rejection was loaded
+        if (code == RSP_REJECTED && value == 4) begin
+          status_allowed |= 16'h0080;
+          if (!status_clear_waiting(16'h0080))
+            status_required |= 16'h0080;
+        end
         entry.state = (code == RSP_ACCEPTED) ? TASK_QUEUED : TASK_REJECTED;
         if (code == RSP_REJECTED && by_tag[tag] == entry)
           by_tag[tag] = null;
@@ -589,6 +602,14 @@
     return null;
   endfunction
 
+  function bit status_clear_waiting(input int bits);
+    foreach (register_requests[i])
+      if (register_requests[i].write && register_requests[i].address == REG_STATUS &&
+          (register_requests[i].value & bits) != 0)
+        return 1;
+    return 0;
+  endfunction
+
   // data for a task that a reset ended may still be in flight
   function bit tag_error2_allowed(input int tag);
     for (int i = tasks.size() - 1; i >= 0; i--)
