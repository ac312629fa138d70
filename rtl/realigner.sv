// Moves each port's payload dwords to and from 64-bit AXI beats at dword-aligned addresses.
module realigner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,  // reset pin, for the checks only
  input  logic        scan_en,
  input  logic [1:0]  port_abort,

  // PORT 0 BURSTS FROM THE WALKER
  input  logic        p0_burst_valid,
  output logic        p0_burst_ready,
  input  logic        p0_burst_write,
  input  logic [63:0] p0_burst_addr,
  input  logic [7:0]  p0_burst_len,
  input  logic [5:0]  p0_burst_dwords,
  input  logic        p0_burst_dps,
  output logic        p0_burst_done,
  output logic        p0_burst_done_dps,

  // PORT 0 PAYLOAD STREAMS
  input  logic        p0_rxd_valid,
  output logic        p0_rxd_ready,
  input  logic [63:0] p0_rxd_data,
  input  logic [1:0]  p0_rxd_count,
  output logic        p0_txd_valid,
  output logic [63:0] p0_txd_data,
  output logic [1:0]  p0_txd_count,

  // PORT 0 DATA REQUESTER
  output logic        p0_dat_req_valid,
  input  logic        p0_dat_req_ready,
  output logic        p0_dat_req_write,
  output logic [63:0] p0_dat_req_addr,
  output logic [7:0]  p0_dat_req_len,
  output logic        p0_dat_wd_valid,
  input  logic        p0_dat_wd_ready,
  output logic [63:0] p0_dat_wd_data,
  output logic [7:0]  p0_dat_wd_strb,
  output logic        p0_dat_wd_last,
  input  logic        p0_dat_rd_valid,
  input  logic [63:0] p0_dat_rd_data,
  input  logic        p0_dat_rd_last,

  // PORT 1 BURSTS FROM THE WALKER
  input  logic        p1_burst_valid,
  output logic        p1_burst_ready,
  input  logic        p1_burst_write,
  input  logic [63:0] p1_burst_addr,
  input  logic [7:0]  p1_burst_len,
  input  logic [5:0]  p1_burst_dwords,
  input  logic        p1_burst_dps,
  output logic        p1_burst_done,
  output logic        p1_burst_done_dps,

  // PORT 1 PAYLOAD STREAMS
  input  logic        p1_rxd_valid,
  output logic        p1_rxd_ready,
  input  logic [63:0] p1_rxd_data,
  input  logic [1:0]  p1_rxd_count,
  output logic        p1_txd_valid,
  output logic [63:0] p1_txd_data,
  output logic [1:0]  p1_txd_count,

  // PORT 1 DATA REQUESTER
  output logic        p1_dat_req_valid,
  input  logic        p1_dat_req_ready,
  output logic        p1_dat_req_write,
  output logic [63:0] p1_dat_req_addr,
  output logic [7:0]  p1_dat_req_len,
  output logic        p1_dat_wd_valid,
  input  logic        p1_dat_wd_ready,
  output logic [63:0] p1_dat_wd_data,
  output logic [7:0]  p1_dat_wd_strb,
  output logic        p1_dat_wd_last,
  input  logic        p1_dat_rd_valid,
  input  logic [63:0] p1_dat_rd_data,
  input  logic        p1_dat_rd_last
);

  localparam int PENDING_DEPTH = 16;

  // PORT GATHER
  logic        burst_valid [2];
  logic        burst_write [2];
  logic [63:0] burst_addr [2];
  logic [7:0]  burst_len [2];
  logic [5:0]  burst_dwords [2];
  logic        burst_dps [2];
  logic        rxd_valid [2];
  logic [63:0] rxd_data [2];
  logic [1:0]  rxd_count [2];
  logic        dat_req_ready [2];
  logic        dat_wd_ready [2];
  logic        dat_rd_valid [2];
  logic [63:0] dat_rd_data [2];
  logic        dat_rd_last [2];

  logic        burst_ready_out [2];
  logic        burst_done_out [2];
  logic        burst_done_dps_out [2];
  logic        rxd_ready_out [2];
  logic        txd_valid_out [2];
  logic [63:0] txd_data_out [2];
  logic [1:0]  txd_count_out [2];
  logic        dat_req_valid_out [2];
  logic        issue_write_out [2];
  logic [63:0] issue_addr_out [2];
  logic [7:0]  issue_len_out [2];
  logic        beat_valid_out [2];
  logic [63:0] beat_data_out [2];
  logic [7:0]  beat_strb_out [2];
  logic        beat_last_out [2];

  assign burst_valid[0] = p0_burst_valid;
  assign burst_write[0] = p0_burst_write;
  assign burst_addr[0] = p0_burst_addr;
  assign burst_len[0] = p0_burst_len;
  assign burst_dwords[0] = p0_burst_dwords;
  assign burst_dps[0] = p0_burst_dps;
  assign rxd_valid[0] = p0_rxd_valid;
  assign rxd_data[0] = p0_rxd_data;
  assign rxd_count[0] = p0_rxd_count;
  assign dat_req_ready[0] = p0_dat_req_ready;
  assign dat_wd_ready[0] = p0_dat_wd_ready;
  assign dat_rd_valid[0] = p0_dat_rd_valid;
  assign dat_rd_data[0] = p0_dat_rd_data;
  assign dat_rd_last[0] = p0_dat_rd_last;

  assign burst_valid[1] = p1_burst_valid;
  assign burst_write[1] = p1_burst_write;
  assign burst_addr[1] = p1_burst_addr;
  assign burst_len[1] = p1_burst_len;
  assign burst_dwords[1] = p1_burst_dwords;
  assign burst_dps[1] = p1_burst_dps;
  assign rxd_valid[1] = p1_rxd_valid;
  assign rxd_data[1] = p1_rxd_data;
  assign rxd_count[1] = p1_rxd_count;
  assign dat_req_ready[1] = p1_dat_req_ready;
  assign dat_wd_ready[1] = p1_dat_wd_ready;
  assign dat_rd_valid[1] = p1_dat_rd_valid;
  assign dat_rd_data[1] = p1_dat_rd_data;
  assign dat_rd_last[1] = p1_dat_rd_last;

  assign p0_burst_ready = burst_ready_out[0];
  assign p0_burst_done = burst_done_out[0];
  assign p0_burst_done_dps = burst_done_dps_out[0];
  assign p0_rxd_ready = rxd_ready_out[0];
  assign p0_txd_valid = txd_valid_out[0];
  assign p0_txd_data = txd_data_out[0];
  assign p0_txd_count = txd_count_out[0];
  assign p0_dat_req_valid = dat_req_valid_out[0];
  assign p0_dat_req_write = issue_write_out[0];
  assign p0_dat_req_addr = issue_addr_out[0];
  assign p0_dat_req_len = issue_len_out[0];
  assign p0_dat_wd_valid = beat_valid_out[0];
  assign p0_dat_wd_data = beat_data_out[0];
  assign p0_dat_wd_strb = beat_strb_out[0];
  assign p0_dat_wd_last = beat_last_out[0];

  assign p1_burst_ready = burst_ready_out[1];
  assign p1_burst_done = burst_done_out[1];
  assign p1_burst_done_dps = burst_done_dps_out[1];
  assign p1_rxd_ready = rxd_ready_out[1];
  assign p1_txd_valid = txd_valid_out[1];
  assign p1_txd_data = txd_data_out[1];
  assign p1_txd_count = txd_count_out[1];
  assign p1_dat_req_valid = dat_req_valid_out[1];
  assign p1_dat_req_write = issue_write_out[1];
  assign p1_dat_req_addr = issue_addr_out[1];
  assign p1_dat_req_len = issue_len_out[1];
  assign p1_dat_wd_valid = beat_valid_out[1];
  assign p1_dat_wd_data = beat_data_out[1];
  assign p1_dat_wd_strb = beat_strb_out[1];
  assign p1_dat_wd_last = beat_last_out[1];

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !rst_n;

  for (genvar p = 0; p < 2; p++) begin : g_port

    // REGISTERED OUTPUTS
    logic        burst_ready_q;
    logic        burst_done_q;
    logic        burst_done_dps_q;
    logic        rxd_ready_q;
    logic        txd_valid_q;
    logic [63:0] txd_data_q;
    logic [1:0]  txd_count_q;
    logic        dat_req_valid;
    logic        issue_write_q;
    logic [63:0] issue_addr_q;
    logic [7:0]  issue_len_q;
    logic        beat_valid_q;
    logic [63:0] beat_data_q;
    logic [7:0]  beat_strb_q;
    logic        beat_last_q;

    assign burst_ready_out[p] = burst_ready_q;
    assign burst_done_out[p] = burst_done_q;
    assign burst_done_dps_out[p] = burst_done_dps_q;
    assign rxd_ready_out[p] = rxd_ready_q;
    assign txd_valid_out[p] = txd_valid_q;
    assign txd_data_out[p] = txd_data_q;
    assign txd_count_out[p] = txd_count_q;
    assign dat_req_valid_out[p] = dat_req_valid;
    assign issue_write_out[p] = issue_write_q;
    assign issue_addr_out[p] = issue_addr_q;
    assign issue_len_out[p] = issue_len_q;
    assign beat_valid_out[p] = beat_valid_q;
    assign beat_data_out[p] = beat_data_q;
    assign beat_strb_out[p] = beat_strb_q;
    assign beat_last_out[p] = beat_last_q;

    logic abort_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        abort_q <= 1'b0;
      end else begin
        abort_q <= port_abort[p];
      end
    end

    // ISSUE REGISTER
    logic       issue_valid_q;
    logic       issue_odd_q;
    logic [5:0] issue_dwords_q;
    logic       issue_dps_q;
    logic       burst_take;
    logic       grant;
    logic [4:0] pending_count_q;

    assign burst_take = burst_valid[p] && burst_ready_q;
    assign dat_req_valid = issue_valid_q && pending_count_q != 5'(PENDING_DEPTH) && !abort_q;
    assign grant = dat_req_valid && dat_req_ready[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid_q <= 1'b0;
        burst_ready_q <= 1'b0;
      end else if (abort_q) begin
        issue_valid_q <= 1'b0;
        burst_ready_q <= 1'b0;
      end else begin
        issue_valid_q <= (issue_valid_q && !grant) || burst_take;
        burst_ready_q <= !((issue_valid_q && !grant) || burst_take) && !port_abort[p];
      end
    end

    logic issue_address_gclk;
    logic issue_control_gclk;

    clock_gate u_issue_address_gate (
      .clk         (clk),
      .enable      (burst_take),
      .test_enable (scan_en),
      .gated_clk   (issue_address_gclk)
    );

    always_ff @(posedge issue_address_gclk) begin
      issue_addr_q <= burst_addr[p];
    end

    clock_gate u_issue_control_gate (
      .clk         (clk),
      .enable      (burst_take),
      .test_enable (scan_en),
      .gated_clk   (issue_control_gclk)
    );

    always_ff @(posedge issue_control_gclk) begin
      issue_write_q <= burst_write[p];
      issue_len_q <= burst_len[p];
      issue_odd_q <= burst_addr[p][2];
      issue_dwords_q <= burst_dwords[p];
      issue_dps_q <= burst_dps[p];
    end

    // GRANTED BURSTS
    // Each port's bursts finish in request order, data moving for the oldest.
    // Each entry loads on a gated clock of its own.
    // verilator lint_off MULTIDRIVEN
    logic [PENDING_DEPTH-1:0] pending_write_q;
    logic [PENDING_DEPTH-1:0] pending_odd_q;
    logic [PENDING_DEPTH-1:0][5:0] pending_dwords_q;
    logic [PENDING_DEPTH-1:0] pending_dps_q;
    // verilator lint_on MULTIDRIVEN
    logic [3:0] pending_wr_ptr_q;
    logic [3:0] pending_rd_ptr_q;
    logic       pending_pop;
    logic       pending_write_pointer_gclk;
    logic       pending_read_pointer_gclk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_count_q <= '0;
      end else if (abort_q) begin
        pending_count_q <= '0;
      end else begin
        pending_count_q <= pending_count_q + {4'd0, grant} - {4'd0, pending_pop};
      end
    end

    clock_gate u_pending_write_pointer_gate (
      .clk         (clk),
      .enable      (in_reset || abort_q || grant),
      .test_enable (scan_en),
      .gated_clk   (pending_write_pointer_gclk)
    );

    always_ff @(posedge pending_write_pointer_gclk or negedge rst_n) begin
      if (!rst_n) begin
        pending_wr_ptr_q <= '0;
      end else if (abort_q) begin
        pending_wr_ptr_q <= '0;
      end else begin
        pending_wr_ptr_q <= pending_wr_ptr_q + 4'd1;
      end
    end

    clock_gate u_pending_read_pointer_gate (
      .clk         (clk),
      .enable      (in_reset || abort_q || pending_pop),
      .test_enable (scan_en),
      .gated_clk   (pending_read_pointer_gclk)
    );

    always_ff @(posedge pending_read_pointer_gclk or negedge rst_n) begin
      if (!rst_n) begin
        pending_rd_ptr_q <= '0;
      end else if (abort_q) begin
        pending_rd_ptr_q <= '0;
      end else begin
        pending_rd_ptr_q <= pending_rd_ptr_q + 4'd1;
      end
    end

    for (genvar j = 0; j < PENDING_DEPTH; j++) begin : g_pending
      logic pending_entry_gclk;

      clock_gate u_pending_entry_gate (
        .clk         (clk),
        .enable      (grant && pending_wr_ptr_q == 4'(j)),
        .test_enable (scan_en),
        .gated_clk   (pending_entry_gclk)
      );

      always_ff @(posedge pending_entry_gclk) begin
        pending_write_q[j] <= issue_write_q;
        pending_odd_q[j] <= issue_odd_q;
        pending_dwords_q[j] <= issue_dwords_q;
        pending_dps_q[j] <= issue_dps_q;
      end
    end

    // ACTIVE BURST
    // The next burst is loaded in the cycle the current one ends, because
    // read beats of consecutive bursts can arrive back to back.
    logic       active_valid_q;
    logic       active_write_q;
    logic       active_upper_q;    // next beat carries only its upper dword
    logic [5:0] active_left_q;
    logic       active_dps_q;
    logic       active_single;
    logic [1:0] active_take;
    logic       active_end;
    logic       active_step;

    assign active_single = active_upper_q || active_left_q == 6'd1;
    assign active_take = active_single ? 2'd1 : 2'd2;
    assign active_end = active_left_q == {4'd0, active_take};
    assign pending_pop = (!active_valid_q || (active_step && active_end)) && pending_count_q != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_valid_q <= 1'b0;
        active_write_q <= 1'b0;
        active_dps_q <= 1'b0;
      end else if (abort_q) begin
        active_valid_q <= 1'b0;
      end else if (pending_pop) begin
        active_valid_q <= 1'b1;
        active_write_q <= pending_write_q[pending_rd_ptr_q];
        active_dps_q <= pending_dps_q[pending_rd_ptr_q];
      end else if (active_step) begin
        active_valid_q <= !active_end;
      end
    end

    logic active_left_gclk;

    clock_gate u_active_left_gate (
      .clk         (clk),
      .enable      (in_reset || !abort_q && (pending_pop || active_step)),
      .test_enable (scan_en),
      .gated_clk   (active_left_gclk)
    );

    always_ff @(posedge active_left_gclk or negedge rst_n) begin
      if (!rst_n) begin
        active_upper_q <= 1'b0;
        active_left_q <= '0;
      end else if (pending_pop) begin
        active_upper_q <= pending_odd_q[pending_rd_ptr_q];
        active_left_q <= pending_dwords_q[pending_rd_ptr_q];
      end else begin
        active_upper_q <= 1'b0;
        active_left_q <= active_left_q - {4'd0, active_take};
      end
    end

    // READ BEATS TO THE TRANSPORT
    logic read_step;

    assign read_step = dat_rd_valid[p] && active_valid_q && !active_write_q && !abort_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        txd_valid_q <= 1'b0;
        txd_count_q <= '0;
      end else begin
        txd_valid_q <= read_step;
        txd_count_q <= active_take;
      end
    end

    logic read_beat_gclk;

    clock_gate u_read_beat_gate (
      .clk         (clk),
      .enable      (read_step),
      .test_enable (scan_en),
      .gated_clk   (read_beat_gclk)
    );

    always_ff @(posedge read_beat_gclk) begin
      txd_data_q[31:0] <= active_upper_q ? dat_rd_data[p][63:32] : dat_rd_data[p][31:0];
      txd_data_q[63:32] <= dat_rd_data[p][63:32];
    end

    // RECEIVED DWORDS
    // Dwords are popped only for granted write bursts, except that a pair may
    // bring one dword more than they need. That dword waits here for the next
    // burst, since the payload stream runs on across burst boundaries.
    // Up to two dwords share a gated clock.
    // verilator lint_off MULTIDRIVEN
    logic [4:0][31:0] buf_q;
    // verilator lint_on MULTIDRIVEN
    logic [2:0]  buf_count_q;
    logic [2:0]  buf_remain;
    logic [2:0]  buf_count_next;
    logic [31:0] buf_next [5];
    logic [31:0] buf_shift [5];
    logic        rxd_take;
    logic [1:0]  rxd_dwords;
    logic [1:0]  pack_dwords;
    logic signed [10:0] credit_q;
    logic signed [10:0] credit_next;
    logic        write_step;
    logic        beat_free;

    assign rxd_take = rxd_valid[p] && rxd_ready_q;
    assign rxd_dwords = rxd_take ? rxd_count[p] : 2'd0;
    assign beat_free = !beat_valid_q || dat_wd_ready[p];
    assign write_step = active_valid_q && active_write_q && beat_free && buf_count_q >= {1'b0, active_take} && !abort_q;
    assign pack_dwords = write_step ? active_take : 2'd0;
    assign buf_remain = buf_count_q - {1'b0, pack_dwords};
    assign buf_count_next = buf_remain + {1'b0, rxd_dwords};
    assign credit_next = credit_q + ((grant && issue_write_q) ? 11'(issue_dwords_q) : 11'sd0) - 11'(rxd_dwords);
    assign active_step = read_step || write_step;

    always_comb begin
      for (int i = 0; i < 5; i++) begin
        buf_shift[i] = buf_q[i];
        if (pack_dwords == 2'd1 && i < 4) begin
          buf_shift[i] = buf_q[i + 1];
        end else if (pack_dwords == 2'd2 && i < 3) begin
          buf_shift[i] = buf_q[i + 2];
        end
      end
      for (int i = 0; i < 5; i++) begin
        buf_next[i] = buf_shift[i];
        if (3'(i) == buf_remain) begin
          buf_next[i] = rxd_data[p][31:0];
        end else if (3'(i) == buf_remain + 3'd1) begin
          buf_next[i] = rxd_data[p][63:32];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_count_q <= '0;
        credit_q <= '0;
        rxd_ready_q <= 1'b0;
      end else if (abort_q) begin
        buf_count_q <= '0;
        credit_q <= '0;
        rxd_ready_q <= 1'b0;
      end else begin
        buf_count_q <= buf_count_next;
        credit_q <= credit_next;
        rxd_ready_q <= credit_next > 11'sd0 && buf_count_next <= 3'd3 && !port_abort[p];
      end
    end

    logic buffer_load;
    logic buffer_head_gclk;
    logic buffer_middle_gclk;
    logic buffer_tail_gclk;

    assign buffer_load = write_step || rxd_take;

    clock_gate u_buffer_head_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_head_gclk)
    );

    always_ff @(posedge buffer_head_gclk) begin
      buf_q[0] <= buf_next[0];
      buf_q[1] <= buf_next[1];
    end

    clock_gate u_buffer_middle_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_middle_gclk)
    );

    always_ff @(posedge buffer_middle_gclk) begin
      buf_q[2] <= buf_next[2];
      buf_q[3] <= buf_next[3];
    end

    clock_gate u_buffer_tail_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_tail_gclk)
    );

    always_ff @(posedge buffer_tail_gclk) begin
      buf_q[4] <= buf_next[4];
    end

    // WRITE BEATS TO THE MASTER
    logic beat_dps_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid_q <= 1'b0;
        beat_last_q <= 1'b0;
        beat_dps_q <= 1'b0;
      end else if (abort_q) begin
        beat_valid_q <= 1'b0;
      end else if (beat_free) begin
        beat_valid_q <= write_step;
        beat_last_q <= active_end;
        beat_dps_q <= active_dps_q && active_end;
      end
    end

    logic write_beat_gclk;
    logic write_strobe_gclk;

    clock_gate u_write_beat_gate (
      .clk         (clk),
      .enable      (write_step),
      .test_enable (scan_en),
      .gated_clk   (write_beat_gclk)
    );

    always_ff @(posedge write_beat_gclk) begin
      if (active_upper_q) begin
        beat_data_q <= {buf_q[0], 32'd0};
      end else if (active_single) begin
        beat_data_q <= {32'd0, buf_q[0]};
      end else begin
        beat_data_q <= {buf_q[1], buf_q[0]};
      end
    end

    clock_gate u_write_strobe_gate (
      .clk         (clk),
      .enable      (write_step),
      .test_enable (scan_en),
      .gated_clk   (write_strobe_gclk)
    );

    always_ff @(posedge write_strobe_gclk) begin
      if (active_upper_q) begin
        beat_strb_q <= 8'hF0;
      end else if (active_single) begin
        beat_strb_q <= 8'h0F;
      end else begin
        beat_strb_q <= 8'hFF;
      end
    end

    // BURST COMPLETION
    logic write_done;
    logic read_done;

    assign write_done = beat_valid_q && dat_wd_ready[p] && beat_last_q && !abort_q;
    assign read_done = read_step && active_end;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_done_q <= 1'b0;
        burst_done_dps_q <= 1'b0;
      end else begin
        burst_done_q <= write_done || read_done;
        burst_done_dps_q <= (write_done && beat_dps_q) || (read_done && active_dps_q);
      end
    end

    // CHECKS
    // The resets are used only to disable the assertions.
    // verilator lint_off SYNCASYNCNET
    one_direction: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || abort_q)
      !(write_done && read_done));
    read_expected: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || abort_q)
      !dat_rd_valid[p] || (active_valid_q && !active_write_q && dat_rd_last[p] == active_end));
    length_matches: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n || abort_q)
      !grant || (issue_len_q == 8'((7'(issue_dwords_q) + 7'(issue_odd_q) - 7'd1) >> 1)));
    // verilator lint_on SYNCASYNCNET

  end

endmodule
