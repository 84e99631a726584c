// Settings, coherent period and dump interval positions, and status of the
// core. A committed group is taken at once while the core is stopped. While it
// runs, a group with run 1 waits for the first frame of the next period to be
// handed over, and a group with run 0 stops the core at the next frame
// boundary or at an epoch, whichever comes first. Each handed-over frame gets
// a token with its period and dump marks and the settings in force at its
// start.
module settings_control
  import correlator_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // committed settings
  input  logic         settings_valid,
  input  settings_t    settings,
  output logic         copy_request,
  output logic         running,

  // framing
  input  logic         frame_partial,
  input  logic         epoch,
  input  logic         frame_ready,
  input  logic         frame_bad,
  input  logic         handover,
  output logic         stop,
  output frame_token_t token,

  // status sources
  input  logic         spacing_error,
  input  logic         pair_error,
  input  logic         engine_busy,
  input  logic         epoch_restart,
  input  logic         frame_written,
  input  logic         period_done,
  input  logic         period_good,
  input  logic [4:0]   period_flags,  // the flags of each frame of the period, with its frame_written
  input  logic         lag_valid,
  input  logic         lag_last,
  input  logic [1:0]   lag_flags,
  input  logic         pass_done,
  input  logic         pass_dropped,
  input  logic         dump_ended,
  input  logic         power_saturated,

  // status to the ring node
  output logic [15:0]  status_events,
  output logic         status_running,
  output logic         status_ready,
  output logic [31:0]  frames,
  output logic [15:0]  dump_intervals,
  output logic [7:0]   passes_dropped,
  output logic         frame_interval_valid,
  output logic [15:0]  frame_interval,
  output logic         inverse_time_valid,
  output logic [15:0]  inverse_time,

  // clock gates, in the frame control
  output logic         awake,
  output logic         boundary_enable,
  input  logic         boundary_clk,
  output logic         count_enable,
  input  logic         count_clk,
  output logic         inverse_enable,
  input  logic         inverse_clk
);

  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  // settings in force and the group waiting for a boundary
  // The ring node holds its settings output stable from one settings_valid
  // to the next, so a waiting group is read from there and not copied.
  settings_t  current;
  settings_t  next_settings;
  logic       pending;
  logic       ready;
  logic       take_now;
  logic       apply;

  // period and dump interval positions
  logic [6:0] slot;
  logic [7:0] period_index;
  logic       period_has_good;
  logic [7:0] interval_periods;
  logic [4:0] interval_pwr_shift;
  logic       interval_start;
  logic [7:0] dump_periods;
  logic       period_last;
  logic       dump_last;

  assign take_now = settings_valid && !running;
  assign apply = handover && (slot == 7'd0) && pending && settings.run;
  assign stop = running && pending && !settings.run && (frame_ready || !frame_partial || epoch);
  assign next_settings = apply ? settings : current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      running <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (settings_valid) begin
        ready <= 1'b1;
      end

      if (take_now) begin
        running <= settings.run;
      end else if (stop) begin
        running <= 1'b0;
      end

      if (settings_valid && running) begin
        pending <= 1'b1;
      end else if (take_now || apply || stop) begin
        pending <= 1'b0;
      end
    end
  end

  // Settings load from reset values so that a token never carries unknown
  // bits, even before the first group arrives.
  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (take_now || apply || stop) begin
      current <= settings;
    end
  end

  assign copy_request = !ready;
  assign status_ready = ready;
  assign status_running = running;

  // frame token
  assign interval_start = (slot == 7'd0) && (period_index == 8'd0);
  assign dump_periods = interval_start ? next_settings.dump_periods : interval_periods;
  assign period_last = (slot == next_settings.period - 7'd1);
  assign dump_last = (period_index == dump_periods - 8'd1);

  always_comb begin
    token.bad = frame_bad;
    token.overwrite = !frame_bad && !period_has_good;
    token.period_last = period_last;
    token.period_good = period_has_good || !frame_bad;
    token.dump_first = (period_index == 8'd0);
    token.dump_last = dump_last;
    token.fwd_scale = next_settings.fwd_scale;
    token.steer_delta = next_settings.steer_delta;
    token.prod_shift = next_settings.prod_shift;
    token.inv_shift = next_settings.inv_shift;
    token.inv_scale = next_settings.inv_scale;
    token.pwr_shift = interval_start ? next_settings.pwr_shift : interval_pwr_shift;
  end

  // positions advance with every handed-over frame
  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 7'd0;
      period_index <= 8'd0;
      period_has_good <= 1'b0;
      interval_periods <= 8'd0;
      interval_pwr_shift <= 5'd0;
    end else if (!running || stop) begin
      slot <= 7'd0;
      period_index <= 8'd0;
      period_has_good <= 1'b0;
    end else if (handover) begin
      if (period_last) begin
        slot <= 7'd0;
        period_has_good <= 1'b0;
        period_index <= dump_last ? 8'd0 : period_index + 8'd1;
      end else begin
        slot <= slot + 7'd1;
        period_has_good <= token.period_good;
      end

      if (interval_start) begin
        interval_periods <= next_settings.dump_periods;
        interval_pwr_shift <= next_settings.pwr_shift;
      end
    end
  end

  // status events in STATUS bit order
  logic [15:0] events;

  always_comb begin
    events = 16'd0;
    events[0] = spacing_error;
    events[1] = pair_error;
    events[2] = engine_busy;
    events[3] = epoch_restart;
    events[5] = pass_dropped;
    events[12:8] = frame_written ? period_flags : 5'd0;
    events[14:13] = (lag_valid && lag_last) ? lag_flags : 2'd0;
    events[15] = power_saturated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_events <= 16'd0;
    end else begin
      status_events <= events;
    end
  end

  // counts
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 32'd0;
      dump_intervals <= 16'd0;
      passes_dropped <= 8'd0;
    end else begin
      if (frame_written) begin
        frames <= frames + 32'd1;
      end

      if (dump_ended) begin
        dump_intervals <= dump_intervals + 16'd1;
      end

      if (pass_dropped && (passes_dropped != 8'hFF)) begin
        passes_dropped <= passes_dropped + 8'd1;
      end
    end
  end

  // frame interval: between the frame_written pulses of two consecutive
  // accumulated frames of one run. The last good frame handed over before a
  // stop is written after the stop: its interval is measured, and the one
  // that follows it spans the stop and is not.
  logic        interval_measuring;
  logic [15:0] interval_count;
  logic        interval_report;
  logic        frame_in_flight;
  logic        in_flight_after;
  logic        run_closing;
  logic        run_last_write;

  assign interval_report = frame_written && interval_measuring;
  assign in_flight_after = (handover && !frame_bad) || (frame_in_flight && !frame_written);
  assign run_last_write = run_closing || (stop && !in_flight_after);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_interval <= 16'd0;
    end else if (interval_report) begin
      frame_interval <= interval_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_measuring <= 1'b0;
      interval_count <= 16'd0;
      frame_interval_valid <= 1'b0;
    end else begin
      frame_interval_valid <= interval_report;

      if (frame_written) begin
        interval_measuring <= !run_last_write;
        interval_count <= 16'd1;
      end else if (stop && !in_flight_after) begin
        interval_measuring <= 1'b0;
      end else if (interval_measuring && (interval_count != COUNT_LIMIT)) begin
        interval_count <= interval_count + 16'd1;
      end
    end
  end

  // a good frame handed over and not yet written, and whether it is the last
  // of a run that has stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_in_flight <= 1'b0;
      run_closing <= 1'b0;
    end else begin
      frame_in_flight <= in_flight_after;

      if (stop) begin
        run_closing <= in_flight_after;
      end else if (frame_written) begin
        run_closing <= 1'b0;
      end
    end
  end

  // inverse time: from the swap of a good period to the end of its pass
  logic        inverse_measuring;
  logic [15:0] inverse_count;
  logic        inverse_report;

  assign inverse_report = pass_done && inverse_measuring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_time_valid <= 1'b0;
    end else begin
      inverse_time_valid <= inverse_report;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_time <= 16'd0;
    end else if (inverse_report) begin
      inverse_time <= inverse_count;
    end
  end

  always_ff @(posedge inverse_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_measuring <= 1'b0;
      inverse_count <= 16'd0;
    end else begin
      if (period_done && period_good) begin
        inverse_measuring <= 1'b1;
        inverse_count <= 16'd1;
      end else if (pass_dropped || inverse_report) begin
        inverse_measuring <= 1'b0;
      end else if (inverse_measuring && (inverse_count != COUNT_LIMIT)) begin
        inverse_count <= inverse_count + 16'd1;
      end
    end
  end

  // clock gate: open while running, on any input event, and for two cycles
  // after, so that every output pulse is cleared again
  logic       activity;
  logic [1:0] linger;

  assign activity = running || settings_valid || frame_written || period_done ||
                    (lag_valid && lag_last) || pass_done || pass_dropped ||
                    dump_ended || power_saturated;
  assign awake = activity || (linger != 2'd0) || inverse_measuring || run_closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linger <= 2'd0;
    end else begin
      linger <= {linger[0], activity};
    end
  end

  // enables of the register groups' gates
  // A hand-over always comes with frame_ready. Positions are already 0 while
  // the core is stopped, so a stopped core clocks them only to take a group.
  assign boundary_enable = take_now || stop || frame_ready;
  assign count_enable = frame_written || dump_ended || pass_dropped || pass_done;
  assign inverse_enable = period_done || inverse_measuring;

endmodule
