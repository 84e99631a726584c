diff -ruN a/tb/correlator_tb.sv b/tb/correlator_tb.sv
--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [31:0] UNREAD = 32'hA5C3_5A3C;
   localparam logic [31:0] END_OF_LIST = 32'hFFFF_FFFF;
   localparam logic [7:0] NODE_ADDRESS = 8'h10;
-  localparam logic [31:0] IDENTITY_VALUE = 32'h4457_4302;
+  localparam logic [31:0] IDENTITY_VALUE = 32'h4457_4303;
 
   // register addresses
   localparam int CONTROL = 'h01;
@@ -207,15 +207,18 @@
     for (int index = 0; index < MAX_EVENT_WORDS; index++) event_words[index] = UNREAD;
     for (int index = 0; index < MAX_DUMPS * DUMP_WORDS; index++) expected[index] = UNREAD;
 
-    $readmemh({case_folder, "/params.hex"}, params);
+    // Revision B1's params.hex stands in a folder of its own, and word 8 tells whether the other
+    // files are those of revision B's case.
+    $readmemh({params_folder, "/params.hex"}, params);
+    if (params[8] === 32'd0) case_folder = params_folder;
     $readmemh({case_folder, "/setup.hex"}, setup_words);
     $readmemh({case_folder, "/events.hex"}, event_words);
     $readmemh({case_folder, "/stimulus.hex"}, stimulus);
     $readmemh({case_folder, "/expected.hex"}, expected);
 
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < 10; index++) begin
       if (params[index] === UNREAD) begin
-        report_error($sformatf("%s/params.hex is missing or has no word %0d", case_folder, index));
+        report_error($sformatf("%s/params.hex is missing or has no word %0d", params_folder, index));
         return;
       end
     end
@@ -242,6 +245,7 @@
     end
     if (expected_count < MAX_DUMPS && expected[expected_count * DUMP_WORDS] !== UNREAD)
       report_error($sformatf("expected.hex holds more than %0d dumps", expected_count));
+    loaded_load_alternatives();
 
     begin
       int index = 0;
@@ -303,6 +307,7 @@
     end
     config_error_expected = 1'b0;
     doppler_reset_registers();
+    loaded_reset();
   endfunction
 
   // expected read value and the mask of the bits that can be predicted
@@ -313,7 +318,7 @@
     else if (address >= 1 && address <= 9) value = shadow[address];
     else if (address == APPLY) mask = 32'hFFFF_FFFE;
     else if (address == STATUS) begin
-      mask = ~32'h0003_FF3F | (32'h1 << STATUS_CONFIG_ERROR);
+      mask = ~32'h0003_FF7F | (32'h1 << STATUS_CONFIG_ERROR);
       value = config_error_expected ? (32'h1 << STATUS_CONFIG_ERROR) : 32'h0;
     end
     else if (core_idle_known && (address == COUNTS || address == FRAMES || address == PERF)) value = 32'h0;
@@ -322,6 +327,7 @@
     else if (address == FRAMES || address == PERF) mask = 32'h0;
     else if (address >= 'h11 && address <= 'h19) value = committed[address - 'h10];
     doppler_predict(address, value);
+    loaded_predict(address, value, mask);
   endfunction
 
   // Outputs are judged only from the power-up reset on: before it, a netlist that starts from a
@@ -641,6 +647,7 @@
       return;
     end
     expected_pointer++;
+    loaded_choose(dump);
 
     if (dump_words[0] !== expected[base])
       report_error($sformatf("dump %0d header %08h (index %0d, dropped %0d, flags %02h), expected %08h (index %0d, dropped %0d, flags %02h), received at %0.1f ns",
@@ -791,7 +798,8 @@
             if (argument == 0) skip_direct = 1'b1;
             else skip_reflected = 1'b1;
           end
-          16, 17, 18, 19: doppler_schedule_event(pair, kind, argument, event_words[word + 3], time_now, skew);
+          16, 17, 18, 19, 20, 21, 22, 23:
+            doppler_schedule_event(pair, kind, argument, event_words[word + 3], time_now, skew);
           default: report_error($sformatf("unknown event kind %0d at pair %0d", kind, pair));
         endcase
       end
@@ -971,6 +979,7 @@
     logic [31:0] value;
 
     repeat (80) @(negedge ring_clk);
+    loaded_final();
     sweep_registers();
     ring_read(STATUS, status_value);
     ring_read(COUNTS, counts_value);
@@ -995,6 +1004,7 @@
       report_error($sformatf("PERF inverse time %0d, expected 0 or exactly %0d cycles", perf_value[31:16],
                              INVERSE_CYCLES));
     if (test_name == "workload") report_figures(perf_value);
+    loaded_final_checks();
   endtask
 
   // Throughput figures from PERF, checked against what is seen at the ports: the
@@ -1065,6 +1075,7 @@
     void'($value$plusargs("ready=%d", ready_percent));
     case_folder = {"tests/cases/", test_name};
     doppler_locate_case();
+    loaded_locate_case();
     reset_register_model();
     for (int index = 0; index < 256; index++) begin
       result_done[index] = 1'b0;
@@ -1128,5 +1139,6 @@
   end
 
   `include "doppler_runs.svh"
+  `include "doppler_b1_runs.svh"
 
 endmodule
diff -ruN a/tb/doppler_b1_runs.svh b/tb/doppler_b1_runs.svh
--- a/tb/doppler_b1_runs.svh
+++ b/tb/doppler_b1_runs.svh
@@ -0,0 +1,230 @@
+  // Revision B1: DOPPLER_LOADED (STATUS bit 6) and the timed ring accesses of its runs
+
+  localparam int STATUS_DOPPLER_LOADED = 6;
+
+  localparam int EVENT_LOADED_EXPECTED = 20;
+  localparam int EVENT_WINDOW_READ = 21;
+  localparam int EVENT_TIMED_STATUS = 22;
+  localparam int EVENT_RESET_READ = 23;
+
+  localparam int LOADED_UNKNOWN = 2;
+  localparam int MAX_ALTERNATIVES = 8;
+  localparam int ALTERNATIVE_WORDS = MAX_ALTERNATIVES * (DUMP_WORDS + 2) + 1;
+
+  // What STATUS bit 6 must read: 0, 1, or LOADED_UNKNOWN while an event, a clear or a reset may
+  // be on its way. The case's events set it from the model during the stream.
+  int loaded_expected = 0;
+  bit stream_started = 1'b0;
+  string params_folder = "";
+
+  // dumps of the open-window trials for the group loaded one frame later
+  logic [31:0] alternative_words [0:ALTERNATIVE_WORDS-1];
+  int alternative_count = 0;
+  int alternative_trial [0:MAX_ALTERNATIVES-1];
+  int alternative_dump [0:MAX_ALTERNATIVES-1];
+
+  // per trial: -1 not seen, 0 loaded at the frame of the APPLY, 1 at the next frame, 2 neither
+  int window_outcome [0:MAX_ALTERNATIVES-1];
+  int window_bit [0:MAX_ALTERNATIVES-1];
+
+  // case files
+
+  function automatic void loaded_locate_case();
+    params_folder = {"tests/cases/doppler_b1/", test_name};
+    for (int trial = 0; trial < MAX_ALTERNATIVES; trial++) begin
+      window_outcome[trial] = -1;
+      window_bit[trial] = -1;
+      alternative_trial[trial] = -1;
+      alternative_dump[trial] = -1;
+    end
+  endfunction
+
+  task automatic loaded_load_alternatives();
+    int position = 0;
+    alternative_count = int'(params[9]);
+    if (alternative_count == 0) return;
+    if (alternative_count > MAX_ALTERNATIVES) begin
+      report_error($sformatf("%0d alternative dumps, at most %0d", alternative_count, MAX_ALTERNATIVES));
+      return;
+    end
+    for (int index = 0; index < ALTERNATIVE_WORDS; index++) alternative_words[index] = UNREAD;
+    $readmemh({case_folder, "/alternative.hex"}, alternative_words);
+    for (int number = 0; number < alternative_count; number++) begin
+      alternative_trial[number] = int'(alternative_words[position]);
+      alternative_dump[number] = int'(alternative_words[position + 1]);
+      if (alternative_words[position + DUMP_WORDS + 1] === UNREAD || alternative_trial[number] >= MAX_ALTERNATIVES
+          || alternative_dump[number] >= expected_count)
+        report_error($sformatf("alternative.hex record %0d is incomplete or out of range", number));
+      position += DUMP_WORDS + 2;
+    end
+    if (alternative_words[position] !== END_OF_LIST)
+      report_error($sformatf("alternative.hex does not hold exactly %0d dumps", alternative_count));
+  endtask
+
+  // register model
+
+  function automatic void loaded_reset();
+    if (!stream_started) loaded_expected = 0;
+  endfunction
+
+  // A case without expectation events leaves the bit unpredicted until the last dump.
+  function automatic void loaded_stream_start();
+    stream_started = 1'b1;
+    loaded_expected = LOADED_UNKNOWN;
+  endfunction
+
+  function automatic void loaded_predict(input int address, inout logic [31:0] value, inout logic [31:0] mask);
+    if (address != STATUS || loaded_expected == LOADED_UNKNOWN) return;
+    mask[STATUS_DOPPLER_LOADED] = 1'b1;
+    value[STATUS_DOPPLER_LOADED] = loaded_expected[0];
+  endfunction
+
+  // Every load event has arrived by the last dump, so the model's final STATUS holds from there on.
+  function automatic void loaded_final();
+    loaded_expected = int'(expected_status[STATUS_DOPPLER_LOADED]);
+  endfunction
+
+  // schedule
+
+  function automatic void loaded_schedule_event(input int pair, input int kind, input int first, input int second,
+                                                input int time_now, input int skew);
+    case (kind)
+      EVENT_LOADED_EXPECTED, EVENT_WINDOW_READ: doppler_plan(time_now, kind, first, second, time_now, pair);
+      EVENT_TIMED_STATUS:
+        doppler_plan(time_now + skew - DOPPLER_LEAD_CYCLES, kind, first, second, time_now + skew, pair);
+      EVENT_RESET_READ: begin
+        int length = -1;
+        for (int other = 0; other < event_count; other++)
+          if (event_words[other * 4] == pair && event_words[other * 4 + 1] == 3) length = event_words[other * 4 + 2];
+        if (length < 0) report_error($sformatf("read at pair %0d names no core reset", pair));
+        else doppler_plan(time_now - DOPPLER_LEAD_CYCLES, kind, first, second, time_now + length, pair);
+      end
+      default: report_error($sformatf("unknown event kind %0d at pair %0d", kind, pair));
+    endcase
+  endfunction
+
+  // timed accesses
+
+  // A STATUS write whose byte 5 meets a ring edge counted from a reflected sample, as the timed
+  // APPLY of revision B counts it.
+  task automatic status_near_sample(input int action, input realtime sample_time);
+    int offset = doppler_second[action];
+    realtime byte_five;
+    string reason = $sformatf("the reflected sample of pair %0d", doppler_pair[action]);
+    if (offset < 0) byte_five = ring_edge(ring_edges_until(sample_time + offset * RING_PERIOD_NS));
+    else byte_five = ring_edge(ring_edges_until(sample_time) + offset);
+    $display("STATUS write %0h: byte 5 at %0.1f ns, %0.2f ring cycles from %s at %0.1f ns", doppler_first[action],
+             byte_five, (byte_five - sample_time) / RING_PERIOD_NS, reason, sample_time);
+    fork
+      send_packet_at({2'b10, 6'(STATUS)}, doppler_first[action], byte_five, reason);
+      begin
+        #(sample_time - 0.1 - $realtime);
+        if (reflected_valid !== 1'b1) report_error($sformatf("no reflected sample at %0.1f ns", sample_time));
+      end
+    join
+  endtask
+
+  // A read whose command byte meets ring edge n from the rise of rst_n (edge 0 is the last one at
+  // or before it), so edge 1 is the first ring cycle after the core reset.
+  task automatic read_after_reset(input int action, input realtime release_time);
+    int command_edge = ring_edges_until(release_time) + doppler_second[action];
+    realtime byte_five = ring_edge(command_edge + 4);
+    $display("core reset released at %0.1f ns, read of %02h with its command byte at %0.1f ns, ring edge %0d from it",
+             release_time, doppler_first[action], ring_edge(command_edge), doppler_second[action]);
+    fork
+      send_packet_at({2'b00, 6'(doppler_first[action])}, 32'h0, byte_five, "the core reset");
+      begin
+        @(posedge rst_n);
+        if ($realtime < release_time - 0.01 || $realtime > release_time + 0.01)
+          report_error($sformatf("core reset released at %0.1f ns, planned for %0.1f ns", $realtime, release_time));
+      end
+    join
+  endtask
+
+  // The read of an open-window trial: its bit 6 tells which frame loaded the group.
+  task automatic window_read(input int trial);
+    logic [31:0] value;
+    int packet = queue_read(STATUS);
+    wait_result(packet, value);
+    window_bit[trial] = int'(value[STATUS_DOPPLER_LOADED]);
+    $display("open-window trial %0d: STATUS %08h, DOPPLER_LOADED %0d (%s)", trial, value, window_bit[trial],
+             now_text());
+  endtask
+
+  task automatic loaded_action(input int action, input int relative);
+    case (doppler_kind[action])
+      EVENT_LOADED_EXPECTED: loaded_expected = doppler_first[action];
+      EVENT_WINDOW_READ: begin
+        fork
+          automatic int trial = doppler_first[action];
+          window_read(trial);
+        join_none
+      end
+      EVENT_TIMED_STATUS: begin
+        fork
+          automatic int chosen = action;
+          automatic realtime sample_time = $realtime + (doppler_reference[action] - relative + 0.5) * clk_period_ns;
+          status_near_sample(chosen, sample_time);
+        join_none
+      end
+      EVENT_RESET_READ: begin
+        fork
+          automatic int chosen = action;
+          automatic realtime release_time = $realtime + (doppler_reference[action] - relative) * clk_period_ns + 1.0;
+          read_after_reset(chosen, release_time);
+        join_none
+      end
+      default: ;
+    endcase
+  endtask
+
+  // open-window trials
+
+  function automatic string outcome_text(input int outcome);
+    case (outcome)
+      0: return "at the frame of the APPLY";
+      1: return "at the next frame";
+      default: return "at neither frame";
+    endcase
+  endfunction
+
+  function automatic bit dump_equals(input int first_word, input bit alternative);
+    for (int word = 0; word < DUMP_WORDS; word++) begin
+      logic [31:0] wanted = alternative ? alternative_words[first_word + word] : expected[first_word + word];
+      if (dump_words[word] !== wanted) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // A dump that an open-window trial decides matches the model's dump for a load at the frame of
+  // the APPLY or the one for a load at the next frame. The matching one is put in expected[], so
+  // the dump check that follows compares with it.
+  function automatic void loaded_choose(input int dump);
+    for (int number = 0; number < alternative_count; number++) begin
+      int trial = alternative_trial[number];
+      int first = number * (DUMP_WORDS + 2) + 2;
+      if (alternative_dump[number] != dump) continue;
+      if (dump_equals(dump * DUMP_WORDS, 1'b0)) begin
+        window_outcome[trial] = 0;
+      end else if (dump_equals(first, 1'b1)) begin
+        window_outcome[trial] = 1;
+        for (int word = 0; word < DUMP_WORDS; word++) expected[dump * DUMP_WORDS + word] = alternative_words[first + word];
+      end else begin
+        window_outcome[trial] = 2;
+        report_error($sformatf("dump %0d of open-window trial %0d matches neither load frame", dump, trial));
+      end
+      $display("open-window trial %0d: dump %0d shows the group loaded %s", trial, dump,
+               outcome_text(window_outcome[trial]));
+    end
+  endfunction
+
+  function automatic void loaded_final_checks();
+    for (int number = 0; number < alternative_count; number++) begin
+      int trial = alternative_trial[number];
+      if (window_outcome[trial] < 0 || window_bit[trial] < 0)
+        report_error($sformatf("open-window trial %0d has no %s", trial, window_bit[trial] < 0 ? "read" : "dump"));
+      else if (window_outcome[trial] < 2 && window_bit[trial] != (window_outcome[trial] == 0 ? 1 : 0))
+        report_error($sformatf("open-window trial %0d: DOPPLER_LOADED read %0d, but the group was loaded %s",
+                               trial, window_bit[trial], outcome_text(window_outcome[trial])));
+    end
+  endfunction
diff -ruN a/tb/doppler_runs.svh b/tb/doppler_runs.svh
--- a/tb/doppler_runs.svh
+++ b/tb/doppler_runs.svh
@@ -93,7 +93,7 @@
         reflected_at[moment] = pair;
         if (moment > schedule_last) schedule_last = moment;
       end
-      default: report_error($sformatf("unknown event kind %0d at pair %0d", kind, pair));
+      default: loaded_schedule_event(pair, kind, first, second, time_now, skew);
     endcase
   endfunction
 
@@ -108,24 +108,30 @@
     return int'($floor((moment - ring_edge_time) / RING_PERIOD_NS));
   endfunction
 
-  // Sends an APPLY whose byte 5 meets the ring_clk edge at byte_five: the packet is queued
+  // Sends a packet whose byte 5 meets the ring_clk edge at byte_five: the packet is queued
   // just before the falling edge that drives its byte 0, on a ring that must be idle.
-  task automatic send_apply_at(input logic [31:0] value, input realtime byte_five, input string reason);
+  task automatic send_packet_at(input logic [7:0] command, input logic [31:0] value, input realtime byte_five,
+                                input string reason);
     realtime drive_at = byte_five - 5.5 * RING_PERIOD_NS;
     if (drive_at - 2.0 <= $realtime) begin
-      report_error($sformatf("APPLY for %s planned too late (byte 5 at %0.1f ns)", reason, byte_five));
+      report_error($sformatf("packet %02h for %s planned too late (byte 5 at %0.1f ns)", command, reason, byte_five));
       return;
     end
     #(drive_at - 2.0 - $realtime);
     if (ring_queue.size() != 0) begin
-      report_error($sformatf("ring busy when the APPLY for %s was due", reason));
+      report_error($sformatf("ring busy when the packet %02h for %s was due", command, reason));
       return;
     end
-    void'(queue_write(APPLY, value, 1'b0));
+    void'(queue_packet(NODE_ADDRESS, command, value, 6, 1'b0));
     #(byte_five + 0.1 - $realtime);
     if (ring_edge_time < byte_five - 0.01 || ring_edge_time > byte_five + 0.01 || ring_in_valid !== 1'b1
         || ring_in_data !== value[7:0])
-      report_error($sformatf("APPLY byte 5 for %s missed the ring edge at %0.1f ns", reason, byte_five));
+      report_error($sformatf("byte 5 of packet %02h for %s missed the ring edge at %0.1f ns", command, reason,
+                             byte_five));
+  endtask
+
+  task automatic send_apply_at(input logic [31:0] value, input realtime byte_five, input string reason);
+    send_packet_at({2'b10, 6'(APPLY)}, value, byte_five, reason);
   endtask
 
   task automatic apply_near_sample(input int action, input realtime sample_time);
@@ -164,6 +170,7 @@
     int actions [$];
     if (!doppler_started) begin
       doppler_started = 1'b1;
+      loaded_stream_start();
       foreach (doppler_action_at[start])
         if (start < relative) report_error($sformatf("Doppler event planned at cycle %0d, before the schedule", start));
     end
@@ -189,7 +196,7 @@
             apply_after_reset(chosen, release_time);
           join_none
         end
-        default: ;
+        default: loaded_action(action, relative);
       endcase
     end
   endtask
