// Two-port SATA AHCI host controller with NCQ and a 64-bit AXI4 master.
module mansard_ahci (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        phy_txclk,
  input  logic        p0_rxclk,
  input  logic        p1_rxclk,
  input  logic        core_rst_n,
  input  logic        txclk_rst_n,
  input  logic        p0_rxclk_rst_n,
  input  logic        p1_rxclk_rst_n,

  // REGISTER PORT AND INTERRUPT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        irq,

  // AXI4 MASTER
  output logic [3:0]  axi_awid,
  output logic [63:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awlock,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [63:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arlock,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // PORT 0 PHY
  input  logic [15:0] p0_rx_data,
  input  logic [1:0]  p0_rx_charisk,
  input  logic        p0_rx_decerr,
  input  logic        p0_rx_cominit,
  input  logic        p0_rx_comwake,
  output logic [15:0] p0_tx_data,
  output logic [1:0]  p0_tx_charisk,
  output logic        p0_tx_cominit,
  output logic        p0_tx_comwake,
  output logic        p0_tx_elecidle,
  output logic        p0_txclk_fwd,

  // PORT 1 PHY
  input  logic [15:0] p1_rx_data,
  input  logic [1:0]  p1_rx_charisk,
  input  logic        p1_rx_decerr,
  input  logic        p1_rx_cominit,
  input  logic        p1_rx_comwake,
  output logic [15:0] p1_tx_data,
  output logic [1:0]  p1_tx_charisk,
  output logic        p1_tx_cominit,
  output logic        p1_tx_comwake,
  output logic        p1_tx_elecidle,
  output logic        p1_txclk_fwd,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,          // read only once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int PRD_DEPTH = 8;

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = 12'b0;

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic txclk_rst_sync_n;
  logic p0_rxclk_rst_sync_n;
  logic p1_rxclk_rst_sync_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_tx_rst (
    .clk       (phy_txclk),
    .rst_in_n  (txclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (txclk_rst_sync_n)
  );

  reset_sync u_p0_rx_rst (
    .clk       (p0_rxclk),
    .rst_in_n  (p0_rxclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (p0_rxclk_rst_sync_n)
  );

  reset_sync u_p1_rx_rst (
    .clk       (p1_rxclk),
    .rst_in_n  (p1_rxclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (p1_rxclk_rst_sync_n)
  );

  // REGISTER ACCESS
  logic        preg_we;
  logic [6:0]  preg_addr;
  logic [31:0] preg_wdata;
  logic        p0_preg_req;
  logic        p0_preg_ack;
  logic [31:0] p0_preg_rdata;
  logic        p0_port_irq;
  logic        p0_reset_done;
  logic        p1_preg_req;
  logic        p1_preg_ack;
  logic [31:0] p1_preg_rdata;
  logic        p1_port_irq;
  logic        p1_reset_done;
  logic        engine_idle;
  logic        hba_reset;

  // COMMAND ENGINE TO PORTS
  logic         p0_issue;
  logic [4:0]   p0_issue_slot;
  logic         p0_issue_ncq;
  logic         p0_release_busy;
  logic         p0_engine_error;
  logic         p0_engine_busy;
  logic [31:0]  p0_ci;
  logic [31:0]  p0_sact;
  logic         p0_cmd_st;
  logic [63:0]  p0_clb;
  logic         p0_tfd_busy;
  logic         p0_port_stop;
  logic         p0_complete_req;
  logic [4:0]   p0_complete_slot;
  logic         p0_complete_ack;
  logic [31:0]  p0_prdbc;
  logic         p0_cfis_valid;
  logic         p0_cfis_ready;
  logic [159:0] p0_cfis_data;
  logic [4:0]   p0_cfis_slot;
  logic         p0_cfis_ncq;
  logic         p0_cfis_write;
  logic [15:0]  p0_cfis_prdtl;
  logic [63:0]  p0_cfis_ctba;
  logic         p0_cfis_sent;
  logic         p0_cfis_sent_ok;
  logic         p1_issue;
  logic [4:0]   p1_issue_slot;
  logic         p1_issue_ncq;
  logic         p1_release_busy;
  logic         p1_engine_error;
  logic         p1_engine_busy;
  logic [31:0]  p1_ci;
  logic [31:0]  p1_sact;
  logic         p1_cmd_st;
  logic [63:0]  p1_clb;
  logic         p1_tfd_busy;
  logic         p1_port_stop;
  logic         p1_complete_req;
  logic [4:0]   p1_complete_slot;
  logic         p1_complete_ack;
  logic [31:0]  p1_prdbc;
  logic         p1_cfis_valid;
  logic         p1_cfis_ready;
  logic [159:0] p1_cfis_data;
  logic [4:0]   p1_cfis_slot;
  logic         p1_cfis_ncq;
  logic         p1_cfis_write;
  logic [15:0]  p1_cfis_prdtl;
  logic [63:0]  p1_cfis_ctba;
  logic         p1_cfis_sent;
  logic         p1_cfis_sent_ok;

  // AXI REQUESTERS
  logic        ce_req_valid;
  logic        ce_req_ready;
  logic        ce_req_write;
  logic [63:0] ce_req_addr;
  logic [7:0]  ce_req_len;
  logic        ce_wd_valid;
  logic        ce_wd_ready;
  logic [63:0] ce_wd_data;
  logic [7:0]  ce_wd_strb;
  logic        ce_wd_last;
  logic        ce_rd_valid;
  logic [63:0] ce_rd_data;
  logic        ce_rd_last;
  logic        ce_rd_err;
  logic        ce_b_valid;
  logic        ce_b_err;

  logic        p0_fis_req_valid;
  logic        p0_fis_req_ready;
  logic        p0_fis_req_write;
  logic [63:0] p0_fis_req_addr;
  logic [7:0]  p0_fis_req_len;
  logic        p0_fis_wd_valid;
  logic        p0_fis_wd_ready;
  logic [63:0] p0_fis_wd_data;
  logic [7:0]  p0_fis_wd_strb;
  logic        p0_fis_wd_last;
  logic        p0_fis_rd_valid;
  logic [63:0] p0_fis_rd_data;
  logic        p0_fis_rd_last;
  logic        p0_fis_rd_err;
  logic        p0_fis_b_valid;
  logic        p0_fis_b_err;
  logic        p1_fis_req_valid;
  logic        p1_fis_req_ready;
  logic        p1_fis_req_write;
  logic [63:0] p1_fis_req_addr;
  logic [7:0]  p1_fis_req_len;
  logic        p1_fis_wd_valid;
  logic        p1_fis_wd_ready;
  logic [63:0] p1_fis_wd_data;
  logic [7:0]  p1_fis_wd_strb;
  logic        p1_fis_wd_last;
  logic        p1_fis_rd_valid;
  logic [63:0] p1_fis_rd_data;
  logic        p1_fis_rd_last;
  logic        p1_fis_rd_err;
  logic        p1_fis_b_valid;
  logic        p1_fis_b_err;

  logic        p0_prd_req_valid;
  logic        p0_prd_req_ready;
  logic [63:0] p0_prd_req_addr;
  logic [7:0]  p0_prd_req_len;
  logic        p0_prd_rd_valid;
  logic [63:0] p0_prd_rd_data;
  logic        p0_prd_rd_last;
  logic        p0_prd_rd_err;
  logic        p1_prd_req_valid;
  logic        p1_prd_req_ready;
  logic [63:0] p1_prd_req_addr;
  logic [7:0]  p1_prd_req_len;
  logic        p1_prd_rd_valid;
  logic [63:0] p1_prd_rd_data;
  logic        p1_prd_rd_last;
  logic        p1_prd_rd_err;

  // DATA PATH
  logic        p0_burst_valid;
  logic        p0_burst_ready;
  logic        p0_burst_write;
  logic [63:0] p0_burst_addr;
  logic [7:0]  p0_burst_len;
  logic [5:0]  p0_burst_dwords;
  logic        p0_burst_dps;
  logic        p0_burst_done;
  logic        p0_burst_done_dps;
  logic        p0_rxd_valid;
  logic        p0_rxd_ready;
  logic [63:0] p0_rxd_data;
  logic [1:0]  p0_rxd_count;
  logic        p0_txd_valid;
  logic [63:0] p0_txd_data;
  logic [1:0]  p0_txd_count;
  logic        p1_burst_valid;
  logic        p1_burst_ready;
  logic        p1_burst_write;
  logic [63:0] p1_burst_addr;
  logic [7:0]  p1_burst_len;
  logic [5:0]  p1_burst_dwords;
  logic        p1_burst_dps;
  logic        p1_burst_done;
  logic        p1_burst_done_dps;
  logic        p1_rxd_valid;
  logic        p1_rxd_ready;
  logic [63:0] p1_rxd_data;
  logic [1:0]  p1_rxd_count;
  logic        p1_txd_valid;
  logic [63:0] p1_txd_data;
  logic [1:0]  p1_txd_count;

  logic        p0_dat_req_valid;
  logic        p0_dat_req_ready;
  logic        p0_dat_req_write;
  logic [63:0] p0_dat_req_addr;
  logic [7:0]  p0_dat_req_len;
  logic        p0_dat_wd_valid;
  logic        p0_dat_wd_ready;
  logic [63:0] p0_dat_wd_data;
  logic [7:0]  p0_dat_wd_strb;
  logic        p0_dat_wd_last;
  logic        p0_dat_rd_valid;
  logic [63:0] p0_dat_rd_data;
  logic        p0_dat_rd_last;
  logic        p1_dat_req_valid;
  logic        p1_dat_req_ready;
  logic        p1_dat_req_write;
  logic [63:0] p1_dat_req_addr;
  logic [7:0]  p1_dat_req_len;
  logic        p1_dat_wd_valid;
  logic        p1_dat_wd_ready;
  logic [63:0] p1_dat_wd_data;
  logic [7:0]  p1_dat_wd_strb;
  logic        p1_dat_wd_last;
  logic        p1_dat_rd_valid;
  logic [63:0] p1_dat_rd_data;
  logic        p1_dat_rd_last;

  logic [1:0]  port_abort;
  logic [1:0]  abort_done;
  logic [5:0]  p0_data_writes_open;
  logic [5:0]  p1_data_writes_open;
  logic [1:0]  data_write_done;
  logic [1:0]  axi_err_event;

  // PORT 0
  sata_port #(
    .PRD_DEPTH (PRD_DEPTH)
  ) u_port0 (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .phy_txclk        (phy_txclk),
    .txclk_rst_sync_n (txclk_rst_sync_n),
    .txclk_rst_n      (txclk_rst_n),
    .rxclk            (p0_rxclk),
    .rxclk_rst_sync_n (p0_rxclk_rst_sync_n),
    .rxclk_rst_n      (p0_rxclk_rst_n),
    .scan_en          (scan_en),
    .rx_data          (p0_rx_data),
    .rx_charisk       (p0_rx_charisk),
    .rx_decerr        (p0_rx_decerr),
    .rx_cominit       (p0_rx_cominit),
    .rx_comwake       (p0_rx_comwake),
    .tx_data          (p0_tx_data),
    .tx_charisk       (p0_tx_charisk),
    .tx_cominit       (p0_tx_cominit),
    .tx_comwake       (p0_tx_comwake),
    .tx_elecidle      (p0_tx_elecidle),
    .txclk_fwd        (p0_txclk_fwd),
    .preg_req         (p0_preg_req),
    .preg_we          (preg_we),
    .preg_addr        (preg_addr),
    .preg_wdata       (preg_wdata),
    .preg_ack         (p0_preg_ack),
    .preg_rdata       (p0_preg_rdata),
    .port_irq         (p0_port_irq),
    .hba_reset        (hba_reset),
    .reset_done       (p0_reset_done),
    .issue            (p0_issue),
    .issue_slot       (p0_issue_slot),
    .issue_ncq        (p0_issue_ncq),
    .release_busy     (p0_release_busy),
    .engine_error     (p0_engine_error),
    .engine_busy      (p0_engine_busy),
    .ci               (p0_ci),
    .sact             (p0_sact),
    .cmd_st           (p0_cmd_st),
    .clb              (p0_clb),
    .tfd_busy         (p0_tfd_busy),
    .port_stop        (p0_port_stop),
    .complete_req     (p0_complete_req),
    .complete_slot    (p0_complete_slot),
    .complete_ack     (p0_complete_ack),
    .prdbc            (p0_prdbc),
    .cfis_valid       (p0_cfis_valid),
    .cfis_ready       (p0_cfis_ready),
    .cfis_data        (p0_cfis_data),
    .cfis_slot        (p0_cfis_slot),
    .cfis_ncq         (p0_cfis_ncq),
    .cfis_write       (p0_cfis_write),
    .cfis_prdtl       (p0_cfis_prdtl),
    .cfis_ctba        (p0_cfis_ctba),
    .cfis_sent        (p0_cfis_sent),
    .cfis_sent_ok     (p0_cfis_sent_ok),
    .fis_req_valid    (p0_fis_req_valid),
    .fis_req_ready    (p0_fis_req_ready),
    .fis_req_write    (p0_fis_req_write),
    .fis_req_addr     (p0_fis_req_addr),
    .fis_req_len      (p0_fis_req_len),
    .fis_wd_valid     (p0_fis_wd_valid),
    .fis_wd_ready     (p0_fis_wd_ready),
    .fis_wd_data      (p0_fis_wd_data),
    .fis_wd_strb      (p0_fis_wd_strb),
    .fis_wd_last      (p0_fis_wd_last),
    .fis_rd_valid     (p0_fis_rd_valid),
    .fis_rd_data      (p0_fis_rd_data),
    .fis_rd_last      (p0_fis_rd_last),
    .fis_rd_err       (p0_fis_rd_err),
    .fis_b_valid      (p0_fis_b_valid),
    .fis_b_err        (p0_fis_b_err),
    .prd_req_valid    (p0_prd_req_valid),
    .prd_req_ready    (p0_prd_req_ready),
    .prd_req_addr     (p0_prd_req_addr),
    .prd_req_len      (p0_prd_req_len),
    .prd_rd_valid     (p0_prd_rd_valid),
    .prd_rd_data      (p0_prd_rd_data),
    .prd_rd_last      (p0_prd_rd_last),
    .prd_rd_err       (p0_prd_rd_err),
    .burst_valid      (p0_burst_valid),
    .burst_ready      (p0_burst_ready),
    .burst_write      (p0_burst_write),
    .burst_addr       (p0_burst_addr),
    .burst_len        (p0_burst_len),
    .burst_dwords     (p0_burst_dwords),
    .burst_dps        (p0_burst_dps),
    .burst_done       (p0_burst_done),
    .burst_done_dps   (p0_burst_done_dps),
    .rxd_valid        (p0_rxd_valid),
    .rxd_ready        (p0_rxd_ready),
    .rxd_data         (p0_rxd_data),
    .rxd_count        (p0_rxd_count),
    .txd_valid        (p0_txd_valid),
    .txd_data         (p0_txd_data),
    .txd_count        (p0_txd_count),
    .data_writes_open (p0_data_writes_open),
    .data_write_done  (data_write_done[0]),
    .abort_done       (abort_done[0]),
    .axi_err_event    (axi_err_event[0]),
    .port_abort       (port_abort[0])
  );

  // PORT 1
  sata_port #(
    .PRD_DEPTH (PRD_DEPTH)
  ) u_port1 (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .phy_txclk        (phy_txclk),
    .txclk_rst_sync_n (txclk_rst_sync_n),
    .txclk_rst_n      (txclk_rst_n),
    .rxclk            (p1_rxclk),
    .rxclk_rst_sync_n (p1_rxclk_rst_sync_n),
    .rxclk_rst_n      (p1_rxclk_rst_n),
    .scan_en          (scan_en),
    .rx_data          (p1_rx_data),
    .rx_charisk       (p1_rx_charisk),
    .rx_decerr        (p1_rx_decerr),
    .rx_cominit       (p1_rx_cominit),
    .rx_comwake       (p1_rx_comwake),
    .tx_data          (p1_tx_data),
    .tx_charisk       (p1_tx_charisk),
    .tx_cominit       (p1_tx_cominit),
    .tx_comwake       (p1_tx_comwake),
    .tx_elecidle      (p1_tx_elecidle),
    .txclk_fwd        (p1_txclk_fwd),
    .preg_req         (p1_preg_req),
    .preg_we          (preg_we),
    .preg_addr        (preg_addr),
    .preg_wdata       (preg_wdata),
    .preg_ack         (p1_preg_ack),
    .preg_rdata       (p1_preg_rdata),
    .port_irq         (p1_port_irq),
    .hba_reset        (hba_reset),
    .reset_done       (p1_reset_done),
    .issue            (p1_issue),
    .issue_slot       (p1_issue_slot),
    .issue_ncq        (p1_issue_ncq),
    .release_busy     (p1_release_busy),
    .engine_error     (p1_engine_error),
    .engine_busy      (p1_engine_busy),
    .ci               (p1_ci),
    .sact             (p1_sact),
    .cmd_st           (p1_cmd_st),
    .clb              (p1_clb),
    .tfd_busy         (p1_tfd_busy),
    .port_stop        (p1_port_stop),
    .complete_req     (p1_complete_req),
    .complete_slot    (p1_complete_slot),
    .complete_ack     (p1_complete_ack),
    .prdbc            (p1_prdbc),
    .cfis_valid       (p1_cfis_valid),
    .cfis_ready       (p1_cfis_ready),
    .cfis_data        (p1_cfis_data),
    .cfis_slot        (p1_cfis_slot),
    .cfis_ncq         (p1_cfis_ncq),
    .cfis_write       (p1_cfis_write),
    .cfis_prdtl       (p1_cfis_prdtl),
    .cfis_ctba        (p1_cfis_ctba),
    .cfis_sent        (p1_cfis_sent),
    .cfis_sent_ok     (p1_cfis_sent_ok),
    .fis_req_valid    (p1_fis_req_valid),
    .fis_req_ready    (p1_fis_req_ready),
    .fis_req_write    (p1_fis_req_write),
    .fis_req_addr     (p1_fis_req_addr),
    .fis_req_len      (p1_fis_req_len),
    .fis_wd_valid     (p1_fis_wd_valid),
    .fis_wd_ready     (p1_fis_wd_ready),
    .fis_wd_data      (p1_fis_wd_data),
    .fis_wd_strb      (p1_fis_wd_strb),
    .fis_wd_last      (p1_fis_wd_last),
    .fis_rd_valid     (p1_fis_rd_valid),
    .fis_rd_data      (p1_fis_rd_data),
    .fis_rd_last      (p1_fis_rd_last),
    .fis_rd_err       (p1_fis_rd_err),
    .fis_b_valid      (p1_fis_b_valid),
    .fis_b_err        (p1_fis_b_err),
    .prd_req_valid    (p1_prd_req_valid),
    .prd_req_ready    (p1_prd_req_ready),
    .prd_req_addr     (p1_prd_req_addr),
    .prd_req_len      (p1_prd_req_len),
    .prd_rd_valid     (p1_prd_rd_valid),
    .prd_rd_data      (p1_prd_rd_data),
    .prd_rd_last      (p1_prd_rd_last),
    .prd_rd_err       (p1_prd_rd_err),
    .burst_valid      (p1_burst_valid),
    .burst_ready      (p1_burst_ready),
    .burst_write      (p1_burst_write),
    .burst_addr       (p1_burst_addr),
    .burst_len        (p1_burst_len),
    .burst_dwords     (p1_burst_dwords),
    .burst_dps        (p1_burst_dps),
    .burst_done       (p1_burst_done),
    .burst_done_dps   (p1_burst_done_dps),
    .rxd_valid        (p1_rxd_valid),
    .rxd_ready        (p1_rxd_ready),
    .rxd_data         (p1_rxd_data),
    .rxd_count        (p1_rxd_count),
    .txd_valid        (p1_txd_valid),
    .txd_data         (p1_txd_data),
    .txd_count        (p1_txd_count),
    .data_writes_open (p1_data_writes_open),
    .data_write_done  (data_write_done[1]),
    .abort_done       (abort_done[1]),
    .axi_err_event    (axi_err_event[1]),
    .port_abort       (port_abort[1])
  );

  // GENERIC HOST CONTROL
  hba_regs u_hba_regs (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .irq             (irq),
    .preg_we         (preg_we),
    .preg_addr       (preg_addr),
    .preg_wdata      (preg_wdata),
    .p0_preg_req     (p0_preg_req),
    .p0_preg_ack     (p0_preg_ack),
    .p0_preg_rdata   (p0_preg_rdata),
    .p0_port_irq     (p0_port_irq),
    .p0_reset_done   (p0_reset_done),
    .p1_preg_req     (p1_preg_req),
    .p1_preg_ack     (p1_preg_ack),
    .p1_preg_rdata   (p1_preg_rdata),
    .p1_port_irq     (p1_port_irq),
    .p1_reset_done   (p1_reset_done),
    .engine_idle     (engine_idle),
    .hba_reset       (hba_reset)
  );

  // COMMAND ENGINE
  cmd_engine u_cmd_engine (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .scan_en          (scan_en),
    .engine_idle      (engine_idle),
    .ce_req_valid     (ce_req_valid),
    .ce_req_ready     (ce_req_ready),
    .ce_req_write     (ce_req_write),
    .ce_req_addr      (ce_req_addr),
    .ce_req_len       (ce_req_len),
    .ce_wd_valid      (ce_wd_valid),
    .ce_wd_ready      (ce_wd_ready),
    .ce_wd_data       (ce_wd_data),
    .ce_wd_strb       (ce_wd_strb),
    .ce_wd_last       (ce_wd_last),
    .ce_rd_valid      (ce_rd_valid),
    .ce_rd_data       (ce_rd_data),
    .ce_rd_last       (ce_rd_last),
    .ce_rd_err        (ce_rd_err),
    .ce_b_valid       (ce_b_valid),
    .ce_b_err         (ce_b_err),
    .p0_ci            (p0_ci),
    .p0_sact          (p0_sact),
    .p0_cmd_st        (p0_cmd_st),
    .p0_clb           (p0_clb),
    .p0_tfd_busy      (p0_tfd_busy),
    .p0_port_stop     (p0_port_stop),
    .p0_issue         (p0_issue),
    .p0_issue_slot    (p0_issue_slot),
    .p0_issue_ncq     (p0_issue_ncq),
    .p0_release_busy  (p0_release_busy),
    .p0_engine_error  (p0_engine_error),
    .p0_engine_busy   (p0_engine_busy),
    .p0_complete_req  (p0_complete_req),
    .p0_complete_slot (p0_complete_slot),
    .p0_complete_ack  (p0_complete_ack),
    .p0_prdbc         (p0_prdbc),
    .p0_cfis_valid    (p0_cfis_valid),
    .p0_cfis_ready    (p0_cfis_ready),
    .p0_cfis_data     (p0_cfis_data),
    .p0_cfis_slot     (p0_cfis_slot),
    .p0_cfis_ncq      (p0_cfis_ncq),
    .p0_cfis_write    (p0_cfis_write),
    .p0_cfis_prdtl    (p0_cfis_prdtl),
    .p0_cfis_ctba     (p0_cfis_ctba),
    .p0_cfis_sent     (p0_cfis_sent),
    .p0_cfis_sent_ok  (p0_cfis_sent_ok),
    .p1_ci            (p1_ci),
    .p1_sact          (p1_sact),
    .p1_cmd_st        (p1_cmd_st),
    .p1_clb           (p1_clb),
    .p1_tfd_busy      (p1_tfd_busy),
    .p1_port_stop     (p1_port_stop),
    .p1_issue         (p1_issue),
    .p1_issue_slot    (p1_issue_slot),
    .p1_issue_ncq     (p1_issue_ncq),
    .p1_release_busy  (p1_release_busy),
    .p1_engine_error  (p1_engine_error),
    .p1_engine_busy   (p1_engine_busy),
    .p1_complete_req  (p1_complete_req),
    .p1_complete_slot (p1_complete_slot),
    .p1_complete_ack  (p1_complete_ack),
    .p1_prdbc         (p1_prdbc),
    .p1_cfis_valid    (p1_cfis_valid),
    .p1_cfis_ready    (p1_cfis_ready),
    .p1_cfis_data     (p1_cfis_data),
    .p1_cfis_slot     (p1_cfis_slot),
    .p1_cfis_ncq      (p1_cfis_ncq),
    .p1_cfis_write    (p1_cfis_write),
    .p1_cfis_prdtl    (p1_cfis_prdtl),
    .p1_cfis_ctba     (p1_cfis_ctba),
    .p1_cfis_sent     (p1_cfis_sent),
    .p1_cfis_sent_ok  (p1_cfis_sent_ok)
  );

  // REALIGNER
  realigner u_realigner (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .rst_pin_n         (core_rst_n),
    .scan_en           (scan_en),
    .port_abort        (port_abort),
    .p0_burst_valid    (p0_burst_valid),
    .p0_burst_ready    (p0_burst_ready),
    .p0_burst_write    (p0_burst_write),
    .p0_burst_addr     (p0_burst_addr),
    .p0_burst_len      (p0_burst_len),
    .p0_burst_dwords   (p0_burst_dwords),
    .p0_burst_dps      (p0_burst_dps),
    .p0_burst_done     (p0_burst_done),
    .p0_burst_done_dps (p0_burst_done_dps),
    .p0_rxd_valid      (p0_rxd_valid),
    .p0_rxd_ready      (p0_rxd_ready),
    .p0_rxd_data       (p0_rxd_data),
    .p0_rxd_count      (p0_rxd_count),
    .p0_txd_valid      (p0_txd_valid),
    .p0_txd_data       (p0_txd_data),
    .p0_txd_count      (p0_txd_count),
    .p0_dat_req_valid  (p0_dat_req_valid),
    .p0_dat_req_ready  (p0_dat_req_ready),
    .p0_dat_req_write  (p0_dat_req_write),
    .p0_dat_req_addr   (p0_dat_req_addr),
    .p0_dat_req_len    (p0_dat_req_len),
    .p0_dat_wd_valid   (p0_dat_wd_valid),
    .p0_dat_wd_ready   (p0_dat_wd_ready),
    .p0_dat_wd_data    (p0_dat_wd_data),
    .p0_dat_wd_strb    (p0_dat_wd_strb),
    .p0_dat_wd_last    (p0_dat_wd_last),
    .p0_dat_rd_valid   (p0_dat_rd_valid),
    .p0_dat_rd_data    (p0_dat_rd_data),
    .p0_dat_rd_last    (p0_dat_rd_last),
    .p1_burst_valid    (p1_burst_valid),
    .p1_burst_ready    (p1_burst_ready),
    .p1_burst_write    (p1_burst_write),
    .p1_burst_addr     (p1_burst_addr),
    .p1_burst_len      (p1_burst_len),
    .p1_burst_dwords   (p1_burst_dwords),
    .p1_burst_dps      (p1_burst_dps),
    .p1_burst_done     (p1_burst_done),
    .p1_burst_done_dps (p1_burst_done_dps),
    .p1_rxd_valid      (p1_rxd_valid),
    .p1_rxd_ready      (p1_rxd_ready),
    .p1_rxd_data       (p1_rxd_data),
    .p1_rxd_count      (p1_rxd_count),
    .p1_txd_valid      (p1_txd_valid),
    .p1_txd_data       (p1_txd_data),
    .p1_txd_count      (p1_txd_count),
    .p1_dat_req_valid  (p1_dat_req_valid),
    .p1_dat_req_ready  (p1_dat_req_ready),
    .p1_dat_req_write  (p1_dat_req_write),
    .p1_dat_req_addr   (p1_dat_req_addr),
    .p1_dat_req_len    (p1_dat_req_len),
    .p1_dat_wd_valid   (p1_dat_wd_valid),
    .p1_dat_wd_ready   (p1_dat_wd_ready),
    .p1_dat_wd_data    (p1_dat_wd_data),
    .p1_dat_wd_strb    (p1_dat_wd_strb),
    .p1_dat_wd_last    (p1_dat_wd_last),
    .p1_dat_rd_valid   (p1_dat_rd_valid),
    .p1_dat_rd_data    (p1_dat_rd_data),
    .p1_dat_rd_last    (p1_dat_rd_last)
  );

  // AXI MASTER
  axi_master u_axi_master (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rst_pin_n        (core_rst_n),
    .scan_en          (scan_en),
    .ce_req_valid     (ce_req_valid),
    .ce_req_ready     (ce_req_ready),
    .ce_req_write     (ce_req_write),
    .ce_req_addr      (ce_req_addr),
    .ce_req_len       (ce_req_len),
    .ce_wd_valid      (ce_wd_valid),
    .ce_wd_ready      (ce_wd_ready),
    .ce_wd_data       (ce_wd_data),
    .ce_wd_strb       (ce_wd_strb),
    .ce_wd_last       (ce_wd_last),
    .ce_rd_valid      (ce_rd_valid),
    .ce_rd_data       (ce_rd_data),
    .ce_rd_last       (ce_rd_last),
    .ce_rd_err        (ce_rd_err),
    .ce_b_valid       (ce_b_valid),
    .ce_b_err         (ce_b_err),
    .p0_prd_req_valid (p0_prd_req_valid),
    .p0_prd_req_ready (p0_prd_req_ready),
    .p0_prd_req_addr  (p0_prd_req_addr),
    .p0_prd_req_len   (p0_prd_req_len),
    .p0_prd_rd_valid  (p0_prd_rd_valid),
    .p0_prd_rd_data   (p0_prd_rd_data),
    .p0_prd_rd_last   (p0_prd_rd_last),
    .p0_prd_rd_err    (p0_prd_rd_err),
    .p1_prd_req_valid (p1_prd_req_valid),
    .p1_prd_req_ready (p1_prd_req_ready),
    .p1_prd_req_addr  (p1_prd_req_addr),
    .p1_prd_req_len   (p1_prd_req_len),
    .p1_prd_rd_valid  (p1_prd_rd_valid),
    .p1_prd_rd_data   (p1_prd_rd_data),
    .p1_prd_rd_last   (p1_prd_rd_last),
    .p1_prd_rd_err    (p1_prd_rd_err),
    .p0_dat_req_valid (p0_dat_req_valid),
    .p0_dat_req_ready (p0_dat_req_ready),
    .p0_dat_req_write (p0_dat_req_write),
    .p0_dat_req_addr  (p0_dat_req_addr),
    .p0_dat_req_len   (p0_dat_req_len),
    .p0_dat_wd_valid  (p0_dat_wd_valid),
    .p0_dat_wd_ready  (p0_dat_wd_ready),
    .p0_dat_wd_data   (p0_dat_wd_data),
    .p0_dat_wd_strb   (p0_dat_wd_strb),
    .p0_dat_wd_last   (p0_dat_wd_last),
    .p0_dat_rd_valid  (p0_dat_rd_valid),
    .p0_dat_rd_data   (p0_dat_rd_data),
    .p0_dat_rd_last   (p0_dat_rd_last),
    .p1_dat_req_valid (p1_dat_req_valid),
    .p1_dat_req_ready (p1_dat_req_ready),
    .p1_dat_req_write (p1_dat_req_write),
    .p1_dat_req_addr  (p1_dat_req_addr),
    .p1_dat_req_len   (p1_dat_req_len),
    .p1_dat_wd_valid  (p1_dat_wd_valid),
    .p1_dat_wd_ready  (p1_dat_wd_ready),
    .p1_dat_wd_data   (p1_dat_wd_data),
    .p1_dat_wd_strb   (p1_dat_wd_strb),
    .p1_dat_wd_last   (p1_dat_wd_last),
    .p1_dat_rd_valid  (p1_dat_rd_valid),
    .p1_dat_rd_data   (p1_dat_rd_data),
    .p1_dat_rd_last   (p1_dat_rd_last),
    .p0_fis_req_valid (p0_fis_req_valid),
    .p0_fis_req_ready (p0_fis_req_ready),
    .p0_fis_req_write (p0_fis_req_write),
    .p0_fis_req_addr  (p0_fis_req_addr),
    .p0_fis_req_len   (p0_fis_req_len),
    .p0_fis_wd_valid  (p0_fis_wd_valid),
    .p0_fis_wd_ready  (p0_fis_wd_ready),
    .p0_fis_wd_data   (p0_fis_wd_data),
    .p0_fis_wd_strb   (p0_fis_wd_strb),
    .p0_fis_wd_last   (p0_fis_wd_last),
    .p0_fis_rd_valid  (p0_fis_rd_valid),
    .p0_fis_rd_data   (p0_fis_rd_data),
    .p0_fis_rd_last   (p0_fis_rd_last),
    .p0_fis_rd_err    (p0_fis_rd_err),
    .p0_fis_b_valid   (p0_fis_b_valid),
    .p0_fis_b_err     (p0_fis_b_err),
    .p1_fis_req_valid (p1_fis_req_valid),
    .p1_fis_req_ready (p1_fis_req_ready),
    .p1_fis_req_write (p1_fis_req_write),
    .p1_fis_req_addr  (p1_fis_req_addr),
    .p1_fis_req_len   (p1_fis_req_len),
    .p1_fis_wd_valid  (p1_fis_wd_valid),
    .p1_fis_wd_ready  (p1_fis_wd_ready),
    .p1_fis_wd_data   (p1_fis_wd_data),
    .p1_fis_wd_strb   (p1_fis_wd_strb),
    .p1_fis_wd_last   (p1_fis_wd_last),
    .p1_fis_rd_valid  (p1_fis_rd_valid),
    .p1_fis_rd_data   (p1_fis_rd_data),
    .p1_fis_rd_last   (p1_fis_rd_last),
    .p1_fis_rd_err    (p1_fis_rd_err),
    .p1_fis_b_valid   (p1_fis_b_valid),
    .p1_fis_b_err     (p1_fis_b_err),
    .port_abort       (port_abort),
    .abort_done       (abort_done),
    .p0_data_writes_open (p0_data_writes_open),
    .p1_data_writes_open (p1_data_writes_open),
    .data_write_done  (data_write_done),
    .axi_err_event    (axi_err_event),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awlock       (axi_awlock),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arlock       (axi_arlock),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready)
  );

endmodule
