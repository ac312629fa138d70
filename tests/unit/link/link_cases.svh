  // FLUSH UNDER A HELD COMRESET
  // Software holds COMRESET (PxSCTL.DET or GHC.HR) while the host sends a FIS, and the port is flushed while the
  // request is still held. Returns whether the restart caught the FIS before its last pair was read.
  task automatic restart_in_host_frame(input int dwords, input int start_dword, input int delay, output bit cut);
    logic [31:0] words[$];
    int waited;
    random_words(words, dwords);
    fork
      core_send(words);
    join_none
    wait (host_in_frame && host_frame.size() >= start_dword);
    repeat (delay) @(posedge phy_txclk);
    comreset_hold = 1'b1;
    cut = 0;
    repeat (40) begin
      @(posedge phy_txclk);
      cut |= dut.u_link_ctrl.discard_q;
    end
    set_flush(1'b1);
    disable fork;
    tx_pair_valid = 1'b0;
    waited = 0;
    while (!flush_ack && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!flush_ack) begin
      fail($sformatf("flush_ack did not rise with COMRESET held from dword %0d of a %0d-dword host FIS", start_dword,
                     dwords));
    end
    comreset_hold = 1'b0;
    wait_core(20);
    set_flush(1'b0);
    tx_expected.delete();
    tx_written.delete();
    host_frames.delete();
    host_frame_crc_ok.delete();
    wait_link_up(400000);
    wait_core(100);
  endtask

  task automatic test_restart_flush();
    bit cut;
    int cuts;

    // Data FIS of 8 KB, cut at dword 58
    restart_in_host_frame(2049, 58, 0, cut);

    // Register H2D FIS of 5 dwords, cut a few cycles after its SOF
    cuts = 0;
    for (int delay = 0; delay < 4; delay++) begin
      restart_in_host_frame(5, 0, delay, cut);
      cuts += cut;
    end
    if (cuts == 0) fail("no restart caught the 5-dword FIS before its last pair was read");

    traffic(3, 100);
    wait_idle(100000);
  endtask

  // DEVICE ANSWER TO HOLD
  // The device goes on sending data for dev_hold_latency dwords after the host's HOLD. While held, it may pause with
  // HOLD of its own for 1 to 4 dwords, as a transmitter without data may.
  int dev_hold_latency = 0;
  int dev_held_pause_percent = 0;                // chance in each held dword that a pause begins
  int dev_held_pause_left = 0;
  int dev_held_pauses = 0;
  int dev_host_hold_dwords = 0;

  function automatic bit device_answers_hold();
    if (host_prim != P_HOLD) begin
      dev_host_hold_dwords = 0;
      return 0;
    end
    dev_host_hold_dwords++;
    return dev_host_hold_dwords > dev_hold_latency;
  endfunction

  function automatic logic [31:0] device_held_reply();
    if (dev_held_pause_percent > 0 && dev_held_pause_left == 0 && $urandom_range(99) < dev_held_pause_percent) begin
      dev_held_pause_left = $urandom_range(1, 4);
      dev_held_pauses++;
    end
    if (dev_held_pause_left == 0) return P_HOLDA;
    dev_held_pause_left--;
    return P_HOLD;
  endfunction

  // HOLD WITH A FULL RX BUFFER
  // The core stops reading during a 2,049-dword device FIS. The device answers HOLD after 20 dwords and pauses with
  // HOLD of its own 40 times while held, and the host must keep its HOLD through every pause.
  task automatic test_hold_full();
    int ok_before;
    int waited;
    ok_before              = dev_results_ok;
    dev_hold_latency       = 20;
    dev_held_pause_percent = 10;
    rx_ready_percent       = 0;
    device_queue_frame(2049, 0, 0, -1, -1, 1);
    waited = 0;
    while (dev_held_pauses < 40 && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    rx_ready_percent = 100;
    wait_idle(100000);
    if (dev_held_pauses < 40) fail($sformatf("device paused %0d times while held, expected 40", dev_held_pauses));
    if (dev_results_ok - ok_before != 1) fail("device FIS not answered with R_OK");
    dev_hold_latency       = 0;
    dev_held_pause_percent = 0;
    traffic(3, 100);
    wait_idle(100000);
  endtask

  // COMINIT FROM THE DEVICE
  // Called just after a rising rxclk edge. The pins carry zero words during the burst, and D10.2 from the device's
  // out of band state after it, until the host's COMWAKE restarts the link.
  task automatic device_cominit(input int burst);
    force rx_data = 16'h0000;
    force rx_charisk = 2'b00;
    rx_cominit = 1'b1;
    dev_state = DEV_OOB;
    dev_oob_cominit_sent = 1;
    dev_oob_comwake_sent = 0;
    host_comwake_done = 0;
    repeat (burst) @(posedge rxclk);
    #0.2;
    rx_cominit = 1'b0;
    release rx_data;
    release rx_charisk;
    dev_oob_timer = 0;
  endtask

  // COMINIT INSIDE A DEVICE FIS
  // The device stops its frame at a dword boundary and raises COMINIT at once, with zero words on the pins for the
  // burst and D10.2 after it. Every dword that reaches the core must be one that the device sent, in its own place.
  logic [31:0] cut_words[$];
  int          cut_sent = 0;
  bit          cut_check = 0;
  bit          cut_ended = 0;
  int          cut_pair = 0;

  always @(posedge core_clk) begin
    if (cut_check && rx_pair_valid && rx_pair_ready) begin
      int dwords;
      if (rx_pair_sof) cut_pair = 0;
      dwords = rx_pair_eof ? rx_pair_dwords - 2 * cut_pair : 2;
      for (int half = 0; half < 2 && half < dwords; half++) begin
        int index;
        index = 2 * cut_pair + half;
        if (index >= cut_sent) begin
          fail($sformatf("dword %0d of a FIS cut by COMINIT reached the core, the device sent %0d", index, cut_sent));
        end else if (rx_pair_data[32 * half +: 32] !== cut_words[index]) begin
          fail($sformatf("dword %0d of a FIS cut by COMINIT is %h, the device sent %h", index,
                         rx_pair_data[32 * half +: 32], cut_words[index]));
        end
      end
      cut_pair++;
      if (rx_pair_eof && rx_pair_good) fail("a FIS cut by COMINIT reached the core as good");
      if (rx_pair_eof) cut_ended = 1;
    end
  end

  task automatic cominit_in_device_frame(input int sent, input int burst);
    int events_before;
    rx_check = 0;
    device_queue_frame(2049, 0, 0, -1, -1, 0);
    cut_words = dev_queue[dev_queue.size() - 1].words;
    cut_sent = cut_words.size();
    cut_ended = 0;
    cut_check = 1;

    // Cut where the next dword would begin
    do @(negedge rxclk);
    while (!(dev_state == DEV_TX_DATA && dev_index >= sent && !dev_second));
    cut_sent = dev_index;
    events_before = cominit_count;
    @(posedge rxclk);
    #0.2;
    device_cominit(burst);

    // The port aborts on the COMINIT event and flushes
    wait (cominit_count != events_before);
    if (!cut_ended) fail($sformatf("a FIS cut by COMINIT after %0d dwords had not ended when the port aborted", cut_sent));
    set_flush(1'b1);
    wait (flush_ack);
    cut_check = 0;
    wait_core(20);
    set_flush(1'b0);
    rx_got.delete();
    rx_pair_index = 0;
    wait_link_up(400000);
    wait_core(100);
    rx_check = 1;
  endtask

  task automatic test_cominit_frame();
    for (int trial = 0; trial < 3; trial++) begin
      cominit_in_device_frame($urandom_range(20, 1950), $urandom_range(20, 60));
    end
    traffic(3, 100);
    wait_idle(100000);
  endtask

  // ALIGN PAIRS FROM THE HOST
  // Once the host has sent a primitive other than ALIGN after electrical idle, ALIGN goes out only in pairs. A run cut
  // short by electrical idle is counted, not judged.
  logic [15:0] pair_low;
  bit          pair_low_k;
  realtime     pair_low_time;
  bit          pair_second = 0;
  bit          pair_host_up = 0;
  int          align_run = 0;
  realtime     align_run_time;                  // first word of the current ALIGN run
  realtime     align_pair_time = 0;             // first word of the last whole pair
  realtime     align_pair_period = 0;
  int          align_runs_cut = 0;              // odd runs ended by electrical idle with the link up
  realtime     elecidle_time = 0;
  event        align_pair_seen;

  always @(posedge txclk_fwd) begin
    if (tx_elecidle) begin
      if (pair_host_up) begin
        elecidle_time = $realtime;
        if (align_run % 2 == 1) align_runs_cut++;
      end
      align_run    = 0;
      pair_host_up = 0;
      pair_second  = 0;
    end else if (tx_charisk[0] || !pair_second) begin
      pair_low      = tx_data;
      pair_low_k    = tx_charisk[0];
      pair_low_time = $realtime;
      pair_second   = 1;
    end else begin
      pair_second = 0;
      if (pair_low_k && {tx_data, pair_low} == P_ALIGN) begin
        if (align_run == 0) align_run_time = pair_low_time;
        align_run++;
        if (align_run == 2 && pair_host_up) begin
          if (align_pair_time > 0) align_pair_period = align_run_time - align_pair_time;
          align_pair_time = align_run_time;
          -> align_pair_seen;
        end
      end else begin
        if (pair_host_up && align_run % 2 == 1) fail($sformatf("host sent %0d ALIGN in a row with the link up", align_run));
        if (pair_low_k) pair_host_up = 1;
        align_run = 0;
      end
    end
  end

  // One COMINIT whose end is placed, from the measured latency to electrical idle, so that the pins would go idle
  // right after the first ALIGN of the next pair, and then moved by offset_ns.
  task automatic cominit_at_align_pair(input realtime latency, input realtime offset_ns, input int burst,
                                       output realtime measured);
    realtime fall;
    realtime start;
    @(align_pair_seen);
    @(align_pair_seen);
    fall  = align_pair_time + align_pair_period + 2 * tx_period - latency + offset_ns;
    start = fall - burst * rx_period;
    if (start > $realtime) #(start - $realtime);
    @(posedge rxclk);
    #0.2;
    device_cominit(burst);
    fall = $realtime;
    wait (elecidle_time > fall);
    measured = elecidle_time - fall;
    wait_link_up(400000);
    wait_core(1200);
  endtask

  task automatic test_align_pairs();
    realtime latency;
    realtime measured;
    int trials;

    // Latency from the end of the burst to electrical idle at the pins
    cominit_at_align_pair(-100.0, 0.0, 30, latency);

    // Ends spread over three phy_txclk cycles each side of the pair
    trials = 0;
    for (int step = -6; step <= 6 && align_runs_cut < 3; step++) begin
      cominit_at_align_pair(latency, step * tx_period / 2.0, $urandom_range(20, 40), measured);
      trials++;
    end
    $display("%0d COMINIT bursts, %0d met the start of an ALIGN pair", trials, align_runs_cut);
    if (align_runs_cut == 0) fail("no COMINIT met the start of an ALIGN pair");

    traffic(3, 100);
    wait_idle(100000);
  endtask
