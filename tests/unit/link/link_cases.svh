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
