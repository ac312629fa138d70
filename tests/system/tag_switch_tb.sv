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
  localparam int CASE_SAMPLES = 2;
  localparam int LIMIT_CYCLES = 8;          // requirements, tag switch without contention
  localparam int SERVE_CYCLES = 20_000;     // bound on the device firmware serving a released write
  localparam int TURNAROUND_DWORDS = 4;     // the device model's default
  localparam int SAME_TAG_GAPS[3] = '{0, 16, 40};
  localparam int SAME_TAG_ENTRIES[2] = '{512, 384};    // 384 ends the first half inside entry 1
  localparam int NINE_ENTRY_TAILS[2] = '{24, 32};       // bytes of the ninth entry
  localparam int COPY_SAMPLES = 3;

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

  // COMRESET REQUESTS AT THE REGISTER PORT
  // Port 1 is brought up by a PxSCTL write, which the device model must know to judge that COMRESET.
  always @(negedge core_clk)
    if (core_rst_n && reg_req === 1'b1 && reg_ack === 1'b1 && reg_we)
      for (int port = 0; port < 2; port++)
        if ({reg_addr[11:2], 2'b00} == port_address(port, PXSCTL)) begin
          if (reg_wdata[3:0] == 4'h1)
            comreset_rules[port].request_start(REQUEST_DET, txclk_edges);
          else
            comreset_rules[port].request_end(REQUEST_DET, txclk_edges, txclk_edges);
        end

  // SOFTWARE
  register_access    registers;
  ahci_port_software software[2];

  // Takes each accepted tag off the device's own queue, so that its firmware serves none of them and the sequence
  // below is the only traffic on the link.
  task automatic withhold_tags(int port, int count);
    repeat (count) begin
      int tag;
      if (port == 0) begin
        wait (u_device0.queued_order.size() > 0);
        tag = u_device0.queued_order.pop_front();
        u_device0.queued[tag].active = 0;
      end
      else begin
        wait (u_device1.queued_order.size() > 0);
        tag = u_device1.queued_order.pop_front();
        u_device1.queued[tag].active = 0;
      end
    end
  endtask

  // Hands a withheld tag back to the device firmware, which then serves it alone
  function automatic void release_tag(int port, int tag);
    if (port == 0) begin
      u_device0.queued[tag].active = 1;
      u_device0.queued_order.push_back(tag);
    end
    else begin
      u_device1.queued[tag].active = 1;
      u_device1.queued_order.push_back(tag);
    end
  endfunction

  function automatic bit tag_served(int port, int tag);
    return port == 0 ? !u_device0.queued[tag].active : !u_device1.queued[tag].active;
  endfunction

  task automatic wait_data_fis_start(int port);
    if (port == 0)
      wait (u_device0.sending_data_fis);
    else
      wait (u_device1.sending_data_fis);
  endtask

  function automatic int frames_rejected(int port);
    return port == 0 ? u_device0.frames_rejected : u_device1.frames_rejected;
  endfunction

  task automatic send_fis(int port, dword_queue_t fis);
    bit ok;
    if (port == 0)
      u_device0.send(fis, ok);
    else
      u_device1.send(fis, ok);
    if (!ok)
      fail($sformatf("port %0d did not take FIS %02h", port, fis[0][7:0]));
  endtask

  task automatic send_data(int port, longint lba, int offset, int bytes);
    bit ok;
    if (port == 0)
      u_device0.send_read_data(lba, offset, bytes, ok);
    else
      u_device1.send_read_data(lba, offset, bytes, ok);
    if (!ok)
      fail($sformatf("port %0d did not take a Data FIS", port));
  endtask

  // SWITCH CASES
  typedef struct {
    string       name;
    int          port;
    int          gap;                   // device turnaround after the first tag's last Data FIS
    int          first_sectors;
    int          first_fis_bytes;       // 0 sends the first tag's data as one Data FIS
    int          first_entry_bytes;
    int          second_sectors;
    int          second_entry_bytes;
    logic [63:0] second_table;          // 0 keeps the slot's own command table
    bit          second_write;
    bit          bad_setup;             // the second tag's DMA Setup goes once with a bad CRC
    bit          set_bits_between;      // the first tag's Set Device Bits FIS precedes the second DMA Setup
    int          split_last_bytes;      // nonzero cuts this many bytes off the end of both tables into a new entry
    int          data_turnaround;       // device turnaround between the first DMA Setup and its data
  } switch_case_t;

  function automatic switch_case_t basic_case(string name, int port, int gap, int sectors);
    switch_case_t setting;
    setting.name = name;
    setting.port = port;
    setting.gap = gap;
    setting.first_sectors = sectors;
    setting.first_fis_bytes = 0;
    setting.first_entry_bytes = 512;
    setting.second_sectors = sectors;
    setting.second_entry_bytes = 512;
    setting.second_table = '0;
    setting.second_write = 0;
    setting.bad_setup = 0;
    setting.set_bits_between = 0;
    setting.split_last_bytes = 0;
    setting.data_turnaround = TURNAROUND_DWORDS;
    return setting;
  endfunction

  // The new entry is placed one gap of 64 bytes beyond the shortened one, as make_command spaces fixed entries
  function automatic void split_last_entry(ahci_command command, int tail_bytes);
    prd_entry_t entry;
    entry = command.prds.pop_back();
    if (tail_bytes >= entry.bytes)
      fail($sformatf("bench cannot cut %0d bytes off a PRD entry of %0d bytes", tail_bytes, entry.bytes));
    entry.bytes -= tail_bytes;
    command.prds.push_back(entry);
    entry.address += entry.bytes + 64;
    entry.bytes = tail_bytes;
    command.prds.push_back(entry);
  endfunction

  // The scoreboard arms its check on PRD reads when the device ends a DMA Setup with a bad CRC
  bit bad_setup_armed = 0;

  always @(posedge core_clk)
    if (board.bad_setup_pending[0][SECOND_TAG] || board.bad_setup_pending[1][SECOND_TAG])
      bad_setup_armed = 1;

  // One switch from the first tag to the second. The gap is the device's turnaround after the first tag's last Data
  // FIS: the SYNC dwords between the host's R_OK and the next X_RDY, at least one. A bad DMA Setup and its good
  // copy follow each other with the same gap, and so do the Set Device Bits FIS between and the next DMA Setup.
  task automatic measure(switch_case_t setting, output int cycles);
    ahci_command first;
    ahci_command second;
    int port;
    int rejected;
    port = setting.port;
    first = software[port].make_command(FIRST_TAG, KIND_NCQ, 0, setting.first_sectors, PRD_FIXED,
                                        setting.first_entry_bytes);
    second = software[port].make_command(SECOND_TAG, KIND_NCQ, setting.second_write, setting.second_sectors,
                                         PRD_FIXED, setting.second_entry_bytes, setting.second_table);
    if (setting.split_last_bytes > 0) begin
      split_last_entry(first, setting.split_last_bytes);
      split_last_entry(second, setting.split_last_bytes);
    end
    fork
      withhold_tags(port, 2);
      begin
        software[port].issue(first);
        software[port].issue(second);
      end
    join

    // First tag
    clear_figures();
    device_turnaround_dwords[port] = setting.data_turnaround;
    send_fis(port, dma_setup_fis(FIRST_TAG, 1, 0, 0, setting.first_sectors * 512));
    if (setting.first_fis_bytes > 0)
      device_data_fis_bytes[port] = '{setting.first_fis_bytes};
    device_turnaround_dwords[port] = setting.gap;
    if (setting.second_write)
      fork
        send_data(port, first.lba, 0, setting.first_sectors * 512);
        begin
          wait_data_fis_start(port);
          release_tag(port, SECOND_TAG);
        end
      join
    else
      send_data(port, first.lba, 0, setting.first_sectors * 512);
    if (setting.set_bits_between)
      send_fis(port, set_bits_fis(32'h1 << FIRST_TAG, 1));
    if (!setting.bad_setup)
      device_turnaround_dwords[port] = TURNAROUND_DWORDS;
    if (setting.first_fis_bytes > 0) begin
      int expected;
      device_data_fis_bytes[port].delete();
      expected = (setting.first_sectors * 512 + setting.first_fis_bytes - 1) / setting.first_fis_bytes;
      if (data_frames[port][0] != expected)
        fail($sformatf("%s: the device sent tag %0d's data in %0d Data FIS, expected %0d", setting.name, FIRST_TAG,
                       data_frames[port][0], expected));
    end

    // The scoreboard measures every switch, so its figures are cleared once the first tag's has been taken.
    if (tag_switch_samples + tag_switch_contended != 1)
      fail($sformatf("%0d switches measured for tag %0d", tag_switch_samples + tag_switch_contended, FIRST_TAG));
    clear_figures();

    // Second tag
    if (setting.second_write) begin
      for (int cycle = 0; !tag_served(port, SECOND_TAG); cycle++) begin
        if (cycle == SERVE_CYCLES)
          fail($sformatf("%s, gap %0d: the device had no write data for tag %0d after %0d cycles", setting.name,
                         setting.gap, SECOND_TAG, SERVE_CYCLES));
        @(posedge core_clk);
      end
      send_fis(port, set_bits_fis(32'h1 << FIRST_TAG, 1));
    end
    else begin
      if (setting.bad_setup) begin
        device_bad_crc_type[port] = FIS_DMA_SETUP;
        device_bad_crc_frames[port] = 1;
        software[port].errors_allowed = 1;
        rejected = frames_rejected(port);
        bad_setup_armed = 0;
      end
      send_fis(port, dma_setup_fis(SECOND_TAG, 1, 0, 0, setting.second_sectors * 512));
      device_turnaround_dwords[port] = TURNAROUND_DWORDS;
      if (setting.bad_setup) begin
        device_bad_crc_type[port] = 0;
        if (frames_rejected(port) != rejected + 1)
          fail($sformatf("%s: port %0d rejected %0d device FIS, expected the DMA Setup with a bad CRC",
                         setting.name, port, frames_rejected(port) - rejected));
        if (!bad_setup_armed)
          fail($sformatf("%s: the scoreboard never held tag %0d's PRD table closed after its bad DMA Setup",
                         setting.name, SECOND_TAG));
      end
      send_data(port, second.lba, 0, setting.second_sectors * 512);
      if (setting.set_bits_between)
        send_fis(port, set_bits_fis(32'h1 << SECOND_TAG, 1));
      else
        send_fis(port, set_bits_fis((32'h1 << FIRST_TAG) | (32'h1 << SECOND_TAG), 1));
    end
    software[port].wait_all();

    if (tag_switch_samples != 1 || tag_switch_contended != 0)
      fail($sformatf("%s, gap %0d: %0d uncontended and %0d contended switches to tag %0d", setting.name,
                     setting.gap, tag_switch_samples, tag_switch_contended, SECOND_TAG));
    cycles = tag_switch_worst;

    // Bad CRC status
    // The dropped DMA Setup must leave the errors of a received FIS with a bad CRC and nothing else.
    if (setting.bad_setup) begin
      logic [31:0] status;
      logic [31:0] errors;
      software[port].read(PXIS, status);
      software[port].read(PXSERR, errors);
      if ((status & 32'h6D00_0000) != (32'h1 << IS_INFS)
          || errors != ((32'h1 << SERR_DIAG_C) | (32'h1 << SERR_ERR_T)))
        fail($sformatf("%s, gap %0d: PxIS %08h and PxSERR %08h after a bad DMA Setup, expected INFS, DIAG.C, ERR.T",
                       setting.name, setting.gap, status, errors));
      software[port].write(PXSERR, 32'hFFFF_FFFF);
      software[port].write(PXIS, 32'hFFFF_FFFF);
      software[port].errors_allowed = 0;
    end
  endtask

  task automatic measure_gap(switch_case_t setting, int samples, output int lowest, output int highest);
    lowest = 1 << 30;
    highest = -1;
    repeat (samples) begin
      int cycles;
      measure(setting, cycles);
      if (cycles < lowest)
        lowest = cycles;
      if (cycles > highest)
        highest = cycles;
    end
  endtask

  // The same tag twice, as a device that splits one command over two DMA Setup FIS. The second names the buffer
  // offset of the second half, which the block ignores, since the tag continues where its last Data FIS ended.
  task automatic same_tag_twice(int gap, int entry_bytes);
    ahci_command command;
    dword_queue_t setup;
    command = software[0].make_command(FIRST_TAG, KIND_NCQ, 0, 2, PRD_FIXED, entry_bytes);
    fork
      withhold_tags(0, 1);
      software[0].issue(command);
    join

    send_fis(0, dma_setup_fis(FIRST_TAG, 1, 0, 0, 512));
    device_turnaround_dwords[0] = gap;
    send_data(0, command.lba, 0, 512);
    device_turnaround_dwords[0] = TURNAROUND_DWORDS;

    setup = dma_setup_fis(FIRST_TAG, 1, 0, 0, 512);
    setup[4] = 32'd512;
    send_fis(0, setup);
    send_data(0, command.lba, 512, 512);
    send_fis(0, set_bits_fis(32'h1 << FIRST_TAG, 1));
    software[0].wait_all();
  endtask

  // PHASES
  int    cases_worst = -1;
  string cases_worst_where = "";

  // Phases past 9 are named a, b and so on
  function automatic bit phase_selected(string phases, int phase);
    for (int index = 0; index < phases.len(); index++)
      if (phases.getc(index) == (phase < 10 ? 8'h30 + phase : 8'h61 + phase - 10))
        return 1;
    return 0;
  endfunction

  // Runs one setting at each gap, prints each gap and returns the worst switch
  task automatic run_gaps(switch_case_t setting, int gaps[$], int samples, inout int worst);
    foreach (gaps[index]) begin
      int lowest;
      int highest;
      setting.gap = gaps[index];
      measure_gap(setting, samples, lowest, highest);
      $display("%s, gap %2d dwords: %2d to %2d cycles", setting.name, gaps[index], lowest, highest);
      if (highest > worst)
        worst = highest;
      if (highest > cases_worst) begin
        cases_worst = highest;
        cases_worst_where = $sformatf("%s, gap %0d dwords", setting.name, gaps[index]);
      end
    end
  endtask

  function automatic void phase_verdict(string phase, int worst);
    $display("PHASE %s %s worst %0d cycles, limit %0d", phase, worst <= LIMIT_CYCLES ? "PASS" : "FAIL", worst,
             LIMIT_CYCLES);
  endfunction

  task automatic phase_bad_crc();
    switch_case_t setting;
    int worst;
    worst = -1;
    setting = basic_case("bad CRC", 0, 0, 1);
    setting.bad_setup = 1;

    // At a gap of 40 dwords the first tag's data has left before the bad DMA Setup arrives, so the block acts on
    // that FIS at once and a read of the table would fall between the two copies.
    run_gaps(setting, '{0, 4, 16, 40}, CASE_SAMPLES, worst);
    phase_verdict("bad_crc", worst);
  endtask

  // The second tag's table holds 4 entries of 128 bytes, or 12 whose entry 7 takes the last 16 bytes of a 4 KB page
  task automatic phase_prd_table();
    switch_case_t setting;
    int worst;
    worst = -1;
    setting = basic_case("4 PRD entries", 0, 0, 1);
    setting.second_entry_bytes = 128;
    run_gaps(setting, '{0, 4, 16}, CASE_SAMPLES, worst);
    setting = basic_case("12 PRD entries over a 4 KB boundary", 0, 0, 1);
    setting.second_sectors = 3;
    setting.second_entry_bytes = 128;
    setting.second_table = command_table_address(0, SECOND_TAG) + 'hF00;
    run_gaps(setting, '{0, 4, 16}, CASE_SAMPLES, worst);
    phase_verdict("prd_table", worst);
  endtask

  task automatic phase_short_last_fis();
    switch_case_t setting;
    int worst;
    worst = -1;
    for (int dwords = 1; dwords <= 3; dwords++) begin
      setting = basic_case($sformatf("%0d and %0d bytes", 512 - 4 * dwords, 4 * dwords), 0, 0, 1);
      setting.first_fis_bytes = 512 - 4 * dwords;
      run_gaps(setting, '{0, 4, 16}, 1, worst);
    end
    phase_verdict("short_last_fis", worst);
  endtask

  task automatic phase_write_after_read();
    switch_case_t setting;
    int worst;
    worst = -1;
    setting = basic_case("write after read", 0, 0, 1);
    setting.second_write = 1;
    run_gaps(setting, '{0, 4, 16}, CASE_SAMPLES, worst);
    phase_verdict("write_after_read", worst);
  endtask

  // At a gap of 0 the second DMA Setup meets the first half's progress still owed, and at 40 that progress is
  // already back in the tag-context memory.
  task automatic phase_same_tag();
    foreach (SAME_TAG_ENTRIES[entry])
      foreach (SAME_TAG_GAPS[gap]) begin
        same_tag_twice(SAME_TAG_GAPS[gap], SAME_TAG_ENTRIES[entry]);
        $display("same tag twice, %0d-byte entries, gap %2d dwords: data intact", SAME_TAG_ENTRIES[entry],
                 SAME_TAG_GAPS[gap]);
      end
    $display("PHASE same_tag PASS no cycle limit");
  endtask

  // Port 1 comes up only here, so that the sweep above runs with its device offline as before
  task automatic phase_port1();
    switch_case_t setting;
    int worst;
    worst = -1;
    device_online[1] = 1;
    software[1].comreset();
    software[1].start();
    setting = basic_case("port 1", 1, 0, 1);
    run_gaps(setting, '{0, 8, 16}, SAMPLES, worst);
    phase_verdict("port1", worst);
  endtask

  // Slow write channel and small PRD entries. With AWREADY and WREADY stalled, the first tag's payload drains
  // slowly, so the second tag's first PRD entry comes back before the switch and waits in the walker. With entries
  // of 64 bytes, the first tag runs out of entries while that entry waits, and 8 KB of them keep its FIFO full when
  // the second DMA Setup arrives.
  task automatic phase_stalls();
    switch_case_t setting;
    int worst;
    worst = -1;
    awready_stall_percent = 50;
    wready_stall_percent = 85;
    setting = basic_case("write stalls", 0, 0, 1);
    run_gaps(setting, '{0, 8, 16}, CASE_SAMPLES, worst);
    awready_stall_percent = 0;
    wready_stall_percent = 0;
    setting = basic_case("64-byte entries", 0, 0, 1);
    setting.first_entry_bytes = 64;
    run_gaps(setting, '{0, 8, 16}, CASE_SAMPLES, worst);
    setting = basic_case("8 KB of 64-byte entries", 0, 0, 16);
    setting.first_entry_bytes = 64;
    run_gaps(setting, '{0}, CASE_SAMPLES, worst);
    phase_verdict("stalls_and_small_entries", worst);
  endtask

  task automatic phase_set_bits_between();
    switch_case_t setting;
    int worst;
    worst = -1;
    setting = basic_case("Set Device Bits between", 0, 0, 1);
    setting.set_bits_between = 1;
    run_gaps(setting, '{0, 4, 16}, CASE_SAMPLES, worst);
    phase_verdict("set_bits_between", worst);
  endtask

  // Nine entries of 64 bytes and less per tag, so that the ninth comes from a third PRD read. At gaps of 44 and 56
  // dwords the second DMA Setup arrives while the first tag's last bytes wait for that read.
  task automatic phase_nine_entries();
    switch_case_t setting;
    int worst;
    worst = -1;
    foreach (NINE_ENTRY_TAILS[tail]) begin
      setting = basic_case($sformatf("nine entries, %0d and %0d bytes last", 64 - NINE_ENTRY_TAILS[tail],
                                     NINE_ENTRY_TAILS[tail]), 0, 0, 1);
      setting.first_entry_bytes = 64;
      setting.second_entry_bytes = 64;
      setting.split_last_bytes = NINE_ENTRY_TAILS[tail];
      run_gaps(setting, '{44, 56}, CASE_SAMPLES, worst);
    end
    phase_verdict("nine_entries", worst);
  endtask

  // The damaged DMA Setup and its copy must arrive while the first tag's payload drains to memory, the copy close to
  // the end of it. Device turnarounds of 14 to 18 dwords after the first DMA Setup place them there. ALIGN pairs and
  // clock phases still move the copy by up to 20 cycles from one sample to the next, so each turnaround is sampled
  // three times.
  task automatic phase_bad_crc_copy();
    switch_case_t setting;
    int worst;
    worst = -1;
    for (int turnaround = 14; turnaround <= 18; turnaround++) begin
      setting = basic_case($sformatf("bad CRC and copy, turnaround %0d", turnaround), 0, 0, 1);
      setting.bad_setup = 1;
      setting.data_turnaround = turnaround;
      run_gaps(setting, '{0}, COPY_SAMPLES, worst);
    end
    phase_verdict("bad_crc_copy", worst);
  endtask

  // RUN
  // Phases 7 to a run ahead of phase 5, which leaves the first tag as the last one set up, so that the scoreboard
  // would not count the next DMA Setup for it as a switch.
  initial begin
    int worst;
    int worst_gap;
    int lowest;
    int highest;
    string problem;
    string phases;
    test_name = "tag_switch_sweep";
    trace = $test$plusargs("trace");
    // +phases=0123456789a picks the phases to run, 0 being the sweep
    if (!$value$plusargs("phases=%s", phases))
      phases = "0123456789a";
    link_rx_cycles = LINK_RX_CYCLES;
    device_online = '{1, 0};
    problem = self_test();
    if (problem != "")
      fail($sformatf("link model self test: %s", problem));
    registers = new(registers_if);
    for (int port = 0; port < 2; port++) begin
      software[port] = new(port, registers);
      software[port].poll_gap_cycles = 20;
    end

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
    software[0].start();

    // Sweep
    if (phase_selected(phases, 0)) begin
      // Data FIS of 8 KB drain before the next DMA Setup, as in the workload run, so this case must give the
      // workload's figure. Anything else means that the measurement itself is off.
      measure_gap(basic_case("8 KB", 0, 0, 16), SAMPLES, lowest, highest);
      $display("8 KB Data FIS, gap 0 dwords: %0d to %0d cycles", lowest, highest);
      if (lowest < 1 || highest > PLANNED_CYCLES)
        fail($sformatf("tag switch after an 8 KB Data FIS took %0d to %0d cycles, planned %0d", lowest, highest,
                       PLANNED_CYCLES));

      worst = -1;
      worst_gap = 0;
      for (int gap = 0; gap <= LAST_GAP; gap++) begin
        measure_gap(basic_case("sweep", 0, gap, 1), SAMPLES, lowest, highest);
        $display("gap %2d dwords: %2d to %2d cycles", gap, lowest, highest);
        if (highest > worst) begin
          worst = highest;
          worst_gap = gap;
        end
      end

      $display("FIGURE tag_switch_worst %0d cycles at gap %0d dwords", worst, worst_gap);
    end

    // Cases
    if (phase_selected(phases, 1))
      phase_bad_crc();
    if (phase_selected(phases, 2))
      phase_prd_table();
    if (phase_selected(phases, 3))
      phase_short_last_fis();
    if (phase_selected(phases, 4))
      phase_write_after_read();
    if (phase_selected(phases, 7))
      phase_stalls();
    if (phase_selected(phases, 8))
      phase_set_bits_between();
    if (phase_selected(phases, 9))
      phase_nine_entries();
    if (phase_selected(phases, 10))
      phase_bad_crc_copy();
    if (phase_selected(phases, 5))
      phase_same_tag();
    if (phase_selected(phases, 6))
      phase_port1();
    $display("FIGURE tag_switch_worst_cases %0d cycles at %s", cases_worst, cases_worst_where);
    $finish;
  end

  // WATCHDOG
  initial begin
    #8_000_000;
    fail("the run did not finish within 8 ms");
  end

endmodule
