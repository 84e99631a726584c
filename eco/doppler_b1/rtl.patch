diff -ruN a/rtl/correlator.sv b/rtl/correlator.sv
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -120,6 +120,7 @@
   logic         pass_dropped;
   logic         dump_ended;
   logic         power_saturated;
+  logic         doppler_loaded;
 
   logic         lag_valid;
   logic         lag_first;
@@ -165,6 +166,7 @@
     .pass_dropped         (pass_dropped),
     .dump_ended           (dump_ended),
     .power_saturated      (power_saturated),
+    .doppler_loaded       (doppler_loaded),
     .settings_valid       (settings_valid),
     .settings             (settings),
     .copy_request         (copy_request),
@@ -244,7 +246,8 @@
     .reflected_fill_index (reflected_fill_index),
     .reflected_fill_re    (reflected_fill_re),
     .reflected_fill_im    (reflected_fill_im),
-    .start                (start)
+    .start                (start),
+    .loaded               (doppler_loaded)
   );
 
   // forward engines in lockstep on the forward twiddle port
diff -ruN a/rtl/correlator_pkg.sv b/rtl/correlator_pkg.sv
--- a/rtl/correlator_pkg.sv
+++ b/rtl/correlator_pkg.sv
@@ -12,7 +12,7 @@
 
   // ring node address and identification
   localparam logic [7:0] RING_ADDRESS = 8'h10;
-  localparam logic [31:0] IDENTITY = 32'h4457_4302;
+  localparam logic [31:0] IDENTITY = 32'h4457_4303;
 
   // settings and marks that travel with each frame through the transforms
   typedef struct packed {
diff -ruN a/rtl/doppler_nco.sv b/rtl/doppler_nco.sv
--- a/rtl/doppler_nco.sv
+++ b/rtl/doppler_nco.sv
@@ -40,7 +40,10 @@
   output logic [9:0]           reflected_fill_index,
   output logic [FFT_WIDTH-1:0] reflected_fill_re,
   output logic [FFT_WIDTH-1:0] reflected_fill_im,
-  output logic                 start
+  output logic                 start,
+
+  // a group takes effect
+  output logic                 loaded
 );
 
   localparam int W = FFT_WIDTH;
@@ -144,6 +147,7 @@
   assign load = reflected_in_valid && (reflected_in_index == 10'd0) && waiting;
   assign load_phase = load && waiting_full;
   assign group_enable = group_arrives;
+  assign loaded = load;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/frame_control.sv b/rtl/frame_control.sv
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -47,6 +47,7 @@
   input  logic                 pass_dropped,
   input  logic                 dump_ended,
   input  logic                 power_saturated,
+  input  logic                 doppler_loaded,
 
   // ring node, core side
   input  logic                 settings_valid,
@@ -359,6 +360,7 @@
     .pass_dropped         (pass_dropped),
     .dump_ended           (dump_ended),
     .power_saturated      (power_saturated),
+    .doppler_loaded       (doppler_loaded),
     .status_events        (status_events),
     .status_running       (status_running),
     .status_ready         (status_ready),
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -74,7 +74,7 @@
   localparam logic [2:0] LAST_BYTE = 3'd5;
   localparam logic [2:0] PAST_END = 3'd6;
   localparam int CONFIG_ERROR = 4;
-  localparam logic [15:0] STICKY_BITS = 16'hFF3F;
+  localparam logic [15:0] STICKY_BITS = 16'hFF7F;
 
   logic ring_gated_clk;
   logic ring_enable;
diff -ruN a/rtl/settings_control.sv b/rtl/settings_control.sv
--- a/rtl/settings_control.sv
+++ b/rtl/settings_control.sv
@@ -42,6 +42,7 @@
   input  logic         pass_dropped,
   input  logic         dump_ended,
   input  logic         power_saturated,
+  input  logic         doppler_loaded,
 
   // status to the ring node
   output logic [15:0]  status_events,
@@ -191,6 +192,7 @@
     events[2] = engine_busy;
     events[3] = epoch_restart;
     events[5] = pass_dropped;
+    events[6] = doppler_loaded;
     events[12:8] = frame_written ? period_flags : 5'd0;
     events[14:13] = (lag_valid && lag_last) ? lag_flags : 2'd0;
     events[15] = power_saturated;
