`timescale 1ns/1ps

module smlc_tb;
  import smlc_tb_pkg::*;

  real link_period = 0.7407;
  string test = "bursts";
  int unsigned seed = 1;
  longint unsigned watchdog_cycles = 150000;

  logic link_clk = 0;
  logic apb_clk = 0;
  logic link_rst_n = 0;
  logic apb_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire [7:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire [3:0] axi_awqos;
  wire axi_awvalid;
  wire axi_awready;
  wire [127:0] axi_wdata;
  wire [15:0] axi_wstrb;
  wire axi_wlast;
  wire axi_wvalid;
  wire axi_wready;
  wire [7:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_bready;
  wire [7:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [3:0] axi_arqos;
  wire axi_arvalid;
  wire axi_arready;
  wire [7:0] axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_rvalid;
  wire axi_rready;
  wire [127:0] phy_tx_data;
  wire [127:0] phy_rx_data;
  wire [1:0] phy_pwr_req;
  wire [1:0] phy_pwr_ack;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  smlc dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awqos(axi_awqos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arqos(axi_arqos),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .phy_tx_data(phy_tx_data),
    .phy_rx_data(phy_rx_data),
    .phy_pwr_req(phy_pwr_req),
    .phy_pwr_ack(phy_pwr_ack),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  axi_master u_axi (
    .clk(link_clk),
    .reset_n(link_rst_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awqos(axi_awqos),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arqos(axi_arqos),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  die_model u_die (
    .clk(link_clk),
    .tx_flit(phy_tx_data),
    .rx_flit(phy_rx_data),
    .power_request(phy_pwr_req),
    .power_acknowledge(phy_pwr_ack)
  );

  apb_master u_apb (
    .clk(apb_clk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", link_period));
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  always #5 apb_clk = ~apb_clk;

  always @(posedge link_clk) cycle <= cycle + 1;

  // every AXI ready and valid stays low from a link reset until the link is initialised
  longint unsigned reset_asserted_at = 0;
  longint unsigned reset_released_at = 0;
  bit quiet = 1;
  bit quiet_reported = 0;

  always @(negedge link_rst_n) begin
    quiet = 1;
    quiet_reported = 0;
    reset_asserted_at = cycle;
  end

  always @(posedge link_rst_n) reset_released_at = cycle;

  always @(posedge link_clk) begin
    if (quiet && cycle >= reset_asserted_at + 3 && !quiet_reported
        && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      quiet_reported = 1;
      fail($sformatf("AXI ready or valid not low during link reset or initialisation (aw %b w %b ar %b b %b r %b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (quiet && link_rst_n && die_link_response_end >= reset_released_at && die_link_responses > 0
        && cycle > die_link_response_end + 1)
      quiet = 0;
  end

  // known control outputs after reset
  always @(posedge link_clk) begin
    if (link_rst_n && cycle > reset_released_at + 4
        && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, phy_pwr_req, scan_out}))
      fail("unknown value on an AXI handshake, phy_pwr_req or scan_out after reset");
  end

  int apb_since_reset = 0;
  always @(posedge apb_clk) begin
    if (!apb_rst_n) apb_since_reset = 0;
    else if (apb_since_reset < 100) apb_since_reset++;
    if (apb_since_reset > 4 && $isunknown({apb_pready, irq})) fail("unknown value on apb_pready or irq after reset");
  end

  // no power-down while transfers are outstanding
  int power_busy = 0;
  always @(posedge link_clk) begin
    if (link_rst_n && !quiet && phy_pwr_req != 2'b00 && u_axi.open_transfers() > 0) power_busy++;
    else power_busy = 0;
    if (power_busy == 4) fail($sformatf("phy_pwr_req is %b with AXI transfers outstanding", phy_pwr_req));
  end

  // resets and link start
  task automatic link_reset_pulse(int cycles);
    epoch++;
    link_in_reset = 1;
    link_rst_n = 0;
    u_axi.discard();
    repeat (cycles) @(posedge link_clk);
    #(link_period / 4.0);
    link_rst_n = 1;
    link_in_reset = 0;
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (quiet || !die_smlc_ready) begin
      @(posedge link_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("link not initialised %0d cycles after reset", limit));
        finish_test();
      end
    end
    repeat (8) @(posedge link_clk);
  endtask

  task automatic power_on();
    link_rst_n = 0;
    apb_rst_n = 0;
    link_in_reset = 1;
    repeat (3) @(posedge apb_clk);
    apb_rst_n = 1;
    repeat (7) @(posedge link_clk);
    #(link_period / 4.0);
    link_rst_n = 1;
    link_in_reset = 0;
    wait_link_up(4000);
  endtask

  int config_writes = 0;

  task automatic write_config(logic [11:0] address, logic [31:0] value);
    u_apb.write(address, value);
    config_writes++;
  endtask

  task automatic expect_link_status(logic [31:0] mask, logic [31:0] value, int tries);
    logic [31:0] data;
    for (int k = 0; k < tries; k++) begin
      u_apb.read(REG_LINK_STATUS, data);
      if ((data & mask) == (value & mask)) return;
    end
    fail($sformatf("LINK_STATUS %08h, expected %08h under mask %08h", data, value, mask));
  endtask

  // traffic
  task automatic run_traffic(int bursts, int write_share, int sparse, int depth);
    for (int k = 0; k < bursts; k++) begin
      while (u_axi.outstanding() >= depth) @(posedge link_clk);
      u_axi.issue_random(chance(10 * write_share), sparse);
    end
  endtask

  task automatic single(bit write, logic [7:0] id, logic [39:0] addr, int len, int size, logic [1:0] burst, logic [3:0] qos);
    axi_burst b;
    b = u_axi.make_burst(write, id, addr, len, size, burst, qos);
    while (burst_conflicts(b)) @(posedge link_clk);
    if (write) u_axi.fill_data(b, 0);
    u_axi.issue(b);
  endtask

  task automatic use_pages(int count);
    page_pool.delete();
    for (int k = 0; k < count; k++) page_pool.push_back({4'(urand(13)), 24'(urand(0)), 12'h000} & 40'hcf_ffff_f000);
    page_pool.push_back(40'h00_0000_0000);
  endtask

  task automatic use_ids(int count);
    id_pool.delete();
    for (int k = 0; k < count; k++) id_pool.push_back(8'(k * 37 + 5));
  endtask

  // cycles from the last response to the standby request
  task automatic standby_delay(output int delay, input int limit);
    longint unsigned start;
    u_axi.wait_idle(20000, "standby");
    start = u_axi.last_response;
    delay = -1;
    while (phy_pwr_req != 2'b01) begin
      @(posedge link_clk);
      if (cycle > start + limit) return;
    end
    delay = int'(cycle - start);
  endtask

  task automatic wake_up();
    single(0, 8'h11, 40'h00_0000_0400, 3, 4, 2'b01, 4'h0);
    u_axi.wait_idle(20000, "wake up");
  endtask

  // sustained reads; cycles per 64-byte line in steady state
  task automatic read_stream(int lines, int warmup, int ids, string figure);
    axi_burst b;
    longint unsigned start;
    int start_beats;
    real per_line;
    longint unsigned open_sum;
    int base_beats;
    real start_ns;
    longint unsigned arready_cycles;
    use_ids(ids);
    rready_high = 1;
    valid_stall = 0;
    start = 0;
    start_beats = 0;
    base_beats = u_axi.read_beats;
    fork
      begin
        for (int k = 0; k < lines; k++) begin
          while (u_axi.ar_queue.size() >= 8) @(posedge link_clk);
          forever begin
            b = u_axi.make_burst(0, id_pool[urand(id_pool.size())],
                                 page_pool[urand(page_pool.size())] + 40'(urand(page_span) & ~63), 3, 4, 2'b01, 4'(urand(16)));
            if (!burst_conflicts(b)) break;
          end
          u_axi.issue(b);
        end
      end
      begin
        while (u_axi.read_beats - base_beats < 4 * warmup) @(posedge link_clk);
        start = cycle;
        start_ns = $realtime;
        start_beats = u_axi.read_beats;
        open_sum = 0;
        arready_cycles = 0;
        while (u_axi.read_beats - base_beats < 4 * (lines - 100)) begin
          @(posedge link_clk);
          open_sum += u_axi.open_transfers();
          arready_cycles += axi_arready;
        end
        per_line = real'(cycle - start) * 4.0 / real'(u_axi.read_beats - start_beats);
        $display("FIGURE %s %0.2f", figure, per_line);
        $display("FIGURE %s_from_ns %0.0f", figure, start_ns);
        $display("FIGURE %s_to_ns %0.0f", figure, $realtime);
        $display("%s: %0.1f reads open on average, arready high in %0.1f%% of cycles", figure,
                 real'(open_sum) / real'(cycle - start), 100.0 * real'(arready_cycles) / real'(cycle - start));
      end
    join
    u_axi.wait_idle(20000, figure);
    rready_high = 0;
  endtask

  // tests
  task automatic test_workload();
    die_round_trip_min = 405;
    die_round_trip_max = 635;
    use_pages(8);
    read_stream(1300, 400, 64, "read_line_cycles");
  endtask

  task automatic test_few_ids();
    die_round_trip_min = 635;
    die_round_trip_max = 635;
    use_pages(4);
    read_stream(500, 200, 1, "read_line_cycles_one_id");
    read_stream(500, 200, 4, "read_line_cycles_four_ids");
  endtask

  task automatic test_bursts();
    use_pages(6);
    use_ids(16);
    long_share = 8;
    run_traffic(220, 50, 30, 24);
    u_axi.wait_idle(40000, "bursts");
    valid_stall = 0;
    ready_stall = 0;
    run_traffic(100, 50, 30, 40);
    u_axi.wait_idle(40000, "bursts without stalls");
  endtask

  task automatic test_bursts_backpressure();
    use_pages(3);
    use_ids(8);
    ready_stall = 800;
    valid_stall = 100;
    die_buffers = 5;
    die_drain_cycles = 50;
    inject_overrun = 300;
    long_share = 15;
    run_traffic(120, 40, 10, 48);
    u_axi.wait_idle(60000, "bursts under backpressure");
  endtask

  // same-ID lines alternate between classes 0 and 3 while other IDs keep class 3 busy, so a line
  // that missed its predecessor's class would overtake it on the link
  task automatic order_under_load(int rounds);
    axi_burst b;
    int line;
    die_buffers = 4;
    die_drain_cycles = 24;
    for (int k = 0; k < rounds; k++) begin
      repeat (2) begin
        forever begin
          b = u_axi.make_burst(chance(300), 8'(8'h50 + urand(4)), 40'h00_0060_0000 + 40'(64 * urand(1024)), 3, 4, 2'b01,
                               4'(12 + urand(4)));
          if (!burst_conflicts(b)) break;
        end
        if (b.write) u_axi.fill_data(b, 0);
        u_axi.issue(b);
      end

      // four read IDs and two write IDs in turn, each line's class the opposite of the one before
      line = k / 4;
      single(0, 8'(8'h03 + 8'(k % 4)), 40'h00_0040_0000 + 40'(4096 * (k % 4) + 64 * (line % 64)), (line % 3 == 0) ? 7 : 3,
             4, 2'b01, (line % 2) ? 4'hf : 4'h0);
      if (k % 2 == 0)
        single(1, 8'(8'h08 + 8'(k / 2 % 2)), 40'h00_0050_0000 + 40'(4096 * (k / 2 % 2) + 64 * (line % 4)), 3, 4, 2'b01,
               (line % 2) ? 4'h0 : 4'hf);
      while (u_axi.outstanding() > 48) @(posedge link_clk);
    end
    u_axi.wait_idle(40000, "same-ID lines across classes under load");
    die_buffers = 31;
    die_drain_cycles = 4;
  endtask

  // same ID across classes, and the OT retire bypasses
  task automatic test_order();
    logic [39:0] line_address;
    use_pages(2);
    use_ids(4);
    valid_stall = 0;
    die_round_trip_min = 30;
    die_round_trip_max = 150;
    line_address = 40'h12_3456_7840;

    for (int k = 0; k < 24; k++) begin
      axi_burst b;
      b = u_axi.make_burst(1, 8'h03, line_address + 40'((k % 4) * 16), (k % 3 == 0) ? 0 : 3 - k % 4, 4, 2'b01, (k % 2) ? 4'hc : 4'h0);
      u_axi.fill_data(b, 400);
      u_axi.issue(b);
    end
    u_axi.wait_idle(20000, "same-ID writes across classes");
    for (int k = 0; k < 16; k++) single(0, 8'h03, line_address, 3, 4, 2'b01, (k % 2) ? 4'hf : 4'h1);
    for (int k = 0; k < 16; k++) single(0, 8'h07, line_address + 40'(64 * k), urand(8), 4, 2'b01, 4'(urand(16)));
    u_axi.wait_idle(20000, "same-ID reads across classes");
    order_under_load(40);

    // the retire cases wait for each response, so a short round trip keeps them quick
    die_round_trip_min = 16;
    die_round_trip_max = 48;
    for (int k = 0; k < 24; k++) begin
      logic [7:0] id;
      id = 8'(8'h21 + k % 3);
      single(0, id, 40'h00_0010_0000 + 40'(256 * k + 64), 3, 4, 2'b01, 4'(urand(16)));
      while (u_axi.ar_queue.size() > 0) @(posedge link_clk);
      u_axi.ar_on_last_r = 1;
      single(0, id, 40'h00_0010_0000 + 40'(256 * k + 128), urand(4), 4, 2'b01, 4'(urand(16)));
      u_axi.wait_idle(20000, "read in the cycle of the last R beat");
      u_axi.ar_on_last_r = 0;
    end
    for (int k = 0; k < 24; k++) begin
      logic [7:0] id;
      id = 8'(8'h31 + k % 3);
      single(1, id, 40'h00_0020_0000 + 40'(256 * k), urand(4), 4, 2'b01, 4'(urand(16)));
      while (u_axi.aw_queue.size() > 0) @(posedge link_clk);
      u_axi.aw_on_b = 1;
      single(1, id, 40'h00_0020_0000 + 40'(256 * k + 128), urand(4), 4, 2'b01, 4'(urand(16)));
      u_axi.wait_idle(20000, "write in the cycle of the B");
      u_axi.aw_on_b = 0;
    end
    die_round_trip_min = 30;
    die_round_trip_max = 150;
    if (u_axi.ar_on_last_r_hits < 12) fail($sformatf("only %0d reads met the last R beat of their ID", u_axi.ar_on_last_r_hits));
    if (u_axi.aw_on_b_hits < 12) fail($sformatf("only %0d writes met the B of their ID", u_axi.aw_on_b_hits));

    use_ids(2);
    run_traffic(120, 40, 20, 32);
    u_axi.wait_idle(40000, "back-to-back same-ID lines");
    $display("same-ID retire coincidences: %0d directed AR, %0d directed AW, %0d AR and %0d AW in traffic",
             u_axi.ar_on_last_r_hits, u_axi.aw_on_b_hits, u_axi.same_cycle_retire_ar, u_axi.same_cycle_retire_aw);
  endtask

  // sustained full-line writes
  task automatic test_writes();
    axi_burst b;
    longint unsigned start;
    int start_count;
    use_pages(4);
    use_ids(16);
    valid_stall = 0;
    bready_high = 1;
    ack_latency_limit = 300;
    start = 0;
    fork
      begin
        for (int k = 0; k < 900; k++) begin
          while (u_axi.aw_queue.size() >= 8) @(posedge link_clk);
          forever begin
            b = u_axi.make_burst(1, id_pool[urand(id_pool.size())],
                                 page_pool[urand(page_pool.size())] + 40'(urand(page_span) & ~63), 3, 4, 2'b01, 4'(urand(16)));
            if (!burst_conflicts(b)) break;
          end
          u_axi.fill_data(b, 50);
          u_axi.issue(b);
        end
      end
      begin
        while (u_axi.writes_done < 200) @(posedge link_clk);
        start = cycle;
        start_count = u_axi.writes_done;
        while (u_axi.writes_done < 800) @(posedge link_clk);
        $display("FIGURE write_line_cycles %0.2f", real'(cycle - start) / real'(u_axi.writes_done - start_count));
      end
    join
    u_axi.wait_idle(20000, "write stream");
    $display("die: acknowledgement latency max %0d cycles", ack_latency_max);
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    u_apb.read(address, data);
    value = data[15:0];
  endtask

  task automatic phase(string name, int bursts);
    run_traffic(bursts, 50, 20, 24);
    u_axi.wait_idle(60000, name);
    $display("phase %s done at cycle %0d: %0d injections, %0d CRC failures at the die, %0d retries sent, %0d not-accepted sent, %0d timeouts",
             name, cycle, injections, die_crc_failures, die_retries_sent, die_not_accepted_sent, die_timeouts);
  endtask

  task automatic clear_injection();
    inject_in_header = 0;
    inject_in_control = 0;
    inject_in_data = 0;
    inject_in_symbol_loss = 0;
    inject_in_drop = 0;
    inject_out_header = 0;
    inject_out_type = 0;
    inject_out_control = 0;
    inject_out_data = 0;
    inject_out_drop = 0;
    inject_retry = 0;
    inject_not_accepted = 0;
  endtask

  // lines whose beats are well-formed control flits
  task automatic shaped_writes(int count);
    axi_burst b;
    logic [23:0] symbol;
    for (int k = 0; k < count; k++) begin
      b = u_axi.make_burst(1, 8'h5a, 40'h00_0030_0000 + 40'(64 * k), 3, 4, 2'b01, 4'(urand(16)));
      for (int n = 0; n < 4; n++) begin
        case ((k + n) % 4)
          0: symbol = make_symbol(S0_ACCEPTED, 5'(urand(32)), 5'd31);
          1: symbol = make_symbol(S0_STATUS, 5'(urand(32)), 5'd31, S1_LINK_REQUEST, CMD_INPUT_STATUS);
          2: symbol = make_symbol(S0_LINK_RESPONSE, 5'(urand(32)), 5'd31);
          default: symbol = make_symbol(S0_STATUS, 5'(urand(32)), 5'd31, S1_LINK_REQUEST, CMD_RESET);
        endcase
        b.data.push_back(control_flit(symbol, 24'b0, 24'b0, 24'b0));
        b.strb.push_back(16'hffff);
      end
      while (burst_conflicts(b)) @(posedge link_clk);
      u_axi.issue(b);
    end
    for (int k = 0; k < count; k++) single(0, 8'h5b, 40'h00_0030_0000 + 40'(64 * k), 3, 4, 2'b01, 4'(urand(16)));
  endtask

  task automatic write_stream(int count);
    axi_burst b;
    for (int k = 0; k < count; k++) begin
      while (u_axi.aw_queue.size() >= 8) @(posedge link_clk);
      forever begin
        b = u_axi.make_burst(1, id_pool[urand(id_pool.size())],
                             page_pool[urand(page_pool.size())] + 40'(urand(page_span) & ~63), 3, 4, 2'b01, 4'(urand(16)));
        if (!burst_conflicts(b)) break;
      end
      u_axi.fill_data(b, 0);
      u_axi.issue(b);
    end
  endtask

  // link-requests from the die while write packets fill the smlc's outbound flits, so that symbols
  // wait in the smlc when it answers
  task automatic requests_in_write_stream(int requests, bit spoil);
    spoil_request_packet = spoil;
    fork
      write_stream(20 * requests);
      for (int k = 0; k < requests; k++) begin
        repeat (70 + urand(30)) @(posedge link_clk);
        request_after_packet = 1;
      end
    join
    u_axi.wait_idle(20000, spoil ? "link-requests after corrupted packets" : "link-requests in a write stream");
    request_after_packet = 0;
    spoil_request_packet = 0;
  endtask

  // Short write bursts with a quick die; the die asks for a link-response in mid-burst and then holds
  // its packets, so an acceptance that the link-response should have dropped leaves in the first
  // control flit after the burst.
  task automatic requests_in_write_bursts(int bursts);
    int round_trip_min;
    int round_trip_max;
    round_trip_min = die_round_trip_min;
    round_trip_max = die_round_trip_max;
    die_round_trip_min = 8;
    die_round_trip_max = 16;
    for (int k = 0; k < bursts; k++) begin
      fork
        write_stream(10);
        begin
          repeat (20 + urand(8)) @(posedge link_clk);
          request_when_unacked = 1;
        end
      join
      u_axi.wait_idle(20000, "link-requests in write bursts");
      request_when_unacked = 0;
    end
    die_round_trip_min = round_trip_min;
    die_round_trip_max = round_trip_max;
  endtask

  // lines whose four beats are one link-request (input-status) copy
  task automatic request_lines(int count);
    axi_burst b;
    logic [127:0] copy;
    for (int k = 0; k < count; k++) begin
      b = u_axi.make_burst(1, 8'h5c, 40'h00_0031_0000 + 40'(64 * k), 3, 4, 2'b01, 4'h4);
      copy = control_flit(make_symbol(S0_STATUS, 5'(k), 5'd30, S1_LINK_REQUEST, CMD_INPUT_STATUS), 24'b0, 24'b0, 24'b0);
      repeat (4) begin
        b.data.push_back(copy);
        b.strb.push_back(16'hffff);
      end
      while (burst_conflicts(b)) @(posedge link_clk);
      u_axi.issue(b);
    end
    u_axi.wait_idle(20000, "lines of link-request copies");
    spoil_shaped_type = count;
    for (int k = 0; k < count; k++) single(0, 8'h5d, 40'h00_0031_0000 + 40'(64 * k), 3, 4, 2'b01, 4'h4);
    u_axi.wait_idle(20000, "read responses of link-request copies");
    if (spoil_shaped_type != 0) fail($sformatf("%0d read responses of link-request copies left uncorrupted", spoil_shaped_type));
    spoil_shaped_type = 0;
  endtask

  task automatic link_rule_cases();
    valid_stall = 0;

    // a packet-accepted waiting when the link-response starts is dropped
    requests_in_write_bursts(6);

    // a packet-not-accepted waiting when the smlc answers a link-request is dropped
    requests_in_write_stream(16, 1);

    // the smlc repeats a lost packet-not-accepted in place of a status; it rides in a read header,
    // whose symbols only their crc-5 covers, so the die's receiver stays up to act on the repeat
    for (int k = 0; k < 8 && refusals_lost < 2; k++) begin
      lose_refusal = 1;
      spoil_on_read_run = 1;
      for (int n = 0; n < 16; n++) single(0, 8'(8'h80 + n), 40'h00_0070_0000 + 40'(4096 * k + 64 * n), 0, 4, 2'b01, 4'hc);
      u_axi.wait_idle(20000, "reads across a lost packet-not-accepted");
    end
    lose_refusal = 0;
    spoil_on_read_run = 0;
    if (refusals_lost < 2) fail($sformatf("%0d packet-not-accepted symbols lost in read headers, expected 2", refusals_lost));

    // a packet-retry that reaches the smlc while it waits for a link-response is ignored
    strict_ackid = 1;
    for (int k = 0; k < 2; k++) begin
      hold_next_retry = 1;
      single(1, 8'h90, 40'h00_0071_0000 + 40'(4096 * k), 3, 4, 2'b01, 4'h0);
      single(0, 8'h91, 40'h00_0072_0000 + 40'(4096 * k), 3, 4, 2'b01, 4'h0);
      u_axi.wait_idle(20000, "traffic across a packet-retry held past TIMEOUT");
    end
    strict_ackid = 0;
    if (held_retries_sent != 2) fail($sformatf("%0d held packet-retry symbols sent, expected 2", held_retries_sent));

    // four data flits shaped as link-request copies, judged alone
    request_lines(4);
    valid_stall = 200;
  endtask

  task automatic test_link_errors();
    int value;
    use_pages(3);
    use_ids(8);
    write_config(REG_TIMEOUT, 32'd200);
    die_timeout = 400;
    die_round_trip_min = 40;
    die_round_trip_max = 200;
    link_rule_cases();
    $display("link rules: %0d stale-symbol checks, %0d not-accepted lost and repeated, %0d held retries", stale_checks,
             refusals_lost, held_retries_sent);

    inject_retry = 40;
    phase("retries", 60);
    if (retry_latency_count < 5) fail($sformatf("only %0d retry latencies measured", retry_latency_count));
    clear_injection();

    inject_out_type = 60;
    inject_out_header = 20;
    shaped_writes(12);
    phase("outbound header and type errors", 60);
    clear_injection();

    inject_out_control = 8;
    inject_out_data = 8;
    phase("outbound control and data errors", 50);
    clear_injection();

    inject_in_header = 30;
    inject_in_control = 8;
    inject_in_data = 8;
    spoil_shaped_type = 4;
    shaped_writes(12);
    phase("inbound errors", 60);
    if (spoil_shaped_type != 0) fail($sformatf("%0d read responses of shaped lines left with their type bits", spoil_shaped_type));
    spoil_shaped_type = 0;
    clear_injection();

    inject_in_symbol_loss = 100;
    inject_not_accepted = 10;
    inject_out_drop = 10;
    inject_in_drop = 10;
    phase("lost symbols, drops and not-accepted", 60);
    clear_injection();

    hold_acks_until = cycle + 1500;
    phase("held acknowledgements", 60);

    read_counter(REG_TIMEOUTS, value);
    if (value == 0) fail("TIMEOUTS is 0 after acknowledgements were held past TIMEOUT");
    read_counter(REG_CRC_ERRORS, value);
    if (value == 0) fail("CRC_ERRORS is 0 after inbound corruption");
    read_counter(REG_RETRIES, value);
    if (value == 0) fail("RETRIES is 0 after packet-retry symbols");
    read_counter(REG_NOT_ACCEPTED, value);
    if (value == 0) fail("NOT_ACCEPTED is 0 after packet-not-accepted symbols");
    if (replays_with_new_symbols == 0) fail("no die packet was replayed with new symbols");
    $display("retry latency: %0d measured, max %0d cycles, %0d behind a write packet or symbols in flight, max %0d without",
             retry_latency_count, retry_latency_max, retry_latency_behind_write, retry_latency_clear_max);
    $display("replays with new symbols: %0d from the die, %0d from the smlc; %0d shaped data flits",
             replays_with_new_symbols, smlc_replays_with_new_symbols, shaped_data_flits);
  endtask

  task automatic test_power();
    int delay;
    int value;
    use_pages(2);
    use_ids(4);
    die_power_delay = 40;
    die_round_trip_min = 500;
    die_round_trip_max = 500;
    write_config(REG_STANDBY_IDLE, 32'd16);
    write_config(REG_SLEEP_IDLE, 32'd64);
    repeat (20) @(posedge link_clk);

    // idle count shorter than the round trip, with a read outstanding
    single(0, 8'h09, 40'h00_0000_1000, 3, 4, 2'b01, 4'h2);
    u_axi.wait_idle(5000, "read across the idle count");
    standby_delay(delay, 2000);
    if (delay < 0) fail("no standby request after an idle period of 16");
    wait (phy_pwr_ack == 2'b01);
    repeat (100) @(posedge link_clk);
    if (phy_pwr_req != 2'b10) fail($sformatf("phy_pwr_req %b, expected sleep after SLEEP_IDLE", phy_pwr_req));
    expect_link_status(32'h0000000c, 32'h00000008, 8);

    // exit on an AR in sleep
    wait (phy_pwr_ack == 2'b10);
    single(0, 8'h0a, 40'h00_0000_2000, 7, 4, 2'b01, 4'h2);
    u_axi.wait_idle(5000, "read that wakes the link from sleep");
    standby_delay(delay, 2000);
    if (delay < 0) fail("no standby request after the wake-up read");
    wait (phy_pwr_ack == 2'b01);

    // exit on an AW in standby
    single(1, 8'h0b, 40'h00_0000_3000, 3, 4, 2'b01, 4'h2);
    u_axi.wait_idle(5000, "write that wakes the link from standby");

    // traffic with short idle counts
    die_round_trip_min = 30;
    die_round_trip_max = 300;
    for (int k = 0; k < 12; k++) begin
      run_traffic(1 + urand(4), 40, 0, 8);
      u_axi.wait_idle(10000, "traffic between power states");
      repeat (urand(120)) @(posedge link_clk);
    end

    // transitions off
    write_config(REG_STANDBY_IDLE, 32'd0);
    repeat (100) @(posedge link_clk);
    wake_up();
    standby_delay(delay, 600);
    if (delay >= 0) fail("standby request with STANDBY_IDLE = 0");
    expect_link_status(32'h0000000f, 32'h00000001, 4);
  endtask

  // each check of the configuration is the delay to standby: 60 or the reset value 1024
  task automatic check_standby(int expected, string what);
    int delay;
    standby_delay(delay, expected + 400);
    if (delay < expected || delay > expected + 300)
      fail($sformatf("%s: standby %0d cycles after the last response, expected %0d plus the link's own delay", what, delay, expected));
    else $display("%s: standby after %0d cycles", what, delay);
    wake_up();
  endtask

  task automatic reset_in_traffic(int traffic_cycles, int reset_cycles);
    fork
      run_traffic(10000, 50, 20, 24);
      repeat (traffic_cycles) @(posedge link_clk);
    join_any
    disable fork;
    link_reset_pulse(reset_cycles);
  endtask

  task automatic test_link_reset();
    int resets;
    int value;
    use_pages(3);
    use_ids(8);
    die_round_trip_min = 100;
    die_round_trip_max = 400;
    write_config(REG_STANDBY_IDLE, 32'd60);
    u_apb.write(REG_IRQ_ENABLE, 32'h10);

    // a long reset in mid-traffic, LINK_STATUS read during it
    fork
      run_traffic(10000, 50, 20, 24);
      repeat (800) @(posedge link_clk);
    join_any
    disable fork;
    epoch++;
    link_in_reset = 1;
    link_rst_n = 0;
    u_axi.discard();
    repeat (6) @(posedge apb_clk);
    expect_link_status(32'h00000013, 32'h00000010, 4);
    @(posedge link_clk);
    #(link_period / 4.0);
    link_rst_n = 1;
    link_in_reset = 0;

    // an access in the first cycle after the reset reuses tag 0
    valid_stall = 0;
    single(0, 8'h44, 40'h00_0000_4000, 3, 4, 2'b01, 4'h3);
    single(1, 8'h45, 40'h00_0000_5000, 3, 4, 2'b01, 4'h3);
    @(posedge link_clk);
    valid_stall = 200;
    wait_link_up(6000);
    u_axi.wait_idle(10000, "first access after a link reset");
    expect_link_status(32'h00000013, 32'h00000001, 4);
    u_apb.expect_read(REG_EVENTS, 32'h10, 32'h10);
    if (irq !== 1'b1) fail("irq low with EVENTS[4] set and enabled");
    check_standby(60, $sformatf("link reset, %0d configuration writes", config_writes));

    // short resets with reads and writes at the die, configuration toggles at both parities
    for (int k = 0; k < 3; k++) begin
      write_config(REG_STANDBY_IDLE, 32'd60);
      reset_in_traffic(300 + 400 * k, 2 + 6 * k);
      valid_stall = 0;
      single(k % 2, 8'h46, 40'h00_0000_6000 + 40'(k * 4096), 7, 4, 2'b01, 4'h1);
      @(posedge link_clk);
      valid_stall = 200;
      wait_link_up(6000);
      run_traffic(25, 50, 20, 24);
      u_axi.wait_idle(20000, "traffic after a link reset");
      check_standby(60, $sformatf("link reset, %0d configuration writes", config_writes));
    end

    // A reset inside a write packet, with the third reset copy corrupted, leaves the die's state
    // as it was. The die model fails a link-request (input-status) sent before its echo, and the
    // reset copies must be sent again after TIMEOUT.
    resets = die_link_resets;
    fork
      run_traffic(10000, 90, 20, 24);
      begin
        repeat (100) @(posedge link_clk);
        do @(negedge link_clk); while (u_die.watch_data_left != 3);
      end
    join_any
    disable fork;
    corrupt_reset_copy = 3;
    link_reset_pulse(6);
    wait_link_up(6000);
    if (corrupt_reset_copy != 0) fail("no reset copy was corrupted");
    if (die_link_resets != resets + 1)
      fail($sformatf("%0d die resets after a reset with a corrupted reset copy, expected 1", die_link_resets - resets));
    value = 0;
    for (int k = 0; k < 8 && value == 0; k++) read_counter(REG_TIMEOUTS, value);
    if (value == 0) fail("TIMEOUTS is 0 after the wait for the reset echo expired");
    run_traffic(20, 50, 20, 24);
    u_axi.wait_idle(20000, "traffic after a reset with a corrupted reset copy");
  endtask

  task automatic test_apb_reset();
    use_pages(3);
    use_ids(8);
    die_round_trip_min = 60;
    die_round_trip_max = 300;
    for (int k = 0; k < 2; k++) begin
      // standby off, then an apb reset in mid-traffic returns the link to the reset value 1024
      write_config(REG_STANDBY_IDLE, 32'd0);
      if (k == 1) write_config(REG_STANDBY_IDLE, 32'd0);
      write_config(REG_TIMEOUT, 32'd300);
      fork
        begin
          run_traffic(120, 50, 20, 24);
          u_axi.wait_idle(40000, "traffic across an apb reset");
        end
        begin
          repeat (40 + 30 * k) @(posedge apb_clk);
          #1;
          apb_rst_n = 0;
          repeat (2 + k) @(posedge apb_clk);
          #1;
          apb_rst_n = 1;
          u_apb.exact_wait = 0;
          u_apb.expect_read(REG_ID, 32'hffffffff, 32'h534d4c43);
          u_apb.exact_wait = 1;
          config_writes = 0;
          u_apb.expect_read(REG_STANDBY_IDLE, 32'h0000ffff, 32'h00000400);
          u_apb.expect_read(REG_TIMEOUT, 32'h0000ffff, 32'h00000800);
        end
      join
      check_standby(1024, $sformatf("apb reset, toggles at %0d", k));
    end

    // apb reset while the link is in reset
    link_rst_n = 0;
    link_in_reset = 1;
    epoch++;
    u_axi.discard();
    repeat (3) @(posedge apb_clk);
    apb_rst_n = 0;
    repeat (3) @(posedge apb_clk);
    apb_rst_n = 1;
    u_apb.exact_wait = 0;
    expect_link_status(32'h00000013, 32'h00000010, 4);
    u_apb.exact_wait = 1;
    #(link_period / 4.0);
    link_rst_n = 1;
    link_in_reset = 0;
    wait_link_up(6000);
    run_traffic(40, 50, 20, 24);
    u_axi.wait_idle(20000, "traffic after both resets");
  endtask

  // two 256-beat writes whose data comes from reads through this port
  task automatic test_copy();
    axi_burst w [2];
    axi_burst r [2];
    die_round_trip_min = 200;
    die_round_trip_max = 470;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 2; k++) begin
        w[k] = u_axi.make_burst(1, 8'(8'h60 + round), 40'h00_0100_0000 + 40'((2 * round + k) * 4096), 255, 4, 2'b01, 4'(4 * k));
        w[k].deferred = 1;
        u_axi.issue(w[k]);
      end
      repeat (50) @(posedge link_clk);
      for (int k = 0; k < 2; k++) begin
        r[k] = u_axi.make_burst(0, 8'(8'h70 + k), 40'h00_0200_0000 + 40'((2 * round + k) * 4096), 255, 4, 2'b01, 4'(4 * k + 2));
        r[k].copy_target = w[k];
        u_axi.issue(r[k]);
      end
      u_axi.wait_idle(30000, "copy");
      for (int k = 0; k < 2; k++) single(0, 8'h72, 40'h00_0100_0000 + 40'((2 * round + k) * 4096), 255, 4, 2'b01, 4'h0);
      u_axi.wait_idle(30000, "copy read back");
    end
  endtask

  // irq with one event bit set alone, its enable on and off among the others; a write of the
  // clear bits that are already 0 comes in between, and must leave IRQ_ENABLE as it is
  task automatic check_irq_alone(int index);
    logic [4:0] own;
    logic [4:0] enables [4];
    own = 5'(1 << index);
    enables[0] = own;
    enables[1] = ~own;
    enables[2] = 5'h1f;
    enables[3] = 5'h00;
    u_apb.expect_read(REG_EVENTS, 32'h0000001f, 32'(own));
    foreach (enables[k]) begin
      u_apb.write(REG_IRQ_ENABLE, 32'(enables[k]));
      u_apb.write(REG_EVENTS, 32'(~own));
      repeat (3) @(posedge apb_clk);
      if (irq !== |(enables[k] & own)) fail($sformatf("irq %b with EVENTS %02h and IRQ_ENABLE %02h", irq, own, enables[k]));
      u_apb.expect_read(REG_IRQ_ENABLE, 32'hffffffff, 32'(enables[k]));
    end
    u_apb.write(REG_IRQ_ENABLE, 32'h1f);
    u_apb.write(REG_EVENTS, 32'(own));
    repeat (3) @(posedge apb_clk);
    if (irq !== 1'b0) fail($sformatf("irq %b after EVENTS[%0d] was cleared", irq, index));
    u_apb.expect_read(REG_EVENTS, 32'h0000001f, 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int value;
    u_apb.expect_read(REG_STANDBY_IDLE, 32'hffffffff, 32'h00000400);
    write_config(REG_STANDBY_IDLE, 32'h0);
    u_apb.expect_read(REG_ID, 32'hffffffff, 32'h534d4c43);
    u_apb.expect_read(REG_VERSION, 32'hffffffff, 32'h00010000);
    u_apb.expect_read(REG_OT_SIZE, 32'hffffffff, 32'd160);
    u_apb.expect_read(REG_SLEEP_IDLE, 32'hffffffff, 32'h00004000);
    u_apb.expect_read(REG_TIMEOUT, 32'hffffffff, 32'h00000800);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'hffffffff, 32'h0);
    expect_link_status(32'h0000001f, 32'h00000001, 8);
    u_apb.expect_read(REG_CRC_ERRORS, 32'h0000ffff, 32'h0);
    u_apb.expect_read(REG_RETRIES, 32'h0000ffff, 32'h0);
    u_apb.expect_read(REG_NOT_ACCEPTED, 32'h0000ffff, 32'h0);
    u_apb.expect_read(REG_TIMEOUTS, 32'h0000ffff, 32'h0);
    write_config(REG_STANDBY_IDLE, 32'h0000a5c3);
    write_config(REG_SLEEP_IDLE, 32'h00005a3c);
    write_config(REG_TIMEOUT, 32'h00000100);
    u_apb.write(REG_IRQ_ENABLE, 32'h0000001f);
    u_apb.expect_read(REG_STANDBY_IDLE, 32'h0000ffff, 32'h0000a5c3);
    u_apb.expect_read(REG_SLEEP_IDLE, 32'h0000ffff, 32'h00005a3c);
    u_apb.expect_read(REG_TIMEOUT, 32'h0000ffff, 32'h00000100);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0000001f, 32'h0000001f);
    check_irq_alone(4);
    u_apb.write(REG_EVENTS, 32'h1f);
    u_apb.write(REG_ID, 32'h0, 0);
    u_apb.expect_read(REG_ID, 32'hffffffff, 32'h534d4c43);
    u_apb.read(12'h00c, data, 1);
    u_apb.read(12'h100, data, 1);
    u_apb.write(12'hffc, 32'h1, 1);
    u_apb.read(12'h044, data, 1);
    repeat (10) @(posedge apb_clk);
    if (irq !== 1'b0) fail("irq high with EVENTS clear");
    wake_up();

    // retries 1, 5 and 13 cycles apart
    @(posedge link_clk);
    u_die.force_events(1);
    repeat (300) @(posedge link_clk);
    u_apb.expect_read(REG_RETRIES, 32'h0000ffff, 32'd4);
    check_irq_alone(1);

    // crc errors 1, 5 and 13 cycles apart
    u_die.force_events(2);
    repeat (600) @(posedge link_clk);
    read_counter(REG_CRC_ERRORS, value);
    if (value < 1) fail("CRC_ERRORS is 0 after four bad control flits");
    $display("crc error counter %0d after four bad control flits", value);
    read_counter(REG_NOT_ACCEPTED, value);
    $display("not-accepted counter %0d", value);
    check_irq_alone(0);

    // not-accepted 1, 5 and 13 cycles apart
    u_apb.write(REG_COUNT_CLEAR, 32'h1);
    config_writes++;
    repeat (20) @(posedge apb_clk);
    u_apb.expect_read(REG_NOT_ACCEPTED, 32'h0000ffff, 32'd0);
    u_apb.expect_read(REG_CRC_ERRORS, 32'h0000ffff, 32'd0);
    u_die.force_events(3);
    repeat (600) @(posedge link_clk);
    u_apb.expect_read(REG_NOT_ACCEPTED, 32'h0000ffff, 32'd4);
    check_irq_alone(2);

    // runs long enough to carry into bit 7 of the counters
    u_apb.write(REG_COUNT_CLEAR, 32'h1);
    config_writes++;
    repeat (20) @(posedge apb_clk);
    u_die.force_run(3, 150);
    repeat (400) @(posedge link_clk);
    u_apb.expect_read(REG_NOT_ACCEPTED, 32'h0000ffff, 32'd150);
    u_die.force_run(1, 150);
    repeat (300) @(posedge link_clk);
    u_apb.expect_read(REG_RETRIES, 32'h0000ffff, 32'd150);
    u_apb.write(REG_EVENTS, 32'h1f);

    // a timeout alone: acknowledgements held past TIMEOUT (256)
    hold_acks_until = cycle + 500;
    single(1, 8'h12, 40'h00_0000_0800, 3, 4, 2'b01, 4'h0);
    u_axi.wait_idle(5000, "write across a timeout");
    while (cycle < hold_acks_until + 100) @(posedge link_clk);
    read_counter(REG_TIMEOUTS, value);
    if (value < 1) fail("TIMEOUTS is 0 after an acknowledgement held past TIMEOUT");
    check_irq_alone(3);

    // traffic still flows, then events clear
    use_pages(2);
    use_ids(4);
    run_traffic(40, 50, 20, 16);
    u_axi.wait_idle(20000, "traffic after link events");
    u_apb.write(REG_EVENTS, 32'h1f);
    repeat (10) @(posedge apb_clk);
    u_apb.expect_read(REG_EVENTS, 32'h0000001f, 32'h0);
    if (irq !== 1'b0) fail("irq high after EVENTS were cleared");
    u_apb.write(REG_COUNT_CLEAR, 32'h1);
    repeat (20) @(posedge apb_clk);
    u_apb.expect_read(REG_RETRIES, 32'h0000ffff, 32'd0);

    // a clear reaches the link within two apb_clk cycles of its write, whatever the phase of the
    // configuration transfers
    for (int k = 0; k < 3; k++) begin
      repeat (k + 1) @(posedge apb_clk);
      repeat (k) @(posedge link_clk);
      check_clear_latency($sformatf("clear at phase %0d", k));
    end

    // The same right after an apb reset, while the reset values are sent. The link must be active,
    // since the reset value of STANDBY_IDLE returns, and the clear is written three and four
    // apb_clk cycles after the release, once the first transfer has ended.
    for (int k = 3; k < 5; k++) begin
      wake_up();
      #1;
      apb_rst_n = 0;
      repeat (4) @(posedge apb_clk);
      #1;
      apb_rst_n = 1;
      repeat (k) @(posedge apb_clk);
      u_apb.exact_wait = 0;
      check_clear_latency($sformatf("clear %0d apb_clk cycles after an apb reset", k));
      u_apb.exact_wait = 1;
    end
  endtask

  // link_clk cycles from the end of a COUNT_CLEAR write to the clear in the link, found from forced
  // retries, one a cycle, that the clear left counted
  task automatic clear_latency(output int latency);
    longint unsigned written;
    longint unsigned last_forced;
    int value;
    u_die.force_run(1, 120);
    last_forced = cycle + 121;
    u_apb.write(REG_COUNT_CLEAR, 32'h1);
    written = cycle;
    while (cycle < last_forced + 16) @(posedge link_clk);
    repeat (16) @(posedge apb_clk);
    read_counter(REG_RETRIES, value);
    latency = int'(last_forced) + 1 - value - int'(written);
  endtask

  task automatic check_clear_latency(string when);
    int latency;
    int limit;
    limit = int'(20.0 / link_period);
    clear_latency(latency);
    if (latency > limit) fail($sformatf("%s: COUNT_CLEAR took effect %0d link_clk cycles after its write, over two apb_clk cycles", when, latency));
    else $display("%s: clear after %0d link_clk cycles", when, latency);
  endtask

  // the die's checkers accept well-formed flits and reject every single-bit error
  task automatic check_crc_functions();
    logic [23:0] symbol;
    logic [127:0] flit;
    logic [127:0] header;
    logic [127:0] data [4];
    symbol = make_symbol(S0_ACCEPTED, 5'd19, 5'd31);
    if (!symbol_ok(symbol)) fail("CRC-5 check rejects a well-formed symbol");
    for (int k = 0; k < 24; k++) if (symbol_ok(symbol ^ (24'b1 << k))) fail($sformatf("CRC-5 check accepts symbol bit %0d flipped", k));
    flit = control_flit(symbol, make_symbol(S0_STATUS, 5'd4, 5'd17), 24'b0, 24'b0);
    if (!control_ok(flit)) fail("CRC-16 check rejects a well-formed control flit");
    for (int k = 0; k < 128; k++) if (control_ok(flit ^ (128'b1 << k))) fail($sformatf("CRC-16 check accepts control flit bit %0d flipped", k));
    for (int k = 0; k < 4; k++) data[k] = random_flit();
    header = response_header(0, 5'd7, 8'd200, RESP_OKAY);
    flit = with_symbols_and_crc(header, 1, symbol, 24'b0, data, 4);
    if (!packet_ok(flit, 1, data, 4)) fail("CRC-16 check rejects a well-formed read response");
    for (int k = 0; k < 128; k++) if ((k < 16 || k >= 64) && packet_ok(flit ^ (128'b1 << k), 1, data, 4)) fail($sformatf("CRC-16 check accepts header bit %0d flipped", k));
    data[2][77] = ~data[2][77];
    if (packet_ok(flit, 1, data, 4)) fail("CRC-16 check accepts a flipped data bit");
  endtask

  task automatic finish_test();
    $display("%s: %0d reads, %0d writes, %0d R beats, %0d W beats, %0d APB accesses, status gap max %0d, cycle %0d",
             test, u_axi.reads_done, u_axi.writes_done, u_axi.read_beats, u_axi.write_beats, u_apb.accesses,
             status_gap_max, cycle);
    $display("die: %0d reads, %0d writes, %0d link resets, %0d CRC failures, %0d retries sent, %0d retries received, %0d not-accepted received, %0d timeouts",
             die_read_requests, die_write_requests, die_link_resets, die_crc_failures, die_retries_sent,
             die_retries_received, die_not_accepted_received, die_timeouts);
    $display("die: %0d same-ID read checks, %0d with the predecessor outstanding, %0d not-accepted causes checked, %0d repeated, %0d reset echoes",
             u_die.chain_checks, u_die.chain_required, u_die.causes_checked, u_die.refusal_repeats, die_reset_echoes);
    $display("die: at most %0d packets of the smlc unacknowledged", u_die.unacknowledged_peak);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge link_clk) if (errors >= 20) finish_test();

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
    finish_test();
  end

  initial begin
    logic [127:0] text;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break_crc=%d", break_crc));
    seed_random(seed);
    die_round_trip_min = 60;
    die_round_trip_max = 400;
    use_ids(16);
    use_pages(4);

    // crc-16 check value of "123456789"
    text = 128'h0;
    text[71:0] = "123456789";
    if (crc16_add(16'hffff, text, 72) != 16'h29b1) fail("crc16_add fails the CCITT check value 29B1");
    if (symbol_ok(24'b0)) fail("an all-zero symbol passes CRC-5");
    check_crc_functions();

    power_on();
    case (test)
      "workload": test_workload();
      "few_ids": test_few_ids();
      "bursts": test_bursts();
      "backpressure": test_bursts_backpressure();
      "order": test_order();
      "writes": test_writes();
      "link_errors": test_link_errors();
      "power": test_power();
      "link_reset": test_link_reset();
      "apb_reset": test_apb_reset();
      "copy": test_copy();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge link_clk);
    finish_test();
  end

endmodule
