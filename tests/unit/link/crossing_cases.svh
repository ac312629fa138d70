  // RECEIVE RESET WITH core_clk STOPPED
  // The link is up again and the device offers a FIS before core_clk runs.
  // The FIS must wait for the receive crossing, not be answered R_OK and
  // dropped.
  task automatic rx_reset_core_stopped();
    int results_before;
    results_before = dev_results_ok + dev_results_err;
    rx_check = 1;
    @(negedge core_clk);
    force core_clk = 1'b0;
    rxclk_rst_n = 1'b0;
    repeat (16) @(posedge rxclk);
    #0.3 rxclk_rst_n = 1'b1;
    wait (dev_state == DEV_OOB);
    wait (dev_state == DEV_IDLE);
    device_queue_frame(12, 0, 0, -1, -1, 1);
    repeat (1500) @(posedge rxclk);
    if (dev_results_ok + dev_results_err != results_before) begin
      fail("device FIS answered while the receive crossing waited for core_clk");
    end

    release core_clk;
    wait_link_up(400000);
    wait_idle(100000);
  endtask

  // CORE RESET WITH BOTH LINK CLOCKS STOPPED
  // Each round leaves the CRC error toggle, the COMINIT toggle and the done
  // toggle at 1. No event from before the reset may reach the core once
  // the crossings come back up.
  task automatic core_reset_link_clocks_stopped(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int crc_before;
      int cominit_before;
      logic [31:0] words[$];
      crc_before = serr_count[0];
      device_queue_frame(20, 1, 0, -1, -1, 1);
      random_words(words, 5);
      core_send(words);
      wait_idle(100000);
      if (serr_count[0] == crc_before) fail("no CRC error event before the core reset");

      @(negedge rxclk);
      rx_clock_run = 1'b0;
      @(negedge phy_txclk);
      force phy_txclk = 1'b0;
      wait_core(10);
      core_rst_n = 1'b0;
      wait_core(20);
      core_rst_n = 1'b1;
      wait_core(60);
      cominit_before = cominit_count;
      rx_clock_run = 1'b1;
      release phy_txclk;
      repeat (40) begin
        @(negedge core_clk);
        if (dut.u_rx_buffer.serr_event != 3'd0) begin
          fail($sformatf("receive error event %b after the core reset", dut.u_rx_buffer.serr_event));
        end
        if (tx_done) fail($sformatf("tx_done with status %0d after the core reset", tx_done_status));
      end
      if (cominit_count != cominit_before) fail("cominit_event after the core reset before any COMINIT");

      set_flush(1'b1);
      wait (flush_ack);
      set_flush(1'b0);
      rx_expected.delete();
      tx_expected.delete();
      tx_written.delete();
      dev_queue.delete();
      wait_link_up(400000);
      wait_core(100);
    end
  endtask
