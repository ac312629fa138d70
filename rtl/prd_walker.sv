// Prefetches the PRD entries of the loaded tag and cuts them into AXI data bursts.
module prd_walker #(
  parameter int PRD_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,  // reset pin, for the checks only
  input  logic        scan_en,
  input  logic        port_abort,

  // CONTEXT
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [63:0] ctx_ctba,
  input  logic [15:0] ctx_prdtl,
  input  logic [15:0] ctx_index,
  input  logic [21:0] ctx_offset,
  input  logic        ctx_dir,
  input  logic        ctx_commit,
  input  logic        ctx_cancel,
  input  logic        ctx_next,
  output logic        ahead_busy,
  output logic [15:0] pos_index,
  output logic [21:0] pos_offset,
  output logic        pos_idle,
  output logic        dps_event,
  output logic        prd_overflow,
  output logic        prd_overflow_rx,

  // PAYLOAD LEVELS AND STREAM TAPS
  input  logic [11:0] rxd_avail,
  input  logic        rxd_valid,
  input  logic        rxd_ready,
  input  logic [1:0]  rxd_count,
  input  logic [11:0] txd_space,
  input  logic [11:0] txd_need,
  input  logic        txd_valid,
  input  logic [1:0]  txd_count,

  // PRD READS
  output logic        prd_req_valid,
  input  logic        prd_req_ready,
  output logic [63:0] prd_req_addr,
  output logic [7:0]  prd_req_len,
  input  logic        prd_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // DBA bits 1:0 are reserved because data buffers are dword aligned.
  input  logic [63:0] prd_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        prd_rd_last,
  input  logic        prd_rd_err,

  // DATA BURSTS
  output logic        burst_valid,
  input  logic        burst_ready,
  output logic        burst_write,
  output logic [63:0] burst_addr,
  output logic [7:0]  burst_len,
  output logic [5:0]  burst_dwords,
  output logic        burst_dps,
  input  logic        burst_done,
  input  logic        burst_done_dps
);

  localparam int HALF = PRD_DEPTH / 2;
  localparam int PTR_W = $clog2(PRD_DEPTH);
  localparam int COUNT_W = $clog2(PRD_DEPTH + 1);
  localparam int REQUEST_W = $clog2(HALF + 1);
  localparam int STALE_W = COUNT_W + 3;
  localparam int STALE_ROOM = (1 << STALE_W) - 2 * PRD_DEPTH;

  // Cycles without new payload after which a short D2H burst is sent anyway.
  localparam int QUIET_CYCLES = 12;

  typedef enum logic [2:0] {
    E_LOAD,
    E_ADJUST,
    E_SIZE,
    E_DECIDE,
    E_ISSUE
  } engine_t;

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !rst_n;

  // CONTEXT STATE
  logic        accept;
  logic        commit_go;
  logic        loaded_q;        // accepted, waiting for commit or cancel
  logic        commit_early_q;  // commit came with the accept
  logic        active_q;
  logic        failed_q;        // PRD overflow or AXI error, wait for abort
  logic        dir_q;
  logic [21:0] offset_q;
  logic        first_q;         // next entry loaded is the context's first
  logic        quiet;
  logic        idle_now;

  logic        context_gclk;

  assign accept = ctx_valid && ctx_ready && !port_abort;
  assign commit_go = loaded_q && (ctx_commit || commit_early_q) && !port_abort;
  assign prd_overflow_rx = prd_overflow && dir_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      commit_early_q <= 1'b0;
      active_q <= 1'b0;
    end else if (port_abort) begin
      loaded_q <= 1'b0;
      commit_early_q <= 1'b0;
      active_q <= 1'b0;
    end else if (accept) begin
      loaded_q <= 1'b1;
      commit_early_q <= ctx_commit;
      active_q <= 1'b0;
    end else if (commit_go) begin
      loaded_q <= 1'b0;
      commit_early_q <= 1'b0;
      active_q <= 1'b1;
    end else if (loaded_q && ctx_cancel) begin
      loaded_q <= 1'b0;
      commit_early_q <= 1'b0;
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (in_reset || accept),
    .test_enable (scan_en),
    .gated_clk   (context_gclk)
  );

  always_ff @(posedge context_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dir_q <= 1'b0;
      offset_q <= '0;
    end else begin
      dir_q <= ctx_dir;
      offset_q <= ctx_offset;
    end
  end

  // PRD FETCH
  // The first entry address is formed when the context is accepted, so the
  // read can leave in the cycle after the commit. A read asks for half the
  // FIFO, and a second one may follow before the first returns.
  logic [59:0]        fetch_entry_q;   // entry address in 16-byte units
  logic [16:0]        fetch_left_q;    // entries not yet requested
  logic [8:0]         fetch_to4k_q;    // entries before the next 4 KB boundary
  logic [COUNT_W-1:0] pending_q;       // entries requested, not yet arrived
  logic               fifo_push;
  logic               fifo_pop;
  logic               prd_busy;
  logic               prd_beat;        // a beat of this context's PRD reads
  logic               prd_beat_q;      // 1: dwords 2 and 3 of an entry come next
  logic [STALE_W-1:0] stale_q;         // beats still owed to reads of earlier contexts
  logic               stale_beat;
  logic [STALE_W-1:0] stale_added;
  logic               fetch_now;
  logic [8:0]         fetch_entries;
  logic [REQUEST_W-1:0] request_entries_q;
  logic [6:0]         request_beats_q;
  logic               fetch_step;      // the PRD read is taken
  logic               fetch_advance;   // the fetch pointer moves on
  logic [REQUEST_W-1:0] step_entries;
  logic               adopted_q;       // a read-ahead entry was taken with the context
  logic               fetch_entry_gclk;
  logic               fetch_boundary_gclk;
  logic               fetch_left_gclk;
  logic               request_gclk;
  logic [COUNT_W-1:0] count_q;
  logic [7:0]         first_low;
  logic [59:0]        first_entry;
  logic               adopt;

  assign first_low = ctx_ctba[11:4] + ctx_index[7:0] + 8'd8;
  assign first_entry = ctx_ctba[63:4] + {44'd0, ctx_index} + 60'd8;

  // NEXT CONTEXT'S FIRST ENTRY
  // While a context for another tag is held back behind the current tag's
  // payload, its first entry is read into the FIFO outside the current
  // context's count. Its beats come after those of every read issued before
  // it and are told apart by that count, so the current context keeps
  // fetching meanwhile, with one slot fewer. Both FIFO pointers step over
  // the entry's slot. An entry that finds the FIFO full, or whose context
  // goes away, is dropped, and a dropped entry's slot is stepped over until
  // the read pointer has passed it. The read's address comes from the
  // context, which the transport keeps while the request waits.
  logic               ahead_live_q;      // the entry read is for the context on ctx_*
  logic               ahead_request_q;   // the PRD request is that read
  logic [1:0]         ahead_owed_q;      // its beats still to come
  logic [STALE_W:0]   ahead_before_q;    // beats of earlier reads still to come first
  logic               ahead_stored_q;    // the entry is in its slot and wanted
  logic               ahead_err_q;
  logic               adopt_wait_q;      // taken with the entry still owed
  logic               skip_q;            // the pointers step over skip_slot_q
  logic [PTR_W-1:0]   skip_slot_q;
  logic               ahead_want;
  logic               ahead_turn;        // the read channel's next beat is the entry's
  logic               ahead_beat;
  logic               ahead_write;       // a beat of a wanted read-ahead, into the FIFO
  logic               ahead_push;        // its last beat
  logic               ahead_hold;        // a FIFO slot is kept for the entry
  logic               ahead_ready;       // taken with the context, entry in the FIFO
  logic               ahead_release;
  logic [STALE_W:0]   beats_owed;
  logic               ahead_before_gclk;

  assign ahead_want = ctx_next && !ctx_valid && !ahead_live_q && ahead_owed_q == '0 && !ahead_stored_q
                      && !skip_q && !adopt_wait_q && !prd_req_valid && !loaded_q && ctx_prdtl > ctx_index
                      && !port_abort;
  assign ahead_turn = ahead_owed_q != '0 && ahead_before_q == '0;
  assign ahead_beat = prd_rd_valid && ahead_turn;
  assign ahead_write = ahead_beat && ((ahead_live_q && ctx_next && !accept) || adopt || adopt_wait_q)
                       && (ahead_owed_q == 2'd1 || count_q != COUNT_W'(PRD_DEPTH));
  assign ahead_push = ahead_write && ahead_owed_q == 2'd1;
  assign ahead_hold = (ahead_owed_q != '0 && !adopt_wait_q) || skip_q;
  assign beats_owed = (STALE_W + 1)'(stale_q) + (STALE_W + 1)'({pending_q, 1'b0}) - (STALE_W + 1)'(prd_beat_q);
  assign adopt = accept && ctx_next && ahead_live_q && (ahead_stored_q || ahead_owed_q != '0);
  assign ahead_ready = adopt && (ahead_stored_q || ahead_push);
  assign ahead_release = ahead_stored_q && !accept && !ctx_next;
  assign ahead_busy = ahead_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_live_q <= 1'b0;
      ahead_request_q <= 1'b0;
      ahead_owed_q <= '0;
      ahead_stored_q <= 1'b0;
      ahead_err_q <= 1'b0;
      adopt_wait_q <= 1'b0;
    end else if (port_abort) begin
      ahead_live_q <= 1'b0;
      ahead_request_q <= 1'b0;
      ahead_owed_q <= '0;
      ahead_stored_q <= 1'b0;
      ahead_err_q <= 1'b0;
      adopt_wait_q <= 1'b0;
    end else begin
      if (ahead_want) begin
        ahead_request_q <= 1'b1;
      end else if (prd_req_valid && prd_req_ready) begin
        ahead_request_q <= 1'b0;
      end

      if (ahead_want) begin
        ahead_owed_q <= 2'd2;
        ahead_err_q <= 1'b0;
      end else begin
        ahead_owed_q <= ahead_owed_q - 2'(ahead_beat);
        if (ahead_write && prd_rd_err) begin
          ahead_err_q <= 1'b1;
        end
      end

      if (accept || ahead_release) begin
        ahead_stored_q <= 1'b0;
      end else if (ahead_push && !adopt_wait_q) begin
        ahead_stored_q <= 1'b1;
      end

      if (adopt && !ahead_ready) begin
        adopt_wait_q <= 1'b1;
      end else if (accept || ahead_push) begin
        adopt_wait_q <= 1'b0;
      end

      if (ahead_want) begin
        ahead_live_q <= 1'b1;
      end else if (accept || !ctx_next || (ahead_beat && !ahead_write)) begin
        ahead_live_q <= 1'b0;
      end
    end
  end

  clock_gate u_ahead_before_gate (
    .clk         (clk),
    .enable      (in_reset || port_abort || ahead_want || (prd_rd_valid && ahead_before_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (ahead_before_gclk)
  );

  always_ff @(posedge ahead_before_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_before_q <= '0;
    end else if (port_abort) begin
      ahead_before_q <= '0;
    end else if (ahead_want) begin
      ahead_before_q <= beats_owed - (STALE_W + 1)'(prd_rd_valid);
    end else begin
      ahead_before_q <= ahead_before_q - 1'b1;
    end
  end

  always_comb begin
    fetch_entries = 9'(HALF);
    if (fetch_left_q < 17'(HALF)) begin
      fetch_entries = fetch_left_q[8:0];
    end
    if (fetch_to4k_q < fetch_entries) begin
      fetch_entries = fetch_to4k_q;
    end
  end

  // The fetch pointer moves on when the read is taken, so it is the address.
  assign prd_req_addr = ahead_request_q ? {first_entry, 4'd0} : {fetch_entry_q, 4'd0};
  assign prd_busy = pending_q != '0;

  // STALE PRD READS
  // A new context is taken while PRD reads of the last one are outstanding,
  // so that the tag switch does not wait for memory. Those beats return first
  // on the port's PRD ID and are counted off and dropped.
  assign stale_beat = prd_rd_valid && stale_q != '0 && !ahead_turn;
  assign prd_beat = prd_rd_valid && stale_q == '0 && prd_busy && !ahead_turn;
  assign stale_added = STALE_W'({pending_q, 1'b0}) - STALE_W'(prd_beat_q) - STALE_W'(prd_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= '0;
    end else if (port_abort) begin
      stale_q <= '0;
    end else begin
      stale_q <= stale_q - STALE_W'(stale_beat) + (accept ? stale_added : '0);
    end
  end

  assign fetch_now = (active_q || commit_go) && !failed_q && !prd_req_valid && fetch_left_q != '0
                     && (COUNT_W + 1)'(count_q) + (COUNT_W + 1)'(pending_q) + (COUNT_W + 1)'(ahead_hold)
                        <= (COUNT_W + 1)'(PRD_DEPTH - HALF)
                     && !ahead_want && !adopted_q && !port_abort && !accept;

  assign fetch_step = prd_req_valid && prd_req_ready && !ahead_request_q && !port_abort && !accept;

  // A context taken with its read-ahead entry steps over that entry in the
  // next cycle, as if a read of one entry had been taken, and fetches
  // nothing in that cycle.
  assign fetch_advance = fetch_step || adopted_q;
  assign step_entries = adopted_q ? REQUEST_W'(1) : request_entries_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adopted_q <= 1'b0;
    end else begin
      adopted_q <= adopt && !port_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      prd_beat_q <= 1'b0;
      prd_req_valid <= 1'b0;
    end else if (port_abort) begin
      pending_q <= '0;
      prd_beat_q <= 1'b0;
      prd_req_valid <= 1'b0;
    end else begin
      if (fetch_now || ahead_want) begin
        prd_req_valid <= 1'b1;
      end else if (prd_req_valid && prd_req_ready) begin
        prd_req_valid <= 1'b0;
      end
      if (accept) begin
        pending_q <= COUNT_W'(adopt && !ahead_ready);
        prd_beat_q <= 1'b0;
      end else begin
        pending_q <= pending_q + (fetch_now ? COUNT_W'(fetch_entries) : '0) - COUNT_W'(fifo_push)
                     - COUNT_W'(ahead_push && adopt_wait_q);
        if (prd_beat) begin
          prd_beat_q <= !prd_beat_q;
        end
      end
    end
  end

  // Fetch pointer
  // The entry address and the 4 KB count load together, 69 flops on two gates.
  clock_gate u_fetch_entry_gate (
    .clk         (clk),
    .enable      (in_reset || accept || fetch_advance),
    .test_enable (scan_en),
    .gated_clk   (fetch_entry_gclk)
  );

  always_ff @(posedge fetch_entry_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_entry_q <= '0;
    end else if (accept) begin
      fetch_entry_q <= first_entry;
    end else begin
      fetch_entry_q <= fetch_entry_q + 60'(step_entries);
    end
  end

  clock_gate u_fetch_boundary_gate (
    .clk         (clk),
    .enable      (in_reset || accept || fetch_advance),
    .test_enable (scan_en),
    .gated_clk   (fetch_boundary_gclk)
  );

  always_ff @(posedge fetch_boundary_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_to4k_q <= '0;
    end else if (accept) begin
      fetch_to4k_q <= 9'd256 - {1'b0, first_low};
    end else begin
      fetch_to4k_q <= (fetch_to4k_q == 9'(step_entries)) ? 9'd256 : fetch_to4k_q - 9'(step_entries);
    end
  end

  clock_gate u_fetch_left_gate (
    .clk         (clk),
    .enable      (in_reset || port_abort || accept || fetch_advance),
    .test_enable (scan_en),
    .gated_clk   (fetch_left_gclk)
  );

  always_ff @(posedge fetch_left_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left_q <= '0;
    end else if (port_abort) begin
      fetch_left_q <= '0;
    end else if (accept) begin
      fetch_left_q <= (ctx_prdtl > ctx_index) ? {1'b0, ctx_prdtl} - {1'b0, ctx_index} : '0;
    end else begin
      fetch_left_q <= fetch_left_q - 17'(step_entries);
    end
  end

  // A read asks for HALF entries at most, so the request count is narrow.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (in_reset || fetch_now),
    .test_enable (scan_en),
    .gated_clk   (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_beats_q <= '0;
      request_entries_q <= '0;
    end else begin
      request_beats_q <= fetch_entries[6:0] - 7'd1;
      request_entries_q <= fetch_entries[REQUEST_W-1:0];
    end
  end

  // Two beats an entry, so the beat count minus one is always odd.
  assign prd_req_len = ahead_request_q ? 8'd1 : {request_beats_q, 1'b1};

  // PRD FIFO
  // Every entry loads on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [PRD_DEPTH-1:0][61:0] fifo_dba_q;     // byte address bits 63:2
  logic [PRD_DEPTH-1:0][20:0] fifo_dwords_q;
  logic [PRD_DEPTH-1:0] fifo_irq_q;
  // verilator lint_on MULTIDRIVEN
  logic [PTR_W-1:0] wr_ptr_q;
  logic [PTR_W-1:0] rd_ptr_q;

  assign fifo_push = prd_beat && prd_beat_q && !port_abort && !accept;

  // The read-ahead entry is written at the write pointer. Once stored, its
  // slot is stepped over, and the read pointer never rests on it.
  logic [PTR_W-1:0] wr_next;
  logic [PTR_W-1:0] rd_next;
  logic [PTR_W-1:0] wr_after;
  logic [PTR_W-1:0] rd_after;
  logic             store_ahead;       // the entry takes its slot outside the count

  function automatic logic [PTR_W-1:0] slot_after(input logic [PTR_W-1:0] slot);
    return (slot == PTR_W'(PRD_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign wr_next = slot_after(wr_ptr_q);
  assign rd_next = slot_after(rd_ptr_q);
  assign wr_after = (skip_q && wr_next == skip_slot_q) ? slot_after(wr_next) : wr_next;
  assign rd_after = (skip_q && rd_next == skip_slot_q) ? slot_after(rd_next) : rd_next;
  assign store_ahead = ahead_push && !adopt_wait_q && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
      skip_q <= 1'b0;
      skip_slot_q <= '0;
    end else if (port_abort || (accept && !adopt)) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
      skip_q <= 1'b0;
    end else if (accept) begin
      skip_q <= 1'b0;
      if (ahead_stored_q) begin
        rd_ptr_q <= skip_slot_q;
        wr_ptr_q <= slot_after(skip_slot_q);
      end else begin
        rd_ptr_q <= wr_ptr_q;
        wr_ptr_q <= ahead_push ? wr_next : wr_ptr_q;
      end
      count_q <= COUNT_W'(ahead_ready);
    end else begin
      if (store_ahead) begin
        skip_q <= 1'b1;
        skip_slot_q <= wr_ptr_q;
        wr_ptr_q <= wr_next;
        if (count_q == '0) begin
          rd_ptr_q <= wr_next;
        end
      end else if (fifo_push || ahead_push) begin
        wr_ptr_q <= wr_after;
      end
      if (fifo_pop) begin
        rd_ptr_q <= rd_after;
        if (skip_q && rd_next == skip_slot_q && !ahead_stored_q) begin
          skip_q <= 1'b0;
        end
      end
      if (ahead_release && count_q == '0) begin
        skip_q <= 1'b0;
      end
      count_q <= count_q + COUNT_W'(fifo_push) + COUNT_W'(ahead_push && adopt_wait_q) - COUNT_W'(fifo_pop);
    end
  end

  // Dword 3 holds the I bit and the byte count minus one, whose two low bits
  // are ignored because the count is a multiple of four.
  for (genvar i = 0; i < PRD_DEPTH; i++) begin : g_entry
    logic fifo_dba_gclk;
    logic fifo_dwords_gclk;

    clock_gate u_fifo_dba_gate (
      .clk         (clk),
      .enable      (((prd_beat && !prd_beat_q) || (ahead_write && ahead_owed_q == 2'd2)) && (wr_ptr_q == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (fifo_dba_gclk)
    );

    always_ff @(posedge fifo_dba_gclk) begin
      fifo_dba_q[i] <= prd_rd_data[63:2];
    end

    clock_gate u_fifo_dwords_gate (
      .clk         (clk),
      .enable      ((fifo_push || ahead_push) && (wr_ptr_q == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (fifo_dwords_gclk)
    );

    always_ff @(posedge fifo_dwords_gclk) begin
      fifo_dwords_q[i] <= {1'b0, prd_rd_data[53:34]} + 21'd1;
      fifo_irq_q[i] <= prd_rd_data[63];
    end
  end

  // DEMAND
  // Payload already promised to bursts is subtracted from the transport's
  // levels. The taps are counted one cycle late, which can only understate
  // the demand.
  logic signed [13:0] outstanding_q;
  logic [1:0]         tap_q;
  logic signed [13:0] demand_q;
  logic signed [13:0] space_q;
  logic [10:0]        avail_last_q;    // rxd_avail never reaches 2,048
  logic               avail_changed;
  logic [3:0]         quiet_q;
  logic               quiet_gclk;
  logic [5:0]         issue_dwords_q;
  logic               issue;

  assign avail_changed = rxd_avail[10:0] != avail_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
      outstanding_q <= '0;
      demand_q <= '0;
      space_q <= '0;
      avail_last_q <= '0;
    end else begin
      if (dir_q) begin
        tap_q <= (rxd_valid && rxd_ready) ? rxd_count : 2'd0;
      end else begin
        tap_q <= txd_valid ? txd_count : 2'd0;
      end
      if (port_abort || accept) begin
        outstanding_q <= '0;
      end else begin
        outstanding_q <= outstanding_q + (issue ? 14'(issue_dwords_q) : 14'sd0) - 14'(tap_q);
      end
      demand_q <= (dir_q ? 14'(rxd_avail) : 14'(txd_need)) - outstanding_q;
      space_q <= 14'(txd_space) - outstanding_q;
      avail_last_q <= rxd_avail[10:0];
    end
  end

  clock_gate u_quiet_gate (
    .clk         (clk),
    .enable      (in_reset || avail_changed || (quiet_q != 4'(QUIET_CYCLES))),
    .test_enable (scan_en),
    .gated_clk   (quiet_gclk)
  );

  always_ff @(posedge quiet_gclk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (avail_changed) begin
      quiet_q <= '0;
    end else begin
      quiet_q <= quiet_q + 4'd1;
    end
  end

  // BURST ENGINE
  // One burst takes three cycles: size it, check the demand, then issue.
  engine_t     state_q;
  logic        head_valid_q;
  logic [63:2] entry_addr_q;    // dword aligned
  logic [20:0] entry_left_q;
  logic        entry_irq_q;
  logic [5:0]  natural_q;
  logic        issue_end_q;     // the burst finishes the entry
  logic [5:0]  max_dwords;
  logic [5:0]  decide_dwords;
  logic signed [13:0] natural_wide;
  logic signed [13:0] decide_wide;
  logic        decide_ok;
  logic        load_wait_q;
  logic        entries_gone;
  logic signed [21:0] adjusted_left;
  logic        adjust_step;
  logic        size_step;
  logic        decide_issue;
  logic        entry_address_gclk;
  logic        entry_left_gclk;
  logic        natural_gclk;
  logic        issue_gclk;
  logic        pos_index_gclk;
  logic        pos_offset_gclk;

  assign fifo_pop = state_q == E_LOAD && !head_valid_q && count_q != '0 && active_q && !failed_q
                    && !store_ahead && !port_abort && !accept;
  assign issue = state_q == E_ISSUE && !port_abort && !accept;
  assign entries_gone = count_q == '0 && !prd_busy && !prd_req_valid && fetch_left_q == '0;
  assign adjusted_left = 22'(entry_left_q) - 22'(offset_q[21:2]);
  assign adjust_step = state_q == E_ADJUST && !port_abort && !accept;
  assign size_step = state_q == E_SIZE && !port_abort && !accept;
  assign decide_issue = state_q == E_DECIDE && decide_ok && active_q && !failed_q && !port_abort && !accept;

  // Sixteen beats at most, and never across 4 KB.
  always_comb begin
    if (entry_addr_q[11:7] == 5'h1F) begin
      max_dwords = 6'd32 - {1'b0, entry_addr_q[6:2]};
    end else begin
      max_dwords = 6'd32 - {5'd0, entry_addr_q[2]};
    end
  end

  // A D2H burst waits until the payload covers it, unless the stream has
  // stopped. An H2D burst is cut to what the FIS still needs.
  assign natural_wide = 14'(natural_q);
  assign decide_wide = 14'(decide_dwords);

  always_comb begin
    decide_dwords = natural_q;
    decide_ok = 1'b0;
    if (dir_q) begin
      if (demand_q >= natural_wide) begin
        decide_ok = 1'b1;
      end else if (demand_q > 14'sd0 && quiet_q == 4'(QUIET_CYCLES)) begin
        decide_ok = 1'b1;
        decide_dwords = demand_q[5:0];
      end
    end else begin
      if (demand_q < natural_wide) begin
        decide_dwords = demand_q[5:0];
      end
      decide_ok = demand_q > 14'sd0 && space_q >= decide_wide;
    end
    if (burst_valid && !burst_ready) begin
      decide_ok = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= E_LOAD;
      head_valid_q <= 1'b0;
      first_q <= 1'b0;
      load_wait_q <= 1'b0;
      entry_irq_q <= 1'b0;
      failed_q <= 1'b0;
      prd_overflow <= 1'b0;
    end else begin
      prd_overflow <= 1'b0;
      if (port_abort) begin
        state_q <= E_LOAD;
        head_valid_q <= 1'b0;
        failed_q <= 1'b0;
        load_wait_q <= 1'b0;
      end else if (accept) begin
        state_q <= E_LOAD;
        head_valid_q <= 1'b0;
        first_q <= 1'b1;
        failed_q <= 1'b0;
        load_wait_q <= 1'b0;
      end else begin
        if ((prd_beat && prd_rd_err) || (adopted_q && ahead_err_q) || (ahead_write && adopt_wait_q && prd_rd_err)) begin
          failed_q <= 1'b1;
        end
        case (state_q)
          E_LOAD: begin
            load_wait_q <= active_q && !head_valid_q && !fifo_pop;
            if (fifo_pop) begin
              head_valid_q <= 1'b1;
              entry_irq_q <= fifo_irq_q[rd_ptr_q];
              first_q <= 1'b0;
              state_q <= (first_q && offset_q != '0) ? E_ADJUST : E_SIZE;
            end else if (head_valid_q) begin
              state_q <= E_SIZE;
            end else if (load_wait_q && entries_gone && !failed_q && demand_q > 14'sd0) begin
              prd_overflow <= 1'b1;
              failed_q <= 1'b1;
            end
          end
          E_ADJUST: begin
            if (adjusted_left > 22'sd0) begin
              state_q <= E_SIZE;
            end else begin
              head_valid_q <= 1'b0;
              state_q <= E_LOAD;
            end
          end
          E_SIZE: begin
            state_q <= E_DECIDE;
          end
          E_DECIDE: begin
            if (decide_ok && active_q && !failed_q) begin
              state_q <= E_ISSUE;
            end else begin
              state_q <= E_SIZE;
            end
          end
          E_ISSUE: begin
            if (issue_end_q) begin
              head_valid_q <= 1'b0;
              state_q <= E_LOAD;
            end else begin
              state_q <= E_SIZE;
            end
          end
          default: begin
            state_q <= E_LOAD;
          end
        endcase
      end
    end
  end

  // Current entry
  // The address and the dwords left load together, 83 flops on two gates.
  clock_gate u_entry_address_gate (
    .clk         (clk),
    .enable      (in_reset || fifo_pop || (adjust_step && adjusted_left > 22'sd0) || issue),
    .test_enable (scan_en),
    .gated_clk   (entry_address_gclk)
  );

  always_ff @(posedge entry_address_gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr_q <= '0;
    end else begin
      case (state_q)
        E_LOAD: entry_addr_q <= fifo_dba_q[rd_ptr_q];
        E_ADJUST: entry_addr_q <= entry_addr_q + 62'(offset_q[21:2]);
        default: entry_addr_q <= entry_addr_q + 62'(issue_dwords_q);
      endcase
    end
  end

  clock_gate u_entry_left_gate (
    .clk         (clk),
    .enable      (in_reset || fifo_pop || (adjust_step && adjusted_left > 22'sd0) || issue),
    .test_enable (scan_en),
    .gated_clk   (entry_left_gclk)
  );

  always_ff @(posedge entry_left_gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_left_q <= '0;
    end else begin
      case (state_q)
        E_LOAD: entry_left_q <= fifo_dwords_q[rd_ptr_q];
        E_ADJUST: entry_left_q <= adjusted_left[20:0];
        default: entry_left_q <= entry_left_q - 21'(issue_dwords_q);
      endcase
    end
  end

  // Burst size and issue
  clock_gate u_natural_gate (
    .clk         (clk),
    .enable      (in_reset || size_step),
    .test_enable (scan_en),
    .gated_clk   (natural_gclk)
  );

  always_ff @(posedge natural_gclk or negedge rst_n) begin
    if (!rst_n) begin
      natural_q <= '0;
    end else begin
      natural_q <= (entry_left_q < 21'(max_dwords)) ? entry_left_q[5:0] : max_dwords;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (in_reset || decide_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_dwords_q <= '0;
      issue_end_q <= 1'b0;
    end else begin
      issue_dwords_q <= decide_dwords;
      issue_end_q <= entry_left_q == 21'(decide_dwords);
    end
  end

  // Position after the last burst
  clock_gate u_pos_index_gate (
    .clk         (clk),
    .enable      (in_reset || accept || (adjust_step && !(adjusted_left > 22'sd0)) || (issue && issue_end_q)),
    .test_enable (scan_en),
    .gated_clk   (pos_index_gclk)
  );

  always_ff @(posedge pos_index_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pos_index <= '0;
    end else if (accept) begin
      pos_index <= ctx_index;
    end else begin
      pos_index <= pos_index + 16'd1;
    end
  end

  clock_gate u_pos_offset_gate (
    .clk         (clk),
    .enable      (in_reset || accept || (adjust_step && !(adjusted_left > 22'sd0)) || issue),
    .test_enable (scan_en),
    .gated_clk   (pos_offset_gclk)
  );

  always_ff @(posedge pos_offset_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pos_offset <= '0;
    end else if (accept) begin
      pos_offset <= ctx_offset;
    end else if (state_q == E_ISSUE && !issue_end_q) begin
      pos_offset <= pos_offset + {14'd0, issue_dwords_q, 2'b00};
    end else begin
      pos_offset <= '0;
    end
  end

  // BURST OUTPUT
  logic [5:0] inflight_q;
  logic       burst_gclk;
  logic       burst_address_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      inflight_q <= '0;
      dps_event <= 1'b0;
    end else begin
      dps_event <= burst_done && burst_done_dps && !port_abort;
      if (port_abort) begin
        burst_valid <= 1'b0;
        inflight_q <= '0;
      end else begin
        if (issue) begin
          burst_valid <= 1'b1;
        end else if (burst_ready) begin
          burst_valid <= 1'b0;
        end
        inflight_q <= inflight_q + 6'(issue) - 6'(burst_done);
      end
    end
  end

  // The burst fields load on issue, 79 flops on two gates. A burst has 32
  // dwords at most, so the top bit of its length is always clear.
  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (in_reset || issue),
    .test_enable (scan_en),
    .gated_clk   (burst_gclk)
  );

  always_ff @(posedge burst_gclk or negedge rst_n) begin
    if (!rst_n) begin
      burst_write <= 1'b0;
      burst_dps <= 1'b0;
      burst_len[6:0] <= '0;
      burst_dwords <= '0;
    end else begin
      burst_write <= dir_q;
      burst_len[6:0] <= 7'((8'(issue_dwords_q) + 8'(entry_addr_q[2]) - 8'd1) >> 1);
      burst_dwords <= issue_dwords_q;
      burst_dps <= entry_irq_q && issue_end_q;
    end
  end

  assign burst_len[7] = 1'b0;

  clock_gate u_burst_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (burst_address_gclk)
  );

  always_ff @(posedge burst_address_gclk) begin
    burst_addr <= {entry_addr_q, 2'b00};
  end

  // IDLE AND READY
  // The walker is idle when no burst is owed or in flight and the current
  // FIS has no payload left for it. PRD reads may still be outstanding.
  assign quiet = !burst_valid && !prd_req_valid && inflight_q == '0
                 && state_q != E_ISSUE && !fetch_now && !ahead_want && !(state_q == E_DECIDE && decide_ok);
  assign idle_now = quiet && (!active_q || failed_q || port_abort || demand_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ready <= 1'b0;
      pos_idle <= 1'b0;
    end else begin
      ctx_ready <= idle_now && !port_abort && !accept && !loaded_q && (32'(stale_q) < STALE_ROOM);
      pos_idle <= idle_now;
    end
  end

  // CHECKS
  // The resets are used only to disable the assertions.
  // verilator lint_off SYNCASYNCNET
  done_expected: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || port_abort)
    !burst_done || (inflight_q != '0));
  burst_not_empty: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || port_abort)
    !issue || (issue_dwords_q != '0));
  entry_ends_burst: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || port_abort)
    !(prd_beat && prd_rd_last) || prd_beat_q);
  table_aligned: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || port_abort)
    !accept || (ctx_ctba[6:0] == 7'd0 && ctx_offset[1:0] == 2'd0));
  // verilator lint_on SYNCASYNCNET

endmodule
