// Status from the core clock to the ring clock.
// The core side gathers event pulses and the longest frame interval and
// inverse time, and loads them with the live counts into a snapshot whenever
// the handshake is idle and something has changed, or at least every 128
// cycles. The ring side takes the snapshot in the cycle its synchronized
// request rises. As in the settings crossing, the receiving side has no reset
// in the handshake, and the sending side waits after its own reset.
module status_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_gated_clk,

  input  logic [15:0] status_events,
  input  logic        status_running,
  input  logic        status_ready,
  input  logic [31:0] frames,
  input  logic [15:0] dump_intervals,
  input  logic [7:0]  passes_dropped,
  input  logic        frame_interval_valid,
  input  logic [15:0] frame_interval,
  input  logic        inverse_time_valid,
  input  logic [15:0] inverse_time,

  output logic        take,
  output logic        take_fresh,
  output logic [15:0] take_events,
  output logic        take_running,
  output logic        take_ready,
  output logic [31:0] take_frames,
  output logic [15:0] take_dump_intervals,
  output logic [7:0]  take_passes_dropped,
  output logic [15:0] take_frame_interval,
  output logic [15:0] take_inverse_time,
  output logic        ring_active
);

  logic [15:0] events_seen;
  logic [15:0] interval_longest;
  logic [15:0] inverse_longest;
  logic fresh;
  logic [6:0] timer;
  logic changed;
  logic request;
  logic acknowledge;
  logic acknowledge_core;
  logic load;
  logic snapshot_clk;
  logic longest_clk;
  logic request_ring;

  // collection between transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_seen <= '0;
    end else if (load) begin
      events_seen <= '0;
    end else begin
      events_seen <= events_seen | status_events;
    end
  end

  // clock of the longest figures and fresh
  clock_gate u_longest_gate (
    .clk         (clk),
    .enable      (load | frame_interval_valid | inverse_time_valid),
    .test_enable (scan_en),
    .gated_clk   (longest_clk)
  );

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_longest <= '0;
    end else if (load) begin
      interval_longest <= '0;
    end else if (frame_interval_valid && frame_interval > interval_longest) begin
      interval_longest <= frame_interval;
    end
  end

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_longest <= '0;
    end else if (load) begin
      inverse_longest <= '0;
    end else if (inverse_time_valid && inverse_time > inverse_longest) begin
      inverse_longest <= inverse_time;
    end
  end

  // The first transfer after a core reset is marked fresh, so the ring side
  // replaces the PERF figures instead of keeping the larger ones.
  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (load) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (load) begin
      timer <= '0;
    end else if (timer != 7'd127) begin
      timer <= timer + 7'd1;
    end
  end

  // transfer decision
  assign changed = fresh
                 | (events_seen != 16'd0)
                 | (interval_longest != 16'd0)
                 | (inverse_longest != 16'd0)
                 | (status_running != take_running)
                 | (status_ready != take_ready)
                 | (frames != take_frames)
                 | (dump_intervals != take_dump_intervals)
                 | (passes_dropped != take_passes_dropped);

  // Loads are at least 32 cycles apart, which also covers the wait after a
  // core reset for the ring side to finish a request that the reset cut short.
  assign load = ~request
              & ~acknowledge_core
              & ((changed & (timer >= 7'd32)) | (timer == 7'd127));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_core) begin
      request <= 1'b0;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  // snapshot without reset
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    take_fresh <= fresh;
    take_events <= events_seen | status_events;
    take_running <= status_running;
    take_ready <= status_ready;
    take_frames <= frames;
    take_dump_intervals <= dump_intervals;
    take_passes_dropped <= passes_dropped;
    take_frame_interval <= (frame_interval_valid && frame_interval > interval_longest) ? frame_interval : interval_longest;
    take_inverse_time <= (inverse_time_valid && inverse_time > inverse_longest) ? inverse_time : inverse_longest;
  end

  // ring side
  sync_cell u_request_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_ring)
  );

  always_ff @(posedge ring_gated_clk) begin
    acknowledge <= request_ring;
  end

  assign take = request_ring & ~acknowledge;
  assign ring_active = request_ring | acknowledge;

endmodule
