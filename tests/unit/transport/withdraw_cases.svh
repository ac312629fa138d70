  // COMMAND WITHDRAWN FOR WRITE DATA
  // The link model keeps a command frame in its buffer, as after an X_RDY
  // collision, and holds it once the device's FIS has come in. Since that
  // FIS asks for write data, the command must be withdrawn and sent again
  // after the Data FIS, and it is accepted from the engine only once.
  int cfis_ready_pulses = 0;

  always @(posedge clk) begin
    if (cfis_ready) cfis_ready_pulses++;
    if (tx_hold && tx_release) tx_hold <= 1'b0;
  end

  task automatic answer_withdrawal();
    wait_cycles(6);
    tx_withdraw_done <= 1'b1;
    while (tx_withdraw_req) @(negedge clk);
    wait_cycles(3);
    tx_withdraw_done <= 1'b0;
  endtask

  task automatic command_withdrawn_for_data();
    logic [31:0] command [$];
    int frames;
    int pulses;
    int waited;
    begin_section("command withdrawn for write data");
    issue(19, 1'b1, 1'b1, 4, CTBA_BASE + 64'h1300, 8'h61, 0);
    frames = tx_frames.size();
    pulses = cfis_ready_pulses;

    // Command written to the buffer but not sent
    offer_command();
    @(negedge clk);
    while (!cfis_ready) @(negedge clk);
    @(negedge clk);
    cfis_valid <= 1'b0;
    while (tx_frames.size() == frames) @(negedge clk);
    command = tx_frames.pop_back();
    void'(tx_frame_dwords.pop_back());
    void'(tx_done_at.pop_back());

    // DMA Setup with A set received, then the hold
    rx_receiving <= 1'b1;
    dma_setup(19, 512, 1'b0, 1'b1, CTBA_BASE + 64'h1300, 4);
    while (rx_link_free > cycle) @(negedge clk);
    wait_cycles(6);
    rx_receiving <= 1'b0;
    tx_hold <= 1'b1;

    waited = 0;
    while (!tx_withdraw_req && (waited < 400)) begin
      check(!tx_release, "held command FIS released while write data is owed");
      @(negedge clk);
      waited++;
    end
    check(tx_withdraw_req, "held command FIS not withdrawn");
    if (tx_withdraw_req) begin
      answer_withdrawal();
    end else begin
      // The link sends what it holds.
      tx_frames.push_back(command);
      tx_frame_dwords.push_back(5);
      tx_done_at.push_back(cycle + 12);
      tx_hold <= 1'b0;
    end

    while (!cfis_sent) @(negedge clk);
    waited = 0;
    while ((tx_frames.size() < frames + 2) && (waited < 2000)) begin
      @(negedge clk);
      waited++;
    end
    check(!tx_hold, "hold not released");
    check(cfis_ready_pulses == pulses + 1, "command accepted more than once");
    check(tx_frames.size() == frames + 2, "Data FIS and command FIS not both sent");
    if (tx_frames.size() == frames + 2) begin
      check(tx_frames[frames][0] == 32'h46, $sformatf("first frame after the DMA Setup FIS has type %02h, expected a Data FIS",
                                                      tx_frames[frames][0][7:0]));
      check(tx_frames[frames + 1][0:4] == command[0:4], "command FIS sent again differs from the one withdrawn");
    end

    make_sdb(32'h0008_0000, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);

    // A FIS that asks for no data releases the held command at once.
    frames = tx_frames.size();
    offer_command();
    @(negedge clk);
    while (!cfis_ready) @(negedge clk);
    @(negedge clk);
    cfis_valid <= 1'b0;
    while (tx_frames.size() == frames) @(negedge clk);
    command = tx_frames.pop_back();
    void'(tx_frame_dwords.pop_back());
    void'(tx_done_at.pop_back());
    rx_receiving <= 1'b1;
    make_d2h(8'h50, 8'h00, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    while (rx_link_free > cycle) @(negedge clk);
    wait_cycles(6);
    rx_receiving <= 1'b0;
    tx_hold <= 1'b1;
    waited = 0;
    while (tx_hold && (waited < 100)) begin
      check(!tx_withdraw_req, "command FIS withdrawn for a FIS that asks for no data");
      @(negedge clk);
      waited++;
    end
    check(!tx_hold, "hold not released after a Register FIS");
    tx_frames.push_back(command);
    tx_frame_dwords.push_back(5);
    tx_done_at.push_back(cycle + 12);
    while (!cfis_sent) @(negedge clk);
    check(cfis_sent_ok, "released command FIS not reported as sent");
    make_sdb(32'h0001_0000, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);
    end_section();
  endtask

  // COMMAND BETWEEN TWO RECEIVED FIS
  // A DMA Setup FIS with A set waits in the receive buffer behind a Register
  // FIS and is counted only a cycle after that FIS's last pair is taken. A
  // command offered all along must not start in that cycle.
  task automatic command_between_received_fis();
    int frames;
    int first;
    begin_section("command between two received FIS");
    issue(20, 1'b1, 1'b1, 4, CTBA_BASE + 64'h1400, 8'h61, 0);
    frames = tx_frames.size();

    rx_receiving <= 1'b1;
    offer_command();
    first = rxq_tail;
    make_d2h(8'h40, 8'h00, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    for (int p = first; p < rxq_tail; p++) begin
      rxq_arrive[p] = cycle + 10;
      rxq_mark[p] = cycle + 10;
    end
    first = rxq_tail;
    dma_setup(20, 512, 1'b0, 1'b1, CTBA_BASE + 64'h1400, 4);
    for (int p = first; p < rxq_tail; p++) begin
      rxq_arrive[p] = 1 << 30;
      rxq_mark[p] = 1 << 30;
    end
    while (!rx_pair_valid) @(negedge clk);
    rx_receiving <= 1'b0;

    @(negedge clk);
    while (!(rx_pair_valid && rx_pair_ready && rx_pair_eof && (rx_head == first - 1))) @(negedge clk);
    for (int p = first; p < rxq_tail; p++) begin
      rxq_arrive[p] = cycle + 2;
      rxq_mark[p] = cycle + 2;
    end
    rx_link_free = cycle + 2;
    expect_data_then_command(frames);

    make_sdb(32'h0010_0000, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);
    end_section();
  endtask
