// Register node of the ring, with the register file and both crossings.
// Every ring byte passes two registers, so the output repeats the input two
// cycles later. A request to this node is answered in the second register: the
// command byte gets its response bit, a read puts the register value in place
// of the data bytes, and a write lands when byte 5 is in the first register.
// The committed settings go to the core through settings_crossing, and status
// comes back through status_crossing.
module ring_node
  import correlator_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        settings_valid,
  output settings_t   settings,
  input  logic        copy_request,

  input  logic [15:0] status_events,
  input  logic        status_running,
  input  logic        status_ready,
  input  logic [31:0] frames,
  input  logic [15:0] dump_intervals,
  input  logic [7:0]  passes_dropped,
  input  logic        frame_interval_valid,
  input  logic [15:0] frame_interval,
  input  logic        inverse_time_valid,
  input  logic [15:0] inverse_time
);

  localparam settings_t RESET_SETTINGS = '{
    run:          1'b0,
    period:       7'd2,
    dump_periods: 8'd1,
    fwd_scale:    10'h3FF,
    steer_delta:  16'd0,
    prod_shift:   5'd0,
    inv_shift:    5'd0,
    inv_scale:    10'h3FF,
    pwr_shift:    5'd0
  };

  localparam logic [5:0] ADDRESS_IDENTITY = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_PERIOD = 6'h02;
  localparam logic [5:0] ADDRESS_DUMP_PERIODS = 6'h03;
  localparam logic [5:0] ADDRESS_FWD_SCALE = 6'h04;
  localparam logic [5:0] ADDRESS_STEER_DELTA = 6'h05;
  localparam logic [5:0] ADDRESS_PROD_SHIFT = 6'h06;
  localparam logic [5:0] ADDRESS_INV_SHIFT = 6'h07;
  localparam logic [5:0] ADDRESS_INV_SCALE = 6'h08;
  localparam logic [5:0] ADDRESS_PWR_SHIFT = 6'h09;
  localparam logic [5:0] ADDRESS_APPLY = 6'h0C;
  localparam logic [5:0] ADDRESS_STATUS = 6'h0D;
  localparam logic [5:0] ADDRESS_COUNTS = 6'h0E;
  localparam logic [5:0] ADDRESS_FRAMES = 6'h0F;
  localparam logic [5:0] ADDRESS_PERF = 6'h10;
  localparam logic [5:0] COMMITTED_OFFSET = 6'h10;

  localparam logic [2:0] LAST_BYTE = 3'd5;
  localparam logic [2:0] PAST_END = 3'd6;
  localparam int CONFIG_ERROR = 4;
  localparam logic [15:0] STICKY_BITS = 16'hFF3F;

  logic ring_gated_clk;
  logic ring_enable;
  logic file_clk;

  logic valid_last;
  logic dropping;
  logic accept;
  logic stage_valid;
  logic [7:0] stage_data;
  logic [2:0] stage_index;
  logic addressed;
  logic request;
  logic request_write;
  logic [5:0] request_address;
  logic [31:0] read_shift;
  logic [7:0] previous_data;
  logic [7:0] out_data;

  logic write_strobe;
  logic [5:0] write_address;
  logic [15:0] write_data;
  logic [31:0] read_value;

  settings_t shadow;
  settings_t committed;
  logic apply_request;
  logic apply_allowed;
  logic commit;
  logic apply_busy;
  logic [15:0] status_sticky;
  logic status_running_ring;
  logic status_ready_ring;
  logic [15:0] dump_intervals_ring;
  logic [7:0] passes_dropped_ring;
  logic [31:0] frames_ring;
  logic [15:0] perf_interval;
  logic [15:0] perf_inverse;
  logic perf_clear;
  logic [15:0] status_clear;
  logic [15:0] status_set;

  logic settings_active;
  logic status_active;
  logic take;
  logic take_fresh;
  logic [15:0] take_events;
  logic take_running;
  logic take_ready;
  logic [31:0] take_frames;
  logic [15:0] take_dump_intervals;
  logic [7:0] take_passes_dropped;
  logic [15:0] take_frame_interval;
  logic [15:0] take_inverse_time;

  // ring clock gate
  // The clock runs while a byte is in flight and while either crossing has
  // work on the ring side. valid_last keeps it one cycle longer than
  // ring_in_valid, so it always sees the end of a packet.
  assign ring_enable = ring_in_valid
                     | valid_last
                     | stage_valid
                     | ring_out_valid
                     | settings_active
                     | status_active;

  clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  // packet start after reset
  // valid_last has no reset and follows the input during a reset too. A byte
  // that continues a packet begun before the node left reset is dropped, and
  // so is the rest of that packet.
  always_ff @(posedge ring_gated_clk) begin
    valid_last <= ring_in_valid;
  end

  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropping <= 1'b1;
    end else begin
      dropping <= dropping & ring_in_valid & valid_last;
    end
  end

  assign accept = ring_in_valid & ~(dropping & valid_last);

  // first stage
  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_index <= '0;
    end else begin
      stage_valid <= accept;
      stage_data <= ring_in_data;
      if (!accept || !stage_valid) begin
        stage_index <= '0;
      end else if (stage_index != PAST_END) begin
        stage_index <= stage_index + 3'd1;
      end
    end
  end

  // packet decode
  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
    end else if (stage_valid && stage_index == 3'd0) begin
      addressed <= stage_data == RING_ADDRESS;
      request <= 1'b0;
    end else if (stage_valid && stage_index == 3'd1) begin
      request <= addressed & ~stage_data[6];
      request_write <= stage_data[7];
      request_address <= stage_data[5:0];
    end
  end

  // The read value is sampled with the command byte and shifted out a byte at
  // a time. No field is wider than 16 bits, so a write keeps bytes 4 and 5 only.
  always_ff @(posedge ring_gated_clk) begin
    if (stage_valid && stage_index == 3'd1) begin
      read_shift <= read_value;
    end else if (stage_valid) begin
      read_shift <= {read_shift[23:0], 8'd0};
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (stage_valid) begin
      previous_data <= stage_data;
    end
  end

  // second stage
  always_comb begin
    out_data = stage_data;
    if (stage_index == 3'd1 && addressed && !stage_data[6]) begin
      out_data[6] = 1'b1;
    end else if (stage_index >= 3'd2 && stage_index <= LAST_BYTE && request && !request_write) begin
      out_data = read_shift[31:24];
    end
  end

  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= stage_valid;
      ring_out_data <= out_data;
    end
  end

  // register write
  assign write_strobe = stage_valid && stage_index == LAST_BYTE && request && request_write;
  assign write_address = request_address;
  assign write_data = {previous_data, stage_data};

  // register file clock
  // The shadow settings, the copied status and PERF change only on a write or
  // a status transfer.
  clock_gate u_file_gate (
    .clk         (ring_gated_clk),
    .enable      (write_strobe | take),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= RESET_SETTINGS;
    end else if (write_strobe) begin
      case (write_address)
        ADDRESS_CONTROL: shadow.run <= write_data[0];
        ADDRESS_PERIOD: shadow.period <= write_data[6:0];
        ADDRESS_DUMP_PERIODS: shadow.dump_periods <= write_data[7:0];
        ADDRESS_FWD_SCALE: shadow.fwd_scale <= write_data[9:0];
        ADDRESS_STEER_DELTA: shadow.steer_delta <= write_data[15:0];
        ADDRESS_PROD_SHIFT: shadow.prod_shift <= write_data[4:0];
        ADDRESS_INV_SHIFT: shadow.inv_shift <= write_data[4:0];
        ADDRESS_INV_SCALE: shadow.inv_scale <= write_data[9:0];
        ADDRESS_PWR_SHIFT: shadow.pwr_shift <= write_data[4:0];
        default: ;
      endcase
    end
  end

  // apply
  assign apply_request = write_strobe && write_address == ADDRESS_APPLY && write_data[0];
  assign apply_allowed = shadow.period >= 7'd2
                       && shadow.period <= 7'd64
                       && shadow.dump_periods != 8'd0;
  assign commit = apply_request & apply_allowed;

  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      committed <= RESET_SETTINGS;
    end else if (commit) begin
      committed <= shadow;
    end
  end

  // status and counts
  // A write of 1 and an event on the same bit in one cycle leave the bit set.
  assign status_clear = (write_strobe && write_address == ADDRESS_STATUS) ? write_data : 16'd0;

  always_comb begin
    status_set = take ? take_events : 16'd0;
    status_set[CONFIG_ERROR] = status_set[CONFIG_ERROR] | (apply_request & ~apply_allowed);
  end

  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= ((status_sticky & ~status_clear) | status_set) & STICKY_BITS;
    end
  end

  always_ff @(posedge file_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_running_ring <= 1'b0;
      status_ready_ring <= 1'b0;
      frames_ring <= '0;
      dump_intervals_ring <= '0;
      passes_dropped_ring <= '0;
    end else if (take) begin
      status_running_ring <= take_running;
      status_ready_ring <= take_ready;
      frames_ring <= take_frames;
      dump_intervals_ring <= take_dump_intervals;
      passes_dropped_ring <= take_passes_dropped;
    end
  end

  // PERF keeps the largest figures. A write clears it, but figures taken in the
  // same cycle are kept, as for STATUS.
  assign perf_clear = write_strobe && write_address == ADDRESS_PERF;

  always_ff @(posedge file_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      perf_interval <= '0;
      perf_inverse <= '0;
    end else if (take && (take_fresh || perf_clear)) begin
      perf_interval <= take_frame_interval;
      perf_inverse <= take_inverse_time;
    end else if (take) begin
      if (take_frame_interval > perf_interval) begin
        perf_interval <= take_frame_interval;
      end
      if (take_inverse_time > perf_inverse) begin
        perf_inverse <= take_inverse_time;
      end
    end else if (perf_clear) begin
      perf_interval <= '0;
      perf_inverse <= '0;
    end
  end

  // register read
  always_comb begin
    read_value = '0;
    case (stage_data[5:0])
      ADDRESS_IDENTITY: read_value = IDENTITY;
      ADDRESS_CONTROL: read_value[0] = shadow.run;
      ADDRESS_PERIOD: read_value[6:0] = shadow.period;
      ADDRESS_DUMP_PERIODS: read_value[7:0] = shadow.dump_periods;
      ADDRESS_FWD_SCALE: read_value[9:0] = shadow.fwd_scale;
      ADDRESS_STEER_DELTA: read_value[15:0] = shadow.steer_delta;
      ADDRESS_PROD_SHIFT: read_value[4:0] = shadow.prod_shift;
      ADDRESS_INV_SHIFT: read_value[4:0] = shadow.inv_shift;
      ADDRESS_INV_SCALE: read_value[9:0] = shadow.inv_scale;
      ADDRESS_PWR_SHIFT: read_value[4:0] = shadow.pwr_shift;
      ADDRESS_APPLY: read_value[0] = apply_busy;
      ADDRESS_STATUS: read_value[17:0] = {status_ready_ring, status_running_ring, status_sticky};
      ADDRESS_COUNTS: read_value[23:0] = {passes_dropped_ring, dump_intervals_ring};
      ADDRESS_FRAMES: read_value = frames_ring;
      ADDRESS_PERF: read_value = {perf_inverse, perf_interval};
      COMMITTED_OFFSET + ADDRESS_CONTROL: read_value[0] = committed.run;
      COMMITTED_OFFSET + ADDRESS_PERIOD: read_value[6:0] = committed.period;
      COMMITTED_OFFSET + ADDRESS_DUMP_PERIODS: read_value[7:0] = committed.dump_periods;
      COMMITTED_OFFSET + ADDRESS_FWD_SCALE: read_value[9:0] = committed.fwd_scale;
      COMMITTED_OFFSET + ADDRESS_STEER_DELTA: read_value[15:0] = committed.steer_delta;
      COMMITTED_OFFSET + ADDRESS_PROD_SHIFT: read_value[4:0] = committed.prod_shift;
      COMMITTED_OFFSET + ADDRESS_INV_SHIFT: read_value[4:0] = committed.inv_shift;
      COMMITTED_OFFSET + ADDRESS_INV_SCALE: read_value[9:0] = committed.inv_scale;
      COMMITTED_OFFSET + ADDRESS_PWR_SHIFT: read_value[4:0] = committed.pwr_shift;
      default: ;
    endcase
  end

  // crossings
  settings_crossing #(
    .RESET_SETTINGS (RESET_SETTINGS)
  ) u_settings_crossing (
    .ring_clk       (ring_clk),
    .ring_gated_clk (ring_gated_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .committed      (committed),
    .commit         (commit),
    .busy           (apply_busy),
    .ring_active    (settings_active),
    .copy_request   (copy_request),
    .settings_valid (settings_valid),
    .settings       (settings)
  );

  status_crossing u_status_crossing (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ring_clk             (ring_clk),
    .ring_gated_clk       (ring_gated_clk),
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
    .take                 (take),
    .take_fresh           (take_fresh),
    .take_events          (take_events),
    .take_running         (take_running),
    .take_ready           (take_ready),
    .take_frames          (take_frames),
    .take_dump_intervals  (take_dump_intervals),
    .take_passes_dropped  (take_passes_dropped),
    .take_frame_interval  (take_frame_interval),
    .take_inverse_time    (take_inverse_time),
    .ring_active          (status_active)
  );

endmodule
