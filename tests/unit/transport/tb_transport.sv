// Unit testbench of the transport and tag-context units of one port.
module tb_transport;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT SIGNALS
  logic          rx_pair_valid;
  logic          rx_pair_ready;
  logic [63:0]   rx_pair_data;
  logic          rx_pair_sof;
  logic          rx_pair_eof;
  logic [11:0]   rx_pair_dwords;
  logic          rx_pair_good;
  logic [8:0]    rx_pairs_visible;
  logic          rx_receiving = 1'b0;
  logic          rx_next_valid = 1'b0;
  logic [13:0]   rx_next_header = '0;
  logic          rx_next_end = 1'b0;
  logic          rx_next_good = 1'b0;
  logic [11:0]   rx_next_dwords = '0;
  logic          rx_head_end = 1'b0;
  logic          rx_head_good = 1'b0;
  logic [11:0]   rx_head_dwords = '0;
  logic          tx_pair_valid;
  logic          tx_pair_ready;
  logic [63:0]   tx_pair_data;
  logic          tx_pair_eof;
  logic [11:0]   tx_pair_dwords;
  logic [8:0]    tx_free_pairs;
  logic          tx_done;
  logic [1:0]    tx_done_status;
  logic          tx_hold = 1'b0;
  logic          tx_release;
  logic          tx_withdraw_req;
  logic          tx_withdraw_done = 1'b0;
  logic          cfis_valid;
  logic          cfis_ready;
  logic [159:0]  cfis_data;
  logic [4:0]    cfis_slot;
  logic          cfis_ncq;
  logic          cfis_write;
  logic [15:0]   cfis_prdtl;
  logic [63:0]   cfis_ctba;
  logic          cfis_sent;
  logic          cfis_sent_ok;
  logic [63:0]   fb;
  logic          fre;
  logic          port_abort;
  logic [31:0]   ci = '1;
  logic [31:0]   sact = '1;
  logic          transport_idle;
  logic [31:0]   prdbc;
  logic          ev_d2h;
  logic [7:0]    ev_d2h_status;
  logic [7:0]    ev_d2h_error;
  logic          ev_d2h_irq;
  logic [7:0]    ev_d2h_device;
  logic [31:0]   ev_d2h_sig;
  logic          ev_sdb;
  logic [7:0]    ev_sdb_status;
  logic [7:0]    ev_sdb_error;
  logic          ev_sdb_irq;
  logic [31:0]   ev_sdb_sactive;
  logic          ev_pio;
  logic [7:0]    ev_pio_status;
  logic [7:0]    ev_pio_error;
  logic [7:0]    ev_pio_e_status;
  logic          ev_pio_irq;
  logic [15:0]   ev_pio_count;
  logic          ev_pio_dir;
  logic          ev_dma;
  logic          ev_dma_irq;
  logic          ev_unknown;
  logic [2:0]    ev_error;
  logic          fis_req_valid;
  logic          fis_req_ready;
  logic          fis_req_write;
  logic [63:0]   fis_req_addr;
  logic [7:0]    fis_req_len;
  logic          fis_wd_valid;
  logic          fis_wd_ready;
  logic [63:0]   fis_wd_data;
  logic [7:0]    fis_wd_strb;
  logic          fis_wd_last;
  logic          fis_b_valid;
  logic          wr_pending;
  logic [5:0]    data_writes_open;
  logic          data_write_done;
  logic          ctx_valid;
  logic          ctx_ready;
  logic [63:0]   ctx_ctba;
  logic [15:0]   ctx_prdtl;
  logic [15:0]   ctx_index;
  logic [21:0]   ctx_offset;
  logic          ctx_dir;
  logic          ctx_commit;
  logic          ctx_cancel;
  logic          ctx_next;
  logic [15:0]   pos_index;
  logic [21:0]   pos_offset;
  logic          pos_idle;
  logic          rxd_valid;
  logic          rxd_ready;
  logic [63:0]   rxd_data;
  logic [1:0]    rxd_count;
  logic [11:0]   rxd_avail;
  logic          txd_valid;
  logic [63:0]   txd_data;
  logic [1:0]    txd_count;
  logic [11:0]   txd_space;
  logic [11:0]   txd_need;
  logic          context_read_valid;
  logic          context_read_ready;
  logic [4:0]    context_read_tag;
  logic          context_read_done;
  logic [63:0]   context_read_word0;
  logic [63:0]   context_read_word1;
  logic          context_write_valid;
  logic          context_write_ready;
  logic [4:0]    context_write_tag;
  logic          context_write_both;
  logic [63:0]   context_write_word0;
  logic [63:0]   context_write_word1;
  logic          context_idle;

  transport u_transport (
    .core_clk            (clk),
    .core_rst_sync_n     (rst_n),
    .scan_en             (1'b0),
    .rx_pair_valid       (rx_pair_valid),
    .rx_pair_ready       (rx_pair_ready),
    .rx_pair_data        (rx_pair_data),
    .rx_pair_sof         (rx_pair_sof),
    .rx_pair_eof         (rx_pair_eof),
    .rx_pair_dwords      (rx_pair_dwords),
    .rx_pair_good        (rx_pair_good),
    .rx_pairs_visible    (rx_pairs_visible),
    .rx_receiving        (rx_receiving),
    .rx_next_valid       (rx_next_valid),
    .rx_next_header      (rx_next_header),
    .rx_next_end         (rx_next_end),
    .rx_next_good        (rx_next_good),
    .rx_next_dwords      (rx_next_dwords),
    .rx_head_end         (rx_head_end),
    .rx_head_good        (rx_head_good),
    .rx_head_dwords      (rx_head_dwords),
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
    .fis_rd_valid        (1'b0),
    .fis_rd_data         (64'd0),
    .fis_rd_last         (1'b0),
    .fis_rd_err          (1'b0),
    .fis_b_valid         (fis_b_valid),
    .fis_b_err           (1'b0),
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

  tag_ctx u_tag_ctx (
    .core_clk        (clk),
    .core_rst_sync_n (rst_n),
    .scan_en         (1'b0),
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

  // TAG CONTEXT, DRIVEN DIRECTLY
  logic        direct_read_valid = 1'b0;
  logic        direct_read_ready;
  logic [4:0]  direct_read_tag = 5'd0;
  logic        direct_read_done;
  logic [63:0] direct_read_word0;
  logic [63:0] direct_read_word1;
  logic        direct_write_valid = 1'b0;
  logic        direct_write_ready;
  logic [4:0]  direct_write_tag = 5'd0;
  logic        direct_write_both = 1'b0;
  logic [63:0] direct_write_word0 = 64'd0;
  logic [63:0] direct_write_word1 = 64'd0;
  logic        direct_idle;

  tag_ctx u_tag_ctx_direct (
    .core_clk        (clk),
    .core_rst_sync_n (rst_n),
    .scan_en         (1'b0),
    .read_valid      (direct_read_valid),
    .read_ready      (direct_read_ready),
    .read_tag        (direct_read_tag),
    .read_done       (direct_read_done),
    .read_word0      (direct_read_word0),
    .read_word1      (direct_read_word1),
    .write_valid     (direct_write_valid),
    .write_ready     (direct_write_ready),
    .write_tag       (direct_write_tag),
    .write_both      (direct_write_both),
    .write_word0     (direct_write_word0),
    .write_word1     (direct_write_word1),
    .idle            (direct_idle)
  );

  // CHECKING
  int    errors = 0;
  int    section_errors = 0;
  int    sections_passed = 0;
  int    sections_failed = 0;
  string section = "reset";

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      section_errors++;
      if (errors <= 40) begin
        $display("ERROR [%s] cycle %0d: %s", section, cycle, message);
      end
    end
  endfunction

  task automatic begin_section(input string name);
    section = name;
    section_errors = 0;
    $display("-- %s", name);
  endtask

  task automatic end_section();
    if (section_errors == 0) begin
      sections_passed++;
    end else begin
      sections_failed++;
    end
  endtask

  // Payload dword at byte position of a tag's buffer.
  function automatic logic [31:0] pattern(input int tag, input int position);
    return {3'd0, tag[4:0], position[23:0]};
  endfunction

  // RECEIVE SOURCE (port link model)
  localparam int RX_PAIRS = 16384;

  logic [63:0] rxq_data [RX_PAIRS];
  bit          rxq_sof [RX_PAIRS];
  bit          rxq_eof [RX_PAIRS];
  bit          rxq_good [RX_PAIRS];
  logic [11:0] rxq_dwords [RX_PAIRS];
  int          rxq_arrive [RX_PAIRS];
  int          rxq_mark [RX_PAIRS];
  int          rxq_fis [RX_PAIRS];
  int          rxq_tail = 0;
  int          rx_head = 0;
  int          rx_link_free = 0;
  int          rx_pair_cycles = 4;
  int          rx_visible = 0;
  int          fis_count = 0;
  bit          fis_is_dma_setup [4096];
  int          eof_offer_cycle [4096];

  assign rx_pair_valid = (rx_visible > 0);
  assign rx_pairs_visible = rx_visible[8:0];
  assign rx_pair_data = rxq_data[rx_head];
  assign rx_pair_sof = rxq_sof[rx_head];
  assign rx_pair_eof = rxq_eof[rx_head];
  assign rx_pair_good = rxq_good[rx_head];
  assign rx_pair_dwords = rxq_dwords[rx_head];

  // Look-ahead of the RX buffer. Once the mark of the FIS being read is
  // visible and the first pair behind it is written, that pair shows after
  // rx_next_delay cycles and its FIS's mark once visible. A FIS may carry a
  // forced look-ahead header, as one cut before its dwords were stored does.
  int          rx_next_delay = 3;
  bit          header_forced [4096];
  logic [13:0] header_force [4096];
  int          read_fis = -1;             // FIS being read and its EOF pair
  int          read_last = 0;
  int          behind_fis = -1;           // FIS behind it and its EOF pair
  int          behind_last = 0;
  int          behind_since = -1;

  function automatic int last_pair(input int first);
    int p;
    p = first;
    while ((p + 1 < rxq_tail) && !rxq_eof[p]) p++;
    return p;
  endfunction

  // Queue one FIS, its pairs crossing at the link rate.
  task automatic send_fis(input logic [31:0] dwords [$], input bit good, input int gap = 2);
    int pairs;
    int start;
    pairs = (dwords.size() + 1) / 2;
    start = ((rx_link_free > cycle) ? rx_link_free : cycle) + gap;
    for (int p = 0; p < pairs; p++) begin
      rxq_data[rxq_tail] = {(2 * p + 1 < dwords.size()) ? dwords[2 * p + 1] : 32'd0, dwords[2 * p]};
      rxq_sof[rxq_tail] = (p == 0);
      rxq_eof[rxq_tail] = (p == pairs - 1);
      rxq_good[rxq_tail] = good;
      rxq_dwords[rxq_tail] = 12'(dwords.size());
      rxq_arrive[rxq_tail] = start + rx_pair_cycles * (p + 1);
      rxq_mark[rxq_tail] = start + rx_pair_cycles * (p + 2);
      rxq_fis[rxq_tail] = fis_count;
      rxq_tail++;
    end
    fis_is_dma_setup[fis_count] = (dwords[0][7:0] == 8'h41) && good && (dwords.size() == 7);
    eof_offer_cycle[fis_count] = -1;
    fis_count++;
    rx_link_free = start + rx_pair_cycles * (pairs + 1);
  endtask

  always @(posedge clk) begin
    int head_next;
    int visible;
    int now;
    if (rx_pair_valid && rx_pair_eof && (eof_offer_cycle[rxq_fis[rx_head]] < 0)) begin
      eof_offer_cycle[rxq_fis[rx_head]] = cycle;
    end
    head_next = rx_head + ((rx_pair_valid && rx_pair_ready) ? 1 : 0);
    now = cycle + 1;
    visible = 0;
    for (int p = head_next; p < rxq_tail; p++) begin
      if (rxq_arrive[p] > now) break;
      if (rxq_eof[p]) begin
        if (rxq_mark[p] <= now) visible++;
        break;
      end
      if ((p + 1 < rxq_tail) && (rxq_arrive[p + 1] <= now)) visible++;
      else break;
    end
    rx_head <= head_next;
    rx_visible <= visible;

    // marks and look-ahead
    if (head_next < rxq_tail) begin
      bit head_marked;
      bit behind_written;
      int behind_first;
      if (rxq_fis[head_next] != read_fis) begin
        read_fis = rxq_fis[head_next];
        read_last = last_pair(head_next);
        behind_since = -1;
      end
      head_marked = (rxq_mark[read_last] <= now);
      behind_first = read_last + 1;
      behind_written = head_marked && (behind_first < rxq_tail) && (rxq_arrive[behind_first] <= now);
      if (behind_written && (rxq_fis[behind_first] != behind_fis)) begin
        behind_fis = rxq_fis[behind_first];
        behind_last = last_pair(behind_first);
      end
      if (behind_written && (behind_since < 0)) begin
        behind_since = now;
      end
      rx_head_end <= head_marked;
      rx_head_good <= rxq_good[read_last];
      rx_head_dwords <= rxq_dwords[read_last];
      rx_next_valid <= behind_written && (now >= behind_since + rx_next_delay);
      if (behind_written && header_forced[behind_fis]) begin
        rx_next_header <= header_force[behind_fis];
      end else begin
        rx_next_header <= {rxq_data[behind_first][36:32], rxq_data[behind_first][13], rxq_data[behind_first][7:0]};
      end
      rx_next_end <= behind_written && (rxq_mark[behind_last] <= now);
      rx_next_good <= rxq_good[behind_last];
      rx_next_dwords <= rxq_dwords[behind_last];
    end else begin
      read_fis = -1;
      rx_head_end <= 1'b0;
      rx_next_valid <= 1'b0;
      rx_next_end <= 1'b0;
    end
  end

  // TRANSMIT SINK (port link model)
  int          tx_occupancy = 0;
  bit          tx_stall = 1'b0;
  logic [31:0] tx_frame [$];
  logic [31:0] tx_frames [$][$];
  int          tx_frame_dwords [$];
  int          tx_done_at [$];
  logic [1:0]  tx_status_next = 2'd0;

  // Ready falls only when the buffer is full, as in the port link, and the
  // free count lags the writes by a cycle.
  int tx_capacity = 256;

  assign tx_pair_ready = (tx_occupancy < tx_capacity) && !(tx_stall && (u_transport.tx_state != 3'd4));

  always @(posedge clk) begin
    int occupancy;
    occupancy = tx_occupancy;
    tx_stall <= ($urandom_range(0, 7) == 0);
    if (tx_pair_valid && tx_pair_ready) begin
      occupancy++;
      tx_frame.push_back(tx_pair_data[31:0]);
      tx_frame.push_back(tx_pair_data[63:32]);
      if (tx_pair_eof) begin
        tx_frames.push_back(tx_frame);
        tx_frame_dwords.push_back(int'(tx_pair_dwords));
        tx_frame = {};
        tx_done_at.push_back(cycle + 2 * occupancy + 12);
      end
    end
    if ((occupancy > 0) && (cycle % 4 == 0)) begin
      occupancy--;
    end
    // the port link empties its TX buffer while the port is aborted
    if (port_abort) begin
      occupancy = 0;
      tx_frame = {};
      tx_done_at = {};
    end
    tx_occupancy <= occupancy;
    tx_free_pairs <= 9'(tx_capacity - tx_occupancy);
    check(!((u_transport.tx_state == 3'd4) && tx_pair_valid && !tx_pair_ready && (u_transport.stream_count >= 2'd2)),
          "host-to-device payload arrived while the pair register was blocked");
    tx_done <= 1'b0;
    if ((tx_done_at.size() > 0) && (tx_done_at[0] <= cycle)) begin
      void'(tx_done_at.pop_front());
      tx_done <= 1'b1;
      tx_done_status <= tx_status_next;
    end
  end

  // AXI RESPONDER FOR FIS COPIES
  logic [7:0] memory [longint];
  longint     write_address [$];
  int         write_beats [$];
  int         write_beat = 0;
  int         b_due [$];
  int         copies_accepted = 0;
  int         copies_answered = 0;
  int         copy_outstanding = 0;
  int         walker_writes = 0;
  int         probe_pop [$];
  int         probe_done [$];
  int         probe_slot_end [$];
  int         probe_dma_end = 0;
  function automatic int probe_oldest();
    int oldest;
    oldest = 1 << 30;
    for (int i = 0; i < probe_pop.size(); i++) begin
      if (probe_done[i] > cycle && probe_pop[i] < oldest) oldest = probe_pop[i];
    end
    return oldest;
  endfunction

  always @(posedge clk) begin
    int outstanding;
    outstanding = copy_outstanding;
    fis_req_ready <= ($urandom_range(0, 3) != 0);
    fis_wd_ready <= ($urandom_range(0, 3) != 0);
    if (fis_req_valid && fis_req_ready) begin
      check(fis_req_write == 1'b1, "copy request is not a write");
      check((fis_req_addr >= fb) && (fis_req_addr + 64'(8 * (fis_req_len + 1)) <= fb + 64'h100),
            "copy outside the received-FIS area");
      write_address.push_back(longint'(fis_req_addr));
      write_beats.push_back(int'(fis_req_len) + 1);
      copies_accepted++;
      outstanding++;
    end
    if (fis_wd_valid && fis_wd_ready) begin
      if (write_address.size() == 0) begin
        check(1'b0, "write data before its request");
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (fis_wd_strb[b]) begin
            memory[write_address[0] + longint'(8 * write_beat + b)] = fis_wd_data[8 * b +: 8];
          end
        end
        check(fis_wd_last == (write_beat == write_beats[0] - 1), "WLAST misplaced");
        write_beat++;
        if (fis_wd_last) begin
          void'(write_address.pop_front());
          void'(write_beats.pop_front());
          write_beat = 0;
          b_due.push_back(cycle + $urandom_range(4, 40));
        end
      end
    end
    fis_b_valid <= 1'b0;
    if ((b_due.size() > 0) && (b_due[0] <= cycle)) begin
      void'(b_due.pop_front());
      fis_b_valid <= 1'b1;
      copies_answered++;
      outstanding--;
    end
    copy_outstanding <= outstanding;
    wr_pending <= (outstanding > 0) || (walker_writes > 0);
  end

  function automatic logic [31:0] memory_dword(input longint address);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8 * b +: 8] = memory.exists(address + b) ? memory[address + b] : 8'hEE;
    end
    return value;
  endfunction

  // WALKER AND REALIGNER MODEL
  typedef struct {
    int      tag;
    longint  ctba;
    int      prdtl;
    int      position;
    bit      dir;
    bit      cancel;
  } context_expect_t;

  context_expect_t context_expected [$];
  bit          walker_holding = 1'b0;     // accepted, waiting for commit or cancel
  bit          walker_active = 1'b0;
  int          walker_tag = 0;
  bit          walker_dir = 1'b0;
  int          walker_position = 0;
  int          tag_position [32];
  int          burst_left = 0;
  int          starve_cycles = 0;
  int          write_done_at [$];
  int          read_inflight = 0;
  int          read_issue_gap = 0;
  logic [31:0] read_data_queue [$];
  int          read_ready_at [$];
  int          walker_write_latency = 20;
  int          walker_write_spread = 0;
  int          walker_read_latency = 10;
  int          walker_read_gap = 2;
  int          commit_latency [$];
  int          commits = 0;
  int          cancels = 0;
  bit          ready_random;
  // walker_writes, read_inflight and the read queue change at the clock edge,
  // so pos_idle takes them through a register. Otherwise a clock gate, whose
  // latch closes at the edge, and the flops would see different values.
  bit          walker_counts_idle = 1'b1;
  bit          expect_no_rxd = 1'b0;
  bit          walker_paused = 1'b0;     // no new device-to-host burst

  assign ctx_ready = !walker_holding && pos_idle && ready_random;
  assign pos_index = 16'(walker_position / 512);
  assign pos_offset = 22'(walker_position % 512);
  assign rxd_ready = (burst_left > 0) && rxd_valid;

  always @(posedge clk) begin
    int burst_next;
    ready_random <= ($urandom_range(0, 3) != 0);

    // context hand-off
    if (ctx_valid && ctx_ready) begin
      walker_holding <= 1'b1;
      if (context_expected.size() == 0) begin
        check(1'b0, "context offered without one expected");
      end else begin
        context_expect_t expect_context;
        expect_context = context_expected[0];
        check(ctx_ctba == 64'(expect_context.ctba), $sformatf("ctx_ctba %h, expected %h", ctx_ctba, expect_context.ctba));
        check(int'(ctx_prdtl) == expect_context.prdtl, "ctx_prdtl wrong");
        check(int'(ctx_index) * 512 + int'(ctx_offset) == expect_context.position,
              $sformatf("tag %0d context at %0d, expected %0d", expect_context.tag,
                        int'(ctx_index) * 512 + int'(ctx_offset), expect_context.position));
        check(ctx_dir == expect_context.dir, "ctx_dir wrong");
        walker_tag <= expect_context.tag;
        walker_dir <= ctx_dir;
      end
    end
    if (ctx_commit) begin
      check(walker_holding || (ctx_valid && ctx_ready), "commit without a context taken");
      check((context_expected.size() > 0) && !context_expected[0].cancel, "commit where a cancel was expected");
      walker_holding <= 1'b0;
      walker_active <= 1'b1;
      walker_position <= int'(ctx_index) * 512 + int'(ctx_offset);
      if (context_expected.size() > 0) begin
        void'(context_expected.pop_front());
      end
      commits++;
      for (int f = fis_count - 1; f >= 0; f--) begin
        if (fis_is_dma_setup[f] && (eof_offer_cycle[f] >= 0)) begin
          commit_latency.push_back(cycle - eof_offer_cycle[f]);
          fis_is_dma_setup[f] = 1'b0;
          break;
        end
      end
    end
    if (ctx_cancel) begin
      check((context_expected.size() > 0) && context_expected[0].cancel, "unexpected cancel");
      walker_holding <= 1'b0;
      if (context_expected.size() > 0) begin
        void'(context_expected.pop_front());
      end
      cancels++;
    end

    // device-to-host bursts, sized by what the transport reports
    burst_next = burst_left;
    if (walker_active && walker_dir && !walker_paused && (burst_left <= 0) && (rxd_avail > 0)) begin
      burst_next = burst_next + ((int'(rxd_avail) > 32) ? 32 : int'(rxd_avail));
    end
    if (rxd_valid && rxd_ready) begin
      burst_next = burst_next - int'(rxd_count);
      for (int d = 0; d < int'(rxd_count); d++) begin
        check(rxd_data[32 * d +: 32] == pattern(walker_tag, walker_position + 4 * d),
              $sformatf("rxd %h, expected %h", rxd_data[32 * d +: 32], pattern(walker_tag, walker_position + 4 * d)));
      end
      check(!expect_no_rxd, "payload offered while aborted");
      walker_position <= walker_position + 4 * int'(rxd_count);
      tag_position[walker_tag] = walker_position + 4 * int'(rxd_count);
      begin
        int done_cycle;
        done_cycle = cycle + walker_write_latency + $urandom_range(0, walker_write_spread);
        write_done_at.push_back(done_cycle);
        probe_pop.push_back(cycle);
        probe_done.push_back(done_cycle);
      end
    end
    burst_left <= burst_next;
    if ((burst_left > 0) && !rxd_valid) begin
      starve_cycles++;
      check(starve_cycles < 4, "a burst sized by rxd_avail waits for the link");
    end else begin
      starve_cycles = 0;
    end
    write_done_at.sort();
    data_write_done <= 1'b0;
    while ((write_done_at.size() > 0) && (write_done_at[0] <= cycle)) begin
      void'(write_done_at.pop_front());
      data_write_done <= 1'b1;
    end
    walker_writes = write_done_at.size();
    data_writes_open <= (walker_writes > 63) ? 6'd63 : 6'(walker_writes);

    // host-to-device reads, sized by txd_need and txd_space
    if (read_issue_gap > 0) begin
      read_issue_gap--;
    end else if (walker_active && !walker_dir && (int'(txd_need) > read_inflight) && (int'(txd_space) > read_inflight)) begin
      int count;
      int wanted;
      int room;
      wanted = int'(txd_need) - read_inflight;
      room = int'(txd_space) - read_inflight;
      count = (wanted < room) ? wanted : room;
      count = (count > 32) ? 32 : count;
      for (int d = 0; d < count; d++) begin
        read_data_queue.push_back(pattern(walker_tag, walker_position + 4 * d));
        read_ready_at.push_back(cycle + walker_read_latency + d / 2);
      end
      read_inflight += count;
      walker_position <= walker_position + 4 * count;
      tag_position[walker_tag] = walker_position + 4 * count;
      read_issue_gap = walker_read_gap;
    end
    // dwords leave the in-flight count when the transport takes them
    if (txd_valid) begin
      read_inflight -= int'(txd_count);
    end
    txd_valid <= 1'b0;
    if ((read_ready_at.size() > 0) && (read_ready_at[0] <= cycle)) begin
      txd_valid <= 1'b1;
      txd_data[31:0] <= read_data_queue.pop_front();
      void'(read_ready_at.pop_front());
      txd_count <= 2'd1;
      if ((read_ready_at.size() > 0) && (read_ready_at[0] <= cycle)) begin
        txd_data[63:32] <= read_data_queue.pop_front();
        void'(read_ready_at.pop_front());
        txd_count <= 2'd2;
      end
    end
    walker_counts_idle <= (walker_writes == 0) && (read_inflight == 0) && (read_data_queue.size() == 0);
  end

  bit hold_busy = 1'b0;

  assign pos_idle = (burst_left <= 0) && walker_counts_idle && !hold_busy;

  // EVENT CHECKS
  typedef struct {
    int          kind;       // 0 D2H, 1 SDB, 2 PIO, 3 unknown
    logic [31:0] dwords [16];
    int          length;
    int          copy_number;
  } event_expect_t;

  event_expect_t events_expected [$];
  int            error_events [3];
  int            dma_events = 0;
  int            dma_irq_events = 0;
  bit            wr_pending_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      check(!context_write_valid || context_write_ready, "context write offered while the memory is busy");
      check(!$isunknown({rx_pair_ready, tx_pair_valid, cfis_ready, cfis_sent, transport_idle, prdbc, ev_d2h, ev_sdb,
                         ev_pio, ev_dma, ev_unknown, ev_error, fis_req_valid, fis_wd_valid, ctx_valid, ctx_commit,
                         ctx_cancel, ctx_next, rxd_valid, rxd_avail, txd_space, txd_need, context_read_valid,
                         context_write_valid}), "control output unknown after reset");
    end
    wr_pending_before <= wr_pending;
    if (u_transport.dma_load) probe_dma_end = cycle;
    if (u_transport.parse_done) probe_slot_end.push_back(cycle);
    if (u_transport.port_abort) probe_slot_end.delete();
    for (int e = 0; e < 3; e++) begin
      if (ev_error[e]) error_events[e]++;
    end
    if (ev_dma) begin
      dma_events++;
      if (ev_dma_irq) dma_irq_events++;
      check(probe_oldest() >= probe_dma_end, $sformatf("ev_dma raised while a write popped at %0d before its FIS end %0d is pending", probe_oldest(), probe_dma_end));
    end
    if (ev_d2h || ev_sdb || ev_pio || ev_unknown) begin
      check((ev_d2h + ev_sdb + ev_pio + ev_unknown) == 1, "two events at once");
      begin
        int fis_end;
        fis_end = (probe_slot_end.size() > 0) ? probe_slot_end.pop_front() : 0;
        check(probe_oldest() >= fis_end, $sformatf("event raised while a write popped at %0d before its FIS end %0d is pending", probe_oldest(), fis_end));
      end
      if (events_expected.size() == 0) begin
        check(1'b0, "event without one expected");
      end else begin
        event_expect_t expect_event;
        expect_event = events_expected.pop_front();
        check(copies_answered >= expect_event.copy_number, "event before its copy was answered");
        case (expect_event.kind)
          0: begin
            check(ev_d2h, "expected ev_d2h");
            check(ev_d2h_status == expect_event.dwords[0][23:16], "D2H status");
            check(ev_d2h_error == expect_event.dwords[0][31:24], "D2H error");
            check(ev_d2h_irq == expect_event.dwords[0][14], "D2H irq");
            check(ev_d2h_device == expect_event.dwords[1][31:24], "D2H device");
            check(ev_d2h_sig == {expect_event.dwords[1][23:0], expect_event.dwords[3][7:0]}, "D2H signature");
          end
          1: begin
            check(ev_sdb, "expected ev_sdb");
            check(ev_sdb_status == {1'b0, expect_event.dwords[0][22:20], 1'b0, expect_event.dwords[0][18:16]}, "SDB status");
            check(ev_sdb_error == expect_event.dwords[0][31:24], "SDB error");
            check(ev_sdb_irq == expect_event.dwords[0][14], "SDB irq");
            check(ev_sdb_sactive == expect_event.dwords[1], "SDB sactive");
          end
          2: begin
            check(ev_pio, "expected ev_pio");
            check(ev_pio_status == expect_event.dwords[0][23:16], "PIO status");
            check(ev_pio_error == expect_event.dwords[0][31:24], "PIO error");
            check(ev_pio_e_status == expect_event.dwords[3][31:24], "PIO E_status");
            check(ev_pio_irq == expect_event.dwords[0][14], "PIO irq");
            check(ev_pio_count == expect_event.dwords[4][15:0], "PIO count");
            check(ev_pio_dir == expect_event.dwords[0][13], "PIO direction");
          end
          default: begin
            check(ev_unknown, "expected ev_unknown");
          end
        endcase
        if (expect_event.copy_number > 0) begin
          longint base;
          base = longint'(fb) + ((expect_event.kind == 0) ? 64'h40 : (expect_event.kind == 1) ? 64'h58 :
                                 (expect_event.kind == 2) ? 64'h20 : 64'h60);
          for (int d = 0; d < 16; d++) begin
            if (d < expect_event.length) begin
              check(memory_dword(base + 4 * d) == expect_event.dwords[d],
                    $sformatf("copy dword %0d is %h, expected %h", d, memory_dword(base + 4 * d), expect_event.dwords[d]));
            end else if (expect_event.kind == 3) begin
              check(memory_dword(base + 4 * d) == 32'hEEEEEEEE, "unknown FIS copy wrote past its length");
            end
          end
        end
      end
    end
  end

  // STIMULUS HELPERS
  logic [31:0] fis [$];
  int          copies_sent = 0;

  function automatic void expect_event(input int kind);
    event_expect_t entry;
    entry.kind = kind;
    entry.length = fis.size();
    for (int d = 0; d < 16; d++) begin
      entry.dwords[d] = (d < fis.size()) ? fis[d] : 32'd0;
    end
    if (fre) begin
      copies_sent++;
      entry.copy_number = copies_sent;
    end else begin
      entry.copy_number = 0;
    end
    events_expected.push_back(entry);
  endfunction

  function automatic void clear_area();
    for (int b = 0; b < 256; b++) begin
      memory.delete(longint'(fb) + b);
    end
  endfunction

  function automatic void make_d2h(input logic [7:0] status, input logic [7:0] error, input bit irq);
    logic [31:0] header;
    header = {error, status, 1'b0, irq, 6'd0, 8'h34};
    fis = {header, 32'hA0_123456, 32'h00_00009A, 32'h0000_0001, 32'h0};
  endfunction

  function automatic void make_sdb(input logic [31:0] sactive, input bit irq);
    logic [31:0] header;
    header = {8'h00, 8'h41, 1'b0, irq, 6'd0, 8'hA1};
    fis = {header, sactive};
  endfunction

  function automatic void make_dma_setup(input int tag, input int count, input bit d2h, input bit auto_activate);
    logic [31:0] header;
    logic [31:0] buffer;
    header = {16'd0, auto_activate, 1'b1, d2h, 5'd0, 8'h41};
    buffer = {27'd0, tag[4:0]};
    fis = {header, buffer, 32'd0, 32'd0, 32'd0, count, 32'd0};
  endfunction

  function automatic void make_pio_setup(input int count, input bit d2h, input logic [7:0] e_status);
    logic [31:0] header;
    logic [31:0] word3;
    logic [31:0] word4;
    header = {8'h00, 8'h58, 1'b0, 1'b1, d2h, 5'd0, 8'h5F};
    word3 = {e_status, 8'd0, 16'd1};
    word4 = {16'd0, 16'(count)};
    fis = {header, 32'hE0_000000, 32'd0, word3, word4};
  endfunction

  function automatic void make_data(input int tag, input int position, input int bytes);
    fis = {32'h0000_0046};
    for (int d = 0; d < bytes / 4; d++) begin
      fis.push_back(pattern(tag, position + 4 * d));
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_rx_drained();
    while ((rx_head != rxq_tail) || (u_transport.rx_state != 0)) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_events_done(input int limit = 4000);
    int waited;
    waited = 0;
    while (((events_expected.size() != 0) || (rx_head != rxq_tail)) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "expected events did not arrive");
  endtask

  // Issue a command FIS and check it on the link.
  task automatic issue(input int slot, input bit ncq, input bit write, input int prdtl, input longint ctba,
                       input logic [7:0] opcode, input int count, input bit expect_ok = 1'b1);
    logic [159:0] data;
    int frames;
    data = '0;
    data[7:0] = 8'h27;
    data[15] = 1'b1;
    data[23:16] = opcode;
    data[111:96] = 16'(count);
    if (ncq) data[111:96] = {slot[4:0], 3'd0, 8'd0};
    frames = tx_frames.size();
    if (ncq || (prdtl != 0)) begin
      tag_position[slot] = 0;
    end
    if (!ncq && (prdtl != 0)) begin
      context_expect_t expect_context;
      expect_context.tag = slot;
      expect_context.ctba = ctba;
      expect_context.prdtl = prdtl;
      expect_context.position = 0;
      expect_context.dir = !write;
      expect_context.cancel = 1'b0;
      context_expected.push_back(expect_context);
    end
    cfis_data <= data;
    cfis_slot <= 5'(slot);
    cfis_ncq <= ncq;
    cfis_write <= write;
    cfis_prdtl <= 16'(prdtl);
    cfis_ctba <= 64'(ctba);
    cfis_valid <= 1'b1;
    @(negedge clk);
    while (!cfis_ready) @(negedge clk);
    @(negedge clk);
    cfis_valid <= 1'b0;
    while (!cfis_sent) @(negedge clk);
    check(cfis_sent_ok == expect_ok, "cfis_sent_ok wrong");
    check(tx_frames.size() == frames + 1, "command FIS not seen on the link");
    if (tx_frames.size() == frames + 1) begin
      check(tx_frame_dwords[frames] == 5, "command FIS length");
      for (int d = 0; d < 5; d++) begin
        check(tx_frames[frames][d] == data[32 * d +: 32], "command FIS dword");
      end
    end
  endtask

  // Queue a DMA Setup and the context it should load.
  task automatic dma_setup(input int tag, input int count, input bit d2h, input bit auto_activate,
                           input longint ctba, input int prdtl, input bit good = 1'b1);
    context_expect_t expect_context;
    make_dma_setup(tag, count, d2h, auto_activate);
    send_fis(fis, good);
    if (fre && good) begin
      copies_sent++;
    end
    expect_context.tag = tag;
    expect_context.ctba = ctba;
    expect_context.prdtl = prdtl;
    expect_context.position = tag_position[tag];
    expect_context.dir = d2h;
    expect_context.cancel = !good;
    context_expected.push_back(expect_context);
  endtask

  // Check one host-to-device data FIS on the link.
  task automatic expect_data_fis(input int tag, input int position, input int bytes);
    int frames;
    int waited;
    frames = tx_frames.size();
    waited = 0;
    while ((tx_frames.size() == frames) && (waited < 20000)) begin
      @(negedge clk);
      waited++;
    end
    check(tx_frames.size() > frames, "data FIS not sent");
    if (tx_frames.size() > frames) begin
      check(tx_frame_dwords[frames] == bytes / 4 + 1, $sformatf("data FIS of %0d dwords, expected %0d",
            tx_frame_dwords[frames], bytes / 4 + 1));
      check(tx_frames[frames][0] == 32'h46, "data FIS header");
      for (int d = 0; d < bytes / 4; d++) begin
        if (tx_frames[frames][d + 1] != pattern(tag, position + 4 * d)) begin
          check(1'b0, $sformatf("data FIS dword %0d is %h, expected %h", d, tx_frames[frames][d + 1],
                pattern(tag, position + 4 * d)));
          break;
        end
      end
    end
  endtask

  // TRACE (+trace_from=N +trace_to=M)
  int trace_from = -1;
  int trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(negedge clk) begin
    if ((cycle >= trace_from) && (cycle <= trace_to)) begin
      $display("%0d rx=%0d tx=%0d ctx=%0d cur=%0d cv=%b cr=%b next=%b commit=%b rxv=%b rxr=%b sof=%b eof=%b type=%h vis=%0d owed=%b idle=%b avail=%0d rxdv=%b need=%0d space=%0d txdv=%b ahead=%b%b%b head=%b",
               cycle, u_transport.rx_state, u_transport.tx_state, u_transport.ctx_state, u_transport.context_current,
               ctx_valid, ctx_ready, ctx_next, ctx_commit, rx_pair_valid, rx_pair_ready, rx_pair_sof, rx_pair_eof, rx_pair_data[7:0],
               rx_pairs_visible, u_transport.writeback_owed, pos_idle, rxd_avail, rxd_valid, txd_need, txd_space, txd_valid,
               rx_next_valid, rx_next_end, rx_next_good, rx_head_end);
    end
  end

  // Start a read in the first cycle that tag_ctx takes one.
  task automatic direct_read_start(input int tag);
    direct_read_tag <= 5'(tag);
    direct_read_valid <= 1'b1;
    #1;
    while (!direct_read_ready) @(negedge clk);
    @(negedge clk);
    direct_read_valid <= 1'b0;
  endtask

  task automatic direct_read_check(input logic [63:0] word0, input logic [63:0] word1);
    int waited;
    waited = 0;
    while (!direct_read_done && (waited < 10)) begin
      @(negedge clk);
      waited++;
    end
    check(direct_read_done, "tag_ctx read never completed");
    check(waited == 3, $sformatf("tag_ctx read done %0d cycles after the accept cycle", waited + 1));
    check(direct_read_word0 == word0, $sformatf("tag_ctx word 0 %h, expected %h", direct_read_word0, word0));
    check(direct_read_word1 == word1, $sformatf("tag_ctx word 1 %h, expected %h", direct_read_word1, word1));
    @(negedge clk);
  endtask

  task automatic direct_write(input int tag, input bit both, input logic [63:0] word0, input logic [63:0] word1);
    direct_write_tag <= 5'(tag);
    direct_write_both <= both;
    direct_write_word0 <= word0;
    direct_write_word1 <= word1;
    direct_write_valid <= 1'b1;
    #1;
    while (!direct_write_ready) @(negedge clk);
    @(negedge clk);
    direct_write_valid <= 1'b0;
  endtask

  localparam longint CTBA_BASE = 64'h0000_0001_2000_0000;

  // NCQ commands issued beside other traffic
  bit side_issue_request = 1'b0;
  int side_issue_tag = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (side_issue_request) begin
        issue(side_issue_tag, 1'b1, 1'b0, 3, CTBA_BASE + 64'h1000 + 64'(128 * side_issue_tag), 8'h60, 0);
        side_issue_request = 1'b0;
      end
    end
  end

`include "context_cases.svh"
  `include "data_order_cases.svh"
`include "stray_cases.svh"
  `include "order_cases.svh"
  `include "withdraw_cases.svh"
  `include "cut_fis_cases.svh"
  `include "lookahead_cases.svh"

  // TESTS

  initial begin
    int latency_max;
    int errors_before;

    cfis_valid = 1'b0;
    cfis_data = '0;
    cfis_slot = '0;
    cfis_ncq = 1'b0;
    cfis_write = 1'b0;
    cfis_prdtl = '0;
    cfis_ctba = '0;
    fb = 64'h0000_0000_8000_0100;
    fre = 1'b1;
    port_abort = 1'b0;
    txd_valid = 1'b0;
    txd_data = '0;
    txd_count = '0;
    tx_done = 1'b0;
    tx_done_status = '0;
    tx_free_pairs = 9'd256;
    fis_b_valid = 1'b0;
    wr_pending = 1'b0;
    data_writes_open = '0;
    data_write_done = 1'b0;
    for (int t = 0; t < 32; t++) tag_position[t] = 0;

    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(80);

    begin_section("tag context memory");
    check(direct_idle, "tag_ctx not idle after its clear");
    direct_read_start(13);
    direct_read_check(64'd0, 64'd0);
    direct_write(4, 1'b1, 64'h1111_0000_0000_0060, 64'h0004_0002_0000_0400);
    wait_cycles(3);
    direct_read_start(4);
    direct_read_check(64'h1111_0000_0000_0060, 64'h0004_0002_0000_0400);
    // a read waits behind another read while a write for its tag is held
    direct_read_tag <= 5'd9;
    direct_read_valid <= 1'b1;
    @(negedge clk);
    direct_read_tag <= 5'd4;
    direct_write_tag <= 5'd4;
    direct_write_both <= 1'b0;
    direct_write_word1 <= 64'h0004_0003_0001_0000;
    direct_write_valid <= 1'b1;
    @(negedge clk);
    direct_write_valid <= 1'b0;
    while (!direct_read_ready) @(negedge clk);
    @(negedge clk);
    direct_read_valid <= 1'b0;
    check(u_tag_ctx_direct.pending_valid, "held write already taken by the memory");
    direct_read_check(64'h1111_0000_0000_0060, 64'h0004_0003_0001_0000);
    direct_write(6, 1'b1, 64'h2222_0000_0000_0020, 64'h0008_0000_0000_0000);
    direct_read_start(6);
    direct_read_check(64'h2222_0000_0000_0020, 64'h0008_0000_0000_0000);
    wait_cycles(4);
    check(direct_idle, "tag_ctx not idle after its writes");
    direct_read_start(4);
    direct_read_check(64'h1111_0000_0000_0060, 64'h0004_0003_0001_0000);
    direct_read_start(6);
    direct_read_check(64'h2222_0000_0000_0020, 64'h0008_0000_0000_0000);
    end_section();

    // received register FIS
    begin_section("register D2H copy and event");
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    make_d2h(8'h51, 8'h04, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    end_section();

    // Each bit of the error field is set once and clear once, in a Register
    // D2H and in a Set Device Bits FIS.
    begin_section("error field of every bit");
    make_d2h(8'h51, 8'hA5, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    make_d2h(8'h51, 8'h5A, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    make_sdb(32'h0000_0000, 1'b0);
    fis[0][31:24] = 8'hA5;
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    make_sdb(32'h0000_0000, 1'b0);
    fis[0][31:24] = 8'h5A;
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    end_section();

    begin_section("event waits for pending data writes");
    walker_write_latency = 20;
    write_done_at.push_back(cycle + 300);
    make_sdb(32'h0000_0010, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_cycles(200);
    check(events_expected.size() == 1, "SDB event raised before data writes finished");
    wait_events_done();
    end_section();

    begin_section("unknown FIS");
    clear_area();
    fis = {32'h0000_00C7, 32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444, 32'h5555_5555,
           32'h6666_6666, 32'h7777_7777, 32'h8888_8888};
    send_fis(fis, 1'b1);
    expect_event(3);
    wait_events_done();
    clear_area();
    fis = {32'h0000_00C7, 32'h1111_1111, 32'h2222_2222};
    send_fis(fis, 1'b1);
    expect_event(3);
    wait_events_done();
    fis = {32'h0000_00C7, 32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444, 32'h5555_5555,
           32'h6666_6666, 32'h7777_7777, 32'h8888_8888, 32'h9999_9999, 32'hAAAA_AAAA, 32'hBBBB_BBBB,
           32'hCCCC_CCCC, 32'hDDDD_DDDD, 32'hEEEE_EEEE, 32'hFFFF_FFFF};
    send_fis(fis, 1'b1);
    expect_event(3);
    wait_events_done();
    end_section();

    begin_section("bad CRC, bad length and oversized unknown FIS");
    make_d2h(8'h41, 8'h04, 1'b1);
    send_fis(fis, 1'b0);
    wait_rx_drained();
    wait_cycles(60);
    check(error_events[1] == 1, "bad CRC not reported");
    make_d2h(8'h41, 8'h04, 1'b1);
    fis.push_back(32'h0);
    send_fis(fis, 1'b1);
    wait_rx_drained();
    wait_cycles(60);
    check(error_events[0] == 1, "bad length not reported");
    fis = {32'h0000_00C7};
    for (int d = 1; d < 20; d++) fis.push_back(32'(d));
    send_fis(fis, 1'b1);
    copies_sent++;
    wait_rx_drained();
    wait_cycles(60);
    check(error_events[0] == 2, "oversized unknown FIS not reported");
    fis = {32'h0000_0027, 32'h0, 32'h0, 32'h0, 32'h0};
    send_fis(fis, 1'b1);
    wait_rx_drained();
    wait_cycles(10);
    check(error_events[0] == 3, "register H2D from the device not reported");
    check(events_expected.size() == 0, "events outstanding");
    end_section();

    begin_section("FRE clear: no copies");
    fre = 1'b0;
    make_d2h(8'h50, 8'h00, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    check(copies_accepted == copies_sent, "a copy was made with FRE clear");
    fre = 1'b1;
    end_section();

    // non-queued DMA read
    begin_section("non-queued READ DMA");
    issue(2, 1'b0, 1'b0, 4, CTBA_BASE + 64'h200, 8'hC8, 12);
    check(prdbc == 0, "PRDBC not cleared at issue");
    make_data(2, 0, 4096);
    send_fis(fis, 1'b1);
    make_data(2, 4096, 2048);
    send_fis(fis, 1'b1);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    check(prdbc == 6144, $sformatf("PRDBC %0d, expected 6144", prdbc));
    check(walker_position == 6144, "walker position after the read");
    end_section();

    // NCQ reads with tag switches
    begin_section("NCQ reads, alternating and repeated tags");
    issue(3, 1'b1, 1'b0, 8, CTBA_BASE + 64'h380, 8'h60, 0);
    issue(5, 1'b1, 1'b0, 9, CTBA_BASE + 64'h500, 8'h60, 0);
    commit_latency = {};
    dma_setup(3, 4000, 1'b1, 1'b0, CTBA_BASE + 64'h380, 8);
    make_data(3, 0, 600);
    send_fis(fis, 1'b1, 20);
    wait_rx_drained();
    wait_cycles(60);
    dma_setup(5, 4000, 1'b1, 1'b0, CTBA_BASE + 64'h500, 9);
    make_data(5, 0, 1200);
    send_fis(fis, 1'b1, 20);
    wait_rx_drained();
    wait_cycles(60);
    dma_setup(3, 3400, 1'b1, 1'b0, CTBA_BASE + 64'h380, 8);
    make_data(3, 600, 1000);
    send_fis(fis, 1'b1, 20);
    wait_rx_drained();
    wait_cycles(60);
    dma_setup(3, 2400, 1'b1, 1'b0, CTBA_BASE + 64'h380, 8);
    make_data(3, 1600, 808);
    send_fis(fis, 1'b1, 20);
    wait_rx_drained();
    wait_cycles(60);
    make_sdb(32'h0000_0008, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    check(commit_latency.size() == 4, "not every DMA Setup committed");
    latency_max = 0;
    foreach (commit_latency[i]) begin
      $display("   DMA Setup eof to ctx_commit: %0d cycle(s)", commit_latency[i]);
      if (commit_latency[i] > latency_max) latency_max = commit_latency[i];
    end
    check(latency_max == 1, "DMA Setup eof to ctx_commit is not one cycle");
    end_section();

    begin_section("back-to-back DMA Setup while the walker is busy");
    walker_write_latency = 150;
    dma_setup(5, 2800, 1'b1, 1'b0, CTBA_BASE + 64'h500, 9);
    make_data(5, 1200, 400);
    send_fis(fis, 1'b1, 4);
    tag_position[5] = 1600;
    dma_setup(5, 2400, 1'b1, 1'b0, CTBA_BASE + 64'h500, 9);
    make_data(5, 1600, 512);
    send_fis(fis, 1'b1, 4);
    tag_position[3] = 2408;
    dma_setup(3, 1592, 1'b1, 1'b0, CTBA_BASE + 64'h380, 8);
    make_data(3, 2408, 96);
    send_fis(fis, 1'b1, 4);
    tag_position[5] = 2112;
    dma_setup(5, 1888, 1'b1, 1'b0, CTBA_BASE + 64'h500, 9);
    make_data(5, 2112, 1888);
    send_fis(fis, 1'b1, 4);
    make_sdb(32'h0000_0028, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done(20000);
    check(context_expected.size() == 0, "contexts left unconsumed");
    walker_write_latency = 20;
    end_section();

    begin_section("DMA Setup with bad CRC");
    issue(9, 1'b1, 1'b0, 2, CTBA_BASE + 64'h900, 8'h60, 0);
    dma_setup(9, 1024, 1'b1, 1'b0, CTBA_BASE + 64'h900, 2, 1'b0);
    wait_rx_drained();
    wait_cycles(40);
    check(cancels == 1, "bad DMA Setup not cancelled");
    check(context_expected.size() == 0, "cancelled context still expected");
    end_section();

    // host-to-device data
    begin_section("NCQ write longer than 8 KB");
    issue(7, 1'b1, 1'b1, 30, CTBA_BASE + 64'h700, 8'h61, 0);
    tag_position[7] = 0;
    dma_setup(7, 12000, 1'b0, 1'b1, CTBA_BASE + 64'h700, 30);
    expect_data_fis(7, 0, 8192);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(7, 8192, 3808);
    make_sdb(32'h0000_0080, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    end_section();

    write_data_before_command();
    command_behind_link_frame();
    command_behind_buffered_fis();
    command_withdrawn_for_data();
    command_between_received_fis();

    begin_section("non-queued WRITE DMA into a small TX buffer");
    tx_capacity = 12;
    walker_read_latency = 3;
    walker_read_gap = 0;
    issue(4, 1'b0, 1'b1, 6, CTBA_BASE + 64'h400, 8'hCA, 20);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(4, 0, 8192);
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(4, 8192, 2048);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    check(prdbc == 10240, $sformatf("PRDBC %0d, expected 10240", prdbc));
    tx_capacity = 256;
    walker_read_latency = 10;
    walker_read_gap = 2;
    end_section();

    begin_section("PIO out and PIO in");
    issue(6, 1'b0, 1'b1, 1, CTBA_BASE + 64'h600, 8'h30, 1);
    make_pio_setup(512, 1'b0, 8'h50);
    send_fis(fis, 1'b1);
    expect_event(2);
    expect_data_fis(6, 0, 512);
    wait_events_done();
    issue(8, 1'b0, 1'b0, 1, CTBA_BASE + 64'h800, 8'h20, 1);
    make_pio_setup(512, 1'b1, 8'h50);
    send_fis(fis, 1'b1);
    expect_event(2);
    make_data(8, 0, 512);
    send_fis(fis, 1'b1);
    wait_events_done();
    wait_rx_drained();
    check(prdbc == 512, "PRDBC after PIO in");
    end_section();

    begin_section("data FIS R_ERR");
    issue(10, 1'b0, 1'b1, 1, CTBA_BASE + 64'hA00, 8'hCA, 1);
    tx_status_next = 2'd1;
    errors_before = error_events[1];
    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(10, 0, 512);
    while (tx_done_at.size() != 0) @(negedge clk);
    wait_cycles(4);
    check(error_events[1] == errors_before + 1, "R_ERR on a data FIS not reported");
    tx_status_next = 2'd0;
    end_section();

    verdict_cases();

    // progress taken in each cycle of a context read for the same tag
    begin_section("write-back during a context read");
    begin
      int position;
      issue(14, 1'b1, 1'b0, 50, CTBA_BASE + 64'hE00, 8'h60, 0);
      position = 0;
      walker_write_latency = 1;
      for (int delay = 0; delay < 7; delay++) begin
        context_expect_t expect_context;
        make_dma_setup(14, 20000 - position, 1'b1, 1'b0);
        send_fis(fis, 1'b1, 4);
        copies_sent++;
        expect_context.tag = 14;
        expect_context.ctba = CTBA_BASE + 64'hE00;
        expect_context.prdtl = 50;
        expect_context.position = position;
        expect_context.dir = 1'b1;
        expect_context.cancel = 1'b0;
        context_expected.push_back(expect_context);
        while (context_expected.size() != 0) @(negedge clk);
        hold_busy = 1'b1;
        make_data(14, position, 64 + 8 * delay);
        send_fis(fis, 1'b1, 4);
        position += 64 + 8 * delay;
        make_dma_setup(14, 20000 - position, 1'b1, 1'b0);
        send_fis(fis, 1'b1, 8);
        copies_sent++;
        expect_context.position = position;
        context_expected.push_back(expect_context);
        while (!(context_read_valid && context_read_ready && (rxq_fis[rx_head] == fis_count - 1))) @(negedge clk);
        repeat (delay) @(negedge clk);
        hold_busy = 1'b0;
        wait_rx_drained();
        while (context_expected.size() != 0) @(negedge clk);
        make_data(14, position, 32);
        send_fis(fis, 1'b1, 4);
        position += 32;
        wait_rx_drained();
        wait_cycles(100);
      end
      walker_write_latency = 20;
    end
    end_section();

    // random tag switches
    begin_section("random DMA Setup and data FIS for two tags");
    begin
      int position [2];
      int remaining [2];
      int tags [2];
      tags[0] = 12;
      tags[1] = 13;
      issue(12, 1'b1, 1'b0, 200, CTBA_BASE + 64'hC00, 8'h60, 0);
      issue(13, 1'b1, 1'b0, 200, CTBA_BASE + 64'hD00, 8'h60, 0);
      for (int t = 0; t < 2; t++) begin
        position[t] = 0;
        remaining[t] = 100000;
      end
      walker_write_spread = 60;
      for (int round = 0; round < 60; round++) begin
        int which;
        int bytes;
        context_expect_t expect_context;
        which = $urandom_range(0, 1);
        bytes = 4 * $urandom_range(1, 160);
        rx_pair_cycles = $urandom_range(2, 4);
        make_dma_setup(tags[which], remaining[which], 1'b1, 1'b0);
        send_fis(fis, 1'b1, $urandom_range(0, 12));
        copies_sent++;
        expect_context.tag = tags[which];
        expect_context.ctba = CTBA_BASE + 64'hC00 + 64'(256 * which);
        expect_context.prdtl = 200;
        expect_context.position = position[which];
        expect_context.dir = 1'b1;
        expect_context.cancel = 1'b0;
        context_expected.push_back(expect_context);
        for (int piece = 0; piece < $urandom_range(1, 2); piece++) begin
          make_data(tags[which], position[which], bytes);
          send_fis(fis, 1'b1, $urandom_range(0, 12));
          position[which] += bytes;
          remaining[which] -= bytes;
        end
        if (round % 15 == 5) begin
          side_issue_tag = 20 + round / 15;
          side_issue_request = 1'b1;
        end
        if (round % 15 == 14) begin
          wait_rx_drained();
          while (side_issue_request) @(negedge clk);
        end
      end
      wait_rx_drained();
      while (context_expected.size() != 0) @(negedge clk);
      wait_cycles(200);
      check(commits >= 60, "stress contexts not all committed");
      walker_write_spread = 0;
      rx_pair_cycles = 4;
    end
    end_section();

    context_cases();
    stray_cases();
    cut_fis_cases();
    lookahead_cases();

    // abort while a command FIS waits for the link, then in a data FIS
    begin_section("port abort");
    begin
      int waited;
      bit answered;
      cfis_data <= {128'd0, 32'h00EC_8027};
      cfis_slot <= 5'd1;
      cfis_ncq <= 1'b0;
      cfis_write <= 1'b0;
      cfis_prdtl <= 16'd0;
      cfis_valid <= 1'b1;
      @(negedge clk);
      while (!cfis_ready) @(negedge clk);
      @(negedge clk);
      cfis_valid <= 1'b0;
      port_abort <= 1'b1;
      answered = 1'b0;
      waited = 0;
      while (!answered && (waited < 10)) begin
        @(negedge clk);
        answered = cfis_sent;
        check(!cfis_sent || !cfis_sent_ok, "aborted command FIS reported as sent");
        waited++;
      end
      check(answered, "aborted command FIS not answered");
      while (!transport_idle) @(negedge clk);
      port_abort <= 1'b0;
      while (tx_done_at.size() != 0) @(negedge clk);
      wait_cycles(4);
    end
    issue(11, 1'b0, 1'b0, 4, CTBA_BASE + 64'hB00, 8'hC8, 8);
    make_data(11, 0, 2048);
    send_fis(fis, 1'b1);
    while (walker_position < 256) @(negedge clk);
    port_abort <= 1'b1;
    @(negedge clk);
    expect_no_rxd = 1'b1;
    rx_head <= rxq_tail;
    rx_link_free = cycle;
    while (!transport_idle || (copy_outstanding != 0)) @(negedge clk);
    walker_active <= 1'b0;
    burst_left <= 0;
    wait_cycles(4);
    port_abort <= 1'b0;
    expect_no_rxd = 1'b0;
    @(negedge clk);
    make_d2h(8'h50, 8'h00, 1'b0);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    end_section();

    wait_cycles(50);
    check(context_expected.size() == 0, "contexts left unconsumed at the end");
    check(events_expected.size() == 0, "events left at the end");
    if (sections_failed == 0 && errors != 0) sections_failed = 1;
    $display("%0d cycles, %0d commits, %0d cancels, %0d copies", cycle, commits, cancels, copies_accepted);
    $display("%0d early context reads, ctx_next high in %0d cycles", early_reads, next_cycles);
    $display("transport unit test: %0d passed, %0d failed", sections_passed, sections_failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  `include "verdict_cases.svh"

  initial begin
    #20000000;
    $fatal(1, "timeout in section %s", section);
  end

endmodule
