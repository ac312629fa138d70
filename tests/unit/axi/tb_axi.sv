// Unit test of both PRD walkers, the realigner and the AXI master against a random-latency memory.
module tb_axi;
  import tb_pkg::*;

  parameter int PRD_DEPTH = 8;
  parameter int ITERATIONS = 40;

  localparam logic [63:0] NO_ERROR_LOW = 64'hFFFF_FFFF_FFFF_FFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.333 clk = ~clk;

  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  // WALKER SIGNALS
  logic        ctx_valid [2];
  logic        ctx_ready [2];
  logic [63:0] ctx_ctba [2];
  logic [15:0] ctx_prdtl [2];
  logic [15:0] ctx_index [2];
  logic [21:0] ctx_offset [2];
  logic        ctx_dir [2];
  logic        ctx_commit [2];
  logic        ctx_cancel [2];
  logic [15:0] pos_index [2];
  logic [21:0] pos_offset [2];
  logic        pos_idle [2];
  logic        dps_event [2];
  logic        prd_overflow [2];
  logic [11:0] rxd_avail [2];
  logic        rxd_valid [2];
  logic        rxd_ready [2];
  logic [63:0] rxd_data [2];
  logic [1:0]  rxd_count [2];
  logic [11:0] txd_space [2];
  logic [11:0] txd_need [2];
  logic        txd_valid [2];
  logic [63:0] txd_data [2];
  logic [1:0]  txd_count [2];
  logic        prd_req_valid [2];
  logic        prd_req_ready [2];
  logic [63:0] prd_req_addr [2];
  logic [7:0]  prd_req_len [2];
  logic        prd_rd_valid [2];
  logic [63:0] prd_rd_data [2];
  logic        prd_rd_last [2];
  logic        prd_rd_err [2];
  logic        burst_valid [2];
  logic        burst_ready [2];
  logic        burst_write [2];
  logic [63:0] burst_addr [2];
  logic [7:0]  burst_len [2];
  logic [5:0]  burst_dwords [2];
  logic        burst_dps [2];
  logic        burst_done [2];
  logic        burst_done_dps [2];
  logic        dat_req_valid [2];
  logic        dat_req_ready [2];
  logic        dat_req_write [2];
  logic [63:0] dat_req_addr [2];
  logic [7:0]  dat_req_len [2];
  logic        dat_wd_valid [2];
  logic        dat_wd_ready [2];
  logic [63:0] dat_wd_data [2];
  logic [7:0]  dat_wd_strb [2];
  logic        dat_wd_last [2];
  logic        dat_rd_valid [2];
  logic [63:0] dat_rd_data [2];
  logic        dat_rd_last [2];
  logic [1:0]  port_abort;
  logic [1:0]  abort_done;
  logic [1:0]  wr_pending;
  logic [5:0]  data_writes_open [2];
  logic [1:0]  data_write_done;
  assign wr_pending = {data_writes_open[1] != 0, data_writes_open[0] != 0};
  logic [1:0]  axi_err_event;

  // OTHER REQUESTERS
  logic        rq_enable [3];
  logic        rq_busy [3];
  int          rq_completed [3];
  logic        rq_req_valid [3];
  logic        rq_req_ready [3];
  logic        rq_req_write [3];
  logic [63:0] rq_req_addr [3];
  logic [7:0]  rq_req_len [3];
  logic        rq_wd_valid [3];
  logic        rq_wd_ready [3];
  logic [63:0] rq_wd_data [3];
  logic [7:0]  rq_wd_strb [3];
  logic        rq_wd_last [3];
  logic        rq_rd_valid [3];
  logic [63:0] rq_rd_data [3];
  logic        rq_rd_last [3];
  logic        rq_rd_err [3];
  logic        rq_b_valid [3];
  logic        rq_b_err [3];

  // AXI
  logic [3:0]  axi_awid;
  logic [63:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awlock;
  logic [3:0]  axi_awcache;
  logic [2:0]  axi_awprot;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [63:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arlock;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  int          ready_pct = 100;
  int          valid_pct = 100;
  int          latency_min = 4;
  int          latency_max = 4;
  logic [63:0] error_low = NO_ERROR_LOW;
  logic [63:0] error_high = 64'h0;
  logic [15:0] read_open;

  // DESIGN UNDER TEST
  for (genvar p = 0; p < 2; p++) begin : g_walker
    prd_walker #(.PRD_DEPTH(PRD_DEPTH)) u_walker (
      .clk            (clk),
      .rst_n          (rst_n),
      .rst_pin_n      (rst_n),
      .port_abort     (port_abort[p]),
      .ctx_valid      (ctx_valid[p]),
      .ctx_ready      (ctx_ready[p]),
      .ctx_ctba       (ctx_ctba[p]),
      .ctx_prdtl      (ctx_prdtl[p]),
      .ctx_index      (ctx_index[p]),
      .ctx_offset     (ctx_offset[p]),
      .ctx_dir        (ctx_dir[p]),
      .ctx_commit     (ctx_commit[p]),
      .ctx_cancel     (ctx_cancel[p]),
      .pos_index      (pos_index[p]),
      .pos_offset     (pos_offset[p]),
      .pos_idle       (pos_idle[p]),
      .dps_event      (dps_event[p]),
      .prd_overflow   (prd_overflow[p]),
      .rxd_avail      (rxd_avail[p]),
      .rxd_valid      (rxd_valid[p]),
      .rxd_ready      (rxd_ready[p]),
      .rxd_count      (rxd_count[p]),
      .txd_space      (txd_space[p]),
      .txd_need       (txd_need[p]),
      .txd_valid      (txd_valid[p]),
      .txd_count      (txd_count[p]),
      .prd_req_valid  (prd_req_valid[p]),
      .prd_req_ready  (prd_req_ready[p]),
      .prd_req_addr   (prd_req_addr[p]),
      .prd_req_len    (prd_req_len[p]),
      .prd_rd_valid   (prd_rd_valid[p]),
      .prd_rd_data    (prd_rd_data[p]),
      .prd_rd_last    (prd_rd_last[p]),
      .prd_rd_err     (prd_rd_err[p]),
      .burst_valid    (burst_valid[p]),
      .burst_ready    (burst_ready[p]),
      .burst_write    (burst_write[p]),
      .burst_addr     (burst_addr[p]),
      .burst_len      (burst_len[p]),
      .burst_dwords   (burst_dwords[p]),
      .burst_dps      (burst_dps[p]),
      .burst_done     (burst_done[p]),
      .burst_done_dps (burst_done_dps[p])
    );
  end

  realigner u_realigner (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_pin_n         (rst_n),
    .scan_en           (1'b0),
    .port_abort        (port_abort),
    .p0_burst_valid    (burst_valid[0]),
    .p0_burst_ready    (burst_ready[0]),
    .p0_burst_write    (burst_write[0]),
    .p0_burst_addr     (burst_addr[0]),
    .p0_burst_len      (burst_len[0]),
    .p0_burst_dwords   (burst_dwords[0]),
    .p0_burst_dps      (burst_dps[0]),
    .p0_burst_done     (burst_done[0]),
    .p0_burst_done_dps (burst_done_dps[0]),
    .p0_rxd_valid      (rxd_valid[0]),
    .p0_rxd_ready      (rxd_ready[0]),
    .p0_rxd_data       (rxd_data[0]),
    .p0_rxd_count      (rxd_count[0]),
    .p0_txd_valid      (txd_valid[0]),
    .p0_txd_data       (txd_data[0]),
    .p0_txd_count      (txd_count[0]),
    .p0_dat_req_valid  (dat_req_valid[0]),
    .p0_dat_req_ready  (dat_req_ready[0]),
    .p0_dat_req_write  (dat_req_write[0]),
    .p0_dat_req_addr   (dat_req_addr[0]),
    .p0_dat_req_len    (dat_req_len[0]),
    .p0_dat_wd_valid   (dat_wd_valid[0]),
    .p0_dat_wd_ready   (dat_wd_ready[0]),
    .p0_dat_wd_data    (dat_wd_data[0]),
    .p0_dat_wd_strb    (dat_wd_strb[0]),
    .p0_dat_wd_last    (dat_wd_last[0]),
    .p0_dat_rd_valid   (dat_rd_valid[0]),
    .p0_dat_rd_data    (dat_rd_data[0]),
    .p0_dat_rd_last    (dat_rd_last[0]),
    .p1_burst_valid    (burst_valid[1]),
    .p1_burst_ready    (burst_ready[1]),
    .p1_burst_write    (burst_write[1]),
    .p1_burst_addr     (burst_addr[1]),
    .p1_burst_len      (burst_len[1]),
    .p1_burst_dwords   (burst_dwords[1]),
    .p1_burst_dps      (burst_dps[1]),
    .p1_burst_done     (burst_done[1]),
    .p1_burst_done_dps (burst_done_dps[1]),
    .p1_rxd_valid      (rxd_valid[1]),
    .p1_rxd_ready      (rxd_ready[1]),
    .p1_rxd_data       (rxd_data[1]),
    .p1_rxd_count      (rxd_count[1]),
    .p1_txd_valid      (txd_valid[1]),
    .p1_txd_data       (txd_data[1]),
    .p1_txd_count      (txd_count[1]),
    .p1_dat_req_valid  (dat_req_valid[1]),
    .p1_dat_req_ready  (dat_req_ready[1]),
    .p1_dat_req_write  (dat_req_write[1]),
    .p1_dat_req_addr   (dat_req_addr[1]),
    .p1_dat_req_len    (dat_req_len[1]),
    .p1_dat_wd_valid   (dat_wd_valid[1]),
    .p1_dat_wd_ready   (dat_wd_ready[1]),
    .p1_dat_wd_data    (dat_wd_data[1]),
    .p1_dat_wd_strb    (dat_wd_strb[1]),
    .p1_dat_wd_last    (dat_wd_last[1]),
    .p1_dat_rd_valid   (dat_rd_valid[1]),
    .p1_dat_rd_data    (dat_rd_data[1]),
    .p1_dat_rd_last    (dat_rd_last[1])
  );

  axi_master u_axi_master (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_pin_n        (rst_n),
    .scan_en          (1'b0),
    .ce_req_valid     (rq_req_valid[0]),
    .ce_req_ready     (rq_req_ready[0]),
    .ce_req_write     (rq_req_write[0]),
    .ce_req_addr      (rq_req_addr[0]),
    .ce_req_len       (rq_req_len[0]),
    .ce_wd_valid      (rq_wd_valid[0]),
    .ce_wd_ready      (rq_wd_ready[0]),
    .ce_wd_data       (rq_wd_data[0]),
    .ce_wd_strb       (rq_wd_strb[0]),
    .ce_wd_last       (rq_wd_last[0]),
    .ce_rd_valid      (rq_rd_valid[0]),
    .ce_rd_data       (rq_rd_data[0]),
    .ce_rd_last       (rq_rd_last[0]),
    .ce_rd_err        (rq_rd_err[0]),
    .ce_b_valid       (rq_b_valid[0]),
    .ce_b_err         (rq_b_err[0]),
    .p0_prd_req_valid (prd_req_valid[0]),
    .p0_prd_req_ready (prd_req_ready[0]),
    .p0_prd_req_addr  (prd_req_addr[0]),
    .p0_prd_req_len   (prd_req_len[0]),
    .p0_prd_rd_valid  (prd_rd_valid[0]),
    .p0_prd_rd_data   (prd_rd_data[0]),
    .p0_prd_rd_last   (prd_rd_last[0]),
    .p0_prd_rd_err    (prd_rd_err[0]),
    .p1_prd_req_valid (prd_req_valid[1]),
    .p1_prd_req_ready (prd_req_ready[1]),
    .p1_prd_req_addr  (prd_req_addr[1]),
    .p1_prd_req_len   (prd_req_len[1]),
    .p1_prd_rd_valid  (prd_rd_valid[1]),
    .p1_prd_rd_data   (prd_rd_data[1]),
    .p1_prd_rd_last   (prd_rd_last[1]),
    .p1_prd_rd_err    (prd_rd_err[1]),
    .p0_dat_req_valid (dat_req_valid[0]),
    .p0_dat_req_ready (dat_req_ready[0]),
    .p0_dat_req_write (dat_req_write[0]),
    .p0_dat_req_addr  (dat_req_addr[0]),
    .p0_dat_req_len   (dat_req_len[0]),
    .p0_dat_wd_valid  (dat_wd_valid[0]),
    .p0_dat_wd_ready  (dat_wd_ready[0]),
    .p0_dat_wd_data   (dat_wd_data[0]),
    .p0_dat_wd_strb   (dat_wd_strb[0]),
    .p0_dat_wd_last   (dat_wd_last[0]),
    .p0_dat_rd_valid  (dat_rd_valid[0]),
    .p0_dat_rd_data   (dat_rd_data[0]),
    .p0_dat_rd_last   (dat_rd_last[0]),
    .p1_dat_req_valid (dat_req_valid[1]),
    .p1_dat_req_ready (dat_req_ready[1]),
    .p1_dat_req_write (dat_req_write[1]),
    .p1_dat_req_addr  (dat_req_addr[1]),
    .p1_dat_req_len   (dat_req_len[1]),
    .p1_dat_wd_valid  (dat_wd_valid[1]),
    .p1_dat_wd_ready  (dat_wd_ready[1]),
    .p1_dat_wd_data   (dat_wd_data[1]),
    .p1_dat_wd_strb   (dat_wd_strb[1]),
    .p1_dat_wd_last   (dat_wd_last[1]),
    .p1_dat_rd_valid  (dat_rd_valid[1]),
    .p1_dat_rd_data   (dat_rd_data[1]),
    .p1_dat_rd_last   (dat_rd_last[1]),
    .p0_fis_req_valid (rq_req_valid[1]),
    .p0_fis_req_ready (rq_req_ready[1]),
    .p0_fis_req_write (rq_req_write[1]),
    .p0_fis_req_addr  (rq_req_addr[1]),
    .p0_fis_req_len   (rq_req_len[1]),
    .p0_fis_wd_valid  (rq_wd_valid[1]),
    .p0_fis_wd_ready  (rq_wd_ready[1]),
    .p0_fis_wd_data   (rq_wd_data[1]),
    .p0_fis_wd_strb   (rq_wd_strb[1]),
    .p0_fis_wd_last   (rq_wd_last[1]),
    .p0_fis_rd_valid  (rq_rd_valid[1]),
    .p0_fis_rd_data   (rq_rd_data[1]),
    .p0_fis_rd_last   (rq_rd_last[1]),
    .p0_fis_rd_err    (rq_rd_err[1]),
    .p0_fis_b_valid   (rq_b_valid[1]),
    .p0_fis_b_err     (rq_b_err[1]),
    .p1_fis_req_valid (rq_req_valid[2]),
    .p1_fis_req_ready (rq_req_ready[2]),
    .p1_fis_req_write (rq_req_write[2]),
    .p1_fis_req_addr  (rq_req_addr[2]),
    .p1_fis_req_len   (rq_req_len[2]),
    .p1_fis_wd_valid  (rq_wd_valid[2]),
    .p1_fis_wd_ready  (rq_wd_ready[2]),
    .p1_fis_wd_data   (rq_wd_data[2]),
    .p1_fis_wd_strb   (rq_wd_strb[2]),
    .p1_fis_wd_last   (rq_wd_last[2]),
    .p1_fis_rd_valid  (rq_rd_valid[2]),
    .p1_fis_rd_data   (rq_rd_data[2]),
    .p1_fis_rd_last   (rq_rd_last[2]),
    .p1_fis_rd_err    (rq_rd_err[2]),
    .p1_fis_b_valid   (rq_b_valid[2]),
    .p1_fis_b_err     (rq_b_err[2]),
    .port_abort       (port_abort),
    .abort_done       (abort_done),
    .p0_data_writes_open (data_writes_open[0]),
    .p1_data_writes_open (data_writes_open[1]),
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

  axi_slave_model u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_pct   (ready_pct),
    .valid_pct   (valid_pct),
    .latency_min (latency_min),
    .latency_max (latency_max),
    .error_low   (error_low),
    .error_high  (error_high),
    .write_open  (),
    .read_open   (read_open),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ROUND ROBIN
  // A requester that stays a candidate on a channel is granted before any
  // other requester is granted twice there. The candidates are the requests
  // that the master may grant in that cycle.
  int passed [2][7][7];                         // channel, waiting, granted

  function automatic void round_robin(input int channel, input logic [6:0] grant, input logic [6:0] candidates);
    if (grant == '0) return;
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 7; j++) begin
        if (grant[i] || !candidates[i]) begin
          passed[channel][i][j] = 0;
        end else if (grant[j]) begin
          passed[channel][i][j]++;
          if (passed[channel][i][j] == 2) begin
            fail($sformatf("%s requester %0d granted twice while requester %0d waited", (channel == 1) ? "AW" : "AR", j, i));
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      round_robin(0, u_axi_master.ar_grant, u_axi_master.offer_valid & ~u_axi_master.offer_write
                                            & ~u_axi_master.req_abort & ~u_axi_master.ar_block);
      round_robin(1, u_axi_master.aw_grant, u_axi_master.offer_valid & u_axi_master.offer_write
                                            & ~u_axi_master.req_abort & ~u_axi_master.aw_block);
    end
  end

  localparam logic [63:0] RQ_BASE [3] = '{64'h0000_0000_8000_0000, 64'h0000_0000_8000_1000,
                                          64'h0000_0000_8000_2000};

  for (genvar r = 0; r < 3; r++) begin : g_requester
    requester_model #(.BASE(RQ_BASE[r])) u_requester (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (rq_enable[r]),
      .busy      (rq_busy[r]),
      .completed (rq_completed[r]),
      .req_valid (rq_req_valid[r]),
      .req_ready (rq_req_ready[r]),
      .req_write (rq_req_write[r]),
      .req_addr  (rq_req_addr[r]),
      .req_len   (rq_req_len[r]),
      .wd_valid  (rq_wd_valid[r]),
      .wd_ready  (rq_wd_ready[r]),
      .wd_data   (rq_wd_data[r]),
      .wd_strb   (rq_wd_strb[r]),
      .wd_last   (rq_wd_last[r]),
      .rd_valid  (rq_rd_valid[r]),
      .rd_data   (rq_rd_data[r]),
      .rd_last   (rq_rd_last[r]),
      .rd_err    (rq_rd_err[r]),
      .b_valid   (rq_b_valid[r]),
      .b_err     (rq_b_err[r])
    );
  end

  // PRD TABLE ACCESS
  function automatic bit [63:0] entry_address(bit [63:0] ctba, int entry);
    return ctba + 64'h80 + 64'(entry) * 64'd16;
  endfunction

  function automatic bit [63:0] entry_dba(bit [63:0] ctba, int entry);
    bit [63:0] base;
    base = entry_address(ctba, entry);
    return {mem_read32(base + 4), mem_read32(base)[31:2], 2'b00};
  endfunction

  function automatic int entry_bytes(bit [63:0] ctba, int entry);
    return int'(mem_read32(entry_address(ctba, entry) + 12) & 32'h3F_FFFC) + 4;
  endfunction

  function automatic bit entry_irq(bit [63:0] ctba, int entry);
    return mem_read32(entry_address(ctba, entry) + 12) >> 31;
  endfunction

  function automatic void write_entry(bit [63:0] ctba, int entry, bit [63:0] dba, int bytes, bit irq);
    bit [63:0] base;
    base = entry_address(ctba, entry);
    mem_write32(base, dba[31:0]);
    mem_write32(base + 4, dba[63:32]);
    mem_write32(base + 8, 32'h0);
    mem_write32(base + 12, {irq, 9'd0, 22'(bytes - 1)});
  endfunction

  // Dwords the table holds from a position to its end.
  function automatic int capacity(bit [63:0] ctba, int prdtl, int index, int offset);
    int total;
    total = 0;
    for (int e = index; e < prdtl; e++) begin
      total += entry_bytes(ctba, e) / 4;
    end
    return total - offset / 4;
  endfunction

  // PAYLOAD MODELS
  // The D2H source makes a pair visible at src_rate percent of cycles, and
  // the H2D sink drains drain_dwords at drain_pct percent of cycles.
  int src_total [2];
  int src_visible [2];
  int src_popped [2];
  int src_serial [2];
  int src_rate [2];
  int pair_pct [2];
  int avail_peak [2];
  int snk_total [2];
  int snk_received [2];
  int snk_fill [2];
  int drain_pct [2];
  int drain_dwords [2];
  bit [63:0] cursor_ctba [2];
  int cursor_entry [2];
  int cursor_offset [2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      src_total[p] = 0;
      src_visible[p] = 0;
      src_popped[p] = 0;
      src_serial[p] = 0;
      src_rate[p] = 100;
      pair_pct[p] = 80;
      avail_peak[p] = 0;
      snk_total[p] = 0;
      snk_received[p] = 0;
      snk_fill[p] = 0;
      drain_pct[p] = 100;
      drain_dwords[p] = 1;
      ctx_valid[p] = 1'b0;
      ctx_commit[p] = 1'b0;
      ctx_cancel[p] = 1'b0;
      ctx_ctba[p] = '0;
      ctx_prdtl[p] = '0;
      ctx_index[p] = '0;
      ctx_offset[p] = '0;
      ctx_dir[p] = 1'b0;
    end
    for (int r = 0; r < 3; r++) begin
      rq_enable[r] = 1'b0;
    end
    port_abort = '0;
  end

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      int remaining;
      if (rxd_valid[p] && rxd_ready[p]) begin
        src_popped[p] += int'(rxd_count[p]);
      end
      if (src_visible[p] < src_total[p] && $urandom_range(0, 99) < src_rate[p]) begin
        src_visible[p] = (src_visible[p] + 2 > src_total[p]) ? src_total[p] : src_visible[p] + 2;
      end
      remaining = src_visible[p] - src_popped[p];
      if (port_abort[p]) begin
        remaining = 0;
      end
      if (remaining > avail_peak[p]) begin
        avail_peak[p] = remaining;
      end
      rxd_avail[p] <= 12'((remaining > 4095) ? 4095 : remaining);
      if (remaining > 0) begin
        int count;
        count = (remaining >= 2 && $urandom_range(0, 99) < pair_pct[p]) ? 2 : 1;
        rxd_valid[p] <= 1'b1;
        rxd_count[p] <= 2'(count);
        rxd_data[p] <= {pattern(p, src_serial[p], src_popped[p] + 1), pattern(p, src_serial[p], src_popped[p])};
      end else begin
        rxd_valid[p] <= 1'b0;
      end

      if (txd_valid[p] && !port_abort[p]) begin
        for (int k = 0; k < int'(txd_count[p]); k++) begin
          bit [31:0] got;
          bit [31:0] expected;
          bit [63:0] address;
          got = (k == 0) ? txd_data[p][31:0] : txd_data[p][63:32];
          address = entry_dba(cursor_ctba[p], cursor_entry[p]) + 64'(cursor_offset[p]);
          expected = mem_read32(address);
          if (got != expected) begin
            fail($sformatf("port %0d H2D dword %0d from %h is %h, expected %h", p, snk_received[p],
                           address, got, expected));
          end
          cursor_offset[p] += 4;
          if (cursor_offset[p] >= entry_bytes(cursor_ctba[p], cursor_entry[p])) begin
            cursor_entry[p]++;
            cursor_offset[p] = 0;
          end
          snk_received[p]++;
          snk_fill[p]++;
        end
        if (snk_received[p] > snk_total[p]) begin
          fail($sformatf("port %0d received more H2D dwords than needed", p));
        end
        if (snk_fill[p] > 512) begin
          fail($sformatf("port %0d TX buffer overrun", p));
        end
      end
      if ($urandom_range(0, 99) < drain_pct[p]) begin
        snk_fill[p] = (snk_fill[p] > drain_dwords[p]) ? snk_fill[p] - drain_dwords[p] : 0;
      end
      if (port_abort[p]) begin
        txd_need[p] <= '0;
      end else begin
        txd_need[p] <= 12'(snk_total[p] - snk_received[p]);
      end
      txd_space[p] <= 12'(512 - snk_fill[p]);
    end
  end

  // MONITORS
  longint tick = 0;
  longint commit_tick [2];
  bit     waiting_ar [2];
  int     switch_latency [2];
  int     dps_count [2];
  int     overflow_count [2];
  int     error_count [2];
  longint w_beats = 0;
  longint r_beats = 0;
  longint zero_beats = 0;
  longint dropped_beats = 0;
  bit [3:0] aw_order [$];
  int     aw_lengths [$];
  int     w_burst_beats = 0;
  int     w_bursts_ahead = 0;              // finished before their AW was seen
  bit     port0_write_midway = 1'b0;   // a port 0 burst has three or more beats still to send
  int     writes_open [2];

  always @(posedge clk) begin
    tick++;
    for (int p = 0; p < 2; p++) begin
      if (ctx_commit[p]) begin
        commit_tick[p] = tick;
        waiting_ar[p] = 1'b1;
      end
      if (axi_arvalid && waiting_ar[p] && axi_arid == 4'(1 + p)) begin
        switch_latency[p] = int'(tick - commit_tick[p]);
        waiting_ar[p] = 1'b0;
      end
      if (dps_event[p]) begin
        dps_count[p]++;
      end
      if (prd_overflow[p]) begin
        overflow_count[p]++;
      end
      if (axi_err_event[p]) begin
        error_count[p]++;
      end
    end
    if ($test$plusargs("trace")) begin
      for (int p = 0; p < 2; p++) begin
        if (burst_valid[p] && burst_ready[p]) begin
          $display("%0d port %0d burst %s addr %h dwords %0d need %0d space %0d avail %0d", cycle, p,
                   burst_write[p] ? "W" : "R", burst_addr[p], burst_dwords[p], txd_need[p], txd_space[p],
                   rxd_avail[p]);
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (axi_awvalid && axi_awready && axi_awid == 4'(3 + p)) begin
        writes_open[p]++;
      end
      if (axi_bvalid && axi_bready && axi_bid == 4'(3 + p)) begin
        writes_open[p]--;
      end
      if (!wr_pending[p] && writes_open[p] != 0) begin
        fail($sformatf("port %0d shows no pending write with %0d responses outstanding", p, writes_open[p]));
      end
    end
    if (axi_awvalid && axi_awready) begin
      if (w_bursts_ahead > 0) begin
        w_bursts_ahead--;
      end else begin
        aw_order.push_back(axi_awid);
        aw_lengths.push_back(int'(axi_awlen));
      end
    end
    if (axi_wvalid && axi_wready) begin
      w_burst_beats++;
      if (axi_wlast) begin
        w_burst_beats = 0;
        if (aw_order.size() != 0) begin
          void'(aw_order.pop_front());
          void'(aw_lengths.pop_front());
        end else begin
          w_bursts_ahead++;
        end
      end
    end
    port0_write_midway = aw_order.size() != 0 && aw_order[0] == 4'd3 && w_burst_beats > 0
                         && aw_lengths[0] - w_burst_beats >= 2;
    if (axi_wvalid && axi_wready) begin
      w_beats++;
      if (axi_wstrb == 8'h00) begin
        zero_beats++;
      end
    end
    if (axi_rvalid && axi_rready) begin
      r_beats++;
      if (axi_rid == 4'd3 && port_abort[0]) begin
        dropped_beats++;
      end
    end
  end

  // TEST STEPS
  task automatic start_context(int p, bit dir, bit [63:0] ctba, int prdtl, int index, int offset);
    cursor_ctba[p] = ctba;
    cursor_entry[p] = index;
    cursor_offset[p] = offset;
    while (cursor_entry[p] < prdtl && cursor_offset[p] >= entry_bytes(ctba, cursor_entry[p])) begin
      cursor_entry[p]++;
      cursor_offset[p] = 0;
    end
    @(negedge clk);
    while (!ctx_ready[p]) begin
      @(negedge clk);
    end
    ctx_valid[p] = 1'b1;
    ctx_ctba[p] = ctba;
    ctx_prdtl[p] = 16'(prdtl);
    ctx_index[p] = 16'(index);
    ctx_offset[p] = 22'(offset);
    ctx_dir[p] = dir;
    @(negedge clk);
    ctx_valid[p] = 1'b0;
  endtask

  task automatic pulse_commit(int p);
    ctx_commit[p] = 1'b1;
    @(negedge clk);
    ctx_commit[p] = 1'b0;
  endtask

  // Builds a table of random entries in the port's own data area.
  task automatic build_table(int p, bit [63:0] ctba, int prdtl, int style, bit [63:0] data_base);
    bit [63:0] pointer;
    pointer = data_base;
    for (int e = 0; e < prdtl; e++) begin
      int bytes;
      int choice;
      bit irq;
      choice = $urandom_range(0, 9);
      case (style)
        1: bytes = 512;
        2: bytes = 4096;
        3: bytes = 1024;
        default: begin
          if (choice < 3) begin
            bytes = 4 * $urandom_range(1, 40);
          end else if (choice < 5) begin
            bytes = 512;
          end else if (choice < 7) begin
            bytes = 4 * $urandom_range(41, 2048);
          end else if (choice < 9) begin
            bytes = 4096;
          end else begin
            bytes = 8192;
          end
        end
      endcase
      if (style == 0 && $urandom_range(0, 3) == 0) begin
        bit [63:0] near_boundary;
        near_boundary = {pointer[63:12] + 52'd1, 12'd0} - 64'(4 * $urandom_range(1, 40));
        if (near_boundary > pointer) begin
          pointer = near_boundary;
        end
      end else if (style == 0) begin
        pointer = pointer + 64'(4 * $urandom_range(0, 8));
      end
      irq = $urandom_range(0, 3) == 0;
      write_entry(ctba, e, pointer, bytes, irq);
      pointer = pointer + 64'(bytes) + 64'h40;
    end
  endtask

  task automatic wait_done(int p, bit dir, int total);
    int stable;
    int timeout;
    stable = 0;
    timeout = 0;
    while (stable < 4) begin
      @(negedge clk);
      timeout++;
      if ((dir ? src_popped[p] == total && !wr_pending[p] : snk_received[p] == total) && pos_idle[p]) begin
        stable++;
      end else begin
        stable = 0;
      end
      if (timeout > 400000) begin
        fail($sformatf("port %0d transfer of %0d dwords timed out (%0d moved)", p, total,
                       dir ? src_popped[p] : snk_received[p]));
        return;
      end
    end
  endtask

  // One context: moves total dwords from a table position and checks data,
  // the final position and the DPS events.
  task automatic run_transfer(int p, bit dir, bit [63:0] ctba, int prdtl, int index, int offset,
                              int total, bit check, output int end_index, output int end_offset);
    int entry;
    int position;
    int expected_dps;
    int serial;
    entry = index;
    position = offset;
    expected_dps = 0;
    while (entry < prdtl && position >= entry_bytes(ctba, entry)) begin
      entry++;
      position = 0;
    end
    for (int i = 0; i < total; i++) begin
      if (dir) begin
        allow(entry_dba(ctba, entry) + 64'(position), 4);
      end
      position += 4;
      if (position >= entry_bytes(ctba, entry)) begin
        if (entry_irq(ctba, entry)) begin
          expected_dps++;
        end
        entry++;
        position = 0;
      end
    end
    end_index = entry;
    end_offset = position;

    start_context(p, dir, ctba, prdtl, index, offset);
    repeat ($urandom_range(0, 12)) begin
      @(negedge clk);
    end
    dps_count[p] = 0;
    src_serial[p]++;
    serial = src_serial[p];
    pulse_commit(p);
    if (dir) begin
      src_popped[p] = 0;
      src_visible[p] = 0;
      src_total[p] = total;
    end else begin
      snk_received[p] = 0;
      snk_total[p] = total;
    end
    wait_done(p, dir, total);

    if (check) begin
      if (dir) begin
        entry = index;
        position = offset;
        while (entry < prdtl && position >= entry_bytes(ctba, entry)) begin
          entry++;
          position = 0;
        end
        for (int i = 0; i < total; i++) begin
          bit [63:0] address;
          address = entry_dba(ctba, entry) + 64'(position);
          if (mem_read32(address) != pattern(p, serial, i)) begin
            fail($sformatf("port %0d D2H dword %0d at %h is %h, expected %h", p, i, address,
                           mem_read32(address), pattern(p, serial, i)));
          end
          position += 4;
          if (position >= entry_bytes(ctba, entry)) begin
            entry++;
            position = 0;
          end
        end
      end
      if (int'(pos_index[p]) != end_index || int'(pos_offset[p]) != end_offset) begin
        fail($sformatf("port %0d position %0d/%0d, expected %0d/%0d", p, pos_index[p], pos_offset[p],
                       end_index, end_offset));
      end
      if (dps_count[p] != expected_dps) begin
        fail($sformatf("port %0d saw %0d DPS events, expected %0d", p, dps_count[p], expected_dps));
      end
    end
    src_total[p] = 0;
    src_visible[p] = 0;
    src_popped[p] = 0;
    snk_total[p] = 0;
    snk_received[p] = 0;
  endtask

  task automatic abort_port(int p);
    int timeout;
    port_abort[p] = 1'b1;
    src_total[p] = 0;
    src_visible[p] = 0;
    src_popped[p] = 0;
    snk_total[p] = 0;
    snk_received[p] = 0;
    snk_fill[p] = 0;
    repeat (3) begin
      @(negedge clk);
    end
    timeout = 0;
    while (!(abort_done[p] && pos_idle[p])) begin
      @(negedge clk);
      timeout++;
      if (timeout > 100000) begin
        fail($sformatf("port %0d abort never finished", p));
        break;
      end
    end
    port_abort[p] = 1'b0;
    repeat (2) begin
      @(negedge clk);
    end
  endtask

  function automatic bit [63:0] table_for(int p, int step);
    return 64'h0000_0000_4000_0000 + 64'(p) * 64'h0100_0000 + 64'(step % 64) * 64'h2000
           + ((step % 3 == 0) ? 64'hF00 : 64'h0);
  endfunction

  function automatic bit [63:0] data_for(int p, int step);
    return 64'h0000_0001_0000_0000 * 64'(p + 1) + 64'(step) * 64'h0010_0000 + 64'h3_F000;
  endfunction

  // A random transfer, sometimes continued by a second context from the
  // position the first one reached.
  task automatic random_job(int p, int step);
    bit [63:0] ctba;
    int prdtl;
    int index;
    int offset;
    int room;
    int total;
    int end_index;
    int end_offset;
    bit dir;
    ctba = table_for(p, step);
    prdtl = $urandom_range(1, 24);
    build_table(p, ctba, prdtl, 0, data_for(p, step));
    index = $urandom_range(0, prdtl - 1);
    offset = ($urandom_range(0, 1) == 0) ? 0 : 4 * $urandom_range(0, entry_bytes(ctba, index) / 4 - 1);
    dir = 1'($urandom_range(0, 1));
    src_rate[p] = $urandom_range(10, 100);
    pair_pct[p] = $urandom_range(0, 100);
    drain_pct[p] = $urandom_range(20, 100);
    drain_dwords[p] = $urandom_range(1, 2);
    room = capacity(ctba, prdtl, index, offset);
    total = $urandom_range(1, (room < 2048) ? room : 2048);
    run_transfer(p, dir, ctba, prdtl, index, offset, total, 1'b1, end_index, end_offset);
    room = capacity(ctba, prdtl, end_index, end_offset);
    if (room > 0 && $urandom_range(0, 1) == 0) begin
      total = $urandom_range(1, (room < 2048) ? room : 2048);
      run_transfer(p, dir, ctba, prdtl, end_index, end_offset, total, 1'b1, end_index, end_offset);
    end
  endtask

  // TESTS
  int latency_worst;
  real d2h_rate;
  real h2d_rate;
  real mixed_rate;
  int end_index;
  int end_offset;

  task automatic random_pair(int step);
    fork
      random_job(0, step);
      random_job(1, step);
    join
  endtask

  task automatic test_switch_latency();
    latency_worst = 0;
    for (int p = 0; p < 2; p++) begin
      for (int dir = 0; dir < 2; dir++) begin
        bit [63:0] ctba;
        ctba = table_for(p, 60 + dir);
        build_table(p, ctba, 12, 1, data_for(p, 60 + dir));
        switch_latency[p] = 99;
        run_transfer(p, 1'(dir), ctba, 12, 3, 64, 300, 1'b1, end_index, end_offset);
        $display("tag switch: port %0d dir %0d commit to ARVALID %0d cycles", p, dir, switch_latency[p]);
        if (switch_latency[p] > latency_worst) begin
          latency_worst = switch_latency[p];
        end
        if (switch_latency[p] > 2) begin
          fail($sformatf("port %0d commit to ARVALID took %0d cycles", p, switch_latency[p]));
        end
      end
    end
  endtask

  task automatic test_cancel();
    bit [63:0] ctba;
    ctba = table_for(0, 62);
    build_table(0, ctba, 4, 1, data_for(0, 62));
    start_context(0, 1'b1, ctba, 4, 0, 0);
    ctx_cancel[0] = 1'b1;
    @(negedge clk);
    ctx_cancel[0] = 1'b0;
    repeat (30) begin
      @(negedge clk);
      if (prd_req_valid[0] || (axi_arvalid && axi_arid == 4'd1)) begin
        fail("cancelled context fetched PRD entries");
      end
    end
    if (!ctx_ready[0]) begin
      fail("walker not ready after a cancel");
    end
  endtask

  task automatic test_overflow(int p, bit dir);
    bit [63:0] ctba;
    int timeout;
    ctba = table_for(p, 63);
    build_table(p, ctba, 3, 3, data_for(p, 63));
    for (int i = 0; i < 3 * 256; i++) begin
      allow(entry_dba(ctba, i / 256) + 64'((i % 256) * 4), 4);
    end
    overflow_count[p] = 0;
    start_context(p, dir, ctba, 3, 0, 0);
    pulse_commit(p);
    if (dir) begin
      src_popped[p] = 0;
      src_visible[p] = 0;
      src_total[p] = 1000;
    end else begin
      snk_received[p] = 0;
      snk_total[p] = 1000;
    end
    timeout = 0;
    while (overflow_count[p] == 0 && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    while (!pos_idle[p] && timeout < 40000) begin
      @(negedge clk);
      timeout++;
    end
    if (overflow_count[p] != 1) begin
      fail($sformatf("port %0d dir %0d saw %0d PRD overflows, expected 1", p, dir, overflow_count[p]));
    end
    if (dir ? (src_popped[p] < 768 || src_popped[p] > 769) : snk_received[p] != 768) begin
      fail($sformatf("port %0d dir %0d moved %0d dwords before the overflow, expected 768", p, dir,
                     dir ? src_popped[p] : snk_received[p]));
    end
    abort_port(p);
  endtask

  // Port 0 aborts in the middle of a long transfer while port 1 streams. The
  // abort is raised while a write burst of port 0 is half sent, or while
  // reads of port 0 are outstanding.
  task automatic test_abort(bit dir);
    bit [63:0] ctba;
    longint zero_before;
    longint dropped_before;
    ctba = table_for(0, 50 + dir);
    build_table(0, ctba, 8, 2, data_for(0, 50 + dir));
    for (int i = 0; i < 8 * 1024; i++) begin
      allow(entry_dba(ctba, i / 1024) + 64'((i % 1024) * 4), 4);
    end
    zero_before = zero_beats;
    dropped_before = dropped_beats;
    fork
      begin
        int timeout;
        start_context(0, dir, ctba, 8, 0, 0);
        pulse_commit(0);
        if (dir) begin
          src_popped[0] = 0;
          src_visible[0] = 0;
          src_total[0] = 8 * 1024;
        end else begin
          snk_received[0] = 0;
          snk_total[0] = 2048;
        end
        repeat ($urandom_range(100, 300)) begin
          @(negedge clk);
        end
        timeout = 0;
        while (!(dir ? port0_write_midway : read_open[3]) && timeout < 10000) begin
          @(negedge clk);
          timeout++;
        end
        abort_port(0);
      end
      begin
        random_job(1, 52 + dir);
      end
    join
    $display("abort: dir %0d, %0d zero-strobe beats sent and %0d read beats dropped for the aborted port", dir,
             zero_beats - zero_before, dropped_beats - dropped_before);
    if (dir && zero_beats == zero_before) begin
      fail("the D2H abort completed no owed write beat");
    end
    if (!dir && dropped_beats == dropped_before) begin
      fail("the H2D abort dropped no read beat");
    end
    random_job(0, 54 + dir);
  endtask

  task automatic test_errors();
    bit [63:0] ctba;
    int errors_before;
    ctba = table_for(0, 56);
    build_table(0, ctba, 4, 1, data_for(0, 56));
    error_low = entry_dba(ctba, 1);
    error_high = entry_dba(ctba, 1) + 64'd512;
    error_count[0] = 0;
    error_count[1] = 0;
    run_transfer(0, 1'b1, ctba, 4, 0, 0, 512, 1'b0, end_index, end_offset);
    repeat (20) begin
      @(negedge clk);
    end
    if (error_count[0] == 0 || error_count[1] != 0) begin
      fail($sformatf("write error events %0d/%0d, expected some on port 0 only", error_count[0], error_count[1]));
    end
    ctba = table_for(1, 57);
    build_table(1, ctba, 4, 1, data_for(1, 57));
    error_low = entry_address(ctba, 0);
    error_high = entry_address(ctba, 0) + 64'd16;
    errors_before = error_count[1];
    start_context(1, 1'b0, ctba, 4, 0, 0);
    pulse_commit(1);
    snk_received[1] = 0;
    snk_total[1] = 256;
    repeat (200) begin
      @(negedge clk);
    end
    if (error_count[1] == errors_before || snk_received[1] != 0) begin
      fail("a failed PRD read did not raise an error event or still moved data");
    end
    abort_port(1);
    error_low = NO_ERROR_LOW;
    error_high = 64'h0;
  endtask

  // Both ports stream long transfers from 4 KB entries with an ideal memory.
  task automatic test_throughput(bit dir0, bit dir1, output real rate);
    bit [63:0] ctba [2];
    longint start_tick;
    longint start_beats;
    longint beats;
    bit [1:0] dir;
    dir = {dir1, dir0};
    ready_pct = 100;
    valid_pct = 100;
    latency_min = 8;
    latency_max = 8;
    for (int p = 0; p < 2; p++) begin
      ctba[p] = table_for(p, 58);
      build_table(p, ctba[p], 8, 2, data_for(p, 58));
      src_rate[p] = 100;
      pair_pct[p] = 100;
      drain_pct[p] = 100;
      drain_dwords[p] = 2;
    end
    fork
      run_transfer(0, dir[0], ctba[0], 8, 0, 0, dir[0] ? 8192 : 4000, 1'b1, end_index, end_offset);
      run_transfer(1, dir[1], ctba[1], 8, 0, 0, dir[1] ? 8192 : 4000, 1'b1, end_index, end_offset);
      begin
        repeat (300) begin
          @(negedge clk);
        end
        start_tick = tick;
        start_beats = w_beats + r_beats;
        repeat (1500) begin
          @(negedge clk);
        end
        beats = w_beats + r_beats - start_beats;
        rate = real'(beats) / real'(tick - start_tick);
      end
    join
  endtask

  // Both ports at link rate with a long memory latency: the D2H source must
  // never pile up more than the RX buffer holds.
  task automatic test_link_rate();
    bit [63:0] ctba [2];
    ready_pct = 90;
    valid_pct = 90;
    latency_min = 400;
    latency_max = 600;
    for (int p = 0; p < 2; p++) begin
      ctba[p] = table_for(p, 59);
      build_table(p, ctba[p], 24, 1, data_for(p, 59));
      src_rate[p] = 25;
      pair_pct[p] = 100;
      avail_peak[p] = 0;
    end
    fork
      run_transfer(0, 1'b1, ctba[0], 24, 0, 0, 3072, 1'b1, end_index, end_offset);
      run_transfer(1, 1'b1, ctba[1], 24, 0, 0, 3072, 1'b1, end_index, end_offset);
    join
    $display("link rate: peak payload waiting in the RX buffer %0d and %0d dwords", avail_peak[0], avail_peak[1]);
    if (avail_peak[0] > 448 || avail_peak[1] > 448) begin
      fail("payload piled up beyond the RX buffer at link rate");
    end
  endtask

  initial begin
    repeat (5) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (5) begin
      @(negedge clk);
    end

    test_switch_latency();
    test_cancel();

    for (int r = 0; r < 3; r++) begin
      rq_enable[r] = 1'b1;
    end
    for (int step = 0; step < ITERATIONS; step++) begin
      ready_pct = $urandom_range(30, 100);
      valid_pct = $urandom_range(30, 100);
      latency_min = $urandom_range(1, 20);
      latency_max = latency_min + $urandom_range(0, 200);
      random_pair(step);
    end
    for (int r = 0; r < 3; r++) begin
      rq_enable[r] = 1'b0;
    end
    while (rq_busy[0] || rq_busy[1] || rq_busy[2]) begin
      @(negedge clk);
    end

    ready_pct = 70;
    valid_pct = 70;
    latency_min = 10;
    latency_max = 80;
    test_overflow(0, 1'b1);
    test_overflow(1, 1'b0);
    test_abort(1'b1);
    test_abort(1'b0);
    test_errors();

    test_throughput(1'b1, 1'b1, d2h_rate);
    test_throughput(1'b0, 1'b0, h2d_rate);
    test_throughput(1'b1, 1'b0, mixed_rate);
    test_link_rate();

    $display("requesters completed %0d, %0d, %0d operations", rq_completed[0], rq_completed[1], rq_completed[2]);
    $display("worst uncontended commit to ARVALID: %0d cycles", latency_worst);
    $display("both ports streaming: D2H %0.3f, H2D %0.3f, mixed %0.3f beats per cycle", d2h_rate, h2d_rate, mixed_rate);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: simulation time limit");
    $fatal(1);
  end

endmodule
