// Committed settings from the ring clock to the core clock.
// The ring side loads a snapshot of the committed copy and raises a request,
// the core side captures the snapshot once it sees the request and
// acknowledges, and both return to zero before the next load. The snapshot has
// no reset and is loaded only while the handshake is idle, so a reset of either
// side never changes it while the core may be capturing it.
module settings_crossing
  import correlator_pkg::*;
#(
  parameter settings_t RESET_SETTINGS = '0
) (
  input  logic      ring_clk,
  input  logic      ring_gated_clk,
  input  logic      ring_rst_n,
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  input  settings_t committed,
  input  logic      commit,
  output logic      busy,
  output logic      ring_active,

  input  logic      copy_request,
  output logic      settings_valid,
  output settings_t settings
);

  logic request;
  logic pending;
  logic [1:0] wake_count;
  logic awake;
  logic acknowledge;
  logic acknowledge_ring;
  logic copy_request_ring;
  logic load;
  logic snapshot_clk;
  settings_t snapshot;
  logic request_core;
  logic capture;
  logic settings_clk;

  // ring side
  sync_cell u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  sync_cell u_copy_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_request),
    .q     (copy_request_ring)
  );

  // After a ring reset we wait three cycles before trusting the acknowledge,
  // because the core may still answer a request that the reset cut short.
  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wake_count <= 2'd0;
    end else if (!awake) begin
      wake_count <= wake_count + 2'd1;
    end
  end

  assign awake = wake_count == 2'd3;
  assign load = awake & ~request & ~acknowledge_ring & (pending | copy_request_ring);

  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // a ring reset leaves one group to send: the reset values
  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b1;
    end else if (commit) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= committed;
  end

  assign busy = pending | request | copy_request_ring;
  assign ring_active = ~awake | pending | request | acknowledge_ring | copy_request_ring;

  // core side
  // The request synchronizer and the acknowledge have no core reset, so a core
  // reset never ends the handshake early and the ring side never reloads the
  // snapshot while a capture is still possible.
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  assign capture = request_core & ~acknowledge;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= RESET_SETTINGS;
    end else begin
      settings <= snapshot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_valid <= 1'b0;
    end else begin
      settings_valid <= capture;
    end
  end

endmodule
