// AXI4 master shared by the command engine, the transports and the PRD walkers.
module axi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,  // reset pin, for the checks only
  input  logic        scan_en,

  // COMMAND ENGINE, ID 0
  input  logic        ce_req_valid,
  output logic        ce_req_ready,
  input  logic        ce_req_write,
  input  logic [63:0] ce_req_addr,
  input  logic [7:0]  ce_req_len,
  input  logic        ce_wd_valid,
  output logic        ce_wd_ready,
  input  logic [63:0] ce_wd_data,
  input  logic [7:0]  ce_wd_strb,
  input  logic        ce_wd_last,
  output logic        ce_rd_valid,
  output logic [63:0] ce_rd_data,
  output logic        ce_rd_last,
  output logic        ce_rd_err,
  output logic        ce_b_valid,
  output logic        ce_b_err,

  // PRD READS, IDS 1 AND 2
  input  logic        p0_prd_req_valid,
  output logic        p0_prd_req_ready,
  input  logic [63:0] p0_prd_req_addr,
  input  logic [7:0]  p0_prd_req_len,
  output logic        p0_prd_rd_valid,
  output logic [63:0] p0_prd_rd_data,
  output logic        p0_prd_rd_last,
  output logic        p0_prd_rd_err,
  input  logic        p1_prd_req_valid,
  output logic        p1_prd_req_ready,
  input  logic [63:0] p1_prd_req_addr,
  input  logic [7:0]  p1_prd_req_len,
  output logic        p1_prd_rd_valid,
  output logic [63:0] p1_prd_rd_data,
  output logic        p1_prd_rd_last,
  output logic        p1_prd_rd_err,

  // DATA BURSTS FROM THE REALIGNER, IDS 3 AND 4
  input  logic        p0_dat_req_valid,
  output logic        p0_dat_req_ready,
  input  logic        p0_dat_req_write,
  input  logic [63:0] p0_dat_req_addr,
  input  logic [7:0]  p0_dat_req_len,
  input  logic        p0_dat_wd_valid,
  output logic        p0_dat_wd_ready,
  input  logic [63:0] p0_dat_wd_data,
  input  logic [7:0]  p0_dat_wd_strb,
  input  logic        p0_dat_wd_last,
  output logic        p0_dat_rd_valid,
  output logic [63:0] p0_dat_rd_data,
  output logic        p0_dat_rd_last,
  input  logic        p1_dat_req_valid,
  output logic        p1_dat_req_ready,
  input  logic        p1_dat_req_write,
  input  logic [63:0] p1_dat_req_addr,
  input  logic [7:0]  p1_dat_req_len,
  input  logic        p1_dat_wd_valid,
  output logic        p1_dat_wd_ready,
  input  logic [63:0] p1_dat_wd_data,
  input  logic [7:0]  p1_dat_wd_strb,
  input  logic        p1_dat_wd_last,
  output logic        p1_dat_rd_valid,
  output logic [63:0] p1_dat_rd_data,
  output logic        p1_dat_rd_last,

  // RECEIVED FIS COPIES, IDS 5 AND 6
  input  logic        p0_fis_req_valid,
  output logic        p0_fis_req_ready,
  input  logic        p0_fis_req_write,
  input  logic [63:0] p0_fis_req_addr,
  input  logic [7:0]  p0_fis_req_len,
  input  logic        p0_fis_wd_valid,
  output logic        p0_fis_wd_ready,
  input  logic [63:0] p0_fis_wd_data,
  input  logic [7:0]  p0_fis_wd_strb,
  input  logic        p0_fis_wd_last,
  output logic        p0_fis_rd_valid,
  output logic [63:0] p0_fis_rd_data,
  output logic        p0_fis_rd_last,
  output logic        p0_fis_rd_err,
  output logic        p0_fis_b_valid,
  output logic        p0_fis_b_err,
  input  logic        p1_fis_req_valid,
  output logic        p1_fis_req_ready,
  input  logic        p1_fis_req_write,
  input  logic [63:0] p1_fis_req_addr,
  input  logic [7:0]  p1_fis_req_len,
  input  logic        p1_fis_wd_valid,
  output logic        p1_fis_wd_ready,
  input  logic [63:0] p1_fis_wd_data,
  input  logic [7:0]  p1_fis_wd_strb,
  input  logic        p1_fis_wd_last,
  output logic        p1_fis_rd_valid,
  output logic [63:0] p1_fis_rd_data,
  output logic        p1_fis_rd_last,
  output logic        p1_fis_rd_err,
  output logic        p1_fis_b_valid,
  output logic        p1_fis_b_err,

  // PORT STATUS
  input  logic [1:0]  port_abort,
  output logic [1:0]  abort_done,
  output logic [5:0]  p0_data_writes_open,  // data bursts granted, B not yet returned
  output logic [5:0]  p1_data_writes_open,
  output logic [1:0]  data_write_done,      // B of a data burst
  output logic [1:0]  axi_err_event,

  // AXI4
  output logic [3:0]  axi_awid,
  output logic [63:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awlock,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [63:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arlock,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // Requester index equals its AXI ID.
  localparam int REQUESTERS = 7;
  localparam logic [6:0] OUTSIDE = 7'b1100111;  // in other placement regions
  // A PRD read asks for whole entries of two beats, so its beat count less
  // one is always odd.
  localparam logic [6:0] ODD_LENGTH = 7'b0000110;
  localparam logic [6:0] WRITERS = 7'b1111001;
  localparam logic [6:0] PORT0 = 7'b0101010;
  localparam logic [6:0] PORT1 = 7'b1010100;
  localparam int ORDER_DEPTH = 8;

  // Round robin: lowest requester above the last grant, else the lowest.
  function automatic logic [6:0] pick(input logic [6:0] candidates, input logic [6:0] above);
    logic [6:0] pool;
    pool = (|(candidates & above)) ? (candidates & above) : candidates;
    return pool & (~pool + 7'd1);
  endfunction

  // Bits 6:1 of ~(grant | (grant - 1)), since no requester is above bit 0.
  function automatic logic [6:1] above_of(input logic [6:0] grant);
    return ~(grant[6:1] | (grant[6:1] - {5'd0, ~grant[0]}));
  endfunction

  function automatic logic [2:0] index_of(input logic [6:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic port_of(input logic [6:0] mask, input logic [3:0] id);
    return (id < 4'd7) && mask[id[2:0]];
  endfunction

  // PORT ABORT
  logic [1:0] abort_q;
  logic [6:0] req_abort;
  logic [6:0] abort_next;

  assign req_abort = (PORT0 & {7{abort_q[0]}}) | (PORT1 & {7{abort_q[1]}});
  assign abort_next = (PORT0 & {7{port_abort[0]}}) | (PORT1 & {7{port_abort[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_q <= '0;
    end else begin
      abort_q <= port_abort;
    end
  end

  // REQUEST GATHER
  logic [6:0]  in_valid;
  logic [6:0]  in_write;
  logic [63:0] in_addr [REQUESTERS];
  logic [7:0]  in_len [REQUESTERS];

  assign in_valid = {p1_fis_req_valid, p0_fis_req_valid, p1_dat_req_valid, p0_dat_req_valid,
                     p1_prd_req_valid, p0_prd_req_valid, ce_req_valid};
  assign in_write = {p1_fis_req_write, p0_fis_req_write, p1_dat_req_write, p0_dat_req_write,
                     2'b00, ce_req_write};
  assign in_addr[0] = ce_req_addr;
  assign in_addr[1] = p0_prd_req_addr;
  assign in_addr[2] = p1_prd_req_addr;
  assign in_addr[3] = p0_dat_req_addr;
  assign in_addr[4] = p1_dat_req_addr;
  assign in_addr[5] = p0_fis_req_addr;
  assign in_addr[6] = p1_fis_req_addr;
  assign in_len[0] = ce_req_len;
  assign in_len[1] = p0_prd_req_len;
  assign in_len[2] = p1_prd_req_len;
  assign in_len[3] = p0_dat_req_len;
  assign in_len[4] = p1_dat_req_len;
  assign in_len[5] = p0_fis_req_len;
  assign in_len[6] = p1_fis_req_len;

  // REQUEST HOLD
  // A requester in another region sees a registered ready. What it offers
  // goes straight to arbitration and is kept here only when it loses.
  logic [6:0]  req_ready_q;
  logic [6:0]  hold_valid_q;
  // Each requester's hold registers load on a gated clock of their own.
  logic        hold_write_q;                    // command engine only
  // verilator lint_off MULTIDRIVEN
  logic [REQUESTERS-1:0][63:0] hold_addr_q;
  logic [REQUESTERS-1:0][7:1] hold_len_q;
  logic [REQUESTERS-1:0] hold_len_low_q;      // requesters 0, 5 and 6
  // verilator lint_on MULTIDRIVEN
  logic [6:0]  offer_valid;
  logic [6:0]  offer_write;
  logic [63:0] offer_addr [REQUESTERS];
  logic [7:0]  offer_len [REQUESTERS];

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if (OUTSIDE[i]) begin
        offer_valid[i] = hold_valid_q[i] | (in_valid[i] & req_ready_q[i]);
        offer_write[i] = in_write[i];
        offer_addr[i] = hold_valid_q[i] ? hold_addr_q[i] : in_addr[i];
        offer_len[i] = hold_valid_q[i] ? {hold_len_q[i], ODD_LENGTH[i] | hold_len_low_q[i]} : in_len[i];
      end else begin
        offer_valid[i] = in_valid[i];
        offer_write[i] = in_write[i];
        offer_addr[i] = in_addr[i];
        offer_len[i] = in_len[i];
      end
    end
    // The PRD walkers always read and the FIS copies always write, so only
    // the command engine's direction is held.
    if (hold_valid_q[0]) begin
      offer_write[0] = hold_write_q;
    end
  end

  // OUTSTANDING BURSTS PER PORT
  logic [5:0] rd_count_q [2];
  logic [5:0] wr_count_q [2];
  logic [1:0] aw_port_q;                        // write grants not yet counted
  logic [1:0] wr_full;
  logic [6:0] ar_block;
  logic [6:0] aw_block;

  // A write grant reaches its count a cycle late, which keeps the count's
  // adder off the arbitration path. The block therefore also counts the
  // grant still on its way, so that it comes in the same cycle as before.
  assign wr_full[0] = &wr_count_q[0] || (wr_count_q[0] == 6'd62 && aw_port_q[0]);
  assign wr_full[1] = &wr_count_q[1] || (wr_count_q[1] == 6'd62 && aw_port_q[1]);
  assign ar_block = (PORT0 & {7{&rd_count_q[0]}}) | (PORT1 & {7{&rd_count_q[1]}});
  assign aw_block = (PORT0 & {7{wr_full[0]}}) | (PORT1 & {7{wr_full[1]}});

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !rst_n;

  // ARBITRATION
  logic [6:1] ar_above_q;
  logic [6:1] aw_above_q;
  logic [6:0] ar_grant;
  logic [6:0] aw_grant;
  logic [6:0] granted;
  logic       ar_push;
  logic       aw_push;
  logic [3:0] order_count_q;
  logic [2:0] ar_index;
  logic [2:0] aw_index;
  logic [63:0] ar_addr_in;
  logic [7:0]  ar_len_in;
  logic [63:0] aw_addr_in;
  logic [7:0]  aw_len_in;

  always_comb begin
    ar_grant = '0;
    aw_grant = '0;
    if (!axi_arvalid) begin
      ar_grant = pick(offer_valid & ~offer_write & ~req_abort & ~ar_block, {ar_above_q, 1'b0});
    end
    if (!axi_awvalid && order_count_q != 4'(ORDER_DEPTH)) begin
      aw_grant = pick(offer_valid & offer_write & ~req_abort & ~aw_block, {aw_above_q, 1'b0});
    end
  end

  assign granted = ar_grant | aw_grant;
  assign ar_push = |ar_grant;
  assign aw_push = |aw_grant;
  assign ar_index = index_of(ar_grant);
  assign aw_index = index_of(aw_grant);

  always_comb begin
    ar_addr_in = '0;
    ar_len_in = '0;
    aw_addr_in = '0;
    aw_len_in = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      ar_addr_in = ar_addr_in | (offer_addr[i] & {64{ar_grant[i]}});
      ar_len_in = ar_len_in | (offer_len[i] & {8{ar_grant[i]}});
      aw_addr_in = aw_addr_in | (offer_addr[i] & {64{aw_grant[i]}});
      aw_len_in = aw_len_in | (offer_len[i] & {8{aw_grant[i]}});
    end
  end

  logic ar_above_gclk;
  logic aw_above_gclk;

  clock_gate u_ar_above_gate (
    .clk         (clk),
    .enable      (in_reset || ar_push),
    .test_enable (scan_en),
    .gated_clk   (ar_above_gclk)
  );

  always_ff @(posedge ar_above_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ar_above_q <= '0;
    end else begin
      ar_above_q <= above_of(ar_grant);
    end
  end

  clock_gate u_aw_above_gate (
    .clk         (clk),
    .enable      (in_reset || aw_push),
    .test_enable (scan_en),
    .gated_clk   (aw_above_gclk)
  );

  always_ff @(posedge aw_above_gclk or negedge rst_n) begin
    if (!rst_n) begin
      aw_above_q <= '0;
    end else begin
      aw_above_q <= above_of(aw_grant);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready_q <= '0;
    end else begin
      req_ready_q <= OUTSIDE & ~(offer_valid & ~granted & ~req_abort) & ~abort_next;
    end
  end

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_hold
    if (OUTSIDE[i]) begin : g_outside
      logic hold_load;
      logic hold_address_gclk;
      logic hold_length_gclk;

      assign hold_load = !hold_valid_q[i] && in_valid[i];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_valid_q[i] <= 1'b0;
        end else begin
          hold_valid_q[i] <= offer_valid[i] & ~granted[i] & ~req_abort[i];
        end
      end

      clock_gate u_hold_address_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_address_gclk)
      );

      always_ff @(posedge hold_address_gclk) begin
        hold_addr_q[i] <= in_addr[i];
      end

      // write flag and length
      clock_gate u_hold_length_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_length_gclk)
      );

      always_ff @(posedge hold_length_gclk) begin
        hold_len_q[i] <= in_len[i][7:1];
      end

      if (!ODD_LENGTH[i]) begin : g_length_low
        always_ff @(posedge hold_length_gclk) begin
          hold_len_low_q[i] <= in_len[i][0];
        end
      end else begin : g_length_odd
        assign hold_len_low_q[i] = 1'b1;
      end

      if (i == 0) begin : g_direction
        always_ff @(posedge hold_length_gclk) begin
          hold_write_q <= in_write[0];
        end
      end
    end else begin : g_inside
      assign hold_valid_q[i] = 1'b0;
      assign hold_addr_q[i] = '0;
      assign hold_len_q[i] = '0;
      assign hold_len_low_q[i] = 1'b0;
    end
  end

  assign ce_req_ready = req_ready_q[0];
  assign p0_prd_req_ready = req_ready_q[1];
  assign p1_prd_req_ready = req_ready_q[2];
  assign p0_dat_req_ready = granted[3];
  assign p1_dat_req_ready = granted[4];
  assign p0_fis_req_ready = req_ready_q[5];
  assign p1_fis_req_ready = req_ready_q[6];

  // ADDRESS CHANNELS
  // An address register takes a new request only when it is empty, so
  // AWREADY and ARREADY reach nothing but its valid flop. One request every
  // two cycles is ample for bursts of several beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_awvalid <= 1'b0;
    end else begin
      if (ar_push) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (aw_push) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  logic ar_address_gclk;
  logic ar_burst_gclk;
  logic aw_address_gclk;
  logic aw_burst_gclk;

  clock_gate u_ar_address_gate (
    .clk         (clk),
    .enable      (ar_push),
    .test_enable (scan_en),
    .gated_clk   (ar_address_gclk)
  );

  always_ff @(posedge ar_address_gclk) begin
    axi_araddr <= ar_addr_in;
  end

  clock_gate u_ar_burst_gate (
    .clk         (clk),
    .enable      (ar_push),
    .test_enable (scan_en),
    .gated_clk   (ar_burst_gclk)
  );

  always_ff @(posedge ar_burst_gclk) begin
    axi_arid <= {1'b0, ar_index};
    axi_arlen <= ar_len_in;
  end

  clock_gate u_aw_address_gate (
    .clk         (clk),
    .enable      (aw_push),
    .test_enable (scan_en),
    .gated_clk   (aw_address_gclk)
  );

  always_ff @(posedge aw_address_gclk) begin
    axi_awaddr <= aw_addr_in;
  end

  clock_gate u_aw_burst_gate (
    .clk         (clk),
    .enable      (aw_push),
    .test_enable (scan_en),
    .gated_clk   (aw_burst_gclk)
  );

  always_ff @(posedge aw_burst_gclk) begin
    axi_awid <= {1'b0, aw_index};
    axi_awlen <= aw_len_in;
  end

  // Fixed attributes: 8-byte INCR bursts, normal non-cacheable bufferable.
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // WRITE ORDER
  // Every granted write leaves its requester and length here, so W beats
  // follow AW order. Each entry loads on a gated clock of its own.
  // verilator lint_off MULTIDRIVEN
  logic [ORDER_DEPTH-1:0][2:0] order_src_q;
  logic [ORDER_DEPTH-1:0][7:0] order_len_q;
  // verilator lint_on MULTIDRIVEN
  logic [2:0] order_wr_ptr_q;
  logic [2:0] order_rd_ptr_q;
  logic [7:0] w_beat_q;
  logic [2:0] head_src;
  logic       head_abort;
  logic       w_last_in;
  logic       w_take_src;
  logic       w_take_gen;
  logic       w_push;
  logic       order_pop;
  logic [3:0] order_count_next;
  logic [2:0] rd_ptr_next;
  logic [2:0] head_src_next;

  assign head_src = order_src_q[order_rd_ptr_q];
  assign head_abort = req_abort[head_src];
  assign w_last_in = (w_beat_q == order_len_q[order_rd_ptr_q]);
  assign order_pop = w_push && w_last_in;
  assign order_count_next = order_count_q + {3'b000, aw_push} - {3'b000, order_pop};
  assign rd_ptr_next = order_rd_ptr_q + {2'b00, order_pop};
  assign head_src_next = (order_count_q == {3'b000, order_pop}) ? aw_index : order_src_q[rd_ptr_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_wr_ptr_q <= '0;
      order_rd_ptr_q <= '0;
      order_count_q <= '0;
    end else begin
      if (aw_push) begin
        order_wr_ptr_q <= order_wr_ptr_q + 3'd1;
      end
      order_rd_ptr_q <= rd_ptr_next;
      order_count_q <= order_count_next;
    end
  end

  // A beat is pushed in every cycle that clears the count.
  logic write_beat_gclk;

  clock_gate u_write_beat_gate (
    .clk         (clk),
    .enable      (in_reset || w_push),
    .test_enable (scan_en),
    .gated_clk   (write_beat_gclk)
  );

  always_ff @(posedge write_beat_gclk or negedge rst_n) begin
    if (!rst_n) begin
      w_beat_q <= '0;
    end else if (order_pop) begin
      w_beat_q <= '0;
    end else begin
      w_beat_q <= w_beat_q + 8'd1;
    end
  end

  for (genvar j = 0; j < ORDER_DEPTH; j++) begin : g_order
    logic order_entry_gclk;

    clock_gate u_order_entry_gate (
      .clk         (clk),
      .enable      (aw_push && order_wr_ptr_q == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (order_entry_gclk)
    );

    always_ff @(posedge order_entry_gclk) begin
      order_src_q[j] <= aw_index;
      order_len_q[j] <= aw_len_in;
    end
  end

  // WRITE DATA CHANNEL
  // Only the head requester sees wd_ready. While its port aborts, the beats
  // it still owes are made here with WSTRB zero, because AXI4 cannot leave a
  // burst unfinished and every later write would wait behind it.
  logic [6:0]  wd_valid_in;
  logic [6:0]  wd_last_in;
  logic [63:0] wd_data_in [REQUESTERS];
  logic [7:0]  wd_strb_in [REQUESTERS];
  logic [6:0]  wd_ready_q;
  logic [63:0] w_data_sel;
  logic [7:0]  w_strb_sel;
  logic [72:0] w_in;
  // The data and strobe halves load on gated clocks of their own.
  // verilator lint_off MULTIDRIVEN
  logic [72:0] w_skid_q;
  // verilator lint_on MULTIDRIVEN
  logic        w_skid_valid_q;
  logic        w_skid_valid_next;
  logic        w_out_free;

  assign wd_valid_in = {p1_fis_wd_valid, p0_fis_wd_valid, p1_dat_wd_valid, p0_dat_wd_valid,
                        2'b00, ce_wd_valid};
  assign wd_last_in = {p1_fis_wd_last, p0_fis_wd_last, p1_dat_wd_last, p0_dat_wd_last,
                       2'b00, ce_wd_last};
  assign wd_data_in[0] = ce_wd_data;
  assign wd_data_in[1] = '0;
  assign wd_data_in[2] = '0;
  assign wd_data_in[3] = p0_dat_wd_data;
  assign wd_data_in[4] = p1_dat_wd_data;
  assign wd_data_in[5] = p0_fis_wd_data;
  assign wd_data_in[6] = p1_fis_wd_data;
  assign wd_strb_in[0] = ce_wd_strb;
  assign wd_strb_in[1] = '0;
  assign wd_strb_in[2] = '0;
  assign wd_strb_in[3] = p0_dat_wd_strb;
  assign wd_strb_in[4] = p1_dat_wd_strb;
  assign wd_strb_in[5] = p0_fis_wd_strb;
  assign wd_strb_in[6] = p1_fis_wd_strb;

  always_comb begin
    w_data_sel = '0;
    w_strb_sel = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      w_data_sel = w_data_sel | (wd_data_in[i] & {64{wd_ready_q[i]}});
      w_strb_sel = w_strb_sel | (wd_strb_in[i] & {8{wd_ready_q[i]}});
    end
  end

  assign w_take_src = |(wd_valid_in & wd_ready_q);
  assign w_take_gen = (order_count_q != '0) && head_abort && !w_skid_valid_q;
  assign w_push = w_take_src || w_take_gen;
  assign w_in = {w_data_sel, w_strb_sel, w_last_in};
  assign w_out_free = !axi_wvalid || axi_wready;

  always_comb begin
    w_skid_valid_next = w_skid_valid_q;
    if (w_skid_valid_q) begin
      if (w_out_free) begin
        w_skid_valid_next = 1'b0;
      end
    end else if (w_push && !w_out_free) begin
      w_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      w_skid_valid_q <= 1'b0;
      wd_ready_q <= '0;
    end else begin
      w_skid_valid_q <= w_skid_valid_next;
      if (w_out_free) begin
        axi_wvalid <= w_skid_valid_q || w_push;
      end
      for (int i = 0; i < REQUESTERS; i++) begin
        wd_ready_q[i] <= WRITERS[i] && order_count_next != '0 && head_src_next == 3'(i)
                         && !w_skid_valid_next && !abort_next[i];
      end
    end
  end

  // W output and skid registers
  logic w_load;
  logic skid_load;
  logic write_data_gclk;
  logic write_strobe_gclk;
  logic skid_data_gclk;
  logic skid_strobe_gclk;

  assign w_load = w_out_free && (w_skid_valid_q || w_push);
  assign skid_load = w_push && !w_out_free;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_gclk)
  );

  always_ff @(posedge write_data_gclk) begin
    axi_wdata <= w_skid_valid_q ? w_skid_q[72:9] : w_in[72:9];
  end

  clock_gate u_write_strobe_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (write_strobe_gclk)
  );

  always_ff @(posedge write_strobe_gclk) begin
    {axi_wstrb, axi_wlast} <= w_skid_valid_q ? w_skid_q[8:0] : w_in[8:0];
  end

  clock_gate u_skid_data_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_data_gclk)
  );

  always_ff @(posedge skid_data_gclk) begin
    w_skid_q[72:9] <= w_in[72:9];
  end

  clock_gate u_skid_strobe_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_strobe_gclk)
  );

  always_ff @(posedge skid_strobe_gclk) begin
    w_skid_q[8:0] <= w_in[8:0];
  end

  assign ce_wd_ready = wd_ready_q[0];
  assign p0_dat_wd_ready = wd_ready_q[3];
  assign p1_dat_wd_ready = wd_ready_q[4];
  assign p0_fis_wd_ready = wd_ready_q[5];
  assign p1_fis_wd_ready = wd_ready_q[6];

  // RESPONSE CAPTURE
  logic        bus_on_q;
  logic        r_valid_q;
  logic [3:0]  r_id_q;
  logic [1:0]  r_resp_q;
  logic        r_last_q;
  logic [63:0] r_data_q;
  logic        b_valid_q;
  logic [3:0]  b_id_q;
  logic [1:0]  b_resp_q;

  assign axi_rready = bus_on_q;
  assign axi_bready = bus_on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_on_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_id_q <= '0;
      r_resp_q <= '0;
      r_last_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_id_q <= '0;
      b_resp_q <= '0;
    end else begin
      bus_on_q <= 1'b1;
      r_valid_q <= axi_rvalid && bus_on_q;
      r_id_q <= axi_rid;
      r_resp_q <= axi_rresp;
      r_last_q <= axi_rlast;
      b_valid_q <= axi_bvalid && bus_on_q;
      b_id_q <= axi_bid;
      b_resp_q <= axi_bresp;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= axi_rdata;
  end

  // RESPONSE DELIVERY
  // Read beats and write responses of an aborting port are dropped here.
  logic [6:0]  rd_valid_q;
  logic [63:0] rd_data_q;
  logic        rd_last_q;
  logic        rd_err_q;
  logic [2:0]  b_out_valid_q;    // ce, p0 fis, p1 fis
  logic        b_err_q;
  logic [6:0]  r_hit;
  logic [6:0]  b_hit;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      r_hit[i] = r_valid_q && r_id_q == 4'(i);
      b_hit[i] = b_valid_q && b_id_q == 4'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
      rd_last_q <= 1'b0;
      rd_err_q <= 1'b0;
      b_out_valid_q <= '0;
      b_err_q <= 1'b0;
      axi_err_event <= '0;
    end else begin
      rd_valid_q <= r_hit & ~req_abort;
      rd_last_q <= r_last_q;
      rd_err_q <= r_resp_q != 2'b00;
      b_out_valid_q <= {b_hit[6], b_hit[5], b_hit[0]} & ~{req_abort[6], req_abort[5], 1'b0};
      b_err_q <= b_resp_q != 2'b00;
      axi_err_event[0] <= (|(r_hit & PORT0) && r_resp_q != 2'b00) || (|(b_hit & PORT0) && b_resp_q != 2'b00);
      axi_err_event[1] <= (|(r_hit & PORT1) && r_resp_q != 2'b00) || (|(b_hit & PORT1) && b_resp_q != 2'b00);
    end
  end

  logic read_data_gclk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_data_gclk)
  );

  always_ff @(posedge read_data_gclk) begin
    rd_data_q <= r_data_q;
  end

  assign ce_rd_valid = rd_valid_q[0];
  assign p0_prd_rd_valid = rd_valid_q[1];
  assign p1_prd_rd_valid = rd_valid_q[2];
  assign p0_dat_rd_valid = rd_valid_q[3];
  assign p1_dat_rd_valid = rd_valid_q[4];
  assign p0_fis_rd_valid = rd_valid_q[5];
  assign p1_fis_rd_valid = rd_valid_q[6];
  assign ce_rd_data = rd_data_q;
  assign p0_prd_rd_data = rd_data_q;
  assign p1_prd_rd_data = rd_data_q;
  assign p0_dat_rd_data = rd_data_q;
  assign p1_dat_rd_data = rd_data_q;
  assign p0_fis_rd_data = rd_data_q;
  assign p1_fis_rd_data = rd_data_q;
  assign ce_rd_last = rd_last_q;
  assign p0_prd_rd_last = rd_last_q;
  assign p1_prd_rd_last = rd_last_q;
  assign p0_dat_rd_last = rd_last_q;
  assign p1_dat_rd_last = rd_last_q;
  assign p0_fis_rd_last = rd_last_q;
  assign p1_fis_rd_last = rd_last_q;
  assign ce_rd_err = rd_err_q;
  assign p0_prd_rd_err = rd_err_q;
  assign p1_prd_rd_err = rd_err_q;
  assign p0_fis_rd_err = rd_err_q;
  assign p1_fis_rd_err = rd_err_q;
  assign ce_b_valid = b_out_valid_q[0];
  assign p0_fis_b_valid = b_out_valid_q[1];
  assign p1_fis_b_valid = b_out_valid_q[2];
  assign ce_b_err = b_err_q;
  assign p0_fis_b_err = b_err_q;
  assign p1_fis_b_err = b_err_q;

  // PORT ACCOUNTING
  // Bursts are counted from the grant, so one waiting in an output register
  // already counts as issued.
  logic [1:0] ar_port;
  logic [1:0] aw_port;
  logic [1:0] r_done_port;
  logic [1:0] b_port;
  logic [1:0] hold_port;
  logic [5:0] data_open_q [2];

  assign ar_port = {|(ar_grant & PORT1), |(ar_grant & PORT0)};
  assign aw_port = {|(aw_grant & PORT1), |(aw_grant & PORT0)};
  assign r_done_port = {port_of(PORT1, r_id_q), port_of(PORT0, r_id_q)} & {2{r_valid_q && r_last_q}};
  assign b_port = {port_of(PORT1, b_id_q), port_of(PORT0, b_id_q)} & {2{b_valid_q}};
  assign hold_port = {|(hold_valid_q & PORT1), |(hold_valid_q & PORT0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        rd_count_q[p] <= '0;
        wr_count_q[p] <= '0;
        data_open_q[p] <= '0;
      end
      aw_port_q <= '0;
      data_write_done <= '0;
      abort_done <= '0;
    end else begin
      aw_port_q <= aw_port;
      for (int p = 0; p < 2; p++) begin
        rd_count_q[p] <= rd_count_q[p] + {5'd0, ar_port[p]} - {5'd0, r_done_port[p]};
        wr_count_q[p] <= wr_count_q[p] + {5'd0, aw_port_q[p]} - {5'd0, b_port[p]};
        data_open_q[p] <= data_open_q[p] + {5'd0, aw_grant[3 + p]} - {5'd0, b_hit[3 + p]};
        data_write_done[p] <= b_hit[3 + p];
        abort_done[p] <= abort_q[p] && rd_count_q[p] == '0 && wr_count_q[p] == '0 && !aw_port_q[p]
                          && !hold_port[p];
      end
    end
  end

  // Responses of one ID return in order, so the transport can count off the
  // data bursts that were open when a FIS arrived.
  assign p0_data_writes_open = data_open_q[0];
  assign p1_data_writes_open = data_open_q[1];

  // CHECKS
  logic [12:0] ar_end;
  logic [12:0] aw_end;

  assign ar_end = {4'd0, ar_addr_in[11:3]} + {5'd0, ar_len_in} + 13'd1;
  assign aw_end = {4'd0, aw_addr_in[11:3]} + {5'd0, aw_len_in} + 13'd1;

  // The resets are used only to disable the assertions.
  // verilator lint_off SYNCASYNCNET
  no_ar_4k_cross: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !ar_push || (ar_end <= 13'd512));
  no_aw_4k_cross: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !aw_push || (aw_end <= 13'd512));
  wlast_matches: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !w_take_src || ((|(wd_last_in & wd_ready_q)) == w_last_in));
  p0_read_known: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !r_done_port[0] || (rd_count_q[0] != '0));
  p1_read_known: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !r_done_port[1] || (rd_count_q[1] != '0));
  p0_write_known: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !b_port[0] || (wr_count_q[0] != '0));
  p1_write_known: assert property (@(posedge clk) disable iff (!rst_pin_n || !rst_n)
    !b_port[1] || (wr_count_q[1] != '0));
  // verilator lint_on SYNCASYNCNET

endmodule
