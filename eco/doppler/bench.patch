diff -ruN a/tb/correlator_tb.sv b/tb/correlator_tb.sv
--- a/tb/correlator_tb.sv	2026-12-25 20:27:18.821546677 +0000
+++ b/tb/correlator_tb.sv	2026-12-25 20:27:19.002708100 +0000
@@ -17,7 +17,7 @@
   localparam logic [31:0] UNREAD = 32'hA5C3_5A3C;
   localparam logic [31:0] END_OF_LIST = 32'hFFFF_FFFF;
   localparam logic [7:0] NODE_ADDRESS = 8'h10;
-  localparam logic [31:0] IDENTITY_VALUE = 32'h4457_4301;
+  localparam logic [31:0] IDENTITY_VALUE = 32'h4457_4302;
 
   // register addresses
   localparam int CONTROL = 'h01;
@@ -302,6 +302,7 @@
       committed[address] = reset_value(address);
     end
     config_error_expected = 1'b0;
+    doppler_reset_registers();
   endfunction
 
   // expected read value and the mask of the bits that can be predicted
@@ -320,6 +321,7 @@
     else if (address == COUNTS) mask = 32'hFF00_0000;
     else if (address == FRAMES || address == PERF) mask = 32'h0;
     else if (address >= 'h11 && address <= 'h19) value = committed[address - 'h10];
+    doppler_predict(address, value);
   endfunction
 
   // Outputs are judged only from the power-up reset on: before it, a netlist that starts from a
@@ -332,6 +334,7 @@
   bit perf_cleared_known = 1'b0;
 
   function automatic void apply_write(input int address, input logic [31:0] value);
+    doppler_write(address, value);
     if (address >= 1 && address <= 9) shadow[address] = value & field_mask(address);
     else if (address == APPLY && value[0]) begin
       if (shadow[PERIOD] >= 2 && shadow[PERIOD] <= 64 && shadow[DUMP_PERIODS] >= 1 && shadow[DUMP_PERIODS] <= 255) begin
@@ -788,6 +791,7 @@
             if (argument == 0) skip_direct = 1'b1;
             else skip_reflected = 1'b1;
           end
+          16, 17, 18, 19: doppler_schedule_event(pair, kind, argument, event_words[word + 3], time_now, skew);
           default: report_error($sformatf("unknown event kind %0d at pair %0d", kind, pair));
         endcase
       end
@@ -872,6 +876,7 @@
         fire_event(timed_kind[next_timed], timed_first[next_timed], timed_second[next_timed]);
         next_timed++;
       end
+      doppler_cycle(relative);
       if (epoch_at.exists(relative)) epoch = 1'b1;
       if (direct_at.exists(relative)) begin
         logic [31:0] word = stimulus[direct_at[relative]];
@@ -1059,6 +1064,7 @@
     if (random_state == 0) random_state = 1;
     void'($value$plusargs("ready=%d", ready_percent));
     case_folder = {"tests/cases/", test_name};
+    doppler_locate_case();
     reset_register_model();
     for (int index = 0; index < 256; index++) begin
       result_done[index] = 1'b0;
@@ -1121,4 +1127,6 @@
     finish_run();
   end
 
+  `include "doppler_runs.svh"
+
 endmodule
diff -ruN a/tb/doppler_runs.svh b/tb/doppler_runs.svh
--- a/tb/doppler_runs.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/doppler_runs.svh	2026-12-25 20:27:19.015495808 +0000
@@ -0,0 +1,195 @@
+  // Revision B: Doppler registers and the timed ring accesses of the doppler_* runs
+
+  localparam int NCO_FREQ = 'h0A;
+  localparam int NCO_PHASE = 'h0B;
+  localparam int COMMITTED_NCO_FREQ = 'h1A;
+  localparam int COMMITTED_NCO_PHASE = 'h1B;
+
+  localparam int EVENT_TIMED_APPLY = 16;
+  localparam int EVENT_EXTRA_REFLECTED = 17;
+  localparam int EVENT_RING_READ = 18;
+  localparam int EVENT_RESET_APPLY = 19;
+
+  // A timed APPLY is planned this many cycles ahead of its reference, which leaves room for
+  // 16 ring cycles and the six bytes of the packet.
+  localparam int DOPPLER_LEAD_CYCLES = 160;
+
+  logic [31:0] nco_shadow [0:1];
+  logic [31:0] nco_committed [0:1];
+
+  // planned actions, by the relative cycle in which they start
+  int doppler_action_at [int][$];
+  int doppler_kind [$];
+  int doppler_first [$];
+  int doppler_second [$];
+  int doppler_reference [$];
+  int doppler_pair [$];
+  bit doppler_started = 1'b0;
+
+  realtime ring_edge_time = 0.0;
+
+  always @(posedge ring_clk) ring_edge_time = $realtime;
+
+  // register model
+
+  function automatic void doppler_reset_registers();
+    nco_shadow[0] = 32'h0;
+    nco_shadow[1] = 32'h0;
+    nco_committed[0] = 32'h0;
+    nco_committed[1] = 32'h0;
+  endfunction
+
+  function automatic void doppler_write(input int address, input logic [31:0] value);
+    if (address == NCO_FREQ) nco_shadow[0] = value;
+    else if (address == NCO_PHASE) nco_shadow[1] = value;
+    else if (address == APPLY) begin
+      if (value[1] || value[2]) nco_committed[0] = nco_shadow[0];
+      if (value[1]) nco_committed[1] = nco_shadow[1];
+    end
+  endfunction
+
+  function automatic void doppler_predict(input int address, inout logic [31:0] value);
+    case (address)
+      NCO_FREQ: value = nco_shadow[0];
+      NCO_PHASE: value = nco_shadow[1];
+      COMMITTED_NCO_FREQ: value = nco_committed[0];
+      COMMITTED_NCO_PHASE: value = nco_committed[1];
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void doppler_locate_case();
+    if (test_name.len() > 8 && test_name.substr(0, 7) == "doppler_") case_folder = {"tests/cases/doppler/", test_name};
+  endfunction
+
+  // schedule
+
+  function automatic void doppler_plan(input int start, input int kind, input int first, input int second,
+                                       input int reference, input int pair);
+    doppler_action_at[start].push_back(doppler_kind.size());
+    doppler_kind.push_back(kind);
+    doppler_first.push_back(first);
+    doppler_second.push_back(second);
+    doppler_reference.push_back(reference);
+    doppler_pair.push_back(pair);
+  endfunction
+
+  function automatic void doppler_schedule_event(input int pair, input int kind, input int first, input int second,
+                                                 input int time_now, input int skew);
+    case (kind)
+      EVENT_TIMED_APPLY: doppler_plan(time_now + skew - DOPPLER_LEAD_CYCLES, kind, first, second, time_now + skew, pair);
+      EVENT_RING_READ: doppler_plan(time_now, kind, first, second, time_now, pair);
+      EVENT_RESET_APPLY: begin
+        int length = -1;
+        for (int other = 0; other < event_count; other++)
+          if (event_words[other * 4] == pair && event_words[other * 4 + 1] == 3) length = event_words[other * 4 + 2];
+        if (length < 0) report_error($sformatf("APPLY at pair %0d names no core reset", pair));
+        else doppler_plan(time_now - DOPPLER_LEAD_CYCLES, kind, first, second, time_now + length, pair);
+      end
+      EVENT_EXTRA_REFLECTED: begin
+        int moment = time_now + skew + first;
+        if (reflected_at.exists(moment))
+          report_error($sformatf("extra reflected sample of pair %0d meets pair %0d", pair, reflected_at[moment]));
+        reflected_at[moment] = pair;
+        if (moment > schedule_last) schedule_last = moment;
+      end
+      default: report_error($sformatf("unknown event kind %0d at pair %0d", kind, pair));
+    endcase
+  endfunction
+
+  // ring timing
+
+  // time of ring_clk's rising edge number `steps`, counted from the last one
+  function automatic realtime ring_edge(input int steps);
+    return ring_edge_time + steps * RING_PERIOD_NS;
+  endfunction
+
+  function automatic int ring_edges_until(input realtime moment);
+    return int'($floor((moment - ring_edge_time) / RING_PERIOD_NS));
+  endfunction
+
+  // Sends an APPLY whose byte 5 meets the ring_clk edge at byte_five: the packet is queued
+  // just before the falling edge that drives its byte 0, on a ring that must be idle.
+  task automatic send_apply_at(input logic [31:0] value, input realtime byte_five, input string reason);
+    realtime drive_at = byte_five - 5.5 * RING_PERIOD_NS;
+    if (drive_at - 2.0 <= $realtime) begin
+      report_error($sformatf("APPLY for %s planned too late (byte 5 at %0.1f ns)", reason, byte_five));
+      return;
+    end
+    #(drive_at - 2.0 - $realtime);
+    if (ring_queue.size() != 0) begin
+      report_error($sformatf("ring busy when the APPLY for %s was due", reason));
+      return;
+    end
+    void'(queue_write(APPLY, value, 1'b0));
+    #(byte_five + 0.1 - $realtime);
+    if (ring_edge_time < byte_five - 0.01 || ring_edge_time > byte_five + 0.01 || ring_in_valid !== 1'b1
+        || ring_in_data !== value[7:0])
+      report_error($sformatf("APPLY byte 5 for %s missed the ring edge at %0.1f ns", reason, byte_five));
+  endtask
+
+  task automatic apply_near_sample(input int action, input realtime sample_time);
+    int offset = doppler_second[action];
+    realtime byte_five;
+    string reason = $sformatf("the reflected sample of pair %0d", doppler_pair[action]);
+    if (offset < 0) byte_five = ring_edge(ring_edges_until(sample_time + offset * RING_PERIOD_NS));
+    else byte_five = ring_edge(ring_edges_until(sample_time) + offset);
+    $display("Doppler APPLY %0h: byte 5 at %0.1f ns, %0.2f ring cycles from %s at %0.1f ns", doppler_first[action],
+             byte_five, (byte_five - sample_time) / RING_PERIOD_NS, reason, sample_time);
+    fork
+      send_apply_at(doppler_first[action], byte_five, reason);
+      begin
+        #(sample_time - 0.1 - $realtime);
+        if (reflected_valid !== 1'b1) report_error($sformatf("no reflected sample at %0.1f ns", sample_time));
+      end
+    join
+  endtask
+
+  task automatic apply_after_reset(input int action, input realtime release_time);
+    realtime byte_five = ring_edge(ring_edges_until(release_time) + doppler_second[action]);
+    $display("core reset released at %0.1f ns, APPLY %0h byte 5 at %0.1f ns, ring edge %0d from it", release_time,
+             doppler_first[action], byte_five, doppler_second[action]);
+    fork
+      send_apply_at(doppler_first[action], byte_five, "the core reset");
+      begin
+        @(posedge rst_n);
+        if ($realtime < release_time - 0.01 || $realtime > release_time + 0.01)
+          report_error($sformatf("core reset released at %0.1f ns, planned for %0.1f ns", $realtime, release_time));
+      end
+    join
+  endtask
+
+  // Called in every cycle of the sample schedule, after the events of the cycle have fired.
+  task automatic doppler_cycle(input int relative);
+    int actions [$];
+    if (!doppler_started) begin
+      doppler_started = 1'b1;
+      foreach (doppler_action_at[start])
+        if (start < relative) report_error($sformatf("Doppler event planned at cycle %0d, before the schedule", start));
+    end
+    if (!doppler_action_at.exists(relative)) return;
+    actions = doppler_action_at[relative];
+    foreach (actions[index]) begin
+      int action = actions[index];
+      case (doppler_kind[action])
+        EVENT_TIMED_APPLY: begin
+          fork
+            automatic int chosen = action;
+            automatic realtime sample_time = $realtime + (doppler_reference[action] - relative + 0.5) * clk_period_ns;
+            apply_near_sample(chosen, sample_time);
+          join_none
+        end
+        EVENT_RING_READ: void'(queue_read(doppler_first[action]));
+        // The core reset event of the pair releases rst_n 1 ns after the falling clk edge
+        // that ends its length.
+        EVENT_RESET_APPLY: begin
+          fork
+            automatic int chosen = action;
+            automatic realtime release_time = $realtime + (doppler_reference[action] - relative) * clk_period_ns + 1.0;
+            apply_after_reset(chosen, release_time);
+          join_none
+        end
+        default: ;
+      endcase
+    end
+  endtask
