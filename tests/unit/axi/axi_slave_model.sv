// AXI4 memory with random latency, random ready stalls and read interleaving across IDs.
module axi_slave_model (
  input  logic        clk,
  input  logic        rst_n,
  input  int          ready_pct,
  input  int          valid_pct,
  input  int          latency_min,
  input  int          latency_max,
  input  logic [63:0] error_low,
  input  logic [63:0] error_high,
  output logic [15:0] write_open,   // a write burst of this ID has begun its data
  output logic [15:0] read_open,    // a read burst of this ID is outstanding

  input  logic [3:0]  axi_awid,
  input  logic [63:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awlock,
  input  logic [3:0]  axi_awcache,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [63:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arlock,
  input  logic [3:0]  axi_arcache,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready
);
  import tb_pkg::*;

  typedef struct {
    bit [3:0]  id;
    bit [63:0] addr;
    int        len;
    int        beat;
    longint    due;
    bit        error;
  } burst_t;

  typedef struct {
    bit [63:0] data;
    bit [7:0]  strb;
    bit        last;
  } beat_t;

  burst_t reads [$];
  burst_t writes [$];
  beat_t  wbeats [$];
  burst_t responses [$];
  int     current_read;

  function automatic int latency();
    return latency_min + int'($urandom_range(0, latency_max - latency_min));
  endfunction

  function automatic bit in_error(bit [63:0] address, int len);
    bit [63:0] last;
    last = address + 64'((len + 1) * 8) - 64'd1;
    return !(last < error_low || address >= error_high);
  endfunction

  function automatic void check_request(string name, bit [63:0] address, bit [7:0] len,
                                        bit [2:0] size, bit [1:0] burst, bit lock,
                                        bit [3:0] cache, bit [2:0] prot);
    if (size != 3'd3 || burst != 2'b01 || lock || cache != 4'b0011 || prot != 3'b000) begin
      fail($sformatf("%s attributes wrong", name));
    end
    if (address[1:0] != 2'b00) begin
      fail($sformatf("%s address %h not dword aligned", name, address));
    end
    if (32'(address[11:3]) + 32'(len) + 1 > 512) begin
      fail($sformatf("%s %h len %0d crosses 4 KB", name, address, len));
    end
  endfunction

  always_comb begin
    write_open = '0;
    read_open = '0;
    if (writes.size() != 0 && writes[0].beat != 0) begin
      write_open[writes[0].id] = 1'b1;
    end
    for (int i = 0; i < reads.size(); i++) begin
      read_open[reads[i].id] = 1'b1;
    end
  end

  // STABILITY
  logic [75:0] ar_last;
  logic [75:0] aw_last;
  logic [72:0] w_last;
  logic        ar_stall;
  logic        aw_stall;
  logic        w_stall;

  always @(posedge clk) begin
    if (ar_stall && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen} != ar_last)) begin
      fail("AR changed while stalled");
    end
    if (aw_stall && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen} != aw_last)) begin
      fail("AW changed while stalled");
    end
    if (w_stall && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_last)) begin
      fail("W changed while stalled");
    end
    ar_stall <= rst_n && axi_arvalid && !axi_arready;
    aw_stall <= rst_n && axi_awvalid && !axi_awready;
    w_stall <= rst_n && axi_wvalid && !axi_wready;
    ar_last <= {axi_arid, axi_araddr, axi_arlen};
    aw_last <= {axi_awid, axi_awaddr, axi_awlen};
    w_last <= {axi_wdata, axi_wstrb, axi_wlast};
  end

  // READS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      reads.delete();
      current_read = -1;
    end else begin
      if (axi_arvalid && axi_arready) begin
        burst_t request;
        check_request("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock,
                      axi_arcache, axi_arprot);
        request.id = axi_arid;
        request.addr = axi_araddr;
        request.len = int'(axi_arlen);
        request.beat = 0;
        request.due = cycle + longint'(latency());
        request.error = in_error(axi_araddr, int'(axi_arlen));
        reads.push_back(request);
        if ($test$plusargs("trace")) begin
          $display("%0d AR id %0d addr %h len %0d", cycle, axi_arid, axi_araddr, axi_arlen);
        end
      end
      axi_arready <= ($urandom_range(0, 99) < ready_pct);

      if (axi_rvalid && !axi_rready) begin
        // hold the beat
      end else begin
        axi_rvalid <= 1'b0;
        if ($urandom_range(0, 99) < valid_pct) begin
          int pick;
          pick = -1;
          if (current_read >= 0 && $urandom_range(0, 3) != 0) begin
            pick = current_read;
          end else begin
            int candidates [$];
            candidates.delete();
            for (int i = 0; i < reads.size(); i++) begin
              bit older;
              older = 1'b0;
              for (int j = 0; j < i; j++) begin
                if (reads[j].id == reads[i].id) begin
                  older = 1'b1;
                end
              end
              if (!older && reads[i].due <= cycle) begin
                candidates.push_back(i);
              end
            end
            if (candidates.size() != 0) begin
              pick = candidates[$urandom_range(0, candidates.size() - 1)];
            end
          end
          if (pick >= 0) begin
            bit [63:0] beat_addr;
            beat_addr = {reads[pick].addr[63:3], 3'b000} + 64'(reads[pick].beat * 8);
            for (int b = 0; b < 8; b++) begin
              axi_rdata[8 * b +: 8] <= mem_byte(beat_addr + 64'(b));
            end
            axi_rvalid <= 1'b1;
            if ($test$plusargs("trace")) begin
              $display("%0d R id %0d addr %h beat %0d", cycle, reads[pick].id, beat_addr, reads[pick].beat);
            end
            axi_rid <= reads[pick].id;
            axi_rresp <= reads[pick].error ? 2'b10 : 2'b00;
            axi_rlast <= reads[pick].beat == reads[pick].len;
            if (reads[pick].beat == reads[pick].len) begin
              reads.delete(pick);
              current_read = -1;
            end else begin
              reads[pick].beat++;
              current_read = pick;
            end
          end
        end
      end
    end
  end

  // WRITES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      writes.delete();
      wbeats.delete();
      responses.delete();
    end else begin
      if (axi_awvalid && axi_awready) begin
        burst_t request;
        check_request("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock,
                      axi_awcache, axi_awprot);
        request.id = axi_awid;
        request.addr = axi_awaddr;
        request.len = int'(axi_awlen);
        request.beat = 0;
        request.due = 0;
        request.error = in_error(axi_awaddr, int'(axi_awlen));
        writes.push_back(request);
        if ($test$plusargs("trace")) begin
          $display("%0d AW id %0d addr %h len %0d", cycle, axi_awid, axi_awaddr, axi_awlen);
        end
      end
      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beat.last = axi_wlast;
        wbeats.push_back(beat);
      end
      axi_awready <= ($urandom_range(0, 99) < ready_pct);
      axi_wready <= ($urandom_range(0, 99) < ready_pct);

      // Write data may lead its address.
      while (writes.size() != 0 && wbeats.size() != 0) begin
        bit [63:0] beat_addr;
        beat_t beat;
        beat = wbeats.pop_front();
        if ($test$plusargs("trace")) begin
          $display("%0d W id %0d beat %0d data %h strb %h last %0d", cycle, writes[0].id, writes[0].beat,
                   beat.data, beat.strb, beat.last);
        end
        beat_addr = {writes[0].addr[63:3], 3'b000} + 64'(writes[0].beat * 8);
        if (writes[0].beat == 0 && writes[0].addr[2] && beat.strb[3:0] != 4'h0) begin
          fail("first beat writes below the start address");
        end
        for (int b = 0; b < 8; b++) begin
          if (beat.strb[b] && !writes[0].error) begin
            if (!allowed.exists(beat_addr + 64'(b))) begin
              fail($sformatf("write to %h outside any expected area", beat_addr + 64'(b)));
            end
            mem[beat_addr + 64'(b)] = beat.data[8 * b +: 8];
          end
        end
        if (beat.last != (writes[0].beat == writes[0].len)) begin
          fail($sformatf("WLAST wrong on beat %0d of %0d", writes[0].beat, writes[0].len));
        end
        if (writes[0].beat == writes[0].len) begin
          burst_t done;
          done = writes.pop_front();
          done.due = cycle + longint'(latency());
          responses.push_back(done);
        end else begin
          writes[0].beat++;
        end
      end

      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= 1'b0;
        if (responses.size() != 0 && responses[0].due <= cycle && $urandom_range(0, 99) < valid_pct) begin
          burst_t done;
          done = responses.pop_front();
          axi_bvalid <= 1'b1;
          axi_bid <= done.id;
          axi_bresp <= done.error ? 2'b10 : 2'b00;
        end
      end
    end
  end

endmodule
