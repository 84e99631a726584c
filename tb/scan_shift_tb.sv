// Scan shift of the stitched netlist through all eight chains at once
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_ONE_AT = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire wave_valid;
  wire wave_last;
  wire [31:0] wave_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  // Both clocks at the shift period, in phase, as the tester drives them
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  correlator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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
    .wave_ready      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // Chain lengths and the Q pin of every chain position, traced in the netlist, with the inversions
  // that the stitching passes
  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = 2 * LONGEST + 96;

  // Pattern of each chain: alternating bits, a walking one, then a pseudo-random tail. The chains
  // get different phases and one positions, so that a short between two chains shows.
  bit pattern [CHAIN_COUNT][SHIFT_CYCLES + 1];

  initial begin
    logic [15:0] lfsr;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      lfsr = 16'hACE1 ^ 16'(k * 16'h1357);
      for (int j = 0; j <= SHIFT_CYCLES; j++) begin
        if (j < ALTERNATING_BITS) begin
          pattern[k][j] = 1'((j + k) % 2);
        end else if (j < WALKING_ONE_AT + LONGEST + 8) begin
          pattern[k][j] = (j == WALKING_ONE_AT + k);
        end else begin
          pattern[k][j] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  int out_checked [CHAIN_COUNT];
  int out_errors [CHAIN_COUNT];
  int state_errors [CHAIN_COUNT];
  int reported;

  // Check on the falling edge, before the next bit goes in. After n shifts, position i holds
  // pattern bit n-1-i and scan_out shows bit n-L.
  task automatic check_and_drive(input int shifts);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      for (int i = 0; i < CHAIN_LENGTH[k]; i++) begin
        if (shifts - 1 - i >= 0 && chain_state[k][i] !== pattern[k][shifts - 1 - i]) begin
          state_errors[k]++;
          if (reported < 20) begin
            reported++;
            $display("scan: chain %0d position %0d holds %b after %0d shifts, expected %b",
                     k, i, chain_state[k][i], shifts, pattern[k][shifts - 1 - i]);
          end
        end
      end
      if (shifts >= CHAIN_LENGTH[k]) begin
        out_checked[k]++;
        if ((scan_out[k] ^ chain_out_inverted[k]) !== pattern[k][shifts - CHAIN_LENGTH[k]]) begin
          out_errors[k]++;
          if (reported < 20) begin
            reported++;
            $display("scan: scan_out[%0d] is %b after %0d shifts, expected %b", k, scan_out[k], shifts,
                     pattern[k][shifts - CHAIN_LENGTH[k]]);
          end
        end
      end
      scan_in[k] = pattern[k][shifts];
    end
  endtask

  initial begin
    int failed;

    // Reset, then release both resets in shift mode
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int shifts = 0; shifts <= SHIFT_CYCLES; shifts++) begin
      check_and_drive(shifts);
      @(negedge clk);
    end

    failed = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      $display("scan: chain %0d length %0d bits_out %0d out_errors %0d state_errors %0d", k, CHAIN_LENGTH[k],
               out_checked[k], out_errors[k], state_errors[k]);
      if (out_errors[k] != 0 || state_errors[k] != 0 || out_checked[k] <= CHAIN_LENGTH[k]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan: %0d chains failed", failed);
    end
    $display("scan: all chains shifted");
    $finish;
  end

endmodule
