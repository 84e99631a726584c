diff -ruN a/rtl/correlator.sv b/rtl/correlator.sv
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -83,15 +83,16 @@
   );
 
   // framing, settings and status
-  logic         direct_fill_valid;
-  logic [9:0]   direct_fill_index;
-  logic [W-1:0] direct_fill_re;
-  logic [W-1:0] direct_fill_im;
-  logic         reflected_fill_valid;
-  logic [9:0]   reflected_fill_index;
-  logic [W-1:0] reflected_fill_re;
-  logic [W-1:0] reflected_fill_im;
-  logic         start;
+  logic         framed_direct_valid;
+  logic [9:0]   framed_direct_index;
+  logic [W-1:0] framed_direct_re;
+  logic [W-1:0] framed_direct_im;
+  logic         framed_reflected_valid;
+  logic [9:0]   framed_reflected_index;
+  logic [W-1:0] framed_reflected_re;
+  logic [W-1:0] framed_reflected_im;
+  logic         slot_closed;
+  logic         framed_start;
   frame_token_t start_token;
   logic         direct_busy;
   logic         reflected_busy;
@@ -140,15 +141,16 @@
     .reflected_valid      (reflected_sample_valid),
     .reflected_re         (reflected_sample_re),
     .reflected_im         (reflected_sample_im),
-    .direct_fill_valid    (direct_fill_valid),
-    .direct_fill_index    (direct_fill_index),
-    .direct_fill_re       (direct_fill_re),
-    .direct_fill_im       (direct_fill_im),
-    .reflected_fill_valid (reflected_fill_valid),
-    .reflected_fill_index (reflected_fill_index),
-    .reflected_fill_re    (reflected_fill_re),
-    .reflected_fill_im    (reflected_fill_im),
-    .start                (start),
+    .direct_fill_valid    (framed_direct_valid),
+    .direct_fill_index    (framed_direct_index),
+    .direct_fill_re       (framed_direct_re),
+    .direct_fill_im       (framed_direct_im),
+    .reflected_fill_valid (framed_reflected_valid),
+    .reflected_fill_index (framed_reflected_index),
+    .reflected_fill_re    (framed_reflected_re),
+    .reflected_fill_im    (framed_reflected_im),
+    .slot_closed          (slot_closed),
+    .start                (framed_start),
     .start_token          (start_token),
     .direct_busy          (direct_busy),
     .reflected_busy       (reflected_busy),
@@ -204,6 +206,47 @@
     .inverse_time         (inverse_time)
   );
 
+  // Doppler removal on the reflected fill path
+  logic         direct_fill_valid;
+  logic [9:0]   direct_fill_index;
+  logic [W-1:0] direct_fill_re;
+  logic [W-1:0] direct_fill_im;
+  logic         reflected_fill_valid;
+  logic [9:0]   reflected_fill_index;
+  logic [W-1:0] reflected_fill_re;
+  logic [W-1:0] reflected_fill_im;
+  logic         start;
+
+  doppler_nco u_doppler_nco (
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .scan_en              (scan_en),
+    .settings_valid       (settings_valid),
+    .nco_freq             (settings.nco_freq),
+    .nco_phase            (settings.nco_phase),
+    .nco_load             (settings.nco_load),
+    .nco_phase_load       (settings.nco_phase_load),
+    .slot_closed          (slot_closed),
+    .direct_in_valid      (framed_direct_valid),
+    .direct_in_index      (framed_direct_index),
+    .direct_in_re         (framed_direct_re),
+    .direct_in_im         (framed_direct_im),
+    .reflected_in_valid   (framed_reflected_valid),
+    .reflected_in_index   (framed_reflected_index),
+    .reflected_in_re      (framed_reflected_re),
+    .reflected_in_im      (framed_reflected_im),
+    .start_in             (framed_start),
+    .direct_fill_valid    (direct_fill_valid),
+    .direct_fill_index    (direct_fill_index),
+    .direct_fill_re       (direct_fill_re),
+    .direct_fill_im       (direct_fill_im),
+    .reflected_fill_valid (reflected_fill_valid),
+    .reflected_fill_index (reflected_fill_index),
+    .reflected_fill_re    (reflected_fill_re),
+    .reflected_fill_im    (reflected_fill_im),
+    .start                (start)
+  );
+
   // forward engines in lockstep on the forward twiddle port
   logic [9:0]   forward_twiddle_index;
   logic [W-1:0] forward_cos;
diff -ruN a/rtl/correlator_pkg.sv b/rtl/correlator_pkg.sv
--- a/rtl/correlator_pkg.sv
+++ b/rtl/correlator_pkg.sv
@@ -12,7 +12,7 @@
 
   // ring node address and identification
   localparam logic [7:0] RING_ADDRESS = 8'h10;
-  localparam logic [31:0] IDENTITY = 32'h4457_4301;
+  localparam logic [31:0] IDENTITY = 32'h4457_4302;
 
   // settings and marks that travel with each frame through the transforms
   typedef struct packed {
@@ -41,6 +41,10 @@
     logic [4:0] inv_shift;
     logic [9:0] inv_scale;
     logic [4:0] pwr_shift;
+    logic [31:0] nco_freq;
+    logic [31:0] nco_phase;
+    logic nco_load;
+    logic nco_phase_load;
   } settings_t;
 
   // bank of an index: parity of its ten bits
diff -ruN a/rtl/doppler_nco.sv b/rtl/doppler_nco.sv
--- a/rtl/doppler_nco.sv
+++ b/rtl/doppler_nco.sv
@@ -0,0 +1,339 @@
+// Doppler removal on the reflected fill path (revision B).
+// A 32-bit NCO steps once for every pair slot that frame_control closes, and
+// each reflected fill write is rotated by the top ten bits of its phase through
+// an octant table of 12-bit cosine and sine. A Doppler group from the ring waits
+// here until the next reflected write with n = 0 loads it. The rotation takes
+// two cycles, so the direct fill writes and the engines' start are delayed by
+// the same two cycles.
+module doppler_nco
+  import correlator_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 scan_en,
+
+  // Doppler group from the ring node
+  input  logic                 settings_valid,
+  input  logic [31:0]          nco_freq,
+  input  logic [31:0]          nco_phase,
+  input  logic                 nco_load,
+  input  logic                 nco_phase_load,
+
+  // fill writes and start from frame_control
+  input  logic                 slot_closed,
+  input  logic                 direct_in_valid,
+  input  logic [9:0]           direct_in_index,
+  input  logic [FFT_WIDTH-1:0] direct_in_re,
+  input  logic [FFT_WIDTH-1:0] direct_in_im,
+  input  logic                 reflected_in_valid,
+  input  logic [9:0]           reflected_in_index,
+  input  logic [FFT_WIDTH-1:0] reflected_in_re,
+  input  logic [FFT_WIDTH-1:0] reflected_in_im,
+  input  logic                 start_in,
+
+  // fill writes and start to the forward engines
+  output logic                 direct_fill_valid,
+  output logic [9:0]           direct_fill_index,
+  output logic [FFT_WIDTH-1:0] direct_fill_re,
+  output logic [FFT_WIDTH-1:0] direct_fill_im,
+  output logic                 reflected_fill_valid,
+  output logic [9:0]           reflected_fill_index,
+  output logic [FFT_WIDTH-1:0] reflected_fill_re,
+  output logic [FFT_WIDTH-1:0] reflected_fill_im,
+  output logic                 start
+);
+
+  localparam int W = FFT_WIDTH;
+  localparam int SUM_WIDTH = 20;
+  localparam int ROTATED_WIDTH = 9;
+  localparam logic signed [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1024);
+
+  // octant table
+  // Cd[k] and Sd[k] lie in 0 .. 2047 for k = 0 to 128.
+  typedef logic [10:0] magnitude_t;
+
+  function automatic int table_value(input int k, input bit sine);
+    real angle;
+    real value;
+    angle = 2.0 * 3.14159265358979323846 * real'(k) / 1024.0;
+    value = (sine ? $sin(angle) : $cos(angle)) * 2047.0;
+    return int'($floor(value + 0.5));
+  endfunction
+
+  magnitude_t cos_rom [129];
+  magnitude_t sin_rom [129];
+
+  for (genvar k = 0; k <= 128; k++) begin : g_rom
+    assign cos_rom[k] = magnitude_t'(table_value(k, 1'b0));
+    assign sin_rom[k] = magnitude_t'(table_value(k, 1'b1));
+  end
+
+  // clocks
+  // The direct fill and the start pulse pass on their own gate, because their registers sit by
+  // the direct engine at the west edge while the rest of the unit sits by the reflected engine.
+  // One gate for both spread its tree across the die.
+  logic gated_clk;
+  logic direct_gated_clk;
+  logic stage_direct_valid;
+  logic stage_reflected_valid;
+  logic stage_start;
+  logic enable;
+  logic direct_enable;
+
+  assign enable = settings_valid
+                | slot_closed
+                | reflected_in_valid
+                | stage_reflected_valid
+                | reflected_fill_valid;
+
+  assign direct_enable = direct_in_valid
+                       | start_in
+                       | stage_direct_valid
+                       | stage_start
+                       | direct_fill_valid
+                       | start;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  clock_gate u_direct_clock_gate (
+    .clk         (clk),
+    .enable      (direct_enable),
+    .test_enable (scan_en),
+    .gated_clk   (direct_gated_clk)
+  );
+
+  // The phase and frequency change only when a slot closes or a group loads, and the
+  // waiting group only when one arrives, so each pair of words has a gate of its own.
+  logic phase_gated_clk;
+  logic group_gated_clk;
+  logic phase_enable;
+  logic group_enable;
+
+  clock_gate u_phase_clock_gate (
+    .clk         (gated_clk),
+    .enable      (phase_enable),
+    .test_enable (scan_en),
+    .gated_clk   (phase_gated_clk)
+  );
+
+  clock_gate u_group_clock_gate (
+    .clk         (gated_clk),
+    .enable      (group_enable),
+    .test_enable (scan_en),
+    .gated_clk   (group_gated_clk)
+  );
+
+  // waiting Doppler group
+  // The first snapshot after a core reset holds the whole committed copy, so
+  // it is taken as a full group whatever its flags say.
+  logic        settings_seen;
+  logic        group_arrives;
+  logic        waiting;
+  logic        waiting_full;
+  logic [31:0] waiting_freq;
+  logic [31:0] waiting_phase;
+  logic        load;
+  logic        load_phase;
+
+  assign group_arrives = settings_valid && (nco_load || !settings_seen);
+  assign load = reflected_in_valid && (reflected_in_index == 10'd0) && waiting;
+  assign load_phase = load && waiting_full;
+  assign group_enable = group_arrives;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settings_seen <= 1'b0;
+      waiting <= 1'b0;
+      waiting_full <= 1'b0;
+    end else begin
+      if (settings_valid) begin
+        settings_seen <= 1'b1;
+      end
+
+      // A frequency-only group keeps the phase load of a full group that still waits,
+      // since the committed phase it carries is the same.
+      if (group_arrives) begin
+        waiting <= 1'b1;
+        waiting_full <= nco_phase_load || !settings_seen || (waiting_full && waiting && !load);
+      end else if (load) begin
+        waiting <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge group_gated_clk) begin
+    waiting_freq <= nco_freq;
+    waiting_phase <= nco_phase;
+  end
+
+  // phase and frequency
+  logic [31:0] phase;
+  logic [31:0] freq;
+  logic [31:0] phase_now;
+  logic [31:0] freq_now;
+
+  assign phase_now = load_phase ? waiting_phase : phase;
+  assign freq_now = load ? waiting_freq : freq;
+  assign phase_enable = slot_closed | load;
+
+  always_ff @(posedge phase_gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= 32'd0;
+      freq <= 32'd0;
+    end else begin
+      phase <= slot_closed ? phase_now + freq_now : phase_now;
+      freq <= freq_now;
+    end
+  end
+
+  // cosine and sine of the angle index
+  logic [9:0]        angle;
+  logic [7:0]        entry;
+  logic [2:0]        octant;
+  logic              swap;
+  logic              negate_cos;
+  logic              negate_sin;
+  magnitude_t        cos_magnitude;
+  magnitude_t        sin_magnitude;
+  logic signed [11:0] cos_value;
+  logic signed [11:0] sin_value;
+
+  assign angle = phase_now[31:22];
+  assign octant = angle[9:7];
+  assign entry = angle[7] ? 8'd128 - {1'b0, angle[6:0]} : {1'b0, angle[6:0]};
+  assign swap = octant[1] ^ octant[0];
+  assign negate_cos = octant[2] ^ octant[1];
+  assign negate_sin = octant[2];
+  assign cos_magnitude = swap ? sin_rom[entry] : cos_rom[entry];
+  assign sin_magnitude = swap ? cos_rom[entry] : sin_rom[entry];
+  assign cos_value = negate_cos ? -12'(cos_magnitude) : 12'(cos_magnitude);
+  assign sin_value = negate_sin ? -12'(sin_magnitude) : 12'(sin_magnitude);
+
+  // first stage
+  logic [9:0]         stage_direct_index;
+  logic [7:0]         stage_direct_re;
+  logic [7:0]         stage_direct_im;
+  logic [9:0]         stage_reflected_index;
+  logic signed [7:0]  stage_i;
+  logic signed [7:0]  stage_q;
+  logic signed [11:0] stage_cos;
+  logic signed [11:0] stage_sin;
+
+  always_ff @(posedge direct_gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_direct_valid <= 1'b0;
+      stage_start <= 1'b0;
+    end else begin
+      stage_direct_valid <= direct_in_valid;
+      stage_start <= start_in;
+    end
+  end
+
+  always_ff @(posedge direct_gated_clk) begin
+    stage_direct_index <= direct_in_index;
+    stage_direct_re <= direct_in_re[7:0];
+    stage_direct_im <= direct_in_im[7:0];
+  end
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_reflected_valid <= 1'b0;
+    end else begin
+      stage_reflected_valid <= reflected_in_valid;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    stage_reflected_index <= reflected_in_index;
+    stage_i <= reflected_in_re[7:0];
+    stage_q <= reflected_in_im[7:0];
+    stage_cos <= cos_value;
+    stage_sin <= sin_value;
+  end
+
+  // rotation
+  // Each part is written as one sum of products and the rounding constant, so
+  // that synthesis builds it as one carry-save tree with a fast adder at its
+  // end. The sum never exceeds 2**19 in magnitude.
+  logic signed [SUM_WIDTH-1:0]     sum_re;
+  logic signed [SUM_WIDTH-1:0]     sum_im;
+  logic signed [ROTATED_WIDTH-1:0] rounded_re;
+  logic signed [ROTATED_WIDTH-1:0] rounded_im;
+
+  assign sum_re = SUM_WIDTH'(stage_i) * SUM_WIDTH'(stage_cos)
+                + SUM_WIDTH'(stage_q) * SUM_WIDTH'(stage_sin)
+                + ROUND;
+  assign sum_im = SUM_WIDTH'(stage_q) * SUM_WIDTH'(stage_cos)
+                - SUM_WIDTH'(stage_i) * SUM_WIDTH'(stage_sin)
+                + ROUND;
+  assign rounded_re = ROTATED_WIDTH'(sum_re >>> 11);
+  assign rounded_im = ROTATED_WIDTH'(sum_im >>> 11);
+
+  // second stage: the fill registers
+  logic [7:0]                      direct_re;
+  logic [7:0]                      direct_im;
+  logic signed [ROTATED_WIDTH-1:0] rotated_re;
+  logic signed [ROTATED_WIDTH-1:0] rotated_im;
+
+  always_ff @(posedge direct_gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      direct_fill_valid <= 1'b0;
+      start <= 1'b0;
+    end else begin
+      direct_fill_valid <= stage_direct_valid;
+      start <= stage_start;
+    end
+  end
+
+  always_ff @(posedge direct_gated_clk) begin
+    direct_fill_index <= stage_direct_index;
+    direct_re <= stage_direct_re;
+    direct_im <= stage_direct_im;
+  end
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reflected_fill_valid <= 1'b0;
+    end else begin
+      reflected_fill_valid <= stage_reflected_valid;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    reflected_fill_index <= stage_reflected_index;
+    rotated_re <= rounded_re;
+    rotated_im <= rounded_im;
+  end
+
+  assign direct_fill_re = {{(W - 8){direct_re[7]}}, direct_re};
+  assign direct_fill_im = {{(W - 8){direct_im[7]}}, direct_im};
+  assign reflected_fill_re = {{(W - ROTATED_WIDTH){rotated_re[ROTATED_WIDTH-1]}}, rotated_re};
+  assign reflected_fill_im = {{(W - ROTATED_WIDTH){rotated_im[ROTATED_WIDTH-1]}}, rotated_im};
+
+  // checks
+  // The samples reach us sign-extended from 8 bits, so only the low byte is
+  // kept, and the rotation stays within -182 to 182.
+  direct_sample_width : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    direct_in_valid |-> (direct_in_re == W'($signed(direct_in_re[7:0]))
+                         && direct_in_im == W'($signed(direct_in_im[7:0])))
+  );
+
+  reflected_sample_width : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    reflected_in_valid |-> (reflected_in_re == W'($signed(reflected_in_re[7:0]))
+                            && reflected_in_im == W'($signed(reflected_in_im[7:0])))
+  );
+
+  rotation_range : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    stage_reflected_valid |-> (rounded_re >= -182 && rounded_re <= 182
+                               && rounded_im >= -182 && rounded_im <= 182)
+  );
+
+endmodule
diff -ruN a/rtl/frame_control.sv b/rtl/frame_control.sv
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -29,6 +29,7 @@
   output logic [9:0]           reflected_fill_index,
   output logic [FFT_WIDTH-1:0] reflected_fill_re,
   output logic [FFT_WIDTH-1:0] reflected_fill_im,
+  output logic                 slot_closed,
   output logic                 start,
   output frame_token_t         start_token,
   input  logic                 direct_busy,
@@ -255,13 +256,16 @@
   end
 
   // fill writes
+  // slot_closed comes with the fill writes of the take that closed the pair.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       direct_fill_valid <= 1'b0;
       reflected_fill_valid <= 1'b0;
+      slot_closed <= 1'b0;
     end else begin
       direct_fill_valid <= direct_take;
       reflected_fill_valid <= reflected_take;
+      slot_closed <= pair_close;
     end
   end
 
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -35,16 +35,21 @@
   input  logic [15:0] inverse_time
 );
 
+  // The reset values go to the core as a full Doppler group too.
   localparam settings_t RESET_SETTINGS = '{
-    run:          1'b0,
-    period:       7'd2,
-    dump_periods: 8'd1,
-    fwd_scale:    10'h3FF,
-    steer_delta:  16'd0,
-    prod_shift:   5'd0,
-    inv_shift:    5'd0,
-    inv_scale:    10'h3FF,
-    pwr_shift:    5'd0
+    run:            1'b0,
+    period:         7'd2,
+    dump_periods:   8'd1,
+    fwd_scale:      10'h3FF,
+    steer_delta:    16'd0,
+    prod_shift:     5'd0,
+    inv_shift:      5'd0,
+    inv_scale:      10'h3FF,
+    pwr_shift:      5'd0,
+    nco_freq:       32'd0,
+    nco_phase:      32'd0,
+    nco_load:       1'b1,
+    nco_phase_load: 1'b1
   };
 
   localparam logic [5:0] ADDRESS_IDENTITY = 6'h00;
@@ -57,6 +62,8 @@
   localparam logic [5:0] ADDRESS_INV_SHIFT = 6'h07;
   localparam logic [5:0] ADDRESS_INV_SCALE = 6'h08;
   localparam logic [5:0] ADDRESS_PWR_SHIFT = 6'h09;
+  localparam logic [5:0] ADDRESS_NCO_FREQ = 6'h0A;
+  localparam logic [5:0] ADDRESS_NCO_PHASE = 6'h0B;
   localparam logic [5:0] ADDRESS_APPLY = 6'h0C;
   localparam logic [5:0] ADDRESS_STATUS = 6'h0D;
   localparam logic [5:0] ADDRESS_COUNTS = 6'h0E;
@@ -84,20 +91,27 @@
   logic request_write;
   logic [5:0] request_address;
   logic [31:0] read_shift;
-  logic [7:0] previous_data;
+  logic [23:0] previous_data;
   logic [7:0] out_data;
 
   logic write_strobe;
   logic [5:0] write_address;
-  logic [15:0] write_data;
+  logic [31:0] write_data;
   logic [31:0] read_value;
 
   settings_t shadow;
   settings_t committed;
+  settings_t committed_next;
+  settings_t outgoing;
+  logic apply_write;
   logic apply_request;
   logic apply_allowed;
   logic commit;
+  logic doppler_commit;
+  logic phase_commit;
   logic apply_busy;
+  logic snapshot_load;
+  logic copy_requested;
   logic [15:0] status_sticky;
   logic status_running_ring;
   logic status_ready_ring;
@@ -194,7 +208,7 @@
   end
 
   // The read value is sampled with the command byte and shifted out a byte at
-  // a time. No field is wider than 16 bits, so a write keeps bytes 4 and 5 only.
+  // a time. A write keeps the data bytes before the last one in previous_data.
   always_ff @(posedge ring_gated_clk) begin
     if (stage_valid && stage_index == 3'd1) begin
       read_shift <= read_value;
@@ -205,7 +219,7 @@
 
   always_ff @(posedge ring_gated_clk) begin
     if (stage_valid) begin
-      previous_data <= stage_data;
+      previous_data <= {previous_data[15:0], stage_data};
     end
   end
 
@@ -258,29 +272,54 @@
         ADDRESS_INV_SHIFT: shadow.inv_shift <= write_data[4:0];
         ADDRESS_INV_SCALE: shadow.inv_scale <= write_data[9:0];
         ADDRESS_PWR_SHIFT: shadow.pwr_shift <= write_data[4:0];
+        ADDRESS_NCO_FREQ: shadow.nco_freq <= write_data;
+        ADDRESS_NCO_PHASE: shadow.nco_phase <= write_data;
         default: ;
       endcase
     end
   end
 
   // apply
-  assign apply_request = write_strobe && write_address == ADDRESS_APPLY && write_data[0];
+  // Bit 0 commits the core group, bit 1 the Doppler frequency and phase, and
+  // bit 2 the Doppler frequency alone. Only the core group can be refused.
+  assign apply_write = write_strobe && write_address == ADDRESS_APPLY;
+  assign apply_request = apply_write && write_data[0];
   assign apply_allowed = shadow.period >= 7'd2
                        && shadow.period <= 7'd64
                        && shadow.dump_periods != 8'd0;
   assign commit = apply_request & apply_allowed;
+  assign doppler_commit = apply_write && (write_data[1] || write_data[2]);
+  assign phase_commit = apply_write && write_data[1];
+
+  // The load flags of the committed copy mark a Doppler group that no snapshot
+  // has taken yet. A commit in the cycle of a snapshot load sets them again,
+  // so that group goes with the next snapshot.
+  always_comb begin
+    committed_next = commit ? shadow : committed;
+    committed_next.nco_freq = doppler_commit ? shadow.nco_freq : committed.nco_freq;
+    committed_next.nco_phase = phase_commit ? shadow.nco_phase : committed.nco_phase;
+    committed_next.nco_load = (committed.nco_load & ~snapshot_load) | doppler_commit;
+    committed_next.nco_phase_load = (committed.nco_phase_load & ~snapshot_load) | phase_commit;
+  end
 
   always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       committed <= RESET_SETTINGS;
-    end else if (commit) begin
-      committed <= shadow;
+    end else begin
+      committed <= committed_next;
     end
   end
 
+  // the full copy that the core asks for after its reset carries both flags
+  always_comb begin
+    outgoing = committed;
+    outgoing.nco_load = committed.nco_load | copy_requested;
+    outgoing.nco_phase_load = committed.nco_phase_load | copy_requested;
+  end
+
   // status and counts
   // A write of 1 and an event on the same bit in one cycle leave the bit set.
-  assign status_clear = (write_strobe && write_address == ADDRESS_STATUS) ? write_data : 16'd0;
+  assign status_clear = (write_strobe && write_address == ADDRESS_STATUS) ? write_data[15:0] : 16'd0;
 
   always_comb begin
     status_set = take ? take_events : 16'd0;
@@ -349,6 +388,8 @@
       ADDRESS_INV_SHIFT: read_value[4:0] = shadow.inv_shift;
       ADDRESS_INV_SCALE: read_value[9:0] = shadow.inv_scale;
       ADDRESS_PWR_SHIFT: read_value[4:0] = shadow.pwr_shift;
+      ADDRESS_NCO_FREQ: read_value = shadow.nco_freq;
+      ADDRESS_NCO_PHASE: read_value = shadow.nco_phase;
       ADDRESS_APPLY: read_value[0] = apply_busy;
       ADDRESS_STATUS: read_value[17:0] = {status_ready_ring, status_running_ring, status_sticky};
       ADDRESS_COUNTS: read_value[23:0] = {passes_dropped_ring, dump_intervals_ring};
@@ -363,6 +404,8 @@
       COMMITTED_OFFSET + ADDRESS_INV_SHIFT: read_value[4:0] = committed.inv_shift;
       COMMITTED_OFFSET + ADDRESS_INV_SCALE: read_value[9:0] = committed.inv_scale;
       COMMITTED_OFFSET + ADDRESS_PWR_SHIFT: read_value[4:0] = committed.pwr_shift;
+      COMMITTED_OFFSET + ADDRESS_NCO_FREQ: read_value = committed.nco_freq;
+      COMMITTED_OFFSET + ADDRESS_NCO_PHASE: read_value = committed.nco_phase;
       default: ;
     endcase
   end
@@ -377,10 +420,12 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
-    .committed      (committed),
-    .commit         (commit),
+    .committed      (outgoing),
+    .commit         (commit | doppler_commit),
     .busy           (apply_busy),
     .ring_active    (settings_active),
+    .snapshot_load  (snapshot_load),
+    .copy_requested (copy_requested),
     .copy_request   (copy_request),
     .settings_valid (settings_valid),
     .settings       (settings)
diff -ruN a/rtl/settings_crossing.sv b/rtl/settings_crossing.sv
--- a/rtl/settings_crossing.sv
+++ b/rtl/settings_crossing.sv
@@ -20,6 +20,8 @@
   input  logic      commit,
   output logic      busy,
   output logic      ring_active,
+  output logic      snapshot_load,
+  output logic      copy_requested,
 
   input  logic      copy_request,
   output logic      settings_valid,
@@ -101,6 +103,8 @@
   end
 
   assign busy = pending | request | copy_request_ring;
+  assign snapshot_load = load;
+  assign copy_requested = copy_request_ring;
   assign ring_active = ~awake | pending | request | acknowledge_ring | copy_request_ring;
 
   // core side
