// Random reads and writes of one requester inside its own 4 KB area, checked against memory.
module requester_model #(
  parameter logic [63:0] BASE = 64'h0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic        busy,
  output int          completed,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [63:0] req_addr,
  output logic [7:0]  req_len,
  output logic        wd_valid,
  input  logic        wd_ready,
  output logic [63:0] wd_data,
  output logic [7:0]  wd_strb,
  output logic        wd_last,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_err,
  input  logic        b_valid,
  input  logic        b_err
);
  import tb_pkg::*;

  typedef enum {IDLE, REQUEST, DATA, WAIT} state_t;
  state_t    state;
  int        beat;
  int        beats_out;
  bit [63:0] shadow [$];
  bit [7:0]  shadow_strb [$];

  initial begin
    allow(BASE, 4096);
  end

  assign busy = state != IDLE;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_valid <= 1'b0;
      wd_valid <= 1'b0;
      completed <= 0;
    end else begin
      case (state)
        IDLE: begin
          if (enable && $urandom_range(0, 9) == 0) begin
            req_valid <= 1'b1;
            req_write <= 1'($urandom_range(0, 1));
            req_addr <= BASE + 64'($urandom_range(0, 400) * 8);
            req_len <= 8'($urandom_range(0, 7));
            beat = 0;
            beats_out = 0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (req_ready) begin
            req_valid <= 1'b0;
            state <= req_write ? DATA : WAIT;
            shadow.delete();
            shadow_strb.delete();
          end
        end
        DATA: begin
          if (wd_valid && wd_ready) begin
            beats_out++;
          end
          if (!wd_valid || wd_ready) begin
            wd_valid <= 1'b0;
            if (beats_out <= int'(req_len) && $urandom_range(0, 3) != 0) begin
              bit [63:0] data;
              bit [7:0] strb;
              data = {$urandom, $urandom};
              strb = 8'($urandom_range(1, 255));
              wd_valid <= 1'b1;
              wd_data <= data;
              wd_strb <= strb;
              wd_last <= beats_out == int'(req_len);
              shadow.push_back(data);
              shadow_strb.push_back(strb);
            end
          end
          if (beats_out == int'(req_len) + 1) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rd_valid) begin
            bit [63:0] expected;
            for (int b = 0; b < 8; b++) begin
              expected[8 * b +: 8] = mem_byte(req_addr + 64'(beat * 8 + b));
            end
            if (rd_data != expected || rd_err) begin
              fail($sformatf("requester %h read beat %0d wrong", BASE, beat));
            end
            if (rd_last != (beat == int'(req_len))) begin
              fail($sformatf("requester %h RLAST wrong", BASE));
            end
            beat++;
            if (rd_last) begin
              completed <= completed + 1;
              state <= IDLE;
            end
          end
          if (b_valid) begin
            if (b_err || req_write == 1'b0) begin
              fail($sformatf("requester %h unexpected write response", BASE));
            end
            for (int i = 0; i <= int'(req_len); i++) begin
              for (int b = 0; b < 8; b++) begin
                if (shadow_strb[i][b] && mem_byte(req_addr + 64'(i * 8 + b)) != shadow[i][8 * b +: 8]) begin
                  fail($sformatf("requester %h write beat %0d byte %0d lost", BASE, i, b));
                end
              end
            end
            completed <= completed + 1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
