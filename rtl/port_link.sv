// SATA link layer of one port with its receive and transmit buffers.
module port_link (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        core_rst_n,  // reset pin, for the checks only
  input  logic        phy_txclk,
  input  logic        txclk_rst_sync_n,
  input  logic        txclk_rst_n,  // reset pin, for the checks only
  input  logic        rxclk,
  input  logic        rxclk_rst_sync_n,
  input  logic        rxclk_rst_n,  // reset pin, for the checks only
  input  logic        scan_en,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_charisk,
  input  logic        rx_decerr,
  input  logic        rx_cominit,
  input  logic        rx_comwake,
  output logic [15:0] tx_data,
  output logic [1:0]  tx_charisk,
  output logic        tx_cominit,
  output logic        tx_comwake,
  output logic        tx_elecidle,
  output logic        txclk_fwd,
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
  output logic        rx_receiving,
  input  logic        tx_pair_valid,
  output logic        tx_pair_ready,
  input  logic [63:0] tx_pair_data,
  input  logic        tx_pair_eof,
  input  logic [11:0] tx_pair_dwords,
  output logic [8:0]  tx_free_pairs,
  output logic        tx_done,
  output logic [1:0]  tx_done_status,
  output logic        tx_hold,
  input  logic        tx_release,
  input  logic        tx_withdraw_req,
  output logic        tx_withdraw_done,
  output logic        link_up,
  output logic        dev_present,
  output logic        cominit_event,
  output logic [2:0]  serr_event,
  input  logic        comreset_hold,
  input  logic        flush_req,
  output logic        flush_ack,
  output logic        link_ready
);

  // RECEIVE LINK TO RECEIVE BUFFER
  logic        frame_start;
  logic        dword_valid;
  logic [31:0] dword_data;
  logic        frame_end;
  logic [11:0] frame_dwords;
  logic        frame_good;
  logic        frame_lost;
  logic        crc_error;
  logic        decode_error;
  logic        protocol_error;
  logic        rx_almost_full;

  // RECEIVE LINK TO LINK CONTROL
  logic        cominit_level;
  logic        comwake_level;
  logic        primitive_run_level;
  logic [31:0] prim_storage;
  logic [3:0]  prim_write_gray;
  logic [3:0]  prim_read_gray;
  logic        rx_prim_req;
  logic        rx_prim_ack;
  logic        tx_prim_req;
  logic        tx_prim_ack;

  // TRANSMIT BUFFER TO LINK CONTROL
  logic        pair_valid;
  logic        pair_ready;
  logic [63:0] pair_data;
  logic        pair_eof;
  logic        pair_odd;
  logic        frame_ready;
  logic        frame_done;
  logic [1:0]  frame_done_status;
  logic        cominit_seen;
  logic        link_up_level;
  logic        dev_present_level;
  logic        prim_up_level;
  logic        receiving_level;
  logic        receive_end;
  logic        link_flush;
  logic        link_idle;
  logic        core_side_reset;

  // CORE SIDE STATUS
  logic        rx_flush_done;
  logic        tx_flush_done;
  logic        rx_core_up;
  logic        tx_core_up;
  logic        link_path_up;
  logic [2:0]  rx_serr_event;

  link_rx u_link_rx (
    .rxclk               (rxclk),
    .rxclk_rst_sync_n    (rxclk_rst_sync_n),
    .rxclk_rst_n         (rxclk_rst_n),
    .scan_en             (scan_en),
    .rx_data             (rx_data),
    .rx_charisk          (rx_charisk),
    .rx_decerr           (rx_decerr),
    .rx_cominit          (rx_cominit),
    .rx_comwake          (rx_comwake),
    .cominit_level       (cominit_level),
    .comwake_level       (comwake_level),
    .primitive_run_level (primitive_run_level),
    .prim_storage        (prim_storage),
    .prim_write_gray     (prim_write_gray),
    .prim_read_gray      (prim_read_gray),
    .prim_req            (rx_prim_req),
    .prim_ack            (rx_prim_ack),
    .prim_peer_req       (tx_prim_req),
    .prim_peer_ack       (tx_prim_ack),
    .frame_start         (frame_start),
    .dword_valid         (dword_valid),
    .dword_data          (dword_data),
    .frame_end           (frame_end),
    .frame_dwords        (frame_dwords),
    .frame_good          (frame_good),
    .frame_lost          (frame_lost),
    .crc_error           (crc_error),
    .decode_error        (decode_error),
    .protocol_error      (protocol_error)
  );

  link_ctrl u_link_ctrl (
    .phy_txclk           (phy_txclk),
    .txclk_rst_sync_n    (txclk_rst_sync_n),
    .txclk_rst_n         (txclk_rst_n),
    .scan_en             (scan_en),
    .tx_data             (tx_data),
    .tx_charisk          (tx_charisk),
    .tx_cominit          (tx_cominit),
    .tx_comwake          (tx_comwake),
    .tx_elecidle         (tx_elecidle),
    .txclk_fwd           (txclk_fwd),
    .cominit_level       (cominit_level),
    .comwake_level       (comwake_level),
    .primitive_run_level (primitive_run_level),
    .prim_storage        (prim_storage),
    .prim_write_gray     (prim_write_gray),
    .prim_read_gray      (prim_read_gray),
    .prim_req            (tx_prim_req),
    .prim_ack            (tx_prim_ack),
    .prim_peer_req       (rx_prim_req),
    .prim_peer_ack       (rx_prim_ack),
    .rx_almost_full      (rx_almost_full),
    .comreset_hold       (comreset_hold),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair_data           (pair_data),
    .pair_eof            (pair_eof),
    .pair_odd            (pair_odd),
    .frame_ready         (frame_ready),
    .frame_done          (frame_done),
    .frame_done_status   (frame_done_status),
    .cominit_seen        (cominit_seen),
    .link_up_level       (link_up_level),
    .dev_present_level   (dev_present_level),
    .prim_up_level       (prim_up_level),
    .receiving_level     (receiving_level),
    .receive_end         (receive_end),
    .flush               (link_flush),
    .link_idle           (link_idle),
    .core_side_reset     (core_side_reset)
  );

  rx_buffer u_rx_buffer (
    .rxclk            (rxclk),
    .rxclk_rst_sync_n (rxclk_rst_sync_n),
    .rxclk_rst_n      (rxclk_rst_n),
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .dword_valid      (dword_valid),
    .dword_data       (dword_data),
    .frame_end        (frame_end),
    .frame_dwords     (frame_dwords),
    .frame_good       (frame_good),
    .frame_lost       (frame_lost),
    .crc_error        (crc_error),
    .decode_error     (decode_error),
    .protocol_error   (protocol_error),
    .almost_full      (rx_almost_full),
    .rx_pair_valid    (rx_pair_valid),
    .rx_pair_ready    (rx_pair_ready),
    .rx_pair_data     (rx_pair_data),
    .rx_pair_sof      (rx_pair_sof),
    .rx_pair_eof      (rx_pair_eof),
    .rx_pair_dwords   (rx_pair_dwords),
    .rx_pair_good     (rx_pair_good),
    .rx_pairs_visible (rx_pairs_visible),
    .rx_fis_complete  (rx_fis_complete),
    .rx_next_valid    (rx_next_valid),
    .rx_next_skip     (rx_next_skip),
    .rx_next_header   (rx_next_header),
    .rx_next_end      (rx_next_end),
    .rx_next_good     (rx_next_good),
    .rx_next_dwords   (rx_next_dwords),
    .rx_head_end      (rx_head_end),
    .rx_head_good     (rx_head_good),
    .rx_head_dwords   (rx_head_dwords),
    .serr_event       (rx_serr_event),
    .flush_req        (flush_req),
    .flush_done       (rx_flush_done),
    .core_up          (rx_core_up)
  );

  tx_buffer u_tx_buffer (
    .core_clk          (core_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .core_rst_n        (core_rst_n),
    .phy_txclk         (phy_txclk),
    .txclk_rst_sync_n  (txclk_rst_sync_n),
    .txclk_rst_n       (txclk_rst_n),
    .scan_en           (scan_en),
    .tx_pair_valid     (tx_pair_valid),
    .tx_pair_ready     (tx_pair_ready),
    .tx_pair_data      (tx_pair_data),
    .tx_pair_eof       (tx_pair_eof),
    .tx_pair_dwords    (tx_pair_dwords),
    .tx_free_pairs     (tx_free_pairs),
    .tx_done           (tx_done),
    .tx_done_status    (tx_done_status),
    .link_up           (link_up),
    .dev_present       (dev_present),
    .cominit_event     (cominit_event),
    .link_path_up      (link_path_up),
    .flush_req         (flush_req),
    .flush_done        (tx_flush_done),
    .core_up           (tx_core_up),
    .tx_hold           (tx_hold),
    .tx_release        (tx_release),
    .tx_withdraw_req   (tx_withdraw_req),
    .tx_withdraw_done  (tx_withdraw_done),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .pair_eof          (pair_eof),
    .pair_odd          (pair_odd),
    .frame_ready       (frame_ready),
    .frame_done        (frame_done),
    .frame_done_status (frame_done_status),
    .cominit_seen      (cominit_seen),
    .link_up_level     (link_up_level),
    .dev_present_level (dev_present_level),
    .prim_up_level     (prim_up_level),
    .flush             (link_flush),
    .link_idle         (link_idle),
    .receive_end       (receive_end),
    .core_side_reset   (core_side_reset)
  );

  // CORE SIDE STATUS
  logic       flush_ack_q;
  logic       link_ready_q;
  logic [2:0] serr_event_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_ack_q  <= 1'b0;
      link_ready_q <= 1'b0;
      serr_event_q <= '0;
    end else begin
      flush_ack_q  <= flush_req & rx_flush_done & tx_flush_done;
      link_ready_q <= rx_core_up & tx_core_up & link_path_up;
      serr_event_q <= rx_serr_event & {3{link_up}};
    end
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_receiving_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (receiving_level),
    .q     (rx_receiving)
  );

  assign flush_ack  = flush_ack_q;
  assign link_ready = link_ready_q;
  assign serr_event = serr_event_q;

endmodule
