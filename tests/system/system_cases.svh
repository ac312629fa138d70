// DEVICE FIS
// One attempt of a FIS from the device, whatever the block answers
task automatic send_fis(int port, dword_queue_t fis, output bit ok, input bit retry = 0);
  bit taken;
  taken = 0;
  fork
    if (port == 0)
      u_device0.send(fis, taken, retry);
    else
      u_device1.send(fis, taken, retry);
    wait_core(5000);
  join_any
  disable fork;
  ok = taken;
endtask

task automatic send_good_fis(int port, dword_queue_t fis, string what);
  bit ok;
  send_fis(port, fis, ok, 1);
  if (!ok)
    fail($sformatf("port %0d did not take %s", port, what));
endtask

function automatic dword_queue_t payload_pattern(int port, int tag, int dwords);
  dword_queue_t payload;
  for (int index = 0; index < dwords; index++)
    payload.push_back({8'h3C, port[3:0], tag[3:0], index[15:0]} ^ 32'h0081_0000);
  return payload;
endfunction

// RECEIVED-FIS AREA
// The area is filled with a pattern of its own, and every copy is compared against an image of the whole 256
// bytes, so a missing or extra strobe anywhere shows.
logic [31:0] area_image[2][64];

function automatic logic [31:0] area_fill(int port, int index);
  return {8'hC6, 4'h5, port[3:0], 8'hA0, index[7:0]};
endfunction

function automatic void fill_area(int port);
  for (int index = 0; index < 64; index++) begin
    area_image[port][index] = area_fill(port, index);
    memory_write_dword(fis_area_address(port) + 4 * index, area_image[port][index]);
  end
endfunction

function automatic void note_copy(int port, int offset, dword_queue_t fis);
  foreach (fis[index])
    area_image[port][offset / 4 + index] = fis[index];
endfunction

function automatic void expect_copy(int port, int offset, dword_queue_t fis, string what);
  note_copy(port, offset, fis);
  for (int index = 0; index < 64; index++) begin
    logic [31:0] value;
    value = memory_read_dword(fis_area_address(port) + 4 * index);
    if (value !== area_image[port][index])
      fail($sformatf("port %0d: received-FIS area at %02xh is %08h, expected %08h, after %s", port, 4 * index, value,
                     area_image[port][index], what));
  end
endfunction

// A copy is in memory once its first dword has changed to the FIS's own
task automatic wait_copy(int port, int offset, dword_queue_t fis, string what);
  for (int waited = 0; waited < 4000; waited += 10) begin
    if (memory_read_dword(fis_area_address(port) + offset) === fis[0])
      return;
    wait_core(10);
  end
  fail($sformatf("port %0d: no copy of %s at %02xh", port, what, offset));
endtask

// TASK FILE
task automatic expect_task_file(int port, logic [15:0] expected, string what);
  registers.expect_value(port_address(port, PXTFD), {16'h0, expected}, 32'h0000_FFFF,
                         $sformatf("after %s", what));
endtask

task automatic check_error_bits(int port, logic [31:0] is_bits, logic [31:0] is_mask, string what);
  registers.expect_value(port_address(port, PXIS), is_bits, is_mask, $sformatf("after %s", what));
  registers.expect_value(port_address(port, PXSERR), 32'h0, '1, $sformatf("after %s", what));
  software[port].write(PXIS, 32'hFFFF_FFFF);
endtask

// Register D2H FIS with every byte but the reserved ones set
function automatic dword_queue_t d2h_walk_fis(int port, logic [7:0] status, logic [7:0] error);
  return reg_d2h_fis(status, error, 1, {8'h9A, 8'h5C, port[3:0], 4'h3, 8'h81, 8'h42, 8'h17}, 16'hE1B4,
                     8'hE0 | port[3:0]);
endfunction

task automatic d2h_case(int port, logic [7:0] status, logic [7:0] error);
  dword_queue_t fis;
  string what;
  fis = d2h_walk_fis(port, status, error);
  what = $sformatf("a Register D2H FIS with status %02h error %02h", status, error);
  send_good_fis(port, fis, what);
  software[port].wait_register(PXIS, 32'h1 << IS_DHRS, 32'h1 << IS_DHRS, 20_000.0, $sformatf("DHRS after %s", what));
  expect_copy(port, 'h40, fis, what);
  expect_task_file(port, {error, status}, what);
  check_error_bits(port, (32'h1 << IS_DHRS) | (32'(status[0]) << IS_TFES), (32'h1 << IS_DHRS) | (32'h1 << IS_TFES), what);
endtask

// Set Device Bits leaves BSY and DRQ as they are
task automatic sdb_case(int port, logic [7:0] status, logic [7:0] error, logic [7:0] prior);
  dword_queue_t fis;
  string what;
  logic [7:0] expected;
  fis = set_bits_fis(32'h0, 1, status, error);
  what = $sformatf("a Set Device Bits FIS with status %02h error %02h", status, error);
  send_good_fis(port, fis, what);
  software[port].wait_register(PXIS, 32'h1 << IS_SDBS, 32'h1 << IS_SDBS, 20_000.0, $sformatf("SDBS after %s", what));
  expect_copy(port, 'h58, fis, what);
  expected = {prior[7], status[6:4], prior[3], status[2:0]};
  expect_task_file(port, {error, expected}, what);
  check_error_bits(port, (32'h1 << IS_SDBS) | (32'(status[0]) << IS_TFES), (32'h1 << IS_SDBS) | (32'h1 << IS_TFES), what);
endtask

function automatic dword_queue_t pio_walk_fis(int port, logic [7:0] status, logic [7:0] error,
                                              logic [7:0] end_status, logic [15:0] bytes);
  dword_queue_t fis;
  fis = pio_setup_fis(1, 1, status, end_status, bytes, {8'h6B, 8'h2E, port[3:0], 4'h9, 8'h73, 8'hD5, 8'h0C},
                      16'h4A00 | port[3:0]);
  fis[0][31:24] = error;
  return fis;
endfunction

// An unknown FIS is copied while it is still arriving, before its length is known. A Register D2H FIS of five
// dwords goes first each time, so that the length of the frame before it is odd.
task automatic unknown_case(int port, int dwords);
  dword_queue_t fis;
  string what;
  d2h_case(port, 8'h50, 8'h00);
  fis.push_back({8'h5E, dwords[7:0], 8'h11 + port[7:0], dwords[0] ? 8'hC7 : 8'h58});
  for (int index = 1; index < dwords; index++)
    fis.push_back({8'h71, port[3:0], index[3:0], 8'hB0 + dwords[7:0], 8'h0D + index[7:0]});
  what = $sformatf("an unknown FIS of %0d dwords", dwords);
  send_good_fis(port, fis, what);
  software[port].wait_register(PXSERR, 32'h1 << SERR_DIAG_F, 32'h1 << SERR_DIAG_F, 20_000.0,
                               $sformatf("DIAG.F after %s", what));
  wait_copy(port, 'h60, fis, what);
  expect_copy(port, 'h60, fis, what);
  software[port].write(PXSERR, 32'h1 << SERR_DIAG_F);
  check_error_bits(port, 32'h0, 32'h1 << IS_UFS, what);
endtask

// A non-queued read whose Register H2D FIS has the C bit clear, which the device model takes and leaves unanswered,
// so that the bench alone sends what follows.
task automatic issue_silent(int port, int slot, output ahci_command command);
  command = software[port].make_command(slot, KIND_PIO, 0, 1, PRD_FIXED, 512);
  command.fields.command_bit = 1'b0;
  issue_silent_command(port, command);
endtask

task automatic issue_silent_command(int port, ahci_command command);
  int taken;
  taken = port == 0 ? u_device0.host_frames_taken : u_device1.host_frames_taken;
  software[port].issue(command);
  for (int waited = 0; waited < 20_000; waited += 10) begin
    if ((port == 0 ? u_device0.host_frames_taken : u_device1.host_frames_taken) != taken)
      return;
    wait_core(10);
  end
  fail($sformatf("port %0d did not send the command FIS of slot %0d", port, command.slot));
endtask

// The PIO Setup FIS announce 512 bytes that never come, so each ends the block of the one before it without E_Status,
// and PxTFD must show each FIS's own status and error.
task automatic pio_case(int port, logic [7:0] status, logic [7:0] error);
  dword_queue_t fis;
  string what;
  fis = pio_walk_fis(port, status, error, 8'h41, 16'd512);
  what = $sformatf("a PIO Setup FIS with status %02h error %02h", status, error);
  send_good_fis(port, fis, what);
  wait_copy(port, 'h20, fis, what);
  expect_copy(port, 'h20, fis, what);
  expect_task_file(port, {error, status}, what);
  check_error_bits(port, 32'(status[0]) << IS_TFES, (32'h1 << IS_TFES) | (32'h1 << IS_PSS), what);
endtask

task automatic task_file_walk(int port);
  ahci_command command;
  logic [7:0] prior;

  // Register D2H
  software[port].stop();
  fill_area(port);
  for (int bit_index = 0; bit_index < 8; bit_index++)
    d2h_case(port, 8'h01 << bit_index, 8'h00);
  for (int bit_index = 0; bit_index < 8; bit_index++)
    d2h_case(port, 8'h50, 8'h01 << bit_index);

  // Set Device Bits over BSY and DRQ both set, then both clear
  for (int pass = 0; pass < 2; pass++) begin
    prior = pass == 0 ? 8'h88 : 8'h50;
    d2h_case(port, prior, 8'h00);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (bit_index != 3 && bit_index != 7)
        sdb_case(port, 8'h01 << bit_index, 8'h00, prior);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      sdb_case(port, 8'h40, 8'h01 << bit_index, prior);
    d2h_case(port, 8'h50, 8'h00);
  end

  // Unknown FIS of every length that is copied
  for (int dwords = 1; dwords <= 16; dwords++)
    unknown_case(port, dwords);

  // PIO Setup, ERR last because it fails the command
  software[port].start(0);
  issue_silent(port, 0, command);
  for (int bit_index = 0; bit_index < 8; bit_index++)
    pio_case(port, 8'h58, 8'h01 << bit_index);
  for (int bit_index = 7; bit_index >= 0; bit_index--)
    pio_case(port, 8'h01 << bit_index, 8'h00);
  software[port].stop();
  software[port].start(0);
endtask

// A PIO data-in block ends only when its data writes have their responses. The write responses of the port's data
// are held, so E_Status, PSS and the PxCI clear must all wait for them.
task automatic pio_end_case(int port);
  ahci_command command;
  dword_queue_t fis;
  dword_queue_t payload;
  logic [31:0] value;
  string what;
  what = "PIO data-in with its write responses held";
  issue_silent(port, 1, command);
  fis = pio_walk_fis(port, 8'h58, 8'h00, 8'h50, 16'd512);
  send_good_fis(port, fis, "a PIO Setup FIS of 512 bytes");
  wait_copy(port, 'h20, fis, "a PIO Setup FIS of 512 bytes");
  expect_copy(port, 'h20, fis, "a PIO Setup FIS of 512 bytes");
  expect_task_file(port, 16'h0058, "a PIO Setup FIS of 512 bytes ahead of its data");
  held_response_id = 3 + port;
  payload = payload_pattern(port, 1, 128);
  send_good_fis(port, data_fis(payload), "the Data FIS of a PIO block");
  wait_core(600);
  expect_task_file(port, 16'h0058, what);
  registers.expect_value(port_address(port, PXIS), 32'h0, 32'h1 << IS_PSS, what);
  registers.expect_value(port_address(port, PXCI), 32'h2, 32'h2, what);
  held_response_id = -1;
  software[port].wait_register(PXCI, 32'h2, 32'h0, 20_000.0, "the end of PIO data-in");
  expect_task_file(port, 16'h0050, "the end of PIO data-in");
  registers.expect_value(port_address(port, PXIS), 32'h1 << IS_PSS, 32'h1 << IS_PSS, "the end of PIO data-in");
  value = memory_read_dword(command_list_address(port) + 32 + 4);
  if (value != 512)
    fail($sformatf("port %0d: PRDBC is %0d after a PIO block of 512 bytes", port, value));
  foreach (payload[index])
    if (memory_read_dword(command.prds[0].address + 4 * index) !== payload[index])
      fail($sformatf("port %0d: PIO data dword %0d is %08h, the device sent %08h", port, index,
                     memory_read_dword(command.prds[0].address + 4 * index), payload[index]));
  software[port].write(PXIS, 32'hFFFF_FFFF);
  software[port].forget();
endtask

task automatic test_task_file();
  read_latency_cycles = 20;
  write_latency_cycles = 20;
  power_up();
  start_ports();
  fork
    task_file_walk(0);
    task_file_walk(1);
  join

  // One port at a time, because the held write responses are chosen by one ID
  pio_end_case(0);
  pio_end_case(1);
endtask

// STALE DMA SETUP
// Every tag has completed a read, so its context is still in the tag-context memory with the same direction. A DMA
// Setup FIS for it and a Data FIS must then find no context: ERR.P and IFS, and no data write.
task automatic stale_setup_case(int port, int tag);
  bit ok;
  bit sent;
  string what;
  what = $sformatf("a DMA Setup FIS and Data FIS for the completed tag %0d", tag);
  software[port].errors_allowed = 1;
  software[port].expect_abort();
  writes_watched[port] = 1;

  // The scoreboard takes every DMA Setup FIS as a tag switch of a live command unless its tag is the last one seen
  board.last_setup_tag[port] = tag;

  // Both FIS go out back to back. The Data FIS may wait until ST is cleared, since the IFS of the DMA Setup starts a
  // port abort, in which the block answers no X_RDY.
  sent = 0;
  fork
    begin
      if (port == 0) begin
        u_device0.send(dma_setup_fis(tag[4:0], 1, 0, 0, 512), ok, 0);
        u_device0.send(data_fis(payload_pattern(port, tag, 128)), ok, 0);
      end
      else begin
        u_device1.send(dma_setup_fis(tag[4:0], 1, 0, 0, 512), ok, 0);
        u_device1.send(data_fis(payload_pattern(port, tag, 128)), ok, 0);
      end
      sent = 1;
    end
  join_none
  software[port].expect_status(32'h1 << IS_IFS, 32'h1 << SERR_ERR_P, what, 20_000.0);
  software[port].stop();
  for (int waited = 0; !sent && waited < 20_000; waited += 10)
    wait_core(10);
  if (!sent)
    fail($sformatf("port %0d did not take the FIS after %s", port, what));
  writes_watched[port] = 0;

  software[port].start(0);
  software[port].errors_allowed = 0;
endtask

task automatic stale_port(int port);
  ahci_command commands[32];
  for (int slot = 0; slot < 32; slot++) begin
    commands[slot] = software[port].make_command(slot, KIND_NCQ, 0, 1, PRD_FIXED, 512);
    software[port].issue(commands[slot]);
  end
  software[port].wait_all();
  for (int tag = 0; tag < 32; tag++)
    stale_setup_case(port, tag);
  for (int slot = 0; slot < 32; slot++)
    for (int offset = 0; offset < 512; offset += 4) begin
      logic [31:0] value;
      logic [31:0] expected;
      value = memory_read_dword(commands[slot].memory_address(offset));
      expected = disk_read(port, commands[slot].lba * 128 + offset / 4);
      if (value !== expected)
        fail($sformatf("%s: byte %0d is %08h after the stale FIS, expected %08h", commands[slot].describe(), offset,
                       value, expected));
    end
  software[port].run_one(KIND_NCQ, 0, 2);
endtask

task automatic test_stale_setup();
  read_latency_cycles = 20;
  write_latency_cycles = 20;
  power_up();
  start_ports();
  fork
    stale_port(0);
    stale_port(1);
  join
endtask
