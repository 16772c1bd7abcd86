`timescale 1ns/1ps

module axi_master
  import smlc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awqos,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arqos,
  output logic         arvalid,
  input  logic         arready,
  input  logic [7:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  int serial = 0;
  bit trace = 0;
  axi_burst aw_queue [$];
  axi_burst ar_queue [$];
  axi_burst w_queue [$];
  axi_burst read_open [int][$];
  axi_burst write_open [int][$];
  int w_beat = 0;

  // directed timing: the head AR (AW) waits for the last R beat (B) of its ID
  bit ar_on_last_r = 0;
  bit aw_on_b = 0;
  int ar_on_last_r_hits = 0;
  int aw_on_b_hits = 0;

  int reads_done = 0;
  int writes_done = 0;
  int read_beats = 0;
  int write_beats = 0;
  int ar_handshakes = 0;
  int aw_handshakes = 0;
  longint unsigned last_response = 0;
  int same_cycle_retire_ar = 0;
  int same_cycle_retire_aw = 0;
  longint unsigned read_done_at [int];

  initial begin
    trace = $test$plusargs("trace");
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awqos = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arqos = '0;
  end

  function automatic int outstanding();
    int total;
    total = aw_queue.size() + ar_queue.size();
    foreach (read_open[id]) total += read_open[id].size();
    foreach (write_open[id]) total += write_open[id].size();
    return total;
  endfunction

  function automatic int open_transfers();
    int total;
    total = 0;
    foreach (read_open[id]) total += read_open[id].size();
    foreach (write_open[id]) total += write_open[id].size();
    return total;
  endfunction

  function automatic int reads_outstanding();
    int total;
    total = ar_queue.size();
    foreach (read_open[id]) total += read_open[id].size();
    return total;
  endfunction

  function automatic bit idle();
    return outstanding() == 0 && w_queue.size() == 0;
  endfunction

  // burst building
  function automatic axi_burst make_burst(bit write, logic [7:0] id, logic [39:0] addr, int len, int size,
                                          logic [1:0] burst, logic [3:0] qos);
    axi_burst b;
    logic [15:0] lanes;
    b = new();
    b.serial = serial++;
    b.write = write;
    b.id = id;
    b.addr = addr;
    b.len = 8'(len);
    b.size = 3'(size);
    b.burst = burst;
    b.qos = qos;
    b.beats_done = 0;
    b.beats_sent = 0;
    b.copy_target = null;
    split_runs(b);
    return b;
  endfunction

  function automatic void fill_data(axi_burst b, int sparse);
    logic [15:0] lanes;
    b.data.delete();
    b.strb.delete();
    for (int n = 0; n <= b.len; n++) begin
      lanes = beat_lanes(b, n);
      b.data.push_back(random_flit());
      if (chance(sparse)) lanes = lanes & 16'(urand(0));
      b.strb.push_back(lanes);
    end
  endfunction

  function automatic axi_burst random_burst(bit write);
    logic [39:0] page;
    logic [39:0] addr;
    logic [1:0] kind;
    int size;
    int bytes;
    int len;
    longint unsigned aligned;
    longint unsigned limit;
    int pick;
    logic [39:0] error_pages [2];
    error_pages[0] = 40'hd0_0001_0000;
    error_pages[1] = 40'he0_0002_0000;

    pick = urand(100);
    kind = pick < wrap_share ? 2'b10 : pick < wrap_share + fixed_share ? 2'b00 : 2'b01;
    size = chance(10 * narrow_share) ? urand(4) : 4;
    bytes = 1 << size;
    if (kind == 2'b10) begin
      len = (2 << urand(4)) - 1;
    end else begin
      pick = urand(100);
      if (pick < long_share) len = 64 + urand(192);
      else if (pick < 50) len = urand(4);
      else if (pick < 85) len = urand(16);
      else len = urand(64);
    end
    if (len > max_len) len = max_len;

    if (chance(10 * error_share)) page = error_pages[urand(2)] + (40'(urand(4)) << 12);
    else page = page_pool[urand(page_pool.size())] + (40'(urand(page_span / 4096)) << 12);
    if (len >= 64) addr = page + 40'(urand(64));
    else addr = page + 40'(urand(4096));
    if (kind == 2'b10 || !chance(10 * unaligned_share)) addr = (addr / bytes) * bytes;

    // stay within the 4 KB page
    aligned = (addr / bytes) * bytes;
    limit = (addr & ~40'hfff) + 4096;
    if (kind == 2'b10) begin
      while (len > 1 && aligned + (len + 1) * bytes > limit) len = (len - 1) / 2;
    end else if (aligned + (len + 1) * bytes > limit) begin
      len = int'((limit - aligned) / bytes) - 1;
    end

    return make_burst(write, id_pool[urand(id_pool.size())], addr, len, size, kind, 4'(urand(16)));
  endfunction

  // queueing, after the caller has checked for conflicts
  function automatic void issue(axi_burst b);
    reserve_lines(b);
    if (b.write) begin
      aw_queue.push_back(b);
      w_queue.push_back(b);
    end else begin
      ar_queue.push_back(b);
    end
  endfunction

  task automatic issue_random(bit write, int sparse);
    axi_burst b;
    int tries;
    tries = 0;
    forever begin
      b = random_burst(write);
      if (!burst_conflicts(b)) break;
      tries++;
      if (tries % 16 == 0) @(posedge clk);
    end
    if (write) fill_data(b, sparse);
    issue(b);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: %0d transfers still outstanding after %0d cycles", what, outstanding(), limit));
        foreach (read_open[id]) if (read_open[id].size() > 0)
          $display("  read ID %h: %0d open, head serial %0d addr %h len %0d beats done %0d", id, read_open[id].size(),
                   read_open[id][0].serial, read_open[id][0].addr, read_open[id][0].len, read_open[id][0].beats_done);
        foreach (write_open[id]) if (write_open[id].size() > 0)
          $display("  write ID %h: %0d open, head serial %0d addr %h len %0d beats sent %0d", id, write_open[id].size(),
                   write_open[id][0].serial, write_open[id][0].addr, write_open[id][0].len, write_open[id][0].beats_sent);
        $display("  queued: %0d AW, %0d AR, %0d W bursts", aw_queue.size(), ar_queue.size(), w_queue.size());
        return;
      end
    end
  endtask

  // the source is reset with the link: everything outstanding is dropped
  function automatic void discard();
    aw_queue.delete();
    ar_queue.delete();
    w_queue.delete();
    read_open.delete();
    write_open.delete();
    read_done_at.delete();
    w_beat = 0;
    ar_on_last_r = 0;
    aw_on_b = 0;
  endfunction

  // response checks
  function automatic void check_r();
    axi_burst b;
    int n;
    logic [39:0] a;
    logic [33:0] line;
    logic [1:0] status;
    logic [127:0] expected;
    if ($isunknown({rid, rresp, rlast}) || $isunknown(rdata)) begin
      fail("R beat with unknown bits");
      return;
    end
    if (!read_open.exists(rid) || read_open[rid].size() == 0) begin
      fail($sformatf("R beat for ID %h with no read outstanding", rid));
      return;
    end
    b = read_open[rid][0];
    n = b.beats_done;
    if (trace) $display("%0d axi R ID %h beat %0d resp %0d last %0d", cycle, rid, n, rresp, rlast);
    a = beat_address(b, n);
    line = a[39:6];
    status = line_status(line);
    if (rresp != status)
      fail($sformatf("R ID %h serial %0d beat %0d address %h: rresp %0d, expected %0d", rid, b.serial, n, a, rresp, status));
    else if (status == RESP_OKAY) begin
      expected = model_line(line)[128 * a[5:4] +: 128];
      if (rdata !== expected)
        fail($sformatf("R ID %h serial %0d beat %0d address %h: rdata %h, expected %h", rid, b.serial, n, a, rdata, expected));
    end
    if (rlast != (n == b.len))
      fail($sformatf("R ID %h serial %0d beat %0d of %0d: rlast %0d", rid, b.serial, n, b.len + 1, rlast));
    if (b.copy_target != null) begin
      b.copy_target.data.push_back(rdata);
      b.copy_target.strb.push_back(beat_lanes(b.copy_target, b.copy_target.data.size() - 1));
    end
    b.beats_done++;
    read_beats++;
    last_response = cycle;
    if (n == b.len) begin
      void'(read_open[rid].pop_front());
      release_lines(b);
      read_done_at[rid] = cycle;
      reads_done++;
    end
  endfunction

  function automatic void check_b();
    axi_burst b;
    logic [1:0] status;
    logic [63:0] mask;
    logic [511:0] data;
    if ($isunknown({bid, bresp})) begin
      fail("B with unknown bits");
      return;
    end
    if (!write_open.exists(bid) || write_open[bid].size() == 0) begin
      fail($sformatf("B for ID %h with no write outstanding", bid));
      return;
    end
    b = write_open[bid][0];
    if (trace) $display("%0d axi B ID %h resp %0d", cycle, bid, bresp);
    if (b.beats_sent != b.len + 1)
      fail($sformatf("B ID %h serial %0d before its last W beat (%0d of %0d sent)", bid, b.serial, b.beats_sent, b.len + 1));
    status = burst_status(b);
    if (bresp != status)
      fail($sformatf("B ID %h serial %0d address %h len %0d: bresp %0d, expected %0d", bid, b.serial, b.addr, b.len, bresp, status));
    foreach (b.run_line[r]) begin
      if (line_status(b.run_line[r]) == RESP_OKAY) begin
        run_contents(b, r, mask, data);
        model_memory[b.run_line[r]] = merge_line(model_line(b.run_line[r]), mask, data);
      end
    end
    void'(write_open[bid].pop_front());
    release_lines(b);
    writes_done++;
    last_response = cycle;
  endfunction

  // a response offered and not taken stays, unchanged, until it is taken
  bit r_held = 0;
  bit b_held = 0;
  logic [138:0] r_offer = '0;
  logic [9:0] b_offer = '0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (r_held && (rvalid !== 1'b1 || {rid, rresp, rlast, rdata} !== r_offer))
        fail($sformatf("R beat of ID %h withdrawn or changed before rready", r_offer[138:131]));
      if (b_held && (bvalid !== 1'b1 || {bid, bresp} !== b_offer))
        fail($sformatf("B of ID %h withdrawn or changed before bready", b_offer[9:2]));
      r_held = rvalid === 1'b1 && rready !== 1'b1;
      b_held = bvalid === 1'b1 && bready !== 1'b1;
      r_offer = {rid, rresp, rlast, rdata};
      b_offer = {bid, bresp};
    end else begin
      r_held = 0;
      b_held = 0;
    end
  end

  // channel drivers
  always @(posedge clk) begin
    bit last_r_of_id;
    bit b_of_id;
    if (!reset_n) begin
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
    end else begin
      last_r_of_id = 0;
      b_of_id = 0;
      if (rvalid && rready) begin
        if (arvalid && arid == rid && rlast && read_open.exists(rid) && read_open[rid].size() == 1) same_cycle_retire_ar++;
        check_r();
      end
      if (bvalid && bready) begin
        if (awvalid && awid == bid && write_open.exists(bid) && write_open[bid].size() == 1) same_cycle_retire_aw++;
        check_b();
      end

      // AW
      if (awvalid && awready) begin
        axi_burst b;
        b = aw_queue.pop_front();
        if (trace) $display("%0d axi AW ID %h address %h len %0d size %0d burst %0d", cycle, b.id, b.addr, b.len, b.size, b.burst);
        b.issued = cycle;
        write_open[b.id].push_back(b);
        aw_handshakes++;
      end
      if (!awvalid || awready) begin
        if (aw_queue.size() > 0 && !aw_on_b && !chance(valid_stall)) begin
          awid <= aw_queue[0].id;
          awaddr <= aw_queue[0].addr;
          awlen <= aw_queue[0].len;
          awsize <= aw_queue[0].size;
          awburst <= aw_queue[0].burst;
          awqos <= aw_queue[0].qos;
          awvalid <= 1;
        end else begin
          awvalid <= 0;
        end
      end

      // W
      if (wvalid && wready) begin
        w_queue[0].beats_sent++;
        write_beats++;
        w_beat++;
        if (w_beat > w_queue[0].len) begin
          void'(w_queue.pop_front());
          w_beat = 0;
        end
      end
      if (!wvalid || wready) begin
        if (w_queue.size() > 0 && w_queue[0].data.size() > w_beat && !chance(valid_stall)) begin
          wdata <= w_queue[0].data[w_beat];
          wstrb <= w_queue[0].strb[w_beat];
          wlast <= w_beat == w_queue[0].len;
          wvalid <= 1;
        end else begin
          wvalid <= 0;
        end
      end

      // AR
      if (arvalid && arready) begin
        axi_burst b;
        b = ar_queue.pop_front();
        if (trace) $display("%0d axi AR ID %h address %h len %0d size %0d burst %0d", cycle, b.id, b.addr, b.len, b.size, b.burst);
        b.issued = cycle;
        // with no earlier read of its ID open, the first line must go unchained; 16 cycles allow for the retire
        b.unchained = !(read_open.exists(b.id) && read_open[b.id].size() > 0)
                      && !(read_done_at.exists(b.id) && cycle <= read_done_at[b.id] + 16);
        read_open[b.id].push_back(b);
        ar_handshakes++;
      end
      if (!arvalid || arready) begin
        if (ar_queue.size() > 0 && !ar_on_last_r && !chance(valid_stall)) begin
          arid <= ar_queue[0].id;
          araddr <= ar_queue[0].addr;
          arlen <= ar_queue[0].len;
          arsize <= ar_queue[0].size;
          arburst <= ar_queue[0].burst;
          arqos <= ar_queue[0].qos;
          arvalid <= 1;
        end else begin
          arvalid <= 0;
        end
      end

      rready <= rready_high || !chance(ready_stall);
      bready <= bready_high || !chance(ready_stall);
    end
  end

  // directed timing: present the waiting AR (AW) in the very cycle of the last R beat (the B) of its ID
  always @(negedge clk) begin
    if (reset_n && ar_on_last_r && !arvalid && ar_queue.size() > 0 && rvalid === 1'b1 && rready && rlast
        && rid == ar_queue[0].id && read_open.exists(rid) && read_open[rid].size() == 1
        && read_open[rid][0].beats_done == read_open[rid][0].len) begin
      arid = ar_queue[0].id;
      araddr = ar_queue[0].addr;
      arlen = ar_queue[0].len;
      arsize = ar_queue[0].size;
      arburst = ar_queue[0].burst;
      arqos = ar_queue[0].qos;
      arvalid = 1;
      ar_on_last_r = 0;
      ar_on_last_r_hits++;
    end
    if (reset_n && aw_on_b && !awvalid && aw_queue.size() > 0 && bvalid === 1'b1 && bready
        && bid == aw_queue[0].id && write_open.exists(bid) && write_open[bid].size() == 1) begin
      awid = aw_queue[0].id;
      awaddr = aw_queue[0].addr;
      awlen = aw_queue[0].len;
      awsize = aw_queue[0].size;
      awburst = aw_queue[0].burst;
      awqos = aw_queue[0].qos;
      awvalid = 1;
      aw_on_b = 0;
      aw_on_b_hits++;
    end
  end

endmodule
