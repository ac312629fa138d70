  // COMMAND BEHIND A RECEIVED FIS
  // Offer an NCQ read in slot 16 at once, without waiting for it to be taken.
  task automatic offer_command();
    cfis_data <= {64'd0, 32'h0000_8000, 32'd0, 32'h0060_8027};
    cfis_slot <= 5'd16;
    cfis_ncq <= 1'b1;
    cfis_write <= 1'b0;
    cfis_prdtl <= 16'd4;
    cfis_ctba <= CTBA_BASE + 64'h1000;
    cfis_valid <= 1'b1;
    tag_position[16] = 0;
  endtask

  // The Data FIS for the write must reach the link ahead of the command.
  task automatic expect_data_then_command(input int frames);
    @(negedge clk);
    while (!cfis_ready) @(negedge clk);
    @(negedge clk);
    cfis_valid <= 1'b0;
    while (!cfis_sent) @(negedge clk);
    check(tx_frames.size() == frames + 2, "command FIS is not the second frame sent after it was offered");
    if (tx_frames.size() >= frames + 1) begin
      check(tx_frames[frames][0] == 32'h46, $sformatf("first frame after the offer has type %02h, expected a Data FIS",
                                                      tx_frames[frames][0][7:0]));
    end
  endtask

  // The device's X_RDY is answered before any of its DMA Setup reaches the
  // receive buffer. The command is offered in that time.
  task automatic command_behind_link_frame();
    int frames;
    begin_section("command behind a FIS on the link");
    issue(14, 1'b1, 1'b1, 4, CTBA_BASE + 64'hE00, 8'h61, 0);
    frames = tx_frames.size();

    rx_receiving <= 1'b1;
    offer_command();
    wait_cycles(24);
    dma_setup(14, 512, 1'b0, 1'b1, CTBA_BASE + 64'hE00, 4);
    while (rx_head != rxq_tail) @(negedge clk);
    wait_cycles(8);
    rx_receiving <= 1'b0;
    expect_data_then_command(frames);

    make_sdb(32'h0000_4000, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);
    end_section();
  endtask

  // A read's Data FIS waits in the receive buffer for its context, with a
  // DMA Setup for a write queued behind it, when the command is offered. The
  // link has finished with both frames.
  task automatic command_behind_buffered_fis();
    int frames;
    begin_section("command behind a FIS in the receive buffer");
    issue(17, 1'b1, 1'b0, 4, CTBA_BASE + 64'h1100, 8'h60, 0);
    issue(18, 1'b1, 1'b1, 4, CTBA_BASE + 64'h1200, 8'h61, 0);
    frames = tx_frames.size();

    hold_busy = 1'b1;
    rx_receiving <= 1'b1;
    dma_setup(17, 512, 1'b1, 1'b0, CTBA_BASE + 64'h1100, 4);
    make_data(17, tag_position[17], 512);
    send_fis(fis, 1'b1, 4);
    dma_setup(18, 512, 1'b0, 1'b1, CTBA_BASE + 64'h1200, 4);
    while (rx_link_free > cycle) @(negedge clk);
    rx_receiving <= 1'b0;
    wait_cycles(4);
    check(rx_head != rxq_tail, "receive buffer already drained, the case is not reached");
    offer_command();
    wait_cycles(40);
    hold_busy = 1'b0;
    expect_data_then_command(frames);

    make_sdb(32'h0006_0000, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);
    end_section();
  endtask
