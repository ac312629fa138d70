  // PIO SETUP ORDER
  task automatic pulse_pio(input int p, input bit device_to_host, input bit interrupt, input logic [7:0] end_status);
    @(negedge clk);
    ev_pio[p] = 1'b1;
    ev_pio_status[p] = 8'h58;
    ev_pio_e_status[p] = end_status;
    ev_pio_irq[p] = interrupt;
    ev_pio_count[p] = 16'd512;
    ev_pio_dir[p] = device_to_host;
    @(negedge clk);
    ev_pio[p] = 1'b0;
  endtask

  // The port comes out of the core reset with the link up
  task automatic pio_port_start(input int p);
    send_d2h(p, 8'h50, 8'h00, 1'b0, 32'h0);
    write_register(port_address(p, 7'h00), list_address(p)[31:0]);
    write_register(port_address(p, 7'h04), list_address(p)[63:32]);
    write_register(port_address(p, 7'h14), 32'hFFFF_FFFF);
    write_register(port_address(p, 7'h30), 32'hFFFF_FFFF);
    write_register(port_address(p, 7'h10), 32'hFFFF_FFFF);
    write_register(12'h008, 32'h0000_0003);
    write_register(port_address(p, 7'h18), 32'h0000_0011);
  endtask

  task automatic pio_issue(input int p, input int slot, input bit write);
    int taken;
    taken = taken_slot[p].size();
    build_command(p, slot, write, 1'b0, 16'd1);
    prdbc[p] = 32'd0;
    write_register(port_address(p, 7'h38), 32'h1 << slot);
    wait_taken(p, taken + 1, 500);
  endtask

  // READ SECTORS of three sectors with I in the first PIO Setup FIS only. The
  // writes of each sector are still open when those of the next one start,
  // so data_writes_open reaches zero only after the last sector.
  task automatic pio_interrupt_first_block(input int p);
    write_register(12'h004, 32'h0000_0002);
    pio_issue(p, 5, 1'b0);
    pulse_pio(p, 1'b1, 1'b1, 8'h58);
    data_writes_open[p] = 6'd2;
    prdbc[p] = 32'd512;
    cycles(20);
    pulse_pio(p, 1'b1, 1'b0, 8'h58);
    prdbc[p] = 32'd1024;
    cycles(20);
    pulse_pio(p, 1'b1, 1'b0, 8'h50);
    prdbc[p] = 32'd1536;
    cycles(20);
    data_writes_open[p] = 6'd0;
    cycles(100);
    expect_register(port_address(p, 7'h38), 32'h0000_0000, "PIO data-in of three sectors complete");
    expect_register(port_address(p, 7'h20), 32'h0000_0050, "TFD from the last E_Status");
    expect_register(port_address(p, 7'h10), 32'h0000_0002, "PSS for the first of three PIO Setup FIS");
    expect_register(12'h008, 32'h1 << p, "IS.IPS from PSS");
    check(irq == 1'b1, "irq with GHC.IE and PSS");

    write_register(port_address(p, 7'h10), 32'hFFFF_FFFF);
    write_register(12'h008, 32'h0000_0003);
    write_register(12'h004, 32'h0000_0000);
  endtask

  // READ SECTORS ended after its first sector by a Register D2H FIS with ERR,
  // whose event comes two cycles after that of the PIO Setup FIS
  task automatic pio_in_error_copies_late(input int p);
    pio_issue(p, 4, 1'b0);
    prdbc[p] = 32'd512;
    cycles(10);
    pulse_pio(p, 1'b1, 1'b1, 8'hD0);
    send_d2h(p, 8'h51, 8'h40, 1'b1, 32'h0);
    cycles(4);
    expect_register(port_address(p, 7'h20), 32'h0000_4051, "TFD from a Register D2H FIS with ERR two cycles after a PIO Setup FIS");
    expect_register(port_address(p, 7'h10), 32'h4000_0003, "TFES, PSS and DHRS");

    write_register(port_address(p, 7'h18), 32'h0000_0010);
    cycles(40);
    write_register(port_address(p, 7'h10), 32'hFFFF_FFFF);
    write_register(12'h008, 32'h0000_0003);
    write_register(port_address(p, 7'h18), 32'h0000_0011);
    write_register(port_address(p, 7'h18), 32'h0000_0019);
  endtask

  // WRITE SECTORS of two sectors. The second sector is sent before the event
  // of its PIO Setup FIS, and the Register D2H FIS event follows two cycles
  // later, as when both FIS copies are answered late.
  task automatic pio_out_copies_late(input int p);
    pio_issue(p, 2, 1'b1);
    pulse_pio(p, 1'b0, 1'b0, 8'hD0);
    cycles(10);
    prdbc[p] = 32'd512;
    cycles(10);
    expect_register(port_address(p, 7'h20), 32'h0000_00D0, "TFD from the E_Status of the first sector");
    prdbc[p] = 32'd1024;
    cycles(10);
    pulse_pio(p, 1'b0, 1'b1, 8'hD0);
    send_d2h(p, 8'h50, 8'h00, 1'b1, 32'h0);
    cycles(100);
    expect_register(port_address(p, 7'h38), 32'h0000_0000, "PIO data-out complete");
    expect_register(port_address(p, 7'h20), 32'h0000_0050, "TFD from a Register D2H FIS two cycles after a PIO Setup FIS");
    write_register(port_address(p, 7'h10), 32'hFFFF_FFFF);

    pio_issue(p, 3, 1'b0);
    send_d2h(p, 8'h50, 8'h00, 1'b0, 32'h0);
    cycles(100);
    expect_register(port_address(p, 7'h38), 32'h0000_0000, "command after the PIO data-out complete");
  endtask

  task automatic pio_setup_order(input int p);
    pio_port_start(p);
    pio_interrupt_first_block(p);
    pio_in_error_copies_late(p);
    pio_out_copies_late(p);
  endtask
