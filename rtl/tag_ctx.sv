// Tag-context memory of one port, two words per tag with a pending-write bypass.
module tag_ctx (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        scan_en,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [4:0]  read_tag,
  output logic        read_done,
  output logic [63:0] read_word0,
  output logic [63:0] read_word1,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [4:0]  write_tag,
  input  logic        write_both,     // words 0 and 1, else word 1 only
  input  logic [63:0] write_word0,
  input  logic [63:0] write_word1,

  output logic        idle
);

  // SRAM INPUT REGISTERS
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  sram_1p_64x64 u_ram (
    .clk        (core_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // STATE
  logic        init_active;     // clearing every word after reset
  logic [5:0]  init_address;
  logic [3:0]  read_stage;      // one-hot: word 0 sampled, word 1 sampled, word 0 out, word 1 out
  logic [4:0]  read_tag_held;
  logic [63:0] word0_held;
  logic [63:0] word1_held;
  logic        pending_valid;
  logic        pending_both;
  logic        pending_word1_next; // word 0 written, word 1 still owed
  logic [4:0]  pending_tag;
  logic [63:6] pending_word0;                   // bits 5:0 are the same in every write
  logic [63:0] pending_word1;

  logic        read_accept;
  logic        write_accept;
  logic        write_launch;

  assign read_ready = !init_active && (read_stage == 4'd0);
  assign write_ready = !pending_valid;
  assign read_accept = read_valid && read_ready;
  assign write_accept = write_valid && write_ready;

  // A pending write waits while a read is in flight, so the bypass below
  // always sees every write that the SRAM has not yet taken.
  assign write_launch = pending_valid && !init_active && (read_stage == 4'd0) && !read_accept;

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !core_rst_sync_n;

  // SRAM ADDRESS AND CONTROL
  logic ram_address_gclk;
  logic ram_data_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else if (init_active) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
    end else if (read_accept || read_stage[0]) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
    end else if (write_launch) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  clock_gate u_ram_address_gate (
    .clk         (core_clk),
    .enable      (in_reset || init_active || read_accept || read_stage[0] || write_launch),
    .test_enable (scan_en),
    .gated_clk   (ram_address_gclk)
  );

  always_ff @(posedge ram_address_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ram_address <= 6'd0;
    end else if (init_active) begin
      ram_address <= init_address;
    end else if (read_accept) begin
      ram_address <= {read_tag, 1'b0};
    end else if (read_stage[0]) begin
      ram_address <= {read_tag_held, 1'b1};
    end else begin
      ram_address <= {pending_tag, !(pending_both && !pending_word1_next)};
    end
  end

  clock_gate u_ram_data_gate (
    .clk         (core_clk),
    .enable      (init_active || write_launch),
    .test_enable (scan_en),
    .gated_clk   (ram_data_gclk)
  );

  always_ff @(posedge ram_data_gclk) begin
    if (init_active) begin
      ram_write_data <= 64'd0;
    end else begin
      ram_write_data <= (pending_both && !pending_word1_next) ? {pending_word0, write_word0[5:0]} : pending_word1;
    end
  end

  // RESET CLEAR
  logic init_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      init_active <= 1'b1;
    end else if (init_active && (init_address == 6'd63)) begin
      init_active <= 1'b0;
    end
  end

  clock_gate u_init_gate (
    .clk         (core_clk),
    .enable      (in_reset || init_active),
    .test_enable (scan_en),
    .gated_clk   (init_gclk)
  );

  always_ff @(posedge init_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      init_address <= 6'd0;
    end else begin
      init_address <= init_address + 6'd1;
    end
  end

  // READ SEQUENCE
  logic read_tag_gclk;
  logic word0_gclk;
  logic word1_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_stage <= 4'd0;
    end else begin
      read_stage <= {read_stage[2:0], read_accept};
    end
  end

  clock_gate u_read_tag_gate (
    .clk         (core_clk),
    .enable      (in_reset || read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_tag_gclk)
  );

  always_ff @(posedge read_tag_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_tag_held <= 5'd0;
    end else begin
      read_tag_held <= read_tag;
    end
  end

  clock_gate u_word0_gate (
    .clk         (core_clk),
    .enable      (read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (word0_gclk)
  );

  always_ff @(posedge word0_gclk) begin
    word0_held <= ram_read_data;
  end

  clock_gate u_word1_gate (
    .clk         (core_clk),
    .enable      (read_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (word1_gclk)
  );

  always_ff @(posedge word1_gclk) begin
    word1_held <= ram_read_data;
  end

  // BYPASS
  logic pending_hit;

  assign pending_hit = pending_valid && (pending_tag == read_tag_held);
  assign read_done = read_stage[3];
  assign read_word0 = (pending_hit && pending_both) ? {pending_word0, write_word0[5:0]} : word0_held;
  assign read_word1 = pending_hit ? pending_word1 : word1_held;

  // PENDING WRITE
  logic pending_tag_gclk;
  logic pending_word0_gclk;
  logic pending_word1_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pending_valid <= 1'b0;
      pending_word1_next <= 1'b0;
    end else if (write_accept) begin
      pending_valid <= 1'b1;
      pending_word1_next <= 1'b0;
    end else if (write_launch) begin
      if (pending_both && !pending_word1_next) begin
        pending_word1_next <= 1'b1;
      end else begin
        pending_valid <= 1'b0;
      end
    end
  end

  // The 134 flops that load on write_accept are split over three gates of at
  // most 64 flops each.
  clock_gate u_pending_tag_gate (
    .clk         (core_clk),
    .enable      (in_reset || write_accept),
    .test_enable (scan_en),
    .gated_clk   (pending_tag_gclk)
  );

  always_ff @(posedge pending_tag_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pending_both <= 1'b0;
      pending_tag <= 5'd0;
    end else begin
      pending_both <= write_both;
      pending_tag <= write_tag;
    end
  end

  clock_gate u_pending_word0_gate (
    .clk         (core_clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (pending_word0_gclk)
  );

  always_ff @(posedge pending_word0_gclk) begin
    pending_word0 <= write_word0[63:6];
  end

  clock_gate u_pending_word1_gate (
    .clk         (core_clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (pending_word1_gclk)
  );

  always_ff @(posedge pending_word1_gclk) begin
    pending_word1 <= write_word1;
  end

  assign idle = !init_active && (read_stage == 4'd0) && !pending_valid;

endmodule
