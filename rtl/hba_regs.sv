// Register port, generic host control and interrupt of the HBA.
module hba_regs (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        irq,

  // PORT REGISTERS
  output logic        preg_we,
  output logic [6:0]  preg_addr,
  output logic [31:0] preg_wdata,
  output logic        p0_preg_req,
  input  logic        p0_preg_ack,
  input  logic [31:0] p0_preg_rdata,
  input  logic        p0_port_irq,
  input  logic        p0_reset_done,
  output logic        p1_preg_req,
  input  logic        p1_preg_ack,
  input  logic [31:0] p1_preg_rdata,
  input  logic        p1_port_irq,
  input  logic        p1_reset_done,

  // HBA RESET
  input  logic        engine_idle,
  output logic        hba_reset
);

  localparam logic [31:0] CAP_VALUE = 32'hC124_1F01;
  localparam logic [31:0] PI_VALUE  = 32'h0000_0003;
  localparam logic [31:0] VS_VALUE  = 32'h0001_0300;

  // STATE
  logic        req_q;
  logic        we_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic        access_q;
  logic        done_q;
  logic        global_q;
  logic        port0_q;
  logic        port1_q;
  logic        port_wait_q;
  logic        reply_q;
  logic [31:0] reply_data_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  // CLOCK GATES
  // A gate of flops with a reset also opens while the reset is asserted. A
  // two-state simulation that starts with the reset already low has no reset
  // edge, and those flops would keep their start state.
  logic in_reset;

  assign in_reset = !core_rst_sync_n;

  // PIN REGISTERS
  // reg_req is held until the cycle after reg_ack, so an access starts only
  // once the registered request has been seen low after the last one.
  // Address and data are frozen for the whole access.
  logic start;
  logic unused_byte_address;

  assign start = req_q & ~access_q & ~done_q;
  assign unused_byte_address = ^reg_addr[1:0];

  logic request_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (in_reset || !access_q && !start),
    .test_enable (scan_en),
    .gated_clk   (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      we_q <= reg_we;
      addr_q <= reg_addr[11:2];
      wdata_q <= reg_wdata;
    end
  end

  // ACCESS SEQUENCE
  logic access_gclk;

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (in_reset || start || ack_q),
    .test_enable (scan_en),
    .gated_clk   (access_gclk)
  );

  always_ff @(posedge access_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      access_q <= 1'b0;
      global_q <= 1'b0;
      port0_q <= 1'b0;
      port1_q <= 1'b0;
    end else if (start) begin
      access_q <= 1'b1;
      global_q <= (addr_q[11:8] == 4'h0);
      port0_q <= (addr_q[11:7] == 5'b00010);
      port1_q <= (addr_q[11:7] == 5'b00011);
    end else begin
      access_q <= 1'b0;
      global_q <= 1'b0;
      port0_q <= 1'b0;
      port1_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      done_q <= 1'b0;
    end else begin
      if (ack_q) begin
        done_q <= 1'b1;
      end else if (!req_q) begin
        done_q <= 1'b0;
      end
    end
  end

  // GENERIC HOST CONTROL
  logic       decode_q;
  logic       ghc_ie_q;
  logic       hba_reset_q;
  logic [1:0] ips_q;
  logic       irq_q;
  logic       write_ghc;
  logic       write_is;

  assign write_ghc = decode_q & global_q & we_q & (addr_q[7:2] == 6'h01);
  assign write_is = decode_q & global_q & we_q & (addr_q[7:2] == 6'h02);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      decode_q <= 1'b0;
      ghc_ie_q <= 1'b0;
      hba_reset_q <= 1'b0;
      ips_q <= '0;
      irq_q <= 1'b0;
    end else begin
      decode_q <= start;
      if (hba_reset_q) begin
        ghc_ie_q <= 1'b0;
        ips_q <= '0;
      end else begin
        if (write_ghc) begin
          ghc_ie_q <= wdata_q[1];
        end
        ips_q <= (ips_q & ~(write_is ? wdata_q[1:0] : 2'b00)) | {p1_port_irq, p0_port_irq};
      end
      if (write_ghc && wdata_q[0]) begin
        hba_reset_q <= 1'b1;
      end else if (p0_reset_done && p1_reset_done && engine_idle) begin
        hba_reset_q <= 1'b0;
      end
      irq_q <= ghc_ie_q & (|ips_q);
    end
  end

  // GLOBAL READ
  logic [31:0] global_value;

  always_comb begin
    case (addr_q[7:2])
      6'h00:   global_value = CAP_VALUE;
      6'h01:   global_value = {1'b1, 29'd0, ghc_ie_q, hba_reset_q};
      6'h02:   global_value = {30'd0, ips_q};
      6'h03:   global_value = PI_VALUE;
      6'h04:   global_value = VS_VALUE;
      default: global_value = '0;
    endcase
  end

  // PORT FORWARDING
  logic        preg_we_q;
  logic [6:0]  preg_addr_q;
  logic [31:0] preg_wdata_q;
  logic        p0_preg_req_q;
  logic        p1_preg_req_q;

  logic forward_gclk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      p0_preg_req_q <= 1'b0;
      p1_preg_req_q <= 1'b0;
      port_wait_q <= 1'b0;
    end else begin
      p0_preg_req_q <= decode_q & port0_q;
      p1_preg_req_q <= decode_q & port1_q;
      if (decode_q && (port0_q || port1_q)) begin
        port_wait_q <= 1'b1;
      end else if (p0_preg_ack || p1_preg_ack) begin
        port_wait_q <= 1'b0;
      end
    end
  end

  clock_gate u_forward_gate (
    .clk         (core_clk),
    .enable      (in_reset || decode_q && (port0_q || port1_q)),
    .test_enable (scan_en),
    .gated_clk   (forward_gclk)
  );

  always_ff @(posedge forward_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      preg_we_q <= 1'b0;
      preg_addr_q <= '0;
      preg_wdata_q <= '0;
    end else begin
      preg_we_q <= we_q;
      preg_addr_q <= {addr_q[6:2], 2'b00};
      preg_wdata_q <= wdata_q;
    end
  end

  // REPLY
  logic global_reply;
  logic port_reply;
  logic reply_gclk;

  assign global_reply = decode_q && !port0_q && !port1_q;
  assign port_reply = port_wait_q && (p0_preg_ack || p1_preg_ack);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      reply_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      reply_q <= global_reply || port_reply;
      ack_q <= reply_q;
      rdata_q <= reply_q ? reply_data_q : '0;
    end
  end

  clock_gate u_reply_gate (
    .clk         (core_clk),
    .enable      (in_reset || global_reply || port_reply),
    .test_enable (scan_en),
    .gated_clk   (reply_gclk)
  );

  always_ff @(posedge reply_gclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      reply_data_q <= '0;
    end else if (global_reply) begin
      reply_data_q <= (global_q && !we_q) ? global_value : '0;
    end else begin
      reply_data_q <= p0_preg_ack ? p0_preg_rdata : p1_preg_rdata;
    end
  end

  // OUTPUTS
  assign reg_rdata = rdata_q;
  assign reg_ack = ack_q;
  assign irq = irq_q;
  assign preg_we = preg_we_q;
  assign preg_addr = preg_addr_q;
  assign preg_wdata = preg_wdata_q;
  assign p0_preg_req = p0_preg_req_q;
  assign p1_preg_req = p1_preg_req_q;
  assign hba_reset = hba_reset_q;

endmodule
