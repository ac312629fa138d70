// PRDTL 0
// A table with no entries is used up from the start. Read data is an overflow (IFS and OFS) and nothing is
// written; a DMA Activate asks for data that the table cannot give (IFS alone).
task automatic empty_table_case(int port, bit write_data);
  ahci_command command;
  string what;
  what = $sformatf("a %s DMA command with PRDTL 0", write_data ? "write" : "read");
  command = software[port].make_command(software[port].free_slot(), KIND_DMA, write_data, 2, PRD_FIXED, 512);
  command.prds.delete();
  software[port].errors_allowed = 1;
  software[port].expect_abort();
  writes_watched[port] = 1;
  software[port].issue(command);
  software[port].expect_status(command.overflow_status(), 32'h0, what);
  registers.expect_value(port_address(port, PXIS), command.overflow_status(), (32'h1 << IS_IFS) | (32'h1 << IS_OFS),
                         $sformatf("after %s", what));
  software[port].recover();
  writes_watched[port] = 0;
  software[port].errors_allowed = 0;
  software[port].run_one(KIND_DMA, write_data, 2);
endtask

// STRAY DATA REQUESTS
// A DMA Activate, or a PIO Setup FIS for host-to-device data, with no command in progress is reported and
// dropped. The write that follows must carry its own data and nothing of the stray request.
task automatic stray_request_case(int port, bit pio);
  bit ok;
  string what;
  what = pio ? "a PIO Setup FIS for host-to-device data with no command" : "a DMA Activate FIS with no command";
  software[port].errors_allowed = 1;
  software[port].expect_abort();
  if (pio)
    send_fis(port, pio_setup_fis(0, 0, 8'h58, 8'h50, 16'd512), ok);
  else
    send_fis(port, dma_activate_fis(), ok);
  software[port].expect_status(32'h1 << IS_IFS, 32'h1 << SERR_ERR_P, what);
  expect_task_file(port, 16'h0050, what);
  software[port].recover(0);
  software[port].errors_allowed = 0;
  software[port].run_one(KIND_DMA, 1, 4);
  software[port].run_one(KIND_PIO, 1, 1);
endtask

// PIO BLOCKS IN FIS ORDER
// The copies of a PIO Setup FIS with E_Status D0h and of the Register D2H FIS (51h, error 40h) that follows its data
// are answered late, so both events reach the port registers a few cycles apart. The block ends first, and PxTFD
// then takes the Register D2H FIS.
task automatic pio_copies_late_case(int port);
  ahci_command command;
  dword_queue_t setup;
  dword_queue_t register_fis;
  string what;
  what = "a Register D2H FIS after a PIO block, both copies answered late";
  fill_area(port);
  issue_silent(port, 2, command);
  software[port].errors_allowed = 1;
  held_response_id = 5 + port;
  setup = pio_walk_fis(port, 8'h58, 8'h00, 8'hD0, 16'd512);
  send_good_fis(port, setup, "a PIO Setup FIS of 512 bytes");
  send_good_fis(port, data_fis(payload_pattern(port, 2, 128)), "the Data FIS of a PIO block");
  register_fis = d2h_walk_fis(port, 8'h51, 8'h40);
  send_good_fis(port, register_fis, "a Register D2H FIS");
  wait_core(300);
  held_response_id = -1;
  software[port].wait_register(PXIS, 32'h1 << IS_DHRS, 32'h1 << IS_DHRS, 20_000.0, $sformatf("DHRS after %s", what));
  expect_task_file(port, 16'h4051, what);
  registers.expect_value(port_address(port, PXIS), (32'h1 << IS_PSS) | (32'h1 << IS_TFES),
                         (32'h1 << IS_PSS) | (32'h1 << IS_TFES), $sformatf("after %s", what));
  note_copy(port, 'h20, setup);
  expect_copy(port, 'h40, register_fis, what);
  software[port].stop();
  software[port].start(0);
  software[port].errors_allowed = 0;
endtask

// Two PIO blocks of one command, I only in the first, with the data write responses held across both. The first
// block's PSS must not be lost when the second PIO Setup FIS arrives before its end.
task automatic pio_two_blocks_case(int port);
  ahci_command command;
  string what;
  what = "two PIO blocks with their write responses held";
  command = software[port].make_command(3, KIND_PIO, 0, 2, PRD_FIXED, 512);
  command.fields.command_bit = 1'b0;
  issue_silent_command(port, command);
  held_response_id = 3 + port;
  send_good_fis(port, pio_walk_fis(port, 8'h58, 8'h00, 8'h58, 16'd512), "the first PIO Setup FIS");
  send_good_fis(port, data_fis(payload_pattern(port, 3, 128)), "the first Data FIS of a PIO command");
  send_good_fis(port, pio_setup_fis(1, 0, 8'h58, 8'h50, 16'd512), "the second PIO Setup FIS");
  send_good_fis(port, data_fis(payload_pattern(port, 4, 128)), "the second Data FIS of a PIO command");
  wait_core(300);
  held_response_id = -1;
  software[port].wait_register(PXCI, 32'h8, 32'h0, 20_000.0, $sformatf("the end of %s", what));
  expect_task_file(port, 16'h0050, what);
  registers.expect_value(port_address(port, PXIS), 32'h1 << IS_PSS, '1, $sformatf("after %s", what));
  software[port].write(PXIS, 32'hFFFF_FFFF);
  software[port].forget();
endtask

// COMINIT INSIDE A DEVICE DATA FIS
// The device restarts part way through an 8 KB Data FIS. Its model drives zero words for six dwords ahead of its
// COMINIT burst, so the bench raises COMINIT at the pin itself from the first of them, at the dword boundary where the
// frame stops. Every dword of the buffer past the last one sent must keep the fill that software wrote.
task automatic cominit_in_data_case(int port, int after_dwords);
  ahci_command command;
  int sent;
  string what;
  what = $sformatf("a COMINIT after %0d dwords of a Data FIS", after_dwords);
  command = software[port].make_command(software[port].free_slot(), KIND_DMA, 0, 16, PRD_FIXED, 512);
  software[port].errors_allowed = 1;
  software[port].expect_abort();
  software[port].issue(command);

  // The dword chosen last is still sent whole, over the next two falling rxclk edges
  if (port == 0) begin
    wait (u_device0.sending_data_fis && u_device0.frame_index > after_dwords);
    sent = u_device0.frame_index;
    u_device0.start_cominit();
    repeat (3) @(negedge p0_rxclk);
    cominit_early[0] <= 1'b1;
    wait (p0_rx_cominit);
  end
  else begin
    wait (u_device1.sending_data_fis && u_device1.frame_index > after_dwords);
    sent = u_device1.frame_index;
    u_device1.start_cominit();
    repeat (3) @(negedge p1_rxclk);
    cominit_early[1] <= 1'b1;
    wait (p1_rx_cominit);
  end
  cominit_early[port] <= 1'b0;
  software[port].wait_register(PXSERR, 32'h1 << SERR_DIAG_X, 32'h1 << SERR_DIAG_X, 100_000.0,
                               $sformatf("DIAG.X after %s", what));
  software[port].recover();
  software[port].errors_allowed = 0;

  // Frame dword 0 is the header, so payload dword sent - 2 was the last one on the pins
  for (int index = sent - 1; index < 2048; index++) begin
    logic [31:0] value;
    value = memory_read_dword(command.memory_address(4 * index));
    if (value !== 32'hBAD0_BAD0) begin
      fail($sformatf("port %0d: payload dword %0d at %h is %08h after %s, which the device never sent", port, index,
                     command.memory_address(4 * index), value, what));
      break;
    end
  end
  software[port].run_one(KIND_DMA, 0, 4);
endtask

// GHC.HR INSIDE A HOST DATA FIS
// GHC.HR is written while one port is part way through sending 8 KB. The reset must end and both ports come back.
task automatic hba_reset_in_data_case(int sending_port);
  ahci_command command;
  logic [31:0] value;
  real start;
  software[sending_port].errors_allowed = 1;
  command = software[sending_port].make_command(software[sending_port].free_slot(), KIND_DMA, 1, 16, PRD_FIXED, 512);
  software[sending_port].issue(command);
  while (sending_port == 0 ? !(u_device0.receiving_data_fis() && u_device0.host_data_dwords >= 700)
                           : !(u_device1.receiving_data_fis() && u_device1.host_data_dwords >= 700))
    wait_core(1);
  abort_window = '{1, 1};
  registers.write(GHC, 32'h0000_0001);
  start = $realtime;
  do begin
    registers.read(GHC, value);
    if ($realtime - start > 20_000.0) begin
      fail("GHC.HR still reads 1 20 us after it was written inside a host Data FIS");
      break;
    end
  end while (value[0]);
  for (int port = 0; port < 2; port++) begin
    registers.expect_value(port_address(port, PXCMD), 32'h0000_0006, 32'h0000_C01F, "after GHC.HR");
    registers.expect_value(port_address(port, PXIS), 32'h0, PXIS_RW1C, "after GHC.HR");
    registers.expect_value(port_address(port, PXCI), 32'h0, '1, "after GHC.HR");
    software[port].forget();
    software[port].errors_allowed = 0;
  end
  start_ports();
  fork
    software[0].run_one(KIND_DMA, 1, 4);
    software[1].run_one(KIND_DMA, 1, 4);
  join
endtask

// R_ERR FOR A HOST DATA FIS IN WTRM AFTER ST WAS CLEARED
// The device holds its answer to the Data FIS of a write, software clears ST meanwhile, and the answer is R_ERR.
// The failed Data FIS still sets ERR.T and INFS.
task automatic data_error_after_stop_case(int port);
  ahci_command command;
  int taken;
  string what;
  what = "R_ERR for a host Data FIS in WTRM after ST was cleared";
  taken = port == 0 ? u_device0.host_frames_taken : u_device1.host_frames_taken;
  software[port].errors_allowed = 1;
  command = software[port].make_command(software[port].free_slot(), KIND_DMA, 1, 2, PRD_FIXED, 512);
  software[port].issue(command);
  if (port == 0)
    wait (u_device0.host_frames_taken != taken);
  else
    wait (u_device1.host_frames_taken != taken);
  device_answer_error_frames[port] = 1;
  device_result_delay_dwords[port] = 400;
  if (port == 0)
    wait (u_device0.delaying_result);
  else
    wait (u_device1.delaying_result);
  software[port].stop();
  software[port].wait_register(PXIS, 32'h1 << IS_INFS, 32'h1 << IS_INFS, 20_000.0, $sformatf("INFS after %s", what));
  registers.expect_value(port_address(port, PXSERR), 32'h1 << SERR_ERR_T, 32'h1 << SERR_ERR_T,
                         $sformatf("after %s", what));
  software[port].comreset();
  software[port].start();
  software[port].errors_allowed = 0;
  software[port].run_one(KIND_DMA, 1, 2);
endtask

// COMMAND FIS HELD IN THE TX BUFFER
// The device answers the host's X_RDY with SYNC, so the command FIS stays in the TX buffer until software clears
// ST. The FIS must then be dropped, CR fall and the port work again. The device never saw the command, so CLO clears
// the BSY of its issue.
task automatic unsent_command_case(int port);
  ahci_command command;
  software[port].errors_allowed = 1;
  device_withhold_rrdy[port] = 1;
  software[port].issue_new(KIND_DMA, 0, 2, PRD_FIXED, 512, command);
  if (port == 0)
    wait (u_device0.host_primitive == X_RDY);
  else
    wait (u_device1.host_primitive == X_RDY);
  wait_core(400);
  software[port].stop();
  device_withhold_rrdy[port] = 0;
  software[port].write(PXCMD, 32'h0000_0018);
  software[port].start(0);
  software[port].errors_allowed = 0;
  software[port].run_one(KIND_DMA, 0, 2);
endtask

// READ-AHEAD OF THE NEXT TAG'S FIRST PRD ENTRY
// The write channel is stalled, so the first tag's payload drains slowly and the second tag's context waits behind
// it. The walker reads that tag's first entry ahead, keeps it until the context is taken and starts the tag from it,
// so the entry is read exactly once.
logic [63:0] watched_entry = '1;
int          watched_reads = 0;

always @(posedge core_clk)
  if (axi_arvalid && axi_arready && axi_araddr == watched_entry)
    watched_reads++;

task automatic read_ahead_case(int port);
  ahci_command first;
  ahci_command second;
  bit ok;
  first = software[port].make_command(5, KIND_NCQ, 0, 1, PRD_FIXED, 512);
  second = software[port].make_command(9, KIND_NCQ, 0, 1, PRD_FIXED, 512);
  fork
    repeat (2) begin
      int tag;
      if (port == 0) begin
        wait (u_device0.queued_order.size() > 0);
        tag = u_device0.queued_order.pop_front();
        u_device0.queued[tag].active = 0;
      end
      else begin
        wait (u_device1.queued_order.size() > 0);
        tag = u_device1.queued_order.pop_front();
        u_device1.queued[tag].active = 0;
      end
    end
    begin
      software[port].issue(first);
      software[port].issue(second);
    end
  join

  watched_entry = second.table_address + 'h80;
  watched_reads = 0;
  awready_stall_percent = 50;
  wready_stall_percent = 85;
  send_good_fis(port, dma_setup_fis(5, 1, 0, 0, 512), "tag 5's DMA Setup FIS");
  if (port == 0)
    u_device0.send_read_data(first.lba, 0, 512, ok);
  else
    u_device1.send_read_data(first.lba, 0, 512, ok);
  if (!ok)
    fail($sformatf("port %0d did not take tag 5's Data FIS", port));
  send_good_fis(port, dma_setup_fis(9, 1, 0, 0, 512), "tag 9's DMA Setup FIS");
  if (port == 0)
    u_device0.send_read_data(second.lba, 0, 512, ok);
  else
    u_device1.send_read_data(second.lba, 0, 512, ok);
  if (!ok)
    fail($sformatf("port %0d did not take tag 9's Data FIS", port));
  send_good_fis(port, set_bits_fis((32'h1 << 5) | (32'h1 << 9), 1), "the Set Device Bits FIS");
  software[port].wait_all();
  awready_stall_percent = 0;
  wready_stall_percent = 0;
  watched_entry = '1;
  if (watched_reads != 1)
    fail($sformatf("port %0d read tag 9's first PRD entry %0d times, expected once", port, watched_reads));
endtask

task automatic test_faults();
  read_latency_cycles = 20;
  write_latency_cycles = 20;
  power_up();
  start_ports();
  fork
    begin
      empty_table_case(0, 0);
      empty_table_case(0, 1);
      stray_request_case(0, 0);
      stray_request_case(0, 1);
      cominit_in_data_case(0, 30);
      cominit_in_data_case(0, 1000);
      data_error_after_stop_case(0);
      unsent_command_case(0);
    end
    begin
      empty_table_case(1, 1);
      empty_table_case(1, 0);
      stray_request_case(1, 1);
      stray_request_case(1, 0);
      cominit_in_data_case(1, 62);
      cominit_in_data_case(1, 500);
      data_error_after_stop_case(1);
      unsent_command_case(1);
    end
  join

  // One port at a time, because the held write responses are chosen by one ID
  for (int port = 0; port < 2; port++) begin
    software[port].stop();
    software[port].start(0);
    pio_copies_late_case(port);
    pio_two_blocks_case(port);
    read_ahead_case(port);
  end

  hba_reset_in_data_case(0);
endtask
