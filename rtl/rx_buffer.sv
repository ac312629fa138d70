// Receive buffer of one port: FIS dwords from the link to the core in pairs.
module rx_buffer (
  input  logic        rxclk,
  input  logic        rxclk_rst_sync_n,
  input  logic        rxclk_rst_n,  // reset pin, for the checks only
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        core_rst_n,  // reset pin, for the checks only
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        dword_valid,
  input  logic [31:0] dword_data,
  input  logic        frame_end,
  input  logic [11:0] frame_dwords,
  input  logic        frame_good,
  output logic        frame_lost,
  input  logic        crc_error,
  input  logic        decode_error,
  input  logic        protocol_error,
  output logic        almost_full,
  output logic        rx_pair_valid,
  input  logic        rx_pair_ready,
  output logic [63:0] rx_pair_data,
  output logic        rx_pair_sof,
  output logic        rx_pair_eof,
  output logic [11:0] rx_pair_dwords,
  output logic        rx_pair_good,
  output logic [8:0]  rx_pairs_visible,
  output logic        rx_fis_complete,
  output logic        rx_next_valid,
  input  logic        rx_next_skip,
  output logic [13:0] rx_next_header,
  output logic        rx_next_end,
  output logic        rx_next_good,
  output logic [11:0] rx_next_dwords,
  output logic        rx_head_end,
  output logic        rx_head_good,
  output logic [11:0] rx_head_dwords,
  output logic [2:0]  serr_event,
  input  logic        flush_req,
  output logic        flush_done,
  output logic        core_up
);

  localparam int unsigned HIGH_WATER_PAIRS = 192;  // 384 dwords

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
  logic link_req;
  logic link_ack;
  logic link_clear;
  logic link_up;
  logic core_req;
  logic core_ack;
  logic core_clear;

  crossing_reset u_link_reset (
    .clk      (rxclk),
    .rst_n    (rxclk_rst_sync_n),
    .peer_req (core_req),
    .peer_ack (core_ack),
    .req      (link_req),
    .ack      (link_ack),
    .clear    (link_clear),
    .up       (link_up)
  );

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

  // CROSSING REGISTERS
  logic [8:0]  write_gray_q;                    // rxclk
  logic [3:0]  frame_write_gray_q;              // rxclk
  logic        flush_ack_q;                     // rxclk
  logic [2:0]  event_toggle_q;                  // rxclk
  // verilator lint_off MULTIDRIVEN
  logic [7:0][21:0] frame_entry_q;               // rxclk, a gate an entry
  // verilator lint_on MULTIDRIVEN
  logic [8:0]  read_gray_q;                     // core_clk
  logic [3:0]  frame_read_gray_q;               // core_clk

  // LINK SIDE SYNCHRONIZERS
  logic [8:0] read_gray_seen;
  logic [3:0] frame_read_gray_seen;
  logic       flush_seen;

  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (rxclk),
      .rst_n (rxclk_rst_sync_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_frame_read_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (rxclk),
      .rst_n (rxclk_rst_sync_n),
      .d     (frame_read_gray_q[i]),
      .q     (frame_read_gray_seen[i])
    );
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_flush_sync (
    .clk   (rxclk),
    .rst_n (rxclk_rst_sync_n),
    .d     (flush_req),
    .q     (flush_seen)
  );

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic rxclk_in_reset;
  logic core_in_reset;

  assign rxclk_in_reset = !rxclk_rst_sync_n;
  assign core_in_reset  = !core_rst_sync_n;

  // LINK SIDE WRITES
  logic [8:0]  read_visible_q;
  logic [3:0]  frame_read_visible_q;
  logic [8:0]  fill_ptr_q;                      // pair being filled
  logic [3:0]  frame_fill_q;
  logic        fis_open_q;
  logic        fis_dropped_q;                   // no frame mark will be written
  logic        fis_lost_q;                      // overflow, the mark says bad
  logic        fis_empty_q;
  logic        odd_q;
  logic        bank0_write_q;
  logic        bank1_write_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  flush_delay_q;
  logic        almost_full_q;

  logic [8:0]  used_pairs;
  logic [3:0]  used_frames;
  logic        stop;
  logic        accept_start;
  logic        accept_dword;
  logic        accept_end;
  logic        pad;
  logic [8:0]  end_ptr;
  logic [21:0] new_entry;

  assign used_pairs   = fill_ptr_q - read_visible_q;
  assign used_frames  = frame_fill_q - frame_read_visible_q;
  assign stop         = ~link_up | flush_seen;
  assign accept_start = frame_start & ~stop & ~used_pairs[8] & ~used_frames[3];
  assign accept_dword = dword_valid & fis_open_q & ~fis_dropped_q & ~fis_lost_q & ~stop;
  assign accept_end   = frame_end & fis_open_q & ~fis_dropped_q & ~stop;
  assign pad          = odd_q | fis_empty_q;
  assign end_ptr      = fill_ptr_q + {8'd0, pad};
  assign new_entry    = {end_ptr, frame_dwords, frame_good & ~fis_lost_q};
  assign frame_lost   = fis_dropped_q | fis_lost_q;

  always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      read_visible_q       <= '0;
      frame_read_visible_q <= '0;
      write_gray_q         <= '0;
      frame_write_gray_q   <= '0;
      fis_open_q           <= 1'b0;
      fis_dropped_q        <= 1'b0;
      fis_lost_q           <= 1'b0;
      fis_empty_q          <= 1'b0;
      odd_q                <= 1'b0;
      bank0_write_q        <= 1'b0;
      bank1_write_q        <= 1'b0;
      flush_delay_q        <= '0;
      flush_ack_q          <= 1'b0;
      almost_full_q        <= 1'b0;
    end else begin
      read_visible_q       <= from_gray9(read_gray_seen);
      frame_read_visible_q <= from_gray4(frame_read_gray_seen);
      bank0_write_q        <= 1'b0;
      bank1_write_q        <= 1'b0;

      // While the crossing is down the buffer reads as full, so link control
      // answers no X_RDY, and a frame that overlaps the clear ends with R_ERR.
      if (link_clear) begin
        write_gray_q       <= '0;
        frame_write_gray_q <= '0;
        fis_open_q         <= 1'b0;
        fis_dropped_q      <= 1'b1;
        fis_lost_q         <= 1'b0;
        odd_q              <= 1'b0;
        flush_delay_q      <= '0;
        flush_ack_q        <= 1'b0;
        almost_full_q      <= 1'b1;
      end else begin
        flush_delay_q      <= {flush_delay_q[2:0], flush_seen};
        flush_ack_q        <= &flush_delay_q;
        almost_full_q      <= (used_pairs >= 9'(HIGH_WATER_PAIRS)) | (used_frames >= 4'd7);

        if (frame_start) begin
          fis_open_q    <= 1'b1;
          fis_dropped_q <= ~accept_start;
          fis_lost_q    <= 1'b0;
          fis_empty_q   <= 1'b1;
          odd_q         <= 1'b0;
        end else if (frame_end) begin
          fis_open_q <= 1'b0;
          odd_q      <= 1'b0;
          if (accept_end) begin
            write_gray_q       <= to_gray9(end_ptr);
            frame_write_gray_q <= to_gray4(frame_fill_q + 4'd1);
          end
        end else if (stop && fis_open_q) begin
          fis_dropped_q <= 1'b1;
          odd_q         <= 1'b0;
        end else if (accept_dword) begin
          if (!odd_q) begin
            if (used_pairs[8]) begin
              fis_lost_q <= 1'b1;
            end else begin
              bank0_write_q <= 1'b1;
              odd_q         <= 1'b1;
              fis_empty_q   <= 1'b0;
            end
          end else begin
            bank1_write_q <= 1'b1;
            odd_q         <= 1'b0;
            write_gray_q  <= to_gray9(fill_ptr_q + 9'd1);
          end
        end
      end
    end
  end

  // Fill pointers
  logic fill_end;
  logic fill_pair;
  logic fill_gclk;
  logic frame_fill_gclk;

  assign fill_end  = ~frame_start & accept_end;
  assign fill_pair = ~frame_start & ~frame_end & accept_dword & odd_q;

  clock_gate u_fill_gate (
    .clk         (rxclk),
    .enable      (rxclk_in_reset || link_clear | fill_end | fill_pair),
    .test_enable (scan_en),
    .gated_clk   (fill_gclk)
  );

  always_ff @(posedge fill_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      fill_ptr_q <= '0;
    end else if (link_clear) begin
      fill_ptr_q <= '0;
    end else if (fill_end) begin
      fill_ptr_q <= end_ptr;
    end else begin
      fill_ptr_q <= fill_ptr_q + 9'd1;
    end
  end

  clock_gate u_frame_fill_gate (
    .clk         (rxclk),
    .enable      (rxclk_in_reset || link_clear | fill_end),
    .test_enable (scan_en),
    .gated_clk   (frame_fill_gclk)
  );

  always_ff @(posedge frame_fill_gclk or negedge rxclk_rst_sync_n) begin
    if (!rxclk_rst_sync_n) begin
      frame_fill_q <= '0;
    end else if (link_clear) begin
      frame_fill_q <= '0;
    end else begin
      frame_fill_q <= frame_fill_q + 4'd1;
    end
  end

  // Bank write address and data
  logic write_gclk;

  clock_gate u_write_gate (
    .clk         (rxclk),
    .enable      (accept_dword),
    .test_enable (scan_en),
    .gated_clk   (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_address_q <= fill_ptr_q[7:0];
    write_data_q    <= dword_data;
  end

  assign almost_full = almost_full_q;

  // FRAME MARKS
  // The mark storage loads once per FIS. Each entry sits behind a gate of its
  // own, so that no entry needs a hold path.
  for (genvar i = 0; i < 8; i++) begin : g_frame_entry
    logic entry_gclk;

    clock_gate u_frame_gate (
      .clk         (rxclk),
      .enable      (accept_end && frame_fill_q[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      frame_entry_q[i] <= new_entry;
    end
  end

  // ERROR EVENTS
  logic [2:0] event_in;
  logic [2:0] event_pending_q;
  logic [1:0] event_holdoff_q [3];

  assign event_in = {protocol_error, decode_error, crc_error};

  // Toggles are spaced by four cycles so that none is lost in the crossing.
  for (genvar i = 0; i < 3; i++) begin : g_event
    logic fire;

    assign fire = event_pending_q[i] & (event_holdoff_q[i] == 2'd0);

    always_ff @(posedge rxclk or negedge rxclk_rst_sync_n) begin
      if (!rxclk_rst_sync_n) begin
        event_pending_q[i] <= 1'b0;
        event_holdoff_q[i] <= '0;
        event_toggle_q[i]  <= 1'b0;
      end else if (link_clear) begin
        event_pending_q[i] <= 1'b0;
        event_holdoff_q[i] <= '0;
        event_toggle_q[i]  <= 1'b0;
      end else begin
        event_pending_q[i] <= (event_pending_q[i] | event_in[i]) & ~fire;
        if (fire) begin
          event_toggle_q[i]  <= ~event_toggle_q[i];
          event_holdoff_q[i] <= 2'd3;
        end else if (event_holdoff_q[i] != 2'd0) begin
          event_holdoff_q[i] <= event_holdoff_q[i] - 2'd1;
        end
      end
    end
  end

  // CORE SIDE SYNCHRONIZERS
  logic [8:0] write_gray_seen;
  logic [3:0] frame_write_gray_seen;
  logic       flush_ack_seen;
  logic [2:0] event_toggle_seen;

  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_frame_write_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .d     (frame_write_gray_q[i]),
      .q     (frame_write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_event_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_sync_n),
      .d     (event_toggle_q[i]),
      .q     (event_toggle_seen[i])
    );
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_flush_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (flush_ack_q),
    .q     (flush_ack_seen)
  );

  // CORE SIDE READS
  // Every register below is cleared while the crossing is down, so a pointer
  // caught in the middle of the link side's reset is never acted on.
  logic [8:0]  write_visible_q;
  logic [3:0]  frame_write_visible_q;
  logic [2:0]  event_delay_q;
  logic [2:0]  event_last_q;
  logic [2:0]  serr_event_q;
  logic [8:0]  issue_ptr_q;
  logic [8:0]  pop_ptr_q;
  logic [3:0]  frame_read_q;
  logic        head_valid_q;
  logic [21:0] head_q;
  logic        sof_next_q;
  logic        end_issued_q;
  logic [8:0]  end_ptr_q;
  logic [11:0] end_dwords_q;
  logic        end_good_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        read_sof_q;
  logic        read_eof_q;
  logic        macro_valid_q;
  logic        macro_sof_q;
  logic        macro_eof_q;
  logic        out_valid_q;
  logic        out_sof_q;
  logic        out_eof_q;
  logic [63:0] out_data_q;
  logic [8:0]  visible_q;
  logic        complete_q;                    // every pair of the FIS being read is visible
  logic        peek_done_q;                   // the first pair behind the head FIS was read
  logic        peek_read_q;                   // the macro reads that pair
  logic        peek_load_q;                   // that pair is at the macro output
  logic        next_valid_q;
  logic [13:0] next_header_q;
  logic        next_end_q;
  logic [12:0] next_mark_q;
  logic [2:0]  skip_count_q;                  // FIS that the look-ahead passed over
  logic [8:0]  skip_ptr_q;                    // first pair of the FIS behind them
  logic        redo_q;                        // the last pair, given up by a look-ahead read, is read again
  logic        redo_eof_q;

  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic [8:0]  head_end;
  logic        pop;
  logic        out_load;
  logic        macro_next;
  logic        out_next;
  logic [8:0]  issue_next_ptr;
  logic        pair_available;
  logic        issue;
  logic        issue_eof;
  logic        head_load;
  logic [8:0]  written_pairs;
  logic [8:0]  head_pairs;
  logic [8:0]  visible_pairs;
  logic [3:0]  frame_write_seen;
  logic        peek_want;
  logic        peek_issue;
  logic        peek_rewind;
  logic [8:0]  peek_address;
  logic [8:0]  peek_pairs;
  logic [3:0]  next_offset;
  logic        next_mark_now;
  logic [2:0]  next_frame;
  logic        head_done;
  logic        issue_last;

  assign head_end       = head_q[21:13];
  assign pop            = out_valid_q & rx_pair_ready;
  assign out_load       = macro_valid_q & (~out_valid_q | pop);
  assign macro_next     = (read_enable_q & ~peek_read_q) | (macro_valid_q & ~out_load);
  assign out_next       = out_load | (out_valid_q & ~pop);
  assign issue_next_ptr = issue_ptr_q + 9'd1;

  // The newest written pair of an open FIS may hold the pad dword, so it
  // waits until a later pair or the FIS's mark is visible.
  assign pair_available = (issue_ptr_q != write_visible_q)
                        & (head_valid_q | (issue_next_ptr != write_visible_q));
  assign issue          = core_up & ~flush_req & (end_issued_q ? redo_q : pair_available) & ~(macro_next & out_next)
                        & ~peek_want;
  assign issue_eof      = head_valid_q & ~end_issued_q & (issue_next_ptr == head_end);
  assign issue_last     = issue_eof | (end_issued_q & redo_eof_q);
  // The mark pointer is used straight from its synchronizer: what it loads
  // is registered again and cleared with the rest, so a pointer caught in
  // the link side's reset still never reaches an output.
  assign frame_write_seen = from_gray4(frame_write_gray_seen);
  assign head_load        = ~head_valid_q & (frame_read_q != frame_write_seen);

  assign written_pairs = write_visible_q - pop_ptr_q;
  assign head_pairs    = head_end - pop_ptr_q;

  always_comb begin
    if (end_issued_q) begin
      visible_pairs = end_ptr_q - pop_ptr_q;
    end else if (head_valid_q) begin
      visible_pairs = (head_pairs < written_pairs) ? head_pairs : written_pairs;
    end else if (written_pairs != 9'd0) begin
      visible_pairs = written_pairs - 9'd1;
    end else begin
      visible_pairs = '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_visible_q       <= '0;
      frame_write_visible_q <= '0;
      event_delay_q         <= '0;
      event_last_q          <= '0;
      serr_event_q          <= '0;
      read_gray_q           <= '0;
      frame_read_gray_q     <= '0;
      head_valid_q          <= 1'b0;
      end_issued_q          <= 1'b0;
      read_enable_q         <= 1'b0;
      macro_valid_q         <= 1'b0;
      out_valid_q           <= 1'b0;
      visible_q             <= '0;
      complete_q            <= 1'b0;
    end else begin
      write_visible_q       <= from_gray9(write_gray_seen);
      frame_write_visible_q <= from_gray4(frame_write_gray_seen);
      // The detector loads both stages while the crossing is down, so a toggle
      // that the link side clears just before its answer arrives is no event.
      event_delay_q         <= event_toggle_seen;
      event_last_q          <= core_clear ? event_toggle_seen : event_delay_q;
      serr_event_q          <= (event_delay_q ^ event_last_q) & {3{~core_clear}};
      read_gray_q           <= core_clear ? 9'd0 : to_gray9(pop_ptr_q);
      frame_read_gray_q     <= core_clear ? 4'd0 : to_gray4(frame_read_q);

      if (core_clear || flush_req) begin
        head_valid_q  <= 1'b0;
        end_issued_q  <= 1'b0;
        read_enable_q <= 1'b0;
        macro_valid_q <= 1'b0;
        out_valid_q   <= 1'b0;
        visible_q     <= '0;
        complete_q    <= 1'b0;
      end else begin
        read_enable_q <= issue | peek_issue;
        macro_valid_q <= macro_next & ~peek_rewind;
        out_valid_q   <= out_next;

        if (issue && issue_eof) begin
          head_valid_q <= 1'b0;
          end_issued_q <= 1'b1;
        end else if (head_load) begin
          head_valid_q <= 1'b1;
        end

        if (pop && out_eof_q) begin
          end_issued_q <= 1'b0;
          visible_q    <= '0;
          complete_q   <= 1'b0;
        end else begin
          visible_q <= visible_pairs - {8'd0, pop};
          complete_q <= end_issued_q | (head_valid_q & (written_pairs >= head_pairs));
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
    .clk         (core_clk),
    .enable      (core_in_reset || core_clear | flush_req | issue | peek_rewind),
    .test_enable (scan_en),
    .gated_clk   (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      issue_ptr_q <= '0;
      sof_next_q  <= 1'b1;
    end else if (core_clear) begin
      issue_ptr_q <= '0;
      sof_next_q  <= 1'b1;
    end else if (flush_req) begin
      sof_next_q <= 1'b1;
      if (pop_ptr_q != write_visible_q) begin
        issue_ptr_q <= pop_ptr_q + 9'd1;
      end else begin
        issue_ptr_q <= pop_ptr_q;
      end
    end else if (peek_rewind) begin
      issue_ptr_q <= issue_ptr_q - 9'd1;
      sof_next_q  <= macro_sof_q;
    end else begin
      issue_ptr_q <= issue_next_ptr;
      sof_next_q  <= issue_last;
    end
  end

  clock_gate u_pop_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || core_clear | (flush_req & (pop_ptr_q != write_visible_q)) | (~flush_req & pop)),
    .test_enable (scan_en),
    .gated_clk   (pop_gclk)
  );

  always_ff @(posedge pop_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pop_ptr_q <= '0;
    end else if (core_clear) begin
      pop_ptr_q <= '0;
    end else begin
      pop_ptr_q <= pop_ptr_q + 9'd1;
    end
  end

  clock_gate u_frame_read_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || core_clear | (flush_req & (frame_read_q != frame_write_visible_q)) | (issue & issue_eof)),
    .test_enable (scan_en),
    .gated_clk   (frame_read_gclk)
  );

  always_ff @(posedge frame_read_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      frame_read_q <= '0;
    end else if (core_clear) begin
      frame_read_q <= '0;
    end else begin
      frame_read_q <= frame_read_q + 4'd1;
    end
  end

  // Tags follow each pair through the macro and the output register.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      macro_sof_q <= 1'b0;
      macro_eof_q <= 1'b0;
      out_sof_q   <= 1'b0;
      out_eof_q   <= 1'b0;
    end else begin
      if (read_enable_q) begin
        macro_sof_q <= read_sof_q;
        macro_eof_q <= read_eof_q;
      end
      if (out_load) begin
        out_sof_q <= macro_sof_q;
        out_eof_q <= macro_eof_q;
      end
    end
  end

  // Macro read address
  logic read_gclk;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || issue || peek_issue),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_sof_q <= 1'b0;
      read_eof_q <= 1'b0;
    end else begin
      read_sof_q <= sof_next_q;
      read_eof_q <= issue_last;
    end
  end

  always_ff @(posedge read_gclk) begin
    read_address_q <= peek_issue ? peek_address[7:0] : issue_ptr_q[7:0];
  end

  // Frame mark at the head
  logic head_gclk;
  logic end_mark_gclk;

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_q <= frame_entry_q[frame_read_q[2:0]];
  end

  clock_gate u_end_mark_gate (
    .clk         (core_clk),
    .enable      (issue & issue_eof),
    .test_enable (scan_en),
    .gated_clk   (end_mark_gclk)
  );

  always_ff @(posedge end_mark_gclk) begin
    end_ptr_q    <= issue_next_ptr;
    end_dwords_q <= head_q[12:1];
    end_good_q   <= head_q[0];
  end

  // LOOK-AHEAD
  // While the head FIS waits, also once its last pair has been read, the
  // first pair of a FIS behind it is read once, so that the transport can
  // act on a DMA Setup FIS early. The read takes a cycle with no read in
  // flight, and a pair that waits in the macro stage is given up and read
  // again. That FIS's mark is passed on once visible. The transport may skip
  // a FIS whose mark is visible, and the look-ahead then moves to the FIS
  // behind it. When the head FIS's last pair is taken, a look-ahead that has
  // skipped keeps its place, and any other restarts, so no look-ahead read
  // starts in that cycle. The mark of the head FIS itself is passed on as
  // soon as it is loaded.
  assign head_done    = pop & out_eof_q;
  assign peek_address = (skip_count_q != 3'd0) ? skip_ptr_q : end_issued_q ? end_ptr_q : head_end;
  assign peek_pairs   = peek_address - pop_ptr_q;
  assign peek_want    = core_up & ~flush_req & (head_valid_q | end_issued_q) & ~peek_done_q & ~head_done
                      & (written_pairs > peek_pairs);
  assign peek_issue   = peek_want & ~read_enable_q;
  assign peek_rewind  = peek_issue & macro_valid_q & ~out_load;
  assign next_offset  = {3'd0, ~end_issued_q} + {1'b0, skip_count_q};
  assign next_frame   = frame_read_q[2:0] + next_offset[2:0];
  assign next_mark_now = ~next_end_q & (end_issued_q | head_valid_q)
                       & ((frame_write_seen - frame_read_q) > next_offset);

  logic next_header_gclk;
  logic next_mark_gclk;
  logic skip_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      peek_done_q  <= 1'b0;
      peek_read_q  <= 1'b0;
      peek_load_q  <= 1'b0;
      next_valid_q <= 1'b0;
      next_end_q   <= 1'b0;
    end else if (core_clear || flush_req || (head_done && skip_count_q == 3'd0) || rx_next_skip) begin
      peek_done_q  <= 1'b0;
      peek_read_q  <= 1'b0;
      peek_load_q  <= 1'b0;
      next_valid_q <= 1'b0;
      next_end_q   <= 1'b0;
    end else begin
      peek_read_q <= peek_issue;
      peek_load_q <= peek_read_q;
      if (peek_issue) begin
        peek_done_q <= 1'b1;
      end
      if (peek_load_q) begin
        next_valid_q <= 1'b1;
      end
      if (next_mark_now) begin
        next_end_q <= 1'b1;
      end
    end
  end

  clock_gate u_skip_gate (
    .clk         (core_clk),
    .enable      (core_in_reset || core_clear || flush_req || head_done || rx_next_skip),
    .test_enable (scan_en),
    .gated_clk   (skip_gclk)
  );

  always_ff @(posedge skip_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      skip_count_q <= 3'd0;
      skip_ptr_q   <= '0;
    end else if (core_clear || flush_req || (head_done && skip_count_q == 3'd0)) begin
      skip_count_q <= 3'd0;
    end else begin
      skip_count_q <= skip_count_q - {2'd0, head_done} + {2'd0, rx_next_skip};
      if (rx_next_skip) begin
        skip_ptr_q <= frame_entry_q[next_frame][21:13];
      end
    end
  end

  // Last pair read again
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      redo_q     <= 1'b0;
      redo_eof_q <= 1'b0;
    end else if (core_clear || flush_req) begin
      redo_q     <= 1'b0;
      redo_eof_q <= 1'b0;
    end else if (peek_rewind && end_issued_q) begin
      redo_q     <= 1'b1;
      redo_eof_q <= macro_eof_q;
    end else if (issue) begin
      redo_q     <= 1'b0;
    end
  end

  clock_gate u_next_header_gate (
    .clk         (core_clk),
    .enable      (peek_load_q),
    .test_enable (scan_en),
    .gated_clk   (next_header_gclk)
  );

  always_ff @(posedge next_header_gclk) begin
    next_header_q <= {bank1_read_data[4:0], bank0_read_data[13], bank0_read_data[7:0]};
  end

  clock_gate u_next_mark_gate (
    .clk         (core_clk),
    .enable      (next_mark_now),
    .test_enable (scan_en),
    .gated_clk   (next_mark_gclk)
  );

  always_ff @(posedge next_mark_gclk) begin
    next_mark_q <= frame_entry_q[next_frame][12:0];
  end

  assign rx_next_valid  = next_valid_q;
  assign rx_next_header = next_header_q;
  assign rx_next_end    = next_end_q;
  assign rx_next_good   = next_mark_q[0];
  assign rx_next_dwords = next_mark_q[12:1];
  assign rx_head_end    = end_issued_q | head_valid_q;
  assign rx_head_good   = end_issued_q ? end_good_q : head_q[0];
  assign rx_head_dwords = end_issued_q ? end_dwords_q : head_q[12:1];

  // Output pair
  logic out_data_gclk;

  clock_gate u_out_data_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_data_gclk)
  );

  always_ff @(posedge out_data_gclk) begin
    out_data_q <= {bank1_read_data, bank0_read_data};
  end

  assign rx_pair_valid    = out_valid_q;
  assign rx_pair_data     = out_data_q;
  assign rx_pair_sof      = out_sof_q;
  assign rx_pair_eof      = out_eof_q;
  assign rx_pair_dwords   = end_dwords_q;
  assign rx_pair_good     = end_good_q;
  assign rx_pairs_visible = visible_q;
  assign rx_fis_complete  = complete_q;
  assign serr_event       = serr_event_q;
  assign flush_done       = core_up & flush_req & flush_ack_seen
                          & (pop_ptr_q == write_visible_q) & (frame_read_q == frame_write_visible_q);

  // BANKS
  // The link side only writes and the core side only reads.
  // verilator lint_off PINCONNECTEMPTY
  sram_2p_256x32 u_bank0 (
    .a_clk        (rxclk),
    .a_enable     (bank0_write_q),
    .a_write      (1'b1),
    .a_address    (write_address_q),
    .a_write_data (write_data_q),
    .a_read_data  (),
    .b_clk        (core_clk),
    .b_enable     (read_enable_q),
    .b_write      (1'b0),
    .b_address    (read_address_q),
    .b_write_data (32'd0),
    .b_read_data  (bank0_read_data)
  );

  sram_2p_256x32 u_bank1 (
    .a_clk        (rxclk),
    .a_enable     (bank1_write_q),
    .a_write      (1'b1),
    .a_address    (write_address_q),
    .a_write_data (write_data_q),
    .a_read_data  (),
    .b_clk        (core_clk),
    .b_enable     (read_enable_q),
    .b_write      (1'b0),
    .b_address    (read_address_q),
    .b_write_data (32'd0),
    .b_read_data  (bank1_read_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // POINTER CHECKS
  // Each pointer that crosses moves by at most one Gray step per cycle of
  // its own clock, except when its half is cleared. The resets are used
  // only to disable the assertions.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge rxclk) disable iff (!rxclk_rst_n || !rxclk_rst_sync_n)
    $past(link_clear) || $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  assert property (@(posedge rxclk) disable iff (!rxclk_rst_n || !rxclk_rst_sync_n)
    $past(link_clear) || $countones(frame_write_gray_q ^ $past(frame_write_gray_q)) <= 1);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_rst_sync_n)
    $past(core_clear) || $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_rst_sync_n)
    $past(core_clear) || $countones(frame_read_gray_q ^ $past(frame_read_gray_q)) <= 1);
  // verilator lint_on SYNCASYNCNET

endmodule
