module mansard_ahci_system_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sata_model_pkg::*;
  import ahci_model_pkg::*;
  import bench_pkg::*;

  // CLOCKS
  real  period_ns = 6.666;
  logic core_clk = 1'b0;
  logic phy_txclk = 1'b0;
  logic p0_rxclk = 1'b0;
  logic p1_rxclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
  end

  // The link clocks sit a few hundred ppm from core_clk and from each other, so that every phase of each
  // crossing is met over a run.
  initial begin
    #1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.417;
    forever #(period_ns * 1.0004 / 2.0) phy_txclk = ~phy_txclk;
  end

  initial begin
    #0.731;
    forever #(period_ns * 0.9997 / 2.0) p0_rxclk = ~p0_rxclk;
  end

  initial begin
    #4.093;
    forever #(period_ns * 0.9993 / 2.0) p1_rxclk = ~p1_rxclk;
  end

  always @(posedge core_clk)
    core_cycle++;

  // RESETS
  logic core_rst_n = 1'b0;
  logic txclk_rst_n = 1'b0;
  logic p0_rxclk_rst_n = 1'b0;
  logic p1_rxclk_rst_n = 1'b0;

  // DUT PINS
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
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

  logic        cominit_early[2] = '{1'b0, 1'b0};   // COMINIT at the pin ahead of the device model's own

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mansard_ahci dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .txclk_rst_n    (txclk_rst_n),
    .p0_rxclk_rst_n (p0_rxclk_rst_n),
    .p1_rxclk_rst_n (p1_rxclk_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .irq            (irq),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .phy_txclk      (phy_txclk),
    .p0_rxclk       (p0_rxclk),
    .p0_rx_data     (p0_rx_data),
    .p0_rx_charisk  (p0_rx_charisk),
    .p0_rx_decerr   (p0_rx_decerr),
    .p0_rx_cominit  (p0_rx_cominit | cominit_early[0]),
    .p0_rx_comwake  (p0_rx_comwake),
    .p0_tx_data     (p0_tx_data),
    .p0_tx_charisk  (p0_tx_charisk),
    .p0_tx_cominit  (p0_tx_cominit),
    .p0_tx_comwake  (p0_tx_comwake),
    .p0_tx_elecidle (p0_tx_elecidle),
    .p0_txclk_fwd   (p0_txclk_fwd),
    .p1_rxclk       (p1_rxclk),
    .p1_rx_data     (p1_rx_data),
    .p1_rx_charisk  (p1_rx_charisk),
    .p1_rx_decerr   (p1_rx_decerr),
    .p1_rx_cominit  (p1_rx_cominit | cominit_early[1]),
    .p1_rx_comwake  (p1_rx_comwake),
    .p1_tx_data     (p1_tx_data),
    .p1_tx_charisk  (p1_tx_charisk),
    .p1_tx_cominit  (p1_tx_cominit),
    .p1_tx_comwake  (p1_tx_comwake),
    .p1_tx_elecidle (p1_tx_elecidle),
    .p1_txclk_fwd   (p1_txclk_fwd),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER PORT
  register_port_if registers_if (
    .clk   (core_clk),
    .rst_n (core_rst_n)
  );

  // The request is copied to the pins by blocking writes after the falling edge. A netlist behind continuous
  // assignments would otherwise keep the old address when the interface is written through its virtual handle.
  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(negedge core_clk) begin
    #0.5;
    reg_req = registers_if.req;
    reg_we = registers_if.we;
    reg_addr = registers_if.addr;
    reg_wdata = registers_if.wdata;
  end

  assign registers_if.rdata = reg_rdata;
  assign registers_if.ack = reg_ack;

  // MEMORY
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

  // DEVICES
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

  // RESET STATE SEEN BY THE MODELS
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

  always @(negedge core_rst_n) begin
    comreset_rules[0].core_reset();
    comreset_rules[1].core_reset();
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

  // COMRESET REQUESTS
  // GHC.HR ends somewhere between the start of the last read that returned it set and the first that did not.
  bit     request_high = 0;
  longint access_start = 0;
  longint hba_reset_seen = 0;

  always @(negedge core_clk) begin
    logic [11:0] aligned;
    aligned = {reg_addr[11:2], 2'b00};
    if (reg_req === 1'b1 && !request_high)
      access_start = txclk_edges;
    request_high = reg_req === 1'b1;
    if (core_rst_n && reg_req === 1'b1 && reg_ack === 1'b1) begin
      for (int port = 0; port < 2; port++)
        if (reg_we && aligned == port_address(port, PXSCTL)) begin
          if (reg_wdata[3:0] == 4'h1)
            comreset_rules[port].request_start(REQUEST_DET, txclk_edges);
          else
            comreset_rules[port].request_end(REQUEST_DET, txclk_edges, txclk_edges);
        end
      if (aligned == GHC) begin
        if (reg_we && reg_wdata[0]) begin
          hba_reset_seen = access_start;
          comreset_rules[0].request_start(REQUEST_HR, txclk_edges);
          comreset_rules[1].request_start(REQUEST_HR, txclk_edges);
        end
        else if (!reg_we && reg_rdata[0])
          hba_reset_seen = access_start;
        else if (!reg_we) begin
          comreset_rules[0].request_end(REQUEST_HR, hba_reset_seen, txclk_edges);
          comreset_rules[1].request_end(REQUEST_HR, hba_reset_seen, txclk_edges);
        end
      end
    end
  end

  // PIN CHECKS
  bit released_once = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && txclk_rst_n && p0_rxclk_rst_n && p1_rxclk_rst_n)
      released_once = 1;
    if (released_once && core_rst_n) begin
      if (scan_out !== '0)
        fail($sformatf("scan_out is %03h in functional mode", scan_out));
      if ($isunknown(irq) || $isunknown(axi_arvalid) || $isunknown(axi_awvalid) || $isunknown(axi_wvalid)
          || $isunknown(axi_rready) || $isunknown(axi_bready) || $isunknown(reg_ack))
        fail("a control output of the north edge is unknown out of reset");
    end
  end

  // WRITES THAT A CASE FORBIDS
  // While a port is watched, every AW request other than a received-FIS copy (IDs 5 and 6) fails the run.
  bit writes_watched[2] = '{0, 0};

  always @(negedge core_clk)
    if (core_rst_n && axi_awvalid === 1'b1 && !(axi_awid inside {4'd5, 4'd6}))
      for (int port = 0; port < 2; port++)
        if (writes_watched[port] && axi_awaddr[63:24] == port_base(port)[63:24])
          fail($sformatf("port %0d wrote %0d beats at %h (ID %0d) where no write may go", port, axi_awlen + 1,
                         axi_awaddr, axi_awid));

  // SOFTWARE
  register_access    registers;
  ahci_port_software software[2];

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic set_reset(int which, logic value);
    case (which)
      0: core_rst_n = value;
      1: txclk_rst_n = value;
      2: p0_rxclk_rst_n = value;
      default: p1_rxclk_rst_n = value;
    endcase
  endtask

  task automatic wait_reset_clock(int which);
    case (which)
      0: @(posedge core_clk);
      1: @(posedge phy_txclk);
      2: @(posedge p0_rxclk);
      default: @(posedge p1_rxclk);
    endcase
  endtask

  // Every reset is held for at least 16 cycles of its clock and released in a random order
  task automatic power_up();
    int order[4];
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int which = 0; which < 4; which++)
      set_reset(which, 1'b0);
    repeat (20)
      @(posedge core_clk);
    foreach (order[index]) begin
      repeat ($urandom_range(1, 6))
        wait_reset_clock(order[index]);
      #($urandom_range(100, 3000) / 1000.0);
      set_reset(order[index], 1'b1);
    end
  endtask

  task automatic start_ports();
    fork
      software[0].start();
      software[1].start();
    join
  endtask

  `include "system_cases.svh"
  `include "fault_cases.svh"

  // WATCHDOG
  real watchdog_ns = 2_000_000.0;

  initial begin
    #(watchdog_ns);
    keep_going = 0;
    fail($sformatf("watchdog: run did not finish within %0.0f ns", watchdog_ns));
  end

  // RUN
  initial begin
    string problem;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "task_file";
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    problem = self_test();
    if (problem != "")
      fail($sformatf("link model self test: %s", problem));
    registers = new(registers_if);
    software[0] = new(0, registers);
    software[1] = new(1, registers);
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "task_file":   test_task_file();
      "stale_setup": test_stale_setup();
      "faults":      test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d register accesses; %0d read and %0d write bursts, %0d beats with no strobe", registers_if.accesses,
             u_memory.read_bursts, u_memory.write_bursts_done, u_memory.zero_strobe_beats);
    if (failures > 0) begin
      keep_going = 0;
      fail($sformatf("%0d failures", failures));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
