// Proof that an interval's copies of DUMP_PERIODS and PWR_SHIFT equal the settings in force
module settings_first_period
  import correlator_pkg::*;
(
  input logic         clk,
  input logic         settings_valid,
  input settings_t    settings,
  input logic         frame_partial,
  input logic         frame_ready,
  input logic         frame_bad,
  input logic         handover,
  input logic         spacing_error,
  input logic         pair_error,
  input logic         engine_busy,
  input logic         epoch_restart,
  input logic         frame_written,
  input logic         period_done,
  input logic         period_good,
  input logic [4:0]   period_flags,
  input logic         lag_valid,
  input logic         lag_last,
  input logic [1:0]   lag_flags,
  input logic         pass_done,
  input logic         pass_dropped,
  input logic         dump_ended,
  input logic         power_saturated
);

  // reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  settings_control dut (
    .clk, .rst_n, .settings_valid, .settings, .copy_request(), .running(), .frame_partial, .frame_ready,
    .frame_bad, .handover, .stop(), .token(), .spacing_error, .pair_error, .engine_busy, .epoch_restart,
    .frame_written, .period_done, .period_good, .period_flags, .lag_valid, .lag_last, .lag_flags, .pass_done,
    .pass_dropped, .dump_ended, .power_saturated, .status_events(), .status_running(), .status_ready(),
    .frames(), .dump_intervals(), .passes_dropped(), .frame_interval_valid(), .frame_interval(),
    .inverse_time_valid(), .inverse_time(), .awake()
  );

  // After the first frame of an interval's first period, the interval's copies hold what the
  // settings in force hold, so reloading them there, as the survivor of slot bit 0 does, changes
  // nothing.
  always_comb begin
    if (rst_n && dut.slot != 7'd0 && dut.period_index == 8'd0) begin
      first_period_copies : assert (dut.interval_periods == dut.current.dump_periods
                                    && dut.interval_pwr_shift == dut.current.pwr_shift);
    end
  end

endmodule
