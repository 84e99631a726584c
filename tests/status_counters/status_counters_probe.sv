// COUNTS and FRAMES as the ring node returns them, printed a fixed time after each dump starts
`ifndef STATUS_COUNTERS_DUT
`define STATUS_COUNTERS_DUT correlator_tb.dut
`endif

module status_counters_probe;

  // The read falls 1,024 core cycles after the header first shows on the
  // stream. That is past the 64 ring cycles (256 core cycles) in which the
  // interval's end reaches the ring node, and ahead of the next frame's
  // accumulation, which comes about 1,900 cycles after a header.
  localparam longint READ_DELAY = 1024;
  localparam int DUMP_WORDS = 1025;

  longint cycle = 0;
  longint first_sample = -1;
  int word_position = 0;
  bit header_seen = 1'b0;
  int dumps_started = 0;
  longint read_due [$];
  logic [31:0] read_header [$];
  longint read_header_cycle [$];

  // the two registers as a read of 0x0E and 0x0F returns them
  function automatic logic [31:0] counts_value();
    return {8'h00, `STATUS_COUNTERS_DUT.u_ring_node.passes_dropped_ring,
            `STATUS_COUNTERS_DUT.u_ring_node.dump_intervals_ring};
  endfunction

  function automatic logic [31:0] frames_value();
    return `STATUS_COUNTERS_DUT.u_ring_node.frames_ring;
  endfunction

  // Cycles are counted from the first direct sample, the model's time 0.
  function automatic longint model_cycle();
    return (first_sample < 0) ? -1 : cycle - first_sample;
  endfunction

  always @(posedge `STATUS_COUNTERS_DUT.clk) begin
    cycle++;
    if (first_sample < 0 && `STATUS_COUNTERS_DUT.direct_valid === 1'b1) begin
      first_sample = cycle;
      $display("status_counters: first direct sample at %0.1f ns", $realtime);
    end

    // dumps as seen on the stream, restarted by a core reset
    if (`STATUS_COUNTERS_DUT.rst_n !== 1'b1) begin
      word_position = 0;
      header_seen = 1'b0;
    end else if (`STATUS_COUNTERS_DUT.wave_valid === 1'b1) begin
      if (word_position == 0 && !header_seen) begin
        header_seen = 1'b1;
        read_due.push_back(cycle + READ_DELAY);
        read_header.push_back(`STATUS_COUNTERS_DUT.wave_data);
        read_header_cycle.push_back(model_cycle());
        dumps_started++;
      end
      if (`STATUS_COUNTERS_DUT.wave_ready === 1'b1) begin
        if (`STATUS_COUNTERS_DUT.wave_last === 1'b1 || word_position == DUMP_WORDS - 1) begin
          word_position = 0;
          header_seen = 1'b0;
        end else begin
          word_position++;
        end
      end
    end

    if (read_due.size() != 0 && cycle >= read_due[0]) begin
      $display("status_counters: dump header %08h at cycle %0d, read at cycle %0d: COUNTS %08h FRAMES %08h",
               read_header[0], read_header_cycle[0], model_cycle(), counts_value(), frames_value());
      void'(read_due.pop_front());
      void'(read_header.pop_front());
      void'(read_header_cycle.pop_front());
    end
  end

  final begin
    if (read_due.size() != 0)
      $display("status_counters: %0d dump reads not made before the end", read_due.size());
    $display("status_counters: end at cycle %0d after %0d dumps started: COUNTS %08h FRAMES %08h",
             model_cycle(), dumps_started, counts_value(), frames_value());
  end

endmodule
