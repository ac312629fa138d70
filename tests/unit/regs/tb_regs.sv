module tb_regs;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.333 clk = ~clk;

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        irq;

  // HBA TO PORTS
  logic        preg_we;
  logic [6:0]  preg_addr;
  logic [31:0] preg_wdata;
  logic        preg_req [2];
  logic        preg_ack [2];
  logic [31:0] preg_rdata [2];
  logic        port_irq [2];
  logic        reset_done [2];
  logic        engine_idle;
  logic        hba_reset;

  // ENGINE TO PORTS
  logic        issue [2];
  logic [4:0]  issue_slot [2];
  logic        issue_ncq [2];
  logic        release_busy [2];
  logic        engine_error [2];
  logic [31:0] ci [2];
  logic [31:0] sact [2];
  logic        cmd_st [2];
  logic [63:0] clb [2];
  logic        tfd_busy [2];
  logic        port_stop [2];
  logic        complete_req [2];
  logic [4:0]  complete_slot [2];
  logic        complete_ack [2];

  // TRANSPORT SIDE
  logic         cfis_valid [2];
  logic         cfis_ready [2];
  logic [159:0] cfis_data [2];
  logic [4:0]   cfis_slot [2];
  logic         cfis_ncq [2];
  logic         cfis_write [2];
  logic [15:0]  cfis_prdtl [2];
  logic [63:0]  cfis_ctba [2];
  logic         cfis_sent [2];
  logic         cfis_sent_ok [2];
  logic [63:0]  fb [2];
  logic         fre [2];
  logic [31:0]  prdbc [2];

  // EVENTS
  logic        ev_d2h [2];
  logic [7:0]  ev_d2h_status [2];
  logic [7:0]  ev_d2h_error [2];
  logic        ev_d2h_irq [2];
  logic [31:0] ev_d2h_sig [2];
  logic        ev_sdb [2];
  logic [7:0]  ev_sdb_status [2];
  logic [7:0]  ev_sdb_error [2];
  logic        ev_sdb_irq [2];
  logic [31:0] ev_sdb_sactive [2];
  logic        ev_pio [2];
  logic [7:0]  ev_pio_status [2];
  logic [7:0]  ev_pio_e_status [2];
  logic        ev_pio_irq [2];
  logic [15:0] ev_pio_count [2];
  logic        ev_pio_dir [2];
  logic        ev_dma [2];
  logic        ev_dma_irq [2];
  logic        ev_unknown [2];
  logic [2:0]  ev_error [2];
  logic        pos_idle [2];
  logic [5:0]  data_writes_open [2];
  logic        dps_event [2];
  logic        prd_overflow [2];
  logic        axi_err_event [2];

  // LINK SIDE
  logic        link_up [2];
  logic        dev_present [2];
  logic        cominit_event [2];
  logic [2:0]  serr_event [2];
  logic        link_ready [2];
  logic        tx_done [2];
  logic [1:0]  tx_done_status [2];
  logic        comreset_hold [2];
  logic        port_abort [2];
  logic        port_idle [2];
  logic [23:0] flush_delay [2];

  // AXI REQUESTER
  logic        ce_req_valid;
  logic        ce_req_ready = 1'b0;
  logic        ce_req_write;
  logic [63:0] ce_req_addr;
  logic [7:0]  ce_req_len;
  logic        ce_wd_valid;
  logic        ce_wd_ready = 1'b0;
  logic [63:0] ce_wd_data;
  logic [7:0]  ce_wd_strb;
  logic        ce_wd_last;
  logic        ce_rd_valid = 1'b0;
  logic [63:0] ce_rd_data = '0;
  logic        ce_rd_last = 1'b0;
  logic        ce_rd_err = 1'b0;
  logic        ce_b_valid = 1'b0;
  logic        ce_b_err = 1'b0;

  // DEVICES UNDER TEST
  hba_regs u_hba_regs (
    .core_clk(clk),
    .core_rst_sync_n(rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .irq(irq),
    .preg_we(preg_we),
    .preg_addr(preg_addr),
    .preg_wdata(preg_wdata),
    .p0_preg_req(preg_req[0]),
    .p0_preg_ack(preg_ack[0]),
    .p0_preg_rdata(preg_rdata[0]),
    .p0_port_irq(port_irq[0]),
    .p0_reset_done(reset_done[0]),
    .p1_preg_req(preg_req[1]),
    .p1_preg_ack(preg_ack[1]),
    .p1_preg_rdata(preg_rdata[1]),
    .p1_port_irq(port_irq[1]),
    .p1_reset_done(reset_done[1]),
    .engine_idle(engine_idle),
    .hba_reset(hba_reset)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port
    port_regs u_port_regs (
      .core_clk(clk),
      .core_rst_sync_n(rst_n),
      .scan_en(1'b0),
      .preg_req(preg_req[p]),
      .preg_we(preg_we),
      .preg_addr(preg_addr),
      .preg_wdata(preg_wdata),
      .preg_ack(preg_ack[p]),
      .preg_rdata(preg_rdata[p]),
      .port_irq(port_irq[p]),
      .hba_reset(hba_reset),
      .reset_done(reset_done[p]),
      .issue(issue[p]),
      .issue_slot(issue_slot[p]),
      .issue_ncq(issue_ncq[p]),
      .release_busy(release_busy[p]),
      .engine_error(engine_error[p]),
      .ci(ci[p]),
      .sact(sact[p]),
      .cmd_st(cmd_st[p]),
      .clb(clb[p]),
      .tfd_busy(tfd_busy[p]),
      .port_stop(port_stop[p]),
      .complete_req(complete_req[p]),
      .complete_slot(complete_slot[p]),
      .complete_ack(complete_ack[p]),
      .fb(fb[p]),
      .fre(fre[p]),
      .prdbc(prdbc[p]),
      .ev_d2h(ev_d2h[p]),
      .ev_d2h_status(ev_d2h_status[p]),
      .ev_d2h_error(ev_d2h_error[p]),
      .ev_d2h_irq(ev_d2h_irq[p]),
      .ev_d2h_device(8'h40),
      .ev_d2h_sig(ev_d2h_sig[p]),
      .ev_sdb(ev_sdb[p]),
      .ev_sdb_status(ev_sdb_status[p]),
      .ev_sdb_error(ev_sdb_error[p]),
      .ev_sdb_irq(ev_sdb_irq[p]),
      .ev_sdb_sactive(ev_sdb_sactive[p]),
      .ev_pio(ev_pio[p]),
      .ev_pio_status(ev_pio_status[p]),
      .ev_pio_error(8'h00),
      .ev_pio_e_status(ev_pio_e_status[p]),
      .ev_pio_irq(ev_pio_irq[p]),
      .ev_pio_count(ev_pio_count[p]),
      .ev_pio_dir(ev_pio_dir[p]),
      .ev_dma(ev_dma[p]),
      .ev_dma_irq(ev_dma_irq[p]),
      .ev_unknown(ev_unknown[p]),
      .ev_error(ev_error[p]),
      .pos_idle(pos_idle[p]),
      .data_writes_open(data_writes_open[p]),
      .dps_event(dps_event[p]),
      .prd_overflow(prd_overflow[p]),
      .axi_err_event(axi_err_event[p]),
      .link_up(link_up[p]),
      .dev_present(dev_present[p]),
      .cominit_event(cominit_event[p]),
      .serr_event(serr_event[p]),
      .link_ready(link_ready[p]),
      .tx_done(tx_done[p]),
      .tx_done_status(tx_done_status[p]),
      .comreset_hold(comreset_hold[p]),
      .port_abort(port_abort[p]),
      .port_idle(port_idle[p])
    );
  end

  cmd_engine u_cmd_engine (
    .core_clk(clk),
    .core_rst_sync_n(rst_n),
    .engine_idle(engine_idle),
    .ce_req_valid(ce_req_valid),
    .ce_req_ready(ce_req_ready),
    .ce_req_write(ce_req_write),
    .ce_req_addr(ce_req_addr),
    .ce_req_len(ce_req_len),
    .ce_wd_valid(ce_wd_valid),
    .ce_wd_ready(ce_wd_ready),
    .ce_wd_data(ce_wd_data),
    .ce_wd_strb(ce_wd_strb),
    .ce_wd_last(ce_wd_last),
    .ce_rd_valid(ce_rd_valid),
    .ce_rd_data(ce_rd_data),
    .ce_rd_last(ce_rd_last),
    .ce_rd_err(ce_rd_err),
    .ce_b_valid(ce_b_valid),
    .ce_b_err(ce_b_err),
    .p0_ci(ci[0]),
    .p0_sact(sact[0]),
    .p0_cmd_st(cmd_st[0]),
    .p0_clb(clb[0]),
    .p0_tfd_busy(tfd_busy[0]),
    .p0_port_stop(port_stop[0]),
    .p0_issue(issue[0]),
    .p0_issue_slot(issue_slot[0]),
    .p0_issue_ncq(issue_ncq[0]),
    .p0_release_busy(release_busy[0]),
    .p0_engine_error(engine_error[0]),
    .p0_complete_req(complete_req[0]),
    .p0_complete_slot(complete_slot[0]),
    .p0_complete_ack(complete_ack[0]),
    .p0_prdbc(prdbc[0]),
    .p0_cfis_valid(cfis_valid[0]),
    .p0_cfis_ready(cfis_ready[0]),
    .p0_cfis_data(cfis_data[0]),
    .p0_cfis_slot(cfis_slot[0]),
    .p0_cfis_ncq(cfis_ncq[0]),
    .p0_cfis_write(cfis_write[0]),
    .p0_cfis_prdtl(cfis_prdtl[0]),
    .p0_cfis_ctba(cfis_ctba[0]),
    .p0_cfis_sent(cfis_sent[0]),
    .p0_cfis_sent_ok(cfis_sent_ok[0]),
    .p1_ci(ci[1]),
    .p1_sact(sact[1]),
    .p1_cmd_st(cmd_st[1]),
    .p1_clb(clb[1]),
    .p1_tfd_busy(tfd_busy[1]),
    .p1_port_stop(port_stop[1]),
    .p1_issue(issue[1]),
    .p1_issue_slot(issue_slot[1]),
    .p1_issue_ncq(issue_ncq[1]),
    .p1_release_busy(release_busy[1]),
    .p1_engine_error(engine_error[1]),
    .p1_complete_req(complete_req[1]),
    .p1_complete_slot(complete_slot[1]),
    .p1_complete_ack(complete_ack[1]),
    .p1_prdbc(prdbc[1]),
    .p1_cfis_valid(cfis_valid[1]),
    .p1_cfis_ready(cfis_ready[1]),
    .p1_cfis_data(cfis_data[1]),
    .p1_cfis_slot(cfis_slot[1]),
    .p1_cfis_ncq(cfis_ncq[1]),
    .p1_cfis_write(cfis_write[1]),
    .p1_cfis_prdtl(cfis_prdtl[1]),
    .p1_cfis_ctba(cfis_ctba[1]),
    .p1_cfis_sent(cfis_sent[1]),
    .p1_cfis_sent_ok(cfis_sent_ok[1])
  );

  // CHECKING
  int errors = 0;
  int seed = 1;
  bit fault_table = 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) begin
      errors++;
      $display("FAIL %0t: %s: got %08h, want %08h", $time, what, got, want);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // MEMORY MODEL
  // One request at a time is served, with random ready and latency. Reads of
  // an address listed in bad_address return an error on every beat.
  logic [63:0] memory [logic [63:0]];
  bit          bad_address [logic [63:0]];
  logic [63:0] request_log [$];
  int          write_count = 0;

  function automatic logic [63:0] memory_word(input logic [63:0] address);
    if (memory.exists({address[63:3], 3'd0})) begin
      return memory[{address[63:3], 3'd0}];
    end
    return 64'h0;
  endfunction

  task automatic put_dword(input logic [63:0] address, input logic [31:0] value);
    logic [63:0] word;
    word = memory_word(address);
    if (address[2]) begin
      word[63:32] = value;
    end else begin
      word[31:0] = value;
    end
    memory[{address[63:3], 3'd0}] = word;
  endtask

  function automatic logic [31:0] get_dword(input logic [63:0] address);
    logic [63:0] word;
    word = memory_word(address);
    return address[2] ? word[63:32] : word[31:0];
  endfunction

  initial begin
    logic        write;
    logic [63:0] address;
    logic [7:0]  length;
    logic [63:0] word;
    bit          error;
    forever begin
      @(negedge clk);
      ce_req_ready = ($urandom_range(0, 1) == 1);
      @(posedge clk);
      if (ce_req_valid && ce_req_ready) begin
        write = ce_req_write;
        address = ce_req_addr;
        length = ce_req_len;
        request_log.push_back(address);
        @(negedge clk);
        ce_req_ready = 1'b0;
        if (!write) begin
          error = bad_address.exists(address);
          repeat ($urandom_range(10, 20)) @(negedge clk);
          for (int beat = 0; beat <= int'(length); beat++) begin
            word = memory_word(address + 64'(beat * 8));
            if (fault_table && length == 8'd2 && beat == 1) begin
              word[5] = ~word[5];
            end
            ce_rd_valid = 1'b1;
            ce_rd_data = word;
            ce_rd_last = (beat == int'(length));
            ce_rd_err = error;
            @(negedge clk);
            ce_rd_valid = 1'b0;
            ce_rd_last = 1'b0;
            ce_rd_err = 1'b0;
            ce_rd_data = 64'hDEAD_BEEF_DEAD_BEEF;
            if ($urandom_range(0, 3) == 0) begin
              @(negedge clk);
            end
          end
        end else begin
          forever begin
            ce_wd_ready = ($urandom_range(0, 1) == 1);
            @(posedge clk);
            if (ce_wd_valid && ce_wd_ready) begin
              word = memory_word(address);
              for (int lane = 0; lane < 8; lane++) begin
                if (ce_wd_strb[lane]) begin
                  word[lane*8 +: 8] = ce_wd_data[lane*8 +: 8];
                end
              end
              memory[{address[63:3], 3'd0}] = word;
              write_count++;
              check(ce_wd_last == 1'b1, "single write beat carries last");
              @(negedge clk);
              ce_wd_ready = 1'b0;
              break;
            end
            @(negedge clk);
          end
          repeat ($urandom_range(2, 12)) @(negedge clk);
          ce_b_valid = 1'b1;
          ce_b_err = 1'b0;
          @(negedge clk);
          ce_b_valid = 1'b0;
        end
      end
    end
  end

  // TRANSPORT AND DEVICE MODEL
  // Each port takes the command FIS after a random wait and reports it sent
  // eight cycles later. With auto_d2h set, the device answers at once with a
  // Register D2H FIS whose BSY is clear, as an NCQ device does.
  logic [159:0] taken_data [2][$];
  logic [4:0]   taken_slot [2][$];
  logic         taken_ncq [2][$];
  logic         taken_write [2][$];
  logic [15:0]  taken_prdtl [2][$];
  logic [63:0]  taken_ctba [2][$];
  int           taken_order [$];
  bit           auto_d2h [2];
  bit           sent_fails [2];
  bit           ready_always [2];

  for (genvar p = 0; p < 2; p++) begin : g_device
    initial begin
      cfis_ready[p] = 1'b0;
      cfis_sent[p] = 1'b0;
      cfis_sent_ok[p] = 1'b0;
      forever begin
        @(negedge clk);
        cfis_ready[p] = ready_always[p] || ($urandom_range(0, 2) == 0);
        @(posedge clk);
        if (cfis_valid[p] && cfis_ready[p]) begin
          taken_data[p].push_back(cfis_data[p]);
          taken_slot[p].push_back(cfis_slot[p]);
          taken_ncq[p].push_back(cfis_ncq[p]);
          taken_write[p].push_back(cfis_write[p]);
          taken_prdtl[p].push_back(cfis_prdtl[p]);
          taken_ctba[p].push_back(cfis_ctba[p]);
          taken_order.push_back(p);
          @(negedge clk);
          cfis_ready[p] = 1'b0;
          repeat (8) @(negedge clk);
          cfis_sent[p] = 1'b1;
          cfis_sent_ok[p] = !sent_fails[p];
          tx_done[p] = 1'b1;
          tx_done_status[p] = sent_fails[p] ? 2'd1 : 2'd0;
          @(negedge clk);
          cfis_sent[p] = 1'b0;
          cfis_sent_ok[p] = 1'b0;
          tx_done[p] = 1'b0;
          tx_done_status[p] = 2'd0;
          if (auto_d2h[p]) begin
            repeat (2) @(negedge clk);
            ev_d2h[p] = 1'b1;
            ev_d2h_status[p] = 8'h40;
            ev_d2h_error[p] = 8'h00;
            ev_d2h_irq[p] = 1'b0;
            @(negedge clk);
            ev_d2h[p] = 1'b0;
          end
        end
      end
    end

    // Every abort must see port_idle low before it ends, so that it never
    // ends on the acknowledge of the one before.
    bit abort_saw_busy;

    always @(posedge clk) begin
      if (rst_n && port_abort[p] && !port_idle[p]) begin
        abort_saw_busy <= 1'b1;
      end
      if (rst_n && flush_delay[p][0] && !port_abort[p]) begin
        check(abort_saw_busy, $sformatf("port %0d: abort ended without a fresh port_idle", p));
        abort_saw_busy <= 1'b0;
      end
    end

    // flush_ack follows port_abort 24 cycles later, in both directions
    always @(posedge clk) begin
      flush_delay[p] <= {flush_delay[p][22:0], port_abort[p]};
    end

    assign port_idle[p] = flush_delay[p][23];
  end

  // REGISTER ACCESS
  // The request is held until reg_ack, dropped in the next cycle and raised
  // again at the earliest one cycle later.
  logic [31:0] last_read;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (reg_ack) begin
        break;
      end
      if (waited > 100) begin
        check(1'b0, $sformatf("no reg_ack for address %03h", address));
        break;
      end
    end
    check(waited >= 3, $sformatf("access to %03h took %0d cycles, at least 3 expected", address, waited));
    last_read = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0);
    data = last_read;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(address, value);
    check_value(value, want, what);
  endtask

  function automatic logic [11:0] port_address(input int p, input logic [6:0] offset);
    return 12'h100 + 12'(p * 12'h80) + {5'd0, offset};
  endfunction

  // PORT WRITE WATCH
  // Returns at the negedge in the cycle in which the port sees the write.
  task automatic wait_port_write(input int p);
    forever begin
      @(negedge clk);
      if (preg_req[p] && preg_we) begin
        break;
      end
    end
  endtask

  // EVENT PULSES
  task automatic send_d2h(input int p, input logic [7:0] status, input logic [7:0] error, input bit interrupt, input logic [31:0] sig);
    @(negedge clk);
    ev_d2h[p] = 1'b1;
    ev_d2h_status[p] = status;
    ev_d2h_error[p] = error;
    ev_d2h_irq[p] = interrupt;
    ev_d2h_sig[p] = sig;
    @(negedge clk);
    ev_d2h[p] = 1'b0;
  endtask

  task automatic send_sdb(input int p, input logic [7:0] status, input bit interrupt, input logic [31:0] sactive);
    @(negedge clk);
    ev_sdb[p] = 1'b1;
    ev_sdb_status[p] = status;
    ev_sdb_error[p] = 8'h00;
    ev_sdb_irq[p] = interrupt;
    ev_sdb_sactive[p] = sactive;
    @(negedge clk);
    ev_sdb[p] = 1'b0;
  endtask

  task automatic pulse_unknown(input int p);
    @(negedge clk);
    ev_unknown[p] = 1'b1;
    @(negedge clk);
    ev_unknown[p] = 1'b0;
  endtask

  task automatic pulse_error(input int p, input logic [2:0] bits);
    @(negedge clk);
    ev_error[p] = bits;
    @(negedge clk);
    ev_error[p] = 3'd0;
  endtask

  task automatic pulse_cominit(input int p);
    @(negedge clk);
    cominit_event[p] = 1'b1;
    @(negedge clk);
    cominit_event[p] = 1'b0;
  endtask

  task automatic pulse_dps(input int p);
    @(negedge clk);
    dps_event[p] = 1'b1;
    @(negedge clk);
    dps_event[p] = 1'b0;
  endtask

  // COMMAND LIST
  localparam logic [63:0] LIST_BASE = 64'h0000_0001_0000_0000;
  localparam logic [63:0] TABLE_BASE = 64'h0000_0002_0000_0000;

  function automatic logic [63:0] list_address(input int p);
    return LIST_BASE + 64'(p * 32'h1_0000);
  endfunction

  function automatic logic [63:0] table_address(input int p, input int slot);
    return TABLE_BASE + 64'(p * 32'h1_0000) + 64'(slot * 32'h100);
  endfunction

  function automatic logic [31:0] fis_dword(input int p, input int slot, input int index);
    return 32'hC000_0027 ^ 32'(p << 24) ^ 32'(slot << 16) ^ 32'(index << 8);
  endfunction

  task automatic build_command(input int p, input int slot, input bit write, input bit clear_busy, input logic [15:0] prdtl);
    logic [31:0] dword0;
    dword0 = {prdtl, 5'd0, clear_busy, 3'd0, write, 1'b0, 5'd5};
    put_dword(list_address(p) + 64'(slot * 32), dword0);
    put_dword(list_address(p) + 64'(slot * 32 + 4), 32'hFFFF_FFFF);
    put_dword(list_address(p) + 64'(slot * 32 + 8), table_address(p, slot)[31:0]);
    put_dword(list_address(p) + 64'(slot * 32 + 12), table_address(p, slot)[63:32]);
    for (int index = 0; index < 6; index++) begin
      put_dword(table_address(p, slot) + 64'(index * 4), fis_dword(p, slot, index));
    end
  endtask

  task automatic wait_taken(input int p, input int count, input int limit);
    int waited;
    waited = 0;
    while (taken_slot[p].size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(taken_slot[p].size() >= count, $sformatf("port %0d: %0d command FIS expected, %0d taken", p, count, taken_slot[p].size()));
  endtask

  task automatic check_taken(input int p, input int index, input int slot, input bit write, input bit ncq, input logic [15:0] prdtl);
    logic [159:0] want;
    if (taken_slot[p].size() <= index) begin
      check(1'b0, $sformatf("port %0d: command %0d missing", p, index));
      return;
    end
    for (int dword = 0; dword < 5; dword++) begin
      want[dword*32 +: 32] = fis_dword(p, slot, dword);
    end
    check_value({27'd0, taken_slot[p][index]}, slot, $sformatf("port %0d command %0d slot", p, index));
    check(taken_data[p][index] == want, $sformatf("port %0d command %0d FIS content %h", p, index, taken_data[p][index]));
    check(taken_ctba[p][index] == table_address(p, slot), $sformatf("port %0d command %0d CTBA", p, index));
    check(taken_write[p][index] == write, $sformatf("port %0d command %0d W bit", p, index));
    check(taken_ncq[p][index] == ncq, $sformatf("port %0d command %0d NCQ flag", p, index));
    check_value({16'd0, taken_prdtl[p][index]}, {16'd0, prdtl}, $sformatf("port %0d command %0d PRDTL", p, index));
  endtask

  // PORT BRING-UP
  task automatic bring_up(input int p);
    dev_present[p] = 1'b1;
    cycles(2);
    expect_register(port_address(p, 7'h28), 32'h0000_0001, "SSTS with a device only");
    pulse_cominit(p);
    link_up[p] = 1'b1;
    cycles(2);
    expect_register(port_address(p, 7'h28), 32'h0000_0123, "SSTS with the link up");
    expect_register(port_address(p, 7'h30), 32'h0401_0000, "SERR DIAG.X and DIAG.N");
    expect_register(port_address(p, 7'h10), 32'h0040_0040, "IS PCS and PRCS follow SERR");
    expect_register(port_address(p, 7'h20), 32'h0000_00FF, "TFD BSY set by COMINIT");
    write_register(port_address(p, 7'h30), 32'hFFFF_FFFF);
    expect_register(port_address(p, 7'h10), 32'h0000_0000, "IS clear with SERR");
    send_d2h(p, 8'h50, 8'h01, 1'b0, 32'h0000_0101);
    cycles(2);
    expect_register(port_address(p, 7'h24), 32'h0000_0101, "signature");
    expect_register(port_address(p, 7'h20), 32'h0000_0150, "TFD after signature");
    send_d2h(p, 8'h50, 8'h00, 1'b0, 32'hEB14_0101);
    cycles(2);
    expect_register(port_address(p, 7'h24), 32'h0000_0101, "signature kept after the first D2H");
    write_register(port_address(p, 7'h00), list_address(p)[31:0]);
    write_register(port_address(p, 7'h04), list_address(p)[63:32]);
    write_register(port_address(p, 7'h08), 32'h0004_0000 + 32'(p * 256));
    write_register(port_address(p, 7'h14), 32'hFFFF_FFFF);
    write_register(port_address(p, 7'h18), 32'h0000_0011);
    expect_register(port_address(p, 7'h18), 32'h0000_C017, "CMD running");
  endtask

  `include "pio_cases.svh"
  `include "crossing_cases.svh"

  // TEST SEQUENCE
  initial begin
    int order_errors;
    int waited;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fault_table = $test$plusargs("fault_table");

    for (int p = 0; p < 2; p++) begin
      ev_d2h[p] = 1'b0;
      ev_d2h_status[p] = '0;
      ev_d2h_error[p] = '0;
      ev_d2h_irq[p] = 1'b0;
      ev_d2h_sig[p] = '0;
      ev_sdb[p] = 1'b0;
      ev_sdb_status[p] = '0;
      ev_sdb_error[p] = '0;
      ev_sdb_irq[p] = 1'b0;
      ev_sdb_sactive[p] = '0;
      ev_pio[p] = 1'b0;
      ev_pio_status[p] = '0;
      ev_pio_e_status[p] = '0;
      ev_pio_irq[p] = 1'b0;
      ev_pio_count[p] = '0;
      ev_pio_dir[p] = 1'b1;
      ev_dma[p] = 1'b0;
      ev_dma_irq[p] = 1'b0;
      ev_unknown[p] = 1'b0;
      ev_error[p] = '0;
      dps_event[p] = 1'b0;
      pos_idle[p] = 1'b1;
      data_writes_open[p] = 6'd0;
      prd_overflow[p] = 1'b0;
      axi_err_event[p] = 1'b0;
      link_up[p] = 1'b0;
      dev_present[p] = 1'b0;
      cominit_event[p] = 1'b0;
      serr_event[p] = '0;
      link_ready[p] = 1'b0;
      tx_done[p] = 1'b0;
      tx_done_status[p] = '0;
      prdbc[p] = '0;
      auto_d2h[p] = 1'b0;
      sent_fails[p] = 1'b0;
      ready_always[p] = 1'b0;
      flush_delay[p] = '0;
    end

    cycles(5);
    rst_n = 1'b1;
    cycles(20);
    link_ready[0] = 1'b1;
    link_ready[1] = 1'b1;
    cycles(30);

    // GLOBAL REGISTERS
    expect_register(12'h000, 32'hC124_1F01, "CAP");
    expect_register(12'h004, 32'h8000_0000, "GHC");
    expect_register(12'h008, 32'h0000_0000, "IS");
    expect_register(12'h00C, 32'h0000_0003, "PI");
    expect_register(12'h010, 32'h0001_0300, "VS");
    expect_register(12'h024, 32'h0000_0000, "CAP2");
    write_register(12'h000, 32'h1234_5678);
    expect_register(12'h000, 32'hC124_1F01, "CAP after a write");
    expect_register(12'h014, 32'h0000_0000, "hole at 014h");
    expect_register(12'h200, 32'h0000_0000, "hole at 200h");
    write_register(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'hFFC, 32'h0000_0000, "hole at FFCh");
    expect_register(12'h003, 32'hC124_1F01, "byte address bits ignored");

    // A master that raises reg_req for one cycle only, and then changes the
    // address, is served with the address of that cycle.
    @(negedge clk);
    reg_req = 1'b1;
    reg_addr = 12'h010;
    @(negedge clk);
    reg_req = 1'b0;
    reg_addr = 12'h000;
    waited = 0;
    while (!reg_ack && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    check_value(reg_rdata, 32'h0001_0300, "one-cycle request");
    cycles(2);

    // PORT DEFAULTS AND FIELDS
    for (int p = 0; p < 2; p++) begin
      expect_register(port_address(p, 7'h20), 32'h0000_007F, "TFD reset");
      expect_register(port_address(p, 7'h24), 32'hFFFF_FFFF, "SIG reset");
      expect_register(port_address(p, 7'h18), 32'h0000_0006, "CMD reset");
      expect_register(port_address(p, 7'h28), 32'h0000_0000, "SSTS without a device");
      write_register(port_address(p, 7'h00), 32'hFFFF_FFFF);
      expect_register(port_address(p, 7'h00), 32'hFFFF_FC00, "CLB alignment");
      write_register(port_address(p, 7'h08), 32'hFFFF_FFFF);
      expect_register(port_address(p, 7'h08), 32'hFFFF_FF00, "FB alignment");
      write_register(port_address(p, 7'h14), 32'hFFFF_FFFF);
      expect_register(port_address(p, 7'h14), 32'h6D40_007F, "IE implemented bits");
      write_register(port_address(p, 7'h2C), 32'hFFFF_FFF0);
      expect_register(port_address(p, 7'h2C), 32'h0000_0FF0, "SCTL bits");
      write_register(port_address(p, 7'h38), 32'h0000_00FF);
      expect_register(port_address(p, 7'h38), 32'h0000_0000, "CI write ignored while ST is clear");
      expect_register(port_address(p, 7'h1C), 32'h0000_0000, "hole at port 1Ch");
      expect_register(port_address(p, 7'h7C), 32'h0000_0000, "hole at port 7Ch");
      write_register(port_address(p, 7'h2C), 32'h0000_0000);
    end
    check(fre[0] == 1'b0 && comreset_hold[0] == 1'b0, "FRE and COMRESET idle after reset");

    // BRING-UP
    bring_up(0);
    bring_up(1);
    crossing_down_link_up(1);
    check(fb[1] == 64'h0000_0000_0004_0100, "FB output");
    check(fre[1] == 1'b1, "FRE output");

    // NON-QUEUED COMMANDS
    build_command(0, 3, 1'b1, 1'b0, 16'd4);
    build_command(0, 5, 1'b0, 1'b0, 16'd9);
    expect_register(12'h008, 32'h0000_0003, "IS.IPS left from bring-up");
    check(irq == 1'b0, "no irq while GHC.IE is clear");
    write_register(12'h008, 32'h0000_0003);
    expect_register(12'h008, 32'h0000_0000, "IS.IPS cleared");
    write_register(12'h004, 32'h0000_0002);
    write_register(port_address(0, 7'h38), 32'h0000_0028);
    wait_taken(0, 1, 500);
    check_taken(0, 0, 3, 1'b1, 1'b0, 16'd4);
    cycles(3);
    expect_register(port_address(0, 7'h20), 32'h0000_00D0, "TFD BSY after issue");
    expect_register(port_address(0, 7'h18), 32'h0000_C317, "CCS is the issued slot");
    cycles(200);
    check(taken_slot[0].size() == 1, "no second command while BSY is set");
    // DHRS of a non-queued command must not be seen before PRDBC is in
    // memory and the PxCI bit is clear
    prdbc[0] = 32'h0000_1234;
    send_d2h(0, 8'h50, 8'h00, 1'b1, 32'h0);
    waited = 0;
    while (!port_irq[0] && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    check(port_irq[0], "DHRS raised after the completion");
    check_value(get_dword(list_address(0) + 64'(3 * 32 + 4)), 32'h0000_1234, "PRDBC in memory when DHRS is seen");
    check(ci[0][3] == 1'b0, "CI bit clear when DHRS is seen");
    wait_taken(0, 2, 500);
    check_value(get_dword(list_address(0) + 64'(3 * 32 + 4)), 32'h0000_1234, "PRDBC written to slot 3");
    check_value(get_dword(list_address(0) + 64'(3 * 32)), {16'd4, 5'd0, 1'b0, 3'd0, 1'b1, 1'b0, 5'd5}, "header dword 0 untouched by the strobe");
    check_taken(0, 1, 5, 1'b0, 1'b0, 16'd9);
    expect_register(port_address(0, 7'h38), 32'h0000_0020, "CI after the first completion");
    expect_register(port_address(0, 7'h10), 32'h0000_0001, "DHRS");
    expect_register(12'h008, 32'h0000_0001, "IS.IPS port 0");
    check(irq == 1'b1, "irq with IE and DHRS");
    write_register(port_address(0, 7'h10), 32'h0000_0001);
    write_register(12'h008, 32'h0000_0001);
    cycles(2);
    check(irq == 1'b0, "irq cleared");
    prdbc[0] = 32'h0000_0200;
    send_d2h(0, 8'h50, 8'h00, 1'b0, 32'h0);
    cycles(100);
    expect_register(port_address(0, 7'h38), 32'h0000_0000, "CI after the second completion");
    check_value(get_dword(list_address(0) + 64'(5 * 32 + 4)), 32'h0000_0200, "PRDBC written to slot 5");
    expect_register(port_address(0, 7'h10), 32'h0000_0000, "no DHRS without I");

    // PIO WITH END STATUS
    build_command(0, 7, 1'b0, 1'b0, 16'd1);
    prdbc[0] = 32'h0;
    write_register(port_address(0, 7'h38), 32'h0000_0080);
    wait_taken(0, 3, 500);
    @(negedge clk);
    ev_pio[0] = 1'b1;
    ev_pio_status[0] = 8'h58;
    ev_pio_e_status[0] = 8'h50;
    ev_pio_irq[0] = 1'b1;
    ev_pio_count[0] = 16'd512;
    @(negedge clk);
    ev_pio[0] = 1'b0;
    cycles(20);
    expect_register(port_address(0, 7'h20), 32'h0000_0058, "TFD from PIO Setup");
    expect_register(port_address(0, 7'h38), 32'h0000_0080, "PIO command still issued");
    pos_idle[0] = 1'b0;
    prdbc[0] = 32'd512;
    cycles(100);
    expect_register(port_address(0, 7'h38), 32'h0000_0080, "PIO command waits for the data write responses");
    pos_idle[0] = 1'b1;
    data_writes_open[0] = 6'd2;
    cycles(100);
    expect_register(port_address(0, 7'h38), 32'h0000_0080, "PIO command waits for open data writes");
    data_writes_open[0] = 6'd0;
    cycles(100);
    expect_register(port_address(0, 7'h20), 32'h0000_0050, "TFD from E_status");
    expect_register(port_address(0, 7'h38), 32'h0000_0000, "PIO command complete");
    expect_register(port_address(0, 7'h10), 32'h0000_0002, "PSS after the data");
    check_value(get_dword(list_address(0) + 64'(7 * 32 + 4)), 32'd512, "PRDBC of the PIO command");
    write_register(port_address(0, 7'h10), 32'hFFFF_FFFF);

    // PIO DATA-OUT ENDS AT THE REGISTER FIS
    build_command(0, 13, 1'b1, 1'b0, 16'd1);
    prdbc[0] = 32'h0;
    write_register(port_address(0, 7'h38), 32'h0000_2000);
    wait_taken(0, 4, 500);
    @(negedge clk);
    ev_pio[0] = 1'b1;
    ev_pio_status[0] = 8'h58;
    ev_pio_e_status[0] = 8'h50;
    ev_pio_irq[0] = 1'b1;
    ev_pio_count[0] = 16'd512;
    ev_pio_dir[0] = 1'b0;
    @(negedge clk);
    ev_pio[0] = 1'b0;
    ev_pio_dir[0] = 1'b1;
    cycles(20);
    prdbc[0] = 32'd512;
    cycles(100);
    expect_register(port_address(0, 7'h20), 32'h0000_0050, "TFD from E_status of a data-out PIO Setup");
    expect_register(port_address(0, 7'h38), 32'h0000_2000, "PIO data-out waits for the Register D2H FIS");
    expect_register(port_address(0, 7'h10), 32'h0000_0002, "PSS after the data-out");
    write_register(port_address(0, 7'h10), 32'hFFFF_FFFF);
    send_d2h(0, 8'h50, 8'h00, 1'b1, 32'h0);
    cycles(100);
    expect_register(port_address(0, 7'h38), 32'h0000_0000, "PIO data-out complete at the Register D2H FIS");
    expect_register(port_address(0, 7'h10), 32'h0000_0001, "DHRS of the data-out");
    check_value(get_dword(list_address(0) + 64'(13 * 32 + 4)), 32'd512, "PRDBC of the PIO data-out");
    write_register(port_address(0, 7'h10), 32'hFFFF_FFFF);

    // CLEAR-BUSY COMMAND
    build_command(1, 2, 1'b0, 1'b1, 16'd0);
    write_register(port_address(1, 7'h38), 32'h0000_0004);
    wait_taken(1, 1, 500);
    check_taken(1, 0, 2, 1'b0, 1'b0, 16'd0);
    cycles(40);
    expect_register(port_address(1, 7'h38), 32'h0000_0000, "C bit clears CI after R_OK");
    expect_register(port_address(1, 7'h20), 32'h0000_0050, "C bit clears BSY");

    // NCQ ON BOTH PORTS
    // Both ports stay eligible, so fetches must alternate between them.
    for (int p = 0; p < 2; p++) begin
      for (int slot = 8; slot < 12; slot++) begin
        build_command(p, slot, 1'b0, 1'b0, 16'(slot));
      end
      auto_d2h[p] = 1'b1;
    end
    taken_order.delete();
    write_register(port_address(0, 7'h34), 32'h0000_0F00);
    write_register(port_address(1, 7'h34), 32'h0000_0F00);
    write_register(port_address(0, 7'h38), 32'h0000_0F00);
    write_register(port_address(1, 7'h38), 32'h0000_0F00);
    wait_taken(0, 8, 3000);
    wait_taken(1, 5, 3000);
    for (int index = 0; index < 4; index++) begin
      check_taken(0, 4 + index, 8 + index, 1'b0, 1'b1, 16'(8 + index));
      check_taken(1, 1 + index, 8 + index, 1'b0, 1'b1, 16'(8 + index));
    end
    order_errors = 0;
    for (int index = 1; index < taken_order.size(); index++) begin
      if (taken_order[index] == taken_order[index - 1]) begin
        order_errors++;
      end
    end
    check(order_errors == 0, $sformatf("ports served in turn: %p", taken_order));
    cycles(20);
    expect_register(port_address(0, 7'h38), 32'h0000_0000, "NCQ CI cleared by D2H");
    expect_register(port_address(0, 7'h34), 32'h0000_0F00, "SACT still set");
    send_sdb(0, 8'h40, 1'b1, 32'h0000_0500);
    cycles(2);
    expect_register(port_address(0, 7'h34), 32'h0000_0A00, "SACT after SDB");
    expect_register(port_address(0, 7'h10), 32'h0000_0008, "SDBS");
    send_sdb(0, 8'h40, 1'b0, 32'h0000_0A00);
    send_sdb(1, 8'h40, 1'b0, 32'h0000_0F00);
    write_register(port_address(0, 7'h10), 32'hFFFF_FFFF);
    auto_d2h[0] = 1'b0;
    auto_d2h[1] = 1'b0;

    // SDB CLEARS A BIT SET BY SOFTWARE
    write_register(port_address(0, 7'h34), 32'h0000_0001);
    send_sdb(0, 8'h40, 1'b0, 32'h0000_0001);
    expect_register(port_address(0, 7'h34), 32'h0000_0000, "SDB clears SACT");
    send_sdb(0, 8'hC8, 1'b0, 32'h0000_0000);
    expect_register(port_address(0, 7'h20), 32'h0000_0040, "SDB leaves BSY and DRQ alone");

    // REQUESTS THAT MEET IN ONE CYCLE
    // The event is driven so that the port samples it with the register
    // write: the write wins for a set, the hardware wins for a clear.
    fork
      write_register(port_address(0, 7'h34), 32'h0000_0002);
      begin
        wait_port_write(0);
        ev_sdb[0] = 1'b1;
        ev_sdb_status[0] = 8'h40;
        ev_sdb_irq[0] = 1'b0;
        ev_sdb_sactive[0] = 32'h0000_0002;
        @(negedge clk);
        ev_sdb[0] = 1'b0;
      end
    join
    expect_register(port_address(0, 7'h34), 32'h0000_0002, "SACT set by software in the cycle that SDB clears it");
    send_sdb(0, 8'h40, 1'b0, 32'h0000_0002);
    fork
      write_register(port_address(0, 7'h10), 32'h0000_0004);
      begin
        wait_port_write(0);
        ev_dma[0] = 1'b1;
        ev_dma_irq[0] = 1'b1;
        @(negedge clk);
        ev_dma[0] = 1'b0;
      end
    join
    expect_register(port_address(0, 7'h10), 32'h0000_0004, "DSS set in the cycle that software clears it");
    write_register(port_address(0, 7'h10), 32'h0000_0004);
    expect_register(port_address(0, 7'h10), 32'h0000_0000, "DSS cleared");

    // OTHER STATUS EVENTS
    pulse_unknown(0);
    pulse_dps(0);
    pulse_error(0, 3'b010);
    cycles(2);
    expect_register(port_address(0, 7'h10), 32'h0400_0030, "UFS, DPS and INFS");
    expect_register(port_address(0, 7'h30), 32'h0200_0100, "DIAG.F and ERR.T");
    write_register(port_address(0, 7'h30), 32'hFFFF_FFFF);
    write_register(port_address(0, 7'h10), 32'hFFFF_FFFF);
    expect_register(port_address(0, 7'h10), 32'h0000_0000, "IS clear");

    // TASK FILE ERROR
    build_command(0, 12, 1'b0, 1'b0, 16'd1);
    build_command(0, 13, 1'b0, 1'b0, 16'd1);
    write_register(port_address(0, 7'h38), 32'h0000_3000);
    wait_taken(0, 9, 500);
    send_d2h(0, 8'h51, 8'h04, 1'b1, 32'h0);
    cycles(4);
    check(port_abort[0] == 1'b1, "abort after TFES");
    expect_register(port_address(0, 7'h10), 32'h4000_0001, "TFES and DHRS");
    expect_register(port_address(0, 7'h20), 32'h0000_0451, "TFD with the error");
    write_register(port_address(0, 7'h18), 32'h0000_0011);
    cycles(300);
    check(taken_slot[0].size() == 9, "no issue after TFES");
    expect_register(port_address(0, 7'h38), 32'h0000_3000, "CI kept after TFES");
    write_register(port_address(0, 7'h18), 32'h0000_0010);
    expect_register(port_address(0, 7'h38), 32'h0000_0000, "CI cleared with ST");
    cycles(40);
    expect_register(port_address(0, 7'h18), 32'h0000_4016, "CR clear once the port is idle");
    check(port_abort[0] == 1'b0, "abort ends");
    write_register(port_address(0, 7'h10), 32'hFFFF_FFFF);
    write_register(port_address(0, 7'h18), 32'h0000_0011);
    write_register(port_address(0, 7'h18), 32'h0000_0019);
    expect_register(port_address(0, 7'h20), 32'h0000_0451, "CLO leaves BSY and DRQ clear");
    send_d2h(0, 8'hD8, 8'h00, 1'b0, 32'h0);
    write_register(port_address(0, 7'h18), 32'h0000_0019);
    expect_register(port_address(0, 7'h20), 32'h0000_0050, "CLO clears BSY and DRQ");
    expect_register(port_address(0, 7'h18), 32'h0000_C017, "CLO reads 0");

    // STOP DURING A FETCH
    build_command(0, 14, 1'b0, 1'b0, 16'd1);
    ready_always[0] = 1'b1;
    write_register(port_address(0, 7'h38), 32'h0000_4000);
    write_register(port_address(0, 7'h18), 32'h0000_0010);
    cycles(200);
    check(taken_slot[0].size() == 9, "no command FIS after ST is cleared during its fetch");
    write_register(port_address(0, 7'h18), 32'h0000_0011);
    cycles(100);
    check(taken_slot[0].size() == 9, "no command FIS after ST is set again");
    write_register(port_address(0, 7'h38), 32'h0000_4000);
    write_register(port_address(0, 7'h18), 32'h0000_0010);
    write_register(port_address(0, 7'h18), 32'h0000_0011);
    cycles(200);
    check(taken_slot[0].size() == 9, "no command FIS when ST is cleared and set again during its fetch");
    ready_always[0] = 1'b0;

    // AXI ERROR ON A HEADER
    build_command(1, 6, 1'b0, 1'b0, 16'd1);
    bad_address[list_address(1) + 64'(6 * 32)] = 1'b1;
    write_register(port_address(1, 7'h38), 32'h0000_0040);
    cycles(200);
    check(taken_slot[1].size() == 5, "no command FIS after a header error");
    expect_register(port_address(1, 7'h10), 32'h2000_0000, "HBFS");
    expect_register(port_address(1, 7'h30), 32'h0000_0800, "ERR.E");
    check(port_abort[1] == 1'b1, "abort after HBFS");
    write_register(port_address(1, 7'h18), 32'h0000_0010);
    cycles(40);
    write_register(port_address(1, 7'h30), 32'hFFFF_FFFF);
    write_register(port_address(1, 7'h10), 32'hFFFF_FFFF);
    bad_address.delete();

    // R_ERR ON THE COMMAND FIS
    write_register(port_address(1, 7'h18), 32'h0000_0011);
    build_command(1, 1, 1'b0, 1'b0, 16'd1);
    sent_fails[1] = 1'b1;
    write_register(port_address(1, 7'h38), 32'h0000_0002);
    wait_taken(1, 6, 500);
    cycles(20);
    sent_fails[1] = 1'b0;
    expect_register(port_address(1, 7'h10), 32'h0800_0000, "IFS after R_ERR");
    expect_register(port_address(1, 7'h30), 32'h0040_0000, "DIAG.H after R_ERR");

    // LINK LOST DURING A COMMAND
    write_register(port_address(1, 7'h18), 32'h0000_0010);
    cycles(40);
    write_register(port_address(1, 7'h30), 32'hFFFF_FFFF);
    write_register(port_address(1, 7'h10), 32'hFFFF_FFFF);
    send_d2h(1, 8'h50, 8'h00, 1'b0, 32'h0);
    write_register(port_address(1, 7'h18), 32'h0000_0011);
    build_command(1, 4, 1'b0, 1'b0, 16'd1);
    write_register(port_address(1, 7'h38), 32'h0000_0010);
    wait_taken(1, 7, 500);
    cycles(5);
    link_up[1] = 1'b0;
    cycles(3);
    expect_register(port_address(1, 7'h10), 32'h0840_0000, "IFS and PRCS on link loss");
    expect_register(port_address(1, 7'h30), 32'h0001_0200, "DIAG.N and ERR.C");
    expect_register(port_address(1, 7'h20), 32'h0000_00D1, "ERR set on link loss");
    expect_register(port_address(1, 7'h28), 32'h0000_0001, "SSTS with the link down");

    // COMRESET FROM SCTL
    write_register(port_address(0, 7'h2C), 32'h0000_0001);
    cycles(3);
    check(comreset_hold[0] == 1'b1, "DET 1 holds COMRESET");
    check(port_abort[0] == 1'b1, "COMRESET aborts the port");
    expect_register(port_address(0, 7'h20), 32'h0000_007F, "TFD during COMRESET");
    write_register(port_address(0, 7'h2C), 32'h0000_0000);
    cycles(3);
    check(comreset_hold[0] == 1'b0, "DET 0 releases COMRESET");
    write_register(port_address(0, 7'h2C), 32'h0000_0001);
    write_register(port_address(0, 7'h2C), 32'h0000_0000);
    write_register(port_address(0, 7'h2C), 32'h0000_0001);
    write_register(port_address(0, 7'h2C), 32'h0000_0000);
    cycles(40);

    // HBA RESET
    write_register(12'h004, 32'h0000_0003);
    expect_register(12'h004, 32'h8000_0001, "HR reads 1 while the reset runs");
    check(comreset_hold[0] && comreset_hold[1], "HR sends COMRESET on both ports");
    cycles(400);
    expect_register(12'h004, 32'h8000_0000, "HR self-clears, IE cleared");
    for (int p = 0; p < 2; p++) begin
      expect_register(port_address(p, 7'h18), 32'h0000_0006, "CMD after HR");
      expect_register(port_address(p, 7'h14), 32'h0000_0000, "IE after HR");
      expect_register(port_address(p, 7'h20), 32'h0000_007F, "TFD after HR");
      expect_register(port_address(p, 7'h24), 32'hFFFF_FFFF, "SIG after HR");
      expect_register(port_address(p, 7'h00), list_address(p)[31:0], "CLB kept through HR");
      expect_register(port_address(p, 7'h04), list_address(p)[63:32], "CLBU kept through HR");
      check(comreset_hold[p] == 1'b0, "COMRESET released after HR");
    end
    check(irq == 1'b0, "no irq after HR");

    // CORE RESET DURING A FETCH
    // The register request is raised during the reset and held, so it is
    // served in the first cycles after the release.
    send_d2h(0, 8'h50, 8'h00, 1'b0, 32'h0);
    write_register(port_address(0, 7'h18), 32'h0000_0011);
    build_command(0, 20, 1'b0, 1'b0, 16'd1);
    write_register(port_address(0, 7'h38), 32'h0010_0000);
    waited = 0;
    while (request_log.size() == 0 || request_log[$] != list_address(0) + 64'(20 * 32)) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        break;
      end
    end
    check(waited <= 200, "header fetch of slot 20 started");
    rst_n = 1'b0;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h000;
    cycles(16);
    check(reg_ack == 1'b0, "no reg_ack during reset");
    rst_n = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    check_value(reg_rdata, 32'hC124_1F01, "CAP read held through the reset");
    @(negedge clk);
    reg_req = 1'b0;
    cycles(200);
    check(taken_slot[0].size() == 9, "no command FIS after the core reset");
    expect_register(port_address(0, 7'h38), 32'h0000_0000, "CI after the core reset");
    expect_register(port_address(0, 7'h18), 32'h0000_0006, "CMD after the core reset");
    expect_register(port_address(0, 7'h20), 32'h0000_007F, "TFD after the core reset");

    check(write_count == 4, $sformatf("one PRDBC write per completion: %0d writes", write_count));

    // PIO SETUP ORDER
    pio_setup_order(0);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_regs: %0d errors", errors);
    end
    $display("PASS tb_regs: %0d command FIS, %0d PRDBC writes", taken_order.size(), write_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "FAIL tb_regs: timeout");
  end

endmodule
