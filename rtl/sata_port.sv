// One SATA port: link, buffers, transport, tag context, PRD walker and port registers.
module sata_port #(
  parameter int PRD_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         core_rst_n,  // reset pin, for the checks only
  input  logic         phy_txclk,
  input  logic         txclk_rst_sync_n,
  input  logic         txclk_rst_n,  // reset pin, for the checks only
  input  logic         rxclk,
  input  logic         rxclk_rst_sync_n,
  input  logic         rxclk_rst_n,  // reset pin, for the checks only
  input  logic         scan_en,

  // PHY pins
  input  logic [15:0]  rx_data,
  input  logic [1:0]   rx_charisk,
  input  logic         rx_decerr,
  input  logic         rx_cominit,
  input  logic         rx_comwake,
  output logic [15:0]  tx_data,
  output logic [1:0]   tx_charisk,
  output logic         tx_cominit,
  output logic         tx_comwake,
  output logic         tx_elecidle,
  output logic         txclk_fwd,

  // register access
  input  logic         preg_req,
  input  logic         preg_we,
  input  logic [6:0]   preg_addr,
  input  logic [31:0]  preg_wdata,
  output logic         preg_ack,
  output logic [31:0]  preg_rdata,
  output logic         port_irq,
  input  logic         hba_reset,
  output logic         reset_done,

  // command engine
  input  logic         issue,
  input  logic [4:0]   issue_slot,
  input  logic         issue_ncq,
  input  logic         release_busy,
  input  logic         engine_error,
  input  logic         engine_busy,
  output logic [31:0]  ci,
  output logic [31:0]  sact,
  output logic         cmd_st,
  output logic [63:0]  clb,
  output logic         tfd_busy,
  output logic         port_stop,
  output logic         complete_req,
  output logic [4:0]   complete_slot,
  input  logic         complete_ack,
  output logic [31:0]  prdbc,
  input  logic         cfis_valid,
  output logic         cfis_ready,
  input  logic [159:0] cfis_data,
  input  logic [4:0]   cfis_slot,
  input  logic         cfis_ncq,
  input  logic         cfis_write,
  input  logic [15:0]  cfis_prdtl,
  input  logic [63:0]  cfis_ctba,
  output logic         cfis_sent,
  output logic         cfis_sent_ok,

  // received FIS copies
  output logic         fis_req_valid,
  input  logic         fis_req_ready,
  output logic         fis_req_write,
  output logic [63:0]  fis_req_addr,
  output logic [7:0]   fis_req_len,
  output logic         fis_wd_valid,
  input  logic         fis_wd_ready,
  output logic [63:0]  fis_wd_data,
  output logic [7:0]   fis_wd_strb,
  output logic         fis_wd_last,
  input  logic         fis_rd_valid,
  input  logic [63:0]  fis_rd_data,
  input  logic         fis_rd_last,
  input  logic         fis_rd_err,
  input  logic         fis_b_valid,
  input  logic         fis_b_err,

  // PRD reads
  output logic         prd_req_valid,
  input  logic         prd_req_ready,
  output logic [63:0]  prd_req_addr,
  output logic [7:0]   prd_req_len,
  input  logic         prd_rd_valid,
  input  logic [63:0]  prd_rd_data,
  input  logic         prd_rd_last,
  input  logic         prd_rd_err,

  // data bursts and streams to the realigner
  output logic         burst_valid,
  input  logic         burst_ready,
  output logic         burst_write,
  output logic [63:0]  burst_addr,
  output logic [7:0]   burst_len,
  output logic [5:0]   burst_dwords,
  output logic         burst_dps,
  input  logic         burst_done,
  input  logic         burst_done_dps,
  output logic         rxd_valid,
  input  logic         rxd_ready,
  output logic [63:0]  rxd_data,
  output logic [1:0]   rxd_count,
  input  logic         txd_valid,
  input  logic [63:0]  txd_data,
  input  logic [1:0]   txd_count,

  // AXI status of this port
  input  logic [5:0]   data_writes_open,
  input  logic         data_write_done,
  input  logic         abort_done,
  input  logic         axi_err_event,
  output logic         port_abort
);

  // LINK TO TRANSPORT
  logic        rx_pair_valid;
  logic        rx_pair_ready;
  logic [63:0] rx_pair_data;
  logic        rx_pair_sof;
  logic        rx_pair_eof;
  logic [11:0] rx_pair_dwords;
  logic        rx_pair_good;
  logic [8:0]  rx_pairs_visible;
  logic        rx_fis_complete;
  logic        rx_next_valid;
  logic        rx_next_skip;
  logic [13:0] rx_next_header;
  logic        rx_next_end;
  logic        rx_next_good;
  logic [11:0] rx_next_dwords;
  logic        rx_head_end;
  logic        rx_head_good;
  logic [11:0] rx_head_dwords;
  logic        rx_receiving;
  logic        tx_hold;
  logic        tx_release;
  logic        tx_withdraw_req;
  logic        tx_withdraw_done;
  logic        tx_pair_valid;
  logic        tx_pair_ready;
  logic [63:0] tx_pair_data;
  logic        tx_pair_eof;
  logic [11:0] tx_pair_dwords;
  logic [8:0]  tx_free_pairs;
  logic        tx_done;
  logic [1:0]  tx_done_status;
  logic        link_up;
  logic        dev_present;
  logic        cominit_event;
  logic [2:0]  serr_event;
  logic        comreset_hold;
  logic        flush_ack;
  logic        link_ready;

  // TRANSPORT TO REGISTERS
  logic [63:0] fb;
  logic        fre;
  logic        transport_idle;
  logic        ev_d2h;
  logic [7:0]  ev_d2h_status;
  logic [7:0]  ev_d2h_error;
  logic        ev_d2h_irq;
  logic [7:0]  ev_d2h_device;
  logic [31:0] ev_d2h_sig;
  logic        ev_sdb;
  logic [7:0]  ev_sdb_status;
  logic [7:0]  ev_sdb_error;
  logic        ev_sdb_irq;
  logic [31:0] ev_sdb_sactive;
  logic        ev_pio;
  logic [7:0]  ev_pio_status;
  logic [7:0]  ev_pio_error;
  logic [7:0]  ev_pio_e_status;
  logic        ev_pio_irq;
  logic [15:0] ev_pio_count;
  logic        ev_pio_dir;
  logic        ev_dma;
  logic        ev_dma_irq;
  logic        ev_unknown;
  logic [2:0]  ev_error;

  // TRANSPORT TO WALKER AND CONTEXT
  logic        ctx_valid;
  logic        ctx_ready;
  logic [63:0] ctx_ctba;
  logic [15:0] ctx_prdtl;
  logic [15:0] ctx_index;
  logic [21:0] ctx_offset;
  logic        ctx_dir;
  logic        ctx_commit;
  logic        ctx_cancel;
  logic        ctx_next;
  logic        ahead_busy;
  logic [15:0] pos_index;
  logic [21:0] pos_offset;
  logic        pos_idle;
  logic        dps_event;
  logic        prd_overflow;
  logic        prd_overflow_rx;
  logic [11:0] rxd_avail;
  logic [11:0] txd_space;
  logic [11:0] txd_need;
  logic        context_read_valid;
  logic        context_read_ready;
  logic [4:0]  context_read_tag;
  logic        context_read_done;
  logic [63:0] context_read_word0;
  logic [63:0] context_read_word1;
  logic        context_write_valid;
  logic        context_write_ready;
  logic [4:0]  context_write_tag;
  logic        context_write_both;
  logic [63:0] context_write_word0;
  logic [63:0] context_write_word1;
  logic        context_idle;
  logic        port_idle;

  // LINK
  port_link u_link (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .phy_txclk        (phy_txclk),
    .txclk_rst_sync_n (txclk_rst_sync_n),
    .txclk_rst_n      (txclk_rst_n),
    .rxclk            (rxclk),
    .rxclk_rst_sync_n (rxclk_rst_sync_n),
    .rxclk_rst_n      (rxclk_rst_n),
    .scan_en          (scan_en),
    .rx_data          (rx_data),
    .rx_charisk       (rx_charisk),
    .rx_decerr        (rx_decerr),
    .rx_cominit       (rx_cominit),
    .rx_comwake       (rx_comwake),
    .tx_data          (tx_data),
    .tx_charisk       (tx_charisk),
    .tx_cominit       (tx_cominit),
    .tx_comwake       (tx_comwake),
    .tx_elecidle      (tx_elecidle),
    .txclk_fwd        (txclk_fwd),
    .rx_pair_valid    (rx_pair_valid),
    .rx_pair_ready    (rx_pair_ready),
    .rx_pair_data     (rx_pair_data),
    .rx_pair_sof      (rx_pair_sof),
    .rx_pair_eof      (rx_pair_eof),
    .rx_pair_dwords   (rx_pair_dwords),
    .rx_pair_good     (rx_pair_good),
    .rx_pairs_visible (rx_pairs_visible),
    .rx_fis_complete  (rx_fis_complete),
    .rx_next_valid    (rx_next_valid),
    .rx_next_skip     (rx_next_skip),
    .rx_next_header   (rx_next_header),
    .rx_next_end      (rx_next_end),
    .rx_next_good     (rx_next_good),
    .rx_next_dwords   (rx_next_dwords),
    .rx_head_end      (rx_head_end),
    .rx_head_good     (rx_head_good),
    .rx_head_dwords   (rx_head_dwords),
    .rx_receiving     (rx_receiving),
    .tx_pair_valid    (tx_pair_valid),
    .tx_pair_ready    (tx_pair_ready),
    .tx_pair_data     (tx_pair_data),
    .tx_pair_eof      (tx_pair_eof),
    .tx_pair_dwords   (tx_pair_dwords),
    .tx_free_pairs    (tx_free_pairs),
    .tx_done          (tx_done),
    .tx_done_status   (tx_done_status),
    .tx_hold          (tx_hold),
    .tx_release       (tx_release),
    .tx_withdraw_req  (tx_withdraw_req),
    .tx_withdraw_done (tx_withdraw_done),
    .link_up          (link_up),
    .dev_present      (dev_present),
    .cominit_event    (cominit_event),
    .serr_event       (serr_event),
    .comreset_hold    (comreset_hold),
    .flush_req        (port_abort),
    .flush_ack        (flush_ack),
    .link_ready       (link_ready)
  );

  // TRANSPORT
  transport u_transport (
    .core_clk            (core_clk),
    .core_rst_sync_n     (core_rst_sync_n),
    .scan_en             (scan_en),
    .rx_pair_valid       (rx_pair_valid),
    .rx_pair_ready       (rx_pair_ready),
    .rx_pair_data        (rx_pair_data),
    .rx_pair_sof         (rx_pair_sof),
    .rx_pair_eof         (rx_pair_eof),
    .rx_pair_dwords      (rx_pair_dwords),
    .rx_pair_good        (rx_pair_good),
    .rx_pairs_visible    (rx_pairs_visible),
    .rx_fis_complete     (rx_fis_complete),
    .rx_next_valid       (rx_next_valid),
    .rx_next_skip        (rx_next_skip),
    .rx_next_header      (rx_next_header),
    .rx_next_end         (rx_next_end),
    .rx_next_good        (rx_next_good),
    .rx_next_dwords      (rx_next_dwords),
    .rx_head_end         (rx_head_end),
    .rx_head_good        (rx_head_good),
    .rx_head_dwords      (rx_head_dwords),
    .rx_receiving        (rx_receiving),
    .tx_pair_valid       (tx_pair_valid),
    .tx_pair_ready       (tx_pair_ready),
    .tx_pair_data        (tx_pair_data),
    .tx_pair_eof         (tx_pair_eof),
    .tx_pair_dwords      (tx_pair_dwords),
    .tx_free_pairs       (tx_free_pairs),
    .tx_done             (tx_done),
    .tx_done_status      (tx_done_status),
    .tx_hold             (tx_hold),
    .tx_release          (tx_release),
    .tx_withdraw_req     (tx_withdraw_req),
    .tx_withdraw_done    (tx_withdraw_done),
    .cfis_valid          (cfis_valid),
    .cfis_ready          (cfis_ready),
    .cfis_data           (cfis_data),
    .cfis_slot           (cfis_slot),
    .cfis_ncq            (cfis_ncq),
    .cfis_write          (cfis_write),
    .cfis_prdtl          (cfis_prdtl),
    .cfis_ctba           (cfis_ctba),
    .cfis_sent           (cfis_sent),
    .cfis_sent_ok        (cfis_sent_ok),
    .fb                  (fb),
    .fre                 (fre),
    .port_abort          (port_abort),
    .ci                  (ci),
    .sact                (sact),
    .transport_idle      (transport_idle),
    .prdbc               (prdbc),
    .ev_d2h              (ev_d2h),
    .ev_d2h_status       (ev_d2h_status),
    .ev_d2h_error        (ev_d2h_error),
    .ev_d2h_irq          (ev_d2h_irq),
    .ev_d2h_device       (ev_d2h_device),
    .ev_d2h_sig          (ev_d2h_sig),
    .ev_sdb              (ev_sdb),
    .ev_sdb_status       (ev_sdb_status),
    .ev_sdb_error        (ev_sdb_error),
    .ev_sdb_irq          (ev_sdb_irq),
    .ev_sdb_sactive      (ev_sdb_sactive),
    .ev_pio              (ev_pio),
    .ev_pio_status       (ev_pio_status),
    .ev_pio_error        (ev_pio_error),
    .ev_pio_e_status     (ev_pio_e_status),
    .ev_pio_irq          (ev_pio_irq),
    .ev_pio_count        (ev_pio_count),
    .ev_pio_dir          (ev_pio_dir),
    .ev_dma              (ev_dma),
    .ev_dma_irq          (ev_dma_irq),
    .ev_unknown          (ev_unknown),
    .ev_error            (ev_error),
    .fis_req_valid       (fis_req_valid),
    .fis_req_ready       (fis_req_ready),
    .fis_req_write       (fis_req_write),
    .fis_req_addr        (fis_req_addr),
    .fis_req_len         (fis_req_len),
    .fis_wd_valid        (fis_wd_valid),
    .fis_wd_ready        (fis_wd_ready),
    .fis_wd_data         (fis_wd_data),
    .fis_wd_strb         (fis_wd_strb),
    .fis_wd_last         (fis_wd_last),
    .fis_rd_valid        (fis_rd_valid),
    .fis_rd_data         (fis_rd_data),
    .fis_rd_last         (fis_rd_last),
    .fis_rd_err          (fis_rd_err),
    .fis_b_valid         (fis_b_valid),
    .fis_b_err           (fis_b_err),
    .data_writes_open    (data_writes_open),
    .data_write_done     (data_write_done),
    .ctx_valid           (ctx_valid),
    .ctx_ready           (ctx_ready),
    .ctx_ctba            (ctx_ctba),
    .ctx_prdtl           (ctx_prdtl),
    .ctx_index           (ctx_index),
    .ctx_offset          (ctx_offset),
    .ctx_dir             (ctx_dir),
    .ctx_commit          (ctx_commit),
    .ctx_cancel          (ctx_cancel),
    .ctx_next            (ctx_next),
    .ahead_busy          (ahead_busy),
    .pos_index           (pos_index),
    .pos_offset          (pos_offset),
    .pos_idle            (pos_idle),
    .rxd_valid           (rxd_valid),
    .rxd_ready           (rxd_ready),
    .rxd_data            (rxd_data),
    .rxd_count           (rxd_count),
    .rxd_avail           (rxd_avail),
    .txd_valid           (txd_valid),
    .txd_data            (txd_data),
    .txd_count           (txd_count),
    .txd_space           (txd_space),
    .txd_need            (txd_need),
    .context_read_valid  (context_read_valid),
    .context_read_ready  (context_read_ready),
    .context_read_tag    (context_read_tag),
    .context_read_done   (context_read_done),
    .context_read_word0  (context_read_word0),
    .context_read_word1  (context_read_word1),
    .context_write_valid (context_write_valid),
    .context_write_ready (context_write_ready),
    .context_write_tag   (context_write_tag),
    .context_write_both  (context_write_both),
    .context_write_word0 (context_write_word0),
    .context_write_word1 (context_write_word1),
    .context_idle        (context_idle)
  );

  // TAG CONTEXT
  tag_ctx u_tag_ctx (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .read_valid      (context_read_valid),
    .read_ready      (context_read_ready),
    .read_tag        (context_read_tag),
    .read_done       (context_read_done),
    .read_word0      (context_read_word0),
    .read_word1      (context_read_word1),
    .write_valid     (context_write_valid),
    .write_ready     (context_write_ready),
    .write_tag       (context_write_tag),
    .write_both      (context_write_both),
    .write_word0     (context_write_word0),
    .write_word1     (context_write_word1),
    .idle            (context_idle)
  );

  // PRD WALKER
  prd_walker #(
    .PRD_DEPTH (PRD_DEPTH)
  ) u_prd_walker (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .rst_pin_n      (core_rst_n),
    .scan_en        (scan_en),
    .port_abort     (port_abort),
    .ctx_valid      (ctx_valid),
    .ctx_ready      (ctx_ready),
    .ctx_ctba       (ctx_ctba),
    .ctx_prdtl      (ctx_prdtl),
    .ctx_index      (ctx_index),
    .ctx_offset     (ctx_offset),
    .ctx_dir        (ctx_dir),
    .ctx_commit     (ctx_commit),
    .ctx_cancel     (ctx_cancel),
    .ctx_next       (ctx_next),
    .ahead_busy     (ahead_busy),
    .pos_index      (pos_index),
    .pos_offset     (pos_offset),
    .pos_idle       (pos_idle),
    .dps_event      (dps_event),
    .prd_overflow   (prd_overflow),
    .prd_overflow_rx (prd_overflow_rx),
    .rxd_avail      (rxd_avail),
    .rxd_valid      (rxd_valid),
    .rxd_ready      (rxd_ready),
    .rxd_count      (rxd_count),
    .txd_space      (txd_space),
    .txd_need       (txd_need),
    .txd_valid      (txd_valid),
    .txd_count      (txd_count),
    .prd_req_valid  (prd_req_valid),
    .prd_req_ready  (prd_req_ready),
    .prd_req_addr   (prd_req_addr),
    .prd_req_len    (prd_req_len),
    .prd_rd_valid   (prd_rd_valid),
    .prd_rd_data    (prd_rd_data),
    .prd_rd_last    (prd_rd_last),
    .prd_rd_err     (prd_rd_err),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_write    (burst_write),
    .burst_addr     (burst_addr),
    .burst_len      (burst_len),
    .burst_dwords   (burst_dwords),
    .burst_dps      (burst_dps),
    .burst_done     (burst_done),
    .burst_done_dps (burst_done_dps)
  );

  // PORT REGISTERS
  assign port_idle = transport_idle & pos_idle & abort_done & flush_ack & context_idle & ~engine_busy;

  port_regs u_port_regs (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .preg_req        (preg_req),
    .preg_we         (preg_we),
    .preg_addr       (preg_addr),
    .preg_wdata      (preg_wdata),
    .preg_ack        (preg_ack),
    .preg_rdata      (preg_rdata),
    .port_irq        (port_irq),
    .hba_reset       (hba_reset),
    .reset_done      (reset_done),
    .issue           (issue),
    .issue_slot      (issue_slot),
    .issue_ncq       (issue_ncq),
    .release_busy    (release_busy),
    .engine_error    (engine_error),
    .ci              (ci),
    .sact            (sact),
    .cmd_st          (cmd_st),
    .clb             (clb),
    .tfd_busy        (tfd_busy),
    .port_stop       (port_stop),
    .complete_req    (complete_req),
    .complete_slot   (complete_slot),
    .complete_ack    (complete_ack),
    .fb              (fb),
    .fre             (fre),
    .prdbc           (prdbc),
    .ev_d2h          (ev_d2h),
    .ev_d2h_status   (ev_d2h_status),
    .ev_d2h_error    (ev_d2h_error),
    .ev_d2h_irq      (ev_d2h_irq),
    .ev_d2h_device   (ev_d2h_device),
    .ev_d2h_sig      (ev_d2h_sig),
    .ev_sdb          (ev_sdb),
    .ev_sdb_status   (ev_sdb_status),
    .ev_sdb_error    (ev_sdb_error),
    .ev_sdb_irq      (ev_sdb_irq),
    .ev_sdb_sactive  (ev_sdb_sactive),
    .ev_pio          (ev_pio),
    .ev_pio_status   (ev_pio_status),
    .ev_pio_error    (ev_pio_error),
    .ev_pio_e_status (ev_pio_e_status),
    .ev_pio_irq      (ev_pio_irq),
    .ev_pio_count    (ev_pio_count),
    .ev_pio_dir      (ev_pio_dir),
    .ev_dma          (ev_dma),
    .ev_dma_irq      (ev_dma_irq),
    .ev_unknown      (ev_unknown),
    .ev_error        (ev_error),
    .pos_idle        (pos_idle),
    .data_writes_open (data_writes_open),
    .dps_event       (dps_event),
    .prd_overflow    (prd_overflow),
    .prd_overflow_rx (prd_overflow_rx),
    .axi_err_event   (axi_err_event),
    .link_up         (link_up),
    .dev_present     (dev_present),
    .cominit_event   (cominit_event),
    .serr_event      (serr_event),
    .link_ready      (link_ready),
    .tx_done         (tx_done),
    .tx_done_status  (tx_done_status),
    .comreset_hold   (comreset_hold),
    .port_abort      (port_abort),
    .port_idle       (port_idle)
  );

endmodule
