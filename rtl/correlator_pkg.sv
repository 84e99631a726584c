// Shared sizes and the frame token of the delay-waveform correlator
package correlator_pkg;

  // internal word width of the forward transforms and the twiddle table
  localparam int FFT_WIDTH = 12;

  localparam int POINTS = 1024;
  localparam int INDEX_BITS = 10;
  localparam int ROW_BITS = 9;
  localparam int INVERSE_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 32;

  // ring node address and identification
  localparam logic [7:0] RING_ADDRESS = 8'h10;
  localparam logic [31:0] IDENTITY = 32'h4457_4301;

  // settings and marks that travel with each frame through the transforms
  typedef struct packed {
    logic bad;
    logic overwrite;
    logic period_last;
    logic period_good;
    logic dump_first;
    logic dump_last;
    logic [9:0] fwd_scale;
    logic [15:0] steer_delta;
    logic [4:0] prod_shift;
    logic [4:0] inv_shift;
    logic [9:0] inv_scale;
    logic [4:0] pwr_shift;
  } frame_token_t;

  // committed settings as they cross from the ring to the core
  typedef struct packed {
    logic run;
    logic [6:0] period;
    logic [7:0] dump_periods;
    logic [9:0] fwd_scale;
    logic [15:0] steer_delta;
    logic [4:0] prod_shift;
    logic [4:0] inv_shift;
    logic [9:0] inv_scale;
    logic [4:0] pwr_shift;
  } settings_t;

  // bank of an index: parity of its ten bits
  function automatic logic bank_of(input logic [9:0] index);
    return ^index;
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] index);
    logic [9:0] reversed;
    for (int bit_position = 0; bit_position < 10; bit_position++) begin
      reversed[bit_position] = index[9 - bit_position];
    end
    return reversed;
  endfunction

endpackage
