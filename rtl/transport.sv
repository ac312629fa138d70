// Transport layer of one port: FIS parse and build, received-FIS copies and tag context.
module transport (
  input  logic          core_clk,
  input  logic          core_rst_sync_n,
  input  logic          scan_en,

  // PORT LINK, RECEIVE
  input  logic          rx_pair_valid,
  output logic          rx_pair_ready,
  input  logic [63:0]   rx_pair_data,
  input  logic          rx_pair_sof,
  input  logic          rx_pair_eof,
  input  logic [11:0]   rx_pair_dwords,
  input  logic          rx_pair_good,
  input  logic [8:0]    rx_pairs_visible,
  input  logic          rx_fis_complete,
  input  logic          rx_receiving,
  input  logic          rx_next_valid,
  output logic          rx_next_skip,
  input  logic [13:0]   rx_next_header,
  input  logic          rx_next_end,
  input  logic          rx_next_good,
  input  logic [11:0]   rx_next_dwords,
  input  logic          rx_head_end,
  input  logic          rx_head_good,
  input  logic [11:0]   rx_head_dwords,

  // PORT LINK, TRANSMIT
  output logic          tx_pair_valid,
  input  logic          tx_pair_ready,
  output logic [63:0]   tx_pair_data,
  output logic          tx_pair_eof,
  output logic [11:0]   tx_pair_dwords,
  input  logic [8:0]    tx_free_pairs,
  input  logic          tx_done,
  input  logic [1:0]    tx_done_status,
  input  logic          tx_hold,
  output logic          tx_release,
  output logic          tx_withdraw_req,
  input  logic          tx_withdraw_done,

  // COMMAND ENGINE
  input  logic          cfis_valid,
  output logic          cfis_ready,
  input  logic [159:0]  cfis_data,
  input  logic [4:0]    cfis_slot,
  input  logic          cfis_ncq,
  input  logic          cfis_write,
  input  logic [15:0]   cfis_prdtl,
  input  logic [63:0]   cfis_ctba,
  output logic          cfis_sent,
  output logic          cfis_sent_ok,

  // PORT REGISTERS
  input  logic [63:0]   fb,
  input  logic          fre,
  input  logic          port_abort,
  input  logic [31:0]   ci,
  input  logic [31:0]   sact,
  output logic          transport_idle,
  output logic [31:0]   prdbc,
  output logic          ev_d2h,
  output logic [7:0]    ev_d2h_status,
  output logic [7:0]    ev_d2h_error,
  output logic          ev_d2h_irq,
  output logic [7:0]    ev_d2h_device,
  output logic [31:0]   ev_d2h_sig,
  output logic          ev_sdb,
  output logic [7:0]    ev_sdb_status,
  output logic [7:0]    ev_sdb_error,
  output logic          ev_sdb_irq,
  output logic [31:0]   ev_sdb_sactive,
  output logic          ev_pio,
  output logic [7:0]    ev_pio_status,
  output logic [7:0]    ev_pio_error,
  output logic [7:0]    ev_pio_e_status,
  output logic          ev_pio_irq,
  output logic [15:0]   ev_pio_count,
  output logic          ev_pio_dir,
  output logic          ev_dma,
  output logic          ev_dma_irq,
  output logic          ev_unknown,
  output logic [2:0]    ev_error,

  // AXI REQUESTER, FIS COPIES
  output logic          fis_req_valid,
  input  logic          fis_req_ready,
  output logic          fis_req_write,
  output logic [63:0]   fis_req_addr,
  output logic [7:0]    fis_req_len,
  output logic          fis_wd_valid,
  input  logic          fis_wd_ready,
  output logic [63:0]   fis_wd_data,
  output logic [7:0]    fis_wd_strb,
  output logic          fis_wd_last,
  input  logic          fis_rd_valid,
  input  logic [63:0]   fis_rd_data,
  input  logic          fis_rd_last,
  input  logic          fis_rd_err,
  input  logic          fis_b_valid,
  input  logic          fis_b_err,
  input  logic [5:0]    data_writes_open,
  input  logic          data_write_done,

  // PRD WALKER
  output logic          ctx_valid,
  input  logic          ctx_ready,
  output logic [63:0]   ctx_ctba,
  output logic [15:0]   ctx_prdtl,
  output logic [15:0]   ctx_index,
  output logic [21:0]   ctx_offset,
  output logic          ctx_dir,
  output logic          ctx_commit,
  output logic          ctx_cancel,
  output logic          ctx_next,
  input  logic          ahead_busy,
  input  logic [15:0]   pos_index,
  input  logic [21:0]   pos_offset,
  input  logic          pos_idle,

  // REALIGNER
  output logic          rxd_valid,
  input  logic          rxd_ready,
  output logic [63:0]   rxd_data,
  output logic [1:0]    rxd_count,
  output logic [11:0]   rxd_avail,
  input  logic          txd_valid,
  input  logic [63:0]   txd_data,
  input  logic [1:0]    txd_count,
  output logic [11:0]   txd_space,
  output logic [11:0]   txd_need,

  // TAG CONTEXT MEMORY
  output logic          context_read_valid,
  input  logic          context_read_ready,
  output logic [4:0]    context_read_tag,
  input  logic          context_read_done,
  input  logic [63:0]   context_read_word0,
  input  logic [63:0]   context_read_word1,
  output logic          context_write_valid,
  input  logic          context_write_ready,
  output logic [4:0]    context_write_tag,
  output logic          context_write_both,
  output logic [63:0]   context_write_word0,
  output logic [63:0]   context_write_word1,
  input  logic          context_idle
);

  // FIS TYPES
  localparam logic [7:0] TYPE_REGISTER_H2D = 8'h27;
  localparam logic [7:0] TYPE_REGISTER_D2H = 8'h34;
  localparam logic [7:0] TYPE_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] TYPE_DMA_SETUP = 8'h41;
  localparam logic [7:0] TYPE_DATA = 8'h46;
  localparam logic [7:0] TYPE_PIO_SETUP = 8'h5F;
  localparam logic [7:0] TYPE_SET_DEVICE_BITS = 8'hA1;

  localparam logic [11:0] DATA_FIS_MAX_DWORDS = 12'd2049;
  localparam logic [31:0] DATA_FIS_MAX_BYTES = 32'd8192;
  localparam logic [4:0] SETTLE_CYCLES = 5'd31;
  localparam logic [3:0] COPIES_MAX = 4'd15;

  typedef enum logic [2:0] {
    KIND_D2H,
    KIND_SDB,
    KIND_PIO,
    KIND_DMA_SETUP,
    KIND_ACTIVATE,
    KIND_UNKNOWN,
    KIND_DATA,
    KIND_BAD
  } kind_t;

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_REQUEST,
    RX_FIS,
    RX_PAD,
    RX_FINISH,
    RX_DATA,
    RX_DROP
  } rx_state_t;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_COMMAND,
    TX_ACCEPT,
    TX_COMMAND_WAIT,
    TX_DATA,
    TX_DATA_WAIT
  } tx_state_t;

  typedef enum logic [2:0] {
    CTX_IDLE,
    CTX_READ,
    CTX_HOLD,
    CTX_OFFER,
    CTX_TAKEN
  } ctx_state_t;

  // Copies never read through the requester bundle, the FIS area is 256-byte
  // aligned, a command table 128-byte aligned, and the context words have
  // reserved low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{fis_rd_valid, fis_rd_data, fis_rd_last, fis_rd_err, fb[7:0], cfis_ctba[6:0],
                           context_read_word0[5:0], context_read_word1[9:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // KIND TABLES
  function automatic logic [3:0] kind_beats(input kind_t kind);
    case (kind)
      KIND_D2H: kind_beats = 4'd3;
      KIND_SDB: kind_beats = 4'd1;
      KIND_PIO: kind_beats = 4'd3;
      KIND_DMA_SETUP: kind_beats = 4'd4;
      KIND_UNKNOWN: kind_beats = 4'd8;
      default: kind_beats = 4'd0;
    endcase
  endfunction

  function automatic logic [7:0] kind_offset(input kind_t kind);
    case (kind)
      KIND_DMA_SETUP: kind_offset = 8'h00;
      KIND_PIO: kind_offset = 8'h20;
      KIND_D2H: kind_offset = 8'h40;
      KIND_SDB: kind_offset = 8'h58;
      default: kind_offset = 8'h60;
    endcase
  endfunction

  function automatic logic kind_length_ok(input kind_t kind, input logic [11:0] dwords);
    case (kind)
      KIND_D2H: kind_length_ok = (dwords == 12'd5);
      KIND_SDB: kind_length_ok = (dwords == 12'd2);
      KIND_PIO: kind_length_ok = (dwords == 12'd5);
      KIND_DMA_SETUP: kind_length_ok = (dwords == 12'd7);
      KIND_ACTIVATE: kind_length_ok = (dwords == 12'd1);
      KIND_UNKNOWN: kind_length_ok = (dwords <= 12'd16);
      default: kind_length_ok = 1'b0;
    endcase
  endfunction

  kind_t offered_kind;
  logic  offered_empty;

  // A FIS that ended before any of its dwords was stored arrives as one
  // pair of stale data, so it has no type and is dropped.
  assign offered_empty = rx_pair_sof && rx_pair_eof && (rx_pair_dwords == 12'd0);

  always_comb begin
    case (rx_pair_data[7:0])
      TYPE_REGISTER_D2H: offered_kind = KIND_D2H;
      TYPE_SET_DEVICE_BITS: offered_kind = KIND_SDB;
      TYPE_PIO_SETUP: offered_kind = KIND_PIO;
      TYPE_DMA_SETUP: offered_kind = KIND_DMA_SETUP;
      TYPE_DMA_ACTIVATE: offered_kind = KIND_ACTIVATE;
      TYPE_DATA: offered_kind = KIND_DATA;
      TYPE_REGISTER_H2D: offered_kind = KIND_BAD;
      default: offered_kind = KIND_UNKNOWN;
    endcase
    if (offered_empty) begin
      offered_kind = KIND_BAD;
    end
  end

  // STATE
  rx_state_t   rx_state;
  tx_state_t   tx_state;
  ctx_state_t  ctx_state;

  kind_t       fis_kind;
  logic        fis_copy;
  logic [3:0]  copy_beats;
  logic [3:0]  beats_loaded;
  logic [3:0]  pair_index;
  logic        fis_crc_bad;
  logic        fis_length_bad;
  logic [4:0]  settle_count;
  logic [8:0]  visible_seen;
  logic [3:0]  copies_open;      // copy requests without a write response
  logic [6:3]  copy_offset;      // FIS area offsets are 8-byte multiples below 128

  logic        slot_pending;     // D2H, SDB, PIO or unknown event held
  kind_t       slot_kind;
  logic [7:0]  slot_status;
  logic [7:0]  slot_error;
  logic        slot_irq;
  logic        slot_dir;
  logic [31:0] slot_dword1;
  logic [15:0] slot_dword3;      // bits 31:24 and 7:0 of dword 3
  logic [15:0] slot_dword4;

  logic        parse_pending;    // parsed FIS waiting for the event slot
  kind_t       parse_kind;
  logic [7:0]  parse_status;
  logic [7:0]  parse_error;
  logic        parse_irq;
  logic        parse_dir;
  logic [31:0] parse_dword1;
  logic [15:0] parse_dword3;
  logic [15:0] parse_dword4;

  logic        dma_event_pending;
  logic        dma_event_irq;
  logic [2:0]  dma_flags;        // A, I, D
  // Every pair loads on its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0] dma_pair;     // whole DMA Setup, D2H, SDB or PIO FIS for its copy
  // verilator lint_on MULTIDRIVEN
  logic        dma_copy_pending;
  logic        dma_copy_requested;
  logic [1:0]  dma_copy_beat;
  logic        request_is_dma;
  logic        fis_fre;
  logic        verdict_good;
  logic        verdict_bad;

  logic [4:0]  ctx_tag;
  logic        context_current;  // committed context that data FIS may use
  logic        early_q;          // context read ahead of its DMA Setup FIS
  logic        early_tried_q;    // the FIS behind the head was looked at
  logic        early_good_q;     // that FIS's mark is good and seven dwords long
  logic        next_ok_q;        // the held context's tag is not the current one
  logic        next_up_q;        // ctx_next was raised for the held context
  logic [31:0] tag_outstanding;  // issued and still in PxCI or PxSACT
  logic [4:0]  current_tag;
  logic [15:0] current_prdtl;

  logic        writeback_owed;   // a data FIS ended, progress not yet taken

  logic        data_request;
  logic        request_stray;    // no context current or coming
  logic        pio_stray;        // PIO Setup with no context current or coming
  logic [31:0] bytes_left;
  logic        prdbc_enable;
  logic [2:0]  prdbc_step;       // payload dwords moved in the last cycle

  logic [1:0]  fifo_entries;
  logic [2:0]  fifo_dwords;
  logic [63:0] head_data;
  logic [1:0]  head_count;
  logic        head_last;
  logic [63:0] spare_data;
  logic [1:0]  spare_count;
  logic        spare_last;

  logic [1:0]  command_pair;
  logic        carry_valid;
  logic [31:0] carry_dword;
  logic [11:0] tx_left;          // FIS dwords not yet in the pair register
  logic [11:0] tx_fis_dwords;
  logic        command_resend;   // withdrawn command FIS still to go
  logic        withdraw_busy;

  // RECEIVE CONTROL
  logic        rx_pop;
  logic        fis_start;
  logic        dma_start;
  logic        command_start;
  logic        data_start;
  logic        fis_eof_pop;
  logic        wd_load;
  logic [63:0] wd_load_data;
  logic [7:0]  wd_load_strb;
  logic        fifo_push;
  logic [63:0] push_data;
  logic [1:0]  push_count;
  logic        drop_error;
  logic        data_end_error_crc;
  logic        data_end_error_length;
  logic        slot_free_kind;
  logic        copy_issue;
  logic        fifo_room;
  logic [3:0]  beats_after;
  logic        stream_copy;
  logic        stream_busy;
  logic        finish_ok;
  logic        early_start;
  logic        early_head;
  logic        early_match;
  logic        dma_match;
  logic        early_cancel;
  logic        early_block;
  logic        early_pass;
  logic        early_drop;
  logic        head_bad;
  logic        dma_taken;
  logic        next_mark_good;
  logic        head_mark_good;
  logic        mark_good_now;
  logic        ahead_state;
  logic        next_passes;
  logic        head_passes;

  assign fifo_room = (fifo_entries != 2'd2);
  assign slot_free_kind = (offered_kind == KIND_D2H) || (offered_kind == KIND_SDB) ||
                          (offered_kind == KIND_PIO) || (offered_kind == KIND_UNKNOWN);
  // A FIS of a known type is popped at link pace into dma_pair and copied
  // from there once its CRC and length are known to be good, so a dropped
  // FIS is never copied, and the eof mark of a DMA Setup, with ctx_commit,
  // is never held back behind write data. Only an unknown FIS streams its
  // copy before its end is known.
  assign stream_copy = fre && (offered_kind == KIND_UNKNOWN);
  assign stream_busy = fis_copy && (((rx_state == RX_REQUEST) && fis_req_valid) || (rx_state == RX_FIS) ||
                                    (rx_state == RX_PAD));
  assign copy_issue = !fis_req_valid && (copies_open != COPIES_MAX) && !dma_copy_pending &&
                      (({5'd0, copy_beats} <= rx_pairs_visible) || (rx_pair_valid && rx_pair_eof) ||
                       rx_fis_complete || (settle_count == SETTLE_CYCLES));
  assign beats_after = beats_loaded + 4'd1;
  assign finish_ok = (rx_state == RX_FINISH) && !fis_crc_bad && !fis_length_bad;

  always_comb begin
    rx_pair_ready = 1'b0;
    fis_start = 1'b0;
    dma_start = 1'b0;
    fis_eof_pop = 1'b0;
    wd_load = 1'b0;
    wd_load_data = rx_pair_data;
    wd_load_strb = 8'hFF;
    fifo_push = 1'b0;
    push_data = rx_pair_data;
    push_count = 2'd2;
    drop_error = 1'b0;
    data_end_error_crc = 1'b0;
    data_end_error_length = 1'b0;

    if (!port_abort) begin
      case (rx_state)
        RX_IDLE: begin
          if (rx_pair_valid && rx_pair_sof && !early_block && !early_drop) begin
            if (offered_kind == KIND_DMA_SETUP) begin
              dma_start = (ctx_state == CTX_IDLE) && context_read_ready && !dma_copy_pending && !command_start &&
                          (tx_state != TX_COMMAND) && (tx_state != TX_ACCEPT) && !ahead_busy;
              fis_start = dma_start || dma_match;
            end else if (slot_free_kind) begin
              fis_start = !parse_pending && !dma_copy_pending;
            end else if (offered_kind == KIND_ACTIVATE) begin
              fis_start = 1'b1;
            end
          end
        end

        RX_FIS: begin
          if (fis_copy && (beats_loaded != copy_beats)) begin
            rx_pair_ready = !fis_wd_valid;
            wd_load = rx_pair_valid && !fis_wd_valid;
            if (rx_pair_eof && rx_pair_dwords[0]) begin
              wd_load_strb = 8'h0F;
            end
          end else begin
            rx_pair_ready = 1'b1;
          end
          fis_eof_pop = rx_pair_valid && rx_pair_ready && rx_pair_eof;
        end

        RX_PAD: begin
          wd_load = !fis_wd_valid;
          wd_load_data = 64'd0;
          wd_load_strb = 8'h00;
        end

        RX_DATA: begin
          rx_pair_ready = fifo_room;
          if (rx_pair_sof) begin
            push_data = {32'd0, rx_pair_data[63:32]};
            push_count = 2'd1;
          end else if (rx_pair_eof && rx_pair_dwords[0]) begin
            push_count = 2'd1;
          end
          fifo_push = rx_pair_valid && fifo_room && !(rx_pair_sof && rx_pair_eof && (rx_pair_dwords <= 12'd1));
          if (rx_pair_valid && fifo_room && rx_pair_eof) begin
            data_end_error_crc = !rx_pair_good;
            data_end_error_length = rx_pair_dwords > DATA_FIS_MAX_DWORDS;
          end
        end

        RX_DROP: begin
          rx_pair_ready = 1'b1;
          drop_error = rx_pair_valid && rx_pair_eof;
        end

        default: begin
        end
      endcase
    end
  end

  assign rx_pop = rx_pair_valid && rx_pair_ready;

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !core_rst_sync_n;

  // RECEIVE STATE
  logic fis_gclk;
  logic beats_gclk;
  logic pair_index_gclk;
  logic settle_gclk;
  logic visible_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rx_state <= RX_IDLE;
      fis_crc_bad <= 1'b0;
      fis_length_bad <= 1'b0;
    end else if (port_abort) begin
      rx_state <= RX_IDLE;
    end else begin
      case (rx_state)
        RX_IDLE: begin
          if (rx_pair_valid && !rx_pair_sof) begin
            rx_state <= RX_DROP;
          end else if (early_block) begin
            rx_state <= RX_IDLE;
          end else if (early_drop) begin
            rx_state <= RX_DROP;
          end else if (rx_pair_valid && (offered_kind == KIND_BAD)) begin
            rx_state <= RX_DROP;
          end else if (rx_pair_valid && (offered_kind == KIND_DATA)) begin
            if (context_current) begin
              rx_state <= RX_DATA;
            end else if (ctx_state == CTX_IDLE) begin
              rx_state <= RX_DROP;
            end
          end else if (fis_start) begin
            rx_state <= stream_copy ? RX_REQUEST : RX_FIS;
          end
        end

        RX_REQUEST: begin
          if (fis_req_valid && fis_req_ready) begin
            rx_state <= RX_FIS;
          end
        end

        RX_FIS: begin
          if (fis_eof_pop) begin
            fis_crc_bad <= !rx_pair_good;
            fis_length_bad <= !kind_length_ok(fis_kind, rx_pair_dwords);
            if (fis_copy && ((wd_load ? beats_after : beats_loaded) != copy_beats)) begin
              rx_state <= RX_PAD;
            end else begin
              rx_state <= RX_FINISH;
            end
          end
        end

        RX_PAD: begin
          if (wd_load && (beats_after == copy_beats)) begin
            rx_state <= RX_FINISH;
          end
        end

        RX_FINISH: begin
          rx_state <= RX_IDLE;
        end

        RX_DATA: begin
          if (rx_pop && rx_pair_eof) begin
            rx_state <= RX_IDLE;
          end
        end

        RX_DROP: begin
          if (rx_pop && rx_pair_eof) begin
            rx_state <= RX_IDLE;
          end
        end

        default: begin
          rx_state <= RX_IDLE;
        end
      endcase
    end
  end

  // FIS kind and copy
  clock_gate u_fis_gate (
    .clk         (core_clk),
    .enable      (in_reset || fis_start),
    .test_enable (scan_en),
    .gated_clk   (fis_gclk)
  );

  always_ff @(posedge fis_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fis_kind <= KIND_BAD;
      fis_copy <= 1'b0;
      fis_fre <= 1'b0;
      copy_beats <= 4'd0;
    end else begin
      fis_kind <= offered_kind;
      fis_fre <= fre;
      fis_copy <= stream_copy;
      copy_beats <= kind_beats(offered_kind);
    end
  end

  // Copy beats and pair index
  clock_gate u_beats_gate (
    .clk         (core_clk),
    .enable      (in_reset || port_abort || (rx_state == RX_IDLE) ||
                  (((rx_state == RX_FIS) || (rx_state == RX_PAD)) && wd_load)),
    .test_enable (scan_en),
    .gated_clk   (beats_gclk)
  );

  always_ff @(posedge beats_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      beats_loaded <= 4'd0;
    end else if (port_abort || (rx_state == RX_IDLE)) begin
      beats_loaded <= 4'd0;
    end else begin
      beats_loaded <= beats_after;
    end
  end

  clock_gate u_pair_index_gate (
    .clk         (core_clk),
    .enable      (in_reset || port_abort || (rx_state == RX_IDLE) ||
                  ((rx_state == RX_FIS) && rx_pop && (pair_index != 4'd15))),
    .test_enable (scan_en),
    .gated_clk   (pair_index_gclk)
  );

  always_ff @(posedge pair_index_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pair_index <= 4'd0;
    end else if (port_abort || (rx_state == RX_IDLE)) begin
      pair_index <= 4'd0;
    end else begin
      pair_index <= pair_index + 4'd1;
    end
  end

  // Copy request timer
  clock_gate u_settle_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && ((rx_state == RX_IDLE) || ((rx_state == RX_REQUEST) &&
                   ((rx_pairs_visible != visible_seen) || (settle_count != SETTLE_CYCLES)))))),
    .test_enable (scan_en),
    .gated_clk   (settle_gclk)
  );

  always_ff @(posedge settle_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      settle_count <= 5'd0;
    end else if ((rx_state == RX_IDLE) || (rx_pairs_visible != visible_seen)) begin
      settle_count <= 5'd0;
    end else begin
      settle_count <= settle_count + 5'd1;
    end
  end

  clock_gate u_visible_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && ((rx_state == RX_IDLE) || (rx_state == RX_REQUEST)))),
    .test_enable (scan_en),
    .gated_clk   (visible_gclk)
  );

  always_ff @(posedge visible_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      visible_seen <= 9'd0;
    end else begin
      visible_seen <= rx_pairs_visible;
    end
  end

  // FIELD CAPTURE
  logic capture_slot;
  logic capture_dma;
  logic parse_pair0_gclk;
  logic parse_dword3_gclk;
  logic parse_dword4_gclk;

  assign capture_slot = rx_pop && (rx_state == RX_FIS) &&
                        ((fis_kind == KIND_D2H) || (fis_kind == KIND_SDB) || (fis_kind == KIND_PIO));
  assign capture_dma = (rx_pop && (rx_state == RX_FIS) && (fis_kind == KIND_DMA_SETUP)) || (capture_slot && fis_fre);

  clock_gate u_parse_pair0_gate (
    .clk         (core_clk),
    .enable      (capture_slot && (pair_index == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (parse_pair0_gclk)
  );

  always_ff @(posedge parse_pair0_gclk) begin
    parse_status <= rx_pair_data[23:16];
    parse_error <= rx_pair_data[31:24];
    parse_irq <= rx_pair_data[14];
    parse_dir <= rx_pair_data[13];
    parse_dword1 <= rx_pair_data[63:32];
  end

  clock_gate u_parse_dword3_gate (
    .clk         (core_clk),
    .enable      (capture_slot && (pair_index == 4'd1)),
    .test_enable (scan_en),
    .gated_clk   (parse_dword3_gclk)
  );

  always_ff @(posedge parse_dword3_gclk) begin
    parse_dword3 <= {rx_pair_data[63:56], rx_pair_data[39:32]};
  end

  clock_gate u_parse_dword4_gate (
    .clk         (core_clk),
    .enable      (capture_slot && (pair_index == 4'd2)),
    .test_enable (scan_en),
    .gated_clk   (parse_dword4_gclk)
  );

  always_ff @(posedge parse_dword4_gclk) begin
    parse_dword4 <= rx_pair_data[15:0];
  end

  for (genvar i = 0; i < 4; i++) begin : g_dma_pair
    logic dma_pair_gclk;

    clock_gate u_dma_pair_gate (
      .clk         (core_clk),
      .enable      (capture_dma && (pair_index == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (dma_pair_gclk)
    );

    always_ff @(posedge dma_pair_gclk) begin
      dma_pair[i] <= rx_pair_data;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      dma_flags <= 3'd0;
    end else if (dma_taken) begin
      dma_flags <= {rx_pair_data[15], rx_pair_data[14], rx_pair_data[13]};
    end
  end

  // COPY REQUEST AND WRITE DATA
  kind_t held_kind;
  logic  held_last;
  logic  dma_copy_start;
  logic  dma_wd_load;
  logic  copy_request_gclk;
  logic  copy_strobe_gclk;
  logic  copy_data_gclk;
  logic  copies_gclk;

  // The held copy takes its kind from its own type byte, because fis_kind
  // moves on with a DMA Activate taken while the copy waits.
  always_comb begin
    case (dma_pair[0][7:0])
      TYPE_REGISTER_D2H: held_kind = KIND_D2H;
      TYPE_SET_DEVICE_BITS: held_kind = KIND_SDB;
      TYPE_PIO_SETUP: held_kind = KIND_PIO;
      default: held_kind = KIND_DMA_SETUP;
    endcase
  end

  assign held_last = (dma_copy_beat == 2'(kind_beats(held_kind) - 4'd1));

  assign dma_copy_start = dma_copy_pending && !dma_copy_requested && !fis_req_valid && !stream_busy &&
                          (copies_open != COPIES_MAX);
  assign dma_wd_load = dma_copy_requested && !fis_wd_valid;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fis_req_valid <= 1'b0;
      fis_wd_valid <= 1'b0;
      dma_copy_pending <= 1'b0;
      dma_copy_requested <= 1'b0;
      dma_copy_beat <= 2'd0;
    end else if (port_abort) begin
      fis_req_valid <= 1'b0;
      fis_wd_valid <= 1'b0;
      dma_copy_pending <= 1'b0;
      dma_copy_requested <= 1'b0;
      dma_copy_beat <= 2'd0;
    end else begin
      if (fis_req_valid && fis_req_ready) begin
        fis_req_valid <= 1'b0;
      end else if (dma_copy_start || ((rx_state == RX_REQUEST) && copy_issue)) begin
        fis_req_valid <= 1'b1;
      end

      if (finish_ok && fis_fre && (fis_kind != KIND_UNKNOWN) && (kind_beats(fis_kind) != 4'd0)) begin
        dma_copy_pending <= 1'b1;
      end else if (dma_wd_load && held_last) begin
        dma_copy_pending <= 1'b0;
      end

      if (fis_req_valid && fis_req_ready && request_is_dma) begin
        dma_copy_requested <= 1'b1;
      end else if (dma_wd_load && held_last) begin
        dma_copy_requested <= 1'b0;
      end

      if (dma_wd_load) begin
        dma_copy_beat <= held_last ? 2'd0 : dma_copy_beat + 2'd1;
      end

      if (dma_wd_load || wd_load) begin
        fis_wd_valid <= 1'b1;
      end else if (fis_wd_ready) begin
        fis_wd_valid <= 1'b0;
      end
    end
  end

  // Copy request fields
  // The length of a copy is 8 beats at most, so its top four bits are clear.
  clock_gate u_copy_request_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && !(fis_req_valid && fis_req_ready) &&
                   (dma_copy_start || ((rx_state == RX_REQUEST) && copy_issue)))),
    .test_enable (scan_en),
    .gated_clk   (copy_request_gclk)
  );

  always_ff @(posedge copy_request_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      copy_offset <= 4'd0;
      fis_req_len[3:0] <= 4'd0;
      request_is_dma <= 1'b0;
    end else if (dma_copy_start) begin
      copy_offset <= 4'(kind_offset(held_kind) >> 3);
      fis_req_len[3:0] <= kind_beats(held_kind) - 4'd1;
      request_is_dma <= 1'b1;
    end else begin
      copy_offset <= 4'(kind_offset(fis_kind) >> 3);
      fis_req_len[3:0] <= copy_beats - 4'd1;
      request_is_dma <= 1'b0;
    end
  end

  assign fis_req_len[7:4] = 4'd0;

  // Copy write beats
  clock_gate u_copy_strobe_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && (dma_wd_load || wd_load))),
    .test_enable (scan_en),
    .gated_clk   (copy_strobe_gclk)
  );

  always_ff @(posedge copy_strobe_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fis_wd_last <= 1'b0;
      fis_wd_strb <= 8'd0;
    end else if (dma_wd_load) begin
      fis_wd_strb <= (held_last && (held_kind != KIND_SDB)) ? 8'h0F : 8'hFF;
      fis_wd_last <= held_last;
    end else begin
      fis_wd_strb <= wd_load_strb;
      fis_wd_last <= (beats_after == copy_beats);
    end
  end

  clock_gate u_copy_data_gate (
    .clk         (core_clk),
    .enable      (dma_wd_load || wd_load),
    .test_enable (scan_en),
    .gated_clk   (copy_data_gclk)
  );

  always_ff @(posedge copy_data_gclk) begin
    if (dma_wd_load) begin
      fis_wd_data <= dma_pair[dma_copy_beat];
    end else begin
      fis_wd_data <= wd_load_data;
    end
  end

  // Copies without a write response
  clock_gate u_copies_gate (
    .clk         (core_clk),
    .enable      (in_reset || port_abort || ((fis_req_valid && fis_req_ready) != fis_b_valid)),
    .test_enable (scan_en),
    .gated_clk   (copies_gclk)
  );

  always_ff @(posedge copies_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      copies_open <= 4'd0;
    end else if (port_abort) begin
      copies_open <= 4'd0;
    end else if (fis_req_valid && fis_req_ready) begin
      copies_open <= copies_open + 4'd1;
    end else begin
      copies_open <= copies_open - 4'd1;
    end
  end

  // PxFB may change only while FIS receive is off, so the request address
  // takes its upper bits straight from the port register.
  assign fis_req_write = 1'b1;
  assign fis_req_addr = {fb[63:8], 1'b0, copy_offset, 3'd0};

  // EVENTS
  logic       copies_clear;
  logic       payload_drained;
  logic       slot_fire;
  logic       slot_free;
  logic       parse_done;
  logic       slot_load;
  logic       dma_load;
  logic       dma_fire;
  logic       parse_counted;       // parse_writes_owed holds its count
  logic [5:0] parse_writes_owed;   // earlier data bursts without a response
  logic [5:0] parse_owed_next;
  logic       slot_counted;
  logic [5:0] slot_writes_owed;
  logic       dma_counted;
  logic [5:0] dma_writes_owed;
  logic       parse_owed_gclk;
  logic       slot_owed_gclk;
  logic       dma_owed_gclk;
  logic       slot_dwords_gclk;
  logic       slot_status_gclk;

  // A parsed FIS waits in its own registers while the slot holds the event
  // before it, so that the FIS behind it, often a DMA Setup, is not held up
  // for a whole write response time. The slot is refilled only after the
  // event pulse, which reads the event fields straight from the slot.
  assign copies_clear = (copies_open == 4'd0) && !dma_copy_pending;
  assign payload_drained = (fifo_entries == 2'd0) && pos_idle;
  assign slot_fire = slot_pending && slot_counted && (slot_writes_owed == 6'd0) && copies_clear;
  assign slot_free = !slot_pending;
  assign parse_done = finish_ok && ((fis_kind == KIND_D2H) || (fis_kind == KIND_SDB) ||
                                    ((fis_kind == KIND_PIO) && !pio_stray) || (fis_kind == KIND_UNKNOWN));
  assign slot_load = (parse_done || parse_pending) && slot_free;
  assign dma_load = finish_ok && (fis_kind == KIND_DMA_SETUP);
  assign dma_fire = dma_event_pending && dma_counted && (dma_writes_owed == 6'd0) && copies_clear;

  // EARLIER DATA WRITES
  // An event waits only for the data bursts of the port that were open when
  // its FIS ended. The count is taken once the payload FIFO is empty and the
  // walker idle, because only then has every earlier dword a granted burst.
  // Responses are then counted off, and they return in order on the data ID.
  // A parsed FIS keeps its count when it moves into the slot.
  assign parse_owed_next = parse_writes_owed - {5'd0, data_write_done && (parse_writes_owed != 6'd0)};

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      parse_counted <= 1'b0;
      slot_counted <= 1'b0;
      dma_counted <= 1'b0;
    end else if (port_abort) begin
      parse_counted <= 1'b0;
      slot_counted <= 1'b0;
      dma_counted <= 1'b0;
    end else begin
      if (parse_done || (parse_pending && !parse_counted)) begin
        parse_counted <= payload_drained;
      end

      if (slot_load && parse_pending && parse_counted) begin
        slot_counted <= 1'b1;
      end else if (slot_load || (slot_pending && !slot_counted)) begin
        slot_counted <= payload_drained;
      end

      if (dma_load || (dma_event_pending && !dma_counted)) begin
        dma_counted <= payload_drained;
      end
    end
  end

  clock_gate u_parse_owed_gate (
    .clk         (core_clk),
    .enable      (in_reset || !port_abort),
    .test_enable (scan_en),
    .gated_clk   (parse_owed_gclk)
  );

  always_ff @(posedge parse_owed_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      parse_writes_owed <= 6'd0;
    end else if (parse_done || (parse_pending && !parse_counted)) begin
      parse_writes_owed <= data_writes_open;
    end else begin
      parse_writes_owed <= parse_owed_next;
    end
  end

  clock_gate u_slot_owed_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && (slot_load || (slot_pending && !slot_counted) ||
                                   (data_write_done && (slot_writes_owed != 6'd0))))),
    .test_enable (scan_en),
    .gated_clk   (slot_owed_gclk)
  );

  always_ff @(posedge slot_owed_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      slot_writes_owed <= 6'd0;
    end else if (slot_load && parse_pending && parse_counted) begin
      slot_writes_owed <= parse_owed_next;
    end else if (slot_load || (slot_pending && !slot_counted)) begin
      slot_writes_owed <= data_writes_open;
    end else begin
      slot_writes_owed <= slot_writes_owed - 6'd1;
    end
  end

  clock_gate u_dma_owed_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && (dma_load || (dma_event_pending && !dma_counted) ||
                                   (data_write_done && (dma_writes_owed != 6'd0))))),
    .test_enable (scan_en),
    .gated_clk   (dma_owed_gclk)
  );

  always_ff @(posedge dma_owed_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      dma_writes_owed <= 6'd0;
    end else if (dma_load || (dma_event_pending && !dma_counted)) begin
      dma_writes_owed <= data_writes_open;
    end else begin
      dma_writes_owed <= dma_writes_owed - 6'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      parse_pending <= 1'b0;
      parse_kind <= KIND_BAD;
    end else if (port_abort) begin
      parse_pending <= 1'b0;
    end else begin
      if (parse_done) begin
        parse_kind <= fis_kind;
      end
      if (parse_done && !slot_free) begin
        parse_pending <= 1'b1;
      end else if (slot_load) begin
        parse_pending <= 1'b0;
      end
    end
  end

  // Event slot fields
  // The 82 flops that load with the slot take two gates.
  clock_gate u_slot_dwords_gate (
    .clk         (core_clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_dwords_gclk)
  );

  always_ff @(posedge slot_dwords_gclk) begin
    slot_dword1 <= parse_dword1;
    slot_dword3 <= parse_dword3;
    slot_dword4 <= parse_dword4;
  end

  clock_gate u_slot_status_gate (
    .clk         (core_clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_status_gclk)
  );

  always_ff @(posedge slot_status_gclk) begin
    slot_status <= parse_status;
    slot_error <= parse_error;
    slot_irq <= parse_irq;
    slot_dir <= parse_dir;
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      slot_pending <= 1'b0;
      slot_kind <= KIND_BAD;
      dma_event_pending <= 1'b0;
      dma_event_irq <= 1'b0;
      ev_d2h <= 1'b0;
      ev_sdb <= 1'b0;
      ev_pio <= 1'b0;
      ev_unknown <= 1'b0;
      ev_dma <= 1'b0;
      ev_dma_irq <= 1'b0;
    end else begin
      ev_d2h <= 1'b0;
      ev_sdb <= 1'b0;
      ev_pio <= 1'b0;
      ev_unknown <= 1'b0;
      ev_dma <= 1'b0;
      if (port_abort) begin
        slot_pending <= 1'b0;
        dma_event_pending <= 1'b0;
        dma_event_irq <= 1'b0;
      end else begin
        if (slot_fire) begin
          ev_d2h <= (slot_kind == KIND_D2H);
          ev_sdb <= (slot_kind == KIND_SDB);
          ev_pio <= (slot_kind == KIND_PIO);
          ev_unknown <= (slot_kind == KIND_UNKNOWN);
        end

        if (slot_fire) begin
          slot_pending <= 1'b0;
        end else if (slot_load) begin
          slot_pending <= 1'b1;
          slot_kind <= parse_pending ? parse_kind : fis_kind;
        end

        if (dma_load) begin
          dma_event_pending <= 1'b1;
          dma_event_irq <= dma_event_irq || dma_flags[1];
        end else if (dma_fire) begin
          dma_event_pending <= 1'b0;
          dma_event_irq <= 1'b0;
          ev_dma <= 1'b1;
          ev_dma_irq <= dma_event_irq;
        end
      end
    end
  end

  assign ev_d2h_status = slot_status;
  assign ev_d2h_error = slot_error;
  assign ev_d2h_irq = slot_irq;
  assign ev_d2h_device = slot_dword1[31:24];
  assign ev_d2h_sig = {slot_dword1[23:0], slot_dword3[7:0]};
  assign ev_sdb_status = {1'b0, slot_status[6:4], 1'b0, slot_status[2:0]};
  assign ev_sdb_error = slot_error;
  assign ev_sdb_irq = slot_irq;
  assign ev_sdb_sactive = slot_dword1;
  assign ev_pio_status = slot_status;
  assign ev_pio_error = slot_error;
  assign ev_pio_e_status = slot_dword3[15:8];
  assign ev_pio_irq = slot_irq;
  assign ev_pio_count = slot_dword4;
  assign ev_pio_dir = slot_dir;

  // CONTEXT OFFER
  logic        context_load;
  logic        context_invalid;
  logic        dma_eof_offered;
  logic        eof_good_now;
  logic        eof_bad_now;
  logic        writeback_take;
  logic        command_accept;
  logic        commit_now;
  logic        cancel_now;
  logic        taken_now;
  logic        context_from_command;
  logic        context_progress;
  logic        ctx_tag_gclk;
  logic        current_gclk;
  logic        ctx_ctba_gclk;
  logic        ctx_prdtl_gclk;
  logic        ctx_position_gclk;

  assign command_accept = cfis_valid && cfis_ready;
  assign context_load = (ctx_state == CTX_READ) && context_read_done;
  assign context_invalid = !tag_outstanding[ctx_tag] || (context_read_word0[6] != ctx_dir);
  assign dma_eof_offered = (rx_state == RX_FIS) && (fis_kind == KIND_DMA_SETUP) && rx_pair_valid && rx_pair_eof &&
                           !verdict_good && !verdict_bad;
  assign eof_good_now = dma_eof_offered && rx_pair_good && (rx_pair_dwords == 12'd7);
  assign eof_bad_now = dma_eof_offered && !eof_good_now;
  assign taken_now = (ctx_state == CTX_TAKEN) || ((ctx_state == CTX_OFFER) && ctx_ready);
  assign commit_now = !port_abort && taken_now && (verdict_good || eof_good_now);
  assign cancel_now = !port_abort && taken_now && (verdict_bad || eof_bad_now);

  // LOOK-AHEAD CONTEXT
  // A DMA Setup FIS that waits in the RX buffer behind a Data FIS whose
  // payload has not drained, or behind a FIS being dropped, has its context
  // read at once. The look-ahead passes over FIS whose mark is bad and over
  // Data, Set Device Bits, Register D2H and unknown FIS. In order, those pass
  // the head with the context held, a bad one dropped, and the DMA Setup FIS
  // then finds its context. Any other FIS at the head drops the held context
  // first. No context is read while the walker's read-ahead request waits
  // (ahead_busy), since that request takes its address from the context
  // registers.
  assign ahead_state = (rx_state == RX_DATA) || (rx_state == RX_DROP);
  assign next_passes = (rx_next_dwords != 12'd0) &&
                       ((rx_next_header[7:0] == TYPE_DATA) || (rx_next_header[7:0] == TYPE_SET_DEVICE_BITS) ||
                        (rx_next_header[7:0] == TYPE_REGISTER_D2H) ||
                        ((rx_next_header[7:0] != TYPE_PIO_SETUP) && (rx_next_header[7:0] != TYPE_DMA_SETUP) &&
                         (rx_next_header[7:0] != TYPE_DMA_ACTIVATE) && (rx_next_header[7:0] != TYPE_REGISTER_H2D)));
  assign head_passes = (offered_kind == KIND_SDB) || (offered_kind == KIND_D2H) || (offered_kind == KIND_UNKNOWN);
  assign rx_next_skip = !port_abort && ahead_state && rx_next_valid && rx_next_end && (!rx_next_good || next_passes);
  assign early_start = !port_abort && ahead_state && rx_next_valid &&
                       (rx_next_header[7:0] == TYPE_DMA_SETUP) && !(rx_next_end && !rx_next_good) &&
                       !early_tried_q && (ctx_state == CTX_IDLE) && context_current &&
                       (rx_next_header[13:9] != current_tag) && context_read_ready && !ahead_busy && !command_start &&
                       (tx_state != TX_COMMAND) && (tx_state != TX_ACCEPT) && !data_request;
  assign early_head = early_q && (rx_state == RX_IDLE) && rx_pair_valid && rx_pair_sof;
  assign head_bad = rx_head_end && !rx_head_good;
  assign early_drop = early_head && head_bad && (offered_kind != KIND_DATA);
  assign early_pass = early_head && (((offered_kind == KIND_DATA) && context_current) || head_bad || head_passes);
  assign early_match = (offered_kind == KIND_DMA_SETUP) && (rx_pair_data[36:32] == ctx_tag) &&
                       (rx_pair_data[13] == ctx_dir) && tag_outstanding[ctx_tag] && !head_bad;
  assign dma_match = !port_abort && early_head && (ctx_state == CTX_HOLD) && early_match && !dma_copy_pending &&
                     !command_start && (tx_state != TX_COMMAND) && (tx_state != TX_ACCEPT);
  assign early_cancel = !port_abort && early_head && (ctx_state == CTX_HOLD) && !early_match && !early_pass;
  assign early_block = early_head && !dma_match && !early_pass;
  assign dma_taken = dma_start || dma_match;

  // A held context for another tag is passed to the walker as the next one
  // once its FIS's mark is good, so that the walker can fetch its first PRD
  // entry while the current tag's payload still drains. Once raised it stays
  // up through the cycle in which the payload has drained and the offer is
  // not yet made, or the walker would drop that entry.
  assign next_mark_good = rx_next_end && rx_next_good && (rx_next_dwords == 12'd7);
  assign head_mark_good = rx_head_end && rx_head_good && (rx_head_dwords == 12'd7);
  assign mark_good_now = (rx_state == RX_FIS) && (fis_kind == KIND_DMA_SETUP) && head_mark_good && !verdict_bad;
  assign ctx_next = next_ok_q && (((ctx_state == CTX_HOLD) &&
                                   (early_q || writeback_owed || (fifo_entries != 2'd0) || next_up_q) &&
                                   (early_q ? early_good_q : (verdict_good || mark_good_now))) ||
                                  ((ctx_state == CTX_OFFER) && (verdict_good || mark_good_now)));

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      early_q <= 1'b0;
      early_tried_q <= 1'b0;
      early_good_q <= 1'b0;
      next_ok_q <= 1'b0;
      next_up_q <= 1'b0;
    end else if (port_abort) begin
      early_q <= 1'b0;
      early_tried_q <= 1'b0;
      early_good_q <= 1'b0;
      next_ok_q <= 1'b0;
      next_up_q <= 1'b0;
    end else begin
      next_up_q <= ctx_next && (ctx_state == CTX_HOLD);

      if (early_start) begin
        early_q <= 1'b1;
      end else if (dma_match || early_cancel || (context_load && context_invalid)) begin
        early_q <= 1'b0;
      end

      if (!rx_next_valid || rx_next_skip) begin
        early_tried_q <= 1'b0;
      end else if (early_start) begin
        early_tried_q <= 1'b1;
      end

      if (early_start) begin
        early_good_q <= 1'b0;
      end else if (early_q && rx_next_valid && next_mark_good &&
                   (rx_next_header[7:0] == TYPE_DMA_SETUP) && (rx_next_header[13:9] == ctx_tag) &&
                   (rx_next_header[8] == ctx_dir)) begin
        early_good_q <= 1'b1;
      end

      if (context_load) begin
        next_ok_q <= (ctx_tag != current_tag);
      end else if (context_from_command) begin
        next_ok_q <= 1'b0;
      end
    end
  end

  // Progress is taken once the walker is idle after the last payload dword
  // and goes straight into the tag-context memory, whose bypass covers a
  // later read. It is never taken while a context read is in flight, because
  // a write in the cycle of read_done would be missed by both that bypass
  // and the update in CTX_HOLD. It also waits while a command FIS is being
  // written, which keeps the memory free for the issue write.
  assign writeback_take = writeback_owed && pos_idle && context_write_ready && !port_abort &&
                          (ctx_state != CTX_READ) && (tx_state != TX_COMMAND) && (tx_state != TX_ACCEPT);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ctx_state <= CTX_IDLE;
      ctx_commit <= 1'b0;
      ctx_cancel <= 1'b0;
      verdict_good <= 1'b0;
      verdict_bad <= 1'b0;
      context_current <= 1'b0;
    end else if (port_abort) begin
      ctx_state <= CTX_IDLE;
      ctx_commit <= 1'b0;
      ctx_cancel <= 1'b0;
      verdict_good <= 1'b0;
      verdict_bad <= 1'b0;
      context_current <= 1'b0;
    end else begin
      ctx_commit <= commit_now;
      ctx_cancel <= cancel_now;

      if (dma_start) begin
        verdict_good <= 1'b0;
        verdict_bad <= 1'b0;
      end else if (dma_match) begin
        verdict_good <= early_good_q || head_mark_good;
        verdict_bad <= 1'b0;
      end else if (command_accept && !cfis_ncq) begin
        verdict_good <= 1'b1;
        verdict_bad <= 1'b0;
      end else if (eof_good_now) begin
        verdict_good <= 1'b1;
      end else if (eof_bad_now) begin
        verdict_bad <= 1'b1;
      end

      if (dma_taken || (command_accept && !cfis_ncq)) begin
        context_current <= 1'b0;
      end else if (commit_now) begin
        context_current <= 1'b1;
      end else if (!tag_outstanding[current_tag]) begin
        context_current <= 1'b0;
      end

      case (ctx_state)
        CTX_IDLE: begin
          if (dma_start || early_start) begin
            ctx_state <= CTX_READ;
          end else if (command_accept && !cfis_ncq) begin
            ctx_state <= CTX_HOLD;
          end
        end

        CTX_READ: begin
          if (context_read_done) begin
            ctx_state <= context_invalid ? CTX_IDLE : CTX_HOLD;
          end
        end

        // The offer also waits for the payload FIFO to drain, because the
        // tail of the last Data FIS can sit there before its write-back is
        // owed, and the walker would then start from stale progress.
        CTX_HOLD: begin
          if (early_cancel) begin
            ctx_state <= CTX_IDLE;
          end else if (early_q) begin
            ctx_state <= CTX_HOLD;
          end else if (verdict_bad || eof_bad_now) begin
            ctx_state <= CTX_IDLE;
          end else if (!writeback_owed && (fifo_entries == 2'd0)) begin
            ctx_state <= CTX_OFFER;
          end
        end

        CTX_OFFER: begin
          if (commit_now || cancel_now) begin
            ctx_state <= CTX_IDLE;
          end else if (ctx_ready) begin
            ctx_state <= CTX_TAKEN;
          end
        end

        CTX_TAKEN: begin
          if (commit_now || cancel_now) begin
            ctx_state <= CTX_IDLE;
          end
        end

        default: begin
          ctx_state <= CTX_IDLE;
        end
      endcase
    end
  end

  // Context tag and the committed context
  clock_gate u_ctx_tag_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && (ctx_state == CTX_IDLE) &&
                               (dma_start || early_start || (command_accept && !cfis_ncq)))),
    .test_enable (scan_en),
    .gated_clk   (ctx_tag_gclk)
  );

  always_ff @(posedge ctx_tag_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ctx_tag <= 5'd0;
      ctx_dir <= 1'b0;
    end else if (dma_start) begin
      ctx_tag <= rx_pair_data[36:32];
      ctx_dir <= rx_pair_data[13];
    end else if (early_start) begin
      ctx_tag <= rx_next_header[13:9];
      ctx_dir <= rx_next_header[8];
    end else begin
      ctx_tag <= cfis_slot;
      ctx_dir <= !cfis_write;
    end
  end

  clock_gate u_current_gate (
    .clk         (core_clk),
    .enable      (in_reset || commit_now),
    .test_enable (scan_en),
    .gated_clk   (current_gclk)
  );

  always_ff @(posedge current_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      current_tag <= 5'd0;
      current_prdtl <= 16'd0;
    end else begin
      current_tag <= ctx_tag;
      current_prdtl <= ctx_prdtl;
    end
  end

  // Offered context
  // The table base and PRD count load together, 80 flops on two gates.
  assign context_from_command = (ctx_state == CTX_IDLE) && !dma_start && !early_start && command_accept && !cfis_ncq;
  assign context_progress = (ctx_state == CTX_HOLD) && writeback_take && (current_tag == ctx_tag);

  clock_gate u_ctx_ctba_gate (
    .clk         (core_clk),
    .enable      (context_from_command || context_load),
    .test_enable (scan_en),
    .gated_clk   (ctx_ctba_gclk)
  );

  always_ff @(posedge ctx_ctba_gclk) begin
    if (context_from_command) begin
      ctx_ctba <= {cfis_ctba[63:7], 7'd0};
    end else begin
      ctx_ctba <= {context_read_word0[63:7], 7'd0};
    end
  end

  clock_gate u_ctx_prdtl_gate (
    .clk         (core_clk),
    .enable      (context_from_command || context_load),
    .test_enable (scan_en),
    .gated_clk   (ctx_prdtl_gclk)
  );

  always_ff @(posedge ctx_prdtl_gclk) begin
    if (context_from_command) begin
      ctx_prdtl <= cfis_prdtl;
    end else begin
      ctx_prdtl <= context_read_word1[63:48];
    end
  end

  clock_gate u_ctx_position_gate (
    .clk         (core_clk),
    .enable      (context_from_command || context_load || context_progress),
    .test_enable (scan_en),
    .gated_clk   (ctx_position_gclk)
  );

  always_ff @(posedge ctx_position_gclk) begin
    if (context_from_command) begin
      ctx_index <= 16'd0;
      ctx_offset <= 22'd0;
    end else if (context_load) begin
      ctx_index <= context_read_word1[47:32];
      ctx_offset <= context_read_word1[31:10];
    end else begin
      ctx_index <= pos_index;
      ctx_offset <= pos_offset;
    end
  end

  assign ctx_valid = (ctx_state == CTX_OFFER);
  assign context_read_valid = dma_start || early_start;
  assign context_read_tag = early_start ? rx_next_header[13:9] : rx_pair_data[36:32];

  // ERROR EVENTS
  // A FIS with a bad CRC is only dropped, so an error of its type, length or
  // tag is raised only with a good verdict. The context of a DMA Setup is
  // read before its end, and a refused context waits here for the verdict.
  logic tx_error;
  logic context_error;
  logic context_refused;
  logic data_result_owed;        // a host Data FIS still owes its link result

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      context_refused <= 1'b0;
    end else if (port_abort || dma_taken || eof_good_now || eof_bad_now) begin
      context_refused <= 1'b0;
    end else if (context_load && context_invalid && !early_q && !verdict_good && !verdict_bad) begin
      context_refused <= 1'b1;
    end
  end

  assign context_error = (context_load && context_invalid && !early_q && (verdict_good || eof_good_now)) ||
                         (context_refused && eof_good_now);

  // The device may end a Data FIS while it still fills the TX buffer, and a
  // frame in WTRM still gets its R_OK or R_ERR after a port abort, so the
  // claim on the result outlives the transmit state until the abort ends.
  // An aborted result during an abort is the abort's own flush.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      data_result_owed <= 1'b0;
    end else if (data_start) begin
      data_result_owed <= 1'b1;
    end else if (tx_done || (!port_abort && (tx_state == TX_IDLE))) begin
      data_result_owed <= 1'b0;
    end
  end

  assign tx_error = data_result_owed && tx_done &&
                    ((tx_done_status == 2'd1) || ((tx_done_status == 2'd2) && !port_abort));

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ev_error <= 3'd0;
    end else begin
      ev_error[0] <= ((drop_error || data_end_error_length) && rx_pair_good) ||
                     ((rx_state == RX_FINISH) && !fis_crc_bad && fis_length_bad) || context_error ||
                     ((tx_state == TX_IDLE) && !withdraw_busy && data_request && context_current &&
                      (bytes_left == 32'd0)) ||
                     request_stray || pio_stray;
      ev_error[1] <= (drop_error && !rx_pair_good) || data_end_error_crc ||
                     ((rx_state == RX_FINISH) && fis_crc_bad) || tx_error;
      ev_error[2] <= fis_b_valid && fis_b_err;
    end
  end

  // PROGRESS WRITE-BACK AND ISSUE WRITE
  logic payload_end_rx;
  logic payload_end_tx;
  logic issue_write;

  assign issue_write = command_accept && !port_abort;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      writeback_owed <= 1'b0;
    end else if (port_abort) begin
      writeback_owed <= 1'b0;
    end else if (issue_write && (cfis_slot == current_tag)) begin
      writeback_owed <= 1'b0;
    end else if (payload_end_rx || payload_end_tx) begin
      writeback_owed <= 1'b1;
    end else if (writeback_take) begin
      writeback_owed <= 1'b0;
    end
  end

  assign context_write_valid = issue_write || writeback_take;
  assign context_write_tag = issue_write ? cfis_slot : current_tag;
  assign context_write_both = issue_write;
  assign context_write_word0 = {cfis_ctba[63:7], !cfis_write, 1'b1, 5'd0};
  assign context_write_word1 = issue_write ? {cfis_prdtl, 16'd0, 22'd0, 10'd0} :
                                              {current_prdtl, pos_index, pos_offset, 10'd0};

  // Outstanding tags
  // A tag has a context from its issue write only while its PxCI or PxSACT
  // bit is set, because the valid bit of context word 0 stays set after the
  // command completes.
  logic tag_outstanding_gclk;

  clock_gate u_tag_outstanding_gate (
    .clk         (core_clk),
    .enable      (in_reset || issue_write || ((tag_outstanding & ~(ci | sact)) != 32'd0)),
    .test_enable (scan_en),
    .gated_clk   (tag_outstanding_gclk)
  );

  always_ff @(posedge tag_outstanding_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tag_outstanding <= 32'd0;
    end else begin
      tag_outstanding <= (tag_outstanding & (ci | sact)) | (issue_write ? (32'd1 << cfis_slot) : 32'd0);
    end
  end

  // DEVICE-TO-HOST PAYLOAD
  logic        fifo_pop;
  logic [2:0]  fifo_dwords_next;
  logic        spare_load;
  logic        head_data_gclk;
  logic        spare_gclk;
  logic        spare_data_gclk;

  assign fifo_pop = rxd_valid && rxd_ready;
  assign payload_end_rx = fifo_pop && head_last;

  assign spare_load = (fifo_entries == 2'd1) && fifo_push && !fifo_pop;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fifo_entries <= 2'd0;
      fifo_dwords <= 3'd0;
      head_count <= 2'd0;
      head_last <= 1'b0;
    end else if (port_abort) begin
      fifo_entries <= 2'd0;
      fifo_dwords <= 3'd0;
    end else begin
      fifo_entries <= fifo_entries + {1'b0, fifo_push} - {1'b0, fifo_pop};
      fifo_dwords <= fifo_dwords_next;
      if ((fifo_entries == 2'd0) || ((fifo_entries == 2'd1) && fifo_pop)) begin
        if (fifo_push) begin
          head_count <= push_count;
          head_last <= rx_pair_eof;
        end
      end else if ((fifo_entries == 2'd2) && fifo_pop) begin
        head_count <= spare_count;
        head_last <= spare_last;
      end
    end
  end

  clock_gate u_head_data_gate (
    .clk         (core_clk),
    .enable      ((((fifo_entries == 2'd0) || ((fifo_entries == 2'd1) && fifo_pop)) && fifo_push) ||
                  ((fifo_entries == 2'd2) && fifo_pop)),
    .test_enable (scan_en),
    .gated_clk   (head_data_gclk)
  );

  always_ff @(posedge head_data_gclk) begin
    if (fifo_entries == 2'd2) begin
      head_data <= spare_data;
    end else begin
      head_data <= push_data;
    end
  end

  // The spare entry takes two gates, 67 flops in all.
  clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (in_reset || spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_gclk)
  );

  always_ff @(posedge spare_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      spare_count <= 2'd0;
      spare_last <= 1'b0;
    end else begin
      spare_count <= push_count;
      spare_last <= rx_pair_eof;
    end
  end

  clock_gate u_spare_data_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_data_gclk)
  );

  always_ff @(posedge spare_data_gclk) begin
    spare_data <= push_data;
  end

  always_comb begin
    fifo_dwords_next = fifo_dwords;
    if (fifo_push) begin
      fifo_dwords_next = fifo_dwords_next + {1'b0, push_count};
    end
    if (fifo_pop) begin
      fifo_dwords_next = fifo_dwords_next - {1'b0, head_count};
    end
  end

  assign rxd_valid = (fifo_entries != 2'd0);
  assign rxd_data = head_data;
  assign rxd_count = head_count;

  // The last visible pair may hold the pad dword, which only its eof mark
  // tells, so one dword is held back until the eof pair is offered.
  logic [9:0] visible_dwords;

  always_comb begin
    visible_dwords = 10'd0;
    if ((rx_state == RX_DATA) && rx_pair_valid && !port_abort) begin
      if (rx_pair_eof) begin
        visible_dwords = rx_pair_dwords[0] ? 10'd1 : 10'd2;
      end else if (rx_pairs_visible >= 9'd2) begin
        visible_dwords = {rx_pairs_visible, 1'b0} - 10'd1;
      end else begin
        visible_dwords = 10'd2;
      end
      if (rx_pair_sof) begin
        visible_dwords = visible_dwords - 10'd1;
      end
    end
  end

  assign rxd_avail = {9'd0, fifo_dwords} + {2'd0, visible_dwords};

  // TRANSMIT
  logic [1:0]  in_count;
  logic [1:0]  stream_count;
  logic [31:0] stream0;
  logic [31:0] stream1;
  logic [31:0] stream2;
  logic        pair_free;
  logic [31:0] fis_bytes;
  logic [11:0] fis_payload;
  logic        pack_pair;
  logic        pack_single;
  logic        pack_last;
  logic        tx_pair_fields_gclk;
  logic        tx_left_gclk;
  logic        tx_fis_dwords_gclk;
  logic        txd_need_gclk;
  logic        carry_gclk;
  logic        tx_pair_data_gclk;

  assign pair_free = !tx_pair_valid || tx_pair_ready;
  assign in_count = (txd_valid && (tx_state == TX_DATA)) ? txd_count : 2'd0;
  assign stream_count = in_count + {1'b0, carry_valid};
  assign stream0 = carry_valid ? carry_dword : txd_data[31:0];
  assign stream1 = carry_valid ? txd_data[31:0] : txd_data[63:32];
  assign stream2 = txd_data[63:32];

  assign pack_pair = (tx_state == TX_DATA) && pair_free && (stream_count >= 2'd2);
  assign pack_single = (tx_state == TX_DATA) && pair_free && (stream_count == 2'd1) && (tx_left == 12'd1);
  assign pack_last = (pack_pair && (tx_left == 12'd2)) || pack_single;

  assign fis_bytes = (bytes_left > DATA_FIS_MAX_BYTES) ? DATA_FIS_MAX_BYTES : bytes_left;
  assign fis_payload = fis_bytes[13:2] + {11'd0, (fis_bytes[1:0] != 2'd0)};
  // No FIS starts until a withdrawal's handshake has ended.
  assign withdraw_busy = tx_withdraw_req || tx_withdraw_done;
  assign data_start = (tx_state == TX_IDLE) && !port_abort && !withdraw_busy && data_request && context_current &&
                      (bytes_left != 32'd0);
  // Data that the device has asked for goes out ahead of any command FIS,
  // from the cycle that its DMA Activate, or DMA Setup with A set and D
  // clear, is offered until the Data FIS starts. A request whose context
  // failed is left to the error path.
  logic request_offered;
  logic request_parsed;
  logic data_owed;

  assign request_offered = (rx_state == RX_IDLE) && rx_pair_valid && rx_pair_sof &&
                           ((offered_kind == KIND_ACTIVATE) ||
                            ((offered_kind == KIND_DMA_SETUP) && rx_pair_data[15] && !rx_pair_data[13]));
  assign request_parsed = ((rx_state == RX_FIS) || (rx_state == RX_PAD) || (rx_state == RX_FINISH)) &&
                          ((fis_kind == KIND_ACTIVATE) ||
                           ((fis_kind == KIND_DMA_SETUP) && dma_flags[2] && !dma_flags[0]));
  assign data_owed = request_offered || request_parsed ||
                     (data_request && (context_current || (ctx_state != CTX_IDLE)));

  // A FIS still on its way in may be such a request, so no command FIS
  // starts until the link and the receive buffer have handed it over. The
  // buffer counts the next FIS's pairs only a cycle after the last pair of
  // a FIS is taken, so that cycle counts as pending too.
  logic receive_pending;
  logic end_taken_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      end_taken_q <= 1'b0;
    end else begin
      end_taken_q <= rx_pop && rx_pair_eof;
    end
  end

  assign receive_pending = rx_receiving || rx_pair_valid || (rx_pairs_visible != 9'd0) || end_taken_q;

  assign command_start = (tx_state == TX_IDLE) && !port_abort && !data_start && !data_owed && cfis_valid &&
                         !receive_pending && !command_resend && !withdraw_busy && context_write_ready &&
                         !writeback_take && (cfis_ncq || ((ctx_state == CTX_IDLE) && !ahead_busy));

  // HELD FRAME AFTER A RECEPTION
  // The link holds its next frame after every reception until the received
  // FIS have been parsed here. A command FIS that was held while the device
  // now asks for write data is withdrawn, and goes again after the Data FIS.
  logic resend_start;
  logic withdraw_start;
  logic command_in_buffer;
  logic hold_settled;

  assign command_in_buffer = (tx_state == TX_COMMAND) || (tx_state == TX_ACCEPT) ||
                             (tx_state == TX_COMMAND_WAIT);
  assign hold_settled = tx_hold && !receive_pending && !withdraw_busy;
  assign tx_release = hold_settled && (!data_owed || !command_in_buffer);
  assign withdraw_start = hold_settled && !port_abort && data_owed && (tx_state == TX_COMMAND_WAIT);
  assign resend_start = (tx_state == TX_IDLE) && !port_abort && !data_start && !data_owed && command_resend &&
                        !receive_pending && !withdraw_busy;

  // The request stays up through a port abort until it is answered, so that
  // its handshake always ends. A FIS lost with the link side's reset ends
  // it through tx_done.
  logic withdraw_req_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      withdraw_req_q <= 1'b0;
    end else if (tx_withdraw_done || tx_done) begin
      withdraw_req_q <= 1'b0;
    end else if (withdraw_start) begin
      withdraw_req_q <= 1'b1;
    end
  end

  assign tx_withdraw_req = withdraw_req_q;

  // Command dwords, kept until the frame is sent
  logic [159:0] command_copy;
  logic         command_copy_gclk;

  clock_gate u_command_copy_gate (
    .clk         (core_clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_copy_gclk)
  );

  always_ff @(posedge command_copy_gclk) begin
    command_copy <= cfis_data;
  end

  assign payload_end_tx = (in_count != 2'd0) && (txd_need == {10'd0, in_count});

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_state <= TX_IDLE;
      command_pair <= 2'd0;
      command_resend <= 1'b0;
      cfis_ready <= 1'b0;
      cfis_sent <= 1'b0;
      cfis_sent_ok <= 1'b0;
      tx_pair_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else if (port_abort) begin
      tx_state <= TX_IDLE;
      command_resend <= 1'b0;
      cfis_ready <= 1'b0;
      cfis_sent <= (tx_state == TX_ACCEPT) || (tx_state == TX_COMMAND_WAIT) || command_resend;
      cfis_sent_ok <= 1'b0;
      tx_pair_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      cfis_ready <= 1'b0;
      cfis_sent <= 1'b0;
      if (tx_pair_valid && tx_pair_ready) begin
        tx_pair_valid <= 1'b0;
      end

      case (tx_state)
        TX_IDLE: begin
          command_pair <= 2'd0;
          if (data_start) begin
            tx_state <= TX_DATA;
            carry_valid <= 1'b1;
          end else if (command_start || resend_start) begin
            tx_state <= TX_COMMAND;
          end
        end

        TX_COMMAND: begin
          if (pair_free) begin
            tx_pair_valid <= 1'b1;
            command_pair <= command_pair + 2'd1;
            if (command_pair == 2'd2) begin
              cfis_ready <= !command_resend;
              command_resend <= 1'b0;
              tx_state <= TX_ACCEPT;
            end
          end
        end

        TX_ACCEPT: begin
          tx_state <= TX_COMMAND_WAIT;
        end

        TX_COMMAND_WAIT: begin
          if (tx_done) begin
            cfis_sent <= 1'b1;
            cfis_sent_ok <= (tx_done_status == 2'd0);
            tx_state <= TX_IDLE;
          end else if (tx_withdraw_req && tx_withdraw_done) begin
            command_resend <= 1'b1;
            tx_state <= TX_IDLE;
          end
        end

        TX_DATA: begin
          if (pack_pair || pack_single) begin
            tx_pair_valid <= 1'b1;
            carry_valid <= pack_pair && (stream_count == 2'd3);
            if (pack_last) begin
              tx_state <= TX_DATA_WAIT;
            end
          end else if (stream_count == 2'd1) begin
            carry_valid <= 1'b1;
          end
        end

        TX_DATA_WAIT: begin
          if (tx_done) begin
            tx_state <= TX_IDLE;
          end
        end

        default: begin
          tx_state <= TX_IDLE;
        end
      endcase
    end
  end

  // Pair mark and FIS length
  clock_gate u_tx_pair_fields_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && (((tx_state == TX_COMMAND) && pair_free) || pack_pair || pack_single))),
    .test_enable (scan_en),
    .gated_clk   (tx_pair_fields_gclk)
  );

  always_ff @(posedge tx_pair_fields_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_pair_eof <= 1'b0;
      tx_pair_dwords <= 12'd0;
    end else if (tx_state == TX_COMMAND) begin
      tx_pair_eof <= (command_pair == 2'd2);
      tx_pair_dwords <= 12'd5;
    end else begin
      tx_pair_eof <= pack_last;
      tx_pair_dwords <= tx_fis_dwords;
    end
  end

  clock_gate u_tx_left_gate (
    .clk         (core_clk),
    .enable      (in_reset || data_start || (!port_abort && (pack_pair || pack_single))),
    .test_enable (scan_en),
    .gated_clk   (tx_left_gclk)
  );

  always_ff @(posedge tx_left_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_left <= 12'd0;
    end else if (data_start) begin
      tx_left <= fis_payload + 12'd1;
    end else begin
      tx_left <= tx_left - (pack_pair ? 12'd2 : 12'd1);
    end
  end

  clock_gate u_tx_fis_dwords_gate (
    .clk         (core_clk),
    .enable      (in_reset || data_start),
    .test_enable (scan_en),
    .gated_clk   (tx_fis_dwords_gclk)
  );

  always_ff @(posedge tx_fis_dwords_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_fis_dwords <= 12'd0;
    end else begin
      tx_fis_dwords <= fis_payload + 12'd1;
    end
  end

  clock_gate u_txd_need_gate (
    .clk         (core_clk),
    .enable      (in_reset || port_abort || data_start || (tx_state == TX_DATA)),
    .test_enable (scan_en),
    .gated_clk   (txd_need_gclk)
  );

  always_ff @(posedge txd_need_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      txd_need <= 12'd0;
    end else if (port_abort) begin
      txd_need <= 12'd0;
    end else if (data_start) begin
      txd_need <= fis_payload;
    end else begin
      txd_need <= txd_need - {10'd0, in_count};
    end
  end

  // Carry dword and pair data
  clock_gate u_carry_gate (
    .clk         (core_clk),
    .enable      (data_start || pack_pair || ((tx_state == TX_DATA) && !pack_single && (stream_count == 2'd1))),
    .test_enable (scan_en),
    .gated_clk   (carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    if (data_start) begin
      carry_dword <= {24'd0, TYPE_DATA};
    end else if (pack_pair) begin
      carry_dword <= stream2;
    end else begin
      carry_dword <= stream0;
    end
  end

  clock_gate u_tx_pair_data_gate (
    .clk         (core_clk),
    .enable      (((tx_state == TX_COMMAND) && pair_free) || pack_pair || pack_single),
    .test_enable (scan_en),
    .gated_clk   (tx_pair_data_gclk)
  );

  always_ff @(posedge tx_pair_data_gclk) begin
    if (tx_state == TX_COMMAND) begin
      case (command_pair)
        2'd0: tx_pair_data <= command_copy[63:0];
        2'd1: tx_pair_data <= command_copy[127:64];
        default: tx_pair_data <= {32'd0, command_copy[159:128]};
      endcase
    end else if (pack_pair) begin
      tx_pair_data <= {stream1, stream0};
    end else begin
      tx_pair_data <= {32'd0, stream0};
    end
  end

  // The walker counts its own outstanding reads against this figure. Six
  // dwords are kept back: four for the free count that lags our own writes
  // and two for the dwords taken in the cycle that this register is stale.
  logic [9:0] space_free;
  logic [9:0] space_held;

  assign space_free = {tx_free_pairs, 1'b0};
  assign space_held = (tx_pair_valid ? 10'd2 : 10'd0) + {9'd0, carry_valid} + 10'd6;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      txd_space[9:0] <= 10'd0;
    end else if ((tx_state == TX_DATA) && !port_abort && (space_free > space_held)) begin
      txd_space[9:0] <= space_free - space_held;
    end else begin
      txd_space[9:0] <= 10'd0;
    end
  end

  assign txd_space[11:10] = 2'd0;

  // DATA REQUEST AND BYTE COUNTS
  logic [7:0]  command_opcode;
  logic [16:0] command_sectors;
  logic        request_served;   // the data request has its answer
  logic        pio_out_done;
  logic        activate_done;
  logic        command_write;
  logic        bytes_left_gclk;
  logic        prdbc_gclk;

  assign command_opcode = cfis_data[23:16];

  always_comb begin
    if ((command_opcode == 8'hC8) || (command_opcode == 8'hCA)) begin
      command_sectors = (cfis_data[103:96] == 8'd0) ? 17'd256 : {9'd0, cfis_data[103:96]};
    end else begin
      command_sectors = (cfis_data[111:96] == 16'd0) ? 17'h10000 : {1'b0, cfis_data[111:96]};
    end
  end

  assign request_served = (tx_state == TX_IDLE) && !withdraw_busy && data_request && context_current;
  assign request_stray = data_request && !context_current && (ctx_state == CTX_IDLE);
  assign pio_stray = finish_ok && (fis_kind == KIND_PIO) && !context_current && (ctx_state == CTX_IDLE);
  assign pio_out_done = finish_ok && (fis_kind == KIND_PIO) && !parse_dir && !pio_stray;
  assign activate_done = finish_ok && (fis_kind == KIND_ACTIVATE);
  assign command_write = command_accept && !cfis_ncq && cfis_write;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      data_request <= 1'b0;
      prdbc_enable <= 1'b0;
      prdbc_step <= 3'd0;
    end else if (port_abort) begin
      data_request <= 1'b0;
    end else begin
      if (request_served || request_stray) begin
        data_request <= 1'b0;
      end else if (dma_load) begin
        data_request <= !dma_flags[0] && dma_flags[2];
      end else if (pio_out_done || activate_done) begin
        data_request <= 1'b1;
      end

      if (command_accept) begin
        prdbc_enable <= !cfis_ncq;
        prdbc_step <= 3'd0;
      end else if (prdbc_enable) begin
        prdbc_step <= {1'b0, (fifo_pop ? head_count : 2'd0)} + {1'b0, in_count};
      end
    end
  end

  // Bytes left to request
  clock_gate u_bytes_left_gate (
    .clk         (core_clk),
    .enable      (in_reset || port_abort || data_start ||
                  (!request_served && (dma_load || pio_out_done || (command_write && !activate_done)))),
    .test_enable (scan_en),
    .gated_clk   (bytes_left_gclk)
  );

  always_ff @(posedge bytes_left_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bytes_left <= 32'd0;
    end else if (port_abort) begin
      bytes_left <= 32'd0;
    end else if (data_start) begin
      bytes_left <= bytes_left - fis_bytes;
    end else if (dma_load) begin
      bytes_left <= dma_pair[2][63:32];
    end else if (pio_out_done) begin
      bytes_left <= {16'd0, parse_dword4};
    end else begin
      bytes_left <= {6'd0, command_sectors, 9'd0};
    end
  end

  // PRD byte count
  // The count moves in whole dwords, so its two low bits are clear.
  clock_gate u_prdbc_gate (
    .clk         (core_clk),
    .enable      (in_reset || (!port_abort && ((command_accept && !cfis_ncq) || (!command_accept && prdbc_enable)))),
    .test_enable (scan_en),
    .gated_clk   (prdbc_gclk)
  );

  always_ff @(posedge prdbc_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      prdbc[31:2] <= 30'd0;
    end else if (command_accept) begin
      prdbc[31:2] <= 30'd0;
    end else begin
      prdbc[31:2] <= prdbc[31:2] + 30'(prdbc_step);
    end
  end

  assign prdbc[1:0] = 2'd0;

  // IDLE
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      transport_idle <= 1'b0;
    end else begin
      transport_idle <= (rx_state == RX_IDLE) && (tx_state == TX_IDLE) && (ctx_state == CTX_IDLE) &&
                        (fifo_entries == 2'd0) && !fis_req_valid && !fis_wd_valid && !tx_pair_valid &&
                        (copies_open == 4'd0) && !slot_pending && !parse_pending && !dma_event_pending &&
                        !dma_copy_pending && !writeback_owed && !data_request && context_idle &&
                        !cfis_ready && !cfis_sent && !command_resend && !tx_withdraw_req;
    end
  end

endmodule
