`timescale 1ns/1ps

module tb_tx_buffer;

  // CLOCKS AND RESETS
  localparam real CORE_PERIOD = 6.666;
  localparam real TX_PERIOD   = 6.686;

  logic core_clk = 1'b0;
  logic phy_txclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic txclk_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #(TX_PERIOD / 2.0) phy_txclk = ~phy_txclk;
  end

  logic core_rst_sync_n;
  logic txclk_rst_sync_n;

  reset_sync u_core_rst (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_sync_n));
  reset_sync u_tx_rst (.clk(phy_txclk), .rst_in_n(txclk_rst_n), .test_mode(1'b0), .rst_out_n(txclk_rst_sync_n));

  // DEVICE UNDER TEST
  logic        tx_pair_valid = 1'b0;
  logic        tx_pair_ready;
  logic [63:0] tx_pair_data = '0;
  logic        tx_pair_eof = 1'b0;
  logic [11:0] tx_pair_dwords = '0;
  logic [8:0]  tx_free_pairs;
  logic        tx_done;
  logic [1:0]  tx_done_status;
  logic        link_up;
  logic        dev_present;
  logic        cominit_event;
  logic        link_path_up;
  logic        flush_req = 1'b0;
  logic        flush_done;
  logic        core_up;
  logic        pair_valid;
  logic        pair_ready = 1'b0;
  logic [63:0] pair_data;
  logic        pair_eof;
  logic        pair_odd;
  logic        frame_ready;
  logic        frame_done = 1'b0;
  logic [1:0]  frame_done_status = '0;
  logic        cominit_seen = 1'b0;
  logic        link_up_level = 1'b0;
  logic        dev_present_level = 1'b0;
  logic        prim_up_level = 1'b0;
  logic        flush;
  logic        link_idle;
  logic        core_side_reset;

  tx_buffer dut (
    .core_clk          (core_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .core_rst_n        (core_rst_n),
    .phy_txclk         (phy_txclk),
    .txclk_rst_sync_n  (txclk_rst_sync_n),
    .txclk_rst_n       (txclk_rst_n),
    .scan_en           (1'b0),
    .tx_pair_valid     (tx_pair_valid),
    .tx_pair_ready     (tx_pair_ready),
    .tx_pair_data      (tx_pair_data),
    .tx_pair_eof       (tx_pair_eof),
    .tx_pair_dwords    (tx_pair_dwords),
    .tx_free_pairs     (tx_free_pairs),
    .tx_done           (tx_done),
    .tx_done_status    (tx_done_status),
    .link_up           (link_up),
    .dev_present       (dev_present),
    .cominit_event     (cominit_event),
    .link_path_up      (link_path_up),
    .flush_req         (flush_req),
    .flush_done        (flush_done),
    .core_up           (core_up),
    .tx_hold           (),
    .tx_release        (1'b0),
    .tx_withdraw_req   (1'b0),
    .tx_withdraw_done  (),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .pair_eof          (pair_eof),
    .pair_odd          (pair_odd),
    .frame_ready       (frame_ready),
    .frame_done        (frame_done),
    .frame_done_status (frame_done_status),
    .cominit_seen      (cominit_seen),
    .link_up_level     (link_up_level),
    .dev_present_level (dev_present_level),
    .prim_up_level     (prim_up_level),
    .flush             (flush),
    .link_idle         (link_idle),
    .receive_end       (1'b0),
    .core_side_reset   (core_side_reset)
  );

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, message);
  endtask

  // CORE SIDE: PRODUCER
  // A FIS is queued whole when its first pair is accepted, and the count of
  // its accepted pairs grows with each handshake.
  class fis_t;
    logic [31:0] words[$];
    int          written;                       // pairs accepted so far
    function int pairs();
      return (words.size() + 1) / 2;
    endfunction
  endclass

  fis_t sent[$];                                // accepted, not yet seen whole on the link side
  int   accepted_pairs = 0;
  int   gap_percent = 0;

  task automatic core_send(input int dwords);
    fis_t fis;
    fis = new();
    for (int i = 0; i < dwords; i++) fis.words.push_back($urandom());
    for (int p = 0; p < fis.pairs(); p++) begin
      @(negedge core_clk);
      while ($urandom_range(99) < gap_percent) begin
        tx_pair_valid = 1'b0;
        @(negedge core_clk);
      end
      tx_pair_valid  = 1'b1;
      tx_pair_data   = {(2 * p + 1 < dwords) ? fis.words[2 * p + 1] : 32'hDEAD_BEEF, fis.words[2 * p]};
      tx_pair_eof    = (p == fis.pairs() - 1);
      tx_pair_dwords = 12'(dwords);
      while (!tx_pair_ready) @(negedge core_clk);
      if (p == 0) sent.push_back(fis);
      @(posedge core_clk);
      #0.1;
      fis.written++;
      tx_pair_valid = 1'b0;
      tx_pair_eof   = 1'b0;
    end
  endtask

  // LINK SIDE: LINK CONTROL MODEL
  // It starts a frame when frame_ready is high, takes pairs at a random rate,
  // reports a result some cycles after the last pair, and can abandon a frame
  // as a device SYNC would, dropping the rest of the FIS.
  typedef enum int {LINK_IDLE, LINK_FRAME, LINK_DISCARD, LINK_RESULT} link_state_t;

  link_state_t link_state = LINK_IDLE;
  bit          link_hold = 0;                   // start no frame
  int          pop_percent = 100;
  int          abort_percent = 0;
  int          abort_after = -1;                // abandon the next frame after this many pairs
  int          result_wait = 0;
  logic [1:0]  result_status = 2'd0;
  fis_t        on_link;
  int          link_pair = 0;
  int          popped_pairs = 0;
  logic [1:0]  done_expected[$];               // statuses that tx_done must report, in order
  int          frames_done = 0;
  int          frames_aborted = 0;

  assign link_idle = (link_state == LINK_IDLE);

  always @(posedge phy_txclk) begin
    bit popped;
    popped = pair_valid && pair_ready;
    if (popped) popped_pairs++;

    if (!txclk_rst_sync_n) begin
      link_state = LINK_IDLE;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (frame_ready && !flush && !link_hold) begin
            if (sent.size() == 0) begin
              fail("frame_ready with no FIS in the buffer");
            end else begin
              // The whole FIS or 256 dwords of it must be in the buffer.
              on_link = sent[0];
              if (on_link.written < on_link.pairs() && on_link.written < 128) begin
                fail($sformatf("frame_ready with %0d of %0d pairs written", on_link.written, on_link.pairs()));
              end
              link_pair = 0;
              link_state = LINK_FRAME;
            end
          end
        end

        LINK_FRAME: begin
          if (popped) check_pair();
          if (flush) begin
            frame_done_pulse(2'd2);
            link_state = LINK_IDLE;
          end else if (popped && pair_eof) begin
            void'(sent.pop_front());
            result_wait = $urandom_range(4, 40);
            result_status = ($urandom_range(99) < 10) ? 2'd1 : 2'd0;
            link_state = LINK_RESULT;
          end else if (link_pair > 0 && (link_pair == abort_after || $urandom_range(999) < abort_percent)) begin
            abort_after = -1;
            frame_done_pulse(2'd2);
            frames_aborted++;
            link_state = LINK_DISCARD;
          end
        end

        LINK_DISCARD: begin
          if (popped) check_pair();
          if (flush || (popped && pair_eof)) begin
            void'(sent.pop_front());
            link_state = LINK_IDLE;
          end
        end

        LINK_RESULT: begin
          result_wait--;
          if (result_wait == 0) begin
            frame_done_pulse(result_status);
            link_state = LINK_IDLE;
          end
        end

        default: link_state = LINK_IDLE;
      endcase
    end
  end

  task automatic check_pair();
    logic [31:0] low;
    logic [31:0] high;
    int last;
    last = on_link.pairs() - 1;
    if (link_pair > last) begin
      fail($sformatf("pair %0d of a FIS of %0d pairs", link_pair, on_link.pairs()));
      return;
    end
    low  = on_link.words[2 * link_pair];
    high = (2 * link_pair + 1 < on_link.words.size()) ? on_link.words[2 * link_pair + 1] : pair_data[63:32];
    if (pair_data !== {high, low}) begin
      fail($sformatf("pair %0d of %0d is %h, expected %h", link_pair, on_link.pairs(), pair_data, {high, low}));
    end
    if (pair_eof !== (link_pair == last)) fail($sformatf("pair_eof %b on pair %0d of %0d", pair_eof, link_pair, on_link.pairs()));
    if (link_pair == last && pair_odd !== on_link.words.size() % 2) begin
      fail($sformatf("pair_odd %b for a FIS of %0d dwords", pair_odd, on_link.words.size()));
    end
    link_pair++;
  endtask

  task automatic frame_done_pulse(input logic [1:0] status);
    done_expected.push_back(status);
    frames_done++;
    fork
      begin
        @(negedge phy_txclk);
        frame_done = 1'b1;
        frame_done_status = status;
        @(negedge phy_txclk);
        frame_done = 1'b0;
      end
    join_none
  endtask

  // The link takes a pair only inside a frame, or while it drops one.
  always @(negedge phy_txclk) begin
    pair_ready = (link_state == LINK_DISCARD)
               || (link_state == LINK_FRAME && !flush && $urandom_range(99) < pop_percent);
  end

  // RESULTS ON THE CORE SIDE
  // Each result of the link arrives as one tx_done with its status. A flush
  // or a link-side reset adds one pulse with status 2 if a FIS was lost.
  int done_count[4] = '{0, 0, 0, 0};
  int extra_aborts = 0;
  bit expect_lost_pulse = 0;

  always @(posedge core_clk) begin
    if (tx_done) begin
      done_count[tx_done_status]++;
      if (done_expected.size() > 0) begin
        logic [1:0] status;
        status = done_expected.pop_front();
        if (tx_done_status !== status) fail($sformatf("tx_done status %0d, the link reported %0d", tx_done_status, status));
      end else if (expect_lost_pulse && tx_done_status == 2'd2) begin
        extra_aborts++;
      end else begin
        fail($sformatf("tx_done with status %0d and no result from the link", tx_done_status));
      end
    end
  end

  // NO TRANSFER DURING A RESET
  always @(posedge core_clk) begin
    if (!core_rst_n && tx_pair_ready) fail("tx_pair_ready during the core reset");
    if (!core_rst_n && (tx_done || cominit_event)) fail("core-side pulse during the core reset");
  end

  always @(posedge phy_txclk) begin
    if (!txclk_rst_n && (pair_valid || frame_ready)) fail("pair offered during the txclk reset");
  end

  // BUFFER LEVEL
  // tx_free_pairs may lag but never overstates, and no more than 256 pairs
  // are ever held. The count of this edge's handshake is added after the
  // check, since tx_free_pairs does not show it yet.
  bit level_check = 1;

  always @(posedge core_clk) begin
    if (level_check && core_up && !flush_req) begin
      int held;
      held = accepted_pairs - popped_pairs;
      if (held > 256) fail($sformatf("%0d pairs held", held));
      if (int'(tx_free_pairs) > 256 - held) fail($sformatf("%0d free pairs with %0d held", tx_free_pairs, held));
    end
    if (tx_pair_valid && tx_pair_ready) accepted_pairs++;
  end

  // BANK WRITE ENABLES
  // The write port of each bank is enabled only in the cycle after the core
  // side accepts a pair.
  bit accepted_before = 0;

  always @(posedge core_clk) begin
    if (core_rst_sync_n && !accepted_before) begin
      if (dut.u_bank0.u_macro.B_MEN !== 1'b0) fail("bank 0 write port enabled with no pair accepted");
      if (dut.u_bank1.u_macro.B_MEN !== 1'b0) fail("bank 1 write port enabled with no pair accepted");
    end
    accepted_before = tx_pair_valid && tx_pair_ready;
  end

  // LINK LEVELS AND COMINIT
  int cominit_sent = 0;
  int cominit_received = 0;

  always @(posedge core_clk) begin
    if (cominit_event) cominit_received++;
  end

  task automatic send_cominit();
    @(negedge phy_txclk);
    cominit_seen = 1'b1;
    @(negedge phy_txclk);
    cominit_seen = 1'b0;
    cominit_sent++;
    repeat (12) @(negedge phy_txclk);
  endtask

  task automatic check_levels(input logic level);
    @(negedge phy_txclk);
    link_up_level     = level;
    dev_present_level = level;
    prim_up_level     = level;
    repeat (8) @(posedge core_clk);
    if (link_up !== level || dev_present !== level || link_path_up !== level) begin
      fail($sformatf("levels %b%b%b eight cycles after %b", link_up, dev_present, link_path_up, level));
    end
  endtask

  // HELPERS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((sent.size() > 0 || link_state != LINK_IDLE || done_expected.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %0d FIS left, link state %s, %0d results pending",
                     sent.size(), link_state.name(), done_expected.size()));
    end
    wait_core(20);
  endtask

  task automatic wait_up(input int limit);
    int waited;
    waited = 0;
    while (!(core_up && tx_pair_ready) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(core_up && tx_pair_ready)) fail("buffer did not come up");
  endtask

  // The buffer is empty: every pair is gone and tx_free_pairs reads 256.
  task automatic check_empty(input string where);
    wait_core(20);
    if (tx_free_pairs !== 9'd256) fail($sformatf("%0d free pairs %s", tx_free_pairs, where));
    if (pair_valid || frame_ready) fail($sformatf("pair or frame still offered %s", where));
  endtask

  // A flush, as port_abort drives it, until flush_done, then released.
  task automatic flush_buffer(input int limit);
    int waited;
    level_check = 0;
    @(posedge core_clk);
    #0.1 flush_req = 1'b1;
    // tx_pair_ready is registered, so it falls one cycle after flush_req.
    waited = 0;
    while (!flush_done && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1 && tx_pair_ready) fail("tx_pair_ready while flushing");
    end
    if (!flush_done) fail("flush_done did not rise");
    wait_core(10);
    #0.1 flush_req = 1'b0;
    wait_core(10);
  endtask

  task automatic forget_traffic();
    sent.delete();
    done_expected.delete();
    accepted_pairs = 0;
    popped_pairs = 0;
    level_check = 1;
  endtask

  // TESTS
  string test_name;
  int seed;

  // Random FIS lengths and gaps on both sides, with results of every kind
  // and frames abandoned by the device.
  task automatic test_stream();
    gap_percent = 20;
    pop_percent = 60;
    abort_percent = 1;
    fork
      for (int n = 0; n < 60; n++) begin
        core_send((n % 6 == 0) ? $urandom_range(1, 4) : $urandom_range(1, 700));
        wait_core($urandom_range(0, 60));
      end
      for (int n = 0; n < 6; n++) begin
        send_cominit();
        wait_core($urandom_range(100, 2000));
      end
    join
    wait_drained(200000);

    // Full rate on both sides, then a slow producer whose frame waits for 256 dwords.
    gap_percent = 0;
    pop_percent = 100;
    abort_percent = 0;
    for (int n = 0; n < 4; n++) core_send(1024);
    gap_percent = 90;
    core_send(600);
    wait_drained(200000);
    gap_percent = 0;

    if (cominit_received != cominit_sent) fail($sformatf("%0d cominit_event for %0d COMINIT", cominit_received, cominit_sent));
    if (frames_aborted == 0) fail("no frame was abandoned");
    check_levels(1'b1);
    check_levels(1'b0);
    check_empty("after the traffic");
  endtask

  // A flush with one whole FIS in the buffer reports it once with status 2,
  // and a flush of an empty buffer reports nothing.
  task automatic test_flush();
    link_hold = 1;
    core_send(37);
    wait_core(40);
    expect_lost_pulse = 1;
    flush_buffer(2000);
    wait_core(20);
    expect_lost_pulse = 0;
    if (extra_aborts != 1) fail($sformatf("%0d aborted tx_done for the flushed FIS, expected 1", extra_aborts));
    forget_traffic();
    check_empty("after the flush");

    extra_aborts = 0;
    expect_lost_pulse = 1;
    flush_buffer(2000);
    wait_core(20);
    expect_lost_pulse = 0;
    if (extra_aborts != 0) fail($sformatf("%0d aborted tx_done for an empty buffer", extra_aborts));

    // A flush in the middle of a frame: the link reports its frame, and the
    // FIS queued behind it gets the one pulse of the flush.
    link_hold = 0;
    pop_percent = 20;
    extra_aborts = 0;
    core_send(400);
    core_send(9);
    wait (link_state == LINK_FRAME && link_pair > 20);
    expect_lost_pulse = 1;
    flush_buffer(4000);
    wait_core(20);
    expect_lost_pulse = 0;
    if (extra_aborts != 1) fail($sformatf("%0d aborted tx_done for the FIS behind the frame, expected 1", extra_aborts));
    forget_traffic();
    check_empty("after the flush in a frame");

    pop_percent = 100;
    for (int n = 0; n < 8; n++) core_send($urandom_range(1, 300));
    wait_drained(100000);
    check_empty("after traffic that followed the flushes");
  endtask

  // Each reset alone, for its minimum of 16 cycles, with a whole FIS waiting.
  // A link-side reset loses it and reports it once with status 2, and a core
  // reset clears the core side, which reports nothing. The next FIS is
  // offered as soon as the reset pin rises, so its first pair goes in the
  // first cycle in which the buffer is ready again.
  task automatic test_resets();
    for (int round = 0; round < 4; round++) begin
      bit link_side;
      link_side = (round % 2 == 0);
      link_hold = 1;
      extra_aborts = 0;
      core_send($urandom_range(1, 200));
      wait_core(40);
      expect_lost_pulse = 1;
      level_check = 0;
      if (link_side) begin
        @(posedge phy_txclk);
        #0.3 txclk_rst_n = 1'b0;
        repeat (16) @(posedge phy_txclk);
        #0.3 txclk_rst_n = 1'b1;
      end else begin
        @(posedge core_clk);
        #0.3 core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        #0.3 core_rst_n = 1'b1;
      end
      forget_traffic();
      link_hold = 0;
      fork
        for (int n = 0; n < 6; n++) core_send($urandom_range(1, 300));
        begin
          wait (tx_pair_ready);
          if (tx_free_pairs !== 9'd256) fail($sformatf("%0d free pairs when the buffer came up", tx_free_pairs));
        end
      join
      wait_drained(100000);
      expect_lost_pulse = 0;
      if (extra_aborts != (link_side ? 1 : 0)) begin
        fail($sformatf("%0d aborted tx_done after the %s reset", extra_aborts, link_side ? "txclk" : "core"));
      end
      check_empty(link_side ? "after the txclk reset" : "after the core reset");
    end
  endtask

  // The link abandons a frame and drops the rest of its FIS, and nothing else
  // is written: frame_ready must stay low once the last pair is dropped.
  task automatic test_abandon();
    pop_percent = 100;
    for (int round = 0; round < 4; round++) begin
      abort_after = 5 + round;
      core_send(300 + round);
      wait_drained(20000);
      wait_core(100);
      if (abort_after >= 0) fail("the frame was not abandoned");
    end
    if (frames_aborted != 4) fail($sformatf("%0d frames abandoned, expected 4", frames_aborted));
    for (int n = 0; n < 4; n++) core_send($urandom_range(1, 300));
    wait_drained(100000);
    check_empty("after the abandoned frames");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "stream";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    wait_core(20);
    core_rst_n  = 1'b1;
    txclk_rst_n = 1'b1;
    wait_up(200);

    case (test_name)
      "stream": test_stream();
      "flush":  test_flush();
      "resets": test_resets();
      "abandon": test_abandon();
      default:  fail({"unknown test ", test_name});
    endcase

    $display("pairs accepted %0d, frames reported %0d (aborted by the link %0d), tx_done ok %0d err %0d aborted %0d",
             accepted_pairs, frames_done, frames_aborted, done_count[0], done_count[1], done_count[2]);
    if (errors == 0) $display("TEST PASS %s", test_name);
    else $display("TEST FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("TEST FAIL %s: watchdog, link state %s, %0d FIS queued", test_name, link_state.name(), sent.size());
    $finish;
  end

endmodule
