  // COMMAND CONTEXT CASES
  // ci and sact stand for PxCI and PxSACT. Outside these cases they stay all
  // ones, so that a tag is outstanding from its issue on.
  task automatic finish_tag(input int slot);
    ci[slot] = 1'b0;
    sact[slot] = 1'b0;
    wait_cycles(4);
  endtask

  task automatic wait_rx_settled(input int limit = 4000);
    int waited;
    waited = 0;
    while (((rx_head != rxq_tail) || (u_transport.rx_state != 0)) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
  endtask

  // A FIS that finds no command is reported on ev_error[0] and gives the walker nothing
  task automatic expect_refused(input int errors_before, input int errors, input int position, input string what);
    check(error_events[0] == errors_before + errors,
          $sformatf("%s: %0d ev_error[0] pulses, expected %0d", what, error_events[0] - errors_before, errors));
    check(walker_position == position, $sformatf("%s reached the walker", what));
  endtask

  task automatic data_after_completion();
    int errors_before;
    int position;
    begin_section("device FIS after their command completed");

    // Data FIS after a non-queued read
    issue(15, 1'b0, 1'b0, 4, CTBA_BASE + 64'h3F00, 8'h25, 4);
    make_data(15, 0, 2048);
    send_fis(fis, 1'b1);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    finish_tag(15);
    errors_before = error_events[0];
    position = walker_position;
    make_data(15, 2048, 256);
    send_fis(fis, 1'b1);
    wait_rx_settled();
    expect_refused(errors_before, 1, position, "a Data FIS after a READ DMA EXT completed");

    // DMA Setup and Data FIS for an NCQ tag that its SDB cleared
    issue(16, 1'b1, 1'b0, 4, CTBA_BASE + 64'h4000, 8'h60, 0);
    dma_setup(16, 2048, 1'b1, 1'b0, CTBA_BASE + 64'h4000, 4);
    make_data(16, 0, 2048);
    send_fis(fis, 1'b1);
    make_sdb(32'h0001_0000, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    finish_tag(16);
    errors_before = error_events[0];
    position = walker_position;
    make_dma_setup(16, 256, 1'b1, 1'b0);
    send_fis(fis, 1'b1);
    copies_sent++;
    make_data(16, 2048, 256);
    send_fis(fis, 1'b1);
    wait_rx_settled();
    expect_refused(errors_before, 2, position, "a DMA Setup and Data FIS for a finished NCQ tag");

    // Data FIS after a non-queued write
    issue(17, 1'b0, 1'b1, 1, CTBA_BASE + 64'h4100, 8'h35, 1);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(17, 0, 512);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    finish_tag(17);
    errors_before = error_events[0];
    position = walker_position;
    make_data(17, 512, 64);
    send_fis(fis, 1'b1);
    wait_rx_settled();
    expect_refused(errors_before, 1, position, "a Data FIS after a WRITE DMA EXT completed");

    ci = '1;
    sact = '1;
    end_section();
  endtask

  // A non-queued command with PRDTL 0 gets a context like any other
  task automatic expect_command_context(input int slot, input longint ctba, input bit write);
    context_expect_t expect_context;
    tag_position[slot] = 0;
    expect_context.tag = slot;
    expect_context.ctba = ctba;
    expect_context.prdtl = 0;
    expect_context.position = 0;
    expect_context.dir = !write;
    expect_context.cancel = 1'b0;
    context_expected.push_back(expect_context);
  endtask

  task automatic empty_table();
    int errors_before;
    begin_section("non-queued commands with PRDTL 0");

    // READ DMA EXT: the data goes to the walker, which finds the table used up
    expect_command_context(18, CTBA_BASE + 64'h4200, 1'b0);
    issue(18, 1'b0, 1'b0, 0, CTBA_BASE + 64'h4200, 8'h25, 4);
    errors_before = error_events[0];
    make_data(18, 0, 2048);
    send_fis(fis, 1'b1);
    wait_rx_settled();
    check(error_events[0] == errors_before, "the Data FIS of a READ DMA EXT with PRDTL 0 was refused");
    check(walker_position == 2048, "the Data FIS of a READ DMA EXT with PRDTL 0 did not reach the walker");
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();

    // WRITE DMA EXT and WRITE SECTORS: the walker is asked for the data
    expect_command_context(19, CTBA_BASE + 64'h4300, 1'b1);
    issue(19, 1'b0, 1'b1, 0, CTBA_BASE + 64'h4300, 8'h35, 4);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(19, 0, 2048);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    expect_command_context(24, CTBA_BASE + 64'h4400, 1'b1);
    issue(24, 1'b0, 1'b1, 0, CTBA_BASE + 64'h4400, 8'h30, 1);
    make_pio_setup(512, 1'b0, 8'h50);
    send_fis(fis, 1'b1);
    expect_event(2);
    expect_data_fis(24, 0, 512);
    wait_events_done();
    check(context_expected.size() == 0, "a command with PRDTL 0 offered no context");
    end_section();
  endtask

  // DMA Activate and PIO Setup for data-out with no command, then a write
  // that must send its data only when its own DMA Activate asks
  task automatic request_without_command();
    int errors_before;
    int frames;
    begin_section("DMA Activate and PIO Setup with no command");
    ci = '0;
    sact = '0;
    wait_cycles(4);
    errors_before = error_events[0];
    frames = tx_frames.size();
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    wait_rx_settled();
    check(error_events[0] == errors_before + 1, "a DMA Activate FIS with no command was not reported");
    make_pio_setup(512, 1'b0, 8'h50);
    send_fis(fis, 1'b1);
    copies_sent++;
    wait_rx_settled();
    check(error_events[0] == errors_before + 2, "a PIO Setup FIS for data-out with no command was not reported");
    check(tx_frames.size() == frames, "data sent with no command");
    ci = '1;
    sact = '1;

    issue(25, 1'b0, 1'b1, 1, CTBA_BASE + 64'h4500, 8'h35, 1);
    wait_cycles(300);
    check(tx_frames.size() == frames + 1, "a WRITE DMA EXT sent data before the device asked for it");
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(25, 0, 512);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    check(error_events[0] == errors_before + 2, "the write after the stray FIS reported an error");
    end_section();
  endtask

  task automatic context_cases();
    data_after_completion();
    empty_table();
    request_without_command();
  endtask
