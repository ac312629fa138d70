// Transmit buffer of one port: FIS dword pairs from the core to the link.
module tx_buffer (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        core_rst_n,  // reset pin, for the checks only
  input  logic        phy_txclk,
  input  logic        txclk_rst_sync_n,
  input  logic        txclk_rst_n,  // reset pin, for the checks only
  input  logic        scan_en,
  input  logic        tx_pair_valid,
  output logic        tx_pair_ready,
  input  logic [63:0] tx_pair_data,
  input  logic        tx_pair_eof,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] tx_pair_dwords,            // only the parity is needed
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  tx_free_pairs,
  output logic        tx_done,
  output logic [1:0]  tx_done_status,
  output logic        link_up,
  output logic        dev_present,
  output logic        cominit_event,
  output logic        link_path_up,
  input  logic        flush_req,
  output logic        flush_done,
  output logic        core_up,
  output logic        tx_hold,
  input  logic        tx_release,
  input  logic        tx_withdraw_req,
  output logic        tx_withdraw_done,
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [63:0] pair_data,
  output logic        pair_eof,
  output logic        pair_odd,
  output logic        frame_ready,
  input  logic        frame_done,
  input  logic [1:0]  frame_done_status,
  input  logic        cominit_seen,
  input  logic        link_up_level,
  input  logic        dev_present_level,
  input  logic        prim_up_level,
  output logic        flush,
  input  logic        link_idle,
  input  logic        receive_end,
  output logic        core_side_reset
);

  localparam int unsigned START_PAIRS = 128;  // 256 dwords

  function automatic logic [8:0] to_gray9(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray9(input logic [8:0] gray);
    for (int i = 0; i < 9; i++) begin
      from_gray9[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [3:0] to_gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray4(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      from_gray4[i] = ^(gray >> i);
    end
  endfunction

  // RESET HANDSHAKE
  logic core_req;
  logic core_ack;
  logic core_clear;
  logic link_req;
  logic link_ack;
  logic link_clear;
  logic link_side_up;

  crossing_reset u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .peer_req (link_req),
    .peer_ack (link_ack),
    .req      (core_req),
    .ack      (core_ack),
    .clear    (core_clear),
    .up       (core_up)
  );

  crossing_reset u_link_reset (
    .clk      (phy_txclk),
    .rst_n    (txclk_rst_sync_n),
    .peer_req (core_req),
    .peer_ack (core_ack),
    .req      (link_req),
    .ack      (link_ack),
    .clear    (link_clear),
    .up       (link_side_up)
  );

  assign core_side_reset = link_clear;

  // CROSSING REGISTERS
  logic [8:0]  write_gray_q;                    // core_clk
  logic [3:0]  frame_write_gray_q;              // core_clk
  // verilator lint_off MULTIDRIVEN
  logic [7:0][9:0] frame_entry_q;               // core_clk, a gate an entry
  // verilator lint_on MULTIDRIVEN
  logic [8:0]  read_gray_q;                     // phy_txclk
  logic [3:0]  frame_read_gray_q;               // phy_txclk
  logic        done_toggle_q;                   // phy_txclk
  logic [1:0]  done_status_q;                   // phy_txclk
  logic        cominit_toggle_q;                // phy_txclk
  logic        flush_ack_q;                     // phy_txclk
  logic        hold_toggle_q;                   // phy_txclk
  logic        withdraw_ack_q;                  // phy_txclk
  logic        release_toggle_q;                // core_clk

  // CORE SIDE SYNCHRONIZERS
  logic [8:0] read_gray_seen;
  logic [3:0] frame_read_gray_seen;
  logic       done_toggle_seen;
  logic       cominit_toggle_seen;
  logic       flush_ack_seen;
  logic       link_up_seen;
  logic       dev_present_seen;
  logic       prim_up_seen;
  logic       hold_seen;
  logic       withdraw_ack_seen;

  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_frame_read_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .d     (frame_read_gray_q[i]),
      .q     (frame_read_gray_seen[i])
    );
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_done_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (done_toggle_q),
    .q     (done_toggle_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_cominit_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (cominit_toggle_q),
    .q     (cominit_toggle_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_flush_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (flush_ack_q),
    .q     (flush_ack_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_link_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (link_up_level),
    .q     (link_up_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_dev_present_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (dev_present_level),
    .q     (dev_present_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_prim_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (prim_up_level),
    .q     (prim_up_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_hold_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (hold_toggle_q),
    .q     (hold_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_withdraw_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (withdraw_ack_q),
    .q     (withdraw_ack_seen)
  );

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic core_in_reset;
  logic txclk_in_reset;

  assign core_in_reset  = !core_rst_sync_n;
  assign txclk_in_reset = !txclk_rst_sync_n;

  // CORE SIDE WRITES
  logic [8:0]  read_visible_q;
  logic [3:0]  frame_read_visible_q;
  logic [8:0]  fill_ptr_q;
  logic [3:0]  frame_fill_q;
  logic        ready_q;
  logic [8:0]  free_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        done_delay_q;
  logic        done_last_q;
  logic        cominit_delay_q;
  logic        cominit_last_q;
  logic        tx_done_q;
  logic [1:0]  tx_done_status_q;
  logic        cominit_event_q;
  logic [3:0]  pending_fis_q;
  logic        link_up_q;
  logic        dev_present_q;
  logic        link_path_up_q;

  logic [8:0]  used_pairs;
  logic [3:0]  used_frames;
  logic        accept;
  logic        accept_eof;
  logic        link_done;
  logic        drained;

  assign used_pairs  = fill_ptr_q - read_visible_q;
  assign used_frames = frame_fill_q - frame_read_visible_q;
  assign accept      = tx_pair_valid & ready_q;
  assign accept_eof  = accept & tx_pair_eof;
  assign link_done   = done_delay_q ^ done_last_q;
  assign drained     = flush_ack_seen & (read_visible_q == fill_ptr_q) & (frame_read_visible_q == frame_fill_q);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_visible_q       <= '0;
      frame_read_visible_q <= '0;
      write_gray_q         <= '0;
      frame_write_gray_q   <= '0;
      ready_q              <= 1'b0;
      free_q               <= '0;
      write_enable_q       <= 1'b0;
      done_delay_q         <= 1'b0;
      done_last_q          <= 1'b0;
      cominit_delay_q      <= 1'b0;
      cominit_last_q       <= 1'b0;
      tx_done_q            <= 1'b0;
      tx_done_status_q     <= '0;
      cominit_event_q      <= 1'b0;
      link_up_q            <= 1'b0;
      dev_present_q        <= 1'b0;
      link_path_up_q       <= 1'b0;
    end else begin
      read_visible_q       <= from_gray9(read_gray_seen);
      frame_read_visible_q <= from_gray4(frame_read_gray_seen);
      // The detectors load both stages while the crossing is down, so a toggle
      // that the link side clears just before its answer arrives is no event.
      done_delay_q         <= done_toggle_seen;
      done_last_q          <= core_clear ? done_toggle_seen : done_delay_q;
      cominit_delay_q      <= cominit_toggle_seen;
      cominit_last_q       <= core_clear ? cominit_toggle_seen : cominit_delay_q;
      link_up_q            <= link_up_seen & core_up;
      dev_present_q        <= dev_present_seen & core_up;
      link_path_up_q       <= prim_up_seen & core_up;
      tx_done_q            <= 1'b0;
      cominit_event_q      <= 1'b0;

      if (core_clear) begin
        write_gray_q       <= '0;
        frame_write_gray_q <= '0;
        ready_q            <= 1'b0;
        free_q             <= '0;
        write_enable_q     <= 1'b0;
        // A FIS lost with the link side's reset is reported as aborted.
        if (pending_fis_q != 4'd0) begin
          tx_done_q        <= 1'b1;
          tx_done_status_q <= 2'd2;
        end
      end else begin
        write_gray_q       <= to_gray9(fill_ptr_q);
        frame_write_gray_q <= to_gray4(frame_fill_q);
        write_enable_q     <= accept;
        ready_q            <= ~flush_req & (used_pairs <= 9'd254) & (used_frames <= 4'd6);
        free_q             <= 9'd256 - used_pairs - {8'd0, accept};
        cominit_event_q    <= cominit_delay_q ^ cominit_last_q;

        if (link_done) begin
          tx_done_q        <= 1'b1;
          tx_done_status_q <= done_status_q;
        end else if (flush_req && drained && pending_fis_q != 4'd0) begin
          tx_done_q        <= 1'b1;
          tx_done_status_q <= 2'd2;
        end
      end
    end
  end

  // Fill pointers
  logic fill_gclk;
  logic frame_fill_gclk;

  clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || core_clear | accept),
    .test_enable (scan_en),
    .gated_clk   (fill_gclk)
  );

  always_ff @(posedge fill_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fill_ptr_q <= '0;
    end else if (core_clear) begin
      fill_ptr_q <= '0;
    end else begin
      fill_ptr_q <= fill_ptr_q + 9'd1;
    end
  end

  clock_gate u_frame_fill_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || core_clear | accept_eof),
    .test_enable (scan_en),
    .gated_clk   (frame_fill_gclk)
  );

  always_ff @(posedge frame_fill_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      frame_fill_q <= '0;
    end else if (core_clear) begin
      frame_fill_q <= '0;
    end else begin
      frame_fill_q <= frame_fill_q + 4'd1;
    end
  end

  // Held frame release and withdrawal
  // The detector loads the seen toggle while the crossing is down, like
  // the done and COMINIT detectors.
  logic withdraw_finish;

  assign tx_hold          = core_up & (hold_seen ^ release_toggle_q);
  assign tx_withdraw_done = core_up & withdraw_ack_seen & (read_visible_q == fill_ptr_q)
                          & (frame_read_visible_q == frame_fill_q);
  assign withdraw_finish  = tx_withdraw_req & tx_withdraw_done;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      release_toggle_q <= 1'b0;
    end else if (core_clear) begin
      release_toggle_q <= hold_seen;
    end else if (tx_hold && tx_release) begin
      release_toggle_q <= ~release_toggle_q;
    end
  end

  // FIS on their way to the link
  logic pending_load;
  logic pending_gclk;

  assign pending_load = core_clear | (flush_req & drained) | withdraw_finish | (accept_eof & ~link_done)
                      | (~accept_eof & link_done & (pending_fis_q != 4'd0));

  clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_gclk)
  );

  always_ff @(posedge pending_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pending_fis_q <= '0;
    end else if (core_clear || (flush_req && drained) || withdraw_finish) begin
      pending_fis_q <= '0;
    end else if (accept_eof && !link_done) begin
      pending_fis_q <= pending_fis_q + 4'd1;
    end else begin
      pending_fis_q <= pending_fis_q - 4'd1;
    end
  end

  // Bank write address and data
  logic write_address_gclk;
  logic write_data_gclk;

  clock_gate u_write_address_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_address_gclk)
  );

  always_ff @(posedge write_address_gclk) begin
    write_address_q <= fill_ptr_q[7:0];
  end

  clock_gate u_write_data_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_gclk)
  );

  always_ff @(posedge write_data_gclk) begin
    write_data_q <= tx_pair_data;
  end

  assign tx_pair_ready  = ready_q;
  assign tx_free_pairs  = free_q;
  assign tx_done        = tx_done_q;
  assign tx_done_status = tx_done_status_q;
  assign cominit_event  = cominit_event_q;
  assign link_up        = link_up_q;
  assign dev_present    = dev_present_q;
  assign link_path_up   = link_path_up_q;
  assign flush_done     = core_up & flush_req & drained;

  // FRAME MARKS
  // The mark storage loads once per FIS. Each entry sits behind a gate of its
  // own, so that no entry needs a hold path.
  for (genvar i = 0; i < 8; i++) begin : g_frame_entry
    logic entry_gclk;

    clock_gate u_frame_gate (
      .clk         (core_clk),
      .enable      (accept_eof && frame_fill_q[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      frame_entry_q[i] <= {fill_ptr_q + 9'd1, tx_pair_dwords[0]};
    end
  end

  // LINK SIDE SYNCHRONIZERS
  logic [8:0] write_gray_seen;
  logic [3:0] frame_write_gray_seen;
  logic       flush_seen;
  logic       release_seen;
  logic       withdraw_seen;

  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (phy_txclk),
      .rst_n (txclk_rst_sync_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_frame_write_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (phy_txclk),
      .rst_n (txclk_rst_sync_n),
      .d     (frame_write_gray_q[i]),
      .q     (frame_write_gray_seen[i])
    );
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_flush_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (flush_req),
    .q     (flush_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_release_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (release_toggle_q),
    .q     (release_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_withdraw_sync (
    .clk   (phy_txclk),
    .rst_n (txclk_rst_sync_n),
    .d     (tx_withdraw_req),
    .q     (withdraw_seen)
  );

  // LINK SIDE READS
  // Every register below is cleared while the crossing is down, so a pointer
  // caught in the middle of the core side's reset is never acted on.
  logic [8:0]  write_visible_q;
  logic [3:0]  frame_write_visible_q;
  logic [8:0]  issue_ptr_q;
  logic [8:0]  pop_ptr_q;
  logic [3:0]  frame_read_q;
  logic        head_valid_q;
  logic [9:0]  head_q;
  logic        end_issued_q;
  logic        end_odd_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        read_eof_q;
  logic        macro_valid_q;
  logic        macro_eof_q;
  logic        out_valid_q;
  logic        out_eof_q;
  logic [63:0] out_data_q;
  logic        frame_ready_q;
  logic [2:0]  flush_delay_q;
  logic        hold_again_q;                    // a reception ended with a hold outstanding

  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic [8:0]  head_end;
  logic        pop;
  logic        out_load;
  logic        macro_next;
  logic        out_next;
  logic [8:0]  issue_next_ptr;
  logic        pair_available;
  logic        macro_full;
  logic        out_full;
  logic        issue;
  logic        issue_eof;
  logic        head_load;
  logic [8:0]  written_pairs;
  logic        held;
  logic        withdraw_go;
  logic        drain;

  // A frame waits after every reception until the core releases it. A
  // withdrawal drains the TX side like a flush, but only while the frame
  // is held, so that link control has not started it.
  assign held        = (hold_toggle_q ^ release_seen) | hold_again_q;
  assign withdraw_go = withdraw_seen & held;
  assign drain       = flush_seen | withdraw_go;

  assign head_end       = head_q[9:1];
  assign pop            = out_valid_q & pair_ready;
  assign out_load       = macro_valid_q & (~out_valid_q | pop);
  assign macro_next     = read_enable_q | (macro_valid_q & ~out_load);
  assign out_next       = out_load | (out_valid_q & ~pop);
  assign issue_next_ptr = issue_ptr_q + 9'd1;

  // The newest written pair of a FIS whose mark is not yet visible may
  // hold the pad dword, so it waits like on the receive side.
  assign pair_available = (issue_ptr_q != write_visible_q)
                        & (head_valid_q | (issue_next_ptr != write_visible_q));
  // The issue decision ignores this cycle's pop, which keeps link control's
  // decision out of the path and still reads a pair every three cycles.
  assign macro_full     = read_enable_q | (macro_valid_q & out_valid_q);
  assign out_full       = out_valid_q | macro_valid_q;
  assign issue          = link_side_up & ~drain & ~end_issued_q & pair_available & ~(macro_full & out_full);
  assign issue_eof      = head_valid_q & (issue_next_ptr == head_end);
  assign head_load      = ~head_valid_q & (frame_read_q != frame_write_visible_q);
  assign written_pairs  = write_visible_q - pop_ptr_q;

  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      write_visible_q       <= '0;
      frame_write_visible_q <= '0;
      read_gray_q           <= '0;
      frame_read_gray_q     <= '0;
      head_valid_q          <= 1'b0;
      end_issued_q          <= 1'b0;
      read_enable_q         <= 1'b0;
      macro_valid_q         <= 1'b0;
      out_valid_q           <= 1'b0;
      frame_ready_q         <= 1'b0;
      flush_delay_q         <= '0;
      flush_ack_q           <= 1'b0;
      hold_toggle_q         <= 1'b0;
      hold_again_q          <= 1'b0;
      withdraw_ack_q        <= 1'b0;
      done_toggle_q         <= 1'b0;
      done_status_q         <= '0;
      cominit_toggle_q      <= 1'b0;
    end else begin
      write_visible_q       <= from_gray9(write_gray_seen);
      frame_write_visible_q <= from_gray4(frame_write_gray_seen);
      read_gray_q           <= link_clear ? 9'd0 : to_gray9(pop_ptr_q);
      frame_read_gray_q     <= link_clear ? 4'd0 : to_gray4(frame_read_q);

      if (link_clear) begin
        head_valid_q     <= 1'b0;
        end_issued_q     <= 1'b0;
        read_enable_q    <= 1'b0;
        macro_valid_q    <= 1'b0;
        out_valid_q      <= 1'b0;
        frame_ready_q    <= 1'b0;
        flush_delay_q    <= '0;
        flush_ack_q      <= 1'b0;
        hold_toggle_q    <= 1'b0;
        hold_again_q     <= 1'b0;
        withdraw_ack_q   <= 1'b0;
        done_toggle_q    <= 1'b0;
        done_status_q    <= '0;
        cominit_toggle_q <= 1'b0;
      end else begin
        flush_delay_q <= {flush_delay_q[1:0], flush_seen & link_idle};
        flush_ack_q   <= (&flush_delay_q) & (pop_ptr_q == write_visible_q)
                       & (frame_read_q == frame_write_visible_q);

        // One hold request is outstanding at a time. A reception that ends
        // meanwhile raises the next one after the release.
        if (hold_toggle_q == release_seen) begin
          if (receive_end || hold_again_q) begin
            hold_toggle_q <= ~hold_toggle_q;
            hold_again_q  <= 1'b0;
          end
        end else if (receive_end) begin
          hold_again_q <= 1'b1;
        end
        withdraw_ack_q <= withdraw_go & (pop_ptr_q == write_visible_q)
                        & (frame_read_q == frame_write_visible_q);

        if (frame_done) begin
          done_toggle_q <= ~done_toggle_q;
          done_status_q <= frame_done_status;
        end
        if (cominit_seen) begin
          cominit_toggle_q <= ~cominit_toggle_q;
        end

        if (drain) begin
          head_valid_q  <= 1'b0;
          end_issued_q  <= 1'b0;
          read_enable_q <= 1'b0;
          macro_valid_q <= 1'b0;
          out_valid_q   <= 1'b0;
          frame_ready_q <= 1'b0;
        end else begin
          read_enable_q <= issue;
          macro_valid_q <= macro_next;
          out_valid_q   <= out_next;
          // The last pair of a FIS leaves with its end mark in this cycle,
          // so the frame is no longer ready behind it.
          frame_ready_q <= head_valid_q | (end_issued_q & ~(pop & out_eof_q))
                         | (written_pairs >= 9'(START_PAIRS));

          if (issue && issue_eof) begin
            head_valid_q <= 1'b0;
            end_issued_q <= 1'b1;
          end else if (head_load) begin
            head_valid_q <= 1'b1;
          end

          if (pop && out_eof_q) begin
            end_issued_q <= 1'b0;
          end
        end
      end
    end
  end

  // Read pointers
  // A flush drains one pair and one mark per cycle, so each pointer that
  // crosses still moves by a single Gray step.
  logic issue_gclk;
  logic pop_gclk;
  logic frame_read_gclk;

  clock_gate u_issue_gate (
    .clk         (phy_txclk),
    .enable      (txclk_in_reset || link_clear | drain | issue),
    .test_enable (scan_en),
    .gated_clk   (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      issue_ptr_q <= '0;
    end else if (link_clear) begin
      issue_ptr_q <= '0;
    end else if (drain) begin
      if (pop_ptr_q != write_visible_q) begin
        issue_ptr_q <= pop_ptr_q + 9'd1;
      end else begin
        issue_ptr_q <= pop_ptr_q;
      end
    end else begin
      issue_ptr_q <= issue_next_ptr;
    end
  end

  clock_gate u_pop_gate (
    .clk         (phy_txclk),
    .enable      (txclk_in_reset || link_clear | (drain & (pop_ptr_q != write_visible_q)) | (~drain & pop)),
    .test_enable (scan_en),
    .gated_clk   (pop_gclk)
  );

  always_ff @(posedge pop_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      pop_ptr_q <= '0;
    end else if (link_clear) begin
      pop_ptr_q <= '0;
    end else begin
      pop_ptr_q <= pop_ptr_q + 9'd1;
    end
  end

  clock_gate u_frame_read_gate (
    .clk         (phy_txclk),
    .enable      (txclk_in_reset || link_clear | (drain & (frame_read_q != frame_write_visible_q)) | (issue & issue_eof)),
    .test_enable (scan_en),
    .gated_clk   (frame_read_gclk)
  );

  always_ff @(posedge frame_read_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      frame_read_q <= '0;
    end else if (link_clear) begin
      frame_read_q <= '0;
    end else begin
      frame_read_q <= frame_read_q + 4'd1;
    end
  end

  always_ff @(posedge phy_txclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      macro_eof_q <= 1'b0;
      out_eof_q   <= 1'b0;
    end else begin
      if (read_enable_q) begin
        macro_eof_q <= read_eof_q;
      end
      if (out_load) begin
        out_eof_q <= macro_eof_q;
      end
    end
  end

  always_ff @(posedge phy_txclk) begin
    if (issue && issue_eof) begin
      end_odd_q <= head_q[0];
    end
  end

  // Macro read address
  logic read_gclk;

  clock_gate u_read_gate (
    .clk         (phy_txclk),
    .enable      (txclk_in_reset || issue),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge txclk_rst_sync_n) begin
    if (!txclk_rst_sync_n) begin
      read_eof_q <= 1'b0;
    end else begin
      read_eof_q <= issue_eof;
    end
  end

  always_ff @(posedge read_gclk) begin
    read_address_q <= issue_ptr_q[7:0];
  end

  // Frame mark at the head
  logic head_gclk;

  clock_gate u_head_gate (
    .clk         (phy_txclk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_q <= frame_entry_q[frame_read_q[2:0]];
  end

  // Output pair
  logic out_data_gclk;

  clock_gate u_out_data_gate (
    .clk         (phy_txclk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_data_gclk)
  );

  always_ff @(posedge out_data_gclk) begin
    out_data_q <= {bank1_read_data, bank0_read_data};
  end

  assign pair_valid  = out_valid_q;
  assign pair_data   = out_data_q;
  assign pair_eof    = out_eof_q;
  assign pair_odd    = end_odd_q;
  assign frame_ready = frame_ready_q & ~held;
  assign flush       = flush_seen;

  // BANKS
  // The core side only writes and the link side only reads.
  // verilator lint_off PINCONNECTEMPTY
  sram_2p_256x32 u_bank0 (
    .a_clk        (phy_txclk),
    .a_enable     (read_enable_q),
    .a_write      (1'b0),
    .a_address    (read_address_q),
    .a_write_data (32'd0),
    .a_read_data  (bank0_read_data),
    .b_clk        (core_clk),
    .b_enable     (write_enable_q),
    .b_write      (1'b1),
    .b_address    (write_address_q),
    .b_write_data (write_data_q[31:0]),
    .b_read_data  ()
  );

  sram_2p_256x32 u_bank1 (
    .a_clk        (phy_txclk),
    .a_enable     (read_enable_q),
    .a_write      (1'b0),
    .a_address    (read_address_q),
    .a_write_data (32'd0),
    .a_read_data  (bank1_read_data),
    .b_clk        (core_clk),
    .b_enable     (write_enable_q),
    .b_write      (1'b1),
    .b_address    (write_address_q),
    .b_write_data (write_data_q[63:32]),
    .b_read_data  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // POINTER CHECKS
  // Each pointer that crosses moves by at most one Gray step per cycle of
  // its own clock, except when its half is cleared. The resets are used
  // only to disable the assertions.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_rst_sync_n)
    $past(core_clear) || $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_rst_sync_n)
    $past(core_clear) || $countones(frame_write_gray_q ^ $past(frame_write_gray_q)) <= 1);
  assert property (@(posedge phy_txclk) disable iff (!txclk_rst_n || !txclk_rst_sync_n)
    $past(link_clear) || $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
  assert property (@(posedge phy_txclk) disable iff (!txclk_rst_n || !txclk_rst_sync_n)
    $past(link_clear) || $countones(frame_read_gray_q ^ $past(frame_read_gray_q)) <= 1);
  // verilator lint_on SYNCASYNCNET

endmodule
