// Command slot scan, header and command FIS fetch, and PRDBC write-back.
module cmd_engine (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  output logic         engine_idle,

  // AXI REQUESTER
  output logic         ce_req_valid,
  input  logic         ce_req_ready,
  output logic         ce_req_write,
  output logic [63:0]  ce_req_addr,
  output logic [7:0]   ce_req_len,
  output logic         ce_wd_valid,
  input  logic         ce_wd_ready,
  output logic [63:0]  ce_wd_data,
  output logic [7:0]   ce_wd_strb,
  output logic         ce_wd_last,
  input  logic         ce_rd_valid,
  input  logic [63:0]  ce_rd_data,
  input  logic         ce_rd_last,
  input  logic         ce_rd_err,
  input  logic         ce_b_valid,
  input  logic         ce_b_err,

  // PORT 0 REGISTERS
  input  logic [31:0]  p0_ci,
  input  logic [31:0]  p0_sact,
  input  logic         p0_cmd_st,
  input  logic [63:0]  p0_clb,
  input  logic         p0_tfd_busy,
  input  logic         p0_port_stop,
  output logic         p0_issue,
  output logic [4:0]   p0_issue_slot,
  output logic         p0_issue_ncq,
  output logic         p0_release_busy,
  output logic         p0_engine_error,
  output logic         p0_engine_busy,
  input  logic         p0_complete_req,
  input  logic [4:0]   p0_complete_slot,
  output logic         p0_complete_ack,
  input  logic [31:0]  p0_prdbc,

  // PORT 0 TRANSPORT
  output logic         p0_cfis_valid,
  input  logic         p0_cfis_ready,
  output logic [159:0] p0_cfis_data,
  output logic [4:0]   p0_cfis_slot,
  output logic         p0_cfis_ncq,
  output logic         p0_cfis_write,
  output logic [15:0]  p0_cfis_prdtl,
  output logic [63:0]  p0_cfis_ctba,
  input  logic         p0_cfis_sent,
  input  logic         p0_cfis_sent_ok,

  // PORT 1 REGISTERS
  input  logic [31:0]  p1_ci,
  input  logic [31:0]  p1_sact,
  input  logic         p1_cmd_st,
  input  logic [63:0]  p1_clb,
  input  logic         p1_tfd_busy,
  input  logic         p1_port_stop,
  output logic         p1_issue,
  output logic [4:0]   p1_issue_slot,
  output logic         p1_issue_ncq,
  output logic         p1_release_busy,
  output logic         p1_engine_error,
  output logic         p1_engine_busy,
  input  logic         p1_complete_req,
  input  logic [4:0]   p1_complete_slot,
  output logic         p1_complete_ack,
  input  logic [31:0]  p1_prdbc,

  // PORT 1 TRANSPORT
  output logic         p1_cfis_valid,
  input  logic         p1_cfis_ready,
  output logic [159:0] p1_cfis_data,
  output logic [4:0]   p1_cfis_slot,
  output logic         p1_cfis_ncq,
  output logic         p1_cfis_write,
  output logic [15:0]  p1_cfis_prdtl,
  output logic [63:0]  p1_cfis_ctba,
  input  logic         p1_cfis_sent,
  input  logic         p1_cfis_sent_ok
);

  // PORT INPUTS
  logic [31:0] ci [2];
  logic [31:0] sact [2];
  logic        cmd_st [2];
  logic [53:0] clb [2];
  logic        tfd_busy [2];
  logic        port_stop [2];
  logic        complete_req [2];
  logic [4:0]  complete_slot [2];
  logic [31:2] prdbc [2];
  logic        cfis_ready [2];
  logic        cfis_sent [2];
  logic        cfis_sent_ok [2];
  logic        unused_clb_low;
  logic        unused_prdbc_low;

  assign ci[0] = p0_ci;
  assign ci[1] = p1_ci;
  assign sact[0] = p0_sact;
  assign sact[1] = p1_sact;
  assign cmd_st[0] = p0_cmd_st;
  assign cmd_st[1] = p1_cmd_st;
  assign clb[0] = p0_clb[63:10];
  assign clb[1] = p1_clb[63:10];
  assign tfd_busy[0] = p0_tfd_busy;
  assign tfd_busy[1] = p1_tfd_busy;
  assign port_stop[0] = p0_port_stop;
  assign port_stop[1] = p1_port_stop;
  assign complete_req[0] = p0_complete_req;
  assign complete_req[1] = p1_complete_req;
  assign complete_slot[0] = p0_complete_slot;
  assign complete_slot[1] = p1_complete_slot;
  assign prdbc[0] = p0_prdbc[31:2];
  assign prdbc[1] = p1_prdbc[31:2];
  assign cfis_ready[0] = p0_cfis_ready;
  assign cfis_ready[1] = p1_cfis_ready;
  assign cfis_sent[0] = p0_cfis_sent;
  assign cfis_sent[1] = p1_cfis_sent;
  assign cfis_sent_ok[0] = p0_cfis_sent_ok;
  assign cfis_sent_ok[1] = p1_cfis_sent_ok;
  assign unused_clb_low = ^{p0_clb[9:0], p1_clb[9:0]};
  assign unused_prdbc_low = ^{p0_prdbc[1:0], p1_prdbc[1:0]};  // byte count of whole dwords

  // ENGINE STATE
  typedef enum logic [3:0] {
    IDLE,
    HEADER_REQUEST,
    HEADER_DATA,
    TABLE_REQUEST,
    TABLE_DATA,
    FETCH_END,
    WRITE_REQUEST,
    WRITE_DATA,
    WRITE_RESPONSE
  } state_t;

  state_t      state_q;
  logic        port_q;                  // port of the current operation
  logic        turn_q;                  // port served first on a tie
  logic [4:0]  slot_q;
  logic [1:0]  beat_q;
  logic        fetch_error_q;
  logic        stop_seen_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic [63:5] req_addr_q;              // headers and tables are 32-byte aligned
  logic [1:0]  req_len_q;               // at most three beats
  logic        wd_valid_q;
  logic [63:34] wd_data_q;              // PRDBC in the upper dword
  logic        idle_q;

  // PER-PORT STATE
  logic         cfis_valid_q [2];
  // Each port's fields load on gated clocks of their own.
  // verilator lint_off MULTIDRIVEN
  logic [1:0][159:0] cfis_data_q;
  logic [4:0]   cfis_slot_q [2];
  logic         cfis_ncq_q [2];
  logic [1:0] cfis_write_q;
  logic [1:0] cfis_clear_busy_q;   // header C bit
  logic [1:0][15:0] cfis_prdtl_q;
  logic [1:0][56:0] cfis_ctba_q;      // CTBA[63:7]
  logic [4:0]   issued_slot_q [2];
  // verilator lint_on MULTIDRIVEN
  logic         issued_q [2];
  logic         release_armed_q [2];
  logic [1:0]   settle_q [2];
  logic         issue_q [2];
  logic         release_busy_q [2];
  logic         engine_error_q [2];
  logic         complete_ack_q [2];
  logic         eligible_q [2];
  logic [31:0]  pending_q [2];
  logic         found_q [2];
  logic [4:0]   found_slot_q [2];

  // SLOT SCAN
  // Two register stages between the port registers and the engine. A port
  // stays ineligible for three cycles after a hand-over, until its BSY bit
  // is visible here.
  function automatic logic [4:0] lowest_slot(input logic [31:0] bits);
    logic [4:0] slot;
    slot = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        slot = 5'(i);
      end
    end
    return slot;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_scan
    logic busy_here;
    logic [31:0] issued_mask;

    assign busy_here = (state_q != IDLE) & (port_q == 1'(p));
    assign issued_mask = issued_q[p] ? (32'd1 << issued_slot_q[p]) : 32'd0;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        eligible_q[p] <= 1'b0;
        pending_q[p] <= '0;
        found_q[p] <= 1'b0;
        found_slot_q[p] <= '0;
      end else begin
        eligible_q[p] <= cmd_st[p] & ~port_stop[p] & ~tfd_busy[p] & ~complete_req[p] & ~cfis_valid_q[p] & ~busy_here & (settle_q[p] == 2'd0);
        pending_q[p] <= ci[p] & ~issued_mask;
        found_q[p] <= eligible_q[p] & (|pending_q[p]);
        found_slot_q[p] <= lowest_slot(pending_q[p]);
      end
    end
  end

  // OPERATION CHOICE
  // Completions go first because the port waits on them. Otherwise the
  // port that was not served last goes first.
  logic complete_wanted [2];
  logic start_complete;
  logic complete_port;
  logic start_fetch;
  logic fetch_port;

  assign complete_wanted[0] = complete_req[0] & ~complete_ack_q[0];
  assign complete_wanted[1] = complete_req[1] & ~complete_ack_q[1];
  assign start_complete = complete_wanted[0] | complete_wanted[1];
  assign complete_port = (complete_wanted[0] & complete_wanted[1]) ? turn_q : complete_wanted[1];
  assign start_fetch = found_q[0] | found_q[1];
  assign fetch_port = (found_q[0] & found_q[1]) ? turn_q : found_q[1];

  // FETCH CHECK
  logic slot_still_set;

  assign slot_still_set = ci[port_q][slot_q];

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !core_rst_sync_n;

  // ENGINE
  logic operation_start;
  logic table_request;
  logic state_load;

  assign operation_start = (state_q == IDLE) && (start_complete || start_fetch);
  assign table_request = (state_q == HEADER_DATA) && ce_rd_valid && ce_rd_last && !fetch_error_q && !ce_rd_err;

  always_comb begin
    case (state_q)
      IDLE:           state_load = start_complete || start_fetch;
      HEADER_REQUEST: state_load = ce_req_ready;
      HEADER_DATA:    state_load = ce_rd_valid && ce_rd_last;
      TABLE_REQUEST:  state_load = ce_req_ready;
      TABLE_DATA:     state_load = ce_rd_valid && ce_rd_last;
      WRITE_REQUEST:  state_load = ce_req_ready;
      WRITE_DATA:     state_load = ce_wd_ready;
      WRITE_RESPONSE: state_load = ce_b_valid;
      default:        state_load = 1'b1;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      beat_q <= '0;
      fetch_error_q <= 1'b0;
      stop_seen_q <= 1'b0;
      req_valid_q <= 1'b0;
      wd_valid_q <= 1'b0;
    end else begin
      if (state_q != IDLE && port_stop[port_q]) begin
        stop_seen_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          beat_q <= '0;
          fetch_error_q <= 1'b0;
          stop_seen_q <= 1'b0;
          if (start_complete || start_fetch) begin
            req_valid_q <= 1'b1;
          end
        end

        HEADER_REQUEST: begin
          if (ce_req_ready) begin
            req_valid_q <= 1'b0;
          end
        end

        HEADER_DATA: begin
          if (ce_rd_valid) begin
            beat_q <= beat_q + 2'd1;
            if (ce_rd_err) begin
              fetch_error_q <= 1'b1;
            end
            if (ce_rd_last) begin
              beat_q <= '0;
              if (!fetch_error_q && !ce_rd_err) begin
                req_valid_q <= 1'b1;
              end
            end
          end
        end

        TABLE_REQUEST: begin
          if (ce_req_ready) begin
            req_valid_q <= 1'b0;
          end
        end

        TABLE_DATA: begin
          if (ce_rd_valid) begin
            beat_q <= beat_q + 2'd1;
            if (ce_rd_err) begin
              fetch_error_q <= 1'b1;
            end
          end
        end

        WRITE_REQUEST: begin
          if (ce_req_ready) begin
            req_valid_q <= 1'b0;
            wd_valid_q <= 1'b1;
          end
        end

        WRITE_DATA: begin
          if (ce_wd_ready) begin
            wd_valid_q <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // State register
  logic state_gclk;

  clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (in_reset || state_load),
    .test_enable (scan_en),
    .gated_clk   (state_gclk)
  );

  always_ff @(posedge state_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE:           state_q <= start_complete ? WRITE_REQUEST : HEADER_REQUEST;
        HEADER_REQUEST: state_q <= HEADER_DATA;
        HEADER_DATA:    state_q <= (fetch_error_q || ce_rd_err) ? FETCH_END : TABLE_REQUEST;
        TABLE_REQUEST:  state_q <= TABLE_DATA;
        TABLE_DATA:     state_q <= FETCH_END;
        WRITE_REQUEST:  state_q <= WRITE_DATA;
        WRITE_DATA:     state_q <= WRITE_RESPONSE;
        default:        state_q <= IDLE;
      endcase
    end
  end

  // Operation port and slot
  logic operation_gclk;

  clock_gate u_operation_gate (
    .clk         (core_clk),
    .enable      (in_reset || operation_start),
    .test_enable (scan_en),
    .gated_clk   (operation_gclk)
  );

  always_ff @(posedge operation_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      port_q <= 1'b0;
      turn_q <= 1'b0;
      slot_q <= '0;
      req_write_q <= 1'b0;
    end else if (start_complete) begin
      port_q <= complete_port;
      turn_q <= ~complete_port;
      slot_q <= complete_slot[complete_port];
      req_write_q <= 1'b1;
    end else begin
      port_q <= fetch_port;
      turn_q <= ~fetch_port;
      slot_q <= found_slot_q[fetch_port];
      req_write_q <= 1'b0;
    end
  end

  // Request address and length
  logic request_gclk;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (in_reset || operation_start || table_request),
    .test_enable (scan_en),
    .gated_clk   (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      req_addr_q <= '0;
      req_len_q <= '0;
    end else if (state_q != IDLE) begin
      req_addr_q <= {ce_rd_data[63:7], 2'd0};
      req_len_q <= 2'd2;
    end else if (start_complete) begin
      req_addr_q <= {clb[complete_port], complete_slot[complete_port]};
      req_len_q <= 2'd0;
    end else begin
      req_addr_q <= {clb[fetch_port], found_slot_q[fetch_port]};
      req_len_q <= 2'd1;
    end
  end

  // PRDBC write data
  logic prdbc_gclk;

  clock_gate u_prdbc_gate (
    .clk         (core_clk),
    .enable      (in_reset || state_q == IDLE && start_complete),
    .test_enable (scan_en),
    .gated_clk   (prdbc_gclk)
  );

  always_ff @(posedge prdbc_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wd_data_q <= '0;
    end else begin
      wd_data_q <= prdbc[complete_port];
    end
  end

  // The port's CR must wait for a header, command FIS or PRDBC access that
  // is still in flight on ID 0.
  logic busy_q [2];

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      idle_q <= 1'b0;
      busy_q[0] <= 1'b0;
      busy_q[1] <= 1'b0;
    end else begin
      idle_q <= (state_q == IDLE);
      busy_q[0] <= (state_q != IDLE) & (port_q == 1'b0);
      busy_q[1] <= (state_q != IDLE) & (port_q == 1'b1);
    end
  end

  // COMMAND HAND-OVER
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic here;
    logic fetch_good;
    logic fetch_failed;
    logic handover;

    assign here = (port_q == 1'(p));
    assign fetch_good = (state_q == FETCH_END) & here & ~fetch_error_q & ~stop_seen_q & ~port_stop[p] & slot_still_set;
    assign fetch_failed = (state_q == FETCH_END) & here & fetch_error_q;
    assign handover = cfis_valid_q[p] & cfis_ready[p];

    // FETCHED FIELDS
    // Written only while cfis_valid is low, one gated group per beat.
    logic header_beat;
    logic table_beat;
    logic header_gclk;
    logic table_base_gclk;
    logic fis_first_gclk;
    logic fis_second_gclk;
    logic fis_third_gclk;

    assign header_beat = here && ce_rd_valid && state_q == HEADER_DATA;
    assign table_beat = here && ce_rd_valid && state_q == TABLE_DATA;

    clock_gate u_header_gate (
      .clk         (core_clk),
      .enable      (header_beat && beat_q == 2'd0),
      .test_enable (scan_en),
      .gated_clk   (header_gclk)
    );

    always_ff @(posedge header_gclk) begin
      cfis_write_q[p] <= ce_rd_data[6];
      cfis_clear_busy_q[p] <= ce_rd_data[10];
      cfis_prdtl_q[p] <= ce_rd_data[31:16];
    end

    clock_gate u_table_base_gate (
      .clk         (core_clk),
      .enable      (header_beat && beat_q == 2'd1),
      .test_enable (scan_en),
      .gated_clk   (table_base_gclk)
    );

    always_ff @(posedge table_base_gclk) begin
      cfis_ctba_q[p] <= ce_rd_data[63:7];
    end

    clock_gate u_fis_first_gate (
      .clk         (core_clk),
      .enable      (table_beat && beat_q == 2'd0),
      .test_enable (scan_en),
      .gated_clk   (fis_first_gclk)
    );

    always_ff @(posedge fis_first_gclk) begin
      cfis_data_q[p][63:0] <= ce_rd_data;
    end

    clock_gate u_fis_second_gate (
      .clk         (core_clk),
      .enable      (table_beat && beat_q == 2'd1),
      .test_enable (scan_en),
      .gated_clk   (fis_second_gclk)
    );

    always_ff @(posedge fis_second_gclk) begin
      cfis_data_q[p][127:64] <= ce_rd_data;
    end

    clock_gate u_fis_third_gate (
      .clk         (core_clk),
      .enable      (table_beat && beat_q == 2'd2),
      .test_enable (scan_en),
      .gated_clk   (fis_third_gclk)
    );

    always_ff @(posedge fis_third_gclk) begin
      cfis_data_q[p][159:128] <= ce_rd_data[31:0];
    end

    // HAND-OVER STATE

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        cfis_valid_q[p] <= 1'b0;
        issued_q[p] <= 1'b0;
        release_armed_q[p] <= 1'b0;
        settle_q[p] <= '0;
        issue_q[p] <= 1'b0;
        release_busy_q[p] <= 1'b0;
        engine_error_q[p] <= 1'b0;
        complete_ack_q[p] <= 1'b0;
      end else begin
        issue_q[p] <= handover;
        release_busy_q[p] <= release_armed_q[p] & cfis_sent[p] & cfis_sent_ok[p];
        engine_error_q[p] <= fetch_failed | (state_q == WRITE_RESPONSE & here & ce_b_valid & ce_b_err);
        complete_ack_q[p] <= (state_q == WRITE_RESPONSE) & here & ce_b_valid;

        if (settle_q[p] != 2'd0) begin
          settle_q[p] <= settle_q[p] - 2'd1;
        end

        if (handover) begin
          cfis_valid_q[p] <= 1'b0;
          settle_q[p] <= 2'd3;
        end else if (port_stop[p]) begin
          cfis_valid_q[p] <= 1'b0;
        end else if (fetch_good) begin
          cfis_valid_q[p] <= 1'b1;
        end

        if (handover) begin
          issued_q[p] <= 1'b1;
        end else if (!ci[p][issued_slot_q[p]]) begin
          issued_q[p] <= 1'b0;
        end

        if (handover) begin
          release_armed_q[p] <= cfis_clear_busy_q[p];
        end else if (cfis_sent[p] || port_stop[p]) begin
          release_armed_q[p] <= 1'b0;
        end
      end
    end

    logic fetched_slot_gclk;
    logic issued_slot_gclk;

    clock_gate u_fetched_slot_gate (
      .clk         (core_clk),
      .enable      (in_reset || !handover && !port_stop[p] && fetch_good),
      .test_enable (scan_en),
      .gated_clk   (fetched_slot_gclk)
    );

    always_ff @(posedge fetched_slot_gclk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        cfis_slot_q[p] <= '0;
        cfis_ncq_q[p] <= 1'b0;
      end else begin
        cfis_slot_q[p] <= slot_q;
        cfis_ncq_q[p] <= sact[p][slot_q];
      end
    end

    clock_gate u_issued_slot_gate (
      .clk         (core_clk),
      .enable      (in_reset || handover),
      .test_enable (scan_en),
      .gated_clk   (issued_slot_gclk)
    );

    always_ff @(posedge issued_slot_gclk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        issued_slot_q[p] <= '0;
      end else begin
        issued_slot_q[p] <= cfis_slot_q[p];
      end
    end
  end

  // OUTPUTS
  assign engine_idle = idle_q;
  assign p0_engine_busy = busy_q[0];
  assign p1_engine_busy = busy_q[1];
  assign ce_req_valid = req_valid_q;
  assign ce_req_write = req_write_q;
  assign ce_req_addr = {req_addr_q, 5'd0};
  assign ce_req_len = {6'd0, req_len_q};
  assign ce_wd_valid = wd_valid_q;
  assign ce_wd_data = {wd_data_q, 34'd0};
  assign ce_wd_strb = 8'hF0;
  assign ce_wd_last = 1'b1;

  assign p0_issue = issue_q[0];
  assign p0_issue_slot = cfis_slot_q[0];
  assign p0_issue_ncq = cfis_ncq_q[0];
  assign p0_release_busy = release_busy_q[0];
  assign p0_engine_error = engine_error_q[0];
  assign p0_complete_ack = complete_ack_q[0];
  assign p0_cfis_valid = cfis_valid_q[0];
  assign p0_cfis_data = cfis_data_q[0];
  assign p0_cfis_slot = cfis_slot_q[0];
  assign p0_cfis_ncq = cfis_ncq_q[0];
  assign p0_cfis_write = cfis_write_q[0];
  assign p0_cfis_prdtl = cfis_prdtl_q[0];
  assign p0_cfis_ctba = {cfis_ctba_q[0], 7'd0};

  assign p1_issue = issue_q[1];
  assign p1_issue_slot = cfis_slot_q[1];
  assign p1_issue_ncq = cfis_ncq_q[1];
  assign p1_release_busy = release_busy_q[1];
  assign p1_engine_error = engine_error_q[1];
  assign p1_complete_ack = complete_ack_q[1];
  assign p1_cfis_valid = cfis_valid_q[1];
  assign p1_cfis_data = cfis_data_q[1];
  assign p1_cfis_slot = cfis_slot_q[1];
  assign p1_cfis_ncq = cfis_ncq_q[1];
  assign p1_cfis_write = cfis_write_q[1];
  assign p1_cfis_prdtl = cfis_prdtl_q[1];
  assign p1_cfis_ctba = {cfis_ctba_q[1], 7'd0};

endmodule
