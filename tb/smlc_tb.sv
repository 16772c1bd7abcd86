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

  // PHY latency of each direction, 0 joins the ports directly. It is changed only while link_rst_n
  // has been held longer than the latency, since the lines still carry older flits.
  int phy_tx_latency = 0;
  int phy_rx_latency = 0;
  logic [127:0] tx_line [32];
  logic [127:0] rx_line [32];
  wire [127:0] die_tx_data;
  wire [127:0] die_rx_data;

  always @(posedge link_clk) begin
    tx_line[0] <= phy_tx_data;
    rx_line[0] <= die_rx_data;
    for (int k = 1; k < 32; k++) begin
      tx_line[k] <= tx_line[k - 1];
      rx_line[k] <= rx_line[k - 1];
    end
  end

  assign die_tx_data = phy_tx_latency == 0 ? phy_tx_data : tx_line[phy_tx_latency - 1];
  assign phy_rx_data = phy_rx_latency == 0 ? die_rx_data : rx_line[phy_rx_latency - 1];

  die_model u_die (
    .clk(link_clk),
    .tx_flit(die_tx_data),
    .rx_flit(die_rx_data),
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

  // +apb_phase_ns delays the first apb_clk edge against link_clk (0 by default)
  real apb_phase = 0.0;
  initial begin
    void'($value$plusargs("apb_phase_ns=%f", apb_phase));
    #(apb_phase);
    forever #5 apb_clk = ~apb_clk;
  end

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

  // handshake cycles that a directed part reads
  bit handshake_watch = 0;
  longint unsigned aw_taken [$];
  longint unsigned w_taken [$];
  longint unsigned ar_taken [$];

  always @(posedge link_clk) begin
    if (handshake_watch && axi_awvalid && axi_awready) aw_taken.push_back(cycle);
    if (handshake_watch && axi_wvalid && axi_wready) w_taken.push_back(cycle);
    if (handshake_watch && axi_arvalid && axi_arready) ar_taken.push_back(cycle);
  end

  // Acceptances from the die against the packets that start at smlc's pins, while acceptance_watch is
  // set. Packets are numbered in the order of their first send, which tells a resend from a new packet
  // across the wrap of the ackID. An acceptance takes effect in the third cycle after it is on
  // phy_rx_data, and a header chosen in that cycle is on phy_tx_data 4 cycles later.
  localparam int ACCEPT_ALLOWANCE = 7;
  bit acceptance_watch = 0;
  int tx_data_left = 0;
  int rx_data_left = 0;
  longint sent_end = -1;
  longint resend_next = 0;
  longint covered = -1;
  logic [4:0] covered_ackid = '0;
  longint unsigned covered_at = 0;
  longint accepted_number [$];
  longint unsigned accepted_at [$];
  int acceptances_ahead = 0;
  int resends_seen = 0;
  int late_starts = 0;
  int start_margin_max = -1;

  function automatic longint packet_number(logic [4:0] ackid);
    return sent_end - longint'(5'(sent_end[4:0] - ackid));
  endfunction

  function automatic void acceptance_seen(logic [23:0] symbol);
    longint number;
    if (symbol == 24'b0 || !symbol_ok(symbol) || symbol[23:21] != S0_ACCEPTED || sent_end < 0) return;
    if (5'(sent_end[4:0] - symbol[20:16]) == 5'd0) return;
    number = packet_number(symbol[20:16]);
    if (number >= resend_next && resend_next < sent_end) acceptances_ahead++;
    accepted_number.push_back(number);
    accepted_at.push_back(cycle);
  endfunction

  function automatic void header_seen(logic [4:0] ackid);
    longint number;
    // the watch starts with every packet acknowledged, so the first header is a new packet
    if (sent_end < 0) sent_end = 64 + longint'(ackid);
    if (ackid == sent_end[4:0]) begin
      number = sent_end;
      sent_end++;
      resend_next = sent_end;
    end else begin
      number = packet_number(ackid);
      resends_seen++;
      resend_next = number + 1;
    end
    foreach (accepted_number[k]) if (accepted_number[k] >= number) begin
      if (int'(cycle - accepted_at[k]) > start_margin_max) start_margin_max = int'(cycle - accepted_at[k]);
      break;
    end
    if (number <= covered) begin
      late_starts++;
      if (late_starts == 1)
        fail($sformatf("packet-accepted(%0d) reached smlc's pins in cycle %0d, and packet %0d started again %0d cycles later",
                       covered_ackid, covered_at, ackid, cycle - covered_at));
    end
  endfunction

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      tx_data_left = 0;
      rx_data_left = 0;
    end else begin
      if (rx_data_left > 0) rx_data_left--;
      else if (phy_rx_data[127:126] == 2'b01) begin
        if (acceptance_watch && control_ok(phy_rx_data))
          for (int k = 0; k < 4; k++) acceptance_seen(phy_rx_data[111 - 24 * k -: 24]);
      end else if (phy_rx_data[127:126] != 2'b11) begin
        if (acceptance_watch) begin
          acceptance_seen(phy_rx_data[63:40]);
          acceptance_seen(phy_rx_data[39:16]);
        end
        if (phy_rx_data[127:126] == 2'b00) rx_data_left = 4;
      end

      while (accepted_at.size() > 0 && cycle > accepted_at[0] + ACCEPT_ALLOWANCE) begin
        if (accepted_number[0] > covered) begin
          covered = accepted_number[0];
          covered_ackid = 5'(covered);
          covered_at = accepted_at[0];
        end
        void'(accepted_at.pop_front());
        void'(accepted_number.pop_front());
      end

      if (tx_data_left > 0) tx_data_left--;
      else if (phy_tx_data[127:126] != 2'b01) begin
        if (acceptance_watch) header_seen(phy_tx_data[127] ? phy_tx_data[126:122] : phy_tx_data[125:121]);
        if (phy_tx_data[127]) tx_data_left = 4;
      end
    end
  end

  // the cycle in which phy_pwr_req and phy_pwr_ack last took each value
  logic [1:0] request_before = 2'b00;
  logic [1:0] acknowledge_before = 2'b00;
  longint unsigned request_at [4];
  longint unsigned acknowledge_at [4];

  // While exit_watch is set, every flit on phy_tx_data while the PHY reports a state other than 00, and the
  // first after it reports 00 again, must be a control flit that carries a status (or the packet-not-accepted
  // that takes its place).
  bit exit_watch = 0;
  int exit_flits = 0;

  function automatic bit carries_status(logic [127:0] flit);
    logic [23:0] symbol;
    if (flit[127:126] != 2'b01 || !control_ok(flit)) return 0;
    for (int k = 0; k < 4; k++) begin
      symbol = flit[111 - 24 * k -: 24];
      if (symbol != 0 && symbol_ok(symbol) && (symbol[23:21] == S0_STATUS || symbol[23:21] == S0_NOT_ACCEPTED)) return 1;
    end
    return 0;
  endfunction

  always @(posedge link_clk) begin
    if (link_rst_n && exit_watch && (phy_pwr_ack !== 2'b00 || acknowledge_before !== 2'b00)) begin
      exit_flits++;
      if (!carries_status(phy_tx_data))
        fail($sformatf("%s on phy_tx_data without a status while phy_pwr_ack is %b (%b the cycle before)",
                       phy_tx_data[127:126] == 2'b01 ? "control flit" : "packet flit", phy_pwr_ack, acknowledge_before));
    end
    if (phy_pwr_req !== request_before && !$isunknown(phy_pwr_req)) request_at[phy_pwr_req] = cycle;
    if (phy_pwr_ack !== acknowledge_before && !$isunknown(phy_pwr_ack)) acknowledge_at[phy_pwr_ack] = cycle;
    request_before = phy_pwr_req;
    acknowledge_before = phy_pwr_ack;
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
    run_traffic(100, 40, 10, 48);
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
    order_under_load(30);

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
    directed_first_beats();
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
    phase("retries", 50);
    clear_injection();
    // the random phase measures four to eleven latencies, as the start state falls; six retries of
    // single reads on an idle link add one measurement each
    directed_retries(6);
    if (retry_latency_count < 5) fail($sformatf("only %0d retry latencies measured", retry_latency_count));
    if (retry_latency_clear_count < 5)
      fail($sformatf("only %0d retry latencies measured without contention", retry_latency_clear_count));

    inject_out_type = 60;
    inject_out_header = 20;
    shaped_writes(12);
    phase("outbound header and type errors", 50);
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
    phase("inbound errors", 50);
    if (spoil_shaped_type != 0) fail($sformatf("%0d read responses of shaped lines left with their type bits", spoil_shaped_type));
    spoil_shaped_type = 0;
    clear_injection();

    inject_in_symbol_loss = 100;
    inject_not_accepted = 10;
    inject_out_drop = 10;
    inject_in_drop = 10;
    phase("lost symbols, drops and not-accepted", 50);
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
    $display("retry latency: %0d measured, max %0d cycles, %0d behind a write packet or symbols in flight, %0d without, max %0d without",
             retry_latency_count, retry_latency_max, retry_latency_behind_write, retry_latency_clear_count,
             retry_latency_clear_max);
    $display("replays with new symbols: %0d from the die, %0d from the smlc; %0d shaped data flits",
             replays_with_new_symbols, smlc_replays_with_new_symbols, shaped_data_flits);

    directed_response_at_expiry();
    directed_error_after_request();
    directed_late_response();
    directed_late_rewind();
    directed_both_stopped();
    directed_response_behind_write();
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

    directed_exit_at_acknowledge();
  endtask

  // A request for state (01 or 10) withdrawn by an AR whose handshake comes offset cycles after the request.
  // met is set when phy_pwr_req returned to 00 in the very cycle in which phy_pwr_ack took the requested state.
  task automatic withdrawn_request(logic [1:0] state, int offset, string what, output bit met);
    longint unsigned requested;
    axi_burst b;
    string acknowledged;
    string coincidence;
    u_axi.wait_idle(5000, what);
    for (int k = 0; k < 4; k++) begin
      request_at[k] = 0;
      acknowledge_at[k] = 0;
    end
    while (request_before != state) begin
      @(posedge link_clk);
      if (cycle > u_axi.last_response + 2000) begin
        fail($sformatf("%s: no request %b within 2000 cycles", what, state));
        return;
      end
    end
    requested = request_at[state];
    while (cycle < requested + longint'(offset) - 1) @(negedge link_clk);
    b = u_axi.make_burst(0, 8'h19, 40'h00_007c_0000 + 40'(64 * offset), 3, 4, 2'b01, 4'h0);
    ar_taken.delete();
    handshake_watch = 1;
    u_axi.issue(b);
    u_axi.wait_idle(5000, what);
    handshake_watch = 0;
    met = acknowledge_at[state] != 0 && acknowledge_at[state] == request_at[0];
    if (acknowledge_at[state] == 0) acknowledged = "never left 00";
    else acknowledged = $sformatf("took %b after %0d cycles and 00 after %0d", state, acknowledge_at[state] - requested,
                                  acknowledge_at[0] - requested);
    coincidence = "";
    if (met) coincidence = ", in the cycle of the withdrawal";
    $display("%s: request %b in cycle %0d, AR handshake %0d cycles later, phy_pwr_req 00 after %0d, phy_pwr_ack %s%s",
             what, state, requested, ar_taken.size() > 0 ? int'(ar_taken[0] - requested) : -1, request_at[0] - requested,
             acknowledged, coincidence);
  endtask

  // An exit from a standby or sleep request that meets the PHY's acknowledgement of that request. With the PHY
  // 12 cycles behind each request and random data on phy_rx_data while it reports a state other than 00, an AR
  // handshake 10, 11 and 12 cycles after a standby request, and 11 cycles after a sleep request, withdraws it
  // as the PHY acts on it, and then the PHY leaves 00 on its own for 20 cycles. No flit may be taken from
  // phy_rx_data while the PHY reports another state (no CRC error, packet-not-accepted or link-request from the
  // smlc), every flit while it does and the first after it reports 00 must carry a status (from the eighth
  // cycle of the excursion, since flits chosen before the smlc could see it still leave in its first cycles),
  // and at least one withdrawal must fall in the cycle of the acknowledgement.
  task automatic directed_exit_at_acknowledge();
    int saved_delay;
    int crc_before;
    int crc_after;
    int refusals;
    int requests;
    int hits;
    bit met;
    saved_delay = die_power_delay;
    die_power_delay = 12;
    die_round_trip_min = 16;
    die_round_trip_max = 16;
    valid_stall = 0;
    write_config(REG_STANDBY_IDLE, 32'd0);
    write_config(REG_SLEEP_IDLE, 32'd24);
    wake_up();
    u_apb.write(REG_EVENTS, 32'h1);
    read_counter(REG_CRC_ERRORS, crc_before);
    refusals = die_not_accepted_received;
    requests = die_link_requests_received;
    u_die.noise_while_down = 1;
    exit_flits = 0;
    exit_watch = 1;
    write_config(REG_STANDBY_IDLE, 32'd40);

    hits = 0;
    for (int offset = 10; offset <= 12; offset++) begin
      withdrawn_request(2'b01, offset, $sformatf("standby request withdrawn at %0d", offset), met);
      hits += met;
    end
    withdrawn_request(2'b10, 11, "sleep request withdrawn at 11", met);
    hits += met;

    write_config(REG_STANDBY_IDLE, 32'd0);
    repeat (20) @(posedge apb_clk);
    wake_up();
    exit_watch = 0;
    u_die.excursion_state = 2'b01;
    u_die.excursion_cycles = 20;
    repeat (40) begin
      if (acknowledge_before != 2'b00) break;
      @(posedge link_clk);
    end
    if (acknowledge_before == 2'b00) fail("exit at the acknowledgement: the PHY did not leave 00 for its excursion");
    repeat (7) @(posedge link_clk);
    exit_watch = 1;
    repeat (20) @(posedge link_clk);
    exit_watch = 0;
    u_die.noise_while_down = 0;
    wake_up();

    read_counter(REG_CRC_ERRORS, crc_after);
    $display("exit at the acknowledgement: %0d withdrawals in the cycle of the acknowledgement, %0d flits checked for a status, CRC_ERRORS up by %0d, %0d packet-not-accepted and %0d link-requests from the smlc",
             hits, exit_flits, crc_after - crc_before, die_not_accepted_received - refusals,
             die_link_requests_received - requests);
    if (hits == 0) fail("exit at the acknowledgement: no withdrawal fell in the cycle of the PHY's acknowledgement");
    if (crc_after != crc_before) fail($sformatf("exit at the acknowledgement: CRC_ERRORS up by %0d", crc_after - crc_before));
    if (die_not_accepted_received != refusals || die_link_requests_received != requests)
      fail($sformatf("exit at the acknowledgement: %0d packet-not-accepted and %0d link-requests from the smlc",
                     die_not_accepted_received - refusals, die_link_requests_received - requests));
    u_apb.expect_read(REG_EVENTS, 32'h1, 32'h0);
    die_power_delay = saved_delay;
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

    directed_refusal_after_init();
    directed_init_timeout();
    directed_one_buffer();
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

    directed_status_spacing();
    directed_refusal_after_response();
    directed_largest_timeout();
  endtask

  // A run of 150 forced packet-not-accepted flits that starts 110 flits into the die's status interval,
  // whatever the clock ratio: the die's stream must still carry a symbol that counts for the interval at
  // least every 256 flits (rule 10), which its own check "die: own status spacing over 256 flits" judges.
  task automatic directed_status_spacing();
    write_config(REG_STANDBY_IDLE, 32'h0);
    write_config(REG_COUNT_CLEAR, 32'h1);
    repeat (20) @(posedge apb_clk);
    wake_up();
    while (u_die.sent_since_status != 110) @(posedge link_clk);
    $display("forced refusals from %0d flits after the die's last status, cycle %0d", u_die.sent_since_status, cycle);
    u_die.force_run(3, 150);
    repeat (400) @(posedge link_clk);
    u_apb.expect_read(REG_NOT_ACCEPTED, 32'h0000ffff, 32'd150);
  endtask

  // A packet-not-accepted in the flit right after the fifth copy of the die's link-response. The
  // smlc's wait for the link-response ends with that copy, so rule 5 has it answer the refusal with a
  // link-request; the die fails the run when none arrives within 32 cycles. The part passes only when
  // the refusal left in exactly that flit, once, and was answered once, and when the smlc sent two
  // link-requests in all (one for the first refusal, one for the second).
  task automatic directed_refusal_after_response();
    int requests;
    write_config(REG_STANDBY_IDLE, 32'h0);
    wake_up();
    repeat (20) @(posedge link_clk);
    requests = die_link_requests_received;
    u_die.directed_refusals_sent = 0;
    u_die.directed_refusal_answers = 0;
    u_die.refuse_after_response = 1;
    u_die.force_run(3, 1);
    repeat (600) @(posedge link_clk);
    requests = die_link_requests_received - requests;
    $display("refusal after the link-response: %0d sent, %0d answered by a link-request within 32 cycles, %0d link-requests",
             u_die.directed_refusals_sent, u_die.directed_refusal_answers, requests);
    if (u_die.directed_refusals_sent != 1)
      fail($sformatf("refusal after the link-response: sent %0d times in the flit after the fifth copy, not once",
                     u_die.directed_refusals_sent));
    if (u_die.directed_refusal_answers != 1)
      fail($sformatf("refusal after the link-response: answered %0d times within 32 cycles, not once",
                     u_die.directed_refusal_answers));
    if (requests != 2)
      fail($sformatf("refusal after the link-response: %0d link-requests from the smlc, not 2", requests));
    wake_up();
  endtask

  // A packet-not-accepted in the flit right after the fifth copy of the die's link-response during link
  // initialisation, after a link reset. The wait for the link-response ends with that copy, so the smlc
  // answers the refusal with a link-request (input-status) before it goes up; the die fails the run when
  // none arrives within 32 cycles. The smlc sends two link-requests (input-status) in all, one to
  // initialise and one for the refusal.
  task automatic directed_refusal_after_init();
    int requests;
    int resets;
    write_config(REG_STANDBY_IDLE, 32'h0);
    wake_up();
    repeat (20) @(posedge link_clk);
    requests = die_link_requests_received;
    resets = die_link_resets;
    u_die.directed_refusals_sent = 0;
    u_die.directed_refusal_answers = 0;
    u_die.refuse_after_response = 1;
    link_reset_pulse(6);
    wait_link_up(6000);
    repeat (400) @(posedge link_clk);
    requests = die_link_requests_received - requests;
    $display("refusal after the link-response of initialisation: %0d sent, %0d answered by a link-request within 32 cycles, %0d link-requests, %0d die resets",
             u_die.directed_refusals_sent, u_die.directed_refusal_answers, requests, die_link_resets - resets);
    if (u_die.refuse_after_response) fail("refusal after the link-response of initialisation: no link-response from the die after the link reset");
    if (die_link_resets != resets + 1)
      fail($sformatf("refusal after the link-response of initialisation: %0d die resets, not 1", die_link_resets - resets));
    if (u_die.directed_refusals_sent != 1)
      fail($sformatf("refusal after the link-response of initialisation: sent %0d times in the flit after the fifth copy, not once",
                     u_die.directed_refusals_sent));
    if (u_die.directed_refusal_answers != 1)
      fail($sformatf("refusal after the link-response of initialisation: answered %0d times within 32 cycles, not once",
                     u_die.directed_refusal_answers));
    if (requests != 2)
      fail($sformatf("refusal after the link-response of initialisation: %0d link-requests from the smlc, not 2", requests));
    use_pages(2);
    use_ids(4);
    run_traffic(20, 50, 20, 16);
    u_axi.wait_idle(20000, "traffic after a refusal at link initialisation");
  endtask

  // TIMEOUT at 200 across a link reset of 8 cycles, and the die leaves the first link-request (input-status)
  // or the first link-request (reset) after it unanswered. smlc must send link-request (reset) again
  // TIMEOUT cycles after the fifth copy of the unanswered sequence, plus the few cycles of its own
  // pipeline, as it does for every wait once the configuration is captured.
  task automatic directed_init_timeout();
    logic [31:0] saved_timeout;
    u_apb.read(REG_TIMEOUT, saved_timeout);
    write_config(REG_STANDBY_IDLE, 32'h0);
    write_config(REG_TIMEOUT, 32'd200);
    repeat (20) @(posedge apb_clk);
    wake_up();
    unanswered_init(CMD_INPUT_STATUS, 200);
    unanswered_init(CMD_RESET, 200);
    write_config(REG_TIMEOUT, saved_timeout);
    repeat (20) @(posedge apb_clk);
    wake_up();
  endtask

  task automatic unanswered_init(logic [2:0] command, int timeout);
    string what;
    int first;
    int next;
    int gap;
    what = command == CMD_RESET ? "unanswered link-request (reset)" : "unanswered link-request (input-status)";
    u_die.smlc_request_fifth.delete();
    u_die.smlc_request_command.delete();
    if (command == CMD_RESET) u_die.ignore_reset_requests = 1;
    else u_die.ignore_status_requests = 1;
    link_reset_pulse(8);
    wait_link_up(6000);

    first = -1;
    next = -1;
    foreach (u_die.smlc_request_command[k]) begin
      if (first < 0 && u_die.smlc_request_command[k] == command) first = k;
      else if (first >= 0 && next < 0 && u_die.smlc_request_command[k] == CMD_RESET) next = k;
    end
    if (first < 0 || next < 0) begin
      fail($sformatf("%s: no link-request (reset) after it", what));
      return;
    end
    gap = int'(u_die.smlc_request_fifth[next] - u_die.smlc_request_fifth[first]);
    $display("%s: link-request (reset) again %0d cycles after its fifth copy, TIMEOUT %0d", what, gap, timeout);
    if (gap < timeout || gap > timeout + 16)
      fail($sformatf("%s: link-request (reset) again %0d cycles after its fifth copy, not within 16 cycles after TIMEOUT (%0d)",
                     what, gap, timeout));
  endtask

  // One recovery: twelve single-line reads, a packet-not-accepted from the die once the first has been
  // accepted, so that the die discards packets the smlc has sent, and the die's link-response held
  // until its fifth copy leaves offset cycles after the fifth copy of the smlc's link-request.
  task automatic held_recovery(int offset, int round, string what);
    int reads;
    int refusals;
    int refused;
    reads = die_read_requests;
    refusals = die_not_accepted_sent;
    refused = u_die.headers_refused;
    u_die.recovery_outcome = OUTCOME_NONE;
    u_die.held_offset = 0;
    for (int k = 0; k < 12; k++)
      single(0, 8'(8'h61 + k % 4), 40'h00_0074_0000 + 40'(4096 * (k % 4) + 64 * ((3 * round + k / 4) % 64)), 3, 4, 2'b01, 4'h0);
    while (die_read_requests == reads) @(posedge link_clk);
    u_die.response_delay = offset - 4;
    u_die.force_run(3, 1);
    u_axi.wait_idle(20000, what);
    repeat (200) @(posedge link_clk);
    if (die_not_accepted_sent != refusals + 1)
      fail($sformatf("%s: %0d packet-not-accepted symbols from the die, not 1", what, die_not_accepted_sent - refusals));
    if (u_die.headers_refused == refused)
      fail($sformatf("%s: no packet of the smlc was discarded after the die's packet-not-accepted, so none was resent", what));
  endtask

  // A link-response whose fifth copy reaches the smlc in each cycle around the end of its wait, with
  // TIMEOUT at its minimum of 64. A first recovery holds the link-response past the wait, which gives
  // the gap between the fifth copies of the smlc's two link-requests. The sweep then moves the fifth
  // link-response copy by one cycle per recovery over the 20 cycles that end 7 cycles before that gap,
  // so that it never meets the second link-request's wait. Every held link-response must be taken, before
  // the wait expires or after it, behind the link-request copies already started. The die's checks judge
  // each, the sweep must see both outcomes, and TIMEOUTS must count exactly the repeated link-requests.
  task automatic directed_response_at_expiry();
    logic [31:0] saved_timeout;
    int saved_stall;
    int timeouts_before;
    int timeouts_after;
    int repeated;
    int gap;
    int taken;
    int taken_late;
    string outcomes;
    saved_stall = valid_stall;
    valid_stall = 0;
    u_apb.read(REG_TIMEOUT, saved_timeout);
    write_config(REG_STANDBY_IDLE, 32'h0);
    write_config(REG_TIMEOUT, 32'(TIMEOUT_MIN));
    repeat (20) @(posedge apb_clk);
    wake_up();
    read_counter(REG_TIMEOUTS, timeouts_before);
    repeated = u_die.requests_repeated;
    u_die.recovery_timeout = TIMEOUT_MIN;
    u_die.judge_recovery = 1;

    u_die.request_gap = 0;
    held_recovery(3 * TIMEOUT_MIN, 0, "link-response held past the wait");
    gap = u_die.request_gap;
    if (u_die.recovery_outcome != OUTCOME_NONE || gap == 0)
      fail($sformatf("link-response held past the wait: no second link-request from the smlc (outcome %0d)", u_die.recovery_outcome));
    $display("link-response held past the wait: the smlc's next fifth link-request copy %0d cycles after the last", gap);

    taken = 0;
    taken_late = 0;
    outcomes = "";
    if (gap > 30) begin
      for (int offset = gap - 26; offset <= gap - 7; offset++) begin
        held_recovery(offset, offset, $sformatf("link-response at offset %0d", offset));
        if (u_die.held_offset != offset)
          fail($sformatf("link-response at offset %0d: its fifth copy left %0d cycles after the fifth link-request copy",
                         offset, u_die.held_offset));
        case (u_die.recovery_outcome)
          OUTCOME_TAKEN: begin
            taken++;
            outcomes = {outcomes, $sformatf(" %0d:taken", offset)};
          end
          OUTCOME_REPEATED: begin
            taken_late++;
            outcomes = {outcomes, $sformatf(" %0d:repeated", offset)};
          end
          OUTCOME_DROPPED: begin
            outcomes = {outcomes, $sformatf(" %0d:dropped", offset)};
            fail($sformatf("link-response at offset %0d: dropped, and the resend followed a later link-response", offset));
          end
          default: fail($sformatf("link-response at offset %0d: no resend followed it", offset));
        endcase
      end
    end
    u_die.judge_recovery = 0;
    $display("link-response around the end of the wait:%s", outcomes);
    if (taken == 0 || taken_late == 0)
      fail($sformatf("link-response around the end of the wait: %0d taken before and %0d after the wait expired, so the sweep missed the last cycle of the wait",
                     taken, taken_late));

    repeat (20) @(posedge apb_clk);
    read_counter(REG_TIMEOUTS, timeouts_after);
    repeated = u_die.requests_repeated - repeated;
    $display("link-response around the end of the wait: %0d link-requests repeated, TIMEOUTS up by %0d", repeated,
             timeouts_after - timeouts_before);
    if (timeouts_after - timeouts_before != repeated)
      fail($sformatf("link-response around the end of the wait: TIMEOUTS up by %0d, but the smlc repeated %0d link-requests",
                     timeouts_after - timeouts_before, repeated));
    write_config(REG_TIMEOUT, saved_timeout);
    repeat (20) @(posedge apb_clk);
    valid_stall = saved_stall;
    wake_up();
  endtask

  // a link reset long enough to empty the PHY lines, with the latencies changed inside it
  task automatic set_phy_latency(int tx_latency, int rx_latency);
    fork
      link_reset_pulse(40);
      begin
        repeat (36) @(posedge link_clk);
        phy_tx_latency = tx_latency;
        phy_rx_latency = rx_latency;
      end
    join
  endtask

  // The link comes up through a long PHY with TIMEOUT at 200, which its round trip never reaches, and
  // TIMEOUT then drops to its least value. The value it had is given back for slow_link_end.
  task automatic slow_link_start(int tx_latency, int rx_latency, output logic [31:0] saved_timeout);
    u_apb.read(REG_TIMEOUT, saved_timeout);
    write_config(REG_STANDBY_IDLE, 32'h0);
    write_config(REG_TIMEOUT, 32'd200);
    repeat (20) @(posedge apb_clk);
    wake_up();
    set_phy_latency(tx_latency, rx_latency);
    wait_link_up(2000);
    expect_link_status(32'h00000003, 32'h00000001, 40);
    write_config(REG_TIMEOUT, 32'(TIMEOUT_MIN));
    repeat (20) @(posedge apb_clk);
  endtask

  task automatic slow_link_end(logic [31:0] saved_timeout);
    set_phy_latency(0, 0);
    wait_link_up(6000);
    write_config(REG_TIMEOUT, saved_timeout);
    repeat (20) @(posedge apb_clk);
    wake_up();
  endtask

  // The PHY delays each direction by 29 cycles and TIMEOUT is 64, so the die's answers to the reset
  // copies and to each link-request reach smlc just after its wait has expired. A read whose acceptance
  // the die withholds must be recovered by the first link-response: only a link-request whose copies had
  // started when it arrived is repeated, and a second read completes. A link reset must then end in
  // initialisation. The link first comes up with TIMEOUT at 200, which the round trip never reaches.
  task automatic directed_late_response();
    logic [31:0] saved_timeout;
    int resets;
    int requests;
    int waited;
    int timeouts_before;
    int timeouts_after;
    slow_link_start(29, 29, saved_timeout);

    // recovery
    read_counter(REG_TIMEOUTS, timeouts_before);
    requests = die_link_requests_received;
    hold_acks_until = '1;
    single(0, 8'h31, 40'h00_0075_0000, 3, 4, 2'b01, 4'h0);
    waited = 0;
    while (die_link_requests_received == requests && waited < 1000) begin
      @(posedge link_clk);
      waited++;
    end
    hold_acks_until = 0;
    if (waited == 1000) fail("late answers: no link-request from the smlc while the die withheld its acceptance");
    repeat (600) @(posedge link_clk);
    requests = die_link_requests_received - requests;
    read_counter(REG_TIMEOUTS, timeouts_after);
    $display("late answers: %0d link-requests in the recovery, TIMEOUTS up by %0d", requests, timeouts_after - timeouts_before);
    if (requests > 2)
      fail($sformatf("late answers: %0d link-requests in 600 cycles, so the first link-response was not taken", requests));
    if (timeouts_after - timeouts_before != requests)
      fail($sformatf("late answers: TIMEOUTS up by %0d for %0d link-requests", timeouts_after - timeouts_before, requests));
    u_axi.wait_idle(1000, "late answers: read whose acceptance was withheld");
    single(0, 8'h32, 40'h00_0075_1000, 3, 4, 2'b01, 4'h0);
    u_axi.wait_idle(1000, "late answers: read after the recovery");
    expect_link_status(32'h00000003, 32'h00000001, 4);

    // initialisation, the die's state read through LINK_STATUS since flits of the last link still arrive
    resets = die_link_resets;
    set_phy_latency(29, 29);
    wait_link_up(2000);
    expect_link_status(32'h00000003, 32'h00000001, 40);
    $display("late answers: %0d link-request (reset) sequences after a link reset", die_link_resets - resets);

    slow_link_end(saved_timeout);
  endtask

  // The PHY delays flits by 30 cycles to the die and 32 back and TIMEOUT is 64, so the first packet
  // after each resend times out before its acceptance returns. The die's answer to link-request copies
  // that had started when the last link-response was taken then arrives in the next recovery, and
  // rewinds smlc to a packet that is on its way to the die again. A stream of 24 two-line bursts must
  // end within 2000 cycles with correct data. The die fails the run at a fourth link-request in a row
  // answered with one ackID while no packet arrives, and no packet may start at smlc's pins once an
  // acceptance of it or of a later packet has been on phy_rx_data for ACCEPT_ALLOWANCE cycles. The die
  // refuses with cause 2 each resend of a packet it has taken, and the part needs at least one, and an
  // acceptance that arrives ahead of a resend, to show that smlc was rewound behind the die.
  task automatic directed_late_rewind();
    logic [31:0] saved_timeout;
    pacing_t saved_pacing;
    int saved_die_timeout;
    int timeouts_before;
    int timeouts_after;
    int requests;
    int issued;
    longint unsigned start;
    longint unsigned deadline;
    axi_burst b;
    slow_link_start(30, 32, saved_timeout);

    // a fixed answer time and no stalls, so the stream runs alike from every seed
    saved_pacing = pacing_now();
    saved_die_timeout = die_timeout;
    valid_stall = 0;
    ready_stall = 0;
    die_shuffle = 0;
    die_round_trip_min = 10;
    die_round_trip_max = 10;
    read_counter(REG_TIMEOUTS, timeouts_before);
    requests = die_link_requests_received;

    // A refused resend leaves the die error-stopped, and it drops smlc's acceptances meanwhile, so its
    // window of packets can fill and wait for its own timeout. That timeout is cut to 400 to keep the
    // part short.
    die_timeout = 400;
    u_die.stale_resends = 0;
    u_die.stale_resends_allowed = 1;
    u_die.same_answers_peak = 0;
    u_die.same_answer_limit = 3;
    sent_end = -1;
    covered = -1;
    accepted_number.delete();
    accepted_at.delete();
    acceptances_ahead = 0;
    resends_seen = 0;
    late_starts = 0;
    start_margin_max = -1;
    acceptance_watch = 1;

    // two-line bursts over 256 lines and 8 IDs, one in five a read, at most 8 outstanding
    start = cycle;
    deadline = start + 2000;
    for (issued = 0; issued < 24; issued++) begin
      b = u_axi.make_burst(issued % 5 != 4, 8'(8'h20 + issued % 8), 40'h00_0077_0000 + 40'(128 * ((issued * 37) % 128)), 7,
                           4, 2'b01, 4'h0);
      while ((u_axi.outstanding() >= 8 || burst_conflicts(b)) && cycle < deadline) @(posedge link_clk);
      if (cycle >= deadline) break;
      if (b.write) u_axi.fill_data(b, 0);
      u_axi.issue(b);
    end
    if (issued < 24) fail($sformatf("rewind behind the die: %0d of 24 bursts issued in 2000 cycles", issued));
    else u_axi.wait_idle(int'(deadline - cycle) + 1, "rewind behind the die: stream of 24 bursts");
    repeat (200) @(posedge link_clk);
    acceptance_watch = 0;
    u_die.same_answer_limit = 0;
    u_die.stale_resends_allowed = 0;

    read_counter(REG_TIMEOUTS, timeouts_after);
    requests = die_link_requests_received - requests;
    $display("rewind behind the die: stream from cycle %0d, last response %0d cycles later, %0d link-requests, TIMEOUTS up by %0d",
             start, u_axi.last_response - start, requests, timeouts_after - timeouts_before);
    $display("rewind behind the die: %0d resends, %0d refused as taken before, %0d acceptances ahead of the resend, at most %0d link-responses alike in a row",
             resends_seen, u_die.stale_resends, acceptances_ahead, u_die.same_answers_peak);
    $display("rewind behind the die: latest start of a packet after an acceptance of it reached the pins %0d cycles (allowance %0d), %0d starts later",
             start_margin_max, ACCEPT_ALLOWANCE, late_starts);
    if (u_die.stale_resends == 0 || acceptances_ahead == 0)
      fail($sformatf("rewind behind the die: %0d resends refused as taken before and %0d acceptances ahead of the resend, so smlc was never rewound behind the die",
                     u_die.stale_resends, acceptances_ahead));

    restore_pacing(saved_pacing);
    die_timeout = saved_die_timeout;
    slow_link_end(saved_timeout);
  endtask

  // Both receivers error-stopped with nothing outstanding either way. A control flit of smlc is hit
  // on its way to the die, which refuses it and stops, and a flit of the die is hit offset cycles
  // later at smlc's pins (1 is the die's refusal itself), so that smlc stops as well. Where each
  // refusal reaches a receiver that has already stopped, only smlc's wait in error-stopped ends it.
  // From the flit that stops smlc come TIMEOUT, three turns through smlc from a flit at phy_rx_data
  // to its answer at phy_tx_data (at most 12 cycles each, the first with the start of the wait), one
  // through the die and four runs of five copies, so both sides must be out within TIMEOUT + 64.
  // The port must then ask for standby after STANDBY_IDLE cycles, and a read must complete with no
  // link-request.
  localparam int STOPPED_ALLOWANCE = 64;

  function automatic bit stopped_recovered(int responses);
    return u_die.smlc_link_responses > responses && !u_die.smlc_refusing && u_die.rx_state == u_die.RX_NORMAL
           && !u_die.awaiting_response && !u_die.want_link_request && !u_die.want_link_response && u_die.copy_left == 0;
  endfunction

  task automatic stopped_pair(int offset, int timeout, int standby, string what);
    int timeouts_before;
    int timeouts_after;
    int requests;
    int responses;
    int link_requests;
    int settle;
    longint hit_at;
    longint stopped_at;
    longint recovered_at;
    longint standby_at;
    longint request_end;
    longint read_start;
    bit left_active;
    bit expired;
    string cause;
    string die_state;
    read_counter(REG_TIMEOUTS, timeouts_before);
    wake_up();
    settle = 0;
    while ((u_die.window.size() != 0 || u_die.accept_pending || u_die.copy_left != 0) && settle < 200) begin
      @(negedge link_clk);
      settle++;
    end
    if (settle == 200) fail($sformatf("%s: the die still holds packets or symbols 200 cycles after the read", what));
    requests = u_die.smlc_request_fifth.size();
    responses = u_die.smlc_link_responses;
    hit_at = longint'(cycle) + 6;
    stopped_at = hit_at + offset;
    u_die.hit_smlc_control = 0;
    u_die.hit_die_control = 0;
    u_die.hit_smlc_at = hit_at;
    u_die.hit_die_at = stopped_at;
    while (longint'(cycle) <= hit_at + 1 || longint'(cycle) <= stopped_at + 1) @(negedge link_clk);
    if (!u_die.hit_smlc_control || !u_die.hit_die_control)
      fail($sformatf("%s: a hit fell on a packet flit (smlc %0d, die %0d), not on a control flit", what,
                     u_die.hit_smlc_control, u_die.hit_die_control));

    recovered_at = -1;
    left_active = 0;
    while (longint'(cycle) <= stopped_at + timeout + STOPPED_ALLOWANCE + 1) begin
      @(negedge link_clk);
      if (phy_pwr_req != 2'b00) left_active = 1;
      if (stopped_recovered(responses)) begin
        recovered_at = longint'(cycle) - 1;
        break;
      end
    end
    if (left_active) fail($sformatf("%s: phy_pwr_req left 00 before both sides had left error-stopped", what));
    if (recovered_at < 0) begin
      die_state = u_die.rx_state == u_die.RX_ERROR ? "error-stopped" : "not stopped";
      fail($sformatf("%s: no recovery within %0d cycles (TIMEOUT %0d + %0d) of the flit that stopped smlc: %0d link-requests and %0d link-responses from smlc, the die %s, phy_pwr_req %b",
                     what, timeout + STOPPED_ALLOWANCE, timeout, STOPPED_ALLOWANCE, u_die.smlc_request_fifth.size() - requests,
                     u_die.smlc_link_responses - responses, die_state, phy_pwr_req));
      // the die asks, so that the parts after this one find the link up
      u_die.want_link_request = 1;
      settle = 0;
      while (!stopped_recovered(responses) && settle < 1000) begin
        @(negedge link_clk);
        settle++;
      end
      if (settle == 1000) begin
        fail($sformatf("%s: still error-stopped 1000 cycles after a link-request from the die", what));
        finish_test();
      end
      $display("%s: recovered %0d cycles after a link-request from the die", what, settle);
      return;
    end

    link_requests = u_die.smlc_request_fifth.size() - requests;
    expired = 0;
    request_end = -1;
    if (link_requests != 1) fail($sformatf("%s: %0d link-requests from smlc in the recovery, not 1", what, link_requests));
    else begin
      request_end = longint'(u_die.smlc_request_fifth[requests]);
      expired = request_end >= stopped_at + timeout;
    end

    standby_at = -1;
    while (longint'(cycle) <= recovered_at + standby + 32) begin
      @(negedge link_clk);
      if (phy_pwr_req == 2'b01) begin
        standby_at = longint'(cycle) - 1;
        break;
      end
    end
    if (standby_at < 0) fail($sformatf("%s: no standby request within STANDBY_IDLE (%0d) + 32 cycles of the recovery", what, standby));
    else if (standby_at < recovered_at + standby)
      fail($sformatf("%s: standby request %0d cycles after the recovery, STANDBY_IDLE is %0d", what, standby_at - recovered_at, standby));

    repeat (20) @(posedge apb_clk);
    read_counter(REG_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != int'(expired))
      fail($sformatf("%s: TIMEOUTS up by %0d, but %0d link-requests of smlc followed an expired wait", what,
                     timeouts_after - timeouts_before, expired));

    requests = u_die.smlc_request_fifth.size();
    read_start = longint'(cycle);
    wake_up();
    if (u_die.smlc_request_fifth.size() != requests) fail($sformatf("%s: the read after standby waited for a link-request", what));
    cause = expired ? "its wait expired" : "a refusal";
    $display("%s: recovered %0d cycles after the flit that stopped smlc, its link-request %0d cycles after it (%s), standby %0d cycles after the recovery, TIMEOUTS up by %0d, read done in %0d cycles",
             what, recovered_at - stopped_at, request_end - stopped_at, cause, standby_at - recovered_at,
             timeouts_after - timeouts_before, longint'(u_axi.last_response) - read_start);
  endtask

  task automatic directed_both_stopped();
    logic [31:0] saved_timeout;
    logic [31:0] saved_standby;
    pacing_t saved_pacing;
    int offsets [4] = '{-2, 0, 2, 3};
    u_apb.read(REG_TIMEOUT, saved_timeout);
    u_apb.read(REG_STANDBY_IDLE, saved_standby);
    saved_pacing = pacing_now();
    valid_stall = 0;
    ready_stall = 0;
    die_round_trip_min = 20;
    die_round_trip_max = 20;
    write_config(REG_STANDBY_IDLE, 32'd128);
    write_config(REG_TIMEOUT, 32'd302);
    repeat (20) @(posedge apb_clk);
    stopped_pair(1, 302, 128, "both stopped, the die's refusal hit");

    write_config(REG_TIMEOUT, 32'(TIMEOUT_MIN));
    repeat (20) @(posedge apb_clk);
    foreach (offsets[k])
      stopped_pair(offsets[k], TIMEOUT_MIN, 128, $sformatf("both stopped, the die's flit hit %0d cycles after smlc's", offsets[k]));

    write_config(REG_TIMEOUT, saved_timeout);
    write_config(REG_STANDBY_IDLE, saved_standby);
    repeat (20) @(posedge apb_clk);
    restore_pacing(saved_pacing);
    wake_up();
  endtask

  // While order_watch is set: the first link-request copy and the first packet-retry on phy_rx_data,
  // and after that retry the first write header, the first link-response copy and the resend on
  // phy_tx_data, with the kind of the last header of each ackID.
  bit order_watch = 0;
  int order_rx_left = 0;
  int order_tx_left = 0;
  longint unsigned order_request_at = 0;
  longint unsigned order_retry_at = 0;
  logic [4:0] order_retry_ackid = '0;
  bit order_retried_write = 0;
  longint unsigned order_write_at = 0;
  longint unsigned order_response_at = 0;
  longint unsigned order_resend_at = 0;
  string order_log = "";
  bit header_was_write [32];

  always @(posedge link_clk) begin
    logic [23:0] symbol;
    logic [4:0] ackid;
    if (!link_rst_n || !order_watch) begin
      order_rx_left = 0;
      order_tx_left = 0;
    end else begin
      if (order_rx_left > 0) order_rx_left--;
      else if (phy_rx_data[127:126] == 2'b01) begin
        if (control_ok(phy_rx_data)) for (int k = 0; k < 4; k++) begin
          symbol = phy_rx_data[111 - 24 * k -: 24];
          if (symbol != 0 && symbol_ok(symbol)) begin
            if (k == 0 && is_link_request(symbol) && symbol[7:5] == CMD_INPUT_STATUS && order_request_at == 0)
              order_request_at = cycle;
            if (symbol[23:21] == S0_RETRY && order_retry_at == 0) begin
              order_retry_at = cycle;
              order_retry_ackid = symbol[20:16];
              order_retried_write = header_was_write[symbol[20:16]];
            end
          end
        end
      end else if (phy_rx_data[127:126] == 2'b00) order_rx_left = 4;

      if (order_tx_left > 0) order_tx_left--;
      else if (phy_tx_data[127:126] == 2'b01) begin
        symbol = phy_tx_data[111:88];
        if (order_retry_at != 0 && order_resend_at == 0 && control_ok(phy_tx_data) && symbol_ok(symbol)
            && symbol[23:21] == S0_LINK_RESPONSE) begin
          if (order_response_at == 0) order_response_at = cycle;
          order_log = {order_log, $sformatf(" %0d:link-response", cycle)};
        end
      end else begin
        ackid = phy_tx_data[127] ? phy_tx_data[126:122] : phy_tx_data[125:121];
        if (phy_tx_data[127]) order_tx_left = 4;
        if (order_retry_at != 0 && order_resend_at == 0) begin
          order_log = {order_log, $sformatf(" %0d:%s %0d", cycle, phy_tx_data[127] ? "write" : "read", ackid)};
          if (ackid == order_retry_ackid && cycle > order_retry_at) order_resend_at = cycle;
          else if (phy_tx_data[127] && order_write_at == 0) order_write_at = cycle;
        end
        header_was_write[ackid] = phy_tx_data[127];
      end
    end
  end

  // Eight write lines and 24 read lines issued at once, so that smlc sends a write packet about every
  // eight flits with read headers and idle flits between, and a control flit of the die hit two
  // cycles after the first write header reaches the die. smlc's packet-not-accepted then leaves in
  // the idle flit right before the next write packet. The die answers it at once with link-request
  // (input-status), and in the flit after the fifth copy sends packet-retry for that write, whose
  // last data flit arrived during the copies. smlc leaves error-stopped with the fifth copy and owes
  // a link-response, and two read headers later the next write header reaches phy_tx_data three
  // cycles after the retry reached phy_rx_data. The resend waits behind that write, the link-response
  // copies go first, and the resent header must be on phy_tx_data at most 13 cycles after the retry.
  // The part needs this order to have occurred, and the die checks the data and order of every
  // packet.
  localparam int HIT_AFTER_WRITE = 2;

  task automatic directed_response_behind_write();
    pacing_t saved_pacing;
    int behind_response;
    longint unsigned refusal_at;
    saved_pacing = pacing_now();
    valid_stall = 0;
    ready_stall = 0;
    die_shuffle = 0;
    die_round_trip_min = 150;
    die_round_trip_max = 150;
    write_config(REG_STANDBY_IDLE, 32'h0);
    wake_up();
    repeat (20) @(posedge link_clk);

    order_request_at = 0;
    order_retry_at = 0;
    order_write_at = 0;
    order_response_at = 0;
    order_resend_at = 0;
    order_log = "";
    order_watch = 1;
    u_die.smlc_refusal_at = 0;
    u_die.hit_die_control = 0;
    u_die.retry_after_refusal = 1;
    behind_response = retry_latency_behind_response;
    u_die.hit_after_write = HIT_AFTER_WRITE;
    for (int g = 0; g < 8; g++) begin
      single(1, 8'(8'h50 + g), 40'h00_0079_0000 + 40'(64 * g), 3, 4, 2'b01, 4'h0);
      @(posedge link_clk);
      for (int k = 0; k < 3; k++) single(0, 8'(8'h58 + k), 40'h00_0079_8000 + 40'(256 * g + 64 * k), 3, 4, 2'b01, 4'h0);
      @(posedge link_clk);
    end
    u_axi.wait_idle(3000, "resend behind a write and a link-response");
    repeat (50) @(posedge link_clk);
    order_watch = 0;
    u_die.retry_after_refusal = 0;
    u_die.hit_after_write = -1;
    refusal_at = u_die.smlc_refusal_at;

    $display("resend behind a write and a link-response: refusal %0d, link-request %0d, packet-retry(%0d) of a %s %0d, then%s",
             refusal_at, order_request_at, order_retry_ackid, order_retried_write ? "write" : "read", order_retry_at, order_log);
    if (!u_die.hit_die_control) fail("resend behind a write and a link-response: the hit fell on a packet flit of the die");
    if (refusal_at == 0 || order_request_at != refusal_at + 1)
      fail($sformatf("resend behind a write and a link-response: the die's link-request in cycle %0d does not follow the refusal in cycle %0d",
                     order_request_at, refusal_at));
    if (order_retry_at == 0 || order_retry_at != order_request_at + 5 || !order_retried_write)
      fail($sformatf("resend behind a write and a link-response: packet-retry in cycle %0d for a %s, not for a write in the flit after the fifth link-request copy",
                     order_retry_at, order_retried_write ? "write" : "read"));
    else if (order_resend_at == 0) fail("resend behind a write and a link-response: no resend");
    else begin
      if (order_write_at == 0 || order_write_at > order_retry_at + 3 || order_write_at > order_resend_at)
        fail($sformatf("resend behind a write and a link-response: no write header within 3 cycles after the packet-retry (first %0d cycles after it)",
                       order_write_at == 0 ? -1 : int'(order_write_at - order_retry_at)));
      if (order_response_at == 0 || order_response_at > order_resend_at)
        fail("resend behind a write and a link-response: no link-response copy between the packet-retry and the resend");
      if (order_resend_at > order_retry_at + 13)
        fail($sformatf("resend behind a write and a link-response: resend %0d cycles after the packet-retry, over 13",
                       order_resend_at - order_retry_at));
      $display("resend behind a write and a link-response: write header %0d, link-response %0d and resend %0d cycles after the packet-retry",
               order_write_at - order_retry_at, order_response_at - order_retry_at, order_resend_at - order_retry_at);
    end
    if (retry_latency_behind_response == behind_response)
      fail("resend behind a write and a link-response: the die's bound did not count a resend behind a link-response");

    restore_pacing(saved_pacing);
  endtask

  // A control flit that fails its CRC-16 right after the fifth copy of the die's link-request
  // (input-status), which itself answers a first corrupted flit. The smlc answers the link-request and
  // leaves error-stopped, and the second flit stops it again, so its packet-not-accepted must follow its
  // link-response, since the die ignores refusals while it waits. The die fails the run when that
  // refusal comes first, or when its own next link-request does not start within 64 cycles of the
  // smlc's link-response. The die sends two link-requests in all.
  task automatic directed_error_after_request();
    int requests;
    write_config(REG_STANDBY_IDLE, 32'h0);
    wake_up();
    repeat (20) @(posedge link_clk);
    requests = u_die.link_requests_sent;
    u_die.directed_corruptions_sent = 0;
    u_die.corrupt_refusals_early = 0;
    u_die.corrupt_refusals_after = 0;
    u_die.corrupt_answers = 0;
    u_die.corrupt_answer_latency = -1;
    u_die.corrupt_after_request = 1;

    // a status has just left, so no repeated refusal falls near the corrupted flit
    while (u_die.watch_since_status != 0) @(posedge link_clk);
    u_die.force_run(2, 1);
    repeat (600) @(posedge link_clk);
    requests = u_die.link_requests_sent - requests;
    $display("corrupted flit after the die's link-request: %0d sent, %0d refusals before and %0d after the link-response, %0d link-requests answering %0d cycles after it, %0d link-requests in all",
             u_die.directed_corruptions_sent, u_die.corrupt_refusals_early, u_die.corrupt_refusals_after,
             u_die.corrupt_answers, u_die.corrupt_answer_latency, requests);
    if (u_die.corrupt_after_request) fail("corrupted flit after the die's link-request: the die sent no link-request");
    if (u_die.directed_corruptions_sent != 1)
      fail($sformatf("corrupted flit after the die's link-request: sent %0d times in the flit after the fifth copy, not once",
                     u_die.directed_corruptions_sent));
    if (u_die.corrupt_refusals_after != 1)
      fail($sformatf("corrupted flit after the die's link-request: %0d packet-not-accepted symbols after the smlc's link-response, not 1",
                     u_die.corrupt_refusals_after));
    if (u_die.corrupt_answers != 1)
      fail($sformatf("corrupted flit after the die's link-request: %0d link-requests from the die within 64 cycles of the smlc's link-response, not 1",
                     u_die.corrupt_answers));
    if (requests != 2) fail($sformatf("corrupted flit after the die's link-request: %0d link-requests from the die, not 2", requests));
    wake_up();
  endtask

  // A die with one receive buffer from initialisation on, so its link-response and its statuses carry
  // buffer count 1. Rule 3 lets one packet go while none is unacknowledged, so a one-beat read and then
  // four line reads must complete, one packet at a time; the die fails the run when a packet arrives
  // while its buffer is taken.
  task automatic directed_one_buffer();
    int round_trip_min;
    int round_trip_max;
    int reads;
    longint unsigned start;
    write_config(REG_STANDBY_IDLE, 32'h0);
    round_trip_min = die_round_trip_min;
    round_trip_max = die_round_trip_max;
    die_round_trip_min = 16;
    die_round_trip_max = 48;
    die_buffers = 1;
    link_reset_pulse(6);
    wait_link_up(6000);
    reads = die_read_requests;
    start = cycle;
    single(0, 8'h4a, 40'h00_0075_0000, 0, 4, 2'b01, 4'h0);
    u_axi.wait_idle(1000, "one-beat read with one die buffer");
    if (u_axi.last_response > start) $display("one die buffer: one-beat read done %0d cycles after its AR", u_axi.last_response - start);
    for (int k = 0; k < 4; k++) single(0, 8'(8'h4b + k), 40'h00_0075_1000 + 40'(64 * k), 3, 4, 2'b01, 4'h0);
    u_axi.wait_idle(2000, "line reads with one die buffer");
    $display("one die buffer: %0d read requests at the die", die_read_requests - reads);
    if (die_read_requests - reads != 5)
      fail($sformatf("one die buffer: %0d read requests reached the die, not 5", die_read_requests - reads));
    die_buffers = 31;
    u_axi.wait_idle(2000, "reads after the die's buffers returned");
    die_round_trip_min = round_trip_min;
    die_round_trip_max = round_trip_max;
  endtask

  // TIMEOUT at its largest value with the die's acceptances withheld, while its statuses go on. Rule 9
  // has the smlc send link-request (input-status) once the read request is older than 65,535 cycles; the
  // part fails unless the fifth copy reaches the die within 32 cycles after that, and TIMEOUTS counts
  // exactly one timeout.
  task automatic directed_largest_timeout();
    logic [31:0] saved_timeout;
    int timeouts_before;
    int timeouts_after;
    int requests;
    int reads;
    int gap;
    longint unsigned start;
    write_config(REG_STANDBY_IDLE, 32'h0);
    u_apb.read(REG_TIMEOUT, saved_timeout);
    write_config(REG_TIMEOUT, 32'h0000ffff);
    repeat (20) @(posedge apb_clk);
    wake_up();
    read_counter(REG_TIMEOUTS, timeouts_before);
    requests = die_link_requests_received;
    reads = die_read_requests;
    hold_acks_until = '1;
    start = cycle;
    single(0, 8'h4f, 40'h00_0076_0000, 3, 4, 2'b01, 4'h0);
    while (die_read_requests == reads && cycle < start + 2000) @(posedge link_clk);
    start = cycle;
    while (die_link_requests_received == requests && cycle < start + 65535 + 200) @(posedge link_clk);
    hold_acks_until = 0;
    gap = int'(cycle - start);
    if (die_link_requests_received == requests)
      fail($sformatf("TIMEOUT 0xFFFF: no link-request from the smlc within %0d cycles of the read request", gap));
    else if (gap <= 65535 || gap > 65535 + 32)
      fail($sformatf("TIMEOUT 0xFFFF: link-request from the smlc %0d cycles after the read request, not 65,536 to 65,567", gap));
    else $display("TIMEOUT 0xFFFF: fifth link-request copy %0d cycles after the read request", gap);
    u_axi.wait_idle(2000, "read across a timeout at 0xFFFF");
    repeat (20) @(posedge apb_clk);
    read_counter(REG_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != 1)
      fail($sformatf("TIMEOUT 0xFFFF: TIMEOUTS up by %0d, not 1", timeouts_after - timeouts_before));
    write_config(REG_TIMEOUT, saved_timeout);
    repeat (20) @(posedge apb_clk);
    wake_up();
  endtask

  // Whole-line INCR bursts of 16-byte beats on an idle port with axi_wvalid high from the AW on. The first W
  // beat must be taken in the second cycle after the first AW handshake and then one beat in every cycle until
  // every beat is in, first for one burst of 20 beats, then for four bursts of 4 beats back to back.
  task automatic first_beats(int bursts, int beats, string what);
    axi_burst b;
    int gaps;
    int longest;
    int late;
    u_axi.wait_idle(20000, what);
    repeat (20) @(posedge link_clk);
    aw_taken.delete();
    w_taken.delete();
    handshake_watch = 1;
    for (int k = 0; k < bursts; k++) begin
      b = u_axi.make_burst(1, 8'(8'h41 + k), 40'h00_0078_0000 + 40'(64 * beats * k), beats - 1, 4, 2'b01, 4'h0);
      u_axi.fill_data(b, 0);
      u_axi.issue(b);
    end
    u_axi.wait_idle(20000, what);
    handshake_watch = 0;
    if (aw_taken.size() != bursts || w_taken.size() != bursts * beats) begin
      fail($sformatf("%s: %0d AW and %0d W handshakes, expected %0d and %0d", what, aw_taken.size(), w_taken.size(),
                     bursts, bursts * beats));
      return;
    end
    gaps = 0;
    longest = 0;
    for (int k = 1; k < w_taken.size(); k++) begin
      if (w_taken[k] != w_taken[k - 1] + 1) begin
        gaps++;
        if (int'(w_taken[k] - w_taken[k - 1]) - 1 > longest) longest = int'(w_taken[k] - w_taken[k - 1]) - 1;
        if (gaps <= 4)
          $display("%s: no W beat in cycles %0d to %0d after the first AW, %0d beats owed", what,
                   w_taken[k - 1] + 1 - aw_taken[0], w_taken[k] - 1 - aw_taken[0], bursts * beats - k);
      end
    end
    late = int'(w_taken[0] - aw_taken[0]);
    $display("%s: first W beat %0d cycles after the first AW, last %0d cycles after, %0d gaps, longest %0d cycles", what,
             late, w_taken[w_taken.size() - 1] - aw_taken[0], gaps, longest);
    if (late != 2) fail($sformatf("%s: first W beat %0d cycles after the AW handshake, not 2", what, late));
    if (gaps != 0) fail($sformatf("%s: axi_wready fell %0d times while beats were owed, for up to %0d cycles", what, gaps, longest));
  endtask

  task automatic directed_first_beats();
    int saved_min;
    int saved_max;
    saved_min = die_round_trip_min;
    saved_max = die_round_trip_max;
    die_round_trip_min = 16;
    die_round_trip_max = 48;
    valid_stall = 0;
    first_beats(1, 20, "W beats of one burst of 20");
    first_beats(4, 4, "W beats of four bursts back to back");
    die_round_trip_min = saved_min;
    die_round_trip_max = saved_max;
  endtask

  // packet-retry for single reads on an idle link, one at a time, so that each resend is measured
  // without contention
  task automatic directed_retries(int count);
    for (int k = 0; k < count; k++) begin
      u_die.retry_next = 1;
      single(0, 8'h21, 40'h00_0000_2000 + 40'(64 * k), 3, 4, 2'b01, 4'h0);
      u_axi.wait_idle(5000, "directed retry");
      repeat (20) @(posedge link_clk);
    end
    $display("directed retries: %0d latencies measured without contention in all", retry_latency_clear_count);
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
      // the directed parts of registers alone
      "status_spacing": directed_status_spacing();
      "refusal_after_response": directed_refusal_after_response();
      "largest_timeout": directed_largest_timeout();
      // the directed parts of writes and power alone
      "first_beats": directed_first_beats();
      "exit_at_acknowledge": directed_exit_at_acknowledge();
      // the directed parts of link_reset and link_errors alone
      "refusal_after_init": directed_refusal_after_init();
      "init_timeout": directed_init_timeout();
      "one_buffer": directed_one_buffer();
      "response_at_expiry": directed_response_at_expiry();
      "error_after_request": directed_error_after_request();
      "late_response": directed_late_response();
      "late_rewind": directed_late_rewind();
      "both_stopped": directed_both_stopped();
      "response_behind_write": directed_response_behind_write();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge link_clk);
    finish_test();
  end

endmodule
