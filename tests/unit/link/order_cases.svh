  // RECEIVE PATH BUSY
  // From the answer to X_RDY until its last pair is taken, a device FIS is
  // always seen by the core as the receiving level or as visible pairs. A
  // FIS that the device saw answered and the core has not yet taken is an
  // error in any cycle that shows neither.
  bit receiving_check = 0;
  int receiving_rises = 0;
  bit receiving_last = 0;
  bit end_taken = 0;                            // the buffer counts the next FIS a cycle later

  always @(posedge core_clk) end_taken <= rx_pair_valid && rx_pair_ready && rx_pair_eof;

  always @(negedge core_clk) begin
    if (receiving_check) begin
      if (rx_receiving && !receiving_last) receiving_rises++;
      if (!rx_receiving && !rx_pair_valid && (rx_pairs_visible == 0) && !end_taken
          && (dev_results_ok + dev_results_err > rx_frames_seen)) begin
        fail($sformatf("%0d answered FIS not taken, and neither receiving nor pairs visible",
                       dev_results_ok + dev_results_err - rx_frames_seen));
      end
    end
    receiving_last = rx_receiving;
  end

  task automatic test_receiving();
    int frames_before;
    frames_before   = rx_frames_seen;
    receiving_check = 1;
    for (int round = 0; round < 4; round++) begin
      rx_ready_percent = (round % 2 == 0) ? 100 : 20;
      dev_collide      = (round >= 2);
      tx_gap_percent   = 10;
      traffic(12, 40);
      wait_idle(200000);
    end
    receiving_check = 0;
    dev_collide     = 0;
    rx_ready_percent = 100;
    if (receiving_rises < rx_frames_seen - frames_before) begin
      fail($sformatf("receiving level rose %0d times for %0d FIS", receiving_rises, rx_frames_seen - frames_before));
    end
    if (rx_receiving) fail("receiving level high with the link idle");
  endtask
