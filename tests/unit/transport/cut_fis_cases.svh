  // FIS CUT BEFORE ITS FIRST DWORD
  // The link holds the newest dword of a frame back as its CRC, so a FIS cut
  // by SYNC just after SOF, or after one dword, reaches the transport as one
  // pair that is both first and last and holds no dwords. Its data bits are
  // whatever the RX buffer held there before.
  longint copy_offsets_seen [$];   // FIS area offset of every accepted copy
  int     fis_events_seen = 0;
  int     context_reads_seen = 0;
  int     request_cycles_seen = 0;
  int     payload_offers_seen = 0;
  int     payload_pushes_seen = 0;
  int     watched_fis = -1;

  always @(posedge clk) begin
    if (fis_req_valid && fis_req_ready) copy_offsets_seen.push_back(longint'(fis_req_addr) - longint'(fb));
    if (ev_d2h || ev_sdb || ev_pio || ev_unknown || ev_dma) fis_events_seen++;
    if (context_read_valid && context_read_ready) context_reads_seen++;
    if (u_transport.data_request) request_cycles_seen++;
    if (rx_pair_valid && (rxq_fis[rx_head] == watched_fis)) begin
      if (rxd_avail != 12'd0) payload_offers_seen++;
      if (u_transport.fifo_push) payload_pushes_seen++;
    end
  end

  task automatic send_cut_fis(input logic [63:0] stale, input bit good, input int gap = 2);
    int start;
    start = ((rx_link_free > cycle) ? rx_link_free : cycle) + gap;
    rxq_data[rxq_tail] = stale;
    rxq_sof[rxq_tail] = 1'b1;
    rxq_eof[rxq_tail] = 1'b1;
    rxq_good[rxq_tail] = good;
    rxq_dwords[rxq_tail] = 12'd0;
    rxq_arrive[rxq_tail] = start + rx_pair_cycles;
    rxq_mark[rxq_tail] = start + 2 * rx_pair_cycles;
    rxq_fis[rxq_tail] = fis_count;
    rxq_tail++;
    fis_is_dma_setup[fis_count] = 1'b0;
    eof_offer_cycle[fis_count] = -1;
    watched_fis = fis_count;
    fis_count++;
    rx_link_free = start + 2 * rx_pair_cycles;
  endtask

  // Counts before a case
  int mark_copies;
  int mark_events;
  int mark_malformed;
  int mark_damaged;
  int mark_reads;
  int mark_requests;
  int mark_frames;

  task automatic mark_counts();
    mark_copies = copy_offsets_seen.size();
    mark_events = fis_events_seen;
    mark_malformed = error_events[0];
    mark_damaged = error_events[1];
    mark_reads = context_reads_seen;
    mark_requests = request_cycles_seen;
    mark_frames = tx_frames.size();
  endtask

  function automatic string offset_list(input longint offsets [$]);
    string text;
    if (offsets.size() == 0) return "none";
    text = $sformatf("FB+%0hh", offsets[0]);
    for (int i = 1; i < offsets.size(); i++) text = {text, $sformatf(", FB+%0hh", offsets[i])};
    return text;
  endfunction

  task automatic check_counts(input string what, input longint offsets [$], input int events, input int malformed,
                              input int damaged);
    longint seen [$];
    for (int i = mark_copies; i < copy_offsets_seen.size(); i++) seen.push_back(copy_offsets_seen[i]);
    check(seen == offsets, $sformatf("%s: copy requests at %s, expected %s", what, offset_list(seen),
                                     offset_list(offsets)));
    check(fis_events_seen - mark_events == events, $sformatf("%s: %0d FIS event(s), expected %0d", what,
                                                             fis_events_seen - mark_events, events));
    check(error_events[0] - mark_malformed == malformed, $sformatf("%s: %0d ev_error[0] pulse(s), expected %0d", what,
                                                                   error_events[0] - mark_malformed, malformed));
    check(error_events[1] - mark_damaged == damaged, $sformatf("%s: %0d ev_error[1] pulse(s), expected %0d", what,
                                                               error_events[1] - mark_damaged, damaged));

    // Later events wait for their own copy, so the count takes in any copy
    // that was made and not expected.
    if (seen.size() > offsets.size()) copies_sent += seen.size() - offsets.size();
  endtask

  // The unknown-FIS area holds a marker that no copy of these cases may touch.
  task automatic mark_unknown_area();
    for (int b = 0; b < 64; b++) memory[longint'(fb) + 64'h60 + b] = 8'hC3;
  endtask

  task automatic check_unknown_area(input string what);
    for (int d = 0; d < 16; d++) begin
      check(memory_dword(longint'(fb) + 64'h60 + 4 * d) == 32'hC3C3_C3C3,
            $sformatf("%s: unknown-FIS area dword %0d is %h", what, d, memory_dword(longint'(fb) + 64'h60 + 4 * d)));
    end
  endtask

  task automatic wait_walker_idle(input int limit = 2000);
    int waited;
    waited = 0;
    while (!(pos_idle && (rxd_avail == 12'd0) && !rxd_valid) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "walker not idle");
  endtask

  // STALE UNKNOWN TYPE
  // The stale pair is the last pair of the Data FIS just before, and the
  // device then sends its Register D2H FIS whole.
  task automatic cut_fis_unknown_type();
    logic [63:0] stale;
    longint      offsets [$];
    begin_section("cut FIS of no dwords, stale unknown type");
    mark_unknown_area();
    issue(28, 1'b0, 1'b0, 2, CTBA_BASE + 64'h5C00, 8'hC8, 1);
    mark_counts();
    make_data(28, 0, 512);
    send_fis(fis, 1'b1);
    stale = rxq_data[rxq_tail - 1];
    check(!(stale[7:0] inside {8'h27, 8'h34, 8'h39, 8'h41, 8'h46, 8'h5F, 8'hA1}),
          $sformatf("stale byte 0 %h is a known type", stale[7:0]));
    send_cut_fis(stale, 1'b0);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    wait_rx_settled();
    wait_copies_answered();
    offsets = {64'h40};
    check_counts("stale unknown type", offsets, 1, 0, 1);
    check_unknown_area("stale unknown type");
    check(walker_position == 512, $sformatf("walker at %0d after the read, expected 512", walker_position));
    check(prdbc == 512, $sformatf("PRDBC %0d, expected 512", prdbc));
    end_section();
  endtask

  // STALE REGISTER D2H, SET DEVICE BITS AND PIO SETUP TYPES
  task automatic cut_fis_register_types();
    logic [63:0] stale;
    longint      offsets [$];
    string       what;
    begin_section("cut FIS of no dwords, stale D2H, SDB and PIO Setup types");
    for (int kind = 0; kind < 3; kind++) begin
      mark_unknown_area();
      case (kind)
        0: make_d2h(8'h51, 8'h04, 1'b1);
        1: make_sdb(32'h0000_0003, 1'b1);
        default: make_pio_setup(512, 1'b1, 8'h50);
      endcase
      stale = {fis[1], fis[0]};
      what = $sformatf("stale type %h", stale[7:0]);
      mark_counts();
      send_cut_fis(stale, 1'b0);
      make_d2h(8'h50 + 8'(kind), 8'h00, 1'b0);
      send_fis(fis, 1'b1);
      expect_event(0);
      wait_events_done();
      wait_rx_settled();
      wait_copies_answered();
      offsets = {64'h40};
      check_counts(what, offsets, 1, 0, 1);
      check_unknown_area(what);
    end
    end_section();
  endtask

  // STALE DMA SETUP TYPE
  // The stale pair names a tag whose context is current and valid. The rest
  // of its data follows, and only the tag's own context may take it.
  task automatic cut_fis_dma_setup_type();
    logic [63:0] stale;
    longint      offsets [$];
    int          dma_before;
    int          waited;
    begin_section("cut FIS of no dwords, stale DMA Setup type");
    issue(29, 1'b1, 1'b0, 4, CTBA_BASE + 64'h5D00, 8'h60, 0);
    dma_before = dma_events;
    dma_setup(29, 2048, 1'b1, 1'b0, CTBA_BASE + 64'h5D00, 4);
    make_data(29, 0, 512);
    send_fis(fis, 1'b1);
    wait_rx_settled();
    while (context_expected.size() != 0) @(negedge clk);
    wait_walker_idle();
    waited = 0;
    while ((dma_events == dma_before) && (waited < 2000)) begin
      @(negedge clk);
      waited++;
    end
    wait_copies_answered();

    make_dma_setup(29, 2048, 1'b1, 1'b0);
    stale = {fis[1], fis[0]};
    mark_counts();
    send_cut_fis(stale, 1'b0);
    make_data(29, 512, 512);
    send_fis(fis, 1'b1);
    make_sdb(32'h2000_0000, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(1);
    wait_events_done();
    wait_rx_settled();
    wait_copies_answered();
    check(context_reads_seen == mark_reads, $sformatf("stale DMA Setup type: %0d context read(s), expected none",
                                                      context_reads_seen - mark_reads));
    offsets = {64'h58};
    check_counts("stale DMA Setup type", offsets, 1, 0, 1);
    check(walker_position == 1024, $sformatf("walker at %0d after the Data FIS behind the cut FIS, expected 1024",
                                             walker_position));
    end_section();
  endtask

  // STALE DMA ACTIVATE TYPE
  // A write context is current, so a data request would send a Data FIS.
  task automatic cut_fis_activate_type();
    longint offsets [$];
    begin_section("cut FIS of no dwords, stale DMA Activate type");
    issue(30, 1'b0, 1'b1, 2, CTBA_BASE + 64'h5E00, 8'hCA, 2);
    while (context_expected.size() != 0) @(negedge clk);
    wait_cycles(10);
    mark_counts();
    send_cut_fis({32'd0, 32'h0000_0039}, 1'b0);
    wait_rx_settled();
    wait_cycles(40);
    check(request_cycles_seen == mark_requests, $sformatf("stale DMA Activate type: data request held %0d cycle(s)",
                                                          request_cycles_seen - mark_requests));
    check((tx_frames.size() == mark_frames) && (tx_frame.size() == 0),
          "stale DMA Activate type: a Data FIS was started");
    offsets = {};
    check_counts("stale DMA Activate type", offsets, 0, 0, 1);

    fis = {32'h0000_0039};
    send_fis(fis, 1'b1);
    expect_data_fis(30, 0, 1024);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    check(prdbc == 1024, $sformatf("PRDBC %0d, expected 1024", prdbc));
    end_section();
  endtask

  // STALE DATA TYPE
  // A read context is current, so the cut FIS goes the payload way. The
  // stale pair is the first pair of the Data FIS before it.
  task automatic cut_fis_data_type();
    logic [63:0] stale;
    longint      offsets [$];
    int          first;
    begin_section("cut FIS of no dwords, stale Data type");
    issue(31, 1'b0, 1'b0, 2, CTBA_BASE + 64'h5F00, 8'hC8, 2);
    first = rxq_tail;
    make_data(31, 0, 512);
    send_fis(fis, 1'b1);
    stale = rxq_data[first];
    wait_rx_settled();
    wait_walker_idle();

    mark_counts();
    payload_offers_seen = 0;
    payload_pushes_seen = 0;
    send_cut_fis(stale, 1'b0);
    make_data(31, 512, 512);
    send_fis(fis, 1'b1);
    make_d2h(8'h50, 8'h00, 1'b1);
    send_fis(fis, 1'b1);
    expect_event(0);
    wait_events_done();
    wait_rx_settled();
    wait_copies_answered();
    check(payload_offers_seen == 0, $sformatf("stale Data type: rxd_avail non-zero in %0d cycle(s) of the cut FIS",
                                              payload_offers_seen));
    check(payload_pushes_seen == 0, "stale Data type: cut FIS pushed to the payload FIFO");
    offsets = {64'h40};
    check_counts("stale Data type", offsets, 1, 0, 1);
    check(walker_position == 1024, $sformatf("walker at %0d after the read, expected 1024", walker_position));
    check(prdbc == 1024, $sformatf("PRDBC %0d, expected 1024", prdbc));
    end_section();
  endtask

  // NO DWORDS AND A GOOD CRC
  // Only a CRC stood between SOF and EOF. Such a FIS has a wrong length for
  // every type and is dropped as a protocol error.
  task automatic empty_fis_good_crc();
    logic [63:0] stale;
    longint      offsets [$];
    string       what;
    begin_section("FIS of no dwords with a good CRC");
    for (int kind = 0; kind < 2; kind++) begin
      mark_unknown_area();
      if (kind == 0) begin
        stale = {32'd0, pattern(28, 508)};
      end else begin
        make_d2h(8'h51, 8'h04, 1'b1);
        stale = {fis[1], fis[0]};
      end
      what = $sformatf("good CRC, stale type %h", stale[7:0]);
      mark_counts();
      send_cut_fis(stale, 1'b1);
      wait_rx_settled();
      wait_cycles(60);
      offsets = {};
      check_counts(what, offsets, 0, 1, 0);
      check_unknown_area(what);

      make_d2h(8'h50, 8'h00, 1'b0);
      send_fis(fis, 1'b1);
      expect_event(0);
      wait_events_done();
    end
    end_section();
  endtask

  task automatic cut_fis_cases();
    cut_fis_unknown_type();
    cut_fis_register_types();
    cut_fis_dma_setup_type();
    cut_fis_activate_type();
    empty_fis_good_crc();
    cut_fis_data_type();
  endtask
