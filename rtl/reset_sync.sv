// Reset synchronizer: asserted at once, released on the second rising edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
