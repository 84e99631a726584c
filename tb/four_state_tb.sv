// Control outputs of the netlist, from an unknown start through reset and idle running
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.33;
  localparam real RING_PERIOD = 33.3;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [7:0] scan_out;
  wire wave_valid;
  wire wave_last;
  wire [31:0] wave_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  always #(CLK_PERIOD / 2) if (clocks_on) clk = ~clk;
  always #(RING_PERIOD / 2) if (clocks_on) ring_clk = ~ring_clk;

  // Functional mode with idle inputs: no samples, no ring traffic, the fabric ready
  correlator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .direct_valid    (1'b0),
    .direct_i        (8'd0),
    .direct_q        (8'd0),
    .reflected_valid (1'b0),
    .reflected_i     (8'd0),
    .reflected_q     (8'd0),
    .epoch           (1'b0),
    .wave_valid      (wave_valid),
    .wave_last       (wave_last),
    .wave_data       (wave_data),
    .wave_ready      (1'b1),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  int checks;
  int unknowns;

  task automatic check_outputs(input string phase);
    checks++;
    if ($isunknown({wave_valid, wave_last, ring_out_valid, scan_out})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("four-state: %s at %0.1f ns: wave_valid %b wave_last %b ring_out_valid %b scan_out %b", phase,
               $realtime, wave_valid, wave_last, ring_out_valid, scan_out);
      end
    end
  endtask

  initial begin
    // The resets act without a clock, so the outputs must be known before the first edge
    #5;
    check_outputs("reset without clocks");

    clocks_on = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge ring_clk);
      check_outputs("reset with clocks");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      repeat (IDLE_CYCLES) begin
        @(negedge clk);
        check_outputs("after reset, core clock");
      end
      repeat (IDLE_CYCLES / 4) begin
        @(negedge ring_clk);
        check_outputs("after reset, ring clock");
      end
    join

    $display("four-state: %0d checks, %0d with an unknown control output", checks, unknowns);
    if (unknowns != 0) begin
      $fatal(1, "four-state: control outputs unknown");
    end
    $display("four-state: control outputs known");
    $finish;
  end

endmodule
