// Reset synchronizer: asynchronous assertion, release on clk.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan takes every reset straight from its pin.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
