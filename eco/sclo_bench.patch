--- a/model/ahci_model_pkg.sv
+++ b/model/ahci_model_pkg.sv
@@ -10,6 +10,9 @@
   localparam logic [11:0] VS   = 12'h010;
   localparam logic [11:0] CAP2 = 12'h024;
 
+  localparam logic [31:0] CAP_VALUE = 32'hC124_1F01;   // release 1.2
+  localparam int CAP_SCLO = 24;                         // release 1.2
+
   localparam logic [11:0] PXCLB  = 12'h00;
   localparam logic [11:0] PXCLBU = 12'h04;
   localparam logic [11:0] PXFB   = 12'h08;
@@ -87,7 +90,7 @@
       logic [11:0] aligned;
       aligned = {address[11:2], 2'b00};
       case (aligned)
-        CAP:  return 32'hC024_1F01;
+        CAP:  return CAP_VALUE;
         GHC:  return 32'h8000_0000;
         PI:   return 32'h0000_0003;
         VS:   return 32'h0001_0300;
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -212,6 +212,7 @@
         check_read_overlap(responses[index]);
       check_halted("AR", arid, araddr);
       board.read_request(core_cycle, araddr, arid);
+      read_request_cycle[arid] = core_cycle;
       if (trace)
         $display("%0t ps  AR ID %0d at %h, %0d beats", $time, arid, araddr, arlen + 1);
     end
@@ -381,7 +382,7 @@
     end
     chosen = -1;
     foreach (responses[index])
-      if (responses[index].due <= core_cycle) begin
+      if (responses[index].due <= core_cycle && responses[index].id != held_response_id) begin
         chosen = index;
         break;
       end
@@ -413,7 +414,8 @@
         read_beat = 0;
       end
     end
-    if (reads.size() > 0 && reads[0].due <= core_cycle && !(reads[0].error && hold_error_reads)) begin
+    if (reads.size() > 0 && reads[0].due <= core_cycle && !(reads[0].error && hold_error_reads)
+        && reads[0].address != held_read_address) begin
       rid <= reads[0].id;
       rdata <= memory_read_word({reads[0].address[63:3], 3'b000} + 8 * read_beat);
       rresp <= reads[0].error ? 2'b10 : 2'b00;
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -104,6 +104,9 @@
   logic [63:0] slave_error_base = '1;
   logic [63:0] slave_error_limit = '0;
   bit          hold_error_reads = 0;        // read data with an error response waits while set
+  logic [63:0] held_read_address = '1;      // a read burst from this address waits while set
+  int          held_response_id = -1;       // write responses of this ID wait while set
+  longint unsigned read_request_cycle[16];  // first cycle of the last AR of each ID
 
   // Device model, one entry per port
   bit device_online[2] = '{1, 1};
@@ -133,6 +136,7 @@
   int device_primitive_decode_errors[2] = '{0, 0};   // idle SYNC primitives sent with a decode error
   bit device_send_dmat[2] = '{0, 0};             // DMAT in place of R_IP while receiving a host FIS
   bit device_sync_for_result[2] = '{0, 0};       // SYNC in place of R_OK after the EOF of the next host FIS
+  bit device_no_signature[2] = '{0, 0};          // after link up, no Register D2H FIS, but ready for commands
 
   // FIGURES
   longint data_bytes[2][2];           // port, direction (0 device to host, 1 host to device)
--- a/tb/mansard_ahci_tb.sv
+++ b/tb/mansard_ahci_tb.sv
@@ -337,6 +337,16 @@
       $display("%0t ps  resets released: core %b txclk %b p0 %b p1 %b", $time, core_rst_n, txclk_rst_n,
                p0_rxclk_rst_n, p1_rxclk_rst_n);
 
+  // IRQ RISING EDGE
+  longint unsigned irq_rise_cycle = 0;
+  logic            irq_before = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (irq === 1'b1 && irq_before !== 1'b1)
+      irq_rise_cycle = core_cycle;
+    irq_before = irq;
+  end
+
   // RESETS SEEN BY THE CHECKS
   initial begin
     comreset_rules[0] = new();
@@ -609,6 +619,8 @@
       "reset_offsets": test_reset_offsets();
       "test_mode": test_test_mode();
       "overflow":  test_overflow();
+      "sclo":      test_sclo();
+      "ofs_same_cycle": test_ofs_same_cycle();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("checked %0d commands, %0d bytes; %0d register accesses; %0d read and %0d write bursts, %0d beats with no strobe",
--- a/tb/register_port_if.sv
+++ b/tb/register_port_if.sv
@@ -14,6 +14,8 @@
 
   int unsigned accesses = 0;
   int          timeout_cycles = 2000;
+  longint unsigned start_cycle = 0;      // core cycle in which the last access began
+  longint unsigned ack_cycle = 0;        // and the one in which it saw reg_ack
 
   // Both sides act on the falling edge, half a cycle away from the block's own edge.
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
@@ -24,6 +26,7 @@
     addr <= address;
     wdata <= data;
     waited = 0;
+    start_cycle = bench_pkg::core_cycle;
     do begin
       @(negedge clk);
       waited++;
@@ -32,8 +35,11 @@
           bench_pkg::fail($sformatf("no reg_ack within %0d cycles for %s of %03h", timeout_cycles,
                                     write ? "write" : "read", address));
     end while (ack !== 1'b1);
+    ack_cycle = bench_pkg::core_cycle;
     read_data = rdata;
     accesses++;
+    if (write && rdata !== '0)
+      bench_pkg::fail($sformatf("reg_rdata is %08h with reg_ack of the write of %03h", rdata, address));
 
     // A synchronous master sees ack on the next edge, so req is still high there.
     @(negedge clk);
@@ -59,6 +65,8 @@
       bench_pkg::fail("reg_ack while core_rst_n is asserted");
     if (rst_n && ack !== 1'b0 && ack !== 1'b1)
       bench_pkg::fail("reg_ack unknown out of reset");
+    if (rst_n && bench_pkg::reset_acted[0] && ack !== 1'b1 && rdata !== '0)
+      bench_pkg::fail($sformatf("reg_rdata is %08h without reg_ack", rdata));
   end
 
 endinterface
--- a/tb/sata_device.sv
+++ b/tb/sata_device.sv
@@ -1032,7 +1032,10 @@
                                       || queued_order.size() > 0));
       if (signature_pending) begin
         signature_pending = 0;
-        send(reg_d2h_fis(8'h50, 8'h01, 0, 48'h1, 16'h1, 8'h00), ok);
+        if (device_no_signature[PORT])
+          command_busy = 0;
+        else
+          send(reg_d2h_fis(8'h50, 8'h01, 0, 48'h1, 16'h1, 8'h00), ok);
       end
       else if (accept_pending.size() > 0) begin
         void'(accept_pending.pop_front());
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -1063,7 +1063,8 @@
         begin
           // Request the first cycle after release
           wait (!core_rst_n || !txclk_rst_n || !p0_rxclk_rst_n || !p1_rxclk_rst_n);
-          registers.expect_value(CAP, 32'hC024_1F01, '1, $sformatf("across %s", reset_name(which)));
+          registers.expect_value(CAP, registers.model.reset_value(CAP), '1,
+                                 $sformatf("across %s", reset_name(which)));
         end
       join
     end
@@ -1184,7 +1185,7 @@
     pulse_reset(which, 16);
     if (which == 0) begin
       wait (!core_rst_n);
-      registers.expect_value(CAP, 32'hC024_1F01, '1, "across core_rst_n");
+      registers.expect_value(CAP, registers.model.reset_value(CAP), '1, "across core_rst_n");
     end
     begin
       if (which == 0)
@@ -1471,3 +1472,481 @@
     software[1].run_one(KIND_DMA, 0, 8);
   join
 endtask
+
+// SAME-CYCLE TIMING
+// A register write is timed against an event from the pins alone, because a netlist has no internal signal to watch.
+// The event waits on a memory answer that the bench holds and opens in a chosen cycle, and irq shows the cycle of the
+// PxIS bit that the event sets. A PxIE write reaches irq through the same register as a PxIS bit, so the cycles from
+// its reg_ack to the irq edge give the cycle in which any port register write takes effect.
+int write_to_irq_cycles[2] = '{-1, -1};
+int start_to_ack_cycles[2] = '{-1, -1};
+
+typedef enum int {OPEN_MEMORY, OPEN_COMINIT} event_opening_t;
+
+function automatic bit device_command_busy(int port);
+  return port == 0 ? u_device0.command_busy : u_device1.command_busy;
+endfunction
+
+task automatic wait_held_read(string what);
+  longint unsigned start;
+  start = core_cycle;
+  while (!(u_memory.reads.size() > 0 && u_memory.reads[0].address == held_read_address
+           && u_memory.reads[0].due < core_cycle)) begin
+    if (core_cycle - start > 20_000) begin
+      fail($sformatf("the read at %h for %s was never requested", held_read_address, what));
+      return;
+    end
+    @(negedge core_clk);
+  end
+endtask
+
+task automatic wait_held_response(string what);
+  longint unsigned start;
+  bit due;
+  start = core_cycle;
+  forever begin
+    due = 0;
+    foreach (u_memory.responses[index])
+      if (u_memory.responses[index].id == held_response_id && u_memory.responses[index].due < core_cycle)
+        due = 1;
+    if (due)
+      return;
+    if (core_cycle - start > 20_000) begin
+      fail($sformatf("no write response of ID %0d was due for %s", held_response_id, what));
+      return;
+    end
+    @(negedge core_clk);
+  end
+endtask
+
+task automatic open_event(int port, event_opening_t opening, output longint unsigned opened);
+  opened = core_cycle;
+  if (opening == OPEN_COMINIT) begin
+    if (port == 0)
+      u_device0.start_cominit();
+    else
+      u_device1.start_cominit();
+  end
+  else begin
+    held_read_address = '1;
+    held_response_id = -1;
+  end
+endtask
+
+// Opens the event alone; returns the cycles from the opening to the irq edge
+task automatic event_alone(int port, event_opening_t opening, output int delay);
+  longint unsigned opened;
+  longint unsigned earlier_rise;
+  earlier_rise = irq_rise_cycle;
+  @(negedge core_clk);
+  #1;
+  open_event(port, opening, opened);
+  while (irq_rise_cycle == earlier_rise && core_cycle - opened < 2000)
+    @(negedge core_clk);
+  if (irq_rise_cycle == earlier_rise)
+    fail($sformatf("port %0d: irq did not rise within 2000 cycles of the event", port));
+  delay = int'(irq_rise_cycle - opened);
+endtask
+
+// The PxIS bit is set and PxIE clear; enabling the bit must raise irq
+task automatic measure_write_to_irq(int port, int status_bit);
+  longint unsigned earlier_rise;
+  software[port].write(PXIE, 32'h0);
+  registers.write(IS, 32'h1 << port);
+  wait_core(4);
+  if (irq !== 1'b0)
+    fail($sformatf("irq high with P%0dIE clear", port));
+  earlier_rise = irq_rise_cycle;
+  @(negedge core_clk);
+  software[port].write(PXIE, 32'h1 << status_bit);
+  wait_core(8);
+  if (irq !== 1'b1 || irq_rise_cycle == earlier_rise)
+    fail($sformatf("irq low after P%0dIE enabled a set PxIS bit %0d", port, status_bit));
+  write_to_irq_cycles[port] = int'(irq_rise_cycle - registers_if.ack_cycle);
+  start_to_ack_cycles[port] = int'(registers_if.ack_cycle - registers_if.start_cycle);
+  $display("port %0d: reg_ack of a port register write comes %0d cycles after reg_req, and the irq edge %0d after that",
+           port, start_to_ack_cycles[port], write_to_irq_cycles[port]);
+endtask
+
+// Starts a port register write and opens the event release_after cycles later, or earlier when it is negative
+task automatic write_with_opening(int port, logic [11:0] offset, logic [31:0] value, event_opening_t opening,
+                                  int release_after, output longint unsigned acknowledged,
+                                  output longint unsigned opened);
+  @(negedge core_clk);
+  fork
+    begin
+      if (release_after < 0)
+        wait_core(-release_after);
+      software[port].write(offset, value);
+      acknowledged = registers_if.ack_cycle;
+    end
+    begin
+      if (release_after > 0)
+        wait_core(release_after);
+      #1;
+      open_event(port, opening, opened);
+    end
+  join
+endtask
+
+// Returns how many cycles the event came after the write took effect, as irq shows it
+task automatic write_against_event(int port, logic [11:0] offset, logic [31:0] value, event_opening_t opening,
+                                   int release_after, output int event_after_write, output longint unsigned opened);
+  longint unsigned earlier_rise;
+  longint unsigned acknowledged;
+  earlier_rise = irq_rise_cycle;
+  write_with_opening(port, offset, value, opening, release_after, acknowledged, opened);
+  while (irq_rise_cycle == earlier_rise && core_cycle - opened < 2000)
+    @(negedge core_clk);
+  if (irq_rise_cycle == earlier_rise)
+    fail($sformatf("port %0d: irq did not rise within 2000 cycles of the event", port));
+  event_after_write = int'(irq_rise_cycle) - int'(acknowledged) - write_to_irq_cycles[port];
+endtask
+
+function automatic string meeting(int event_after_write);
+  if (event_after_write == 0)
+    return "in the same cycle as";
+  if (event_after_write == 1 || event_after_write == -1)
+    return event_after_write < 0 ? "one cycle before" : "one cycle after";
+  return $sformatf("%0d cycles %s", event_after_write < 0 ? -event_after_write : event_after_write,
+                   event_after_write < 0 ? "before" : "after");
+endfunction
+
+// OVERFLOW STATUS AGAINST ITS CLEAR
+// A one-sector read with a PRD table of 256 bytes. Its PRD read is held until the device has sent the data and the
+// Register D2H FIS, so the overflow follows the release by a fixed number of cycles.
+task automatic prepare_overflow(int port, output ahci_command command);
+  longint unsigned start;
+  command = software[port].make_command(software[port].free_slot(), KIND_DMA, 0, 1, PRD_FIXED, 256);
+  void'(command.prds.pop_back());
+  software[port].errors_allowed = 1;
+  software[port].expect_abort();
+  held_read_address = command.table_address + 'h80;
+  software[port].issue(command);
+  wait_held_read("the PRD table");
+  start = core_cycle;
+  while (device_command_busy(port) && core_cycle - start < 20_000)
+    @(negedge core_clk);
+  if (device_command_busy(port))
+    fail($sformatf("port %0d: the device did not end the read while its PRD read was held", port));
+  wait_core(400);
+  if (irq !== 1'b0)
+    fail($sformatf("irq high before the overflow of port %0d", port));
+endtask
+
+task automatic end_overflow(int port);
+  software[port].write(PXIS, 32'hFFFF_FFFF);
+  registers.write(IS, 32'h1 << port);
+  software[port].recover();
+  software[port].errors_allowed = 0;
+  software[port].write(PXIE, 32'h1 << IS_OFS);
+  registers.write(IS, 32'h1 << port);
+endtask
+
+task automatic ofs_meets_clear(int port);
+  ahci_command command;
+  logic [31:0] status;
+  int delay;
+  int event_after_write;
+  longint unsigned opened;
+  bit met;
+  software[1 - port].write(PXIE, 32'h0);
+  software[port].write(PXIE, 32'h1 << IS_OFS);
+  registers.write(IS, 32'h3);
+  registers.write(GHC, 32'h0000_0002);
+
+  // The overflow alone
+  prepare_overflow(port, command);
+  event_alone(port, OPEN_MEMORY, delay);
+  registers.expect_value(port_address(port, PXIS), command.overflow_status(), (32'h1 << IS_OFS) | (32'h1 << IS_IFS),
+                         "after a receive overflow");
+  $display("port %0d: irq rises %0d cycles after the PRD read is answered", port, delay);
+  measure_write_to_irq(port, IS_OFS);
+  end_overflow(port);
+
+  // The overflow against a write of 1 to PxIS.OFS
+  met = 0;
+  for (int trial = 0; trial < 4 && !met; trial++) begin
+    prepare_overflow(port, command);
+    write_against_event(port, PXIS, 32'h1 << IS_OFS, OPEN_MEMORY,
+                        start_to_ack_cycles[port] + write_to_irq_cycles[port] - delay, event_after_write, opened);
+    delay = int'(irq_rise_cycle - opened);
+    software[port].read(PXIS, status);
+    $display("port %0d: PxIS.OFS set %s the write of 1 to it (at irq: set in cycle %0d, write in cycle %0d),",
+             port, meeting(event_after_write), irq_rise_cycle, int'(irq_rise_cycle) - event_after_write,
+             " PxIS reads %08h", status);
+    if (status[IS_OFS] !== (event_after_write >= 0))
+      fail($sformatf("P%0dIS.OFS reads %0d after a receive overflow %s the write of 1 to it", port, status[IS_OFS],
+                     meeting(event_after_write)));
+    if (status[IS_IFS] !== 1'b1)
+      fail($sformatf("P%0dIS.IFS clear after a receive overflow", port));
+    met = event_after_write == 0;
+    end_overflow(port);
+  end
+  if (!met)
+    fail($sformatf("port %0d: no trial met the overflow and the write in one cycle", port));
+
+  registers.write(GHC, 32'h0);
+  software[port].write(PXIE, 32'h0);
+  software[port].run_one(KIND_DMA, 0, 4);
+endtask
+
+task automatic test_ofs_same_cycle();
+  power_up();
+  start_ports();
+  for (int port = 0; port < 2; port++)
+    ofs_meets_clear(port);
+endtask
+
+// COMMAND LIST OVERRIDE (release 1.2)
+// CAP, and the registers whose address bits 7:2 are those of CAP
+task automatic sclo_reads();
+  logic [31:0] value;
+  logic [31:0] base_patterns[6] = '{32'h0000_0000, 32'h0100_0000, 32'hFEFF_FC00, 32'hFFFF_FC00, 32'h1234_5400,
+                                    32'h1334_5400};
+  registers.read(CAP, value);
+  if (value !== registers.model.reset_value(CAP))
+    fail($sformatf("CAP reads %08h, expected %08h with SCLO", value, registers.model.reset_value(CAP)));
+  registers.write(CAP, 32'h0);
+  registers.write(CAP, 32'hFFFF_FFFF);
+  registers.expect_value(CAP, registers.model.reset_value(CAP), '1, "after writes");
+  for (int address = 4; address < 'h100; address += 4)
+    registers.expect_value(address[11:0], registers.model.reset_value(address[11:0]), '1, "beside CAP");
+  for (int address = 'h200; address < 'h1000; address += 'h100)
+    registers.expect_value(address[11:0], 32'h0, '1, "(unmapped, bits 7:2 as CAP)");
+  for (int port = 0; port < 2; port++)
+    foreach (base_patterns[index]) begin
+      software[port].write(PXCLB, base_patterns[index]);
+      registers.expect_value(port_address(port, PXCLB), base_patterns[index], '1, "after a write");
+    end
+endtask
+
+// The device reports BSY and DRQ in a Register D2H FIS with no command outstanding
+task automatic device_left_busy(int port, bit interrupt = 0);
+  send_once(port, reg_d2h_fis(8'hD8, 8'h00, interrupt));
+  software[port].wait_register(PXTFD, 32'h0000_FFFF, 32'h0000_00D8, 20_000.0, "PxTFD from a Register D2H FIS with BSY");
+endtask
+
+task automatic expect_task_file(int port, logic [7:0] status, string what);
+  registers.expect_value(port_address(port, PXTFD), {24'h0, status}, 32'h0000_FFFF, what);
+endtask
+
+// A COMRESET after which the device sends no Register D2H FIS leaves BSY set
+task automatic clo_after_silent_reset(int port);
+  logic [31:0] value;
+  device_no_signature[port] = 1;
+  software[port].comreset();
+  software[port].wait_register(PXSSTS, 32'h0000_000F, 32'h0000_0003, 100_000.0, "link up after COMRESET");
+  wait_core(1000);
+  expect_task_file(port, 8'hFF, "after a COMRESET that the device did not answer with a Register D2H FIS");
+  registers.read(CAP, value);
+  if (!value[CAP_SCLO])
+    fail($sformatf("CAP.SCLO clear, CAP reads %08h", value));
+  software[port].write(PXCMD, (32'h1 << CMD_FRE) | (32'h1 << CMD_CLO));
+  expect_task_file(port, 8'h77, "after PxCMD.CLO with ST clear");
+  registers.expect_value(port_address(port, PXCMD), 32'h0000_0010, 32'h0000_0019, "after PxCMD.CLO with ST clear");
+  device_no_signature[port] = 0;
+  software[port].start(0);
+  software[port].run_one(KIND_DMA, 0, 4);
+endtask
+
+task automatic clo_with_start(int port);
+  device_left_busy(port);
+  software[port].write(PXCMD, (32'h1 << CMD_FRE) | (32'h1 << CMD_CLO) | (32'h1 << CMD_ST));
+  expect_task_file(port, 8'h50, "after PxCMD.CLO with ST set");
+  registers.expect_value(port_address(port, PXCMD), 32'h0000_8011, 32'h0000_8019, "after PxCMD.CLO with ST set");
+  software[port].run_one(KIND_DMA, 0, 4);
+endtask
+
+// The issue sets no PxIS bit, so the write is moved a cycle at a time against the held command FIS read. BSY reads 1
+// while the issue comes with or after the write and 0 once the write comes after it, so the last offset with BSY set
+// is the one at which both met. BSY then stays as it is until the device answers, which takes hundreds of cycles.
+task automatic clo_issue_trial(int port, int release_after, output bit busy, output int read_delay);
+  ahci_command command;
+  logic [31:0] value;
+  longint unsigned acknowledged;
+  longint unsigned opened;
+  command = software[port].make_command(software[port].free_slot(), KIND_DMA, 0, 1, PRD_FIXED, 512);
+  held_read_address = command.table_address;
+  software[port].issue(command);
+  wait_held_read("the command FIS");
+  write_with_opening(port, PXCMD, (32'h1 << CMD_FRE) | (32'h1 << CMD_CLO) | (32'h1 << CMD_ST), OPEN_MEMORY,
+                     release_after, acknowledged, opened);
+  while (core_cycle < opened + 40)
+    @(negedge core_clk);
+  software[port].read(PXTFD, value);
+  busy = value[7];
+  if (value[3])
+    fail($sformatf("P%0dTFD reads %08h, DRQ set after an issue and PxCMD.CLO", port, value));
+  software[port].wait_all();
+  if (read_request_cycle[1 + port] < opened)
+    fail($sformatf("port %0d: no PRD read after the command FIS read", port));
+  read_delay = int'(read_request_cycle[1 + port] - opened);
+endtask
+
+// The search moves four cycles at a time until BSY changes, then one at a time back. The second port starts where the
+// first one met.
+int  issue_meeting_offset = 0;
+bit  issue_meeting_known = 0;
+
+task automatic clo_meets_issue(int port);
+  bit busy;
+  bit last_busy;
+  bit seen[int];
+  int read_delay;
+  int first_delay;
+  int release_after;
+  int step;
+  int met_at;
+  release_after = issue_meeting_offset;
+  step = issue_meeting_known ? 1 : 4;
+  met_at = -1000;
+  for (int trial = 0; trial < 16 && met_at == -1000; trial++) begin
+    clo_issue_trial(port, release_after, busy, read_delay);
+    $display("port %0d: command FIS read answered %0d cycles after the PxCMD.CLO write began, PxTFD.STS.BSY %0d", port,
+             release_after, busy);
+    if (trial == 0)
+      first_delay = read_delay;
+    else if (read_delay != first_delay)
+      fail($sformatf("port %0d: the PRD read came %0d cycles after the command FIS read was answered, %0d before",
+                     port, read_delay, first_delay));
+    if (trial > 0 && busy != last_busy)
+      step = 1;
+    last_busy = busy;
+    seen[release_after] = busy;
+    if (busy && seen.exists(release_after - 1) && !seen[release_after - 1])
+      met_at = release_after;
+    else if (!busy && seen.exists(release_after + 1) && seen[release_after + 1])
+      met_at = release_after + 1;
+    else
+      release_after += busy ? -step : step;
+  end
+  if (met_at == -1000)
+    fail($sformatf("port %0d: no offset put PxCMD.CLO in the cycle of the issue", port));
+  issue_meeting_offset = met_at;
+  issue_meeting_known = 1;
+  $display("port %0d: PxCMD.CLO met the issue in one cycle at offset %0d (BSY set), and came one cycle after it at %0d",
+           port, met_at, met_at - 1, " (BSY clear)");
+endtask
+
+// A Register D2H FIS with BSY, DRQ and I, whose event waits for the write response of its copy
+task automatic held_register_fis(int port);
+  held_response_id = 5 + port;
+  send_once(port, reg_d2h_fis(8'hD8, 8'h00, 1));
+  wait_held_response("the copy of a Register D2H FIS");
+endtask
+
+task automatic clear_register_fis(int port);
+  software[port].write(PXCMD, (32'h1 << CMD_FRE) | (32'h1 << CMD_CLO));
+  software[port].write(PXIS, 32'hFFFF_FFFF);
+  registers.write(IS, 32'h1 << port);
+  expect_task_file(port, 8'h50, "after PxCMD.CLO");
+endtask
+
+task automatic clo_meets_register_fis(int port);
+  logic [31:0] value;
+  int delay;
+  int event_after_write;
+  longint unsigned opened;
+  bit met;
+  software[port].write(PXIE, 32'h1 << IS_DHRS);
+  registers.write(IS, 32'h1 << port);
+
+  // The FIS alone
+  held_register_fis(port);
+  event_alone(port, OPEN_MEMORY, delay);
+  expect_task_file(port, 8'hD8, "after a Register D2H FIS with BSY and DRQ");
+  $display("port %0d: irq rises %0d cycles after the copy of the Register D2H FIS is answered", port, delay);
+  measure_write_to_irq(port, IS_DHRS);
+  clear_register_fis(port);
+
+  met = 0;
+  for (int trial = 0; trial < 4 && !met; trial++) begin
+    held_register_fis(port);
+    write_against_event(port, PXCMD, (32'h1 << CMD_FRE) | (32'h1 << CMD_CLO), OPEN_MEMORY,
+                        start_to_ack_cycles[port] + write_to_irq_cycles[port] - delay, event_after_write, opened);
+    delay = int'(irq_rise_cycle - opened);
+    software[port].read(PXTFD, value);
+    $display("port %0d: Register D2H FIS with BSY %s PxCMD.CLO (at irq: FIS in cycle %0d, write in cycle %0d),",
+             port, meeting(event_after_write), irq_rise_cycle, int'(irq_rise_cycle) - event_after_write,
+             " PxTFD reads %08h", value);
+    if (value[7:0] !== (event_after_write > 0 ? 8'hD8 : 8'h50))
+      fail($sformatf("P%0dTFD reads %08h after a Register D2H FIS with BSY and DRQ %s PxCMD.CLO", port, value,
+                     meeting(event_after_write)));
+    met = event_after_write == 0;
+    clear_register_fis(port);
+  end
+  if (!met)
+    fail($sformatf("port %0d: no trial met the Register D2H FIS and PxCMD.CLO in one cycle", port));
+endtask
+
+// BSY and DRQ set, PxSERR and IS clear, irq low
+task automatic cominit_setup(int port);
+  device_left_busy(port);
+  software[port].write(PXSERR, 32'hFFFF_FFFF);
+  registers.write(IS, 32'h1 << port);
+  wait_core(4);
+  if (irq !== 1'b0)
+    fail($sformatf("irq high before a COMINIT of port %0d", port));
+endtask
+
+// The link comes up again and the signature FIS clears BSY
+task automatic cominit_done(int port);
+  software[port].wait_register(PXTFD, 32'h0000_00FF, 32'h0000_0050, 100_000.0, "the signature FIS after COMINIT");
+  software[port].wait_register(PXSSTS, 32'h0000_000F, 32'h0000_0003, 100_000.0, "link up after COMINIT");
+endtask
+
+// COMINIT crosses from the link clock, so its cycle moves by one now and then. Trials go on until one meets.
+task automatic clo_meets_cominit(int port);
+  logic [31:0] value;
+  int delay;
+  int event_after_write;
+  longint unsigned opened;
+  bit met;
+  software[port].write(PXIE, 32'h1 << IS_PCS);
+  cominit_setup(port);
+  event_alone(port, OPEN_COMINIT, delay);
+  expect_task_file(port, 8'hD8, "after a COMINIT");
+  $display("port %0d: irq rises %0d cycles after the device begins COMINIT", port, delay);
+  cominit_done(port);
+
+  met = 0;
+  for (int trial = 0; trial < 12 && !met; trial++) begin
+    cominit_setup(port);
+    write_against_event(port, PXCMD, (32'h1 << CMD_FRE) | (32'h1 << CMD_CLO), OPEN_COMINIT,
+                        start_to_ack_cycles[port] + write_to_irq_cycles[port] - delay, event_after_write, opened);
+    delay = int'(irq_rise_cycle - opened);
+    software[port].read(PXTFD, value);
+    $display("port %0d: COMINIT %s PxCMD.CLO (at irq: COMINIT in cycle %0d, write in cycle %0d), PxTFD reads %08h",
+             port, meeting(event_after_write), irq_rise_cycle, int'(irq_rise_cycle) - event_after_write, value);
+    if (value[7:0] !== (event_after_write >= 0 ? 8'hD0 : 8'h50))
+      fail($sformatf("P%0dTFD reads %08h after COMINIT %s PxCMD.CLO", port, value, meeting(event_after_write)));
+    met = event_after_write == 0;
+    cominit_done(port);
+  end
+  if (!met)
+    fail($sformatf("port %0d: no trial met COMINIT and PxCMD.CLO in one cycle", port));
+  software[port].write(PXSERR, 32'hFFFF_FFFF);
+  software[port].write(PXIS, 32'hFFFF_FFFF);
+  registers.write(IS, 32'h1 << port);
+endtask
+
+task automatic test_sclo();
+  power_up();
+  sclo_reads();
+  start_ports();
+  for (int port = 0; port < 2; port++) begin
+    software[1 - port].write(PXIE, 32'h0);
+    registers.write(IS, 32'h3);
+    clo_with_start(port);
+    clo_meets_issue(port);
+    software[port].stop();
+    registers.write(GHC, 32'h0000_0002);
+    clo_meets_register_fis(port);
+    clo_meets_cominit(port);
+    registers.write(GHC, 32'h0);
+    software[port].write(PXIE, 32'h0);
+    registers.write(IS, 32'h3);
+    clo_after_silent_reset(port);
+  end
+endtask
