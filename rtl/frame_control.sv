// Framing of the two sample streams into 1,024-pair frames for the forward
// engines. After an epoch, the first sample on either channel opens a six-cycle
// pair window that the other channel's sample must fall into, and each sample
// is written to its engine at its pair number as it arrives. In the cycle after
// a frame's last pair closes, the frame goes to both engines with its token
// from settings_control, or is discarded if they are still busy.
module frame_control
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // samples and epoch
  input  logic                 epoch,
  input  logic                 direct_valid,
  input  logic [FFT_WIDTH-1:0] direct_re,
  input  logic [FFT_WIDTH-1:0] direct_im,
  input  logic                 reflected_valid,
  input  logic [FFT_WIDTH-1:0] reflected_re,
  input  logic [FFT_WIDTH-1:0] reflected_im,

  // forward engines
  output logic                 direct_fill_valid,
  output logic [9:0]           direct_fill_index,
  output logic [FFT_WIDTH-1:0] direct_fill_re,
  output logic [FFT_WIDTH-1:0] direct_fill_im,
  output logic                 reflected_fill_valid,
  output logic [9:0]           reflected_fill_index,
  output logic [FFT_WIDTH-1:0] reflected_fill_re,
  output logic [FFT_WIDTH-1:0] reflected_fill_im,
  output logic                 start,
  output frame_token_t         start_token,
  input  logic                 direct_busy,
  input  logic                 reflected_busy,

  // status sources
  input  logic                 frame_written,
  input  logic                 period_done,
  input  logic                 period_good,
  input  logic [4:0]           written_flags,
  input  logic                 lag_valid,
  input  logic                 lag_last,
  input  logic [1:0]           lag_flags,
  input  logic                 pass_done,
  input  logic                 pass_dropped,
  input  logic                 dump_ended,
  input  logic                 power_saturated,

  // ring node, core side
  input  logic                 settings_valid,
  input  settings_t            settings,
  output logic                 copy_request,
  output logic [15:0]          status_events,
  output logic                 status_running,
  output logic                 status_ready,
  output logic [31:0]          frames,
  output logic [15:0]          dump_intervals,
  output logic [7:0]           passes_dropped,
  output logic                 frame_interval_valid,
  output logic [15:0]          frame_interval,
  output logic                 inverse_time_valid,
  output logic [15:0]          inverse_time
);

  localparam logic [2:0] SPACING = 3'd6;
  localparam logic [2:0] LAST_AGE = 3'd5;

  logic gated_clk;
  logic awake;
  logic running;
  logic stop;
  frame_token_t token;
  logic boundary_enable;
  logic boundary_clk;
  logic count_enable;
  logic count_clk;
  logic inverse_enable;
  logic inverse_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // epoch port register, in step with the sample port registers
  logic epoch_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
    end else begin
      epoch_q <= epoch;
    end
  end

  // framing state
  logic       framing;
  logic       window_open;
  logic [2:0] window_age;
  logic       got_direct;
  logic       got_reflected;
  logic [9:0] pair_count;
  logic       frame_bad;
  logic [2:0] direct_gap;
  logic [2:0] reflected_gap;
  logic       frame_ready;
  logic       frame_ready_bad;
  logic       busy_q;

  logic       epoch_seen;
  logic       partial;
  logic       epoch_restart;
  logic       active;
  logic       open_now;
  logic       got_direct_now;
  logic       got_reflected_now;
  logic [9:0] pair_index;
  logic       direct_take;
  logic       reflected_take;
  logic       spacing_error;
  logic       have_direct;
  logic       have_reflected;
  logic       pair_complete;
  logic       pair_error;
  logic       pair_close;
  logic       frame_complete;
  logic       bad_now;
  logic       handover;
  logic       engine_busy;

  assign epoch_seen = running && epoch_q;
  assign partial = window_open || (pair_count != 10'd0);
  assign epoch_restart = epoch_seen && partial;
  // A stop takes effect before this cycle's samples, which belong to no frame.
  assign active = running && !stop && (framing || epoch_seen);

  // an epoch closes the open window and restarts the pair count
  assign open_now = window_open && !epoch_seen;
  assign got_direct_now = got_direct && open_now;
  assign got_reflected_now = got_reflected && open_now;
  assign pair_index = epoch_seen ? 10'd0 : pair_count;

  // A sample in the epoch's cycle has no earlier sample to be spaced from.
  assign direct_take = active && direct_valid;
  assign reflected_take = active && reflected_valid;
  assign spacing_error = !epoch_seen &&
                         ((direct_take && (direct_gap != SPACING)) ||
                          (reflected_take && (reflected_gap != SPACING)));

  // pairing
  assign have_direct = got_direct_now || direct_take;
  assign have_reflected = got_reflected_now || reflected_take;
  assign pair_complete = have_direct && have_reflected;
  assign pair_error = open_now && (window_age == LAST_AGE) && !pair_complete;
  assign pair_close = pair_complete || pair_error;
  assign frame_complete = pair_close && (pair_index == 10'd1023);
  assign bad_now = (frame_bad && !epoch_seen) || spacing_error || pair_error;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
      window_open <= 1'b0;
      window_age <= 3'd0;
      got_direct <= 1'b0;
      got_reflected <= 1'b0;
      frame_bad <= 1'b0;
      frame_ready <= 1'b0;
      frame_ready_bad <= 1'b0;
    end else if (!running || stop) begin
      framing <= 1'b0;
      window_open <= 1'b0;
      window_age <= 3'd0;
      got_direct <= 1'b0;
      got_reflected <= 1'b0;
      frame_bad <= 1'b0;
      frame_ready <= 1'b0;
      frame_ready_bad <= 1'b0;
    end else begin
      framing <= framing || epoch_seen;

      if (pair_close) begin
        window_open <= 1'b0;
        window_age <= 3'd0;
        got_direct <= 1'b0;
        got_reflected <= 1'b0;
      end else begin
        window_open <= open_now || direct_take || reflected_take;
        window_age <= open_now ? window_age + 3'd1 : 3'd1;
        got_direct <= have_direct;
        got_reflected <= have_reflected;
      end

      frame_bad <= bad_now && !frame_complete;
      frame_ready <= frame_complete;
      frame_ready_bad <= bad_now;
    end
  end

  // pair count
  // An epoch moves the count back to 0 even where no pair closes.
  logic pair_clk;
  logic pair_load;

  assign pair_load = !running || stop || pair_close || epoch_seen;

  clock_gate u_pair_gate (
    .clk         (gated_clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 10'd0;
    end else if (!running || stop) begin
      pair_count <= 10'd0;
    end else if (pair_close) begin
      pair_count <= pair_index + 10'd1;
    end else begin
      pair_count <= pair_index;
    end
  end

  // cycles since each channel's last sample of the frames since the epoch,
  // saturating at the spacing: only taken samples count, and an epoch forgets
  // the samples before it
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_gap <= SPACING;
      reflected_gap <= SPACING;
    end else if (!active) begin
      direct_gap <= SPACING;
      reflected_gap <= SPACING;
    end else begin
      if (direct_take) begin
        direct_gap <= 3'd1;
      end else if (epoch_seen) begin
        direct_gap <= SPACING;
      end else if (direct_gap != SPACING) begin
        direct_gap <= direct_gap + 3'd1;
      end

      if (reflected_take) begin
        reflected_gap <= 3'd1;
      end else if (epoch_seen) begin
        reflected_gap <= SPACING;
      end else if (reflected_gap != SPACING) begin
        reflected_gap <= reflected_gap + 3'd1;
      end
    end
  end

  // fill writes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_fill_valid <= 1'b0;
      reflected_fill_valid <= 1'b0;
    end else begin
      direct_fill_valid <= direct_take;
      reflected_fill_valid <= reflected_take;
    end
  end

  // fill data, clocked with each take
  logic direct_fill_clk;
  logic reflected_fill_clk;

  clock_gate u_direct_fill_gate (
    .clk         (gated_clk),
    .enable      (direct_take),
    .test_enable (scan_en),
    .gated_clk   (direct_fill_clk)
  );

  clock_gate u_reflected_fill_gate (
    .clk         (gated_clk),
    .enable      (reflected_take),
    .test_enable (scan_en),
    .gated_clk   (reflected_fill_clk)
  );

  always_ff @(posedge direct_fill_clk) begin
    direct_fill_index <= pair_index;
    direct_fill_re <= direct_re;
    direct_fill_im <= direct_im;
  end

  always_ff @(posedge reflected_fill_clk) begin
    reflected_fill_index <= pair_index;
    reflected_fill_re <= reflected_re;
    reflected_fill_im <= reflected_im;
  end

  // hand-over to the engines
  // Busy is registered first because it comes from both engines across the
  // die. A stale low is safe, since busy only rises on our own start.
  assign handover = frame_ready && !busy_q;
  assign engine_busy = frame_ready && busy_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      start <= 1'b0;
    end else begin
      busy_q <= direct_busy || reflected_busy;
      start <= handover;
    end
  end

  // start token
  logic token_clk;

  clock_gate u_token_gate (
    .clk         (gated_clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    start_token <= token;
  end

  // settings, periods, dumps and status
  settings_control u_settings_control (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .settings_valid       (settings_valid),
    .settings             (settings),
    .copy_request         (copy_request),
    .running              (running),
    .frame_partial        (partial),
    .epoch                (epoch_seen),
    .frame_ready          (frame_ready),
    .frame_bad            (frame_ready_bad),
    .handover             (handover),
    .stop                 (stop),
    .token                (token),
    .spacing_error        (spacing_error),
    .pair_error           (pair_error),
    .engine_busy          (engine_busy),
    .epoch_restart        (epoch_restart),
    .frame_written        (frame_written),
    .period_done          (period_done),
    .period_good          (period_good),
    .period_flags         (written_flags),
    .lag_valid            (lag_valid),
    .lag_last             (lag_last),
    .lag_flags            (lag_flags),
    .pass_done            (pass_done),
    .pass_dropped         (pass_dropped),
    .dump_ended           (dump_ended),
    .power_saturated      (power_saturated),
    .status_events        (status_events),
    .status_running       (status_running),
    .status_ready         (status_ready),
    .frames               (frames),
    .dump_intervals       (dump_intervals),
    .passes_dropped       (passes_dropped),
    .frame_interval_valid (frame_interval_valid),
    .frame_interval       (frame_interval),
    .inverse_time_valid   (inverse_time_valid),
    .inverse_time         (inverse_time),
    .awake                (awake),
    .boundary_enable      (boundary_enable),
    .boundary_clk         (boundary_clk),
    .count_enable         (count_enable),
    .count_clk            (count_clk),
    .inverse_enable       (inverse_enable),
    .inverse_clk          (inverse_clk)
  );

  // gates of the settings control's register groups
  clock_gate u_boundary_gate (
    .clk         (gated_clk),
    .enable      (boundary_enable),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  clock_gate u_count_gate (
    .clk         (gated_clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_inverse_gate (
    .clk         (gated_clk),
    .enable      (inverse_enable),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

endmodule
