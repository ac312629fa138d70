  // FIS VERDICT CASES
  task automatic verdict_cases();
    dropped_fis_not_copied();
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
