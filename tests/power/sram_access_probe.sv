// Access counts of the 14 SRAM macros at their pins, printed when the simulation ends
`ifndef SRAM_ACCESS_DUT
`define SRAM_ACCESS_DUT correlator_tb.dut
`endif

// One port of one macro: its instance below the top module, its clock, select and enables
`define SRAM_ACCESS_PORT(INDEX, INSTANCE, PORT) \
  initial port_name[INDEX] = {`"INSTANCE`", " port ", `"PORT`"}; \
  always @(posedge `SRAM_ACCESS_DUT.INSTANCE.u_macro.PORT``_CLK) \
    count(INDEX, `SRAM_ACCESS_DUT.INSTANCE.u_macro.PORT``_MEN, \
          `SRAM_ACCESS_DUT.INSTANCE.u_macro.PORT``_REN, `SRAM_ACCESS_DUT.INSTANCE.u_macro.PORT``_WEN);

module sram_access_probe;

  localparam int PORTS = 22;

  string port_name [PORTS];
  longint unsigned selects [PORTS];
  longint unsigned reads [PORTS];
  longint unsigned writes [PORTS];
  longint unsigned neither [PORTS];
  longint unsigned unknown [PORTS];
  longint unsigned edges [PORTS];
  longint unsigned deselected_enabled [PORTS];
  bit counting = 1'b0;
  realtime counting_from = 0.0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      selects[port] = 0;
      reads[port] = 0;
      writes[port] = 0;
      neither[port] = 0;
      unknown[port] = 0;
      edges[port] = 0;
      deselected_enabled[port] = 0;
    end
  end

  // Counting starts when the core reset pin first falls. Before that the
  // registers behind the enables hold X in a four-state run, and the edges of
  // a closed clock gate's X output would count as unknown selects.
  always @(negedge `SRAM_ACCESS_DUT.rst_n) begin
    if (!counting) begin
      counting = 1'b1;
      counting_from = $realtime;
    end
  end

  // A select that is X or Z counts as unknown, not as an access. An edge with
  // the select low and an enable high is counted too, because the macro's
  // Liberty gives it clock power where an edge with all three low has none.
  function automatic void count(input int port, input logic select, input logic read, input logic write);
    if (!counting) return;
    edges[port]++;
    if (select === 1'b1) begin
      selects[port]++;
      if (read === 1'b1) reads[port]++;
      if (write === 1'b1) writes[port]++;
      if (read === 1'b0 && write === 1'b0) neither[port]++;
    end else if (select !== 1'b0) begin
      unknown[port]++;
    end else if (read !== 1'b0 || write !== 1'b0) begin
      deselected_enabled[port]++;
    end
  endfunction

  // forward sets, read on port A and written on port B
  `SRAM_ACCESS_PORT(0, u_direct_engine.g_set[0].g_bank[0].u_sram, A)
  `SRAM_ACCESS_PORT(1, u_direct_engine.g_set[0].g_bank[0].u_sram, B)
  `SRAM_ACCESS_PORT(2, u_direct_engine.g_set[0].g_bank[1].u_sram, A)
  `SRAM_ACCESS_PORT(3, u_direct_engine.g_set[0].g_bank[1].u_sram, B)
  `SRAM_ACCESS_PORT(4, u_direct_engine.g_set[1].g_bank[0].u_sram, A)
  `SRAM_ACCESS_PORT(5, u_direct_engine.g_set[1].g_bank[0].u_sram, B)
  `SRAM_ACCESS_PORT(6, u_direct_engine.g_set[1].g_bank[1].u_sram, A)
  `SRAM_ACCESS_PORT(7, u_direct_engine.g_set[1].g_bank[1].u_sram, B)
  `SRAM_ACCESS_PORT(8, u_reflected_engine.g_set[0].g_bank[0].u_sram, A)
  `SRAM_ACCESS_PORT(9, u_reflected_engine.g_set[0].g_bank[0].u_sram, B)
  `SRAM_ACCESS_PORT(10, u_reflected_engine.g_set[0].g_bank[1].u_sram, A)
  `SRAM_ACCESS_PORT(11, u_reflected_engine.g_set[0].g_bank[1].u_sram, B)
  `SRAM_ACCESS_PORT(12, u_reflected_engine.g_set[1].g_bank[0].u_sram, A)
  `SRAM_ACCESS_PORT(13, u_reflected_engine.g_set[1].g_bank[0].u_sram, B)
  `SRAM_ACCESS_PORT(14, u_reflected_engine.g_set[1].g_bank[1].u_sram, A)
  `SRAM_ACCESS_PORT(15, u_reflected_engine.g_set[1].g_bank[1].u_sram, B)

  // accumulator sets
  `SRAM_ACCESS_PORT(16, u_accumulator.u_set0_bank0, A)
  `SRAM_ACCESS_PORT(17, u_accumulator.u_set0_bank1, A)
  `SRAM_ACCESS_PORT(18, u_accumulator.u_set1_bank0, A)
  `SRAM_ACCESS_PORT(19, u_accumulator.u_set1_bank1, A)

  // power memory
  `SRAM_ACCESS_PORT(20, u_power_detector.u_bank0, A)
  `SRAM_ACCESS_PORT(21, u_power_detector.u_bank1, A)

  final begin
    $display("sram_access: %0d ports, counted from %0.1f ns to %0.1f ns", PORTS, counting_from, $realtime);
    for (int port = 0; port < PORTS; port++) begin
      $display("sram_access: %s select %0d read %0d write %0d neither %0d unknown %0d edges %0d deselected_enabled %0d",
               port_name[port], selects[port], reads[port], writes[port], neither[port], unknown[port], edges[port],
               deselected_enabled[port]);
    end
  end

endmodule
