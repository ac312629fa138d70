`timescale 1ns/1ps

module port_link_tb;

  // PRIMITIVES
  localparam logic [31:0] P_ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] P_CONT  = 32'h9999_AA7C;
  localparam logic [31:0] P_SYNC  = 32'hB5B5_957C;
  localparam logic [31:0] P_XRDY  = 32'h5757_B57C;
  localparam logic [31:0] P_RRDY  = 32'h4A4A_957C;
  localparam logic [31:0] P_SOF   = 32'h3737_B57C;
  localparam logic [31:0] P_EOF   = 32'hD5D5_B57C;
  localparam logic [31:0] P_WTRM  = 32'h5858_B57C;
  localparam logic [31:0] P_RIP   = 32'h5555_B57C;
  localparam logic [31:0] P_ROK   = 32'h3535_B57C;
  localparam logic [31:0] P_RERR  = 32'h5656_B57C;
  localparam logic [31:0] P_HOLD  = 32'hD5D5_AA7C;
  localparam logic [31:0] P_HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] D_D102  = 32'h4A4A_4A4A;

  // CLOCKS AND RESETS
  real core_period = 6.666;
  real tx_period   = 6.686;
  real rx_period   = 6.664;
  real rx_offset   = 1.3;

  logic core_clk = 1'b0;
  logic phy_txclk = 1'b0;
  logic rxclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic txclk_rst_n = 1'b0;
  logic rxclk_rst_n = 1'b0;
  logic rx_clock_run = 1'b1;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(tx_period / 2.0) phy_txclk = ~phy_txclk;

  initial begin
    #(rx_offset);
    forever begin
      #(rx_period / 2.0);
      if (rx_clock_run) begin
        rxclk = ~rxclk;
      end
    end
  end

  logic core_rst_sync_n;
  logic txclk_rst_sync_n;
  logic rxclk_rst_sync_n;

  reset_sync u_core_rst (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_sync_n));
  reset_sync u_tx_rst (.clk(phy_txclk), .rst_in_n(txclk_rst_n), .test_mode(1'b0), .rst_out_n(txclk_rst_sync_n));
  reset_sync u_rx_rst (.clk(rxclk), .rst_in_n(rxclk_rst_n), .test_mode(1'b0), .rst_out_n(rxclk_rst_sync_n));

  // DEVICE UNDER TEST
  logic [15:0] rx_data = '0;
  logic [1:0]  rx_charisk = '0;
  logic        rx_decerr = 1'b0;
  logic        rx_cominit = 1'b0;
  logic        rx_comwake = 1'b0;
  logic [15:0] tx_data;
  logic [1:0]  tx_charisk;
  logic        tx_cominit;
  logic        tx_comwake;
  logic        tx_elecidle;
  logic        txclk_fwd;
  logic        rx_pair_valid;
  logic        rx_pair_ready = 1'b0;
  logic [63:0] rx_pair_data;
  logic        rx_pair_sof;
  logic        rx_pair_eof;
  logic [11:0] rx_pair_dwords;
  logic        rx_pair_good;
  logic [8:0]  rx_pairs_visible;
  logic        rx_receiving;
  logic        tx_pair_valid = 1'b0;
  logic        tx_pair_ready;
  logic [63:0] tx_pair_data = '0;
  logic        tx_pair_eof = 1'b0;
  logic [11:0] tx_pair_dwords = '0;
  logic [8:0]  tx_free_pairs;
  logic        tx_done;
  logic [1:0]  tx_done_status;
  logic        tx_hold;
  logic        tx_release;
  logic        tx_withdraw_req = 1'b0;
  logic        tx_withdraw_done;
  logic        link_up;
  logic        dev_present;
  logic        cominit_event;
  logic [2:0]  serr_event;
  logic        comreset_hold = 1'b0;
  logic        flush_req = 1'b0;
  logic        flush_ack;
  logic        link_ready;

  port_link dut (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .phy_txclk        (phy_txclk),
    .txclk_rst_sync_n (txclk_rst_sync_n),
    .txclk_rst_n      (txclk_rst_n),
    .rxclk            (rxclk),
    .rxclk_rst_sync_n (rxclk_rst_sync_n),
    .rxclk_rst_n      (rxclk_rst_n),
    .scan_en          (1'b0),
    .rx_data          (rx_data),
    .rx_charisk       (rx_charisk),
    .rx_decerr        (rx_decerr),
    .rx_cominit       (rx_cominit),
    .rx_comwake       (rx_comwake),
    .tx_data          (tx_data),
    .tx_charisk       (tx_charisk),
    .tx_cominit       (tx_cominit),
    .tx_comwake       (tx_comwake),
    .tx_elecidle      (tx_elecidle),
    .txclk_fwd        (txclk_fwd),
    .rx_pair_valid    (rx_pair_valid),
    .rx_pair_ready    (rx_pair_ready),
    .rx_pair_data     (rx_pair_data),
    .rx_pair_sof      (rx_pair_sof),
    .rx_pair_eof      (rx_pair_eof),
    .rx_pair_dwords   (rx_pair_dwords),
    .rx_pair_good     (rx_pair_good),
    .rx_pairs_visible (rx_pairs_visible),
    .rx_receiving     (rx_receiving),
    .tx_pair_valid    (tx_pair_valid),
    .tx_pair_ready    (tx_pair_ready),
    .tx_pair_data     (tx_pair_data),
    .tx_pair_eof      (tx_pair_eof),
    .tx_pair_dwords   (tx_pair_dwords),
    .tx_free_pairs    (tx_free_pairs),
    .tx_done          (tx_done),
    .tx_done_status   (tx_done_status),
    .tx_hold          (tx_hold),
    .tx_release       (tx_release),
    .tx_withdraw_req  (tx_withdraw_req),
    .tx_withdraw_done (tx_withdraw_done),
    .link_up          (link_up),
    .dev_present      (dev_present),
    .cominit_event    (cominit_event),
    .serr_event       (serr_event),
    .comreset_hold    (comreset_hold),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack),
    .link_ready       (link_ready)
  );

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // SCRAMBLER AND CRC MODELS
  // Returns the next 32 scrambler bits in [31:0] and the new state in [47:32].
  function automatic logic [47:0] scramble_dword(input logic [15:0] state);
    logic [31:0] key;
    logic [15:0] value;
    value = state;
    for (int i = 0; i < 32; i++) begin
      key[i] = value[15];
      value = {value[14:0], 1'b0} ^ (value[15] ? 16'hA011 : 16'h0000);
    end
    return {value, key};
  endfunction

  function automatic logic [31:0] crc_of(input logic [31:0] words[$]);
    logic [31:0] crc;
    crc = 32'h5232_5032;
    foreach (words[n]) begin
      for (int i = 31; i >= 0; i--) begin
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ words[n][i]) ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    return crc;
  endfunction

  // HOST TRANSMIT MONITOR (device receiver, samples on the forwarded clock)
  logic [31:0] host_prim = P_SYNC;              // last non-ALIGN primitive seen
  bit          host_align_seen = 0;
  int          host_align_gap = 0;
  bit          check_start = 1;
  bit          host_sync_event = 0;             // a SYNC since the device last looked
  bit          host_cominit_done = 0;
  bit          host_comwake_done = 0;
  int          host_data_after_hold = 0;        // data dwords sent while device HOLD
  int          host_words = 0;
  logic [31:0] host_frame[$];
  bit          host_in_frame = 0;
  logic [15:0] host_scrambler;
  class host_frame_t;
    logic [31:0] words[$];
  endclass

  host_frame_t host_frames[$];
  bit          host_frame_crc_ok[$];
  bit          last_host_crc_ok = 0;
  int          host_frames_aborted = 0;
  logic [15:0] host_low;
  bit          host_low_k;
  bit          host_second = 0;
  bit          last_cominit = 0;
  bit          last_comwake = 0;
  int          device_hold_dwords = 0;          // dwords since device started HOLD
  bit          device_holding = 0;
  int          host_hold_sent = 0;
  int          host_xrdy_sent = 0;

  always @(posedge txclk_fwd) begin
    host_words++;
    if (last_cominit && !tx_cominit) host_cominit_done = 1;
    if (last_comwake && !tx_comwake) host_comwake_done = 1;
    last_cominit = tx_cominit;
    last_comwake = tx_comwake;
    if (tx_elecidle) begin
      host_second = 0;
      host_in_frame = 0;
    end else if (tx_charisk[0] || !host_second) begin
      host_low    = tx_data;
      host_low_k  = tx_charisk[0];
      host_second = 1;
    end else begin
      logic [31:0] raw;
      host_second = 0;
      raw = {tx_data, host_low};
      host_align_gap++;
      if (host_align_gap > 256 && dev_state != DEV_OOB && dev_state != DEV_ALIGN) begin
        fail($sformatf("%0d dwords without ALIGN", host_align_gap));
        host_align_gap = 0;
      end
      if (host_low_k) begin
        if (raw == P_ALIGN) begin
          host_align_seen = 1;
          host_align_gap  = 0;
        end else begin
          host_prim = raw;
          if (raw == P_SYNC) host_sync_event = 1;
          if (raw == P_HOLD) host_hold_sent++;
          if (raw == P_XRDY) host_xrdy_sent++;
          if (raw == P_SOF) begin
            // A frame starts only with the whole FIS or 256 dwords of it
            // in the TX buffer.
            if (tx_expected.size() > 0 && tx_written.size() > 0 && check_start
                && tx_written[0] < 128 && tx_written[0] < (tx_expected[0].size() + 1) / 2) begin
              fail($sformatf("frame started with %0d of %0d pairs written", tx_written[0], (tx_expected[0].size() + 1) / 2));
            end
            host_in_frame  = 1;
            host_scrambler = 16'hFFFF;
            host_frame.delete();
          end else if (raw == P_EOF && host_in_frame) begin
            logic [31:0] crc_word;
            host_in_frame = 0;
            if (host_frame.size() == 0) begin
              fail("host frame without dwords");
            end else begin
              host_frame_t record;
              crc_word = host_frame.pop_back();
              record = new();
              record.words = host_frame;
              host_frames.push_back(record);
              last_host_crc_ok = (crc_of(host_frame) == crc_word);
              host_frame_crc_ok.push_back(last_host_crc_ok);
            end
          end else if (raw == P_SYNC && host_in_frame) begin
            host_in_frame = 0;
            host_frames_aborted++;
          end
        end
      end else if (host_in_frame) begin
        logic [47:0] step;
        step           = scramble_dword(host_scrambler);
        host_scrambler = step[47:32];
        host_frame.push_back(raw ^ step[31:0]);
        if (device_holding && device_hold_dwords > 20) begin
          host_data_after_hold++;
        end
      end
    end
  end

  // DEVICE TRANSMITTER (drives the receive pins on rxclk)
  typedef enum int {
    DEV_OOB, DEV_ALIGN, DEV_IDLE, DEV_TX_XRDY, DEV_TX_DATA, DEV_TX_WTRM,
    DEV_RX_RRDY, DEV_RX_DATA, DEV_RX_STATUS
  } device_state_t;

  class device_frame_t;
    logic [31:0] words[$];
    bit          bad_crc;
    bit          decerr;
    int          abort_at;                      // SYNC after this many dwords, -1 none
    int          hold_at;                       // HOLD with CONT after this many, -1 none
  endclass

  device_state_t dev_state = DEV_OOB;
  device_frame_t dev_queue[$];
  device_frame_t dev_cur;
  int          dev_index;
  bit          dev_crc_sent;
  logic [15:0] dev_scrambler;
  logic [31:0] dev_dword = P_SYNC;
  bit          dev_k = 1;
  bit          dev_word_decerr = 0;
  bit          dev_second = 0;
  int          dev_align_count = 0;
  bit          dev_align_second = 0;
  int          dev_hold_left = 0;
  bit          dev_accept = 1;                  // device takes host frames
  bit          dev_hold_on_receive = 0;         // device sends HOLD inside host frames
  int          dev_rx_dwords = 0;
  bit          dev_collide = 0;                 // send X_RDY while the host does
  int          dev_status_wait = 0;
  int          dev_results_ok = 0;
  int          dev_results_err = 0;
  bit          dev_oob_cominit_sent = 0;
  bit          dev_oob_comwake_sent = 0;
  int          dev_oob_timer = 0;
  bit          dev_silent = 0;                  // device does not answer OOB
  bit          dev_force_rerr = 0;              // device answers R_ERR to good frames
  int          dev_abort_receive = -1;          // SYNC after this many received dwords
  int          dev_wtrm_after_result = 0;       // WTRM dwords sent on after the host's result

  // Expected received frames, as the core should see them.
  class expected_frame_t;
    logic [31:0] words[$];
    bit          good;
    bit          check_data;
  endclass

  expected_frame_t rx_expected[$];

  task automatic device_send(input logic [31:0] dword, input bit k);
    dev_dword = dword;
    dev_k     = k;
  endtask

  function automatic logic [31:0] device_scrambled(input logic [31:0] dword);
    logic [47:0] step;
    step          = scramble_dword(dev_scrambler);
    dev_scrambler = step[47:32];
    return dword ^ step[31:0];
  endfunction

  task automatic device_next_dword();
    dev_word_decerr = 0;
    if (dev_state != DEV_OOB && dev_state != DEV_ALIGN) begin
      if (dev_align_second || dev_align_count >= 250) begin
        device_send(P_ALIGN, 1);
        dev_align_second = ~dev_align_second;
        dev_align_count  = 0;
        return;
      end
      dev_align_count++;
    end

    case (dev_state)
      DEV_OOB: begin
        device_send(D_D102, 0);
      end

      DEV_ALIGN: begin
        if (host_align_seen) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else begin
          device_send(P_ALIGN, 1);
        end
      end

      DEV_IDLE: begin
        if (host_prim == P_XRDY && dev_accept && !(dev_collide && dev_queue.size() > 0)) begin
          dev_state = DEV_RX_RRDY;
          device_send(P_RRDY, 1);
        end else if (dev_queue.size() > 0 && (dev_collide ? host_prim == P_XRDY : host_prim == P_SYNC)) begin
          dev_state = DEV_TX_XRDY;
          device_send(P_XRDY, 1);
        end else begin
          device_send(P_SYNC, 1);
        end
      end

      DEV_TX_XRDY: begin
        if (dev_queue.size() == 0) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else if (host_prim == P_RRDY) begin
          dev_cur       = dev_queue.pop_front();
          dev_index     = 0;
          dev_crc_sent  = 0;
          dev_scrambler = 16'hFFFF;
          dev_state     = DEV_TX_DATA;
          dev_collide   = 0;
          device_send(P_SOF, 1);
        end else begin
          device_send(P_XRDY, 1);
        end
      end

      DEV_TX_DATA: begin
        if (dev_hold_left > 0) begin
          // HOLD twice, CONT, filler, and HOLD again before the data resumes.
          dev_hold_left--;
          if (dev_hold_left == 14 || dev_hold_left == 13 || dev_hold_left == 0) begin
            device_send(P_HOLD, 1);
          end else if (dev_hold_left == 12) begin
            device_send(P_CONT, 1);
          end else begin
            device_send($urandom(), 0);
          end
        end else if (device_answers_hold()) begin
          device_send(device_held_reply(), 1);
        end else if (host_prim == P_SYNC) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else if (dev_cur.abort_at >= 0 && dev_index == dev_cur.abort_at) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else if (dev_cur.hold_at >= 0 && dev_index == dev_cur.hold_at) begin
          dev_cur.hold_at = -1;
          dev_hold_left   = 15;
          device_send(P_HOLD, 1);
        end else if (dev_index < dev_cur.words.size()) begin
          device_send(device_scrambled(dev_cur.words[dev_index]), 0);
          if (dev_cur.decerr && dev_index == dev_cur.words.size() / 2) dev_word_decerr = 1;
          dev_index++;
        end else if (!dev_crc_sent) begin
          logic [31:0] crc;
          crc = crc_of(dev_cur.words);
          if (dev_cur.bad_crc) crc = ~crc;
          device_send(device_scrambled(crc), 0);
          dev_crc_sent = 1;
        end else begin
          device_send(P_EOF, 1);
          dev_state = DEV_TX_WTRM;
        end
      end

      DEV_TX_WTRM: begin
        if (host_prim == P_SYNC) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else if ((host_prim == P_ROK || host_prim == P_RERR) && dev_wtrm_after_result > 0) begin
          dev_wtrm_after_result--;
          device_send(P_WTRM, 1);
        end else if (host_prim == P_ROK || host_prim == P_RERR) begin
          if (host_prim == P_ROK) dev_results_ok++;
          else dev_results_err++;
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else begin
          device_send(P_WTRM, 1);
        end
      end

      DEV_RX_RRDY: begin
        if (host_prim == P_SOF || host_in_frame) begin
          dev_state     = DEV_RX_DATA;
          dev_rx_dwords = 0;
          device_send(P_RIP, 1);
        end else if (host_prim == P_SYNC) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else begin
          device_send(P_RRDY, 1);
        end
      end

      DEV_RX_DATA: begin
        dev_rx_dwords++;
        if (dev_abort_receive >= 0 && dev_rx_dwords > dev_abort_receive) begin
          dev_abort_receive = -1;
          dev_state         = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else if (host_prim == P_SYNC) begin
          dev_state = DEV_IDLE;
          device_holding = 0;
          device_send(P_SYNC, 1);
        end else if (host_prim == P_EOF || host_prim == P_WTRM) begin
          dev_state       = DEV_RX_STATUS;
          device_holding  = 0;
          dev_status_wait = 3;
          host_sync_event = 0;
          device_send(P_RIP, 1);
        end else if (host_prim == P_HOLD) begin
          device_send(P_HOLDA, 1);
        end else if (dev_hold_on_receive && (dev_rx_dwords % 200) >= 100 && (dev_rx_dwords % 200) < 160) begin
          if (!device_holding) device_hold_dwords = 0;
          device_holding = 1;
          device_hold_dwords++;
          device_send(P_HOLD, 1);
        end else begin
          device_holding = 0;
          device_send(P_RIP, 1);
        end
      end

      DEV_RX_STATUS: begin
        if (host_prim == P_SYNC || host_sync_event) begin
          dev_state = DEV_IDLE;
          device_send(P_SYNC, 1);
        end else if (dev_status_wait > 0) begin
          dev_status_wait--;
          device_send(P_RIP, 1);
        end else begin
          device_send((last_host_crc_ok && !dev_force_rerr) ? P_ROK : P_RERR, 1);
        end
      end

      default: begin
        device_send(P_SYNC, 1);
      end
    endcase
  endtask

  // Out of band sequence of the device, restarted by every host COMRESET.
  bit last_host_cominit = 0;

  always @(posedge rxclk) begin
    if (tx_cominit && !last_host_cominit) begin
      restart_device_oob();
    end
    last_host_cominit = tx_cominit;
    if (dev_state == DEV_OOB && !dev_silent) begin
      dev_oob_timer++;
      if (!dev_oob_cominit_sent) begin
        if (host_cominit_done) begin
          if (dev_oob_timer > 20 && dev_oob_timer < 60) rx_cominit <= 1'b1;
          if (dev_oob_timer >= 60) begin
            rx_cominit <= 1'b0;
            dev_oob_cominit_sent = 1;
          end
        end else begin
          dev_oob_timer = 0;
        end
      end else if (!dev_oob_comwake_sent) begin
        if (host_comwake_done) begin
          if (dev_oob_timer > 100 && dev_oob_timer < 140) rx_comwake <= 1'b1;
          if (dev_oob_timer >= 140) begin
            rx_comwake <= 1'b0;
            dev_oob_comwake_sent = 1;
            dev_state            = DEV_ALIGN;
            host_align_seen      = 0;
          end
        end
      end
    end
  end

  // Word driver: the dword changes at each word boundary.
  always @(posedge rxclk) begin
    if (eof_upper_on_pins) begin
      eof_sample_time.push_back($realtime);
      eof_upper_on_pins = 0;
    end
    if (!dev_second) begin
      device_next_dword();
    end
    if (dev_second && dev_k && dev_dword == P_EOF) eof_upper_on_pins = 1;
    #0.5;
    rx_data    <= dev_second ? dev_dword[31:16] : dev_dword[15:0];
    rx_charisk <= (dev_k && !dev_second) ? 2'b01 : 2'b00;
    rx_decerr  <= dev_word_decerr;
    dev_second = ~dev_second;
  end

  // EOF timing for the latency figure
  realtime eof_sample_time[$];
  bit      eof_upper_on_pins = 0;

  // CORE SIDE: RECEIVE CONSUMER
  int  rx_ready_percent = 100;
  int  rx_frames_seen = 0;
  int  rx_frames_bad = 0;
  int  rx_pair_index = 0;
  int  link_rx_cycles_max = 0;
  int  core_cycle = 0;
  bit  rx_check = 1;
  logic [31:0] rx_got[$];
  int  serr_count[3] = '{0, 0, 0};
  int  cominit_count = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    for (int i = 0; i < 3; i++) if (serr_event[i]) serr_count[i]++;
    if (cominit_event) cominit_count++;
  end

  always @(posedge core_clk) begin
    if (rx_pair_valid && rx_pair_ready && !rx_check) begin
      rx_pair_index = 0;
      rx_got.delete();
    end else if (rx_pair_valid && rx_pair_ready) begin
      if (rx_pair_index == 0 && !rx_pair_sof) fail("first pair without sof");
      if (rx_pair_index != 0 && rx_pair_sof) fail("sof inside a FIS");
      if (rx_pairs_visible == 0) fail("offered pair not counted as visible");
      if (rx_expected.size() > 0 && rx_expected[0].good
          && int'(rx_pairs_visible) > (rx_expected[0].words.size() + 1) / 2 - rx_pair_index) begin
        fail($sformatf("%0d pairs visible with %0d left in the FIS", rx_pairs_visible,
                       (rx_expected[0].words.size() + 1) / 2 - rx_pair_index));
      end
      rx_got.push_back(rx_pair_data[31:0]);
      rx_got.push_back(rx_pair_data[63:32]);
      rx_pair_index++;
      if (rx_pair_eof) begin
        rx_frames_seen++;
        if (!rx_pair_good) rx_frames_bad++;
        if (rx_got.size() != 2 * ((rx_pair_dwords + 1) / 2) && rx_pair_dwords != 0) begin
          fail($sformatf("FIS of %0d dwords came in %0d pairs", rx_pair_dwords, rx_got.size() / 2));
        end
        if (rx_check) begin
          if (rx_expected.size() == 0) begin
            fail("unexpected FIS");
          end else begin
            expected_frame_t exp;
            exp = rx_expected.pop_front();
            if (exp.good != rx_pair_good) begin
              fail($sformatf("FIS good flag %0d, expected %0d", rx_pair_good, exp.good));
            end
            if (exp.good && rx_pair_dwords != exp.words.size()) begin
              fail($sformatf("FIS length %0d, expected %0d", rx_pair_dwords, exp.words.size()));
            end
            if (exp.good && exp.check_data) begin
              foreach (exp.words[n]) begin
                if (n < rx_got.size() && rx_got[n] !== exp.words[n]) begin
                  fail($sformatf("FIS dword %0d is %h, expected %h", n, rx_got[n], exp.words[n]));
                  break;
                end
              end
            end
          end
        end
        rx_got.delete();
        rx_pair_index = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    #0.2;
    rx_pair_ready <= ($urandom_range(99) < rx_ready_percent);
  end

  // Latency from the EOF pins to the offered eof pair
  always @(posedge core_clk) begin
    if (rx_pair_valid && rx_pair_eof && eof_sample_time.size() > 0) begin
      realtime start;
      int cycles;
      start  = eof_sample_time.pop_front();
      // Core edges after the sampling edge, up to the edge that began the
      // cycle in which the pair was offered.
      cycles = int'($floor(($realtime - core_period - start) / core_period)) + 1;
      if (cycles > link_rx_cycles_max) link_rx_cycles_max = cycles;
    end
  end

  // CORE SIDE: TRANSMIT PRODUCER
  logic [31:0] tx_expected[$][$];
  int          tx_written[$];                   // pairs of each FIS written so far
  int          tx_done_count[4] = '{0, 0, 0, 0};
  int          tx_gap_percent = 0;

  always @(posedge core_clk) begin
    if (tx_done) tx_done_count[tx_done_status]++;
  end

  task automatic core_send(input logic [31:0] words[$]);
    int pairs;
    pairs = (words.size() + 1) / 2;
    tx_expected.push_back(words);
    tx_written.push_back(0);
    for (int p = 0; p < pairs; p++) begin
      @(negedge core_clk);
      while ($urandom_range(99) < tx_gap_percent) begin
        tx_pair_valid = 1'b0;
        @(negedge core_clk);
      end
      tx_pair_valid  = 1'b1;
      tx_pair_data   = {(2 * p + 1 < words.size()) ? words[2 * p + 1] : 32'hDEAD_BEEF, words[2 * p]};
      tx_pair_eof    = (p == pairs - 1);
      tx_pair_dwords = 12'(words.size());
      while (!tx_pair_ready) @(negedge core_clk);
      @(posedge core_clk);
      #0.1;
      tx_pair_valid = 1'b0;
      tx_pair_eof   = 1'b0;
      if (tx_written.size() > 0) tx_written[tx_written.size() - 1]++;
    end
  endtask

  function automatic void random_words(output logic [31:0] words[$], input int count);
    words.delete();
    for (int i = 0; i < count; i++) words.push_back($urandom());
  endfunction

  task automatic device_queue_frame(input int count, input bit bad_crc, input bit decerr,
                                    input int abort_at, input int hold_at, input bit expect_delivery);
    device_frame_t frame;
    expected_frame_t exp;
    frame = new();
    exp = new();
    random_words(frame.words, count);
    frame.bad_crc  = bad_crc;
    frame.decerr   = decerr;
    frame.abort_at = abort_at;
    frame.hold_at  = hold_at;
    dev_queue.push_back(frame);
    if (expect_delivery) begin
      exp.words      = frame.words;
      exp.good       = !bad_crc && !decerr && abort_at < 0;
      exp.check_data = 1;
      rx_expected.push_back(exp);
    end
  endtask

  // HOST FRAME CHECK
  int host_frames_checked = 0;

  always @(posedge core_clk) begin
    while (host_frames.size() > 0) begin
      logic [31:0] got[$];
      logic [31:0] exp[$];
      host_frame_t record;
      bit same;
      record = host_frames.pop_front();
      got = record.words;
      if (!host_frame_crc_ok.pop_front()) fail("host frame with bad CRC");
      if (tx_expected.size() == 0) begin
        fail("host frame not sent by the core");
      end else begin
        exp = tx_expected.pop_front();
        void'(tx_written.pop_front());
        same = (got.size() == exp.size());
        foreach (exp[n]) if (same && got[n] !== exp[n]) same = 0;
        if (!same) begin
          fail($sformatf("host frame of %0d dwords differs from the core's %0d", got.size(), exp.size()));
          foreach (exp[n]) if (n < got.size() && got[n] !== exp[n]) $display("  dword %0d: %h expected %h", n, got[n], exp[n]);
        end
      end
      host_frames_checked++;
    end
  end

  // NO TRANSFER WHILE A SIDE IS IN RESET
  int rx_reset_cycles = 0;
  int tx_reset_cycles = 0;
  int core_reset_cycles = 0;

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    rx_reset_cycles = rxclk_rst_n ? 0 : rx_reset_cycles + 1;
    tx_reset_cycles = txclk_rst_n ? 0 : tx_reset_cycles + 1;
    if (core_reset_cycles > 1 && (rx_pair_valid || tx_pair_ready || link_ready || flush_ack)) fail("core side active in core reset");
    if (rx_reset_cycles > 6 && (rx_pair_valid || link_ready)) fail("receive pairs offered during the rxclk reset");
    if (tx_reset_cycles > 6 && (tx_pair_ready || link_ready)) fail("TX buffer ready during the txclk reset");
  end

  // RESULTS OF HOST FIS
  // Each tx_done reports a host FIS, so none comes while no FIS is outstanding. A FIS counts from its first pair,
  // because a long one can fail on the link before the core has written its end. A flush or a link-side reset
  // reports every outstanding FIS with one pulse, so the count is only an upper bound until the flush ends.
  int tx_outstanding = 0;
  bit tx_fis_open = 0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tx_outstanding = 0;
      tx_fis_open = 0;
    end else begin
      if (tx_done && tx_outstanding == 0)
        fail($sformatf("tx_done with status %0d and no host FIS outstanding", tx_done_status));
      if (tx_done && tx_outstanding > 0) tx_outstanding--;
      if (tx_pair_valid && tx_pair_ready) begin
        if (!tx_fis_open) tx_outstanding++;
        tx_fis_open = !tx_pair_eof;
      end
    end
  end

  always @(negedge flush_req) begin
    tx_outstanding = 0;
    tx_fis_open = 0;
  end

  // TX BANK ENABLES
  // The core side writes both banks in the cycle after it accepts a pair, and leaves them disabled otherwise.
  bit tx_pair_taken = 0;

  always @(posedge core_clk) begin
    if (core_rst_sync_n && !tx_pair_taken) begin
      if (dut.u_tx_buffer.u_bank0.u_macro.B_MEN !== 1'b0) fail("TX bank 0 enabled on the core side with no pair accepted");
      if (dut.u_tx_buffer.u_bank1.u_macro.B_MEN !== 1'b0) fail("TX bank 1 enabled on the core side with no pair accepted");
    end
    tx_pair_taken = tx_pair_valid && tx_pair_ready;
  end

  // CLOCK GATES
  // With scan_en low, a gated clock rises only after its enable was high while the clock was low, as the latch of
  // the gating cell holds it.
  logic prim_gate_open = 1'b0;
  logic [7:0] rx_frame_gate_open = '0;
  logic [7:0] tx_frame_gate_open = '0;

  always @(rxclk or dut.u_link_rx.u_prim_gate.enable)
    if (!rxclk) prim_gate_open = dut.u_link_rx.u_prim_gate.enable;

  always @(posedge dut.u_link_rx.u_prim_gate.gated_clk)
    if (!prim_gate_open) fail("primitive FIFO clock rose with its gate enable low");

  for (genvar i = 0; i < 8; i++) begin : g_frame_gates
    always @(rxclk or dut.u_rx_buffer.g_frame_entry[i].u_frame_gate.enable)
      if (!rxclk) rx_frame_gate_open[i] = dut.u_rx_buffer.g_frame_entry[i].u_frame_gate.enable;

    always @(core_clk or dut.u_tx_buffer.g_frame_entry[i].u_frame_gate.enable)
      if (!core_clk) tx_frame_gate_open[i] = dut.u_tx_buffer.g_frame_entry[i].u_frame_gate.enable;

    always @(posedge dut.u_rx_buffer.g_frame_entry[i].u_frame_gate.gated_clk)
      if (!rx_frame_gate_open[i]) fail("RX frame mark clock rose with its gate enable low");

    always @(posedge dut.u_tx_buffer.g_frame_entry[i].u_frame_gate.gated_clk)
      if (!tx_frame_gate_open[i]) fail("TX frame mark clock rose with its gate enable low");
  end

  // HELPERS
  // The request changes just after a clock edge, as from a core register. Set on the edge itself, it would reach
  // the flops in that cycle but not the gate latches, which hold their enable from before the edge.
  task automatic set_flush(input logic value);
    #0.1;
    flush_req = value;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link_up(input int limit);
    int waited;
    waited = 0;
    while (!(link_up && link_ready) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(link_up && link_ready)) begin
      fail($sformatf("link did not come up: host state %0d, device %s, link_ready %b, link_up %b, run %b, align %b",
                     dut.u_link_ctrl.state_q, dev_state.name(), link_ready, link_up,
                     dut.u_link_ctrl.run_sync, host_align_seen));
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((dev_queue.size() > 0 || dev_state != DEV_IDLE || rx_expected.size() > 0 || tx_expected.size() > 0)
           && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not finish: device queue %0d, state %s, rx expected %0d, tx expected %0d",
                     dev_queue.size(), dev_state.name(), rx_expected.size(), tx_expected.size()));
      $display("  host state %0d, tx fill %0d, tx pop %0d, write visible %0d, frames %0d/%0d, head %b, frame_ready %b, discard %b, pair_valid %b",
               dut.u_link_ctrl.state_q, dut.u_tx_buffer.fill_ptr_q, dut.u_tx_buffer.pop_ptr_q,
               dut.u_tx_buffer.write_visible_q, dut.u_tx_buffer.frame_fill_q, dut.u_tx_buffer.frame_read_q,
               dut.u_tx_buffer.head_valid_q, dut.u_tx_buffer.frame_ready_q, dut.u_link_ctrl.discard_q, dut.u_tx_buffer.pair_valid);
    end
    wait_core(40);
  endtask

  task automatic restart_device_oob();
    dev_state            = DEV_OOB;
    dev_oob_cominit_sent = 0;
    dev_oob_comwake_sent = 0;
    dev_oob_timer        = 0;
    host_cominit_done    = 0;
    host_comwake_done    = 0;
    dev_hold_left        = 0;
    device_holding       = 0;
  endtask

  task automatic release_all_resets();
    core_rst_n  = 1'b0;
    txclk_rst_n = 1'b0;
    rxclk_rst_n = 1'b0;
    wait_core(20);
    core_rst_n  = 1'b1;
    txclk_rst_n = 1'b1;
    rxclk_rst_n = 1'b1;
  endtask

  task automatic traffic(input int frames, input int max_dwords);
    fork
      begin
        for (int n = 0; n < frames; n++) begin
          int count;
          count = (n % 5 == 0) ? $urandom_range(1, 6) : $urandom_range(1, max_dwords);
          device_queue_frame(count, 0, 0, -1, -1, 1);
          wait_core($urandom_range(0, 200));
        end
      end
      begin
        for (int n = 0; n < frames; n++) begin
          logic [31:0] words[$];
          random_words(words, (n % 4 == 0) ? $urandom_range(1, 6) : $urandom_range(1, max_dwords));
          core_send(words);
          wait_core($urandom_range(0, 200));
        end
      end
    join
  endtask

  // TESTS
  string test_name;
  int seed;
  int period_ps;

  task automatic test_basic();
    tx_gap_percent   = 20;
    rx_ready_percent = 70;
    traffic(30, 300);
    wait_idle(200000);
    // A slow producer: the frame waits for 256 dwords.
    tx_gap_percent = 90;
    begin
      logic [31:0] words[$];
      random_words(words, 600);
      core_send(words);
    end
    wait_idle(200000);

    rx_ready_percent = 100;
    tx_gap_percent   = 0;
    host_hold_sent   = 0;
    traffic(6, 2049);
    wait_idle(400000);
    if (host_hold_sent != 0) fail($sformatf("host sent %0d HOLD at full rate", host_hold_sent));
    if (tx_done_count[0] != host_frames_checked || tx_done_count[1] != 0 || tx_done_count[2] != 0) begin
      fail($sformatf("tx_done counts ok %0d err %0d aborted %0d for %0d frames",
                     tx_done_count[0], tx_done_count[1], tx_done_count[2], host_frames_checked));
    end
  endtask

  task automatic test_hold();
    // Core stops reading while a long FIS arrives, so the host must HOLD.
    rx_ready_percent = 0;
    device_queue_frame(2049, 0, 0, -1, -1, 1);
    device_queue_frame(700, 0, 0, -1, -1, 1);
    wait_core(6000);
    if (rx_frames_seen != 0) fail("FIS delivered while the core was not reading");
    rx_ready_percent = 30;
    wait_idle(400000);

    // Device holds inside its own frame, with CONT and filler.
    rx_ready_percent = 100;
    device_queue_frame(400, 0, 0, -1, 37, 1);
    device_queue_frame(9, 0, 0, -1, 3, 1);
    wait_idle(100000);

    // Device holds inside the host's frame.
    dev_hold_on_receive = 1;
    begin
      logic [31:0] words[$];
      random_words(words, 1500);
      core_send(words);
    end
    wait_idle(200000);
    dev_hold_on_receive = 0;
    if (host_data_after_hold != 0) fail($sformatf("host sent %0d data dwords more than 20 dwords into a HOLD", host_data_after_hold));
    if (host_hold_sent == 0) fail("host never sent HOLD with a full buffer");
  endtask

  task automatic test_errors();
    int crc_before;
    int decode_before;
    int results_err_before;
    crc_before         = serr_count[0];
    decode_before      = serr_count[1];
    results_err_before = dev_results_err;
    device_queue_frame(20, 1, 0, -1, -1, 1);
    device_queue_frame(31, 0, 1, -1, -1, 1);
    device_queue_frame(50, 0, 0, 17, -1, 1);
    device_queue_frame(5, 0, 0, -1, -1, 1);
    wait_idle(100000);
    if (serr_count[0] == crc_before) fail("no CRC error event");
    if (serr_count[1] == decode_before) fail("no decode error event");
    if (dev_results_err - results_err_before != 2) fail($sformatf("device got %0d R_ERR, expected 2", dev_results_err - results_err_before));

    // Collision: both sides raise X_RDY together, the host gives way.
    dev_collide = 1;
    device_queue_frame(12, 0, 0, -1, -1, 1);
    begin
      logic [31:0] words[$];
      random_words(words, 33);
      core_send(words);
    end
    wait_idle(100000);
    dev_collide = 0;

    // A host frame answered with R_ERR is reported with status 1.
    dev_force_rerr = 1;
    begin
      logic [31:0] words[$];
      random_words(words, 8);
      core_send(words);
    end
    wait_idle(100000);
    dev_force_rerr = 0;
    if (tx_done_count[1] != 1) fail($sformatf("%0d tx_done with R_ERR, expected 1", tx_done_count[1]));
    if (tx_done_count[0] != 1) fail($sformatf("%0d tx_done with R_OK, expected 1", tx_done_count[0]));

    // The device abandons a host frame with SYNC: the frame is reported as
    // aborted, its rest is dropped, and the next frame goes through.
    dev_abort_receive = 40;
    begin
      logic [31:0] words[$];
      random_words(words, 700);
      fork
        core_send(words);
      join_none
      wait (tx_done_count[2] == 1 || core_cycle > 200000);
      void'(tx_expected.pop_front());
      void'(tx_written.pop_front());
      wait fork;
      random_words(words, 21);
      core_send(words);
    end
    wait_idle(100000);
    if (tx_done_count[2] != 1) fail($sformatf("%0d aborted tx_done, expected 1", tx_done_count[2]));
    if (tx_done_count[0] != 2) fail($sformatf("%0d tx_done with R_OK, expected 2", tx_done_count[0]));
    if (host_frames_aborted == 0) fail("device saw no aborted host frame");
  endtask

  task automatic test_resets();
    int which;
    for (int round = 0; round < 16; round++) begin
      which = (round < 8) ? round / 2 : $urandom_range(0, 3);
      $display("reset round %0d at %0t", round, $time);
      tx_gap_percent   = 10;
      rx_ready_percent = 80;
      rx_check         = 0;
      fork
        begin
          // Odd rounds hit the host's own frame, even rounds the device's.
          if (round % 2 == 0) device_queue_frame(900, 0, 0, -1, -1, 0);
          begin
            logic [31:0] words[$];
            random_words(words, 900);
            core_send(words);
          end
        end
        begin
          wait_core(150 + $urandom_range(0, 200) + 200 * (round % 2));
          // Each reset alone, for its minimum of 16 cycles of its own clock.
          case (which)
            0: begin rxclk_rst_n = 1'b0; repeat (16) @(posedge rxclk); #0.3 rxclk_rst_n = 1'b1; end
            1: begin txclk_rst_n = 1'b0; repeat (16) @(posedge phy_txclk); #0.3 txclk_rst_n = 1'b1; end
            2: begin core_rst_n = 1'b0; repeat (16) @(posedge core_clk); #0.3 core_rst_n = 1'b1; end
            default: begin
              core_rst_n  = 1'b0;
              #($urandom_range(0, 6000) / 1000.0);
              rxclk_rst_n = 1'b0;
              #($urandom_range(0, 6000) / 1000.0);
              txclk_rst_n = 1'b0;
              repeat (17) @(posedge phy_txclk);
              #0.3 core_rst_n = 1'b1;
              #($urandom_range(0, 6000) / 1000.0);
              rxclk_rst_n = 1'b1;
              #($urandom_range(0, 6000) / 1000.0);
              txclk_rst_n = 1'b1;
            end
          endcase
        end
      join_any
      disable fork;
      tx_pair_valid = 1'b0;
      // Whatever was in flight is lost; the port is flushed once the link is ready.
      wait_core(10);
      set_flush(1'b1);
      fork
        begin
          wait (flush_ack);
        end
        begin
          wait_core(400000);
          fail("flush_ack did not rise");
        end
      join_any
      disable fork;
      dev_queue.delete();
      wait_core(50);
      set_flush(1'b0);
      rx_expected.delete();
      tx_expected.delete();
      tx_written.delete();
      host_frames.delete();
      host_frame_crc_ok.delete();
      rx_got.delete();
      rx_pair_index = 0;
      wait_link_up(400000);
      wait_core(100);
      rx_check = 1;
      traffic(4, 200);
      wait_idle(200000);
    end

    // Core reset while the recovered clock is stopped: the port stays
    // unavailable until the clock runs again.
    rx_check = 0;
    rx_clock_run = 1'b0;
    wait_core(20);
    core_rst_n = 1'b0;
    wait_core(16);
    core_rst_n = 1'b1;
    wait_core(300);
    if (link_ready) fail("link ready with the receive clock stopped");
    rx_clock_run = 1'b1;
    wait_core(10);
    set_flush(1'b1);
    wait (flush_ack);
    set_flush(1'b0);
    rx_expected.delete();
    tx_expected.delete();
    tx_written.delete();
    dev_queue.delete();
    wait_link_up(400000);
    wait_core(100);
    rx_check = 1;
    traffic(4, 200);
    wait_idle(200000);

    // Receive reset while the host sends R_OK for a device FIS and has no FIS of its own. The device keeps sending
    // WTRM, so the link still waits for its SYNC when the reset arrives, and tx_done must stay low.
    rx_check = 0;
    dev_wtrm_after_result = 60;
    device_queue_frame(20, 0, 0, -1, -1, 0);
    wait (dev_state == DEV_TX_WTRM && host_prim == P_ROK);
    rxclk_rst_n = 1'b0;
    repeat (16) @(posedge rxclk);
    #0.3 rxclk_rst_n = 1'b1;
    wait_core(40);
    set_flush(1'b1);
    wait (flush_ack);
    wait_core(50);
    set_flush(1'b0);
    dev_wtrm_after_result = 0;
    rx_expected.delete();
    rx_got.delete();
    rx_pair_index = 0;
    wait_link_up(400000);
    wait_core(100);
    rx_check = 1;
    traffic(4, 200);
    wait_idle(200000);

    rx_reset_core_stopped();
    core_reset_link_clocks_stopped(4);
  endtask

  task automatic test_flush();
    rx_ready_percent = 50;
    rx_check = 0;
    fork
      begin
        device_queue_frame(600, 0, 0, -1, -1, 0);
        begin
          logic [31:0] words[$];
          random_words(words, 600);
          core_send(words);
        end
      end
      begin
        wait_core(300);
        set_flush(1'b1);
      end
    join_any
    wait (flush_req);
    disable fork;
    tx_pair_valid = 1'b0;
    fork
      begin
        wait (flush_ack);
      end
      begin
        wait_core(100000);
        fail("flush_ack did not rise");
      end
    join_any
    disable fork;
    if (rx_pair_valid) fail("pair offered while flushing");
    if (tx_pair_ready) fail("TX buffer ready while flushing");
    dev_queue.delete();
    wait_core(20);
    set_flush(1'b0);
    wait_core(20);
    if (flush_ack) fail("flush_ack stayed high after flush_req fell");
    rx_expected.delete();
    tx_expected.delete();
    tx_written.delete();
    host_frames.delete();
    host_frame_crc_ok.delete();
    rx_got.delete();
    rx_pair_index = 0;
    // The device finishes or abandons its frame before new traffic.
    wait (dev_state == DEV_IDLE);
    wait_core(200);
    rx_check = 1;
    rx_ready_percent = 100;
    traffic(4, 100);
    wait_idle(100000);
  endtask

  task automatic test_comreset();
    int events_before;
    events_before = 0;
    traffic(3, 100);
    wait_idle(100000);
    // Software holds COMRESET: the link goes down and stays in COMRESET.
    comreset_hold = 1'b1;
    wait_core(2000);
    if (!tx_cominit || !tx_elecidle) fail("COMRESET not held on the pins");
    if (link_up) fail("link up while COMRESET is held");
    if (dev_present) fail("device still present during COMRESET");
    events_before = cominit_count;
    comreset_hold = 1'b0;
    set_flush(1'b1);
    wait (flush_ack);
    set_flush(1'b0);
    wait_link_up(400000);
    if (cominit_count == events_before) fail("no cominit_event after COMRESET");
    if (!dev_present) fail("dev_present low after the device answered");
    wait_core(100);
    traffic(3, 100);
    wait_idle(100000);
    if (tx_free_pairs != 9'd256) fail($sformatf("%0d free pairs with an empty TX buffer", tx_free_pairs));
  endtask

  // The device abandons a host frame with SYNC, and the core writes nothing
  // more. Once the rest of the FIS is dropped, the host must not offer
  // another frame until a new FIS is in the TX buffer.
  task automatic test_abandon();
    for (int round = 0; round < 4; round++) begin
      logic [31:0] words[$];
      int xrdy_before;
      dev_abort_receive = 30 + 7 * round;
      random_words(words, 300 + round);
      fork
        core_send(words);
      join_none
      wait (tx_done_count[2] == round + 1 || core_cycle > 400000);
      void'(tx_expected.pop_front());
      void'(tx_written.pop_front());
      wait fork;
      wait (dut.u_link_ctrl.link_idle);
      xrdy_before = host_xrdy_sent;
      wait_core(2000);
      if (host_xrdy_sent != xrdy_before) begin
        fail($sformatf("host sent X_RDY %0d times with an empty TX buffer, link state %0d", host_xrdy_sent - xrdy_before,
                       dut.u_link_ctrl.state_q));
      end
      random_words(words, 21);
      core_send(words);
      wait_idle(100000);
    end
    if (tx_done_count[2] != 4) fail($sformatf("%0d aborted tx_done, expected 4", tx_done_count[2]));
  endtask

  `include "crossing_cases.svh"
  `include "order_cases.svh"
  `include "withdraw_cases.svh"

  // Without an answer, COMRESET bursts of 64 cycles repeat every 2^16 cycles.
  task automatic test_oob();
    realtime rise[$];
    realtime fall[$];
    txclk_rst_n = 1'b0;
    dev_silent  = 1;
    restart_device_oob();
    repeat (16) @(posedge phy_txclk);
    txclk_rst_n = 1'b1;
    while (rise.size() < 3) begin
      @(posedge txclk_fwd);
      if (tx_cominit && (rise.size() == fall.size())) rise.push_back($realtime);
      if (!tx_cominit && (rise.size() > fall.size())) fall.push_back($realtime);
    end
    foreach (fall[n]) begin
      if (int'((fall[n] - rise[n]) / tx_period) != 64) fail($sformatf("COMRESET burst of %0.1f cycles", (fall[n] - rise[n]) / tx_period));
    end
    if (int'((rise[2] - rise[1]) / tx_period) != 65536) fail($sformatf("COMRESET repeats after %0.1f cycles", (rise[2] - rise[1]) / tx_period));
    if (dev_present || link_up) fail("device reported without COMINIT");
    dev_silent = 0;
    set_flush(1'b1);
    wait (flush_ack);
    set_flush(1'b0);
    wait_link_up(400000);
    wait_core(100);
    traffic(2, 50);
    wait_idle(100000);
  endtask

  task automatic test_latency();
    rx_ready_percent = 100;
    for (int n = 0; n < 60; n++) begin
      device_queue_frame($urandom_range(1, 12), 0, 0, -1, -1, 1);
      wait_idle(20000);
    end
    $display("FIGURE link_rx_cycles %0d", link_rx_cycles_max);
  endtask

  `include "link_cases.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (test_name == "latency") begin
      rx_period = 6.59;
      tx_period = 6.70;
    end
    if ($value$plusargs("rx_ps=%d", period_ps)) rx_period = period_ps / 1000.0;
    if ($value$plusargs("tx_ps=%d", period_ps)) tx_period = period_ps / 1000.0;
    if ($value$plusargs("rx_offset_ps=%d", period_ps)) rx_offset = period_ps / 1000.0;
    release_all_resets();
    wait_link_up(400000);
    if (!dev_present) fail("dev_present low with the link up");
    wait_core(100);

    case (test_name)
      "basic":   test_basic();
      "hold":    test_hold();
      "errors":  test_errors();
      "resets":  test_resets();
      "flush":   test_flush();
      "latency": test_latency();
      "comreset": test_comreset();
      "oob":      test_oob();
      "abandon":  test_abandon();
      "restart_flush": test_restart_flush();
      "hold_full": test_hold_full();
      "cominit_frame": test_cominit_frame();
      "align_pairs": test_align_pairs();
      "receiving": test_receiving();
      "collision_hold": test_collision_hold();
      "withdraw": test_withdraw();
      default:   fail({"unknown test ", test_name});
    endcase

    $display("frames: device to host %0d (bad %0d), host to device %0d, tx_done ok %0d err %0d aborted %0d",
             rx_frames_seen, rx_frames_bad, host_frames_checked, tx_done_count[0], tx_done_count[1], tx_done_count[2]);
    if (errors == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("device state %s, host link state %0d, host primitive %h, device queue %0d, rx expected %0d, tx expected %0d",
             dev_state.name(), dut.u_link_ctrl.state_q, host_prim, dev_queue.size(), rx_expected.size(), tx_expected.size());
    $display("TEST FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
