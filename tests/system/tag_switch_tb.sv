module tag_switch_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sata_model_pkg::*;
  import ahci_model_pkg::*;
  import bench_pkg::*;

  localparam int LINK_RX_CYCLES = 10;       // plan, section Clocking
  localparam int PLANNED_CYCLES = 3;        // plan, section Tag switch
  localparam int FIRST_TAG = 5;
  localparam int SECOND_TAG = 9;
  localparam int LAST_GAP = 44;
  localparam int SAMPLES = 3;               // switches at each gap, each at its own clock phase
  localparam int TURNAROUND_DWORDS = 4;     // the device model's default

  // CLOCKS
  // The same periods and down-spread as the top-level testbench, so that the phase of p0_rxclk against core_clk
  // moves from one sample to the next.
  logic core_clk = 1'b0;
  logic phy_txclk = 1'b0;
  logic p0_rxclk = 1'b0;
  logic p1_rxclk = 1'b0;

  function automatic real spread(real period, real offset_ns);
    real position;
    position = ($realtime + offset_ns) / 31_500.0;
    position = position - $floor(position);
    return period * (1.0 + 0.005 * (position < 0.5 ? 2.0 * position : 2.0 - 2.0 * position));
  endfunction

  initial begin
    #1;
    forever #3.333 core_clk = ~core_clk;
  end

  initial begin
    #2.417;
    forever #(spread(6.666, 0.0) / 2.0) phy_txclk = ~phy_txclk;
  end

  initial begin
    #0.731;
    forever #(spread(6.664, 9_100.0) / 2.0) p0_rxclk = ~p0_rxclk;
  end

  initial begin
    #4.093;
    forever #(spread(6.664, 20_700.0) / 2.0) p1_rxclk = ~p1_rxclk;
  end

  always @(posedge core_clk)
    core_cycle++;

  // BLOCK
  logic core_rst_n = 1'b0;
  logic txclk_rst_n = 1'b0;
  logic p0_rxclk_rst_n = 1'b0;
  logic p1_rxclk_rst_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        irq;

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

  logic [15:0] p0_rx_data;
  logic [1:0]  p0_rx_charisk;
  logic        p0_rx_cominit;
  logic        p0_rx_comwake;
  logic        p0_rx_decerr;
  logic [15:0] p0_tx_data;
  logic [1:0]  p0_tx_charisk;
  logic        p0_tx_cominit;
  logic        p0_tx_comwake;
  logic        p0_tx_elecidle;
  logic        p0_txclk_fwd;
  logic [15:0] p1_rx_data;
  logic [1:0]  p1_rx_charisk;
  logic        p1_rx_cominit;
  logic        p1_rx_comwake;
  logic        p1_rx_decerr;
  logic [15:0] p1_tx_data;
  logic [1:0]  p1_tx_charisk;
  logic        p1_tx_cominit;
  logic        p1_tx_comwake;
  logic        p1_tx_elecidle;
  logic        p1_txclk_fwd;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mansard_ahci dut (.*);

  // REGISTER PORT
  register_port_if registers_if (
    .clk   (core_clk),
    .rst_n (core_rst_n)
  );

  // The pins are driven from variables half a nanosecond after the falling edge, as in the top-level testbench,
  // because a write through the virtual interface does not reach logic behind a continuous assignment.
  always @(negedge core_clk) begin
    #0.5;
    reg_req = registers_if.req;
    reg_we = registers_if.we;
    reg_addr = registers_if.addr;
    reg_wdata = registers_if.wdata;
  end
  assign registers_if.rdata = reg_rdata;
  assign registers_if.ack = reg_ack;

  // MEMORY AND DEVICES
  axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  sata_device #(.PORT(0)) u_device0 (
    .rxclk       (p0_rxclk),
    .rx_data     (p0_rx_data),
    .rx_charisk  (p0_rx_charisk),
    .rx_cominit  (p0_rx_cominit),
    .rx_comwake  (p0_rx_comwake),
    .rx_decerr   (p0_rx_decerr),
    .txclk_fwd   (p0_txclk_fwd),
    .tx_data     (p0_tx_data),
    .tx_charisk  (p0_tx_charisk),
    .tx_cominit  (p0_tx_cominit),
    .tx_comwake  (p0_tx_comwake),
    .tx_elecidle (p0_tx_elecidle)
  );

  sata_device #(.PORT(1)) u_device1 (
    .rxclk       (p1_rxclk),
    .rx_data     (p1_rx_data),
    .rx_charisk  (p1_rx_charisk),
    .rx_cominit  (p1_rx_cominit),
    .rx_comwake  (p1_rx_comwake),
    .rx_decerr   (p1_rx_decerr),
    .txclk_fwd   (p1_txclk_fwd),
    .tx_data     (p1_tx_data),
    .tx_charisk  (p1_tx_charisk),
    .tx_cominit  (p1_tx_cominit),
    .tx_comwake  (p1_tx_comwake),
    .tx_elecidle (p1_tx_elecidle)
  );

  // RESET STATE FOR THE DEVICE MODELS
  // The device model answers COMRESET only after it has seen phy_txclk with its reset asserted, and checks the
  // length of each COMRESET against the reset releases noted here.
  initial begin
    comreset_rules[0] = new();
    comreset_rules[1] = new();
  end

  always @(posedge core_clk)
    if (!core_rst_n)
      reset_acted[0] = 1;

  always @(posedge phy_txclk) begin
    txclk_edges++;
    if (!txclk_rst_n)
      reset_acted[1] = 1;
  end

  always @(posedge p0_rxclk)
    if (!p0_rxclk_rst_n)
      reset_acted[2] = 1;

  always @(posedge p1_rxclk)
    if (!p1_rxclk_rst_n)
      reset_acted[3] = 1;

  always @* begin
    port_in_reset[0] = !core_rst_n || !txclk_rst_n || !p0_rxclk_rst_n;
    port_in_reset[1] = !core_rst_n || !txclk_rst_n || !p1_rxclk_rst_n;
  end

  always @(posedge core_rst_n) begin
    comreset_rules[0].reset_release(0, txclk_edges);
    comreset_rules[1].reset_release(0, txclk_edges);
  end

  always @(posedge txclk_rst_n) begin
    comreset_rules[0].reset_release(1, txclk_edges);
    comreset_rules[1].reset_release(1, txclk_edges);
  end

  always @(posedge p0_rxclk_rst_n)
    comreset_rules[0].reset_release(1, txclk_edges);

  always @(posedge p1_rxclk_rst_n)
    comreset_rules[1].reset_release(1, txclk_edges);

  // SOFTWARE
  register_access    registers;
  ahci_port_software software;

  // Takes each accepted tag off the device's own queue, so that its firmware serves none of them and the sequence
  // below is the only traffic on the link.
  task automatic withhold_tags(int count);
    repeat (count) begin
      int tag;
      wait (u_device0.queued_order.size() > 0);
      tag = u_device0.queued_order.pop_front();
      u_device0.queued[tag].active = 0;
    end
  endtask

  task automatic send_fis(dword_queue_t fis);
    bit ok;
    u_device0.send(fis, ok);
    if (!ok)
      fail($sformatf("the block did not take FIS %02h", fis[0][7:0]));
  endtask

  task automatic send_data(longint lba, int bytes);
    bit ok;
    u_device0.send_read_data(lba, 0, bytes, ok);
    if (!ok)
      fail("the block did not take a Data FIS");
  endtask

  // One switch from the first tag to the second. The gap is the device's turnaround after the first tag's Data
  // FIS: the SYNC dwords between the host's R_OK and the next X_RDY, at least one.
  task automatic measure(int gap, int sectors, output int cycles);
    ahci_command first;
    ahci_command second;
    first = software.make_command(FIRST_TAG, KIND_NCQ, 0, sectors, PRD_FIXED, 512);
    second = software.make_command(SECOND_TAG, KIND_NCQ, 0, sectors, PRD_FIXED, 512);
    fork
      withhold_tags(2);
      begin
        software.issue(first);
        software.issue(second);
      end
    join

    clear_figures();
    send_fis(dma_setup_fis(FIRST_TAG, 1, 0, 0, sectors * 512));
    device_turnaround_dwords[0] = gap;
    send_data(first.lba, sectors * 512);
    device_turnaround_dwords[0] = TURNAROUND_DWORDS;

    // The scoreboard measures every switch, so its figures are cleared once the first tag's has been taken.
    if (tag_switch_samples + tag_switch_contended != 1)
      fail($sformatf("%0d switches measured for tag %0d", tag_switch_samples + tag_switch_contended, FIRST_TAG));
    clear_figures();
    send_fis(dma_setup_fis(SECOND_TAG, 1, 0, 0, sectors * 512));
    send_data(second.lba, sectors * 512);
    send_fis(set_bits_fis((32'h1 << FIRST_TAG) | (32'h1 << SECOND_TAG), 1));
    software.wait_all();

    if (tag_switch_samples != 1 || tag_switch_contended != 0)
      fail($sformatf("gap %0d: %0d uncontended and %0d contended switches to tag %0d", gap, tag_switch_samples,
                     tag_switch_contended, SECOND_TAG));
    cycles = tag_switch_worst;
  endtask

  task automatic measure_gap(int gap, int sectors, output int lowest, output int highest);
    lowest = 1 << 30;
    highest = -1;
    repeat (SAMPLES) begin
      int cycles;
      measure(gap, sectors, cycles);
      if (cycles < lowest)
        lowest = cycles;
      if (cycles > highest)
        highest = cycles;
    end
  endtask

  // RUN
  initial begin
    int worst;
    int worst_gap;
    int lowest;
    int highest;
    string problem;
    test_name = "tag_switch_sweep";
    trace = $test$plusargs("trace");
    link_rx_cycles = LINK_RX_CYCLES;
    device_online = '{1, 0};
    problem = self_test();
    if (problem != "")
      fail($sformatf("link model self test: %s", problem));
    registers = new(registers_if);
    software = new(0, registers);
    software.poll_gap_cycles = 20;

    repeat (20)
      @(posedge core_clk);
    #1.1 core_rst_n = 1'b1;
    repeat (3)
      @(posedge phy_txclk);
    #0.9 txclk_rst_n = 1'b1;
    repeat (3)
      @(posedge p0_rxclk);
    #1.3 p0_rxclk_rst_n = 1'b1;
    repeat (3)
      @(posedge p1_rxclk);
    #0.7 p1_rxclk_rst_n = 1'b1;
    software.start();

    // Data FIS of 8 KB drain before the next DMA Setup, as in the workload run, so this case must give the
    // workload's figure. Anything else means that the measurement itself is off.
    measure_gap(0, 16, lowest, highest);
    $display("8 KB Data FIS, gap 0 dwords: %0d to %0d cycles", lowest, highest);
    if (lowest < 1 || highest > PLANNED_CYCLES)
      fail($sformatf("tag switch after an 8 KB Data FIS took %0d to %0d cycles, planned %0d", lowest, highest,
                     PLANNED_CYCLES));

    worst = -1;
    worst_gap = 0;
    for (int gap = 0; gap <= LAST_GAP; gap++) begin
      measure_gap(gap, 1, lowest, highest);
      $display("gap %2d dwords: %2d to %2d cycles", gap, lowest, highest);
      if (highest > worst) begin
        worst = highest;
        worst_gap = gap;
      end
    end

    $display("FIGURE tag_switch_worst %0d cycles at gap %0d dwords", worst, worst_gap);
    $finish;
  end

  // WATCHDOG
  initial begin
    #4_000_000;
    fail("the sweep did not finish within 4 ms");
  end

endmodule
