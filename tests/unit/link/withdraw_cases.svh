  // HELD FRAME AFTER A RECEPTION
  // The core model releases a held frame at once unless a test takes over.
  bit release_auto = 1;
  bit release_now = 0;

  assign tx_release = tx_hold & (release_auto | release_now);

  task automatic release_held();
    @(negedge core_clk);
    release_now = 1;
    @(negedge core_clk);
    release_now = 0;
  endtask

  task automatic set_withdraw(input logic value);
    @(posedge core_clk);
    #0.1;
    tx_withdraw_req = value;
  endtask

  task automatic wait_hold(input string where);
    int waited;
    waited = 0;
    while (!tx_hold && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!tx_hold) fail({"no hold after ", where});
  endtask

  task automatic wait_device_answered(input int results);
    int waited;
    waited = 0;
    while (dev_results_ok + dev_results_err < results && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) fail("device frame not answered");
  endtask

  // Nothing leaves the host while its frame is held.
  task automatic expect_quiet(input int cycles, input string where);
    int xrdy_before;
    int checked_before;
    int done_before;
    xrdy_before    = host_xrdy_sent;
    checked_before = host_frames_checked;
    done_before    = tx_done_count[0] + tx_done_count[1] + tx_done_count[2];
    wait_core(cycles);
    if (host_xrdy_sent != xrdy_before) fail({"host X_RDY sent while its frame is held, ", where});
    if (host_frames_checked != checked_before) fail({"host frame sent while held, ", where});
    if (tx_done_count[0] + tx_done_count[1] + tx_done_count[2] != done_before) fail({"tx_done while the frame is held, ", where});
  endtask

  // A host frame that meets the device's X_RDY, or that is written while the
  // device's frame is coming in, waits until the core releases it.
  task automatic test_collision_hold();
    logic [31:0] words[$];
    int results;
    int done_before;
    int sent_before;
    release_auto = 0;
    for (int round = 0; round < 4; round++) begin
      results     = dev_results_ok + dev_results_err;
      done_before = tx_done_count[0];
      sent_before = host_frames_checked;
      random_words(words, (round % 2 == 0) ? 5 : 19);
      if (round < 2) begin
        dev_collide = 1;
        device_queue_frame(7, 0, 0, -1, -1, 1);
        core_send(words);
        while (host_xrdy_sent == 0 || dev_state != DEV_TX_DATA) @(posedge core_clk);
      end else begin
        device_queue_frame(40, 0, 0, -1, -1, 1);
        while (dev_state != DEV_TX_DATA) @(posedge core_clk);
        core_send(words);
      end
      wait_device_answered(results + 1);
      wait_hold($sformatf("round %0d", round));
      expect_quiet(300, $sformatf("round %0d", round));
      if (host_frames_checked != sent_before) fail($sformatf("round %0d: host frame sent before the core released it", round));
      release_held();
      wait_idle(200000);
      if (tx_hold) fail("hold still up after the release");
      if (tx_done_count[0] != done_before + 1) fail($sformatf("round %0d: held frame not sent after the release", round));
    end
    dev_collide  = 0;
    release_auto = 1;
  endtask

  // A held frame is withdrawn without a trace on the line, also while the
  // device sends its next frame, and the frame after it goes out as usual.
  task automatic test_withdraw();
    logic [31:0] words[$];
    int results;
    int done_before;
    int waited;
    release_auto = 0;
    for (int round = 0; round < 2; round++) begin
      results = dev_results_ok + dev_results_err;
      dev_collide = 1;
      device_queue_frame(7, 0, 0, -1, -1, 1);
      random_words(words, 5);
      core_send(words);
      wait_device_answered(results + 1);
      wait_hold($sformatf("round %0d", round));
      wait_core(20);
      if (tx_free_pairs == 9'd256) fail("held frame not in the TX buffer");
      done_before = tx_done_count[0] + tx_done_count[1] + tx_done_count[2];

      // The second round withdraws while the device's next frame comes in.
      if (round == 1) begin
        device_queue_frame(30, 0, 0, -1, -1, 1);
        while (dev_state != DEV_TX_DATA) @(posedge core_clk);
      end
      set_withdraw(1'b1);
      waited = 0;
      while (!tx_withdraw_done && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (!tx_withdraw_done) fail($sformatf("round %0d: withdrawal not answered", round));
      wait_core(2);
      if (tx_free_pairs != 9'd256) fail($sformatf("round %0d: %0d pairs free after the withdrawal", round, tx_free_pairs));
      set_withdraw(1'b0);
      waited = 0;
      while (tx_withdraw_done && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (tx_withdraw_done) fail("withdrawal done stays up after its request");
      void'(tx_expected.pop_back());
      void'(tx_written.pop_back());
      tx_outstanding--;

      if (round == 1) begin
        wait_device_answered(results + 2);
        wait_core(20);
      end
      // A reception that ends with a hold outstanding raises one more.
      for (int quiet = 0; quiet < 30; quiet++) begin
        if (tx_hold) begin
          release_held();
          quiet = 0;
        end
        @(posedge core_clk);
      end
      expect_quiet(300, $sformatf("round %0d after the withdrawal", round));
      if (tx_done_count[0] + tx_done_count[1] + tx_done_count[2] != done_before) fail("tx_done for a withdrawn frame");

      random_words(words, 9);
      core_send(words);
      wait_idle(200000);
      if (tx_done_count[0] != done_before + 1) fail($sformatf("round %0d: frame after the withdrawal not sent", round));
    end
    dev_collide  = 0;
    release_auto = 1;
  endtask
