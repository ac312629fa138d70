// SATA link control and transmit path of one port, on the PHY transmit clock.
module link_ctrl (
  input  logic        phy_txclk,
  input  logic        txclk_rst_sync_n,
  input  logic        txclk_rst_n,  // reset pin, for the checks only
  input  logic        scan_en,
  output logic [15:0] tx_data,
  output logic [1:0]  tx_charisk,
  output logic        tx_cominit,
  output logic        tx_comwake,
  output logic        tx_elecidle,
  output logic        txclk_fwd,
  input  logic        cominit_level,
  input  logic        comwake_level,
  input  logic        primitive_run_level,
  input  logic [31:0] prim_storage,
  input  logic [3:0]  prim_write_gray,
  output logic [3:0]  prim_read_gray,
  output logic        prim_req,
  output logic        prim_ack,
  input  logic        prim_peer_req,
  input  logic        prim_peer_ack,
  input  logic        rx_almost_full,
  input  logic        comreset_hold,
  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [63:0] pair_data,
  input  logic        pair_eof,
  input  logic        pair_odd,
  input  logic        frame_ready,
  output logic        frame_done,
  output logic [1:0]  frame_done_status,
  output logic        cominit_seen,
  output logic        link_up_level,
  output logic        dev_present_level,
  output logic        prim_up_level,
  output logic        receiving_level,
  output logic        receive_end,
  input  logic        flush,
  output logic        link_idle,
  input  logic        core_side_reset
);

  // PRIMITIVE CODES
  localparam logic [3:0] CODE_DATA  = 4'd0;
  localparam logic [3:0] CODE_ALIGN = 4'd1;
  localparam logic [3:0] CODE_SYNC  = 4'd2;
  localparam logic [3:0] CODE_XRDY  = 4'd3;
  localparam logic [3:0] CODE_RRDY  = 4'd4;
  localparam logic [3:0] CODE_SOF   = 4'd5;
  localparam logic [3:0] CODE_ROK   = 4'd9;
  localparam logic [3:0] CODE_RERR  = 4'd10;
  localparam logic [3:0] CODE_HOLD  = 4'd11;
  localparam logic [3:0] CODE_GOOD  = 4'd14;
  localparam logic [3:0] CODE_BAD   = 4'd15;

  // PRIMITIVES
  localparam logic [31:0] PRIM_ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_SYNC  = 32'hB5B5_957C;
  localparam logic [31:0] PRIM_XRDY  = 32'h5757_B57C;
  localparam logic [31:0] PRIM_RRDY  = 32'h4A4A_957C;
  localparam logic [31:0] PRIM_SOF   = 32'h3737_B57C;
  localparam logic [31:0] PRIM_EOF   = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_WTRM  = 32'h5858_B57C;
  localparam logic [31:0] PRIM_RIP   = 32'h5555_B57C;
  localparam logic [31:0] PRIM_ROK   = 32'h3535_B57C;
  localparam logic [31:0] PRIM_RERR  = 32'h5656_B57C;
  localparam logic [31:0] PRIM_HOLD  = 32'hD5D5_AA7C;
  localparam logic [31:0] PRIM_HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] DWORD_D102 = 32'h4A4A_4A4A;

  localparam logic [31:0] CRC_INIT = 32'h5232_5032;

  // LINK STATES
  typedef enum logic [3:0] {
    S_COMRESET,
    S_WAIT_COMINIT,
    S_COMWAKE,
    S_WAIT_COMWAKE,
    S_D102,
    S_ALIGN,
    S_IDLE,
    S_TX_XRDY,
    S_TX_DATA,
    S_TX_CRC,
    S_TX_EOF,
    S_TX_WTRM,
    S_RX_RRDY,
    S_RX_DATA,
    S_RX_STATUS
  } link_state_t;

  typedef enum logic [1:0] {
    KIND_PRIMITIVE,
    KIND_DATA,
    KIND_CRC,
    KIND_RAW
  } dword_kind_t;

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

  // FORWARDED CLOCK
  clock_inv u_fwd_clk (
    .clk   (phy_txclk),
    .clk_n (txclk_fwd)
  );

  // LEVEL SYNCHRONIZERS
  logic cominit_sync;
  logic comwake_sync;
  logic run_sync;
  logic almost_full_sync;
  logic comreset_sync;

  sync_2ff #(.RESET_VALUE(1'b0)) u_cominit_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (cominit_level),
    .q     (cominit_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_comwake_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (comwake_level),
    .q     (comwake_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_run_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (primitive_run_level),
    .q     (run_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_almost_full_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (rx_almost_full),
    .q     (almost_full_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_comreset_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (comreset_hold),
    .q     (comreset_sync)
  );

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !txclk_rst_sync_n;

  // PRIMITIVE FIFO, READ HALF
  logic       prim_clear;
  logic       prim_up;
  logic [3:0] write_gray_seen;
  logic [3:0] write_visible_q;
  logic [3:0] read_ptr_q;
  logic [3:0] read_gray_q;
  logic [3:0] rx_code_q;                        // last primitive received
  logic       sync_seen_q;                      // SYNC received since the last slot acted
  logic       align_seen_q;
  logic       result_valid_q;
  logic       result_good_q;
  logic       entry_ready;
  logic [3:0] entry_code;

  crossing_reset u_prim_reset (
    .clk      (phy_txclk),
    .rst_n    (txclk_rst_sync_n),
    .peer_req (prim_peer_req),
    .peer_ack (prim_peer_ack),
    .req      (prim_req),
    .ack      (prim_ack),
    .clear    (prim_clear),
    .up       (prim_up)
  );

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (phy_txclk),
      .rst_n (txclk_rst_sync_n),
      .d     (prim_write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  assign entry_ready = (read_ptr_q != write_visible_q);
  assign entry_code  = prim_storage[4*read_ptr_q[2:0] +: 4];

  // STATE REGISTERS
  link_state_t state_q;
  dword_kind_t kind_q;
  logic [31:0] cur_q;                           // dword on the line
  logic        phase_q;                         // upper word goes out next
  logic [16:0] timer_q;
  logic        level_seen_q;                    // COMINIT or COMWAKE went high
  logic [15:0] scrambler_q;
  logic [31:0] crc_q;
  logic [7:0]  align_count_q;
  logic        align_second_q;
  logic        dword_select_q;
  logic        fis_read_q;                      // eof pair of the FIS taken
  logic        discard_q;
  logic        dev_present_q;
  logic        cominit_high_q;
  logic        cominit_seen_q;
  logic        frame_done_q;
  logic [1:0]  frame_done_status_q;

  // COMINIT FROM THE DEVICE
  logic cominit_fall;

  assign cominit_fall = cominit_high_q & ~cominit_sync;

  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      write_visible_q <= '0;
      read_gray_q     <= '0;
      align_seen_q    <= 1'b0;
      result_valid_q  <= 1'b0;
      result_good_q   <= 1'b0;
    end else begin
      write_visible_q <= write_gray_seen ^ (write_gray_seen >> 1) ^ (write_gray_seen >> 2) ^ (write_gray_seen >> 3);
      read_gray_q     <= prim_clear ? 4'd0 : (read_ptr_q ^ (read_ptr_q >> 1));
      if (prim_clear) begin
        align_seen_q   <= 1'b0;
        result_valid_q <= 1'b0;
      end else begin
        if (state_q == S_COMWAKE) begin
          align_seen_q <= 1'b0;
        end
        if (state_q == S_RX_RRDY || state_q == S_IDLE) begin
          result_valid_q <= 1'b0;
        end
        if (entry_ready && entry_code == CODE_ALIGN) begin
          align_seen_q <= 1'b1;
        end
        if (entry_ready && (entry_code == CODE_GOOD || entry_code == CODE_BAD)) begin
          result_valid_q <= 1'b1;
          result_good_q  <= (entry_code == CODE_GOOD);
        end
      end
    end
  end

  // Binary read pointer
  logic read_pointer_gclk;

  clock_gate u_read_pointer_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || prim_clear | entry_ready),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_gclk)
  );

  always_ff @(posedge read_pointer_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      read_ptr_q <= '0;
    end else if (prim_clear) begin
      read_ptr_q <= '0;
    end else begin
      read_ptr_q <= read_ptr_q + 4'd1;
    end
  end

  // Received primitive
  logic rx_code_load;
  logic rx_code_gclk;

  assign rx_code_load = prim_clear
                      | (entry_ready & (entry_code != CODE_ALIGN) & (entry_code != CODE_GOOD) & (entry_code != CODE_BAD));

  clock_gate u_rx_code_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || rx_code_load),
    .test_enable (scan_en),
    .gated_clk   (rx_code_gclk)
  );

  always_ff @(posedge rx_code_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      rx_code_q <= CODE_DATA;
    end else if (prim_clear) begin
      rx_code_q <= CODE_DATA;
    end else begin
      rx_code_q <= entry_code;
    end
  end

  assign prim_read_gray = read_gray_q;

  // TRANSMIT DECISIONS
  // A new dword is chosen at each slot boundary, when the upper word of the
  // current one is launched. Out of band states act on any cycle.
  logic        boundary;
  logic        restart;
  logic        oob_state;
  logic        frame_state;
  logic        align_due;
  logic        feed_last;
  logic [31:0] feed_dword;
  logic [31:0] crc_step;
  logic [31:0] crc_value;
  link_state_t next_state;
  dword_kind_t next_kind;
  logic [31:0] next_dword;
  logic        take_dword;
  logic        start_frame;
  logic        done_now;
  logic [1:0]  done_status;
  logic        abort_frame;
  logic        reset_timer;

  assign boundary    = phase_q;
  assign restart     = prim_clear | core_side_reset | comreset_sync;
  assign oob_state   = (state_q == S_COMRESET) | (state_q == S_WAIT_COMINIT)
                     | (state_q == S_COMWAKE) | (state_q == S_WAIT_COMWAKE);
  assign frame_state = (state_q == S_TX_XRDY) | (state_q == S_TX_DATA) | (state_q == S_TX_CRC)
                     | (state_q == S_TX_EOF) | (state_q == S_TX_WTRM) | (state_q == S_RX_RRDY)
                     | (state_q == S_RX_DATA) | (state_q == S_RX_STATUS);
  assign align_due   = ~oob_state & (state_q != S_D102) & (state_q != S_ALIGN)
                     & (align_second_q | (align_count_q >= 8'd252));
  assign feed_dword  = dword_select_q ? pair_data[63:32] : pair_data[31:0];
  assign feed_last   = pair_eof & (dword_select_q | pair_odd);
  assign crc_step    = crc_word(crc_q, phase_q ? cur_q[15:0] : cur_q[31:16]);
  assign crc_value   = (kind_q == KIND_DATA) ? crc_step : crc_q;

  always_comb begin
    next_state  = state_q;
    next_kind   = KIND_PRIMITIVE;
    next_dword  = PRIM_SYNC;
    take_dword  = 1'b0;
    start_frame = 1'b0;
    done_now    = 1'b0;
    done_status = 2'd0;
    abort_frame = 1'b0;
    reset_timer = 1'b0;

    case (state_q)
      S_COMRESET: begin
        if (!comreset_sync && timer_q >= 17'd63) begin
          next_state  = S_WAIT_COMINIT;
        end
      end

      S_WAIT_COMINIT: begin
        if (cominit_fall) begin
          next_state  = S_COMWAKE;
          reset_timer = 1'b1;
        end else if (!level_seen_q && timer_q >= 17'h0FFFF) begin
          next_state  = S_COMRESET;
          reset_timer = 1'b1;
        end
      end

      S_COMWAKE: begin
        if (timer_q >= 17'd63) begin
          next_state  = S_WAIT_COMWAKE;
          reset_timer = 1'b1;
        end
      end

      S_WAIT_COMWAKE: begin
        if (level_seen_q && !comwake_sync && boundary) begin
          next_state  = S_D102;
          next_kind   = KIND_RAW;
          next_dword  = DWORD_D102;
          reset_timer = 1'b1;
        end else if (!level_seen_q && timer_q >= 17'h0FFFF) begin
          next_state  = S_COMRESET;
          reset_timer = 1'b1;
        end
      end

      S_D102: begin
        next_kind  = KIND_RAW;
        next_dword = DWORD_D102;
        if (timer_q == 17'h1FFFF) begin
          next_state  = S_COMRESET;
          reset_timer = 1'b1;
        end else if (align_seen_q) begin
          next_state = S_ALIGN;
          next_kind  = KIND_PRIMITIVE;
          next_dword = PRIM_ALIGN;
        end
      end

      S_ALIGN: begin
        next_dword = PRIM_ALIGN;
        if (timer_q == 17'h1FFFF) begin
          next_state  = S_COMRESET;
          reset_timer = 1'b1;
        end else if (run_sync && align_count_q >= 8'd4) begin
          next_state = S_IDLE;
          next_dword = PRIM_SYNC;
        end
      end

      S_IDLE: begin
        if (flush || discard_q) begin
          next_dword = PRIM_SYNC;
        end else if (rx_code_q == CODE_XRDY && !almost_full_sync) begin
          next_state = S_RX_RRDY;
          next_dword = PRIM_RRDY;
        end else if (frame_ready) begin
          next_state = S_TX_XRDY;
          next_dword = PRIM_XRDY;
        end
      end

      S_TX_XRDY: begin
        next_dword = PRIM_XRDY;
        if (flush) begin
          next_state = S_IDLE;
          next_dword = PRIM_SYNC;
        end else if (rx_code_q == CODE_XRDY) begin
          // Both sides are ready: the host gives way.
          next_state = S_RX_RRDY;
          next_dword = PRIM_RRDY;
        end else if (rx_code_q == CODE_RRDY) begin
          next_state  = S_TX_DATA;
          next_dword  = PRIM_SOF;
          start_frame = 1'b1;
        end
      end

      S_TX_DATA: begin
        if (flush || rx_code_q == CODE_SYNC) begin
          next_state  = S_IDLE;
          done_now    = 1'b1;
          done_status = 2'd2;
          abort_frame = 1'b1;
        end else if (rx_code_q == CODE_HOLD) begin
          next_dword = PRIM_HOLDA;
        end else if (pair_valid) begin
          next_kind  = KIND_DATA;
          next_dword = feed_dword;
          take_dword = 1'b1;
          if (feed_last) begin
            next_state = S_TX_CRC;
          end
        end else begin
          next_dword = PRIM_HOLD;
        end
      end

      S_TX_CRC: begin
        if (flush || rx_code_q == CODE_SYNC) begin
          next_state  = S_IDLE;
          done_now    = 1'b1;
          done_status = 2'd2;
        end else begin
          next_state = S_TX_EOF;
          next_kind  = KIND_CRC;
          next_dword = crc_value;
        end
      end

      S_TX_EOF: begin
        if (flush || rx_code_q == CODE_SYNC) begin
          next_state  = S_IDLE;
          done_now    = 1'b1;
          done_status = 2'd2;
        end else begin
          next_state = S_TX_WTRM;
          next_dword = PRIM_EOF;
        end
      end

      S_TX_WTRM: begin
        next_dword = PRIM_WTRM;
        // A flush waits here for the result, because the device may already
        // have taken the FIS and only a SYNC from it ends the handshake early.
        if (rx_code_q == CODE_SYNC) begin
          next_state  = S_IDLE;
          next_dword  = PRIM_SYNC;
          done_now    = 1'b1;
          done_status = 2'd2;
        end else if (rx_code_q == CODE_ROK || rx_code_q == CODE_RERR) begin
          next_state  = S_IDLE;
          next_dword  = PRIM_SYNC;
          done_now    = 1'b1;
          done_status = (rx_code_q == CODE_ROK) ? 2'd0 : 2'd1;
        end
      end

      S_RX_RRDY: begin
        next_dword = PRIM_RRDY;
        if (flush || rx_code_q == CODE_SYNC) begin
          next_state = S_IDLE;
          next_dword = PRIM_SYNC;
        end else if (rx_code_q == CODE_SOF || rx_code_q == CODE_DATA) begin
          next_state = S_RX_DATA;
          next_dword = PRIM_RIP;
        end
      end

      S_RX_DATA: begin
        next_dword = PRIM_RIP;
        if (flush || rx_code_q == CODE_SYNC) begin
          next_state = S_IDLE;
          next_dword = PRIM_SYNC;
        end else if (result_valid_q) begin
          next_state = S_RX_STATUS;
          next_dword = result_good_q ? PRIM_ROK : PRIM_RERR;
        end else if (almost_full_sync) begin
          next_dword = PRIM_HOLD;
        end else if (rx_code_q == CODE_HOLD) begin
          next_dword = PRIM_HOLDA;
        end
      end

      S_RX_STATUS: begin
        next_dword = result_good_q ? PRIM_ROK : PRIM_RERR;
        if (rx_code_q == CODE_SYNC || sync_seen_q) begin
          next_state = S_IDLE;
          next_dword = PRIM_SYNC;
        end
      end

      default: begin
        next_state = S_COMRESET;
      end
    endcase
  end

  // A slot taken by an ALIGN freezes the state machine for that slot.
  logic        slot_free;
  logic        act;
  logic        cominit_unsolicited;
  logic        frame_starting;
  logic        scrambler_advance;
  logic [15:0] launch_word;

  assign slot_free           = boundary & ~align_due;
  assign act                 = oob_state ? 1'b1 : slot_free;
  assign cominit_unsolicited = cominit_fall & (state_q != S_WAIT_COMINIT) & (state_q != S_COMRESET);
  assign frame_starting      = ~restart & ~cominit_unsolicited & act & start_frame;

  assign pair_ready = (act & take_dword & (dword_select_q | feed_last))
                    | (discard_q & pair_valid);

  // Any way back to S_IDLE from the receive states holds the TX buffer's
  // next frame until the core has seen what came in.
  assign receive_end = ~restart & ~cominit_unsolicited & act & (next_state == S_IDLE)
                     & ((state_q == S_RX_RRDY) | (state_q == S_RX_DATA) | (state_q == S_RX_STATUS));

  // The flush and the end of the dropped FIS clear a discard during a
  // restart too, which lasts as long as the COMRESET request, because the
  // flush waits for the discard to end.
  logic discard_keep;

  assign discard_keep = discard_q & ~flush & ~(pair_valid & pair_eof);

  // The device may send a single SYNC between R_OK and its next X_RDY. That
  // dword can fall between slot boundaries or in a slot taken by an ALIGN,
  // so it is kept until the state machine next acts.
  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      sync_seen_q <= 1'b0;
    end else if (prim_clear) begin
      sync_seen_q <= 1'b0;
    end else if (entry_ready && entry_code == CODE_SYNC) begin
      sync_seen_q <= 1'b1;
    end else if (act) begin
      sync_seen_q <= 1'b0;
    end
  end

  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      kind_q              <= KIND_PRIMITIVE;
      phase_q             <= 1'b0;
      level_seen_q        <= 1'b0;
      align_second_q      <= 1'b0;
      dword_select_q      <= 1'b0;
      fis_read_q          <= 1'b0;
      discard_q           <= 1'b0;
      dev_present_q       <= 1'b0;
      cominit_high_q      <= 1'b0;
      cominit_seen_q      <= 1'b0;
      frame_done_q        <= 1'b0;
      frame_done_status_q <= '0;
    end else begin
      phase_q        <= ~phase_q;
      cominit_seen_q <= 1'b0;
      frame_done_q   <= 1'b0;

      // The buffer's own flush removes what is left of an abandoned FIS.
      if (flush || (discard_q && pair_valid && pair_eof)) begin
        discard_q <= 1'b0;
      end

      if (restart) begin
        kind_q         <= KIND_PRIMITIVE;
        level_seen_q   <= 1'b0;
        dev_present_q  <= 1'b0;
        cominit_high_q <= 1'b0;
        dword_select_q <= 1'b0;
        discard_q      <= discard_keep | (state_q == S_TX_DATA & ~fis_read_q);
        align_second_q <= 1'b0;
        if (frame_state && state_q != S_TX_XRDY && state_q != S_RX_RRDY
            && state_q != S_RX_DATA && state_q != S_RX_STATUS) begin
          frame_done_q        <= 1'b1;
          frame_done_status_q <= 2'd2;
        end
      end else begin
        // COMINIT rise and fall, in any state after COMRESET
        if (state_q == S_COMRESET) begin
          cominit_high_q <= 1'b0;
        end else if (cominit_sync) begin
          cominit_high_q <= 1'b1;
        end else if (cominit_high_q) begin
          cominit_high_q <= 1'b0;
          cominit_seen_q <= 1'b1;
          dev_present_q  <= 1'b1;
        end

        if (state_q == S_COMRESET) begin
          dev_present_q <= 1'b0;
        end

        if ((state_q == S_WAIT_COMINIT && cominit_sync) || (state_q == S_WAIT_COMWAKE && comwake_sync)) begin
          level_seen_q <= 1'b1;
        end

        if (cominit_unsolicited) begin
          kind_q         <= KIND_PRIMITIVE;
          level_seen_q   <= 1'b0;
          dword_select_q <= 1'b0;
          discard_q      <= discard_keep | (state_q == S_TX_DATA & ~fis_read_q);
          align_second_q <= 1'b0;
          if (frame_state && state_q != S_TX_XRDY && state_q != S_RX_RRDY
              && state_q != S_RX_DATA && state_q != S_RX_STATUS) begin
            frame_done_q        <= 1'b1;
            frame_done_status_q <= 2'd2;
          end
        end else if (act) begin
          if (next_state != state_q) begin
            level_seen_q <= 1'b0;
          end

          if (boundary) begin
            kind_q <= next_kind;
          end

          if (start_frame) begin
            fis_read_q     <= 1'b0;
            dword_select_q <= 1'b0;
          end

          if (take_dword) begin
            dword_select_q <= ~(dword_select_q | feed_last);
            if (feed_last) begin
              fis_read_q <= 1'b1;
            end
          end

          if (abort_frame || (flush && frame_state)) begin
            dword_select_q <= 1'b0;
            discard_q      <= abort_frame & ~flush & ~fis_read_q;
          end

          if (done_now) begin
            frame_done_q        <= 1'b1;
            frame_done_status_q <= done_status;
          end
        end else if (boundary) begin
          // ALIGN pair inside the link's normal traffic
          kind_q         <= KIND_PRIMITIVE;
          align_second_q <= ~align_second_q;
        end
      end
    end
  end

  // Link state
  logic state_gclk;

  clock_gate u_state_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || restart | cominit_unsolicited | act),
    .test_enable (scan_en),
    .gated_clk   (state_gclk)
  );

  always_ff @(posedge state_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      state_q <= S_COMRESET;
    end else if (restart) begin
      state_q <= S_COMRESET;
    end else if (cominit_unsolicited) begin
      // Unsolicited COMINIT: answer with COMWAKE again.
      state_q <= S_COMWAKE;
    end else begin
      state_q <= next_state;
    end
  end

  // State timer
  logic timer_gclk;

  clock_gate u_timer_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || restart | cominit_unsolicited | (act & reset_timer) | (timer_q != 17'h1FFFF)),
    .test_enable (scan_en),
    .gated_clk   (timer_gclk)
  );

  always_ff @(posedge timer_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      timer_q <= '0;
    end else if (restart) begin
      // The count restarts while the receive side comes out of its own
      // reset, so the burst lasts 64 cycles from the last link release.
      if (state_q != S_COMRESET || comreset_sync || prim_ack) begin
        timer_q <= '0;
      end else begin
        timer_q <= timer_q + 17'd1;
      end
    end else if (cominit_unsolicited || (act && reset_timer)) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_q + 17'd1;
    end
  end

  // Slot dword and ALIGN spacing
  logic slot_gclk;

  clock_gate u_slot_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || restart | (boundary & ~cominit_unsolicited)),
    .test_enable (scan_en),
    .gated_clk   (slot_gclk)
  );

  always_ff @(posedge slot_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      cur_q         <= PRIM_SYNC;
      align_count_q <= '0;
    end else if (restart) begin
      cur_q         <= PRIM_SYNC;
      align_count_q <= '0;
    end else if (act) begin
      cur_q <= next_dword;
      if (state_q == S_D102 || state_q == S_ALIGN) begin
        align_count_q <= (next_state == S_ALIGN || state_q == S_ALIGN) ? align_count_q + 8'd1 : '0;
      end else begin
        align_count_q <= align_count_q + 8'd1;
      end
    end else begin
      cur_q         <= PRIM_ALIGN;
      align_count_q <= '0;
    end
  end

  // Scrambler
  logic scrambler_gclk;

  clock_gate u_scrambler_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || scrambler_advance | frame_starting),
    .test_enable (scan_en),
    .gated_clk   (scrambler_gclk)
  );

  always_ff @(posedge scrambler_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      scrambler_q <= 16'hFFFF;
    end else if (frame_starting) begin
      scrambler_q <= 16'hFFFF;
    end else begin
      scrambler_q <= scrambler_next(scrambler_q);
    end
  end

  // Frame CRC
  logic crc_gclk;

  clock_gate u_crc_gate (
    .clk         (phy_txclk),
    .enable      (in_reset || (kind_q == KIND_DATA) | frame_starting),
    .test_enable (scan_en),
    .gated_clk   (crc_gclk)
  );

  always_ff @(posedge crc_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      crc_q <= CRC_INIT;
    end else if (frame_starting) begin
      crc_q <= CRC_INIT;
    end else begin
      crc_q <= crc_step;
    end
  end

  // TX LAUNCH REGISTERS
  assign scrambler_advance = (kind_q == KIND_DATA) | (kind_q == KIND_CRC);
  assign launch_word       = (phase_q ? cur_q[31:16] : cur_q[15:0])
                           ^ (scrambler_advance ? scrambler_word(scrambler_q) : 16'h0000);

  logic [15:0] tx_launch_data;
  logic [1:0]  tx_launch_charisk;
  logic        tx_launch_cominit;
  logic        tx_launch_comwake;
  logic        tx_launch_elecidle;

  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      tx_launch_data     <= '0;
      tx_launch_charisk  <= '0;
      tx_launch_cominit  <= 1'b0;
      tx_launch_comwake  <= 1'b0;
      tx_launch_elecidle <= 1'b1;
    end else begin
      tx_launch_data     <= oob_state ? 16'h0000 : launch_word;
      tx_launch_charisk  <= (~oob_state & ~phase_q & (kind_q == KIND_PRIMITIVE)) ? 2'b01 : 2'b00;
      tx_launch_cominit  <= (state_q == S_COMRESET);
      tx_launch_comwake  <= (state_q == S_COMWAKE);
      tx_launch_elecidle <= oob_state;
    end
  end

  assign tx_data     = tx_launch_data;
  assign tx_charisk  = tx_launch_charisk;
  assign tx_cominit  = tx_launch_cominit;
  assign tx_comwake  = tx_launch_comwake;
  assign tx_elecidle = tx_launch_elecidle;

  // STATUS
  assign frame_done        = frame_done_q;
  assign frame_done_status = frame_done_status_q;
  assign cominit_seen      = cominit_seen_q;
  assign dev_present_level = dev_present_q;

  // Each level for the core leaves from its own flop, so that its
  // synchronizer sees a single source and no decode glitch.
  logic link_up_q;
  logic prim_up_q;
  logic receiving_q;                            // answering X_RDY or receiving a frame

  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      link_up_q <= 1'b0;
      prim_up_q <= 1'b0;
      receiving_q <= 1'b0;
    end else begin
      link_up_q <= ~oob_state & (state_q != S_D102) & (state_q != S_ALIGN);
      prim_up_q <= prim_up;
      receiving_q <= (state_q == S_RX_RRDY) | (state_q == S_RX_DATA) | (state_q == S_RX_STATUS);
    end
  end

  assign link_up_level     = link_up_q;
  assign prim_up_level     = prim_up_q;
  assign receiving_level   = receiving_q;
  assign link_idle         = ~frame_state & ~discard_q;

  // POINTER CHECK
  // The reset is used only to disable the assertion.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge phy_txclk) disable iff (!txclk_rst_n || !txclk_rst_sync_n)
    $past(prim_clear) || $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
  // verilator lint_on SYNCASYNCNET

endmodule
