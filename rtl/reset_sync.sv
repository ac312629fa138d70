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

  // Scan takes every reset straight from its pin. The choice is a kit cell
  // so that synthesis cannot fold the pin into the released reset, which
  // would leave a path from the pin around the synchronizer in functional
  // mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
