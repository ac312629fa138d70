--- a/model/ahci_model_pkg.sv
+++ b/model/ahci_model_pkg.sv
@@ -30,6 +30,7 @@
   localparam int IS_HBFS = 29;
   localparam int IS_IFS  = 27;
   localparam int IS_INFS = 26;
+  localparam int IS_OFS  = 24;          // release 1.1
   localparam int IS_PRCS = 22;
   localparam int IS_PCS  = 6;
   localparam int IS_DPS  = 5;
@@ -58,7 +59,7 @@
   localparam int SERR_ERR_C  = 9;
   localparam int SERR_ERR_T  = 8;
 
-  localparam logic [31:0] PXIS_RW1C = 32'h6C00_002F;
+  localparam logic [31:0] PXIS_RW1C = 32'h6D00_002F;
   localparam logic [31:0] PXIS_RO   = 32'h0040_0050;
   localparam logic [31:0] PXSERR_RW1C = 32'h0669_0F00;
 
@@ -115,7 +116,7 @@
         PXCLBU: return 32'hFFFF_FFFF;
         PXFB:   return 32'hFFFF_FF00;
         PXFBU:  return 32'hFFFF_FFFF;
-        PXIE:   return 32'h6C40_007F;
+        PXIE:   return 32'h6D40_007F;
         default: return 32'h0;
       endcase
     endfunction
@@ -238,6 +239,15 @@
       return sum;
     endfunction
 
+    // PxIS bits that the command sets when its data runs past the end of its PRD table
+    function logic [31:0] overflow_status();
+      if (prd_bytes() >= total_bytes())
+        return '0;
+      if (write)
+        return 32'h1 << IS_IFS;
+      return (32'h1 << IS_IFS) | (32'h1 << IS_OFS);
+    endfunction
+
     // Command header, four dwords followed by four reserved
     function dword_queue_t header();
       dword_queue_t value;
--- a/tb/ahci_software.svh
+++ b/tb/ahci_software.svh
@@ -106,7 +106,7 @@
     end
     write(PXSERR, 32'hFFFF_FFFF);
     write(PXIS, 32'hFFFF_FFFF);
-    write(PXIE, 32'h6C40_007F);
+    write(PXIE, 32'h6D40_007F);
     registers.write(IS, 32'h0000_0001 << port);
     port_halted[port] = 0;
     write(PXCMD, 32'h0000_0011);
@@ -228,7 +228,7 @@
     read(PXIS, status);
     check_status_sources(status);
     status_seen |= status;
-    if ((status & 32'h6C00_0000) != 0 && !errors_allowed && !allow_errors && !abort_requested) begin
+    if ((status & 32'h6D00_0000) != 0 && !errors_allowed && !allow_errors && !abort_requested) begin
       logic [31:0] serr;
       logic [31:0] tfd;
       read(PXSERR, serr);
@@ -253,6 +253,9 @@
                        fis_names[source]));
     if (status[IS_DPS] && board.interrupt_prds[port] == 0)
       fail($sformatf("port %0d: PxIS.DPS set, but no command had a PRD entry with I", port));
+    if (status[IS_OFS] && board.overflow_reads[port] == 0)
+      fail($sformatf("port %0d: PxIS.OFS set, but no device-to-host command had more data than its PRD table",
+                     port));
   endfunction
 
   // PxCMD.CCS names the slot of the last command sent to the device
--- a/tb/mansard_ahci_tb.sv
+++ b/tb/mansard_ahci_tb.sv
@@ -608,6 +608,7 @@
       "resets":    test_resets();
       "reset_offsets": test_reset_offsets();
       "test_mode": test_test_mode();
+      "overflow":  test_overflow();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("checked %0d commands, %0d bytes; %0d register accesses; %0d read and %0d write bursts, %0d beats with no strobe",
--- a/tb/scoreboard.svh
+++ b/tb/scoreboard.svh
@@ -39,6 +39,7 @@
   int            last_setup_of_tag[2][32];
   int            interrupt_fis[2][4];       // FIS with I sent, by PxIS bit: DHRS, PSS, DSS, SDBS
   int            interrupt_prds[2];         // commands issued with a PRD entry that has I
+  int            overflow_reads[2];         // device-to-host commands issued with a PRD table too short
   int            last_issued_slot[2];       // slot of the last Register H2D FIS, -1 when unknown
   int            last_setup_tag[2];
   int            commands_checked;
@@ -87,6 +88,8 @@
     outstanding[command.port][command.slot] = command;
     awaiting_h2d[command.port].push_back(command);
     ports[command.port].issue(command.slot, command.kind == KIND_NCQ);
+    if ((command.overflow_status() & (32'h1 << IS_OFS)) != 0)
+      overflow_reads[command.port]++;
     foreach (command.prds[index])
       if (command.prds[index].interrupt) begin
         interrupt_prds[command.port]++;
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -100,7 +100,7 @@
     software[port].write(PXCLBU, 32'h89AB_CDEF - port);
     software[port].write(PXFB, 32'h5566_7700 + 32'h0100_0000 * port);
     software[port].write(PXFBU, 32'h0000_00FF << (8 * port));
-    software[port].write(PXIE, 32'h6C40_007F);
+    software[port].write(PXIE, 32'h6D40_007F);
     software[port].write(PXSCTL, 32'h0000_0FF0);
     software[port].write(PXCMD, 32'h0000_0010);
   end
@@ -349,7 +349,7 @@
     device_setup_bytes[1] = 512;
     software[1].expect_abort();
     software[1].issue(command);
-    software[1].expect_status(32'h1 << IS_IFS, 32'h0, "a DMA Setup FIS past the end of the PRD table");
+    software[1].expect_status(command.overflow_status(), 32'h0, "a DMA Setup FIS past the end of the PRD table");
     software[1].recover();
   end
   software[1].errors_allowed = 0;
@@ -485,7 +485,7 @@
   registers.read(IS, value);
   if (value[port] !== expected)
     fail($sformatf("IS.IPS[%0d] is %0d after %s", port, value[port], what));
-  software[port].write(PXIE, 32'h6C40_007F);
+  software[port].write(PXIE, 32'h6D40_007F);
   software[port].write(PXIS, 32'hFFFF_FFFF);
   registers.write(IS, 32'h1 << port);
 endtask
@@ -795,7 +795,7 @@
   void'(command.prds.pop_back());
   software[1].expect_abort();
   software[1].issue(command);
-  software[1].expect_status(32'h1 << IS_IFS, 32'h0, "more data than the PRD table holds");
+  software[1].expect_status(command.overflow_status(), 32'h0, "more data than the PRD table holds");
   software[1].recover();
   software[1].errors_allowed = 0;
   software[1].run_one(KIND_NCQ, 0, 4);
@@ -1316,3 +1316,158 @@
   software[port].write(PXSERR, 32'hFFFF_FFFF);
   software[port].write(PXIS, 32'hFFFF_FFFF);
 endtask
+
+// OVERFLOW STATUS
+// Each case issues a command whose PRD table lacks its last 512-byte entry. Port 0 uses NCQ commands and port 1
+// non-queued DMA commands, so that both ways of loading a context reach the overflow.
+function automatic ahci_command short_table_command(int port, bit write_data);
+  ahci_command command;
+  command = software[port].make_command(software[port].free_slot(), port == 0 ? KIND_NCQ : KIND_DMA, write_data, 4,
+                                        PRD_FIXED, 512);
+  void'(command.prds.pop_back());
+  return command;
+endfunction
+
+task automatic start_overflow(int port, bit write_data, output ahci_command command);
+  command = short_table_command(port, write_data);
+  software[port].errors_allowed = 1;
+  software[port].expect_abort();
+  software[port].issue(command);
+  software[port].expect_status(32'h1 << IS_IFS, 32'h0, write_data ? "a transmit overflow" : "a receive overflow");
+endtask
+
+// irq must agree with IS as a whole, since the other port may have its own bit pending
+task automatic expect_interrupt(int port, bit expected, string what);
+  logic [31:0] pending;
+  wait_core(4);
+  registers.read(IS, pending);
+  if (pending[port] !== expected)
+    fail($sformatf("IS.IPS[%0d] is %b %s", port, pending[port], what));
+  wait_core(2);
+  if (irq !== (pending[1:0] != 0))
+    fail($sformatf("irq is %b with IS at %08h %s", irq, pending, what));
+endtask
+
+task automatic expect_overflow_status(int port, bit expected, string what);
+  registers.expect_value(port_address(port, PXIS), 32'(expected) << IS_OFS, 32'h1 << IS_OFS, what);
+endtask
+
+// Link resets and a COMRESET keep OFS, and a write of 1 clears it
+task automatic receive_overflow(int port);
+  ahci_command command;
+  logic [31:0] value;
+  int other;
+  other = 1 - port;
+  software[port].write(PXIE, 32'h1 << IS_OFS);
+  registers.write(IS, 32'h1 << port);
+  registers.write(GHC, 32'h0000_0002);
+  start_overflow(port, 0, command);
+  registers.expect_value(port_address(port, PXIS), command.overflow_status(), (32'h1 << IS_OFS) | (32'h1 << IS_IFS),
+                         "after a receive overflow");
+
+  // IS.IPS and irq through PxIE.OFE
+  expect_interrupt(port, 1, "with PxIE.OFE alone set after a receive overflow");
+  software[port].write(PXIE, 32'h0);
+  registers.write(IS, 32'h1 << port);
+  expect_interrupt(port, 0, "with PxIS.OFS set and PxIE.OFE clear");
+  software[port].write(PXIE, 32'h1 << IS_OFS);
+  expect_interrupt(port, 1, "after PxIE.OFE was set again");
+
+  // Link reset of the port's receive side
+  pulse_reset(port + 2, 16);
+  software[port].wait_register(PXSSTS, 32'h0000_000F, 32'h0000_0003, 100_000.0, "link up after the rxclk reset");
+  expect_overflow_status(port, 1, $sformatf("after %s", reset_name(port + 2)));
+
+  // Link reset of both ports' transmit side. The other port is idle and restarts at once, because a stop after its
+  // link is up would drop the signature FIS.
+  software[other].errors_allowed = 1;
+  pulse_reset(1, 16);
+  software[other].read(PXSERR, value);
+  if (!value[SERR_DIAG_N])
+    fail($sformatf("P%0dSERR.DIAG.N clear after txclk_rst_n", other));
+  expect_overflow_status(other, 0, "of the other port after txclk_rst_n");
+  software[other].stop();
+  software[other].start();
+  software[other].errors_allowed = 0;
+  software[port].wait_register(PXSSTS, 32'h0000_000F, 32'h0000_0003, 100_000.0, "link up after txclk_rst_n");
+  expect_overflow_status(port, 1, "after txclk_rst_n");
+
+  // COMRESET by PxSCTL.DET
+  software[port].comreset();
+  software[port].wait_register(PXSSTS, 32'h0000_000F, 32'h0000_0003, 100_000.0, "link up after COMRESET");
+  expect_overflow_status(port, 1, "after a COMRESET");
+  expect_interrupt(port, 1, "with PxIE.OFE set after the link resets");
+
+  // RW1C clear, which leaves IFS set
+  software[port].write(PXIS, 32'h1 << IS_OFS);
+  registers.expect_value(port_address(port, PXIS), 32'h1 << IS_IFS, (32'h1 << IS_OFS) | (32'h1 << IS_IFS),
+                         "after writing 1 to PxIS.OFS");
+  registers.write(IS, 32'h1 << port);
+  expect_interrupt(port, 0, "with PxIE.OFE set after PxIS.OFS was cleared");
+
+  registers.write(GHC, 32'h0);
+  software[port].recover();
+  software[port].errors_allowed = 0;
+  software[port].run_one(port == 0 ? KIND_NCQ : KIND_DMA, 0, 4);
+endtask
+
+// The device asks for more data than the table holds, and nothing is received
+task automatic transmit_overflow(int port);
+  ahci_command command;
+  software[port].write(PXIE, 32'h1 << IS_OFS);
+  registers.write(IS, 32'h1 << port);
+  registers.write(GHC, 32'h0000_0002);
+  start_overflow(port, 1, command);
+  wait_core(100);
+  registers.expect_value(port_address(port, PXIS), command.overflow_status(), (32'h1 << IS_OFS) | (32'h1 << IS_IFS),
+                         "after a transmit overflow");
+  expect_interrupt(port, 0, "with PxIE.OFE alone set after a transmit overflow");
+  registers.write(GHC, 32'h0);
+  software[port].recover();
+  software[port].errors_allowed = 0;
+  software[port].run_one(port == 0 ? KIND_NCQ : KIND_DMA, 1, 4);
+endtask
+
+// Both ports overflow, then GHC.HR clears OFS on both
+task automatic overflow_hba_reset();
+  ahci_command commands[2];
+  logic [31:0] value;
+  fork
+    start_overflow(0, 0, commands[0]);
+    start_overflow(1, 0, commands[1]);
+  join
+  for (int port = 0; port < 2; port++)
+    expect_overflow_status(port, 1, "before GHC.HR");
+  abort_window = '{1, 1};
+  registers.write(GHC, 32'h0000_0001);
+  begin
+    real start;
+    start = $realtime;
+    do begin
+      registers.read(GHC, value);
+      if ($realtime - start > 20_000.0)
+        fail("GHC.HR still reads 1 after 20 us");
+    end while (value[0]);
+  end
+  for (int port = 0; port < 2; port++) begin
+    registers.expect_value(port_address(port, PXIS), 32'h0, PXIS_RW1C, "after GHC.HR");
+    registers.expect_value(port_address(port, PXIE), 32'h0, '1, "after GHC.HR");
+    software[port].forget();
+    software[port].errors_allowed = 0;
+  end
+  start_ports();
+endtask
+
+task automatic test_overflow();
+  power_up();
+  start_ports();
+  for (int port = 0; port < 2; port++) begin
+    receive_overflow(port);
+    transmit_overflow(port);
+  end
+  overflow_hba_reset();
+  fork
+    software[0].run_one(KIND_NCQ, 0, 8);
+    software[1].run_one(KIND_DMA, 0, 8);
+  join
+endtask
