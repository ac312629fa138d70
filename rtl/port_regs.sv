// AHCI registers, command status and abort control of one port.
module port_regs (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        preg_req,
  input  logic        preg_we,
  input  logic [6:0]  preg_addr,
  input  logic [31:0] preg_wdata,
  output logic        preg_ack,
  output logic [31:0] preg_rdata,
  output logic        port_irq,
  input  logic        hba_reset,
  output logic        reset_done,

  // COMMAND ENGINE
  input  logic        issue,
  input  logic [4:0]  issue_slot,
  input  logic        issue_ncq,
  input  logic        release_busy,
  input  logic        engine_error,
  output logic [31:0] ci,
  output logic [31:0] sact,
  output logic        cmd_st,
  output logic [63:0] clb,
  output logic        tfd_busy,
  output logic        port_stop,
  output logic        complete_req,
  output logic [4:0]  complete_slot,
  input  logic        complete_ack,

  // TRANSPORT
  output logic [63:0] fb,
  output logic        fre,
  input  logic [31:0] prdbc,
  input  logic        ev_d2h,
  input  logic [7:0]  ev_d2h_status,
  input  logic [7:0]  ev_d2h_error,
  input  logic        ev_d2h_irq,
  input  logic [7:0]  ev_d2h_device,
  input  logic [31:0] ev_d2h_sig,
  input  logic        ev_sdb,
  input  logic [7:0]  ev_sdb_status,
  input  logic [7:0]  ev_sdb_error,
  input  logic        ev_sdb_irq,
  input  logic [31:0] ev_sdb_sactive,
  input  logic        ev_pio,
  input  logic [7:0]  ev_pio_status,
  input  logic [7:0]  ev_pio_error,
  input  logic [7:0]  ev_pio_e_status,
  input  logic        ev_pio_irq,
  input  logic [15:0] ev_pio_count,
  input  logic        ev_pio_dir,
  input  logic        ev_dma,
  input  logic        ev_dma_irq,
  input  logic        ev_unknown,
  input  logic [2:0]  ev_error,

  // WALKER AND AXI
  input  logic        pos_idle,
  input  logic [5:0]  data_writes_open,
  input  logic        dps_event,
  input  logic        prd_overflow,
  input  logic        prd_overflow_rx,
  input  logic        axi_err_event,

  // PORT LINK
  input  logic        link_up,
  input  logic        dev_present,
  input  logic        cominit_event,
  input  logic [2:0]  serr_event,
  input  logic        link_ready,
  input  logic        tx_done,
  input  logic [1:0]  tx_done_status,
  output logic        comreset_hold,

  // ABORT
  output logic        port_abort,
  input  logic        port_idle
);

  // COMRESET length after GHC.HR, at least 64 phy_txclk cycles
  localparam logic [7:0] COMRESET_CYCLES = 8'd128;

  // REGISTER INDEX (byte offset / 4)
  localparam logic [4:0] REG_CLB  = 5'h00;
  localparam logic [4:0] REG_CLBU = 5'h01;
  localparam logic [4:0] REG_FB   = 5'h02;
  localparam logic [4:0] REG_FBU  = 5'h03;
  localparam logic [4:0] REG_IS   = 5'h04;
  localparam logic [4:0] REG_IE   = 5'h05;
  localparam logic [4:0] REG_CMD  = 5'h06;
  localparam logic [4:0] REG_TFD  = 5'h08;
  localparam logic [4:0] REG_SIG  = 5'h09;
  localparam logic [4:0] REG_SSTS = 5'h0A;
  localparam logic [4:0] REG_SCTL = 5'h0B;
  localparam logic [4:0] REG_SERR = 5'h0C;
  localparam logic [4:0] REG_SACT = 5'h0D;
  localparam logic [4:0] REG_CI   = 5'h0E;

  // PxIS BITS
  localparam int IS_DHRS = 0;
  localparam int IS_PSS  = 1;
  localparam int IS_DSS  = 2;
  localparam int IS_SDBS = 3;
  localparam int IS_UFS  = 4;
  localparam int IS_DPS  = 5;
  localparam int IS_PCS  = 6;
  localparam int IS_PRCS = 22;
  localparam int IS_OFS  = 24;
  localparam int IS_INFS = 26;
  localparam int IS_IFS  = 27;
  localparam int IS_HBFS = 29;
  localparam int IS_TFES = 30;
  localparam logic [31:0] IS_STORED = 32'h6D00_002F;
  localparam logic [31:0] IE_MASK   = 32'h6D40_007F;

  // PxSERR BITS
  localparam int ERR_T  = 8;
  localparam int ERR_C  = 9;
  localparam int ERR_P  = 10;
  localparam int ERR_E  = 11;
  localparam int DIAG_N = 16;
  localparam int DIAG_B = 19;
  localparam int DIAG_C = 21;
  localparam int DIAG_H = 22;
  localparam int DIAG_F = 25;
  localparam int DIAG_X = 26;
  localparam logic [31:0] SERR_MASK = 32'h0669_0F00;

  // STATE
  // The halves of the base addresses and the task file status bits load on
  // clocks of their own. Only the bits of IS_STORED, IE_MASK and SERR_MASK
  // are flops.
  // verilator lint_off MULTIDRIVEN
  logic [53:0] clb_q;                   // PxCLBU, PxCLB[31:10]
  logic [55:0] fb_q;                    // PxFBU, PxFB[31:8]
  logic [7:0]  tfd_status_q;
  // verilator lint_on MULTIDRIVEN
  logic [31:0] is_q;
  logic [31:0] ie_q;
  logic [31:0] serr_q;
  logic [31:0] sact_q;
  logic [31:0] ci_q;
  logic [31:0] sig_q;
  logic [11:0] sctl_q;
  logic [7:0]  tfd_error_q;
  logic        st_q;
  logic        fre_q;
  logic        fr_q;
  logic [4:0]  ccs_q;
  logic        issued_q;
  logic [4:0]  issued_slot_q;
  logic        issued_ncq_q;
  logic        complete_req_q;
  logic [4:0]  complete_slot_q;
  logic        complete_dhrs_q;
  logic        complete_pss_q;
  logic        sig_pending_q;
  logic        link_up_q;
  logic        pio_wait_q;
  logic        pio_reached_q;
  logic        pio_counted_q;                 // PRDBC has reached the end of the PIO block
  logic        pio_irq_q;
  logic        pio_in_q;                      // last PIO Setup was device to host
  logic [7:0]  pio_e_status_q;
  logic [31:0] pio_target_q;
  logic        abort_q;
  logic        stopping_q;
  logic        fatal_q;
  logic        idle_armed_q;
  logic        hr_active_q;
  logic [7:0]  hr_count_q;
  logic        reset_done_q;
  logic        comreset_q;
  logic        port_stop_q;
  logic        tfd_busy_q;
  logic        irq_q;
  logic        preg_ack_q;
  logic [31:0] preg_rdata_q;

  // WRITE DECODE
  logic [4:0] reg_index;
  logic       write_access;
  logic       write_clb;
  logic       write_clbu;
  logic       write_fb;
  logic       write_fbu;
  logic       write_is;
  logic       write_ie;
  logic       write_cmd;
  logic       write_sctl;
  logic       write_serr;
  logic       write_sact;
  logic       write_ci;

  assign reg_index = preg_addr[6:2];
  assign write_access = preg_req & preg_we & ~hba_reset;
  assign write_clb = write_access & (reg_index == REG_CLB);
  assign write_clbu = write_access & (reg_index == REG_CLBU);
  assign write_fb = write_access & (reg_index == REG_FB);
  assign write_fbu = write_access & (reg_index == REG_FBU);
  assign write_is = write_access & (reg_index == REG_IS);
  assign write_ie = write_access & (reg_index == REG_IE);
  assign write_cmd = write_access & (reg_index == REG_CMD);
  assign write_sctl = write_access & (reg_index == REG_SCTL);
  assign write_serr = write_access & (reg_index == REG_SERR);
  assign write_sact = write_access & (reg_index == REG_SACT);
  assign write_ci = write_access & (reg_index == REG_CI);

  // EVENT DECODE
  logic        issue_taken;
  logic        d2h_ends;
  logic        pio_counted;
  logic        pio_done;
  logic        pio_ends;
  logic        ncq_clear;
  logic        release_clear;
  logic        complete_start;
  logic        complete_taken;
  logic        phy_ready;
  logic        link_lost;
  logic        task_error;
  logic        interface_fatal;
  logic        host_error;
  logic        tx_failed;
  logic        fatal_event;

  assign issue_taken = issue & st_q;
  assign d2h_ends = ev_d2h & ~ev_d2h_status[7] & ~ev_d2h_status[3] & ~ev_d2h_status[0];
  assign pio_counted = pio_wait_q & ~ev_pio & (prdbc >= pio_target_q);
  assign pio_done = pio_wait_q & (pio_reached_q | (pio_counted_q & (ev_d2h | ev_sdb | ev_pio)));
  assign pio_ends = pio_done & pio_in_q & ~pio_e_status_q[7] & ~pio_e_status_q[3] & ~pio_e_status_q[0];
  assign ncq_clear = issued_q & issued_ncq_q & d2h_ends;
  assign release_clear = issued_q & release_busy;
  assign complete_start = issued_q & ~issued_ncq_q & ~complete_req_q & (d2h_ends | pio_ends);
  assign complete_taken = complete_req_q & complete_ack;
  // A link domain reset while core_clk is stopped can end with the link up
  // again, and is then seen here only as a crossing of the port going down.
  assign phy_ready = link_up & link_ready;
  assign link_lost = link_up_q & ~phy_ready;
  assign tx_failed = tx_done & (tx_done_status == 2'd1 | (tx_done_status == 2'd2 & ~abort_q));
  assign task_error = (ev_d2h & ev_d2h_status[0]) | (ev_sdb & ev_sdb_status[0]) | (ev_pio & ev_pio_status[0]) | (pio_done & pio_e_status_q[0]);
  assign interface_fatal = ev_error[0] | prd_overflow | tx_failed | (link_lost & (issued_q | (|sact_q)));
  assign host_error = ev_error[2] | axi_err_event | engine_error;
  assign fatal_event = task_error | interface_fatal | host_error;

  // FIELDS NOT KEPT
  logic unused_fields;
  assign unused_fields = ^{ev_d2h_device, ev_sdb_status[7], ev_sdb_status[3], preg_addr[1:0]};

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !core_rst_sync_n;

  // BASE ADDRESSES
  logic clb_gclk;
  logic clbu_gclk;
  logic fb_gclk;
  logic fbu_gclk;

  clock_gate u_clb_gate (
    .clk         (core_clk),
    .enable      (in_reset || write_clb),
    .test_enable (scan_en),
    .gated_clk   (clb_gclk)
  );

  always_ff @(posedge clb_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      clb_q[21:0] <= '0;
    end else begin
      clb_q[21:0] <= preg_wdata[31:10];
    end
  end

  clock_gate u_clbu_gate (
    .clk         (core_clk),
    .enable      (in_reset || write_clbu),
    .test_enable (scan_en),
    .gated_clk   (clbu_gclk)
  );

  always_ff @(posedge clbu_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      clb_q[53:22] <= '0;
    end else begin
      clb_q[53:22] <= preg_wdata;
    end
  end

  clock_gate u_fb_gate (
    .clk         (core_clk),
    .enable      (in_reset || write_fb),
    .test_enable (scan_en),
    .gated_clk   (fb_gclk)
  );

  always_ff @(posedge fb_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fb_q[23:0] <= '0;
    end else begin
      fb_q[23:0] <= preg_wdata[31:8];
    end
  end

  clock_gate u_fbu_gate (
    .clk         (core_clk),
    .enable      (in_reset || write_fbu),
    .test_enable (scan_en),
    .gated_clk   (fbu_gclk)
  );

  always_ff @(posedge fbu_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fb_q[55:24] <= '0;
    end else begin
      fb_q[55:24] <= preg_wdata;
    end
  end

  // COMMAND AND CONTROL
  logic ccs_gclk;
  logic sctl_gclk;
  logic ie_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      st_q <= 1'b0;
      fre_q <= 1'b0;
      fr_q <= 1'b0;
    end else begin
      fr_q <= fre_q | (fr_q & stopping_q);
      if (hba_reset) begin
        st_q <= 1'b0;
        fre_q <= 1'b0;
      end else if (write_cmd) begin
        st_q <= preg_wdata[0];
        fre_q <= preg_wdata[4];
      end
    end
  end

  clock_gate u_ccs_gate (
    .clk         (core_clk),
    .enable      (in_reset || hba_reset || !st_q || issue_taken),
    .test_enable (scan_en),
    .gated_clk   (ccs_gclk)
  );

  always_ff @(posedge ccs_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ccs_q <= '0;
    end else if (hba_reset || !st_q) begin
      ccs_q <= '0;
    end else begin
      ccs_q <= issue_slot;
    end
  end

  clock_gate u_sctl_gate (
    .clk         (core_clk),
    .enable      (in_reset || hba_reset || write_sctl),
    .test_enable (scan_en),
    .gated_clk   (sctl_gclk)
  );

  always_ff @(posedge sctl_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sctl_q <= '0;
    end else if (hba_reset) begin
      sctl_q <= '0;
    end else begin
      sctl_q <= preg_wdata[11:0];
    end
  end

  clock_gate u_ie_gate (
    .clk         (core_clk),
    .enable      (in_reset || hba_reset || write_ie),
    .test_enable (scan_en),
    .gated_clk   (ie_gclk)
  );

  for (genvar i = 0; i < 32; i++) begin : g_ie
    if (IE_MASK[i]) begin : g_kept
      always_ff @(posedge ie_gclk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          ie_q[i] <= 1'b0;
        end else if (hba_reset) begin
          ie_q[i] <= 1'b0;
        end else begin
          ie_q[i] <= preg_wdata[i];
        end
      end
    end else begin : g_unused
      assign ie_q[i] = 1'b0;
    end
  end

  // ISSUED COMMAND
  logic issued_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issued_q <= 1'b0;
    end else if (hba_reset || !st_q) begin
      issued_q <= 1'b0;
    end else if (issue_taken) begin
      issued_q <= 1'b1;
    end else if (ncq_clear || release_clear || complete_taken) begin
      issued_q <= 1'b0;
    end
  end

  clock_gate u_issued_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!hba_reset && issue_taken)),
    .test_enable (scan_en),
    .gated_clk   (issued_gclk)
  );

  always_ff @(posedge issued_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issued_slot_q <= '0;
      issued_ncq_q <= 1'b0;
    end else begin
      issued_slot_q <= issue_slot;
      issued_ncq_q <= issue_ncq;
    end
  end

  // NON-QUEUED COMPLETION
  // The interrupt of the ending FIS waits for complete_ack, so that software
  // never sees it before PRDBC is in memory and the PxCI bit is clear.
  logic complete_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      complete_req_q <= 1'b0;
    end else if (hba_reset || !st_q || complete_taken) begin
      complete_req_q <= 1'b0;
    end else if (complete_start) begin
      complete_req_q <= 1'b1;
    end
  end

  clock_gate u_complete_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!(hba_reset || !st_q || complete_taken) && complete_start)),
    .test_enable (scan_en),
    .gated_clk   (complete_gclk)
  );

  always_ff @(posedge complete_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      complete_slot_q <= '0;
      complete_dhrs_q <= 1'b0;
      complete_pss_q <= 1'b0;
    end else begin
      complete_slot_q <= issued_slot_q;
      complete_dhrs_q <= d2h_ends & ev_d2h_irq;
      complete_pss_q <= pio_ends & pio_irq_q;
    end
  end

  // COMMAND ISSUE AND SACTIVE
  logic [31:0] ci_clear;
  logic [31:0] sact_clear;

  always_comb begin
    ci_clear = '0;
    if (complete_taken) begin
      ci_clear[complete_slot_q] = 1'b1;
    end
    if (ncq_clear || release_clear) begin
      ci_clear[issued_slot_q] = 1'b1;
    end
  end

  assign sact_clear = ev_sdb ? ev_sdb_sactive : '0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ci_q <= '0;
      sact_q <= '0;
    end else if (hba_reset || !st_q) begin
      ci_q <= '0;
      sact_q <= '0;
    end else begin
      ci_q <= (ci_q & ~ci_clear) | (write_ci ? preg_wdata : '0);
      sact_q <= (sact_q & ~sact_clear) | (write_sact ? preg_wdata : '0);
    end
  end

  // TASK FILE
  logic [7:0] tfd_status_next;
  logic [7:0] tfd_error_next;

  always_comb begin
    tfd_status_next = tfd_status_q;
    tfd_error_next = tfd_error_q;
    if (pio_done) begin
      tfd_status_next = pio_e_status_q;
    end
    if (ev_d2h) begin
      tfd_status_next = ev_d2h_status;
      tfd_error_next = ev_d2h_error;
    end
    if (ev_sdb) begin
      tfd_status_next[6:4] = ev_sdb_status[6:4];
      tfd_status_next[2:0] = ev_sdb_status[2:0];
      tfd_error_next = ev_sdb_error;
    end
    if (ev_pio) begin
      tfd_status_next = ev_pio_status;
      tfd_error_next = ev_pio_error;
    end
    if (release_clear) begin
      tfd_status_next[7] = 1'b0;
    end
    if (link_lost && (issued_q || (|sact_q))) begin
      tfd_status_next[0] = 1'b1;
    end
    if (write_cmd && preg_wdata[3]) begin
      tfd_status_next[7] = 1'b0;
      tfd_status_next[3] = 1'b0;
    end
    if (cominit_event) begin
      tfd_status_next[7] = 1'b1;
    end
    if (issue_taken) begin
      tfd_status_next[7] = 1'b1;
    end
    if (comreset_q || hba_reset) begin
      tfd_status_next = 8'h7F;
      tfd_error_next = 8'h00;
    end
  end

  // BSY, DRQ and ERR change on more events than the other status bits.
  logic tfd_status_gclk;
  logic tfd_error_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tfd_status_q[7] <= 1'b0;
      tfd_status_q[3] <= 1'b1;
      tfd_status_q[0] <= 1'b1;
      tfd_busy_q <= 1'b1;
    end else begin
      tfd_status_q[7] <= tfd_status_next[7];
      tfd_status_q[3] <= tfd_status_next[3];
      tfd_status_q[0] <= tfd_status_next[0];
      tfd_busy_q <= tfd_status_next[7] | tfd_status_next[3];
    end
  end

  clock_gate u_tfd_status_gate (
    .clk         (core_clk),
    .enable      (in_reset || ev_d2h || ev_sdb || ev_pio || pio_done || comreset_q || hba_reset),
    .test_enable (scan_en),
    .gated_clk   (tfd_status_gclk)
  );

  always_ff @(posedge tfd_status_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tfd_status_q[6:4] <= 3'b111;
      tfd_status_q[2:1] <= 2'b11;
    end else begin
      tfd_status_q[6:4] <= tfd_status_next[6:4];
      tfd_status_q[2:1] <= tfd_status_next[2:1];
    end
  end

  clock_gate u_tfd_error_gate (
    .clk         (core_clk),
    .enable      (in_reset || ev_d2h || ev_sdb || ev_pio || comreset_q || hba_reset),
    .test_enable (scan_en),
    .gated_clk   (tfd_error_gclk)
  );

  always_ff @(posedge tfd_error_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tfd_error_q <= 8'h00;
    end else begin
      tfd_error_q <= tfd_error_next;
    end
  end

  // PIO END STATUS
  // E_status applies once the payload of the PIO Setup FIS has moved, seen
  // as PRDBC reaching the sum of the counts announced since issue, and the
  // walker has the write responses of that data. The sum is kept instead of
  // PRDBC plus the count because the event can arrive after its data moved.
  // The next Register D2H, Set Device Bits or PIO Setup event ends the block
  // at the latest, and the block's end takes effect first. Writes of later
  // blocks can keep data_writes_open above zero, and the transport releases
  // that event only once the earlier data writes are answered. A block that
  // PRDBC has not reached by then ends without E_status or PSS.
  logic pio_target_gclk;
  logic pio_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pio_wait_q <= 1'b0;
      pio_reached_q <= 1'b0;
      pio_counted_q <= 1'b0;
    end else begin
      // PIO data-in ends only once every data write of the port has its response.
      pio_reached_q <= pio_counted & pos_idle & (data_writes_open == 6'd0);
      pio_counted_q <= pio_counted;
      if (hba_reset || !st_q || abort_q) begin
        pio_wait_q <= 1'b0;
      end else if (ev_pio) begin
        pio_wait_q <= 1'b1;
      end else if (pio_done || ev_d2h || ev_sdb) begin
        pio_wait_q <= 1'b0;
      end
    end
  end

  clock_gate u_pio_target_gate (
    .clk         (core_clk),
    .enable      (in_reset || issue_taken || ev_pio),
    .test_enable (scan_en),
    .gated_clk   (pio_target_gclk)
  );

  always_ff @(posedge pio_target_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pio_target_q <= '0;
    end else if (issue_taken) begin
      pio_target_q <= '0;
    end else begin
      pio_target_q <= pio_target_q + {16'd0, ev_pio_count};
    end
  end

  clock_gate u_pio_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!(hba_reset || !st_q || abort_q) && ev_pio)),
    .test_enable (scan_en),
    .gated_clk   (pio_gclk)
  );

  always_ff @(posedge pio_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pio_irq_q <= 1'b0;
      pio_in_q <= 1'b0;
      pio_e_status_q <= '0;
    end else begin
      pio_irq_q <= ev_pio_irq;
      pio_in_q <= ev_pio_dir;
      pio_e_status_q <= ev_pio_e_status;
    end
  end

  // SIGNATURE
  logic sig_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sig_pending_q <= 1'b1;
    end else if (hba_reset || !phy_ready || comreset_q) begin
      sig_pending_q <= 1'b1;
    end else if (ev_d2h) begin
      sig_pending_q <= 1'b0;
    end
  end

  clock_gate u_sig_gate (
    .clk         (core_clk),
    .enable      (in_reset || hba_reset || (link_up && !comreset_q && ev_d2h && sig_pending_q)),
    .test_enable (scan_en),
    .gated_clk   (sig_gclk)
  );

  always_ff @(posedge sig_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sig_q <= 32'hFFFF_FFFF;
    end else if (hba_reset) begin
      sig_q <= 32'hFFFF_FFFF;
    end else begin
      sig_q <= ev_d2h_sig;
    end
  end

  // INTERRUPT STATUS
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] is_set;                  // read only where IS_STORED is set
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] is_read;

  always_comb begin
    is_set = '0;
    is_set[IS_DHRS] = (ev_d2h & ev_d2h_irq & ~(d2h_ends & complete_start)) | (complete_taken & complete_dhrs_q);
    is_set[IS_PSS] = (pio_done & pio_irq_q & ~(pio_ends & complete_start)) | (complete_taken & complete_pss_q);
    is_set[IS_DSS] = ev_dma & ev_dma_irq;
    is_set[IS_SDBS] = ev_sdb & ev_sdb_irq;
    is_set[IS_DPS] = dps_event;
    is_set[IS_OFS] = prd_overflow_rx;
    is_set[IS_INFS] = ev_error[1];
    is_set[IS_IFS] = interface_fatal;
    is_set[IS_HBFS] = host_error;
    is_set[IS_TFES] = task_error;
  end

  for (genvar i = 0; i < 32; i++) begin : g_is
    if (IS_STORED[i]) begin : g_stored
      always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          is_q[i] <= 1'b0;
        end else if (hba_reset) begin
          is_q[i] <= 1'b0;
        end else begin
          is_q[i] <= (is_q[i] & ~(write_is & preg_wdata[i])) | is_set[i];
        end
      end
    end else begin : g_unused
      assign is_q[i] = 1'b0;
    end
  end

  always_comb begin
    is_read = is_q;
    is_read[IS_UFS] = serr_q[DIAG_F];
    is_read[IS_PCS] = serr_q[DIAG_X];
    is_read[IS_PRCS] = serr_q[DIAG_N];
  end

  // SATA ERROR
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] serr_set;                // read only where SERR_MASK is set
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    serr_set = '0;
    serr_set[ERR_T] = ev_error[1];
    serr_set[ERR_C] = link_lost;
    serr_set[ERR_P] = ev_error[0] | serr_event[2];
    serr_set[ERR_E] = host_error;
    serr_set[DIAG_N] = phy_ready ^ link_up_q;
    serr_set[DIAG_B] = serr_event[1];
    serr_set[DIAG_C] = serr_event[0];
    serr_set[DIAG_H] = tx_done & (tx_done_status == 2'd1);
    serr_set[DIAG_F] = ev_unknown;
    serr_set[DIAG_X] = cominit_event;
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= phy_ready;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_serr
    if (SERR_MASK[i]) begin : g_kept
      always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          serr_q[i] <= 1'b0;
        end else if (hba_reset) begin
          serr_q[i] <= 1'b0;
        end else begin
          serr_q[i] <= (serr_q[i] & ~(write_serr & preg_wdata[i])) | serr_set[i];
        end
      end
    end else begin : g_unused
      assign serr_q[i] = 1'b0;
    end
  end

  // ABORT
  // A new abort waits until port_idle has been seen low since the last one
  // ended, because flush_ack falls only some cycles after flush_req and a
  // stale port_idle would end the new abort at once.
  logic hard_cause;
  logic idle_seen;
  logic abort_next;
  logic stopping_next;
  logic fatal_next;

  assign hard_cause = comreset_q | hba_reset | ~link_ready | fatal_q;
  assign idle_seen = abort_q & idle_armed_q & port_idle;

  always_comb begin
    if (abort_q) begin
      abort_next = ~(idle_seen & ~hard_cause);
    end else begin
      abort_next = idle_armed_q & (hard_cause | stopping_q);
    end
    if (st_q && (hba_reset || (write_cmd && !preg_wdata[0]))) begin
      stopping_next = 1'b1;
    end else begin
      stopping_next = stopping_q & ~idle_seen;
    end
    if (hba_reset || !st_q) begin
      fatal_next = 1'b0;
    end else begin
      fatal_next = fatal_q | fatal_event;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      abort_q <= 1'b0;
      stopping_q <= 1'b0;
      fatal_q <= 1'b0;
      idle_armed_q <= 1'b0;
      port_stop_q <= 1'b1;
    end else begin
      abort_q <= abort_next;
      stopping_q <= stopping_next;
      fatal_q <= fatal_next;
      if (abort_q && !abort_next) begin
        idle_armed_q <= 1'b0;
      end else if (!port_idle) begin
        idle_armed_q <= 1'b1;
      end
      port_stop_q <= abort_next | stopping_next | fatal_next | hba_reset | ~st_q;
    end
  end

  // HBA RESET AND COMRESET
  logic hr_count_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      hr_active_q <= 1'b0;
      reset_done_q <= 1'b0;
      comreset_q <= 1'b0;
    end else begin
      hr_active_q <= hba_reset;
      reset_done_q <= hba_reset & hr_active_q & (hr_count_q == 8'd0) & idle_seen;
      comreset_q <= (sctl_q[3:0] == 4'd1) | hba_reset;
    end
  end

  clock_gate u_hr_count_gate (
    .clk         (core_clk),
    .enable      (in_reset || (hba_reset && !hr_active_q) || (hr_count_q != 8'd0)),
    .test_enable (scan_en),
    .gated_clk   (hr_count_gclk)
  );

  always_ff @(posedge hr_count_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      hr_count_q <= '0;
    end else if (hba_reset && !hr_active_q) begin
      hr_count_q <= COMRESET_CYCLES;
    end else begin
      hr_count_q <= hr_count_q - 8'd1;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;
  logic [3:0]  ssts_det;

  always_comb begin
    if (link_up) begin
      ssts_det = 4'd3;
    end else if (dev_present) begin
      ssts_det = 4'd1;
    end else begin
      ssts_det = 4'd0;
    end
  end

  always_comb begin
    case (reg_index)
      REG_CLB:  read_value = {clb_q[21:0], 10'd0};
      REG_CLBU: read_value = clb_q[53:22];
      REG_FB:   read_value = {fb_q[23:0], 8'd0};
      REG_FBU:  read_value = fb_q[55:24];
      REG_IS:   read_value = is_read;
      REG_IE:   read_value = ie_q;
      REG_CMD:  read_value = {16'd0, st_q | stopping_q, fr_q, 1'b0, ccs_q, 3'd0, fre_q, 1'b0, 1'b1, 1'b1, st_q};
      REG_TFD:  read_value = {16'd0, tfd_error_q, tfd_status_q};
      REG_SIG:  read_value = sig_q;
      REG_SSTS: read_value = {20'd0, 3'd0, link_up, 2'd0, link_up, 1'b0, ssts_det};
      REG_SCTL: read_value = {20'd0, sctl_q};
      REG_SERR: read_value = serr_q;
      REG_SACT: read_value = sact_q;
      REG_CI:   read_value = ci_q;
      default:  read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      preg_ack_q <= 1'b0;
      preg_rdata_q <= '0;
      irq_q <= 1'b0;
    end else begin
      preg_ack_q <= preg_req;
      if (preg_req && !preg_we) begin
        preg_rdata_q <= read_value;
      end else begin
        preg_rdata_q <= '0;
      end
      irq_q <= |(is_read & ie_q);
    end
  end

  // OUTPUTS
  assign preg_ack = preg_ack_q;
  assign preg_rdata = preg_rdata_q;
  assign port_irq = irq_q;
  assign reset_done = reset_done_q;
  assign ci = ci_q;
  assign sact = sact_q;
  assign cmd_st = st_q;
  assign clb = {clb_q, 10'd0};
  assign tfd_busy = tfd_busy_q;
  assign port_stop = port_stop_q;
  assign complete_req = complete_req_q;
  assign complete_slot = complete_slot_q;
  assign fb = {fb_q, 8'd0};
  assign fre = fre_q;
  assign comreset_hold = comreset_q;
  assign port_abort = abort_q;

endmodule
