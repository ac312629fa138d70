  // PIO SETUP WITH NO COMMAND
  task automatic wait_copies_answered(input int limit = 2000);
    int waited;
    waited = 0;
    while ((copies_answered < copies_sent) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "FIS copy not answered");
    wait_cycles(20);
  endtask

  task automatic check_pio_copy(input string what);
    for (int d = 0; d < 5; d++) begin
      check(memory_dword(longint'(fb) + 64'h20 + 4 * d) == fis[d],
            $sformatf("%s: copy dword %0d is %h, expected %h", what, d, memory_dword(longint'(fb) + 64'h20 + 4 * d),
                      fis[d]));
    end
  endtask

  task automatic pio_setup_without_command();
    int errors_before;
    int frames;
    begin_section("PIO Setup with no command");
    ci = '0;
    sact = '0;
    wait_cycles(4);
    errors_before = error_events[0];
    frames = tx_frames.size();

    // Both directions are reported and copied, and raise no event
    clear_area();
    make_pio_setup(512, 1'b1, 8'h50);
    send_fis(fis, 1'b1);
    copies_sent++;
    wait_rx_settled();
    wait_copies_answered();
    check(error_events[0] == errors_before + 1, "a PIO Setup FIS for data-in with no command was not reported");
    check_pio_copy("a PIO Setup FIS for data-in with no command");
    clear_area();
    make_pio_setup(512, 1'b0, 8'h50);
    send_fis(fis, 1'b1);
    copies_sent++;
    wait_rx_settled();
    wait_copies_answered();
    check(error_events[0] == errors_before + 2, "a PIO Setup FIS for data-out with no command was not reported once");
    check_pio_copy("a PIO Setup FIS for data-out with no command");
    check(tx_frames.size() == frames, "data sent with no command");
    ci = '1;
    sact = '1;
    errors_before = error_events[0];

    // PIO Setup while the context of its command waits for the walker
    hold_busy = 1'b1;
    issue(26, 1'b0, 1'b0, 1, CTBA_BASE + 64'h4600, 8'h20, 1);
    make_pio_setup(512, 1'b1, 8'h50);
    send_fis(fis, 1'b1);
    expect_event(2);
    make_data(26, 0, 512);
    send_fis(fis, 1'b1);
    wait_cycles(300);
    check(context_expected.size() == 1, "the context of READ SECTORS was taken while the walker was busy");
    hold_busy = 1'b0;
    wait_events_done();
    wait_rx_settled();
    check(walker_position == 512, "the data of READ SECTORS did not reach the walker");
    hold_busy = 1'b1;
    issue(27, 1'b0, 1'b1, 1, CTBA_BASE + 64'h4700, 8'h30, 1);
    make_pio_setup(512, 1'b0, 8'h50);
    send_fis(fis, 1'b1);
    expect_event(2);
    wait_cycles(300);
    check(context_expected.size() == 1, "the context of WRITE SECTORS was taken while the walker was busy");
    hold_busy = 1'b0;
    expect_data_fis(27, 0, 512);
    wait_events_done();
    check(error_events[0] == errors_before, "a PIO Setup FIS during a command was reported");
    end_section();
  endtask

  task automatic stray_cases();
    pio_setup_without_command();
  endtask
