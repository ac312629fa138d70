// SATA link receive path of one port, on the port's recovered clock.
module link_rx (
  input  logic        rxclk,
  input  logic        rxclk_rst_sync_n,
  input  logic        rxclk_rst_n,  // reset pin, for the checks only
  input  logic        scan_en,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_charisk,
  input  logic        rx_decerr,
  input  logic        rx_cominit,
  input  logic        rx_comwake,
  output logic        cominit_level,
  output logic        comwake_level,
  output logic        primitive_run_level,
  output logic [31:0] prim_storage,
  output logic [3:0]  prim_write_gray,
  input  logic [3:0]  prim_read_gray,
  output logic        prim_req,
  output logic        prim_ack,
  input  logic        prim_peer_req,
  input  logic        prim_peer_ack,
  output logic        frame_start,
  output logic        dword_valid,
  output logic [31:0] dword_data,
  output logic        frame_end,
  output logic [11:0] frame_dwords,
  output logic        frame_good,
  input  logic        frame_lost,
  output logic        crc_error,
  output logic        decode_error,
  output logic        protocol_error
);

  // PRIMITIVE CODES
  localparam logic [3:0] CODE_DATA  = 4'd0;
  localparam logic [3:0] CODE_ALIGN = 4'd1;
  localparam logic [3:0] CODE_SYNC  = 4'd2;
  localparam logic [3:0] CODE_XRDY  = 4'd3;
  localparam logic [3:0] CODE_RRDY  = 4'd4;
  localparam logic [3:0] CODE_SOF   = 4'd5;
  localparam logic [3:0] CODE_EOF   = 4'd6;
  localparam logic [3:0] CODE_WTRM  = 4'd7;
  localparam logic [3:0] CODE_RIP   = 4'd8;
  localparam logic [3:0] CODE_ROK   = 4'd9;
  localparam logic [3:0] CODE_RERR  = 4'd10;
  localparam logic [3:0] CODE_HOLD  = 4'd11;
  localparam logic [3:0] CODE_HOLDA = 4'd12;
  localparam logic [3:0] CODE_OTHER = 4'd13;
  localparam logic [3:0] CODE_GOOD  = 4'd14;
  localparam logic [3:0] CODE_BAD   = 4'd15;

  localparam logic [31:0] CRC_INIT = 32'h5232_5032;

  // SCRAMBLER AND CRC STEPS
  function automatic logic [15:0] scrambler_word(input logic [15:0] state);
    logic [15:0] value;
    value = state;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      scrambler_word[bit_index] = value[15];
      value = {value[14:0], 1'b0} ^ (value[15] ? 16'hA011 : 16'h0000);
    end
  endfunction

  function automatic logic [15:0] scrambler_next(input logic [15:0] state);
    logic [15:0] value;
    value = state;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      value = {value[14:0], 1'b0} ^ (value[15] ? 16'hA011 : 16'h0000);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ word[bit_index]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return value;
  endfunction

  // CAPTURE REGISTERS
  logic [15:0] rx_capture_data;
  logic [1:0]  rx_capture_charisk;
  logic        rx_capture_decerr;
  logic        rx_capture_cominit;
  logic        rx_capture_comwake;

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      rx_capture_data    <= '0;
      rx_capture_charisk <= '0;
      rx_capture_decerr  <= 1'b0;
      rx_capture_cominit <= 1'b0;
      rx_capture_comwake <= 1'b0;
    end else begin
      rx_capture_data    <= rx_data;
      rx_capture_charisk <= rx_charisk;
      rx_capture_decerr  <= rx_decerr;
      rx_capture_cominit <= rx_cominit;
      rx_capture_comwake <= rx_comwake;
    end
  end

  assign cominit_level = rx_capture_cominit;
  assign comwake_level = rx_capture_comwake;

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !rxclk_rst_sync_n;

  // WORD ALIGNMENT AND DESCRAMBLING
  logic        second_word_q;                   // next word is the upper half
  logic [15:0] low_raw_q;
  logic [15:0] low_plain_q;
  logic [1:0]  low_charisk_q;
  logic        low_decerr_q;
  logic [15:0] scrambler_q;
  logic        in_frame_q;
  logic        cont_q;                          // dwords after CONT are filler

  logic        is_first_word;
  logic        is_second_word;
  logic        word_is_data;
  logic        scramble_word;
  logic [15:0] plain_word;
  logic [31:0] raw_dword;
  logic        dword_primitive;
  logic [3:0]  dword_code;
  logic        dword_cont;
  logic        dword_bad_k;

  assign is_first_word  = rx_capture_charisk[0] | ~second_word_q;
  assign is_second_word = ~is_first_word;
  assign word_is_data   = is_first_word ? (rx_capture_charisk == 2'b00) : ~low_charisk_q[0];
  assign scramble_word  = in_frame_q & ~cont_q & word_is_data;
  assign plain_word     = rx_capture_data ^ (scramble_word ? scrambler_word(scrambler_q) : 16'h0000);

  assign raw_dword       = {rx_capture_data, low_raw_q};
  assign dword_primitive = low_charisk_q[0];
  assign dword_bad_k     = low_charisk_q[1] | rx_capture_charisk[1];
  assign dword_cont      = dword_primitive & (raw_dword == 32'h9999_AA7C);

  always_comb begin
    case (raw_dword)
      32'h7B4A_4ABC: dword_code = CODE_ALIGN;
      32'hB5B5_957C: dword_code = CODE_SYNC;
      32'h5757_B57C: dword_code = CODE_XRDY;
      32'h4A4A_957C: dword_code = CODE_RRDY;
      32'h3737_B57C: dword_code = CODE_SOF;
      32'hD5D5_B57C: dword_code = CODE_EOF;
      32'h5858_B57C: dword_code = CODE_WTRM;
      32'h5555_B57C: dword_code = CODE_RIP;
      32'h3636_B57C: dword_code = CODE_RIP;
      32'h3535_B57C: dword_code = CODE_ROK;
      32'h5656_B57C: dword_code = CODE_RERR;
      32'hD5D5_AA7C: dword_code = CODE_HOLD;
      32'h9595_AA7C: dword_code = CODE_HOLDA;
      default:       dword_code = CODE_OTHER;
    endcase
  end

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      second_word_q <= 1'b0;
      in_frame_q    <= 1'b0;
      cont_q        <= 1'b0;
    end else begin
      second_word_q <= is_first_word;

      if (is_second_word && dword_primitive && !dword_bad_k && dword_code != CODE_ALIGN) begin
        cont_q <= dword_cont;
        if (dword_code == CODE_SOF) begin
          in_frame_q <= ~in_frame_q;
        end else if (dword_code == CODE_EOF || dword_code == CODE_SYNC) begin
          in_frame_q <= 1'b0;
        end
      end

      // A COMINIT closes the frame, because the words during and after it
      // are not the device's data.
      if (rx_capture_cominit) begin
        in_frame_q <= 1'b0;
      end
    end
  end

  // Lower word
  logic low_word_gclk;

  clock_gate u_low_word_gate (
    .clk         (rxclk),
    .enable      (in_reset || is_first_word),
    .test_enable (scan_en),
    .gated_clk   (low_word_gclk)
  );

  always_ff @(posedge low_word_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      low_charisk_q <= '0;
      low_decerr_q  <= 1'b0;
    end else begin
      low_charisk_q <= rx_capture_charisk;
      low_decerr_q  <= rx_capture_decerr;
    end
  end

  always_ff @(posedge low_word_gclk) begin
    low_raw_q   <= rx_capture_data;
    low_plain_q <= plain_word;
  end

  // Descrambler state
  logic scrambler_restart;
  logic scrambler_gclk;

  assign scrambler_restart = is_second_word & dword_primitive & (dword_code == CODE_SOF) & ~in_frame_q;

  clock_gate u_scrambler_gate (
    .clk         (rxclk),
    .enable      (in_reset || scrambler_restart | scramble_word),
    .test_enable (scan_en),
    .gated_clk   (scrambler_gclk)
  );

  always_ff @(posedge scrambler_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      scrambler_q <= 16'hFFFF;
    end else if (scrambler_restart) begin
      scrambler_q <= 16'hFFFF;
    end else begin
      scrambler_q <= scrambler_next(scrambler_q);
    end
  end

  // DWORD STAGE
  logic        dword_valid_q;
  logic        dword_primitive_q;
  logic [3:0]  dword_code_q;
  logic        dword_frame_data_q;              // payload or CRC of an open frame
  logic        dword_filler_q;                  // data dword after CONT
  logic        dword_in_frame_q;
  logic        dword_decerr_q;
  logic        dword_cut_q;                     // COMINIT inside an open frame
  logic [31:0] dword_plain_q;

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      dword_valid_q      <= 1'b0;
      dword_primitive_q  <= 1'b0;
      dword_code_q       <= CODE_DATA;
      dword_frame_data_q <= 1'b0;
      dword_filler_q     <= 1'b0;
      dword_in_frame_q   <= 1'b0;
      dword_decerr_q     <= 1'b0;
      dword_cut_q        <= 1'b0;
    end else begin
      dword_valid_q      <= is_second_word;
      dword_primitive_q  <= dword_primitive & ~dword_bad_k;
      dword_code_q       <= dword_cont ? CODE_DATA : dword_code;
      dword_frame_data_q <= is_second_word & ~dword_primitive & in_frame_q & ~cont_q & ~rx_capture_cominit;
      dword_filler_q     <= ~dword_primitive & cont_q;
      dword_in_frame_q   <= in_frame_q;
      dword_decerr_q     <= low_decerr_q | rx_capture_decerr | dword_bad_k;
      dword_cut_q        <= rx_capture_cominit & in_frame_q;
    end
  end

  logic dword_gclk;

  clock_gate u_dword_gate (
    .clk         (rxclk),
    .enable      (is_second_word),
    .test_enable (scan_en),
    .gated_clk   (dword_gclk)
  );

  always_ff @(posedge dword_gclk) begin
    dword_plain_q <= {plain_word, low_plain_q};
  end

  logic dword_sof;
  logic dword_eof;
  logic dword_abort;
  logic dword_cont_seen;

  assign dword_cont_seen = dword_valid_q & dword_primitive_q & dword_code_q == CODE_DATA;
  // A second SOF or a COMINIT inside a frame ends it as bad, like SYNC.
  assign dword_sof       = dword_valid_q & dword_primitive_q & dword_code_q == CODE_SOF & ~dword_in_frame_q;
  assign dword_eof       = dword_valid_q & dword_primitive_q & dword_code_q == CODE_EOF & dword_in_frame_q;
  assign dword_abort     = (dword_valid_q & dword_primitive_q & dword_in_frame_q
                            & (dword_code_q == CODE_SYNC | dword_code_q == CODE_SOF))
                         | dword_cut_q;

  // FRAME CHECK
  logic [31:0] crc_q;
  logic [15:0] crc_low_q;
  logic        crc_low_pending_q;
  logic [31:0] held_q;
  logic        held_valid_q;
  logic [11:0] count_q;
  logic        too_long_q;
  logic        decerr_seen_q;
  logic        frame_ok;

  logic [31:0] crc_step;

  // One 16-bit step serves both halves: the upper half of each dword goes
  // first, the lower half in the next cycle.
  assign crc_step = crc_word(crc_q, crc_low_pending_q ? crc_low_q : dword_plain_q[31:16]);
  assign frame_ok = (crc_q == 32'h0) & held_valid_q & ~decerr_seen_q & ~too_long_q;

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      crc_low_pending_q <= 1'b0;
      held_valid_q      <= 1'b0;
      too_long_q        <= 1'b0;
      decerr_seen_q     <= 1'b0;
    end else begin
      crc_low_pending_q <= dword_valid_q & dword_frame_data_q & ~dword_sof;

      if (dword_sof || dword_eof || dword_abort) begin
        held_valid_q <= 1'b0;
      end else if (dword_valid_q && dword_frame_data_q) begin
        held_valid_q <= 1'b1;
      end

      if (dword_sof) begin
        too_long_q <= 1'b0;
      end else if (dword_valid_q && dword_frame_data_q && held_valid_q && count_q == 12'hFFF) begin
        too_long_q <= 1'b1;
      end

      if (dword_sof) begin
        decerr_seen_q <= 1'b0;
      end else if (dword_valid_q && dword_in_frame_q && dword_decerr_q) begin
        decerr_seen_q <= 1'b1;
      end
    end
  end

  // Frame CRC
  logic crc_gclk;

  clock_gate u_crc_gate (
    .clk         (rxclk),
    .enable      (in_reset || dword_sof | (dword_valid_q & dword_frame_data_q) | crc_low_pending_q),
    .test_enable (scan_en),
    .gated_clk   (crc_gclk)
  );

  always_ff @(posedge crc_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      crc_q <= CRC_INIT;
    end else if (dword_sof) begin
      crc_q <= CRC_INIT;
    end else begin
      crc_q <= crc_step;
    end
  end

  // Payload dword count
  logic count_gclk;

  clock_gate u_count_gate (
    .clk         (rxclk),
    .enable      (in_reset || dword_sof | (dword_valid_q & dword_frame_data_q & held_valid_q & (count_q != 12'hFFF))),
    .test_enable (scan_en),
    .gated_clk   (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      count_q <= '0;
    end else if (dword_sof) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 12'd1;
    end
  end

  // Held payload dword
  logic held_gclk;

  clock_gate u_held_gate (
    .clk         (rxclk),
    .enable      (dword_valid_q & dword_frame_data_q),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    crc_low_q <= dword_plain_q[15:0];
    held_q    <= dword_plain_q;
  end

  // RX BUFFER WRITES
  assign frame_start  = dword_sof;
  assign dword_valid  = dword_valid_q & dword_frame_data_q & held_valid_q;
  assign dword_data   = held_q;
  assign frame_end    = dword_eof | dword_abort;
  assign frame_dwords = count_q;
  assign frame_good   = dword_eof & frame_ok;

  // ERROR EVENTS
  assign crc_error      = dword_eof & held_valid_q & (crc_q != 32'h0);
  assign decode_error   = dword_valid_q & dword_decerr_q;
  assign protocol_error = dword_valid_q & dword_primitive_q & dword_code_q == CODE_OTHER;

  // PRIMITIVE RUN FOR LINK START
  logic [1:0] run_q;

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      run_q <= '0;
    end else if (dword_valid_q) begin
      if (dword_primitive_q) begin
        if (dword_code_q == CODE_ALIGN) begin
          run_q <= '0;
        end else if (run_q != 2'd3) begin
          run_q <= run_q + 2'd1;
        end
      end else if (!dword_filler_q) begin
        run_q <= '0;
      end
    end
  end

  // The level leaves from its own flop for the link control synchronizer.
  logic run_level_q;

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      run_level_q <= 1'b0;
    end else begin
      run_level_q <= (run_q == 2'd3);
    end
  end

  assign primitive_run_level = run_level_q;

  // PRIMITIVE FIFO, WRITE HALF
  logic       prim_clear;
  logic       prim_up;
  logic [3:0] read_gray_seen;
  logic [3:0] write_bin_q;
  logic [3:0] write_gray_q;
  logic [3:0] last_code_q;
  logic       align_last_q;
  logic       push;
  logic [3:0] push_code;
  logic       fifo_full;
  logic       prim_gated_clk;
  logic [3:0] prim_entry_q [8];

  crossing_reset u_prim_reset (
    .clk      (rxclk),
    .rst_n    (rxclk_rst_sync_n),
    .peer_req (prim_peer_req),
    .peer_ack (prim_peer_ack),
    .req      (prim_req),
    .ack      (prim_ack),
    .clear    (prim_clear),
    .up       (prim_up)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (rxclk),
      .rst_n (rxclk_rst_sync_n),
      .d     (prim_read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  assign fifo_full = (write_gray_q == {~read_gray_seen[3:2], read_gray_seen[1:0]});

  always_comb begin
    push      = 1'b0;
    push_code = dword_code_q;
    if (dword_valid_q) begin
      if (dword_eof) begin
        push      = 1'b1;
        push_code = (frame_ok & ~frame_lost) ? CODE_GOOD : CODE_BAD;
      end else if (dword_primitive_q) begin
        if (dword_code_q == CODE_ALIGN) begin
          push = ~align_last_q;
        end else if (!dword_cont_seen && dword_code_q != CODE_EOF) begin
          push = (dword_code_q != last_code_q);
        end
      end else if (dword_frame_data_q) begin
        push      = (last_code_q != CODE_DATA);
        push_code = CODE_DATA;
      end
    end
  end

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      write_gray_q <= '0;
      align_last_q <= 1'b0;
    end else if (prim_clear) begin
      write_gray_q <= '0;
      align_last_q <= 1'b0;
    end else begin
      if (push && !fifo_full) begin
        write_gray_q <= (write_bin_q + 4'd1) ^ ((write_bin_q + 4'd1) >> 1);
      end
      if (dword_valid_q) begin
        align_last_q <= dword_primitive_q & (dword_code_q == CODE_ALIGN);
      end
    end
  end

  // Binary write pointer
  logic write_pointer_gclk;

  clock_gate u_write_pointer_gate (
    .clk         (rxclk),
    .enable      (in_reset || prim_clear | (push & ~fifo_full)),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_gclk)
  );

  always_ff @(posedge write_pointer_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      write_bin_q <= '0;
    end else if (prim_clear) begin
      write_bin_q <= '0;
    end else begin
      write_bin_q <= write_bin_q + 4'd1;
    end
  end

  // Last primitive pushed
  logic last_code_load;
  logic last_code_gclk;

  assign last_code_load = prim_clear
                        | (dword_valid_q & (dword_eof | dword_frame_data_q
                           | (dword_primitive_q & ~dword_cont_seen & (dword_code_q != CODE_ALIGN))));

  clock_gate u_last_code_gate (
    .clk         (rxclk),
    .enable      (in_reset || last_code_load),
    .test_enable (scan_en),
    .gated_clk   (last_code_gclk)
  );

  always_ff @(posedge last_code_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      last_code_q <= CODE_EOF;
    end else if (prim_clear || dword_eof) begin
      last_code_q <= CODE_EOF;
    end else if (dword_primitive_q && !dword_cont_seen && dword_code_q != CODE_ALIGN) begin
      last_code_q <= dword_code_q;
    end else begin
      last_code_q <= CODE_DATA;
    end
  end

  // The storage bank loads only on a change of received primitive.
  clock_gate u_prim_gate (
    .clk         (rxclk),
    .enable      (push & ~fifo_full & prim_up),
    .test_enable (scan_en),
    .gated_clk   (prim_gated_clk)
  );

  always_ff @(posedge prim_gated_clk) begin
    prim_entry_q[write_bin_q[2:0]] <= push_code;
  end

  for (genvar i = 0; i < 8; i++) begin : g_prim_storage
    assign prim_storage[4*i +: 4] = prim_entry_q[i];
  end

  assign prim_write_gray = write_gray_q;

  // POINTER CHECK
  // The reset is used only to disable the assertion.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge rxclk) disable iff (!rxclk_rst_n || !rxclk_rst_sync_n)
    $past(prim_clear) || $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  // verilator lint_on SYNCASYNCNET

endmodule
