// Behavioural single-port 64x64 memory for the unit testbench.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] words [64];

  // A write scrambles the output, so a design that expects read data to
  // survive a write is caught.
  always_ff @(posedge clk) begin
    if (enable && write) begin
      words[address] <= write_data;
      read_data <= ~write_data;
    end else if (enable) begin
      read_data <= words[address];
    end
  end

endmodule
