  // FIS VERDICT CASES
  task automatic verdict_cases();
    dropped_fis_not_copied();
    errors_after_verdict();
    data_fis_failures();
  endtask

  // DROPPED FIS
  // Every dropped FIS is sent with FRE set, so any copy request counts against it.
  task automatic dropped_fis_not_copied();
    int copies;
    int malformed;
    int damaged;
    begin_section("dropped FIS are not copied");
    copies = copies_accepted;
    malformed = error_events[0];
    damaged = error_events[1];
    make_d2h(8'h50, 8'h00, 1'b0);
    void'(fis.pop_back());
    send_fis(fis, 1'b1);
    make_d2h(8'h50, 8'h00, 1'b0);
    fis.push_back(32'h0000_0005);
    send_fis(fis, 1'b1);
    make_sdb(32'h0000_0000, 1'b0);
    fis.push_back(32'h0000_0007);
    send_fis(fis, 1'b1);
    make_pio_setup(512, 1'b1, 8'h50);
    void'(fis.pop_back());
    send_fis(fis, 1'b1);
    make_d2h(8'h50, 8'h00, 1'b0);
    send_fis(fis, 1'b0);
    make_sdb(32'h0000_0000, 1'b0);
    send_fis(fis, 1'b0);
    make_pio_setup(512, 1'b1, 8'h50);
    send_fis(fis, 1'b0);
    wait_rx_drained();
    wait_cycles(60);
    check(copies_accepted == copies, $sformatf("%0d copies made of dropped FIS", copies_accepted - copies));
    check(error_events[0] == malformed + 4, "a FIS of a wrong length not reported");
    check(error_events[1] == damaged + 3, "a FIS with a bad CRC not reported");

    // The copy of a good FIS ends with its last dword.
    clear_area();
    make_d2h(8'h50, 8'h00, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    make_sdb(32'h0000_0000, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    make_pio_setup(512, 1'b1, 8'h50);
    send_fis(fis, 1'b1);
    expect_event(2);
    wait_events_done();
    check(memory_dword(longint'(fb) + 64'h34) == 32'hEEEE_EEEE, "PIO Setup copy written past its end");
    check(memory_dword(longint'(fb) + 64'h54) == 32'hEEEE_EEEE, "Register D2H copy written past its end");
    check(memory_dword(longint'(fb) + 64'h60) == 32'hEEEE_EEEE, "Set Device Bits copy written past its end");
    end_section();
  endtask

  // CONTENT ERRORS AND THE FIS VERDICT
  // Tag 0 never has a context here. A DMA Setup cut after dword 0 takes its
  // tag from the pad dword, which the receive model fills with zeros.
  task automatic errors_after_verdict();
    int malformed;
    int damaged;
    begin_section("content errors wait for the FIS verdict");
    malformed = error_events[0];
    damaged = error_events[1];
    issue(15, 1'b1, 1'b1, 2, CTBA_BASE + 64'hF00, 8'h61, 0);
    make_dma_setup(0, 512, 1'b1, 1'b0);
    fis = {fis[0]};
    send_fis(fis, 1'b0);
    make_dma_setup(0, 512, 1'b1, 1'b0);
    send_fis(fis, 1'b0);
    make_dma_setup(15, 512, 1'b1, 1'b0);
    send_fis(fis, 1'b0);
    fis = {32'h0000_0027, 32'h0, 32'h0, 32'h0, 32'h0};
    send_fis(fis, 1'b0);
    make_data(0, 0, 64);
    send_fis(fis, 1'b0);
    wait_rx_drained();
    wait_cycles(40);
    check(error_events[0] == malformed, $sformatf("%0d FIS with a bad CRC reported for their contents",
                                                  error_events[0] - malformed));
    check(error_events[1] == damaged + 5, "a FIS with a bad CRC not reported");

    // The same DMA Setup FIS whole and good, for no context and for a context of the other direction
    malformed = error_events[0];
    damaged = error_events[1];
    clear_area();
    make_dma_setup(0, 512, 1'b1, 1'b0);
    send_fis(fis, 1'b1);
    copies_sent++;
    make_dma_setup(15, 512, 1'b1, 1'b0);
    send_fis(fis, 1'b1);
    copies_sent++;
    wait_rx_drained();
    wait_cycles(60);
    check(error_events[0] == malformed + 2, "a DMA Setup FIS for a tag without its context not reported");
    check(error_events[1] == damaged, "a good DMA Setup FIS reported as damaged");
    for (int d = 0; d < 7; d++) begin
      check(memory_dword(longint'(fb) + 64'(4 * d)) == fis[d], $sformatf("DMA Setup copy dword %0d", d));
    end
    check(memory_dword(longint'(fb) + 64'h1C) == 32'hEEEE_EEEE, "DMA Setup copy written past its end");

    // A Data FIS of 2,051 dwords, once with a bad CRC and once good
    malformed = error_events[0];
    damaged = error_events[1];
    issue(24, 1'b0, 1'b0, 40, CTBA_BASE + 64'h1C00, 8'hC8, 40);
    make_data(24, 0, 8200);
    send_fis(fis, 1'b0);
    make_data(24, 8200, 8200);
    send_fis(fis, 1'b1);
    wait_rx_drained();
    wait_cycles(40);
    check(error_events[0] == malformed + 1, "a Data FIS too long not reported once");
    check(error_events[1] == damaged + 1, "a Data FIS too long with a bad CRC not reported");
    end_section();
  endtask

  // HOST DATA FIS FAILURES
  // One result pulse from the link, given in place of the link model's own.
  task automatic link_result(input logic [1:0] status);
    tx_done <= 1'b1;
    tx_done_status <= status;
    @(negedge clk);
  endtask

  // A non-queued write of one Data FIS, stopped once its last pair is in the TX buffer
  task automatic data_fis_then_abort(input int slot, input int sectors);
    issue(slot, 1'b0, 1'b1, sectors, CTBA_BASE + 64'h1000 + 64'(128 * slot), 8'hCA, sectors);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    while (!(tx_pair_valid && tx_pair_ready && tx_pair_eof)) @(negedge clk);
    @(negedge clk);
    port_abort <= 1'b1;
    wait_cycles(5);
  endtask

  task automatic abort_done();
    while (!transport_idle || !pos_idle) @(negedge clk);
    walker_active <= 1'b0;
    wait_cycles(4);
    port_abort <= 1'b0;
    @(negedge clk);
  endtask

  task automatic data_fis_failures();
    int damaged;
    begin_section("host Data FIS failures");

    // SYNC from the device while the TX buffer still fills
    tx_capacity = 12;
    walker_read_latency = 3;
    walker_read_gap = 0;
    issue(16, 1'b0, 1'b1, 16, CTBA_BASE + 64'h1800, 8'hCA, 16);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    while (!((u_transport.tx_state == 3'd4) && (tx_frame.size() >= 64))) @(negedge clk);
    damaged = error_events[1];
    link_result(2'd2);
    wait_cycles(4);
    check(error_events[1] == damaged + 1, "a Data FIS ended by SYNC while the TX buffer filled not reported");
    port_abort <= 1'b1;
    abort_done();
    tx_capacity = 256;
    walker_read_latency = 10;
    walker_read_gap = 2;

    // R_ERR, and then an aborted result, for a Data FIS in WTRM during a port abort
    data_fis_then_abort(17, 1);
    damaged = error_events[1];
    link_result(2'd1);
    wait_cycles(4);
    check(error_events[1] == damaged + 1, "R_ERR for a Data FIS during a port abort not reported");
    abort_done();
    data_fis_then_abort(18, 1);
    damaged = error_events[1];
    link_result(2'd2);
    wait_cycles(4);
    check(error_events[1] == damaged, "a Data FIS aborted by the port's own abort reported as failed");
    abort_done();

    // A Data FIS lost with no result leaves nothing behind for the next command FIS
    data_fis_then_abort(19, 1);
    abort_done();
    damaged = error_events[1];
    tx_status_next = 2'd1;
    expect_command_context(25, 64'd0, 1'b0);
    issue(25, 1'b0, 1'b0, 0, 64'd0, 8'hEC, 1, 1'b0);
    tx_status_next = 2'd0;
    check(error_events[1] == damaged, "R_ERR for a command FIS reported as a failed Data FIS");
    end_section();
  endtask
