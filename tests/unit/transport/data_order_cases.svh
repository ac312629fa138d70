  // WRITE DATA AHEAD OF A NEW COMMAND
  // A DMA Setup FIS with A set asks for write data while the walker still
  // writes the data of a read, so its context waits for the write-back. A
  // command offered meanwhile must reach the link after the Data FIS.
  task automatic write_data_before_command();
    int frames;
    begin_section("write data ahead of a new command");
    issue(11, 1'b1, 1'b1, 4, CTBA_BASE + 64'hB00, 8'h61, 0);
    issue(12, 1'b1, 1'b0, 4, CTBA_BASE + 64'hC00, 8'h60, 0);
    walker_write_latency = 150;
    dma_setup(12, 512, 1'b1, 1'b0, CTBA_BASE + 64'hC00, 4);
    make_data(12, tag_position[12], 512);
    send_fis(fis, 1'b1, 4);
    dma_setup(11, 512, 1'b0, 1'b1, CTBA_BASE + 64'hB00, 4);
    while (!u_transport.data_request) @(negedge clk);
    check(!u_transport.context_current, "write context already current, the case is not reached");

    frames = tx_frames.size();
    cfis_data <= {64'd0, 32'h0000_6800, 32'd0, 32'h0060_8027};
    cfis_slot <= 5'd13;
    cfis_ncq <= 1'b1;
    cfis_write <= 1'b0;
    cfis_prdtl <= 16'd4;
    cfis_ctba <= CTBA_BASE + 64'hD00;
    cfis_valid <= 1'b1;
    tag_position[13] = 0;
    @(negedge clk);
    while (!cfis_ready) @(negedge clk);
    @(negedge clk);
    cfis_valid <= 1'b0;
    while (!cfis_sent) @(negedge clk);
    check(tx_frames.size() == frames + 2, "command FIS is not the second frame sent after it was offered");
    if (tx_frames.size() >= frames + 1) begin
      check(tx_frames[frames][0] == 32'h46, $sformatf("frame after the DMA Setup FIS has type %02h, expected a Data FIS",
                                                      tx_frames[frames][0][7:0]));
    end

    make_sdb(32'h0000_1800, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);
    walker_write_latency = 20;
    end_section();
  endtask
