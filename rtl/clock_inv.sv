// Clock inverter cell kept by name for the forwarded clock.
module clock_inv (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_4 u_cell (
    .A (clk),
    .Y (clk_n)
  );

endmodule
