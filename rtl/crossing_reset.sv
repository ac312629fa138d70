// Reset handshake for one half of a structure that crosses between clocks.
module crossing_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_req,
  input  logic peer_ack,
  output logic req,
  output logic ack,
  output logic clear,
  output logic up
);

  logic peer_req_seen;
  logic peer_ack_seen;
  logic req_q;
  logic ack_delay_q;
  logic ack_wait_q;
  logic ack_q;

  sync_2ff #(.RESET_VALUE(1'b0)) u_peer_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_req),
    .q     (peer_req_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_peer_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_ack),
    .q     (peer_ack_seen)
  );

  // OWN REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b1;
    end else if (peer_ack_seen) begin
      req_q <= 1'b0;
    end
  end

  // ANSWER TO THE PEER
  // The answer trails the clear by two cycles. A cleared pointer or toggle
  // may resolve one cycle late in the peer's synchronizer, and it must still
  // reach the peer no later than the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_delay_q <= 1'b0;
      ack_wait_q  <= 1'b0;
      ack_q       <= 1'b0;
    end else begin
      ack_delay_q <= peer_req_seen;
      ack_wait_q  <= ack_delay_q & peer_req_seen;
      ack_q       <= ack_wait_q & peer_req_seen;
    end
  end

  assign req   = req_q;
  assign ack   = ack_q;
  assign clear = req_q | peer_req_seen | ack_delay_q | ack_wait_q | ack_q;
  assign up    = ~clear;

endmodule
