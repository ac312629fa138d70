--- a/rtl/port_regs.sv
+++ b/rtl/port_regs.sv
@@ -62,6 +62,7 @@
   input  logic [5:0]  data_writes_open,
   input  logic        dps_event,
   input  logic        prd_overflow,
+  input  logic        prd_overflow_rx,
   input  logic        axi_err_event,
 
   // PORT LINK
@@ -107,12 +108,13 @@
   localparam int IS_DPS  = 5;
   localparam int IS_PCS  = 6;
   localparam int IS_PRCS = 22;
+  localparam int IS_OFS  = 24;
   localparam int IS_INFS = 26;
   localparam int IS_IFS  = 27;
   localparam int IS_HBFS = 29;
   localparam int IS_TFES = 30;
-  localparam logic [31:0] IS_STORED = 32'h6C00_002F;
-  localparam logic [31:0] IE_MASK   = 32'h6C40_007F;
+  localparam logic [31:0] IS_STORED = 32'h6D00_002F;
+  localparam logic [31:0] IE_MASK   = 32'h6D40_007F;
 
   // PxSERR BITS
   localparam int ERR_T  = 8;
@@ -479,6 +481,7 @@
     is_set[IS_DSS] = ev_dma & ev_dma_irq;
     is_set[IS_SDBS] = ev_sdb & ev_sdb_irq;
     is_set[IS_DPS] = dps_event;
+    is_set[IS_OFS] = prd_overflow_rx;
     is_set[IS_INFS] = ev_error[1];
     is_set[IS_IFS] = interface_fatal;
     is_set[IS_HBFS] = host_error;
--- a/rtl/prd_walker.sv
+++ b/rtl/prd_walker.sv
@@ -22,6 +22,7 @@
   output logic        pos_idle,
   output logic        dps_event,
   output logic        prd_overflow,
+  output logic        prd_overflow_rx,
 
   // PAYLOAD LEVELS AND STREAM TAPS
   input  logic [11:0] rxd_avail,
@@ -90,6 +91,7 @@
 
   assign accept = ctx_valid && ctx_ready && !port_abort;
   assign commit_go = loaded_q && (ctx_commit || commit_early_q) && !port_abort;
+  assign prd_overflow_rx = prd_overflow && dir_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/sata_port.sv
+++ b/rtl/sata_port.sv
@@ -187,6 +187,7 @@
   logic        pos_idle;
   logic        dps_event;
   logic        prd_overflow;
+  logic        prd_overflow_rx;
   logic [11:0] rxd_avail;
   logic [11:0] txd_space;
   logic [11:0] txd_need;
@@ -409,6 +410,7 @@
     .pos_idle       (pos_idle),
     .dps_event      (dps_event),
     .prd_overflow   (prd_overflow),
+    .prd_overflow_rx (prd_overflow_rx),
     .rxd_avail      (rxd_avail),
     .rxd_valid      (rxd_valid),
     .rxd_ready      (rxd_ready),
@@ -494,6 +496,7 @@
     .data_writes_open (data_writes_open),
     .dps_event       (dps_event),
     .prd_overflow    (prd_overflow),
+    .prd_overflow_rx (prd_overflow_rx),
     .axi_err_event   (axi_err_event),
     .link_up         (link_up),
     .dev_present     (dev_present),
