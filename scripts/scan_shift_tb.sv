// Scan shift through every chain of the stitched netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int COMPARED = 256;          // bits checked after each chain fills
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 40.0;          // 25 MHz in shift mode

  // CLOCKS
  // The four sources are asynchronous, so each gets its own phase.
  logic core_clk = 1'b0;
  logic phy_txclk = 1'b0;
  logic p0_rxclk = 1'b0;
  logic p1_rxclk = 1'b0;
  initial begin #0.0;  forever #(PERIOD / 2) core_clk = ~core_clk; end
  initial begin #7.3;  forever #(PERIOD / 2) phy_txclk = ~phy_txclk; end
  initial begin #13.1; forever #(PERIOD / 2) p0_rxclk = ~p0_rxclk; end
  initial begin #17.9; forever #(PERIOD / 2) p1_rxclk = ~p1_rxclk; end

  // DUT PORTS
  // Resets stay released, so every flop starts unknown and only the shifted
  // pattern makes a scan output known.
  logic        core_rst_n = 1'b1;
  logic        txclk_rst_n = 1'b1;
  logic        p0_rxclk_rst_n = 1'b1;
  logic        p1_rxclk_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  mansard_ahci dut (.*);

  // CHAIN LENGTHS
  // Lengths and inversions come from the structural walk of the same database.
  int expected[CHAINS];
  logic inverting[CHAINS];
  int cycles;

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inverted;
    int longest;

    foreach (expected[i]) expected[i] = -1;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, length, inverted) == 3) begin
      expected[chain] = length;
      inverting[chain] = inverted[0];
    end
    $fclose(file);
    longest = 0;
    foreach (expected[i]) begin
      if (expected[i] < 0) $error("chain %0d has no length in %s", i, path);
      if (expected[i] > longest) longest = expected[i];
    end
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops exceed the %0d cycles of this bench", longest, MAX_CYCLES);
  end

  // SHIFT
  // Each chain samples its output and drives a new random bit on the falling
  // edge of its own clock, away from the rising edge that shifts.
  logic shifted_in[CHAINS][MAX_CYCLES];
  logic shifted_out[CHAINS][MAX_CYCLES];
  int   done[CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = chain < 8 ? core_clk : chain < 10 ? phy_txclk : chain == 10 ? p0_rxclk : p1_rxclk;
    int cycle = 0;
    initial done[chain] = 0;
    always @(negedge clock) begin
      if (cycles > 0 && cycle < cycles) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = $urandom_range(1);
        scan_in[chain] = shifted_in[chain][cycle];
        cycle = cycle + 1;
        if (cycle == cycles) done[chain] = 1;
      end
    end
  end

  // LATENCY
  // The bit driven before rising edge n+1 must appear after rising edge n+L,
  // with L the chain length, and at no other latency. A chain with an odd
  // count of inverters returns it inverted.
  function automatic bit follows(int chain, int latency);
    for (int n = 0; n + latency < cycles; n++) begin
      if (shifted_out[chain][n + latency] !== (shifted_in[chain][n] ^ inverting[chain])) return 0;
    end
    return 1;
  endfunction

  initial begin
    int failures;
    int measured;

    wait (cycles > 0);
    wait (done.sum() == CHAINS);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int latency = 0; latency <= cycles - COMPARED; latency++) begin
        if (follows(chain, latency)) begin
          measured = latency;
          break;
        end
      end
      if (measured == expected[chain]) begin
        $display("chain %0d: %0d flops, shifts through in %0d cycles", chain, expected[chain], measured);
      end else if (measured < 0) begin
        $display("FAIL: chain %0d: %0d flops, the pattern never reaches scan_out[%0d]", chain, expected[chain], chain);
        failures++;
      end else begin
        $display("FAIL: chain %0d: %0d flops, shifts through in %0d cycles", chain, expected[chain], measured);
        failures++;
      end
    end
    if (failures) $error("Scan shift failed on %0d of %0d chains", failures, CHAINS);
    else $display("Scan shift passed on %0d chains", CHAINS);
    $finish;
  end
endmodule
