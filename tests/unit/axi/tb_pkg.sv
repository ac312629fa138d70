package tb_pkg;

  // MEMORY
  // Bytes never written read back as a hash of their address.
  bit [7:0] mem [bit [63:0]];
  bit       allowed [bit [63:0]];
  int       errors = 0;
  longint   cycle = 0;

  function automatic bit [7:0] mem_byte(bit [63:0] address);
    if (mem.exists(address)) begin
      return mem[address];
    end
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'h5A;
  endfunction

  function automatic bit [31:0] mem_read32(bit [63:0] address);
    return {mem_byte(address + 3), mem_byte(address + 2), mem_byte(address + 1), mem_byte(address)};
  endfunction

  function automatic void mem_write32(bit [63:0] address, bit [31:0] value);
    for (int i = 0; i < 4; i++) begin
      mem[address + 64'(i)] = value[8 * i +: 8];
    end
  endfunction

  function automatic void allow(bit [63:0] address, int bytes);
    for (int i = 0; i < bytes; i++) begin
      allowed[address + 64'(i)] = 1'b1;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Payload dword i of transfer number serial on port p.
  function automatic bit [31:0] pattern(int p, int serial, int i);
    bit [31:0] value;
    value = 32'(p) * 32'h9E3779B1 ^ 32'(serial) * 32'h85EBCA77 ^ 32'(i) * 32'hC2B2AE3D;
    return value ^ (value >> 15);
  endfunction

endpackage
