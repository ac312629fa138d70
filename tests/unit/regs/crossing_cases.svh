  // LINK DOMAIN RESET WITH core_clk STOPPED
  // The link is up again before core_clk runs, so the port sees only its
  // receive crossing go down and come back, with link_up high throughout.
  task automatic crossing_down_link_up(input int p);
    write_register(port_address(p, 7'h30), 32'hFFFF_FFFF);
    write_register(port_address(p, 7'h10), 32'hFFFF_FFFF);
    @(negedge clk);
    link_ready[p] = 1'b0;
    cycles(6);
    link_ready[p] = 1'b1;
    pulse_cominit(p);
    cycles(3);
    expect_register(port_address(p, 7'h30), 32'h0401_0200, "SERR DIAG.X, DIAG.N and ERR.C after the crossing went down");
    expect_register(port_address(p, 7'h10), 32'h0040_0040, "IS PCS and PRCS after the crossing went down");

    send_d2h(p, 8'h50, 8'h00, 1'b0, 32'hEB14_0101);
    cycles(2);
    expect_register(port_address(p, 7'h24), 32'hEB14_0101, "signature of the first D2H after the crossing came back");
    expect_register(port_address(p, 7'h20), 32'h0000_0050, "TFD after that signature");
    write_register(port_address(p, 7'h30), 32'hFFFF_FFFF);
    expect_register(port_address(p, 7'h10), 32'h0000_0000, "IS clear with SERR");
  endtask
