// Twiddle table of the correlator: a 129-entry octant table (C[k], S[k])
// with three read ports (forward, steering, inverse).
//
// C[k] = floor(cos(2*pi*k/1024) * 2**(W-2) + 0.5) and
// S[k] = floor(sin(2*pi*k/1024) * 2**(W-2) + 0.5) for k = 0 to 128; each port
// gives (cq(m), sq(m)) of its angle index m by the octant table of the
// specification.
//
// Timing of each port: the index is sampled on a rising edge (edge 0) and the
// value is on the registered outputs after edge 2, that is an index driven in
// cycle c is read back in cycle c + 3. The outputs hold their value while the
// port is idle. Each port has a clock gate of its own, open while its *_active
// is high and for two cycles after, so that the last index that was sampled
// reaches the outputs. The table's gate is open while any port's is.
module twiddle_table
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // forward engines (both in lockstep)
  input  logic                 forward_active,
  input  logic [9:0]           forward_index,
  output logic [FFT_WIDTH-1:0] forward_cos,
  output logic [FFT_WIDTH-1:0] forward_sin,
  // steering
  input  logic                 steering_active,
  input  logic [9:0]           steering_index,
  output logic [FFT_WIDTH-1:0] steering_cos,
  output logic [FFT_WIDTH-1:0] steering_sin,
  // inverse engine
  input  logic                 inverse_active,
  input  logic [9:0]           inverse_index,
  output logic [FFT_WIDTH-1:0] inverse_cos,
  output logic [FFT_WIDTH-1:0] inverse_sin
);

  localparam int W = FFT_WIDTH;
  localparam int PORTS = 3;

  // C[k] is 0 .. 2**(W-2), S[k] for k <= 128 is below 2**(W-2)
  typedef logic [W-2:0] cosine_t;
  typedef logic [W-3:0] sine_t;

  // floor(cos or sin of 2*pi*k/1024 * 2**(W-2) + 0.5), at elaboration
  function automatic int table_value(input int k, input bit sine);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979323846 * real'(k) / 1024.0;
    value = (sine ? $sin(angle) : $cos(angle)) * real'(2 ** (W - 2));
    return int'($floor(value + 0.5));
  endfunction

  cosine_t cos_rom [129];
  sine_t   sin_rom [129];

  for (genvar k = 0; k <= 128; k++) begin : g_rom
    assign cos_rom[k] = cosine_t'(table_value(k, 1'b0));
    assign sin_rom[k] = sine_t'(table_value(k, 1'b1));
  end

  // ---------------------------------------------------------------- clock
  logic any_active;
  logic active_d1, active_d2;
  logic gated_clk;

  assign any_active = forward_active | steering_active | inverse_active;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (any_active | active_d1 | active_d2),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_d1 <= 1'b0;
      active_d2 <= 1'b0;
    end else begin
      active_d1 <= any_active;
      active_d2 <= active_d1;
    end
  end

  // ---------------------------------------------------------------- ports
  logic port_active [PORTS];
  logic [9:0] port_index [PORTS];
  logic [W-1:0] port_cos [PORTS];
  logic [W-1:0] port_sin [PORTS];

  assign port_active[0] = forward_active;
  assign port_active[1] = steering_active;
  assign port_active[2] = inverse_active;

  assign port_index[0] = forward_index;
  assign port_index[1] = steering_index;
  assign port_index[2] = inverse_index;

  assign forward_cos  = port_cos[0];
  assign forward_sin  = port_sin[0];
  assign steering_cos = port_cos[1];
  assign steering_sin = port_sin[1];
  assign inverse_cos  = port_cos[2];
  assign inverse_sin  = port_sin[2];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // port clock
    logic port_active_d1, port_active_d2;
    logic port_clk;
    // edge 0: the index
    logic [9:0] index_q;
    // edge 1: table entries and octant
    logic [7:0] entry;
    cosine_t c_q;
    sine_t s_q;
    logic [2:0] octant_q;
    // edge 2: the outputs
    logic [W-1:0] a, b;
    logic swap, negate_cos, negate_sin;
    logic [W-1:0] cos_q, sin_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_active_d1 <= 1'b0;
        port_active_d2 <= 1'b0;
      end else begin
        port_active_d1 <= port_active[p];
        port_active_d2 <= port_active_d1;
      end
    end

    clock_gate u_port_gate (
      .clk        (gated_clk),
      .enable     (port_active[p] | port_active_d1 | port_active_d2),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
      index_q <= port_index[p];
    end

    // r for even octants, 128 - r for odd ones
    assign entry = index_q[7] ? 8'd128 - {1'b0, index_q[6:0]} : {1'b0, index_q[6:0]};

    always_ff @(posedge port_clk) begin
      c_q      <= cos_rom[entry];
      s_q      <= sin_rom[entry];
      octant_q <= index_q[9:7];
    end

    // octant o: cq and sq are (+-)C or (+-)S of the entry
    assign swap       = octant_q[1] ^ octant_q[0];  // 1, 2, 5, 6
    assign negate_cos = octant_q[2] ^ octant_q[1];  // 2, 3, 4, 5
    assign negate_sin = octant_q[2];                // 4, 5, 6, 7
    assign a = swap ? {2'b00, s_q} : {1'b0, c_q};
    assign b = swap ? {1'b0, c_q} : {2'b00, s_q};

    always_ff @(posedge port_clk) begin
      cos_q <= negate_cos ? -a : a;
      sin_q <= negate_sin ? -b : b;
    end

    assign port_cos[p] = cos_q;
    assign port_sin[p] = sin_q;
  end

endmodule
