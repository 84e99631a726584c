// Lag power, power memory and waveform dump.
//
// Each accepted pass adds the power of its 1,024 lags into two single-port
// banks by read, add and write, five cycles from read to write, so the reads
// and writes of a bank fall into alternate cycles. At the end of a dump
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

  // Pass pipeline, counted from edge 0 at which a lag enters: 0 lag register
  // and read request, 1 squares (the bank samples the read), 2 energy (read
  // capture at the macro), 3 shift, 4 add and saturate, 5 write register. The
  // bank samples the write at edge 6.
  logic [4:0] pass_valid;
  logic [4:0] pass_last;
  logic [9:0] pass_lag [5];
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

  // output FIFO, entry 0 at the ports
  logic [FIFO_DEPTH-1:0] entry_valid;
  logic                  entry_last [FIFO_DEPTH];
  logic [31:0]           entry_data [FIFO_DEPTH];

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
                  | dump_reading | (|dump_valid) | entry_valid[0] | (|bank_enable)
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
  assign read_request = lag_enter & ~overwrite_now;
  assign write_request = pass_valid[4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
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
      pass_valid <= {pass_valid[3:0], lag_enter};
      pass_last <= {pass_last[3:0], lag_enter & lag_last};
    end
  end

  always_ff @(posedge gated_clk) begin
    pass_lag[0] <= lag_index;
    for (int step = 1; step < 5; step++) begin
      pass_lag[step] <= pass_lag[step - 1];
    end
  end

  // step 0 to 2: squares and energy
  logic signed [15:0] power_re;
  logic signed [15:0] power_im;
  logic signed [31:0] square_re;
  logic signed [31:0] square_im;
  logic [31:0]        energy;

  always_ff @(posedge gated_clk) begin
    power_re <= lag_re;
    power_im <= lag_im;
    square_re <= power_re * power_re;
    square_im <= power_im * power_im;
    energy <= square_re + square_im;
  end

  // step 3: rshr by PWR_SHIFT
  // The energy is at most 2**31, so the rounded value fits in 32 bits.
  logic        power_round;
  logic [31:0] power;

  assign power_round = (pass_shift != 5'd0) & energy[pass_shift - 5'd1];

  always_ff @(posedge gated_clk) begin
    power <= (energy >> pass_shift) + {31'd0, power_round};
  end

  // step 4: add and usat_32
  logic [31:0] stored;
  logic [32:0] total;
  logic        overflow;
  logic [31:0] sum;

  assign stored = pass_overwrite ? 32'd0 : read_capture[^pass_lag[3]];
  assign total = {1'b0, power} + {1'b0, stored};
  assign overflow = pass_valid[3] & total[32];

  always_ff @(posedge gated_clk) begin
    sum <= total[32] ? 32'hFFFF_FFFF : total[31:0];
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
  assign accepted_pass_end = pass_valid[4] & pass_last[4];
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_accepted <= 1'b0;
      interval_flags <= '0;
      dump_index <= '0;
      dropped_count <= '0;
      pass_done <= 1'b0;
      pass_dropped <= 1'b0;
      dump_ended <= 1'b0;
      power_saturated <= 1'b0;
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
      pass_done <= accepted_pass_end;
      pass_dropped <= drop;
      dump_ended <= interval_end;
      power_saturated <= overflow;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dump_start) begin
      header <= {dump_index, dropped_count, flags_next};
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

  assign read_bank = {read_request & ^lag_index, read_request & ~^lag_index};
  assign write_bank = {write_request & ^pass_lag[4], write_request & ~^pass_lag[4]};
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

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_bank[bank]) begin
        bank_address[bank] <= pass_lag[4][8:0];
      end else if (read_bank[bank]) begin
        bank_address[bank] <= lag_index[8:0];
      end else if (dump_read_bank[bank]) begin
        bank_address[bank] <= dump_lag[8:0];
      end
    end
    if (write_request) begin
      memory_write_data <= sum;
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
  // The registers sit at the macro pins and take the read data on every edge.
  // The data hold until the next read of the bank, which is two cycles later
  // at the earliest in a pass.
  always_ff @(posedge gated_clk) begin
    read_capture[0] <= memory_read_data[0];
    read_capture[1] <= memory_read_data[1];
  end

  // output FIFO
  logic [31:0]           push_data;
  logic [FIFO_DEPTH-1:0] kept_valid;
  logic                  kept_last [FIFO_DEPTH];
  logic [31:0]           kept_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] push_here;

  assign pop = entry_valid[0] & wave_ready;
  assign push = dump_valid[2];
  assign push_data = dump_header[2] ? header : read_capture[dump_bank[2]];

  always_comb begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (pop) begin
        kept_valid[entry] = entry < FIFO_DEPTH - 1 ? entry_valid[entry + 1] : 1'b0;
        kept_last[entry] = entry_last[entry < FIFO_DEPTH - 1 ? entry + 1 : entry];
        kept_data[entry] = entry_data[entry < FIFO_DEPTH - 1 ? entry + 1 : entry];
      end else begin
        kept_valid[entry] = entry_valid[entry];
        kept_last[entry] = entry_last[entry];
        kept_data[entry] = entry_data[entry];
      end
    end
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      push_here[entry] = push & ~kept_valid[entry] & (entry == 0 ? 1'b1 : kept_valid[entry - 1]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | push_here;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      entry_last[entry] <= push_here[entry] ? dump_last[2] : kept_last[entry];
      entry_data[entry] <= push_here[entry] ? push_data : kept_data[entry];
    end
  end

  assign wave_valid = entry_valid[0];
  assign wave_last = entry_last[0];
  assign wave_data = entry_data[0];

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
    @(posedge clk) !(push && (&kept_valid))
  );

  lag_bank_order : assert property (
    @(posedge clk)
    lag_valid && !lag_first |-> $past(lag_valid) && ($past(^lag_index) != ^lag_index)
  );

endmodule
