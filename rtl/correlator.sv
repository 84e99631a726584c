// Top of the delay-waveform correlator: the units connected flat
module correlator
  import correlator_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        direct_valid,
  input  logic [7:0]  direct_i,
  input  logic [7:0]  direct_q,
  input  logic        reflected_valid,
  input  logic [7:0]  reflected_i,
  input  logic [7:0]  reflected_q,
  input  logic        epoch,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        wave_valid,
  output logic        wave_last,
  output logic [31:0] wave_data,
  input  logic        wave_ready,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  localparam int W = FFT_WIDTH;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // sample ports
  logic         direct_sample_valid;
  logic [W-1:0] direct_sample_re;
  logic [W-1:0] direct_sample_im;
  logic         reflected_sample_valid;
  logic [W-1:0] reflected_sample_re;
  logic [W-1:0] reflected_sample_im;

  sample_input u_direct_input (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .valid_in (direct_valid),
    .i_in     (direct_i),
    .q_in     (direct_q),
    .valid    (direct_sample_valid),
    .re       (direct_sample_re),
    .im       (direct_sample_im)
  );

  sample_input u_reflected_input (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .valid_in (reflected_valid),
    .i_in     (reflected_i),
    .q_in     (reflected_q),
    .valid    (reflected_sample_valid),
    .re       (reflected_sample_re),
    .im       (reflected_sample_im)
  );

  // framing, settings and status
  logic         direct_fill_valid;
  logic [9:0]   direct_fill_index;
  logic [W-1:0] direct_fill_re;
  logic [W-1:0] direct_fill_im;
  logic         reflected_fill_valid;
  logic [9:0]   reflected_fill_index;
  logic [W-1:0] reflected_fill_re;
  logic [W-1:0] reflected_fill_im;
  logic         start;
  frame_token_t start_token;
  logic         direct_busy;
  logic         reflected_busy;

  logic         settings_valid;
  settings_t    settings;
  logic         copy_request;
  logic [15:0]  status_events;
  logic         status_running;
  logic         status_ready;
  logic [31:0]  frames;
  logic [15:0]  dump_intervals;
  logic [7:0]   passes_dropped;
  logic         frame_interval_valid;
  logic [15:0]  frame_interval;
  logic         inverse_time_valid;
  logic [15:0]  inverse_time;

  logic         frame_written;
  logic         period_done;
  frame_token_t period_token;
  logic [7:0]   period_flags;
  logic [4:0]   written_flags;
  logic         pass_done;
  logic         pass_dropped;
  logic         dump_ended;
  logic         power_saturated;

  logic         lag_valid;
  logic         lag_first;
  logic         lag_last;
  logic [9:0]   lag_index;
  logic [15:0]  lag_re;
  logic [15:0]  lag_im;
  frame_token_t lag_token;
  logic [7:0]   lag_flags;

  frame_control u_frame_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .epoch                (epoch),
    .direct_valid         (direct_sample_valid),
    .direct_re            (direct_sample_re),
    .direct_im            (direct_sample_im),
    .reflected_valid      (reflected_sample_valid),
    .reflected_re         (reflected_sample_re),
    .reflected_im         (reflected_sample_im),
    .direct_fill_valid    (direct_fill_valid),
    .direct_fill_index    (direct_fill_index),
    .direct_fill_re       (direct_fill_re),
    .direct_fill_im       (direct_fill_im),
    .reflected_fill_valid (reflected_fill_valid),
    .reflected_fill_index (reflected_fill_index),
    .reflected_fill_re    (reflected_fill_re),
    .reflected_fill_im    (reflected_fill_im),
    .start                (start),
    .start_token          (start_token),
    .direct_busy          (direct_busy),
    .reflected_busy       (reflected_busy),
    .frame_written        (frame_written),
    .period_done          (period_done),
    .period_good          (period_token.period_good),
    .written_flags        (written_flags),
    .lag_valid            (lag_valid),
    .lag_last             (lag_last),
    .lag_flags            (lag_flags[6:5]),
    .pass_done            (pass_done),
    .pass_dropped         (pass_dropped),
    .dump_ended           (dump_ended),
    .power_saturated      (power_saturated),
    .settings_valid       (settings_valid),
    .settings             (settings),
    .copy_request         (copy_request),
    .status_events        (status_events),
    .status_running       (status_running),
    .status_ready         (status_ready),
    .frames               (frames),
    .dump_intervals       (dump_intervals),
    .passes_dropped       (passes_dropped),
    .frame_interval_valid (frame_interval_valid),
    .frame_interval       (frame_interval),
    .inverse_time_valid   (inverse_time_valid),
    .inverse_time         (inverse_time)
  );

  // register ring
  ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_core_rst_n),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .settings_valid       (settings_valid),
    .settings             (settings),
    .copy_request         (copy_request),
    .status_events        (status_events),
    .status_running       (status_running),
    .status_ready         (status_ready),
    .frames               (frames),
    .dump_intervals       (dump_intervals),
    .passes_dropped       (passes_dropped),
    .frame_interval_valid (frame_interval_valid),
    .frame_interval       (frame_interval),
    .inverse_time_valid   (inverse_time_valid),
    .inverse_time         (inverse_time)
  );

  // forward engines in lockstep on the forward twiddle port
  logic [9:0]   forward_twiddle_index;
  logic [W-1:0] forward_cos;
  logic [W-1:0] forward_sin;

  logic         direct_bin_valid;
  logic         direct_bin_first;
  logic         direct_bin_last;
  logic [9:0]   direct_bin_index;
  logic [W-1:0] direct_bin_re;
  logic [W-1:0] direct_bin_im;
  frame_token_t direct_bin_token;
  logic         direct_bin_saturated;

  logic         reflected_bin_valid;
  logic         reflected_bin_first;
  logic         reflected_bin_last;
  logic [9:0]   reflected_bin_index;
  logic [W-1:0] reflected_bin_re;
  logic [W-1:0] reflected_bin_im;
  frame_token_t reflected_bin_token;
  logic         reflected_bin_saturated;

  // The reflected engine addresses the table exactly as the direct one, so its
  // own twiddle index is only checked.
  logic [9:0]   reflected_twiddle_index;

  fft_engine u_direct_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_valid    (direct_fill_valid),
    .fill_index    (direct_fill_index),
    .fill_re       (direct_fill_re),
    .fill_im       (direct_fill_im),
    .start         (start),
    .start_token   (start_token),
    .busy          (direct_busy),
    .twiddle_index (forward_twiddle_index),
    .twiddle_cos   (forward_cos),
    .twiddle_sin   (forward_sin),
    .bin_valid     (direct_bin_valid),
    .bin_first     (direct_bin_first),
    .bin_last      (direct_bin_last),
    .bin_index     (direct_bin_index),
    .bin_re        (direct_bin_re),
    .bin_im        (direct_bin_im),
    .bin_token     (direct_bin_token),
    .bin_saturated (direct_bin_saturated)
  );

  fft_engine u_reflected_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_valid    (reflected_fill_valid),
    .fill_index    (reflected_fill_index),
    .fill_re       (reflected_fill_re),
    .fill_im       (reflected_fill_im),
    .start         (start),
    .start_token   (start_token),
    .busy          (reflected_busy),
    .twiddle_index (reflected_twiddle_index),
    .twiddle_cos   (forward_cos),
    .twiddle_sin   (forward_sin),
    .bin_valid     (reflected_bin_valid),
    .bin_first     (reflected_bin_first),
    .bin_last      (reflected_bin_last),
    .bin_index     (reflected_bin_index),
    .bin_re        (reflected_bin_re),
    .bin_im        (reflected_bin_im),
    .bin_token     (reflected_bin_token),
    .bin_saturated (reflected_bin_saturated)
  );

  // The engines share the forward twiddle port and the start, so they must
  // stay in step bin for bin.
  lockstep_bins : assert property (@(posedge clk) disable iff (!core_rst_n)
    (reflected_bin_valid == direct_bin_valid) &&
    (!direct_bin_valid || ((reflected_bin_first == direct_bin_first) &&
                           (reflected_bin_last == direct_bin_last) &&
                           (reflected_bin_index == direct_bin_index) &&
                           (reflected_bin_token == direct_bin_token))));

  lockstep_twiddle : assert property (@(posedge clk) disable iff (!core_rst_n)
    !direct_busy || (reflected_twiddle_index == forward_twiddle_index));

  // twiddle table
  logic         steering_twiddle_active;
  logic [9:0]   steering_twiddle_index;
  logic [W-1:0] steering_cos;
  logic [W-1:0] steering_sin;
  logic         inverse_busy;
  logic [9:0]   inverse_twiddle_index;
  logic [W-1:0] inverse_cos;
  logic [W-1:0] inverse_sin;

  twiddle_table u_twiddle_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .forward_active  (direct_busy),
    .forward_index   (forward_twiddle_index),
    .forward_cos     (forward_cos),
    .forward_sin     (forward_sin),
    .steering_active (steering_twiddle_active),
    .steering_index  (steering_twiddle_index),
    .steering_cos    (steering_cos),
    .steering_sin    (steering_sin),
    .inverse_active  (inverse_busy),
    .inverse_index   (inverse_twiddle_index),
    .inverse_cos     (inverse_cos),
    .inverse_sin     (inverse_sin)
  );

  // steering
  logic [7:0]   bin_flags;
  logic         steered_valid;
  logic         steered_first;
  logic         steered_last;
  logic [9:0]   steered_index;
  logic [W-1:0] steered_direct_re;
  logic [W-1:0] steered_direct_im;
  logic [W-1:0] steered_reflected_re;
  logic [W-1:0] steered_reflected_im;
  frame_token_t steered_token;
  logic [7:0]   steered_flags;

  assign bin_flags = {6'd0, reflected_bin_saturated, direct_bin_saturated};

  steering u_steering (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (direct_bin_valid),
    .in_first         (direct_bin_first),
    .in_last          (direct_bin_last),
    .in_index         (direct_bin_index),
    .in_direct_re     (direct_bin_re),
    .in_direct_im     (direct_bin_im),
    .in_reflected_re  (reflected_bin_re),
    .in_reflected_im  (reflected_bin_im),
    .in_token         (direct_bin_token),
    .in_flags         (bin_flags),
    .twiddle_active   (steering_twiddle_active),
    .twiddle_index    (steering_twiddle_index),
    .twiddle_cos      (steering_cos),
    .twiddle_sin      (steering_sin),
    .out_valid        (steered_valid),
    .out_first        (steered_first),
    .out_last         (steered_last),
    .out_index        (steered_index),
    .out_direct_re    (steered_direct_re),
    .out_direct_im    (steered_direct_im),
    .out_reflected_re (steered_reflected_re),
    .out_reflected_im (steered_reflected_im),
    .out_token        (steered_token),
    .out_flags        (steered_flags)
  );

  // cross product
  logic         product_valid;
  logic         product_first;
  logic         product_last;
  logic [9:0]   product_index;
  logic [31:0]  product_re;
  logic [31:0]  product_im;
  frame_token_t product_token;
  logic [7:0]   product_flags;

  cross_multiplier u_cross_multiplier (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (steered_valid),
    .in_first         (steered_first),
    .in_last          (steered_last),
    .in_index         (steered_index),
    .in_direct_re     (steered_direct_re),
    .in_direct_im     (steered_direct_im),
    .in_reflected_re  (steered_reflected_re),
    .in_reflected_im  (steered_reflected_im),
    .in_token         (steered_token),
    .in_flags         (steered_flags),
    .out_valid        (product_valid),
    .out_first        (product_first),
    .out_last         (product_last),
    .out_index        (product_index),
    .out_re           (product_re),
    .out_im           (product_im),
    .out_token        (product_token),
    .out_flags        (product_flags)
  );

  // accumulator and its idle set
  logic [1:0]   inverse_enable;
  logic [1:0]   inverse_write;
  logic [8:0]   inverse_address0;
  logic [8:0]   inverse_address1;
  logic [63:0]  inverse_write_data0;
  logic [63:0]  inverse_write_data1;
  logic [63:0]  inverse_read_data0;
  logic [63:0]  inverse_read_data1;

  accumulator u_accumulator (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .in_valid            (product_valid),
    .in_first            (product_first),
    .in_last             (product_last),
    .in_index            (product_index),
    .in_re               (product_re),
    .in_im               (product_im),
    .in_token            (product_token),
    .in_flags            (product_flags),
    .inverse_enable      (inverse_enable),
    .inverse_write       (inverse_write),
    .inverse_address0    (inverse_address0),
    .inverse_address1    (inverse_address1),
    .inverse_write_data0 (inverse_write_data0),
    .inverse_write_data1 (inverse_write_data1),
    .inverse_read_data0  (inverse_read_data0),
    .inverse_read_data1  (inverse_read_data1),
    .inverse_busy        (inverse_busy),
    .period_done         (period_done),
    .period_token        (period_token),
    .period_flags        (period_flags),
    .frame_written       (frame_written),
    .written_flags       (written_flags)
  );

  // inverse transform, only for periods with a good frame
  logic inverse_start;

  assign inverse_start = period_done && period_token.period_good;

  inverse_fft u_inverse_fft (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .start               (inverse_start),
    .start_token         (period_token),
    .start_flags         (period_flags),
    .busy                (inverse_busy),
    .inverse_enable      (inverse_enable),
    .inverse_write       (inverse_write),
    .inverse_address0    (inverse_address0),
    .inverse_address1    (inverse_address1),
    .inverse_write_data0 (inverse_write_data0),
    .inverse_write_data1 (inverse_write_data1),
    .inverse_read_data0  (inverse_read_data0),
    .inverse_read_data1  (inverse_read_data1),
    .twiddle_index       (inverse_twiddle_index),
    .twiddle_cos         (inverse_cos),
    .twiddle_sin         (inverse_sin),
    .lag_valid           (lag_valid),
    .lag_first           (lag_first),
    .lag_last            (lag_last),
    .lag_index           (lag_index),
    .lag_re              (lag_re),
    .lag_im              (lag_im),
    .lag_token           (lag_token),
    .lag_flags           (lag_flags)
  );

  // power detector and waveform stream
  power_detector u_power_detector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .period_done     (period_done),
    .period_token    (period_token),
    .lag_valid       (lag_valid),
    .lag_first       (lag_first),
    .lag_last        (lag_last),
    .lag_index       (lag_index),
    .lag_re          (lag_re),
    .lag_im          (lag_im),
    .lag_token       (lag_token),
    .lag_flags       (lag_flags),
    .wave_valid      (wave_valid),
    .wave_last       (wave_last),
    .wave_data       (wave_data),
    .wave_ready      (wave_ready),
    .pass_done       (pass_done),
    .pass_dropped    (pass_dropped),
    .dump_ended      (dump_ended),
    .power_saturated (power_saturated)
  );

endmodule
