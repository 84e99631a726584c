// Lag power, power memory and waveform dump.
//
// Each accepted pass adds the power of its 1,024 lags into two single-port
// banks by read, add and write, five cycles from read to write, so the reads
// and writes of a bank fall into alternate cycles. The squares are reduced in
// carry-save form and every sum is split into parts of at most 19 bits, so a
// lag is written eight cycles after it entered. At the end of a dump
// interval that had an accepted pass, we send a header word and then the memory
// in lag order through a four-word FIFO, whose head drives the waveform ports.
// A pass that meets a dump still reading the memory is dropped whole.
module power_detector
  import correlator_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         period_done,
  input  frame_token_t period_token,

  input  logic         lag_valid,
  input  logic         lag_first,
  input  logic         lag_last,
  input  logic [9:0]   lag_index,
  input  logic [15:0]  lag_re,
  input  logic [15:0]  lag_im,
  input  frame_token_t lag_token,
  input  logic [7:0]   lag_flags,

  output logic         wave_valid,
  output logic         wave_last,
  output logic [31:0]  wave_data,
  input  logic         wave_ready,

  output logic         pass_done,
  output logic         pass_dropped,
  output logic         dump_ended,
  output logic         power_saturated
);

  localparam int FIFO_DEPTH = 4;

  logic       gated_clk;

  // Pass pipeline, counted from edge 0 at which a lag enters: 0 lag register,
  // 1 squares reduced to four rows, 2 two rows and the low part of the energy
  // (read request), 3 high part (the bank samples the read), 4 shift (read
  // capture at the macro), 5 low half of the sum, 6 high half and saturation,
  // 7 write register. The bank samples the write at edge 8.
  localparam int PASS_STAGES = 7;
  localparam int ROWS = 33;
  localparam int LOW_WIDTH = 13;

  typedef logic [31:0] row_t;

  logic [PASS_STAGES-1:0] pass_valid;
  logic [PASS_STAGES-1:0] pass_last;
  logic [PASS_STAGES-1:0] pass_bank;
  logic [8:0] pass_row [PASS_STAGES];
  logic       pass_taking;
  logic       pass_overwrite;
  logic       pass_dump_last;
  logic [4:0] pass_shift;

  // dump interval
  logic        interval_accepted;
  logic [7:0]  interval_flags;
  logic [15:0] dump_index;
  logic [7:0]  dropped_count;
  logic [31:0] header;

  // dump reads, 0 read request, 1 the bank samples it, 2 capture
  logic        dump_reading;
  logic        header_due;
  logic [9:0]  dump_lag;
  logic [2:0]  dump_valid;
  logic [2:0]  dump_header;
  logic [2:0]  dump_bank;
  logic [2:0]  dump_last;
  logic [2:0]  credits;

  // output FIFO, entry 0 at the ports and a ring of the others behind it
  localparam int RING_DEPTH = FIFO_DEPTH - 1;

  logic        entry_valid;
  logic        entry_last;
  logic [31:0] entry_data;
  logic [1:0]  ring_count;
  logic [1:0]  ring_read;
  logic [1:0]  ring_write;
  logic        ring_last [RING_DEPTH];
  logic [31:0] ring_data [RING_DEPTH];

  // memory ports
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data [2];
  logic [31:0] read_capture [2];

  // clock
  logic activity;

  assign activity = lag_valid | period_done | pass_taking | (|pass_valid)
                  | dump_reading | (|dump_valid) | entry_valid | (|bank_enable)
                  | pass_done | pass_dropped | dump_ended | power_saturated;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (activity),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // pass acceptance
  logic accept;
  logic drop;
  logic lag_enter;
  logic overwrite_now;
  logic read_request;
  logic write_request;
  logic dump_request;

  assign accept = lag_valid & lag_first & ~dump_reading;
  assign drop = lag_valid & lag_first & dump_reading;
  assign lag_enter = lag_valid & (lag_first ? ~dump_reading : pass_taking);
  assign overwrite_now = lag_first ? (lag_token.dump_first | ~interval_accepted) : pass_overwrite;
  assign read_request = pass_valid[1] & ~pass_overwrite;
  assign write_request = pass_valid[6];

  // pass clock
  // The lag inputs change only in cycles with lag_valid, so the pass control,
  // the lag register, the overflow and the write data hold once the last lag
  // has left pass_valid.
  logic pass_enable;
  logic pass_clk;

  assign pass_enable = lag_valid | (|pass_valid);

  clock_gate u_pass_gate (
    .clk        (gated_clk),
    .enable     (pass_enable),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_taking <= 1'b0;
      pass_overwrite <= 1'b0;
      pass_dump_last <= 1'b0;
      pass_shift <= '0;
      pass_valid <= '0;
      pass_last <= '0;
    end else begin
      if (lag_valid && lag_first) begin
        pass_taking <= ~dump_reading;
        pass_overwrite <= overwrite_now;
        pass_dump_last <= lag_token.dump_last;
        pass_shift <= lag_token.pwr_shift;
      end else if (lag_valid && lag_last) begin
        pass_taking <= 1'b0;
      end
      pass_valid <= {pass_valid[PASS_STAGES-2:0], lag_enter};
      pass_last <= {pass_last[PASS_STAGES-2:0], lag_enter & lag_last};
    end
  end

  always_ff @(posedge gated_clk) begin
    pass_bank <= {pass_bank[PASS_STAGES-2:0], ^lag_index};
    pass_row[0] <= lag_index[8:0];
    for (int step = 1; step < PASS_STAGES; step++) begin
      pass_row[step] <= pass_row[step - 1];
    end
  end

  // step 0: lag register
  logic signed [15:0] power_re;
  logic signed [15:0] power_im;

  always_ff @(posedge pass_clk) begin
    power_re <= lag_re;
    power_im <= lag_im;
  end

  // step 1: squares in carry-save form
  // With u the low 15 bits of x, x**2 = u**2 - x[15] * u * 2**16 + x[15] * 2**30.
  // u**2 has one row of the products u[i] * u[j] (j > i) for each i, and one
  // of the squares u[i] * 2**(2i), which also takes the 2**30. The negative
  // term is a row of inverted bits, and the constant row makes up the
  // difference for both squares. The energy is below 2**32, so the rows are
  // summed modulo 2**32.
  localparam row_t CONSTANT_ROW = -2 * ((row_t'(1) << 31) - (row_t'(1) << 16));

  // Some bits of the four rows can never be 1, so each row keeps a register
  // only from its lowest to its highest bit that can.
  localparam logic [127:0] OCCUPIED = occupied_four();
  localparam int LOW_0 = lowest_bit(OCCUPIED[31:0]);
  localparam int LOW_1 = lowest_bit(OCCUPIED[63:32]);
  localparam int LOW_2 = lowest_bit(OCCUPIED[95:64]);
  localparam int LOW_3 = lowest_bit(OCCUPIED[127:96]);
  localparam int HIGH_0 = highest_bit(OCCUPIED[31:0]);
  localparam int HIGH_1 = highest_bit(OCCUPIED[63:32]);
  localparam int HIGH_2 = highest_bit(OCCUPIED[95:64]);
  localparam int HIGH_3 = highest_bit(OCCUPIED[127:96]);

  row_t                rows [ROWS];
  row_t                reduced [4];
  logic [HIGH_0:LOW_0] four_0;
  logic [HIGH_1:LOW_1] four_1;
  logic [HIGH_2:LOW_2] four_2;
  logic [HIGH_3:LOW_3] four_3;
  row_t                four [4];

  always_comb begin
    rows[0] = square_diagonal(power_re);
    rows[1] = square_diagonal(power_im);
    rows[2] = {1'b0, ~({15{power_re[15]}} & power_re[14:0]), 16'd0};
    rows[3] = {1'b0, ~({15{power_im[15]}} & power_im[14:0]), 16'd0};
    for (int position = 0; position < 14; position++) begin
      rows[4 + 2 * position] = power_re[position] ? (row_t'(power_re[14:0]) >> (position + 1)) << (2 * position + 2) : '0;
      rows[5 + 2 * position] = power_im[position] ? (row_t'(power_im[14:0]) >> (position + 1)) << (2 * position + 2) : '0;
    end
    rows[32] = CONSTANT_ROW;
    {reduced[3], reduced[2], reduced[1], reduced[0]} = four_rows(rows, 1'b0);
  end

  always_ff @(posedge gated_clk) begin
    four_0 <= reduced[0][HIGH_0:LOW_0];
    four_1 <= reduced[1][HIGH_1:LOW_1];
    four_2 <= reduced[2][HIGH_2:LOW_2];
    four_3 <= reduced[3][HIGH_3:LOW_3];
  end

  assign four[0] = row_t'(four_0) << LOW_0;
  assign four[1] = row_t'(four_1) << LOW_1;
  assign four[2] = row_t'(four_2) << LOW_2;
  assign four[3] = row_t'(four_3) << LOW_3;

  // step 2: two rows and the low part of the energy
  row_t                   two [2];
  logic [LOW_WIDTH:0]     low_sum;
  logic [LOW_WIDTH-1:0]   energy_low;
  logic                   energy_carry;
  logic [31:LOW_WIDTH]    high_rows [2];

  always_comb begin
    {two[1], two[0]} = two_rows(four);
  end

  assign low_sum = (LOW_WIDTH + 1)'(two[0][LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(two[1][LOW_WIDTH-1:0]);

  always_ff @(posedge gated_clk) begin
    energy_low <= low_sum[LOW_WIDTH-1:0];
    energy_carry <= low_sum[LOW_WIDTH];
    high_rows[0] <= two[0][31:LOW_WIDTH];
    high_rows[1] <= two[1][31:LOW_WIDTH];
  end

  // step 3: high part of the energy
  logic [31:0] energy;

  always_ff @(posedge gated_clk) begin
    energy <= {high_rows[0] + high_rows[1] + (32 - LOW_WIDTH)'(energy_carry), energy_low};
  end

  // step 4: shift by PWR_SHIFT
  // rshr(x, s) is (x >> s) plus bit s-1 of x. The energy is shifted with a 0
  // appended, so the bit that falls out last is the round bit, which is then
  // added with the stored power as a carry.
  logic [32:0] shifted_energy;
  logic        power_round;
  logic [31:0] power;

  assign shifted_energy = {energy, 1'b0} >> pass_shift;

  always_ff @(posedge gated_clk) begin
    power <= shifted_energy[32:1];
    power_round <= shifted_energy[0];
  end

  // step 5 and 6: add in halves
  // The energy is at most 2**31, so the rounded power fits in 32 bits. The
  // read capture holds the stored power for both halves, and its register is
  // chosen by one-hot selects from the step before, all low for an overwrite.
  logic [1:0]  select_low;
  logic [1:0]  select_high;
  logic [15:0] stored_low;
  logic [15:0] stored_high;
  logic [16:0] total_low;
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [15:0] power_high;
  logic [16:0] total;
  logic [31:0] sum;
  logic        overflow;

  always_ff @(posedge gated_clk) begin
    select_low <= {~pass_overwrite & pass_bank[3], ~pass_overwrite & ~pass_bank[3]};
    select_high <= select_low;
  end

  assign stored_low = (read_capture[0][15:0] & {16{select_low[0]}}) | (read_capture[1][15:0] & {16{select_low[1]}});
  assign total_low = {1'b0, power[15:0]} + {1'b0, stored_low} + {16'd0, power_round};

  always_ff @(posedge gated_clk) begin
    sum_low <= total_low[15:0];
    sum_carry <= total_low[16];
    power_high <= power[31:16];
  end

  assign stored_high = (read_capture[0][31:16] & {16{select_high[0]}}) | (read_capture[1][31:16] & {16{select_high[1]}});
  assign total = {1'b0, power_high} + {1'b0, stored_high} + {16'd0, sum_carry};

  always_ff @(posedge gated_clk) begin
    sum <= {total[15:0], sum_low};
  end

  // usat_32
  // The carry out of the sum is registered as the overflow, and the write
  // register applies it.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= pass_valid[5] & total[16];
    end
  end

  // interval bookkeeping
  logic idle_period_end;
  logic interval_begin;
  logic accepted_pass_end;
  logic dropped_pass_end;
  logic interval_end;
  logic dump_start;
  logic accepted_next;
  logic [7:0] flags_next;

  assign idle_period_end = period_done & ~period_token.period_good;
  assign interval_begin = (lag_valid & lag_first & lag_token.dump_first)
                        | (idle_period_end & period_token.dump_first);
  assign accepted_pass_end = pass_valid[6] & pass_last[6];
  assign dropped_pass_end = lag_valid & lag_last & ~pass_taking;
  assign interval_end = ((accepted_pass_end | dropped_pass_end) & pass_dump_last)
                      | (idle_period_end & period_token.dump_last);
  assign dump_start = interval_end & accepted_next;

  always_comb begin
    accepted_next = interval_accepted;
    flags_next = interval_flags;
    if (interval_begin) begin
      accepted_next = 1'b0;
      flags_next = '0;
    end
    if (accept) begin
      accepted_next = 1'b1;
    end
    if (lag_valid && lag_last && pass_taking) begin
      flags_next = flags_next | lag_flags;
    end
    if (overflow) begin
      flags_next[7] = 1'b1;
    end
  end

  // interval clock
  // These registers change only at a first or last lag, at a period end, at
  // the last write of a pass or after a saturating sum.
  logic interval_enable;
  logic interval_clk;

  assign interval_enable = lag_first | lag_last | period_done | pass_last[PASS_STAGES-1] | overflow;

  clock_gate u_interval_gate (
    .clk        (gated_clk),
    .enable     (interval_enable),
    .test_enable(scan_en),
    .gated_clk  (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_accepted <= 1'b0;
      interval_flags <= '0;
      dump_index <= '0;
      dropped_count <= '0;
    end else begin
      interval_accepted <= accepted_next;
      interval_flags <= flags_next;
      if (interval_end) begin
        dump_index <= dump_index + 16'd1;
      end
      if (dump_start) begin
        dropped_count <= {7'd0, drop};
      end else if (drop && dropped_count != 8'hFF) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  always_ff @(posedge interval_clk) begin
    if (dump_start) begin
      header <= {dump_index, dropped_count, flags_next};
    end
  end

  // event pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      pass_dropped <= 1'b0;
      dump_ended <= 1'b0;
      power_saturated <= 1'b0;
    end else begin
      pass_done <= accepted_pass_end;
      pass_dropped <= drop;
      dump_ended <= interval_end;
      power_saturated <= overflow;
    end
  end

  // dump reads
  // Every word, the header too, takes a credit when it is requested and
  // returns it when it leaves the FIFO, so the FIFO never overflows.
  logic dump_issue;
  logic pop;
  logic push;

  assign dump_issue = dump_reading & (credits != 3'd0);
  assign dump_request = dump_issue & ~header_due;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_reading <= 1'b0;
      header_due <= 1'b0;
      dump_lag <= '0;
      dump_valid <= '0;
      dump_header <= '0;
      dump_bank <= '0;
      dump_last <= '0;
      credits <= 3'(FIFO_DEPTH);
    end else begin
      if (dump_start) begin
        dump_reading <= 1'b1;
        header_due <= 1'b1;
        dump_lag <= '0;
      end else if (dump_issue) begin
        if (header_due) begin
          header_due <= 1'b0;
        end else begin
          dump_lag <= dump_lag + 10'd1;
          if (dump_lag == 10'd1023) begin
            dump_reading <= 1'b0;
          end
        end
      end
      dump_valid <= {dump_valid[1:0], dump_issue};
      dump_header <= {dump_header[1:0], header_due};
      dump_bank <= {dump_bank[1:0], ^dump_lag};
      dump_last <= {dump_last[1:0], ~header_due & (dump_lag == 10'd1023)};
      credits <= credits - {2'd0, dump_issue} + {2'd0, pop};
    end
  end

  // memory ports
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [1:0] dump_read_bank;

  assign read_bank = {read_request & pass_bank[1], read_request & ~pass_bank[1]};
  assign write_bank = {write_request & pass_bank[6], write_request & ~pass_bank[6]};
  assign dump_read_bank = {dump_request & ^dump_lag, dump_request & ~^dump_lag};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= read_bank | write_bank | dump_read_bank;
      bank_write <= write_bank;
    end
  end

  // address clock
  logic address_clk;

  clock_gate u_address_gate (
    .clk        (gated_clk),
    .enable     (read_request | write_request | dump_request),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_bank[bank]) begin
        bank_address[bank] <= pass_row[6];
      end else if (read_bank[bank]) begin
        bank_address[bank] <= pass_row[1];
      end else if (dump_read_bank[bank]) begin
        bank_address[bank] <= dump_lag[8:0];
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (write_request) begin
      memory_write_data <= sum | {32{overflow}};
    end
  end

  sram_1p_512x32 u_bank0 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[0])
  );

  sram_1p_512x32 u_bank1 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[1])
  );

  // read capture
  // The registers sit at the macro pins. The read data change only after a
  // read, so the registers are clocked only in the cycle after a bank may
  // have sampled one (pass step 3, dump step 1). The data hold until the next
  // read of the bank, which is two cycles later at the earliest in a pass, so
  // steps 5 and 6 both find them here.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk        (gated_clk),
    .enable     (pass_valid[3] | dump_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture[0] <= memory_read_data[0];
    read_capture[1] <= memory_read_data[1];
  end

  // output FIFO
  // The ring never moves its data, and a pushed word is always written at
  // its tail, so wave_ready only steers entry 0 and the ring's pointers. A
  // word that finds the ring empty and entry 0 free goes on to entry 0, and
  // the ring then keeps its tail where it was.
  logic [31:0] push_data;
  logic        entry_free;
  logic        ring_empty;
  logic        push_direct;
  logic        ring_take;

  assign pop = entry_valid & wave_ready;
  assign push = dump_valid[2];
  assign push_data = dump_header[2] ? header : read_capture[dump_bank[2]];
  assign entry_free = ~entry_valid | pop;
  assign ring_empty = ring_count == 2'd0;
  assign push_direct = push & ring_empty & entry_free;
  assign ring_take = entry_free & ~ring_empty;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      ring_count <= '0;
      ring_read <= '0;
      ring_write <= '0;
    end else begin
      if (entry_free) begin
        entry_valid <= ~ring_empty | push;
      end
      ring_count <= ring_count + 2'(push && !push_direct) - 2'(ring_take);
      if (ring_take) begin
        ring_read <= next_slot(ring_read);
      end
      if (push && !push_direct) begin
        ring_write <= next_slot(ring_write);
      end
    end
  end

  // slot clock, open while a dump word is in the read pipeline
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk        (gated_clk),
    .enable     (|dump_valid),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (push) begin
      ring_last[ring_write] <= dump_last[2];
      ring_data[ring_write] <= push_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (entry_free) begin
      entry_data <= ring_empty ? push_data : ring_data[ring_read];
    end
  end

  // wave_last is a control output, so it is known from reset on
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_last <= 1'b0;
    end else if (entry_free) begin
      entry_last <= ring_empty ? dump_last[2] : ring_last[ring_read];
    end
  end

  assign wave_valid = entry_valid;
  assign wave_last = entry_last;
  assign wave_data = entry_data;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(RING_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // square terms u[i] * 2**(2i) of the low 15 bits, and 2**30 for a negative x
  function automatic row_t square_diagonal(input logic [15:0] value);
    row_t diagonal;
    diagonal = '0;
    for (int position = 0; position < 15; position++) begin
      diagonal[2 * position] = value[position];
    end
    diagonal[30] = value[15];
    return diagonal;
  endfunction

  // carry-save reduction
  // Three rows become two (sum and shifted majority) at every level, until
  // four rows are left. With occupancy set, the rows are masks of the bits
  // that can be 1, and the same steps give the masks of the result.
  function automatic logic [127:0] four_rows(input row_t products [ROWS], input logic occupancy);
    row_t heap [ROWS];
    int   count;
    int   kept;
    row_t first;
    row_t second;
    row_t third;
    heap = products;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 4) begin
        kept = 0;
        for (int row = 0; row < ROWS; row += 3) begin
          if (row + 2 < count) begin
            first = heap[row];
            second = heap[row + 1];
            third = heap[row + 2];
            heap[kept] = occupancy ? (first | second | third) : (first ^ second ^ third);
            heap[kept + 1] = ((first & second) | (first & third) | (second & third)) << 1;
            kept += 2;
          end else begin
            for (int rest = row; rest < row + 2; rest++) begin
              if (rest < count) begin
                heap[kept] = heap[rest];
                kept += 1;
              end
            end
          end
        end
        count = kept;
      end
    end
    return {heap[3], heap[2], heap[1], heap[0]};
  endfunction

  // the rows of step 1 as masks of the bits that can be 1, reduced
  function automatic logic [127:0] occupied_four();
    row_t occupied [ROWS];
    occupied[0] = square_diagonal(16'hFFFF);
    occupied[1] = occupied[0];
    occupied[2] = {1'b0, 15'h7FFF, 16'd0};
    occupied[3] = occupied[2];
    for (int position = 0; position < 14; position++) begin
      occupied[4 + 2 * position] = (row_t'(15'h7FFF) >> (position + 1)) << (2 * position + 2);
      occupied[5 + 2 * position] = occupied[4 + 2 * position];
    end
    occupied[32] = CONSTANT_ROW;
    return four_rows(occupied, 1'b1);
  endfunction

  function automatic int lowest_bit(input row_t mask);
    for (int position = 0; position < 32; position++) begin
      if (mask[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  function automatic int highest_bit(input row_t mask);
    for (int position = 31; position >= 0; position--) begin
      if (mask[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] two_rows(input row_t products [4]);
    row_t partial_sum;
    row_t partial_carry;
    partial_sum = products[0] ^ products[1] ^ products[2];
    partial_carry = ((products[0] & products[1]) | (products[0] & products[2]) | (products[1] & products[2])) << 1;
    return {((partial_sum & partial_carry) | (partial_sum & products[3]) | (partial_carry & products[3])) << 1,
            partial_sum ^ partial_carry ^ products[3]};
  endfunction

  // checks
  bank_read_write_collision : assert property (
    @(posedge clk) !(|(read_bank & write_bank)) && !(|(dump_read_bank & write_bank))
  );

  pass_against_dump : assert property (
    @(posedge clk) !(lag_enter && dump_reading)
  );

  dump_over_dump : assert property (
    @(posedge clk) !(dump_start && dump_reading)
  );

  fifo_overflow : assert property (
    @(posedge clk) !(push && entry_valid && !pop && (ring_count == 2'(RING_DEPTH)))
  );

  lag_bank_order : assert property (
    @(posedge clk)
    lag_valid && !lag_first |-> $past(lag_valid) && ($past(^lag_index) != ^lag_index)
  );

endmodule
