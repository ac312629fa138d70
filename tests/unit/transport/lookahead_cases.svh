  // LOOK-AHEAD CONTEXT AND CTX_NEXT
  // Each context read is matched to its FIS, which is the DMA Setup offered
  // at the head or else the FIS behind the one being read. The three checks
  // on ctx_next in this block hold in every section.
  int          held_fis = -1;
  int          held_last = 0;
  logic [13:0] held_header = '0;
  bit          held_early = 1'b0;
  bit          held_reached = 1'b0;       // its first pair was taken
  bit          progress_owed = 1'b0;      // payload moved since the last write-back
  bit          next_before = 1'b0;
  bit          wait_before = 1'b0;
  bit          next_fall_ok = 1'b0;
  int          early_reads = 0;
  int          next_cycles = 0;

  // Records of the current case
  int read_tags [$];
  int read_heads [$];
  bit read_early [$];
  int next_rises [$];
  int next_good_first = -1;
  int offer_cycles [$];
  int take_cycles [$];
  bit take_next [$];
  int commit_cycles [$];
  int cancel_cycles [$];
  int error0_cycles [$];
  int read_cycles [$];
  int payload_cycle [32];
  int writeback_cycle [32];
  int eof_pop_cycle [int];
  bit offer_before = 1'b0;

  always @(posedge clk) begin
    logic [4:0] head_tag;
    bit         head_setup;
    bit         wait_now;

    // ctx_next, which is kept for the cycle in which the wait ends
    wait_now = rxd_valid || progress_owed || (held_early && !held_reached);
    if (ctx_next) begin
      next_cycles++;
      check((held_fis >= 0) && (rxq_mark[held_last] <= cycle) && rxq_good[held_last] && (rxq_dwords[held_last] == 12'd7),
            $sformatf("ctx_next high for FIS %0d, whose mark is not a good one of 7 dwords", held_fis));
      if (!ctx_valid) begin
        check(wait_now || (wait_before && next_before), "ctx_next high while nothing holds back the offer");
      end
    end
    if (next_before && !ctx_next) begin
      check(next_fall_ok, "ctx_next fell before its context was taken");
    end
    if (ctx_next && !next_before) begin
      next_rises.push_back(cycle);
    end
    next_before <= ctx_next;
    wait_before <= wait_now;

    // context reads
    if (context_read_valid && context_read_ready) begin
      head_tag = rxq_data[rx_head][36:32];
      head_setup = rx_pair_valid && rx_pair_sof && (rxq_data[rx_head][7:0] == 8'h41);
      held_early = !(head_setup && (head_tag == context_read_tag));
      if (held_early) begin
        held_last = last_pair(last_pair(rx_head) + 1);
        held_fis = rxq_fis[held_last];
        held_header = rx_next_header;
        early_reads++;
      end else begin
        held_last = last_pair(rx_head);
        held_fis = rxq_fis[rx_head];
        held_header = {rxq_data[rx_head][36:32], rxq_data[rx_head][13], rxq_data[rx_head][7:0]};
      end
      held_reached = 1'b0;
      read_tags.push_back(int'(context_read_tag));
      read_heads.push_back(rxq_fis[rx_head]);
      read_early.push_back(held_early);
      read_cycles.push_back(cycle);
    end
    if (cfis_valid && cfis_ready && !cfis_ncq) begin
      held_fis = -1;
    end
    if (rx_pair_valid && rx_pair_ready && rx_pair_sof && (rxq_fis[rx_head] == held_fis)) begin
      held_reached = 1'b1;
    end

    // A context read early may also go away when another FIS or another
    // header reaches the head, or when its tag leaves PxCI and PxSACT.
    next_fall_ok <= (ctx_valid && ctx_ready) || port_abort ||
                    (held_early && !held_reached &&
                     ((rx_pair_valid && rx_pair_sof &&
                       ((rxq_fis[rx_head] != held_fis) ||
                        ({rxq_data[rx_head][36:32], rxq_data[rx_head][13], rxq_data[rx_head][7:0]} != held_header))) ||
                      !(ci[held_header[13:9]] || sact[held_header[13:9]])));

    // payload and progress
    if ((rxd_valid && rxd_ready) || txd_valid) begin
      progress_owed <= 1'b1;
      payload_cycle[walker_tag] = cycle;
    end else if (context_write_valid && context_write_ready && !context_write_both) begin
      progress_owed <= 1'b0;
    end
    if (context_write_valid && context_write_ready && !context_write_both) begin
      writeback_cycle[context_write_tag] = cycle;
    end

    // marks, offers, verdicts and errors
    if (rx_next_end && rx_next_good && (rx_next_dwords == 12'd7) && (next_good_first < 0)) begin
      next_good_first = cycle;
    end
    if (ctx_valid && !offer_before) offer_cycles.push_back(cycle);
    offer_before <= ctx_valid;
    if (ctx_valid && ctx_ready) begin
      take_cycles.push_back(cycle);
      take_next.push_back(ctx_next);
    end
    if (ctx_commit) commit_cycles.push_back(cycle);
    if (ctx_cancel) cancel_cycles.push_back(cycle);
    if (ev_error[0]) error0_cycles.push_back(cycle);
    if (rx_pair_valid && rx_pair_ready && rx_pair_eof) eof_pop_cycle[rxq_fis[rx_head]] = cycle;
  end

  task automatic lookahead_mark();
    read_tags = {};
    read_heads = {};
    read_early = {};
    read_cycles = {};
    next_rises = {};
    next_good_first = -1;
    offer_cycles = {};
    take_cycles = {};
    take_next = {};
    commit_cycles = {};
    cancel_cycles = {};
    error0_cycles = {};
  endtask

  function automatic int reads_of(input int tag);
    int count;
    count = 0;
    foreach (read_tags[i]) begin
      if (read_tags[i] == tag) count++;
    end
    return count;
  endfunction

  // Hold the walker until the mark of the FIS that ends at pair last is
  // visible, and then some more.
  task automatic wait_mark(input int last, input int extra = 30);
    while (rxq_mark[last] > cycle) @(negedge clk);
    wait_cycles(extra);
  endtask

  task automatic wait_settled(input int limit = 6000);
    int waited;
    waited = 0;
    while (((rx_head != rxq_tail) || (u_transport.rx_state != 0) || (context_expected.size() != 0)) &&
           (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "received FIS or expected contexts left after the walker went on");
    wait_cycles(100);
  endtask

  // A read context for the tag, committed and current
  task automatic current_read_context(input int tag, input longint ctba, input int prdtl);
    dma_setup(tag, 65536, 1'b1, 1'b0, ctba, prdtl);
    wait_settled();
  endtask

  // The Data FIS of tag other is held, and the FIS behind it is sent.
  task automatic send_held_data(input int other, output int data_fis);
    walker_paused = 1'b1;
    make_data(other, tag_position[other], 512);
    send_fis(fis, 1'b1, 4);
    data_fis = fis_count - 1;
  endtask

  task automatic check_held(input int data_fis);
    check(rx_pair_valid && (rxq_fis[rx_head] == data_fis) && !eof_pop_cycle.exists(data_fis),
          "Data FIS no longer held, the case is not reached");
  endtask

  // The first context read of the case is an early one for the tag.
  task automatic check_early_read(input int tag, input int data_fis);
    if (read_tags.size() == 0) begin
      check(1'b0, $sformatf("no context read for tag %0d while Data FIS %0d was held", tag, data_fis));
    end else begin
      check(read_early[0] && (read_tags[0] == tag) && (read_heads[0] == data_fis),
            $sformatf("first context read for tag %0d at FIS %0d, early %0d, expected an early one for tag %0d at Data FIS %0d",
                      read_tags[0], read_heads[0], read_early[0], tag, data_fis));
    end
  endtask

  // ctx_next must follow the later of the good mark and the held context
  // within two cycles. The context is held in the cycle after read_done,
  // which comes four cycles after the read is taken.
  task automatic check_next_prompt(input int good_cycle);
    int due;
    if ((next_rises.size() > 0) && (read_cycles.size() > 0)) begin
      due = ((good_cycle > read_cycles[0] + 5) ? good_cycle : read_cycles[0] + 5) + 2;
      check(next_rises[0] <= due, $sformatf("ctx_next rose at %0d, expected by %0d", next_rises[0], due));
    end
  endtask

  // EARLY CONTEXT
  // The walker takes no payload, so the Data FIS of tag 26 stays at the
  // head while a good DMA Setup FIS for tag 27 is received behind it.
  task automatic early_context();
    int data_fis;
    int setup_fis;
    int setup_last;
    begin_section("look-ahead context behind a held Data FIS");
    issue(26, 1'b1, 1'b0, 8, CTBA_BASE + 64'h6000, 8'h60, 0);
    issue(27, 1'b1, 1'b0, 8, CTBA_BASE + 64'h6100, 8'h60, 0);
    current_read_context(26, CTBA_BASE + 64'h6000, 8);
    lookahead_mark();

    send_held_data(26, data_fis);
    dma_setup(27, 65536, 1'b1, 1'b0, CTBA_BASE + 64'h6100, 8);
    setup_fis = fis_count - 1;
    setup_last = rxq_tail - 1;
    make_data(27, 0, 256);
    send_fis(fis, 1'b1, 4);
    wait_mark(setup_last);
    check_held(data_fis);
    check_early_read(27, data_fis);
    check(ctx_next, "ctx_next low while the good context waits");
    if (next_rises.size() > 0) begin
      check((next_good_first >= 0) && (next_rises[0] > next_good_first),
            $sformatf("ctx_next rose at %0d, before the good mark at %0d", next_rises[0], next_good_first));
    end
    check_next_prompt(next_good_first);
    check(offer_cycles.size() == 0, "context offered while the old payload was still held");

    walker_paused = 1'b0;
    wait_settled();
    check(reads_of(27) == 1, $sformatf("%0d context reads for tag 27, expected the early one only", reads_of(27)));
    check(next_rises.size() == 1, $sformatf("ctx_next rose %0d times, expected once", next_rises.size()));
    check((take_next.size() == 1) && take_next[0], "ctx_next low when the context was taken");
    if (offer_cycles.size() > 0) begin
      check(offer_cycles[0] > payload_cycle[26], $sformatf("tag 27 offered at %0d, before the last payload of tag 26 at %0d",
                                                           offer_cycles[0], payload_cycle[26]));
      check(offer_cycles[0] > writeback_cycle[26], $sformatf("tag 27 offered at %0d, before the write-back of tag 26 at %0d",
                                                             offer_cycles[0], writeback_cycle[26]));
    end
    check((commit_cycles.size() == 1) && (cancel_cycles.size() == 0),
          $sformatf("%0d commits and %0d cancels, expected one commit", commit_cycles.size(), cancel_cycles.size()));
    if ((commit_cycles.size() > 0) && (take_cycles.size() > 0)) begin
      check((commit_cycles[0] > take_cycles[0]) && eof_pop_cycle.exists(setup_fis) &&
            (commit_cycles[0] > eof_pop_cycle[setup_fis]),
            "ctx_commit before the acceptance or the EOF pair of the DMA Setup FIS");
    end
    check((tag_position[26] == 512) && (tag_position[27] == 256) && (walker_tag == 27),
          $sformatf("tags 26 and 27 at %0d and %0d, expected 512 and 256", tag_position[26], tag_position[27]));
    end_section();
  endtask

  // BAD MARK BEHIND THE DATA FIS
  // First a bad CRC, then a good CRC on eight dwords. Neither may raise
  // ctx_next or reach the walker, and each is then sent again good.
  task automatic early_context_bad_mark();
    int              data_fis;
    int              damaged;
    int              malformed;
    int              commits_before;
    int              position;
    context_expect_t expect_context;
    begin_section("look-ahead context of a DMA Setup FIS with a bad mark");
    for (int kind = 0; kind < 2; kind++) begin
      string what;
      int    tag;
      tag = (kind == 0) ? 26 : 27;
      what = (kind == 0) ? "bad CRC" : "eight dwords";
      lookahead_mark();
      damaged = error_events[1];
      malformed = error_events[0];
      commits_before = commits;
      position = tag_position[tag];

      // Should the context be offered, the walker model expects its cancel.
      send_held_data((kind == 0) ? 27 : 26, data_fis);
      make_dma_setup(tag, 65536, 1'b1, 1'b0);
      if (kind == 1) fis.push_back(32'd0);
      send_fis(fis, kind == 1, 4);
      expect_context.tag = tag;
      expect_context.ctba = CTBA_BASE + 64'h6000 + 64'(256 * (tag - 26));
      expect_context.prdtl = 8;
      expect_context.position = position;
      expect_context.dir = 1'b1;
      expect_context.cancel = 1'b1;
      context_expected.push_back(expect_context);
      wait_mark(rxq_tail - 1);
      check_held(data_fis);
      check_early_read(tag, data_fis);

      walker_paused = 1'b0;
      while ((rx_head != rxq_tail) || (u_transport.rx_state != 0)) @(negedge clk);
      wait_cycles(100);
      if ((take_cycles.size() == 0) && (context_expected.size() == 1)) begin
        void'(context_expected.pop_front());
      end
      check(next_rises.size() == 0, $sformatf("%s: ctx_next rose", what));
      check((commits == commits_before) && (take_cycles.size() == cancel_cycles.size()),
            $sformatf("%s: %0d commits, %0d contexts taken and %0d cancelled", what, commits - commits_before,
                      take_cycles.size(), cancel_cycles.size()));
      check((error_events[0] - malformed == kind) && (error_events[1] - damaged == 1 - kind),
            $sformatf("%s: %0d ev_error[0] and %0d ev_error[1] pulses, expected %0d and %0d", what,
                      error_events[0] - malformed, error_events[1] - damaged, kind, 1 - kind));

      // the device sends it again, good
      dma_setup(tag, 65536, 1'b1, 1'b0, CTBA_BASE + 64'h6000 + 64'(256 * (tag - 26)), 8);
      make_data(tag, position, 256);
      send_fis(fis, 1'b1, 4);
      wait_settled();
      check((commits == commits_before + 1) && (walker_tag == tag) && (tag_position[tag] == position + 256),
            $sformatf("%s: the FIS sent again gave %0d commits and tag %0d at %0d, expected one and tag %0d at %0d",
                      what, commits - commits_before, walker_tag, tag_position[walker_tag], tag, position + 256));
    end
    end_section();
  endtask

  // NO COMMAND FOR THE TAG BEHIND
  // Tag 0 never has a context here. The early read finds none and must stay
  // silent, and the FIS read in order raises exactly one error.
  task automatic early_context_no_command();
    int data_fis;
    int malformed;
    int position;
    begin_section("look-ahead context for a tag without a command");
    lookahead_mark();
    malformed = error_events[0];
    position = tag_position[27];
    send_held_data(27, data_fis);
    make_dma_setup(0, 512, 1'b1, 1'b0);
    send_fis(fis, 1'b1, 4);
    copies_sent++;
    wait_mark(rxq_tail - 1);
    check_held(data_fis);
    check_early_read(0, data_fis);
    check(error0_cycles.size() == 0, "ev_error[0] raised by the early read");

    walker_paused = 1'b0;
    while ((rx_head != rxq_tail) || (u_transport.rx_state != 0)) @(negedge clk);
    wait_cycles(100);
    check(error_events[0] == malformed + 1, $sformatf("%0d ev_error[0] pulses, expected one", error_events[0] - malformed));
    check(reads_of(0) == 2, $sformatf("%0d context reads for tag 0, expected the early one and one in order",
                                      reads_of(0)));
    check((offer_cycles.size() == 0) && (next_rises.size() == 0), "context offered or ctx_next raised for tag 0");
    check(tag_position[27] == position + 512, $sformatf("tag 27 at %0d, expected %0d", tag_position[27], position + 512));
    end_section();
  endtask

  // ANOTHER FIS AT THE HEAD
  // The look-ahead header names a DMA Setup of tag 9, but the FIS that
  // reaches the head is a Register D2H.
  task automatic early_context_other_fis();
    int data_fis;
    int malformed;
    int damaged;
    int position;
    begin_section("look-ahead context dropped for another FIS at the head");
    issue(9, 1'b1, 1'b0, 4, CTBA_BASE + 64'h6200, 8'h60, 0);
    current_read_context(26, CTBA_BASE + 64'h6000, 8);
    lookahead_mark();
    malformed = error_events[0];
    damaged = error_events[1];
    position = tag_position[26];

    send_held_data(26, data_fis);
    make_d2h(8'h50, 8'h00, 1'b0);
    header_forced[fis_count] = 1'b1;
    header_force[fis_count] = {5'd9, 1'b1, 8'h41};
    send_fis(fis, 1'b1, 4);
    expect_event(0);
    wait_mark(rxq_tail - 1);
    check_held(data_fis);
    check_early_read(9, data_fis);

    walker_paused = 1'b0;
    wait_events_done();
    wait_settled();
    check((offer_cycles.size() == 0) && (next_rises.size() == 0),
          "context of tag 9 offered or ctx_next raised for a Register D2H FIS");
    check((error_events[0] == malformed) && (error_events[1] == damaged), "error raised for the Register D2H FIS");
    check(tag_position[26] == position + 512, $sformatf("tag 26 at %0d, expected %0d", tag_position[26], position + 512));

    // tag 9 in order afterwards
    dma_setup(9, 65536, 1'b1, 1'b0, CTBA_BASE + 64'h6200, 4);
    make_data(9, 0, 128);
    send_fis(fis, 1'b1, 4);
    wait_settled();
    check((walker_tag == 9) && (tag_position[9] == 128), "tag 9 read in order after the dropped context failed");
    end_section();
  endtask

  // PAYLOAD TAIL IN THE TRANSPORT
  // A Data FIS of two payload dwords fits the payload FIFO whole, so the RX
  // buffer is empty and no write-back is owed while the walker waits. A DMA
  // Setup FIS sent only then is read in order with no look-ahead.
  task automatic next_context_behind_payload_tail();
    int setup_last;
    int writeback_before;
    int position;
    begin_section("ctx_next while the payload FIFO holds the last Data FIS");
    lookahead_mark();
    walker_paused = 1'b1;
    make_data(9, 128, 8);
    send_fis(fis, 1'b1, 4);
    writeback_before = writeback_cycle[9];
    while ((rx_head != rxq_tail) || (u_transport.rx_state != 0)) @(negedge clk);
    wait_cycles(4);
    position = tag_position[27];
    dma_setup(27, 65536, 1'b1, 1'b0, CTBA_BASE + 64'h6100, 8);
    setup_last = rxq_tail - 1;
    make_data(27, position, 256);
    send_fis(fis, 1'b1, 4);
    wait_mark(setup_last);
    check(rxd_valid && (writeback_cycle[9] == writeback_before) && (read_tags.size() == 1) && !read_early[0],
          "payload FIFO drained, progress written back or no read in order, the case is not reached");
    check(ctx_next, "ctx_next low while the good context waits for the payload FIFO");
    check_next_prompt(rxq_mark[setup_last]);
    check(offer_cycles.size() == 0, "context offered while the payload FIFO held the last Data FIS");

    walker_paused = 1'b0;
    wait_settled();
    check(next_rises.size() == 1, $sformatf("ctx_next rose %0d times, expected once", next_rises.size()));
    check((take_next.size() == 1) && take_next[0], "ctx_next low when the context was taken");
    if (offer_cycles.size() > 0) begin
      check(offer_cycles[0] > writeback_cycle[9], "tag 27 offered before the write-back of tag 9");
    end
    check((tag_position[9] == 136) && (walker_tag == 27) && (tag_position[27] == position + 256),
          $sformatf("tags 9 and 27 at %0d and %0d, expected 136 and %0d", tag_position[9], tag_position[27],
                    position + 256));
    end_section();
  endtask

  // SAME TAG BEHIND
  task automatic same_tag_behind();
    int data_fis;
    int setup_last;
    int position;
    begin_section("no look-ahead context for the current tag");
    lookahead_mark();
    position = tag_position[27];
    send_held_data(27, data_fis);
    tag_position[27] = position + 512;
    dma_setup(27, 65536, 1'b1, 1'b0, CTBA_BASE + 64'h6100, 8);
    setup_last = rxq_tail - 1;
    make_data(27, position + 512, 256);
    send_fis(fis, 1'b1, 4);
    wait_mark(setup_last);
    check_held(data_fis);
    check(read_tags.size() == 0, "context of the current tag read ahead");

    walker_paused = 1'b0;
    wait_settled();
    check((read_tags.size() == 1) && !read_early[0], "current tag not read once in order");
    check(next_rises.size() == 0, "ctx_next raised for the current tag");
    check(tag_position[27] == position + 768, $sformatf("tag 27 at %0d, expected %0d", tag_position[27], position + 768));
    end_section();
  endtask

  task automatic lookahead_cases();
    early_context();
    early_context_bad_mark();
    early_context_no_command();
    early_context_other_fis();
    next_context_behind_payload_tail();
    same_tag_behind();
  endtask
