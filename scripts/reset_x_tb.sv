// Four-state reset check of the control outputs of the RTL.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;       // minimum length of every reset
  localparam int IDLE_CYCLES = 400;
  localparam int REPORTED = 20;

  // CLOCKS
  // Functional periods, each source on its own phase.
  logic core_clk = 1'b0;
  logic phy_txclk = 1'b0;
  logic p0_rxclk = 1'b0;
  logic p1_rxclk = 1'b0;
  initial begin #0.0;  forever #3.333 core_clk = ~core_clk; end
  initial begin #1.1;  forever #3.333 phy_txclk = ~phy_txclk; end
  initial begin #2.3;  forever #3.332 p0_rxclk = ~p0_rxclk; end
  initial begin #2.9;  forever #3.332 p1_rxclk = ~p1_rxclk; end

  // DUT PORTS
  // Every input is held at a known idle value. The AXI slave accepts nothing,
  // so a valid flop that is not reset keeps its unknown state.
  logic        core_rst_n = 1'b0;
  logic        txclk_rst_n = 1'b0;
  logic        p0_rxclk_rst_n = 1'b0;
  logic        p1_rxclk_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire         irq;
  wire  [3:0]  axi_awid;
  wire  [63:0] axi_awaddr;
  wire  [7:0]  axi_awlen;
  wire  [2:0]  axi_awsize;
  wire  [1:0]  axi_awburst;
  wire         axi_awlock;
  wire  [3:0]  axi_awcache;
  wire  [2:0]  axi_awprot;
  wire         axi_awvalid;
  logic        axi_awready = 1'b0;
  wire  [63:0] axi_wdata;
  wire  [7:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  logic        axi_wready = 1'b0;
  logic [3:0]  axi_bid = '0;
  logic [1:0]  axi_bresp = '0;
  logic        axi_bvalid = 1'b0;
  wire         axi_bready;
  wire  [3:0]  axi_arid;
  wire  [63:0] axi_araddr;
  wire  [7:0]  axi_arlen;
  wire  [2:0]  axi_arsize;
  wire  [1:0]  axi_arburst;
  wire         axi_arlock;
  wire  [3:0]  axi_arcache;
  wire  [2:0]  axi_arprot;
  wire         axi_arvalid;
  logic        axi_arready = 1'b0;
  logic [3:0]  axi_rid = '0;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  wire         axi_rready;
  logic [15:0] p0_rx_data = '0;
  logic [1:0]  p0_rx_charisk = '0;
  logic        p0_rx_decerr = 1'b0;
  logic        p0_rx_cominit = 1'b0;
  logic        p0_rx_comwake = 1'b0;
  wire  [15:0] p0_tx_data;
  wire  [1:0]  p0_tx_charisk;
  wire         p0_tx_cominit;
  wire         p0_tx_comwake;
  wire         p0_tx_elecidle;
  wire         p0_txclk_fwd;
  logic [15:0] p1_rx_data = '0;
  logic [1:0]  p1_rx_charisk = '0;
  logic        p1_rx_decerr = 1'b0;
  logic        p1_rx_cominit = 1'b0;
  logic        p1_rx_comwake = 1'b0;
  wire  [15:0] p1_tx_data;
  wire  [1:0]  p1_tx_charisk;
  wire         p1_tx_cominit;
  wire         p1_tx_comwake;
  wire         p1_tx_elecidle;
  wire         p1_txclk_fwd;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  mansard_ahci dut (.*);

  // RESET
  logic released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    txclk_rst_n = 1'b1;
    p0_rxclk_rst_n = 1'b1;
    p1_rxclk_rst_n = 1'b1;
    released = 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled on the falling edge of every clock from the release on.
  int samples = 0;
  int unknown = 0;

  task automatic check(string name, logic [11:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown++;
        if (unknown <= REPORTED) begin
          if (width == 1) $display("FAIL: %s is %b at %0t ps", name, value[i], $time);
          else $display("FAIL: %s[%0d] is %b at %0t ps", name, i, value[i], $time);
        end
      end
    end
  endtask

  task automatic check_controls();
    samples++;
    check("axi_awvalid", 12'(axi_awvalid), 1);
    check("axi_wvalid", 12'(axi_wvalid), 1);
    check("axi_bready", 12'(axi_bready), 1);
    check("axi_arvalid", 12'(axi_arvalid), 1);
    check("axi_rready", 12'(axi_rready), 1);
    check("reg_ack", 12'(reg_ack), 1);
    check("irq", 12'(irq), 1);
    check("p0_tx_charisk", 12'(p0_tx_charisk), 2);
    check("p0_tx_cominit", 12'(p0_tx_cominit), 1);
    check("p0_tx_comwake", 12'(p0_tx_comwake), 1);
    check("p0_tx_elecidle", 12'(p0_tx_elecidle), 1);
    check("p1_tx_charisk", 12'(p1_tx_charisk), 2);
    check("p1_tx_cominit", 12'(p1_tx_cominit), 1);
    check("p1_tx_comwake", 12'(p1_tx_comwake), 1);
    check("p1_tx_elecidle", 12'(p1_tx_elecidle), 1);
    check("scan_out", scan_out, 12);
  endtask

  always @(negedge core_clk) if (released) check_controls();
  always @(negedge phy_txclk) if (released) check_controls();
  always @(negedge p0_rxclk) if (released) check_controls();
  always @(negedge p1_rxclk) if (released) check_controls();

  // RESULT
  initial begin
    wait (released);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    if (samples == 0) $error("no sample was taken");
    if (unknown) begin
      $error("%0d unknown control output bits in %0d samples after reset", unknown, samples);
    end else begin
      $display("Control outputs known in all %0d samples over %0d core cycles after reset", samples, IDLE_CYCLES);
    end
    $finish;
  end
endmodule
